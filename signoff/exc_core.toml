include = "signoff/exc_core.limits.toml"
design = "design.json"
patience = 4

# clk_adc rises on every second clk_smp edge from the same synthesizer, and the SDC times
# every path between the two
related_clocks = [["clk_smp", "clk_adc"]]

[files]
synth = "build/exc_core/synth.v"
odb = "build/exc_core/final.odb"
gds = "build/exc_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exc_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exc_core.shift.sdc"]

# drivers and loads of every port, and the budgets that the specification leaves to the project:
# the scan ports, and every port in shift, at 30% of the period against their own clock
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# the flow's run-time copy of the kit's LEF, with an antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/exc_core/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the flow's run-time copy of the kit's LEF, with an antenna gate area on every input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/exc_core/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# the canceller's abstract with the antenna areas of its pins from its database
[[macro]]
name = "exc_canceller"
lef = "build/exc_canceller/exc_canceller.antenna.lef"
lib = { ss_100C_1v60 = "build/exc_canceller/exc_canceller_ss.lib", tt_025C_1v80 = "build/exc_canceller/exc_canceller_tt.lib", ff_n40C_1v95 = "build/exc_canceller/exc_canceller_ff.lib" }
gds = "build/exc_canceller/final.gds"

# The SRAM views limit every input's transition to 0.04 ns, which no cell of the kit meets at
# the slow corner with a real wire. The pins are held to the SDC's 1.0 ns limit instead.
[[timing.macro_pin]]
name = ["*.u_macro/din0*", "*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/csb0", "*.u_macro/web0",
        "*.u_macro/clk0", "*.u_macro/addr1*", "*.u_macro/csb1", "*.u_macro/clk1"]
reason = "the SRAM views' 0.04 ns input transition limit lies below what any driver gives at ss; the SDC's 1.0 ns limit holds instead"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_adc_n", "rst_stl_n", "rst_ring_n"]
modes = ["func"]
reason = "each domain's reset input is released through a two-stage reset synchronizer of that domain"

[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "the GPS 1PPS is asynchronous to clk_smp and enters through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stl_fifo.u_write_gray_sync.data_in", "u_stl_fifo.read_gray", "u_stl_fifo.stl_holding", "u_stl_fifo.smp_holding"]
reason = "Gray-coded FIFO pointers (the write pointer's register keeps the name of the synchronizer's input) and the holding flags that pass each domain's reset to the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.armed"]
reason = "request, acknowledge and ready of the ring node's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_stl_fifo.g_word*.word_data"]
reason = "FIFO words, read on clk_smp only at a read pointer that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write_data", "access_write"]
reason = "the ring request's address, data and direction (registers named after the node's access outputs), held from before the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
reason = "the response, held on clk_smp from before the acknowledge until the next request"
