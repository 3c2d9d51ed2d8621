# Ladder with additions to withdraw

# The list holds a VDD Metal2 strap at x 30 um between the rails at y 13.78
# and 21.34 um with a Via1 stack at each end (pdnaug_1 to 3), and a VSS Metal3
# strap over the rail at y 17.56 um from x 150 to 190 um with a Via1 and Via2
# stack at each end (pdnaug_4 to 6). Every via pad of these is 0.7 um square.
# pdnaug_7 is a single Via1 cut on the VSS rail at x 130 um, y 25.12 um, whose
# Metal2 landing pad is stretched to the minimum area and written as a wire
# 0.2 um wide from y 24.755 to 25.485 um.
proc load_withdraw_boxes {} {
    read_kit
    set def [case_file ladder.def]
    read_def $def
    set loads {}
    foreach cell {a0 a1 b0 b1 c0 c1 d0 d1} {
        lappend loads $cell sg13g2_inv_1 0.02
    }
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow $loads]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    read_changes [fill_changes [case_file withdraw_boxes.chg.in] $def [work_file withdraw_boxes.chg]]
}

proc addition_names {} {
    return [lmap addition [list_additions] {lindex $addition 0}]
}
