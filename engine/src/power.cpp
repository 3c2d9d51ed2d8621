// Tab-separated tables and instance power
#include "power.h"

#include <cerrno>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <set>

namespace pdnaug {

namespace {

std::vector<std::string> split_tabs(const std::string& line) {
  std::vector<std::string> fields;
  std::size_t start = 0;
  while (true) {
    std::size_t tab = line.find('\t', start);
    if (tab == std::string::npos) {
      fields.push_back(line.substr(start));
      return fields;
    }
    fields.push_back(line.substr(start, tab - start));
    start = tab + 1;
  }
}

bool blank(const std::string& line) {
  return line.find_first_not_of(" \t\r") == std::string::npos;
}

}  // namespace

int Table::column(const std::string& name) const {
  for (std::size_t i = 0; i < columns.size(); ++i) {
    if (columns[i] == name) return static_cast<int>(i);
  }
  return -1;
}

std::string Table::where(std::size_t row) const {
  return path + ":" + std::to_string(lines[row]);
}

bool read_table(const std::string& path, const std::vector<std::string>& columns, Table& table,
                std::string& error) {
  std::ifstream stream(path);
  if (!stream) {
    error = path + ": cannot be read";
    return false;
  }

  Table fresh;
  fresh.path = path;
  std::string line;
  int number = 0;
  bool have_header = false;
  while (std::getline(stream, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (blank(line) || line[0] == '#') continue;
    std::vector<std::string> fields = split_tabs(line);

    // Check the header against the expected columns
    if (!have_header) {
      std::set<std::string> seen;
      for (const std::string& field : fields) {
        bool known = false;
        for (const std::string& name : columns) known = known || name == field;
        if (!known) {
          error = path + ":" + std::to_string(number) + ": unknown column '" + field + "'";
          return false;
        }
        if (!seen.insert(field).second) {
          error = path + ":" + std::to_string(number) + ": column '" + field + "' is given twice";
          return false;
        }
      }
      for (const std::string& name : columns) {
        if (!seen.count(name)) {
          error = path + ":" + std::to_string(number) + ": missing column '" + name + "'";
          return false;
        }
      }
      fresh.columns = fields;
      have_header = true;
      continue;
    }

    if (fields.size() != fresh.columns.size()) {
      error = path + ":" + std::to_string(number) + ": " + std::to_string(fields.size()) +
              " fields where the header has " + std::to_string(fresh.columns.size());
      return false;
    }
    fresh.rows.push_back(std::move(fields));
    fresh.lines.push_back(number);
  }
  if (!have_header) {
    error = path + ": no header line";
    return false;
  }
  table = std::move(fresh);
  return true;
}

bool parse_number(const std::string& text, double& value, bool allow_infinite) {
  if (text.empty() || text.find_first_of(" \t") != std::string::npos) return false;
  errno = 0;
  char* end = nullptr;
  double parsed = std::strtod(text.c_str(), &end);
  if (end != text.c_str() + text.size() || std::isnan(parsed)) return false;
  if (std::isinf(parsed) ? !allow_infinite : errno != 0) return false;
  value = parsed;
  return true;
}

bool parse_flag(const std::string& text, bool& value) {
  if (text == "0" || text == "1") {
    value = text == "1";
    return true;
  }
  return false;
}

std::string plain_name(const std::string& name) {
  std::string result;
  result.reserve(name.size());
  for (char c : name) {
    if (c != '\\') result.push_back(c);
  }
  return result;
}

bool read_power(const std::string& path, const std::string& mode, const std::string& corner,
                PowerMap& power, std::string& error) {
  Table table;
  if (!read_table(path, {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}, table,
                  error))
    return false;

  PowerMap fresh;
  fresh.mode = mode;
  fresh.corner = corner;
  fresh.path = path;
  const int instance = table.column("instance");
  const int cell = table.column("cell");
  const int total = table.column("total_w");
  const char* numeric[] = {"internal_w", "switching_w", "leakage_w", "total_w"};

  for (std::size_t row = 0; row < table.rows.size(); ++row) {
    const std::vector<std::string>& fields = table.rows[row];

    // Every power column must parse, not only the one used
    for (const char* name : numeric) {
      double value = 0.0;
      if (!parse_number(fields[table.column(name)], value)) {
        error = table.where(row) + ": " + name + " '" + fields[table.column(name)] + "' is not a number";
        return false;
      }
    }
    double watts = 0.0;
    parse_number(fields[total], watts);
    if (watts < 0.0) {
      error = table.where(row) + ": total_w is negative";
      return false;
    }
    if (fields[instance].empty()) {
      error = table.where(row) + ": empty instance name";
      return false;
    }

    std::string name = plain_name(fields[instance]);
    if (fresh.instances.count(name)) {
      error = table.where(row) + ": instance '" + name + "' is listed twice";
      return false;
    }
    fresh.instances[name] = {fields[cell], watts};
    fresh.total_w += watts;
  }
  power = std::move(fresh);
  return true;
}

}  // namespace pdnaug
