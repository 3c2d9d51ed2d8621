// Occupancy and keep-outs per layer
#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "changes.h"
#include "db.h"

namespace pdnaug {

struct Session;

enum class ShapeKind : std::uint8_t {
  Wire, Via, Patch, SpecialWire, SpecialVia, BlockPin, InstancePin, Obstruction, Blockage, Fill, Added
};

const char* shape_kind_name(ShapeKind kind);

// Net of a shape that belongs to no net (obstruction, blockage, fill, unconnected pin)
constexpr int no_net = -1;

struct ShapeInfo {
  Rect box;
  int layer = -1;
  int net = no_net;
  ShapeKind kind = ShapeKind::Wire;
  // Component for pins and obstructions, addition id for added shapes, else -1
  int owner = -1;
  // Metal of an added via, landing pads included
  bool via_metal = false;
};

class Occupancy {
 public:
  Occupancy(const Tech& tech, const Design& design);
  ~Occupancy();

  // Insert or take out the shapes of one addition, on the net named by it
  void add(const Addition& addition, const ChangeSet& changes, const Design& design);
  void remove(int addition_id);

  // Shapes on a layer whose box touches the given box, edges included
  std::vector<int> query(int layer, const Rect& box) const;
  const ShapeInfo& shape(int id) const { return shapes_[id]; }
  std::size_t size() const { return shapes_.size(); }
  std::size_t live_count(int layer) const;

  // True when nothing but shapes of the given net overlaps the box on the layer
  bool free_for(int layer, const Rect& box, int net) const;

  // Area of metal on a layer inside a density window, obstructions and blockages left out.
  // It is kept, and updated as additions come and go.
  std::int64_t covered_area(int layer, const Rect& window) const;

 private:
  struct Index;
  std::vector<ShapeInfo> shapes_;
  std::vector<bool> removed_;
  std::unordered_map<int, std::vector<int>> added_shapes_;
  std::unique_ptr<Index> index_;

  struct WindowArea {
    int layer;
    Rect window;
    std::int64_t area;
  };
  mutable std::vector<WindowArea> window_areas_;
  // Update the kept areas for a shape about to enter the index (+1) or just taken out of it (-1)
  void adjust_windows(int layer, const Rect& box, int sign);
};

// Area covered by a set of boxes
std::int64_t union_area(const std::vector<Rect>& rects);

enum class KeepoutReason { MacroObstruction, PinCorridor, RoutingBlockage, DontTouchTrack, PathReach, GivenBox };

const char* keepout_reason_name(KeepoutReason reason);

struct KeepoutShape {
  int layer = -1;
  Rect box;
  KeepoutReason reason = KeepoutReason::GivenBox;
  // Instance, net or pin that the keep-out comes from
  std::string source;
};

class KeepoutIndex {
 public:
  explicit KeepoutIndex(Session& session);
  ~KeepoutIndex();

  // Keep-outs on the layer whose interior overlaps the box
  std::vector<const KeepoutShape*> query(int layer, const Rect& box) const;
  const KeepoutShape* first_hit(int layer, const Rect& box) const;
  std::size_t size() const { return shapes_.size(); }
  const std::vector<KeepoutShape>& shapes() const { return shapes_; }

 private:
  struct Index;
  std::vector<KeepoutShape> shapes_;
  std::unique_ptr<Index> index_;
};

// Depth of the corridor in front of a macro signal pin, in pitches of its layer. Eight
// tracks leave the router room to reach the pin from outside the macro and turn.
constexpr int pin_corridor_pitches = 8;

}  // namespace pdnaug
