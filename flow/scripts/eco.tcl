source flow/scripts/setup.tcl
source flow/scripts/clock_twin.tcl
# settings that only the ECO reads, kept apart from the level's settings so that changing them
# redoes the ECO and not the stages before it
if {[file exists flow/$design.eco.tcl]} {
    source flow/$design.eco.tcl
}

# The first pass works on the routed database, each later one on the result of the pass before.
set eco_pass 1
if {[info exists ::env(ECO_PASS)]} {
    set eco_pass $::env(ECO_PASS)
}
if {$eco_pass == 1} {
    set eco_name eco
    set twin_prefix clock_twin
    set detour_prefix detour
    read_db $build_dir/route.odb
    set spef_dir $build_dir/spef
} else {
    set eco_name eco$eco_pass
    set twin_prefix clock_twin$eco_pass
    set detour_prefix detour$eco_pass
    set eco_source [expr {$eco_pass == 2 ? "eco" : "eco[expr {$eco_pass - 1}]"}]
    read_db $build_dir/$eco_source.odb
    set spef_dir $build_dir/spef_$eco_source
}

proc nearest_point {points x y} {
    set best {}
    set best_distance inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# the point half way along a net's route from its driver to one load, in database units, and
# the loads that lie farther than that point along the route, or nothing where the route does
# not join the driver and that load
proc route_middle {net driver load} {
    set neighbours {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    set junctions {}
    set segments {}
    set points {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            # a branch starts at a point of the route decoded before
            set last {}
            if {[dict exists $junctions [$decoder getJunctionValue]]} {
                set last [dict get $junctions [$decoder getJunctionValue]]
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                lappend segments [list {*}$last {*}$point]
            }
            set last $point
            dict set points $point 1
            dict set junctions [$decoder getJunctionId] $point
        } elseif {[llength $last]} {
            dict set junctions [$decoder getJunctionId] $last
        }
    }

    # A path can start or end inside another one's segment, which is then split there.
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set inner [list [list $x1 $y1] [list $x2 $y2]]
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                    && ($x == $x1 && $x1 == $x2 || $y == $y1 && $y1 == $y2)} {
                lappend inner $point
            }
        }
        set axis [expr {$x1 == $x2 ? 1 : 0}]
        set inner [lsort -unique [lsort -integer -index $axis $inner]]
        set inner [lsort -integer -index $axis $inner]
        for {set index 1} {$index < [llength $inner]} {incr index} {
            set from [lindex $inner [expr {$index - 1}]]
            set to [lindex $inner $index]
            dict lappend neighbours $from $to
            dict lappend neighbours $to $from
        }
    }
    if {![dict size $neighbours]} {
        return {}
    }

    # shortest paths along the route from the point nearest to the driver; pieces that meet
    # only on a pin's own shape are not joined, so the load takes the nearest point reached
    lassign [$driver getAvgXY] found pin_x pin_y
    set start [nearest_point [dict keys $neighbours] $pin_x $pin_y]
    set distance [dict create $start 0]
    set previous {}
    set open [list $start]
    while {[llength $open]} {
        set current [lindex $open 0]
        foreach point $open {
            if {[dict get $distance $point] < [dict get $distance $current]} {
                set current $point
            }
        }
        set open [lsearch -all -inline -not -exact $open $current]
        foreach next [dict get $neighbours $current] {
            set length [expr {[dict get $distance $current] + abs([lindex $next 0] - [lindex $current 0]) + abs([lindex $next 1] - [lindex $current 1])}]
            if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
                dict set distance $next $length
                dict set previous $next $current
                lappend open $next
            }
        }
    }
    lassign [$load getAvgXY] found pin_x pin_y
    set goal [nearest_point [dict keys $distance] $pin_x $pin_y]

    # loads beyond half the length, each at the point reached nearest to its pin
    set half [expr {[dict get $distance $goal] / 2.0}]
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[dict get $distance [nearest_point [dict keys $distance] $pin_x $pin_y]] > $half} {
            lappend far_loads $iterm
        }
    }

    # walk back from the load to half the length
    set point $goal
    while {[dict exists $previous $point]} {
        set before [dict get $previous $point]
        set reach [dict get $distance $before]
        if {$reach <= $half} {
            set fraction [expr {($half - $reach) / max(1.0, [dict get $distance $point] - $reach)}]
            return [list [expr {round([lindex $before 0] + $fraction * ([lindex $point 0] - [lindex $before 0]))}] \
                [expr {round([lindex $before 1] + $fraction * ([lindex $point 1] - [lindex $before 1]))}] $far_loads]
        }
        set point $before
    }
    return {}
}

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

