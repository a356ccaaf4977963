#include "error.hpp"
#include "faults.hpp"
#include "liberty.hpp"
#include "model.hpp"
#include "netlist.hpp"
#include "podem.hpp"
#include "simulate.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <random>
#include <sstream>
#include <thread>

using namespace atpg;

namespace {

enum Kind { KindChain, KindClk, KindRing, KindReset, KindCount };
const char* const kind_names[KindCount] = {"chain", "clk", "ring_clk", "reset"};

struct Options {
    std::string design;
    std::vector<std::string> netlists;
    std::vector<std::string> liberty;
    std::vector<std::string> macro_liberty;
    std::vector<std::string> chains;
    std::string constraints;
    std::string set = "stuck-at";
    std::string output;
    std::vector<std::string> resets;
    unsigned long long seed = 1;
    int threads = 1;
    int backtracks = 64;
    int compaction = 12;
    int random_blocks = 64;
    double random_stop = 2.0;
    bool quiet = false;
};

void usage()
{
    std::cerr << "usage: atpg --design NAME --netlist FILE... --liberty FILE... [--macro-liberty FILE...] --chains FILE... "
                 "--constraints FILE --set stuck-at|transition --output PREFIX [--seed N] [--threads N] [--backtracks N] "
                 "[--compaction N] [--random-blocks N] [--random-stop PERMILLE] [--reset NAME...] [--quiet]\n";
}

Options parse(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw Error("option " + a + " needs a value");
            return argv[++i];
        };
        auto number = [&]() -> long long {
            std::string v = value();
            try {
                size_t used = 0;
                long long n = std::stoll(v, &used);
                if (used != v.size()) throw 0;
                return n;
            } catch (...) {
                throw Error("option " + a + " needs a number, not " + v);
            }
        };
        if (a == "--design") o.design = value();
        else if (a == "--netlist") o.netlists.push_back(value());
        else if (a == "--liberty") o.liberty.push_back(value());
        else if (a == "--macro-liberty") o.macro_liberty.push_back(value());
        else if (a == "--chains") o.chains.push_back(value());
        else if (a == "--constraints") o.constraints = value();
        else if (a == "--set") o.set = value();
        else if (a == "--output") o.output = value();
        else if (a == "--reset") o.resets.push_back(value());
        else if (a == "--seed") o.seed = static_cast<unsigned long long>(number());
        else if (a == "--threads") o.threads = static_cast<int>(number());
        else if (a == "--backtracks") o.backtracks = static_cast<int>(number());
        else if (a == "--compaction") o.compaction = static_cast<int>(number());
        else if (a == "--random-blocks") o.random_blocks = static_cast<int>(number());
        else if (a == "--random-stop") o.random_stop = static_cast<double>(number());
        else if (a == "--quiet") o.quiet = true;
        else if (a == "--help" || a == "-h") {
            usage();
            std::exit(0);
        } else throw Error("unknown option " + a);
    }
    if (o.design.empty() || o.netlists.empty() || o.liberty.empty() || o.chains.empty() || o.constraints.empty() || o.output.empty()) {
        usage();
        throw Error("missing a required option");
    }
    if (o.set != "stuck-at" && o.set != "transition") throw Error("--set must be stuck-at or transition");
    if (o.threads < 1) throw Error("--threads must be at least 1");
    if (o.resets.empty()) o.resets = {"rst_n", "ring_rst_n"};
    return o;
}

struct Pattern {
    int kind = KindClk;
    std::vector<uint8_t> slots;
    std::string po;
    std::vector<uint8_t> unload;  // 0, 1 or 2 for X, one a scan cell
};

class Generator {
public:
    Generator(const Options& options, const Model& model, FaultList& list)
        : options_(options), model_(model), list_(list), transition_(list.transition)
    {
        if (transition_) {
            unrolled_ = unroll(model);
            circuit_ = &unrolled_.circuit;
            offset_ = unrolled_.offset;
        } else {
            circuit_ = &model.circuit;
        }
        int size = circuit_->size();
        observe_capture_.assign(size, 0);
        for (const auto& flop : model.flops) observe_capture_[flop.capture + offset_] = 1;
        observe_outputs_ = observe_capture_;
        if (!transition_)
            for (int node : model.output_nodes) observe_outputs_[node] = 1;
        // the chain test sees the scan outputs only
        observe_chain_ = observe_capture_;
        for (const auto& chain : model.chains)
            for (size_t o = 0; o < model.output_names.size(); ++o)
                if (model.output_names[o] == chain.scan_out) observe_chain_[model.output_nodes[o]] = 1;
        values_.assign(size, Value());
        for (int t = 0; t < options_.threads; ++t) {
            simulators_capture_.emplace_back(new FaultSimulator(*circuit_, values_, observe_capture_));
            simulators_outputs_.emplace_back(new FaultSimulator(*circuit_, values_, observe_outputs_));
            simulators_chain_.emplace_back(new FaultSimulator(*circuit_, values_, observe_chain_));
        }
    }

    std::vector<Pattern> patterns;
    std::map<std::string, long long> counters;

    void run()
    {
        if (!transition_) chain_test();
        for (int kind : kinds()) cubes_[kind] = constraint_cube(kind);
        random_phase();
        for (int kind : kinds()) deterministic_phase(kind);
        log("compacting " + std::to_string(patterns.size()) + " patterns");
        compact();
        log("classifying untestable faults");
        classify_untestable();
        log("checking the patterns");
        verify();
        log("done");
    }

