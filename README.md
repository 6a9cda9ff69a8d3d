# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_4.png)

## Status

The block is **not signed off**. The tile is: its whole `signoff` run ends **SIGNOFF PASS**
with all 26 checks passed (runs/tile_route_3.rst). The top's run without `drc` passes 25
checks, among them `ir`, `levels`, `lvs` and `mutants`, and fails three by small margins:
`slack` (hold of at most 12.6 ps at FF), `clocks` (port skew of 80.6 ps against 50) and
`electrical` (three pins up to 41 ps over the slew limit). Its `drc`, run on its own,
breaks one rule, M6.W.2, at the M6 pads of the grid's new M5 to M8 via stacks. Every open
item stands in `signoff/pending` with its figure, and runs/top_route_4.rst gives the
diagnosis.

The figures come from the tile built from the RTL of commit 0a5b5e3 with the flow of
commit f178bb2, and the top built on that tile's views with the flow of commit 8406698.
The tile's flow changed after f178bb2 only in the threshold swap script, whose swaps the
tile's ECO did not need. Later commits change only records, the README and the pending
list.

RTL freeze was declared at commit fcb77a7. Since then the RTL changed once, at 0a5b5e3,
for a reason from a report: the tile's `rtl` proof found 384 activation registers that
differ from the RTL, because synthesis removes flops whose next state is a constant, and the
RTL now registers only the bits that change. The die outline is frozen at 472.608 x 244.620
um (115,609.37 um2), with the tile at 49.68 x 192.24 um (core 47.52 x 190.08 um).

Closed in this pass:

* The tile's `rtl` item, by the register fix above. The rebuilt tile routes with no marker
  and passes every check, with setup +20.2 ps at SS and hold +2.7 ps at FF.
* The top's static IR drop, for now: 1.66% on VDD and 1.62% on VSS against the top's 2.0%,
  from 7.13% and 4.81%, after a second pair of M8 straps over the strip and full M5 to M8
  via stacks. Those stacks break the M6 width rule, so the grid must change again.
* The top's setup: every path meets at every corner, +6.0 ps at SS. The `scan_en` paths are
  gone, since func holds `scan_en` low for sign-off, and shift treats `cfg_clk_out` as the
  forwarded clock it is.
* Clock slew at the top: 47.4 ps at TT, against 99.8 ps before and a limit of 60.
* Slew at the tiles' inputs. The tile views now carry the kit's 320 ps limit, which the
  top's repair and sign-off read. Flat timing, which had found this, went from -125.6 ps to
  -42.8 ps.
* The power ratios: idle 7.1% and line rate 85.7% of full load (157.9 mW of standard cells
  at TT) on the final netlists of this pass (runs/own_checks_3.rst).
* Mutants 90 and 96 of the tile, by a bench of the tile alone that drives commits and resets
  together (runs/verification.rst).

Open:

* The top's `slack`, `clocks`, `electrical` and `drc` items, as listed in `signoff/pending`.
  The grid's via stacks break M6.W.2 at 368 places in the sampled windows. Port skew is the
  largest timing item: the tree clocks the sample registers over a spread of about 200 ps,
  and a balance of the port registers after the tree is the next change.
* Flat timing still misses setup by 42.8 ps at SS into tile 7's window inputs, and hold by
  10.9 ps at FF into tile 4's configuration inputs and by 3.8 ps inside the top. The tile
  views leave out the timing derates, which accounted for about 30 ps of the setup gap on
  the first pass's layout (runs/own_checks_3.rst).
* Two mutants survive that no port shows: tile 99 (the `!reset` term of
  `hidden_valid_copy`, equivalent at the tile's ports) and top 99 (`output_valid` of tile 6
  stuck at 1, masked by the AND of all eight tiles). The model's tile departs from the
  specification in three cases that the top never produces (runs/verification.rst).

## Targets and results

The tile's figures are from its whole sign-off run, and the top's from its run without
`drc`, both recorded in runs/signoff.csv.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | top sign-off bench, 8406698 |
| latency, every decision | at most 20 cycles | 10 | top sign-off bench, 8406698 |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | runs/tile_route_3.rst, runs/top_route_4.rst |
| mutants | 85% of 30, 70% of 20 | tile 100% and 95% (85% by its main bench alone), top 100% and 95% | runs/tile_route_3.rst, runs/top_route_4.rst |
| coverage | 90% lines and branches | 100% and 100% | runs/tile_route_3.rst |
| tile cells | about 27,000 | 28,409 synthesized, 32,922 routed | runs/tile_route_3.rst |
| top cells | about 10,000 | 11,522 routed | runs/top_route_4.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +20.2 ps | runs/signoff.csv, 0a5b5e3 |
| tile hold at FF | slack not negative | +2.7 ps | runs/signoff.csv, 0a5b5e3 |
| top setup at SS | slack not negative | +6.0 ps | runs/signoff.csv, 8406698 |
| top hold | slack not negative | -12.6 ps at FF on AXI4-Lite outputs in shift, -5.6 ps into SRAM 0 | runs/top_route_4.rst |
| top port skew | at most 50 ps | 80.6 ps at SS | runs/top_route_4.rst |
| flat timing | slack not negative | setup -42.8 ps at SS, hold -10.9 ps at FF | runs/own_checks_3.rst |
| router markers | none | 0 at both levels | runs/tile_route_3.rst, runs/top_route_4.rst |
| tile DRC | no class beyond a stock block's | pass on 36 of 100 windows | runs/tile_route_3.rst |
| top DRC | no class beyond a stock block's | M6.W.2 broken, 368 markers in 240 of 1,200 windows | runs/top_route_4.rst |
| static IR drop, tile | 1.0% | 0.26% | runs/tile_route_3.rst |
| static IR drop, top | 2.0% | 1.66% VDD, 1.62% VSS | runs/top_route_4.rst |
| routed tile utilization | 58% | 53.4% | runs/own_checks_3.rst |
| keep-out | no cells, no signal wires | none of either | runs/own_checks_3.rst |
| SLVT share | at most 28% | 1.9% of the block | runs/own_checks_3.rst |
| flops behind clock gates | at least 90% | 94.9% of the block | runs/own_checks_3.rst |
| idle and line-rate power | at most 15% and 90% of full load | idle 7.1%, line rate 85.7% (11.16, 135.31 and 157.91 mW of standard cells) | runs/own_checks_3.rst |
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
tile's detailed route takes about 75 minutes and the top's about 40 on eight threads, and
the top's drc, on 240 windows, about 40 minutes on six jobs.
Build results go to `build/`, which is not committed.
