Top floorplan with every SRAM upright or flipped
================================================

In signoff-core-1 the three SRAMs that the plan turned by 90 degrees (u_delay_fm0 and fm1 at R90, u_corr_hist2 at R270) carried every routing and layout fault of the top: 194 DRC markers of the kit's deck (154 m4.1 width at x = 25.4 um, 40 m4.2 spacing at x = 441.9 um), about 700 router markers on met4 and 3 LVS shorts between their din0 and dout0 pins. Turned, the macros' met4 pins lie on upright edges, along the met4 routing direction, where the router could only reach them with met4 jogs in the pin's own track. The ECO stage was switched off at the top because its re-route did not converge among those markers.

The floorplan check now fails on any SRAM that is not R0, MX, MY or R180. On the routed top of signoff-core-1 it fails three macros::

    FAIL  macro  u_corr.u_corr_hist2.u_macro R270 at 1176.68 507.92 turned by 90 degrees, port 0 faces west, planned south
    FAIL  macro  u_delay.u_delay_fm0.u_macro R90 at 25.30 1470.70 turned by 90 degrees, port 0 faces east, planned south
    FAIL  macro  u_delay.u_delay_fm1.u_macro R90 at 25.30 725.50 turned by 90 degrees, port 0 faces east, planned north
    Error: check_floorplan.tcl, 529 3 floorplan checks failed

The west arm is drawn again with the outline unchanged. The two composite SRAMs stay on the west edge below the north row, the upper one upright with port 0 facing south and the lower one flipped with port 0 facing north, across a double channel of 120 um that holds the registers beside both port-0 edges. The third correlator SRAM stands upright at the south end of the notch's west edge, over the second correlator SRAM and facing it across another double channel, so the correlator's three port-0 edges meet the logic between them. The STL and 1PPS pins take a window of 350 um in the middle of the west edge that the composite pair leaves free, with the STL FIFO beside it. Neither double channel carries a soft blockage, since their registers belong there.

.. list-table:: SRAM positions (lower-left corner, um)
   :header-rows: 1

   * - Instance
     - signoff-core-1
     - Now
   * - u_delay_fm0
     - R90 at 25.30, 1470.70
     - R0 at 25.30, 1737.26
   * - u_delay_fm1
     - R90 at 25.30, 725.50
     - MX at 25.30, 1199.06
   * - u_corr_hist2
     - R270 at 1176.68, 507.92
     - R0 at 1094.34, 569.50
   * - STL window on the west edge
     - 472 to 705 (233 um)
     - 645.83 to 995.83 (350 um)

Every macro now joins the met5 straps through the macro grid, so the power grid script's met5 wires for turned SRAMs were removed (check_power_grid connects all shapes of both nets). The placed top passes the floorplan check (47.1% utilization over the L, no cell in the notch or within 2 um of a macro, every pin on its edge, 16 chains). The layout picture of the placement is runs/exc_core-placed.png.

Global route
------------

The first global route on this floorplan (run core-route-3) ended with an overflow of 20, with the tool's own advice for met4::

    met2   597160   79083   13.24%   0 /  1 /  1
    met3   552149   47386    8.58%   1 /  0 /  5
    met4   368501   17902    4.86%   0 /  2 / 14
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
    violation type: Vertical congestion  srcs: net:net471 net:net526  capacity:1 usage:2
        bbox = (20.7000, 1607.7000) - (27.6000, 1614.6000)

The congested cells lie in the 20 um strip between the core's west edge and the composite pair, where the control pins at the SRAMs' left corners (port 0 of u_delay_fm1 at its upper left, of u_delay_fm0 at its lower left) are reached. met3 and met4 were kept 20% and 15% in reserve for pin access, which the detailed router needs on met1 and met2 under the canceller's dense logic far more than on the upper layers. With 10% and 5% on met3 and met4 (run core-route-4) the same placement routes with no overflow, at 7.7% and 4.1% use of those layers.
