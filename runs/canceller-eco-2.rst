Canceller built again from its placement, and its ECO
=====================================================

The canceller was built again from its netlist with the committed flow: the larger core (runs/canceller-route-3.rst), leaf buffers for branch registers at the tree stage, and the global route stage's second repair on its final routes. Its first global route had no overflow, and the stage ended with no slew, load or fanout violation on its final routes (reports/global_route_electrical.rpt empty), where run signoff-canceller-3 had 501 pins over 1 ns at ss after routing.

Detailed route and antennas
---------------------------

The first detailed route ended with 0 violations. check_antennas then found 138 nets, the route stage's repair added 533 diodes, and the second route ended with 0 violations and 9 nets over the ratio. The ECO stage read the extracted parasitics and found nothing for repair_design, setup or hold to do::

    before: ss setup wns 0.865 tns 0.000, hold wns 0.463 ns
    before: tt setup wns 4.646 tns 0.000, hold wns 0.176 ns
    before: ff setup wns 5.838 tns 0.000, hold wns 0.074 ns
    eco: 0 cells moved in legalization
    eco: 0 nets touched

Clock-pin slew
--------------

On that database eight registers of one leaf, clknet_2_2__leaf_capture_clk (a clkbuf_16 with nine registers spread over about 300 um), had 160 ps at tt against the limit of 150. The ECO stage now gives such a leaf's driver a twin beside the far half of its registers (see the flow chapter). On the canceller that moved five registers to clock_twin_1. The old leaf and the twin's nets, and two nets whose wires crossed the twin's site on li1 or met1, were routed again: 45 violations after the first pass, 0 after the third. The worst clock pin at tt was then 134 ps.

A first attempt left the old leaf's wires to the moved registers in place, because only nets of new and changed cells were routed again; the stage was stopped and the leaf is now routed again too.

Antennas
--------

The ECO's antenna round (46 diodes) left two nets over the ratio, which the whole run signoff-canceller-4 found as well::

    net3259 on met4 at step_shift[0]_reg/D (ratio 7098.44, at most 6781.76)
    net3262 on met4 at step_shift[3]_reg/D (ratio 5843.00, at most 5738.48)

The ECO stage now repeats the repair and the detailed route up to three times while check_antennas finds a violation, also when nothing else changed.

The same run's LVS failed because the GDS had not been streamed again after the ECO: the make target that writes the canceller's views does not build its GDS, and only final-canceller does. Every later run made both.
