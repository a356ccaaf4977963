#pragma once

#include "model.hpp"

#include <string>
#include <vector>

namespace atpg {

enum Code : uint8_t { DT, DI, PD, UU, TI, BL, RE, UT, ND, AB, CodeCount };
enum Cause : uint8_t { NoCause, CauseSram, CauseConstraint, CauseTap };

extern const char* const code_names[CodeCount];
extern const char* const cause_names[4];

struct Fault {
    int cell = -1;
    int pin = -1;
    uint8_t type = 0;  // stuck-at 0 or 1, or slow to rise (0) or to fall (1)
    int representative = -1;
    uint8_t code = ND;
    uint8_t cause = NoCause;
    bool candidate = false;  // left for simulation and search
    bool possible = false;
    bool shift_only = false;
    int pattern = -1;
};

struct FaultList {
    bool transition = false;
    std::vector<Fault> faults;
    std::vector<int> representatives;
    std::vector<PinSite> sites;  // one a fault
};

FaultList make_faults(const Model& model, bool transition);
void classify_structure(const Model& model, FaultList& list);
std::string pin_name(const Model& model, const Fault& fault);

}
