# The flow's build folder, which -D build=FOLDER points at a trial layout.
[vars]
build = "build/demod"

[files]
synth = "$build/synth/demod.v"
def = "$build/final/demod.def"
gds = "$build/final/demod.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The platform's copy of this view gives the A_DOUT capacitance limit in the
# wrong unit (6.4e-14 pF), so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# OUTLINE
# Release 4.0's outline goal from the specification's floorplan, below the
# locked bar of the RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 2075575

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan and test pins sit on the south edge with the APB block; in functional
# mode they are static or held by case analysis, and get 3.75 ns in both
# grades.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# SUPPLY FEED
# The feed points of the drop analysis are written from the final DEF by
# make feeds, and the committed copy must match the layout.
[[rebuilt]]
committed = "signoff/demod.feeds.toml"
built = "$build/views/demod.feeds.toml"

# PIN ORDER
# Each edge keeps release 3.1's order of its pins at release 4.0's places,
# and the pin order view must equal the committed copy of this release.
[[rebuilt]]
committed = "flow/demod/pin_order.txt"
built = "$build/views/demod.pins"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]"]
reason = "bits 47:42 of the stream word are reserved and always zero"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register access is a whole word, so the byte bits of the APB address are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in both domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in both domains"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "presetn"]
reason = "in test mode the reset pins bypass their synchronizers and drive the flops directly; the tester holds them static while scan shifts, and in capture releases them on the scan clock within the port budget, where their recovery and removal are timed"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_ctrl.cfg_ack", "u_regs.snap_req", "u_ctrl.snap_ack", "u_regs.mbist_req", "u_mbist.mbist_ack", "u_input.running", "u_ctrl.clearing_status_q"]
reason = "request and acknowledge toggles of the three handshakes and the two status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
reason = "held configuration image with no reset, loaded only while its handshake is idle and copied by the core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.snap_hold"]
reason = "held counter snapshot with no reset, loaded only while its handshake is idle and copied by the APB side on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mbist_hold"]
reason = "held self-test check word with no reset, loaded only at an accepted start while its handshake is idle and copied by the core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_result"]
reason = "held self-test result with no reset, loaded only as the acknowledge toggles and copied by the APB side on the synchronized acknowledge"
