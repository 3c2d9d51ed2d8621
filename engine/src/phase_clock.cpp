// Time and memory of the plan's phases
#include "phase_clock.h"

#include <sys/resource.h>

#include <cstdio>

namespace pdnaug {

const char* phase_name(Phase phase) {
  switch (phase) {
    case Phase::Generate:
      return "generate";
    case Phase::Solve:
      return "solve";
    case Phase::Select:
      return "select";
    case Phase::Reach:
      return "reach";
  }
  return "unknown";
}

double user_seconds() {
  rusage usage{};
  getrusage(RUSAGE_SELF, &usage);
  return static_cast<double>(usage.ru_utime.tv_sec) + 1e-6 * static_cast<double>(usage.ru_utime.tv_usec);
}

double peak_rss_mb() {
  // Linux gives ru_maxrss in kilobytes
  rusage usage{};
  getrusage(RUSAGE_SELF, &usage);
  return static_cast<double>(usage.ru_maxrss) / 1024.0;
}

void PhaseClock::charge(const Open& open, std::chrono::steady_clock::time_point wall, double user) {
  PhaseTime& time = times_[static_cast<int>(open.phase)];
  time.wall_s += std::chrono::duration<double>(wall - open.wall).count();
  time.user_s += user - open.user;
}

void PhaseClock::enter(Phase phase) {
  // Reading the clocks costs about a microsecond, too much for a judgement that takes a few, so a
  // phase entered inside itself only counts the depth
  if (!open_.empty() && open_.back().phase == phase) {
    ++open_.back().repeats;
    return;
  }
  auto wall = std::chrono::steady_clock::now();
  double user = user_seconds();
  if (!open_.empty()) charge(open_.back(), wall, user);
  open_.push_back({phase, wall, user, 0});
}

void PhaseClock::leave() {
  if (open_.empty()) return;
  if (open_.back().repeats > 0) {
    --open_.back().repeats;
    return;
  }
  auto wall = std::chrono::steady_clock::now();
  double user = user_seconds();
  charge(open_.back(), wall, user);
  open_.pop_back();

  // Resume the outer phase from here
  if (!open_.empty()) {
    open_.back().wall = wall;
    open_.back().user = user;
  }
}

std::string PlanFigures::line() const {
  std::string text = "phases";
  char value[160];
  for (int index = 0; index < phase_count; ++index) {
    const char* name = phase_name(static_cast<Phase>(index));
    std::snprintf(value, sizeof value, " %s_s %.3f %s_user_s %.3f", name, phases[index].wall_s, name,
                  phases[index].user_s);
    text += value;
  }
  std::snprintf(value, sizeof value, " peak_rss_mb %.1f", peak_rss_mb);
  text += value;
  std::snprintf(value, sizeof value, " grid_nodes %ld grid_elements %ld candidates %ld legal %ld", grid_nodes,
                grid_elements, candidates, legal);
  text += value;
  std::snprintf(value, sizeof value, " added %ld path_rows %ld", added, path_rows);
  text += value;
  std::snprintf(value, sizeof value, " zero_charge_judged %ld zero_charge_cached %ld zero_charge_single_net %ld",
                zero_charge_judged, zero_charge_cached, zero_charge_single_net);
  text += value;
  return text;
}

}  // namespace pdnaug
