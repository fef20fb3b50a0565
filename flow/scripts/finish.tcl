source flow/scripts/setup.tcl
read_db $build_dir/$::env(ECO_LAST).odb
set block [ord::get_db_block]

# filler
# Plain fill cells only. Decap cells placed after routing can break spacing to the
# router's wires, and no metal fill is added because the kit's density deck bounds metal
# from above only and the chip adds its own fill.
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose

# supplies
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

# database and views
write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out supplies and every cell without a signal pin (fill, tap, decap).
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_masters} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_masters [$master getName]
    }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v

# Parasitics of the final routes, one extraction a corner, for the timing views and the hand-off.
# The extraction stage's parasitics, which the ECO read, predate the ECO's changes. Extraction
# drops the router's patches from the database in memory, so it comes after the database is written.
set spef_dir $build_dir/final_spef
file mkdir $spef_dir
foreach corner $corners {
    define_process_corner -ext_model_index 0 $rcx_rules($corner)
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $spef_dir/$corner.spef
}