# parasitics of the detailed routes from the extraction stage
foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "before: %s setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

set placed {}
set masters {}
set locations {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# The detailed router keeps every net whose wires are left in place and routes the rest. Where
# the incremental global route of the changed nets finds overflow, it also takes the wires off
# every net that crosses the overflowing tiles and routes those again, unless congestion is
# allowed: on the recovered canceller that took the wires off 382 nets that the ECO never
# changed, in the congested north-east corner, and the detailed route then started from 21,764
# violations and stood at 417 on one thread after two hours, where the same database routed
# again unchanged ended clean in 21 seconds (run canceller-build-area-2). The incremental
# routes therefore allow congestion, so that only the changed nets lose their wires, and the
# detailed router resolves what overflow their guides leave. The antenna repairs below route
# their diodes' nets incrementally too and take the same flag; without it the guides that a
# repair saved in the overflowing tiles were marked congested and the detailed router refused
# them (DRT-0352, run canceller-build-area-2).
global_route -start_incremental -allow_congestion

# Cells that an earlier stage resized in place can overlap their neighbours. Legalization moves
# them, and their nets are routed again with the ECO's own changes (12 such cells at the top
# after the global route stage's second repair, run core-route-4).
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set moved {}
foreach inst $placed {
    if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
puts "eco: [llength $moved] cells moved in legalization"

# A level, or ECO_REPAIR=0 for one run, can turn the repairs off, and the stage then reports the
# extracted timing and mends overlaps only.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
    set eco_repair 0
}
if {![info exists eco_repair] || $eco_repair} {
    # slow clock leaves
    # A leaf whose registers lie far apart gives them a slow edge (160 ps at tt against 150 on
    # nine registers of one canceller leaf, run canceller-eco-2). Such a leaf's driver gets a
    # twin beside the far half of its registers, fed from the same net, so that no stage is added.
    set leaf_slew_limit 0.14
    set typical [list [sta::find_scene tt]]
    set slow_leaves {}
    foreach pin [all_registers -clock_pins] {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $typical max 0 4]
                if {[string is double -strict $slew] && $slew > $leaf_slew_limit} {
                    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                    dict set slow_leaves [$net getName] $net
                }
            }
        }
    }
    # A clock branch over 0.9 ns at ss on its far buffers and gates gets a twin the same way.
    # The tree stage splits such branches before it balances the tree; this is the fallback
    # for routes that came out longer.
    # A level can set a lower limit in its ECO settings (eco_branch_slew_limit). A net whose
    # driver is fed straight from a clock port gets no twin: the twin would sit at its far
    # sinks and draw the port's own net across the block.
    set branch_slew_limit 0.9
    if {[info exists eco_branch_slew_limit]} {
        set branch_slew_limit $eco_branch_slew_limit
    }
    set slow [list [sta::find_scene ss]]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set from_port 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
                        set from_port 1
                    }
                }
            }
        }
        if {$from_port} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge $slow max 0 4]
                    if {[string is double -strict $slew] && $slew > $branch_slew_limit} {
                        dict set slow_leaves [$net getName] $net
                    }
                }
            }
        }
    }
    set twins 0
    set rewired {}
    dict for {net_name net} $slow_leaves {
        if {[clock_twin $net ${twin_prefix}_[expr {$twins + 1}] ${twin_prefix}_net_[expr {$twins + 1}]]} {
            incr twins
            lappend rewired $net
        }
    }
    # The repairs below see a twin's nets without extracted wires. The second pass repairs them
    # on the extraction of this pass's result (run signoff-core-3 missed hold by 0.094 ns at ff
    # behind a twin that the repairs had not timed).
    if {$twins} {
        global_connect
    }

    # A level can trim its clock balance on the extracted routes in the first two passes. The
    # second sees the first's buffers extracted, and the later passes repair hold behind them.
    if {[info exists clock_trim_script] && $eco_pass <= 2} {
        source $clock_trim_script
    }

    # long detours
    # The top's router took some nets round the canceller, whose abstract blocks met1 to met4:
    # 1.4 to 1.5 mm of wire between ends 0.7 to 1 mm apart, and 1.0 to 1.65 ns at ss on their
    # far pins (run signoff-core-4). repair_design buffers along the straight line, where the
    # canceller leaves no room, so such a net gets a buffer half way along its route, which
    # drives the loads beyond that point along the route.
    set detour_slew_limit 0.95
    set detour_buffer sky130_fd_sc_hd__buf_16
    set macro_output_buffer sky130_fd_sc_hd__buf_4
    set detours 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set driver NULL
        set worst 0
        set far NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge $slow max 0 4]
                    if {[string is double -strict $slew] && $slew > $worst} {
                        set worst $slew
                        set far $iterm
                    }
                }
            }
        }
        if {$driver eq "NULL" || $worst <= $detour_slew_limit} {
            continue
        }
        set middle [route_middle $net $driver $far]
        if {![llength $middle]} {
            continue
        }
        lassign $middle middle_x middle_y far_loads
        set loads {}
        foreach iterm $far_loads {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {![llength $loads]} {
            puts "eco: [$net getName] at $worst ns has no load beyond the middle of its route"
            continue
        }
        incr detours
        insert_buffer -buffer_cell $detour_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
            -buffer_name ${detour_prefix}_$detours -net_name ${detour_prefix}_net_$detours
        puts [format "eco: %s at %.3f ns on %s, a buffer half way along its route for %d loads" \
            [$net getName] $worst [[$far getInst] getName] [llength $loads]]
    }

    # macro outputs over their load limit
    # An SRAM's read data pin allows 27.6 fF. The router took one read data net of the top round
    # the crowded strip beside the SRAM's pins (54 fF of wire for loads 45 um away, 66.9 fF at
    # the pin in signoff-core-11), and repair_design left it. Such a pin gets a buffer beside it,
    # which takes over the whole net.
    with_output_to_variable capacitance_report {report_check_types -max_capacitance -violators}
    set macro_pins {}
    foreach line [split $capacitance_report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                dict set macro_pins $pin_name $pin
            }
        }
    }
    set macro_buffers 0
    dict for {pin_name pin} $macro_pins {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $macro_output_buffer -net $net -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${detour_prefix}_macro_[incr macro_buffers]
        puts "eco: $pin_name over its capacitance limit, a buffer beside it for [llength $loads] loads"
    }

    # Slew and load are repaired on the extracted parasitics, which show the detours that the
    # routes took, with a small margin for the new routes.
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03
    set_dont_use $delay_cells
}

