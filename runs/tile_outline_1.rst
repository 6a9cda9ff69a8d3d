Tile outline for release 1.2
============================

Release 1.1's tile routed at 55.9% in a core of 47.52 x 172.80 um, under the band of 57% to
58%, because its scripted clock tree had taken some 900 cells out of the outline that release
1.0 had sized. Release 1.2 derives the core again from that routed tile (4,588 um2 of cells
and taps), on the floorplan's steps of 0.432 um in width and 2.16 um in height. The plan's
floorplan section gives the reasons for the shape. Each outline below was taken through the
whole tile flow at eight threads to the final database, and the utilization is the floorplan
check's figure on it (``scripts/check_floorplan.py nne_tile build/nne_tile/6_final.odb``).

Height first
------------

The plan favours height, since every pin is on the south edge and the tree runs up the
middle. Two steps of height would have given 57.3% for release 1.1's cells. The tile routed
in that core held fewer cells, and the next step down held more::

    47.52 x 168.48  FAIL utilization  routed utilization 57.0% (cells and taps 4562 um2 of 8006 um2 free core)
    47.52 x 166.32  FAIL utilization  routed utilization 58.0% (cells and taps 4586 um2 of 7904 um2 free core)

The difference lies mostly in the hold buffers (1,345 in the first, 1,636 in the second),
which follow the placement rather than the outline's size, so the cell area moves by some
30 um2 from one outline to the next. The band is 79 um2 of cells wide at these sizes, and a
step of height moves it by about 58 um2, so no height alone leaves room on both sides.

Width and height
----------------

The two cores nearest the band's middle were routed side by side:

================================ ============== ============== ==============
figure                           47.088 x 168.48 46.656 x 170.64 release 1.1
================================ ============== ============== ==============
core area                        7,933 um2      7,961 um2      8,211 um2
routed cells and taps            4,580 um2      4,575 um2      4,588 um2
routed utilization               57.7%          57.5%          55.9%
room to 57% and to 58%           58 / 21 um2    37 / 43 um2
hold buffers                     1,355          1,254          1,499
setup after the final stage      +15.8 ps       +13.8 ps
register clock at SS             248 to 307 ps  252 to 310 ps
register skew at SS (report)     58.0 ps        53.2 ps        48.1 ps
================================ ============== ============== ==============

Hold buffers are counted by ``scripts/hold_buffers.tcl`` on the final database, except the
first column's, which is the sum of the flow's own repair logs. In both release 1.2 cores
and in release 1.1, ports to the tile's own registers take about 735 of them.

We took 46.656 x 170.64 um (108 sites by 79 steps), whose band middle of 4,578 um2 lies 3
um2 from its routed cells. Its clock report on the final database::

    latency SS, all:  3158 registers, mean 280.7 ps, register skew 53.2 ps
    latency FF, all:  3158 registers, mean 169.9 ps, register skew 35.4 ps
    clock buffers: 689, 125.7 um2 (distribution 483, dummy load 206), clock gates 141

Every register is clocked between 255.8 and 309.0 ps at SS, under the 340 ps limit, the skew
of 53.2 ps is under release 1.0's 60.5 ps, and no delay buffer sits on an ungated register's
net, since the tree script adds none. Global route had no overflow.

Sign-off
--------

The tile's whole sign-off run with ``--record`` on this database gave::

    SIGNOFF PASS nne_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

============================ ============= =============
figure                       release 1.1   release 1.2
============================ ============= =============
die                          49.68 x 174.96 48.816 x 172.80
routed utilization           55.9%         57.5%
setup at SS                  +14.9 ps      +13.8 ps
hold at FF                   +4.5 ps       +4.0 ps
cell area (sign-off)         4,540.9 um2   4,529.3 um2
power (sign-off, TT)         9.18 mW       9.20 mW
============================ ============= =============

Not done
--------

The outline is judged on one routed build of each core. Nothing in the flow limits the
cell area to the band, so a later change to the tile's flow or RTL has to be checked
against it again, which ``make targets`` and the floorplan check do.
