// SHA-256 digest
#pragma once

#include <string>

namespace pdnaug {

// Lower-case hex digest of the bytes, per FIPS 180-4
std::string sha256_hex(const std::string& data);

// Digest of a whole file, or std::runtime_error if it cannot be read
std::string sha256_file(const std::string& path);

}  // namespace pdnaug
