set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# corners
set corners {ss tt ff}
set cell_liberty(ss) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_liberty(tt) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_liberty(ff) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rcx_rules(ss) $rcx_rules_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules(tt) $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre
set rcx_rules(ff) $rcx_rules_dir/rules.openrcx.sky130A.min.calibre

# cells
set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set driver_cell sky130_fd_sc_hd__buf_4
set diode_cell sky130_fd_sc_hd__diode_2
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
}
# flops map to the three kinds that have a single-output scan twin
set flop_dont_use {
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn_*
}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set track_table {
    li1  0.23 0.46 0.17 0.34
    met1 0.17 0.34 0.17 0.34
    met2 0.23 0.46 0.23 0.46
    met3 0.34 0.68 0.34 0.68
    met4 0.46 0.92 0.46 0.92
    met5 1.70 3.40 1.70 3.40
}
