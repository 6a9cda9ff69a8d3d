Release 1.2
===========

Release 1.2 is the build of commit 6ffc13e. It derives the tile's outline again from release
1.1's routed tile (runs/tile_outline_1.rst), shrinks the die to it, fixes the top's late
feedback-bank clock branches in the tree and aims the ECO's threshold swaps 15 ps above the
allowances (runs/top_clock_7.rst), and gives the top's Liberty views a ``clk`` to
``cfg_clk_out`` arc that the read-back checks. One ``make signoff`` made it from a clean
checkout in an empty build folder, and every step passed, ``make targets`` included. Both
levels end SIGNOFF PASS with the release bars, and it is the first release that is signed
off in full.

How it was built
----------------

We cloned commit 6ffc13e into a folder of its own, linked ``build/`` to an empty folder and
ran::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

It ran its steps in order without a stop. CI ran beside it for its first 30 minutes, and the
view-gap measurement of runs/view_gap_3.rst for about an hour, so the step times are longer
than on an idle machine.

================================== ============ ==========
step                               ended, UTC   minutes
================================== ============ ==========
start                              09:36:51
tile, synthesis to final database  10:07:35     31
tile views and hand-off views      10:10:00     2
tile sign-off, beside the top      10:19:56     10
top, synthesis to GDS              10:51:11     41
top hand-off views                 10:52:48     2
top sign-off                       11:15:35     23
own checks, side by side           11:23:10     8
hand-off read-back                 11:34:39     12
================================== ============ ==========

The whole run took 1 hour 58 minutes and ended with ``signoff: every step passed``. Every
committed view under ``views/`` equals the one just built, so ``rebuilt`` passes at both
levels, and ``record`` finds every figure recorded by the two ``--record`` runs again. The
final databases of both levels are byte for byte those of those runs, which we compared with
``sha256sum``. The GDS files differ only in their header's date.

Sign-off
--------

::

    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

Some of the items::

    nne_tile setup/func/SS | 0.013826 ns (at least 0), g_active_neuron[2].weight[63]$_DFF_P_/QN to g_hidden[2].sum[10]$_DFF_P_/D
    nne_tile hold/func/FF | 0.004027 ns (at least 0), win_data[5] to window[77]$_DFF_P_/D
    nne_tile drop/VDD 0.284 %, drop/VSS 0.33671 % (at most 1)
    lualaba_nne setup/func/SS | 0.029833 ns (at least 0), u_feedback.g_bank[0].slice[30]$_DFF_P_/QN to u_feedback.choice[234]$_DFF_P_/D
    lualaba_nne hold/func/FF | 0.007603 ns (at least 0), u_ingress.g_current[4].group[20]$_DFF_P_/QN to u_ingress.g_current[6].group[4]$_DFF_P_/SI
    lualaba_nne port_skew/func/SS/clk | 0.041808 ns (at most 0.05), u_feedback.g_bank[6].slice[13]$_DFF_P_/CLK at 0.5735, mean 0.5317
    lualaba_nne slew/func/SS | 0 pins over; worst u_tile_6/win_data[13] 0.05287 ns (at most 0.06)
    lualaba_nne drop/VDD | 1.3011 % (at most 2), 9.11 mV at clock_root_delay_0 (127.629, 2.43)
    lualaba_nne drop/VSS | 1.4449 % (at most 2), 10.1 mV at u_sram_0.u_macro (116.792, 22.944)
    lualaba_nne die_area_um2 | 1.0487e+05 (at most 1.1e+05)

At the release bars the tile's draw catches 18 of 20 control mutants and the top's 19 of 20,
the same survivors as in release 1.1 (runs/verification.rst).

Own checks and read-back
------------------------

