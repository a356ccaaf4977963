#include "faults.hpp"

#include "simulate.hpp"

#include <algorithm>
#include <climits>
#include <numeric>

namespace atpg {

const char* const code_names[CodeCount] = {"DT", "DI", "PD", "UU", "TI", "BL", "RE", "UT", "ND", "AB"};
const char* const cause_names[4] = {"-", "sram", "constraint", "tap"};

namespace {

int find(std::vector<int>& parent, int x)
{
    while (parent[x] != x) {
        parent[x] = parent[parent[x]];
        x = parent[x];
    }
    return x;
}

void join(std::vector<int>& parent, int a, int b)
{
    a = find(parent, a);
    b = find(parent, b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
}

enum Family { Other, FamilyAnd, FamilyNand, FamilyOr, FamilyNor, FamilyBuffer, FamilyInverter };

Family family_of(const Function& f)
{
    int n = static_cast<int>(f.variables.size());
    if (n == 0) return Other;
    uint64_t rows = uint64_t(1) << n;
    uint64_t mask = rows == 64 ? ~uint64_t(0) : (uint64_t(1) << rows) - 1;
    uint64_t top = uint64_t(1) << (rows - 1);
    uint64_t t = f.truth & mask;
    if (n == 1) {
        if (t == 2) return FamilyBuffer;
        if (t == 1) return FamilyInverter;
        return Other;
    }
    if (t == top) return FamilyAnd;
    if (t == (mask ^ top)) return FamilyNand;
    if (t == (mask ^ 1)) return FamilyOr;
    if (t == 1) return FamilyNor;
    return Other;
}

bool in_universe(const LibertyCell& lib) { return lib.kind != CellKind::Macro && lib.kind != CellKind::Physical; }

}

std::string pin_name(const Model& model, const Fault& fault)
{
    const Cell& cell = model.netlist->cells[fault.cell];
    return cell.name + "/" + cell.library->pins[fault.pin].name;
}

FaultList make_faults(const Model& model, bool transition)
{
    const Netlist& netlist = *model.netlist;
    FaultList list;
    list.transition = transition;
    int cells = static_cast<int>(netlist.cells.size());
    std::vector<int> first(cells, -1);
    for (int c = 0; c < cells; ++c) {
        const LibertyCell& lib = *netlist.cells[c].library;
        if (!in_universe(lib)) continue;
        first[c] = static_cast<int>(list.faults.size());
        for (size_t p = 0; p < lib.pins.size(); ++p) {
            for (uint8_t type = 0; type < 2; ++type) {
                Fault fault;
                fault.cell = c;
                fault.pin = static_cast<int>(p);
                fault.type = type;
                list.faults.push_back(fault);
                list.sites.push_back(model.sites[c][p]);
            }
        }
    }
    auto index = [&](int c, int p, int type) { return first[c] + 2 * p + type; };

    std::vector<int> parent(list.faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::vector<uint8_t> port_net(netlist.net_names.size(), 0);
    for (const auto& port : netlist.outputs) port_net[port.net] = 1;

    // a net of one load
    for (size_t n = 0; n < netlist.net_names.size(); ++n) {
        const Driver& driver = netlist.drivers[n];
        if (driver.kind != DriverKind::Cell || first[driver.cell] < 0) continue;
        if (netlist.loads[n].size() != 1 || port_net[n]) continue;
        auto [c, p] = netlist.loads[n][0];
        if (first[c] < 0) continue;
        for (int type = 0; type < 2; ++type) join(parent, index(driver.cell, driver.pin, type), index(c, p, type));
    }

    // inputs at a controlling value and the output
    for (int c = 0; c < cells; ++c) {
        const LibertyCell& lib = *netlist.cells[c].library;
        if (lib.kind != CellKind::Combinational) continue;
        int out = -1;
        std::vector<std::string> names;
        std::vector<int> in_pins;
        for (size_t p = 0; p < lib.pins.size(); ++p) {
            if (lib.pins[p].direction == Direction::Output) out = static_cast<int>(p);
            else if (lib.pins[p].direction == Direction::Input) {
                names.push_back(lib.pins[p].name);
                in_pins.push_back(static_cast<int>(p));
            }
        }
        if (out < 0 || in_pins.empty()) continue;
        Function f;
        std::string error;
        if (!f.compile(lib.pins[out].function, names, error)) continue;
        Family family = family_of(f);
        for (int p : in_pins) {
            if (transition) {
                if (family == FamilyBuffer) {
                    join(parent, index(c, p, 0), index(c, out, 0));
                    join(parent, index(c, p, 1), index(c, out, 1));
                } else if (family == FamilyInverter) {
                    join(parent, index(c, p, 0), index(c, out, 1));
                    join(parent, index(c, p, 1), index(c, out, 0));
                }
                continue;
            }
            switch (family) {
            case FamilyAnd: join(parent, index(c, p, 0), index(c, out, 0)); break;
            case FamilyNand: join(parent, index(c, p, 0), index(c, out, 1)); break;
            case FamilyOr: join(parent, index(c, p, 1), index(c, out, 1)); break;
            case FamilyNor: join(parent, index(c, p, 1), index(c, out, 0)); break;
            case FamilyBuffer:
                join(parent, index(c, p, 0), index(c, out, 0));
                join(parent, index(c, p, 1), index(c, out, 1));
                break;
            case FamilyInverter:
                join(parent, index(c, p, 0), index(c, out, 1));
                join(parent, index(c, p, 1), index(c, out, 0));
                break;
            default: break;
            }
        }
    }
    for (size_t i = 0; i < list.faults.size(); ++i) {
        list.faults[i].representative = find(parent, static_cast<int>(i));
        if (list.faults[i].representative == static_cast<int>(i)) list.representatives.push_back(static_cast<int>(i));
    }
    return list;
}

void classify_structure(const Model& model, FaultList& list)
{
    const Netlist& netlist = *model.netlist;
    const Circuit& circuit = model.circuit;
    int size = circuit.size();

    // values forced by tie cells alone
    std::vector<Value> tie(size);
    for (int node = 0; node < size; ++node) tie[node] = value_of(2);
    simulate_good(circuit, tie);
    auto tie_value = [&](int node) { return (tie[node].one & 1) ? 1 : (tie[node].zero & 1) ? 0 : 2; };
    auto blocked = [&](int node, int position) {
        Value in[16];
        int begin = circuit.fanin_begin[node];
        int count = circuit.fanin_begin[node + 1] - begin;
        for (int k = 0; k < count; ++k) in[k] = tie[circuit.fanins[begin + k]];
        in[position] = value_of(0);
        Value low = circuit.eval(node, in);
        in[position] = value_of(1);
        Value high = circuit.eval(node, in);
        bool low_known = (low.one | low.zero) & 1;
        bool high_known = (high.one | high.zero) & 1;
        return low_known && high_known && ((low.one ^ high.one) & 1) == 0;
    };

    std::vector<uint8_t> observe(size, 0);
    for (const auto& flop : model.flops) observe[flop.capture] = 1;
    for (int node : model.output_nodes) observe[node] = 1;
    enum { Observed = 1, Unblocked = 2, Sram = 4, Hold = 8 };
    std::vector<uint8_t> reach(size, 0);
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        int node = *it;
        uint8_t r = observe[node] ? (Observed | Unblocked) : 0;
        if (node < static_cast<int>(model.net_to_macro.size())) {
            if (model.net_to_macro[node]) r |= Sram;
            if (model.net_to_hold[node]) r |= Hold;
        }
        for (int k = circuit.fanout_begin[node]; k < circuit.fanout_begin[node + 1]; ++k) {
            int out = circuit.fanouts[k];
            uint8_t o = reach[out];
            r |= o & (Observed | Sram | Hold);
            if (o & Unblocked) {
                for (int j = circuit.fanin_begin[out]; j < circuit.fanin_begin[out + 1]; ++j)
                    if (circuit.fanins[j] == node && !blocked(out, j - circuit.fanin_begin[out])) r |= Unblocked;
            }
        }
        reach[node] = r;
    }

    // a node that no scan cell feeds has the same value in both frames of a transition pattern
    std::vector<uint8_t> switching(size, 0);
    for (const auto& flop : model.flops) switching[flop.state] = 1;
    for (int node : circuit.order)
        for (int k = circuit.fanin_begin[node]; k < circuit.fanin_begin[node + 1] && !switching[node]; ++k)
            if (switching[circuit.fanins[k]]) switching[node] = 1;

    std::vector<uint8_t> hold_used(netlist.cells.size(), 0);
    for (size_t i = 0; i < model.hold_cells.size(); ++i) {
        int c = model.hold_cells[i];
        const Cell& cell = netlist.cells[c];
        for (size_t p = 0; p < cell.nets.size(); ++p) {
            int n = cell.nets[p];
            if (cell.library->pins[p].direction == Direction::Output && n >= 0 && (reach[n] & (Observed | Sram | Hold))) hold_used[c] = 1;
        }
    }

    for (int i : list.representatives) {
        Fault& fault = list.faults[i];
        const PinSite& site = list.sites[i];
        const Cell& cell = netlist.cells[fault.cell];
        const LibertyCell& lib = *cell.library;
        const LibertyPin& pin = lib.pins[fault.pin];
        int net = cell.nets[fault.pin];
        bool input = pin.direction == Direction::Input;

        if (input) {
            bool scan_cell = lib.kind == CellKind::FlipFlop && model.flop_of_cell[fault.cell] >= 0;
            fault.shift_only = (scan_cell && (pin.name == "SCD" || pin.name == "SCE")) || (lib.kind == CellKind::ClockGate && pin.clock_gate_test) ||
                               lib.kind == CellKind::Latch;
            if (!fault.shift_only && lib.kind == CellKind::Combinational) {
                for (size_t p = 0; p < lib.pins.size(); ++p)
                    if (lib.pins[p].direction == Direction::Output && cell.nets[p] >= 0 && model.shift_only_net[cell.nets[p]]) fault.shift_only = true;
            }
        } else if (net >= 0) {
            fault.shift_only = model.shift_only_net[net] != 0;
        }

        if (site.node < 0) {
            if (lib.kind == CellKind::FlipFlop && input) {
                fault.code = hold_used[fault.cell] ? UT : UU;
                fault.cause = hold_used[fault.cell] ? CauseTap : NoCause;
            } else if (lib.kind == CellKind::Latch && input) {
                // a latch that never opens breaks its chain, one always open is invisible in the frame model
                fault.code = !list.transition && fault.type == 1 ? DI : ND;
            } else {
                fault.code = UU;
            }
            continue;
        }
        int node = site.node;
        uint8_t r;
        int tied;
        if (site.fanin >= 0) {
            int source = circuit.fanins[circuit.fanin_begin[node] + site.fanin];
            tied = tie_value(source);
            r = reach[node];
            if ((r & Unblocked) && blocked(node, site.fanin)) r &= ~Unblocked;
        } else {
            tied = tie_value(node);
            r = reach[node];
        }
        if (!(r & (Observed | Sram | Hold))) {
            fault.code = UU;
        } else if (tied != 2 && (list.transition || tied == fault.type)) {
            fault.code = TI;
        } else if ((r & Observed) && !(r & Unblocked)) {
            fault.code = BL;
        } else if (!(r & Observed)) {
            fault.code = UT;
            fault.cause = (r & Sram) ? CauseSram : CauseTap;
        } else if (list.transition && !site.clock && !switching[site.fanin >= 0 ? circuit.fanins[circuit.fanin_begin[node] + site.fanin] : node]) {
            fault.code = RE;
        } else {
            fault.candidate = true;
        }
    }
}

}
