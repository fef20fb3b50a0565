source flow/scripts/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
source flow/scripts/rc.tcl
read_sdc $sdc_func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# scan flops
# Every flop becomes its scan twin of the same drive, so placement and timing see the scan
# multiplexer. The scan enable goes to scan_en already, and each flop holds its own output
# until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d+)$} $master_name match kind drive]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr flops
}
puts "scan flops: $flops"

# outline
if {[info exists die_outline]} {
    initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
} else {
    lassign $core_size core_sites core_rows
    set core_right [expr {$core_margin_x + $core_sites * $site_width}]
    set core_top [expr {$core_margin_y + $core_rows * $row_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
        -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
}
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# macros
proc find_instance {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "$master_name $pattern matches [llength $found] instances: $found"
    }
    return [lindex $found 0]
}

if {[info exists macro_plan]} {
    foreach {master_name pattern x y orientation} $macro_plan {
        set name [find_instance $master_name $pattern]
        set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
        set y [expr {round($y / 0.005) * 0.005}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts [format "%-40s %-4s %9.2f %9.2f" $name $orientation $x $y]
    }
}
if {[info exists block_plan]} {
    foreach {master_name pattern corner x y orientation} $block_plan {
        set name [find_instance $master_name $pattern]
        set master [[$block findInst $name] getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        if {[string index $corner 1] eq "r"} {
            set x [expr {$x - $width}]
        }
        if {[string index $corner 0] eq "u"} {
            set y [expr {$y - $height}]
        }
        set x [expr {round($x / $site_width) * $site_width}]
        set y [expr {round($y / $row_height) * $row_height}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts [format "%-40s %-4s %9.2f %9.2f" $name $orientation $x $y]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# channels between facing macros, up to 100 um wide, get soft blockages so that the placer
# leaves their mouths to the router
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_y > 0 && $bx0 > $ax1 && $bx0 - $ax1 <= 100} {
            create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] -soft
        }
        if {$overlap_x > 0 && $by0 > $ay1 && $by0 - $ay1 <= 100} {
            create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] -soft
        }
    }
}

# A strip narrower than 30 um between a macro and the core's edge holds no cells. The routes to
# the macro's corner pins need its tracks: with repair buffers and registers placed in the 20 um
# strip beside the composite SRAMs, the top's first global route overflowed by 219 on met1 and
# met2 there (run core-route-6).
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set edge_strip 30
set strips {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > $core_x0 && $x0 - $core_x0 < $edge_strip} {
        lappend strips [list $core_x0 $y0 $x0 $y1]
    }
    if {$x1 < $core_x1 && $core_x1 - $x1 < $edge_strip} {
        lappend strips [list $x1 $y0 $core_x1 $y1]
    }
    if {$y0 > $core_y0 && $y0 - $core_y0 < $edge_strip} {
        lappend strips [list $x0 $core_y0 $x1 $y0]
    }
    if {$y1 < $core_y1 && $core_y1 - $y1 < $edge_strip} {
        lappend strips [list $x0 $y1 $x1 $core_y1]
    }
}
foreach strip $strips {
    create_blockage -region $strip
}

# pins
# Each group is spread in name order along its edge. Pins on upright edges are on met3 and
# pins on level edges on met2, at the track centres, each reaching 0.8 um into the die from
# its edge. On the notch's inner edges the die lies on the other side than on the outer edges.
proc edge_of {side} {
    global die_width die_height
    switch $side {
        west  { return [list 0 0 0 $die_height] }
        east  { return [list $die_width 0 $die_width $die_height] }
        south { return [list 0 0 $die_width 0] }
        north { return [list 0 $die_height $die_width $die_height] }
    }
    return $side
}

proc inside_die {x y} {
    global die_outline die_width die_height
    if {![info exists die_outline]} {
        return [expr {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height}]
    }
    set inside 0
    set count [expr {[llength $die_outline] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $die_outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
        set next [expr {2 * (($index + 1) % $count)}]
        lassign [lrange $die_outline $next [expr {$next + 1}]] x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

foreach {patterns side start end} $pin_plan {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary $names]
    lassign [edge_of $side] x0 y0 x1 y1
    set count [llength $names]
    set index 0
    foreach name $names {
        set fraction [expr {$count > 1 ? $start + ($end - $start) * $index / ($count - 1.0) : ($start + $end) / 2}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        if {$x0 == $x1} {
            set y [expr {round(($y - 0.34) / 0.68) * 0.68 + 0.34}]
            set x [expr {[inside_die [expr {$x + 1}] $y] ? $x + 0.4 : $x - 0.4}]
            place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {0.8 0.3}
        } else {
            set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
            set y [expr {[inside_die $x [expr {$y + 1}]] ? $y + 0.4 : $y - 0.4}]
            place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.14 0.8}
        }
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}

# taps
# Taps in the blocked strips hold no cells to serve and fail legalization's row check there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 5.52 -halo_width_y 5.44
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    foreach strip $strips {
        lassign [lmap value $strip {ord::microns_to_dbu $value}] x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "taps: $removed removed from the edge strips"

# taps along both wells
# A row shares its n-well with one neighbour and its p-well with the other. Beside a blocked
# strip the neighbour can have lost its taps, and a short free row may have none of its own
# (wire3992 beside u_delay_fm0 had no tap on its p-well, run signoff-core-3). Every free row
# gets its own taps wherever neither it nor a neighbour has one within reach.
set tap_reach [ord::microns_to_dbu 14.5]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        set tap_status [$inst getPlacementStatus]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free 1
    foreach strip $strips {
        lassign [lmap value $strip {ord::microns_to_dbu $value}] x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    foreach neighbour [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
        set centres {}
        foreach row_y [list $y $neighbour] {
            if {[dict exists $taps $row_y]} {
                lappend centres {*}[dict get $taps $row_y]
            }
        }
        set gaps {}
        set point [$box xMin]
        foreach centre [lsort -integer $centres] {
            if {$centre - $tap_reach > $point && $point < [$box xMax]} {
                lappend gaps $point [expr {min($centre - $tap_reach, [$box xMax])}]
            }
            set point [expr {max($point, $centre + $tap_reach)}]
        }
        if {$point < [$box xMax]} {
            lappend gaps $point [$box xMax]
        }
        foreach {gap_start gap_end} $gaps {
            for {set centre $gap_start} {$centre < $gap_end} {incr centre [expr {2 * $tap_reach}]} {
                set x [expr {[$box xMin] + ($centre - $tap_width / 2 - [$box xMin]) / $site_width * $site_width}]
                set x [expr {min(max($x, [$box xMin]), [$box xMax] - $tap_width)}]
                set tap [odb::dbInst_create $block $tap_master tap_well_[incr added]]
                $tap setOrient [$row getOrient]
                $tap setLocation $x $y
                $tap setPlacementStatus $tap_status
                dict lappend taps $y [expr {$x + $tap_width / 2}]
            }
        }
    }
}
puts "taps: $added added on wells without one in reach"

report_design_area
write_db $build_dir/floorplan.odb