# cells that repair added, resized or legalization moved, and their nets
set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || [dict get $locations $name] ne [$inst getLocation]} {
        dict set changed $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
# a leaf that lost registers to a twin keeps wires to their pins
if {[info exists rewired]} {
    foreach net $rewired {
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets touched"

# Only new, resized and moved cells may move: every other cell is locked around legalization.
set fixed {}
foreach inst $placed {
    if {![dict exists $changed [$inst getName]]} {
        lappend fixed $inst
    }
}
if {[dict size $touched]} {
    foreach inst $fixed {
        $inst setPlacementStatus LOCKED
    }
    # New cells keep a site free on each side, so that the routed neighbours' pins keep their
    # access points (without it the router stopped on DRT-1231 beside the new leaf buffers).
    set_placement_padding -global -left 1 -right 1
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }

    # Wires of other nets that cross a new or moved cell on li1 or met1 would short to its pins
    # and rails, and the router left such shorts in place (557 after 20 passes on the canceller,
    # run canceller-eco-1b). Those nets are routed again as well. The cells' boxes are filed by
    # bins of 20 um.
    set bin [ord::microns_to_dbu 20]
    set boxes {}
    dict for {name flag} $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend boxes $x,$y $corners
            }
        }
    }
    set low_layers {li1 met1}
    set crossing 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set hit 0
        set layer ""
        set last {}
        $decoder begin $wire
        while {!$hit} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                set last {}
                continue
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                # a via joins the layer below to the next one, at the last point
                set below $layer
                set layer [[$decoder getLayer] getName]
                if {$below in $low_layers && [llength $last]} {
                    set segment [list {*}$last {*}$last]
                } else {
                    continue
                }
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {![llength $last] || $layer ni $low_layers} {
                    set last $point
                    continue
                }
                set segment [list {*}$last {*}$point]
                set last $point
            } else {
                continue
            }
            lassign $segment x1 y1 x2 y2
            set seg_x_min [expr {min($x1, $x2) - 200}]
            set seg_x_max [expr {max($x1, $x2) + 200}]
            set seg_y_min [expr {min($y1, $y2) - 200}]
            set seg_y_max [expr {max($y1, $y2) + 200}]
            for {set x [expr {$seg_x_min / $bin}]} {!$hit && $x <= $seg_x_max / $bin} {incr x} {
                for {set y [expr {$seg_y_min / $bin}]} {!$hit && $y <= $seg_y_max / $bin} {incr y} {
                    if {![dict exists $boxes $x,$y]} {
                        continue
                    }
                    foreach box [dict get $boxes $x,$y] {
                        lassign $box x_min y_min x_max y_max
                        if {$seg_x_min < $x_max && $seg_x_max > $x_min && $seg_y_min < $y_max && $seg_y_max > $y_min} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
        if {$hit} {
            dict set touched [$net getName] $net
            incr crossing
        }
    }
    puts "eco: $crossing more nets cross the new or moved cells on li1 or met1"

    # the touched nets lose their wires and are routed again, the others keep theirs
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    # The router can stop on a pin without an access point on a net next to the changes
    # (DRT-1231). That net loses its wires too, and the routing starts again.
    set route_args [list -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 20 -verbose 1]
    # The router names a broken net on standard output, outside the logger, so the stage's own
    # log is read for it as well.
    set log_file $build_dir/$eco_name.log
    for {set attempt 1} {1} {incr attempt} {
        set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        flush stdout
        if {[file exists $log_file]} {
            set stream [open $log_file]
            seek $stream $log_start
            append output [read $stream]
            close $stream
        }
        # A net can also come out of an attempt broken (DRT-0206), and is routed again the same way.
        if {$attempt <= 8 && [regexp {Pin (\S+)/(\S+) does not have access point} $output match inst_name pin_name]} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            puts "eco: $inst_name/$pin_name has no access point, [$net getName] is routed again"
        } elseif {$attempt <= 8 && [regexp {checkConnectivity break, net (\S+)} $output match net_name]} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
            }
            puts "eco: $net_name came out broken and is routed again"
        } else {
            error $message
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
} else {
    global_route -end_incremental -allow_congestion
}

# antennas
# The route stage's one round left two long nets over the ratio on the canceller (7,098 against
# 6,782 on met4, run canceller-eco-2), so up to three rounds of diodes follow here. Their diodes
# and new routes add load after the slew repair (three nets over 1 ns at ss in signoff-core-3),
# which the second pass repairs.
set route_args [list -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 20 -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -ratio_margin 30 -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${eco_name}_antenna.rpt
write_db $build_dir/$eco_name.odb
