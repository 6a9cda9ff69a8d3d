Lualaba-NNE release notes
=========================

Release 1.3
-----------

Release 1.3 is the layout of commit 6c3faeb. It mends three faults of release 1.2 in one new
layout of both levels, with no ECO. A tile built with ``HIDDEN`` = 2 or 3 now slices its output
sums at the right level, since the bits of the output carry row that it registers come from the
tree that makes them. At ``HIDDEN`` = 4, the size that is built, the synthesized netlist is the
same as release 1.2's. The AXI4-Lite slave no longer acts on an address and data that no
handshake carried when ``cfg_rst_n`` falls just before its WRITE or READ edge. And ``scan_en``
is now timed, in shift, with the tester's 2.0 ns, at both levels and at both corners, and the
Liberty views carry its setup and hold arcs.

To rebuild it, check out commit 18edae8, which also holds the release's views and sign-off
figures, link ``build/`` to an empty folder and run::

    make signoff SIGNOFF_THREADS=8

One ``make signoff`` built it from a clean checkout of commit 18edae8, whose flow and RTL
inputs are those of 6c3faeb, in an empty build folder, and every step passed. Every database
of both levels was the same, byte for byte, as in the separate runs that first made the
release, and both levels also pass with ``--release`` on that build (runs/release_1_3.rst).
Release 1.3 is signed off in full.

=============================== ============================ ============================
figure                          release 1.2                  release 1.3
=============================== ============================ ============================
tile setup at SS, hold at FF    +13.8 ps, +4.0 ps            +11.7 ps, +2.2 ps
top setup at SS                 +29.8 ps                     +15.9 ps
top hold                        +7.6 ps at FF                +1.8 ps at SS, +11.0 ps at FF
``scan_en`` in shift            not timed                    setup +1,009 ps tile,
                                                             +1,397 ps top, hold +17.3 ps
                                                             tile, +32.1 ps top
routed tile utilization         57.5%                        57.5%
top hold cells                  1,371                        1,237
=============================== ============================ ============================

For an integrator the outline, pins and bump map are those of release 1.2. The top's shift
constraints leave ``scan_en`` free, and both levels' Liberty views have setup and hold arcs on
it. An AXI4-Lite master that is reset with ``cfg_rst_n`` may now let its address and data go as
soon as the reset is asserted.

Release 1.2
-----------

Release 1.2 is the build of commit 6ffc13e. It is an area-recovery derivative of release 1.1:
the RTL, the pin sides and order, the port budgets, the uncertainty and derates and the
limits are unchanged. The tile's outline is derived again from release 1.1's routed tile, so
that the routed tile lies inside our band of 57% to 58%, and the die follows it. The top's
clock tree no longer clusters clock gates across half the die or hangs gates on far buffers,
which had left bank 0's registers 144 ps late at SS, and the ECO's threshold swaps aim 15 ps
above the allowances. The top's Liberty views have an arc from ``clk`` to ``cfg_clk_out``. One
``make signoff`` built it from a clean checkout in an empty build folder, and every step
passed, ``make targets`` included (runs/release_1_2.rst). Release 1.2 is the first release
that is signed off in full.

To rebuild it, check out commit 6ffc13e, link ``build/`` to an empty folder and run::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

Releases 1.0 and 1.1 are rebuilt the same way from commits 41397a7 and f35cc28. Each
commit's own flow and views build that release, since ``make signoff`` reads nothing from
outside its checkout.

=============================== ============================ ============================
figure                          release 1.1                  release 1.2
=============================== ============================ ============================
die                             472.608 x 227.340 um         465.696 x 225.180 um
                                (107,443 um2)                (104,865 um2)
tile                            49.68 x 174.96 um, 55.9%     48.816 x 172.80 um, 57.5%
                                routed utilization           routed utilization
clock                           1.0 GHz at SS, top setup     1.0 GHz at SS, top setup
                                +3.6 ps                      +29.8 ps
hold at FF                      +8.9 ps top, +4.5 ps tile    +7.6 ps top, +4.0 ps tile
flat timing                     setup +3.6 ps at SS,         setup +13.8 ps at SS,
                                hold +3.1 ps at FF           hold +7.6 ps at FF
top hold cells                  1,314                        1,371
static IR drop                  top 1.36%, tile 0.38%        top 1.44%, tile 0.34%
standard-cell power, TT         6.84 mW idle, 111.10 mW      6.96 mW idle, 111.19 mW
                                line rate, 131.36 mW full    line rate, 131.33 mW full
=============================== ============================ ============================

For an integrator the outline, the tile pitch, the pin positions along each edge and the bump
map change, and the top's Liberty views gain the ``cfg_clk_out`` arc. The integration notes
give the new figures.

Release 1.1
-----------

