// Points and rectangles
#include "geometry.h"

#include <cmath>

namespace pdnaug {

Coord gap_x(const Rect& a, const Rect& b) {
  if (a.xhi < b.xlo) return b.xlo - a.xhi;
  if (b.xhi < a.xlo) return a.xlo - b.xhi;
  return 0;
}

Coord gap_y(const Rect& a, const Rect& b) {
  if (a.yhi < b.ylo) return b.ylo - a.yhi;
  if (b.yhi < a.ylo) return a.ylo - b.yhi;
  return 0;
}

double distance(const Rect& a, const Rect& b) {
  double dx = static_cast<double>(gap_x(a, b));
  double dy = static_cast<double>(gap_y(a, b));
  return std::sqrt(dx * dx + dy * dy);
}

Coord parallel_run(const Rect& a, const Rect& b) {
  Coord run_x = std::min(a.xhi, b.xhi) - std::max(a.xlo, b.xlo);
  Coord run_y = std::min(a.yhi, b.yhi) - std::max(a.ylo, b.ylo);

  // Facing side by side in x takes the overlap in y, and the other way round
  if (gap_x(a, b) > 0 && gap_y(a, b) == 0) return run_y;
  if (gap_y(a, b) > 0 && gap_x(a, b) == 0) return run_x;
  return std::max(run_x, run_y);
}

bool parse_orientation(const std::string& text, Orientation& orientation) {
  static const struct {
    const char* name;
    Orientation value;
  } names[] = {{"N", Orientation::N},   {"S", Orientation::S},   {"E", Orientation::E},
               {"W", Orientation::W},   {"FN", Orientation::FN}, {"FS", Orientation::FS},
               {"FE", Orientation::FE}, {"FW", Orientation::FW}};
  for (const auto& entry : names) {
    if (text == entry.name) {
      orientation = entry.value;
      return true;
    }
  }
  return false;
}

const char* orientation_name(Orientation orientation) {
  switch (orientation) {
    case Orientation::N: return "N";
    case Orientation::S: return "S";
    case Orientation::E: return "E";
    case Orientation::W: return "W";
    case Orientation::FN: return "FN";
    case Orientation::FS: return "FS";
    case Orientation::FE: return "FE";
    case Orientation::FW: return "FW";
  }
  return "N";
}

Point transform(const Point& point, Coord master_width, Coord master_height, Point location,
                Orientation orientation) {
  const Coord px = point.x;
  const Coord py = point.y;
  const Coord w = master_width;
  const Coord h = master_height;
  Point placed;
  switch (orientation) {
    case Orientation::N: placed = {px, py}; break;
    case Orientation::S: placed = {w - px, h - py}; break;
    case Orientation::W: placed = {h - py, px}; break;
    case Orientation::E: placed = {py, w - px}; break;
    case Orientation::FN: placed = {w - px, py}; break;
    case Orientation::FS: placed = {px, h - py}; break;
    case Orientation::FW: placed = {h - py, w - px}; break;
    case Orientation::FE: placed = {py, px}; break;
  }
  return {placed.x + location.x, placed.y + location.y};
}

Rect transform(const Rect& shape, Coord master_width, Coord master_height, Point location,
               Orientation orientation) {
  Point a = transform(Point{shape.xlo, shape.ylo}, master_width, master_height, location, orientation);
  Point b = transform(Point{shape.xhi, shape.yhi}, master_width, master_height, location, orientation);
  return Rect{a.x, a.y, b.x, b.y};
}

Rect wire_box(Point from, Point to, Coord width, Coord ext_from, Coord ext_to) {
  const Coord half = width / 2;
  if (from.y == to.y && from.x != to.x) {
    if (from.x > to.x) {
      std::swap(from, to);
      std::swap(ext_from, ext_to);
    }
    return Rect{from.x - ext_from, from.y - half, to.x + ext_to, from.y + width - half};
  }
  if (from.y > to.y) {
    std::swap(from, to);
    std::swap(ext_from, ext_to);
  }
  return Rect{from.x - half, from.y - ext_from, from.x + width - half, to.y + ext_to};
}

Coord to_dbu(double microns, int dbu_per_micron) {
  return static_cast<Coord>(std::llround(microns * dbu_per_micron));
}

double to_microns(Coord value, int dbu_per_micron) {
  return static_cast<double>(value) / dbu_per_micron;
}

}  // namespace pdnaug
