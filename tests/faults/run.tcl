#!/usr/bin/env tclsh
# Planted fault runner

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root

proc say {text} {
    puts $text
    flush stdout
}

proc usage {} {
    puts stderr "usage: tclsh tests/faults/run.tcl ?-table FILE? ?-build DIR? ?-block DIR? ?-signoff FILE? ?-jobs N? ?-only IDS?"
    exit 2
}

proc normalize {line} {
    return [regsub -all {\s+} [string trim $line] " "]
}

# Read the options
set options [dict create -table tests/faults/faults.tsv -build build/faults -block build/linkctl_lite \
    -signoff signoff/linkctl_lite.toml -jobs 3 -only {}]
if {[llength $argv] % 2} usage
foreach {name value} $argv {
    if {![dict exists $options $name]} usage
    dict set options $name $value
}
set build [file normalize [dict get $options -build]]
set block [file normalize [dict get $options -block]]
set jobs [dict get $options -jobs]
set only [lsearch -all -inline -not -exact [split [dict get $options -only] ", "] ""]
set tree $build/tree
set logs $build/logs
if {![string is integer -strict $jobs] || $jobs < 1} usage

# Run a command in a folder with its output in a log, and return its exit status
proc run_logged {folder log seconds args} {
    set here [pwd]
    cd $folder
    set failed [catch {exec timeout -k 10 $seconds {*}$args >& $log} message details]
    cd $here
    if {!$failed} { return 0 }
    set code [dict get $details -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    set handle [open $log a]
    puts $handle "run.tcl: $message"
    close $handle
    return 255
}

proc read_file {path} {
    set handle [open $path rb]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path wb]
    puts -nonewline $handle $text
    close $handle
}

# Read the table
set header "id\tfile\tanchor\toperator\treplacement\tcheck\tstate\treason"
set table [dict get $options -table]
if {![file exists $table]} {
    say "FAIL: no fault table $table"
    exit 1
}
set rows {}
set seen_header 0
set number 0
foreach line [split [string trimright [read_file $table] \n] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line eq $header} {
        set seen_header 1
        continue
    }
    set fields [split $line \t]
    lassign $fields id file anchor operator replacement check state reason
    if {!$seen_header || [llength $fields] != 8 || ![regexp {^f[0-9]+$} $id] ||
        $check ni {ctest tcl early} || $state ni {active equivalent}} {
        say "FAIL: $table line $number does not parse: $line"
        exit 1
    }
    if {$only ne "" && $id ni $only} continue
    lappend rows [dict create id $id file $file anchor $anchor operator $operator \
        replacement $replacement check $check state $state reason $reason]
}
if {!$seen_header} {
    say "FAIL: $table lacks its header line"
    exit 1
}

# Copy the project into the tree
# Only files that differ are rewritten, so that the engine's build there stays incremental.
# Files that git would add are copied too, so that work not yet committed is judged as it is.
say "== copying the project into $tree"
file mkdir $tree $logs
set listing [exec git -C $root ls-files -z --cached --others --exclude-standard]
set wanted {}
foreach path [split [string trimright $listing \0] \0] {
    set source [file join $root $path]
    if {![file isfile $source]} continue
    dict set wanted $path 1
    set target [file join $tree $path]
    if {[file isfile $target] && [read_file $source] eq [read_file $target]} continue
    file mkdir [file dirname $target]
    file delete -force $target
    file copy $source $target
    file mtime $target [clock seconds]
}
foreach target [split [exec find $tree -path $tree/build -prune -o -type f -print] \n] {
    set path [string range $target [string length $tree/] end]
    if {$target ne "" && ![dict exists $wanted $path]} { file delete $target }
}
say "   [dict size $wanted] files"

# Rebuild the engine in the copy's own build folder
proc build_engine {tag} {
    global tree build jobs logs
    set engine $build/engine
    if {![file exists $engine/CMakeCache.txt] &&
        [run_logged $tree $logs/$tag.configure.log 600 cmake -S . -B $engine -DCMAKE_BUILD_TYPE=Release]} {
        return [dict create status norun detail "engine does not configure, see $logs/$tag.configure.log"]
    }
    if {[run_logged $tree $logs/$tag.build.log 1800 cmake --build $engine -j $jobs]} {
        return [dict create status nobuild detail "engine does not build, see $logs/$tag.build.log"]
    }
    return [dict create status ok]
}

