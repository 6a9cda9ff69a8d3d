Build from a clean checkout with the release bars
=================================================

The build machine was replaced, and nothing of the earlier builds survived. We cloned the
repository at commit b5b0b17 into an empty build folder and started ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``, which builds the tile, its views and its hand-off
views, runs the tile's sign-off beside the top's flow, and then the top's sign-off and our own
checks. While the tile was routing, the checkout was fast-forwarded to commit b535e23, whose
only flow change is the top's tree stage (runs/top_clock_3.rst). No tile input changed, and
the top's flow had not started, so the tile is built from b5b0b17's inputs and the top from
b535e23's.

Tile
----

The tile's route stage took 92 minutes, from 14:27 to 15:59 on the machine's clock, beside
other runs. Detailed routing went 6,964, 619, 339 and 0 markers, and the flow reports a design
area of 4,735 um2, as runs/tile_route_5.rst gives for the second 80-row build. Its sign-off
run with the release bars took 17 minutes::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        30 of 30 items passed, 143 s
    PASS  drc          3 of 3 items passed, 897 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

``rebuilt`` compares the hand-off views just built with those under ``views/``, so the tile
built from a clean checkout reproduces the committed views. Its figures equal the tile rows of
runs/signoff.csv: setup +6.9 ps at SS, hold +5.9 ps, 11.54 mW and a utilization of 57.7%.

Top
---

The top's flow had reached its ECO route stage at the time of this record. Its tree stage and global
route gave the same figures as the scratch build with the change in runs/top_clock_3.rst, on
the tile flow's own views where the scratch build had the committed hand-off views::

    u_tile_2: clock pin at 304.2 ps, +6.3 ps from where it is wanted
    5_global_repaired: worst setup slack -24.0 ps, total negative slack -49.0 ps

Detailed routing then ended with 0 markers. In the ECO route stage no tile clock delay buffer
was far enough from its pin to move, and all eight were sized up from BUFx4 to BUFx6f for the
tile pins' slew target. Four delay buffers went ahead of 32 early port registers on the leaf
nets of ``u_ingress.g_current[0]``::

    ECO route: before, 322 port registers from 665.9 to 743.8 ps, mean of all registers 727.2 ps
    ECO route: after the clock edits, 322 port registers from 688.5 to 743.8 ps, mean of all registers 727.9 ps

The stage read hold -14.3 ps at FF before its repair, and 15 pins above its slew target.

What is not done
----------------

The ECO route's reroute and its results, the threshold swaps, the GDS, the hand-off views, the
top's sign-off run, our own checks and the read-back had not run when this record was written. Since the top's tree stage changed
after commit b5b0b17, its views will differ from those under ``views/``, and the top's
``rebuilt`` check will fail until they are committed again and the top's sign-off runs once
more. So this build is not release 1.0.
