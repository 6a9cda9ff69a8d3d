# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_7.png)

## Status

The tile is signed off and the top is not yet. The tile's whole `signoff` run on its final
database ends **SIGNOFF PASS** with all 26 checks passed (runs/tile_route_4.rst). The top's
whole run on the views of that tile (runs/top_route_7.rst) ends **SIGNOFF FAIL** with 26 checks passed, `drc`, `ir`, `lvs`, `mutants`, `levels` and the
new die-area goal among them, `slack` failed (one shift-mode hold path from `scan_in[16]`,
-0.84 ps at FF) and `electrical` open (five pins up to 331 ps at SS against 320). Every open item stands in `signoff/pending` with its figure.

The figures come from the tile and the top built with the flow of commit 4f6b5bc from the
RTL of commit 0a5b5e3, with the top's ECO route stage bypassed in the recorded run, as its
record says. Later commits change only the ECO route's retry, records, documents and the
pending list.

RTL freeze was declared at commit fcb77a7. Since then the RTL changed once, at 0a5b5e3,
for a reason from a report: the tile's `rtl` proof found 384 activation registers that
differ from the RTL, because synthesis removes flops whose next state is a constant, and the
RTL now registers only the bits that change. The die outline is frozen at 472.608 x 231.660
um (109,484 um2, under the specification's 110,000), with the tile at 49.68 x 179.28 um
(core 47.52 x 177.12 um).

Closed in this pass:

* The top's die area goal, with the tile's core cut to 82 double rows.
* The tile's hold buffers. Each scan chain now finishes one clock gate's flops before it
  moves on, and the tile's hold buffers fell from 3,100 to 1,633. Four tile trees were judged
  at the tree stage, and none with stronger buffers was shallower (runs/tile_clock_2.rst).
* The tile's port skew, which the new tree missed by 0.45 ps. The tile's ECO now slows the
  root gate's early register tree by threshold swaps, and it reads 39.8 ps.
* Flat timing's hold, now +11.1 ps at SS, since the top's repairs derate the tile views'
  delays and checks by what flat timing showed they lack. Flat timing now also judges port
  paths from the mean of the top's own registers, and they pass (runs/own_checks_6.rst).
* The cause of the sixth run's slow edges and scan-link hold, a route stage that repairs slew
  again after its hold repair, and an ECO route stage that adds repeaters, delay cells and
  stronger drivers with an incremental route. On the sixth run's database it cleared both
  (runs/top_eco_1.rst).
* `make handoff` with a read-back script, the power figures split by tile, top logic and
  SRAMs, the integration notes (doc/integration.rst) and the outcomes where requests meet
  (doc/interface.rst).

Open:

* The top's `electrical` and `slack` items. Five pins reach up to 331 ps at SS against 320,
  because the recorded run bypasses the ECO route stage. Its incremental route stopped twice
  on DRT-1231 at pins next to new cells and was still running when the run had to start. One
  shift-mode hold path from `scan_in[16]` misses by 0.84 ps at FF, a port path that the ECO
  route does not treat.
* Flat timing's setup, -14.3 ps at SS into tile 7's window registers, which the view-based top
  meets. The views' setup checks carry no derate either.
* The routed tile's utilization, 56.4% against the band of 57% to 58%. The gate-grouped chains
  took 80 um2 of hold buffers out after the core was sized. On these cells 80 double rows give
  57.8%, which changes the die to about 472.6 x 227.3 um.
* The top's hold buffers rose from 3,725 to 4,227. The scan links lost theirs, and the new
  margins for flat timing and their use at the tree added more (runs/top_route_7.rst).
* The top's Liberty view has no arc for `cfg_clk_out`, and the hand-off views were not built
  from these databases.
* Two mutants survive that no port shows: tile 99 (the `!reset` term of
  `hidden_valid_copy`, equivalent at the tile's ports) and top 99 (`output_valid` of tile 6
  stuck at 1, masked by the AND of all eight tiles). The model's tile departs from the
  specification in three cases that the top never produces (runs/verification.rst).

## Targets and results

The figures of both levels are from their whole sign-off runs, recorded in runs/signoff.csv,
and from our own checks on the same databases (runs/own_checks_6.rst). Tile figures are of
commit 1ade261's record, top figures of the commit that added runs/top_route_7.rst.

| target | limit | result | run |
|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | top sign-off bench, runs/top_route_7.rst |
| latency, every decision | at most 20 cycles | 10 | top sign-off bench, runs/top_route_7.rst |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | runs/tile_route_4.rst, runs/top_route_7.rst |
| mutants | 85% of 30, 70% of 20 | both levels pass; survivors tile 99 and top 99 | runs/tile_route_4.rst, runs/top_route_7.rst |
| coverage | 90% lines and branches | 100% and 100% | runs/tile_route_4.rst |
| tile cells | about 27,000 | 28,409 synthesized, 31,765 routed | runs/tile_route_4.rst |
| top cells | about 10,000 | 11,592 routed | runs/top_route_7.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +9.5 ps | runs/tile_route_4.rst |
| tile hold at FF | slack not negative | +6.8 ps | runs/tile_route_4.rst |
| tile port skew | at most 50 ps | 39.8 ps at SS | runs/tile_route_4.rst |
| top setup at SS | slack not negative | +21.3 ps | runs/top_route_7.rst |
| top hold | slack not negative | -0.84 ps at FF in shift, one port path | runs/top_route_7.rst |
| top slew | at most 320 ps | 331 ps at SS, five pins over | runs/top_route_7.rst |
| flat timing | slack not negative | hold between registers +11.1 ps at SS and +1.9 ps at FF, setup -14.3 ps at SS into tile 7, port hold -0.8 ps at FF in shift | runs/own_checks_6.rst |
| router markers | none | 0 at both levels | runs/tile_route_4.rst, runs/top_route_7.rst |
| tile DRC | no class beyond a stock block's | pass | runs/tile_route_4.rst |
| top DRC | no class beyond a stock block's | pass on 231 of 1,152 windows | runs/top_route_7.rst |
| static IR drop, tile | 1.0% | 0.30% (2.09 mV) | runs/tile_route_4.rst |
| static IR drop, top | 2.0% | 1.75% VDD, 1.82% VSS | runs/top_route_7.rst |
| die area | at most 110,000 um2 | 109,484 um2 (472.608 x 231.660 um) | runs/top_route_7.rst |
| routed tile utilization | 57% to 58% | 56.4% | runs/own_checks_6.rst |
| keep-out | no cells, no signal wires | none of either | runs/own_checks_6.rst |
| SLVT share | at most 28% | 2.1% of the block | runs/own_checks_6.rst |
| flops behind clock gates | at least 90% | 94.9% of the block | runs/own_checks_6.rst |
| idle and line-rate power | at most 15% and 90% of full load | idle 6.9%, line rate 85.8% (11.11, 138.32 and 161.19 mW of standard cells, TT) | runs/own_checks_6.rst |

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
levels from a clean checkout to GDS, runs `signoff` at the tile and then at the top, then our
own checks (flat timing, scan shift, the targets, the three power figures and the hold-buffer
report), and then `make handoff` and its read-back, `make handoff-check`. It ends with a list
of the steps that failed. It takes hours, so it runs outside CI. On eight to ten threads the
tile's route took 105 minutes and the top's 30, the top's ECO route stage up to an hour when
it has something to repair, and the top's drc about 55 minutes beside other runs.

`make handoff SIGNOFF_COMMIT=COMMIT` writes the hand-off views of both levels into
`build/handoff/` from the final databases: GDS, LEF, Liberty at SS and FF, netlists, SPEF and
stand-alone SDC for each mode, whose port budgets are the figures of the sign-off run that
the commit names. Build results go to `build/`, which is not committed.
