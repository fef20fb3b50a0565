set design exc_canceller
set clock_period 11.997
set sdc_func constraints/exc_canceller.func.sdc
set sdc_shift constraints/exc_canceller.shift.sdc

# synthesis
# The multipliers take radix-4 Booth partial products and Kogge-Stone carries, and ABC maps for
# area (abc_area.script): 20,192 cells, where the top's delay mapping gave 33,138 and the area
# mapping with Yosys's own multipliers and carries missed 11.997 ns by 3.6 ns at ss once placed
# (run canceller-synth-area).
set synth_options {-booth -extra-map +/choices/kogge-stone.v}
set abc_script flow/scripts/abc_area.script
set synth_blackboxes {}
set sram_masters {}
set block_masters {}

# floorplan
# The outline is frozen at the size that release 1.1 took from 53% of its synthesized area:
# 1,510 sites by 255 rows, a die of 705.64 x 704.48 um. At 53% the placer could still spread
# the cells (below 0.65 it stopped with GPL-0302), and the tree and repair took it to 68%, with
# 91% in the corner under the test pins (run canceller-route-3).
set core_size {1510 255}
set core_margin_x 5.52
set core_margin_y 5.44

# The block sits with its south-east corner at the converter notch: the transmit and
# receive samples arrive from the east and south next to that corner, the cancelled
# output leaves south-west towards the correlator, and the register bits and scan
# come down from the ring and test pins above the north-east corner.
# pins: port patterns, edge, start and end as fractions of the edge (west to east, south to north)
set pin_plan {
    {clk_smp rst_smp_n}                     east  0.02 0.06
    {slot_start tx_i* tx_q*}                east  0.08 0.55
    {rx_valid rx_i* rx_q*}                  south 0.55 0.97
    {err_valid err_i* err_q*}               south 0.10 0.50
    {adapt coef_clear step*}                north 0.55 0.70
    {test_mode scan_en scan_in* scan_out*}  north 0.72 0.95
}

# power grid: rails on met1, straps on met4 that carry the block pins
set supply_power vccd1
set supply_ground vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met4_strap_offset 13.6
set supply_pin_layers {met4}

# placement
# The area-mapped netlist fills 47.6% of the frozen outline. At a density of 0.62 its banks
# gathered in the south-east beside the transmit and receive pins, where repair and the gate
# clones took them to 85 to 92% and the first global route overflowed by 7,058 (run
# canceller-route-area-1). The placer raises 0.52 to the lowest density it can reach, 0.56.
set place_density 0.52
# The gate clones of the coefficient and history banks and most of the tree, about 26,000 um2
# against 4,500 in the south, are added after placement in the north half under the control
# and test pins. That half reached 85 to 99% of its area locally after the ECO, where resized
# cells found no free site near their nets (run canceller-eco-6). That half therefore carries a
# partial blockage at 80% during global placement: left, bottom, right and top as fractions of
# the core, and the blockage's maximum density in percent.
set place_reserved_regions {{0.0 0.58 1.0 1.0 80}}
set timing_driven_placement 1

# clock tree: leaf buffers of ten registers, then levels of up to eight within a span that
# doubles with each level
set clock_tree_leaf {sky130_fd_sc_hd__clkbuf_8 10 120}
set clock_tree_levels {
    {sky130_fd_sc_hd__clkbuf_16 8 300}
    {sky130_fd_sc_hd__clkbuf_16 8 600}
    {sky130_fd_sc_hd__clkbuf_16 8 1200}
}
set clock_tree_root_fanout 4

# global route
# met3 and met4 keep no tracks back in the canceller: with 0.1 and 0.05 its global route still
# overflowed by 60, most of it on met3 and met4 under the test pins (run canceller-route-area-2).
set route_adjustments {met1 0.5 met2 0.35 met3 0.0 met4 0.0}

# Antennas are repaired on the global routes, in five iterations, and once more after the
# detailed route for what is left (run canceller-route-antenna-1: 1,884 diodes, then one clean
# detailed route with 36 nets over the ratio).
set global_antenna_repair 1
set global_antenna_iterations 5
