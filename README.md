# Lualaba-NNE

Lualaba-NNE is a PAM4 neural-network equalizer with decision feedback for one 26.5625 GBd
lane of a 400G-LR8 optical module. Every valid core cycle it takes 32 signed 8-bit samples
and returns 32 two-bit decisions. Eight hardened tiles each run a multi-symbol network on
four symbols, and the top holds the sample history, the decision feedback, six coefficient
profiles in two 256x64 SRAMs and an AXI4-Lite port. The block is built as a hard macro on
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Routed top: eight tiles in a row, the strip with both SRAMs, the northeast keep-out](runs/top_route_8.png)

## Status

Both levels are signed off on one build. The tile's whole `signoff` run on its final database
ends **SIGNOFF PASS** with 27 checks passed, `rebuilt` among them (runs/tile_route_4.rst, run
again with the committed views in runs/top_route_8.rst), and
the top's whole run on that tile's views ends **SIGNOFF PASS** with 30 checks passed,
`drc`, `ir`, `lvs`, `levels`, `rebuilt` and the die-area goal among them (runs/top_route_8.rst).
Our own checks pass on the same databases, flat timing across both levels among them, except
the tile's routed utilization, which is under its band. Every open item stands in
`signoff/pending` with its figure.

The tile's database is that of runs/tile_route_4.rst, built with the flow of commit 4f6b5bc,
with its views written again by commit 6f32c06's `views.tcl`. The top was built with the flow of
commit b37c568 from the RTL of commit 0a5b5e3. Commit cae1e5b changes the tile's route stage for
its next build, which these figures do not include.

RTL freeze was declared at commit fcb77a7. Since then the RTL changed once, at 0a5b5e3,
for a reason from a report: the tile's `rtl` proof found 384 activation registers that
differ from the RTL, because synthesis removes flops whose next state is a constant, and the
RTL now registers only the bits that change. The die outline is frozen at 472.608 x 231.660
um (109,484 um2, under the specification's 110,000), with the tile at 49.68 x 179.28 um
(core 47.52 x 177.12 um).

Closed in this pass:

* The top's slow edges and hold. The ECO route stage now destroys every signal wire after its
  edits and routes again from the guides, in 36 minutes with 0 markers, where its incremental
  route stopped on DRT-1231. It also holds the tiles' pins and the registers' clock pins to
  their limits. `electrical` and `slack` pass, with setup +12.6 ps at SS and hold +9.4 ps.
* The shift-mode port hold from `scan_in[16]`, with a hold margin on the scan inputs in the flow.
* Flat timing's setup, now +4.8 ps at SS, with every session passing. The views' setup and
  hold checks are single figures taken at a sharp edge, and a 142 ps edge at a tile pin cost
  70 ps inside the tile. The views now limit every tile input to 60 ps, which took the gap on
  the worst path from about 97 ps to 25.5 ps, and the repairs and the threshold ECO take a
  40 ps setup allowance into the tiles for the derates that the views leave out
  (runs/own_checks_7.rst).
* Port budgets in the flow's routed sessions, which counted from a register picked before any
  parasitics were read, 51 ps from the mean that sign-off counts from.
* The hand-off views of both levels are committed under `views/`, each naming its generator,
  and sign-off's `rebuilt` check compares them with the ones just built, 5 of 5 at each level.

Open:

* The routed tile's utilization, 56.4% against the band of 57% to 58%. An 80-row tile
  (runs/tile_route_5.rst) came to 57.6% but failed `electrical` on five pins up to 342 ps, from
  a route stage that repaired slew only before its hold repair.
  A second 80-row build with the route fix of commit cae1e5b ends SIGNOFF PASS at 57.7%, but
  the top has not been built on it, so the repository keeps the 82-row outline for now.
* The top's hold buffers rose to 5,047 from 4,227, most on the sample inputs and out of the
  tiles (runs/own_checks_7.rst). The repair logs account for 3,132 of them, and we have not
  traced the rest.
* Release 1.0 has not been made. Its views, the read-back and the documents are in place.
* The top's Liberty view has no arc for `cfg_clk_out`.
* Two mutants survive that no port shows: tile 99 (the `!reset` term of
  `hidden_valid_copy`, equivalent at the tile's ports) and top 99 (`output_valid` of tile 6
  stuck at 1, masked by the AND of all eight tiles). The model's tile departs from the
  specification in three cases that the top never produces (runs/verification.rst).

## Targets and results

The figures of both levels are from their whole sign-off runs, recorded in runs/signoff.csv,
and from our own checks on the same databases (runs/own_checks_7.rst). Tile figures are of
commit 1ade261's build, top figures of commit b37c568's.

| target | limit | result | run |
|---|---|---|---|
| throughput | 32 symbols per valid cycle | 32 | top sign-off bench, runs/top_route_8.rst |
| latency, every decision | at most 20 cycles | 10 | top sign-off bench, runs/top_route_8.rst |
| bench runs on the RTL and final netlists | all pass | 14 of 14 at both levels | runs/tile_route_4.rst, runs/top_route_8.rst |
| mutants | 85% of 30, 70% of 20 | both levels pass; survivors tile 99 and top 99 | runs/tile_route_4.rst, runs/top_route_8.rst |
| coverage | 90% lines and branches | 100% and 100% | runs/tile_route_4.rst |
| tile cells | about 27,000 | 28,409 synthesized, 31,765 routed | runs/tile_route_4.rst |
| top cells | about 10,000 | 13,544 routed | runs/top_route_8.rst |
| tile setup at SS, 1.0 GHz | slack not negative | +9.5 ps | runs/tile_route_4.rst |
| tile hold at FF | slack not negative | +6.8 ps | runs/tile_route_4.rst |
| tile port skew | at most 50 ps | 39.8 ps at SS | runs/tile_route_4.rst |
| top setup at SS | slack not negative | +12.6 ps | runs/top_route_8.rst |
| top hold | slack not negative | +9.4 ps | runs/top_route_8.rst |
| top slew | at most 320 ps, 60 ps at tile pins and registers' clock pins at TT | met | runs/top_route_8.rst |
| flat timing | slack not negative | setup +4.8 ps at SS, hold +11.1 ps at SS and +6.8 ps at FF, port paths +13.7 ps at worst | runs/own_checks_7.rst |
| router markers | none | 0 at both levels | runs/tile_route_4.rst, runs/top_route_8.rst |
| tile DRC | no class beyond a stock block's | pass | runs/tile_route_4.rst |
| top DRC | no class beyond a stock block's | pass on 231 of 1,152 windows | runs/top_route_8.rst |
| static IR drop, tile | 1.0% | 0.30% (2.09 mV) | runs/tile_route_4.rst |
| static IR drop, top | 2.0% | 1.69% VDD, 1.68% VSS | runs/top_route_8.rst |
| die area | at most 110,000 um2 | 109,484 um2 (472.608 x 231.660 um) | runs/top_route_8.rst |
| routed tile utilization | 57% to 58% | 56.4% | runs/own_checks_7.rst |
| keep-out | no cells, no signal wires | none of either | runs/own_checks_7.rst |
| SLVT share | at most 28% | 2.2% of the block | runs/own_checks_7.rst |
| flops behind clock gates | at least 90% | 94.9% of the block | runs/own_checks_7.rst |
| idle and line-rate power | at most 15% and 90% of full load | idle 6.9%, line rate 85.8% (11.26, 139.24 and 162.24 mW of standard cells, TT) | runs/own_checks_7.rst |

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
