set design exc_core
set clock_period 11.997
set sdc_func constraints/exc_core.func.sdc
set sdc_shift constraints/exc_core.shift.sdc

# synthesis
set synth_options {}
set abc_script flow/scripts/abc.script
set synth_blackboxes {exc_canceller}
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set block_dir build/exc_canceller
set block_masters {exc_canceller}

# outline: an L whose bounding box loses its south-east quarter to the converter pair
set die_width_target 3200
set die_height_target 2700
set core_margin_x 5.52
set core_margin_y 5.44
# channels between macros: 60 um, rounded up to whole sites
set macro_channel [expr {ceil(60 / $site_width) * $site_width}]
set sram_sizes {
    sky130_sram_2kbyte_1rw1r_32x512_8 {683.1 416.54}
    sky130_sram_1kbyte_1rw1r_32x256_8 {479.78 397.5}
}

# An SRAM whose top edge lies 0.8 to 1.5 um above a multiple of 6.9 um routes at its pins;
# others overflowed. The SRAM rows are placed on such edges, counted from the core top less the inset.
set sram_edge_step 6.9
set sram_edge_offset 1.0
set core_rows [expr {round(($die_height_target - 2 * $core_margin_y) / $row_height)}]
while {fmod($core_margin_y + $core_rows * $row_height, $sram_edge_step) < 0.8
        || fmod($core_margin_y + $core_rows * $row_height, $sram_edge_step) > 1.5} {
    incr core_rows -1
}
set core_sites [expr {round(($die_width_target - 2 * $core_margin_x) / (2 * $site_width)) * 2}]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list \
    $core_left $core_bottom [expr {$notch_x - $core_margin_x}] $core_bottom \
    [expr {$notch_x - $core_margin_x}] [expr {$notch_y + $core_margin_y}] $core_right [expr {$notch_y + $core_margin_y}] \
    $core_right $core_top $core_left $core_top]

# macros: instances found by master and a pattern on their name, lower-left corner, orientation.
# Port 0 (data, address and controls on one long edge) faces the logic that drives it.
proc sram_top_below {limit} {
    global sram_edge_step sram_edge_offset
    return [expr {floor(($limit - $sram_edge_offset) / $sram_edge_step) * $sram_edge_step + $sram_edge_offset}]
}
proc sram_top_above {limit} {
    global sram_edge_step sram_edge_offset
    return [expr {ceil(($limit - $sram_edge_offset) / $sram_edge_step) * $sram_edge_step + $sram_edge_offset}]
}
lassign [dict get $sram_sizes sky130_sram_2kbyte_1rw1r_32x512_8] wide_length wide_depth
lassign [dict get $sram_sizes sky130_sram_1kbyte_1rw1r_32x256_8] small_length small_depth

# The SRAMs keep an inset from the core's edges. The idle port's pins, and on the corner SRAMs
# port 0's controls, lie on the sides that face those edges, and with the SRAMs flush the global
# router found no room to reach them (overflow of 1,771, run core-route-1).
set sram_inset 20
set sram_left [expr {$core_left + $sram_inset}]
set north_row_y [expr {[sram_top_below [expr {$core_top - $sram_inset}]] - $wide_depth}]
set south_row_y [expr {[sram_top_above [expr {$core_bottom + $sram_inset + $wide_depth}]] - $wide_depth}]
set ofdm3_x [expr {$core_right - $sram_inset - $wide_length}]

# Every SRAM stays upright or flipped. Turned by 90 degrees, the macros' met4 pins lay on upright
# edges, where the router left about 700 markers and 3 shorts (run signoff-core-1). The composite
# pair on the west edge and the third correlator SRAM over the second therefore face each other
# across a double channel, which holds the registers beside both port-0 edges.
set facing_channel [expr {2 * $macro_channel}]
set composite0_top [sram_top_below [expr {$north_row_y - $macro_channel}]]
set composite1_top [sram_top_below [expr {$composite0_top - $wide_depth - $facing_channel}]]
set history2_top [sram_top_above [expr {$south_row_y + $wide_depth + $facing_channel + $small_depth}]]

