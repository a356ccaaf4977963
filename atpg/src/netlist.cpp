#include "netlist.hpp"

#include "error.hpp"

#include <cctype>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>

namespace atpg {

namespace {

const std::string constant_prefix = "\x01";

struct Token {
    enum Kind { Name, Number, Symbol, End } kind = End;
    std::string text;
    int line = 0;
};

struct Declaration {
    bool bus = false;
    int msb = 0;
    int lsb = 0;
    int direction = 0;  // 0 wire, 1 input, 2 output, 3 inout
};

struct Connection {
    std::string pin;
    std::vector<std::string> bits;  // most significant first, empty string where unconnected
    int line = 0;
};

struct Instance {
    std::string type;
    std::string name;
    std::vector<Connection> connections;
    int line = 0;
};

struct Module {
    std::string name;
    std::string file;
    std::vector<std::string> ports;
    std::map<std::string, Declaration> declarations;
    std::vector<Instance> instances;
    std::vector<std::pair<std::vector<std::string>, std::vector<std::string>>> assigns;

    std::vector<std::string> port_bits(const std::string& port) const
    {
        std::vector<std::string> bits;
        auto found = declarations.find(port);
        if (found == declarations.end() || !found->second.bus) {
            bits.push_back(port);
            return bits;
        }
        const Declaration& d = found->second;
        int step = d.msb >= d.lsb ? -1 : 1;
        for (int bit = d.msb;; bit += step) {
            bits.push_back(port + "[" + std::to_string(bit) + "]");
            if (bit == d.lsb) break;
        }
        return bits;
    }
};

class Lexer {
public:
    Lexer(std::string text, std::string path) : text_(std::move(text)), path_(std::move(path)) { next(); }

    const Token& peek() const { return token_; }

    Token take()
    {
        Token current = token_;
        next();
        return current;
    }

    [[noreturn]] void fail(const std::string& message) const
    {
        throw Error(path_ + ":" + std::to_string(token_.line) + ": " + message);
    }

    void expect(const std::string& symbol)
    {
        if (token_.text != symbol || token_.kind == Token::Name) fail("expected '" + symbol + "', found '" + token_.text + "'");
        next();
    }

    std::string name()
    {
        if (token_.kind != Token::Name) fail("expected a name, found '" + token_.text + "'");
        return take().text;
    }

    bool accept(const std::string& symbol)
    {
        if (token_.kind == Token::Symbol && token_.text == symbol) {
            next();
            return true;
        }
        return false;
    }

    const std::string& path() const { return path_; }

private:
    std::string text_;
    std::string path_;
    size_t position_ = 0;
    int line_ = 1;
    Token token_;

    void next()
    {
        for (;;) {
            while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) {
                if (text_[position_] == '\n') ++line_;
                ++position_;
            }
            if (text_.compare(position_, 2, "//") == 0) {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
                continue;
            }
            if (text_.compare(position_, 2, "/*") == 0 || text_.compare(position_, 2, "(*") == 0) {
                std::string close = text_[position_] == '/' ? "*/" : "*)";
                size_t end = text_.find(close, position_ + 2);
                if (end == std::string::npos) {
                    token_ = {Token::Symbol, "/*", line_};
                    fail("unterminated comment");
                }
                for (size_t i = position_; i < end; ++i)
                    if (text_[i] == '\n') ++line_;
                position_ = end + 2;
                continue;
            }
            break;
        }
        token_.line = line_;
        if (position_ >= text_.size()) {
            token_.kind = Token::End;
            token_.text = "end of file";
            return;
        }
        char c = text_[position_];
        if (c == '\\') {
            size_t start = ++position_;
            while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
            token_.kind = Token::Name;
            token_.text = text_.substr(start, position_ - start);
            return;
        }
        if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
            size_t start = position_;
            while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' || text_[position_] == '$')) ++position_;
            token_.kind = Token::Name;
            token_.text = text_.substr(start, position_ - start);
            return;
        }
        if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            size_t start = position_;
            while (position_ < text_.size() && std::isdigit(static_cast<unsigned char>(text_[position_]))) ++position_;
            if (position_ < text_.size() && text_[position_] == '\'') {
                ++position_;
                if (position_ < text_.size() && (text_[position_] == 's' || text_[position_] == 'S')) ++position_;
                if (position_ < text_.size()) ++position_;
                while (position_ < text_.size() && (std::isxdigit(static_cast<unsigned char>(text_[position_])) || std::strchr("xXzZ_?", text_[position_]))) ++position_;
            }
            token_.kind = Token::Number;
            token_.text = text_.substr(start, position_ - start);
            return;
        }
        if (std::strchr("()[]{},;.:=#", c)) {
            ++position_;
            token_.kind = Token::Symbol;
            token_.text = std::string(1, c);
            return;
        }
        token_.kind = Token::Symbol;
        token_.text = std::string(1, c);
        fail(std::string("unexpected character '") + c + "'");
    }
};

