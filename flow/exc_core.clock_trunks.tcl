# clk_smp enters at the notch corner, which is also the centre of the L's bounding box, so the
# upper levels of the tree run from there along each arm. A root buffer at the pin takes the
# port's load off the driver outside. The canceller keeps its own tree behind its clock pin:
# the pin is taken off clk_smp here, so that the tree does not count it as a sink, and gets a
# short trunk of its own from the pin after the tree is built.
proc clock_port_net {port} {
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

set canceller_clock_pin {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "exc_canceller"} {
        set canceller_clock_pin [$inst findITerm clk_smp]
    }
}
$canceller_clock_pin disconnect
clock_root_buffer clk_smp sky130_fd_sc_hd__clkbuf_16

# Leaf buffers of ten registers, and levels that join about ten sinks within 300 um, eight
# within 700 um and six within 1.5 mm, so that about five buffers at the root reach the arm
# ends in three stages (run core-cts-7).
set clock_tree_leaf {sky130_fd_sc_hd__clkbuf_8 10 120}
set clock_tree_levels {
    {sky130_fd_sc_hd__clkbuf_16 10 300}
    {sky130_fd_sc_hd__clkbuf_16 8 700}
    {sky130_fd_sc_hd__clkbuf_16 6 1500}
}
set clock_tree_root_fanout 5

# the builder grows the other clocks' trees, with every clone of their gates as a sink
foreach port {clk_adc clk_stl clk_ring} {
    lappend tree_nets [[clock_port_net $port] getName]
}
