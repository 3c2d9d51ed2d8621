# Shared setup of the ECO stages
#
# The stages run inside the stock flow's own environment (its make target
# run), so its settings, helpers and Liberty reading are the block's own.

source $::env(SCRIPTS_DIR)/load.tcl
namespace eval eco {}

proc eco::say {stage text} {
    puts "eco $stage: $text"
    flush stdout
}

proc eco::setting {name} {
    if {![info exists ::env(ECO_$name)] || $::env(ECO_$name) eq ""} { error "ECO_$name is not set" }
    return $::env(ECO_$name)
}

proc eco::readable {name} {
    set path [eco::setting $name]
    if {![file readable $path]} { error "ECO_$name: $path cannot be read" }
    return [file normalize $path]
}

# Load a database with the block's Liberty, constraints and layer RC, as the
# stock flow's load_design does, but from any folder
proc eco::load {odb sdc} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_db {*}[hier_options] $odb
    log_cmd read_sdc $sdc
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { log_cmd source $::env(PLATFORM_DIR)/derate.tcl }
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        log_cmd source $::env(LAYER_PARASITICS_FILE)
    } else {
        log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
    }
    set_thread_count $::env(NUM_CORES)
}

# Read names from list files, one a line, skipping those the block lacks
proc eco::names {paths kind} {
    set block [ord::get_db_block]
    set names {}
    foreach path $paths {
        set stream [open $path r]
        foreach line [split [read $stream] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set object [expr {$kind eq "net" ? [$block findNet $line] : [$block findInst $line]}]
            if {$object ne "NULL"} { lappend names $line }
        }
        close $stream
    }
    return [lsort -unique $names]
}

proc eco::write_names {path names} {
    set stream [open $path w]
    foreach name $names { puts $stream $name }
    close $stream
}

# Give every placed cell but the named ones a locked status, and return what
# each had, so that the stage can give it back before writing
proc eco::lock_all_but {movable} {
    set kept {}
    set free [dict create]
    foreach name $movable { dict set free $name 1 }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || ![$inst isPlaced]} continue
        lappend kept $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $kept
}

proc eco::unlock {kept} {
    foreach {inst status} $kept { $inst setPlacementStatus $status }
}

# Connections of every signal net, to find what a stage changed
proc eco::connections {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc eco::changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return [lsort $changed]
}


# Count the router's violations in REPORT that name a listed net or lie
# within 1 um of one of CELLS, and those that do neither
proc eco::violations {report nets cells} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set listed [dict create]
    foreach net $nets { dict set listed [$net getName] 1 }
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / $units - 1}] [expr {[$box yMin] / $units - 1}] \
                           [expr {[$box xMax] / $units + 1}] [expr {[$box yMax] / $units + 1}]]
    }
    set change 0
    set untouched 0
    if {![file exists $report]} { return [list 0 0] }
    set stream [open $report r]
    set sources ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
        set ours 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $listed [string range $source 4 end]]} { set ours 1 }
        }
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { set ours 1 }
        }
        if {$ours} { incr change } else { incr untouched }
    }
    close $stream
    return [list $change $untouched]
}
