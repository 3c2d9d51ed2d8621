# Zero-charge probes beside kept-clear nets

# Rows of a table with a header line, as dicts
proc read_rows {path} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set rows {}
    set header {}
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} { error "$path: a row has [llength $fields] fields against [llength $header]" }
        set row {}
        foreach name $header value $fields { dict set row $name $value }
        lappend rows $row
    }
    if {![llength $header]} { error "$path: no header" }
    return $rows
}

proc plain {name} { return [string map {\\ ""} $name] }

# Kept-clear nets that check_shape admitted a wire beside at zero charge
proc zero_nets {detail} {
    set lead "zero charge in critical path reach of "
    if {[string first $lead $detail] != 0} { return {} }
    return [lmap net [string range $detail [string length $lead] end] { plain $net }]
}

# A straight probe beside a wire and parallel to it, at a gap on side + or -, or over it (0), centred at along
proc parallel_box {victim layer width side gap along length} {
    lassign $victim xlo ylo xhi yhi
    set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
    if {$horizontal} { set c0 $ylo; set c1 $yhi } else { set c0 $xlo; set c1 $xhi }
    switch -- $side {
        + { set b0 [expr {$c1 + $gap}] }
        - { set b0 [expr {$c0 - $gap - $width}] }
        0 { set b0 [expr {($c0 + $c1) / 2 - $width / 2}] }
    }
    set b0 [snap $b0]
    set b1 [expr {$b0 + $width}]
    set a0 [snap [expr {$along - $length / 2}]]
    set a1 [expr {$a0 + $length}]
    if {$horizontal} { return [list $layer $a0 $b0 $a1 $b1] }
    return [list $layer $b0 $a0 $b1 $a1]
}

# A straight probe across a wire, its width along the wire and centred at along, its length across it
proc cross_box {victim layer width along length} {
    lassign $victim xlo ylo xhi yhi
    set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
    set middle [expr {$horizontal ? ($ylo + $yhi) / 2 : ($xlo + $xhi) / 2}]
    set a0 [snap [expr {$along - $width / 2}]]
    set a1 [expr {$a0 + $width}]
    set b0 [snap [expr {$middle - $length / 2}]]
    set b1 [expr {$b0 + $length}]
    if {$horizontal} { return [list $layer $a0 $b0 $a1 $b1] }
    return [list $layer $b0 $a0 $b1 $a1]
}

proc um_box {box} {
    lassign $box - xlo ylo xhi yhi
    return [list [um $xlo] [um $ylo] [um $xhi] [um $yhi]]
}

# Nets that a probe wire changes on the block as read, every addition left out
proc start_charge {box} {
    set result {}
    foreach {net ff} [predict_coupling -net $::probe_net -layer [lindex $box 0] -box [um_box $box] -on start] {
        dict set result [plain $net] $ff
    }
    return $result
}

# Take a place for a probe in a batch when it keeps the spacing to the batch's other probes and no net
# near it is near another probe of the batch
proc claim {space boxes net} {
    set cells [cells_of [bounds $boxes] $::grow]
    foreach c $cells { if {[info exists ::taken($space,$c)]} { return {} } }
    set gaps [probe_gaps $boxes $::option(-window)]
    set near [dict create [plain $net] 1]
    foreach entry $gaps { foreach {name -} [lindex $entry 1] { dict set near [plain $name] 1 } }
    foreach name [dict keys $near] { if {[info exists ::claimed($space,$name)]} { return {} } }
    foreach c $cells { set ::taken($space,$c) 1 }
    foreach name [dict keys $near] { set ::claimed($space,$name) 1 }
    return [list $gaps]
}

# Nets that a plan keeps clear and are worth probing: clock nets and nets of failing paths
set targets [dict create]
foreach row [read_rows $option(-nets)] {
    if {[dict get $row clock] eq "1"} { dict set targets [plain [dict get $row net]] clock }
}
foreach row [read_rows $option(-paths)] {
    if {[dict get $row slack_ns] >= 0} continue
    foreach net [split [dict get $row nets] " "] {
        if {$net ne "" && ![dict exists $targets [plain $net]]} { dict set targets [plain $net] failing }
    }
}
say "[dict size $targets] clock nets and nets of failing paths"

