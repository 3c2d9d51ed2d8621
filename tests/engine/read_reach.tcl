# Reach table reader

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file reach_block.tcl]

# Probe the keep-out that reach_pairs.tsv gives sn, whose wire spans x 59.9 to
# 60.1 um: a Metal3 strip of 0.2 um about its left edge, the rest of the
# Metal3 reach of 2.5 um free, and a Metal4 reach of 2 um
proc expect_keepout {label} {
    expect_in_reach "$label: a Metal3 wire 0.195 um left of the left edge of sn" Metal3 \
        [probe_beside Metal3 left 59.9 0.195] sn
    expect_legal "$label: a Metal3 wire 0.205 um left of the left edge of sn" \
        [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 59.9 0.205]]
    expect_legal "$label: a Metal3 wire 0.5 um right of sn, within its reach" \
        [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 60.1 0.5]]
    expect_reach_refused "$label: a Metal4 wire 1.995 um right of sn" Metal4 [probe_beside Metal4 right 60.1 1.995] sn
    expect_legal "$label: a Metal4 wire 2.005 um right of sn" \
        [list check_shape -net VDD -layer Metal4 -box [probe_beside Metal4 right 60.1 2.005]]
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
    set contexts [llength [lsort -unique [regexp -all -inline -line {^rule\t[^\t]+\t[^\t]+} [read_text $kit]]]]
    expect_equal "read_reach of the kit's table" [read_reach $kit] "$rows layer pairs, rules of $contexts contexts"
    expect_equal "read_reach of reach_pairs.tsv" [read_reach $pairs] "5 layer pairs"

    step "Plan the idle block and probe the keep-out of sn"
    show "plan_grid" [plan_grid]
    expect_equal "additions" [list_additions] {}
    expect_keepout "with reach_pairs.tsv"

    # The bad tables have no row for Metal4 over Metal4, so a table taken in
    # part would leave sn without its keep-out, and a table left empty would
    # bring back ten tracks of Metal4 on every layer
    foreach {name lines what} {
        reach_no_header.tsv 2 "no header line"
        reach_bad_header.tsv 2 "a misspelt column"
        reach_unknown_layer.tsv 4 "a layer the LEF does not have"
        reach_cut_layer.tsv 4 "a cut layer"
        reach_bad_number.tsv 4 "a reach that does not parse"
        reach_duplicate.tsv 5 "one layer pair given twice"
        reach_wrong_fields.tsv 4 "a row of four fields"
        reach_bad_kind.tsv 4 "an unknown kind"
        reach_pixel_over_reach.tsv 4 "a pixel wider than its reach"
        reach_pixel_negative.tsv 4 "a negative pixel"
    } {
        step "Refuse a reach table with $what"
        set path [case_file bad/$name]
        expect_file_error $name {read_reach $path} $path $lines
        expect_keepout "after $name"
    }

    step "Refuse a reach table with context rows alone"
    set path [case_file bad/reach_no_reach_row.tsv]
    set message [expect_error "reach_no_reach_row.tsv" {read_reach $path}]
    expect_true "the refusal names the file" {[string first reach_no_reach_row.tsv $message] >= 0} $message
    expect_keepout "after reach_no_reach_row.tsv"

    step "Read a table whose pixels lie at the ends of their range"
    expect_equal "read_reach of reach_pixel_bounds.tsv" [read_reach [case_file reach_pixel_bounds.tsv]] "2 layer pairs"
    expect_in_reach "a Metal3 wire 2.495 um left of the left edge of sn, inside a pixel of 2.5 um" Metal3 \
        [probe_beside Metal3 left 59.9 2.495] sn
    expect_legal "a Metal3 wire 2.505 um left of the left edge of sn" \
        [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 59.9 2.505]]
}
