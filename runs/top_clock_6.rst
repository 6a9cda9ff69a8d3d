Top of release 1.1, ECO stages and sign-off
===========================================

This run takes the routed top of runs/top_clock_5.rst (commit 80a0759, on the tile of
runs/tile_clock_3.rst) through the ECO stages, the final database and the GDS, and signs it
off. The first sign-off failed on the port registers' window and on one scan link. We found
the cause in the ECO route stage, gave that stage a second pass, and the top then signed off
with ``--record`` on commit 8b7f897.

![Final top of release 1.1](top_clock_6.png)

First sign-off, and its cause
-----------------------------

The ECO route found 13 leaf nets of early sample registers and put a delay buffer ahead of
each, which brought the port registers to 496.4 to 549.4 ps around a mean of 539.8 ps at SS.
In the same pass it added 13 slew buffers, one of them halfway along a 192 um tree net,
``clknet_1_0_0_clk``, from which the tree stage had fed the clock gate of
``g_current[3]``. That buffer took the net's other loads off its driver, so the gate's own
edge came earlier, and after the reroute the 32 registers under that gate sat 74.7 ps ahead
of the mean. The same shift left a scan link from ``g_current[3]`` to ``g_current[4]``
short of hold.

::

    ECO route: after routing, 322 port registers from 462.8 to 565.0 ps, mean of all registers 537.5 ps
    fail hold/func/FF: -0.019892 ns (at least 0), u_ingress.g_current[3].group[1]$_DFF_P_/QN to u_ingress.g_current[4].group[0]$_DFF_P_/SI
    fail port_skew/func/SS/clk: 0.074709 ns (at most 0.05), u_ingress.g_current[3].group[8]$_DFF_P_/CLK at 0.4628, mean 0.5375; 32 of 324 port registers over

The stage checked the port registers after routing but did nothing with what it found. It now
writes a marker when, once routed, a port register lies more than 45 ps from the mean or a
clk hold endpoint misses, and the stage then runs a second pass on its own result, with the
guides that the first pass wrote. The second pass put 5 leaf nets behind delay buffers and
moved 128 late sample registers ahead of theirs, and its reroute gave no clk hold miss.

::

    ECO route: after the clock edits, 322 port registers from 484.6 to 541.3 ps, mean of all registers 535.2 ps
    ECO route: detailed route took 31.2 minutes, 0 markers
    ECO route: after routing, 322 port registers from 486.4 to 541.2 ps, mean of all registers 535.5 ps

Sign-off
--------

The whole sign-off run of the top with ``--record`` ends SIGNOFF PASS with 30 checks, and
frozen, antenna, faults and record not applicable. The tile is the one of
runs/tile_clock_3.rst, and the top's views under ``views/`` were rebuilt from this database.

::

    slack setup/func/SS 0.016654 ns (at least 0), u_feedback.g_bank[1].slice[15]$_DFF_P_/QN to u_feedback.choice[235]$_DFF_P_/D
    slack hold/func/FF 0.006615 ns (at least 0), u_axil.rdata[22]$_SDFFE_PP0P_/QN to u_feedback.g_bank[6].slice[0]$_DFF_P_/SI
    clocks port_skew/func/SS/clk 0.049048 ns (at most 0.05), u_ingress.g_current[3].group[8]$_DFF_P_/CLK at 0.4864, mean 0.5355; 0 of 324 port registers over
    ir drop/VDD 1.0739 % (at most 2), 7.52 mV at clock_trunk_port (129.762, 2.43)
    ir drop/VSS 1.3597 % (at most 2), 9.52 mV at u_sram_0.u_macro (118.52, 22.944)
    SIGNOFF PASS lualaba_nne: 30 passed; not applicable: frozen, antenna, faults, record

=================================== ================= =================
figure                              release 1.0       this run
=================================== ================= =================
registers' mean clock arrival, SS   728 ps            535.5 ps
setup at SS                         +15.0 ps          +16.7 ps
hold at FF                          +5.2 ps           +6.6 ps
port skew at SS                     36.0 ps           49.0 ps
clock slew at TT                    not recorded      32.5 ps
cell area                           1,703.4 um2       1,545.4 um2
wire length                         242,272 um        236,116 um
hold buffers                        4,774             3,219
IR drop, VDD and VSS                1.32%, 1.39%      1.07%, 1.36%
=================================== ================= =================