# Test the engine
proc check_ctest {tag limit} {
    global build jobs logs
    set engine $build/engine
    set built [build_engine $tag]
    if {[dict get $built status] ne "ok"} { return $built }
    set start [clock seconds]
    if {[run_logged $engine $logs/$tag.ctest.log $limit ctest -j $jobs --timeout 600] == 124} {
        return [dict create status timeout detail "ctest ran past $limit s"]
    }
    set results {}
    foreach line [split [read_file $logs/$tag.ctest.log] \n] {
        if {[regexp {^\s*[0-9]+/[0-9]+ Test +#[0-9]+: (\S+) } $line -> name]} {
            dict set results $name [expr {[regexp { Passed } "$line "] ? "pass" : "fail"}]
        }
    }
    if {![dict size $results]} {
        return [dict create status norun detail "ctest ran no test, see $logs/$tag.ctest.log"]
    }
    return [dict create status ok results $results seconds [expr {[clock seconds] - $start}]]
}

# Test the Tcl layer and the judging scripts
# The withdrawal case runs the copy's engine, so build it first.
proc check_tcl {tag limit} {
    global tree build logs
    set built [build_engine $tag]
    if {[dict get $built status] ne "ok"} { return $built }
    file delete -force $build/tcl/$tag
    set start [clock seconds]
    if {[run_logged $tree $logs/$tag.tcl.log $limit env BUILD=$build/tcl/$tag PDNAUG=$build/engine/pdnaug \
             bash tests/tcl/run.sh] == 124} {
        return [dict create status timeout detail "tests/tcl/run.sh ran past $limit s"]
    }
    set results {}
    foreach line [split [read_file $logs/$tag.tcl.log] \n] {
        if {[regexp {^(PASS|FAIL) (\S+): } $line -> verdict name]} {
            dict set results $name [string tolower $verdict]
        }
    }
    if {![dict size $results]} {
        return [dict create status norun detail "tests/tcl/run.sh ran no test, see $logs/$tag.tcl.log"]
    }
    return [dict create status ok results $results seconds [expr {[clock seconds] - $start}]]
}

# Judge the constraints by early sign-off of the reduced block
# The placed database is taken when there is one, else the synthesized netlist.
proc check_early {tag limit} {
    global tree block logs options
    set input ""
    foreach name {3_place.odb 1_2_yosys.v} {
        set found [glob -nocomplain $block/results/*/*/base/$name]
        if {[llength $found] == 1} {
            set input [lindex $found 0]
            break
        }
    }
    if {$input eq ""} {
        return [dict create status norun detail "no placed database or synthesized netlist under $block/results"]
    }
    file delete -force $tree/build/signoff
    set start [clock seconds]
    if {[run_logged $tree $logs/$tag.early.log $limit signoff run [dict get $options -signoff] --early $input] == 124} {
        return [dict create status timeout detail "signoff ran past $limit s"]
    }
    set reports [glob -nocomplain $tree/build/signoff/*.early/report.json]
    if {[llength $reports] != 1} {
        return [dict create status norun detail "signoff wrote no report, see $logs/$tag.early.log"]
    }
    if {[catch {json::json2dict [read_file [lindex $reports 0]]} report]} {
        return [dict create status norun detail "signoff's report does not parse: $report"]
    }
    if {[string match -nocase *error* [dict get $report verdict]]} {
        return [dict create status norun detail "signoff ended in [dict get $report verdict], see $logs/$tag.early.log"]
    }
    set results {}
    dict for {name check} [dict get $report checks] {
        set status [string tolower [dict get $check status]]
        if {$status ni {pass fail error}} continue
        dict set results $name [expr {$status eq "pass" ? "pass" : "fail"}]
        foreach item [dict get $check items] {
            set status [string tolower [dict get $item status]]
            if {$status ni {pass fail error}} continue
            dict set results $name:[dict get $item name] [expr {$status eq "pass" ? "pass" : "fail"}]
        }
    }
    if {![dict size $results]} {
        return [dict create status norun detail "signoff judged nothing, see $logs/$tag.early.log"]
    }
    say "   [file tail $input], verdict [dict get $report verdict]"
    return [dict create status ok results $results seconds [expr {[clock seconds] - $start}]]
}

# Find the row's line in the copy, exactly once
proc locate {row} {
    global tree
    set path [file join $tree [dict get $row file]]
    if {![file isfile $path]} { error "[dict get $row file] is not in the project" }
    set lines [split [read_file $path] \n]
    set found [lsearch -all -exact [lmap line $lines { normalize $line }] [dict get $row anchor]]
    if {[llength $found] == 0} { error "anchor not found in [dict get $row file]: [dict get $row anchor]" }
    if {[llength $found] > 1} {
        error "anchor found on lines [lmap index $found { expr {$index + 1} }] of [dict get $row file]"
    }
    return [list $path $lines [lindex $found 0]]
}

# Run each check on the unchanged copy, then on every fault of it
set passed 0
set failed 0
set active 0
set constraints 0
foreach check {tcl early ctest} {
    set planted [lmap row $rows { expr {[dict get $row check] eq $check ? $row : [continue]} }]
    foreach row $planted {
        if {[dict get $row state] eq "equivalent"} {
            say "[dict get $row id] [dict get $row file] [dict get $row operator]: EQUIVALENT, not run ([dict get $row reason])"
        }
    }
    set planted [lmap row $planted { expr {[dict get $row state] eq "active" ? $row : [continue]} }]
    if {$planted eq ""} continue
    incr active [llength $planted]
    if {$check eq "early"} { incr constraints [llength $planted] }

    say "== $check: baseline on the unchanged copy"
    set start [clock seconds]
    if {[catch {check_$check baseline_$check 1800} baseline]} {
        set baseline [dict create status norun detail "the check stopped: $baseline"]
    }
    if {[dict get $baseline status] ne "ok"} {
        say "   cannot run: [dict get $baseline detail]"
        foreach row $planted {
            say "[dict get $row id] [dict get $row file] [dict get $row operator]: ERROR, the check cannot run on the unchanged copy"
            incr failed
        }
        continue
    }
    set failing [dict keys [dict filter [dict get $baseline results] value fail]]

    # Stop a faulty run at three times the baseline's time, because a fault can make a test
    # hang until its own time-out of several minutes. Such a run fails the check.
    set limit [expr {max(120, 3 * [dict get $baseline seconds])}]
    say "   [dict size [dict get $baseline results]] items, [llength $failing] failing before any fault, [expr {[clock seconds] - $start}] s"

    foreach row $planted {
        set id [dict get $row id]
        say "== $id: [dict get $row operator] in [dict get $row file]"
        say "   was: [dict get $row anchor]"
        say "   now: [dict get $row replacement]"
        set label "$id [dict get $row file] [dict get $row operator]"
        if {[catch {locate $row} located]} {
            say "$label: ERROR, $located"
            incr failed
            continue
        }
        lassign $located path lines index
        set original [read_file $path]
        regexp {^\s*} [lindex $lines $index] indent
        set faulty $lines
        if {[dict get $row replacement] eq ""} {
            lset faulty $index ""
        } else {
            lset faulty $index $indent[dict get $row replacement]
        }

        # Plant the fault, run the check and restore the file whatever happens
        set start [clock seconds]
        write_file $path [join $faulty \n]
        set planted_failed [catch {check_$check $id $limit} outcome]
        write_file $path $original
        set seconds [expr {[clock seconds] - $start}]
        if {$planted_failed} {
            say "$label: ERROR, the check stopped: $outcome"
            incr failed
        } elseif {[dict get $outcome status] eq "timeout"} {
            say "$label: CAUGHT by a time-out, [dict get $outcome detail] ($seconds s)"
            incr passed
        } elseif {[dict get $outcome status] eq "nobuild"} {
            say "$label: NOBUILD, [dict get $outcome detail]"
            incr failed
        } elseif {[dict get $outcome status] ne "ok"} {
            say "$label: ERROR, [dict get $outcome detail]"
            incr failed
        } else {
            set caught {}
            dict for {name status} [dict get $outcome results] {
                if {$status eq "fail" && [dict exists $baseline results $name] &&
                    [dict get $baseline results $name] eq "pass"} {
                    lappend caught $name
                }
            }
            if {$caught ne ""} {
                say "$label: CAUGHT by [join $caught {, }] ($seconds s)"
                incr passed
            } else {
                say "$label: MISSED, every item that passed before still passes ($seconds s)"
                incr failed
            }
        }
    }
}

# Hold the table to at least three faults, one of them in the constraints
set short 0
if {$only eq "" && ($active < 3 || $constraints == 0)} {
    say "FAIL: the table needs at least three active faults, one of them in the constraints ($active active, $constraints in the constraints)"
    set short 1
} elseif {$active == 0} {
    say "FAIL: -only names no active fault"
    set short 1
}
say "$passed passed, $failed failed"
exit [expr {$failed > 0 || $short}]