    std::vector<int> kinds() const
    {
        std::vector<int> result = {KindClk};
        if (model_.pulse_nodes.size() > 1) result.push_back(KindRing);
        if (!transition_ && !model_.reset_inputs.empty()) result.push_back(KindReset);
        return result;
    }

private:
    const Options& options_;
    const Model& model_;
    FaultList& list_;
    bool transition_;
    Unrolled unrolled_;
    const Circuit* circuit_ = nullptr;
    int offset_ = 0;
    std::vector<uint8_t> observe_capture_;
    std::vector<uint8_t> observe_outputs_;
    std::vector<uint8_t> observe_chain_;
    std::vector<Value> values_;
    std::vector<std::unique_ptr<FaultSimulator>> simulators_capture_;
    std::vector<std::unique_ptr<FaultSimulator>> simulators_outputs_;
    std::vector<std::unique_ptr<FaultSimulator>> simulators_chain_;
    std::map<int, std::vector<Assignment>> cubes_;
    std::vector<uint8_t> untestable_kinds_;
    std::vector<uint8_t> aborted_;
    std::chrono::steady_clock::time_point started_ = std::chrono::steady_clock::now();

    void log(const std::string& text) const
    {
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
        if (!options_.quiet) std::cerr << "atpg: " << static_cast<int>(seconds) << " s: " << text << std::endl;
    }

    // fixed values of a kind: constraints, clocks and resets, constrained cells and held cells
    std::vector<Assignment> fixed(int kind, bool relaxed) const
    {
        std::vector<Assignment> result;
        for (size_t i = 0; i < model_.input_nodes.size(); ++i) {
            bool reset = std::find(model_.reset_inputs.begin(), model_.reset_inputs.end(), static_cast<int>(i)) != model_.reset_inputs.end();
            if (reset) result.emplace_back(model_.input_nodes[i], kind == KindReset ? 0 : 1);
            else if (kind == KindChain && static_cast<int>(i) == model_.scan_enable_input) result.emplace_back(model_.input_nodes[i], 1);
            else if (!relaxed && model_.input_fixed[i] >= 0) result.emplace_back(model_.input_nodes[i], model_.input_fixed[i]);
        }
        for (size_t p = 0; p < model_.pulse_nodes.size(); ++p) {
            int v = kind == KindChain || (kind == KindClk && p == 0) || (kind == KindRing && p == 1);
            result.emplace_back(model_.pulse_nodes[p], v);
        }
        if (!relaxed) {
            for (const auto& flop : model_.flops)
                if (flop.constraint >= 0) result.emplace_back(flop.state, flop.constraint);
            for (size_t h = 0; h < model_.hold_nodes.size(); ++h) result.emplace_back(model_.hold_nodes[h], model_.hold_node_values[h]);
        }
        return result;
    }

    std::vector<int> decisions(int kind, bool relaxed) const
    {
        std::vector<uint8_t> taken(circuit_->size(), 0);
        for (auto [node, value] : fixed(kind, relaxed)) taken[node] = 1;
        std::vector<int> result;
        for (int slot = 0; slot < model_.slots(); ++slot) {
            int node = model_.slot_node(slot);
            if (!taken[node]) result.push_back(node);
        }
        if (relaxed) {
            for (int node : model_.hold_nodes) result.push_back(node);
            for (int node : model_.macro_nodes) {
                result.push_back(node);
                if (transition_) result.push_back(node + offset_);
            }
        }
        return result;
    }

    std::vector<Assignment> requirements() const
    {
        std::vector<Assignment> result;
        for (const auto& flop : model_.flops) {
            if (flop.constraint < 0) continue;
            result.emplace_back(flop.capture, flop.constraint);
            if (transition_) result.emplace_back(flop.capture + offset_, flop.constraint);
        }
        return result;
    }

    std::vector<Assignment> constraint_cube(int kind)
    {
        Podem podem(*circuit_, observe_capture_);
        podem.set_inputs(decisions(kind, false), fixed(kind, false));
        podem.begin({});
        std::vector<Assignment> found;
        auto result = podem.justify(requirements(), 100000, found);
        if (result != Podem::Success) throw Error(std::string("the cell constraints cannot be met in a ") + kind_names[kind] + " capture");
        log(std::string("constraint cube for ") + kind_names[kind] + ": " + std::to_string(found.size()) + " assignments");
        return found;
    }

    // good machine on up to 64 patterns of one kind; returns the patterns that keep every constraint
    Word simulate(const std::vector<Pattern>& block, int kind)
    {
        int size = circuit_->size();
        for (int node = 0; node < size; ++node)
            if (circuit_->type[node] == NodeInput) values_[node] = value_of(2);
        for (int slot = 0; slot < model_.slots(); ++slot) {
            Value v{0, 0};
            for (size_t b = 0; b < block.size(); ++b) {
                if (block[b].slots[slot] == 1) v.one |= Word(1) << b;
                else if (block[b].slots[slot] == 0) v.zero |= Word(1) << b;
            }
            values_[model_.slot_node(slot)] = v;
        }
        for (auto [node, value] : fixed(kind, false)) values_[node] = value_of(value);
        simulate_good(*circuit_, values_);
        Word used = block.size() == 64 ? ~Word(0) : (Word(1) << block.size()) - 1;
        Word valid = used;
        if (kind != KindChain)
            for (auto [node, value] : requirements()) valid &= value ? values_[node].one : values_[node].zero;
        return valid;
    }

