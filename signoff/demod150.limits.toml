# Speed grade of demod at 150 MHz. Port delays outside the block stay as
# the 133 MHz grade's, since they come from the front-end, the packetizer
# and the wires between. The cell ceiling is twice the corrected plan of
# about 27,500 placed cells.
kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Capture of full scan (test_mode 1, scan_en 0) runs on the scan clock of
# 25 MHz, as shift does. The entries are optional so that a configuration
# without the capture mode still reads them.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10
optional = true

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_outputs_per_kcycle"
min = 125

# The 150 MHz grade keeps the outline fixed at RTL freeze, so that a top
# that placed the 133 MHz grade takes it in place: core 1953.12 x 1300.32 um
# in a 1972.32 x 1315.44 um die.
[[goal]]
figure = "die_area_um2"
max = 2594469

# Power of the workload run (256 sensors, 10,496 samples in its 11,360
# cycles, the reset, memory clear and idle cycles included) at the typical
# corner, at 6.667 ns. Release 2.0 draws 120.4 mW, 56.6 mW of it in the
# SRAMs, and the recovery takes about a sixth of what the logic, its flops
# and its clock tree draw.
[[goal]]
figure = "power_mw"
max = 110
