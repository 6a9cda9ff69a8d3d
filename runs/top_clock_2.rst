Top clock tree, second run: balanced to the tile's own tree
===========================================================

The first top tree was balanced to views of a placed tile, which count as having no
insertion delay. We wrote views of the rebuilt tile's clock-tree database (commit 099371b,
SS and FF each in a session of its own) and ran the top from synthesis to its clock tree
on them with flow/lualaba_nne/clock.tcl. These views give the tile a late clock-tree path
of 454.6 ps at SS, while the tree builder brings our own registers to a mean of 433 ps. So
even a tile clocked straight from the port would run 20 ps behind our registers, and the
old scheme, which picks a tree net for each tile pin, had nothing early enough to offer.

We tried three arrangements, each judged after the tree and its repair.

1. A trunk of x8 buffers along the strip, one under each tile, each driving its tile pin
   and the next buffer. A tile pin carries 18.7 fF in the view, so each stage took about
   64 ps, and the pins lay between 97 and 410 ps. Our registers would have needed 19 buffers
   of padding (mean 876 ps), and we stopped that run.
2. A binary tree under the row (a buffer at the port, then at the middle of the row, of each
   half and of each quarter, and one x8 buffer beside each tile pin), with our registers
   behind a chain of x4 buffers at the port. The tile pins came within 1 ps of each other at
   270.6 ps, and 13 chain buffers brought our mean to 727.7 ps. The clock mux stayed on its
   leaf at the end of the tree, and the stage's repair, with both corners loaded, filled the
   paths from clk into cfg_clk with hold buffers (ten on ``core_reset`` to ``u_axil.rdata``).
   A single-corner timer showed why: cfg_clk's latency at SS was 453 ps with both corners
   loaded and 671 ps with SS alone, since the two-corner timer takes one corner's delay up
   to the mux for both. The resets' 500 ps bound also failed by 285 ps, because their input
   delay counted from the registers' mean arrival while the bound leaves latency out.
3. As 2, with the mux's clock input moved to the port and a chain behind its output that
   gives back the delay. The two-corner error vanished, but the mux's enable, launched at the
   end of the tree, then missed the gate's setup by 41 ps.

The stage now taps the mux from the root chain at about 130 ps (it took the net at
177.7 ps), where the enable has time and the two-corner error shrinks to the chain's share,
and the resets' input delay counts from the clock port. With both changes:

::

    Tile insertion delay 454.6 ps, latest tile pin 270.6 ps, our mean 727.7 ps behind 13 root buffers
    Clock mux on clock_root_delay_8_net at 177.7 ps, 15 buffers behind it, its first load at 588.8 ps against 579.3 ps before
    u_sram_0.u_macro: clock pin at 759.2 ps, -7.0 ps from where it is wanted
    u_tile_0: clock pin at 322.7 ps, +11.0 ps from where it is wanted
    u_tile_7: clock pin at 321.9 ps, +10.2 ps from where it is wanted
    [INFO RSZ-0046] Found 731 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1187 hold buffers.
    4_cts: worst setup slack 7.3 ps, total negative slack 0.0 ps
    Cells 8684, area 1108.6 um2, LVT 3477, RVT 5111, SLVT 96 (1.1%)

============================= ============== ============== ============== ==============
item                          first run      trial 1        trial 2        this run
============================= ============== ============== ============== ==============
tile views                    placed tile    clock tree     clock tree     clock tree
tile pins (ps)                408 to 426     97 to 410      270.6          322 (trimmed)
our registers' mean (ps)      419            876 (stopped)  728            766
setup after repair (ps)       +4.6           not run        -284.9         +7.3
hold buffers                  1,984          not run        not recorded   1,187
============================= ============== ============== ============== ==============

The hold buffers sit on the paths between the top and the tiles. Neither level shares more
than the port with the other's clock, so each side of such a path has about 700 ps of clock
at SS that takes the 5% derate on its own, about 70 ps in all, and at FF the top's side
needs padding.

What went unchecked: these views come from the tile's clock-tree database, whose latency
the routed tile will change by some tens of picoseconds, so the final top must be balanced
again on the routed tile's views (the flow does this by itself when the views change). We
did not route this trial.
