#include "model.hpp"

#include "error.hpp"

#include <algorithm>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>

namespace atpg {

void Circuit::finish(const std::vector<std::vector<int>>& inputs)
{
    int n = size();
    fanin_begin.assign(n + 1, 0);
    fanins.clear();
    for (int i = 0; i < n; ++i) {
        fanin_begin[i] = static_cast<int>(fanins.size());
        fanins.insert(fanins.end(), inputs[i].begin(), inputs[i].end());
    }
    fanin_begin[n] = static_cast<int>(fanins.size());
    std::vector<int> count(n + 1, 0);
    for (int f : fanins) ++count[f];
    fanout_begin.assign(n + 1, 0);
    for (int i = 0; i < n; ++i) fanout_begin[i + 1] = fanout_begin[i] + count[i];
    fanouts.assign(fanins.size(), 0);
    std::vector<int> fill(fanout_begin.begin(), fanout_begin.end() - 1);
    for (int i = 0; i < n; ++i)
        for (int k = fanin_begin[i]; k < fanin_begin[i + 1]; ++k) fanouts[fill[fanins[k]]++] = i;

    std::vector<int> pending(n, 0);
    level.assign(n, 0);
    order.clear();
    std::vector<int> ready;
    for (int i = 0; i < n; ++i) {
        pending[i] = fanin_begin[i + 1] - fanin_begin[i];
        if (pending[i] == 0) ready.push_back(i);
    }
    while (!ready.empty()) {
        int node = ready.back();
        ready.pop_back();
        order.push_back(node);
        for (int k = fanout_begin[node]; k < fanout_begin[node + 1]; ++k) {
            int out = fanouts[k];
            level[out] = std::max(level[out], level[node] + 1);
            if (--pending[out] == 0) ready.push_back(out);
        }
    }
    if (static_cast<int>(order.size()) != n) throw Error("the capture model has a combinational loop");
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    levels = 0;
    for (int l : level) levels = std::max(levels, l + 1);
}

void Constraints::read(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw Error("cannot open constraints " + path);
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::string keyword;
        std::string name;
        std::string value;
        std::string extra;
        if (!(fields >> keyword)) continue;
        std::string where = path + ":" + std::to_string(number);
        if (!(fields >> name >> value) || (fields >> extra)) throw Error(where + ": cannot read line");
        if (keyword == "clock") {
            try {
                clocks.emplace_back(name, std::stod(value));
            } catch (...) {
                throw Error(where + ": bad period " + value);
            }
            continue;
        }
        if (value != "0" && value != "1") throw Error(where + ": value must be 0 or 1");
        int v = value == "1";
        if (keyword == "input") inputs.emplace_back(name, v);
        else if (keyword == "cell") cells.emplace_back(name, v);
        else if (keyword == "hold") holds.emplace_back(name, v);
        else throw Error(where + ": unknown keyword " + keyword);
    }
}

namespace {

struct ChainFile {
    struct Element {
        std::string kind;
        std::string name;
        std::string cell;
        int segment = -1;
        int length = 0;
        int line = 0;
    };
    struct Entry {
        int index = 0;
        std::string scan_in;
        std::string scan_out;
        int length = 0;
        std::vector<Element> elements;
    };
    std::string path;
    std::map<int, Entry> chains;

