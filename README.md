# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Final top of release 1.3: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/release_1_3.png)

## Status

Release 1.3 is the layout of commit 6c3faeb, made by a new flow run of both levels with no ECO
(runs/release_1_3.rst). Both levels end **SIGNOFF PASS**, and flat timing at SS and FF in
both modes, scan shift through all 18 chains and our targets check pass on the same
databases, and so do the three power figures and the hand-off read-back of all 22 views.
One `make signoff SIGNOFF_THREADS=8` from a clean checkout of commit 18edae8, whose flow and
RTL inputs are those of 6c3faeb, then passed every step and rebuilt every database of both
levels byte for byte. Both levels also pass with `--release` on that build. signoff/pending is
empty. The table under Targets and results is of that build.

Release 1.3 mends three faults of release 1.2. A tile built with `HIDDEN` = 2 or 3 now
slices its output sums at the right level, while the `HIDDEN` = 4 tile that we build
synthesizes to release 1.2's netlist. The AXI4-Lite slave no longer acts on an address and
data that no handshake carried when `cfg_rst_n` falls just before its WRITE or READ edge. And
`scan_en` is now timed in shift with its 2.0 ns budget at both levels, where no mode timed it
before. No ECO script or metal patch was written for this release. Releases 1.0 (41397a7),
1.1 (f35cc28) and 1.2 (6ffc13e) stay buildable at their commits, and doc/release_notes.rst
says how.

The tile is 48.816 x 172.80 um (core 46.656 x 170.64 um, 108 sites by 79 steps of 2.16 um)
and the die 465.696 x 225.180 um, which sign-off reads as 104,865 um2, under the
specification's 110,000. RTL freeze was declared at commit fcb77a7. Since then the RTL changed
at 0a5b5e3, because the tile's `rtl` proof found 384 activation registers that synthesis
removes as constant, and at 99d3a77 for the two RTL faults above.

Open:

* The routed tile's utilization of 57.5% leaves 37 um2 of cells to the band's lower edge and
  43 um2 to its upper one, while the hold buffers moved the cell area by up to 26 um2 between
  neighbouring outlines. A change to the tile's flow or RTL has to be checked against the band
  again.
* Bank 0's registers are still clocked 53 ps after the mean of the top's registers at SS,
  because global route reads the strip's long clock wires some 50 ps later than the tree
  stage does. The worst setup path still runs from bank 0 to a `choice` register.
* The drop figures hold for the bump map of the integration notes. A package's bump map must
  keep those places, or the drop must be analysed again.
* The `cfg_clk_out` arc depends only on the output load, so it leaves out about 6 ps at SS
  that the netlist shows between an undriven `clk` and the constraints' x8 driver.
* Four control mutants survive at the release bars, which count each level's own bench
  only: tile 90 and 96 (the `!reset` term of `operand_token`), which only the tile's extra
  bench catches, tile 99 (`!reset` stuck at 1 in `hidden_valid_copy`), which nothing catches
  in the release draw and which the run without the release bars set aside by rule, and top
  99 (`output_valid` of tile 6 stuck at 1, masked by the AND of all eight tiles). The model's
  tile departs from the specification in three cases that the top never produces
  (runs/verification.rst).
* The AXI4-Lite slave now reads `port_enable`, which `cfg_rst_n` clears asynchronously, in
  its WRITE and READ states. A fall inside the setup window of the WRITE or READ edge leaves
  that edge's outcome undecided until `cfg_reset` acts two edges later. No check covers
  reset-domain crossings, and the bench drives the fall only between edges.
* Tiles with `HIDDEN` = 2 and 3 are checked by simulation (`make bench-tile-hidden`) and by a
  proof of their constant carry bits. They are neither synthesized nor laid out.
* The top's ECO route stage reads the constraints without the top's margins, so its log
  gives the AXI4-Lite registers' `scan_en` paths a hold allowance counted in `clk` periods
  and reports a worst hold slack of about -3.8 ns. It repairs hold between `clk` registers
  only, so nothing follows from it, and sign-off reads those paths with their true edges.

## Targets and results

Figures are of release 1.3, the layout of commit 6c3faeb, from the sign-off runs and our own
checks on the same databases (runs/release_1_3.rst). That record also has release 1.2's
figures beside them.

