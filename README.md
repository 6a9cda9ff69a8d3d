# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top of the 82-row build: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_8.png)

## Status

The repository sets the 80-row tile, with a core of 47.52 x 172.80 um in a die of 49.68 x
174.96 um, and the top's die that follows from it, 472.608 x 227.340 um (107,443 um2 as
sign-off reads it, under the specification's 110,000). The outline stays frozen there.

The 80-row tile is signed off. Its whole `signoff` run ends **SIGNOFF PASS** with 27 checks
passed, at a routed utilization of 57.7%, inside the band of 57% to 58% (runs/tile_route_5.rst,
second build, whose figures are the tile rows of runs/signoff.csv). A build of commit 921673d
from a clean checkout gave the same final database byte for byte, and its sign-off run with
the release bars also ended SIGNOFF PASS, with 28 checks, but that machine was replaced before
its top finished. On the new machine a build from a clean checkout did it again: the tile's
run with the release bars ends SIGNOFF PASS with 28 checks, `rebuilt` 5 of 5 against the
committed views and the same figures (runs/release_build_1.rst).

The top on the 80-row tile is **not signed off**. Its first whole sign-off run ended SIGNOFF FAIL
on three checks (runs/top_route_9.rst, the top rows of runs/signoff.csv, commit 921673d's flow):
tile 2's clock pin at 93.1 ps against 60, port skew 56.7 ps against 50, and hold -6.1 ps in
shift from `s_axis_smp_tdata[252]`. Commit 6241442 fixes their causes in the ECO route stage,
and the ECO stages then read the pin under 52 ps, the port registers within 691.6 to 741.1 ps
and hold +7.6 ps in the flow's timing, but the machine was replaced before that pass's
sign-off run ended. `views/` holds the hand-off views of that pass (commit b5b0b17).

The last build that both levels signed off is the 82-row one, at 472.608 x 231.660 um
(runs/tile_route_4.rst and runs/top_route_8.rst, tile built with the flow of commit 4f6b5bc and
top with that of commit b37c568). Both ended SIGNOFF PASS, and our own checks passed on it
except the tile's utilization of 56.4% (runs/own_checks_7.rst). The table below gives its
figures, with those of the 80-row build where they are known.

RTL freeze was declared at commit fcb77a7. Since then the RTL changed once, at 0a5b5e3,
for a reason from a report: the tile's `rtl` proof found 384 activation registers that
differ from the RTL, because synthesis removes flops whose next state is a constant, and the
RTL now registers only the bits that change.

Closed in the last passes:

* The tile's utilization band, at 57.7% on 80 double rows, with the tile's route stage
  repairing slew with a margin and again after its hold repair (runs/tile_route_5.rst).
* The hold-buffer count. The repair logs reported 47% to 62% of the hold buffers, because the
  installed OpenROAD resets its count whenever it rolls back a buffer. Every hold cell comes
  from the three `repair_timing -hold` commands of the tree and route stages
  (runs/top_hold_buffers_1.rst).
* On the 82-row build, the top's slow edges and hold, flat timing's setup and hold, the port
  budgets in the flow's routed sessions and the committed hand-off views, each with its record
  in runs/top_route_8.rst and runs/own_checks_7.rst.

Open:

* The top on the 80-row tile has no whole sign-off run with the ECO route of commit 6241442,
  and flat timing, scan shift, the targets and the power figures have not run on it. The build
  of runs/release_build_1.rst carries the top on with the tree-stage change below, and had
  reached its ECO route stage when this was written.
* Release 1.0 has not been made.
* The tree stage now places the tiles' clock delay buffers under their pins, which
  brought the tile pins from about 20 ps late to within 6.3 ps of their target and added 212
  hold cells there (runs/top_clock_3.rst). Only the tree stage and global route have run with it, and the views
  under `views/` are of the top built before it, so `rebuilt` will fail until they are written
  again.
* The top's hold buffers number 4,784 on the 80-row build, against 4,227 before the tile views'
  derates were added. We did not try a larger hold margin at the tree stage.
* The top's Liberty view has no arc for `cfg_clk_out`.
* Two mutants survive that no port shows: tile 99 (the `!reset` term of
  `hidden_valid_copy`, equivalent at the tile's ports) and top 99 (`output_valid` of tile 6
  stuck at 1, masked by the AND of all eight tiles). The model's tile departs from the
  specification in three cases that the top never produces (runs/verification.rst).

## Targets and results

The figures are from whole sign-off runs and from our own checks on the same databases. The
82-row column is the last build that both levels signed off (tile figures of commit 1ade261's
build, top figures of commit b37c568's, own checks in runs/own_checks_7.rst). The 80-row column
gives the tile of runs/tile_route_5.rst and the first pass of runs/top_route_9.rst, built with
the flow of commit 921673d, whose figures runs/signoff.csv holds.

| target | limit | 82-row build | 80-row build | runs |
|---|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | 32 | top sign-off bench, runs/top_route_8.rst; runs/top_route_9.rst |
| latency, every decision | at most 20 cycles | 10 | 10 | top sign-off bench, runs/top_route_8.rst; runs/top_route_9.rst |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | pass at both levels | runs/tile_route_4.rst, runs/top_route_8.rst; runs/tile_route_5.rst, runs/top_route_9.rst |
| mutants | 85% of 30, 70% of 20 | both levels pass; survivors tile 99 and top 99 | pass at both levels | runs/tile_route_4.rst, runs/top_route_8.rst; runs/tile_route_5.rst, runs/top_route_9.rst |
| coverage | 90% lines and branches | 100% and 100% | pass | runs/tile_route_4.rst; runs/tile_route_5.rst |
| tile cells | about 27,000 | 28,409 synthesized, 31,765 routed | 28,409 synthesized | runs/tile_route_4.rst; runs/tile_route_5.rst |
| top cells | about 10,000 | 13,544 routed | not recorded | runs/top_route_8.rst; runs/top_route_9.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +9.5 ps | +6.9 ps | runs/tile_route_4.rst; runs/tile_route_5.rst |
| tile hold at FF | slack not negative | +6.8 ps | +5.9 ps | runs/tile_route_4.rst; runs/tile_route_5.rst |
| tile port skew | at most 50 ps | 39.8 ps at SS | 35.5 ps at SS | runs/tile_route_4.rst; runs/tile_route_5.rst |
| top setup at SS | slack not negative | +12.6 ps | +19.6 ps, first pass | runs/top_route_8.rst; runs/top_route_9.rst |
| top hold | slack not negative | +9.4 ps | -6.1 ps in shift at SS, first pass | runs/top_route_8.rst; runs/top_route_9.rst |
| top slew | at most 320 ps, 60 ps at tile pins and registers' clock pins at TT | met | `u_tile_2/clk` 93.1 ps against 60, first pass | runs/top_route_8.rst; runs/top_route_9.rst |
| flat timing | slack not negative | setup +4.8 ps at SS, hold +11.1 ps at SS and +6.8 ps at FF, port paths +13.7 ps at worst | not run | runs/own_checks_7.rst |
| router markers | none | 0 at both levels | 0 at both levels | runs/tile_route_4.rst, runs/top_route_8.rst; runs/tile_route_5.rst, runs/top_route_9.rst |
| tile DRC | no class beyond a stock block's | pass | pass | runs/tile_route_4.rst; runs/tile_route_5.rst |
| top DRC | no class beyond a stock block's | pass on 231 of 1,152 windows | pass, first pass | runs/top_route_8.rst; runs/top_route_9.rst |
| static IR drop, tile | 1.0% | 0.30% (2.09 mV) | 0.27% | runs/tile_route_4.rst; runs/top_route_9.rst |
| static IR drop, top | 2.0% | 1.69% VDD, 1.68% VSS | pass, figure not kept | runs/top_route_8.rst; runs/top_route_9.rst |
| die area | at most 110,000 um2 | 109,484 um2 (472.608 x 231.660 um) | 107,443 um2 (472.608 x 227.340 um) | runs/top_route_8.rst; runs/top_route_9.rst |
| routed tile utilization | 57% to 58% | 56.4% | 57.7% | runs/own_checks_7.rst; runs/tile_route_5.rst |
| keep-out | no cells, no signal wires | none of either | not run | runs/own_checks_7.rst |
| SLVT share | at most 28% | 2.2% of the block | not run | runs/own_checks_7.rst |
| flops behind clock gates | at least 90% | 94.9% of the block | not run | runs/own_checks_7.rst |
| idle and line-rate power | at most 15% and 90% of full load | idle 6.9%, line rate 85.8% (11.26, 139.24 and 162.24 mW of standard cells, TT) | not run | runs/own_checks_7.rst |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification, the integration notes and the review table |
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
ends with a list of the steps that failed. It takes hours, so it runs outside CI. On eight
threads beside another run of eight, the tile's route took about 95 minutes, the top's 40 and
its ECO route stage 36 when it has something to repair, and the top's drc about 55 minutes.

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the final
databases: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for each mode,
whose port budgets are the figures of the sign-off run that they name. `make views-commit`
copies the text views under `views/`, where each level's sign-off run compares them with the
ones just built. Build results go to `build/`, which is not committed.
