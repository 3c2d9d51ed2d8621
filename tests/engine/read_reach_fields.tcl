# Reach table fields that do not parse

source [file join [file dirname [info script]] checks.tcl]
source [case_file reach_block.tcl]

# Every field of a table must parse, the pixel column of a reach row and the
# value of a context row too, although the keep-out reads neither
run_test {
    step "Load the reach block with the hand-written reach table"
    read_kit
    read_def [write_reach_block [work_file block.def]]
    expect_equal "read_reach of reach_pairs.tsv" [read_reach [case_file reach_pairs.tsv]] "5 layer pairs"

    foreach {name what} {
        reach_bad_pixel.tsv "a pixel that does not parse"
        reach_bad_context.tsv "a context value that does not parse"
    } {
        step "Refuse a reach table with $what"
        set path [case_file bad/$name]
        expect_file_error $name {read_reach $path} $path 4
    }
}
