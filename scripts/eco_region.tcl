# Changed cells near reference instances
# Usage: REGION_ODB=netlist.odb REGION_CELLS=changed_cells.txt ?REGION_NETS=changed_nets.txt? \
#   REGION_NEAR="pattern ..." REGION_RADIUS=um openroad -no_splash -no_init -exit scripts/eco_region.tcl

proc fail {message} {
  puts "eco_region: FAIL: $message"
  exit 1
}

foreach name {REGION_ODB REGION_CELLS REGION_NEAR REGION_RADIUS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {REGION_ODB REGION_CELLS} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set radius $::env(REGION_RADIUS)
if {![string is double -strict $radius] || $radius <= 0} { fail "REGION_RADIUS must be a distance in um, not '$radius'" }
if {[catch {read_db $::env(REGION_ODB)} message]} { fail "cannot read $::env(REGION_ODB): $message" }
set block [ord::get_db_block]

proc placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Find the reference instances
set references {}
foreach inst [$block getInsts] {
  foreach pattern $::env(REGION_NEAR) {
    if {[string match $pattern [$inst getName]]} {
      if {![placed $inst]} { fail "reference [$inst getName] is not placed" }
      lappend references [$inst getName] [centre $inst]
      break
    }
  }
}
if {![llength $references]} { fail "no instance matches $::env(REGION_NEAR)" }
foreach {name at} $references { puts "eco_region: reference $name at ([join $at {, }]) um" }

# Place every changed cell
# A cell that the ECO added is still unplaced, so it is taken at the median place of the placed
# cells on its nets, or of added cells placed so in an earlier pass, as a gate of a tree can
# have only added cells around it. Nets of more than 50 pins are left out, since they span the die.
set handle [open $::env(REGION_CELLS)]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {![llength $names]} { fail "$::env(REGION_CELLS) lists no cell" }
set places {}
set waiting {}
set added 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "changed cell $name is not in $::env(REGION_ODB)" }
  if {[placed $inst]} {
    dict set places $name [centre $inst]
  } else {
    incr added
    lappend waiting $inst
  }
}

while {[llength $waiting]} {
  set found {}
  set left {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[placed $other_inst]} {
          lassign [centre $other_inst] other_x other_y
        } elseif {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] other_x other_y
        } else {
          continue
        }
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    if {[llength $xs]} {
      dict set found [$inst getName] [list [median $xs] [median $ys]]
    } else {
      lappend left $inst
    }
  }
  if {![dict size $found]} { fail "added cell [[lindex $left 0] getName] has no placed neighbour to be placed by" }
  set places [dict merge $places $found]
  set waiting $left
}

# Count the changed cells near the references
set near 0
set added_near 0
foreach name $names {
  lassign [dict get $places $name] x y
  foreach {reference at} $references {
    lassign $at reference_x reference_y
    if {hypot($x - $reference_x, $y - $reference_y) <= $radius} {
      incr near
      if {![placed [$block findInst $name]]} { incr added_near }
      break
    }
  }
}
puts "eco_region: $near of [llength $names] changed cells lie within $radius um of the references ($added_near of the $added added cells, placed by their neighbours)"

# Count the changed nets whose pins span a box that reaches into the region
if {[info exists ::env(REGION_NETS)] && $::env(REGION_NETS) ne ""} {
  if {![file readable $::env(REGION_NETS)]} { fail "cannot read $::env(REGION_NETS)" }
  set handle [open $::env(REGION_NETS)]
  set net_names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  set crossing 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "changed net $name is not in $::env(REGION_ODB)" }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $places [$inst getName]]} {
        lassign [dict get $places [$inst getName]] x y
      } elseif {[placed $inst]} {
        lassign [centre $inst] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    foreach {reference at} $references {
      lassign $at reference_x reference_y
      set dx [expr {max($low_x - $reference_x, 0, $reference_x - $high_x)}]
      set dy [expr {max($low_y - $reference_y, 0, $reference_y - $high_y)}]
      if {hypot($dx, $dy) <= $radius} {
        incr crossing
        break
      }
    }
  }
  puts "eco_region: $crossing of [llength $net_names] changed nets span a box that reaches within $radius um of the references"
}
