#include "liberty.hpp"

#include "error.hpp"

#include <cctype>
#include <fstream>
#include <memory>
#include <sstream>

namespace atpg {

namespace {

struct Group {
    std::string type;
    std::string arguments;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<std::unique_ptr<Group>> children;

    std::string attribute(const std::string& name) const
    {
        for (const auto& [key, value] : attributes)
            if (key == name) return value;
        return "";
    }
    bool has(const std::string& name) const
    {
        for (const auto& entry : attributes)
            if (entry.first == name) return true;
        return false;
    }
};

class Reader {
public:
    Reader(std::string text, std::string path) : text_(std::move(text)), path_(std::move(path)) {}

    std::unique_ptr<Group> library()
    {
        skip();
        auto group = std::make_unique<Group>();
        group->type = word();
        skip();
        expect('(');
        group->arguments = arguments();
        skip();
        expect('{');
        body(*group);
        return group;
    }

private:
    std::string text_;
    std::string path_;
    size_t position_ = 0;
    int line_ = 1;

    [[noreturn]] void fail(const std::string& message)
    {
        throw Error(path_ + ":" + std::to_string(line_) + ": " + message);
    }

    void advance()
    {
        if (text_[position_] == '\n') ++line_;
        ++position_;
    }

    void skip()
    {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (std::isspace(static_cast<unsigned char>(c))) {
                advance();
            } else if (c == '\\' && position_ + 1 < text_.size() && (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
                advance();
            } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
                size_t end = text_.find("*/", position_ + 2);
                if (end == std::string::npos) fail("unterminated comment");
                while (position_ < end + 2) advance();
            } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
                while (position_ < text_.size() && text_[position_] != '\n') advance();
            } else {
                break;
            }
        }
    }

    void expect(char c)
    {
        skip();
        if (position_ >= text_.size() || text_[position_] != c) fail(std::string("expected '") + c + "'");
        advance();
    }

    std::string word()
    {
        size_t start = position_;
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '.' || c == '-' || c == '+' || c == '[' || c == ']' || c == '!' || c == '\'' || c == '*')
                advance();
            else
                break;
        }
        if (start == position_) fail(std::string("unexpected '") + (position_ < text_.size() ? text_[position_] : '?') + "'");
        return text_.substr(start, position_ - start);
    }

    std::string quoted()
    {
        advance();
        std::string value;
        while (position_ < text_.size() && text_[position_] != '"') {
            if (text_[position_] == '\\' && position_ + 1 < text_.size() && (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
                advance();
                continue;
            }
            value += text_[position_];
            advance();
        }
        if (position_ >= text_.size()) fail("unterminated string");
        advance();
        return value;
    }

    std::string arguments()
    {
        std::string value;
        int depth = 1;
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (c == '"') {
                value += quoted();
                continue;
            }
            if (c == '(') ++depth;
            if (c == ')' && --depth == 0) {
                advance();
                return value;
            }
            if (c != '\\') value += c;
            advance();
        }
        fail("unterminated argument list");
    }

    std::string simple_value()
    {
        skip();
        std::string value;
        while (position_ < text_.size() && text_[position_] != ';' && text_[position_] != '\n' && text_[position_] != '}') {
            if (text_[position_] == '"') {
                value += quoted();
                continue;
            }
            value += text_[position_];
            advance();
        }
        while (!value.empty() && std::isspace(static_cast<unsigned char>(value.back()))) value.pop_back();
        if (position_ < text_.size() && text_[position_] == ';') advance();
        return value;
    }

    void body(Group& group)
    {
        for (;;) {
            skip();
            if (position_ >= text_.size()) fail("unexpected end of file in group " + group.type);
            if (text_[position_] == '}') {
                advance();
                return;
            }
            if (text_[position_] == ';') {
                advance();
                continue;
            }
            std::string name = word();
            skip();
            if (position_ >= text_.size()) fail("unexpected end of file");
            char c = text_[position_];
            if (c == ':') {
                advance();
                group.attributes.emplace_back(name, simple_value());
            } else if (c == '(') {
                advance();
                std::string args = arguments();
                skip();
                if (position_ < text_.size() && text_[position_] == '{') {
                    advance();
                    auto child = std::make_unique<Group>();
                    child->type = name;
                    child->arguments = args;
                    body(*child);
                    group.children.push_back(std::move(child));
                } else {
                    if (position_ < text_.size() && text_[position_] == ';') advance();
                    group.attributes.emplace_back(name, args);
                }
            } else {
                fail("cannot read attribute " + name);
            }
        }
    }
};

