#pragma once

#include "logic.hpp"
#include "netlist.hpp"

#include <string>
#include <vector>

namespace atpg {

enum NodeType : uint8_t { NodeInput, NodeConstant0, NodeConstant1, NodeConstantX, NodeGate, NodeCapture, NodeClockGate, NodeBuffer };

// next state of a flip-flop over its pins other than the clock, then its clock pulse and its state
struct CaptureFunction {
    int pins = 0;
    Function next;
    Function clear;
    Function preset;
    bool has_clear = false;
    bool has_preset = false;
};

struct Circuit {
    std::vector<uint8_t> type;
    std::vector<int> function;
    std::vector<int> fanin_begin;
    std::vector<int> fanins;
    std::vector<int> fanout_begin;
    std::vector<int> fanouts;
    std::vector<int> level;
    std::vector<int> order;
    std::vector<Function> functions;
    std::vector<CaptureFunction> captures;
    int levels = 0;

    int size() const { return static_cast<int>(type.size()); }
    int add(NodeType t, int f = -1)
    {
        type.push_back(t);
        function.push_back(f);
        return size() - 1;
    }
    void finish(const std::vector<std::vector<int>>& inputs);

    Value eval(int node, const Value* in) const
    {
        switch (type[node]) {
        case NodeGate: return functions[function[node]].eval(in);
        case NodeBuffer: return in[0];
        case NodeClockGate: {
            Value out;
            out.one = in[0].one & (in[1].one | in[2].one);
            out.zero = in[0].zero | (in[1].zero & in[2].zero);
            return out;
        }
        case NodeCapture: {
            const CaptureFunction& c = captures[function[node]];
            Value next = c.next.eval(in);
            const Value& enable = in[c.pins];
            const Value& state = in[c.pins + 1];
            Value out;
            out.one = (enable.one & next.one) | (enable.zero & state.one) | (next.one & state.one);
            out.zero = (enable.one & next.zero) | (enable.zero & state.zero) | (next.zero & state.zero);
            if (c.has_clear) {
                Value clear = c.clear.eval(in);
                out.one &= clear.zero;
                out.zero |= clear.one;
            }
            if (c.has_preset) {
                Value preset = c.preset.eval(in);
                out.zero &= preset.zero;
                out.one |= preset.one;
            }
            return out;
        }
        case NodeConstant0: return value_of(0);
        case NodeConstant1: return value_of(1);
        default: return value_of(2);
        }
    }
};

enum class Domain { None, Clk, Ring, Tck, Tied };

struct ScanFlop {
    int cell = -1;
    int state = -1;
    int capture = -1;
    int chain = -1;
    int place = -1;
    Domain domain = Domain::None;
    int constraint = -1;  // loaded value that must hold after every frame, or -1
};

struct Chain {
    int index = 0;
    std::string scan_in;
    std::string scan_out;
    std::vector<int> flops;
};

struct Constraints {
    std::vector<std::pair<std::string, int>> inputs;
    std::vector<std::pair<std::string, int>> cells;
    std::vector<std::pair<std::string, int>> holds;
    std::vector<std::pair<std::string, double>> clocks;
    void read(const std::string& path);
};

// where a pin fault lands in the circuit
struct PinSite {
    int node = -1;
    int fanin = -1;  // -1 for an output pin
    bool clock = false;
};

struct Model {
    const Netlist* netlist = nullptr;
    Circuit circuit;
    std::vector<int> net_node;
    std::vector<std::string> input_names;  // pattern inputs, clocks excluded
    std::vector<int> input_nodes;
    std::vector<int> input_fixed;  // constraint value or -1
    std::vector<std::string> output_names;
    std::vector<int> output_nodes;
    std::vector<ScanFlop> flops;
    std::vector<int> flop_of_cell;
    std::vector<Chain> chains;
    std::vector<int> pulse_nodes;  // clk, ring_clk
    std::vector<std::string> pulse_names;
    std::vector<double> pulse_periods;
    std::vector<int> reset_inputs;  // index into input_nodes
    int scan_enable_input = -1;
    std::vector<std::vector<PinSite>> sites;      // cell, pin
    std::vector<uint8_t> net_to_macro;
    std::vector<uint8_t> net_to_hold;
    std::vector<uint8_t> clock_net;
    std::vector<uint8_t> shift_only_net;
    std::vector<int> hold_cells;
    std::vector<int> hold_values;
    std::vector<int> hold_nodes;
    std::vector<int> hold_node_values;
    std::vector<int> macro_nodes;
    int slots() const { return static_cast<int>(input_nodes.size() + flops.size()); }
    int slot_node(int slot) const
    {
        return slot < static_cast<int>(input_nodes.size()) ? input_nodes[slot] : flops[slot - input_nodes.size()].state;
    }
};

Model build_model(const Netlist& netlist, const std::vector<std::string>& chain_files, const Constraints& constraints,
                  const std::vector<std::string>& reset_names);

// two capture frames, the second fed by the first's captured state; node n of the first frame is n,
// of the second n + offset
struct Unrolled {
    Circuit circuit;
    int offset = 0;
};

Unrolled unroll(const Model& model);

}
