// Engine version
#pragma once

namespace pdnaug {
constexpr const char* version = "0.1";
}
