Top on the 80-row tile, signed off
===================================

The build machine was replaced again, so both levels were built from a clean checkout of
commit 36a39ba into an empty build folder, on eight threads each: the tile first, then its
views, then the top beside the tile's sign-off run. No flow input had changed since the build
of runs/release_build_1.rst, and both levels came out as they did there. The tile's hand-off
views equal the committed ones byte for byte, and its run with the release bars ended
SIGNOFF PASS with 28 checks and the recorded figures. The top reached GDS in 78 minutes.

.. image:: top_route_10.png
   :alt: Routed top of the 80-row build, with the eight tiles, the strip with both SRAMs and the northeast keep-out

The picture is the final database after the threshold-swap change below. The swaps change
masters only, so the first database looks the same.

Route and ECO route
-------------------

The tree stage put every tile's clock pin within 6.3 ps of its target, and global routing
had no overflow::

    u_tile_2: clock pin at 304.2 ps, +6.3 ps from where it is wanted
    5_global_repaired: worst setup slack -24.0 ps, total negative slack -49.0 ps
    Total          5465017        424694            7.77%             0 /  0 /  0

Detailed routing went 3,055, 407, 309, 21, 7, 7 and 0 markers. The ECO route stage then
found hold -14.3 ps at FF and 15 pins over its 290 ps slew target. It placed four delay
buffers ahead of 32 early port registers on ``g_current[0]``'s leaf nets, sized the eight
tile clock delay buffers from BUFx4 to BUFx6f, added seven hold buffers and six slew buffers,
and routed again in 28.3 minutes to 0 markers::

    ECO route: worst hold slack 5.2 ps
    ECO route: after routing, 0 pins over 290.0 ps, 0 clk hold endpoints under 0 ps
    ECO route: after routing, 322 port registers from 692.2 to 743.9 ps, mean of all registers 728.2 ps

First database
--------------

The threshold-swap stage read -0.9 ps after the reroute and swapped 41 cells, which took
setup to +16.2 ps. We committed the top's new hand-off views (commit c17aa57), since the
tree-stage change moved the port registers and so the Liberty and SDC. A run with
``--record`` and every check but drc, then a whole run with ``--release``, both passed::

    PASS  clocks       13 of 13 items passed, 608 s
    PASS  drc          3 of 3 items passed, 2728 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

Our flat timing on the same files failed by 2.0 ps of setup in func at SS, from a port
register of ``g_current[6]`` into tile 7's window input::

    FAIL func SS: between registers worst setup slack -2.0 ps, worst hold slack 7.0 ps, on port paths setup 46.3 ps and hold 20.1 ps

    778.5  778.5   clock network delay (propagated)
    ...
     59.2 1346.8 v place7191/Y (BUFx10_ASAP7_75t_L)
     44.9 1391.6 v u_tile_7/hold4414/Y (BUFx2_ASAP7_75t_R)
    ...
     28.5 1600.8 v u_tile_7/hold3895/Y (BUFx2_ASAP7_75t_R)
                1600.9   data arrival time
                  -2.0   slack (VIOLATED)

The path has five placement buffers at the top and seven hold buffers inside the tile. The
tile's view gives its setup as a single figure without the tile's 5% derates, and the top's
flow keeps a setup allowance of 40 ps on paths into the tiles for that (the tile clock pins'
70 ps uncertainty in flow/lualaba_nne/margins.tcl). The clock tree, route and ECO stages
work to that allowance. The threshold-swap stage did not. It judged the rerouted database on
the plain constraints, and the ECO route had destroyed and rerouted the wires of 13,990 nets,
which lengthened this path after the last stage that held it to the allowance.

Fix and second database
-----------------------

Commit 95dd518 makes the threshold-swap stage read the margins as the ECO stage does, and
adds the margins file to the stage's inputs. The stage, final and GDS ran again on the same
rerouted database in a copy of the build folder::

    5_eco_swap_before: worst setup slack -16.3 ps, total negative slack -23.7 ps
    setup swap round 1: 4 endpoints below 3 ps, 16 cells swapped
    5_eco_swap: worst setup slack 3.7 ps, total negative slack 0.0 ps

The hand-off views came out equal to those of commit c17aa57, since the swaps move no port
register. A run with ``--record`` and every check but drc passed all 29 checks it ran and
wrote the top rows of runs/signoff.csv, and flat timing passed at both corners in both modes
(runs/own_checks_8.rst). The whole run with ``--release`` is in runs/release_1_0.rst.

============================ ======================== ===========================
figure                       first database, 41 swaps second database, 16 swaps
============================ ======================== ===========================
setup, sign-off, SS          +16.2 ps                 +15.0 ps, into ``u_sram_0``
hold, sign-off, FF           +5.2 ps                  +5.2 ps
port skew, func, SS          36.0 ps                  36.0 ps
worst slew at a tile pin, SS 51.7 ps                  51.7 ps
IR drop, VDD and VSS         1.32% and 1.94%          1.32% and 1.94%
flat timing, setup, func, SS -2.0 ps                  +8.2 ps
top SLVT cells               491                      499
router markers               0                        0
============================ ======================== ===========================

What is left
------------

The VSS drop of 1.94% at (10.1, 61.0) um, by the west edge, sits 0.06 points under the top's
2.0% share, against 1.68% on the 82-row build. We did not trace its cause. The westmost VSS
feed points are at x = 50.76 um, about 41 um east of that spot, while the westmost VDD points
are at x = 32.36 um, and the VDD drop peaks at 1.32% at (9.8, 88.8) um.

A hold margin of 15 ps at the tree stage gave more hold buffers after routing, not fewer
(runs/top_clock_4.rst). The ECO route still reroutes every signal wire, so any stage after it
must hold the same margins as the stages before it.
