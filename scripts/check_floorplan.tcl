# Holds a placed level and the flow's settings to the floorplan and scan targets of the plan:
# utilization, keep-outs, pin sides, SRAM orientation, scan chains and routing layers.
#   LEVEL=exc_core DB=build/exc_core/place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Settings given in OVERRIDE (Tcl, for example "set macro_channel 40") replace the level's own.

source flow/sky130hd.tcl
source flow/$::env(LEVEL).tcl
# scan chains by clock, with those that run through a hardened block under its name
set chain_plan [dict get {
    exc_canceller {clk_smp {0 1 2 3 4 5 6 7}}
    exc_core {exc_canceller {0 1 2 3 4 5 6 7} clk_smp {8 9 10 11} clk_stl {12 13} clk_adc {14} clk_ring {15}}
} $design]
if {[info exists ::env(OVERRIDE)]} {
    eval $::env(OVERRIDE)
}
set ::checking 1
source scripts/utilization.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc verdict {name good detail} {
    global failures
    if {$good} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc rect_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
    return [rect_of [$object getBBox]]
}

# the side of a box on which a point lies nearest
proc facing {box x y} {
    lassign $box x0 y0 x1 y1
    set distances [list [expr {abs($y - $y0)}] south [expr {abs($y1 - $y)}] north \
        [expr {abs($x - $x0)}] west [expr {abs($x1 - $x)}] east]
    return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

# utilization: both levels' standard cells and the SRAMs over the outline
# The canceller's outline is frozen at the size of release 1.1, which its smaller netlist of
# release 1.2 fills to 47.6% once the scan flops are in (run canceller-place-area-2).
set targets {exc_core {0.40 0.52} exc_canceller {0.45 0.70}}
lassign [dict get $targets $design] lowest highest
set block_dbs {}
foreach master $block_masters {
    set path [file join [file dirname $::env(DB)] .. $master [file tail $::env(DB)]]
    if {![file exists $path]} {
        error "the utilization needs $path"
    }
    lappend block_dbs $path
}
set areas [level_utilization $block $block_dbs]
set utilization [dict get $areas utilization]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% over %.3f mm2 (%.0f%% to %.0f%%)" [expr {100 * $utilization}] \
        [expr {[dict get $areas outline] / 1e6}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# outline: the die is the settings' outline, and no row or cell lies in the converter notch
if {[info exists die_outline]} {
    lassign [rect_of [$block getDieArea]] x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach {x y} $die_outline {
        lappend xs $x
        lappend ys $y
    }
    verdict outline [expr {abs($x1 - [tcl::mathfunc::max {*}$xs]) < 0.01 && abs($y1 - [tcl::mathfunc::max {*}$ys]) < 0.01}] \
        [format "die %.2f x %.2f um" $x1 $y1]
    set intruders 0
    foreach row [$block getRows] {
        lassign [box_of $row] rx0 ry0 rx1 ry1
        if {$rx1 > $notch_x + 0.01 && $ry0 < $notch_y - 0.01} {
            incr intruders
        }
    }
    foreach inst [$block getInsts] {
        lassign [box_of $inst] ix0 iy0 ix1 iy1
        if {$ix1 > $notch_x + 0.01 && $iy0 < $notch_y - 0.01} {
            incr intruders
        }
    }
    verdict notch [expr {$intruders == 0}] "$intruders rows or cells in the converter notch"
}

# macros: inside the core, on the grid, apart by the channel, SRAM edges on the routing step,
# port 0 towards the logic
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set expected_count [expr {$design eq "exc_core" ? 10 : 0}]
verdict macro_count [expr {[llength $macros] == $expected_count}] "[llength $macros] macros, $expected_count planned"
set channel_target 60.0
set port0_faces {*ofdm* south *fm0* south *fm1* north *hist0* north *hist1* north *hist2* south}
foreach inst $macros {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "not fixed"
    }
    lassign [rect_of [$block getCoreArea]] cx0 cy0 cx1 cy1
    if {$x0 < $cx0 - 0.01 || $y0 < $cy0 - 0.01 || $x1 > $cx1 + 0.01 || $y1 > $cy1 + 0.01} {
        lappend problems "outside the core"
    }
    if {[info exists notch_x] && $x1 > $notch_x - $core_margin_x + 0.01 && $y0 < $notch_y + $core_margin_y - 0.01} {
        lappend problems "in the notch"
    }
    if {abs($x0 / 0.005 - round($x0 / 0.005)) > 0.01 || abs($y0 / 0.005 - round($y0 / 0.005)) > 0.01} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_of $other] ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {max($gap_x, $gap_y) < $channel_target - 0.01} {
            lappend problems [format "%.1f um from %s" [expr {max($gap_x, $gap_y)}] [$other getName]]
        }
    }
    if {[string match *sky130_sram_* [[$inst getMaster] getName]]} {
        # turned SRAMs put their met4 pins on upright edges
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend problems "turned by 90 degrees"
        }
        set residue [expr {fmod($y1, $sram_edge_step)}]
        if {$residue < 0.8 || $residue > 1.5} {
            lappend problems [format "top edge %.2f um above a multiple of %.1f" $residue $sram_edge_step]
        }
        lassign [box_of [$inst findITerm dout0\[0\]]] px0 py0 px1 py1
        set side [facing $box [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
        set wanted ""
        foreach {pattern face} $port0_faces {
            if {[string match $pattern $name]} {
                set wanted $face
            }
        }
        if {$side ne $wanted} {
            lappend problems "port 0 faces $side, planned $wanted"
        }
    }
    verdict macro [expr {![llength $problems]}] [format "%s %s at %.2f %.2f %s" $name [$inst getOrient] $x0 $y0 [join $problems ", "]]
}