    void read(const std::string& file_path)
    {
        path = file_path;
        std::ifstream file(path);
        if (!file) throw Error("cannot open chain file " + path);
        std::string line;
        int number = 0;
        Entry* current = nullptr;
        while (std::getline(file, line)) {
            ++number;
            if (line.empty() || line[0] == '#') continue;
            std::istringstream fields(line);
            std::string keyword;
            if (!(fields >> keyword)) continue;
            std::string where = path + ":" + std::to_string(number);
            if (keyword == "chain") {
                Entry entry;
                if (!(fields >> entry.index >> entry.scan_in >> entry.scan_out >> entry.length)) throw Error(where + ": cannot read chain line");
                if (chains.count(entry.index)) throw Error(where + ": chain " + std::to_string(entry.index) + " defined twice");
                current = &chains[entry.index];
                *current = entry;
            } else if (keyword == "end") {
                if (!current) throw Error(where + ": end without chain");
                current = nullptr;
            } else if (keyword == "flop" || keyword == "lockup") {
                if (!current) throw Error(where + ": element outside a chain");
                Element element;
                element.kind = keyword;
                element.line = number;
                if (!(fields >> element.name >> element.cell)) throw Error(where + ": cannot read " + keyword + " line");
                current->elements.push_back(element);
            } else if (keyword == "segment") {
                if (!current) throw Error(where + ": element outside a chain");
                Element element;
                element.kind = keyword;
                element.line = number;
                if (!(fields >> element.name >> element.segment >> element.length)) throw Error(where + ": cannot read segment line");
                current->elements.push_back(element);
            } else {
                throw Error(where + ": unknown keyword " + keyword);
            }
        }
        if (current) throw Error(path + ": chain " + std::to_string(current->index) + " has no end");
    }
};

bool single_input_identity(const Function& f, int& inverted)
{
    if (f.variables.size() != 1) return false;
    if (f.truth == 2) {
        inverted = 0;
        return true;
    }
    if (f.truth == 1) {
        inverted = 1;
        return true;
    }
    return false;
}

std::vector<std::string> input_pins(const LibertyCell& cell)
{
    std::vector<std::string> names;
    for (const auto& pin : cell.pins)
        if (pin.direction == Direction::Input) names.push_back(pin.name);
    return names;
}

bool mentions(const std::string& expression, const std::string& name)
{
    size_t at = 0;
    while ((at = expression.find(name, at)) != std::string::npos) {
        bool before = at == 0 || !(std::isalnum(static_cast<unsigned char>(expression[at - 1])) || expression[at - 1] == '_');
        size_t end = at + name.size();
        bool after = end >= expression.size() || !(std::isalnum(static_cast<unsigned char>(expression[end])) || expression[end] == '_');
        if (before && after) return true;
        at = end;
    }
    return false;
}

}

