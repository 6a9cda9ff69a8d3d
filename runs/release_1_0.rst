Release 1.0
===========

Release 1.0 is the build of commit 41397a7. One ``make signoff`` made it from a clean checkout
in an empty build folder, and both levels end SIGNOFF PASS with the release bars. Our own
checks and the hand-off read-back pass on the same databases.

How it was built
----------------

We cloned commit 41397a7 into a folder of its own, linked ``build/`` to an empty folder and
ran::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

It ran its steps in order without a stop. The tile went to its final database and its views,
then its hand-off views, and its sign-off run went beside the top's flow to GDS. The top's
hand-off views, its sign-off run, our own checks and the read-back followed.

================================== ============ ==========
step                               ended, UTC   minutes
================================== ============ ==========
start                              00:25:48
tile, synthesis to final database  01:49:44     84
tile hand-off views                01:54:26     5
tile sign-off, beside the top      02:07:48     13
top, synthesis to GDS              03:02:35     68
top hand-off views                 03:04:01     2
top sign-off                       03:43:02     39
own checks, side by side           04:04:24     21
hand-off read-back                 04:17:29     13
================================== ============ ==========

The whole run took 3 hours 52 minutes and ended with ``signoff: every step passed``. The
tile's final netlist and DEF and the top's are byte for byte those of the earlier build of
runs/top_route_10.rst, with the flow of commit 95dd518, and every committed view under
``views/`` equals the one just built, so ``rebuilt`` passes at both levels. Between that build
and this one, only the top's bump map for the drop analysis changed (runs/top_ir_1.rst).

Sign-off
--------

The tile's run with the release bars::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        30 of 30 items passed, 98 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 777 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

The top's run with the release bars::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  clocks       13 of 13 items passed, 398 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 1923 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

Some of the top's items::

    setup/func/SS | 0.014985 ns (at least 0), u_axil.request_address[11]$_DFF_P_/QN to u_sram_0.u_macro/wd_in[0]
    hold/func/FF | 0.005153 ns (at least 0), u_ingress.current_valid$_SDFF_PP0_/QN to u_feedback.g_bank[0].slice[2]$_DFF_P_/SI
    port_skew/func/SS/clk | 0.035989 ns (at most 0.05), u_ingress.g_current[0].group[30]$_DFF_P_/CLK at 0.6922, mean 0.7282; 0 of 324 port registers over
    slew/func/SS | 0 pins over; worst u_tile_0/win_data[57] 0.05173 ns (at most 0.06)
    drop/VDD | 1.3227 % (at most 2), 9.26 mV at delaybuf_20_clk (9.828, 88.83)
    drop/VSS | 1.3861 % (at most 2), 9.7 mV at u_sram_0.u_macro (118.52, 22.944)

``levels`` reads the tile's run above, and ``goals`` holds the die to its 110,000 um2.
The ``record`` check at both levels compares the figures with runs/signoff.csv, which this
build did not change.

Own checks and read-back
------------------------

Flat timing, scan shift, the targets, the power figures and the hold-buffer report ran side by
side on the sign-off runs' files, and all pass::

    PASS func SS: between registers worst setup slack 8.2 ps, worst hold slack 7.0 ps, on port paths setup 46.3 ps and hold 20.1 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 370.0 ps, worst hold slack 5.2 ps, on port paths setup 257.9 ps and hold 13.6 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4370.0 ps, worst hold slack 5.2 ps, on port paths setup 494.8 ps and hold 5.5 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass
    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass
    PASS tile: routed utilization 57.7% (cells and taps 4735 um2 of 8211 um2 core), within the band of 57% to 58%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 14007 nets routed
    PASS block: SLVT share of cells 2.1% (5659 of 266776, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    CHECK targets: all pass
    PASS idle: standard cells 10.796 mW, 6.7% of full load, at most 15% (whole block with the SRAMs 18.796 mW, 11.1%)
    PASS line rate: standard cells 137.686 mW, 85.6% of full load, at most 90% (whole block with the SRAMs 145.686 mW, 86.3%)
    PASS full load: standard cells 160.765 mW, whole block with the SRAMs 168.765 mW
    CHECK power targets: all pass
    NOTE 4774 buffers named hold[0-9]* in lualaba_nne, in 1717 chains, from build/lualaba_nne/6_final.odb

Flat timing reports the late enable of ``g_current[5]``'s clock gate in lines of its own::

    NOTE func SS: s_axis_smp_tvalid to the enable of g_current[5]'s clock gate, setup 117.7 ps, hold 199.6 ps
    NOTE func FF: s_axis_smp_tvalid to the enable of g_current[5]'s clock gate, setup 330.6 ps, hold 101.0 ps

The power table by part is in the integration notes.

The hand-off read-back ran last::

    PASS gds lualaba_nne: top cell lualaba_nne, 472.608 x 227.34 um as the LEF, blocks nne_tile with layout, fakeram_256x64 a black box
    PASS timing lualaba_nne func SS: every driver with a load annotated (115 without), no warnings, SDC reads back equal, worst setup 15.0 ps, hold 7.0 ps
    PASS timing lualaba_nne func FF: every driver with a load annotated (115 without), no warnings, SDC reads back equal, worst setup 258.7 ps, hold 5.2 ps
    PASS budgets lualaba_nne func: 948 port delays and every other command as in .../lualaba_nne/signoff_full/timing/func/SS/effective.sdc
    CHECK hand-off read-back: 20 of 20 views pass
    signoff: every step passed

After the run, ``make handoff`` had nothing to do.

Figures against the README
--------------------------

Every figure of the README's table is of this build.

=============================== ================ ================
figure                          tile             top
=============================== ================ ================
setup at SS                     +6.9 ps          +15.0 ps
hold at FF                      +5.9 ps          +5.2 ps
port skew at SS                 35.5 ps          36.0 ps
static IR drop, VDD and VSS     0.27%, 0.25%     1.32%, 1.39%
standard-cell power, sign-off   11.54 mW         113.62 mW
die area                        8,692 um2        107,443 um2
cell area                       4,688 um2        1,703 um2
synthesized cells               28,409           5,134
=============================== ================ ================

The top's power and cell area count its own cells.

What is open
------------

The list is in doc/release_notes.rst.
