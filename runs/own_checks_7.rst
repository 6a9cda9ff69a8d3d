Own checks, seventh pass
========================

The project's own scripts ran on the databases of runs/tile_route_4.rst and of the last ECO pass
of runs/top_route_8.rst, with the netlists and parasitics that the two whole sign-off runs wrote.

Flat timing
-----------

Flat timing meets in all four sessions, setup and hold between registers and on port paths::

    PASS func SS: between registers worst setup slack 4.8 ps, worst hold slack 11.1 ps, on port paths setup 46.8 ps and hold 53.8 ps, 0 nets without parasitics
    PASS shift SS: between registers worst setup slack 4004.8 ps, worst hold slack 11.1 ps, on port paths setup 492.3 ps and hold 61.1 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 402.3 ps, worst hold slack 6.8 ps, on port paths setup 265.1 ps and hold 13.7 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4402.3 ps, worst hold slack 6.8 ps, on port paths setup 495.0 ps and hold 21.4 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass

Port hold in shift at FF, which missed by 0.8 ps from ``scan_in[16]``, now reads +21.4 ps at
its worst.

The same checks on the database of the first ECO pass (runs/top_route_8.rst) still missed
setup at SS into tile 7's window registers, by 11.1 ps where the sixth pass missed by 14.3::

    FAIL func SS: between registers worst setup slack -11.1 ps, worst hold slack 11.1 ps, on port paths setup 49.5 ps and hold 55.2 ps, 0 nets without parasitics (missed: setup between registers)

There the worst path reached the tile's pin with a 22.6 ps edge, and the tile's first buffer
took 34.1 ps where it took 100.7 ps behind a 142 ps edge. The path read +14.4 ps on the views,
so the gap between the views and flat timing had fallen from about 97 ps to 25.5 ps, close to
the 33 ps that the tile's derates account for. What was left was that the repairs had stopped
short of their own allowance, and that the threshold ECO worked to sign-off's setup. Once the
ECO's setup swaps worked to the allowance as well, the worst path into tile 7 reads +4.8 ps.

The requirements' known risk of late enables at the clock gates reads +107.5 ps of setup at
SS on ``g_current[5]``'s gate.

================================= ================== ================== ==================
figure                            sixth pass         first ECO pass     this pass
================================= ================== ================== ==================
setup at SS, between registers    -14.3 ps           -11.1 ps           +4.8 ps
hold at SS, between registers     +11.1 ps           +11.1 ps           +11.1 ps
hold at FF, between registers     +1.9 ps            +6.8 ps            +6.8 ps
port paths, worst                 -0.8 ps, shift FF  +14.2 ps, func FF  +13.7 ps, func FF
``g_current[5]`` gate at SS       +122.0 ps          +110.9 ps          +107.5 ps
================================= ================== ================== ==================

Scan shift
----------

All 18 chains shift a pattern through on the final netlists and hold all 26,444 scan flops,
1,579 in each tile chain and 590 in each of the top's two::

    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass

Targets
-------

The tile is the 82-row tile of the sixth pass, so its utilization still misses the band. The
rest passes::

    FAIL tile: routed utilization 56.4% (cells and taps 4743 um2 of 8417 um2 core), below the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 14202 nets routed
    PASS top: SLVT share of cells 3.7% (495 of 13544), at most 28%
    PASS block: SLVT share of cells 2.2% (5831 of 267664, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    PASS top: port registers, tile windows: 305 registers, mean clock arrival 812.9 ps (+20.5 ps from all registers), spread 95.5 ps (746.4 to 841.8)
    CHECK targets: 1 failed

Power
-----

The power script ran its three bench runs on the final netlists with their parasitics, at the
typical corner (TT, 0.7 V, 25 C) that sign-off's power check takes. Both ratios hold for the
block's standard cells.

=========================== ========= ============ ============ ========== ==========
part                        idle mW   line rate mW full load mW idle/full  line/full
=========================== ========= ============ ============ ========== ==========
tile, mean of eight         1.133     16.158       18.862       6.0%       85.7%
top's own logic             2.207     9.989        11.363       19.4%      87.9%
SRAMs, 2 at 4.0 mW          8.000     8.000        8.000
standard cells, block       11.256    139.240      162.244      6.9%       85.8%
whole block                 19.256    147.240      170.244      11.3%      86.5%
=========================== ========= ============ ============ ========== ==========

::

    PASS idle: standard cells 11.256 mW, 6.9% of full load, at most 15% (whole block with the SRAMs 19.256 mW, 11.3%)
    PASS line rate: standard cells 139.240 mW, 85.8% of full load, at most 90% (whole block with the SRAMs 147.240 mW, 86.5%)
    PASS flops behind clock gates: block 94.9% (25094 of 26450), at least 90%, each tile 94.7% (2991 of 3158), top 98.3% (1166 of 1186)
    CHECK power targets: all pass

The top's own logic takes 1.1 mW more at full load than in the sixth pass. It has 1,952 more
cells, 820 of them hold buffers.

Hold buffers
------------

``make hold-buffers`` counts 5,047 buffers named ``hold`` in the top's final database, where
runs/top_route_7.rst had 4,227. The repair logs of the tree and global route report 2,751, 375 and
6 of them, 3,132 in all, while the tree stage's database already holds 4,207 and the routed one
5,047. We have not found where the other 1,915 come from. The classes
that grew are the sample inputs and the paths out of the tiles.

======================================= ================== ==================
class, buffers                          runs/top_route_7   this run
======================================= ================== ==================
port to ``u_ingress``                   1,968              2,436
tile to ``u_feedback``                  335                818
``u_axil`` to SRAM                      773                698
``u_axil`` to ``u_axil``                296                294
port to ``u_axil``                      243                231
``u_feedback`` to ``u_feedback``        356                216
all                                     4,227              5,047
======================================= ================== ==================

We did not trace the growth. The sample inputs' budget of 0 ps from the mean meets registers
that the derates of 5% spread over about 75 ps at a 750 ps tree, which is the class's cause, and
the tile views' early derate of 0.85 asks more delay out of the tiles.

Hand-off read-back
------------------

``make handoff-check`` read back the views that ``make handoff`` wrote from these databases, the
ones committed under ``views/``: LEF and Liberty in OpenROAD, the GDS in KLayout, and each netlist
with its SPEF and SDC in OpenSTA at both corners::

    PASS gds nne_tile: top cell nne_tile, 49.68 x 179.28 um as the LEF
    PASS budgets lualaba_nne shift: 950 port delays and every other command as in /work/main/build/lualaba_nne/signoff_full/timing/shift/SS/effective.sdc
    CHECK hand-off read-back: 20 of 20 views pass
