source flow/scripts/setup.tcl
read_db $build_dir/global_route.odb
source flow/scripts/rc.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# detailed route on met1 to met4, on the guides of the global route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
# The top stopped improving at about 310 markers after ten passes, so the router ends after 20.
set route_args [list -output_drc $report_dir/route_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args
write_db $build_dir/route_first.odb

# Detailed routes can break antenna rules that the global routes kept: repair and route again.
# Each round routes the whole level again (25 minutes on the canceller), so there is one.
if {[check_antennas]} {
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_antenna.rpt
write_db $build_dir/route.odb