set macro_plan [list \
    sky130_sram_2kbyte_1rw1r_32x512_8 *ofdm0* $sram_left $north_row_y R0 \
    sky130_sram_2kbyte_1rw1r_32x512_8 *ofdm1* [expr {$sram_left + $wide_length + $macro_channel}] $north_row_y R0 \
    sky130_sram_2kbyte_1rw1r_32x512_8 *ofdm2* [expr {$ofdm3_x - $macro_channel - $wide_length}] $north_row_y R0 \
    sky130_sram_2kbyte_1rw1r_32x512_8 *ofdm3* $ofdm3_x $north_row_y R0 \
    sky130_sram_2kbyte_1rw1r_32x512_8 *fm0* $sram_left [expr {$composite0_top - $wide_depth}] R0 \
    sky130_sram_2kbyte_1rw1r_32x512_8 *fm1* $sram_left [expr {$composite1_top - $wide_depth}] MX \
    sky130_sram_2kbyte_1rw1r_32x512_8 *hist0* $sram_left $south_row_y MX \
    sky130_sram_2kbyte_1rw1r_32x512_8 *hist1* [expr {$sram_left + $wide_length + $macro_channel}] $south_row_y MX \
    sky130_sram_1kbyte_1rw1r_32x256_8 *hist2* [expr {$notch_x - $core_margin_x - $sram_inset - $small_length}] \
        [expr {$history2_top - $small_depth}] R0 \
]

# The canceller takes the elbow with its south-east corner at the notch corner, one channel
# away so that the receive front end and the DAC registers have room beside it.
set block_plan [list exc_canceller * lr [expr {$notch_x - $core_margin_x - 30}] [expr {$notch_y + $core_margin_y + 30}] R0]

# pins: patterns, edge from (x y) to (x y), start and end as fractions of that edge
# The STL and 1PPS pins take a window of 350 um in the middle of the free west edge.
set stl_window_middle [expr {($south_row_y + $wide_depth + $composite1_top - $wide_depth) / 2}]
set stl_window_bottom [expr {$stl_window_middle - 175}]
set stl_window_top [expr {$stl_window_middle + 175}]
set ring_channel_left [expr {$sram_left + 2 * $wide_length + $macro_channel + 20}]
set ring_channel_right [expr {$ofdm3_x - $macro_channel - $wide_length - 20}]
set pin_plan [list \
    {clk_stl rst_stl_n pps_in stl_valid stl_ready stl_data*} \
        [list 0 $stl_window_bottom 0 $stl_window_top] 0.0 1.0 \
    {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
        [list $ring_channel_left $die_height $ring_channel_right $die_height] 0.0 0.42 \
    {test_mode scan_en scan_in* scan_out*} \
        [list $ring_channel_left $die_height $ring_channel_right $die_height] 0.46 1.0 \
    {clk_smp rst_smp_n dac_strobe dac_i* dac_q*} \
        [list $notch_x $notch_y $die_width $notch_y] 0.01 0.25 \
    {clk_adc rst_adc_n adc_data*} \
        [list $notch_x $notch_y $notch_x 0] 0.01 0.15 \
]

# power grid: rails on met1, straps on met4 and met5, SRAM rings joined from met5
set supply_power vccd1
set supply_ground vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met4_strap_offset 13.6
set met5_strap_width 3.2
set met5_strap_pitch 40.8
set met5_strap_offset 10.2
set supply_pin_layers {met5}

# placement
set place_density 0.55
# The timing-driven placer took four times as long here and left less slack after repair
# than the untimed one (runs core-place-1 and core-place-a).
set timing_driven_placement 0

# clock trees: clk_smp trunks from the notch corner and hand balancing after the local trees
set clock_plan_script flow/exc_core.clock_trunks.tcl
set clock_balance_script flow/exc_core.clock_balance.tcl
set clock_trim_script flow/exc_core.clock_trim.tcl

# routing
# The scan inputs and the transmit samples into the canceller kept antenna misses on met2 with
# 22 diodes each after the detailed routes' repair (17 nets, run signoff-core-2), so the global
# routes are repaired as well, where a long run can move up a layer.
set global_antenna_repair 1

