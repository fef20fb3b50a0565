source flow/scripts/setup.tcl
read_db $build_dir/place.odb
source flow/scripts/rc.tcl
read_constraints $sdc_func
free_test_pins
set_dont_use $dont_use_cells
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
estimate_parasitics -placement

set_placement_padding -masters $tie_cell -left 1 -right 1

source flow/scripts/clock_tree.tcl

# clock gate clones
# A clone with six registers within 100 um loads its sdlclkp_4 with about 30 fF at tt, which
# keeps the clock-pin slew at tt under 150 ps.
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_cluster_size 6
set gate_cluster_span 100
clone_clock_gates $gate_cell $gate_cluster_size $gate_cluster_span
detailed_placement
estimate_parasitics -placement

# clk_smp: a root buffer at the pin, or the level's own plan, and a tree grown from the sinks
set tree_nets {}
if {[info exists clock_plan_script]} {
    source $clock_plan_script
} else {
    clock_root_buffer clk_smp sky130_fd_sc_hd__clkbuf_16
}
build_clock_tree [$block findNet clock_root_net] $clock_tree_leaf $clock_tree_levels $clock_tree_root_fanout clock_tree
pull_towards_root [$block findNet clock_root_net] clock_tree
detailed_placement
estimate_parasitics -placement

# other clocks
# The builder grows these local trees. They carry no non-default rule: with one, incremental
# global routing in the route stage stopped on a gated clock net (GRT-0183).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 20
set clock_cluster_diameter 60
if {[llength $tree_nets]} {
    # names are passed as plain text, since the list form would escape their brackets again
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none \
        -clk_nets [join $tree_nets " "]
}

# registers on the branches of the tree
# The builder hangs some registers on branch nets beside that branch's clock buffers, where
# they see its long wire and slow edge (clock-pin slew up to 190 ps at tt against 150, run
# signoff-canceller-3). Each group of such registers within a leaf diameter gets a clock buffer
# of its own, before legalization and routing, sized by the group's count.
set leaf_cells {6 sky130_fd_sc_hd__clkbuf_4 12 sky130_fd_sc_hd__clkbuf_8 20 sky130_fd_sc_hd__clkbuf_16}
set leaf_diameter $clock_cluster_diameter
set leaf_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master getType] eq "CORE" && ![string match *dlclkp* [$master getName]]} {
            lappend registers $iterm
        } elseif {[string match *clkbuf* [$master getName]]
                && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
            # a clock buffer without an output net is one of the builder's dummy loads
            incr buffers
        }
    }
    if {!$buffers || ![llength $registers]} {
        continue
    }
    while {[llength $registers]} {
        lassign [[lindex $registers 0] getAvgXY] found seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            if {[llength $group] < $clock_cluster_size
                    && abs($x - $seed_x) + abs($y - $seed_y) <= [ord::microns_to_dbu $leaf_diameter]} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set registers $rest
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
        foreach {count leaf_cell} $leaf_cells {
            if {[llength $group] <= $count} {
                break
            }
        }
        insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location $location \
            -buffer_name clkleaf_$leaf_count -net_name clkleaf_net_$leaf_count
        incr leaf_count
    }
}
puts "cts: $leaf_count leaf buffers for registers on clock branches"

# The trunks and hand-balanced branches were placed where they belong; legalization moves
# them by a site or two at most.
detailed_placement

# A level without a balance of its own pads its early clk_smp leaves with clkbuf_4 cells,
# which stay under 150 ps at tt with ten registers. Before this the canceller's registers
# spread by 0.595 ns at ss, most of it a few leaves of one or two registers (run
# canceller-cts-14), and bands of 0.4 and 0.35 ns left 0.42 and 0.36 ns (runs canceller-cts-15
# and canceller-cts-16).
if {[info exists clock_balance_script]} {
    source $clock_balance_script
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    pad_early_leaves clk_smp 0.35 0.25 sky130_fd_sc_hd__clkbuf_4
    detailed_placement
}

# Port budgets follow the tree: the constraints are read again with propagated clocks, so
# that at_mean_arrival gives each port its reference pin.
set ::clock_tree_built 1
read_constraints $sdc_func
free_test_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/cts_latency.rpt

# setup, then hold at every corner in both modes
set setup_margin 0.05
set hold_margin 0.08
repair_design -slew_margin 20 -cap_margin 20
repair_setup placement -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $delay_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# the cells that hold repair added, for the area report
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
set stream [open $report_dir/hold_cells.txt w]
puts $stream [join $hold_cells "\n"]
close $stream
puts "hold cells: [llength $hold_cells], instances added by repair: [expr {[llength [$block getInsts]] - $before}]"

hold_test_pins
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_ff.rpt
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
# mean latency of each clock from its port to the registers, slow corner, for a level above
# to balance against; the driving cell's delay at the port is left out
set stream [open $build_dir/clock_latency.txt w]
puts -nonewline $stream "ss \{"
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set port_net [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
    set port_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
    set start [tcl::mathfunc::min {*}[lmap pin $port_loads {expr {fmod([get_property $pin arrival_max_rise], $period)}}]]
    set count 0
    set sum 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        # the idle SRAM ports' clock pins have no arrival
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + fmod($arrival, $period) - $start}]
            incr count
        }
    }
    puts -nonewline $stream [format " %s %.4f" [get_name $clock] [expr {$sum / max(1, $count)}]]
}
puts $stream " \}"
close $stream

write_db $build_dir/cts.odb
