Implementation flow
===================

Each level is built from its RTL by the team's own Yosys and OpenROAD scripts, one script a stage, each stage saving its database under build/LEVEL/. The canceller is built first. Its LEF, written from its power grid stage, lets the top floorplan it as a macro, and one Liberty view per corner, timed on its final routes, times it inside the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes (in build/LEVEL/)
   * - synthesis
     - flow/scripts/synth.tcl (Yosys)
     - the RTL, the cell Liberty file at ss, the SRAMs' Liberty files
     - synth.v, synth_stat.txt
   * - floorplan
     - flow/scripts/floorplan.tcl
     - synth.v, the functional SDC, at the top the canceller's LEF
     - floorplan.odb
   * - power grid
     - flow/scripts/pdn.tcl
     - floorplan.odb
     - pdn.odb
   * - global placement
     - flow/scripts/global_place.tcl
     - pdn.odb, the functional SDC
     - global_place.odb
   * - scan stitching
     - flow/scripts/scan.tcl
     - global_place.odb, the functional SDC
     - scan.odb, scan_chains.txt
   * - placement
     - flow/scripts/place.tcl
     - scan.odb, the functional SDC
     - place.odb, reports/place_setup_ss.rpt, place_hold_ff.rpt, place_electrical.rpt
   * - clock tree
     - flow/scripts/cts.tcl with flow/scripts/clock_tree.tcl, and at the top flow/exc_core.clock_trunks.tcl and flow/exc_core.clock_balance.tcl
     - place.odb, the functional SDC, at the top the canceller's clock_arrivals_ss.txt
     - cts.odb, clock_latency.txt, reports/cts_latency.rpt, cts_setup_ss.rpt, cts_hold_ff.rpt, cts_skew.rpt, hold_cells.txt
   * - global route
     - flow/scripts/global_route.tcl
     - cts.odb, the functional SDC
     - global_route.odb, reports/route_congestion.rpt, route_congestion_repair.rpt, route_congestion_final.rpt, global_route_setup_ss.rpt, global_route_electrical.rpt, route_antenna_global.rpt
   * - detailed route
     - flow/scripts/route.tcl
     - global_route.odb
     - route_first.odb (before the antenna round), route.odb, reports/route_drc.rpt, route_antenna.rpt
   * - extraction
     - flow/scripts/extract.tcl
     - route.odb
     - spef/ss.spef, tt.spef and ff.spef
   * - ECO
     - flow/scripts/eco.tcl
     - route.odb, spef/, the functional SDC
     - eco.odb, reports/eco_drc.rpt, eco_antenna.rpt
   * - extraction of the ECO
     - flow/scripts/extract.tcl (EXTRACT_SOURCE=eco)
     - eco.odb
     - spef_eco/ss.spef, tt.spef and ff.spef
   * - second ECO pass
     - flow/scripts/eco.tcl (ECO_PASS=2)
     - eco.odb, spef_eco/, the functional SDC
     - eco2.odb, reports/eco2_drc.rpt, eco2_antenna.rpt
   * - extraction and third ECO pass
     - flow/scripts/extract.tcl (EXTRACT_SOURCE=eco2), flow/scripts/eco.tcl (ECO_PASS=3)
     - eco2.odb, spef_eco2/, the functional SDC
     - spef_eco2/, eco3.odb, reports/eco3_drc.rpt, eco3_antenna.rpt
   * - extraction and fourth ECO pass (exc_core only)
     - flow/scripts/extract.tcl (EXTRACT_SOURCE=eco3), flow/scripts/eco.tcl (ECO_PASS=4)
     - eco3.odb, spef_eco3/, the functional SDC
     - spef_eco3/, eco4.odb, reports/eco4_drc.rpt, eco4_antenna.rpt
   * - finish
     - flow/scripts/finish.tcl
     - eco4.odb at the top, eco3.odb in the canceller
     - final.odb, final.def, final.v, final_spef/ss.spef, tt.spef and ff.spef
   * - GDS
     - flow/scripts/gds.py (KLayout)
     - final.def, the LEFs, the kit's cell and SRAM GDS, at the top the canceller's final.gds
     - final.gds
   * - views (canceller)
     - flow/scripts/abstract.tcl
     - pdn.odb for the LEF, the final database and final_spef/ for the other views
     - exc_canceller.lef, exc_canceller.antenna.lef, exc_canceller_ss.lib, _tt.lib, _ff.lib

The settings of the kit are in flow/sky130hd.tcl and those of each level in flow/exc_canceller.tcl and flow/exc_core.tcl, which every stage reads. flow/scripts/setup.tcl loads the three corners and the macro views, and flow/scripts/rc.tcl sets the wire parasitics. Every OpenROAD stage of the top reads the canceller's LEF and its three Liberty views through that setup.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - make synth-canceller, make synth-core
     - synthesis of one level
   * - make floorplan-canceller to make route-canceller, make floorplan-core to make route-core (floorplan, pdn, global-place, scan, place, cts, route)
     - a level through that stage, the top after the canceller's LEF and, from placement on, its Liberty views
   * - make final-canceller, make final-core
     - a level through its GDS
   * - make abstract-canceller
     - the canceller's Liberty views, from the stage that ABSTRACT_SOURCE names (default final), and its LEF with antenna areas
   * - ECO_REPAIR=0 with any target that builds the ECO stage
     - the ECO stage reports the extracted timing and changes nothing
   * - make views
     - the hand-off views of both levels in build/views/, then the Liberty check of each
   * - make liberty-check, make liberty-check-bad
     - the Liberty checks alone, and the check on a canceller view with one arc edited, which must fail
   * - make converter-timing, make converter-timing-bad
     - exc_core timed against the converter views, and the same with a wrong DAC view, which must fail
   * - make floorplan-check
     - scripts/check_floorplan.tcl on both levels' placed databases
   * - make ci-flow
     - the canceller through scan stitching, then the floorplan check of that database