Model build_model(const Netlist& netlist, const std::vector<std::string>& chain_files, const Constraints& constraints,
                  const std::vector<std::string>& reset_names)
{
    Model model;
    model.netlist = &netlist;
    int nets = static_cast<int>(netlist.net_names.size());
    int cells = static_cast<int>(netlist.cells.size());

    // chains
    if (chain_files.empty()) throw Error("no chain file given");
    std::vector<ChainFile> files(chain_files.size());
    for (size_t i = 0; i < chain_files.size(); ++i) files[i].read(chain_files[i]);
    model.flop_of_cell.assign(cells, -1);
    auto find_element = [&](const std::string& name, const std::string& cell_type, const std::string& where, CellKind kind) {
        int cell = netlist.find_cell(name);
        if (cell < 0) throw Error(where + ": the netlist holds no cell " + name);
        if (netlist.cells[cell].library->name != cell_type)
            throw Error(where + ": " + name + " is a " + netlist.cells[cell].library->name + ", not a " + cell_type);
        if (netlist.cells[cell].library->kind != kind) throw Error(where + ": " + name + " is not a " + (kind == CellKind::FlipFlop ? "flip-flop" : "latch"));
        return cell;
    };
    std::map<std::pair<std::string, int>, int> segments_used;
    for (const auto& [index, entry] : files[0].chains) {
        Chain chain;
        chain.index = index;
        chain.scan_in = entry.scan_in;
        chain.scan_out = entry.scan_out;
        std::vector<int> cells_in_order;
        for (const auto& element : entry.elements) {
            std::string where = files[0].path + ":" + std::to_string(element.line);
            if (element.kind == "flop") {
                cells_in_order.push_back(find_element(element.name, element.cell, where, CellKind::FlipFlop));
            } else if (element.kind == "lockup") {
                find_element(element.name, element.cell, where, CellKind::Latch);
            } else {
                if (files.size() < 2) throw Error(where + ": segment without a partition chain file");
                auto part = files[1].chains.find(element.segment);
                if (part == files[1].chains.end()) throw Error(where + ": no partition chain " + std::to_string(element.segment));
                if (static_cast<int>(std::count_if(part->second.elements.begin(), part->second.elements.end(), [](const auto& e) { return e.kind == "flop"; })) !=
                    element.length)
                    throw Error(where + ": segment length differs from the partition chain");
                if (segments_used[{element.name, element.segment}]++) throw Error(where + ": segment used twice");
                for (const auto& inner : part->second.elements) {
                    std::string inner_where = files[1].path + ":" + std::to_string(inner.line);
                    if (inner.kind == "flop")
                        cells_in_order.push_back(find_element(element.name + "/" + inner.name, inner.cell, inner_where, CellKind::FlipFlop));
                    else if (inner.kind == "lockup")
                        find_element(element.name + "/" + inner.name, inner.cell, inner_where, CellKind::Latch);
                    else
                        throw Error(inner_where + ": nested segment");
                }
            }
        }
        if (static_cast<int>(cells_in_order.size()) != entry.length)
            throw Error(files[0].path + ": chain " + std::to_string(index) + " holds " + std::to_string(cells_in_order.size()) + " flip-flops, not " +
                        std::to_string(entry.length));
        for (size_t place = 0; place < cells_in_order.size(); ++place) {
            int cell = cells_in_order[place];
            if (model.flop_of_cell[cell] >= 0) throw Error("flip-flop " + netlist.cells[cell].name + " is on two chains");
            ScanFlop flop;
            flop.cell = cell;
            flop.chain = static_cast<int>(model.chains.size());
            flop.place = static_cast<int>(place);
            model.flop_of_cell[cell] = static_cast<int>(model.flops.size());
            chain.flops.push_back(static_cast<int>(model.flops.size()));
            model.flops.push_back(flop);
        }
        model.chains.push_back(std::move(chain));
    }

    // clocks, traced forward from their ports through buffers, inverters and clock gates
    std::map<std::string, int> input_of;
    for (size_t i = 0; i < netlist.inputs.size(); ++i) input_of[netlist.inputs[i].name] = static_cast<int>(i);
    std::vector<Domain> net_domain(nets, Domain::None);
    std::deque<int> queue;
    std::vector<std::string> clock_ports;
    for (const auto& [name, period] : constraints.clocks) {
        auto found = input_of.find(name);
        if (found == input_of.end()) throw Error("constraint clock " + name + " is not an input of " + netlist.design);
        model.pulse_names.push_back(name);
        model.pulse_periods.push_back(period);
        Domain domain = model.pulse_names.size() == 1 ? Domain::Clk : Domain::Ring;
        net_domain[netlist.inputs[found->second].net] = domain;
        queue.push_back(netlist.inputs[found->second].net);
        clock_ports.push_back(name);
    }
    if (input_of.count("tck")) {
        net_domain[netlist.inputs[input_of["tck"]].net] = Domain::Tck;
        queue.push_back(netlist.inputs[input_of["tck"]].net);
        clock_ports.push_back("tck");
    }
    std::vector<Function> output_functions;
    std::map<std::pair<std::string, std::string>, int> function_cache;
    Circuit& circuit = model.circuit;
    auto function_of = [&](const LibertyCell& lib, const std::string& pin, const std::string& text, const std::vector<std::string>& variables) {
        auto key = std::make_pair(lib.name, pin);
        auto found = function_cache.find(key);
        if (found != function_cache.end()) return found->second;
        Function f;
        std::string error;
        if (!f.compile(text, variables, error)) throw Error("cell " + lib.name + " pin " + pin + ": cannot parse function: " + error);
        circuit.functions.push_back(f);
        int index = static_cast<int>(circuit.functions.size()) - 1;
        function_cache[key] = index;
        return index;
    };
    std::vector<int8_t> clock_cell(cells, 0);
    std::vector<int> output_pin_of(cells, -1);
    for (int c = 0; c < cells; ++c) {
        const LibertyCell& lib = *netlist.cells[c].library;
        for (size_t p = 0; p < lib.pins.size(); ++p)
            if (lib.pins[p].direction == Direction::Output) {
                output_pin_of[c] = static_cast<int>(p);
                break;
            }
        if (lib.kind == CellKind::Combinational)
            for (size_t p = 0; p < lib.pins.size(); ++p)
                if (lib.pins[p].direction == Direction::Output) {
                    if (lib.pins[p].function.empty()) throw Error("cell " + lib.name + " pin " + lib.pins[p].name + " has no function");
                    function_of(lib, lib.pins[p].name, lib.pins[p].function, input_pins(lib));
                }
    }
    std::vector<Domain> flop_domain(cells, Domain::None);
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        Domain domain = net_domain[net];
        for (auto [c, p] : netlist.loads[net]) {
            const Cell& cell = netlist.cells[c];
            const LibertyCell& lib = *cell.library;
            const std::string& pin = lib.pins[p].name;
            std::string where = "clock " + netlist.net_names[net] + " reaches " + cell.name + "/" + pin;
            auto forward = [&](int out_net) {
                if (out_net < 0) return;
                if (net_domain[out_net] != Domain::None && net_domain[out_net] != domain) throw Error(where + ", which mixes two clocks");
                if (net_domain[out_net] == Domain::None) {
                    net_domain[out_net] = domain;
                    queue.push_back(out_net);
                }
            };
            if (lib.kind == CellKind::Combinational) {
                int out = output_pin_of[c];
                int inverted = 0;
                if (out < 0 || !single_input_identity(circuit.functions[function_of(lib, lib.pins[out].name, lib.pins[out].function, input_pins(lib))], inverted))
                    throw Error(where + ", which is not a buffer, inverter or clock gate");
                clock_cell[c] = 1;
                forward(cell.nets[out]);
            } else if (lib.kind == CellKind::ClockGate) {
                if (!lib.pins[p].clock_gate_clock) throw Error(where + ", a clock gate's enable");
                clock_cell[c] = 1;
                for (size_t q = 0; q < lib.pins.size(); ++q)
                    if (lib.pins[q].direction == Direction::Output) forward(cell.nets[q]);
            } else if (lib.kind == CellKind::FlipFlop) {
                if (!mentions(lib.clocked_on, pin)) throw Error(where + ", which is not its clock pin");
                flop_domain[c] = domain;
            } else if (lib.kind == CellKind::Latch) {
                if (!mentions(lib.enable, pin)) throw Error(where + ", which is not its enable pin");
            } else if (lib.kind != CellKind::Macro && lib.kind != CellKind::Physical) {
                throw Error(where + ", which cannot take a clock");
            }
        }
    }
    model.clock_net.assign(nets, 0);
    for (int n = 0; n < nets; ++n) model.clock_net[n] = net_domain[n] != Domain::None;

    // flip-flop clocks, scan cells on a capture clock, the rest held
    for (int c = 0; c < cells; ++c) {
        const LibertyCell& lib = *netlist.cells[c].library;
        if (lib.kind != CellKind::FlipFlop) continue;
        if (flop_domain[c] == Domain::None) {
            int clock_pin = -1;
            for (size_t p = 0; p < lib.pins.size(); ++p)
                if (lib.pins[p].direction == Direction::Input && mentions(lib.clocked_on, lib.pins[p].name)) clock_pin = static_cast<int>(p);
            int net = clock_pin >= 0 ? netlist.cells[c].nets[clock_pin] : -1;
            DriverKind kind = net >= 0 ? netlist.drivers[net].kind : DriverKind::None;
            bool tied = kind == DriverKind::Constant0 || kind == DriverKind::Constant1;
            if (net >= 0 && kind == DriverKind::Cell) {
                const Cell& driver = netlist.cells[netlist.drivers[net].cell];
                int value = 0;
                if (driver.library->kind == CellKind::Combinational &&
                    circuit.functions[function_of(*driver.library, driver.library->pins[netlist.drivers[net].pin].name,
                                                  driver.library->pins[netlist.drivers[net].pin].function, input_pins(*driver.library))]
                        .is_constant(value))
                    tied = true;
            }
            if (!tied) throw Error("the clock of flip-flop " + netlist.cells[c].name + " is not traced to a clock input");
            flop_domain[c] = Domain::Tied;
        }
        int flop = model.flop_of_cell[c];
        if (flop >= 0) {
            if (flop_domain[c] != Domain::Clk && flop_domain[c] != Domain::Ring)
                throw Error("scan flip-flop " + netlist.cells[c].name + " is not clocked by a capture clock");
            model.flops[flop].domain = flop_domain[c];
        }
    }

    // constraints on inputs, scan cells and held cells
    std::vector<int> hold_value(cells, 2);
    for (const auto& [name, value] : constraints.holds) {
        int c = netlist.find_cell(name);
        if (c < 0) throw Error("hold constraint names no cell of the netlist: " + name);
        if (netlist.cells[c].library->kind != CellKind::FlipFlop || model.flop_of_cell[c] >= 0) throw Error("hold constraint " + name + " is not a held flip-flop");
        hold_value[c] = value;
    }
    for (const auto& [name, value] : constraints.cells) {
        int c = netlist.find_cell(name);
        if (c < 0) throw Error("cell constraint names no cell of the netlist: " + name);
        if (model.flop_of_cell[c] < 0) throw Error("cell constraint " + name + " is not a scan flip-flop");
        model.flops[model.flop_of_cell[c]].constraint = value;
    }
    std::map<std::string, int> fixed;
    for (const auto& [name, value] : constraints.inputs) {
        if (!input_of.count(name)) throw Error("input constraint names no input of " + netlist.design + ": " + name);
        fixed[name] = value;
    }

    // nodes: one a net, then a state and a capture node a scan cell
    circuit.type.assign(nets, NodeConstantX);
    circuit.function.assign(nets, -1);
    std::vector<std::vector<int>> inputs(nets);
    model.net_node.resize(nets);
    for (int n = 0; n < nets; ++n) model.net_node[n] = n;
    Function identity;
    std::string error;
    identity.compile("A", {"A"}, error);
    for (int n = 0; n < nets; ++n) {
        const Driver& driver = netlist.drivers[n];
        if (driver.kind == DriverKind::Constant0) circuit.type[n] = NodeConstant0;
        else if (driver.kind == DriverKind::Constant1) circuit.type[n] = NodeConstant1;
        else if (driver.kind == DriverKind::Input) {
            const std::string& name = netlist.inputs[driver.pin].name;
            auto clock = std::find(clock_ports.begin(), clock_ports.end(), name);
            if (clock != clock_ports.end()) {
                bool pulsed = std::find(model.pulse_names.begin(), model.pulse_names.end(), name) != model.pulse_names.end();
                circuit.type[n] = pulsed ? NodeInput : NodeConstant0;
                if (pulsed) model.pulse_nodes.push_back(n);
                continue;
            }
            circuit.type[n] = NodeInput;
            model.input_names.push_back(name);
            model.input_nodes.push_back(n);
            auto f = fixed.find(name);
            model.input_fixed.push_back(f == fixed.end() ? -1 : f->second);
            if (name == "scan_en") model.scan_enable_input = static_cast<int>(model.input_nodes.size()) - 1;
            if (std::find(reset_names.begin(), reset_names.end(), name) != reset_names.end())
                model.reset_inputs.push_back(static_cast<int>(model.input_nodes.size()) - 1);
        }
    }
    // pulse nodes follow the constraint order of the clocks
    std::vector<int> ordered_pulses;
    for (const auto& name : model.pulse_names) ordered_pulses.push_back(netlist.inputs[input_of[name]].net);
    model.pulse_nodes = ordered_pulses;
    if (model.scan_enable_input < 0) throw Error("the design has no scan_en input");

    model.sites.assign(cells, {});
    for (int c = 0; c < cells; ++c) {
        const Cell& cell = netlist.cells[c];
        const LibertyCell& lib = *cell.library;
        model.sites[c].assign(lib.pins.size(), PinSite());
        std::vector<int> in_pins;
        for (size_t p = 0; p < lib.pins.size(); ++p)
            if (lib.pins[p].direction == Direction::Input) in_pins.push_back(static_cast<int>(p));
        auto net_or_zero = [&](int p) {
            int n = cell.nets[p];
            return n >= 0 ? n : -1;
        };
        if (lib.kind == CellKind::Combinational) {
            for (size_t p = 0; p < lib.pins.size(); ++p) {
                if (lib.pins[p].direction != Direction::Output) continue;
                int out = cell.nets[p];
                if (out < 0) continue;
                if (clock_cell[c]) {
                    circuit.type[out] = NodeBuffer;
                    inputs[out] = {cell.nets[in_pins[0]]};
                    model.sites[c][in_pins[0]] = {out, 0, true};
                } else {
                    circuit.type[out] = NodeGate;
                    circuit.function[out] = function_of(lib, lib.pins[p].name, lib.pins[p].function, input_pins(lib));
                    for (size_t k = 0; k < in_pins.size(); ++k) {
                        inputs[out].push_back(cell.nets[in_pins[k]]);
                        if (model.sites[c][in_pins[k]].node < 0) model.sites[c][in_pins[k]] = {out, static_cast<int>(k), false};
                    }
                }
            }
        } else if (lib.kind == CellKind::ClockGate) {
            int clock = -1, gate = -1, test = -1, out = -1;
            for (size_t p = 0; p < lib.pins.size(); ++p) {
                if (lib.pins[p].clock_gate_clock) clock = static_cast<int>(p);
                else if (lib.pins[p].clock_gate_enable) gate = static_cast<int>(p);
                else if (lib.pins[p].clock_gate_test) test = static_cast<int>(p);
                else if (lib.pins[p].direction == Direction::Output) out = static_cast<int>(p);
            }
            if (clock < 0 || gate < 0 || out < 0) throw Error("clock gate " + lib.name + " lacks its clock, enable or output pin");
            int out_net = cell.nets[out];
            if (out_net < 0) continue;
            circuit.type[out_net] = NodeClockGate;
            int test_net = test >= 0 ? net_or_zero(test) : -1;
            if (test_net < 0) {
                test_net = circuit.add(NodeConstant0);
                inputs.emplace_back();
            }
            inputs[out_net] = {cell.nets[clock], cell.nets[gate], test_net};
            model.sites[c][clock] = {out_net, 0, true};
            model.sites[c][gate] = {out_net, 1, false};
            if (test >= 0) model.sites[c][test] = {out_net, 2, false};
        } else if (lib.kind == CellKind::FlipFlop) {
            int flop = model.flop_of_cell[c];
            for (size_t p = 0; p < lib.pins.size(); ++p) {
                if (lib.pins[p].direction != Direction::Output || cell.nets[p] < 0) continue;
                int out = cell.nets[p];
                if (flop < 0) {
                    int v = hold_value[c];
                    circuit.type[out] = v == 0 ? NodeConstant0 : v == 1 ? NodeConstant1 : NodeConstantX;
                    if (lib.pins[p].function == lib.state_name_inverted && v != 2) circuit.type[out] = v == 0 ? NodeConstant1 : NodeConstant0;
                    // a known hold is an input, so that the search with the constraints left free may change it
                    if (lib.pins[p].function == lib.state_name && v != 2) {
                        circuit.type[out] = NodeInput;
                        model.hold_nodes.push_back(out);
                        model.hold_node_values.push_back(v);
                    }
                }
            }
            if (flop < 0) {
                model.hold_cells.push_back(c);
                model.hold_values.push_back(hold_value[c]);
                continue;
            }
            ScanFlop& scan = model.flops[flop];
            scan.state = circuit.add(NodeInput);
            inputs.emplace_back();
            std::vector<std::string> names;
            std::vector<int> pins;
            int clock_pin = -1;
            for (int p : in_pins) {
                if (mentions(lib.clocked_on, lib.pins[p].name)) {
                    clock_pin = p;
                    continue;
                }
                names.push_back(lib.pins[p].name);
                pins.push_back(p);
            }
            CaptureFunction capture;
            capture.pins = static_cast<int>(pins.size());
            if (!capture.next.compile(lib.next_state, names, error)) throw Error("cell " + lib.name + ": cannot parse next_state: " + error);
            if (!lib.clear.empty()) {
                capture.has_clear = true;
                if (!capture.clear.compile(lib.clear, names, error)) throw Error("cell " + lib.name + ": cannot parse clear: " + error);
            }
            if (!lib.preset.empty()) {
                capture.has_preset = true;
                if (!capture.preset.compile(lib.preset, names, error)) throw Error("cell " + lib.name + ": cannot parse preset: " + error);
            }
            circuit.captures.push_back(capture);
            scan.capture = circuit.add(NodeCapture, static_cast<int>(circuit.captures.size()) - 1);
            inputs.emplace_back();
            std::vector<int>& fanin = inputs[scan.capture];
            for (size_t k = 0; k < pins.size(); ++k) {
                fanin.push_back(cell.nets[pins[k]]);
                model.sites[c][pins[k]] = {scan.capture, static_cast<int>(k), false};
            }
            fanin.push_back(cell.nets[clock_pin]);
            model.sites[c][clock_pin] = {scan.capture, static_cast<int>(pins.size()), true};
            fanin.push_back(scan.state);
            for (size_t p = 0; p < lib.pins.size(); ++p) {
                if (lib.pins[p].direction != Direction::Output || cell.nets[p] < 0) continue;
                int out = cell.nets[p];
                if (lib.pins[p].function == lib.state_name) {
                    circuit.type[out] = NodeBuffer;
                    inputs[out] = {scan.state};
                } else if (lib.pins[p].function == lib.state_name_inverted) {
                    Function inverter;
                    inverter.compile("!A", {"A"}, error);
                    circuit.functions.push_back(inverter);
                    circuit.type[out] = NodeGate;
                    circuit.function[out] = static_cast<int>(circuit.functions.size()) - 1;
                    inputs[out] = {scan.state};
                } else {
                    throw Error("cell " + lib.name + " pin " + lib.pins[p].name + " has an output function that is not its state");
                }
            }
        } else if (lib.kind == CellKind::Latch) {
            // a lockup latch is open while its clock is low, before and between capture pulses
            std::vector<std::string> names;
            std::vector<int> pins;
            for (int p : in_pins) {
                if (mentions(lib.enable, lib.pins[p].name)) continue;
                names.push_back(lib.pins[p].name);
                pins.push_back(p);
            }
            std::string text = "(" + lib.data_in + ")";
            if (!lib.clear.empty()) text += "*!(" + lib.clear + ")";
            if (!lib.preset.empty()) text = "(" + text + ")+(" + lib.preset + ")";
            Function latch;
            if (!latch.compile(text, names, error)) throw Error("cell " + lib.name + ": cannot parse latch function: " + error);
            circuit.functions.push_back(latch);
            int f = static_cast<int>(circuit.functions.size()) - 1;
            for (size_t p = 0; p < lib.pins.size(); ++p) {
                if (lib.pins[p].direction != Direction::Output || cell.nets[p] < 0) continue;
                int out = cell.nets[p];
                if (lib.pins[p].function != lib.state_name) throw Error("latch " + lib.name + " has an inverted output");
                circuit.type[out] = NodeGate;
                circuit.function[out] = f;
                for (size_t k = 0; k < pins.size(); ++k) {
                    inputs[out].push_back(cell.nets[pins[k]]);
                    model.sites[c][pins[k]] = {out, static_cast<int>(k), false};
                }
            }
        } else if (lib.kind == CellKind::Macro) {
            // an input that is X in every pattern, left free only by the search that tells redundant faults
            for (size_t p = 0; p < lib.pins.size(); ++p)
                if (lib.pins[p].direction == Direction::Output && cell.nets[p] >= 0) {
                    circuit.type[cell.nets[p]] = NodeInput;
                    model.macro_nodes.push_back(cell.nets[p]);
                }
        }
        for (size_t p = 0; p < lib.pins.size(); ++p)
            if (lib.pins[p].direction == Direction::Output && cell.nets[p] >= 0) model.sites[c][p] = {cell.nets[p], -1, model.clock_net[cell.nets[p]] != 0};
    }
    for (int i = 0; i < circuit.size(); ++i)
        for (int f : inputs[i])
            if (f < 0) throw Error("internal: unconnected fanin");
    circuit.finish(inputs);

    for (const auto& port : netlist.outputs) {
        model.output_names.push_back(port.name);
        model.output_nodes.push_back(port.net);
    }

    // loads outside the model
    model.net_to_macro.assign(nets, 0);
    model.net_to_hold.assign(nets, 0);
    for (int n = 0; n < nets; ++n)
        for (auto [c, p] : netlist.loads[n]) {
            const LibertyCell& lib = *netlist.cells[c].library;
            if (lib.kind == CellKind::Macro) model.net_to_macro[n] = 1;
            if (lib.kind == CellKind::FlipFlop && model.flop_of_cell[c] < 0) {
                bool used = false;
                for (size_t q = 0; q < lib.pins.size(); ++q) {
                    int out = netlist.cells[c].nets[q];
                    if (lib.pins[q].direction == Direction::Output && out >= 0 && (!netlist.loads[out].empty() || std::any_of(netlist.outputs.begin(), netlist.outputs.end(), [&](const Port& port) { return port.net == out; })))
                        used = true;
                }
                if (used) model.net_to_hold[n] = 1;
            }
        }

    // nets on the shift path alone: scan inputs and enables, lockup latches, scan ports and their buffers
    model.shift_only_net.assign(nets, 0);
    std::vector<uint8_t> is_port_out(nets, 0);
    for (const auto& port : netlist.outputs) is_port_out[port.net] = port.name.rfind("scan_out", 0) == 0 ? 1 : 2;
    std::vector<int> by_level(nets);
    for (int n = 0; n < nets; ++n) by_level[n] = n;
    std::sort(by_level.begin(), by_level.end(), [&](int a, int b) { return circuit.level[a] > circuit.level[b]; });
    for (int n : by_level) {
        if (is_port_out[n] == 2 || model.clock_net[n]) continue;
        bool any = is_port_out[n] == 1;
        bool all = true;
        for (auto [c, p] : netlist.loads[n]) {
            const LibertyCell& lib = *netlist.cells[c].library;
            const std::string& pin = lib.pins[p].name;
            any = true;
            if (lib.kind == CellKind::FlipFlop && model.flop_of_cell[c] >= 0 && (pin == "SCD" || pin == "SCE")) continue;
            if (lib.kind == CellKind::ClockGate && lib.pins[p].clock_gate_test) continue;
            if (lib.kind == CellKind::Latch) continue;
            if (lib.kind == CellKind::Combinational && clock_cell[c] == 0) {
                int out = output_pin_of[c];
                int inverted = 0;
                int out_net = out >= 0 ? netlist.cells[c].nets[out] : -1;
                if (out_net >= 0 && circuit.type[out_net] == NodeGate && single_input_identity(circuit.functions[circuit.function[out_net]], inverted) &&
                    model.shift_only_net[out_net])
                    continue;
            }
            all = false;
            break;
        }
        model.shift_only_net[n] = any && all;
    }
    return model;
}

