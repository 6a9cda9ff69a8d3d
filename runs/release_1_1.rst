Release 1.1
===========

Release 1.1 is the build of commit f35cc28. It gives the tile a clock tree drawn by script
above its clock gates and the top a shallower tree on that tile (runs/tile_clock_3.rst,
runs/top_clock_6.rst), and the top's route stage repairs hold with the kit's delay cells and
keeps view allowances sized to the measured gap (runs/top_hold_buffers_3.rst). One
``make signoff`` made it from a clean checkout in an empty build folder. Both levels end
SIGNOFF PASS with the release bars, flat timing, scan shift and the power targets pass on the
same databases, and the hand-off read-back passes on all 20 views. One of our own checks
fails, ``make targets``, on the tile's routed utilization of 55.9% against our band of 57% to
58%, which signoff/pending lists.

A first build of release 1.1, from commit 87cde13, passed in the same way but held 3,219 hold
buffers at the top against the target of 3,200 and kept release 1.0's view allowances. Its
figures stay in the table at the end.

How it was built
----------------

We cloned commit f35cc28 into a folder of its own, linked ``build/`` to an empty folder and
ran::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

It ran its steps in order without a stop.

================================== ============ ==========
step                               ended, UTC   minutes
================================== ============ ==========
start                              03:16:15
tile, synthesis to final database  03:40:57     25
tile views                         03:42:12     1
tile hand-off views                03:44:45     3
tile sign-off, beside the top      03:54:03     9
top, synthesis to GDS              04:45:31     61
top hand-off views                 04:46:59     1
top sign-off                       05:10:08     23
own checks, side by side           05:26:36     16
hand-off read-back                 05:28:39     2
================================== ============ ==========

The whole run took 2 hours 12 minutes and ended with ``signoff: failed: [make targets]``. Every
committed view under ``views/`` equals the one just built, so ``rebuilt`` passes at both
levels, and the ``record`` check finds every recorded figure of runs/signoff.csv again. The
top's tree-stage, routed and final databases are byte for byte those of the run of
runs/top_hold_buffers_3.rst, which we compared with ``cmp``.

Sign-off
--------

The tile's run with the release bars::

    PASS  slack        30 of 30 items passed, 73 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

The top's run with the release bars::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 251 s
    PASS  clocks       13 of 13 items passed, 306 s
    PASS  ir           2 of 2 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

Some of the items::

    nne_tile setup/func/SS | 0.014858 ns (at least 0), g_operand_neuron[0].g_tap[3].sample[6]$_DFF_P_/QN to g_hidden[0].carry[12]$_DFF_P_/D
    nne_tile hold/func/FF | 0.004475 ns (at least 0), g_active_neuron[0].partial_sum[20]$_DFF_P_/QN to g_staging_neuron[0].partial[20]$_DFF_P_/SI
    nne_tile port_skew/func/SS/clk | 0.025463 ns (at most 0.05), hidden_weight_write[2]$_DFF_P_/CLK at 0.265, mean 0.2905; 0 of 202 port registers over
    lualaba_nne setup/func/SS | 0.003554 ns (at least 0), u_feedback.g_bank[0].slice[23]$_DFF_P_/QN to u_feedback.choice[186]$_DFF_P_/D
    lualaba_nne hold/func/FF | 0.008912 ns (at least 0), u_feedback.g_bank[0].slice[31]$_DFF_P_/QN to u_feedback.g_bank[1].slice[7]$_DFF_P_/SI
    lualaba_nne port_skew/func/SS/clk | 0.038348 ns (at most 0.05), u_ingress.g_current[4].group[16]$_DFF_P_/CLK at 0.5025, mean 0.5409; 0 of 324 port registers over
    lualaba_nne slew/func/SS | 0 pins over; worst u_tile_7/win_data[72] 0.05162 ns (at most 0.06)
    lualaba_nne drop/VDD | 1.0814 % (at most 2), 7.57 mV at clock_trunk_port (129.762, 2.43)
    lualaba_nne drop/VSS | 1.3593 % (at most 2), 9.51 mV at u_sram_0.u_macro (118.52, 22.944)

At the release bars the tile's draw catches 18 of 20 control mutants and the top's 19 of 20.
The survivors are tile 90 and 96 (the ``!reset`` term of ``operand_token``), which the tile's
own bench catches but a release does not count, and top 99 (runs/verification.rst).

Own checks and read-back
------------------------

