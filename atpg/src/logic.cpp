#include "logic.hpp"

#include <cctype>

namespace atpg {

namespace {

struct Parser {
    const std::string& text;
    const std::vector<std::string>& names;
    Function& function;
    size_t position = 0;
    std::string error;

    Parser(const std::string& t, const std::vector<std::string>& n, Function& f) : text(t), names(n), function(f) {}

    void skip()
    {
        while (position < text.size() && std::isspace(static_cast<unsigned char>(text[position]))) ++position;
    }

    char peek()
    {
        skip();
        return position < text.size() ? text[position] : '\0';
    }

    static bool name_char(char c) { return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' || c == '.'; }

    bool starts_operand()
    {
        char c = peek();
        return c == '(' || c == '!' || name_char(c);
    }

    void emit(Op op, int argument = 0)
    {
        function.ops.push_back(op);
        function.arguments.push_back(static_cast<uint8_t>(argument));
    }

    bool primary()
    {
        char c = peek();
        if (c == '(') {
            ++position;
            if (!expression()) return false;
            if (peek() != ')') {
                error = "missing ')'";
                return false;
            }
            ++position;
            return true;
        }
        if (!name_char(c)) {
            error = std::string("unexpected '") + c + "'";
            return false;
        }
        size_t start = position;
        while (position < text.size() && name_char(text[position])) ++position;
        std::string name = text.substr(start, position - start);
        if (name == "0") {
            emit(Push0);
            return true;
        }
        if (name == "1") {
            emit(Push1);
            return true;
        }
        for (size_t i = 0; i < names.size(); ++i) {
            if (names[i] == name) {
                emit(PushVar, static_cast<int>(i));
                return true;
            }
        }
        error = "unknown name " + name;
        return false;
    }

    bool factor()
    {
        if (peek() == '!') {
            ++position;
            if (!factor()) return false;
            emit(Not);
            return true;
        }
        if (!primary()) return false;
        while (peek() == '\'') {
            ++position;
            emit(Not);
        }
        return true;
    }

    bool xor_term()
    {
        if (!factor()) return false;
        while (peek() == '^') {
            ++position;
            if (!factor()) return false;
            emit(Xor);
        }
        return true;
    }

    bool and_term()
    {
        if (!xor_term()) return false;
        for (;;) {
            char c = peek();
            if (c == '*' || c == '&') {
                ++position;
            } else if (!starts_operand()) {
                break;
            }
            if (!xor_term()) return false;
            emit(And);
        }
        return true;
    }

    bool expression()
    {
        if (!and_term()) return false;
        while (peek() == '+' || peek() == '|') {
            ++position;
            if (!and_term()) return false;
            emit(Or);
        }
        return true;
    }
};

}

bool Function::compile(const std::string& text, const std::vector<std::string>& names, std::string& error)
{
    variables = names;
    ops.clear();
    arguments.clear();
    Parser parser(text, names, *this);
    if (!parser.expression()) {
        error = parser.error + " in \"" + text + "\"";
        return false;
    }
    if (parser.peek() != '\0') {
        error = "trailing text in \"" + text + "\"";
        return false;
    }
    int depth = 0;
    int deepest = 0;
    for (uint8_t op : ops) {
        if (op == PushVar || op == Push0 || op == Push1) ++depth;
        else if (op != Not) --depth;
        if (depth > deepest) deepest = depth;
    }
    if (deepest > 16 || names.size() > 6) {
        error = "function too large: \"" + text + "\"";
        return false;
    }
    make_truth();
    return true;
}

void Function::make_truth()
{
    static const Word pattern[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                    0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    Value inputs[6];
    for (int i = 0; i < 6; ++i) inputs[i] = {pattern[i], ~pattern[i]};
    truth = eval(inputs).one;
    int rows = 1 << variables.size();
    if (rows < 64) truth &= (Word(1) << rows) - 1;
}

bool Function::is_constant(int& value) const
{
    int rows = 1 << variables.size();
    Word mask = rows < 64 ? (Word(1) << rows) - 1 : ~Word(0);
    if ((truth & mask) == 0) {
        value = 0;
        return true;
    }
    if ((truth & mask) == mask) {
        value = 1;
        return true;
    }
    return false;
}

}