| target | limit | release 1.3 (6c3faeb) |
|---|---|---|
| throughput | 32 symbols per valid cycle | 32 |
| latency, every decision | at most 20 cycles | 10 |
| bench runs on the RTL and final netlists | all pass | 15 of 15 at the top, 14 of 14 at the tile, and the tile at `HIDDEN` 2, 3 and 4 |
| mutants | 85% of 30, 70% of 20 | tile 100% and 85% at the release bars (100% and 100% with its second bench), top 100% and 95% |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.1% and 97.0% |
| tile cells | about 27,000 | 28,409 synthesized, 30,616 routed with taps |
| top cells | about 10,000 | 5,202 synthesized, 9,872 routed |
| tile setup at SS, 1.0 GHz | slack not negative | +11.7 ps |
| tile hold | slack not negative | +2.2 ps at FF |
| tile port skew | at most 50 ps | 26.5 ps at SS |
| top setup at SS | slack not negative | +15.9 ps |
| top hold | slack not negative | +1.8 ps at SS, +11.0 ps at FF |
| top port skew | at most 50 ps | 39.0 ps at SS |
| top slew | at most 320 ps, 60 ps at tile pins and registers' clock pins at TT | met, worst tile pin 54.8 ps at SS |
| flat timing | slack not negative | setup +11.7 ps at SS, hold +1.8 ps at SS and +2.2 ps at FF, port paths +13.5 ps at worst, in func and shift |
| late enable at the clock gates | slack not negative | +165.5 ps at SS, +362.0 ps at FF |
| router markers | none | 0 at both levels |
| DRC | no class beyond a stock block's | pass at both levels |
| static IR drop, tile | 1.0% | 0.26% VDD, 0.32% VSS |
| static IR drop, top | 2.0% | 1.20% VDD, 1.44% VSS |
| die area | at most 110,000 um2 | 104,865 um2 (465.696 x 225.180 um) |
| routed tile utilization | 57% to 58% | 57.5% |
| keep-out | no cells, no signal wires | none of either |
| SLVT share | at most 28% | 2.1% of the block |
| flops behind clock gates | at least 90% | 94.9% of the block |
| idle and line-rate power | at most 15% and 90% of full load | idle 5.2%, line rate 84.6% (6.75, 110.81 and 130.96 mW of standard cells, TT) |
| tile registers' clock arrival | at most 340 ps at SS | 262.5 to 315.8 ps, skew 53.3 ps |
| top registers' mean clock arrival | at most 600 ps at SS | 527.4 ps |
| top hold cells | at most 1,500 | 1,237 |
| cfg_clk_out arc in the top's Liberty | read back against the netlist | within 0.1 ps at SS and FF |
| `scan_en` in shift, 2.0 ns budget | slack not negative | tile setup +1,009 ps, hold +17.3 ps; top setup +1,397 ps, hold +32.1 ps |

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
the tile's bench at `HIDDEN` 2, 3 and 4 (`make bench-tile-hidden`), the mutants, coverage (from RTL freeze on), and the four-state run with its self-test.
Beside these it runs the tile flow through global placement with its constraint checks,
the early sign-off of both levels, the placement of both levels and the floorplan check
with its self-test, and it ends with a line of passed and failed steps.

## Building

`make tile-place` and `make top-place` build the placed levels. `make signoff` takes both
levels from a clean checkout to GDS, builds each level's hand-off views and runs `signoff` on
it, the tile first, then our own checks (flat timing, scan shift, the targets, the three power
figures and the hold-buffer report), and last the views' read-back, `make handoff-check`. It
ends with a list of the steps that failed. It takes hours, so it runs outside CI. Release 1.3's
build on eight threads took 4 hours 12 minutes beside other runs (runs/release_1_3.rst), and
release 1.2's 1 hour 58 minutes (runs/release_1_2.rst). Release 1.1's took
2 hours 12 minutes (runs/release_1_1.rst) and release 1.0's 3 hours 52 minutes on another
machine (runs/release_1_0.rst).

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the final
databases: GDS, LEF, Liberty at SS and FF, netlists, SPEF and stand-alone SDC for each mode,
whose port budgets are the figures of the sign-off run that they name. `make views-commit`
copies the text views under `views/`, where each level's sign-off run compares them with the
ones just built. Build results go to `build/`, which is not committed.
