kind = "block"
kit = "sky130hd"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 11.997
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 23.994
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_stl"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.5, 8.4]
against = "pin"

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [-0.6, 4.2]
against = "pin"

[[timing.port]]
name = "stl_*"
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.8]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_tx_cycles_per_sample"
max = 56

[[goal]]
figure = "bench_rx_cycles_per_sample"
max = 56

# Frozen outline: the L of 3,199.76 x 2,662.88 um (bounding box) that gives 46% utilization
# at the start over the L; its bounding-box area may not grow.
[[goal]]
figure = "die_area_um2"
max = 8520600
