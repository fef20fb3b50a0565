# clk_smp trim on the extracted routes
# The tree stage balances on estimated wires, and the routes came out up to 0.4 ns faster on
# one arm (skew 0.919 ns at ss, run signoff-core-9). Here every clk_smp sink that arrives more
# than a band ahead of the latest register of either level gets one more buffer ahead of it, and
# the sinks are timed again, until none is early. The canceller's registers count with their
# arrivals behind its pin from its final views. Sinks are only delayed, so the latest register
# and the insertion stay where the tree put them.
set trim_band 0.45
set trim_rounds 4

set stream [open $block_dir/clock_arrivals_ss.txt]
set canceller_arrivals {}
while {[gets $stream line] >= 0} {
    dict set canceller_arrivals [lindex $line 0] [lrange $line 1 end]
}
close $stream
lassign [dict get $canceller_arrivals clk_smp] canceller_earliest canceller_latest

set slow_scene [sta::find_scene ss]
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

proc trim_sinks {} {
    set registers {}
    set srams {}
    set canceller {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "exc_canceller"} {
            lappend canceller $pin
        } elseif {[string match sky130_sram_* $master]} {
            if {[get_property $pin lib_pin_name] eq "clk0"} {
                lappend srams $pin
            }
        } else {
            dict lappend registers [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return [list $registers $srams $canceller]
}

for {set round 0} {$round < $trim_rounds} {incr round} {
    # the path iterator reads the last search, so one is run after each round's edits
    sta::worst_slack_cmd max
    lassign [trim_sinks] leaves srams canceller_pins
    set canceller_pin [lindex $canceller_pins 0]
    set pin_arrival [trim_arrival $canceller_pin]
    set latest [expr {$pin_arrival + $canceller_latest}]
    set earliest [expr {$pin_arrival + $canceller_earliest}]
    set leaf_earliest {}
    dict for {net pins} $leaves {
        set arrivals [lmap pin $pins {trim_arrival $pin}]
        dict set leaf_earliest $net [tcl::mathfunc::min {*}$arrivals]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
        set earliest [expr {min($earliest, [dict get $leaf_earliest $net])}]
    }
    puts [format "clock trim round %d: clk_smp registers %.3f to %.3f ns at ss" $round $earliest $latest]
    set floor [expr {$latest - $trim_band}]
    set delayed 0

    # early leaves: a buffer between the leaf net and its registers
    dict for {net pins} $leaves {
        if {[dict get $leaf_earliest $net] >= $floor} {
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $net] -load_pins $pins \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name clock_trim_[incr trim_count]
        incr delayed
    }

    # early SRAM clock pins: a small buffer beside the pin
    foreach pin $srams {
        if {[trim_arrival $pin] >= $floor} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clock_trim_[incr trim_count]
        incr delayed
    }

    # early canceller: a buffer ahead of its trunk
    if {$pin_arrival + $canceller_earliest < $floor} {
        set trunk_input [get_pins clock_trunk_canceller/A]
        set location [[sta::sta_to_db_inst [get_cells clock_trunk_canceller]] getLocation]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects $trunk_input] \
            -load_pins $trunk_input \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name clock_trim_[incr trim_count]
        incr delayed
    }

    puts "clock trim round $round: $delayed sinks or leaves delayed"
    if {!$delayed} {
        break
    }
}

# clk_adc against the clk_smp registers that it exchanges data with
# The trim can delay the clk_smp side of the crossing, and the skew at the crossing counts both
# sides' earliest and latest registers. clk_adc follows with buffers at its root while that
# skew is over 0.45 ns and one more step, as large as the last, keeps its latest register within
# 2.95 ns, 0.05 ns under the specification's 3.0 ns insertion.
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
        dict set [expr {$to eq "clk_smp" ? "smp_crossing" : "adc_crossing"}] \
            [get_full_name [get_pins -of_objects $end_cell -filter "is_clock"]] 1
        dict set [expr {$to eq "clk_smp" ? "adc_crossing" : "smp_crossing"}] \
            [get_full_name [get_pins -of_objects $start_cell -filter "is_clock"]] 1
    }
}
set adc_root [[[$block findBTerm clk_adc] getNet] getName]
set adc_step 0.2
set adc_previous ""
for {set round 0} {$round < $trim_rounds} {incr round} {
    sta::worst_slack_cmd max
    set smp_arrivals [lmap pin [get_pins [dict keys $smp_crossing]] {trim_arrival $pin}]
    set adc_arrivals [lmap pin [get_pins [dict keys $adc_crossing]] {trim_arrival $pin clk_adc}]
    set adc_latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_adc -clock_pins] {trim_arrival $pin clk_adc}]]
    if {$adc_previous ne ""} {
        set adc_step [expr {$adc_latest - $adc_previous}]
    }
    set adc_previous $adc_latest
    set crossing_skew [expr {max([tcl::mathfunc::max {*}$smp_arrivals], [tcl::mathfunc::max {*}$adc_arrivals])
        - min([tcl::mathfunc::min {*}$smp_arrivals], [tcl::mathfunc::min {*}$adc_arrivals])}]
    puts [format "clock trim round %d: crossing skew %.3f ns, clk_adc latest %.3f ns at ss" $round $crossing_skew $adc_latest]
    if {$crossing_skew <= $crossing_band || $adc_latest + $adc_step > $adc_latency_limit} {
        break
    }
    # the root's clock buffers, not the antenna diodes on the port's net
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $adc_root] -filter "direction == input"] {
        if {![string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
    # insert_buffer makes the given name unique, so the new net is found from the returned cell
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $adc_root] -load_pins $loads \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name clock_trim_adc]
    set adc_root [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
