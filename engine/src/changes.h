// Change set of added supply metal
#pragma once

#include <set>
#include <string>
#include <vector>

#include "db.h"

namespace pdnaug {

// Kinds as written in the change list comment line
extern const char* const addition_kinds[];
bool valid_addition_kind(const std::string& kind);

struct AddedWire {
  int layer = -1;
  Coord width = 0;
  Point from;
  Point to;
  WireShape shape = WireShape::Stripe;

  // Flush ends, as OpenROAD reads a special wire
  Rect box() const;
};

struct AddedVia {
  // Index into ChangeSet::vias
  int via = -1;
  Point at;
};

struct Addition {
  int id = 0;
  std::string kind;
  std::string net;
  std::vector<AddedWire> wires;
  std::vector<AddedVia> vias;
  // Why an addition of an earlier list was given back, empty for any other
  std::string reason;

  std::string name() const { return "pdnaug_" + std::to_string(id); }
};

struct InputFile {
  std::string path;
  std::string sha256;
};

struct ChangeSet {
  // Generated via arrays, named pdnaug_CUT_RxC
  std::vector<ViaDef> vias;
  std::vector<Addition> additions;
  int next_id = 1;

  // Additions of an earlier list read with -release, offered to the planner first.
  // Their vias share the table above.
  std::vector<Addition> preferred;

  // Additions of an earlier list given back by release_shapes or by plan_grid, each with its reason
  std::vector<Addition> given_back;

  // Header of the list this set was read from
  std::vector<InputFile> source_inputs;

  int find_via(const std::string& name) const;
  // Index of the via of that name, added when it is new
  int add_via(const ViaDef& via);
  const Addition* find_addition(int id) const;

  // Every placed shape of an addition, vias expanded
  std::vector<LayerRect> shapes(const Addition& addition) const;
  // Wires only, which is all of an addition that the extractor reads
  std::vector<LayerRect> wire_shapes(const Addition& addition) const;
};

struct ChangeListHeader {
  std::string version;
  std::vector<InputFile> inputs;
  // Nets that verify protected while the list was made, as the DEF spells them
  std::vector<std::string> protected_nets;
};

// Write a DEF fragment with a header of input hashes and protected nets, and the pdnaug_* vias in VIAS
void write_change_list(const std::string& path, const ChangeSet& changes, const std::vector<InputFile>& inputs,
                       const Tech& tech, const std::vector<std::string>& protected_nets = {},
                       const std::set<std::string>& lifted = {});

// Read a change list into a fresh set, or throw ParseError with file and line
ChangeSet read_change_list(const std::string& path, const Tech& tech, ChangeListHeader& header);

// Name of a file without its folders
std::string base_name(const std::string& path);

}  // namespace pdnaug
