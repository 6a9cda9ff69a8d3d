Release 1.1
===========

Release 1.1 is the build of commit 87cde13. It gives the tile a clock tree drawn by script
above its clock gates and the top a shallower tree on that tile (runs/tile_clock_3.rst,
runs/top_clock_6.rst). One ``make signoff`` made it from a clean checkout in an empty build
folder. Both levels end SIGNOFF PASS with the release bars, flat timing, scan shift and the
power targets pass on the same databases, and the hand-off read-back passes on all 20 views.
One of our own checks fails, ``make targets``, on the tile's routed utilization of 55.9%
against our band of 57% to 58%, which signoff/pending lists.

How it was built
----------------

We cloned commit 87cde13 into a folder of its own, linked ``build/`` to an empty folder and
ran::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

It ran its steps in order without a stop, on a machine other than the one that built the
recorded runs.

================================== ============ ==========
step                               ended, UTC   minutes
================================== ============ ==========
start                              19:48:47
tile, synthesis to final database  20:14:10     25
tile views                         20:16:07     2
tile hand-off views                20:17:20     1
tile sign-off, beside the top      20:25:41     8
top, synthesis to GDS              21:12:16     55
top hand-off views                 21:13:54     2
top sign-off                       21:35:29     22
own checks, side by side           21:51:53     16
hand-off read-back                 21:54:17     2
================================== ============ ==========

The whole run took 2 hours 6 minutes and ended with ``signoff: failed: [make targets]``. Every
committed view under ``views/`` equals the one just built, so ``rebuilt`` passes at both
levels, and the ``record`` check finds every recorded figure of runs/signoff.csv again, so the
tile and the top came out as in the recorded runs of runs/tile_clock_3.rst and
runs/top_clock_6.rst.

Sign-off
--------

The tile's run with the release bars::

    PASS  slack        30 of 30 items passed, 58 s
    PASS  drc          3 of 3 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

The top's run with the release bars::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  clocks       13 of 13 items passed, 277 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

Some of the items::

    nne_tile setup/func/SS | 0.014858 ns (at least 0), g_operand_neuron[0].g_tap[3].sample[6]$_DFF_P_/QN to g_hidden[0].carry[12]$_DFF_P_/D
    nne_tile hold/func/FF | 0.004475 ns (at least 0), g_active_neuron[0].partial_sum[20]$_DFF_P_/QN to g_staging_neuron[0].partial[20]$_DFF_P_/SI
    nne_tile port_skew/func/SS/clk | 0.025463 ns (at most 0.05), hidden_weight_write[2]$_DFF_P_/CLK at 0.265, mean 0.2905; 0 of 202 port registers over
    lualaba_nne setup/func/SS | 0.016654 ns (at least 0), u_feedback.g_bank[1].slice[15]$_DFF_P_/QN to u_feedback.choice[235]$_DFF_P_/D
    lualaba_nne hold/func/FF | 0.006615 ns (at least 0), u_axil.rdata[22]$_SDFFE_PP0P_/QN to u_feedback.g_bank[6].slice[0]$_DFF_P_/SI
    lualaba_nne port_skew/func/SS/clk | 0.049048 ns (at most 0.05), u_ingress.g_current[3].group[8]$_DFF_P_/CLK at 0.4864, mean 0.5355; 0 of 324 port registers over
    lualaba_nne slew/func/SS | 0 pins over; worst u_tile_1/cfg_data[57] 0.05283 ns (at most 0.06)
    lualaba_nne drop/VDD | 1.0739 % (at most 2), 7.52 mV at clock_trunk_port (129.762, 2.43)
    lualaba_nne drop/VSS | 1.3597 % (at most 2), 9.52 mV at u_sram_0.u_macro (118.52, 22.944)

At the release bars the tile's draw catches 18 of 20 control mutants and the top's 19 of 20.
The survivors are tile 90 and 96 (the ``!reset`` term of ``operand_token``), which the tile's
own bench catches but a release does not count, and top 99 (runs/verification.rst).

Own checks and read-back
------------------------

