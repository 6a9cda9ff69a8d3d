Own checks, sixth pass
======================

The project's own scripts ran on the databases of runs/tile_route_4.rst and runs/top_route_7.rst,
with the netlists and parasitics that the two whole sign-off runs wrote. The top's are those of
the recorded run, whose ECO route stage was bypassed.

Flat timing
-----------

The flat session now counts the port budgets from the mean of the top's own registers, as
sign-off does with the tile views, and judges port paths apart from paths between registers.
The sixth run's -18.9 ps on the enable of ``g_current[5]``'s clock gate was an artefact of the
old mean, and on that run the path read +26.5 ps at SS, as sign-off had it.

Two of the four sessions fail::

    NOTE func SS: s_axis_smp_tvalid to the enable of g_current[5]'s clock gate, setup 122.0 ps, hold 190.6 ps
    FAIL func SS: between registers worst setup slack -14.3 ps, worst hold slack 11.1 ps, on port paths setup 71.8 ps and hold 41.8 ps, 0 nets without parasitics (missed: setup between registers)
    PASS shift SS: between registers worst setup slack 3985.7 ps, worst hold slack 11.1 ps, on port paths setup 489.4 ps and hold 37.4 ps, 0 nets without parasitics
    NOTE func FF: s_axis_smp_tvalid to the enable of g_current[5]'s clock gate, setup 322.8 ps, hold 104.6 ps
    PASS func FF: between registers worst setup slack 357.7 ps, worst hold slack 1.9 ps, on port paths setup 267.4 ps and hold 2.7 ps, 0 nets without parasitics
    FAIL shift FF: between registers worst setup slack 4357.7 ps, worst hold slack 1.9 ps, on port paths setup 493.5 ps and hold -0.8 ps, 0 nets without parasitics (missed: port hold)
    CHECK flat timing: 2 of 4 sessions failed

The port hold miss at FF in shift is the path from ``scan_in[16]`` that sign-off also reads
short, by 0.84 ps. The requirements' known risk of late enables at the clock gates reads
+122.0 ps of setup at SS and +322.8 ps at FF on ``g_current[5]``'s gate.

Hold between registers now meets at SS, where the sixth run missed by 8.1 ps, since the top's
repairs derate the views by what flat timing showed they lack. Setup into the tiles now misses
at SS, on a path that the view-based top meets::

    u_tile_7/window[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1625.94 1640.22  -14.28 (VIOLATED)
    u_tile_7/window[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1625.96 1638.57  -12.61 (VIOLATED)
    u_tile_5/window[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1628.39 1638.89  -10.50 (VIOLATED)

The views' setup checks carry no derate either, and the top's repairs take no setup margin
for it. We did not trace these paths further.

======================================== ================== ==================
figure                                   fifth pass         this pass
======================================== ================== ==================
setup at SS, between registers           +5.0 ps            -14.3 ps
hold at SS, between registers            -8.1 ps            +11.1 ps
hold at FF, between registers            -6.1 ps            +1.9 ps
port paths, worst                        not judged         -0.8 ps, shift FF
======================================== ================== ==================

Scan shift
----------

All 18 chains shift a pattern through on the final netlists, and together they hold all 26,444
scan flops: 1,579 in each tile chain and 590 in each of the top's two.

::

    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass

Targets
-------

The tile's routed utilization is judged in the band of 57% to 58%, and it misses. Everything
else passes.

::

    FAIL tile: routed utilization 56.4% (cells and taps 4743 um2 of 8417 um2 core), below the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 12249 nets routed
    PASS block: SLVT share of cells 2.1% (5552 of 265712, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    CHECK targets: 1 failed

The port register groups are still printed without a bound, which remains a weakness of the
script. The AXI4-Lite groups sit 68 ps before the mean of all registers, since they are on
``cfg_clk``.

Power
-----

The power script ran its three bench runs on the final netlists with their parasitics, at the
typical corner (TT, 0.7 V, 25 C) that sign-off's power check takes. Both ratios hold for the
block's standard cells.

=========================== ========= ============ ============ ========== ==========
part                        idle mW   line rate mW full load mW idle/full  line/full
=========================== ========= ============ ============ ========== ==========
tile, mean of eight         1.133     16.161       18.866       6.0%       85.7%
top's own logic             2.059     9.047        10.280       20.0%      88.0%
SRAMs, 2 at 4.0 mW          8.000     8.000        8.000
standard cells, block       11.111    138.322      161.188      6.9%       85.8%
whole block                 19.111    146.322      169.188      11.3%      86.5%
=========================== ========= ============ ============ ========== ==========

::

    PASS idle: standard cells 11.111 mW, 6.9% of full load, at most 15% (whole block with the SRAMs 19.111 mW, 11.3%)
    PASS line rate: standard cells 138.322 mW, 85.8% of full load, at most 90% (whole block with the SRAMs 146.322 mW, 86.5%)
    PASS flops behind clock gates: block 94.9% (25094 of 26450), at least 90%, each tile 94.7% (2991 of 3158), top 98.3% (1166 of 1186)
    CHECK power targets: all pass

The eight tiles lie within 0.13 mW of each other at full load. The top's own logic idles at
20% of its full load, which we did not break down further.