std::string trim(std::string text)
{
    size_t start = 0;
    while (start < text.size() && (std::isspace(static_cast<unsigned char>(text[start])) || text[start] == '"')) ++start;
    size_t end = text.size();
    while (end > start && (std::isspace(static_cast<unsigned char>(text[end - 1])) || text[end - 1] == '"')) --end;
    return text.substr(start, end - start);
}

bool is_true(const std::string& value) { return trim(value) == "true"; }

Direction direction_of(const std::string& value, const std::string& where)
{
    std::string text = trim(value);
    if (text == "input") return Direction::Input;
    if (text == "output") return Direction::Output;
    if (text == "inout") return Direction::Inout;
    if (text == "internal") return Direction::Internal;
    throw Error("unknown pin direction '" + text + "' in " + where);
}

}

int LibertyCell::pin_index(const std::string& pin) const
{
    for (size_t i = 0; i < pins.size(); ++i)
        if (pins[i].name == pin) return static_cast<int>(i);
    return -1;
}

void Liberty::read(const std::string& path, bool directions_only)
{
    std::ifstream file(path);
    if (!file) throw Error("cannot open Liberty file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Reader reader(buffer.str(), path);
    auto library = reader.library();

    std::map<std::string, std::pair<int, int>> types;
    for (const auto& child : library->children) {
        if (child->type != "type") continue;
        int from = std::stoi(trim(child->attribute("bit_from")));
        int to = std::stoi(trim(child->attribute("bit_to")));
        types[trim(child->arguments)] = {from, to};
    }

    for (const auto& group : library->children) {
        if (group->type != "cell") continue;
        LibertyCell cell;
        cell.name = trim(group->arguments);
        for (const auto& child : group->children) {
            if (child->type == "type") {
                types[trim(child->arguments)] = {std::stoi(trim(child->attribute("bit_from"))), std::stoi(trim(child->attribute("bit_to")))};
            }
        }
        if (group->has("clock_gating_integrated_cell")) cell.kind = CellKind::ClockGate;
        for (const auto& child : group->children) {
            if (child->type == "pin") {
                LibertyPin pin;
                pin.name = trim(child->arguments);
                pin.direction = direction_of(child->attribute("direction"), cell.name + "/" + pin.name);
                if (!directions_only) {
                    pin.function = trim(child->attribute("function"));
                    pin.clock_gate_clock = is_true(child->attribute("clock_gate_clock_pin"));
                    pin.clock_gate_enable = is_true(child->attribute("clock_gate_enable_pin"));
                    pin.clock_gate_test = is_true(child->attribute("clock_gate_test_pin"));
                    pin.clock_gate_out = is_true(child->attribute("clock_gate_out_pin"));
                }
                if (pin.direction != Direction::Internal) cell.pins.push_back(pin);
            } else if (child->type == "bus") {
                std::string name = trim(child->arguments);
                std::string type = trim(child->attribute("bus_type"));
                auto found = types.find(type);
                if (found == types.end()) throw Error("unknown bus type " + type + " in " + cell.name);
                Direction direction = direction_of(child->attribute("direction"), cell.name + "/" + name);
                auto [from, to] = found->second;
                cell.buses[name] = {from, to};
                int step = from >= to ? -1 : 1;
                for (int bit = from;; bit += step) {
                    LibertyPin pin;
                    pin.name = name + "[" + std::to_string(bit) + "]";
                    pin.direction = direction;
                    cell.pins.push_back(pin);
                    if (bit == to) break;
                }
            } else if (!directions_only && (child->type == "ff" || child->type == "latch")) {
                std::string names = child->arguments;
                size_t comma = names.find(',');
                cell.state_name = trim(names.substr(0, comma));
                if (comma != std::string::npos) cell.state_name_inverted = trim(names.substr(comma + 1));
                cell.clear = trim(child->attribute("clear"));
                cell.preset = trim(child->attribute("preset"));
                if (child->type == "ff") {
                    cell.kind = CellKind::FlipFlop;
                    cell.clocked_on = trim(child->attribute("clocked_on"));
                    cell.next_state = trim(child->attribute("next_state"));
                } else {
                    cell.kind = CellKind::Latch;
                    cell.enable = trim(child->attribute("enable"));
                    cell.data_in = trim(child->attribute("data_in"));
                }
            }
        }
        if (directions_only) {
            cell.kind = CellKind::Macro;
        } else if (cell.kind == CellKind::Combinational) {
            bool any_output = false;
            for (const auto& pin : cell.pins)
                if (pin.direction == Direction::Output) any_output = true;
            if (!any_output) cell.kind = CellKind::Physical;
        }
        cells[cell.name] = std::move(cell);
    }
}

}
