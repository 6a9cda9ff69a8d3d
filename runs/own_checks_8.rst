Own checks, eighth pass
=======================

The project's own scripts ran on the 80-row build of runs/top_route_10.rst, with the netlists
and parasitics that the sign-off runs wrote: the tile's run with the release bars and the
top's run with ``--record``. They ran twice, on the first top database and on the second,
whose threshold swaps keep the setup allowance into the tiles (commit 95dd518). The figures
below are of the second unless a line says otherwise. Every script passes on it.

Flat timing
-----------

On the first database flat timing failed in one session, by 2.0 ps of setup at SS into tile
7's window registers (runs/top_route_10.rst gives the path). On the second it meets in all
four sessions::

    PASS func SS: between registers worst setup slack 8.2 ps, worst hold slack 7.0 ps, on port paths setup 46.3 ps and hold 20.1 ps, 0 nets without parasitics
    PASS shift SS: between registers worst setup slack 4008.2 ps, worst hold slack 7.0 ps, on port paths setup 492.0 ps and hold 20.2 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 370.0 ps, worst hold slack 5.2 ps, on port paths setup 257.9 ps and hold 13.6 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4370.0 ps, worst hold slack 5.2 ps, on port paths setup 494.8 ps and hold 5.5 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass

The port budgets count from the mean of the top's own registers, 728.2 ps at SS and 425.5 ps
at FF in func. The requirements' known risk of late enables at the clock gates reads, from
``s_axis_smp_tvalid`` to the enable of ``g_current[5]``'s gate, +117.7 ps of setup at SS and
+330.6 ps at FF, with hold +199.6 ps and +101.0 ps.

================================= ======================== ========================
figure                            82-row build (pass 7)    this pass
================================= ======================== ========================
setup at SS, between registers    +4.8 ps                  +8.2 ps
hold at SS, between registers     +11.1 ps                 +7.0 ps
hold at FF, between registers     +6.8 ps                  +5.2 ps
port paths, worst                 +13.7 ps, func FF        +5.5 ps, shift FF hold
``g_current[5]`` gate at SS       +107.5 ps                +117.7 ps
================================= ======================== ========================

Scan shift
----------

All 18 chains shift a pattern through on the final netlists and hold all 26,444 scan flops,
1,579 in each tile chain and 590 in each of the top's two::

    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass

Targets
-------

Every target passes, the tile's utilization band among them::

    PASS tile: routed utilization 57.7% (cells and taps 4735 um2 of 8211 um2 core), within the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 14007 nets routed
    PASS top: SLVT share of cells 3.7% (499 of 13352), at most 28%
    PASS block: SLVT share of cells 2.1% (5659 of 266776, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    PASS top: port registers, samples inputs: 257 registers, mean clock arrival 772.5 ps (+5.6 ps from all registers), spread 52.2 ps (736.7 to 788.9)
    CHECK targets: all pass

Power
-----

The power script ran its three bench runs on the final netlists with their parasitics, at the
typical corner (TT, 0.7 V, 25 C) that sign-off's power check takes. Each SRAM is taken as
4 mW, since its model is abstract and typical-only, so every figure with the SRAMs is an
estimate.

=========================== ========= ============ ============ ========== ==========
part                        idle mW   line rate mW full load mW idle/full  line/full
=========================== ========= ============ ============ ========== ==========
tile, mean of eight         1.073     15.939       18.648       5.8%       85.5%
top's own logic             2.224     10.189       11.595       19.2%      87.9%
SRAMs, 2 at 4.0 mW          8.000     8.000        8.000
standard cells, block       10.796    137.686      160.765      6.7%       85.6%
whole block                 18.796    145.686      168.765      11.1%      86.3%
=========================== ========= ============ ============ ========== ==========

::

    PASS idle: standard cells 10.796 mW, 6.7% of full load, at most 15% (whole block with the SRAMs 18.796 mW, 11.1%)
    PASS line rate: standard cells 137.686 mW, 85.6% of full load, at most 90% (whole block with the SRAMs 145.686 mW, 86.3%)
    PASS flops behind clock gates: block 94.9% (25094 of 26450), at least 90%, each tile 94.7% (2991 of 3158), top 98.3% (1166 of 1186)
    CHECK power targets: all pass

Hold buffers
------------

``make hold-buffers`` counts 4,774 buffers named ``hold`` in the top's final database, in
1,717 chains, against 4,784 on the 80-row build before the tree-stage change
(runs/top_hold_buffers_1.rst). The ECO route's seven ``eco_hold`` buffers are not in the count.

======================================= ==========
class                                   buffers
======================================= ==========
port to ``u_ingress``                   1,759
``u_axil`` to SRAM                      905
tile to ``u_feedback``                  880
``u_feedback`` to ``u_feedback``        389
``u_axil`` to ``u_axil``                289
port to ``u_axil``                      195
the other 31 classes                    357
all                                     4,774
======================================= ==========

What did not run
----------------

The four-state run is in CI and did not run on these netlists. The hand-off read-back ran
after the top's release run and is in runs/release_1_0.rst.
