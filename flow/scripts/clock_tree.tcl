# clock structure built by the flow itself: gate clones, a root buffer at the pin and a tree
# grown from the sinks up

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc group_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# halves along the longer side until each part has at most size pins within span (um,
# width plus height)
proc sink_groups {iterms size span} {
    set points [lmap iterm $iterms {list $iterm {*}[iterm_xy $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1
            || ([llength $iterms] <= $size && $width + $height <= [ord::microns_to_dbu $span])} {
        return [list $iterms]
    }
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    set lower [lmap point [lrange $points 0 $half-1] {lindex $point 0}]
    set upper [lmap point [lrange $points $half end] {lindex $point 0}]
    return [concat [sink_groups $lower $size $span] [sink_groups $upper $size $span]]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![string match *dlclkp* [$master getName]]}]
}

# Each gate is split into clones beside clusters of its registers, so that every clone drives
# its registers directly and no tree is needed below a gate. The clones share the gate's clock,
# enable and scan enable, and the largest cluster keeps the original gate.
proc clone_clock_gates {cell size span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        $gate swapMaster $master
        set gated_net [[$gate findITerm GCLK] getNet]
        set registers [clock_sinks $gated_net]
        if {![llength $registers]} {
            continue
        }
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
            [sink_groups $registers $size $span]]
        lassign [group_centre [lindex $groups 0]] x y
        $gate setLocation $x $y
        set index 0
        foreach group [lrange $groups 1 end] {
            set name "[$gate getName]_clone_[incr index]"
            set clone [odb::dbInst_create $block $master $name]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $clone_net
            }
            lassign [group_centre $group] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    puts "clock gates: [llength $gates] gates as $cell, $clones clones"
}

# a buffer beside a clock port that takes every load off the port's net; returns its net
proc clock_root_buffer {port cell} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_root]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 12])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 3])}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clock_root_net]
    $root_net setSigType CLOCK
    foreach iterm [clock_sinks $port_net] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $root_net
    return $root_net
}

# one buffer per group, between the group and the net it was on; returns the buffers' inputs
proc buffer_groups {net groups cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach group $groups {
        set name ${prefix}_[incr ::clock_buffer_count($prefix)]
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm X] connect $buffer_net
        [$buffer findITerm A] connect $net
        lassign [group_centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# Free registers first get leaf buffers, so that they sit as deep as the registers behind a
# gate clone. Clones, leaf buffers and macro clock pins are then grouped by position, level by
# level with the sizes and spans of levels, each group behind a buffer at its centre, until
# the root drives at most root_fanout.
proc build_clock_tree {net leaf levels root_fanout prefix} {
    lassign $leaf leaf_cell leaf_size leaf_span
    set registers {}
    set others {}
    foreach iterm [clock_sinks $net] {
        if {[is_register $iterm]} {
            lappend registers $iterm
        } else {
            lappend others $iterm
        }
    }
    set level [buffer_groups $net [sink_groups $registers $leaf_size $leaf_span] $leaf_cell ${prefix}_leaf]
    lappend level {*}$others
    set depth 1
    while {[llength $level] > $root_fanout} {
        lassign [lindex $levels [expr {min($depth, [llength $levels]) - 1}]] cell size span
        set groups [sink_groups $level $size $span]
        puts "clock tree $prefix: level $depth, [llength $level] sinks in [llength $groups] groups of $cell"
        set level [buffer_groups $net $groups $cell ${prefix}_l$depth]
        incr depth
    }
    puts "clock tree $prefix: root drives [llength $level]"
}

# Each buffer of the tree is moved, from the root down, to the point of its loads' bounding box
# nearest to its driver, so that a path from the root runs towards its sinks without turning
# back at the centres of the groups above it.
proc pull_towards_root {net prefix} {
    lassign [iterm_xy [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] driver_x driver_y
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        if {![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set loads [clock_sinks $output]
        set xs [lmap load $loads {lindex [iterm_xy $load] 0}]
        set ys [lmap load $loads {lindex [iterm_xy $load] 1}]
        set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        $inst setLocation $x $y
        pull_towards_root $output $prefix
    }
}

# mean arrival at ss of each register net of a clock, keyed by the net's name
proc leaf_latencies {clock} {
    set period [get_property [get_clocks $clock] period]
    set sums {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        dict lappend sums [get_full_name [get_nets -of_objects $pin]] [expr {fmod($arrival, $period)}]
    }
    return [dict map {net values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Leaf nets whose registers arrive more than band ahead of the latest leaf get buffers beside
# their driver, between the net and their registers, one for each step.
proc pad_early_leaves {clock band step cell} {
    set means [leaf_latencies $clock]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {net mean} $means {
        set steps [expr {int(ceil(($latest - $band - $mean) / $step))}]
        if {$steps <= 0} {
            continue
        }
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        for {set index 0} {$index < $steps} {incr index} {
            insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $loads \
                -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
                -buffer_name clock_pad_[incr ::clock_buffer_count(pad)]
            set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        }
        incr padded
    }
    puts [format "clock %s: latest leaf %.3f ns at ss, %d leaves padded to within %.2f ns" $clock $latest $padded $band]
}