Unrolled unroll(const Model& model)
{
    const Circuit& single = model.circuit;
    Unrolled result;
    int n = single.size();
    result.offset = n;
    Circuit& c = result.circuit;
    c.functions = single.functions;
    c.captures = single.captures;
    c.type.resize(2 * n);
    c.function.resize(2 * n);
    std::vector<std::vector<int>> inputs(2 * n);
    for (int i = 0; i < n; ++i) {
        c.type[i] = single.type[i];
        c.function[i] = single.function[i];
        for (int k = single.fanin_begin[i]; k < single.fanin_begin[i + 1]; ++k) inputs[i].push_back(single.fanins[k]);
        c.type[n + i] = single.type[i];
        c.function[n + i] = single.function[i];
        for (int k = single.fanin_begin[i]; k < single.fanin_begin[i + 1]; ++k) inputs[n + i].push_back(single.fanins[k] + n);
    }
    for (int node : model.input_nodes) {
        c.type[n + node] = NodeBuffer;
        inputs[n + node] = {node};
    }
    for (int node : model.pulse_nodes) {
        c.type[n + node] = NodeBuffer;
        inputs[n + node] = {node};
    }
    for (int node : model.hold_nodes) {
        c.type[n + node] = NodeBuffer;
        inputs[n + node] = {node};
    }
    for (const auto& flop : model.flops) {
        c.type[n + flop.state] = NodeBuffer;
        inputs[n + flop.state] = {flop.capture};
    }
    c.finish(inputs);
    return result;
}

}