# placement keep-outs: no standard cell on a macro or inside its halo
set halo 2.0
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] ix0 iy0 ix1 iy1
    foreach macro $macros {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$ix1 > $mx0 - $halo && $ix0 < $mx1 + $halo && $iy1 > $my0 - $halo && $iy0 < $my1 + $halo} {
            incr crowded
            break
        }
    }
}
verdict keep_out [expr {$crowded == 0}] "$crowded cells within $halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
set expected_soft [expr {$design eq "exc_core" ? 1 : 0}]
verdict channels [expr {$soft >= $expected_soft}] "$soft soft blockages over macro channels"

# pin sides: every port on its planned edge, on met2 or met3
set die_box [rect_of [$block getDieArea]]
lassign $die_box dx0 dy0 dx1 dy1
if {$design eq "exc_core"} {
    set sides [list \
        {stl_* pps_in clk_stl rst_stl_n} [list west $dx0] \
        {ring_* clk_ring rst_ring_n test_mode scan_*} [list north $dy1] \
        {adc_* clk_adc rst_adc_n} [list east $notch_x] \
        {dac_* clk_smp rst_smp_n} [list south $notch_y]]
} else {
    set sides [list \
        {clk_smp rst_smp_n slot_start tx_*} [list east $dx1] \
        {rx_* err_*} [list south $dy0] \
        {adapt coef_clear step* test_mode scan_*} [list north $dy1]]
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [box_of [lindex $bpins 0]]
    lassign $box px0 py0 px1 py1
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set wanted ""
    foreach {patterns edge} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    lassign $wanted side position
    switch $side {
        west - east { set on [expr {$px0 <= $position + 0.01 && $px1 >= $position - 0.01}] }
        north - south { set on [expr {$py0 <= $position + 0.01 && $py1 >= $position - 0.01}] }
        default { set on 0 }
    }
    if {!$on || $layer ni {met2 met3}} {
        lappend misplaced "$name on $layer at [format {%.1f %.1f} $px0 $py0]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "$ports ports [join [lrange $misplaced 0 5] {, }]"
if {$design eq "exc_core"} {
    set clock_pin [lindex [[$block findBTerm clk_smp] getBPins] 0]
    lassign [box_of $clock_pin] px0 py0 px1 py1
    set distance [expr {abs($px0 - $notch_x) + abs($py0 - $notch_y)}]
    verdict clock_entry [expr {$distance < 100}] [format "clk_smp %.0f um from the notch corner" $distance]
}

# scan: every flop is a scan flop on exactly one chain from scan_in to scan_out, each chain in
# its planned clock domain, and no synchronizer first stage at a chain's end

# the port or cell pin that drives a net, through buffers, inverters and clock gates, and
# whether it passes an odd number of inverters
proc origin_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master_name]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *__sdlclkp_* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $driver $inverted]
        }
    }
    return [list NULL $inverted]
}

