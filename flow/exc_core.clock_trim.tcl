# clk_smp trim on the extracted routes
# The tree stage balances on estimated wires, and the routes came out up to 0.4 ns faster on
# one arm (skew 0.919 ns at ss, run signoff-core-9) or up to 0.9 ns slower where upper nets went
# round the canceller and the SRAMs. Here every clk_smp sink that arrives more than a band ahead
# of the latest register of either level gets buffers ahead of it, as many as the shortfall
# needs at one step each. The canceller's registers count with their arrivals behind its pin
# from its final views. Sinks are only delayed, so the latest register and the insertion stay
# where the tree put them.
# The new nets have no extracted wires until the next pass, and timed again in the same pass
# they looked 0.1 ns faster than they were, so that one leaf got up to four buffers and the
# latest register rose from 3.44 to 4.46 ns. Each pass therefore trims once, on its extraction.
# A clkbuf_16 ahead of a leaf took 0.19 to 0.26 ns at ss once extracted (mean 0.24), so the
# step is taken as 0.25 ns and the count rounded up, which stays within a step of the floor.
# The steps are clkbuf_8 cells, which the Liberty tables put within 10 ps of a clkbuf_16 at ss
# on a leaf of 40 fF (0.280 against 0.272 ns, slew 0.105 ns), at about half its area and power.
set trim_band 0.45
set trim_step 0.25
set trim_most 3
set trim_cell sky130_fd_sc_hd__clkbuf_8

set stream [open $block_dir/clock_arrivals_ss.txt]
set canceller_arrivals {}
while {[gets $stream line] >= 0} {
    dict set canceller_arrivals [lindex $line 0] [lrange $line 1 end]
}
close $stream
lassign [dict get $canceller_arrivals clk_smp] canceller_earliest canceller_latest

set block [ord::get_db_block]

# arrival at a clock pin at ss, midway between early and late as the clock report takes it
# The pin's arrival properties span every loaded corner, so the paths are read one by one.
proc trim_arrival {pin {clock clk_smp}} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no $clock arrival at ss on [get_full_name $pin]"
    }
    set middle [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    return [expr {fmod($middle, [get_property [get_clocks $clock] period])}]
}

# buffers in a chain between a net and some of its load pins, placed at the given point
proc trim_buffers {net pins count cell x y} {
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name clock_trim]
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    return $net
}

proc trim_count {shortfall} {
    return [expr {min($::trim_most, int(ceil($shortfall / $::trim_step)))}]
}

# the path iterator reads the last search
sta::worst_slack_cmd max

set leaves {}
set srams {}
set canceller_pin {}
foreach pin [all_registers -clock clk_smp -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "exc_canceller"} {
        set canceller_pin $pin
    } elseif {[string match sky130_sram_* $master]} {
        if {[get_property $pin lib_pin_name] eq "clk0"} {
            lappend srams $pin
        }
    } else {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
}

# The canceller's registers spread by about 0.42 ns behind its pin, which leaves little room in
# the band, so it is placed first, its latest register 0.1 ns under the top's latest, with the
# finer step of clkbuf_2 buffers ahead of its trunk (0.155 to 0.185 ns each at ss).
set canceller_step 0.17
set pin_arrival [trim_arrival $canceller_pin]
set top_latest 0
set top_earliest 1e9
set leaf_earliest {}
dict for {net pins} $leaves {
    set arrivals [lmap pin $pins {trim_arrival $pin}]
    dict set leaf_earliest $net [tcl::mathfunc::min {*}$arrivals]
    set top_latest [expr {max($top_latest, [tcl::mathfunc::max {*}$arrivals])}]
    set top_earliest [expr {min($top_earliest, [dict get $leaf_earliest $net])}]
}
set canceller_count [expr {max(0, round(($top_latest - 0.1 - $pin_arrival - $canceller_latest) / $canceller_step))}]
set canceller_shift [expr {$canceller_count * $canceller_step}]
set latest [expr {max($top_latest, $pin_arrival + $canceller_latest + $canceller_shift)}]
set floor [expr {$latest - $trim_band}]
puts [format "clock trim: top registers %.3f to %.3f ns, canceller's %.3f to %.3f ns at ss, floor %.3f ns" \
    $top_earliest $top_latest [expr {$pin_arrival + $canceller_earliest}] [expr {$pin_arrival + $canceller_latest}] $floor]
set trimmed 0