# Long wires of those nets on each layer, spread over the die by a fixed shuffle
set victim_layers {Metal2 Metal3 Metal4 Metal5}
foreach victim_layer $victim_layers {
    set keyed {}
    foreach wire [list_wires -layer $victim_layer -min_length [expr {$run / 1000.0 + 10}]] {
        lassign $wire net xlo ylo xhi yhi
        if {![dict exists $targets [plain $net]]} continue
        set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
        if {$horizontal != ([dict get $layers $victim_layer direction] eq "HORIZONTAL")} continue
        lappend keyed [list [expr {(round($xlo * 1000) * 7919 + round($ylo * 1000) * 104729) % 1000003}] $net \
            [dbu $xlo] [dbu $ylo] [dbu $xhi] [dbu $yhi]]
    }
    set target_wires($victim_layer) [lmap item [lsort -integer -index 0 $keyed] { lrange $item 1 end }]
    say "$victim_layer: [llength $target_wires($victim_layer)] wires of those nets of [expr {$run / 1000 + 10}] um or more"
}

# Pairs, placed before the plan draws its keep-outs so that both probes are judged by the rules alone. The
# shadow lies on the wire's own layer 0.3 or 0.5 um from it with the probe 0.3 um behind it, or over a Metal2
# wire on Metal4 under a TopMetal1 probe, or across a Metal3 wire on Metal4 under a TopMetal1 probe, 0.44 um
# wide (a shadow over part of the probe's pixels) or 5 um wide (over all of them). Over a Metal2 wire the
# shadow runs 2 um further each way, as a TopMetal1 pixel is 1.64 um long.
set pair_kinds {
    own_Metal3 {Metal3 {Metal3 440} {Metal3 440}}
    own_Metal4 {Metal4 {Metal4 440} {Metal4 440}}
    own_Metal5 {Metal5 {Metal5 400} {Metal5 400}}
    over_Metal2 {Metal2 {Metal4 440} {TopMetal1 2200}}
    cross_Metal3 {Metal3 {Metal4 440} {TopMetal1 2200}}
    cross_wide_Metal3 {Metal3 {Metal4 5000} {TopMetal1 2200}}
}
set pair_groups 3
set pairs_per_kind 40
set grow [expr {round($option(-spacing) * 500)}]
set probes {}
set pairs {}
dict for {pair_kind spec} $pair_kinds {
    lassign $spec victim_layer shadow probe
    lassign $shadow shadow_layer shadow_width
    lassign $probe probe_layer probe_width
    set own [string match own_* $pair_kind]
    set cross [string match cross_* $pair_kind]
    set found 0
    foreach wire $target_wires($victim_layer) {
        if {$found >= $pairs_per_kind} break
        lassign $wire net xlo ylo xhi yhi
        set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
        set a0 [expr {$horizontal ? $xlo : $ylo}]
        set a1 [expr {$horizontal ? $xhi : $yhi}]
        set victim [list $xlo $ylo $xhi $yhi]
        set places {}
        foreach shift {0 -5000 5000} {
            foreach side [expr {$own ? {+ -} : {0}}] {
                foreach gap [expr {$own ? {300 500} : {0}}] { lappend places [list [expr {($a0 + $a1) / 2 + $shift}] $side $gap] }
            }
        }
        foreach place $places {
            lassign $place along side gap
            if {$along - $run / 2 - 5000 < $a0 || $along + $run / 2 + 5000 > $a1} continue
            if {$own} {
                set b [parallel_box $victim $shadow_layer $shadow_width $side $gap $along $run]
                set a [parallel_box $victim $probe_layer $probe_width $side [expr {$gap + $shadow_width + 300}] $along $run]
            } elseif {$cross} {
                set b [cross_box $victim $shadow_layer $shadow_width $along $run]
                set a [cross_box $victim $probe_layer $probe_width $along $run]
            } else {
                set b [parallel_box $victim $shadow_layer $shadow_width 0 0 $along [expr {$run + 4000}]]
                set a [parallel_box $victim $probe_layer $probe_width 0 0 $along $run]
            }
            if {![legal [list [list wire {*}$b]]] || ![legal [list [list wire {*}$a]]]} continue
            if {![dict exists [start_charge $a] [plain $net]] || ![dict exists [start_charge $b] [plain $net]]} continue
            set group [expr {[llength $pairs] % $pair_groups}]
            set gaps [claim pair$group [list $a $b] $net]
            if {![llength $gaps]} continue
            set gaps [lindex $gaps 0]
            set shadow_batch [expr {$option(-batches) + 2 * $group}]
            set id_b [llength $probes]
            set id_a [expr {$id_b + 1}]
            foreach {id role box batches} [list $id_b shadow $b [list $shadow_batch [expr {$shadow_batch + 1}]] \
                                                $id_a shadowed $a [list [expr {$shadow_batch + 1}]]] {
                lappend probes [dict create id $id batch [lindex $batches 0] batches $batches case $role pair $pair_kind \
                    partner [expr {$id == $id_a ? $id_b : $id_a}] victim_layer $victim_layer kind strap_[lindex $box 0] \
                    side $side distance [expr {$own ? [um [expr {$id == $id_a ? $gap + $shadow_width + 300 : $gap}]] : 0}] net $net \
                    wire $victim items [list [list wire {*}$box]] boxes [list $box] gaps [probe_gaps [list $box] $option(-window)] \
                    admitted {}]
            }
            lappend pairs [list $id_a $id_b $pair_kind [plain $net] $shadow_batch]
            incr found
            break
        }
    }
    say "$pair_kind: $found pairs"
}