Our own checks ran on the same sign-off files. Flat timing passes in both modes at SS and FF,
scan shift passes on all 18 chains, and the targets pass at the top (the tile's utilization
miss is the one listed in signoff/pending).

::

    PASS func FF: between registers worst setup slack 377.3 ps, worst hold slack 4.5 ps, on port paths setup 271.2 ps and hold 13.3 ps, 0 nets without parasitics
    CHECK flat timing: all sessions pass

``make handoff-check`` then read back every view of both levels as an integrator would, with
the top's views from this build:

::

    CHECK hand-off read-back: 20 of 20 views pass

Hold buffers
------------

``make hold-buffers`` counts 3,219 on the final database, the same as after routing. The ECO
passes added 14 slew buffers and no hold cell.

================================ ============== ==============
class                            release 1.0    this run
================================ ============== ==============
port to u_ingress                1,759          1,729
u_axil to SRAM                   905            400
tile to u_feedback               880            319
u_feedback to u_feedback         389            211
u_axil to u_axil                 289            167
port to u_axil                   195            191
all                              4,774          3,219
================================ ============== ==============

Sign-off's own hold slacks by class show where the rest of the count goes. At FF, the worst
path from a tile to ``u_feedback`` has 59.9 ps, of which the views' gap (runs/view_gap_2.rst)
needs 31.1, and the worst from ``u_axil`` into an SRAM has 28.6 ps. The sample inputs have
19.8 ps in shift, so their class has little to give back at the current lead.

Power
-----

``make power-targets`` ran the three bench runs on the final netlists of both levels at TT,
as for release 1.0. All three bounds pass, and the clock network's share fell from 31.5% to
17.6% of the standard cells at full load.

::

    PASS full load: standard cells 131.817 mW, whole block with the SRAMs 139.817 mW
    PASS idle: standard cells 7.301 mW, 5.5% of full load, at most 15% (whole block with the SRAMs 15.301 mW, 10.9%)
    PASS line rate: standard cells 111.567 mW, 84.6% of full load, at most 90% (whole block with the SRAMs 119.567 mW, 85.5%)

================================ ============== ==============
standard cells, full load        release 1.0    this run
================================ ============== ==============
tile, mean of eight              18.648 mW      15.124 mW
of which clock network           5.969 mW       2.566 mW
top's own logic                  11.595 mW      10.841 mW
of which clock network           2.879 mW       2.607 mW
block                            160.765 mW     131.817 mW
of which clock network           50.709 mW      23.194 mW
idle, share of full load         6.7%           5.5%
line rate, share of full load    85.6%          84.6%
================================ ============== ==============

A trial with delay cells
------------------------

We also built the top from the same placement with the kit's HB delay cells freed for hold
repair alone (``unset_dont_use`` around each ``repair_timing -hold`` of the tree and route
stages), and with the SRAMs' clock delay buffers placed under their pins. This change is not
in the repository. At the tree stage the repair took 819 cells, 815 of them HB4xp67, against
2,451 BUFx2 cells, for about half the area, and the SRAMs came within 7 and 19 ps of their aim
against 41 and 55. The route stage then failed twice. Its incremental global route after the
hold repair ended with overflow (GRT-0116), although a full global route of the same placement
had none. With a full route there, setup after the repairs was -38.3 ps against -18.4 ps for
this run, and detailed routing stopped on a connectivity error at an HB4xp67 output
(DRT-0206, net ``net9890`` of ``hold9892``). We did not go on with it in this release.

What failed or was not checked
------------------------------

The hold-buffer target of 3,200 is missed by 19. Two attempts have been made at it: the tree
stage's aims of runs/top_clock_5.rst, which this run carries, and the delay-cell trial above,
which did not reach a routed database. The views' allowances sized to the measured gap would
be a third. Port skew passes with 0.95 ps to spare, against 14 ps
in release 1.0, since the sample registers now sit ahead of the mean. The view allowances
were measured but not changed. The SRAM trim's overshoot is fixed only in the trial above.
The power bench's build reused a Verilator object folder from a checkout at another
path and failed once with a missing source; it passed after we removed that folder, and
``scripts/power_targets.py`` still does not clear it itself. The release build of item 5 was
not run.
