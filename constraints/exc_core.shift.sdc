set period 50.0

# clocks
# The tester drives every clock at 20 MHz in shift.
create_clock -name clk_smp -period $period [get_ports clk_smp]
create_clock -name clk_adc -period $period [get_ports clk_adc]
create_clock -name clk_stl -period $period [get_ports clk_stl]
create_clock -name clk_ring -period $period [get_ports clk_ring]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: scan enable and the test bypasses are on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, which takes 10% either way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# drivers and loads
# The SRAM inputs are held to this limit too: the flow reads their views without the
# 0.04 ns pin limit, which no driver meets at the slow corner.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# scan ports, against the clock of their chain: chains 0 to 7 run through the canceller and
# 8 to 11 through the rest of clk_smp, 12 and 13 are on clk_stl, 14 on clk_adc and 15 on clk_ring
set chain_clocks {clk_smp 0 11 clk_stl 12 13 clk_adc 14 14 clk_ring 15 15}
foreach {clock first last} $chain_clocks {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs "scan_in\[$chain\]"
        lappend scan_outputs "scan_out\[$chain\]"
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
    set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}

# functional ports, which the tester holds or ignores while shifting, against their own clocks
set smp [at_mean_arrival clk_smp]
set adc [at_mean_arrival clk_adc]
set stl [at_mean_arrival clk_stl]
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$adc -max [expr {0.3 * $period}] [get_ports adc_data*]
set_input_delay {*}$adc -min 0.0 [get_ports adc_data*]
set_output_delay {*}$smp -max [expr {0.3 * $period}] [get_ports {dac_i* dac_q* dac_strobe}]
set_output_delay {*}$smp -min 0.0 [get_ports {dac_i* dac_q* dac_strobe}]
set_input_delay {*}$stl -max [expr {0.3 * $period}] [get_ports {stl_data* stl_valid}]
set_input_delay {*}$stl -min 0.0 [get_ports {stl_data* stl_valid}]
set_output_delay {*}$stl -max [expr {0.3 * $period}] [get_ports stl_ready]
set_output_delay {*}$stl -min 0.0 [get_ports stl_ready]
set_input_delay {*}$ring -max [expr {0.3 * $period}] [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max [expr {0.3 * $period}] [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# resets
# The tester holds every reset inactive through shift, so they are constants here and the
# registers' reset pins carry no recovery or removal check in this mode.
set_case_analysis 1 [get_ports {rst_smp_n rst_adc_n rst_stl_n rst_ring_n}]

# asynchronous input
set_input_delay -clock clk_smp 0.0 [get_ports pps_in]
# pps_in changes at any time and reaches registers only through a two-stage synchronizer:
# bounded to one period, no hold check
set_max_delay -ignore_clock_latency $period -from [get_ports pps_in]
set_false_path -hold -from [get_ports pps_in]

# clock domain crossings
# The functional crossings (STL FIFO pointers, ring handshake) stay bounded as in func mode:
# one receiving period and no hold check. No chain crosses a domain.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_stl] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_smp] -to [get_clocks clk_stl]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_stl] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_stl]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
