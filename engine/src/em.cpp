// Drop and current density over modes and corners
#include "em.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cmath>
#include <exception>
#include <set>
#include <thread>

#include "plan_state.h"

namespace pdnaug {

std::vector<std::string> PlanState::modes() const {
  std::set<std::string> names;
  for (const auto& entry : power) names.insert(entry.first.first);
  return {names.begin(), names.end()};
}

int GridAnalysis::net_index(const std::string& name) const {
  for (std::size_t i = 0; i < nets.size(); ++i) {
    if (nets[i].grid.name == name) return static_cast<int>(i);
  }
  return -1;
}

std::pair<double, int> GridAnalysis::worst(const ModeCorner& which) const {
  auto found = instances.find(which);
  if (found == instances.end()) return {0.0, -1};
  std::pair<double, int> result{0.0, -1};
  for (const auto& [component, drop] : found->second) {
    if (result.second < 0 || drop.sum_mv() > result.first) result = {drop.sum_mv(), component};
  }
  return result;
}

double element_limit_ma(const Tech& tech, const GridElement& element) {
  if (element.layer < 0) return 0.0;
  const Layer& layer = tech.layers[element.layer];
  if (element.kind == ElementKind::Wire)
    return layer.current_density * static_cast<double>(element.limit_width) / tech.dbu_per_micron;
  if (element.kind == ElementKind::Via) return layer.current_density * element.cuts;
  return 0.0;
}

bool has_signal_pins(const Library& library, const Design& design, int component) {
  int macro = design.components[component].macro;
  if (macro < 0) return false;
  for (const MacroPin& pin : library.macros[macro].pins) {
    if (pin.use != PinUse::Power && pin.use != PinUse::Ground) return true;
  }
  return false;
}

std::string analysis_inputs(const Design& design, const ChangeSet* changes, const PlanState& plan) {
  std::string text = design.name + " " + std::to_string(design.components.size()) + " " +
                     std::to_string(design.nets.size());
  for (int net : design.supply_nets()) {
    text += " " + std::to_string(design.nets[net].special_wires.size()) + "/" +
            std::to_string(design.nets[net].special_vias.size());
  }
  if (changes) {
    for (const Addition& addition : changes->additions) text += " a" + std::to_string(addition.id);

    // Hash the shapes too, since a list read later may reuse the ids of one withdrawn
    std::uint64_t hash = 1469598103934665603ULL;
    auto mix = [&hash](std::int64_t value) {
      for (int byte = 0; byte < 8; ++byte) {
        hash ^= static_cast<std::uint64_t>(value >> (8 * byte)) & 0xff;
        hash *= 1099511628211ULL;
      }
    };
    for (const Addition& addition : changes->additions) {
      for (char c : addition.net) mix(c);
      for (const AddedWire& wire : addition.wires) {
        for (std::int64_t value : {std::int64_t{wire.layer}, wire.width, wire.from.x, wire.from.y, wire.to.x, wire.to.y,
                                   static_cast<std::int64_t>(wire.shape)})
          mix(value);
      }
      for (const AddedVia& via : addition.vias) {
        mix(via.at.x);
        mix(via.at.y);
        for (const LayerRect& shape : changes->vias[via.via].shapes) {
          for (std::int64_t value : {std::int64_t{shape.layer}, shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi})
            mix(value);
        }
      }
    }
    text += " h" + std::to_string(hash);
  }
  for (const auto& [which, power] : plan.power) text += " " + which.first + "/" + which.second + "/" + power.path;
  for (const auto& [net, layer] : plan.source_layers) text += " s" + net + std::to_string(layer);
  return text;
}

bool analyze_grids(const Tech& tech, const Library& library, const Design& design, const ChangeSet* changes,
                   const PlanState& plan, GridAnalysis& analysis, std::string& error) {
  auto started = std::chrono::steady_clock::now();
  if (plan.power.empty()) {
    error = "no power is loaded; use read_power";
    return false;
  }

  GridAnalysis fresh;
  for (const auto& entry : plan.power) {
    const std::string& corner = entry.first.second;
    if (!plan.corner_volts.count(corner)) {
      error = "corner " + corner + " has no supply voltage; give read_power -volts";
      return false;
    }
    fresh.cases.push_back(entry.first);
  }

  // Build, factor and solve each supply net on its own thread, the nets being independent
  std::vector<int> supplies = design.supply_nets();
  if (supplies.empty()) {
    error = "the design has no supply net";
    return false;
  }
  std::vector<std::unordered_map<std::string, double>> watts(fresh.cases.size());
  for (std::size_t c = 0; c < fresh.cases.size(); ++c) {
    const PowerMap& power = plan.power.at(fresh.cases[c]);
    watts[c].reserve(power.instances.size());
    for (const auto& [name, entry] : power.instances) watts[c][name] = entry.total_w;
  }
  struct Outcome {
    bool built = false;
    std::string error;
    // First case that failed to solve, cases.size() when none
    std::size_t failed_case = 0;
    std::exception_ptr thrown;
  };
  fresh.nets.resize(supplies.size());
  std::vector<Outcome> outcomes(supplies.size());
  auto work = [&](std::size_t n) {
    int net = supplies[n];
    NetSolution& solution = fresh.nets[n];
    Outcome& outcome = outcomes[n];
    GridOptions options;
    options.changes = changes;
    auto layer = plan.source_layers.find(design.nets[net].name);
    if (layer != plan.source_layers.end()) options.source_layer = layer->second;
    if (!build_net_grid(tech, library, design, net, options, solution.grid, outcome.error)) return;
    solution.solver = std::make_shared<Solver>();
    if (!solution.solver->factor(solution.grid.network, outcome.error)) {
      outcome.error = design.nets[net].name + ": " + outcome.error;
      return;
    }
    outcome.built = true;
    for (outcome.failed_case = 0; outcome.failed_case < fresh.cases.size(); ++outcome.failed_case) {
      const ModeCorner& which = fresh.cases[outcome.failed_case];
      double volts = plan.corner_volts.at(which.second);
      std::vector<double> loads = load_currents(solution.grid, design, watts[outcome.failed_case], volts);
      std::vector<double>& drops = solution.drops[which];
      if (!solution.solver->drops(loads, drops, outcome.error)) {
        outcome.error = solution.grid.name + ": " + outcome.error;
        return;
      }
      solution.currents[which] = solution.solver->resistor_currents(drops);
    }
  };
  std::size_t threads = std::min<std::size_t>(supplies.size(), analysis_threads);
  std::atomic<std::size_t> next{0};
  // Carry an exception back to this thread, where the command reports it
  auto worker = [&]() {
    for (std::size_t n = next++; n < supplies.size(); n = next++) {
      try {
        work(n);
      } catch (...) {
        outcomes[n].thrown = std::current_exception();
      }
    }
  };
  std::vector<std::thread> pool;
  for (std::size_t t = 1; t < threads; ++t) pool.emplace_back(worker);
  worker();
  for (std::thread& thread : pool) thread.join();

  // Report the error that a net-by-net run would have met first
  for (const Outcome& outcome : outcomes) {
    if (outcome.thrown) std::rethrow_exception(outcome.thrown);
    if (!outcome.built) {
      error = outcome.error;
      return false;
    }
  }
  std::size_t first_failed = fresh.cases.size();
  for (const Outcome& outcome : outcomes) first_failed = std::min(first_failed, outcome.failed_case);
  for (const Outcome& outcome : outcomes) {
    if (outcome.failed_case == first_failed && first_failed < fresh.cases.size()) {
      error = outcome.error;
      return false;
    }
  }

  // Worst pin of each instance on each net
  for (const ModeCorner& which : fresh.cases) {
    std::map<int, InstanceDrop>& instances = fresh.instances[which];
    for (NetSolution& solution : fresh.nets) {
      const std::vector<double>& drops = solution.drops[which];
      for (const GridLoad& load : solution.grid.loads) {
        if (!has_signal_pins(library, design, load.component)) continue;
        InstanceDrop& drop = instances[load.component];
        double mv = 1e3 * drops[load.node];
        if (solution.grid.ground) {
          drop.vss_mv = std::max(drop.vss_mv, mv);
        } else {
          drop.vdd_mv = std::max(drop.vdd_mv, mv);
        }
      }
    }
  }

  // Worst current of each wire and via
  for (std::size_t n = 0; n < fresh.nets.size(); ++n) {
    const NetSolution& solution = fresh.nets[n];
    for (std::size_t e = 0; e < solution.grid.elements.size(); ++e) {
      const GridElement& element = solution.grid.elements[e];
      if (element.kind == ElementKind::Tie) continue;
      ElementCurrent worst;
      worst.net = static_cast<int>(n);
      worst.element = static_cast<int>(e);
      worst.limit_ma = element_limit_ma(tech, element);
      for (const auto& [which, currents] : solution.currents) {
        double ma = 1e3 * std::fabs(currents[e]);
        if (worst.mode.empty() || ma > worst.current_ma) {
          worst.current_ma = ma;
          worst.mode = which.first;
          worst.corner = which.second;
        }
      }
      fresh.elements.push_back(worst);
    }
  }

  fresh.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  fresh.inputs = analysis_inputs(design, changes, plan);
  analysis = std::move(fresh);
  return true;
}

}  // namespace pdnaug
