# Bad DEF input

source [file join [file dirname [info script]] checks.tcl]

# Write the ladder DEF with one line replaced or inserted, and return its path and that line's number
proc ladder_variant {name match replacement {insert 0}} {
    set lines [split [read_text [case_file ladder.def]] \n]
    set index [lsearch -glob $lines $match]
    if {$index < 0} {
        error "no line '$match' in ladder.def"
    }
    if {$insert} {
        incr index
        set lines [linsert $lines $index $replacement]
    } else {
        set lines [lreplace $lines $index $index $replacement]
    }
    return [list [write_text [work_file $name] [join $lines \n]] [expr {$index + 1}]]
}

run_test {
    step "Take the ladder's reading in a clean session"
    set clean [clean_ladder_reading]
    read_kit

    # A refused DEF must leave no design behind, so each bad file is read into the same empty session
    step "Read a DEF with a statement that DEF does not have"
    lassign [ladder_variant unknown_construct.def "DIEAREA *" "FROBNICATE 3 ;" 1] path line
    expect_file_error "DEF with an unknown construct" {read_def $path} $path $line

    step "Read a DEF that places a master no LEF defines"
    lassign [ladder_variant unknown_master.def "    - c1 *" "    - c1 sg13g2_inv_99 + PLACED ( 209280 17560 ) N ;"] path line
    expect_file_error "DEF with an unknown master" {read_def $path} $path $line

    step "Read a DEF whose special wire uses a via it does not define"
    lassign [ladder_variant unknown_via.def "*( 60000 17560 ) via1_2*" \
        "      NEW Metal1 0 + SHAPE STRIPE ( 60000 17560 ) via1_2_1000_440_9_9_410_410"] path line
    expect_file_error "DEF with an unknown via" {read_def $path} $path $line

    step "Read a DEF cut off inside SPECIALNETS"
    set lines [split [read_text [case_file ladder.def]] \n]
    set cut [lsearch -glob $lines "*( 60000 5000 ) ( 60000 25120 )*"]
    set path [write_text [work_file truncated.def] [join [lrange $lines 0 $cut] \n]]
    expect_file_error "truncated DEF" {read_def $path} $path [list [expr {$cut + 1}] [expr {$cut + 2}]]

    step "Load the good ladder and compare it with the clean session"
    expect_equal "ladder reading after the refused files" [load_ladder] $clean

    step "Refuse a second DEF while one is loaded"
    expect_error "a second read_def" {read_def [case_file rail.def]}
    expect_untouched "the second read_def" $clean
}