Release 1.1 is the build of commit f35cc28. It changes the clock trees and the top's route
stage and nothing else of the design: the RTL, the outline, the pin placement, the port
budgets and the limits are those of release 1.0. The tile's tree above its clock gates is now
drawn by script from the data flow, with a branch of matched depth for the ungated registers
in place of a delay chain, and the top's tree follows the shallower tile. The top repairs hold
with the kit's HB delay cells, routes in detail in a session of its own, and keeps view
allowances sized to the measured gap. One ``make signoff`` built it from a clean checkout in
an empty build folder. Both levels end SIGNOFF PASS with the release bars, the tile with 28 checks and the top with 31, and
flat timing, scan shift, the power targets and the hand-off read-back pass on the same
databases. Our targets check fails on the tile's routed utilization, 55.9% against our band
of 57% to 58% (runs/release_1_1.rst).

To rebuild it, check out commit f35cc28, link ``build/`` to an empty folder and run::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

A first build of release 1.1, from commit 87cde13, also signed off at both levels, but held
3,219 hold buffers at the top and kept release 1.0's view allowances. Commit f35cc28 replaces
it, and runs/release_1_1.rst keeps its figures beside the new ones.

The hand-off is built by ``make handoff`` into ``build/handoff/`` and holds the same views as
release 1.0's. The committed text views under ``views/`` are release 1.1's.

=============================== ============================ ============================
figure                          release 1.0                  release 1.1
=============================== ============================ ============================
clock                           1.0 GHz at SS, top setup     1.0 GHz at SS, top setup
                                +15.0 ps                     +3.6 ps
hold at FF                      +5.2 ps top, +5.9 ps tile    +8.9 ps top, +4.5 ps tile
flat timing                     setup +8.2 ps at SS,         setup +3.6 ps at SS,
                                hold +5.2 ps at FF           hold +3.1 ps at FF
tile registers' clock at SS     383 to 443 ps                265 to 313 ps
top registers' mean clock, SS   728 ps                       540.9 ps
top hold buffers                4,774                        1,314
static IR drop                  top 1.39%, tile 0.27%        top 1.36%, tile 0.38%
standard-cell power, TT         10.80 mW idle, 137.69 mW     6.84 mW idle, 111.10 mW
                                line rate, 160.77 mW full    line rate, 131.36 mW full
clock network at full load      50.71 mW                     23.21 mW
tile routed utilization         57.7%                        55.9%
SLVT share, gated flops         2.1%, 94.9%                  2.1%, 94.9%
=============================== ============================ ============================

For an integrator the views change in their clock latency, since the top's registers now see
the clock about 190 ps earlier at SS, and the port budgets and Liberty arcs follow. The pins,
supplies and bump places are unchanged.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* The tile's routed utilization is below our band, since the tree took some 900 cells out of
  an outline that this release keeps (signoff/pending).
* The items that release 1.0 left open below still stand, and at the release bars the
  tile's mutants 90 and 96 survive, which the tile's own bench catches (runs/verification.rst).

Release 1.0
-----------

Release 1.0 is the first hand-off of the Lualaba-NNE hard macro: the tile and the top built
from commit 41397a7, on the RTL frozen at commit fcb77a7 and changed once at 0a5b5e3. One
``make signoff`` built it from a clean checkout in an empty build folder, and the same command
on a checkout of commit 41397a7, with ``build/`` linked to an empty folder, rebuilds it. Both levels end
SIGNOFF PASS with the release bars, the tile with 28 checks and the top with 31, and our own
checks and the hand-off read-back pass on the same databases (runs/release_1_0.rst).

The hand-off is built by ``make handoff`` into ``build/handoff/``. It holds, for the tile and
the top, the GDS (the top's with the tile's layout merged in), the LEF abstract, the final
Verilog netlist, Liberty models at SS and FF for the functional mode, SPEF at SS and FF and SDC
for the functional and scan-shift modes. The text views are also committed under ``views/``.
The integration notes give the outline, pins, supplies, clocks, port budgets and scan.

============================== =========================================
figure                         release 1.0
============================== =========================================
die                            472.608 x 227.340 um (107,443 um2)
tile                           49.68 x 174.96 um, 57.7% routed utilization
clock                          1.0 GHz at SS, setup +15.0 ps at the top
hold at FF                     +5.2 ps at the top, +5.9 ps in the tile
flat timing                    setup +8.2 ps at SS, hold +5.2 ps at FF
static IR drop                 top 1.39% worst, tile 0.27% worst
standard-cell power, TT        10.80 mW idle, 137.69 mW at line rate,
                               160.77 mW at full load
SLVT share                     2.1% of the block's cells
flops behind clock gates       94.9%
============================== =========================================

Open items
----------

* The drop figures hold for the bump map of the integration notes, 44 VDD and 55 VSS bumps. A
  package's bump map must keep those places, or the drop must be analysed again.
* The top's Liberty view has no arc for ``cfg_clk_out``. The forwarded clock is timed from the
  netlist, SPEF and SDC.
* Two mutants survive that no port shows, one in the tile and one at the top
  (runs/verification.rst).
* ``fakeram_256x64`` is an abstract, typical-only model, so every SRAM timing and power figure
  is an estimate, and the SRAMs are taken as 4 mW each.
