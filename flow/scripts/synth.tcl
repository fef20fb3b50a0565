yosys -import
source flow/sky130hd.tcl
source flow/$::env(LEVEL).tcl

set build_dir build/$design
file mkdir $build_dir
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
read_liberty -lib $cell_liberty(ss)
foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_TT_1p8V_25C.lib
}

# rtl
set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.v]]
hierarchy -check -top $design

# Black boxes keep their ports alone: slang hands the block's parameters to its instance,
# and the netlist readers downstream take none on a macro.
foreach module $synth_blackboxes {
    set cell_text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cell_text] {
        setparam -unset $name t:$module
    }
}

# generic synthesis, flat
synth -top $design -flatten -noabc {*}$synth_options
opt -purge

# Registers are named after the RTL signal they drive (u_unit.name_reg), so that constraints,
# scan chains and equivalence can find them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic at the slow corner
set flop_args $dont_use_args
foreach cell $flop_dont_use {
    lappend flop_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty(ss) {*}$flop_args
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $abc_script -liberty $cell_liberty(ss) {*}$dont_use_args \
    -D [expr {round($clock_period * 1000)}] -constr $build_dir/abc.constr
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

check -assert -mapped
tee -o $build_dir/synth_stat.txt stat -liberty $cell_liberty(ss)
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
