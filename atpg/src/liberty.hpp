#pragma once

#include <map>
#include <string>
#include <vector>

namespace atpg {

enum class Direction { Input, Output, Inout, Internal };

struct LibertyPin {
    std::string name;
    Direction direction = Direction::Input;
    std::string function;
    bool clock_gate_clock = false;
    bool clock_gate_enable = false;
    bool clock_gate_test = false;
    bool clock_gate_out = false;
};

enum class CellKind { Combinational, FlipFlop, Latch, ClockGate, Macro, Physical };

struct LibertyCell {
    std::string name;
    CellKind kind = CellKind::Combinational;
    std::vector<LibertyPin> pins;
    // bus pins keep their declared range, so that a bus connection can be bit-blasted
    std::map<std::string, std::pair<int, int>> buses;
    std::string clocked_on;
    std::string next_state;
    std::string clear;
    std::string preset;
    std::string enable;
    std::string data_in;
    std::string state_name;
    std::string state_name_inverted;

    int pin_index(const std::string& pin) const;
};

struct Liberty {
    std::map<std::string, LibertyCell> cells;

    void read(const std::string& path, bool directions_only);
};

}
