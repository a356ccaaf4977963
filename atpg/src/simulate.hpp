#pragma once

#include "model.hpp"

#include <vector>

namespace atpg {

void simulate_good(const Circuit& circuit, std::vector<Value>& values);

struct FaultSimulator {
    const Circuit& circuit;
    const std::vector<Value>& good;
    const std::vector<uint8_t>& observe;
    std::vector<Value> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<std::vector<int>> buckets;
    std::vector<int> touched;
    uint32_t epoch = 0;

    FaultSimulator(const Circuit& c, const std::vector<Value>& g, const std::vector<uint8_t>& o)
        : circuit(c), good(g), observe(o), faulty(c.size()), stamp(c.size(), 0), queued(c.size(), 0), buckets(c.levels + 1)
    {
    }

    // the site takes value on the bits of mask; returns the bits detected and sets possible to the
    // bits where the good response is known and the faulty one is not
    Word run(int node, int fanin, int value, Word mask, Word& possible);

private:
    Value read(int node) const { return stamp[node] == epoch ? faulty[node] : good[node]; }
    Value evaluate(int node, int site, int fanin, Value forced, Word mask);
};

}
