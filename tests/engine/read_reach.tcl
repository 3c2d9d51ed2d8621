# Reach table reader

source [file join [file dirname [info script]] checks.tcl]
source [case_file reach_block.tcl]

# Metal3 probes right of sn, whose hand-written reach on Metal3 is 2.5 um
set ::probe_inside {62.595 40.0 65.595 40.2}
set ::probe_outside {62.605 40.0 65.605 40.2}

proc expect_band {label} {
    lassign [check_shape -net VDD -layer Metal3 -box $::probe_inside -detail] rule detail
    expect_true "$label: a Metal3 wire 2.495 um from sn is refused by the reach of sn" \
        {$rule eq "keep-out" && [string match "*critical path reach of sn*" $detail]} "$rule, $detail"
    expect_equal "$label: a Metal3 wire 2.505 um from sn" [check_shape -net VDD -layer Metal3 -box $::probe_outside] legal
}

run_test {
    set pairs [case_file reach_pairs.tsv]
    set kit [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Refuse a reach table before the technology LEF"
    set message [expect_error "read_reach before read_lef" {read_reach $pairs}]
    expect_true "the refusal asks for the technology LEF" {[string match "*technology LEF*" $message]} $message

    # An idle block makes plan_grid draw the keep-out and add nothing
    step "Load the reach block with sn on the worst path and no load"
    read_kit
    read_def [write_reach_block [work_file block.def]]
    set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
    read_power -mode func -corner slow [write_power [work_file idle.tsv] slow [concat {*}$loads]]
    read_budgets -nets [case_file reach_decisive_nets.tsv] -paths [case_file reach_decisive_paths.tsv]
    read_coupling [case_file coupling.tsv]
    expect_error "a missing file" {read_reach [work_file missing.tsv]}

    step "Read the kit's reach table and the hand-written one"
    set rows [llength [regexp -all -inline -line {^reach\t} [read_text $kit]]]
    expect_equal "read_reach of the kit's table" [read_reach $kit] "$rows layer pairs"
    expect_equal "read_reach of reach_pairs.tsv" [read_reach $pairs] "5 layer pairs"

    step "Plan the idle block and probe the band of sn on Metal3"
    show "plan_grid" [plan_grid]
    expect_equal "additions" [list_additions] {}
    expect_band "with reach_pairs.tsv"

    # The good rows of the bad tables give Metal3 over Metal4 a reach of 9 um,
    # and a table left empty would bring back the ten tracks of Metal4
    foreach {name lines what} {
        reach_no_header.tsv 2 "no header line"
        reach_bad_header.tsv 2 "a misspelt column"
        reach_unknown_layer.tsv 4 "a layer the LEF does not have"
        reach_cut_layer.tsv 4 "a cut layer"
        reach_bad_number.tsv 4 "a reach that does not parse"
        reach_duplicate.tsv 5 "one layer pair given twice"
        reach_wrong_fields.tsv 4 "a row of four fields"
        reach_bad_kind.tsv 4 "an unknown kind"
    } {
        step "Refuse a reach table with $what"
        set path [case_file bad/$name]
        expect_file_error $name {read_reach $path} $path $lines
        expect_band "after $name"
    }

    step "Refuse a reach table with context rows alone"
    set path [case_file bad/reach_no_reach_row.tsv]
    set message [expect_error "reach_no_reach_row.tsv" {read_reach $path}]
    expect_true "the refusal names the file" {[string first reach_no_reach_row.tsv $message] >= 0} $message
    expect_band "after reach_no_reach_row.tsv"
}