    // faults still open, simulated in parallel; first detecting pattern a fault, or -1
    void fault_simulate(int kind, Word valid, std::vector<int>& active, std::vector<int>& first, std::vector<uint8_t>& possible)
    {
        first.assign(active.size(), -1);
        possible.assign(active.size(), 0);
        bool outputs = !transition_ && (kind == KindClk || kind == KindRing);
        std::atomic<size_t> next{0};
        auto work = [&](int thread) {
            FaultSimulator& simulator = kind == KindChain ? *simulators_chain_[thread] : outputs ? *simulators_outputs_[thread] : *simulators_capture_[thread];
            for (;;) {
                size_t begin = next.fetch_add(256);
                if (begin >= active.size()) break;
                size_t end = std::min(active.size(), begin + 256);
                for (size_t i = begin; i < end; ++i) {
                    const Fault& fault = list_.faults[active[i]];
                    const PinSite& site = list_.sites[active[i]];
                    Word mask = valid;
                    int value = site.clock ? 0 : fault.type;
                    int node = site.node;
                    if (transition_ && site.clock) {
                        // a late edge on a clock pin drops the capture pulse at that cell; a slow fall needs
                        // the launch pulse at the pin, or no falling edge comes before the capture
                        if (fault.type == 1) {
                            int signal = site.fanin >= 0 ? circuit_->fanins[circuit_->fanin_begin[node] + site.fanin] : node;
                            mask &= values_[signal].one;
                        }
                        node += offset_;
                    } else if (transition_) {
                        int signal = site.fanin >= 0 ? circuit_->fanins[circuit_->fanin_begin[node] + site.fanin] : node;
                        const Value& before = values_[signal];
                        const Value& after = values_[signal + offset_];
                        mask &= fault.type == 0 ? (before.zero & after.one) : (before.one & after.zero);
                        node += offset_;
                    }
                    Word pd = 0;
                    Word detected = simulator.run(node, site.fanin, value, mask, pd);
                    if (detected) first[i] = __builtin_ctzll(detected);
                    if (pd) possible[i] = 1;
                }
            }
        };
        std::vector<std::thread> pool;
        for (int t = 1; t < options_.threads; ++t) pool.emplace_back(work, t);
        work(0);
        for (auto& t : pool) t.join();
    }

    std::vector<int> open_faults() const
    {
        std::vector<int> result;
        for (int i : list_.representatives) {
            const Fault& f = list_.faults[i];
            if (f.candidate && f.code != DT && f.code != DI) result.push_back(i);
        }
        return result;
    }

    void record(const Pattern& pattern_in, int bit, Pattern& out)
    {
        out = pattern_in;
        int outputs = static_cast<int>(model_.output_nodes.size());
        out.po.assign(outputs, 'X');
        if (!transition_ && (out.kind == KindClk || out.kind == KindRing)) {
            for (int o = 0; o < outputs; ++o) {
                const Value& v = values_[model_.output_nodes[o]];
                out.po[o] = (v.one >> bit) & 1 ? '1' : (v.zero >> bit) & 1 ? '0' : 'X';
            }
        }
        out.unload.resize(model_.flops.size());
        for (size_t f = 0; f < model_.flops.size(); ++f) {
            if (out.kind == KindChain) {
                out.unload[f] = out.slots[model_.input_nodes.size() + f];
                continue;
            }
            const Value& v = values_[model_.flops[f].capture + offset_];
            out.unload[f] = (v.one >> bit) & 1 ? 1 : (v.zero >> bit) & 1 ? 0 : 2;
        }
    }

    // simulates a block, drops the faults it detects and keeps the patterns that detect first
    int apply(std::vector<Pattern>& block, int kind, std::vector<int>& active, bool chain = false)
    {
        Word valid = simulate(block, kind);
        if (valid != (block.size() == 64 ? ~Word(0) : (Word(1) << block.size()) - 1)) counters["patterns_dropped_constraint"] += __builtin_popcountll(~valid & ((block.size() == 64 ? ~Word(0) : (Word(1) << block.size()) - 1)));
        std::vector<int> first;
        std::vector<uint8_t> possible;
        fault_simulate(kind, valid, active, first, possible);
        std::vector<int> number(block.size(), -1);
        int detected = 0;
        for (size_t i = 0; i < active.size(); ++i) {
            Fault& fault = list_.faults[active[i]];
            if (possible[i]) fault.possible = true;
            if (first[i] < 0) continue;
            int b = chain ? 0 : first[i];
            if (number[b] < 0) {
                number[b] = static_cast<int>(patterns.size());
                Pattern kept;
                record(block[b], b, kept);
                kept.kind = kind;
                patterns.push_back(std::move(kept));
            }
            fault.code = chain && fault.shift_only ? DI : DT;
            fault.pattern = number[b];
            ++detected;
        }
        std::vector<int> remaining;
        for (int i : active)
            if (list_.faults[i].code != DT && list_.faults[i].code != DI) remaining.push_back(i);
        active.swap(remaining);
        return detected;
    }

