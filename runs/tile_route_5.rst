Tile on the 80-row outline
==========================

The tile was built from its synthesized netlist on a core of 47.52 x 172.80 um (80 double
rows), with the die at 49.68 x 174.96 um, the same pin order and the same grid, to bring routed
utilization into the band of 57% to 58%. The build ran in a separate build folder, from the
flow of commit 3feeb5b (views from commit 6f32c06) with ``set core_height 172.80`` in
``flow/nne_tile/floorplan.tcl``, on eight threads beside the top's runs.

First build
-----------

The tree stage inserted 1,600 hold buffers and global route 61 more. Setup read -21.6 ps at
global route and +0.1 ps after its repair, and +7.1 ps routed. Detailed routing took 82
minutes, with markers going 6,677, 596, 260, 9 and 0. The ECO found nothing to repair. The
flow reports a design area of 4,728 um2 on the routed tile, 57.6% of its 8,212 um2 core,
inside the band. The targets script was not run on this build.

Its whole sign-off run failed on one check::

    FAIL  electrical   11 of 13 items passed, 370 s
            fail slew/func/SS: 5 pins over; worst place2741/A 0.3424 ns (at most 0.32), g_staging_neuron[1].partial[60]$_DFF_P_/D 0.339 ns (at most 0.32)
    SIGNOFF FAIL nne_tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, levels, goals, faults, record

Every other check passed, with setup +7.1 ps at SS, hold +5.3 ps at FF, 11.538 mW and drc on
its windows. The cause is the one the top met in runs/top_eco_1.rst. The tile's route stage
repaired slew once, without a margin, before its hold repair moved cells and the reroute
lengthened their nets, and nothing checked slew after that on the denser core. Commit cae1e5b
gives the tile's route stage a 20% slew margin and a second repair after the hold repair, as
the top's has, and reads the constraints again once the routes' parasitics are in (see
runs/top_route_8.rst for the port budgets).

Second build
------------

The route stage ran again with the flow of commit cae1e5b, the same one-line outline change
and the same database from the tree stage. Its two slew repairs inserted 29 buffers in 15 nets
the second time, and the second hold repair 1 buffer. Setup read -20.3 ps at global route,
-1.2 ps after repair and +6.6 ps routed. Detailed routing took 87 minutes and ended with 0
markers, and the flow reports a design area of 4,735 um2. The views, the hand-off views under
that build's own ``views/`` and the whole sign-off run followed::

    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        30 of 30 items passed, 306 s
    PASS  drc          3 of 3 items passed, 1307 s
    SIGNOFF PASS nne_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

Slew at SS now reaches 286.8 ps at worst, on a clock gate's enable. Sign-off reads a
utilization of 57.7%, setup +6.9 ps at SS, hold +5.9 ps at FF, port skew 35.5 ps, 11.540 mW
and a drop of 0.27%.

=============================== ====================== ====================== ======================
figure                          runs/tile_route_4.rst  first 80-row build     second 80-row build
=============================== ====================== ====================== ======================
core                            47.52 x 177.12 um      47.52 x 172.80 um      47.52 x 172.80 um
utilization, sign-off           not recorded           57.6%                  57.7%
setup at SS, hold at FF         +9.5 ps, +6.8 ps       +7.1 ps, +5.3 ps       +6.9 ps, +5.9 ps
slew at SS, worst               within 320 ps          342 ps, 5 pins over    286.8 ps
detailed route                  90 minutes             82 minutes             87 minutes
verdict                         SIGNOFF PASS           SIGNOFF FAIL           SIGNOFF PASS
=============================== ====================== ====================== ======================

What went unchecked
-------------------

The top has not been built on this tile, so its die of 472.608 x 227.340 um, its timing on
these views and flat timing across both levels are not known yet. The bump points for that die
were printed from a floorplan of the top on the first build's views and are not committed. The
repository still sets the 82-row outline, since the signed-off top and its views are built on
that tile. The record's figures need the one-line change ``set core_height 172.80`` in
``flow/nne_tile/floorplan.tcl`` on commit cae1e5b, and a build folder of their own. No layout
picture was made of either build. The sign-off runs' figures went to that build's own
``runs/signoff.csv``, not this one.
