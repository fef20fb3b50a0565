source flow/scripts/setup.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net $supply_power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $supply_ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $supply_power -ground $supply_ground

# standard cells: rails on met1, straps on met4, and at the top straps on met5
define_pdn_grid -name core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_connect -grid core -layers {met1 met4}
if {[info exists met5_strap_pitch]} {
    add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset
    add_pdn_connect -grid core -layers {met4 met5}
}

# macros, every one upright or flipped: their met4 ring sides and the canceller's met4 straps
# meet the met5 straps
if {[llength $sram_masters] || [llength $block_masters]} {
    define_pdn_grid -name macros -macro -cells [concat $sram_masters $block_masters] \
        -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
    add_pdn_connect -grid macros -layers {met4 met5}
}

pdngen
foreach net [list $supply_power $supply_ground] {
    check_power_grid -net $net
}
write_db $build_dir/pdn.odb
