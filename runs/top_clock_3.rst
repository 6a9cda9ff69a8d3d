Tile clock delay buffers placed under their pins at the tree stage
==================================================================

The first pass of runs/top_route_9.rst failed ``electrical`` on ``u_tile_2/clk`` at 93.1 ps,
because the tree stage's ``insert_clock_delay`` creates each tile's clock delay buffer at the
tile instance's origin and legalization left tile 2's 38 um from its pin. Commit 6241442 moves
such a buffer in the ECO route stage. This change fixes it where it starts:
``flow/lualaba_nne/clock.tcl`` now places each new tile delay buffer 3 um below its tile's
clock pin before legalizing. The ECO route's move stays, and should then find nothing to move.

How it was judged
-----------------

We placed the top from commit b5b0b17 in a scratch build, with the committed hand-off views of
the 80-row tile (``TILE_VIEWS=views``) standing in for the tile flow's own, and ran the tree
stage twice on that placement, with and without the change, on four threads each. The
scratch tree stage without the change made the same 3,939 hold cells as the 80-row build's
(its log again reporting 1,924), so the hand-off views give the same tree here.

The tree stage's own report of the tile pins, after the trunk::

    without   u_tile_2: clock pin at 322.2 ps, +24.3 ps from where it is wanted
    with      u_tile_2: clock pin at 304.2 ps, +6.3 ps from where it is wanted

================================== ===================== =====================
figure at the end of the tree      without the change    with it
================================== ===================== =====================
delay buffer to tile pin           23.1 to 27.3 um       2.9 to 3.3 um
tile pins from their target        +18.3 to +24.3 ps     +2.9 to +6.3 ps
port registers                     742.2 to 788.7 ps     742.2 to 788.7 ps
setup at SS                        -1.1 ps               -1.1 ps
hold cells                         3,939                 4,151
cells, area                        12,347, 1,614.5 um2   12,559, 1,630.0 um2
================================== ===================== =====================

The wire from each buffer to its pin had made every tile clock about 20 ps later than the
trunk aimed for. With the buffers at the pins the tiles now meet the target the trunk sets, so
paths out of the tiles launch about 15 ps earlier, and the tree's hold repair adds 212 cells
for them. Setup and the port registers do not move.

At global route
---------------

Both scratch builds then ran the route stage as far as its second repair at global route. The
build without the change repeated the 80-row build's repair logs (235 and 79 hold buffers),
and we stopped it there. Its last report and that of the build with the change::

    without   5_global_repaired: worst setup slack -27.8 ps, total negative slack -337.9 ps
    with      5_global_repaired: worst setup slack -24.0 ps, total negative slack -49.0 ps

================================== ===================== =====================
figure at global route             without the change    with it
================================== ===================== =====================
setup before repair, WNS and TNS   -83.5, -2,206.4 ps    -96.4, -3,034.9 ps
setup after both repairs           -27.8, -337.9 ps      -24.0, -49.0 ps
hold endpoints, first repair       593                   550
hold buffers, both repairs         235 and 79            247 and 3
slew buffers, both repairs         145 and 22            137 and 18
================================== ===================== =====================

Global route ends about as far from setup closure with the change as without, and its second
hold repair has almost nothing left to do.

What went unchecked
-------------------

The tree stage and global route ran on the scratch builds. Detailed routing, the ECO stages
and sign-off have not run with this change, and the tile pins' slew on a routed top is not
known yet. The hand-off views under ``views/``
come from the top built before the change (commit b5b0b17), so sign-off's ``rebuilt`` check
will fail until they are written again from a top built with it.