# Draw the plan's keep-outs, with no round, so that check_shape judges as the plan does
say "plan_grid -rounds 0: [string map {\n {; }} [plan_grid -rounds 0]]"
set guarded [dict create]
foreach net [guarded_nets] { dict set guarded [plain $net] 1 }
say "[dict size $guarded] nets kept clear"
set kept_pairs {}
foreach pair $pairs {
    if {[dict exists $guarded [lindex $pair 3]]} { lappend kept_pairs $pair }
}
set dropped [expr {[llength $pairs] - [llength $kept_pairs]}]
if {$dropped} {
    set ids {}
    foreach pair $pairs {
        if {![dict exists $guarded [lindex $pair 3]]} { lappend ids [lindex $pair 0] [lindex $pair 1] }
    }
    set probes [lmap probe $probes { if {[dict get $probe id] in $ids} continue; set probe }]
}
set pairs $kept_pairs
say "[llength $pairs] pairs beside kept-clear nets, $dropped beside nets the plan does not keep clear left out"

# Probes that the engine admits in the reach of a kept-clear net at zero charge, on every layer it draws wires on
set probe_kinds {strap_Metal3 strap_Metal4 strap_Metal5 strap_TopMetal1}
set zero_distances {0.3 0.6 1 1.5 2 2.5 3 3.5 4 4.4 5 6}
set per_wire 2
set wanted [expr {$option(-batches) * 30}]
set admitted_count 0
set tried_count 0
foreach victim_layer $victim_layers {
    set cursor($victim_layer) 0
}
set exhausted 0
while {$admitted_count < $wanted && !$exhausted} {
    set exhausted 1
    foreach victim_layer $victim_layers {
        # Take the next wire of the layer whose net is kept clear
        set wire {}
        while {$cursor($victim_layer) < [llength $target_wires($victim_layer)]} {
            set next [lindex $target_wires($victim_layer) $cursor($victim_layer)]
            incr cursor($victim_layer)
            if {[dict exists $guarded [plain [lindex $next 0]]]} { set wire $next; break }
        }
        if {![llength $wire]} continue
        set exhausted 0
        lassign $wire net xlo ylo xhi yhi
        set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
        set a0 [expr {$horizontal ? $xlo : $ylo}]
        set a1 [expr {$horizontal ? $xhi : $yhi}]
        set taken_here 0
        set rotation [expr {$cursor($victim_layer) % [llength $probe_kinds]}]
        set kinds_here [concat [lrange $probe_kinds $rotation end] [lrange $probe_kinds 0 [expr {$rotation - 1}]]]
        foreach kind $kinds_here {
            if {$taken_here >= $per_wire} break
            set specs [list {0 0}]
            foreach distance $zero_distances { lappend specs [list + $distance] [list - $distance] }
            foreach spec $specs {
                lassign $spec side distance
                set placed 0
                foreach shift {0 -5000 5000} {
                    set along [expr {($a0 + $a1) / 2 + $shift}]
                    if {$along - $run / 2 - 5000 < $a0 || $along + $run / 2 + 5000 > $a1} continue
                    set items [probe_items $kind [list $xlo $ylo $xhi $yhi] $side [dbu $distance] $along]
                    lassign [lindex $items 0] - layer bxlo bylo bxhi byhi
                    incr tried_count
                    lassign [check_shape -net $probe_net -layer $layer -box [list [um $bxlo] [um $bylo] [um $bxhi] [um $byhi]] -detail] rule detail
                    if {$rule ne "legal"} continue
                    set zero_list [zero_nets $detail]
                    if {[plain $net] ni $zero_list} continue
                    set boxes [probe_boxes $items]
                    set batch -1
                    for {set step 0} {$step < $option(-batches)} {incr step} {
                        set trial [expr {($admitted_count + $step) % $option(-batches)}]
                        set gaps [claim $trial $boxes $net]
                        if {[llength $gaps]} { set batch $trial; break }
                    }
                    if {$batch < 0} continue
                    lappend probes [dict create id [llength $probes] batch $batch batches [list $batch] case admitted pair - \
                        partner - victim_layer $victim_layer kind $kind side $side distance $distance net $net \
                        wire [list $xlo $ylo $xhi $yhi] items $items boxes $boxes gaps [lindex $gaps 0] admitted $zero_list]
                    incr admitted_count
                    incr taken_here
                    set placed 1
                    break
                }
                if {$placed} break
            }
        }
    }
}
set missing {}
set batch_count [expr {$option(-batches) + 2 * $pair_groups}]
say "placed $admitted_count probes admitted at zero charge after $tried_count checks, and [llength $pairs] pairs"

