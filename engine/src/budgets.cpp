// Timing budgets of signal nets and paths
#include "budgets.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <sstream>

#include "power.h"

namespace pdnaug {

namespace {

bool number_field(const Table& table, std::size_t row, const char* name, double& value, std::string& error) {
  const std::string& text = table.rows[row][table.column(name)];
  // Slacks and margins are infinite where no path or limit applies
  bool unbounded = std::string(name) != "drive_kohm";
  if (parse_number(text, value, unbounded)) return true;
  error = table.where(row) + ": " + name + " '" + text + "' is not a number";
  return false;
}

bool flag_field(const Table& table, std::size_t row, const char* name, bool& value, std::string& error) {
  const std::string& text = table.rows[row][table.column(name)];
  if (parse_flag(text, value)) return true;
  error = table.where(row) + ": " + name + " '" + text + "' is neither 0 nor 1";
  return false;
}

}  // namespace

bool read_budgets(const std::string& nets_path, const std::string& paths_path, Budgets& budgets,
                  std::string& error) {
  Table nets;
  if (!read_table(nets_path,
                  {"net", "clock", "dont_touch", "cap_margin_ff", "slew_margin_ns", "drive_kohm", "setup_slack_ns",
                   "hold_slack_ns"},
                  nets, error))
    return false;
  Table paths;
  if (!read_table(paths_path, {"endpoint", "mode", "corner", "check", "slack_ns", "window_ns", "nets"}, paths, error))
    return false;

  Budgets fresh;
  fresh.nets_path = nets_path;
  fresh.paths_path = paths_path;

  // Net table
  for (std::size_t row = 0; row < nets.rows.size(); ++row) {
    NetBudget budget;
    if (!flag_field(nets, row, "clock", budget.clock, error) ||
        !flag_field(nets, row, "dont_touch", budget.dont_touch, error) ||
        !number_field(nets, row, "cap_margin_ff", budget.cap_margin_ff, error) ||
        !number_field(nets, row, "slew_margin_ns", budget.slew_margin_ns, error) ||
        !number_field(nets, row, "drive_kohm", budget.drive_kohm, error) ||
        !number_field(nets, row, "setup_slack_ns", budget.setup_slack_ns, error) ||
        !number_field(nets, row, "hold_slack_ns", budget.hold_slack_ns, error))
      return false;
    if (budget.drive_kohm < 0.0) {
      error = nets.where(row) + ": drive_kohm is negative";
      return false;
    }
    std::string name = nets.rows[row][nets.column("net")];
    if (name.empty()) {
      error = nets.where(row) + ": empty net name";
      return false;
    }
    if (!fresh.nets.emplace(name, budget).second) {
      error = nets.where(row) + ": net '" + name + "' is listed twice";
      return false;
    }
  }

  // Path table
  for (std::size_t row = 0; row < paths.rows.size(); ++row) {
    const std::vector<std::string>& fields = paths.rows[row];
    PathBudget path;
    path.endpoint = fields[paths.column("endpoint")];
    path.mode = fields[paths.column("mode")];
    path.corner = fields[paths.column("corner")];
    path.check = fields[paths.column("check")];
    if (path.endpoint.empty() || path.mode.empty() || path.corner.empty()) {
      error = paths.where(row) + ": endpoint, mode and corner must not be empty";
      return false;
    }
    if (path.check != "setup" && path.check != "hold") {
      error = paths.where(row) + ": check '" + path.check + "' is neither setup nor hold";
      return false;
    }
    if (!number_field(paths, row, "slack_ns", path.slack_ns, error) ||
        !number_field(paths, row, "window_ns", path.window_ns, error))
      return false;
    if (!(path.window_ns >= 0.0)) {
      error = paths.where(row) + ": window_ns is negative";
      return false;
    }

    const std::string& list = fields[paths.column("nets")];
    std::size_t start = 0;
    while (start <= list.size()) {
      std::size_t space = list.find(' ', start);
      std::string net = list.substr(start, space == std::string::npos ? std::string::npos : space - start);
      if (net.empty()) {
        error = paths.where(row) + ": nets must be names separated by single spaces";
        return false;
      }
      if (!fresh.nets.count(net)) {
        error = paths.where(row) + ": net '" + net + "' is not in " + nets_path;
        return false;
      }
      path.nets.push_back(net);
      if (space == std::string::npos) break;
      start = space + 1;
    }

    std::string group = path.mode + " " + path.corner + " " + path.check;
    auto worst = fresh.worst_ns.find(group);
    if (worst == fresh.worst_ns.end() || path.slack_ns < worst->second) fresh.worst_ns[group] = path.slack_ns;

    // One window for all rows of an endpoint
    auto [endpoint, first_row] =
        fresh.endpoints.emplace(group + " " + path.endpoint, EndpointListing{group, path.slack_ns, path.window_ns});
    if (!first_row) {
      if (endpoint->second.window_ns != path.window_ns) {
        error = paths.where(row) + ": window_ns differs from an earlier row of " + path.endpoint + " (" + group + ")";
        return false;
      }
      endpoint->second.worst_ns = std::min(endpoint->second.worst_ns, path.slack_ns);
    }
    fresh.paths.push_back(std::move(path));
  }

  fresh.decisive_ns = budgets.decisive_ns;
  budgets = std::move(fresh);
  budgets.index();
  return true;
}

double Budgets::worst_of(const PathBudget& path) const {
  auto found = worst_ns.find(path.mode + " " + path.corner + " " + path.check);
  return found == worst_ns.end() ? path.slack_ns : found->second;
}

bool Budgets::decisive(const PathBudget& path) const {
  return path.slack_ns < 0.0 || path.slack_ns < worst_of(path) + decisive_ns;
}

double Budgets::endpoint_worst(const PathBudget& path) const {
  auto found = endpoints.find(path.mode + " " + path.corner + " " + path.check + " " + path.endpoint);
  return found == endpoints.end() ? path.slack_ns : found->second.worst_ns;
}

double Budgets::endpoint_cap(const PathBudget& path) const {
  if (std::isinf(path.window_ns)) return -std::numeric_limits<double>::infinity();
  return endpoint_worst(path) - path.window_ns;
}

double Budgets::floor_ns(const PathBudget& path, double guard_ns) const {
  return std::max({guard_ns, worst_of(path) + decisive_ns, endpoint_cap(path)});
}

std::size_t Budgets::short_of_decisive(double decisive, std::string& first) const {
  std::size_t count = 0;
  for (const auto& [key, listing] : endpoints) {
    // Allow for the table's rounding to 1 fs
    double limit = std::min(std::max(0.0, worst_ns.at(listing.group) + decisive), listing.worst_ns + decisive);
    if (listing.worst_ns + listing.window_ns >= limit - 1e-5) continue;
    if (count++ == 0 || key < first) first = key;
  }
  return count;
}

const BudgetIndex& Budgets::index() const {
  if (index_.path_nets.size() == paths.size() && index_.net_numbers.size() == nets.size() && index_.serial != 0)
    return index_;
  static unsigned serial = 0;
  BudgetIndex fresh;
  fresh.serial = ++serial;
  fresh.net_numbers.reserve(nets.size());
  for (const auto& [name, budget] : nets) {
    fresh.net_numbers.emplace(name, static_cast<int>(fresh.net_numbers.size()));
    fresh.drive_kohm.push_back(budget.drive_kohm);
  }
  fresh.paths_of.resize(fresh.net_numbers.size());
  fresh.path_nets.resize(paths.size());
  fresh.path_worst.resize(paths.size());
  fresh.path_cap.resize(paths.size());
  for (std::size_t p = 0; p < paths.size(); ++p) {
    const PathBudget& path = paths[p];
    fresh.path_worst[p] = worst_of(path);
    fresh.path_cap[p] = endpoint_cap(path);
    for (const std::string& net : path.nets) {
      auto found = fresh.net_numbers.find(net);
      int number = found == fresh.net_numbers.end() ? -1 : found->second;
      fresh.path_nets[p].push_back(number);
      if (number < 0) continue;
      fresh.paths_of[number].push_back(static_cast<int>(p));
    }
  }
  index_ = std::move(fresh);
  return index_;
}

}  // namespace pdnaug