Flat timing, scan shift, the targets, the power figures and the hold-buffer report ran side by
side on the sign-off runs' files::

    PASS func SS: between registers worst setup slack 3.6 ps, worst hold slack 18.6 ps, on port paths setup 38.4 ps and hold 49.4 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 353.6 ps, worst hold slack 3.1 ps, on port paths setup 273.9 ps and hold 14.3 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4353.6 ps, worst hold slack 3.1 ps, on port paths setup 495.6 ps and hold 12.1 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass
    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass
    FAIL tile: routed utilization 55.9% (cells and taps 4588 um2 of 8211 um2 core), below the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 10567 nets routed
    PASS block: SLVT share of cells 2.1% (5393 of 256120, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    CHECK targets: 1 failed
    PASS full load: standard cells 131.355 mW, whole block with the SRAMs 139.355 mW
    PASS idle: standard cells 6.840 mW, 5.2% of full load, at most 15% (whole block with the SRAMs 14.840 mW, 10.6%)
    PASS line rate: standard cells 111.100 mW, 84.6% of full load, at most 90% (whole block with the SRAMs 119.100 mW, 85.5%)
    CHECK power targets: all pass
    NOTE 1314 buffers named hold[0-9]* in lualaba_nne, in 1159 chains, from build/lualaba_nne/6_final.odb
    CHECK hand-off read-back: 20 of 20 views pass

Flat timing reports the late enable of ``g_current[5]``'s clock gate at +39.7 ps at SS and
+274.8 ps at FF. The hold report's 1,314 cells are 1,299 HB4xp67 delay cells, 14 BUFx2 and one
BUFx3. The utilization miss comes from the tile's tree, which took 739 clock buffers and 152
hold buffers out of an outline that this release keeps (runs/tile_clock_3.rst).

After the run we ran ``make clock-report`` on the same databases::

    nne_tile latency SS, all:  3158 registers, mean 290.5 ps, register skew 48.1 ps
    nne_tile clock buffers: 693, 126.0 um2 (distribution 483, dummy load 210), clock gates 141
    nne_tile clock wire: 10188.3 um on 625 nets
    lualaba_nne latency SS, all:  1092 registers, mean 540.9 ps, register skew 240.0 ps
    lualaba_nne clock buffers: 475, 81.1 um2 (distribution 317, delay 57, dummy load 101), clock gates 26
    lualaba_nne clock wire: 7586.9 um on 397 nets

Release 1.0 and the two builds of release 1.1
---------------------------------------------

Each figure of the README's table, and the clock figures that release 1.1 set out to change.
The release 1.0 column is from runs/release_1_0.rst and runs/tile_clock_2.rst, and the first
build's from its own release run at commit 87cde13.

==================================== ============================== ========================== ==========================
figure                               release 1.0 (41397a7)          first build (87cde13)      release 1.1 (f35cc28)
==================================== ============================== ========================== ==========================
throughput, latency                  32 symbols per valid cycle, 10 same                       same
bench runs, RTL and final netlists   14 of 14 at both levels        same                       same
tile cells, synthesized and routed   28,409, 31,678                 28,409, 30,776             28,409, 30,776
top cells, synthesized and routed    5,134, 13,352                  5,134, 11,754              5,134, 9,912
tile setup at SS, hold at FF         +6.9 ps, +5.9 ps               +14.9 ps, +4.5 ps          +14.9 ps, +4.5 ps
tile port skew at SS                 35.5 ps                        25.5 ps                    25.5 ps
top setup at SS, hold at FF          +15.0 ps, +5.2 ps              +16.7 ps, +6.6 ps          +3.6 ps, +8.9 ps
top port skew at SS                  36.0 ps                        49.0 ps                    38.3 ps
top slew, worst tile pin at SS       51.7 ps                        52.8 ps                    51.6 ps
flat setup at SS                     +8.2 ps                        +14.9 ps                   +3.6 ps
flat hold at SS and FF               +7.0 ps, +5.2 ps               +18.6 ps, +4.5 ps          +18.6 ps, +3.1 ps
flat timing on port paths, worst     +5.5 ps                        +13.3 ps                   +12.1 ps
late enable at the gate, SS, FF      +117.7 ps, +330.6 ps           +103.9 ps, +314.6 ps       +39.7 ps, +274.8 ps
static IR drop, tile                 0.27%, 0.25%                   0.38%, 0.28%               0.38%, 0.28%
static IR drop, top                  1.32%, 1.39%                   1.07%, 1.36%               1.08%, 1.36%
die area                             107,443 um2                    107,443 um2                107,443 um2
routed tile utilization              57.7%                          55.9%                      55.9%
keep-out                             no cells or wires              no cells or wires          no cells or wires
SLVT share                           2.1%                           2.0%                       2.1%
flops behind clock gates             94.9%                          94.9%                      94.9%
standard cells, idle, line, full, TT 10.80, 137.69, 160.77 mW       7.30, 111.57, 131.82 mW    6.84, 111.10, 131.36 mW
idle and line rate, share of full    6.7%, 85.6%                    5.5%, 84.6%                5.2%, 84.6%
clock network, full load, TT         50.71 mW                       23.19 mW                   23.21 mW
tile clock network, full load        5.969 mW                       2.566 mW                   2.566 mW
top's own clock network, full load   2.879 mW                       2.607 mW                   2.626 mW
tile registers' clock at SS          383 to 443 ps                  265 to 313 ps              265 to 313 ps
tile register skew at SS             60.5 ps                        48.1 ps                    48.1 ps
tile clock buffers, delay buffers    1,432, 512                     693, 0                     693, 0
top registers' mean clock, SS        728 ps                         535.5 ps                   540.9 ps
top hold buffers                     4,774                          3,219                      1,314
view allowances, derate and setup    0.85, 40 ps                    0.85, 40 ps                0.90, 30 ps
==================================== ============================== ========================== ==========================

The routed cell counts are those of ``make targets`` (cells and taps), and the release 1.0
figures of the tile's tree are those of runs/tile_clock_2.rst. The tile is the same in both
builds of release 1.1.

What failed or was not checked
------------------------------

``make targets`` fails on the tile's utilization, as listed above and in signoff/pending. The
tile's own bench, which catches mutants 90 and 96, is not counted by a release run. The gap
between the tile views and flat timing (runs/view_gap_2.rst) was measured on the first build,
and not again on this one. The top's setup at SS passes with 3.6 ps to spare, less than
the first build's 16.7 ps, and flat hold at FF with 3.1 ps.
