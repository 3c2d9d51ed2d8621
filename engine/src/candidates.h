// Candidate additions of supply metal
#pragma once

#include <map>
#include <string>
#include <vector>

#include "changes.h"
#include "coupling.h"
#include "em.h"
#include "rules.h"

namespace pdnaug {

struct Session;

// Routing layers by their role in the block's own grid, read from the supply nets' special wires
struct GridRoles {
  std::vector<int> routing;
  int rail = -1;
  // Vertical straps, on the routing layer right under the top one
  int upper = -1;
  // Horizontal straps, on the highest layer that carries supply stripes
  int top = -1;
  // Routing layer under `upper`, where stacks take their top cut
  int below_upper = -1;
  // Position of `upper` in `routing`
  int upper_position = -1;
  // Default layers of signal-layer straps, the two routing layers under `upper`
  std::vector<int> signal;
  // False when the grid has no mesh, and the highest two routing layers stand in for one
  bool mesh = false;
};

// Roles of the block's grid, read from its highest mesh of horizontal straps over vertical ones on the
// routing layer right under them. False with the reason when that mesh runs the other way round.
bool grid_roles(const Session& session, GridRoles& roles, std::string& error);

// A conductance the addition puts between two grid nodes of its net; node -1 is the
// addition's own metal, taken as one node (a hub) because it is far less resistive than its vias
struct Tie {
  int node_a = -1;
  int node_b = -1;
  double siemens = 0.0;
};

struct Candidate {
  std::string kind;
  // Builder that made it, for the plan's count (a kind can come from several)
  std::string family;
  std::string net;
  // Index of the net in the analysis
  int solution = -1;
  Addition addition;
  int layer = -1;
  Rect box;
  // Rail span or crossing that the candidate serves; a round adds one addition a site
  std::string site;
  std::vector<Tie> ties;
  NetCapacitance neighbours;
  // Places of the same site's later additions, which the other members of its round keep clear of
  std::vector<LayerRect> held;
  double gain = 0.0;
  double gain_mv = 0.0;
};

struct CandidateRejection {
  std::string kind;
  int layer = -1;
  Rect box;
  std::string reason;
};

// Signal nets whose extracted capacitance a wire changes, with the capacitance charged to each:
// from the extractor's reach and its rules when a reach table is read, else from the coupling table
NetCapacitance neighbour_capacitance(Session& session, const CouplingTable& table, int net, int layer, const Rect& box);
// With start_only every addition in place is left out
NetCapacitance reach_capacitance(Session& session, const CouplingTable& table, int net, int layer, const Rect& box,
                                 bool start_only = false);

// Reason in the report's words for a broken rule on a layer; a keep-out names its kind and its source
std::string rejection_reason(const RuleResult& result, bool stack_layer);

// Extra cuts beside a via, or a parallel piece beside a wire, for each element over its limit.
// An element whose every relief was refused gets its reasons in `refused`, keyed by element name.
void relief_candidates(Session& session, const GridAnalysis& analysis, const std::vector<const ElementCurrent*>& over,
                       std::vector<Candidate>& candidates, std::vector<CandidateRejection>& rejected,
                       std::map<std::string, std::string>& refused);

// Legal candidates of every kind for every supply net, near the given boxes (um boxes of the
// target set); rejected ones are returned with their reason
void generate_candidates(Session& session, const GridAnalysis& analysis, const GridRoles& roles,
                         const std::vector<int>& signal_layers,
                         const std::vector<Rect>& near, std::vector<Candidate>& candidates,
                         std::vector<CandidateRejection>& rejected);

}  // namespace pdnaug
