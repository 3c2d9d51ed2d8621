# Bad power tables

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the ladder and take a reading"
    set reading [ladder_session]

    # The good rows of each table draw far more than the ladder's own power, so a partial load would show
    foreach {name line what} {
        power_missing_column.tsv 2 "a missing column"
        power_unknown_column.tsv 2 "an unknown column"
        power_bad_number.tsv 6 "a number that does not parse"
        power_wrong_fields.tsv 5 "a row with too few fields"
    } {
        step "Read a power table with $what"
        set path [case_file bad/$name]
        expect_file_error $name {read_power -mode func -corner slow $path} $path $line
        expect_untouched $name $reading
    }

    step "Read a power table for a new mode that fails, then query that mode"
    set path [case_file bad/power_bad_number.tsv]
    expect_file_error "new mode" {read_power -mode other -corner slow $path} $path 6
    expect_error "instance_drop in the refused mode" {
        analyze_grid -mode other -corner slow
        instance_drop a0 -mode other -corner slow
    }
    expect_untouched "new mode" $reading
}
