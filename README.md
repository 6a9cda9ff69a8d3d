# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top of release 1.0: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_10.png)

## Status

Release 1.0 is the build of commit 41397a7, made by one `make signoff SIGNOFF_FLAGS=--release`
on eight threads from a clean checkout in an empty build folder (runs/release_1_0.rst). Both
levels end **SIGNOFF PASS** with the release bars: the tile with 28 checks and the top with 31,
the die-area goal among them. In the same run our own checks pass on the same databases: flat
timing at SS and FF in both modes, scan shift through all 18 chains, the targets and the three
power figures, and the hand-off read-back passes on every view. The table under Targets
and results is of that build. Later commits carry the work on release 1.1 below, and
runs/signoff.csv now holds the recorded sign-off runs of release 1.1's tile and top.

The outline is frozen at a tile of 49.68 x 174.96 um (80 double rows, core 47.52 x 172.80 um)
and a top die of 472.608 x 227.340 um, which sign-off reads as 107,443 um2, under the
specification's 110,000. RTL freeze was declared at commit fcb77a7. Since then the RTL changed
once, at 0a5b5e3, for a reason from a report: the tile's `rtl` proof found 384 activation
registers that differ from the RTL, because synthesis removes flops whose next state is a
constant, and the RTL now registers only the bits that change.

Closed in the last passes:

* The release build in one piece. The tile's and the top's final netlists and DEF came out
  byte for byte as in the earlier build of runs/top_route_10.rst, and every committed view
  equals the one rebuilt.
* The top's VSS drop. The bump map had dropped the VSS column on the westmost strap, whose pads
  would reach 0.44 um past the die. With that column kept, the drop fell from 1.94% to 1.39%
  (runs/top_ir_1.rst).
* The top on the 80-row tile. The tree stage places each tile's clock delay buffer under the
  tile's clock pin, and the ECO route re-centres the port registers on routed parasitics and
  repairs the sample inputs' hold at SS (runs/top_clock_3.rst, runs/top_route_9.rst,
  runs/top_route_10.rst).
* Flat timing on the 80-row build. The threshold-swap stage after the ECO route's reroute now
  keeps the setup allowance into the tiles, which took flat setup at SS from -2.0 to +8.2 ps.
* The tile's utilization band, at 57.7% (runs/tile_route_5.rst).
* The hold-buffer count, which the repair logs understate (runs/top_hold_buffers_1.rst).

Open:

* The drop figures hold for the bump map of the integration notes. A package's bump map must
  keep those places, or the drop must be analysed again.
* The top's hold buffers number 4,774. A hold margin of 15 ps at the tree stage, in place of
  10, ended with 4,997 after routing and worse setup at global route (runs/top_clock_4.rst).
* The top's Liberty view has no arc for `cfg_clk_out`.
* Two mutants survive that no port shows: tile 99 (the `!reset` term of
  `hidden_valid_copy`, equivalent at the tile's ports) and top 99 (`output_valid` of tile 6
  stuck at 1, masked by the AND of all eight tiles). The model's tile departs from the
  specification in three cases that the top never produces (runs/verification.rst).

### Release 1.1, in progress

Release 1.1 gives the tile a clock tree drawn by script above its clock gates (see the
clock distribution section of doc/plan.rst), which the top then follows. Both levels are
now rebuilt with it and pass whole sign-off runs with `--record`, whose figures are in
runs/signoff.csv: the tile's on commit c979ced with 27 checks (runs/tile_clock_3.rst), and
the top's on commit 8b7f897 with 30 checks (runs/top_clock_6.rst). The top's views under
`views/` come from that build. Release 1.1 itself, one `make signoff` with the release bars
from a clean checkout, has not been built, so the table below still gives release 1.0.

| figure | release 1.0 (41397a7) | release 1.1 runs so far |
|---|---|---|
| tile registers' clock arrival at SS | 383 to 443 ps | 265 to 313 ps |
| tile register skew | 60.5 ps | 48.1 ps |
| tile clock buffers, of them delay buffers | 1,432, 512 | 693, 0 |
| tile setup at SS, hold at FF | +6.9 ps, +5.9 ps | +14.9 ps, +4.5 ps |
| top registers' mean clock arrival at SS | 728 ps | 535.5 ps |
| top setup at SS, hold at FF | +15.0 ps, +5.2 ps | +16.7 ps, +6.6 ps |
| top port skew at SS | 36.0 ps | 49.0 ps |
| top hold buffers | 4,774 | 3,219 |
| top IR drop, VDD and VSS | 1.32%, 1.39% | 1.07%, 1.36% |
| standard cells at full load, TT | 160.77 mW, 50.71 mW of clock | 131.82 mW, 23.19 mW of clock |
| idle and line rate, share of full load | 6.7%, 85.6% | 5.5%, 84.6% |

Flat timing, scan shift, the power targets and the top's targets pass on the same sign-off
files, and the hand-off read-back passes on all 20 views (runs/top_clock_6.rst). The gap between the tile views and flat timing shrank with the
tile's tree, to at most 56.2 ps of hold out of the tiles at SS and 31.1 ps at FF
(runs/view_gap_2.rst).

Open in release 1.1:

* The release build, its record and the release notes have not been made.
* The top's hold buffers number 3,219 against the target of 3,200. A trial with the kit's
  delay cells took the tree stage's hold cells from 2,451 to 819, but its route stage
  failed on a router connectivity error at a delay cell, and the change is not in the
  repository (runs/top_clock_6.rst).