::

    PASS func SS: between registers worst setup slack 13.8 ps, worst hold slack 16.3 ps, on port paths setup 97.6 ps and hold 46.0 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 399.9 ps, worst hold slack 7.6 ps, on port paths setup 282.1 ps and hold 13.4 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass
    PASS top chains hold all 26444 scan flops
    PASS tile: routed utilization 57.5% (cells and taps 4575 um2 of 7961 um2 core), within the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 10577 nets routed
    CHECK targets: all pass
    PASS idle: standard cells 6.955 mW, 5.3% of full load, at most 15% (whole block with the SRAMs 14.955 mW, 10.7%)
    PASS line rate: standard cells 111.186 mW, 84.7% of full load, at most 90% (whole block with the SRAMs 119.186 mW, 85.5%)
    CHECK power targets: all pass
    NOTE 1371 buffers named hold[0-9]* in lualaba_nne, in 1299 chains, from build/lualaba_nne/6_final.odb
    PASS arc lualaba_nne SS: clk to cfg_clk_out positive_unate combinational, at 4 fF rise 463.6 ps and fall 539.6 ps, the netlist 463.8 ps and 539.7 ps
    PASS arc lualaba_nne FF: clk to cfg_clk_out positive_unate combinational, at 4 fF rise 278.0 ps and fall 289.4 ps, the netlist 278.1 ps and 289.4 ps
    CHECK hand-off read-back: 22 of 22 views pass

Flat timing reports the late enable of ``g_current[5]``'s clock gate at +128.8 ps at SS and
+331.7 ps at FF.

Release 1.1 and release 1.2
---------------------------

Each figure of the README's table. The release 1.1 column is from runs/release_1_1.rst.

==================================== ============================== ==============================
figure                               release 1.1 (f35cc28)          release 1.2 (6ffc13e)
==================================== ============================== ==============================
die                                  472.608 x 227.340 um           465.696 x 225.180 um
die area                             107,443 um2                    104,865 um2
tile                                 49.68 x 174.96 um              48.816 x 172.80 um
tile core                            47.52 x 172.80 um              46.656 x 170.64 um
routed tile utilization              55.9%                          57.5%
throughput, latency                  32 symbols per valid cycle, 10 same
bench runs, RTL and final netlists   14 of 14 at both levels        same
mutants, all and control             tile 100%, 90%, top 100%, 95%  same
coverage, lines and branches         tile 100%, 100%, top 99.1%,    same
                                     97.0%
tile cells, synthesized and routed   28,409, 30,776                 28,409, 30,579
top cells, synthesized and routed    5,134, 9,912                   5,134, 9,932
tile setup at SS, hold at FF         +14.9 ps, +4.5 ps              +13.8 ps, +4.0 ps
tile port skew at SS                 25.5 ps                        25.5 ps
tile hold buffers                    1,499                          1,254
top setup at SS, hold at FF          +3.6 ps, +8.9 ps               +29.8 ps, +7.6 ps
top port skew at SS                  38.3 ps                        41.8 ps
top slew, worst tile pin at SS       51.6 ps                        52.9 ps
flat setup at SS                     +3.6 ps                        +13.8 ps
flat hold at SS and FF               +18.6 ps, +3.1 ps              +16.3 ps, +7.6 ps
flat timing on port paths, worst     +12.1 ps                       +13.4 ps
late enable at the gate, SS, FF      +39.7 ps, +274.8 ps            +128.8 ps, +331.7 ps
static IR drop, tile                 0.38%, 0.28%                   0.28%, 0.34%
static IR drop, top                  1.08%, 1.36%                   1.30%, 1.44%
bumps, VDD and VSS                   44, 55                         44, 54
keep-out                             no cells or wires              no cells or wires
SLVT share                           2.1%                           1.9%
flops behind clock gates             94.9%                          94.9%
standard cells, idle, line, full, TT 6.84, 111.10, 131.36 mW        6.96, 111.19, 131.33 mW
idle and line rate, share of full    5.2%, 84.6%                    5.3%, 84.7%
clock network, full load, TT         23.21 mW                       23.40 mW
tile registers' clock at SS          265 to 313 ps                  255.8 to 309.0 ps
tile register skew at SS             48.1 ps                        53.2 ps
top registers' mean clock, SS        540.9 ps                       531.7 ps
top hold cells                       1,314                          1,371
cfg_clk_out arc in the Liberty       none                           read back within 0.2 ps
view allowances, derate and setup    0.90, 1.20, 30 ps              0.90, 1.20, 30 ps
==================================== ============================== ==============================

The tile figures of release 1.2's clock and hold buffers are from the pre-release build of
runs/tile_outline_1.rst, whose database is the same. The top's hold cells are the release
run's own hold-buffer report.

What failed or was not checked
------------------------------

Nothing failed. ``make clock-report`` was not run on the release databases, and the view gap
was measured on the pre-release build (runs/view_gap_3.rst). The survivors at the release
bars and the model's three departures are as in release 1.1.
