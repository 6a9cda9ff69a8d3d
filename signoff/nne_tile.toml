# Sign-off of the hardened tile
include = "signoff/nne_tile.limits.toml"
design = "designs/nne_tile.json"

[files]
synth = "build/nne_tile/1_synth.v"
odb = "build/nne_tile/6_final.odb"
gds = "build/nne_tile/6_final.gds"

# the top's SRAMs, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x64"

# the tile at its own ports, with commits and resets together, which the top never drives, and
# thresholds on the output sums at the package's HIDDEN (make bench-tile-hidden runs 2 and 3)
[[extra_bench]]
top = "nne_tile_tb"
files = ["tb/nne_tile_tb.sv"]
plusargs = ["+test=tile_random", "+test=tile_commit_reset", "+test=tile_slicer_h4"]

[[mode]]
name = "func"
sdc = ["constraints/nne_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nne_tile.shift.sdc"]

# clock pin
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

# top registers on one side, the tile's port registers on the other
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# shift, the same 60% share of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test-mode logic of its own; the port keeps every tile's scan interface the same as the top's, which uses test_mode for its clock mux"

# hand-off views, committed under views/ by make views-commit
[[rebuilt]]
committed = "views/nne_tile.lef"
built = "build/handoff/nne_tile.lef"

[[rebuilt]]
committed = "views/nne_tile_SS.lib"
built = "build/handoff/nne_tile_SS.lib"

[[rebuilt]]
committed = "views/nne_tile_FF.lib"
built = "build/handoff/nne_tile_FF.lib"

[[rebuilt]]
committed = "views/nne_tile.func.sdc"
built = "build/handoff/nne_tile.func.sdc"

[[rebuilt]]
committed = "views/nne_tile.shift.sdc"
built = "build/handoff/nne_tile.shift.sdc"

