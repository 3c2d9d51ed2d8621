// Tab-separated tables and instance power
#pragma once

#include <string>
#include <unordered_map>
#include <vector>

namespace pdnaug {

// A whole table, read before anything is loaded from it
struct Table {
  std::string path;
  std::vector<std::string> columns;
  std::vector<std::vector<std::string>> rows;
  std::vector<int> lines;

  int column(const std::string& name) const;
  // Message naming the file and the line of a row
  std::string where(std::size_t row) const;
};

// Reads a table whose header must hold exactly the given columns, in any order.
// A line starting with '#' is a comment and a blank line is skipped.
bool read_table(const std::string& path, const std::vector<std::string>& columns, Table& table,
                std::string& error);

// Strict number parsing: the whole field must be the number. Infinity (Inf) is taken only where
// allowed, as timers write it for a net on no constrained path.
bool parse_number(const std::string& text, double& value, bool allow_infinite = false);
bool parse_flag(const std::string& text, bool& value);

// Backslashes of DEF escapes removed, so that names from other tools match
std::string plain_name(const std::string& name);

struct InstancePower {
  std::string cell;
  double total_w = 0.0;
};

// One mode at one corner
struct PowerMap {
  std::string mode;
  std::string corner;
  std::string path;
  std::unordered_map<std::string, InstancePower> instances;
  double total_w = 0.0;
};

bool read_power(const std::string& path, const std::string& mode, const std::string& corner,
                PowerMap& power, std::string& error);

}  // namespace pdnaug