A stage is redone when the content of its inputs changes (its script, the settings, the SDC, the RTL or the previous stage's database), not their dates. Each stage keeps a hash of its inputs in build/LEVEL/STAGE.hash, which is rewritten only when the hash differs. The variables that change a stage's result are hashed with it: TIMING_DRIVEN into global placement, ECO_REPAIR into the ECO stage and ABSTRACT_SOURCE into the canceller's views. Placement, the clock tree and routing repeat exactly only at a fixed thread count. Each level therefore has its own count (THREADS_exc_canceller and THREADS_exc_core, 8 each), and the detailed route stage runs on THREADS_route (8) at both levels. Each session's log is build/LEVEL/STAGE.log.

A stage stops with an error on a constraint that matches nothing (a warning of the STA that an object was not found, while the SDC is read), on a check_setup finding after global placement, placement, the clock tree and the global route, and on an unconnected supply shape (check_power_grid). The one finding accepted is an unclocked clk1 on an SRAM. Port 1 of every SRAM is idle with its clock tied low, and the Liberty view keeps clk1 a clock pin. The macro positions are held to the plan by the floorplan check.

make ci-flow places without timing, which takes the canceller's global placement from about 11 minutes to 2, and the whole target to about 3 minutes. CI checks constraints, macros and supplies there, not slack.

Synthesis
---------

The RTL is read by slang, all of rtl/\*.v, with the level's module as top, and flattened. At the top exc_canceller is a black box that keeps only its ports. Logic is mapped at the slow corner (ss, 1.60 V, 100 C). exc_core is mapped with flow/scripts/abc.script, which maps for delay against the clock period. exc_canceller's multipliers are built from radix-4 Booth partial products (synth -booth) and its carries with Kogge-Stone prefix trees (Yosys's kogge-stone.v, given to synth as -extra-map), and flow/scripts/abc_area.script then maps for area. That took the canceller from 33,138 to 20,192 cells, where the area mapping on Yosys's own multipliers and ripple carries missed 11.997 ns by 3.6 ns once placed (canceller chapter, Size, and runs/area-recovery.rst). Each level names its options and script (synth_options, abc_script). Registers are named after their RTL signal with a _reg suffix (u_coef.coef_i[162]_reg), so that constraints, scan stitching and equivalence can find them. The clock gates stay the sky130_fd_sc_hd__sdlclkp_1 cells that exc_clock_gate instantiates.

Flops map only to dfxtp, dfrtp and dfstp, the three kinds with a scan twin of one output. At the floorplan each is swapped for sdfxtp, sdfrtp or sdfstp of the same drive, with SCE on scan_en and SCD on its own Q, so that placement and timing carry the scan multiplexer before the chains exist. Stitching the chains rewires SCD only.

Parasitics
----------

Wire resistance and capacitance per layer are taken from the kit's OpenRCX rules, the ones sign-off extracts with: max for ss, nom for tt and min for ff. For each layer the resistance is the rules' value at minimum width, and the capacitance is the coupling to both neighbours at the layer's track spacing plus the fringe, averaged over the rules' tables for the layers above and below. Placement estimates use met2 and met3 for signals. Clock wires are estimated from the met3 and met4 rules at a neighbour spacing of 1.5 um, about 0.118 fF/um at ss against about 0.2 at track spacing, because extraction gave the top's long upper clock nets 50 to 70% of the capacitance at track spacing (run signoff-core-9), and the tree balanced on the higher figure routed its west arm 0.3 to 0.4 ns early. Via resistances are the platform's. From the extraction stage on, timing reads extracted SPEF instead.

Constraints
-----------

constraints/ holds one SDC per level and mode. Each is arranged by clock and interface, with the reason for every exception above it. Both modes carry 5% derates early and late on cells and nets, 10% on the SRAMs, which have a typical view only, 0.36 ns of setup and 0.05 ns of hold uncertainty, a sky130_fd_sc_hd__buf_4 driver on every input, 10 fF on every output, and a 1.0 ns transition limit. The limit stands in for the SRAMs' own 0.04 ns pin limit, which no driver meets at ss. The flow therefore reads a copy of the SRAM views without it (build/exc_core/views).

.. list-table:: exc_core clocks and ports in func
   :header-rows: 1

   * - Clock or port
     - Constraint
   * - clk_smp, clk_adc, clk_stl, clk_ring
     - 11.997, 23.994, 16.0 and 40.0 ns. clk_adc has the same phase as clk_smp, and every path between them is timed single-cycle.
   * - adc_data
     - input 0.5 to 8.4 ns against clk_adc at the pin
   * - dac_i, dac_q, dac_strobe
     - output -0.6 to 4.2 ns against clk_smp at the pin
   * - stl_data, stl_valid, stl_ready
     - 8.8 ns against the mean clk_stl arrival at the registers
   * - ring_in_*, ring_out_*
     - 18 ns against the mean clk_ring arrival at the registers
   * - scan_in, scan_out
     - 30% of the period against the mean arrival of the clock of their chain
   * - pps_in, rst_*_n
     - bounded to one clk_smp period, no hold check
   * - clk_stl and clk_ring against clk_smp
     - each direction bounded to one period of the receiving clock, no hold check

The scan ports are assigned to chains by the plan's count: chains 0 to 7 run through the canceller (exc_core passes scan_in[7:0] to it), 8 to 11 through the rest of clk_smp, 12 and 13 through clk_stl, 14 through clk_adc and 15 through clk_ring. Stitching must keep that order or change both SDCs.

In shift every clock is 50 ns, scan_en and test_mode are 1, and the scan and functional ports are constrained at 30% of the period against the mean arrival of their own clock. The tester holds every reset inactive through shift, so the shift SDC sets rst_smp_n, rst_adc_n, rst_stl_n and rst_ring_n to 1 by case analysis, and the registers' reset pins carry no recovery or removal check in that mode. pps_in and the crossings keep their bounds, so no functional crossing asks for hold repair in shift.

The SDCs are read the same way in a flow session and in sign-off. Before the clock tree (clock_tree_built unset) clocks are ideal and at_mean_arrival gives the bare clock. The flow leaves scan_en and test_mode free after reading the SDC, so that repair also sees the shift nets, and holds them in the functional mode for its timing reports.

Canceller port budgets
~~~~~~~~~~~~~~~~~~~~~~

The canceller's ports are budgeted against the mean clk_smp arrival at its registers, as fractions of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - inputs (tx_*, rx_*, slot_start, rx_valid, adapt, coef_clear, step, rst_smp_n, scan)
     - 30%, 3.60 ns
     - 70% less the uncertainty
   * - outputs (err_*, err_valid, scan_out)
     - 40%, 4.80 ns
     - 60% less the uncertainty

The transmit and receive samples come from the modulator's DAC register and the receive front end's transfer register, which sit beside the notch corner within about 300 um of the block's east and south pins. At ss a register's clock-to-output is about 0.5 to 0.8 ns, and 300 um of buffered met2 and met3 about 0.5 ns, so the top needs about 1.3 ns of the 3.6. The control bits and the step size come from registers that are static for whole frames. The cancelled output is registered inside the block and goes to the correlator in the west arm, about 1 mm away. That takes some 1.5 ns of buffered wire and 0.2 ns of setup, within the 4.8 ns left to the top. Minimum delays are 0, which holds every port's own hold check.

Floorplan of exc_core
---------------------

The outline is a polygon, the L of the bounding box less its south-east quarter. Every stage that the flow runs accepts it, and a small design with the same outline went through the power grid, the clock tree and detailed routing without a violation (run polygon-outline). Pins on the two inner edges of the notch are then on the die's boundary like the others.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - die
     - 3,199.76 x 2,662.88 um bounding box
     - 6,932 sites and 975 rows in the core, each side 5.52 um (x) and 5.44 um (y) inside the die
   * - notch
     - 1,599.88 x 1,331.44 um, south-east
     - half the width and half the height
   * - L area
     - 6.390 mm2
     - three quarters of the box
   * - standard cells
     - 0.221 mm2 top, 0.256 mm2 canceller
     - synthesized and scan-swapped, before repair
   * - SRAMs
     - 2.467 mm2
     - 8 x 683.1 x 416.54 um and 479.78 x 397.5 um
   * - utilization
     - 46.1%
     - (0.221 + 0.256 + 2.467) / 6.390

The synthesis with the canceller at 32 taps (54,000 cells in both levels) keeps the planned box. Its cells take 0.48 mm2 with the scan flops, where 0.5 mm2 was planned. The height was then set to 975 rows, the nearest row count below 2.7 mm at which the core's top edge lies 0.8 to 1.5 um above a multiple of 6.9 um (0.94 um). Every SRAM's top edge is put 1.0 um above such a multiple. On this kit a top edge 0.8 um above such a multiple routed, and 2.5 and 3.6 um above overflowed.

Every SRAM is upright or flipped, with port 0 facing the logic that drives it. Turned by 90 degrees, an SRAM's met4 pins lie on upright edges, where the router reached them only with wrong-way met4 and left about 700 markers and 3 shorts (run signoff-core-1). The four OFDM delay SRAMs stand upright in a row along the north edge, port 0 facing south. Below u_delay_ofdm0 on the west edge, the two composite delay SRAMs face each other across a double channel. u_delay_fm0 is upright with port 0 facing south, and u_delay_fm1 is flipped with port 0 facing north. The two large correlator SRAMs are flipped along the south edge of the west arm, port 0 facing north. u_corr_hist2 stands upright over u_corr_hist1 across a double channel, its port 0 facing south, with its east edge 20 um inside the core's edge along the notch. The double channels hold the registers beside both port-0 edges.

.. list-table:: Macro positions (lower-left corner, um), from flow/exc_core.tcl
   :header-rows: 1

   * - Instance
     - Orientation
     - Port 0 faces
     - x
     - y
   * - u_delay_ofdm0 to 3
     - R0
     - south
     - 25.30, 768.66, 1,747.54, 2,490.90
     - 2,220.26
   * - u_delay_fm0
     - R0
     - south
     - 25.30
     - 1,737.26
   * - u_delay_fm1
     - MX
     - north
     - 25.30
     - 1,199.06
   * - u_corr_hist0, hist1
     - MX
     - north
     - 25.30, 768.66
     - 26.06
   * - u_corr_hist2
     - R0
     - south
     - 1,094.34
     - 569.50
   * - u_canceller
     - R0
     -
     - 883.66
     - 1,368.16

The macros are found by master and by a pattern on their instance name (``*ofdm0*``), not by their hierarchical path. The SRAMs keep 20 um from the core's edges. The idle port's pins, and on the corner SRAMs port 0's controls, face those edges, and with the SRAMs flush the global router found no room to reach them (overflow of 1,771, run core-route-1). Every strip under 30 um between a macro and the core's edge carries a hard placement blockage, and the taps that fall in it are removed. A row shares its n-well with one neighbour and its p-well with the other, so a free row beside a strip can lose the taps of its neighbour, and the short rows there may have none of their own. The floorplan therefore adds a tap to every free row wherever neither the row nor the neighbour on either side has one within 14.5 um, against the 15 um that the kit allows. Five such taps are added at the top and none in the canceller. Without them one cell beside u_delay_fm0 had no tap on its p-well (run signoff-core-3). With repair buffers and registers in the strip beside the composite SRAMs, the first global route overflowed by 219 on met1 and met2 there (run core-route-6), and with the blockage by none. Channels between macros are at least 60 um, rounded up to whole sites (60.26 um), and every channel up to 100 um wide carries a soft placement blockage. The double channels are 121.66 um between the composite SRAMs and 126.90 um under u_corr_hist2. They are wider than 100 um, so they carry no blockage and leave room for the port-0 registers of both SRAMs. The 295.78 um gap between u_delay_ofdm1 and ofdm2 is no channel. It holds the ring and test pins and their logic. The canceller sits with its south-east corner about 30 um inside the core's edges at the notch corner, which leaves room beside it for the receive front end and the DAC registers.

.. list-table:: Pin windows
   :header-rows: 1

   * - Ports
     - Edge
     - Window (um)
   * - clk_stl, rst_stl_n, pps_in, stl_valid, stl_ready, stl_data
     - west, 350 um in the middle of the free edge between u_corr_hist0 (top at 442.60) and u_delay_fm1 (bottom at 1,199.06)
     - y 645.83 to 995.83
   * - clk_ring, rst_ring_n, ring_in_*, ring_out_*
     - north, in the gap between u_delay_ofdm1 and ofdm2
     - x 1,471.98 to 1,579.42
   * - test_mode, scan_en, scan_in, scan_out
     - north, same gap
     - x 1,589.65 to 1,727.78
   * - clk_smp, rst_smp_n, dac_strobe, dac_i, dac_q
     - north edge of the notch, from its corner
     - x 1,615.88 to 1,999.85
   * - clk_adc, rst_adc_n, adc_data
     - west edge of the notch, from its corner
     - y 1,318.13 to 1,131.72

Pins are spread in name order over their window, on met3 on upright edges and on met2 on level edges, at track centres, each 0.8 um long into the die from its edge. On the notch's two inner edges the die lies on the other side than on the outer edges, and the floorplan script finds that side from the outline. clk_smp is the first pin from the notch corner.

Floorplan of exc_canceller
--------------------------

The canceller's outline is frozen at 1,510 sites by 255 rows, a die of 705.64 x 704.48 um, which release 1.1 sized for 53% utilization of its synthesized, scan-swapped cells. At 57% (a die of 680.80 x 680.00 um) the placer could not spread that netlist below a density of 0.65, and after repair and the tree one corner under the north pins held 91% cell area and overflowed the first global route (run canceller-route-3). The area-mapped netlist of release 1.2 fills 47.6% of the outline after scan stitching. Its pins face the top's logic around its south-east corner, which sits at the notch corner. The clock, reset, slot start and transmit samples are on the east edge next to that corner, and the receive samples on the south edge next to it. The cancelled output is on the south edge towards the correlator, and the register bits and scan on the north edge under the ring and test pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - exc_core
     - exc_canceller
   * - met1
     - rails, 0.48 um
     - rails, 0.48 um
   * - met4
     - straps 1.6 um wide, 54.4 um pitch, 13.6 um offset
     - straps 1.6 um wide, 54.4 um pitch, 13.6 um offset, the block's supply pins
   * - met5
     - straps 3.2 um wide, 40.8 um pitch, 10.2 um offset, the top's supply pins
     -

flow/scripts/pdn.tcl connects VPWR, VPB and vccd1 to vccd1 and VGND, VNB and vssd1 to vssd1, and builds the standard-cell grid with a via stack from met1 to met4 and, at the top, from met4 to met5. Every macro is upright or flipped, so the SRAM rings' met4 sides and the canceller's met4 straps run upright, and the top's met5 straps cross them. A macro grid for the orientations R0, R180, MX and MY, with a 2 um halo, puts met4 to met5 vias at those crossings. check_power_grid must then find every shape of both nets connected.

Repair at each stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - repair_design
     - Setup repair
     - Hold repair
   * - placement
     - placement estimate, ideal clocks
     - 20% slew and load margins, fanout limit 20
     - at ss, before legalization
     -
   * - clock tree
     - placement estimate, propagated clocks
     - 20% margins
     - 0.05 ns margin
     - 0.08 ns margin, new buffers up to 10% of the instances
   * - global route, first routes
     - global routes
     - 20% margins
     - 0.05 ns margin
     - 0.08 ns margin, up to 10%
   * - global route, final routes
     - global routes after the full re-route
     - 20% margins
     -
     -
   * - ECO
     - extracted detailed routes
     - 5% margins, after the leaf clock buffers
     - 0.02 ns margin, no pin swapping
     - 0.03 ns margin

Repair runs with scan_en and test_mode free and with the delay cells (clkdlybuf4s, dlygate, dlymetal) held back for hold repair, which alone may use them. Setup repair before the ECO is repair_setup (flow/scripts/setup.tcl). repair_timing strung up to 45 buf_1 rebuffer cells in a row on one branch of the canceller's coefficient update, 8.8 ns, and left the path failing (run canceller-place-area-1), so every rebuffer cell that another one drives is removed after the repair, and the repair runs again without buffering. In the canceller this took the placed slack at ss from -1.275 to -0.151 ns (run canceller-place-area-3). The margins of 20% keep a fifth of the slew and load limits in reserve, because routes come out longer than the placement's estimate, most of all under the canceller's congestion. The ECO's 5% covers only the new routes, since its parasitics show the routes as they are.

Placement
---------

Global placement is routability-driven at a target density of 0.52 in the canceller, which the placer raises to 0.56, the lowest it can reach, and 0.55 at the top. It is timing-driven in the canceller only. At the top the timing-driven placer took four times as long and left less slack after repair than the untimed one (+0.117 ns against +0.364 ns, runs core-place-1 and core-place-a), so the top sets timing_driven_placement to 0. The placer keeps none of its trial repairs, and it leaves nets of more than 500 loads (the resets and scan_en) to repair after placement, with their paths left out of its slack while it runs. Its trials strung buffers along one wire on such nets and stopped it on the top's reset net (run core-global-place-1).

In the canceller the tree stage adds about 26,000 um2 in the north half, where the coefficient and history banks lie under the control and test pins (their gate clones, about 15,500 um2, and most of the tree), against 4,500 um2 in the south half. Placed at a uniform density, the north half then held 85 to 99% of its area in 50 um bins after the ECO, and resized cells there found no free site near their nets (run canceller-eco-6). The level therefore sets place_reserved_regions, and the north 42% of its core carries a partial placement blockage at a maximum density of 80% during global placement only. In a trial placement this spread the cells to about 52% in both halves, where they had been about 63% in the north and 47% in the south. The placer ignores set_placement_padding on instances, which was tried first. The area-mapped netlist of release 1.2 gathered its banks in the south-east at a density of 0.62, and blockages that took capacity from the north pushed them back there. The lower uniform density spread them, to 57 to 69% after the tree, and the canceller's global route keeps no tracks in reserve on met3 and met4 (runs canceller-route-area-1 to -3).

The scan chains are stitched on the global placement (next section). The placement stage then buffers the ports with sky130_fd_sc_hd__buf_4, builds trees on the reset and scan enable nets with repair_design under the fanout limit, and repairs setup at ss before detailed placement and optimize_mirroring. Each sky130_fd_sc_hd__conb_1 tie cell keeps one site free on each side, since conb_1 beside some cells breaks npc.2. Timing is reported in the functional mode at ss with ideal clocks (reports/place_setup_ss.rpt and place_hold_ff.rpt), and the remaining slew, load and fanout violations in reports/place_electrical.rpt.

Scan chains
-----------

flow/scripts/scan.tcl stitches 16 chains, each within one clock domain: chains 0 to 7 in the canceller, and at the top 8 to 11 on clk_smp, 12 and 13 on clk_stl, 14 on clk_adc and 15 on clk_ring. A flop's domain is found by tracing its clock pin back through buffers, inverters and clock gates to a clock port. Each domain's flops are cut by x into as many regions of equal count as it has chains, and each chain runs down the west half of its region and back up the east half, so that both ends lie towards the scan pins on the north edge. Every synchronizer first stage shifts straight into its own second stage, so none ends a chain. No chain changes clock or edge, so none needs a lockup latch, and the stage stops with an error if one would. The ties that held scan_out low are removed. build/LEVEL/scan_chains.txt lists every chain's flops in shift order.

.. list-table:: Chains (run record Scan chains and the shift simulation)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - 0 to 7
     - exc_canceller
     - clk_smp
     - 450 or 451
   * - 8 to 11
     - exc_core
     - clk_smp
     - 767
   * - 12, 13
     - exc_core
     - clk_stl
     - 526, 527
   * - 14
     - exc_core
     - clk_adc
     - 687
   * - 15
     - exc_core
     - clk_ring
     - 189

The longest chain sets the load time of a pattern, 767 shifts or 38.4 us at 20 MHz.

Clock trees
-----------

The clock tree stage builds clk_smp's tree itself, from the sinks up, at both levels (flow/scripts/clock_tree.tcl), and leaves clk_adc, clk_stl and clk_ring to the tool's builder. The structure and its budget are given in the clocking chapter of the specification. The steps are:

#. Every sdlclkp gate becomes an sdlclkp_4 and is split into clones. Its registers are halved along the longer side of their bounding box until each part holds at most six registers within a span (width plus height) of 100 um. The largest part keeps the original gate, moved to the part's centre, and every other part gets a clone (GATE_clone_N, driving GATED_NET_clone_N) at its centre with the gate's clock, enable and scan enable. The canceller's 68 gates gave 718 clones in run canceller-cts-13.
#. clk_smp's pin gets a clkbuf_16 root beside it (clock_root, driving clock_root_net). At the top, flow/exc_core.clock_trunks.tcl first takes the canceller's clock pin off clk_smp, so that it is not a sink of the tree.
#. The registers on the root's net that no gate drives are grouped ten at a time within 120 um, each group behind a clkbuf_8 leaf buffer (clock_tree_leaf_N) at its centre.
#. Clones, leaf buffers and macro clock pins are grouped level by level with the sizes and spans of the level's settings (clock_tree_levels in flow/exc_canceller.tcl and flow/exc_core.clock_trunks.tcl), each group behind a clkbuf_16 (clock_tree_lN_M) at its centre, until the root drives at most clock_tree_root_fanout of them. At the top, a set of sinks that lies on both sides of a macro (an SRAM or the canceller) is first split at that macro, up to the widest level: grouped by distance alone, two branch nets joined sinks below the fm0 SRAM with sinks in the channel above it, and their routes went round the macro's end (0.31 and 0.22 pF for 682 and 458 um between their pins, registers behind them at 3.53 ns at ss, run core-build-area-1). A level whose sinks the macros would leave one to a group is grouped by distance alone, so that the levels always reduce towards the root.
#. From the root down, every buffer of the tree is moved to the point of its loads' bounding box nearest to its driver. Without this, a path from the root turned back at the centre of each group above it (run core-cts-4).
#. The tree is legalized, and the builder grows local trees on the other clocks' pins (clkbuf_4, 8 and 16, a clkbuf_16 at each root, clusters of up to 20 sinks within 60 um, no non-default rule, every gate clone a sink).

The builder hangs some registers on branch nets beside that branch's clock buffers, where they see the branch's long wire and slow edge (clock-pin slew of 190 ps at tt in run signoff-canceller-2). On every clock net that drives both clock buffers and registers other than clock gates, those registers are grouped, at most 20 within 60 um of the group's first register, and each group gets a clock buffer at its centre (clkleaf_N, driving clkleaf_net_N), a clkbuf_4 for up to 6 registers, a clkbuf_8 for up to 12 and a clkbuf_16 above. A clock buffer without an output net is one of the builder's dummy loads and does not make a branch. The trees are then legalized and a level's balancing script runs. The stage reads the SDC again with clock_tree_built set, so that the port budgets follow the tree (at_mean_arrival then gives each input and output a reference pin), and repairs slew and load, setup and hold with the settings in Repair at each stage before it legalizes again. It writes the mean latency of each clock at the level's registers at ss to build/LEVEL/clock_latency.txt as a report. The top balances the canceller against the arrivals of the canceller's final views instead (Views of the canceller), because with the clock wire estimate of the top's sparse upper levels the canceller's tree stage gave 1.906 ns, about 0.4 ns short of its routed registers.

At the top, flow/exc_core.clock_balance.tcl then does the following, each measured at ss with placement parasitics:

#. The canceller gets a trunk of its own, a clkbuf_16 between the pin and its clock pin.
#. The root's loads are shared out two to a clkbuf_16, the roots side by side at the pin (clock_root_N). One root drove four upper buffers along both arms, 0.447 pF in 0.722 ns with a slow edge into the next level (run core-cts-7).
#. A clock net whose input pins see more than 0.8 ns at ss gets a twin of its driver for the far half of its sinks (flow/scripts/clock_twin.tcl, the same split as in the ECO). The builder's level-one branch along the west arm reached 1.04 to 1.16 ns there and 1.24 ns after global route in release 1.0, against the 1 ns transition limit, and a twin added later in the ECO left the registers behind it up to 1 ns early (run signoff-core-3).
#. Every leaf net whose registers arrive more than 0.35 ns before the latest leaf (0.45 ns until run signoff-core-4, whose registers spread by 0.639 ns at ss) gets clkbuf_16 buffers between the net and its registers, one for each 0.2 ns, in up to three passes.
#. The canceller's trunk, or else the buffer in front of the top's roots, gets clkbuf_4 buffers until the canceller's registers (its pin's latency plus the mean arrival in the canceller's clock_arrivals_ss.txt) lie within 0.12 ns of the mean of the top's.
#. Each SRAM's clock pin gets clkbuf_4 buffers beside it, one a pass for every pin still early, until it lies within 0.175 ns (half the leaf band) below the mean of the top's registers, because the SRAM clock pins count in clk_smp's skew.
#. clk_adc gets clkbuf_4 buffers at its root until its registers at the crossing to clk_smp are within 0.12 ns of the clk_smp registers at that crossing, or until one more buffer would take that mean past 2.9 ns at ss. On the trees of the recovered canceller the routed clk_adc registers came out 0.22 to 0.27 ns later than this estimate (latest 3.167 ns at ss, run core-cts-macro-1), and the ECO's clock trim takes the last of these buffers out again where that happens. A lower cap here took buffers away beside the notch corner, and the global route then took clk_smp's root net round the canceller (run core-cts-macro-2). Each balance stops after 40 buffers.

Until release 1.0 a gate whose registers lagged the free registers took its clock from higher up the builder's tree. With clones that drive their registers directly the lag is gone, and the step loaded an upper net of the new tree with 23 gates (0.361 pF, run core-cts-5), so it was removed. The structures tried before, and the stage-by-stage paths of release 1.0, are in the run records Clock tree of exc_core, Canceller clock tree and Clock trees to the insertion budget.

Routing
-------

The global router takes signals on met1 to met4 and clocks on met3 and met4, and met5 carries power only. flow/scripts/global_route.tcl holds back part of each layer's tracks for pin access (met1 0.5, met2 0.35, met3 0.1, met4 0.05; with 0.2 and 0.15 on met3 and met4 the top overflowed by 20 at the SRAMs' control pins, run core-route-3). The canceller sets its own (route_adjustments), with nothing held back on met3 and met4 and routes with up to 100 congestion iterations. It reports setup at ss on the global routes, repairs slew and load, setup and hold, legalizes, and routes every net again. An incremental re-route of the moved nets had not ended after 15 minutes on the canceller, where the full route takes about 3 (run canceller-route-1).

The new routes can detour round congestion, on the canceller up to 1.5 mm on a net of 180 um (run signoff-canceller-2), and no repair has seen them yet. The stage therefore repairs slew and load once more on these final routes. Every cell placed so far is locked while the new cells are legalized, and the nets of the new and changed cells are routed again incrementally. reports/global_route_electrical.rpt lists the violations that remain. Antennas are checked on the global routes (reports/route_antenna_global.rpt). A level that sets global_antenna_repair runs repair_antennas there with a 30% ratio margin and the number of iterations that global_antenna_iterations gives (three by default), since only this repair can lift a long run to a higher layer (a jumper), and its diodes are placed before the detailed route instead of forcing a second one. The canceller does so with five iterations. Release 1.1's canceller had not repaired there, because the repair's re-route in the congested maze router had not ended after 20 minutes on its 180 violating nets (run canceller-route-1). On the recovered canceller, repair on the detailed routes alone placed 1,171 diodes after a clean first route, and the second route ended after 20 iterations with 178 violations (run canceller-build-area-1); with five iterations on the global routes the repair placed 1,868 diodes and 92 jumpers, the first detailed route ended clean in 28 minutes, and the one round after it placed 122 diodes for 32 nets and routed clean again in 21 minutes with 7 nets left for the ECO (run canceller-build-area-2). The top runs three iterations. Its scan inputs and transmit samples into the canceller kept antenna misses on met2 with 22 diodes each after the detailed routes' repair alone (17 nets, run signoff-core-2).

flow/scripts/route.tcl runs detailed_route on the global route's guides for at most 20 passes and saves route_first.odb. When check_antennas then finds a violation, one round of repair_antennas with sky130_fd_sc_hd__diode_2 (30% ratio margin) and a second detailed route follows. Each round routes the whole level again. The run-time copies of the SRAM LEFs and the canceller's LEF give every input an antenna gate area of 0.06 um2, which the kit's and the abstract's LEFs leave out, so that the repair sees the nets into the macros.

Extraction and ECO
------------------

flow/scripts/extract.tcl extracts the detailed routes' parasitics with each corner's OpenRCX rules (max for ss, nom for tt, min for ff) into build/LEVEL/spef/, and writes no database. With EXTRACT_SOURCE=eco it extracts the first ECO pass's database into build/LEVEL/spef_eco/ for the second. extract_parasitics drops the router's patches from the database in memory, and an ECO database written after it carried 883 met3 minimum-area markers (run signoff-canceller-1).

flow/scripts/eco.tcl reads the routed database with those parasitics and reports setup and hold at each corner. It then works in this order:

#. Slow clock leaves. Every clock net with a register clock pin over 140 ps at tt (the specification's limit is 150 ps) gets a twin of its driver, fed from the same net and placed at the centre of the far half of its sinks, which move to the twin. No stage is added, so the registers' latency hardly moves. On the canceller one leaf of nine registers spread over about 300 um had 160 ps (run canceller-eco-2). A clock branch whose far buffers and gates see more than 0.9 ns at ss gets a twin the same way. The canceller lowers that limit to 0.4 ns in its ECO settings (flow/exc_canceller.eco.tcl, which only the ECO reads, so that a change there redoes the ECO and not the stages before it): on the recovered canceller one level-3 branch of 1,114 registers carried 0.328 pF against 0.17 to 0.21 pF on the others, and its port registers arrived up to 0.376 ns after the mean at ss, against the 0.3 ns that sign-off allows (run signoff-canceller-17); a twin of it brought the latest register's distance from the mean from 0.399 to 0.206 ns in a scratch trial (run canceller-twin-trial-1). A net fed straight from a clock port gets no twin, since the twin would draw the port's net across the block.
#. Clock trim, at the top in the first two passes (flow/exc_core.clock_trim.tcl). The tree stage balances on estimated wires, and routed, one arm came out up to 0.4 ns early (clk_smp skew 0.919 ns at ss, run signoff-core-9), or upper nets that went round the canceller and the SRAMs came out up to 0.9 ns late. Arrivals are read at ss midway between early and late, as the clock report takes them, and the canceller's registers count with its pin's arrival plus the range in its clock_arrivals_ss.txt. The canceller is placed first: its registers spread by about 0.42 ns, so clkbuf_2 buffers (about 0.17 ns each) go ahead of its trunk until its latest register lies about 0.1 ns under the top's latest. Every clk_smp leaf whose earliest register then lies more than 0.45 ns before the latest register of either level gets clkbuf_8 buffers between its net and its registers, one for each 0.25 ns of the shortfall (rounded up, at most three), and every such SRAM clock pin the same beside the pin. Release 1.1 used clkbuf_16 steps (559 at the top). At ss on a load of 40 fF the Liberty tables give 0.280 ns and a slew of 0.105 ns for a clkbuf_8, against 0.272 ns and 0.080 ns for a clkbuf_16, at about half the area and power. Sinks are only delayed, so the latest register stays where the tree put it. clk_adc then gets clkbuf_16 buffers at its root for the skew at the crossing (the latest minus the earliest of the crossing registers of both clocks) over 0.45 ns, as long as its latest register stays within 2.95 ns. Where its latest register is already above 2.95 ns, the tree stage's clkbuf_4 buffers at its root are taken out instead, each counted at its own extracted delay, until the latest register is within 2.95 ns, as long as the crossing skew stays within 0.55 ns (one buffer of 0.21 ns in run core-build-area-2). The last buffer drives the root's two branches and is the largest step (0.329 ns at ss in run core-receive-mends-1, against 0.218 ns for the one before it). It goes first unless it would take the crossing skew past 0.55 ns, and the nearest inner one that keeps the skew within that goes instead. Each pass trims once, on its own extraction: the new nets have no extracted wires until the next pass, and timed again in the same pass they looked about 0.1 ns faster than they were, so that leaves collected up to four buffers and the latest register rose from 3.44 to 4.46 ns in a trial.
#. Long detours. Every signal net with a load over 0.95 ns at ss gets a buf_16 half way along its detailed route from the driver to that load, which drives the loads nearer to that point than to the driver. The route is read from the net's wires, split wherever a branch meets a segment, and searched for the shortest path. The top's router takes some nets round the canceller, whose abstract blocks met1 to met4, with up to 2.2 mm of wire for ends 0.7 to 1 mm apart, and repair_design buffers only along the straight line across the canceller (42 pins on eight nets over 1 ns at ss in run signoff-core-4).
#. Macro outputs over their load limit. An SRAM's read data pin allows 27.6 fF, and repair_design left one read data net that the router took round the crowded strip beside the SRAM's pins (54 fF of wire for loads 45 um away, 66.9 fF at the pin in run signoff-core-11). Every macro pin that the timing check lists over its capacitance limit gets a buf_4 beside it, which takes over all of the net's loads.
#. repair_design on the extracted parasitics, then setup repair and hold repair. These repairs buffer and size along the straight line between a net's pins, and see the nets that this stage has changed without extracted wires.
#. Legalization. Every cell that was placed before the stage is locked, and the new and resized cells are placed with one free site on each side, so that the routed neighbours' pins keep their access points. Without the padding the router stopped on DRT-1231 beside new cells.
#. Routing. Every signal and clock net of an added, resized or moved cell, and every leaf that lost sinks to a twin, loses its wires, and so does every other net with a wire on li1 or met1 (a segment or a via) within 0.2 um of such a cell, which would otherwise short to the cell's pins and rails. The router left such shorts in place (557 after 20 passes on the canceller, run canceller-eco-1b). These nets are routed again by the global router (incrementally) and the detailed router (20 passes), while the other nets keep their wires. The incremental global routes allow congestion (-allow_congestion). Without it, where the changed nets' new routes overflow, the global router also takes the wires off every net that crosses the overflowing tiles and routes those again: on the recovered canceller's first pass that was 382 nets that the ECO had not changed, all in the congested north-east corner, and the detailed route started from 21,764 violations and stood at 417 after two hours, its last iterations on one thread (run canceller-build-area-2). The same routed database routed again without changes ended clean in 21 seconds, since the detailed router keeps the wires it is given. With congestion allowed only the changed nets lose their wires, and the detailed router resolves the overflow that their guides leave; the same pass then started from 2,439 violations. The antenna repairs that follow route their diodes' nets incrementally too and take the same flag: without it the guides that the first repair saved in the overflowing tiles were marked congested, and the detailed router refused them (DRT-0352, run canceller-build-area-2).
#. Antennas. While check_antennas finds a violation, up to three rounds of diode repair and detailed routing follow (reports/eco_antenna.rpt).

The ECO then runs again, each pass (ECO_PASS=2, 3 and at the top 4) on the extraction of the pass before. A pass's repairs see a twin's new nets, and the diodes and routes of its antenna rounds, without extracted wires, and its routing can take a long net that crossed a new cell round the canceller again. In run signoff-core-3, with one pass, a twin left three correlator endpoints 0.094 ns short of hold at ff, and diodes added after the slew repair left three nets over 1 ns at ss. After two passes, three long nets rerouted by the second pass were over 1 ns at ss (worst 1.648 ns, run core-eco-5). With three passes the third found no net over 0.95 ns, and sign-off found none over 1 ns (worst 0.658 ns at ss, run signoff-core-7). On the release 1.1 canceller, whose clock gate clones leave less room, the third pass buffered a net that the second pass had left at 2.164 ns half way along its route, and the new routes left one net pair at 2.664 ns at ss, which only sign-off saw (run signoff-canceller-10). At the top a fourth pass repairs on the extraction of the third pass's routes, and the finish stage reads eco4.odb there. The canceller finishes from eco3.odb, because in the dense corner under its test pins each later pass rerouted into new long nets: a fourth pass left 20 pins over 1 ns and one clock pin at 218 ps at tt (runs canceller-eco-3 and signoff-canceller-11). The last pass's own changes are seen by sign-off only.

When the detailed router stops on a pin without an access point (DRT-1231) or leaves a net broken (DRT-0206), that net loses its wires too and the route runs again, up to eight times. The router prints a broken net's name outside the logger, so the stage also reads its own log (build/LEVEL/eco.log, eco2.log, eco3.log or eco4.log) for it. Any other error stops the stage.

A level can turn the changes off with eco_repair set to 0 in its settings, and ECO_REPAIR=0 on the make command line does the same for one build. Both passes then report the extracted timing and mend overlaps only. Neither level sets eco_repair.

Final database and GDS
----------------------

flow/scripts/finish.tcl fills the rows with sky130_fd_sc_hd__fill cells, connects every supply pin and fails on one left unconnected, and writes final.odb, final.def and the netlist final.v (no supplies, fill or taps). No decap cells are added, since decaps placed after routing can break spacing to the router's wires. It then extracts the final routes once per corner into build/LEVEL/final_spef/. The extraction stage's parasitics predate the ECO's changes, and extraction drops the router's patches from the database in memory, so it comes after the database is written. The canceller's timing views, the hand-off views and the converter timing read final_spef/.

flow/scripts/gds.py streams final.def with KLayout. It reads the technology and cell LEFs and the run-time macro LEFs in build/LEVEL/views/, and fills the cells from the kit's cell GDS, the SRAMs' GDS and at the top the canceller's final.gds. Every cell of the DEF is read as an empty placeholder that the GDS files fill (macro resolution mode 2). The SRAM LEFs have no FOREIGN statement, and in the reader's default mode their LEF pins and obstructions were drawn as the macros' layout, which the kit's GDS could then no longer replace (run record SRAM cells in the merged GDS). The script fails on a missing LEF or GDS, a warning from the DEF reader, a via without geometry, a shape on a layer outside the layer map, a cell without layout, or instance counts that differ from the DEF. No metal fill is added, because the kit's density deck bounds metal from above only and the chip adds its own fill.

Views of the canceller
----------------------

flow/scripts/abstract.tcl writes the canceller's views, one kind a session, chosen by VIEW.

.. list-table::
   :header-rows: 1

   * - VIEW
     - Database
     - Writes
     - Read by
   * - lef
     - pdn.odb
     - exc_canceller.lef
     - the top's flow, through a run-time copy with 0.06 um2 of gate area on every input
   * - antenna
     - the ABSTRACT_SOURCE database
     - exc_canceller.antenna.lef
     - the top's sign-off
   * - ss, tt, ff
     - the ABSTRACT_SOURCE database, with final_spef/ of that corner
     - exc_canceller_ss.lib, _tt.lib, _ff.lib, and from the final database clock_arrivals_ss.txt (tt, ff)
     - the top's flow and sign-off, the converter timing, and the top's clock balance and trim (the ss file)

The LEF is written from the power grid stage, since the canceller's pins, outline, supply straps and whole-layer obstructions are settled there, so the top can floorplan before the canceller is routed. write_abstract_lef starts its obstructions at the core's west edge, while the block's routes also use the 5.5 um margin west of it, so every obstruction that spans the core is widened to the whole die. Without this the top's router put met2 and met4 wires over the canceller's own (an LVS fault and three m4.2 markers, run signoff-core-8).

The antenna LEF is that abstract with the antenna areas of the block's pins, which write_abstract_lef leaves out. Each input gets the gate areas of the cell inputs on its net inside the block, and each output the diffusion area of its driver, as the kit's cell LEF gives them. A pin that reaches no cell is listed and left without an area, and a pin that reaches cells without an area stops the session.

The Liberty views are written one corner a session, because with several corners loaded every view got the slow corner's clock-to-output. Each session reads the finish stage's parasitics of its corner. An extraction in the same session fills only the database, and views timed that way had no wire delay (0.016 pF on clk_smp against 0.131 pF extracted, run liberty-check-1). Nothing may be timed before write_timing_model, so the session reads only the SDC's clocks, case analysis and derates. It cuts the SDC before its port budgets, which time the design to find the mean clock arrival, and drops set_load, because a model timed with the output load kept its delay in the clock-to-output (48 ps at ss) and the top adds its own load. With timing_view set the SDC also leaves out its driving cells, which write_timing_model would count into every arc. The supply pins are taken out of the views, and an output that a tie cell drives inside the block (scan_out until the chains are stitched) is written as a constant. After the view is written, a session on the final database also writes each clock's register arrivals behind its pin (earliest, latest and mean, each midway between early and late) to clock_arrivals_CORNER.txt, with a clkbuf_16 driving the pin as at the top. An ideal edge gave arrivals 0.075 ns earlier at ss than sign-off's buf_4 driver. ABSTRACT_SOURCE can name an earlier stage, whose parasitics are estimated, and CI times the top's early run with views from the canceller's global placement.

Hand-off views
--------------

make views writes each level's hand-off views into build/views/LEVEL/ from its final files in build/, or in the folder that VIEWS_SOURCE names. Each view is redone when the content of its inputs changes, with its hash and log in build/views/state/. The top's SDC is timed with the canceller's hand-off Liberty view of the same corner, and the top's Liberty is written from a flat OpenSTA session of both levels' final netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Script
     - Content
   * - LEVEL.v, LEVEL.gds
     - copies
     - final.v and final.gds
   * - LEVEL_CORNER.spef
     - copy
     - final_spef/CORNER.spef
   * - LEVEL.lef
     - scripts/view_lef.tcl
     - the abstract of final.odb, with the antenna gate and diffusion areas of the cell and macro pins on each signal pin's net, and the obstruction drawn as the outline's polygon where the outline is not a rectangle, so that the top's notch and the pins on its edges stay open
   * - LEVEL.MODE.CORNER.sdc
     - scripts/handoff_sdc.tcl
     - the project's SDC of that mode as the timer holds it on final.odb with the corner's parasitics, grouped by interface, each budget that names a reference pin written as a plain number (the budget and that pin's clock arrival at the corner), and the port drivers left out when timing_view is set
   * - LEVEL_CORNER.lib
     - scripts/view_liberty.tcl
     - the canceller: write_timing_model on final.odb with the corner's parasitics and the functional hand-off SDC without port drivers, one corner a session, supply pins removed. The top: the same in OpenSTA on both final netlists, with the canceller's SPEF under u_canceller

Every session of one corner (scripts/view_session.tcl) stops on a net that has loads and no parasitics or only part of them.

When every view is written, make views runs the Liberty check of each level and corner and fails if any failed. scripts/liberty_check.tcl times two designs alike in OpenSTA: the hand-off netlist with its SPEF (at the top with the canceller linked as a module under its own SPEF), and a wrapper that holds only the view. Clocks are propagated from their ports without derate, uncertainty or driver, every interface port has zero delay against its clock, and outputs carry 10 fF. For every interface port and edge the check compares the setup and hold constraints of inputs and the latest and earliest clock-to-output of outputs. It fails on a difference over 10 ps, an arc that only one side has, or a file that cannot be read. make liberty-check-bad sets one setup arc of adapt in the canceller's ss view to -1 ns (tests/cases/liberty_check/edit_arc.sed) and must fail. In run liberty-check-1 the canceller's views agreed within 1 ps, and the top's failed on the scan chains through the canceller (up to 0.210 ns at ss), because write_timing_model gives every check arc one value for ideal edges at the canceller's pins. Since the top's views come from the flat session, both levels agreed within 1 ps at every corner on the same databases (run liberty-check-3).

Converter timing
----------------

views/converters/ holds the converter views. exc_adc_late.lib and exc_adc_early.lib give the ADC's 14 adc_data outputs as valid 8.4 ns at the latest and 0.5 ns at the earliest after its clock edge, and are read with -max and -min. exc_dac.lib gives the DAC's 33 inputs a setup of 4.2 ns and a hold of 0.6 ns at its clock pin and 10 fF each. exc_converter_bench.v instantiates exc_core with the ADC and DAC on its ports, both converter clocks ideal.

make converter-timing runs scripts/converter_timing.tcl in OpenSTA. At each of ss, tt and ff it times two designs side by side, exc_core alone under its functional SDC and the bench with the converter views. Both read exc_core's final.v and final_spef/ of the corner, the canceller's Liberty view of the corner and the SRAM run-time views. The script compares the setup and hold slack of every ADC and DAC port between the two, and fails on a difference over 15 ps, on a missing session, file, port or path, or when the two designs' parasitics differ by more than the bench's two ideal converter clocks. CONVERTER_SOURCE names the folder that holds exc_core/ and exc_canceller/ (default build), and the logs go to build/converter_timing/. make converter-timing-bad uses a DAC view with a setup of 3.2 ns (tests/cases/converters/exc_dac_setup_3p2.lib) and must fail on the DAC setup rows.

Checks of the floorplan
-----------------------

scripts/check_floorplan.tcl reads a placed database and the level's settings and checks them against the plan. scripts/utilization.tcl gives the utilization over the L, with the canceller's standard cells read from its own database. scripts/cell_kinds.tcl counts a database's standard cells by kind of master (scan registers, clock cells, buffers and delay cells, antenna diodes, other logic), without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization
     - both levels' standard cells and the SRAMs over the L lie between 40% and 52% at the top, the cells over the core between 50% and 70% in the canceller
   * - outline, notch
     - the die is the settings' L, and no row or cell lies in the notch
   * - macro_count, macro
     - ten macros at the top, each fixed, inside the core and out of the notch, on the manufacturing grid, at least 60 um from the others, every SRAM upright or flipped, its top edge 0.8 to 1.5 um above a multiple of 6.9 um and its port 0 (found from a pin's position) facing the planned side
   * - keep_out, channels
     - no standard cell within 2 um of a macro, and a soft blockage over the channels
   * - pin_sides, clock_entry
     - every port on its planned edge, on met2 or met3, and clk_smp within 100 um of the notch corner
   * - scan_flops, scan_chains, scan_domains, scan_synchronizers, scan_coverage
     - every flop a scan flop, the chains traced from each scan_in through SCD and Q to its scan_out with their count per level, each chain in one clock domain, none ending on a synchronizer's first stage, and every scan flop on exactly one chain
   * - routing_layers
     - signals on met1 to met4 and clocks below met5 in the settings, and no signal wire or pin on met5 (routed wires are read with a wire decoder)

Each check was seen to fail once on a deliberately wrong input (run checks-bad-inputs, the run record Floorplan check on a mirrored SRAM and, for the chains, the run record Scan chains and the shift simulation). No run record yet shows the rule against SRAMs turned by 90 degrees failing. CI runs the check on the canceller's stitched database.
