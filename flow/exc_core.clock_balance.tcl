# The canceller's trunk: one buffer from the clk_smp pin, between the pin and the canceller's
# clock pin. Branches that arrive early then get buffers at their start until they come within
# a tolerance of the latest. The canceller counts with its own tree's latency behind its clock
# pin, and clk_adc is matched to clk_smp at the registers that pass data between them. The
# tolerance is just over half of one buffer on the canceller's trunk (0.2 ns at the slow corner):
# with 0.08 the balance overshot and then delayed every top register by 0.38 ns.
set balance_tolerance 0.12
set balance_limit 40

set port_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
lassign [$canceller_clock_pin getAvgXY] found pin_x pin_y
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_trunk_canceller]
$trunk setLocation [expr {([$port_box xMin] + $pin_x) / 2}] [expr {([$port_box yMin] + $pin_y) / 2 + [ord::microns_to_dbu 10]}]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk_canceller_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [clock_port_net clk_smp]
[$trunk findITerm X] connect $trunk_net
$canceller_clock_pin connect $trunk_net
detailed_placement

# twin roots
# The root at the pin drives the top levels of the tree out along both arms, about 0.45 pF,
# which took 0.72 ns at ss with a slow edge into the next level (run core-cts-7). Its loads are
# shared out, two to a buffer, between clkbuf_16 roots side by side at the pin.
set root_share 2
set root_net [$block findNet clock_root_net]
set root_loads [clock_sinks $root_net]
set root_inst [$block findInst clock_root]
set twin_index 0
foreach group [lrange [sink_groups $root_loads $root_share 100000] 1 end] {
    set twin [odb::dbInst_create $block [$root_inst getMaster] clock_root_[incr twin_index]]
    lassign [$root_inst getLocation] x y
    $twin setLocation $x [expr {$y + $twin_index * [ord::microns_to_dbu 2.72]}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block clock_root_${twin_index}_net]
    $twin_net setSigType CLOCK
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $twin_net
    }
    [$twin findITerm A] connect [clock_port_net clk_smp]
    [$twin findITerm X] connect $twin_net
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long branches
# The builder's level-one branch along the west arm reached 1.16 ns at ss on its far clock
# buffers with placement estimates and 1.24 ns after global route, against the transition limit
# of 1 ns. A twin driver added later in the ECO took load off it after the balance, and the
# registers behind it then arrived 1 ns early (run signoff-core-3). Such a branch now gets its
# twin here, with room below the limit for the detours of routing, and the balance follows.
source flow/scripts/clock_twin.tcl
set branch_slew_limit 0.8
set slow [list [sta::find_scene ss]]
set branch_twins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $slow max 0 4]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
    }
    if {$worst > $branch_slew_limit} {
        puts [format "clock branch %s: %.3f ns at ss" [$net getName] $worst]
        set name clock_branch_twin_[expr {$branch_twins + 1}]
        if {[clock_twin $net $name ${name}_net]} {
            incr branch_twins
        }
    }
}
if {$branch_twins} {
    detailed_placement
    estimate_parasitics -placement
}

# The canceller counts with the mean arrival of its registers behind its pin on its final
# parasitics. Its tree stage's estimate was 0.4 ns short of that with the clock wire estimate
# of the top's sparse upper levels (1.906 against about 2.3 ns).
set stream [open $block_dir/clock_arrivals_ss.txt]
set canceller_latency ""
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "clk_smp"} {
        set canceller_latency [lindex $line 3]
    }
}
close $stream
if {$canceller_latency eq ""} {
    error "no clk_smp arrivals in $block_dir/clock_arrivals_ss.txt"
}

# latency at a clock pin at the slow corner, taken from the edge at time zero
proc pin_latency {pin period} {
    return [expr {fmod([get_property $pin arrival_max_rise], $period)}]
}

