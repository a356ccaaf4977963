#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

using Word = uint64_t;

// three values on 64 patterns as two rails: a bit set in one means 1, in zero means 0,
// and a bit set in neither means X
struct Value {
    Word one = 0;
    Word zero = 0;
};

inline Value value_of(int bit)
{
    if (bit == 0) return {0, ~Word(0)};
    if (bit == 1) return {~Word(0), 0};
    return {0, 0};
}

inline bool operator==(const Value& a, const Value& b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Value& a, const Value& b) { return !(a == b); }

enum Op : uint8_t { PushVar, Push0, Push1, Not, And, Or, Xor };

// boolean function of a cell pin, compiled to a stack program over its inputs
struct Function {
    std::vector<std::string> variables;
    std::vector<uint8_t> ops;
    std::vector<uint8_t> arguments;
    uint64_t truth = 0;

    bool compile(const std::string& text, const std::vector<std::string>& names, std::string& error);
    void make_truth();
    bool is_constant(int& value) const;

    Value eval(const Value* inputs) const
    {
        Value stack[16];
        int top = 0;
        for (size_t i = 0; i < ops.size(); ++i) {
            switch (ops[i]) {
            case PushVar: stack[top++] = inputs[arguments[i]]; break;
            case Push0: stack[top++] = {0, ~Word(0)}; break;
            case Push1: stack[top++] = {~Word(0), 0}; break;
            case Not: {
                Value& a = stack[top - 1];
                Word t = a.one;
                a.one = a.zero;
                a.zero = t;
                break;
            }
            case And: {
                Value b = stack[--top];
                Value& a = stack[top - 1];
                a.one &= b.one;
                a.zero |= b.zero;
                break;
            }
            case Or: {
                Value b = stack[--top];
                Value& a = stack[top - 1];
                a.one |= b.one;
                a.zero &= b.zero;
                break;
            }
            case Xor: {
                Value b = stack[--top];
                Value& a = stack[top - 1];
                Word one = (a.one & b.zero) | (a.zero & b.one);
                Word zero = (a.one & b.one) | (a.zero & b.zero);
                a.one = one;
                a.zero = zero;
                break;
            }
            }
        }
        return stack[0];
    }
};

}
