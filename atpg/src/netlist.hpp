#pragma once

#include "liberty.hpp"

#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

struct Cell {
    std::string name;
    const LibertyCell* library = nullptr;
    std::vector<int> nets;  // one entry a library pin, -1 where unconnected
};

enum class DriverKind { None, Cell, Input, Constant0, Constant1 };

struct Driver {
    DriverKind kind = DriverKind::None;
    int cell = -1;
    int pin = -1;
};

struct Port {
    std::string name;
    int net = -1;
};

struct Netlist {
    std::string design;
    std::vector<Cell> cells;
    std::vector<std::string> net_names;
    std::vector<Driver> drivers;
    std::vector<std::vector<std::pair<int, int>>> loads;
    std::vector<Port> inputs;
    std::vector<Port> outputs;
    std::unordered_map<std::string, int> cell_index;

    int find_cell(const std::string& name) const
    {
        auto found = cell_index.find(name);
        return found == cell_index.end() ? -1 : found->second;
    }
};

Netlist read_netlist(const std::vector<std::string>& files, const std::string& top, const Liberty& liberty);

}
