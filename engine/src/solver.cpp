// Resistive network solver
#include "solver.h"

#include <Eigen/IterativeLinearSolvers>
#include <Eigen/SparseCholesky>
#include <Eigen/SparseCore>
#include <cmath>
#include <numeric>

namespace pdnaug {

int Network::add_resistor(int a, int b, double ohms) {
  resistors.push_back({a, b, ohms});
  return static_cast<int>(resistors.size()) - 1;
}

namespace {

using SparseMatrix = Eigen::SparseMatrix<double>;
using DirectSolver = Eigen::SimplicialLDLT<SparseMatrix>;
using IterativeSolver =
    Eigen::ConjugateGradient<SparseMatrix, Eigen::Lower | Eigen::Upper, Eigen::IncompleteCholesky<double>>;

int find_root(std::vector<int>& parent, int node) {
  while (parent[node] != node) {
    parent[node] = parent[parent[node]];
    node = parent[node];
  }
  return node;
}

}  // namespace

std::vector<int> floating_nodes(const Network& network) {
  std::vector<int> parent(network.node_count);
  std::iota(parent.begin(), parent.end(), 0);
  for (const Resistor& resistor : network.resistors) {
    if (resistor.a < 0 || resistor.b < 0 || resistor.a >= network.node_count ||
        resistor.b >= network.node_count)
      continue;
    int a = find_root(parent, resistor.a);
    int b = find_root(parent, resistor.b);
    if (a != b) parent[a] = b;
  }

  std::vector<char> fed(network.node_count, 0);
  for (int node : network.held) {
    if (node >= 0 && node < network.node_count) fed[find_root(parent, node)] = 1;
  }

  std::vector<int> result;
  for (int node = 0; node < network.node_count; ++node) {
    if (!fed[find_root(parent, node)]) result.push_back(node);
  }
  return result;
}

struct Solver::Impl {
  std::vector<int> unknown;  // node to unknown index, -1 when held
  std::vector<Resistor> resistors;
  std::size_t size = 0;
  bool use_iterative = false;
  std::unique_ptr<DirectSolver> direct;
  std::unique_ptr<IterativeSolver> cg;
  SparseMatrix matrix;
};

Solver::Solver() : impl_(new Impl) {}
Solver::~Solver() = default;

std::size_t Solver::free_nodes() const { return impl_->size; }
bool Solver::iterative() const { return impl_->use_iterative; }

bool Solver::factor(const Network& network, std::string& error) {
  auto fresh = std::make_unique<Impl>();

  // Check the resistors and the feed
  for (const Resistor& resistor : network.resistors) {
    if (resistor.a < 0 || resistor.b < 0 || resistor.a >= network.node_count ||
        resistor.b >= network.node_count) {
      error = "resistor joins a node that does not exist";
      return false;
    }
    if (!(resistor.ohms > 0.0) || !std::isfinite(resistor.ohms)) {
      error = "resistor of " + std::to_string(resistor.ohms) + " ohm between nodes " +
              std::to_string(resistor.a) + " and " + std::to_string(resistor.b);
      return false;
    }
  }
  if (network.held.empty()) {
    error = "no node is held at the supply";
    return false;
  }
  std::vector<int> floating = floating_nodes(network);
  if (!floating.empty()) {
    error = std::to_string(floating.size()) + " nodes are not connected to a source, first node " +
            std::to_string(floating.front());
    return false;
  }

  // Number the free nodes
  fresh->unknown.assign(network.node_count, 0);
  for (int node : network.held) fresh->unknown[node] = -1;
  for (int node = 0; node < network.node_count; ++node) {
    if (fresh->unknown[node] != -1) fresh->unknown[node] = static_cast<int>(fresh->size++);
  }
  fresh->resistors = network.resistors;

  // Stamp conductances
  std::vector<Eigen::Triplet<double>> entries;
  entries.reserve(network.resistors.size() * 4);
  for (const Resistor& resistor : network.resistors) {
    double g = 1.0 / resistor.ohms;
    int a = fresh->unknown[resistor.a];
    int b = fresh->unknown[resistor.b];
    if (a >= 0) entries.emplace_back(a, a, g);
    if (b >= 0) entries.emplace_back(b, b, g);
    if (a >= 0 && b >= 0) {
      entries.emplace_back(a, b, -g);
      entries.emplace_back(b, a, -g);
    }
  }
  fresh->matrix.resize(fresh->size, fresh->size);
  fresh->matrix.setFromTriplets(entries.begin(), entries.end());
  fresh->matrix.makeCompressed();

  if (fresh->size == 0) {
    impl_ = std::move(fresh);
    return true;
  }

  // Factor
  fresh->use_iterative = fresh->size > iterative_above;
  if (fresh->use_iterative) {
    fresh->cg = std::make_unique<IterativeSolver>();
    fresh->cg->setTolerance(1e-10);
    fresh->cg->setMaxIterations(20000);
    fresh->cg->compute(fresh->matrix);
    if (fresh->cg->info() != Eigen::Success) {
      error = "incomplete Cholesky preconditioner failed";
      return false;
    }
  } else {
    fresh->direct = std::make_unique<DirectSolver>();
    fresh->direct->compute(fresh->matrix);
    if (fresh->direct->info() != Eigen::Success) {
      error = "Cholesky factorization failed";
      return false;
    }
  }
  impl_ = std::move(fresh);
  return true;
}

bool Solver::drops(const std::vector<double>& currents, std::vector<double>& result,
                   std::string& error) const {
  const Impl& impl = *impl_;
  if (currents.size() != impl.unknown.size()) {
    error = "load vector has " + std::to_string(currents.size()) + " entries for " +
            std::to_string(impl.unknown.size()) + " nodes";
    return false;
  }
  result.assign(currents.size(), 0.0);
  if (impl.size == 0) return true;

  Eigen::VectorXd load = Eigen::VectorXd::Zero(impl.size);
  for (std::size_t node = 0; node < currents.size(); ++node) {
    if (impl.unknown[node] >= 0) load[impl.unknown[node]] += currents[node];
  }

  Eigen::VectorXd solution;
  if (impl.use_iterative) {
    solution = impl.cg->solve(load);
    if (impl.cg->info() != Eigen::Success) {
      error = "conjugate gradient did not converge in " + std::to_string(impl.cg->iterations()) +
              " iterations";
      return false;
    }
  } else {
    solution = impl.direct->solve(load);
    if (impl.direct->info() != Eigen::Success) {
      error = "back substitution failed";
      return false;
    }
  }

  for (std::size_t node = 0; node < currents.size(); ++node) {
    if (impl.unknown[node] >= 0) result[node] = solution[impl.unknown[node]];
  }
  return true;
}

std::vector<double> Solver::resistor_currents(const std::vector<double>& node_drops) const {
  std::vector<double> result;
  result.reserve(impl_->resistors.size());
  for (const Resistor& resistor : impl_->resistors) {
    result.push_back((node_drops[resistor.b] - node_drops[resistor.a]) / resistor.ohms);
  }
  return result;
}

}  // namespace pdnaug