    // patterns are simulated again from the last, and one is kept only where it detects a fault that
    // no later pattern detects; a forward pass then numbers the first detections again
    void compact()
    {
        size_t fixed_count = transition_ ? 0 : 1;
        if (patterns.size() <= fixed_count + 1) return;
        std::vector<int> targets;
        for (int i : list_.representatives) {
            const Fault& f = list_.faults[i];
            if (f.code == DT && f.pattern >= static_cast<int>(fixed_count)) targets.push_back(i);
        }
        std::vector<uint8_t> needed(patterns.size(), 0);
        std::vector<int> active = targets;
        size_t end = patterns.size();
        while (end > fixed_count && !active.empty()) {
            int kind = patterns[end - 1].kind;
            size_t begin = end;
            while (begin > fixed_count && patterns[begin - 1].kind == kind && end - begin < 64) --begin;
            std::vector<Pattern> block(patterns.rbegin() + static_cast<long>(patterns.size() - end), patterns.rbegin() + static_cast<long>(patterns.size() - begin));
            Word valid = simulate(block, kind);
            std::vector<int> first;
            std::vector<uint8_t> possible;
            fault_simulate(kind, valid, active, first, possible);
            std::vector<int> remaining;
            for (size_t i = 0; i < active.size(); ++i) {
                if (first[i] >= 0) needed[end - 1 - static_cast<size_t>(first[i])] = 1;
                else remaining.push_back(active[i]);
            }
            active.swap(remaining);
            end = begin;
        }
        for (int i : active) needed[static_cast<size_t>(list_.faults[i].pattern)] = 1;

        std::vector<Pattern> kept;
        for (size_t p = fixed_count; p < patterns.size(); ++p)
            if (needed[p]) kept.push_back(std::move(patterns[p]));
        patterns.resize(fixed_count);
        for (int i : targets) {
            list_.faults[i].code = ND;
            list_.faults[i].pattern = -1;
        }
        for (int i : list_.representatives)
            if (list_.faults[i].code != DT && list_.faults[i].code != DI) list_.faults[i].possible = false;
        auto open = open_faults();
        for (size_t start = 0; start < kept.size();) {
            int kind = kept[start].kind;
            std::vector<Pattern> block;
            while (start < kept.size() && kept[start].kind == kind && block.size() < 64) block.push_back(kept[start++]);
            apply(block, kind, open);
        }
        long long lost = 0;
        for (int i : targets)
            if (list_.faults[i].code != DT) ++lost;
        counters["compaction_lost_faults"] = lost;
        log("compaction kept " + std::to_string(patterns.size()) + " patterns, " + std::to_string(lost) + " faults lost");
    }

    void chain_test()
    {
        // four phases of 0011 along every chain give each scan cell both values and both transitions
        std::vector<Pattern> block(4);
        for (int phase = 0; phase < 4; ++phase) {
            Pattern& p = block[phase];
            p.kind = KindChain;
            p.slots.assign(model_.slots(), 0);
            for (size_t i = 0; i < model_.input_nodes.size(); ++i) p.slots[i] = model_.input_fixed[i] >= 0 ? model_.input_fixed[i] : 0;
            for (int r : model_.reset_inputs) p.slots[r] = 1;
            p.slots[model_.scan_enable_input] = 1;
            for (const auto& chain : model_.chains) {
                auto at = std::find(model_.input_names.begin(), model_.input_names.end(), chain.scan_in);
                if (at != model_.input_names.end()) p.slots[at - model_.input_names.begin()] = ((phase + 3) / 2) % 2;
            }
            for (size_t f = 0; f < model_.flops.size(); ++f) {
                int place = model_.flops[f].place + phase;
                int constraint = model_.flops[f].constraint;
                p.slots[model_.input_nodes.size() + f] = constraint >= 0 ? constraint : (place / 2) % 2;
            }
        }
        auto active = open_faults();
        int detected = apply(block, KindChain, active, true);
        log("chain test: " + std::to_string(detected) + " faults");
    }

    Pattern fill(int kind, const std::vector<Assignment>& cube, std::mt19937_64& random) const
    {
        Pattern p;
        p.kind = kind;
        p.slots.assign(model_.slots(), 2);
        std::vector<int> slot_of(circuit_->size(), -1);
        for (int slot = 0; slot < model_.slots(); ++slot) slot_of[model_.slot_node(slot)] = slot;
        for (auto [node, value] : fixed(kind, false))
            if (slot_of[node] >= 0) p.slots[slot_of[node]] = static_cast<uint8_t>(value);
        for (auto [node, value] : cube)
            if (slot_of[node] >= 0) p.slots[slot_of[node]] = static_cast<uint8_t>(value);
        Word bits = 0;
        int left = 0;
        for (auto& s : p.slots) {
            if (s != 2) continue;
            if (left == 0) {
                bits = random();
                left = 64;
            }
            s = bits & 1;
            bits >>= 1;
            --left;
        }
        for (int r : model_.reset_inputs) p.slots[r] = kind == KindReset ? 0 : 1;
        return p;
    }

    void random_phase()
    {
        auto active = open_faults();
        std::mt19937_64 random(options_.seed * 7919 + (transition_ ? 1 : 0));
        std::vector<int> schedule;
        for (int kind : kinds()) {
            int weight = kind == KindClk ? 6 : 1;
            for (int w = 0; w < weight; ++w) schedule.push_back(kind);
        }
        std::map<int, bool> live;
        for (int kind : kinds()) live[kind] = true;
        int blocks = 0;
        for (size_t step = 0; blocks < options_.random_blocks && !active.empty(); ++step) {
            int kind = schedule[step % schedule.size()];
            if (!live[kind]) {
                bool any = false;
                for (auto& [k, l] : live) any |= l;
                if (!any) break;
                continue;
            }
            std::vector<Pattern> block;
            for (int b = 0; b < 64; ++b) block.push_back(fill(kind, cubes_[kind], random));
            size_t before = active.size();
            int detected = apply(block, kind, active);
            ++blocks;
            log(std::string("random block ") + std::to_string(blocks) + " (" + kind_names[kind] + "): " + std::to_string(detected) + " detected, " +
                std::to_string(active.size()) + " open, " + std::to_string(patterns.size()) + " patterns");
            if (static_cast<double>(detected) < std::max(16.0, static_cast<double>(before) * options_.random_stop / 1000.0)) live[kind] = false;
        }
        counters["random_blocks"] = blocks;
    }