proc mean_latency {pins period} {
    set sum 0
    foreach pin $pins {
        set sum [expr {$sum + [pin_latency $pin $period]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# one more buffer at the start of a branch, ahead of the given load pins
proc delay_branch {net_name load_pins tag {balance_buffer sky130_fd_sc_hd__clkbuf_4}} {
    set loads [get_pins $load_pins]
    set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
    set name clock_balance_${tag}_[incr ::balance_count($tag)]
    insert_buffer -buffer_cell $balance_buffer -net [get_nets $net_name] -load_pins $loads \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name $name
    return [get_nets -of_objects [lindex $loads 0]]
}

# clk_smp leaves
# Leaves that arrive early get buffers ahead of their registers until they lie within a band
# below the latest leaf. With a band of 0.45 ns the registers at ss spread by 0.639 ns against
# the skew limit of 0.6 (run signoff-core-4), most of it the band itself; 0.35 still holds one
# step of 0.2 ns with room for the spread inside a leaf.
set leaf_band 0.35
set leaf_step 0.2

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_latency {iterm period} {
    return [pin_latency [iterm_pin $iterm] $period]
}

# the top's clk_smp register clock pins on each net, keyed by the database net
proc leaf_pins {} {
    set leaves {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $master] || $master eq "exc_canceller"} {
            continue
        }
        dict lappend leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] $pin
    }
    return $leaves
}

proc leaf_latencies {period} {
    set means {}
    dict for {net pins} [leaf_pins] {
        dict set means $net [mean_latency $pins $period]
    }
    return $means
}

set smp_period [get_property [get_clocks clk_smp] period]

# The band is set once from the latest leaf. Each early leaf's registers get the buffers
# between them and their net, so that no other leaf moves with them.
set latest [tcl::mathfunc::max {*}[dict values [leaf_latencies $smp_period]]]
for {set pass 0} {$pass < 3} {incr pass} {
    set padded 0
    dict for {net pins} [leaf_pins] {
        set steps [expr {int(ceil(($latest - $leaf_band - [mean_latency $pins $smp_period]) / $leaf_step))}]
        if {$steps <= 0} {
            continue
        }
        set driver_net [get_nets -of_objects [lindex $pins 0]]
        for {set step 0} {$step < $steps} {incr step} {
            set driver_net [delay_branch $driver_net $pins leaf sky130_fd_sc_hd__clkbuf_16]
        }
        incr padded
    }
    puts [format "leaf pass %d: latest %.3f ns, %d leaves padded" $pass $latest $padded]
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}

# clk_smp: the top's registers, and the canceller's behind its pin
set canceller_pin [get_pins -of_objects [get_cells -filter "ref_name == exc_canceller" *] -filter "name == clk_smp"]
set main_root [[clock_port_net clk_smp] getName]
set main_loads [lmap inst [get_cells clock_root*] {get_full_name [get_pins -of_objects $inst -filter "direction == input"]}]
set top_registers {}
foreach pin [all_registers -clock clk_smp -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sky130_sram_* $master] && $master ne "exc_canceller"} {
        lappend top_registers $pin
    }
}
for {set round 0} {$round < $balance_limit} {incr round} {
    set top_latency [mean_latency $top_registers $smp_period]
    set block_latency [expr {[pin_latency $canceller_pin $smp_period] + $canceller_latency}]
    puts [format "clk_smp round %d: top registers %.3f ns, canceller registers %.3f ns" $round $top_latency $block_latency]
    if {abs($top_latency - $block_latency) <= $balance_tolerance} {
        break
    }
    if {$block_latency < $top_latency} {
        delay_branch [get_nets -of_objects [get_pins clock_trunk_canceller/A]] [get_pins clock_trunk_canceller/A] canceller
    } else {
        set net [delay_branch $main_root $main_loads main]
        set main_loads [get_pins -of_objects $net -filter "direction == input"]
        set main_root $net
    }
    estimate_parasitics -placement
}

