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
# 44 VDD and 54 VSS bumps of 16 um, three points on the strap under each
sources.VDD = [["M9", 32.36, 31.59], ["M9", 32.36, 37.59], ["M9", 32.36, 43.59], ["M9", 32.36, 81.59], ["M9", 32.36, 87.59], ["M9", 32.36, 93.59], ["M9", 32.36, 131.59], ["M9", 32.36, 137.59], ["M9", 32.36, 143.59], ["M9", 32.36, 181.59], ["M9", 32.36, 187.59], ["M9", 32.36, 193.59], ["M9", 75.56, 31.59], ["M9", 75.56, 37.59], ["M9", 75.56, 43.59], ["M9", 75.56, 81.59], ["M9", 75.56, 87.59], ["M9", 75.56, 93.59], ["M9", 75.56, 131.59], ["M9", 75.56, 137.59], ["M9", 75.56, 143.59], ["M9", 75.56, 181.59], ["M9", 75.56, 187.59], ["M9", 75.56, 193.59], ["M9", 118.76, 31.59], ["M9", 118.76, 37.59], ["M9", 118.76, 43.59], ["M9", 118.76, 81.59], ["M9", 118.76, 87.59], ["M9", 118.76, 93.59], ["M9", 118.76, 131.59], ["M9", 118.76, 137.59], ["M9", 118.76, 143.59], ["M9", 118.76, 181.59], ["M9", 118.76, 187.59], ["M9", 118.76, 193.59], ["M9", 161.96, 31.59], ["M9", 161.96, 37.59], ["M9", 161.96, 43.59], ["M9", 161.96, 81.59], ["M9", 161.96, 87.59], ["M9", 161.96, 93.59], ["M9", 161.96, 131.59], ["M9", 161.96, 137.59], ["M9", 161.96, 143.59], ["M9", 161.96, 181.59], ["M9", 161.96, 187.59], ["M9", 161.96, 193.59], ["M9", 205.16, 31.59], ["M9", 205.16, 37.59], ["M9", 205.16, 43.59], ["M9", 205.16, 81.59], ["M9", 205.16, 87.59], ["M9", 205.16, 93.59], ["M9", 205.16, 131.59], ["M9", 205.16, 137.59], ["M9", 205.16, 143.59], ["M9", 205.16, 181.59], ["M9", 205.16, 187.59], ["M9", 205.16, 193.59], ["M9", 248.36, 31.59], ["M9", 248.36, 37.59], ["M9", 248.36, 43.59], ["M9", 248.36, 81.59], ["M9", 248.36, 87.59], ["M9", 248.36, 93.59], ["M9", 248.36, 131.59], ["M9", 248.36, 137.59], ["M9", 248.36, 143.59], ["M9", 248.36, 181.59], ["M9", 248.36, 187.59], ["M9", 248.36, 193.59], ["M9", 291.56, 31.59], ["M9", 291.56, 37.59], ["M9", 291.56, 43.59], ["M9", 291.56, 81.59], ["M9", 291.56, 87.59], ["M9", 291.56, 93.59], ["M9", 291.56, 131.59], ["M9", 291.56, 137.59], ["M9", 291.56, 143.59], ["M9", 291.56, 181.59], ["M9", 291.56, 187.59], ["M9", 291.56, 193.59], ["M9", 334.76, 31.59], ["M9", 334.76, 37.59], ["M9", 334.76, 43.59], ["M9", 334.76, 81.59], ["M9", 334.76, 87.59], ["M9", 334.76, 93.59], ["M9", 334.76, 131.59], ["M9", 334.76, 137.59], ["M9", 334.76, 143.59], ["M9", 334.76, 181.59], ["M9", 334.76, 187.59], ["M9", 334.76, 193.59], ["M9", 377.96, 31.59], ["M9", 377.96, 37.59], ["M9", 377.96, 43.59], ["M9", 377.96, 81.59], ["M9", 377.96, 87.59], ["M9", 377.96, 93.59], ["M9", 377.96, 131.59], ["M9", 377.96, 137.59], ["M9", 377.96, 143.59], ["M9", 377.96, 181.59], ["M9", 377.96, 187.59], ["M9", 377.96, 193.59], ["M9", 421.16, 31.59], ["M9", 421.16, 37.59], ["M9", 421.16, 43.59], ["M9", 421.16, 81.59], ["M9", 421.16, 87.59], ["M9", 421.16, 93.59], ["M9", 421.16, 131.59], ["M9", 421.16, 137.59], ["M9", 421.16, 143.59], ["M9", 421.16, 181.59], ["M9", 421.16, 187.59], ["M9", 421.16, 193.59], ["M9", 442.76, 31.59], ["M9", 442.76, 37.59], ["M9", 442.76, 43.59], ["M9", 442.76, 81.59], ["M9", 442.76, 87.59], ["M9", 442.76, 93.59], ["M9", 442.76, 131.59], ["M9", 442.76, 137.59], ["M9", 442.76, 143.59], ["M9", 442.76, 181.59], ["M9", 442.76, 187.59], ["M9", 442.76, 193.59]]
sources.VSS = [["M9", 7.56, 6.59], ["M9", 7.56, 12.59], ["M9", 7.56, 18.59], ["M9", 7.56, 56.59], ["M9", 7.56, 62.59], ["M9", 7.56, 68.59], ["M9", 7.56, 106.59], ["M9", 7.56, 112.59], ["M9", 7.56, 118.59], ["M9", 7.56, 156.59], ["M9", 7.56, 162.59], ["M9", 7.56, 168.59], ["M9", 7.56, 206.59], ["M9", 7.56, 212.59], ["M9", 7.56, 218.59], ["M9", 50.76, 6.59], ["M9", 50.76, 12.59], ["M9", 50.76, 18.59], ["M9", 50.76, 56.59], ["M9", 50.76, 62.59], ["M9", 50.76, 68.59], ["M9", 50.76, 106.59], ["M9", 50.76, 112.59], ["M9", 50.76, 118.59], ["M9", 50.76, 156.59], ["M9", 50.76, 162.59], ["M9", 50.76, 168.59], ["M9", 50.76, 206.59], ["M9", 50.76, 212.59], ["M9", 50.76, 218.59], ["M9", 93.96, 6.59], ["M9", 93.96, 12.59], ["M9", 93.96, 18.59], ["M9", 93.96, 56.59], ["M9", 93.96, 62.59], ["M9", 93.96, 68.59], ["M9", 93.96, 106.59], ["M9", 93.96, 112.59], ["M9", 93.96, 118.59], ["M9", 93.96, 156.59], ["M9", 93.96, 162.59], ["M9", 93.96, 168.59], ["M9", 93.96, 206.59], ["M9", 93.96, 212.59], ["M9", 93.96, 218.59], ["M9", 137.16, 6.59], ["M9", 137.16, 12.59], ["M9", 137.16, 18.59], ["M9", 137.16, 56.59], ["M9", 137.16, 62.59], ["M9", 137.16, 68.59], ["M9", 137.16, 106.59], ["M9", 137.16, 112.59], ["M9", 137.16, 118.59], ["M9", 137.16, 156.59], ["M9", 137.16, 162.59], ["M9", 137.16, 168.59], ["M9", 137.16, 206.59], ["M9", 137.16, 212.59], ["M9", 137.16, 218.59], ["M9", 180.36, 6.59], ["M9", 180.36, 12.59], ["M9", 180.36, 18.59], ["M9", 180.36, 56.59], ["M9", 180.36, 62.59], ["M9", 180.36, 68.59], ["M9", 180.36, 106.59], ["M9", 180.36, 112.59], ["M9", 180.36, 118.59], ["M9", 180.36, 156.59], ["M9", 180.36, 162.59], ["M9", 180.36, 168.59], ["M9", 180.36, 206.59], ["M9", 180.36, 212.59], ["M9", 180.36, 218.59], ["M9", 223.56, 6.59], ["M9", 223.56, 12.59], ["M9", 223.56, 18.59], ["M9", 223.56, 56.59], ["M9", 223.56, 62.59], ["M9", 223.56, 68.59], ["M9", 223.56, 106.59], ["M9", 223.56, 112.59], ["M9", 223.56, 118.59], ["M9", 223.56, 156.59], ["M9", 223.56, 162.59], ["M9", 223.56, 168.59], ["M9", 223.56, 206.59], ["M9", 223.56, 212.59], ["M9", 223.56, 218.59], ["M9", 266.76, 6.59], ["M9", 266.76, 12.59], ["M9", 266.76, 18.59], ["M9", 266.76, 56.59], ["M9", 266.76, 62.59], ["M9", 266.76, 68.59], ["M9", 266.76, 106.59], ["M9", 266.76, 112.59], ["M9", 266.76, 118.59], ["M9", 266.76, 156.59], ["M9", 266.76, 162.59], ["M9", 266.76, 168.59], ["M9", 266.76, 206.59], ["M9", 266.76, 212.59], ["M9", 266.76, 218.59], ["M9", 309.96, 6.59], ["M9", 309.96, 12.59], ["M9", 309.96, 18.59], ["M9", 309.96, 56.59], ["M9", 309.96, 62.59], ["M9", 309.96, 68.59], ["M9", 309.96, 106.59], ["M9", 309.96, 112.59], ["M9", 309.96, 118.59], ["M9", 309.96, 156.59], ["M9", 309.96, 162.59], ["M9", 309.96, 168.59], ["M9", 309.96, 206.59], ["M9", 309.96, 212.59], ["M9", 309.96, 218.59], ["M9", 353.16, 6.59], ["M9", 353.16, 12.59], ["M9", 353.16, 18.59], ["M9", 353.16, 56.59], ["M9", 353.16, 62.59], ["M9", 353.16, 68.59], ["M9", 353.16, 106.59], ["M9", 353.16, 112.59], ["M9", 353.16, 118.59], ["M9", 353.16, 156.59], ["M9", 353.16, 162.59], ["M9", 353.16, 168.59], ["M9", 353.16, 206.59], ["M9", 353.16, 212.59], ["M9", 353.16, 218.59], ["M9", 396.36, 6.59], ["M9", 396.36, 12.59], ["M9", 396.36, 18.59], ["M9", 396.36, 56.59], ["M9", 396.36, 62.59], ["M9", 396.36, 68.59], ["M9", 396.36, 106.59], ["M9", 396.36, 112.59], ["M9", 396.36, 118.59], ["M9", 396.36, 156.59], ["M9", 396.36, 162.59], ["M9", 396.36, 168.59], ["M9", 396.36, 206.59], ["M9", 396.36, 212.59], ["M9", 396.36, 218.59], ["M9", 439.56, 6.59], ["M9", 439.56, 12.59], ["M9", 439.56, 18.59], ["M9", 439.56, 56.59], ["M9", 439.56, 62.59], ["M9", 439.56, 68.59], ["M9", 439.56, 106.59], ["M9", 439.56, 112.59], ["M9", 439.56, 118.59], ["M9", 439.56, 156.59], ["M9", 439.56, 162.59], ["M9", 439.56, 168.59]]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken through nne_reset_sync"

# shift leaves scan_en free, so the same synchronizers are searched there too
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "both resets are asynchronous inputs, each taken through nne_reset_sync, in shift as in func"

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
