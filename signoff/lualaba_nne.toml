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
sources.VDD = [["M9", 32.36, 41.31], ["M9", 32.36, 47.31], ["M9", 32.36, 53.31], ["M9", 32.36, 91.31], ["M9", 32.36, 97.31], ["M9", 32.36, 103.31], ["M9", 32.36, 141.31], ["M9", 32.36, 147.31], ["M9", 32.36, 153.31], ["M9", 32.36, 191.31], ["M9", 32.36, 197.31], ["M9", 32.36, 203.31], ["M9", 75.56, 41.31], ["M9", 75.56, 47.31], ["M9", 75.56, 53.31], ["M9", 75.56, 91.31], ["M9", 75.56, 97.31], ["M9", 75.56, 103.31], ["M9", 75.56, 141.31], ["M9", 75.56, 147.31], ["M9", 75.56, 153.31], ["M9", 75.56, 191.31], ["M9", 75.56, 197.31], ["M9", 75.56, 203.31], ["M9", 118.76, 41.31], ["M9", 118.76, 47.31], ["M9", 118.76, 53.31], ["M9", 118.76, 91.31], ["M9", 118.76, 97.31], ["M9", 118.76, 103.31], ["M9", 118.76, 141.31], ["M9", 118.76, 147.31], ["M9", 118.76, 153.31], ["M9", 118.76, 191.31], ["M9", 118.76, 197.31], ["M9", 118.76, 203.31], ["M9", 161.96, 41.31], ["M9", 161.96, 47.31], ["M9", 161.96, 53.31], ["M9", 161.96, 91.31], ["M9", 161.96, 97.31], ["M9", 161.96, 103.31], ["M9", 161.96, 141.31], ["M9", 161.96, 147.31], ["M9", 161.96, 153.31], ["M9", 161.96, 191.31], ["M9", 161.96, 197.31], ["M9", 161.96, 203.31], ["M9", 205.16, 41.31], ["M9", 205.16, 47.31], ["M9", 205.16, 53.31], ["M9", 205.16, 91.31], ["M9", 205.16, 97.31], ["M9", 205.16, 103.31], ["M9", 205.16, 141.31], ["M9", 205.16, 147.31], ["M9", 205.16, 153.31], ["M9", 205.16, 191.31], ["M9", 205.16, 197.31], ["M9", 205.16, 203.31], ["M9", 248.36, 41.31], ["M9", 248.36, 47.31], ["M9", 248.36, 53.31], ["M9", 248.36, 91.31], ["M9", 248.36, 97.31], ["M9", 248.36, 103.31], ["M9", 248.36, 141.31], ["M9", 248.36, 147.31], ["M9", 248.36, 153.31], ["M9", 248.36, 191.31], ["M9", 248.36, 197.31], ["M9", 248.36, 203.31], ["M9", 291.56, 41.31], ["M9", 291.56, 47.31], ["M9", 291.56, 53.31], ["M9", 291.56, 91.31], ["M9", 291.56, 97.31], ["M9", 291.56, 103.31], ["M9", 291.56, 141.31], ["M9", 291.56, 147.31], ["M9", 291.56, 153.31], ["M9", 291.56, 191.31], ["M9", 291.56, 197.31], ["M9", 291.56, 203.31], ["M9", 334.76, 41.31], ["M9", 334.76, 47.31], ["M9", 334.76, 53.31], ["M9", 334.76, 91.31], ["M9", 334.76, 97.31], ["M9", 334.76, 103.31], ["M9", 334.76, 141.31], ["M9", 334.76, 147.31], ["M9", 334.76, 153.31], ["M9", 334.76, 191.31], ["M9", 334.76, 197.31], ["M9", 334.76, 203.31], ["M9", 377.96, 41.31], ["M9", 377.96, 47.31], ["M9", 377.96, 53.31], ["M9", 377.96, 91.31], ["M9", 377.96, 97.31], ["M9", 377.96, 103.31], ["M9", 377.96, 141.31], ["M9", 377.96, 147.31], ["M9", 377.96, 153.31], ["M9", 377.96, 191.31], ["M9", 377.96, 197.31], ["M9", 377.96, 203.31], ["M9", 421.16, 41.31], ["M9", 421.16, 47.31], ["M9", 421.16, 53.31], ["M9", 421.16, 91.31], ["M9", 421.16, 97.31], ["M9", 421.16, 103.31], ["M9", 421.16, 141.31], ["M9", 421.16, 147.31], ["M9", 421.16, 153.31], ["M9", 421.16, 191.31], ["M9", 421.16, 197.31], ["M9", 421.16, 203.31], ["M9", 464.36, 41.31], ["M9", 464.36, 47.31], ["M9", 464.36, 53.31], ["M9", 464.36, 91.31], ["M9", 464.36, 97.31], ["M9", 464.36, 103.31], ["M9", 464.36, 141.31], ["M9", 464.36, 147.31], ["M9", 464.36, 153.31], ["M9", 464.36, 191.31], ["M9", 464.36, 197.31], ["M9", 464.36, 203.31]]
sources.VSS = [["M9", 50.76, 16.31], ["M9", 50.76, 22.31], ["M9", 50.76, 28.31], ["M9", 50.76, 66.31], ["M9", 50.76, 72.31], ["M9", 50.76, 78.31], ["M9", 50.76, 116.31], ["M9", 50.76, 122.31], ["M9", 50.76, 128.31], ["M9", 50.76, 166.31], ["M9", 50.76, 172.31], ["M9", 50.76, 178.31], ["M9", 50.76, 216.31], ["M9", 50.76, 222.31], ["M9", 50.76, 228.31], ["M9", 93.96, 16.31], ["M9", 93.96, 22.31], ["M9", 93.96, 28.31], ["M9", 93.96, 66.31], ["M9", 93.96, 72.31], ["M9", 93.96, 78.31], ["M9", 93.96, 116.31], ["M9", 93.96, 122.31], ["M9", 93.96, 128.31], ["M9", 93.96, 166.31], ["M9", 93.96, 172.31], ["M9", 93.96, 178.31], ["M9", 93.96, 216.31], ["M9", 93.96, 222.31], ["M9", 93.96, 228.31], ["M9", 137.16, 16.31], ["M9", 137.16, 22.31], ["M9", 137.16, 28.31], ["M9", 137.16, 66.31], ["M9", 137.16, 72.31], ["M9", 137.16, 78.31], ["M9", 137.16, 116.31], ["M9", 137.16, 122.31], ["M9", 137.16, 128.31], ["M9", 137.16, 166.31], ["M9", 137.16, 172.31], ["M9", 137.16, 178.31], ["M9", 137.16, 216.31], ["M9", 137.16, 222.31], ["M9", 137.16, 228.31], ["M9", 180.36, 16.31], ["M9", 180.36, 22.31], ["M9", 180.36, 28.31], ["M9", 180.36, 66.31], ["M9", 180.36, 72.31], ["M9", 180.36, 78.31], ["M9", 180.36, 116.31], ["M9", 180.36, 122.31], ["M9", 180.36, 128.31], ["M9", 180.36, 166.31], ["M9", 180.36, 172.31], ["M9", 180.36, 178.31], ["M9", 180.36, 216.31], ["M9", 180.36, 222.31], ["M9", 180.36, 228.31], ["M9", 223.56, 16.31], ["M9", 223.56, 22.31], ["M9", 223.56, 28.31], ["M9", 223.56, 66.31], ["M9", 223.56, 72.31], ["M9", 223.56, 78.31], ["M9", 223.56, 116.31], ["M9", 223.56, 122.31], ["M9", 223.56, 128.31], ["M9", 223.56, 166.31], ["M9", 223.56, 172.31], ["M9", 223.56, 178.31], ["M9", 223.56, 216.31], ["M9", 223.56, 222.31], ["M9", 223.56, 228.31], ["M9", 266.76, 16.31], ["M9", 266.76, 22.31], ["M9", 266.76, 28.31], ["M9", 266.76, 66.31], ["M9", 266.76, 72.31], ["M9", 266.76, 78.31], ["M9", 266.76, 116.31], ["M9", 266.76, 122.31], ["M9", 266.76, 128.31], ["M9", 266.76, 166.31], ["M9", 266.76, 172.31], ["M9", 266.76, 178.31], ["M9", 266.76, 216.31], ["M9", 266.76, 222.31], ["M9", 266.76, 228.31], ["M9", 309.96, 16.31], ["M9", 309.96, 22.31], ["M9", 309.96, 28.31], ["M9", 309.96, 66.31], ["M9", 309.96, 72.31], ["M9", 309.96, 78.31], ["M9", 309.96, 116.31], ["M9", 309.96, 122.31], ["M9", 309.96, 128.31], ["M9", 309.96, 166.31], ["M9", 309.96, 172.31], ["M9", 309.96, 178.31], ["M9", 309.96, 216.31], ["M9", 309.96, 222.31], ["M9", 309.96, 228.31], ["M9", 353.16, 16.31], ["M9", 353.16, 22.31], ["M9", 353.16, 28.31], ["M9", 353.16, 66.31], ["M9", 353.16, 72.31], ["M9", 353.16, 78.31], ["M9", 353.16, 116.31], ["M9", 353.16, 122.31], ["M9", 353.16, 128.31], ["M9", 353.16, 166.31], ["M9", 353.16, 172.31], ["M9", 353.16, 178.31], ["M9", 353.16, 216.31], ["M9", 353.16, 222.31], ["M9", 353.16, 228.31], ["M9", 396.36, 16.31], ["M9", 396.36, 22.31], ["M9", 396.36, 28.31], ["M9", 396.36, 66.31], ["M9", 396.36, 72.31], ["M9", 396.36, 78.31], ["M9", 396.36, 116.31], ["M9", 396.36, 122.31], ["M9", 396.36, 128.31], ["M9", 396.36, 166.31], ["M9", 396.36, 172.31], ["M9", 396.36, 178.31], ["M9", 396.36, 216.31], ["M9", 396.36, 222.31], ["M9", 396.36, 228.31], ["M9", 439.56, 16.31], ["M9", 439.56, 22.31], ["M9", 439.56, 28.31], ["M9", 439.56, 66.31], ["M9", 439.56, 72.31], ["M9", 439.56, 78.31], ["M9", 439.56, 116.31], ["M9", 439.56, 122.31], ["M9", 439.56, 128.31], ["M9", 439.56, 166.31], ["M9", 439.56, 172.31], ["M9", 439.56, 178.31], ["M9", 439.56, 216.31], ["M9", 439.56, 222.31], ["M9", 439.56, 228.31]]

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