# Judge each shadowed probe with its shadow in place as an addition, which must not count
proc check_pairs {} {
    set shadows [lmap probe $::probes { if {[dict get $probe case] ne "shadow"} continue; set probe }]
    if {![llength $shadows]} return
    # The engine reads an addition as its name and kind in the comment above it
    set path [file join $::out shadows.def]
    write_changes $path.tmp [file normalize $::option(-def)] $shadows
    set stream [open $path.tmp r]
    set text [read $stream]
    close $stream
    set stream [open $path w]
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^(\s*)# probe_(\d+) \S+$} $line -> indent id]} { set line "$indent# pdnaug_[expr {$id + 1}] signal_strap" }
        puts $stream $line
    }
    close $stream
    file delete $path.tmp
    read_changes $path
    say "read the [llength $shadows] shadows as additions"
    set judged {}
    foreach probe $::probes {
        if {[dict get $probe case] eq "shadowed"} {
            set box [lindex [dict get $probe boxes] 0]
            lassign [check_shape -net $::probe_net -layer [lindex $box 0] -box [um_box $box] -detail] rule detail
            dict set probe verdict [expr {$rule eq "legal" ? "admitted" : [string match "*critical path reach of * (charged) at *" $detail] ? "charged" : $rule}]
            set with {}
            foreach {net ff} [predict_coupling -net $::probe_net -layer [lindex $box 0] -box [um_box $box]] {
                dict set with [plain $net] $ff
            }
            dict set probe with_shadow $with
            dict set probe start [start_charge $box]
        }
        lappend judged $probe
    }
    set ::probes $judged
}

# Commit of the checkout that the tool runs from, marked when its files differ from it
proc generator_commit {} {
    set root [file dirname [file dirname [file normalize [info script]]]]
    if {[catch {exec git -C $root rev-parse --short HEAD} commit]} { return "of no known commit" }
    if {![catch {exec git -C $root status --porcelain -- engine tools tcl kit} dirty] && $dirty ne ""} {
        append commit " with local changes"
    }
    return "at commit $commit"
}

proc tally {groupsVar key field} {
    upvar 1 $groupsVar groups
    dict set groups $key $field [expr {[dict get $groups $key $field] + 1}]
}