std::vector<std::string> constant_bits(const std::string& text, Lexer& lexer)
{
    size_t quote = text.find('\'');
    if (quote == std::string::npos) {
        unsigned long long value = std::stoull(text);
        std::vector<std::string> bits;
        for (int bit = 31; bit >= 0; --bit) bits.push_back(constant_prefix + ((value >> bit) & 1 ? "1" : "0"));
        return bits;
    }
    int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
    size_t at = quote + 1;
    if (text[at] == 's' || text[at] == 'S') ++at;
    char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text[at])));
    std::string digits;
    for (char c : text.substr(at + 1))
        if (c != '_') digits += c;
    std::vector<char> values;
    if (base == 'b' || base == 'h' || base == 'o') {
        int per = base == 'b' ? 1 : base == 'h' ? 4 : 3;
        for (char c : digits) {
            char lower = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
            if (lower == 'x' || lower == 'z' || lower == '?') {
                for (int i = 0; i < per; ++i) values.push_back(lower == 'x' ? 'x' : 'z');
                continue;
            }
            int digit = std::isdigit(static_cast<unsigned char>(lower)) ? lower - '0' : lower - 'a' + 10;
            if (digit >= (1 << per)) lexer.fail("bad constant " + text);
            for (int i = per - 1; i >= 0; --i) values.push_back((digit >> i) & 1 ? '1' : '0');
        }
    } else if (base == 'd') {
        unsigned long long value = std::stoull(digits);
        for (int i = 63; i >= 0; --i) values.push_back((value >> i) & 1 ? '1' : '0');
    } else {
        lexer.fail("bad constant " + text);
    }
    std::vector<std::string> bits;
    for (int i = 0; i < width; ++i) {
        int from = static_cast<int>(values.size()) - width + i;
        char v = from >= 0 ? values[from] : (values.empty() || values[0] == '1' || values[0] == '0' ? '0' : values[0]);
        bits.push_back(v == 'z' ? std::string() : constant_prefix + v);
    }
    return bits;
}

std::vector<std::string> expression(Lexer& lexer, const Module& module)
{
    if (lexer.accept("{")) {
        std::vector<std::string> bits;
        if (lexer.accept("}")) return bits;
        do {
            auto part = expression(lexer, module);
            bits.insert(bits.end(), part.begin(), part.end());
        } while (lexer.accept(","));
        lexer.expect("}");
        return bits;
    }
    if (lexer.peek().kind == Token::Number) return constant_bits(lexer.take().text, lexer);
    std::string name = lexer.name();
    auto found = module.declarations.find(name);
    if (lexer.accept("[")) {
        if (lexer.peek().kind != Token::Number) lexer.fail("expected a bit index");
        int high = std::stoi(lexer.take().text);
        int low = high;
        if (lexer.accept(":")) {
            if (lexer.peek().kind != Token::Number) lexer.fail("expected a bit index");
            low = std::stoi(lexer.take().text);
        }
        lexer.expect("]");
        if (found == module.declarations.end() || !found->second.bus) lexer.fail("bit select on a net that is not a bus: " + name);
        std::vector<std::string> bits;
        int step = high >= low ? -1 : 1;
        for (int bit = high;; bit += step) {
            bits.push_back(name + "[" + std::to_string(bit) + "]");
            if (bit == low) break;
        }
        return bits;
    }
    return module.port_bits(name);
}

void declaration(Lexer& lexer, Module& module, int direction)
{
    Declaration d;
    d.direction = direction;
    if (lexer.peek().kind == Token::Name && (lexer.peek().text == "wire" || lexer.peek().text == "reg" || lexer.peek().text == "logic")) lexer.take();
    if (lexer.accept("[")) {
        if (lexer.peek().kind != Token::Number) lexer.fail("expected a range");
        d.msb = std::stoi(lexer.take().text);
        lexer.expect(":");
        if (lexer.peek().kind != Token::Number) lexer.fail("expected a range");
        d.lsb = std::stoi(lexer.take().text);
        lexer.expect("]");
        d.bus = true;
    }
    do {
        std::string name = lexer.name();
        auto existing = module.declarations.find(name);
        if (existing != module.declarations.end() && direction == 0) continue;
        if (existing != module.declarations.end() && existing->second.direction != 0) lexer.fail("declared twice: " + name);
        module.declarations[name] = d;
    } while (lexer.accept(","));
    lexer.expect(";");
}

