# Uniform mesh symmetry and superposition

source [file join [file dirname [info script]] checks.tcl]

# Compare two readings within the solver's precision
proc expect_same {label first second} {
    expect_near $label $first $second 0.005 0.002
}

run_test {
    step "Load a mesh that is mirror symmetric about x = 110 um"
    read_kit
    read_def [case_file mesh.def]

    # One mode per load pattern; the mirrored cells (r*) are placed FN
    set cells {l0 r0 l2 r2 l4 r4 m2}
    set patterns {
        left   {l0 0.3}
        right  {r0 0.3}
        pair   {l0 0.3 r0 0.3}
        row2   {l2 0.3}
        mirror {l0 0.3 r0 0.3 l2 0.2 r2 0.2 l4 0.1 r4 0.1}
    }
    foreach {mode pattern} $patterns {
        set loads {}
        foreach cell $cells {
            set milliamps [expr {[dict exists $pattern $cell] ? [dict get $pattern $cell] : 0.0}]
            lappend loads $cell sg13g2_inv_1 $milliamps
        }
        read_power -mode $mode -corner slow [write_power [work_file $mode.tsv] slow $loads]
    }
    analyze_grid

    step "Check that a load is seen across the mesh"
    expect_true "drop at the loaded cell" {[drop_of l0 left slow vdd_mv] > 0.1} "[drop_of l0 left slow vdd_mv] mV"
    expect_true "unloaded cell sees less drop than the loaded one" \
        {[drop_of r0 left slow vdd_mv] < [drop_of l0 left slow vdd_mv]}
    expect_true "unloaded cell still sees some drop" {[drop_of r0 left slow vdd_mv] > 0.0}

    step "Check mirror symmetry"
    foreach key {vdd_mv vss_mv} {
        expect_same "$key l0 in left equals r0 in right" [drop_of l0 left slow $key] [drop_of r0 right slow $key]
        expect_same "$key r2 in left equals l2 in right" [drop_of r2 left slow $key] [drop_of l2 right slow $key]
        foreach {first second} {l0 r0 l2 r2 l4 r4} {
            expect_same "$key $first equals $second in mirror" [drop_of $first mirror slow $key] \
                [drop_of $second mirror slow $key]
        }
    }

    step "Check superposition: left plus right equals pair at every cell"
    foreach cell $cells {
        foreach key {vdd_mv vss_mv} {
            set sum [expr {[drop_of $cell left slow $key] + [drop_of $cell right slow $key]}]
            expect_same "$cell $key" [drop_of $cell pair slow $key] $sum
        }
    }

    step "Check reciprocity of the transfer resistance"
    foreach key {vdd_mv vss_mv} {
        expect_same "$key at l2 from l0 equals at l0 from l2" [drop_of l2 left slow $key] [drop_of l0 row2 slow $key]
    }
}
