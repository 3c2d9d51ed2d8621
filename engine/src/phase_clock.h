// Time and memory of the plan's phases
#pragma once

#include <array>
#include <chrono>
#include <string>
#include <vector>

namespace pdnaug {

enum class Phase { Generate, Solve, Select, Reach };
constexpr int phase_count = 4;

const char* phase_name(Phase phase);

struct PhaseTime {
  double wall_s = 0.0;
  double user_s = 0.0;
};

// Wall and user time per phase, summed over one plan. A phase entered inside another is
// charged to itself alone and the outer one is paused meanwhile, so the phases never overlap
// and their sum stays within the plan's own time.
class PhaseClock {
 public:
  void enter(Phase phase);
  void leave();
  const PhaseTime& time(Phase phase) const { return times_[static_cast<int>(phase)]; }

 private:
  struct Open {
    Phase phase;
    std::chrono::steady_clock::time_point wall;
    double user;
    // Scopes of the same phase opened inside this one
    int repeats = 0;
  };

  void charge(const Open& open, std::chrono::steady_clock::time_point wall, double user);

  std::vector<Open> open_;
  std::array<PhaseTime, phase_count> times_{};
};

// Charges its lifetime to one phase; does nothing without a clock
class PhaseScope {
 public:
  PhaseScope(PhaseClock* clock, Phase phase) : clock_(clock) {
    if (clock_) clock_->enter(phase);
  }
  ~PhaseScope() {
    if (clock_) clock_->leave();
  }
  PhaseScope(const PhaseScope&) = delete;
  PhaseScope& operator=(const PhaseScope&) = delete;

 private:
  PhaseClock* clock_;
};

// User CPU time of the process so far, every thread included
double user_seconds();

// Largest resident set of the process so far
double peak_rss_mb();

// What the last plan took, phase by phase, and the sizes that drive it
struct PlanFigures {
  bool planned = false;
  double seconds = 0.0;
  std::array<PhaseTime, phase_count> phases{};
  double peak_rss_mb = 0.0;
  long grid_nodes = 0;
  long grid_elements = 0;
  long candidates = 0;
  long legal = 0;
  long added = 0;
  long path_rows = 0;
  // Zero-charge judgements asked for, answered from the cache, and decided for one net alone
  bool exact_zero_charge = false;
  long zero_charge_judged = 0;
  long zero_charge_cached = 0;
  long zero_charge_single_net = 0;

  // One line of name and value pairs, beginning "phases"
  std::string line() const;
};

}  // namespace pdnaug