proc is_port {object} {
    return [string match *dbBTerm $object]
}

proc port_name {bterm} {
    return [string map {\\ {}} [$bterm getName]]
}

set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?(dfxtp|dfrtp|dfstp|edfxtp|dfxbp|dfrbp|dfsbp|dfbbp|dfbbn|dfrtn)_} $master_name]} {
        if {[$inst findITerm SCD] eq "NULL"} {
            incr plain
        } else {
            lappend scan_flops $inst
        }
    }
}
set flops [expr {[llength $scan_flops] + $plain}]
verdict scan_flops [expr {$flops > 0 && $plain == 0}] "$flops flops, $plain without scan"

# domain of each scan flop: its clock port, marked when it samples on the falling edge
set domain_of {}
foreach inst $scan_flops {
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [origin_of [$clock_pin getNet]] origin inverted
    set domain [expr {[is_port $origin] ? [port_name $origin] : "no clock port"}]
    if {$falling != $inverted} {
        append domain " falling"
    }
    dict set domain_of [$inst getName] $domain
}

# synchronizer first stages: stage1 of each exc_sync and exc_reset_sync instance in the RTL
set wrappers {}
foreach file [glob rtl/*.v] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {match instance} [regexp -all -inline \
            {\m(?:exc_sync|exc_reset_sync)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
        lappend wrappers $instance
    }
}
set first_stage [format {(?:^|\.)(?:%s)\.stage1(?:\\?\[\d+\\?\])?_reg$} [join $wrappers |]]
set synchronizers 0
foreach inst $scan_flops {
    if {[regexp $first_stage [$inst getName]]} {
        incr synchronizers
    }
}

# chains, traced from each scan_out back to its scan_in; a chain through a hardened block
# enters at the block's scan_out pin of the same number and leaves at its scan_in pin
set planned {}
dict for {domain numbers} $chain_plan {
    foreach number $numbers {
        dict set planned $number $domain
    }
}
set ports {scan_in 0 scan_out 0}
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out)\[\d+\]$} [port_name $bterm] match kind]} {
        dict incr ports $kind
        dict set scan_ports [port_name $bterm] $bterm
    }
}
set chain_problems {}
foreach kind {scan_in scan_out} {
    if {[dict get $ports $kind] != [dict size $planned]} {
        lappend chain_problems "[dict get $ports $kind] $kind ports"
    }
}
set chains {}
set on_chain {}
set complete 0
set through 0
foreach number [lsort -integer [dict keys $planned]] {
    if {![dict exists $scan_ports "scan_out\[$number\]"]} {
        continue
    }
    set output [dict get $scan_ports "scan_out\[$number\]"]
    set elements {}
    set members {}
    set blocks {}
    lassign [origin_of [$output getNet]] cursor
    while {1} {
        if {$cursor eq "NULL"} {
            lappend chain_problems "scan_out\[$number\] meets an undriven net"
            break
        }
        if {[is_port $cursor]} {
            if {[port_name $cursor] eq "scan_in\[$number\]"} {
                incr complete
            } else {
                lappend chain_problems "scan_out\[$number\] reaches [port_name $cursor]"
            }
            break
        }
        set inst [$cursor getInst]
        set pin [[$cursor getMTerm] getName]
        if {[[$inst getMaster] isBlock] && $pin eq "scan_out\[$number\]"} {
            lappend blocks [[$inst getMaster] getName]
            lassign [origin_of [[$inst findITerm "scan_in\[$number\]"] getNet]] cursor
            continue
        }
        set name [$inst getName]
        if {$pin ne "Q" || [$inst findITerm SCD] eq "NULL"} {
            lappend chain_problems "scan_out\[$number\] runs into $name/$pin"
            break
        }
        if {[dict exists $members $name]} {
            lappend chain_problems "scan_out\[$number\] loops at $name"
            break
        }
        dict set members $name 1
        dict incr on_chain $name
        lappend elements $inst
        lassign [origin_of [[$inst findITerm SCD] getNet]] cursor
    }
    if {[llength $blocks]} {
        incr through
    }
    dict set chains $number [list $elements $blocks]
}
verdict scan_chains [expr {![llength $chain_problems]}] \
    "$complete of [dict size $planned] chains from scan_in to scan_out, $through through a hardened block [join [lrange $chain_problems 0 4] {, }]"

# one domain to a chain, as planned, with lengths balanced within the domain
set domain_problems {}
set lengths {}
dict for {number chain} $chains {
    lassign $chain elements blocks
    set domains {}
    foreach master $blocks {
        dict set domains $master 1
    }
    foreach inst $elements {
        dict set domains [dict get $domain_of [$inst getName]] 1
    }
    set wanted [dict get $planned $number]
    if {![dict size $domains]} {
        lappend domain_problems "chain $number holds no flop"
    } elseif {[dict keys $domains] ne [list $wanted]} {
        lappend domain_problems "chain $number on [join [dict keys $domains] { and }], planned $wanted"
    }
    dict lappend lengths $wanted [llength $elements]
}
set summary {}
dict for {domain numbers} $chain_plan {
    if {![dict exists $lengths $domain]} {
        continue
    }
    set counts [dict get $lengths $domain]
    if {$domain in $block_masters} {
        lappend summary "$domain [llength $counts] chains"
        continue
    }
    lappend summary "$domain [join $counts /]"
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        lappend domain_problems "$domain unbalanced"
    }
}
verdict scan_domains [expr {[dict size $chains] && ![llength $domain_problems]}] \
    "[join $summary {, }] [join [lrange $domain_problems 0 4] {, }]"

# A first stage may end no chain, and shifts only into its own second stage, so that the
# synchronizer keeps its structure.
set sync_problems {}
set first_stages 0
dict for {number chain} $chains {
    set elements [lindex $chain 0]
    for {set index 0} {$index < [llength $elements]} {incr index} {
        set inst [lindex $elements $index]
        if {![regexp $first_stage [$inst getName]]} {
            continue
        }
        incr first_stages
        if {$index == 0} {
            lappend sync_problems "chain $number ends on [$inst getName]"
            continue
        }
        set next [lindex $elements [expr {$index - 1}]]
        if {[lindex [origin_of [[$next findITerm D] getNet]] 0] ne [$inst findITerm Q]} {
            lappend sync_problems "[$inst getName] shifts into [$next getName]"
        }
    }
}
verdict scan_synchronizers [expr {[dict size $chains] && ![llength $sync_problems]}] \
    "$first_stages of $synchronizers first stages on chains [join [lrange $sync_problems 0 4] {, }]"

set missing 0
set shared 0
foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $on_chain $name]} {
        incr missing
    } elseif {[dict get $on_chain $name] > 1} {
        incr shared
    }
}
verdict scan_coverage [expr {$missing == 0 && $shared == 0}] \
    "[llength $scan_flops] scan flops, $missing on no chain, $shared on more than one"

# routing layers: signals on met1 to met4, the top's supply straps alone on met5
set layers_ok [expr {$signal_layers eq "met1-met4" && [string match met*-met* $clock_layers]
    && [lindex [split $clock_layers -] 1] ne "met5"}]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] eq "met5"} {
                incr high_wires
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] eq "met5"} {
                incr high_wires
            }
        }
    }
}
verdict routing_layers [expr {$layers_ok && $high_wires == 0}] \
    "signals $signal_layers, clocks $clock_layers, $high_wires signal shapes on met5"

if {$failures} {
    error "$failures floorplan checks failed on $::env(DB)"
}
puts "floorplan check of $design passed"
