#pragma once

#include "model.hpp"

#include <climits>
#include <utility>
#include <vector>

namespace atpg {

struct Target {
    int node = -1;
    int fanin = -1;
    int value = 0;
};

using Assignment = std::pair<int, int>;  // node, value

// one search state: bit 0 of every value is the good machine, bit 1 the faulty one
class Podem {
public:
    enum Result { Success, Untestable, Aborted };

    Podem(const Circuit& circuit, const std::vector<uint8_t>& observe);

    // decision inputs are free, fixed inputs take their value, every other input is X
    void set_inputs(const std::vector<int>& decisions, const std::vector<Assignment>& fixed);
    void begin(const std::vector<Assignment>& cube);
    void extend(const std::vector<Assignment>& more);
    Result search(const Target& target, const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found);
    // justifies good values without a fault
    Result justify(const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found);
    void set_work_limit(long long evaluations) { work_limit_ = evaluations; }

private:
    const Circuit& circuit_;
    const std::vector<uint8_t>& observe_;
    std::vector<Value> values_;
    std::vector<Value> base_;
    std::vector<uint8_t> decision_;
    std::vector<uint8_t> controllable_;
    std::vector<int> cost_;
    std::vector<int> distance_;
    std::vector<std::pair<int, Value>> trail_;
    std::vector<std::vector<int>> buckets_;
    std::vector<uint32_t> queued_;
    uint32_t epoch_ = 1;
    std::vector<int> effects_;
    Target fault_;
    bool active_ = false;
    int backtracks_ = 0;
    long long work_ = 0;
    long long work_limit_ = 1000000;
    long long budget_ = LLONG_MAX;
    bool overflow_ = false;
    size_t begin_mark_ = 0;
    std::vector<int> frontier_;
    std::vector<int> path_stack_;

    bool x_path(int from);
    bool sensitizable(int node, int effect_at = -1) const;

    Value evaluate(int node) const;
    void set(int node, const Value& v);
    void propagate(int from);
    void assign(int node, int value);
    void restore(size_t mark);
    int good(int node) const
    {
        const Value& v = values_[node];
        return (v.one & 1) ? 1 : (v.zero & 1) ? 0 : 2;
    }
    int faulty(int node) const
    {
        const Value& v = values_[node];
        return (v.one & 2) ? 1 : (v.zero & 2) ? 0 : 2;
    }
    bool effect(int node) const
    {
        int g = good(node);
        int f = faulty(node);
        return g != 2 && f != 2 && g != f;
    }
    bool backtrace(int node, int value, Assignment& decision) const;
    int status(const std::vector<Assignment>& requirements, Assignment& objective);
    Result run(const std::vector<Assignment>& requirements, int limit, std::vector<Assignment>& found);
};

}
