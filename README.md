# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_3.png)

## Status

The block is **not signed off**. Both levels are routed to GDS with no router marker. The
tile's whole `signoff` run ends OPEN with one open item, `rtl`. The top's run without
`drc` ends PARTIAL, with `ir`, `slack`, `clocks`, `electrical` and `levels` open.
Every item that fails at either level stands in `signoff/pending` with its figure, and
runs/top_signoff_1.rst gives the diagnosis.

RTL freeze is declared at commit fcb77a7, the RTL that both levels were built from. The
die outline is frozen at 472.608 x 244.620 um (115,609.37 um2), with the tile at
49.68 x 192.24 um (core 47.52 x 190.08 um). After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Closed in this pass:

* The tile routes with no marker and passes every check of `signoff` but `rtl`, with setup
  +22.6 ps at SS and hold +3.3 ps at FF, drc on 36 windows, lvs, IR drop (0.23%) and the
  gate-level bench (runs/tile_route_2.rst).
* The top routes with no marker once the tiles' pins are clear of the core's M5 straps, and
  passes lvs, routing, placement, grid, equivalence, rtl, crossings, power, mutants and the
  bench on its final netlist, 24 checks in all (runs/top_route_2.rst, runs/top_route_3.rst,
  runs/top_signoff_1.rst).
* The ECO at both levels swaps threshold flavours on the routed database, which moves no
  wire, and applies them in a session that keeps the router's patches.
* Our own checks: all 18 scan chains shift on the final netlists, and the targets script
  passes at both levels (runs/own_checks_2.rst).

Open:

* The top's slack, slew, clock and IR-drop items and its drc, as listed in `signoff/pending`.
  The largest are `scan_en`, which the flow never times and which misses 1.03 ns in func,
  and a static drop of 7.1% at SRAM 0, where the floorplan log shows a core strap left
  without vias to the SRAM's stripes.
* The power ratios: the full-load run of the power script did not finish.
* Flat timing misses setup by 125.6 ps at SS into tile 7's window inputs, a path that the
  view-based top passes with +17.1 ps. We have not found the cause.
* The tile's `rtl` check finds 384 activation registers whose next states differ from the
  RTL in its proof, while the bench on the final netlist and the netlist equivalence pass.
* Two mutants survive, although both draws pass their bars: at the tile, mutant 90 (the
  `!reset` term of `operand_token` stuck at 1), and at the top, mutant 99 (`output_valid` of
  tile 6 stuck at 1). Neither has a test that kills it yet.

## Targets and results

Figures come from the sign-off runs on the final databases built from the RTL of commit
fcb77a7, the tile with the flow of commit 2862925 and the top with that of commit 5a0d558,
whose ECO swaps in both directions. The tile's figures are recorded in runs/signoff.csv.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | tile sign-off bench, fcb77a7 |
| latency, every decision | at most 20 cycles | 10 | tile sign-off bench, fcb77a7 |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | runs/top_signoff_1.rst |
| mutants | 85% of 30, 70% of 20 | 100% and 85% at the tile | runs/tile_route_2.rst |
| coverage | 90% lines and branches | 100% and 100% | runs/signoff.csv |
| tile cells | about 27,000 | 28,073 synthesized, 32,522 routed | runs/tile_route_2.rst |
| top cells | about 10,000 | 9,448 routed | runs/top_route_3.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +22.6 ps | runs/signoff.csv |
| tile hold at FF | slack not negative | +3.3 ps | runs/signoff.csv |
| top setup at SS | slack not negative | -1,033 ps from scan_en, +17.1 ps on all other paths | runs/top_signoff_1.rst |
| top hold | slack not negative | -103 ps on cfg_clk_out in shift, -10.5 ps on sample inputs | runs/top_signoff_1.rst |
| flat timing, setup at SS | slack not negative | -125.6 ps into tile 7 | runs/own_checks_2.rst |
| router markers | none | 0 at both levels | runs/tile_route_2.rst, runs/top_route_3.rst |
| tile DRC | no class beyond a stock block's | pass on 36 of 100 windows | runs/tile_route_2.rst |
| top DRC | no class beyond a stock block's | not run | signoff/pending |
| static IR drop, tile | 1.0% | 0.23% | runs/signoff.csv |
| static IR drop, top | 2.0% | 7.13% VDD, 4.81% VSS, at SRAM 0 | runs/top_signoff_1.rst |
| routed tile utilization | 58% | 53.1% | runs/own_checks_2.rst |
| keep-out | no cells, no signal wires | none of either | runs/own_checks_2.rst |
| SLVT share | at most 28% | 1.2% | runs/own_checks_2.rst |
| flops behind clock gates | at least 90% | 94.9% | runs/own_checks_2.rst |
| idle and line-rate power | at most 15% and 90% of full load | not judged: idle 10.70 mW and line rate 133.55 mW, full load not measured | runs/own_checks_2.rst |
| die outline | twice as wide as tall | 472.608 x 244.620 um, frozen | flow/lualaba_nne/floorplan.tcl |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification and the review table |
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact, cycle-level reference model and the generator of the test cases |
| tb/, tests/cases/ | the self-checking top-level bench, the four-state bench, and the generated stimulus and expected outputs |
| constraints/ | SDC for each level and mode |
| flow/ | our Tcl flow: shared stage scripts in flow/common, one folder per level, driven by flow/Makefile |
| scripts/ | the floorplan and scan check, the four-state run and the project's own sign-off scripts |
| signoff/, designs/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the table of runs, run records and layout pictures |

## Tools

The project needs the `signoff` command installed on the machine, which is the project's
sign-off: only its verdict SIGNOFF PASS means signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all as installed on the machine.
Nothing is fetched at build time.

## Test

The test command is `bash .ci/run`. It regenerates the test cases and compares them with
the committed ones, runs the sign-off tool's lock, design and bench checks at both levels,
the mutants, coverage (from RTL freeze on), and the four-state run with its self-test.
Beside these it runs the tile flow through global placement with its constraint checks,
the early sign-off of both levels, the placement of both levels and the floorplan check
with its self-test, and it ends with a line of passed and failed steps.

## Building

`make tile-place` and `make top-place` build the placed levels. `make signoff` takes both
levels from a clean checkout to GDS, runs `signoff` at the tile and then at the top, and
then our own checks (flat timing, scan shift, the targets and the three power figures),
and ends with a list of the steps that failed. It takes hours, so it runs outside CI. The
tile's detailed route takes about 80 minutes and the top's about 40 on eight threads, and
the top's drc, on 226 windows, is estimated at two and a half hours.
Build results go to `build/`, which is not committed.
