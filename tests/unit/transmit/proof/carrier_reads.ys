read_verilog -sv rtl/exc_mod.v rtl/exc_halfband.v rtl/exc_multiplier.v rtl/exc_clock_gate.v
read_verilog -sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v tests/unit/transmit/proof/carrier_stubs.v

# exc_mod with the CORDIC replaced by an outside carrier, as it is and masked while insert is low
copy exc_mod exc_mod_masked
chtype -set carrier_source exc_mod/u_cordic
chtype -set carrier_masked exc_mod_masked/u_cordic
hierarchy -check
proc -norom
add -input carrier_cosine 18 exc_mod exc_mod_masked
add -input carrier_sine 18 exc_mod exc_mod_masked

cd exc_mod
connect -port u_cordic insert insert
connect -port u_cordic carrier_cosine carrier_cosine
connect -port u_cordic carrier_sine carrier_sine
cd exc_mod_masked
connect -port u_cordic insert insert
connect -port u_cordic carrier_cosine carrier_cosine
connect -port u_cordic carrier_sine carrier_sine
cd

# miter from a start of zeros, every clock and the latches of the clock gates as free signals
miter -equiv -flatten exc_mod exc_mod_masked carrier_reads
hierarchy -top carrier_reads
check -assert
clk2fflogic
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
