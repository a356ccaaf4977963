#include "podem.hpp"

#include <algorithm>
#include <climits>

namespace atpg {

namespace {

const Word two_bits = 3;

Value both(int value)
{
    if (value == 0) return {0, two_bits};
    if (value == 1) return {two_bits, 0};
    return {0, 0};
}

}

Podem::Podem(const Circuit& circuit, const std::vector<uint8_t>& observe)
    : circuit_(circuit), observe_(observe), values_(circuit.size()), decision_(circuit.size(), 0), controllable_(circuit.size(), 0),
      cost_(circuit.size(), INT_MAX / 4), distance_(circuit.size(), INT_MAX / 4), buckets_(circuit.levels + 1), queued_(circuit.size(), 0)
{
    for (auto it = circuit_.order.rbegin(); it != circuit_.order.rend(); ++it) {
        int node = *it;
        if (observe_[node]) distance_[node] = 0;
        for (int k = circuit_.fanout_begin[node]; k < circuit_.fanout_begin[node + 1]; ++k)
            distance_[node] = std::min(distance_[node], distance_[circuit_.fanouts[k]] + 1);
    }
}

Value Podem::evaluate(int node) const
{
    Value in[16];
    int begin = circuit_.fanin_begin[node];
    int count = circuit_.fanin_begin[node + 1] - begin;
    for (int k = 0; k < count; ++k) in[k] = values_[circuit_.fanins[begin + k]];
    bool site = active_ && node == fault_.node;
    if (site && fault_.fanin >= 0) {
        Value& v = in[fault_.fanin];
        if (fault_.value) {
            v.one |= 2;
            v.zero &= ~Word(2);
        } else {
            v.zero |= 2;
            v.one &= ~Word(2);
        }
    }
    Value out;
    if (circuit_.type[node] == NodeInput) out = values_[node];
    else out = circuit_.eval(node, in);
    if (site && fault_.fanin < 0) {
        if (fault_.value) {
            out.one |= 2;
            out.zero &= ~Word(2);
        } else {
            out.zero |= 2;
            out.one &= ~Word(2);
        }
    }
    out.one &= two_bits;
    out.zero &= two_bits;
    return out;
}

void Podem::set(int node, const Value& v)
{
    trail_.emplace_back(node, values_[node]);
    values_[node] = v;
    if (effect(node)) effects_.push_back(node);
}

void Podem::propagate(int from)
{
    if (++epoch_ == 0) {
        std::fill(queued_.begin(), queued_.end(), 0);
        epoch_ = 1;
    }
    int pending = 0;
    auto push = [&](int node) {
        for (int k = circuit_.fanout_begin[node]; k < circuit_.fanout_begin[node + 1]; ++k) {
            int out = circuit_.fanouts[k];
            if (queued_[out] != epoch_) {
                queued_[out] = epoch_;
                buckets_[circuit_.level[out]].push_back(out);
                ++pending;
            }
        }
    };
    push(from);
    for (int l = circuit_.level[from] + 1; l < circuit_.levels && pending > 0; ++l) {
        std::vector<int>& bucket = buckets_[l];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int node = bucket[i];
            --pending;
            if (++work_ > budget_) {
                // over budget: the rest is dropped, and the search unwinds through the trail
                for (int rest = l; rest < circuit_.levels; ++rest) buckets_[rest].clear();
                overflow_ = true;
                return;
            }
            Value v = evaluate(node);
            if (v != values_[node]) {
                set(node, v);
                push(node);
            }
        }
        bucket.clear();
    }
}

void Podem::assign(int node, int value)
{
    Value v = both(value);
    if (active_ && node == fault_.node && fault_.fanin < 0) {
        if (fault_.value) {
            v.one |= 2;
            v.zero &= ~Word(2);
        } else {
            v.zero |= 2;
            v.one &= ~Word(2);
        }
    }
    if (v == values_[node]) return;
    set(node, v);
    propagate(node);
}

