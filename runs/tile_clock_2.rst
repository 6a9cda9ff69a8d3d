Tile clock tree on the 82-row outline
=====================================

The tile's core is now 47.52 x 177.12 um (82 double rows), cut from 190.08 um so that its
routed utilization lands between 57% and 58%. We placed it once and built four trees on the
same placed database at the tree stage, ``flow/nne_tile/clock.tcl`` as committed and three
variants of its ``clock_tree_synthesis`` line. The stage's own run is variant A.

Cause of the tile's hold buffers
--------------------------------

The tile's previous tree (the build of runs/tile_route_3.rst) took 2,276 hold buffers for 1,669 endpoints. About three in five sat
ahead of a scan input (runs/tile_clock_1.rst), because the chains were stitched by location
alone, and neighbours in a chain often hung on different clock gates. Such a link sees the
two branches apart from the root down, so the 5% derates act on some 300 ps of clock path on
each side. ``order_chain`` in ``flow/common/dft.tcl`` now finishes each clock gate's flops
before it moves to the nearest flop of another gate, so a chain changes branch once per gate.
The chains keep their members and lengths (1,579 flops each), and the placed wire length
grew from 201,901 um to 205,374 um (1.7%).

Tree variants
-------------

============================================ ========== ========== ========== ==========
figure at the tree stage                     A          B          C          D
============================================ ========== ========== ========== ==========
buffers                                      BUFx12f L  x16f, x24  x16f, x24  BUFx12f L
                                                        L          SL
clustering                                   default    30, 60 um  30, 60 um  default
SS latency, ungated registers (ps)           444.9      499.2      455.0      444.9
SS latency after balancing, two gates (ps)   447.4      500.9      456.6      447.4
FF latency after balancing, two gates (ps)   257.2      297.3      285.1      257.2
buffers ahead of gates for the balance       492        464        508        492
setup slack with the tree (ps)               -55.8      -45.4      -45.9      -55.8
hold endpoints before repair                 702        791        660        702
hold buffers                                 1,176      1,823      8          not run
setup slack after repair (ps)                -13.2      -11.2      +0.8       not run
SLVT share of cells                          1.5%       1.4%       3.8%       not run
============================================ ========== ========== ========== ==========

Variant D is A with ``-delay_buffer_derate 0``, and its tree came out identical, 120 delay
buffers and all. Variant C's hold repair stopped with RSZ-0064 at -43.2 ps after 8 buffers,
so it is not usable as it stands. The stronger buffers of B and C bring no shallower tree.
Their larger input loads slow the clock gates that drive them, and B is 55 ps later than A.

The expanded clock path of an ungated register in A shows where the depth comes from. The
tree builder balances the ungated registers against its own estimate of the gated branches
and puts a chain of BUFx12f delay buffers on the clock pin's net for it::

    27.6   50.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
    20.3 1030.5 ^ delaybuf_99_clk/Y (BUFx12f_ASAP7_75t_L)
    15.2 1045.7 ^ delaybuf_100_clk/Y (BUFx12f_ASAP7_75t_L)
    ...

With real delays the registers behind two gates arrive at 365.3 ps (342.8 to 397.8), about
80 ps before the ungated ones, and ``balance_clock_gates`` then lifts them with 492 BUFx2
cells. A tree balanced at the latest gated branch would sit near 400 ps. The option that
should turn the builder's delay chain off does not, so that needs a tree of our own above the
gates, which this pass did not build.

Result
------

We kept variant A. Against the previous tile's tree stage the gate-grouped chains halve the
hold repair.

================================ ================== ==================
figure at the tree stage         190.08 um core     177.12 um core, A
================================ ================== ==================
hold endpoints before repair     1,669              702
hold buffers                     2,276              1,176
SS latency after balancing       436.1 ps           447.4 ps
setup slack after repair         +5.5 ps            -13.2 ps
cells after repair               32,845             31,640
================================ ================== ==================

Not checked here: the variants were not routed, and their power was not compared.
