Top global route beside the composite SRAMs
===========================================

The top was built again from its placement against the canceller of run signoff-canceller-5. Its first global route stopped with congestion (run core-route-6)::

    met1            520613         75521           14.51%             1 /  1 / 82
    met2            591159         80773           13.66%             0 /  1 / 112
    met3            618495         51488            8.32%             1 /  1 /  2
    met4            414646         18667            4.50%             0 /  1 / 23
    Total          2144913        226449           10.56%             2 /  4 / 219
    [ERROR GRT-0116] Global routing finished with congestion.

All 200 congested gcells lay at x 0 to 300 um and y 1,100 to 1,700 um, the 20 um strip between the core's west edge and the composite SRAMs and the ends of their facing channel. The nets named most often there lead to the SRAMs' corner pins on their west edges, and the cells on them sat in the strip itself::

    net433   u_delay.fm_write_data[0][7]_reg/D (175, 1625)   wire442/X (17, 1347)
    net2427  u_delay.u_delay_fm1.u_macro/addr0[5] (25, 1451)  load_slew2436/X (28, 1720)
    net2426  u_delay.u_delay_fm1.u_macro/addr0[6] (25, 1446)  u_delay.fm_address[0][7]_reg/SCD (15, 1736)
    _01249_  wire529/A (14, 1342)  _30364_/Y (112, 1108)

Repair buffers and registers in the strip took its met1 and met2 tracks from the routes that must run along it to the corner pins. The floorplan now puts a hard placement blockage over every strip under 30 um between a macro and the core's edge, which at the top covers the west column of SRAMs, the north row and the south pair. The canceller has no macros, and its floorplan stage, run again with the change, wrote the same database.

With the blockages (1,415 taps in the strips removed, since legalization's row check failed on them in the first attempt), the top's first global route had no overflow (run core-route-7)::

    met1            520839         77977           14.97%             0 /  0 /  0
    met2            591159         80512           13.62%             0 /  0 /  0
    Total          2145139        224931           10.49%             0 /  0 /  0
