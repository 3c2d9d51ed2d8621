# Picture of the additions over the placement
# Usage: PDNAUG_ODB=augmented.odb PDNAUG_PNG=out.png openroad -no_splash -no_init -exit tools/additions_picture.tcl
# Optional: PDNAUG_BOXES="LAYER table.tsv ..." draws the boxes of report tables
# instead of the block's own additions, each table on its layer.
# Nothing is written back to the database. Each addition is drawn at least
# PDNAUG_MARK um wide (10) so that it shows at the picture's scale: via stacks as
# Metal2 squares, crossing arrays as TopMetal1 squares, straps on their own layer.

set env(QT_QPA_PLATFORM) offscreen
read_db $::env(PDNAUG_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mark [ord::microns_to_dbu [expr {[info exists ::env(PDNAUG_MARK)] ? $::env(PDNAUG_MARK) : 10}]]

# Take the tool's shapes and drop every other special wire and supply pin
set marks {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set property [odb::dbStringProperty_find $net pdnaug]
    set tool_wire [expr {$property eq "NULL" ? -1 : [lindex [$property getValue] 1]}]
    foreach wire [$net getSWires] {
        if {[$wire getId] == $tool_wire} {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layer [expr {[[$via getTopLayer] getName] eq "TopMetal2" ? "TopMetal1" : "Metal2"}]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend marks $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}
# Marks from report tables instead, each table on a layer of its own:
# PDNAUG_BOXES="LAYER table.tsv ..." with the report's xlo_um ylo_um xhi_um yhi_um
# columns, for example given_back.tsv, to tell given-back, kept and new additions apart
if {[info exists ::env(PDNAUG_BOXES)] && $::env(PDNAUG_BOXES) ne ""} {
    set marks {}
    set supply [$block findNet VDD]
    if {$supply eq "NULL"} { error "the block has no net VDD to draw the tables' marks on" }
    set dbu [$block getDbUnitsPerMicron]
    foreach {layer path} $::env(PDNAUG_BOXES) {
        if {[$tech findLayer $layer] eq "NULL"} { error "PDNAUG_BOXES: no layer $layer" }
        set stream [open $path r]
        set header [split [gets $stream] \t]
        set columns [lmap name {xlo_um ylo_um xhi_um yhi_um} {
            set index [lsearch -exact $header $name]
            if {$index < 0} { error "$path has no column $name" }
            set index
        }]
        set rows 0
        while {[gets $stream line] >= 0} {
            if {$line eq ""} continue
            set fields [split $line \t]
            lappend marks $supply $layer {*}[lmap index $columns { expr {round([lindex $fields $index] * $dbu)} }]
            incr rows
        }
        close $stream
        puts "additions_picture: $rows marks on $layer from $path"
    }
}
set tally {}
foreach {net layer x0 y0 x1 y1} $marks { dict incr tally $layer }
puts "additions_picture: marks by layer: $tally"
if {![llength $marks]} { error "$::env(PDNAUG_ODB) holds no shape of the tool" }

# Draw each mark at least MARK wide
set count 0
foreach {net layer x0 y0 x1 y1} $marks {
    set wire [odb::dbSWire_create $net ROUTED]
    set grow_x [expr {max(0, ($mark - ($x1 - $x0)) / 2)}]
    set grow_y [expr {max(0, ($mark - ($y1 - $y0)) / 2)}]
    odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] \
        [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}] STRIPE
    incr count
}

proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -width 1400 $::env(PDNAUG_PNG)
}
gui::show "draw" false
puts "additions_picture: wrote $::env(PDNAUG_PNG) with $count additions marked"
