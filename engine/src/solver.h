// Resistive network solver
#pragma once

#include <cstddef>
#include <memory>
#include <string>
#include <vector>

namespace pdnaug {

struct Resistor {
  int a = -1;
  int b = -1;
  double ohms = 0.0;
};

// Nodes are numbered from 0. A held node sits at the ideal supply, so its drop is zero.
struct Network {
  int node_count = 0;
  std::vector<Resistor> resistors;
  std::vector<int> held;

  int add_node() { return node_count++; }
  int add_resistor(int a, int b, double ohms);
};

// Factorizes the conductance matrix of the free nodes once, then answers any number
// of load vectors. Drop means the supply less the node voltage on a power net and the
// node voltage on a ground net, so both nets solve the same positive system.
class Solver {
 public:
  // Above this many free nodes the solver switches to preconditioned conjugate gradient
  std::size_t iterative_above = 1000000;

  Solver();
  ~Solver();
  Solver(const Solver&) = delete;
  Solver& operator=(const Solver&) = delete;

  // Returns false with a message when a node is not tied to any held node,
  // a resistance is not positive or the factorization fails
  bool factor(const Network& network, std::string& error);

  // Node drops in volts for sink currents in amperes, one entry per node
  bool drops(const std::vector<double>& currents, std::vector<double>& result,
             std::string& error) const;

  // Current through each resistor from a to b, in amperes
  std::vector<double> resistor_currents(const std::vector<double>& node_drops) const;

  std::size_t free_nodes() const;
  bool iterative() const;

 private:
  struct Impl;
  std::unique_ptr<Impl> impl_;
};

// Nodes not joined to any held node through resistors
std::vector<int> floating_nodes(const Network& network);

}  // namespace pdnaug
