Tile on the 82-row outline
==========================

The tile was rebuilt from its synthesized netlist on a core of 47.52 x 177.12 um (82 double
rows), with the die at 49.68 x 179.28 um, the same pin order and the same grid. The tree
stage is variant A of runs/tile_clock_2.rst, with the scan chains stitched one clock gate at a
time. The flow is that of commit 4f6b5bc, on eight threads beside other runs.

.. image:: tile_route_4.png

Outline
-------

The core was sized from the previous routed tile, whose cells and taps took 4,823 um2, so
that routed utilization would land between 57% and 58%. The new chains then took 1,467 hold
buffers out of the tile (3,100 to 1,633), and the routed tile holds 4,743 um2. Its routed
utilization is 56.4%, below the band::

    FAIL tile: routed utilization 56.4% (cells and taps 4743 um2 of 8417 um2 core), below the band of 57% to 58%

On these cells 80 double rows (172.80 um) give 57.8% and 81 rows 57.0%, so the next outline
is 80 rows. That rebuild was started and stopped unfinished, and is not part of this record.
The top's outline follows the tile and is 472.608 x 231.660 um (109,484 um2), under the
specification's 110,000 um2.

Route and ECO
-------------

The route took 105 minutes, 90 of them in detailed routing, whose markers went 6,605, 671,
301, 11, 3, 3 and 0. Setup read +4.5 ps at global route and +9.5 ps routed, and hold met at
both corners, so the timing ECO had nothing to swap.

The first whole sign-off run on this database failed one item::

    fail port_skew/func/SS/clk: 0.050454 ns (at most 0.05), cand_valid$_DFF_P_/CLK at 0.3893, mean 0.4397; 1 of 202 port registers over

``cand_valid`` is one of the 15 registers right under the root gate, which the tree builder
leaves some 50 ps early (runs/tile_clock_2.rst). The tile's ECO stage now gives the last two
tree levels above every register more than 40 ps before the mean the next slower threshold,
which moves no wire, and keeps the swaps only while setup and hold meet. It took the three
BUFx12f of the root gate's register tree to RVT::

    ECO: mean clock arrival 439.7 ps, 3 clock buffers above early registers
      clkbuf_1_0__f_core_clock_regs BUFx12f_ASAP7_75t_R
      clkbuf_0_core_clock_regs BUFx12f_ASAP7_75t_R
      clkbuf_1_1__f_core_clock_regs BUFx12f_ASAP7_75t_R

and ``signoff --only clocks`` then passed, with port skew at 39.8 ps.

Results
-------

=============================== ====================== ======================
figure                          runs/tile_route_3.rst  this run
=============================== ====================== ======================
core                            47.52 x 190.08 um      47.52 x 177.12 um
routed utilization              53.4%                  56.4%
cells, routed                   32,922                 31,765
hold buffers                    3,100                  1,633
SLVT share                      1.1%                   2.1%
port skew at SS                 within 50 ps           39.8 ps
setup at SS, hold at FF         +20.2 ps, +2.7 ps      +9.5 ps, +6.8 ps
power at TT                     11.426 mW              11.712 mW
=============================== ====================== ======================

The whole sign-off run on the database after the ECO, ``signoff run signoff/nne_tile.toml -j 4
--record``, ends with::

    SIGNOFF PASS nne_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv: setup +9.5 ps at SS, hold +6.8 ps at FF, 11.712 mW, a
cell area of 4,695.2 um2 and 173,480 um of wire. drc passed on its windows in 33 minutes.

Not checked
-----------

The tile's views were written again after the ECO. The top of runs/top_route_7.rst was routed
on the views from before it, whose only difference is the three clock buffers' delay, and its
sign-off times it on the new ones.