    void deterministic_phase(int kind)
    {
        auto active = open_faults();
        if (untestable_kinds_.empty()) {
            untestable_kinds_.assign(list_.faults.size(), 0);
            aborted_.assign(list_.faults.size(), 0);
        }
        std::vector<int> queue;
        for (int i : active)
            if (!(untestable_kinds_[i] & (1 << kind))) queue.push_back(i);
        if (queue.empty()) return;
        std::vector<std::unique_ptr<Podem>> engines;
        auto decided = decisions(kind, false);
        auto fixed_values = fixed(kind, false);
        for (int t = 0; t < options_.threads; ++t) {
            engines.emplace_back(new Podem(*circuit_, observe_for(kind)));
            engines.back()->set_inputs(decided, fixed_values);
        }
        auto requirements_base = requirements();
        size_t position = 0;
        int batches = 0;
        long long searched = 0;
        // node evaluations a search may spend before it counts as aborted
        const long long primary_work = 300000;
        double search_seconds = 0;
        long long chunks = 0;
        long long outcome[3] = {};
        double simulate_seconds = 0;
        std::vector<std::pair<int, std::vector<Assignment>>> pending;
        auto started = std::chrono::steady_clock::now();
        auto flush = [&](bool all) {
            while (pending.size() >= 64 || (all && !pending.empty())) {
                size_t take = std::min<size_t>(64, pending.size());
                std::vector<Pattern> block;
                for (size_t i = 0; i < take; ++i) {
                    std::mt19937_64 random(options_.seed * 1000003 + static_cast<unsigned long long>(kind) * 7777 + static_cast<unsigned long long>(pending[i].first));
                    block.push_back(fill(kind, pending[i].second, random));
                }
                pending.erase(pending.begin(), pending.begin() + static_cast<long>(take));
                auto open = open_faults();
                auto simulate_start = std::chrono::steady_clock::now();
                int detected = apply(block, kind, open);
                simulate_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - simulate_start).count();
                ++batches;
                if (batches % 10 == 1) {
                    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
                    log(std::string("search ") + kind_names[kind] + ": " + std::to_string(position) + " of " + std::to_string(queue.size()) + " targets, " +
                        std::to_string(detected) + " detected by the last block, " + std::to_string(patterns.size()) + " patterns, " +
                        std::to_string(static_cast<int>(seconds)) + " s");
                }
            }
        };
        while (position < queue.size()) {
            std::vector<int> primaries;
            while (position < queue.size() && primaries.size() < 64) {
                int f = queue[position++];
                const Fault& fault = list_.faults[f];
                if (fault.code == DT || fault.code == DI) continue;
                primaries.push_back(f);
            }
            if (primaries.empty()) break;
            searched += static_cast<long long>(primaries.size());
            std::vector<std::vector<Assignment>> cubes(primaries.size());
            std::vector<int> results(primaries.size(), -1);
            std::atomic<size_t> next{0};
            size_t secondary_start = position;
            auto work = [&](int thread) {
                Podem& podem = *engines[thread];
                for (;;) {
                    size_t slot = next.fetch_add(1);
                    if (slot >= primaries.size()) break;
                    std::vector<Assignment> cube = cubes_[kind];
                    podem.begin(cube);
                    std::vector<Assignment> found;
                    auto [target, needs] = target_of(primaries[slot]);
                    podem.set_work_limit(primary_work);
                    auto result = podem.search(target, needs, options_.backtracks, found);
                    results[slot] = result;
                    if (result != Podem::Success) continue;
                    cube.insert(cube.end(), found.begin(), found.end());
                    podem.extend(found);
                    int tries = 0;
                    podem.set_work_limit(primary_work / 30);
                    for (size_t q = secondary_start + slot; q < queue.size() && tries < options_.compaction; q += primaries.size()) {
                        int f = queue[q];
                        if (list_.faults[f].code == DT) continue;
                        ++tries;
                        auto [second, second_needs] = target_of(f);
                        std::vector<Assignment> more;
                        if (podem.search(second, second_needs, 4, more) == Podem::Success) {
                            cube.insert(cube.end(), more.begin(), more.end());
                            podem.extend(more);
                        }
                    }
                    cubes[slot] = std::move(cube);
                }
            };
            auto search_start = std::chrono::steady_clock::now();
            std::vector<std::thread> pool;
            for (int t = 1; t < options_.threads; ++t) pool.emplace_back(work, t);
            work(0);
            for (auto& t : pool) t.join();
            search_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - search_start).count();

