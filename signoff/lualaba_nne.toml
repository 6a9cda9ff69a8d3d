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
# 44 VDD and 55 VSS bumps of 16 um, three points on the strap under each
sources.VDD = [["M9", 32.36, 32.67], ["M9", 32.36, 38.67], ["M9", 32.36, 44.67], ["M9", 32.36, 82.67], ["M9", 32.36, 88.67], ["M9", 32.36, 94.67], ["M9", 32.36, 132.67], ["M9", 32.36, 138.67], ["M9", 32.36, 144.67], ["M9", 32.36, 182.67], ["M9", 32.36, 188.67], ["M9", 32.36, 194.67], ["M9", 75.56, 32.67], ["M9", 75.56, 38.67], ["M9", 75.56, 44.67], ["M9", 75.56, 82.67], ["M9", 75.56, 88.67], ["M9", 75.56, 94.67], ["M9", 75.56, 132.67], ["M9", 75.56, 138.67], ["M9", 75.56, 144.67], ["M9", 75.56, 182.67], ["M9", 75.56, 188.67], ["M9", 75.56, 194.67], ["M9", 118.76, 32.67], ["M9", 118.76, 38.67], ["M9", 118.76, 44.67], ["M9", 118.76, 82.67], ["M9", 118.76, 88.67], ["M9", 118.76, 94.67], ["M9", 118.76, 132.67], ["M9", 118.76, 138.67], ["M9", 118.76, 144.67], ["M9", 118.76, 182.67], ["M9", 118.76, 188.67], ["M9", 118.76, 194.67], ["M9", 161.96, 32.67], ["M9", 161.96, 38.67], ["M9", 161.96, 44.67], ["M9", 161.96, 82.67], ["M9", 161.96, 88.67], ["M9", 161.96, 94.67], ["M9", 161.96, 132.67], ["M9", 161.96, 138.67], ["M9", 161.96, 144.67], ["M9", 161.96, 182.67], ["M9", 161.96, 188.67], ["M9", 161.96, 194.67], ["M9", 205.16, 32.67], ["M9", 205.16, 38.67], ["M9", 205.16, 44.67], ["M9", 205.16, 82.67], ["M9", 205.16, 88.67], ["M9", 205.16, 94.67], ["M9", 205.16, 132.67], ["M9", 205.16, 138.67], ["M9", 205.16, 144.67], ["M9", 205.16, 182.67], ["M9", 205.16, 188.67], ["M9", 205.16, 194.67], ["M9", 248.36, 32.67], ["M9", 248.36, 38.67], ["M9", 248.36, 44.67], ["M9", 248.36, 82.67], ["M9", 248.36, 88.67], ["M9", 248.36, 94.67], ["M9", 248.36, 132.67], ["M9", 248.36, 138.67], ["M9", 248.36, 144.67], ["M9", 248.36, 182.67], ["M9", 248.36, 188.67], ["M9", 248.36, 194.67], ["M9", 291.56, 32.67], ["M9", 291.56, 38.67], ["M9", 291.56, 44.67], ["M9", 291.56, 82.67], ["M9", 291.56, 88.67], ["M9", 291.56, 94.67], ["M9", 291.56, 132.67], ["M9", 291.56, 138.67], ["M9", 291.56, 144.67], ["M9", 291.56, 182.67], ["M9", 291.56, 188.67], ["M9", 291.56, 194.67], ["M9", 334.76, 32.67], ["M9", 334.76, 38.67], ["M9", 334.76, 44.67], ["M9", 334.76, 82.67], ["M9", 334.76, 88.67], ["M9", 334.76, 94.67], ["M9", 334.76, 132.67], ["M9", 334.76, 138.67], ["M9", 334.76, 144.67], ["M9", 334.76, 182.67], ["M9", 334.76, 188.67], ["M9", 334.76, 194.67], ["M9", 377.96, 32.67], ["M9", 377.96, 38.67], ["M9", 377.96, 44.67], ["M9", 377.96, 82.67], ["M9", 377.96, 88.67], ["M9", 377.96, 94.67], ["M9", 377.96, 132.67], ["M9", 377.96, 138.67], ["M9", 377.96, 144.67], ["M9", 377.96, 182.67], ["M9", 377.96, 188.67], ["M9", 377.96, 194.67], ["M9", 421.16, 32.67], ["M9", 421.16, 38.67], ["M9", 421.16, 44.67], ["M9", 421.16, 82.67], ["M9", 421.16, 88.67], ["M9", 421.16, 94.67], ["M9", 421.16, 132.67], ["M9", 421.16, 138.67], ["M9", 421.16, 144.67], ["M9", 421.16, 182.67], ["M9", 421.16, 188.67], ["M9", 421.16, 194.67], ["M9", 464.36, 32.67], ["M9", 464.36, 38.67], ["M9", 464.36, 44.67], ["M9", 464.36, 82.67], ["M9", 464.36, 88.67], ["M9", 464.36, 94.67], ["M9", 464.36, 132.67], ["M9", 464.36, 138.67], ["M9", 464.36, 144.67], ["M9", 464.36, 182.67], ["M9", 464.36, 188.67], ["M9", 464.36, 194.67]]
sources.VSS = [["M9", 7.56, 7.67], ["M9", 7.56, 13.67], ["M9", 7.56, 19.67], ["M9", 7.56, 57.67], ["M9", 7.56, 63.67], ["M9", 7.56, 69.67], ["M9", 7.56, 107.67], ["M9", 7.56, 113.67], ["M9", 7.56, 119.67], ["M9", 7.56, 157.67], ["M9", 7.56, 163.67], ["M9", 7.56, 169.67], ["M9", 7.56, 207.67], ["M9", 7.56, 213.67], ["M9", 7.56, 219.67], ["M9", 50.76, 7.67], ["M9", 50.76, 13.67], ["M9", 50.76, 19.67], ["M9", 50.76, 57.67], ["M9", 50.76, 63.67], ["M9", 50.76, 69.67], ["M9", 50.76, 107.67], ["M9", 50.76, 113.67], ["M9", 50.76, 119.67], ["M9", 50.76, 157.67], ["M9", 50.76, 163.67], ["M9", 50.76, 169.67], ["M9", 50.76, 207.67], ["M9", 50.76, 213.67], ["M9", 50.76, 219.67], ["M9", 93.96, 7.67], ["M9", 93.96, 13.67], ["M9", 93.96, 19.67], ["M9", 93.96, 57.67], ["M9", 93.96, 63.67], ["M9", 93.96, 69.67], ["M9", 93.96, 107.67], ["M9", 93.96, 113.67], ["M9", 93.96, 119.67], ["M9", 93.96, 157.67], ["M9", 93.96, 163.67], ["M9", 93.96, 169.67], ["M9", 93.96, 207.67], ["M9", 93.96, 213.67], ["M9", 93.96, 219.67], ["M9", 137.16, 7.67], ["M9", 137.16, 13.67], ["M9", 137.16, 19.67], ["M9", 137.16, 57.67], ["M9", 137.16, 63.67], ["M9", 137.16, 69.67], ["M9", 137.16, 107.67], ["M9", 137.16, 113.67], ["M9", 137.16, 119.67], ["M9", 137.16, 157.67], ["M9", 137.16, 163.67], ["M9", 137.16, 169.67], ["M9", 137.16, 207.67], ["M9", 137.16, 213.67], ["M9", 137.16, 219.67], ["M9", 180.36, 7.67], ["M9", 180.36, 13.67], ["M9", 180.36, 19.67], ["M9", 180.36, 57.67], ["M9", 180.36, 63.67], ["M9", 180.36, 69.67], ["M9", 180.36, 107.67], ["M9", 180.36, 113.67], ["M9", 180.36, 119.67], ["M9", 180.36, 157.67], ["M9", 180.36, 163.67], ["M9", 180.36, 169.67], ["M9", 180.36, 207.67], ["M9", 180.36, 213.67], ["M9", 180.36, 219.67], ["M9", 223.56, 7.67], ["M9", 223.56, 13.67], ["M9", 223.56, 19.67], ["M9", 223.56, 57.67], ["M9", 223.56, 63.67], ["M9", 223.56, 69.67], ["M9", 223.56, 107.67], ["M9", 223.56, 113.67], ["M9", 223.56, 119.67], ["M9", 223.56, 157.67], ["M9", 223.56, 163.67], ["M9", 223.56, 169.67], ["M9", 223.56, 207.67], ["M9", 223.56, 213.67], ["M9", 223.56, 219.67], ["M9", 266.76, 7.67], ["M9", 266.76, 13.67], ["M9", 266.76, 19.67], ["M9", 266.76, 57.67], ["M9", 266.76, 63.67], ["M9", 266.76, 69.67], ["M9", 266.76, 107.67], ["M9", 266.76, 113.67], ["M9", 266.76, 119.67], ["M9", 266.76, 157.67], ["M9", 266.76, 163.67], ["M9", 266.76, 169.67], ["M9", 266.76, 207.67], ["M9", 266.76, 213.67], ["M9", 266.76, 219.67], ["M9", 309.96, 7.67], ["M9", 309.96, 13.67], ["M9", 309.96, 19.67], ["M9", 309.96, 57.67], ["M9", 309.96, 63.67], ["M9", 309.96, 69.67], ["M9", 309.96, 107.67], ["M9", 309.96, 113.67], ["M9", 309.96, 119.67], ["M9", 309.96, 157.67], ["M9", 309.96, 163.67], ["M9", 309.96, 169.67], ["M9", 309.96, 207.67], ["M9", 309.96, 213.67], ["M9", 309.96, 219.67], ["M9", 353.16, 7.67], ["M9", 353.16, 13.67], ["M9", 353.16, 19.67], ["M9", 353.16, 57.67], ["M9", 353.16, 63.67], ["M9", 353.16, 69.67], ["M9", 353.16, 107.67], ["M9", 353.16, 113.67], ["M9", 353.16, 119.67], ["M9", 353.16, 157.67], ["M9", 353.16, 163.67], ["M9", 353.16, 169.67], ["M9", 353.16, 207.67], ["M9", 353.16, 213.67], ["M9", 353.16, 219.67], ["M9", 396.36, 7.67], ["M9", 396.36, 13.67], ["M9", 396.36, 19.67], ["M9", 396.36, 57.67], ["M9", 396.36, 63.67], ["M9", 396.36, 69.67], ["M9", 396.36, 107.67], ["M9", 396.36, 113.67], ["M9", 396.36, 119.67], ["M9", 396.36, 157.67], ["M9", 396.36, 163.67], ["M9", 396.36, 169.67], ["M9", 396.36, 207.67], ["M9", 396.36, 213.67], ["M9", 396.36, 219.67], ["M9", 439.56, 7.67], ["M9", 439.56, 13.67], ["M9", 439.56, 19.67], ["M9", 439.56, 57.67], ["M9", 439.56, 63.67], ["M9", 439.56, 69.67], ["M9", 439.56, 107.67], ["M9", 439.56, 113.67], ["M9", 439.56, 119.67], ["M9", 439.56, 157.67], ["M9", 439.56, 163.67], ["M9", 439.56, 169.67], ["M9", 439.56, 207.67], ["M9", 439.56, 213.67], ["M9", 439.56, 219.67]]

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
