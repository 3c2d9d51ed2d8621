# Bad budget tables

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the coupling case and ask about the ten-net strap"
    read_kit
    read_def [case_file coupling.def]
    set nets [case_file coupling_nets.tsv]
    set paths [case_file coupling_paths.tsv]
    read_budgets -nets $nets -paths $paths
    read_coupling [case_file coupling.tsv]
    set question {check_coupling -net VDD -layer Metal4 -box {20.54 10 20.74 510}}
    set answer [uplevel #0 $question]
    show "check_coupling" $answer

    # The good rows of the bad tables give 5 ns of slack, which would turn the verdict if they were loaded
    foreach {which name line what} {
        nets nets_bad_number.tsv 5 "a number that does not parse"
        nets nets_missing_column.tsv 2 "a missing column"
        paths paths_wrong_fields.tsv 4 "a row with too few fields"
    } {
        step "Read a $which table with $what"
        set path [case_file bad/$name]
        if {$which eq "nets"} {
            expect_file_error $name {read_budgets -nets $path -paths $paths} $path $line
        } else {
            expect_file_error $name {read_budgets -nets $nets -paths $path} $path $line
        }
        expect_equal "check_coupling after $name" [uplevel #0 $question] $answer
    }
}