void Podem::restore(size_t mark)
{
    while (trail_.size() > mark) {
        values_[trail_.back().first] = trail_.back().second;
        trail_.pop_back();
    }
}

void Podem::set_inputs(const std::vector<int>& decisions, const std::vector<Assignment>& fixed)
{
    active_ = false;
    std::fill(decision_.begin(), decision_.end(), 0);
    for (int node : decisions) decision_[node] = 1;
    std::vector<int> fixed_value(circuit_.size(), 2);
    for (auto [node, value] : fixed) fixed_value[node] = value;
    for (int node : circuit_.order) {
        if (circuit_.type[node] == NodeInput) {
            values_[node] = both(decision_[node] ? 2 : fixed_value[node]);
            controllable_[node] = decision_[node];
            cost_[node] = decision_[node] ? 0 : INT_MAX / 4;
            continue;
        }
        values_[node] = evaluate(node);
        controllable_[node] = 0;
        cost_[node] = INT_MAX / 4;
        for (int k = circuit_.fanin_begin[node]; k < circuit_.fanin_begin[node + 1]; ++k) {
            int f = circuit_.fanins[k];
            if (controllable_[f]) {
                controllable_[node] = 1;
                cost_[node] = std::min(cost_[node], cost_[f] + 1);
            }
        }
    }
    trail_.clear();
    effects_.clear();
    begin_mark_ = 0;
}

void Podem::begin(const std::vector<Assignment>& cube)
{
    active_ = false;
    restore(0);
    effects_.clear();
    for (auto [node, value] : cube) assign(node, value);
    begin_mark_ = trail_.size();
}

void Podem::extend(const std::vector<Assignment>& more)
{
    active_ = false;
    restore(begin_mark_);
    for (auto [node, value] : more) assign(node, value);
    begin_mark_ = trail_.size();
}

