// Solver against closed forms
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "solver.h"

using namespace pdnaug;

namespace {

int failures = 0;

void expect_near(const char* what, double got, double want, double tolerance) {
  bool ok = std::fabs(got - want) <= tolerance * std::max(1.0, std::fabs(want));
  std::printf("  %-44s got %.9g want %.9g %s\n", what, got, want, ok ? "ok" : "FAIL");
  if (!ok) ++failures;
}

void expect(const char* what, bool ok) {
  std::printf("  %-44s %s\n", what, ok ? "ok" : "FAIL");
  if (!ok) ++failures;
}

// Ladder of n series resistors R from a held end, each rung drawing i.
// The drop at rung k is R * i * sum_{j=1..k} (n - j + 1) = R * i * k * (2n - k + 1) / 2.
void ladder() {
  std::printf("resistor ladder, 200 rungs\n");
  const int rungs = 200;
  const double ohms = 0.25;
  const double amps = 1e-4;
  Network network;
  int source = network.add_node();
  network.held.push_back(source);
  int previous = source;
  for (int k = 1; k <= rungs; ++k) {
    int node = network.add_node();
    network.add_resistor(previous, node, ohms);
    previous = node;
  }

  Solver solver;
  std::string error;
  expect("factor", solver.factor(network, error));
  std::vector<double> load(network.node_count, amps);
  load[source] = 0.0;
  std::vector<double> drop;
  expect("solve", solver.drops(load, drop, error));

  for (int k : {1, 50, 137, 200}) {
    double want = ohms * amps * k * (2.0 * rungs - k + 1) / 2.0;
    std::string label = "drop at rung " + std::to_string(k);
    expect_near(label.c_str(), drop[k], want, 1e-9);
  }

  // First resistor carries every rung's current
  std::vector<double> currents = solver.resistor_currents(drop);
  expect_near("current in the first resistor", currents[0], rungs * amps, 1e-9);
  expect_near("current in the last resistor", currents[rungs - 1], amps, 1e-9);
}

// Square n by n mesh of unit resistors held at one corner, loaded at the opposite corner.
// By symmetry the corner-to-corner resistance is 1 ohm for n = 2 and 3/2 ohm for n = 3.
void mesh(int n, double want_ohms, bool iterative) {
  std::printf("mesh %d by %d, corner to corner, %s\n", n, n, iterative ? "conjugate gradient" : "Cholesky");
  Network network;
  for (int i = 0; i < n * n; ++i) network.add_node();
  for (int row = 0; row < n; ++row) {
    for (int col = 0; col < n; ++col) {
      int node = row * n + col;
      if (col + 1 < n) network.add_resistor(node, node + 1, 1.0);
      if (row + 1 < n) network.add_resistor(node, node + n, 1.0);
    }
  }
  network.held.push_back(0);

  Solver solver;
  if (iterative) solver.iterative_above = 0;
  std::string error;
  expect("factor", solver.factor(network, error));
  expect("solver kind", solver.iterative() == iterative);
  std::vector<double> load(network.node_count, 0.0);
  load[n * n - 1] = 1.0;
  std::vector<double> drop;
  expect("solve", solver.drops(load, drop, error));
  expect_near("corner-to-corner resistance", drop[n * n - 1], want_ohms, 1e-9);

  // Kirchhoff at every free node
  std::vector<double> currents = solver.resistor_currents(drop);
  std::vector<double> balance(network.node_count, 0.0);
  for (std::size_t r = 0; r < network.resistors.size(); ++r) {
    balance[network.resistors[r].a] += currents[r];
    balance[network.resistors[r].b] -= currents[r];
  }
  double worst = 0.0;
  for (int node = 1; node < network.node_count; ++node)
    worst = std::max(worst, std::fabs(balance[node] + load[node]));
  expect_near("worst current imbalance", worst, 0.0, 1e-8);
}

void rejects() {
  std::printf("bad networks\n");
  Solver solver;
  std::string error;

  Network unfed;
  unfed.add_node();
  unfed.add_node();
  unfed.add_resistor(0, 1, 1.0);
  expect("network without a source is refused", !solver.factor(unfed, error));

  Network island;
  for (int i = 0; i < 4; ++i) island.add_node();
  island.add_resistor(0, 1, 1.0);
  island.add_resistor(2, 3, 1.0);
  island.held.push_back(0);
  expect("floating island is refused", !solver.factor(island, error));
  std::printf("    message: %s\n", error.c_str());
  expect("floating_nodes finds both", floating_nodes(island).size() == 2);

  Network zero;
  zero.add_node();
  zero.add_node();
  zero.add_resistor(0, 1, 0.0);
  zero.held.push_back(0);
  expect("zero resistance is refused", !solver.factor(zero, error));
}

}  // namespace

int main() {
  ladder();
  mesh(2, 1.0, false);
  mesh(3, 1.5, false);
  mesh(3, 1.5, true);
  rejects();
  std::printf("%s: %d failures\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
