# Sign-off of the top, with the eight hardened tiles
include = "signoff/lualaba_nne.limits.toml"
design = "designs/lualaba_nne.json"
patience = 4

[files]
synth = "build/lualaba_nne/1_synth.v"
odb = "build/lualaba_nne/6_final.odb"
gds = "build/lualaba_nne/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lualaba_nne.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lualaba_nne.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "nne_tile"
lef = "build/nne_tile/views/nne_tile.lef"
gds = "build/nne_tile/6_final.gds"
report = "build/nne_tile/signoff_full/report.json"
lib = { slow = "build/nne_tile/views/nne_tile_SS.lib", typical = "build/nne_tile/views/nne_tile_TT.lib", fast = "build/nne_tile/views/nne_tile_FF.lib" }

[power]
macro_mw.fakeram_256x64 = 4.0
# Bump feed points on the M9 straps, printed by flow/lualaba_nne/bumps.tcl from the placed top:
# 44 VDD and 50 VSS bumps of 16 um, three points on the strap under each
sources.VDD = [["M9", 32.36, 34.83], ["M9", 32.36, 40.83], ["M9", 32.36, 46.83], ["M9", 32.36, 84.83], ["M9", 32.36, 90.83], ["M9", 32.36, 96.83], ["M9", 32.36, 134.83], ["M9", 32.36, 140.83], ["M9", 32.36, 146.83], ["M9", 32.36, 184.83], ["M9", 32.36, 190.83], ["M9", 32.36, 196.83], ["M9", 75.56, 34.83], ["M9", 75.56, 40.83], ["M9", 75.56, 46.83], ["M9", 75.56, 84.83], ["M9", 75.56, 90.83], ["M9", 75.56, 96.83], ["M9", 75.56, 134.83], ["M9", 75.56, 140.83], ["M9", 75.56, 146.83], ["M9", 75.56, 184.83], ["M9", 75.56, 190.83], ["M9", 75.56, 196.83], ["M9", 118.76, 34.83], ["M9", 118.76, 40.83], ["M9", 118.76, 46.83], ["M9", 118.76, 84.83], ["M9", 118.76, 90.83], ["M9", 118.76, 96.83], ["M9", 118.76, 134.83], ["M9", 118.76, 140.83], ["M9", 118.76, 146.83], ["M9", 118.76, 184.83], ["M9", 118.76, 190.83], ["M9", 118.76, 196.83], ["M9", 161.96, 34.83], ["M9", 161.96, 40.83], ["M9", 161.96, 46.83], ["M9", 161.96, 84.83], ["M9", 161.96, 90.83], ["M9", 161.96, 96.83], ["M9", 161.96, 134.83], ["M9", 161.96, 140.83], ["M9", 161.96, 146.83], ["M9", 161.96, 184.83], ["M9", 161.96, 190.83], ["M9", 161.96, 196.83], ["M9", 205.16, 34.83], ["M9", 205.16, 40.83], ["M9", 205.16, 46.83], ["M9", 205.16, 84.83], ["M9", 205.16, 90.83], ["M9", 205.16, 96.83], ["M9", 205.16, 134.83], ["M9", 205.16, 140.83], ["M9", 205.16, 146.83], ["M9", 205.16, 184.83], ["M9", 205.16, 190.83], ["M9", 205.16, 196.83], ["M9", 248.36, 34.83], ["M9", 248.36, 40.83], ["M9", 248.36, 46.83], ["M9", 248.36, 84.83], ["M9", 248.36, 90.83], ["M9", 248.36, 96.83], ["M9", 248.36, 134.83], ["M9", 248.36, 140.83], ["M9", 248.36, 146.83], ["M9", 248.36, 184.83], ["M9", 248.36, 190.83], ["M9", 248.36, 196.83], ["M9", 291.56, 34.83], ["M9", 291.56, 40.83], ["M9", 291.56, 46.83], ["M9", 291.56, 84.83], ["M9", 291.56, 90.83], ["M9", 291.56, 96.83], ["M9", 291.56, 134.83], ["M9", 291.56, 140.83], ["M9", 291.56, 146.83], ["M9", 291.56, 184.83], ["M9", 291.56, 190.83], ["M9", 291.56, 196.83], ["M9", 334.76, 34.83], ["M9", 334.76, 40.83], ["M9", 334.76, 46.83], ["M9", 334.76, 84.83], ["M9", 334.76, 90.83], ["M9", 334.76, 96.83], ["M9", 334.76, 134.83], ["M9", 334.76, 140.83], ["M9", 334.76, 146.83], ["M9", 334.76, 184.83], ["M9", 334.76, 190.83], ["M9", 334.76, 196.83], ["M9", 377.96, 34.83], ["M9", 377.96, 40.83], ["M9", 377.96, 46.83], ["M9", 377.96, 84.83], ["M9", 377.96, 90.83], ["M9", 377.96, 96.83], ["M9", 377.96, 134.83], ["M9", 377.96, 140.83], ["M9", 377.96, 146.83], ["M9", 377.96, 184.83], ["M9", 377.96, 190.83], ["M9", 377.96, 196.83], ["M9", 421.16, 34.83], ["M9", 421.16, 40.83], ["M9", 421.16, 46.83], ["M9", 421.16, 84.83], ["M9", 421.16, 90.83], ["M9", 421.16, 96.83], ["M9", 421.16, 134.83], ["M9", 421.16, 140.83], ["M9", 421.16, 146.83], ["M9", 421.16, 184.83], ["M9", 421.16, 190.83], ["M9", 421.16, 196.83], ["M9", 464.36, 34.83], ["M9", 464.36, 40.83], ["M9", 464.36, 46.83], ["M9", 464.36, 84.83], ["M9", 464.36, 90.83], ["M9", 464.36, 96.83], ["M9", 464.36, 134.83], ["M9", 464.36, 140.83], ["M9", 464.36, 146.83], ["M9", 464.36, 184.83], ["M9", 464.36, 190.83], ["M9", 464.36, 196.83]]
sources.VSS = [["M9", 50.76, 9.83], ["M9", 50.76, 15.83], ["M9", 50.76, 21.83], ["M9", 50.76, 59.83], ["M9", 50.76, 65.83], ["M9", 50.76, 71.83], ["M9", 50.76, 109.83], ["M9", 50.76, 115.83], ["M9", 50.76, 121.83], ["M9", 50.76, 159.83], ["M9", 50.76, 165.83], ["M9", 50.76, 171.83], ["M9", 50.76, 209.83], ["M9", 50.76, 215.83], ["M9", 50.76, 221.83], ["M9", 93.96, 9.83], ["M9", 93.96, 15.83], ["M9", 93.96, 21.83], ["M9", 93.96, 59.83], ["M9", 93.96, 65.83], ["M9", 93.96, 71.83], ["M9", 93.96, 109.83], ["M9", 93.96, 115.83], ["M9", 93.96, 121.83], ["M9", 93.96, 159.83], ["M9", 93.96, 165.83], ["M9", 93.96, 171.83], ["M9", 93.96, 209.83], ["M9", 93.96, 215.83], ["M9", 93.96, 221.83], ["M9", 137.16, 9.83], ["M9", 137.16, 15.83], ["M9", 137.16, 21.83], ["M9", 137.16, 59.83], ["M9", 137.16, 65.83], ["M9", 137.16, 71.83], ["M9", 137.16, 109.83], ["M9", 137.16, 115.83], ["M9", 137.16, 121.83], ["M9", 137.16, 159.83], ["M9", 137.16, 165.83], ["M9", 137.16, 171.83], ["M9", 137.16, 209.83], ["M9", 137.16, 215.83], ["M9", 137.16, 221.83], ["M9", 180.36, 9.83], ["M9", 180.36, 15.83], ["M9", 180.36, 21.83], ["M9", 180.36, 59.83], ["M9", 180.36, 65.83], ["M9", 180.36, 71.83], ["M9", 180.36, 109.83], ["M9", 180.36, 115.83], ["M9", 180.36, 121.83], ["M9", 180.36, 159.83], ["M9", 180.36, 165.83], ["M9", 180.36, 171.83], ["M9", 180.36, 209.83], ["M9", 180.36, 215.83], ["M9", 180.36, 221.83], ["M9", 223.56, 9.83], ["M9", 223.56, 15.83], ["M9", 223.56, 21.83], ["M9", 223.56, 59.83], ["M9", 223.56, 65.83], ["M9", 223.56, 71.83], ["M9", 223.56, 109.83], ["M9", 223.56, 115.83], ["M9", 223.56, 121.83], ["M9", 223.56, 159.83], ["M9", 223.56, 165.83], ["M9", 223.56, 171.83], ["M9", 223.56, 209.83], ["M9", 223.56, 215.83], ["M9", 223.56, 221.83], ["M9", 266.76, 9.83], ["M9", 266.76, 15.83], ["M9", 266.76, 21.83], ["M9", 266.76, 59.83], ["M9", 266.76, 65.83], ["M9", 266.76, 71.83], ["M9", 266.76, 109.83], ["M9", 266.76, 115.83], ["M9", 266.76, 121.83], ["M9", 266.76, 159.83], ["M9", 266.76, 165.83], ["M9", 266.76, 171.83], ["M9", 266.76, 209.83], ["M9", 266.76, 215.83], ["M9", 266.76, 221.83], ["M9", 309.96, 9.83], ["M9", 309.96, 15.83], ["M9", 309.96, 21.83], ["M9", 309.96, 59.83], ["M9", 309.96, 65.83], ["M9", 309.96, 71.83], ["M9", 309.96, 109.83], ["M9", 309.96, 115.83], ["M9", 309.96, 121.83], ["M9", 309.96, 159.83], ["M9", 309.96, 165.83], ["M9", 309.96, 171.83], ["M9", 309.96, 209.83], ["M9", 309.96, 215.83], ["M9", 309.96, 221.83], ["M9", 353.16, 9.83], ["M9", 353.16, 15.83], ["M9", 353.16, 21.83], ["M9", 353.16, 59.83], ["M9", 353.16, 65.83], ["M9", 353.16, 71.83], ["M9", 353.16, 109.83], ["M9", 353.16, 115.83], ["M9", 353.16, 121.83], ["M9", 353.16, 159.83], ["M9", 353.16, 165.83], ["M9", 353.16, 171.83], ["M9", 353.16, 209.83], ["M9", 353.16, 215.83], ["M9", 353.16, 221.83], ["M9", 396.36, 9.83], ["M9", 396.36, 15.83], ["M9", 396.36, 21.83], ["M9", 396.36, 59.83], ["M9", 396.36, 65.83], ["M9", 396.36, 71.83], ["M9", 396.36, 109.83], ["M9", 396.36, 115.83], ["M9", 396.36, 121.83], ["M9", 396.36, 159.83], ["M9", 396.36, 165.83], ["M9", 396.36, 171.83], ["M9", 396.36, 209.83], ["M9", 396.36, 215.83], ["M9", 396.36, 221.83], ["M9", 439.56, 9.83], ["M9", 439.56, 15.83], ["M9", 439.56, 21.83], ["M9", 439.56, 59.83], ["M9", 439.56, 65.83], ["M9", 439.56, 71.83], ["M9", 439.56, 109.83], ["M9", 439.56, 115.83], ["M9", 439.56, 121.83], ["M9", 439.56, 159.83], ["M9", 439.56, 165.83], ["M9", 439.56, 171.83], ["M9", 439.56, 209.83], ["M9", 439.56, 215.83], ["M9", 439.56, 221.83]]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken through nne_reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after placement"

# clock pin
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

# scan ports on the core clock in func, so that the chains get hold repair
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# tester budgets in shift, 40% of the 5 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "the interface specification ignores address bits 1 and 0 (every access is one aligned 32-bit word) and the protection attributes"

# hand-off views, committed under views/ by make views-commit
[[rebuilt]]
committed = "views/lualaba_nne.lef"
built = "build/handoff/lualaba_nne.lef"

[[rebuilt]]
committed = "views/lualaba_nne_SS.lib"
built = "build/handoff/lualaba_nne_SS.lib"

[[rebuilt]]
committed = "views/lualaba_nne_FF.lib"
built = "build/handoff/lualaba_nne_FF.lib"

[[rebuilt]]
committed = "views/lualaba_nne.func.sdc"
built = "build/handoff/lualaba_nne.func.sdc"

[[rebuilt]]
committed = "views/lualaba_nne.shift.sdc"
built = "build/handoff/lualaba_nne.shift.sdc"
