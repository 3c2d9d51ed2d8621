# Reach table in the change list header

source [file join [file dirname [info script]] checks.tcl]
source [case_file reach_block.tcl]

run_test {
    step "Load the reach block with its coupling and reach tables"
    read_kit
    read_def [write_reach_block [work_file block.def]]
    set coupling [case_file coupling.tsv]
    set reach [case_file reach_pairs.tsv]
    read_coupling $coupling
    show "read_reach" [read_reach $reach]

    step "Write the empty change set and read its header"
    write_changes [work_file empty.chg]
    set header [lsearch -all -inline [split [read_text [work_file empty.chg]] \n] "# input *"]
    foreach line $header {
        puts "  $line"
    }

    # Every input's SHA-256 stands in the header, as the coupling table's does
    foreach path [list $coupling $reach] {
        set line "# input [file tail $path] sha256 [sha256_of $path]"
        expect_true "the header names [file tail $path] with its SHA-256" {$line in $header} $line
    }
}
