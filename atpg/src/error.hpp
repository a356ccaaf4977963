#pragma once

#include <stdexcept>
#include <string>

namespace atpg {

struct Error : std::runtime_error {
    explicit Error(const std::string& message) : std::runtime_error(message) {}
};

}
