# Netlist equivalence with registers matched
# Usage: EQUIV_GOLD=gold.v EQUIV_GATE=gate.v EQUIV_TOP=name EQUIV_LIBERTY="cells.lib" \
#   EQUIV_MACROS="macro.lib ..." EQUIV_WORK=folder yosys -c scripts/netlist_equiv.tcl

yosys -import

proc fail {message} {
  puts "netlist_equiv: FAIL: $message"
  exit 1
}

foreach name {EQUIV_GOLD EQUIV_GATE EQUIV_TOP EQUIV_LIBERTY EQUIV_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(EQUIV_GOLD) $::env(EQUIV_GATE) {*}$::env(EQUIV_LIBERTY) {*}[expr {[info exists ::env(EQUIV_MACROS)] ? $::env(EQUIV_MACROS) : ""}]] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set top $::env(EQUIV_TOP)
set work $::env(EQUIV_WORK)
file delete -force $work
file mkdir $work

proc listed {file args} {
  tee -q -o $file select -list {*}$args
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not $names {}]
}

# Cut one netlist at its registers and macros
proc cut {role netlist} {
  global top work
  design -reset
  foreach lib $::env(EQUIV_LIBERTY) { read_liberty -overwrite -ignore_miss_func -setattr liberty_cell $lib }
  if {[info exists ::env(EQUIV_MACROS)]} {
    foreach lib $::env(EQUIV_MACROS) { read_liberty -overwrite -setattr liberty_cell -lib $lib }
  }

  # Find the sequential cells among the library's
  set sequential {}
  foreach entry [listed $work/$role.sequential.txt t:\$_*DFF* t:\$_DLATCH* t:\$_SR_*] {
    lappend sequential [lindex [split $entry /] 0]
  }
  set sequential [lsort -unique $sequential]
  set macros {}
  if {[info exists ::env(EQUIV_MACROS)]} {
    foreach lib $::env(EQUIV_MACROS) {
      set handle [open $lib]
      foreach {-> name} [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $handle]] { lappend macros $name }
      close $handle
    }
  }

  read_verilog -overwrite $netlist
  hierarchy -top $top

  # Name the registers
  # Drop the synthesis suffix ($_DFF_PN0_ and the like), so that a register mapped as an enable
  # flip-flop in one netlist and as a plain one in the other keeps one name.
  set kinds [lmap name $sequential {expr {"t:$name"}}]
  set registers [listed $work/$role.registers.txt {*}$kinds]
  yosys cd $top
  foreach entry $registers {
    set name [string range $entry [string length $top/] end]
    regsub {\$_[A-Z0-9_]+_$} $name {} stripped
    yosys rename $name "R:$stripped"
  }
  yosys cd ..
  set blocks {}
  if {[llength $macros]} { set blocks [listed $work/$role.blocks.txt {*}[lmap name $macros {expr {"t:$name"}}]] }
  puts "netlist_equiv: $role has [llength $registers] registers and [llength $blocks] macros"
  if {![llength $registers]} { fail "$role has no register, so nothing would be matched" }

  # Cut them out and flatten what is left
  # Each register's and macro's outputs become inputs of the logic, and its inputs outputs.
  expose -evert {*}$kinds {*}[lmap name $macros {expr {"t:$name"}}]
  flatten
  opt_clean -purge
  set left [listed $work/$role.unmapped.txt t:* t:\$* %d]
  if {[llength $left]} { fail "$role keeps [llength $left] cells without a function, such as [lindex $left 0]" }
  set inputs [lsort [listed $work/$role.inputs.txt i:*]]
  set outputs [lsort [listed $work/$role.outputs.txt o:*]]
  puts "netlist_equiv: $role has [llength $inputs] inputs and [llength $outputs] outputs after the cut"
  design -stash $role
  return [list $inputs $outputs]
}

lassign [cut gold $::env(EQUIV_GOLD)] gold_inputs gold_outputs
lassign [cut gate $::env(EQUIV_GATE)] gate_inputs gate_outputs

# Match the ports
foreach kind {inputs outputs} {
  set gold_only {}
  set gate_only {}
  foreach name [set gold_$kind] { if {[lsearch -sorted -exact [set gate_$kind] $name] < 0} { lappend gold_only $name } }
  foreach name [set gate_$kind] { if {[lsearch -sorted -exact [set gold_$kind] $name] < 0} { lappend gate_only $name } }
  if {[llength $gold_only] || [llength $gate_only]} {
    fail "$kind differ: [llength $gold_only] only in gold ([lrange $gold_only 0 3]), [llength $gate_only] only in gate ([lrange $gate_only 0 3])"
  }
}
puts "netlist_equiv: [llength $gold_inputs] inputs and [llength $gold_outputs] outputs match by name"

# Build the miter
design -reset
design -copy-from gold -as gold $top
design -copy-from gate -as gate $top
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
opt -fast
aigmap
write_aiger -zinit $work/miter.aig

# Prove it constant
if {[catch {exec yosys-abc -c "read $work/miter.aig; print_stats; &get -n; &cec -m" 2>@1} answer]} {
  fail "ABC did not run: $answer"
}
set handle [open $work/abc.log w]
puts $handle $answer
close $handle
if {![regexp {i/o = +([0-9]+)/ +1 +lat = +0} $answer -> miter_inputs]} { fail "the miter is not a single combinational output; see $work/abc.log" }
if {![regexp {Networks are equivalent} $answer]} {
  if {![regexp {Networks are ([^.]*)\.} $answer -> verdict]} { fail "ABC gave no verdict; see $work/abc.log" }

  # Name the outputs that differ in one counterexample
  puts "netlist_equiv: ABC finds them different; naming the outputs with a SAT counterexample, which takes minutes on a large block"
  design -reset
  design -copy-from gold -as gold $top
  design -copy-from gate -as gate $top
  miter -equiv -flatten -make_outcmp gold gate miter
  hierarchy -top miter
  tee -q -o $work/counterexample.txt sat -timeout 900 -prove trigger 0 -show-outputs miter
  set differing {}
  set handle [open $work/counterexample.txt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+\\cmp_(\S+)\s+\S+\s+\S+\s+0\s*$} $line -> name]} { lappend differing $name }
  }
  close $handle
  set first [expr {[llength $differing] ? "[llength $differing] outputs differ, such as [join [lrange $differing 0 3] {, }]" : "no output named"}]
  fail "the netlists are [string tolower $verdict]: $first; see $work/abc.log"
}
puts "netlist_equiv: PASS: the netlists are equivalent at [llength $gold_outputs] outputs over $miter_inputs inputs"
