# Bad coupling tables

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the coupling case and ask about the ten-net strap"
    read_kit
    read_def [case_file coupling.def]
    read_budgets -nets [case_file coupling_nets.tsv] -paths [case_file coupling_paths.tsv]
    read_coupling [case_file coupling.tsv]
    set question {check_coupling -net VDD -layer Metal4 -box {20.54 10 20.74 510}}
    set answer [uplevel #0 $question]
    show "check_coupling" $answer

    # The good rows of the bad tables double the Metal4 values, which would show in added_ff
    foreach {name line what} {
        coupling_bad_row.tsv 5 "a row with too few fields"
        coupling_bad_number.tsv 4 "a spacing that does not parse"
        coupling_bad_kind.tsv 4 "an unknown kind"
    } {
        step "Read a coupling table with $what"
        set path [case_file bad/$name]
        expect_file_error $name {read_coupling $path} $path $line
        expect_equal "check_coupling after $name" [uplevel #0 $question] $answer
    }
}