# early leaves: buffers between the leaf net and its registers, beside the first register
dict for {net pins} $leaves {
    set count [trim_count [expr {$floor - [dict get $leaf_earliest $net]}]]
    if {$count <= 0} {
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
    trim_buffers [get_nets $net] $pins $count $trim_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr trimmed $count
}

# early SRAM clock pins: buffers beside the pin
foreach pin $srams {
    set count [trim_count [expr {$floor - [trim_arrival $pin]}]]
    if {$count <= 0} {
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    trim_buffers [get_nets -of_objects $pin] $pin $count $trim_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr trimmed $count
}

# early canceller: buffers ahead of its trunk
if {$canceller_count > 0} {
    set trunk_input [get_pins clock_trunk_canceller/A]
    lassign [[sta::sta_to_db_inst [get_cells clock_trunk_canceller]] getLocation] x y
    trim_buffers [get_nets -of_objects $trunk_input] $trunk_input $canceller_count sky130_fd_sc_hd__clkbuf_2 \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
puts "clock trim: $trimmed buffers at the top, $canceller_count ahead of the canceller"

# clk_adc against the clk_smp registers that it exchanges data with
# The trim can delay the clk_smp side of the crossing, and the skew at the crossing counts both
# sides' earliest and latest registers. clk_adc gets buffers at its root for what is left over
# 0.45 ns, as long as its latest register stays within 2.95 ns, 0.05 ns under the
# specification's 3.0 ns insertion.
set crossing_band 0.45
set adc_latency_limit 2.95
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
        set end_clock_pin [get_pins -quiet -of_objects $end_cell -filter "is_clock"]
        set start_clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_clock"]
        if {![llength $end_clock_pin] || ![llength $start_clock_pin]} {
            continue
        }
        dict set [expr {$to eq "clk_smp" ? "smp_crossing" : "adc_crossing"}] [get_full_name $end_clock_pin] 1
        dict set [expr {$to eq "clk_smp" ? "adc_crossing" : "smp_crossing"}] [get_full_name $start_clock_pin] 1
    }
}
set smp_arrivals [lmap pin [get_pins [dict keys $smp_crossing]] {trim_arrival $pin}]
set adc_arrivals [lmap pin [get_pins [dict keys $adc_crossing]] {trim_arrival $pin clk_adc}]
set adc_latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_adc -clock_pins] {trim_arrival $pin clk_adc}]]
set crossing_skew [expr {max([tcl::mathfunc::max {*}$smp_arrivals], [tcl::mathfunc::max {*}$adc_arrivals])
    - min([tcl::mathfunc::min {*}$smp_arrivals], [tcl::mathfunc::min {*}$adc_arrivals])}]
set count [expr {min([trim_count [expr {$crossing_skew - $crossing_band}]],
    int(floor(($adc_latency_limit - $adc_latest) / $trim_step)))}]
puts [format "clock trim: crossing skew %.3f ns, clk_adc latest %.3f ns at ss, %d buffers" $crossing_skew $adc_latest [expr {max(0, $count)}]]

# late clk_adc
# The tree stage delays clk_adc towards the clk_smp crossing registers in steps of a clkbuf_4 at
# its root, on estimated wires. On the trees of the recovered canceller the routed clk_adc
# registers came out 0.22 to 0.27 ns later than that estimate, up to 3.167 ns at ss (run
# core-cts-macro-1), and a lower cap there changed the routes round the notch corner, where
# clk_smp's root net then went round the canceller (run core-cts-macro-2). Here the last of those
# steps are taken out again, each worth its own extracted delay, until the latest register is
# within the limit, as long as the crossing skew stays 0.05 ns under the specification's 0.6.
set crossing_skew_limit 0.55
set chain {}
set net [[$block findBTerm clk_adc] getNet]
while {1} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clock_balance_adc_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
}
set removed 0
set shift 0
# The last step drives the root's two branches and is the largest (0.329 ns at ss in run
# core-receive-mends-1, where taking it out would have left a crossing skew of 0.647 ns), so an
# inner step is taken out instead when the last one would widen the crossing skew too far.
while {$adc_latest - $shift > $adc_latency_limit && [llength $chain]} {
    set buffer ""
    foreach candidate [lreverse $chain] {
        set step [expr {[trim_arrival [get_pins [$candidate getName]/X] clk_adc] - [trim_arrival [get_pins [$candidate getName]/A] clk_adc]}]
        set skew [expr {max([tcl::mathfunc::max {*}$smp_arrivals], [tcl::mathfunc::max {*}$adc_arrivals] - $shift - $step)
            - min([tcl::mathfunc::min {*}$smp_arrivals], [tcl::mathfunc::min {*}$adc_arrivals] - $shift - $step)}]
        if {$skew <= $crossing_skew_limit} {
            set buffer $candidate
            break
        }
    }
    if {$buffer eq ""} {
        break
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    set placed [lsearch -all -inline -not -exact $placed $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend rewired $input
    set chain [lsearch -all -inline -not -exact $chain $buffer]
    set shift [expr {$shift + $step}]
    incr removed
}
if {$removed} {
    puts [format "clock trim: %d clk_adc root buffers taken out, %.3f ns earlier, crossing skew about %.3f ns" \
        $removed $shift [expr {max([tcl::mathfunc::max {*}$smp_arrivals], [tcl::mathfunc::max {*}$adc_arrivals] - $shift)
        - min([tcl::mathfunc::min {*}$smp_arrivals], [tcl::mathfunc::min {*}$adc_arrivals] - $shift)}]]
    set count 0
}
if {$count > 0} {
    # the root's clock buffers, not the antenna diodes on the port's net
    set adc_net [get_nets [[[$block findBTerm clk_adc] getNet] getName]]
    set loads {}
    foreach pin [get_pins -of_objects $adc_net -filter "direction == input"] {
        if {![string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
    trim_buffers $adc_net $loads $count sky130_fd_sc_hd__clkbuf_16 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
