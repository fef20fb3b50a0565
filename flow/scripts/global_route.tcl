source flow/scripts/setup.tcl
read_db $build_dir/cts.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
free_test_pins
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use $delay_cells
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# global route
# Lower layers keep part of their tracks for pin access, which the detailed router needs most
# on met1 and met2 under the dense canceller logic. met3 and met4 keep little: with 0.2 and 0.15
# the top's global route overflowed by 20 where the SRAMs' control pins face the 20 um strip
# along the core's west edge (run core-route-3).
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists route_adjustments]} {
    set route_adjustments {met1 0.5 met2 0.35 met3 0.1 met4 0.05}
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# timing on the global routes, then repairs that the routes call for
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/global_route_setup_ss.rpt
repair_design -slew_margin 20 -cap_margin 20
repair_setup global_routing -setup_margin 0.05
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement

# The repairs moved thousands of cells in legalization. Routing every net again took a few
# minutes, where the incremental router's maze pass on the moved nets had not ended after 15.
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The new routes can detour round congestion, on the canceller up to 1.5 mm on a net of 180 um
# (run signoff-canceller-2), and no repair has seen them yet. Slew and load are repaired once
# more on these routes, only the new cells move, and their nets are routed again incrementally.
set placed {}
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# Resized cells must move too: locked in place they overlapped their neighbours (run core-route-4).
set fixed {}
foreach inst $placed {
    if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        lappend fixed $inst
    }
}
foreach inst $fixed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_final.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

# Antennas are repaired on the global routes where a level asks for it, since only this repair
# can lift a long run to a higher layer (a jumper), and its diodes are placed before the detailed
# route rather than forcing a second one. On the recovered canceller, repair on the detailed
# routes placed 1,171 diodes after a clean first route, and the second route did not converge in
# 20 iterations (178 violations, run canceller-build-area-1); five iterations here placed 1,884
# and one detailed route then ended clean with 36 nets left (run canceller-route-antenna-1).
# An older canceller stopped in the maze router in this repair (run canceller-route-1). The SRAM
# and canceller inputs carry the gate area from the run-time LEF copies.
if {[info exists global_antenna_repair] && $global_antenna_repair} {
    if {![info exists global_antenna_iterations]} {
        set global_antenna_iterations 3
    }
    repair_antennas $diode_cell -iterations $global_antenna_iterations -ratio_margin 30
}
check_antennas -report_file $report_dir/route_antenna_global.rpt

hold_test_pins
estimate_parasitics -global_routing
check_constrained
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
write_db $build_dir/global_route.odb