# SRAM clock pins
# The SRAMs' clock pins are sinks of clk_smp and count in its skew, but the builder ends them on
# short branches, 0.9 to 1.7 ns ahead of the registers at the slow corner (run signoff-core-2).
# Each gets buffers beside its pin until it lies within half the leaf band below the registers'
# mean. The read data, a half-cycle path, had 2.4 ns to spare.
set top_latency [mean_latency $top_registers $smp_period]
set sram_pins {}
foreach pin [all_registers -clock clk_smp -clock_pins] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin lib_pin_name] eq "clk0"} {
        lappend sram_pins $pin
        set sram_start([get_full_name $pin]) [pin_latency $pin $smp_period]
        set sram_steps([get_full_name $pin]) 0
    }
}
for {set pass 0} {$pass < $balance_limit} {incr pass} {
    set early 0
    foreach pin $sram_pins {
        if {[pin_latency $pin $smp_period] >= $top_latency - $leaf_band / 2} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clock_balance_sram_[incr balance_count(sram)]
        incr sram_steps([get_full_name $pin])
        incr early
    }
    if {!$early} {
        break
    }
    estimate_parasitics -placement
}
foreach pin $sram_pins {
    puts [format "SRAM clock pin %s: %.3f to %.3f ns with %d buffers, registers %.3f ns" [get_full_name $pin] \
        $sram_start([get_full_name $pin]) [pin_latency $pin $smp_period] $sram_steps([get_full_name $pin]) $top_latency]
}
detailed_placement
estimate_parasitics -placement

# clk_adc against clk_smp at the registers where they meet
set adc_period [get_property [get_clocks clk_adc] period]
set smp_crossing {}
set adc_crossing {}
foreach {from to} {clk_adc clk_smp clk_smp clk_adc} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {![llength $end_cell] || ![llength $start_cell]} {
            continue
        }
        # rst_smp_n reaches u_rx_front.frames_running's clear from a port, through its
        # synchronizer's clear arc, and a port is no crossing register
        set end_clock_pin [get_pins -of_objects $end_cell -filter "is_clock"]
        set start_clock_pin [get_pins -of_objects $start_cell -filter "is_clock"]
        if {![llength $end_clock_pin] || ![llength $start_clock_pin]} {
            continue
        }
        if {$to eq "clk_smp"} {
            dict set smp_crossing [get_full_name $end_clock_pin] 1
            dict set adc_crossing [get_full_name $start_clock_pin] 1
        } else {
            dict set adc_crossing [get_full_name $end_clock_pin] 1
            dict set smp_crossing [get_full_name $start_clock_pin] 1
        }
    }
}
puts "clk_adc crossing registers: [dict size $adc_crossing] on clk_adc, [dict size $smp_crossing] on clk_smp"
# clk_adc stops short of the crossing registers where one more step would take its crossing
# registers' mean past 2.9 ns at the slow corner, which keeps its latest register under the
# specification's 3.0 ns insertion. Routed, the crossing registers came out 0.12 to 0.17 ns
# earlier than this stage's estimate, and a cap of 2.7 ns left the crossing skew at 0.631 ns
# at ss (run signoff-core-8).
set adc_latency_limit 2.9
set adc_root [[clock_port_net clk_adc] getName]
for {set round 0} {$round < $balance_limit} {incr round} {
    set smp_latency [mean_latency [get_pins [dict keys $smp_crossing]] $smp_period]
    set adc_latency [mean_latency [get_pins [dict keys $adc_crossing]] $adc_period]
    puts [format "clk_adc round %d: clk_smp %.3f ns, clk_adc %.3f ns" $round $smp_latency $adc_latency]
    if {$smp_latency - $adc_latency <= $balance_tolerance || $adc_latency + $leaf_step > $adc_latency_limit} {
        break
    }
    set loads [get_pins -of_objects [get_nets $adc_root] -filter "direction == input"]
    set adc_root [delay_branch $adc_root $loads adc]
    estimate_parasitics -placement
}