            ++chunks;
            for (size_t slot = 0; slot < primaries.size(); ++slot) {
                int f = primaries[slot];
                ++outcome[results[slot]];
                if (results[slot] == Podem::Untestable) untestable_kinds_[f] |= 1 << kind;
                else if (results[slot] == Podem::Aborted) aborted_[f] = 1;
                if (results[slot] == Podem::Success) pending.emplace_back(f, std::move(cubes[slot]));
            }
            flush(false);
            if (chunks % 200 == 0) {
                double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
                log(std::string("search ") + kind_names[kind] + ": " + std::to_string(position) + " of " + std::to_string(queue.size()) + " targets, " +
                    std::to_string(outcome[Podem::Success]) + " found, " + std::to_string(outcome[Podem::Untestable]) + " untestable, " +
                    std::to_string(outcome[Podem::Aborted]) + " aborted, " + std::to_string(static_cast<int>(seconds)) + " s");
            }
        }
        flush(true);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        log(std::string("search ") + kind_names[kind] + ": " + std::to_string(searched) + " targets searched, " + std::to_string(patterns.size()) + " patterns, " +
            std::to_string(static_cast<int>(seconds)) + " s, of which " + std::to_string(static_cast<int>(search_seconds)) + " s searching and " +
            std::to_string(static_cast<int>(simulate_seconds)) + " s simulating");
        counters[std::string("search_batches_") + kind_names[kind]] = batches;
    }

    const std::vector<uint8_t>& observe_for(int kind) const
    {
        return (!transition_ && (kind == KindClk || kind == KindRing)) ? observe_outputs_ : observe_capture_;
    }

    std::pair<Target, std::vector<Assignment>> target_of(int f, bool constrained = true) const
    {
        const Fault& fault = list_.faults[f];
        const PinSite& site = list_.sites[f];
        Target target;
        target.node = site.node + offset_;
        target.fanin = site.fanin;
        target.value = site.clock ? 0 : fault.type;
        std::vector<Assignment> needs;
        if (constrained) needs = requirements();
        if (transition_ && !site.clock) {
            int signal = site.fanin >= 0 ? circuit_->fanins[circuit_->fanin_begin[site.node] + site.fanin] : site.node;
            needs.insert(needs.begin(), Assignment(signal, fault.type));
        } else if (transition_ && fault.type == 1) {
            // a slow fall on a clock pin is seen only where the launch pulse reaches the pin
            int signal = site.fanin >= 0 ? circuit_->fanins[circuit_->fanin_begin[site.node] + site.fanin] : site.node;
            needs.insert(needs.begin(), Assignment(signal, 1));
        }
        return {target, needs};
    }

    // untestable in every kind: redundant if the search with the constraints left free finds no test either
    void classify_untestable()
    {
        std::vector<int> all_kinds = kinds();
        int mask = 0;
        for (int k : all_kinds) mask |= 1 << k;
        std::vector<int> untestable;
        for (int i : list_.representatives) {
            Fault& fault = list_.faults[i];
            if (!fault.candidate || fault.code == DT || fault.code == DI) continue;
            if (fault.possible) {
                fault.code = PD;
                continue;
            }
            if (untestable_kinds_.empty()) continue;
            if ((untestable_kinds_[i] & mask) == mask) untestable.push_back(i);
            else if (aborted_[i]) fault.code = AB;
        }
        std::vector<uint8_t> relaxed_found(list_.faults.size(), 0);
        std::vector<uint8_t> relaxed_aborted(list_.faults.size(), 0);
        std::vector<uint8_t> hold_changed(list_.faults.size(), 0);
        // scan_en is searched at each value in turn, since as a decision its fanout would spend
        // the search's whole budget on its first implication
        int scan_enable = model_.input_nodes[model_.scan_enable_input];
        std::vector<std::pair<int, int>> passes;
        for (int kind : all_kinds)
            for (int value = 0; value < 2; ++value) passes.emplace_back(kind, value);
        for (auto [kind, scan_value] : passes) {
            std::vector<std::unique_ptr<Podem>> engines;
            std::vector<int> decided;
            for (int node : decisions(kind, true))
                if (node != scan_enable) decided.push_back(node);
            auto fixed_values = fixed(kind, true);
            fixed_values.emplace_back(scan_enable, scan_value);
            for (int t = 0; t < options_.threads; ++t) {
                engines.emplace_back(new Podem(*circuit_, observe_for(kind)));
                engines.back()->set_inputs(decided, fixed_values);
                engines.back()->begin({});
                engines.back()->set_work_limit(50000);
            }
            std::vector<int> hold_value(circuit_->size(), -1);
            for (size_t h = 0; h < model_.hold_nodes.size(); ++h) hold_value[model_.hold_nodes[h]] = model_.hold_node_values[h];
            std::vector<uint8_t> macro(circuit_->size(), 0);
            for (int node : model_.macro_nodes) {
                macro[node] = 1;
                if (transition_) macro[node + offset_] = 1;
            }
            std::atomic<size_t> next{0};
            auto work = [&](int thread) {
                Podem& podem = *engines[thread];
                for (;;) {
                    size_t i = next.fetch_add(1);
                    if (i >= untestable.size()) break;
                    int f = untestable[i];
                    // a fault found or stopped at the limit in an earlier pass cannot become RE
                    if (relaxed_found[f] || relaxed_aborted[f]) continue;
                    auto [target, needs] = target_of(f, false);
                    std::vector<Assignment> found;
                    auto result = podem.search(target, needs, std::min(options_.backtracks, 4), found);
                    if (result == Podem::Success) {
                        relaxed_found[f] = 1;
                        for (auto [node, value] : found) {
                            if (hold_value[node] >= 0 && hold_value[node] != value) hold_changed[f] |= 1;
                            if (macro[node]) hold_changed[f] |= 2;
                        }
                    } else if (result == Podem::Aborted) {
                        relaxed_aborted[f] = 1;
                    }
                }
            };
            std::vector<std::thread> pool;
            for (int t = 1; t < options_.threads; ++t) pool.emplace_back(work, t);
            work(0);
            for (auto& t : pool) t.join();
        }
        for (int f : untestable) {
            Fault& fault = list_.faults[f];
            if (!relaxed_found[f] && !relaxed_aborted[f]) {
                fault.code = RE;
            } else {
                fault.code = UT;
                fault.cause = (hold_changed[f] & 2) ? CauseSram : (hold_changed[f] & 1) ? CauseTap : CauseConstraint;
            }
        }
    }

    // every pattern is simulated again and must keep every constraint
    void verify()
    {
        long long broken = 0;
        for (size_t start = 0; start < patterns.size();) {
            int kind = patterns[start].kind;
            std::vector<Pattern> block;
            size_t end = start;
            while (end < patterns.size() && patterns[end].kind == kind && block.size() < 64) block.push_back(patterns[end++]);
            Word valid = simulate(block, kind);
            Word used = block.size() == 64 ? ~Word(0) : (Word(1) << block.size()) - 1;
            broken += __builtin_popcountll(used & ~valid);
            for (size_t b = 0; b < block.size(); ++b) {
                const Pattern& p = block[b];
                for (size_t i = 0; i < model_.input_nodes.size(); ++i) {
                    bool reset = std::find(model_.reset_inputs.begin(), model_.reset_inputs.end(), static_cast<int>(i)) != model_.reset_inputs.end();
                    if (reset) continue;
                    if (kind == KindChain && static_cast<int>(i) == model_.scan_enable_input) continue;
                    if (model_.input_fixed[i] >= 0 && p.slots[i] != model_.input_fixed[i]) ++broken;
                }
                for (size_t f = 0; f < model_.flops.size(); ++f)
                    if (model_.flops[f].constraint >= 0 && p.slots[model_.input_nodes.size() + f] != model_.flops[f].constraint) ++broken;
            }
            start = end;
        }
        counters["patterns_breaking_constraints"] = broken;
        if (broken) throw Error(std::to_string(broken) + " patterns break a constraint");
    }
};