void instance(Lexer& lexer, Module& module, const std::string& type, int line)
{
    Instance inst;
    inst.type = type;
    inst.line = line;
    if (lexer.accept("#")) {
        lexer.expect("(");
        int depth = 1;
        while (depth > 0) {
            if (lexer.peek().kind == Token::End) lexer.fail("unterminated parameter list");
            Token t = lexer.take();
            if (t.kind == Token::Symbol && t.text == "(") ++depth;
            if (t.kind == Token::Symbol && t.text == ")") --depth;
        }
    }
    inst.name = lexer.name();
    lexer.expect("(");
    if (!lexer.accept(")")) {
        do {
            Connection connection;
            connection.line = lexer.peek().line;
            lexer.expect(".");
            connection.pin = lexer.name();
            lexer.expect("(");
            if (!lexer.accept(")")) {
                connection.bits = expression(lexer, module);
                lexer.expect(")");
            }
            inst.connections.push_back(std::move(connection));
        } while (lexer.accept(","));
        lexer.expect(")");
    }
    lexer.expect(";");
    module.instances.push_back(std::move(inst));
}

void read_file(const std::string& path, std::map<std::string, Module>& modules)
{
    std::ifstream file(path);
    if (!file) throw Error("cannot open netlist " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Lexer lexer(buffer.str(), path);
    while (lexer.peek().kind != Token::End) {
        if (lexer.peek().kind != Token::Name || lexer.peek().text != "module") lexer.fail("expected 'module', found '" + lexer.peek().text + "'");
        lexer.take();
        Module module;
        module.file = path;
        module.name = lexer.name();
        if (lexer.accept("(")) {
            if (!lexer.accept(")")) {
                do {
                    module.ports.push_back(lexer.name());
                } while (lexer.accept(","));
                lexer.expect(")");
            }
        }
        lexer.expect(";");
        for (;;) {
            const Token& t = lexer.peek();
            if (t.kind == Token::End) lexer.fail("missing endmodule in " + module.name);
            if (t.kind != Token::Name) lexer.fail("unexpected '" + t.text + "'");
            std::string word = t.text;
            int line = t.line;
            if (word == "endmodule") {
                lexer.take();
                break;
            }
            lexer.take();
            if (word == "input") {
                declaration(lexer, module, 1);
            } else if (word == "output") {
                declaration(lexer, module, 2);
            } else if (word == "inout") {
                declaration(lexer, module, 3);
            } else if (word == "wire" || word == "tri" || word == "supply0" || word == "supply1") {
                declaration(lexer, module, 0);
            } else if (word == "assign") {
                auto left = expression(lexer, module);
                lexer.expect("=");
                auto right = expression(lexer, module);
                lexer.expect(";");
                if (left.size() != right.size()) {
                    if (right.size() > left.size() && right[0].rfind(constant_prefix, 0) == 0)
                        right.erase(right.begin(), right.begin() + static_cast<long>(right.size() - left.size()));
                    else
                        lexer.fail("assign of " + std::to_string(right.size()) + " bits to " + std::to_string(left.size()));
                }
                module.assigns.emplace_back(std::move(left), std::move(right));
            } else {
                instance(lexer, module, word, line);
            }
        }
        for (const auto& port : module.ports)
            if (!module.declarations.count(port)) throw Error(path + ": port " + port + " of " + module.name + " has no direction");
        std::string name = module.name;
        modules[name] = std::move(module);
    }
}

class Flattener {
public:
    Flattener(const std::map<std::string, Module>& modules, const Liberty& liberty, Netlist& netlist)
        : modules_(modules), liberty_(liberty), netlist_(netlist)
    {
        constant0_ = create(constant_prefix + "0");
        constant1_ = create(constant_prefix + "1");
    }

    void run(const Module& top)
    {
        std::unordered_map<std::string, int> binding;
        std::vector<std::pair<std::string, int>> inputs;
        std::vector<std::pair<std::string, int>> outputs;
        for (const auto& port : top.ports) {
            const Declaration& d = top.declarations.at(port);
            for (const auto& bit : top.port_bits(port)) {
                int id = create(bit);
                binding[bit] = id;
                if (d.direction == 1) inputs.emplace_back(bit, id);
                else if (d.direction == 2) outputs.emplace_back(bit, id);
                else throw Error("inout port " + bit + " is not supported");
            }
        }
        expand(top, "", binding);
        finish(inputs, outputs);
    }

private:
    const std::map<std::string, Module>& modules_;
    const Liberty& liberty_;
    Netlist& netlist_;
    std::vector<int> parent_;
    std::vector<std::string> names_;
    std::unordered_map<std::string, int> ids_;
    int constant0_ = -1;
    int constant1_ = -1;
    struct PendingPin {
        int cell;
        int pin;
        int net;
    };
    std::vector<PendingPin> pins_;

    int create(const std::string& name)
    {
        int id = static_cast<int>(parent_.size());
        parent_.push_back(id);
        names_.push_back(name);
        return id;
    }

    int root(int id)
    {
        while (parent_[id] != id) {
            parent_[id] = parent_[parent_[id]];
            id = parent_[id];
        }
        return id;
    }

    void join(int a, int b)
    {
        a = root(a);
        b = root(b);
        if (a == b) return;
        if (a > b) std::swap(a, b);
        parent_[b] = a;
    }

    int net(const std::string& bit, const std::string& prefix, std::unordered_map<std::string, int>& binding)
    {
        if (bit.empty()) return -1;
        if (bit.rfind(constant_prefix, 0) == 0) {
            if (bit == constant_prefix + "0") return constant0_;
            if (bit == constant_prefix + "1") return constant1_;
            return -1;
        }
        auto bound = binding.find(bit);
        if (bound != binding.end()) return bound->second;
        std::string key = prefix + bit;
        auto found = ids_.find(key);
        if (found != ids_.end()) return found->second;
        int id = create(key);
        ids_[key] = id;
        binding[bit] = id;
        return id;
    }

    void expand(const Module& module, const std::string& prefix, std::unordered_map<std::string, int>& binding)
    {
        for (const auto& [left, right] : module.assigns) {
            for (size_t i = 0; i < left.size(); ++i) {
                int a = net(left[i], prefix, binding);
                int b = net(right[i], prefix, binding);
                if (a >= 0 && b >= 0) join(a, b);
            }
        }
        for (const auto& inst : module.instances) {
            std::string where = module.file + ":" + std::to_string(inst.line);
            auto cell_found = liberty_.cells.find(inst.type);
            if (cell_found != liberty_.cells.end()) {
                const LibertyCell& lib = cell_found->second;
                Cell cell;
                cell.name = prefix + inst.name;
                cell.library = &lib;
                cell.nets.assign(lib.pins.size(), -1);
                int index = static_cast<int>(netlist_.cells.size());
                for (const auto& connection : inst.connections) {
                    std::vector<std::string> pin_names;
                    auto bus = lib.buses.find(connection.pin);
                    if (bus != lib.buses.end()) {
                        auto [from, to] = bus->second;
                        int step = from >= to ? -1 : 1;
                        for (int bit = from;; bit += step) {
                            pin_names.push_back(connection.pin + "[" + std::to_string(bit) + "]");
                            if (bit == to) break;
                        }
                    } else {
                        pin_names.push_back(connection.pin);
                    }
                    if (connection.bits.empty()) continue;
                    if (connection.bits.size() != pin_names.size())
                        throw Error(module.file + ":" + std::to_string(connection.line) + ": pin " + connection.pin + " of " + inst.name + " takes " +
                                    std::to_string(pin_names.size()) + " bits, given " + std::to_string(connection.bits.size()));
                    for (size_t i = 0; i < pin_names.size(); ++i) {
                        int pin = lib.pin_index(pin_names[i]);
                        if (pin < 0) throw Error(module.file + ":" + std::to_string(connection.line) + ": cell " + inst.type + " has no pin " + pin_names[i]);
                        int id = net(connection.bits[i], prefix, binding);
                        if (id >= 0) pins_.push_back({index, pin, id});
                    }
                }
                if (netlist_.cell_index.count(cell.name)) throw Error(where + ": instance " + cell.name + " defined twice");
                netlist_.cell_index[cell.name] = index;
                netlist_.cells.push_back(std::move(cell));
                continue;
            }
            auto module_found = modules_.find(inst.type);
            if (module_found == modules_.end()) throw Error(where + ": unknown cell " + inst.type + " (instance " + inst.name + ")");
            const Module& child = module_found->second;
            std::unordered_map<std::string, int> child_binding;
            for (const auto& connection : inst.connections) {
                auto d = child.declarations.find(connection.pin);
                if (d == child.declarations.end() || d->second.direction == 0) throw Error(where + ": module " + child.name + " has no port " + connection.pin);
                auto port_bits = child.port_bits(connection.pin);
                if (connection.bits.empty()) continue;
                if (connection.bits.size() != port_bits.size())
                    throw Error(where + ": port " + connection.pin + " of " + inst.name + " takes " + std::to_string(port_bits.size()) + " bits, given " +
                                std::to_string(connection.bits.size()));
                for (size_t i = 0; i < port_bits.size(); ++i) {
                    int id = net(connection.bits[i], prefix, binding);
                    if (id >= 0) child_binding[port_bits[i]] = id;
                }
            }
            expand(child, prefix + inst.name + "/", child_binding);
        }
    }

    void finish(const std::vector<std::pair<std::string, int>>& inputs, const std::vector<std::pair<std::string, int>>& outputs)
    {
        std::vector<int> compact(parent_.size(), -1);
        auto index_of = [&](int id) {
            int r = root(id);
            if (compact[r] < 0) {
                compact[r] = static_cast<int>(netlist_.net_names.size());
                netlist_.net_names.push_back(names_[r]);
            }
            return compact[r];
        };
        int zero = index_of(constant0_);
        int one = index_of(constant1_);
        for (const auto& [name, id] : inputs) netlist_.inputs.push_back({name, index_of(id)});
        for (const auto& [name, id] : outputs) netlist_.outputs.push_back({name, index_of(id)});
        for (const auto& p : pins_) netlist_.cells[p.cell].nets[p.pin] = index_of(p.net);
        size_t count = netlist_.net_names.size();
        netlist_.drivers.assign(count, Driver());
        netlist_.loads.assign(count, {});
        netlist_.drivers[zero].kind = DriverKind::Constant0;
        netlist_.drivers[one].kind = DriverKind::Constant1;
        if (zero == one) throw Error("constant 0 and constant 1 are joined by assign statements");
        auto drive = [&](int net, Driver driver, const std::string& what) {
            Driver& d = netlist_.drivers[net];
            if (d.kind != DriverKind::None) {
                std::string first = d.kind == DriverKind::Cell ? netlist_.cells[d.cell].name + "/" + netlist_.cells[d.cell].library->pins[d.pin].name
                                    : d.kind == DriverKind::Input ? "input " + netlist_.inputs[d.pin].name
                                                                  : "a constant";
                throw Error("net " + netlist_.net_names[net] + " is driven by " + first + " and by " + what);
            }
            d = driver;
        };
        for (size_t i = 0; i < netlist_.inputs.size(); ++i)
            drive(netlist_.inputs[i].net, {DriverKind::Input, -1, static_cast<int>(i)}, "input " + netlist_.inputs[i].name);
        for (size_t c = 0; c < netlist_.cells.size(); ++c) {
            const Cell& cell = netlist_.cells[c];
            for (size_t p = 0; p < cell.nets.size(); ++p) {
                int n = cell.nets[p];
                const LibertyPin& pin = cell.library->pins[p];
                if (pin.direction == Direction::Output) {
                    if (n >= 0) drive(n, {DriverKind::Cell, static_cast<int>(c), static_cast<int>(p)}, cell.name + "/" + pin.name);
                } else if (pin.direction == Direction::Input) {
                    if (n >= 0) {
                        netlist_.loads[n].emplace_back(static_cast<int>(c), static_cast<int>(p));
                    } else if (cell.library->kind != CellKind::Macro && cell.library->kind != CellKind::Physical) {
                        throw Error("input pin " + cell.name + "/" + pin.name + " is not connected");
                    }
                }
            }
        }
        for (size_t n = 0; n < count; ++n) {
            if (netlist_.drivers[n].kind != DriverKind::None) continue;
            if (!netlist_.loads[n].empty()) {
                auto [c, p] = netlist_.loads[n][0];
                throw Error("net " + netlist_.net_names[n] + " has no driver (load " + netlist_.cells[c].name + "/" + netlist_.cells[c].library->pins[p].name + ")");
            }
        }
        for (const auto& port : netlist_.outputs)
            if (netlist_.drivers[port.net].kind == DriverKind::None) throw Error("output " + port.name + " has no driver");
    }
};

}

Netlist read_netlist(const std::vector<std::string>& files, const std::string& top, const Liberty& liberty)
{
    std::map<std::string, Module> modules;
    for (const auto& file : files) read_file(file, modules);
    auto found = modules.find(top);
    if (found == modules.end()) throw Error("no module " + top + " in the netlists");
    Netlist netlist;
    netlist.design = top;
    Flattener flattener(modules, liberty, netlist);
    flattener.run(found->second);
    return netlist;
}

}
