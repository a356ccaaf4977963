#include "simulate.hpp"

namespace atpg {

void simulate_good(const Circuit& circuit, std::vector<Value>& values)
{
    Value in[16];
    for (int node : circuit.order) {
        uint8_t t = circuit.type[node];
        if (t == NodeInput) continue;
        int begin = circuit.fanin_begin[node];
        int count = circuit.fanin_begin[node + 1] - begin;
        for (int k = 0; k < count; ++k) in[k] = values[circuit.fanins[begin + k]];
        values[node] = circuit.eval(node, in);
    }
}

Value FaultSimulator::evaluate(int node, int site, int fanin, Value forced, Word mask)
{
    Value in[16];
    int begin = circuit.fanin_begin[node];
    int count = circuit.fanin_begin[node + 1] - begin;
    for (int k = 0; k < count; ++k) in[k] = read(circuit.fanins[begin + k]);
    if (node == site && fanin >= 0) {
        in[fanin].one = (in[fanin].one & ~mask) | forced.one;
        in[fanin].zero = (in[fanin].zero & ~mask) | forced.zero;
    }
    return circuit.eval(node, in);
}

Word FaultSimulator::run(int node, int fanin, int value, Word mask, Word& possible)
{
    possible = 0;
    if (mask == 0) return 0;
    if (++epoch == 0) {
        std::fill(stamp.begin(), stamp.end(), 0);
        std::fill(queued.begin(), queued.end(), 0);
        epoch = 1;
    }
    Value forced = value ? Value{mask, 0} : Value{0, mask};
    Value site;
    if (fanin < 0) {
        const Value& g = good[node];
        site.one = (g.one & ~mask) | forced.one;
        site.zero = (g.zero & ~mask) | forced.zero;
    } else {
        site = evaluate(node, node, fanin, forced, mask);
    }
    if (site == good[node]) return 0;
    Word detected = 0;
    auto settle = [&](int n, const Value& v) {
        faulty[n] = v;
        stamp[n] = epoch;
        if (observe[n]) {
            const Value& g = good[n];
            detected |= (g.one & v.zero) | (g.zero & v.one);
            possible |= (g.one | g.zero) & ~(v.one | v.zero);
        }
        for (int k = circuit.fanout_begin[n]; k < circuit.fanout_begin[n + 1]; ++k) {
            int out = circuit.fanouts[k];
            if (queued[out] != epoch) {
                queued[out] = epoch;
                buckets[circuit.level[out]].push_back(out);
            }
        }
    };
    settle(node, site);
    for (int l = circuit.level[node] + 1; l < circuit.levels; ++l) {
        std::vector<int>& bucket = buckets[l];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int n = bucket[i];
            Value v = evaluate(n, -1, -1, Value{}, 0);
            if (v != good[n]) settle(n, v);
        }
        bucket.clear();
    }
    possible &= ~detected;
    return detected;
}

}
