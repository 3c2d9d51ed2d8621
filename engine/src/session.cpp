// Engine session
#include "session.h"

#include "occupancy.h"

#if __has_include("plan_state.h")
#include "plan_state.h"
#else
namespace pdnaug {
struct PlanState {};
}  // namespace pdnaug
#endif

namespace pdnaug {

Session::Session() = default;

Session::~Session() = default;

Occupancy& Session::occupancy() {
  if (!occupancy_) {
    occupancy_ = std::make_unique<Occupancy>(tech, design);
    for (const auto& addition : changes.additions) occupancy_->add(addition, changes, design);
  }
  return *occupancy_;
}

const KeepoutIndex& Session::keepout_index() {
  if (!keepouts_) keepouts_ = std::make_unique<KeepoutIndex>(*this);
  return *keepouts_;
}

void Session::invalidate_occupancy() {
  occupancy_.reset();
  start_changes.clear();
  start_net_changes.clear();
  start_net_shapes.clear();
  keepout_lines.clear();
}

void Session::invalidate_keepouts() {
  keepouts_.reset();
  start_changes.clear();
  start_net_changes.clear();
  keepout_lines.clear();
}

void Session::record_input(const std::string& path, const std::string& sha256) {
  for (auto& input : inputs) {
    if (input.path == path) {
      input.sha256 = sha256;
      return;
    }
  }
  inputs.push_back({path, sha256});
}

}  // namespace pdnaug