bool Podem::backtrace(int node, int value, Assignment& decision) const
{
    Value in[16];
    for (int steps = 0; steps < 100000; ++steps) {
        if (decision_[node]) {
            if (good(node) != 2) return false;
            decision = {node, value};
            return true;
        }
        if (good(node) != 2 || !controllable_[node]) return false;
        int begin = circuit_.fanin_begin[node];
        int count = circuit_.fanin_begin[node + 1] - begin;
        for (int k = 0; k < count; ++k) in[k] = values_[circuit_.fanins[begin + k]];
        int forced = -1, forced_value = 0, forced_cost = INT_MAX;
        int weak = -1, weak_value = 0, weak_cost = -1;
        for (int k = 0; k < count; ++k) {
            int f = circuit_.fanins[begin + k];
            if (!controllable_[f] || good(f) != 2) continue;
            Value saved = in[k];
            for (int b = 0; b < 2; ++b) {
                in[k] = both(b);
                Value out = circuit_.eval(node, in);
                int g = (out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2;
                if (g == value) {
                    if (cost_[f] < forced_cost) {
                        forced = f;
                        forced_value = b;
                        forced_cost = cost_[f];
                    }
                } else if (g == 2) {
                    if (cost_[f] > weak_cost) {
                        weak = f;
                        weak_value = b;
                        weak_cost = cost_[f];
                    }
                }
            }
            in[k] = saved;
        }
        if (forced >= 0) {
            node = forced;
            value = forced_value;
        } else if (weak >= 0) {
            node = weak;
            value = weak_value;
        } else {
            return false;
        }
    }
    return false;
}

// some setting of the unknown inputs shows the fault effect at the output
bool Podem::sensitizable(int node, int effect_at) const
{
    Value in[16];
    int begin = circuit_.fanin_begin[node];
    int count = circuit_.fanin_begin[node + 1] - begin;
    int open[16];
    int opens = 0;
    for (int k = 0; k < count; ++k) {
        int f = circuit_.fanins[begin + k];
        in[k] = values_[f];
        if (good(f) == 2 && faulty(f) == 2) open[opens++] = k;
    }
    if (active_ && node == fault_.node && fault_.fanin >= 0) {
        Value& v = in[fault_.fanin];
        if (fault_.value) {
            v.one |= 2;
            v.zero &= ~Word(2);
        } else {
            v.zero |= 2;
            v.one &= ~Word(2);
        }
    }
    if (effect_at >= 0) {
        in[effect_at] = fault_.value ? Value{2, 1} : Value{1, 2};
        int kept = 0;
        for (int j = 0; j < opens; ++j)
            if (open[j] != effect_at) open[kept++] = open[j];
        opens = kept;
    }
    if (opens > 6) return true;
    for (int combination = 0; combination < (1 << opens); ++combination) {
        for (int j = 0; j < opens; ++j) in[open[j]] = both((combination >> j) & 1);
        Value out = circuit_.eval(node, in);
        int og = (out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2;
        int of = (out.one & 2) ? 1 : (out.zero & 2) ? 0 : 2;
        if (og == 2 || of == 2 || og != of) return true;
    }
    return false;
}

bool Podem::x_path(int from)
{
    std::vector<int>& stack = path_stack_;
    stack.clear();
    stack.push_back(from);
    queued_[from] = epoch_;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (observe_[node]) return true;
        for (int k = circuit_.fanout_begin[node]; k < circuit_.fanout_begin[node + 1]; ++k) {
            int out = circuit_.fanouts[k];
            if (queued_[out] == epoch_ || distance_[out] >= INT_MAX / 4) continue;
            queued_[out] = epoch_;
            if (good(out) != 2 && faulty(out) != 2) continue;
            stack.push_back(out);
        }
    }
    return false;
}

int Podem::status(const std::vector<Assignment>& requirements, Assignment& objective)
{
    bool have = false;
    for (auto [node, value] : requirements) {
        int g = good(node);
        if (g == 2) {
            if (!have) objective = {node, value};
            have = true;
        } else if (g != value) {
            return -1;
        }
    }
    if (!active_) return have ? 0 : 1;
    int signal = fault_.fanin >= 0 ? circuit_.fanins[circuit_.fanin_begin[fault_.node] + fault_.fanin] : fault_.node;
    int g = good(signal);
    if (g == fault_.value) return -1;
    if (have) return 0;
    if (g == 2) {
        // the effect must still be able to leave the site before the activation is justified
        if (fault_.fanin >= 0 && !sensitizable(fault_.node, fault_.fanin)) return -1;
        ++epoch_;
        if (!x_path(fault_.node)) return -1;
        objective = {signal, 1 - fault_.value};
        return 0;
    }

    // fault effects that still hold, without repeats
    ++epoch_;
    size_t kept = 0;
    for (size_t i = 0; i < effects_.size(); ++i) {
        int e = effects_[i];
        if (queued_[e] == epoch_ || !effect(e)) continue;
        queued_[e] = epoch_;
        effects_[kept++] = e;
        if (observe_[e]) {
            effects_.resize(kept);
            return 1;
        }
    }
    effects_.resize(kept);

    // d-frontier with a path of unknown values to an observe point, nearest first
    std::vector<int>& frontier = frontier_;
    frontier.clear();
    ++epoch_;
    auto consider = [&](int node) {
        if (queued_[node] == epoch_ || effect(node)) return;
        queued_[node] = epoch_;
        if (good(node) != 2 && faulty(node) != 2) return;
        if (distance_[node] >= INT_MAX / 4) return;
        if (!sensitizable(node)) return;
        frontier.push_back(node);
    };
    if (fault_.fanin >= 0) consider(fault_.node);
    for (int e : effects_)
        for (int k = circuit_.fanout_begin[e]; k < circuit_.fanout_begin[e + 1]; ++k) consider(circuit_.fanouts[k]);
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) { return distance_[a] < distance_[b] || (distance_[a] == distance_[b] && a < b); });
    int best = -1;
    ++epoch_;
    for (int node : frontier) {
        if (x_path(node)) {
            best = node;
            break;
        }
    }
    if (best < 0) return -1;

    Value in[16];
    int begin = circuit_.fanin_begin[best];
    int count = circuit_.fanin_begin[best + 1] - begin;
    int choice = -1, choice_value = 0, choice_cost = INT_MAX;
    bool choice_effect = false;
    for (int k = 0; k < count; ++k) in[k] = values_[circuit_.fanins[begin + k]];
    bool site = best == fault_.node && fault_.fanin >= 0;
    if (site) {
        Value& v = in[fault_.fanin];
        if (fault_.value) {
            v.one |= 2;
            v.zero &= ~Word(2);
        } else {
            v.zero |= 2;
            v.one &= ~Word(2);
        }
    }
    for (int k = 0; k < count; ++k) {
        int f = circuit_.fanins[begin + k];
        if (site && k == fault_.fanin) continue;
        if (!controllable_[f] || good(f) != 2) continue;
        Value saved = in[k];
        for (int b = 0; b < 2; ++b) {
            in[k] = both(b);
            Value out = circuit_.eval(best, in);
            int og = (out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2;
            int of = (out.one & 2) ? 1 : (out.zero & 2) ? 0 : 2;
            bool gives = og != 2 && of != 2 && og != of;
            bool blocks = og != 2 && of != 2 && og == of;
            if (blocks) continue;
            if ((gives && !choice_effect) || (gives == choice_effect && cost_[f] < choice_cost)) {
                choice = f;
                choice_value = b;
                choice_cost = cost_[f];
                choice_effect = gives;
            }
        }
        in[k] = saved;
    }
    if (choice < 0) return -1;
    objective = {choice, choice_value};
    return 0;
}

