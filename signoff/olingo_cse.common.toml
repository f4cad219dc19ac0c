# The part of the sign-off configuration that every configuration shares: modes, macros, allowances, scan and
# reset entries. The files are each configuration's own, release 1.1's layout or the ECO's. Each configuration
# includes it with the locked limits.

related_clocks = [["clk", "aclk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test.sdc"]
vars = { TEST_SCAN_EN = "1" }

# Scan capture: test_mode high and scan_en low, so the functional paths are timed under the tester's clock, which
# reaches the AXI domain through the test clock mux.
[[mode]]
name = "capture"
sdc = ["constraints/test.sdc"]
vars = { TEST_SCAN_EN = "0" }

# MACROS
# The LEF is the flow's run-time copy, whose input gate areas are scaled for the metal inside the macro, so that
# the antenna check counts the nets into the SRAMs as the router repaired them.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$flow/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

# UNUSED AXI BITS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers OKAY or SLVERR only, so the low bit of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "Registers are whole 32-bit words decoded from address bits 11 to 2, and the protection bits are ignored."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, so the scan ports of the RTL are unconnected until then."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Core reset pin, asynchronous to both clocks. A reset synchronizer on the AXI clock samples it, and its output is synchronized again into clk."

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "AXI reset pin, asynchronous to both clocks, sampled by a reset synchronizer on the AXI clock."

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "In test mode (shift and capture) the reset synchronizers are bypassed, so the tester drives both resets straight to their flops as inputs timed on clk."

# EXTRA BENCHES
# Two cases that the design's bench leaves out, each a tracking run to the first quadrant: PHASE read after BIST
# with no START in between (STOP must keep the quadrant and BIST entry must clear it), and a search at ACCUM 3,
# whose decisions come every third subframe.
[[extra_bench]]
top = "olingo_cse_bist_clear_tb"
files = ["tb/axi_lite_master.sv", "tests/olingo_cse_bist_clear_tb.sv"]
plusargs = ["+case=wrap_959", "+case=accum_3"]
