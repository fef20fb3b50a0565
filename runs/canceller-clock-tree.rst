Canceller clock tree: structure, a shallower tree, and branch registers
=======================================================================

The canceller's tree sets most of clk_smp's insertion delay at the top, since the top balances its own registers to the canceller's. Its structure was read from the routed database of signoff-canceller-3 and from the tree stage's log before any change.

Structure
---------

The canceller has 68 clock gates: 32 for the history entries (32 registers each), 32 for the coefficients (48 to 51), and three more. Each gate's registers are spread over 200 to 310 um by 150 to 260 um, because the read multiplexers are sliced by bit and placement pulls every bit of an entry to its own slice. The builder gives each gated net an H-tree of one buffer and four branches, treats the gates as macro sinks clustered four at a time within 50 um, and balances them with delay buffers against the 908 free registers, whose own tree is three or four levels deep. The latest register at ss is seven stages behind the clock pin::

    clk_smp (in)                                       0.442
    clkbuf_0_clk_smp/X                 clkbuf_16       0.522
    clkbuf_1_0__f_clk_smp/X            clkbuf_16       0.536
    clkbuf_leaf_15_clk_smp/X           clkbuf_16       0.431
    delaybuf_1_clk_smp/X               clkbuf_16       0.219
    u_history.entry_reg[15].u_gate.u_cell/GCLK  sdlclkp_1  0.416
    clkbuf_0_u_history.entry_reg[15].gated_clk/X       0.386
    clkbuf_2_0__f_u_history.entry_reg[15].gated_clk/X  0.299
    u_history.entry[486]_reg/CLK                       3.254

A shallower tree
----------------

Three variants of the tree stage were run from the same placement, each with a reason from the path above, and compared on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Variant
     - Reason
     - Latency at ss, earliest to latest (ns)
     - At tt (ns)
   * - builder as in the flow, with leaf buffers for branch registers
     - reference
     - 2.49 to 3.34
     - 1.39 to 1.89
   * - every gate upsized to sdlclkp_4
     - the gate drives its H-tree's first buffer across 200 um
     - 2.46 to 3.34
     - 1.36 to 1.89
   * - sdlclkp_4, and gates clustered up to 16 within 200 um
     - fewer levels between the root and the gates
     - 2.34 to 3.24
     - 1.31 to 1.78

None shortened the latest path by more than 0.1 ns. The builder balances the gated branches and the free registers to the deepest of them, and every gated net keeps its two levels because its registers span the block. Neither change was taken. A tree that is materially shallower needs the gates' registers placed together, which lengthens the sliced read multiplexers that set the block's slow paths, or gates cloned per region, which the flow does not do. The canceller's own latency of about 2.9 ns behind its pin at ss therefore stays, and so does the top's insertion above 3.5 ns (signoff/pending, clock_report).

Branch registers
----------------

The builder hangs some registers on branch nets beside the branch's clock buffers, where they see the long wire (clock-pin slew up to 190 ps at tt on 54 pins in signoff-canceller-3). The tree stage now gives each group of such registers within the cluster diameter (60 um, at most 20 registers) a clock buffer of its own, clkbuf_4, clkbuf_8 or clkbuf_16 by count. A trial at the top (placement of signoff-core-2) gave 113 such buffers, and its latest registers, 4.64 ns at ss, were behind them: most of those leaf nets carried the builder's dummy load, an unconnected clock buffer, which the search took for a branch. The search now ignores a clock buffer without an output net, and the trial's registers then averaged 4.14 ns against 4.33. On the canceller's build of run canceller-eco-2 the stage added 21 leaf buffers.
