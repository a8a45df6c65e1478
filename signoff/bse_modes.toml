related_clocks = [["clk_core", "clk_axi"]]

[[mode]]
name = "func"
sdc = ["constraints/bse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bse_shift.sdc"]

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*", "*.u_macro/B_DOUT*"]
reason = "the platform's SRAM Liberty writes the read data's max_capacitance as 6.4e-14 in a file counted in pF, which no load meets; both mode SDCs set the kit's 0.064 pF on these pins"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset pin is asserted and released through a two-stage synchronizer on its own clock"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins and stitched into eight chains by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_axi flops to the clk_core flops"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset within a word is ignored, as the interface specification states"
