# The settings that every configuration shares: clocks, scan ports, port
# budgets, crossings and allowances. The modes stand in each configuration,
# because each speed grade gives the constraints its own func periods.

# cfg_clk is core_clk divided by two in the chip, with rising edges on every
# other core_clk edge, so paths between them are timed as synchronous
related_clocks = [["cfg_clk", "core_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

# Shift mode keeps the functional port budgets, and the scan ports take a
# quarter of the 40 ns shift period on each side. In func the scan ports
# carry nothing that is sampled and get 1 ns.
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "sector_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only reset and clear synchronizers: its own domain's, and for core_rst_n also the core reset flag on cfg_clk"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word-aligned and no register has bits above 15, so address bits 1:0, data bits 31:16 and strobes 3:2 are ignored"

# The block's share of the specification's 3% drop: the chip grid takes the
# rest on its way to the feed points
[[goal]]
figure = "ir_drop_pct"
max = 2

