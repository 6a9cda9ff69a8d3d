# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Final top of release 1.1: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_hold_buffers_3.png)

## Status

Release 1.1 is the build of commit f35cc28, made by one `make signoff SIGNOFF_FLAGS=--release`
on eight threads from a clean checkout in an empty build folder (runs/release_1_1.rst). Both
levels end **SIGNOFF PASS** with the release bars: the tile with 28 checks and the top with 31,
the die-area goal among them. In the same run flat timing at SS and FF in both modes, scan
shift through all 18 chains and the three power figures pass on the same databases, and the
hand-off read-back passes on all 20 views. Our targets check fails on one item, the tile's
routed utilization of 55.9% against our band of 57% to 58%, which signoff/pending lists. The
table under Targets and results is of that build. Later commits change only records and
documents.

Release 1.1 gives the tile a clock tree drawn by script above its clock gates (see the clock
distribution section of doc/plan.rst), which the top then follows, and the top repairs hold
with the kit's HB delay cells. Against release 1.0 the tile's registers see the clock at 265
to 313 ps at SS in place of 383 to 443 ps, the top's registers at a mean of 540.9 ps in place
of 728 ps, the top has 1,314 hold cells in place of 4,774, and the block's standard cells take
131.36 mW at full load in place of 160.77 mW, of which 23.21 mW is clock in place of 50.71 mW.
The top's view allowances are sized to the measured gap between the tile views and flat
timing. Release 1.0 is the build of commit 41397a7 (runs/release_1_0.rst), and
doc/release_notes.rst says how to rebuild either.

The outline is frozen at a tile of 49.68 x 174.96 um (80 double rows, core 47.52 x 172.80 um)
and a top die of 472.608 x 227.340 um, which sign-off reads as 107,443 um2, under the
specification's 110,000. RTL freeze was declared at commit fcb77a7. Since then the RTL changed
once, at 0a5b5e3, for a reason from a report: the tile's `rtl` proof found 384 activation
registers that differ from the RTL, because synthesis removes flops whose next state is a
constant, and the RTL now registers only the bits that change.

Open:

* The tile's routed utilization is 55.9%, below our band of 57% to 58%, since the tree took
  some 900 cells out of an outline that this release keeps. It is listed in signoff/pending,
  and `make targets` fails on it.
* The top's setup passes with 3.6 ps to spare at SS, and flat hold at FF with 3.1 ps, less
  than the first build of release 1.1 had (16.7 and 4.5 ps). The worst setup path runs from a
  feedback bank register to a `choice` register inside `u_feedback` and carries no delay
  cell. The flow's threshold swaps stopped at +3.7 ps on it (runs/top_hold_buffers_3.rst).
* The drop figures hold for the bump map of the integration notes. A package's bump map must
  keep those places, or the drop must be analysed again.
* The top's Liberty view has no arc for `cfg_clk_out`.
* At the release bars three mutants survive that no port shows: tile 90 and 96 (the `!reset`
  term of `operand_token`), which the tile's own bench catches but a release does not count,
  and top 99 (`output_valid` of tile 6 stuck at 1, masked by the AND of all eight tiles). The
  model's tile departs from the specification in three cases that the top never produces
  (runs/verification.rst).

## Targets and results

Figures are of release 1.1, commit f35cc28, from the sign-off runs with the release bars and
our own checks on the same databases, all in the one `make signoff` of runs/release_1_1.rst.
That record also has release 1.0's figures beside them.

| target | limit | release 1.1 (f35cc28) |
|---|---|---|
| throughput | 32 symbols per valid cycle | 32 |
| latency, every decision | at most 20 cycles | 10 |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels |
| mutants | 85% of 30, 70% of 20 | tile 100% and 90%, top 100% and 95% |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.1% and 97.0% |
| tile cells | about 27,000 | 28,409 synthesized, 30,776 routed with taps |
| top cells | about 10,000 | 5,134 synthesized, 9,912 routed |
| tile setup at SS, 1.0 GHz | slack not negative | +14.9 ps |
| tile hold at FF | slack not negative | +4.5 ps |
| tile port skew | at most 50 ps | 25.5 ps at SS |
| top setup at SS | slack not negative | +3.6 ps |
| top hold | slack not negative | +8.9 ps at FF |
| top port skew | at most 50 ps | 38.3 ps at SS |
| top slew | at most 320 ps, 60 ps at tile pins and registers' clock pins at TT | met, worst tile pin 51.6 ps at SS |
| flat timing | slack not negative | setup +3.6 ps at SS, hold +18.6 ps at SS and +3.1 ps at FF, port paths +12.1 ps at worst |
| late enable at the clock gates | slack not negative | +39.7 ps at SS, +274.8 ps at FF |
| router markers | none | 0 at both levels |
| DRC | no class beyond a stock block's | pass at both levels |
| static IR drop, tile | 1.0% | 0.38% VDD, 0.28% VSS |
| static IR drop, top | 2.0% | 1.08% VDD, 1.36% VSS |
| die area | at most 110,000 um2 | 107,443 um2 (472.608 x 227.340 um) |
| routed tile utilization | 57% to 58% | **55.9%, missed** (listed in signoff/pending) |
| keep-out | no cells, no signal wires | none of either |
| SLVT share | at most 28% | 2.1% of the block |
| flops behind clock gates | at least 90% | 94.9% of the block |
| idle and line-rate power | at most 15% and 90% of full load | idle 5.2%, line rate 84.6% (6.84, 111.10 and 131.36 mW of standard cells, TT) |
| tile registers' clock arrival | at most 340 ps at SS | 265 to 313 ps, skew 48.1 ps |
| top registers' mean clock arrival | at most 600 ps at SS | 540.9 ps |
| top hold buffers | at most 3,200 | 1,314, 1,299 of them HB4xp67 delay cells |
| standard-cell power at full load | below 160.77 mW | 131.36 mW, 23.21 mW of it clock |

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
of runs/release_1_1.rst, on eight threads, the whole run took 2 hours 12 minutes. The tile took
25 minutes from synthesis to its final database and the top 61 minutes to GDS. The top's
sign-off run took 23 minutes, drc and mutants most of it, and the tile's 9, beside the top's
flow. Release 1.0's build took 3 hours 52 minutes on another machine (runs/release_1_0.rst).

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the final
databases: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for each mode,
whose port budgets are the figures of the sign-off run that they name. `make views-commit`
copies the text views under `views/`, where each level's sign-off run compares them with the
ones just built. Build results go to `build/`, which is not committed.
