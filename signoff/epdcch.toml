# Chalawan-EPDCCH sign-off configuration

include = ["signoff/epdcch.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, with aligned rising edges.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/epdcch/synth.v"
odb = "build/epdcch/final.odb"
gds = "build/epdcch/final.gds"

# Kit SRAMs: the 64x64 descriptor RAM, six 256x32 coded and grid RAMs, two 256x64 weight RAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.macro_pin]]
name = ["u_desc_ram.u_macro/A_DOUT*", "u_weight_ram0.u_macro/A_DOUT*", "u_weight_ram1.u_macro/A_DOUT*"]
reason = "The 64x64 and 256x64 views state the 64 fF read-data limit in farads within a pF library, a limit that no load meets; the SDC sets 64 fF."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan replacement at the floorplan and chain stitching at placement rewire the scan ports that the RTL only declares."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset enters only the first stage of its own two-stage reset_sync, which synchronizes assertion and release."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly while the clocks are stopped."

# AXI4-Lite protocol details that leave bits constant or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The port answers OKAY or SLVERR only, so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[31]"]
reason = "Registers are 32-bit words, so the two byte-address bits are not decoded, and no register has a bit 31."
