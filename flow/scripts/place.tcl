source flow/scripts/setup.tcl
read_db $build_dir/scan.odb
source flow/scripts/rc.tcl
read_constraints $sdc_func
free_test_pins
set_dont_use $dont_use_cells
# delay cells are left for hold repair
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $driver_cell
# a fanout limit makes repair build trees on the reset and scan enable nets
set_max_fanout 20 [current_design]
# Routes come out longer than the placement's estimate, most of all under the canceller's
# congestion, so slew and load keep a fifth of their limits in reserve.
repair_design -slew_margin 20 -cap_margin 20

# setup repair at the slow corner before legalization
repair_setup placement

# legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner in the functional mode, with scan flops, derates and uncertainty
hold_test_pins
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
write_db $build_dir/place.odb
