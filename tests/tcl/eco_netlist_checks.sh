# Netlist edits of an ECO
# Sourced by tests/tcl/run.sh after the patch block is built, using its check functions, cases and work

eco_cases=$cases/eco
eco_work=$work/eco_netlist
mkdir -p "$eco_work"

# Expect a list to hold exactly the given names
listed_exactly() {
    local file=$1
    shift
    [ -f "$file" ] || { echo "no list $file"; return 2; }
    if [ "$(sort "$file" | tr '\n' ' ')" = "$(printf '%s\n' "$@" | sort | tr '\n' ' ')" ]; then
        echo "$(basename "$file") lists $*"
    else
        echo "$(basename "$file") lists $(tr '\n' ' ' < "$file"), expected $*"
        return 1
    fi
}

# Insert a buffer and compare the result with the start
check_says eco_insert_buffer 0 "applied 1 add_cell, 1 add_net, 3 connect, 1 disconnect" \
    env ECO_IN="$work/patch_block.odb" ECO_PATCH="$eco_cases/insert_buffer.patch" ECO_OUT="$eco_work/insert_buffer" \
    openroad -no_splash -no_init -exit flows/eco_netlist.tcl
check eco_insert_buffer_nets 0 listed_exactly "$eco_work/insert_buffer/changed_nets.txt" eco_n2 n1
check eco_insert_buffer_cells 0 listed_exactly "$eco_work/insert_buffer/changed_cells.txt" eco_buffer u2
check_says eco_insert_buffer_verilog 0 "sg13g2_buf_1 eco_buffer" grep -A1 "sg13g2_buf_1 eco_buffer" "$eco_work/insert_buffer/netlist.v"
check eco_insert_buffer_unchanged 0 env ECO_START="$work/patch_block.odb" ECO_PATCHED="$eco_work/insert_buffer/netlist.odb" \
    openroad -no_splash -no_init -exit "$eco_cases/compare.tcl"

# Refuse each faulty patch and write nothing
eco_refused() {
    local name=$1 phrase=$2
    check_says "eco_$name" 1 "$phrase" env ECO_IN="$work/patch_block.odb" ECO_PATCH="$eco_cases/$name.patch" \
        ECO_OUT="$eco_work/$name" openroad -no_splash -no_init -exit flows/eco_netlist.tcl
    check "eco_${name}_wrote_nothing" 1 test -e "$eco_work/$name"
}
eco_refused missing_instance "line 3: no instance u9"
eco_refused missing_pin "line 2: sg13g2_inv_1 has no pin B"
eco_refused missing_net "line 3: no net n9"
eco_refused missing_master "line 2: no master sg13g2_nosuch_1 in the libraries"
eco_refused connected_pin "line 2: u2/A is on net n1; disconnect it first"
eco_refused net_in_use "line 2: net n1 still has 2 pins"
eco_refused name_clash "line 2: an instance is named u1"
eco_refused unknown_edit "line 2: unknown edit 'move_cell'"
eco_refused short_line "line 3: connect takes 3 names, found 2"

# Count changed cells and nets near a reference, the added buffer taken at its neighbours' place
region() {
    env REGION_ODB="$eco_work/insert_buffer/netlist.odb" REGION_CELLS="$eco_work/insert_buffer/changed_cells.txt" \
        REGION_NETS="$eco_work/insert_buffer/changed_nets.txt" REGION_NEAR="$1" REGION_RADIUS=1 \
        openroad -no_splash -no_init -exit scripts/eco_region.tcl
}
check_says eco_region_near_u2 0 "2 of 2 changed cells lie within 1 um of the references (1 of the 1 added cells" region u2
check_says eco_region_near_u1 0 "1 of 2 changed nets span a box that reaches within 1 um" region u1
check_says eco_region_no_reference 1 "no instance matches nosuch" region nosuch

# Place a buffer whose nets hold only added cells by the buffers placed before it
check_says eco_insert_chain 0 "applied 3 add_cell, 3 add_net, 7 connect, 1 disconnect" \
    env ECO_IN="$work/patch_block.odb" ECO_PATCH="$eco_cases/insert_chain.patch" ECO_OUT="$eco_work/insert_chain" \
    openroad -no_splash -no_init -exit flows/eco_netlist.tcl
check_says eco_region_chain 0 "of the 3 added cells, placed by their neighbours)" \
    env REGION_ODB="$eco_work/insert_chain/netlist.odb" REGION_CELLS="$eco_work/insert_chain/changed_cells.txt" \
    REGION_NEAR=u2 REGION_RADIUS=1 openroad -no_splash -no_init -exit scripts/eco_region.tcl
