// Points and rectangles
#pragma once

#include <algorithm>
#include <cstdint>
#include <string>
#include <vector>

namespace pdnaug {

using Coord = std::int64_t;

struct Point {
  Coord x = 0;
  Coord y = 0;
  bool operator==(const Point& other) const { return x == other.x && y == other.y; }
  bool operator!=(const Point& other) const { return !(*this == other); }
};

// Closed box in database units, xlo <= xhi and ylo <= yhi
struct Rect {
  Coord xlo = 0;
  Coord ylo = 0;
  Coord xhi = 0;
  Coord yhi = 0;

  Rect() = default;
  Rect(Coord x1, Coord y1, Coord x2, Coord y2)
      : xlo(std::min(x1, x2)), ylo(std::min(y1, y2)), xhi(std::max(x1, x2)), yhi(std::max(y1, y2)) {}

  Coord width() const { return xhi - xlo; }
  Coord height() const { return yhi - ylo; }
  Coord min_side() const { return std::min(width(), height()); }
  Coord max_side() const { return std::max(width(), height()); }
  Coord area() const { return width() * height(); }
  Point center() const { return {(xlo + xhi) / 2, (ylo + yhi) / 2}; }
  bool empty() const { return xhi <= xlo || yhi <= ylo; }

  // Interiors share area
  bool overlaps(const Rect& other) const {
    return xlo < other.xhi && other.xlo < xhi && ylo < other.yhi && other.ylo < yhi;
  }
  // Boxes meet, edges included
  bool touches(const Rect& other) const {
    return xlo <= other.xhi && other.xlo <= xhi && ylo <= other.yhi && other.ylo <= yhi;
  }
  bool contains(const Rect& other) const {
    return xlo <= other.xlo && other.xhi <= xhi && ylo <= other.ylo && other.yhi <= yhi;
  }
  bool contains(const Point& point) const {
    return xlo <= point.x && point.x <= xhi && ylo <= point.y && point.y <= yhi;
  }

  // Common part, or an empty box when the boxes do not meet. The constructor orders the corners,
  // so the bounds of two boxes apart would otherwise give the gap between them.
  Rect intersection(const Rect& other) const {
    if (!touches(other)) return Rect{};
    return Rect{std::max(xlo, other.xlo), std::max(ylo, other.ylo), std::min(xhi, other.xhi),
                std::min(yhi, other.yhi)};
  }
  Rect united(const Rect& other) const {
    return Rect{std::min(xlo, other.xlo), std::min(ylo, other.ylo), std::max(xhi, other.xhi),
                std::max(yhi, other.yhi)};
  }
  Rect bloated(Coord amount) const { return Rect{xlo - amount, ylo - amount, xhi + amount, yhi + amount}; }
  Rect moved(Coord dx, Coord dy) const { return Rect{xlo + dx, ylo + dy, xhi + dx, yhi + dy}; }

  bool operator==(const Rect& other) const {
    return xlo == other.xlo && ylo == other.ylo && xhi == other.xhi && yhi == other.yhi;
  }
  bool operator!=(const Rect& other) const { return !(*this == other); }
};

// Euclidean edge-to-edge distance, 0 when the boxes touch
double distance(const Rect& a, const Rect& b);

// Gap along x and along y, 0 where the projections meet
Coord gap_x(const Rect& a, const Rect& b);
Coord gap_y(const Rect& a, const Rect& b);

// Length over which two boxes face each other, negative when they only see each other diagonally
Coord parallel_run(const Rect& a, const Rect& b);

// Placement orientation as in DEF
enum class Orientation { N, S, E, W, FN, FS, FE, FW };

bool parse_orientation(const std::string& text, Orientation& orientation);
const char* orientation_name(Orientation orientation);

// Map a shape of a master of the given size to the placed instance at location
Rect transform(const Rect& shape, Coord master_width, Coord master_height, Point location,
               Orientation orientation);
Point transform(const Point& point, Coord master_width, Coord master_height, Point location,
                Orientation orientation);

// Box of a centre-line wire piece of given width, extended by ext at both ends
Rect wire_box(Point from, Point to, Coord width, Coord ext_from, Coord ext_to);

// Microns to database units, rounded to the nearest unit
Coord to_dbu(double microns, int dbu_per_micron);
double to_microns(Coord value, int dbu_per_micron);

}  // namespace pdnaug