* The view allowances in the top's flow are unchanged. The measured gap supports an early
  derate of 0.90 in place of 0.85 on the views' delays and 30 ps of setup allowance into
  the tiles in place of 40, which no build has used yet (runs/view_gap_2.rst).
* The SRAM clock pins land 41 and 55 ps behind their aim, since the trim's delay buffer is
  left at the macro's origin. The delay-cell trial placed it under the pin and came within
  7 and 19 ps, and that fix is not in the repository either.
* A further trial with only those two changes, the SRAM buffer under its pin and the
  allowances of runs/view_gap_2.rst, was started from the same placement. At the tree stage
  it has 2,207 hold buffers against 2,451, with `u_axil` to SRAM at 219 (365) and tile to
  `u_feedback` at 134 (228). Its hold repair at global route, on 818 endpoints, ran for
  over an hour without finishing, and we stopped it. It is not in the repository.
* The top's port skew passes with 0.95 ps to spare, since the sample registers sit ahead of
  the mean.
* The tile's routed utilization fell to 55.9%, below our band of 57% to 58%, since the tree
  took some 900 cells out of an outline that this release keeps. It is listed in
  signoff/pending, and `make targets` fails on it.

## Targets and results

Figures are of release 1.0, commit 41397a7, from the sign-off runs with the release bars and
our own checks on the same databases, all in the one `make signoff` of runs/release_1_0.rst.

| target | limit | release 1.0 (41397a7) | runs |
|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | top sign-off bench, runs/release_1_0.rst |
| latency, every decision | at most 20 cycles | 10 | top sign-off bench, runs/release_1_0.rst |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | runs/release_1_0.rst |
| mutants | 85% of 30, 70% of 20 | both levels pass; survivors tile 99 and top 99 | runs/release_1_0.rst |
| coverage | 90% lines and branches | pass at both levels | runs/release_1_0.rst |
| tile cells | about 27,000 | 28,409 synthesized, 31,678 routed with taps | runs/release_1_0.rst |
| top cells | about 10,000 | 5,134 synthesized, 13,352 routed | runs/release_1_0.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +6.9 ps | runs/release_1_0.rst |
| tile hold at FF | slack not negative | +5.9 ps | runs/release_1_0.rst |
| tile port skew | at most 50 ps | 35.5 ps at SS | runs/release_1_0.rst |
| top setup at SS | slack not negative | +15.0 ps | runs/release_1_0.rst |
| top hold | slack not negative | +5.2 ps at FF | runs/release_1_0.rst |
| top port skew | at most 50 ps | 36.0 ps at SS | runs/release_1_0.rst |
| top slew | at most 320 ps, 60 ps at tile pins and registers' clock pins at TT | met, worst tile pin 51.7 ps at SS | runs/release_1_0.rst |
| flat timing | slack not negative | setup +8.2 ps at SS, hold +7.0 ps at SS and +5.2 ps at FF, port paths +5.5 ps at worst | runs/release_1_0.rst |
| late enable at the clock gates | slack not negative | +117.7 ps at SS, +330.6 ps at FF | runs/release_1_0.rst |
| router markers | none | 0 at both levels | runs/release_build_1.rst, runs/top_route_10.rst |
| DRC | no class beyond a stock block's | pass at both levels | runs/release_1_0.rst |
| static IR drop, tile | 1.0% | 0.27% VDD, 0.25% VSS | runs/release_1_0.rst |
| static IR drop, top | 2.0% | 1.32% VDD, 1.39% VSS | runs/release_1_0.rst, runs/top_ir_1.rst |
| die area | at most 110,000 um2 | 107,443 um2 (472.608 x 227.340 um) | runs/release_1_0.rst |
| routed tile utilization | 57% to 58% | 57.7% | runs/release_1_0.rst |
| keep-out | no cells, no signal wires | none of either | runs/release_1_0.rst |
| SLVT share | at most 28% | 2.1% of the block | runs/release_1_0.rst |
| flops behind clock gates | at least 90% | 94.9% of the block | runs/release_1_0.rst |
| idle and line-rate power | at most 15% and 90% of full load | idle 6.7%, line rate 85.6% (10.80, 137.69 and 160.77 mW of standard cells, TT) | runs/release_1_0.rst |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification, the integration notes, the review table and the release notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact, cycle-level reference model and the generator of the test cases |
| tb/, tests/cases/ | the self-checking top-level bench, the four-state bench, and the generated stimulus and expected outputs |
| constraints/ | SDC for each level and mode |
| flow/ | our Tcl flow: shared stage scripts in flow/common, one folder per level, driven by flow/Makefile, and the hand-off rules in flow/handoff.mk |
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
levels from a clean checkout to GDS, builds each level's hand-off views and runs `signoff` on
it, the tile first, then our own checks (flat timing, scan shift, the targets, the three power
figures and the hold-buffer report), and last the views' read-back, `make handoff-check`. It
ends with a list of the steps that failed. It takes hours, so it runs outside CI. In the build
of runs/release_1_0.rst, on eight threads, the whole run took 3 hours 52 minutes. The tile took 84 minutes
from synthesis to its final database and the top 68 minutes to GDS. The top's sign-off run took
39 minutes, drc most of it, and the tile's 13, beside the top's flow.

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the final
databases: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for each mode,
whose port budgets are the figures of the sign-off run that they name. `make views-commit`
copies the text views under `views/`, where each level's sign-off run compares them with the
ones just built. Build results go to `build/`, which is not committed.