Flat timing, scan shift, the targets, the power figures and the hold-buffer report ran side by
side on the sign-off runs' files::

    PASS func SS: between registers worst setup slack 14.9 ps, worst hold slack 18.6 ps, on port paths setup 31.8 ps and hold 50.3 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 377.3 ps, worst hold slack 4.5 ps, on port paths setup 271.2 ps and hold 13.3 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4377.3 ps, worst hold slack 4.5 ps, on port paths setup 495.5 ps and hold 13.5 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass
    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass
    FAIL tile: routed utilization 55.9% (cells and taps 4588 um2 of 8211 um2 core), below the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 12409 nets routed
    PASS block: SLVT share of cells 2.0% (5197 of 257962, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    CHECK targets: 1 failed
    PASS full load: standard cells 131.817 mW, whole block with the SRAMs 139.817 mW
    PASS idle: standard cells 7.301 mW, 5.5% of full load, at most 15% (whole block with the SRAMs 15.301 mW, 10.9%)
    PASS line rate: standard cells 111.567 mW, 84.6% of full load, at most 90% (whole block with the SRAMs 119.567 mW, 85.5%)
    CHECK power targets: all pass
    NOTE 3219 buffers named hold[0-9]* in lualaba_nne, in 1405 chains, from build/lualaba_nne/6_final.odb
    CHECK hand-off read-back: 20 of 20 views pass

Flat timing reports the late enable of ``g_current[5]``'s clock gate at +103.9 ps at SS and
+314.6 ps at FF. The utilization miss comes from the tile's tree, which took 739 clock buffers
and 152 hold buffers out of an outline that this release keeps (runs/tile_clock_3.rst).

After the run we ran ``make clock-report`` on the same databases::

    nne_tile latency SS, all:  3158 registers, mean 290.5 ps, register skew 48.1 ps
    nne_tile clock buffers: 693, 126.0 um2 (distribution 483, dummy load 210), clock gates 141
    nne_tile clock wire: 10188.3 um on 625 nets
    lualaba_nne latency SS, all:  1092 registers, mean 535.5 ps, register skew 208.1 ps
    lualaba_nne clock buffers: 472, 80.5 um2 (distribution 314, delay 57, dummy load 101), clock gates 26
    lualaba_nne clock wire: 7503.6 um on 394 nets

Release 1.0 against release 1.1
-------------------------------

Each figure of the README's table, and the clock figures that release 1.1 set out to change.
The release 1.0 column is from runs/release_1_0.rst and runs/tile_clock_2.rst.

======================================== =============================== ===============================
figure                                   release 1.0 (41397a7)           release 1.1 (87cde13)
======================================== =============================== ===============================
throughput, latency                      32 symbols per valid cycle, 10  32 symbols per valid cycle, 10
bench runs, RTL and final netlists       14 of 14 at both levels         14 of 14 at both levels
tile cells, synthesized and routed       28,409, 31,678                  28,409, 30,776
top cells, synthesized and routed        5,134, 13,352                   5,134, 11,754
tile setup at SS, hold at FF             +6.9 ps, +5.9 ps                +14.9 ps, +4.5 ps
tile port skew at SS                     35.5 ps                         25.5 ps
top setup at SS, hold at FF              +15.0 ps, +5.2 ps               +16.7 ps, +6.6 ps
top port skew at SS                      36.0 ps                         49.0 ps
top slew, worst tile pin at SS           51.7 ps                         52.8 ps
flat setup at SS                         +8.2 ps                         +14.9 ps
flat hold at SS and FF                   +7.0 ps, +5.2 ps                +18.6 ps, +4.5 ps
flat timing on port paths, worst         +5.5 ps                         +13.3 ps
late enable at the clock gate, SS, FF    +117.7 ps, +330.6 ps            +103.9 ps, +314.6 ps
static IR drop, tile                     0.27%, 0.25%                    0.38%, 0.28%
static IR drop, top                      1.32%, 1.39%                    1.07%, 1.36%
die area                                 107,443 um2                     107,443 um2
routed tile utilization                  57.7%                           55.9%, below 57% to 58%
keep-out                                 no cells, no signal wires       no cells, no signal wires
SLVT share                               2.1%                            2.0%
flops behind clock gates                 94.9%                           94.9%
standard cells, idle, line, full, TT     10.80, 137.69, 160.77 mW        7.30, 111.57, 131.82 mW
idle and line rate, share of full load   6.7%, 85.6%                     5.5%, 84.6%
clock network, full load, TT             50.71 mW                        23.19 mW
tile clock network, full load            5.969 mW                        2.566 mW
top's own clock network, full load       2.879 mW                        2.607 mW
tile registers' clock arrival at SS      383 to 443 ps                   265 to 313 ps
tile register skew at SS                 60.5 ps                         48.1 ps
tile clock buffers, delay buffers        1,432, 512                      693, 0
top registers' mean clock arrival, SS    728 ps                          535.5 ps
top hold buffers                         4,774                           3,219
======================================== =============================== ===============================

The routed cell counts are those of ``make targets`` (cells and taps), and the release 1.0
figures of the tile's tree are those of runs/tile_clock_2.rst.

What failed or was not checked
------------------------------

``make targets`` fails on the tile's utilization, as listed above and in signoff/pending. The
top's hold buffers number 3,219 against the target of 3,200, which the README lists with the
attempts made at it. The tile's own bench, which catches mutants 90 and 96, is not counted by
a release run. The gap between the tile views and flat timing (runs/view_gap_2.rst) was not
measured again on this build.
