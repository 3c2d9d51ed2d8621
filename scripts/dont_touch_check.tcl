# Dont-touch nets of the constraints
# Usage: TOUCH_ODB=block.odb TOUCH_SDC=block.sdc TOUCH_LIBERTY="a.lib ..." TOUCH_EXPECTED=N \
#   ?TOUCH_CHANGED=changed_nets.txt? openroad -no_splash -no_init -exit scripts/dont_touch_check.tcl

proc fail {message} {
  puts "dont_touch_check: FAIL: $message"
  exit 1
}

foreach name {TOUCH_ODB TOUCH_SDC TOUCH_LIBERTY TOUCH_EXPECTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(TOUCH_ODB) $::env(TOUCH_SDC) {*}$::env(TOUCH_LIBERTY)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set expected $::env(TOUCH_EXPECTED)
if {![string is integer -strict $expected] || $expected <= 0} { fail "TOUCH_EXPECTED must be a count above zero" }

# Read the block and its constraints
if {[catch {read_db $::env(TOUCH_ODB)} message]} { fail "cannot read $::env(TOUCH_ODB): $message" }
foreach lib $::env(TOUCH_LIBERTY) { read_liberty $lib }
if {[catch {read_sdc $::env(TOUCH_SDC)} message]} { fail "cannot read $::env(TOUCH_SDC): $message" }
set block [ord::get_db_block]
puts "dont_touch_check: read $::env(TOUCH_SDC) onto $::env(TOUCH_ODB)"

# Collect the registers' output and data pins
set outputs {}
foreach pin [all_registers -edge_triggered -output_pins] { dict set outputs [string map {\\ {}} [get_full_name $pin]] 1 }
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] { dict set data_pins [string map {\\ {}} [get_full_name $pin]] 1 }
puts "dont_touch_check: [dict size $outputs] register outputs and [dict size $data_pins] data inputs"

# Follow each path from a marked net that a register drives
# A path may pass buffers, such as the delay cells of hold repair, and every net on it must be
# marked.
set marked {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set marked [$net getName] 0 }
}
puts "dont_touch_check: [dict size $marked] nets are dont-touch"
if {![dict size $marked]} { fail "the constraints mark no net dont-touch" }

proc pin_name {iterm} {
  string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set paths 0
dict for {name seen} $marked {
  set net [$block findNet $name]
  set source [driver $net]
  if {$source eq "" || ![dict exists $outputs [pin_name $source]]} continue
  set ends 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![$net isDoNotTouch]} { fail "net [$net getName] on the path from [pin_name $source] is not dont-touch" }
    dict set marked [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $data_pins [pin_name $iterm]]} {
        incr ends
        continue
      }
      set cell [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        fail "the path from [pin_name $source] reaches [pin_name $iterm], which is neither a buffer nor a register's data input"
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  if {!$ends} { fail "the path from [pin_name $source] reaches no register" }
  incr paths
}
set stray [dict keys [dict filter $marked value 0]]
if {[llength $stray]} { fail "[llength $stray] dont-touch nets lie on no path from a register, such as [lindex $stray 0]" }
puts "dont_touch_check: $paths register-to-register paths over [dict size $marked] dont-touch nets"
if {$paths != $expected} { fail "found $paths dont-touch paths, expected $expected" }

# Keep them out of the ECO
if {[info exists ::env(TOUCH_CHANGED)] && $::env(TOUCH_CHANGED) ne ""} {
  if {![file readable $::env(TOUCH_CHANGED)]} { fail "cannot read $::env(TOUCH_CHANGED)" }
  set handle [open $::env(TOUCH_CHANGED)]
  set changed [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  set hit [lmap name [dict keys $marked] { expr {$name in $changed ? $name : [continue]} }]
  if {[llength $hit]} { fail "the ECO changes [llength $hit] dont-touch nets, such as [lindex $hit 0]" }
  puts "dont_touch_check: none of them is among the [llength $changed] nets that the ECO changed"
}
puts "dont_touch_check: PASS: $paths synchronizer paths are dont-touch, as expected"