std::string level_of(const std::string& name)
{
    size_t slash = name.find('/');
    if (slash == std::string::npos) return "top";
    std::string first = name.substr(0, slash);
    if (first.rfind("u_part_", 0) == 0) return first;
    return "top";
}

double percent(double part, double whole) { return whole > 0 ? 100.0 * part / whole : 0.0; }

std::string fixed3(double value)
{
    char buffer[64];
    std::snprintf(buffer, sizeof(buffer), "%.3f", value);
    return buffer;
}

}

int main(int argc, char** argv)
{
    auto started = std::chrono::steady_clock::now();
    try {
        Options options = parse(argc, argv);
        Liberty liberty;
        for (const auto& file : options.liberty) liberty.read(file, false);
        for (const auto& file : options.macro_liberty) liberty.read(file, true);
        Netlist netlist = read_netlist(options.netlists, options.design, liberty);
        Constraints constraints;
        constraints.read(options.constraints);
        Model model = build_model(netlist, options.chains, constraints, options.resets);
        if (!options.quiet)
            std::cerr << "atpg: " << netlist.cells.size() << " cells, " << netlist.net_names.size() << " nets, " << model.flops.size() << " scan cells, "
                      << model.chains.size() << " chains, " << model.circuit.size() << " nodes" << std::endl;

        bool transition = options.set == "transition";
        FaultList list = make_faults(model, transition);
        classify_structure(model, list);
        if (!options.quiet) std::cerr << "atpg: " << list.faults.size() << " faults, " << list.representatives.size() << " collapsed" << std::endl;

        Generator generator(options, model, list);
        generator.run();

        for (auto& fault : list.faults) {
            const Fault& rep = list.faults[fault.representative];
            if (&fault == &rep) continue;
            fault.code = rep.code;
            fault.cause = rep.cause;
            fault.pattern = rep.pattern;
        }
        for (auto& fault : list.faults)
            if (fault.code != DT && fault.code != DI) fault.pattern = -1;

        // a netlist inside the working folder is named relative to it, so that the files do not
        // depend on where the checkout lies
        std::string sources;
        for (const auto& n : options.netlists) {
            std::filesystem::path path(n);
            std::string name = n;
            if (path.is_absolute()) {
                std::filesystem::path relative = path.lexically_relative(std::filesystem::current_path());
                if (!relative.empty() && *relative.begin() != "..") name = relative.generic_string();
            }
            sources += (sources.empty() ? "" : " ") + name;
        }

        // patterns
        {
            std::ofstream out(options.output + ".patterns");
            if (!out) throw Error("cannot write " + options.output + ".patterns");
            out << "# generated by atpg/ from " << sources << ", do not edit\n";
            out << "patterns 1\ndesign " << options.design << "\nset " << options.set << "\nseed " << options.seed << "\n";
            out << "inputs " << model.input_names.size() << "\n";
            for (const auto& name : model.input_names) out << "input " << name << "\n";
            out << "outputs " << model.output_names.size() << "\n";
            for (const auto& name : model.output_names) out << "output " << name << "\n";
            out << "chains " << model.chains.size() << "\n";
            for (const auto& chain : model.chains)
                out << "chain " << chain.index << " " << chain.scan_in << " " << chain.scan_out << " " << chain.flops.size() << "\n";
            for (size_t n = 0; n < generator.patterns.size(); ++n) {
                const Pattern& p = generator.patterns[n];
                out << "pattern " << n << " " << kind_names[p.kind] << "\n";
                std::string pi;
                for (size_t i = 0; i < model.input_nodes.size(); ++i) {
                    bool reset = std::find(model.reset_inputs.begin(), model.reset_inputs.end(), static_cast<int>(i)) != model.reset_inputs.end();
                    pi += reset ? '1' : static_cast<char>('0' + p.slots[i]);
                }
                out << "pi " << pi << "\npo " << p.po << "\n";
                for (const auto& chain : model.chains) {
                    std::string load, unload;
                    for (int f : chain.flops) {
                        load += static_cast<char>('0' + p.slots[model.input_nodes.size() + f]);
                        unload += p.unload[f] == 2 ? 'X' : static_cast<char>('0' + p.unload[f]);
                    }
                    out << "load " << chain.index << " " << load << "\n";
                    out << "unload " << chain.index << " " << unload << "\n";
                }
                out << "end\n";
            }
            if (!out) throw Error("cannot write " + options.output + ".patterns");
        }

        // fault list
        {
            std::ofstream out(options.output + ".faults");
            if (!out) throw Error("cannot write " + options.output + ".faults");
            out << "# generated by atpg/ from " << sources << ", do not edit\n";
            out << "# CODE TYPE PIN PATTERN CAUSE REPRESENTATIVE\n";
            out << "faults 1\nset " << options.set << "\n";
            const char* types[2] = {transition ? "str" : "sa0", transition ? "stf" : "sa1"};
            for (size_t i = 0; i < list.faults.size(); ++i) {
                const Fault& f = list.faults[i];
                out << code_names[f.code] << " " << types[f.type] << " " << pin_name(model, f) << " ";
                if (f.pattern >= 0) out << f.pattern;
                else out << "-";
                out << " " << (f.code == UT ? cause_names[f.cause] : "-") << " ";
                if (f.representative == static_cast<int>(i)) out << "*";
                else out << pin_name(model, list.faults[f.representative]) << ":" << types[list.faults[f.representative].type];
                out << "\n";
            }
            if (!out) throw Error("cannot write " + options.output + ".faults");
        }

        // summary
        std::vector<std::pair<std::string, std::string>> summary;
        auto add = [&](const std::string& key, const std::string& value) { summary.emplace_back(key, value); };
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        add("set", options.set);
        add("design", options.design);
        add("seed", std::to_string(options.seed));
        add("threads", std::to_string(options.threads));
        add("run_seconds", fixed3(seconds));
        add("cells", std::to_string(netlist.cells.size()));
        add("scan_cells", std::to_string(model.flops.size()));
        add("faults_full", std::to_string(list.faults.size()));
        add("faults_collapsed", std::to_string(list.representatives.size()));
        long long count[CodeCount] = {};
        long long collapsed[CodeCount] = {};
        std::map<std::string, std::array<long long, CodeCount>> levels;
        for (const auto& f : list.faults) {
            ++count[f.code];
            auto& level = levels[level_of(model.netlist->cells[f.cell].name)];
            ++level[f.code];
        }
        for (int i : list.representatives) ++collapsed[list.faults[i].code];
        auto coverage = [](const long long* c, long long all) {
            double detected = static_cast<double>(c[DT] + c[DI]) + 0.5 * static_cast<double>(c[PD]);
            double testable = static_cast<double>(all - c[UU] - c[TI] - c[BL] - c[RE]);
            return std::make_pair(percent(detected, testable), percent(detected, static_cast<double>(all)));
        };
        for (int c = 0; c < CodeCount; ++c) add(std::string("count_") + code_names[c], std::to_string(count[c]));
        for (int c = 0; c < CodeCount; ++c) add(std::string("collapsed_") + code_names[c], std::to_string(collapsed[c]));
        auto full = coverage(count, static_cast<long long>(list.faults.size()));
        auto small = coverage(collapsed, static_cast<long long>(list.representatives.size()));
        add("test_coverage", fixed3(full.first));
        add("fault_coverage", fixed3(full.second));
        add("test_coverage_collapsed", fixed3(small.first));
        add("patterns", std::to_string(generator.patterns.size()));
        long long by_kind[KindCount] = {};
        for (const auto& p : generator.patterns) ++by_kind[p.kind];
        for (int k = 0; k < KindCount; ++k) add(std::string("patterns_") + kind_names[k], std::to_string(by_kind[k]));
        std::vector<std::string> level_names = {"u_part_sw", "u_part_se", "u_part_nw", "u_part_ne", "top"};
        for (const auto& name : level_names) {
            auto found = levels.find(name);
            if (found == levels.end()) continue;
            long long all = 0;
            for (int c = 0; c < CodeCount; ++c) all += found->second[c];
            for (int c = 0; c < CodeCount; ++c) add("level_" + name + "_count_" + code_names[c], std::to_string(found->second[c]));
            add("level_" + name + "_test_coverage", fixed3(coverage(found->second.data(), all).first));
        }
        for (const auto& [key, value] : generator.counters) add(key, std::to_string(value));
        std::ofstream out(options.output + ".summary");
        if (!out) throw Error("cannot write " + options.output + ".summary");
        out << "# generated by atpg/ from " << sources << ", do not edit\n";
        for (const auto& [key, value] : summary) {
            out << key << " " << value << "\n";
            std::cout << key << " " << value << "\n";
        }
        if (!out) throw Error("cannot write " + options.output + ".summary");
    } catch (const Error& error) {
        std::cerr << "atpg: error: " << error.what() << std::endl;
        return 1;
    } catch (const std::exception& error) {
        std::cerr << "atpg: error: " << error.what() << std::endl;
        return 1;
    }
    return 0;
}