# One row per admitted probe and net, and one per pair for its kept-clear net; a change counts above the threshold
proc zero_tables {table_path changed_by_batch} {
    set threshold $::threshold
    set rows {}
    set unattributed 0
    set shared 0
    set by_id [dict create]
    foreach probe $::probes { dict set by_id [dict get $probe id] $probe }

    # Admitted probes, each changed net given to the one probe of its batch that it lies near
    for {set batch 0} {$batch < $::option(-batches)} {incr batch} {
        if {![dict exists $changed_by_batch $batch]} continue
        set changed [dict get $changed_by_batch $batch]
        set members [batch_members $::probes $batch]
        set owner [dict create]
        foreach probe $members {
            lassign [net_gaps $probe] gaps keep
            foreach net [lsort -unique [concat [dict keys $gaps] [list [plain [dict get $probe net]]]]] {
                dict lappend owner $net [dict get $probe id]
            }
        }
        dict for {net values} $changed {
            if {![dict exists $owner $net]} { incr unattributed } elseif {[llength [dict get $owner $net]] > 1} { incr shared }
        }
        foreach probe $members {
            set id [dict get $probe id]
            lassign [net_gaps $probe] gaps keep
            set predicted [dict create]
            dict for {net ff} [dict get $probe predicted] { dict set predicted [plain $net] $ff }
            set victim [plain [dict get $probe net]]
            set nets [lsort -unique [concat [list $victim] [dict get $probe admitted] [dict keys $predicted]]]
            foreach net [dict keys $changed] {
                if {[dict exists $owner $net] && [dict get $owner $net] eq [list $id]} { lappend nets $net }
            }
            foreach net [lsort -unique $nets] {
                if {[dict exists $owner $net] && [llength [dict get $owner $net]] > 1} continue
                lassign [expr {[dict exists $gaps $net] ? [dict get $gaps $net] : {- - -}}] gap layer -
                lassign [expr {[dict exists $changed $net] ? [dict get $changed $net] : {0.0 0.0}}] delta delta_coupling
                set ff [expr {[dict exists $predicted $net] ? [dict get $predicted $net] : 0.0}]
                lappend rows [list admitted $id $batch [dict get $probe kind] [lindex [dict get $probe boxes] 0 0] \
                    [dict get $probe victim_layer] [dict get $probe side] [dict get $probe distance] $victim $net \
                    [expr {$net eq $victim ? "victim" : "other"}] $layer $gap [expr {[dict exists $::guarded $net] ? 1 : 0}] \
                    [expr {$net in [dict get $probe admitted] ? 1 : 0}] $ff - $delta $delta_coupling -]
            }
        }
    }

    # Pairs: the shadowed probe's change with its shadow in place, and the shadow's own
    foreach pair $::pairs {
        lassign $pair id_a id_b pair_kind net shadow_batch
        set probe [dict get $by_id $id_a]
        lassign [net_gaps $probe] gaps keep
        lassign [expr {[dict exists $gaps $net] ? [dict get $gaps $net] : {- - -}}] gap layer -
        set alone [expr {[dict exists $changed_by_batch $shadow_batch $net] ? [dict get $changed_by_batch $shadow_batch $net] : {0.0 0.0}}]
        set both [expr {[dict exists $changed_by_batch [expr {$shadow_batch + 1}] $net] ? [dict get $changed_by_batch [expr {$shadow_batch + 1}] $net] : {0.0 0.0}}]
        set with [expr {[dict exists $probe with_shadow $net] ? [dict get $probe with_shadow $net] : 0.0}]
        set start [expr {[dict exists $probe start $net] ? [dict get $probe start $net] : 0.0}]
        lappend rows [list pair $id_a [expr {$shadow_batch + 1}] $pair_kind [lindex [dict get $probe boxes] 0 0] \
            [dict get $probe victim_layer] [dict get $probe side] [dict get $probe distance] $net $net victim $layer $gap 1 \
            [expr {[dict get $probe verdict] eq "admitted" ? 1 : 0}] $with $start \
            [expr {[lindex $both 0] - [lindex $alone 0]}] [expr {[lindex $both 1] - [lindex $alone 1]}] [lindex $alone 0]]
    }

    # Write the table
    set stream [open $table_path.tmp w]
    puts $stream "# Generated by tools/reach_calibration.tcl [generator_commit] on [file tail $::option(-def)] with\
        [file tail $::option(-reach)]; extraction as verify runs it, slow corner scale $::scale; a change counts above $::option(-threshold) fF"
    puts $stream [join {case probe batch kind probe_layer victim_layer side distance_um victim_net net role net_layer gap_um kept
        zero_admitted predicted_ff start_ff extracted_ff extracted_coupling_ff shadow_ff} \t]
    foreach row $rows {
        set out {}
        foreach value $row field {case probe batch kind probe_layer victim_layer side distance_um victim_net net role net_layer
                                    gap_um kept zero_admitted predicted_ff start_ff extracted_ff extracted_coupling_ff shadow_ff} {
            if {[string match *_ff $field] && $value ne "-"} { set value [format %.6f $value] }
            lappend out $value
        }
        puts $stream [join $out \t]
    }
    close $stream
    file rename -force $table_path.tmp $table_path
    say "wrote [llength $rows] rows to $table_path ($unattributed changed nets near no probe, $shared near two probes and left out)"

    # Sum up per case, kind and layer of the net
    set groups [dict create]
    set fields {rows kept_admitted kept_changed changed changed_uncharged largest_uncharged_ff pairs refused_with_shadow
                uncharged_with_shadow shadow_held shadow_broken largest_broken_ff}
    set failures {}
    set broken {}
    foreach row $rows {
        lassign $row case id batch kind probe_layer victim_layer side distance victim net role layer gap kept admitted ff start delta delta_coupling shadow
        set key [list $case $kind $victim_layer]
        if {![dict exists $groups $key]} { foreach field $fields { dict set groups $key $field 0 } }
        tally groups $key rows
        set moved [expr {abs($delta) > $threshold || abs($delta_coupling) > $threshold}]
        if {$case eq "admitted"} {
            if {$admitted} { tally groups $key kept_admitted }
            if {$moved} {
                tally groups $key changed
                if {$admitted} { tally groups $key kept_changed }
                if {$ff <= 0.0} {
                    tally groups $key changed_uncharged
                    dict set groups $key largest_uncharged_ff [expr {max([dict get $groups $key largest_uncharged_ff], abs($delta))}]
                    lappend failures $row
                }
            }
        } else {
            tally groups $key pairs
            if {!$admitted} { tally groups $key refused_with_shadow }
            if {$ff <= 0.0} { tally groups $key uncharged_with_shadow }
            if {$moved} {
                tally groups $key shadow_broken
                dict set groups $key largest_broken_ff [expr {max([dict get $groups $key largest_broken_ff], abs($delta))}]
                lappend broken $row
            } else {
                tally groups $key shadow_held
            }
        }
    }
    set summary_path [file rootname $table_path]_summary.tsv
    set stream [open $summary_path.tmp w]
    puts $stream "# Generated by tools/reach_calibration.tcl [generator_commit] from [file tail $table_path]; a change counts above\
        $::option(-threshold) fF"
    puts $stream [join [concat {case kind victim_layer} $fields] \t]
    set totals [dict create admitted_rows 0]
    foreach field $fields { dict set totals $field 0 }
    foreach key [lsort [dict keys $groups]] {
        set values {}
        foreach field $fields {
            set value [dict get $groups $key $field]
            if {[string match *_ff $field]} { set value [format %.6f $value] }
            lappend values $value
        }
        puts $stream [join [concat $key $values] \t]
        if {[lindex $key 0] eq "admitted"} { dict incr totals admitted_rows [dict get $groups $key rows] }
        foreach field $fields {
            if {[string match *_ff $field]} {
                dict set totals $field [expr {max([dict get $totals $field], [dict get $groups $key $field])}]
            } else {
                dict incr totals $field [dict get $groups $key $field]
            }
        }
    }
    close $stream
    file rename -force $summary_path.tmp $summary_path
    say "admitted probes: [dict get $totals admitted_rows] rows, [dict get $totals kept_admitted] kept-clear nets admitted at zero charge,\
        [dict get $totals kept_changed] of them changed; [dict get $totals changed] nets changed, [dict get $totals changed_uncharged]\
        of them charged zero (largest [format %.6f [dict get $totals largest_uncharged_ff]] fF)"
    say "pairs: [dict get $totals pairs], the shadowed probe refused with its shadow in place in [dict get $totals refused_with_shadow]\
        and charged zero there by the model in [dict get $totals uncharged_with_shadow]; the shadow held in\
        [dict get $totals shadow_held] and broke in [dict get $totals shadow_broken]; wrote $summary_path"
    foreach row [lrange $failures 0 19] { say "changed and charged zero: [join $row { }]" }
    foreach row [lrange $broken 0 19] { say "shadow broke: [join $row { }]" }
    if {[dict get $totals admitted_rows] == 0 || [dict get $totals kept_admitted] == 0} {
        say "FAIL: no probe was admitted at zero charge, so the rule was not tested"
        return 0
    }
    if {[llength $failures]} {
        say "FAIL: [llength $failures] nets changed by admitted probes were charged zero"
        return 0
    }
    say "PASS: every net that the admitted probes changed was charged"
    return 1
}