Podem::Result Podem::run(const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found)
{
    struct Entry {
        int node;
        int value;
        bool flipped;
        size_t mark;
    };
    std::vector<Entry> stack;
    backtracks_ = 0;
    budget_ = work_ + work_limit_;
    overflow_ = false;
    struct Unbudget {
        Podem& podem;
        ~Unbudget()
        {
            podem.budget_ = LLONG_MAX;
            podem.overflow_ = false;
        }
    } unbudget{*this};
    for (;;) {
        if (overflow_ || work_ > budget_) return Aborted;
        Assignment objective;
        int s = status(requirements, objective);
        if (s == 1) {
            found.clear();
            for (const auto& e : stack) found.emplace_back(e.node, e.value);
            return Success;
        }
        if (s == 0) {
            Assignment decision;
            if (backtrace(objective.first, objective.second, decision)) {
                stack.push_back({decision.first, decision.second, false, trail_.size()});
                assign(decision.first, decision.second);
                continue;
            }
        }
        for (;;) {
            if (stack.empty()) return Untestable;
            Entry& top = stack.back();
            restore(top.mark);
            if (!top.flipped) {
                if (++backtracks_ > limit) return Aborted;
                top.flipped = true;
                top.value ^= 1;
                assign(top.node, top.value);
                break;
            }
            stack.pop_back();
        }
    }
}

Podem::Result Podem::search(const Target& target, const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found)
{
    restore(begin_mark_);
    fault_ = target;
    active_ = true;
    effects_.clear();
    Value v = evaluate(target.node);
    if (v != values_[target.node]) {
        set(target.node, v);
        propagate(target.node);
    }
    Result result = run(requirements, limit, found);
    active_ = false;
    restore(begin_mark_);
    effects_.clear();
    return result;
}

Podem::Result Podem::justify(const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found)
{
    restore(begin_mark_);
    active_ = false;
    Result result = run(requirements, limit, found);
    restore(begin_mark_);
    return result;
}

}
