Lualaba-NNE integration notes
=============================

Lualaba-NNE is one hard macro per 26.5625 GBd lane, so a 400G-LR8 module DSP places eight of
them. Each one takes 32 samples a cycle on its west edge from timing recovery, sends 32
decisions a cycle on its east edge to the FEC gearbox, and is configured over AXI4-Lite on
its south edge. These notes give what the team that places the macro needs: the outline and
pins, the keep-out, the supplies, clocks, resets, port budgets, scan, the views and the known
limits. The function and registers are in the Lualaba-NNE specification and the interface
specification.

Every figure below is of release 1.3, built from commit 6c3faeb, in which both levels sign
off (runs/release_1_3.rst). Its outline, pins and bump map are those of release 1.2. The limits
that are still open are listed at the end.

Outline
-------

The outline is 465.696 x 225.180 um (104,865 um2), with tiles of 48.816 x 172.80 um.

======================== ==========================================================
item                     value
======================== ==========================================================
die                      465.696 x 225.180 um, origin at the south-west corner
core                     2.16 um inside the die on every side
tiles                    eight of 48.816 x 172.80 um at a pitch of 53.136 um, ``u_tile_t`` at
                         x = 12.528 + 53.136t um, y = 50.22 um, orientation R0
SRAMs                    16.72 x 42.0 um, flush with the south core edge at y = 2.16 um,
                         ``u_sram_0`` at x = 108.432 um (MY), ``u_sram_1`` at x = 320.976 um (R0)
keep-out                 25 x 25 um in the north-east corner, from (440.696, 200.180)
======================== ==========================================================

The tiles stand in one row over a 48.06 um strip that holds the top's logic and both SRAMs,
and the north edge has no pins.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (south edge), at the die boundary. The
supply pins are the M9 straps described under supplies. The positions below are those of the
final top, placed by the same script since release 1.0. The west and east pins are spread
evenly over their span, and the LEF of the final database is the reference.

======= ====================================== ===== ======= ===================================
edge    ports                                  layer pins    place
======= ====================================== ===== ======= ===================================
west    ``s_axis_smp_tvalid``,                 M4    257     from y = 2.16 um to 223.02 um,
        ``s_axis_smp_tdata[0]`` to ``[255]``                 ``tvalid`` southmost, then
                                                             ``tdata`` in bit order, at a pitch
                                                             of 0.864 um
east    ``m_axis_dec_tvalid``,                 M4    65      from y = 2.16 um to the keep-out's
        ``m_axis_dec_tdata[0]`` to ``[63]``                  south edge at 200.18 um, in the
                                                             same order, at a pitch of
                                                             3.072 um
south   ``clk``, ``rst_n``, ``cfg_rst_n``,     M5    120     between the SRAMs' halos,
        ``test_mode``, ``scan_en``,                          x = 127.2 to 238.0 um
        ``cfg_clk_out``, ``s_axil_*``
south   ``scan_in[15:0]``, ``scan_out[15:0]``  M5    32      under their tiles, chain pair 2t
                                                             and 2t+1 at x = 34.2 + 53.136t to
                                                             34.5 + 53.136t um
south   ``scan_in[17:16]``                     M5    2       at the south-west corner,
                                                             x = 0.73 and 0.83 um
south   ``scan_out[17:16]``                    M5    2       x = 232.76 and 232.86 um
======= ====================================== ===== ======= ===================================

The west and east pins are 0.096 um long and 0.024 um wide, and the south pins 0.024 um wide
and 0.084 um long. South pins stand at least two M5 tracks (0.096 um) apart. The single pins of
the south group sit as follows.

=============== ===========
pin             x (um)
=============== ===========
``clk``         127.164
``scan_en``     128.220
``test_mode``   128.316
``cfg_rst_n``   232.956
``rst_n``       236.892
``cfg_clk_out`` 238.044
=============== ===========

Keep-out
--------

The 25 x 25 um square in the north-east corner holds the module's process and temperature
monitor, which the chip places there. The block's database obstructs the square on every layer
from M1 to M9 and places no cell in it, since its rows end at the keep-out's west edge and a
placement blockage covers it. Our own check on the routed top finds no cell and no signal wire
in it. The two easternmost M9 straps stop 1 um below it, and the decision pins end at its south
edge. The monitor's own wiring must reach it across the die's north or east edge, because the
block's straps and mesh run up to the square on its other two sides, and the block's abstract
must leave the square open (see the known limits).

Supplies
--------

The block has one supply pair, VDD and VSS. The top's grid has M1 and M2 rails, M5 straps
every 5.4 um, an M8 mesh every 21.6 um, and the M9 straps, which are the supply pins. Each
tile carries its own grid up to M6, which the top reaches with M7 straps over the tiles. Over
the strip, where each SRAM draws its 4 mW in a small area, a second pair of M8 straps and each
SRAM's own M5 straps at half pitch shorten the feed.

========== ======= ======= ============================== ===============================
net        layer   count   place                          extent
========== ======= ======= ============================== ===============================
VSS        M9      22      1.6 um wide, left edge at      from y = 2.151 um to 223.029 um,
                           x = 6.76 + 21.6k um, k = 0     the last ones to the keep-out
                           to 21
VDD        M9      21      1.6 um wide, 3.2 um east of    as VSS
                           each VSS strap, k = 0 to 20
========== ======= ======= ============================== ===============================

The block is fed from bumps over its M9 straps, 16 um pads on every other strap of each rail.
A rail's bumps stand 43.2 um apart across the die and 50 um apart along the straps, centred on
the die's mid-height, and the two rails are offset by half of that both ways. A pad must lie
on the die, over its strap and clear of the keep-out. The westmost VSS strap lies 7.56 um
from the die's west edge, so the pads of that column are centred 0.44 um east of it, at
8.0 um, with the strap still wholly under them. VDD's every-other straps end at x = 421.16
um, 44.5 um short of the east edge, so VDD's eastmost strap, at 442.76 um, carries a column
of its own.

====== ================================== ===================================
rail   pad centres, x                     pad centres, y
====== ================================== ===================================
VDD    32.36 + 43.2j um, j = 0 to 9,      37.59, 87.59, 137.59 and 187.59 um
       and 442.76 um
VSS    8.0 um, and 50.76 + 43.2j um,      12.59 + 50k um, k = 0 to 4, less the
       j = 0 to 9                         top one at x = 439.56 um, which would
                                          reach into the keep-out
====== ================================== ===================================

This gives 44 VDD and 54 VSS bumps. No point of the die is more than 49.6 um from a VDD bump
(the south-west corner) or 45.8 um from a VSS bump (beside the keep-out).
``flow/lualaba_nne/bumps.tcl`` prints the feed points from the final database, three on the
strap under each pad, for the drop analysis in ``signoff/lualaba_nne.toml``. The package's
bump map must keep these places, or the drop must be analysed again on the new ones.

The static drop is at most 3% of the supply on each rail. Since the drops of the two levels
add, the budget is split between them as follows.

=========== ========= ====================================== =========================
level       share     feed                                   result
=========== ========= ====================================== =========================
tile        1.0%      its M6 supply pins                     0.26% on VDD, 0.32% on VSS
top         2.0%      the bump points on M9                  1.20% on VDD, 1.44% on VSS
=========== ========= ====================================== =========================

The analysis takes the typical corner, with the power of the sign-off workload and 4 mW for
each SRAM, and treats the bump points as ideal supplies. Any drop in the bumps, the package
and the board comes on top of these figures.

Power
-----

The power figures come from bench runs on the final netlists with their parasitics, at the
typical corner (TT, 0.7 V, 25 C) that sign-off's power check takes (runs/release_1_3.rst).
Idle is a loaded profile with no valid words, line rate has 83% valid words and full load a
valid word every cycle. Each SRAM is taken as 4 mW, since its model is abstract.

=========================== ========= ============ ============ ========== ==========
part                        idle mW   line rate mW full load mW idle/full  line/full
=========================== ========= ============ ============ ========== ==========
tile, mean of eight         0.654     12.761       15.121       4.3%       84.4%
top's own logic             1.519     8.727        10.012       15.2%      87.2%
SRAMs, 2 at 4.0 mW          8.000     8.000        8.000
standard cells, block       6.745     110.806      130.962      5.2%       84.6%
whole block                 14.745    118.806      138.962      10.6%      85.5%
=========================== ========= ============ ============ ========== ==========

The specification bounds the standard cells' idle power at 15% of full load and line rate at
90%, and both hold. Of the block's 26,450 flops, 94.9% sit behind clock gates.

The clock network, taken as the power report's clock group takes it (the tree's buffers,
inverters and clock gates with the nets they drive), is the following part of those figures.

=========================== ========= ============ ============ ========== ========== ==========
clock network               idle mW   line rate mW full load mW idle share line share full share
=========================== ========= ============ ============ ========== ========== ==========
tile, mean of eight         0.405     2.280        2.553        61.9%      17.9%      16.9%
top's own logic             1.034     2.305        2.559        68.1%      26.4%      25.6%
standard cells, block       4.305     20.585       23.021       63.8%      18.6%      17.6%
=========================== ========= ============ ============ ========== ========== ==========

Clocks
------

=============== ======= =================================================================
clock           source  function
=============== ======= =================================================================
``clk``         port    core clock, 1.0 GHz in functional mode and 200 MHz in scan shift
``cfg_clk``     inside  AXI4-Lite clock, ``clk`` divided by two at the clock mux, 500 MHz
``cfg_clk_out`` port    ``cfg_clk`` forwarded to the AXI4-Lite master
=============== ======= =================================================================

``cfg_clk`` is ``clk`` gated on every other cycle by an ICG cell, so it is high during the
first half of every second ``clk`` cycle and rises with every other rising edge of ``clk``.
``cfg_clk_out`` leaves that gate's output on the south edge, and the AXI4-Lite master must
clock its side of the interface with it, or with a clock of the same phase. The top's Liberty views give
it a combinational arc from ``clk``, rising with ``clk``'s rise and falling with its fall, with
delay and edge tables over the output load. At 4 fF it reads 459.9 ps for the rise and 535.4
ps for the fall at SS, and 274.3 and 285.3 ps at FF, within 0.1 ps of the netlist, SPEF and
SDC. The division by two is the integrator's to declare, as a generated clock on the pin. The AXI4-Lite
budgets are counted against ``cfg_clk``. Both domains share one clock tree, so no synchronizer
sits between them. In scan shift ``test_mode`` is high and the mux passes ``clk`` itself, so
``cfg_clk_out`` then follows ``clk``. While both resets are asserted with ``test_mode`` low,
the divider is held and ``cfg_clk_out`` stays low.

The clock is taken as driven by an x8 buffer of the module's clock distribution
(``BUFx8_ASAP7_75t_L``). The top's registers are some 527 ps behind the ``clk`` pin at SS. The
port budgets count from the mean clock arrival at the registers that the ports feed or are fed
by, and the Liberty views, written with the tree in place, carry that latency in their arcs.
Timing uses 30 ps setup and 10 ps hold uncertainty and 5% derate on cells and nets, with 10% on
the SRAMs.

Resets
------

Both resets are asynchronous and active low, and each goes through a synchronizer on ``clk``
and two more flops before it acts. Only the synchronizers clear at once, and every other
register resets on clock edges, so ``clk`` must run while a reset is asserted. A reset first
acts at the third ``clk`` edge after its pin falls and last at the fourth edge after it rises,
and the AXI4-Lite side's reset lasts one edge longer. The benches assert each reset for two to
eight ``clk`` cycles.

=============== =========================================================================
reset alone     what it does
=============== =========================================================================
``rst_n``       clears the sample pipeline, the commit token, the loader, the SRAM engine
                and the decision feedback, and drops the words in flight and those that
                arrive during it. AXI4-Lite accesses to the SRAMs and LOAD get SLVERR,
                while STATUS and ID stay readable. The AXI4-Lite side keeps running.
``cfg_rst_n``   clears the AXI4-Lite slave, and its ready and valid outputs fall as soon as
                the pin falls. The samples keep flowing and decisions keep coming, and a
                load that is running completes.
both together   as both of the above, and it also clears the STATUS fields and, with
                ``test_mode`` low, stops ``cfg_clk_out``. This is how power-up is
                recognized.
=============== =========================================================================

Neither reset touches the SRAM contents or the coefficients in the tiles. After power-up the
block drops every sample word until the first profile is committed, so software writes both
SRAMs and issues a LOAD before traffic counts. What each reset does to the accesses around it
is in the interface specification.

Port budgets
------------

Budgets are the share of the period that the logic outside the block takes, as input or output
delay from the mean clock arrival at the block's registers. Every input is taken as driven by
an x4 buffer (``BUFx4_ASAP7_75t_L``) and every output as loaded with 4 fF.

=============================== ======== =========== ========== ==========
ports                           mode     clock       input      output
=============================== ======== =========== ========== ==========
``s_axis_smp_*``                func     ``clk``     400 ps
``m_axis_dec_*``                func     ``clk``                500 ps
``s_axil_*``                    func     ``cfg_clk`` 1.1 ns     1.1 ns
``scan_in[*]``, ``scan_out[*]`` func     ``clk``     200 ps     200 ps
every port                      shift    ``clk``     2.0 ns     2.0 ns
=============================== ======== =========== ========== ==========

All minimum delays are 0 ps. The resets are asynchronous, so they have no budget against a
clock. Instead each must reach both flops of its synchronizer within 500 ps of its pin, in
both modes, and their release is not checked for hold. In functional mode ``scan_en`` and
``test_mode`` are held low, and the scan inputs and outputs are timed on ``clk`` only so that
the chains get hold repair. The functional constraints give ``scan_en`` 200 ps as well, but
hold it low, so only shift times it. In shift ``test_mode`` is held high and ``scan_en`` is
free, and its paths to every scan flop and every clock gate's test enable are timed there with
the 2.0 ns budget, at both corners. The constraints are ``constraints/lualaba_nne.func.sdc`` and
``constraints/lualaba_nne.shift.sdc``.

Scan
----

The block has 18 scan chains of mux-D flops, stitched after placement, one clock gate's flops at a time. Each tile
has two, on ``scan_in[2t+1:2t]`` and ``scan_out[2t+1:2t]``, and the top's own flops form the
last two.

=============== ============================= ============
chains          flops                         length
=============== ============================= ============
0 to 15         two in each tile              1,579 each
16 and 17       the top's own                 590 each
all 18                                        26,444
=============== ============================= ============

The six synchronizer flops are left out of the chains. In shift ``scan_en`` and ``test_mode``
are both high and ``clk`` runs at 200 MHz. ``scan_en`` selects every flop's scan input and is
also the test enable of every clock gate, so all gates are open. ``test_mode`` puts ``clk`` on
the AXI4-Lite registers. Between shifts the tester may lower ``scan_en`` for a capture cycle,
which is why shift times it as a free input. The Liberty views carry setup and hold arcs on
``scan_en`` for this. The scan flops have only an inverted output, so every link inverts,
and a chain's output is its input after L shifts, inverted when L is odd. So the tile chains
invert and the top's two do not. ``make scan-shift`` shifts a pattern through every chain on
the final netlists and finds these lengths.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/`` from their final
databases, each Liberty corner in a session of its own, and ``make handoff-check`` reads each
one back as an integrator would. The SDC files stand alone, with the port budgets written as
the figures of the sign-off run that they name. ``make views-commit`` copies the text views
(LEF, Liberty and SDC) under ``views/``, and each level's sign-off configuration lists them
under ``[[rebuilt]]``, so that a sign-off run compares the committed views with the ones just
built. Each text view names its generator in its first line, or in the Liberty ``comment``.

================= ============================================ =====================================
view              file, with NAME for ``nne_tile`` or          corners
                  ``lualaba_nne``
================= ============================================ =====================================
GDS               ``NAME.gds``
LEF               ``NAME.lef``
Liberty           ``NAME_SS.lib``, ``NAME_FF.lib``             SS and FF, the top's for func
netlist           ``NAME.v``
SPEF              ``NAME_SS.spef`` and ``NAME_FF.spef``        SS with maximum RC, FF with minimum
                                                               RC
SDC               ``NAME.func.sdc``, ``NAME.shift.sdc``        one file per mode
================= ============================================ =====================================

=========== ============================ ======================================
corner      conditions                   use
=========== ============================ ======================================
SS          0.63 V, 100 C, maximum RC    setup, slew and capacitance
FF          0.77 V, 0 C, minimum RC      hold
TT          0.70 V, 25 C                 power and static IR drop
=========== ============================ ======================================

The tile's GDS holds its own cells, and the top's GDS holds the tile's layout merged in.
``fakeram_256x64`` has no layout in the kit, so its cell is empty in the GDS.

The Liberty views are timing models of the routed blocks. Their setup and hold checks are
single figures, taken at the edge of the SDC's x4 driving cell, so every input, the clock
included, carries a ``max_transition`` of 60 ps, and an edge within it keeps the checks close
to what the block's own timing sees. The views carry none of the tile's 5% derates, because
``write_timing_model`` ignores them. The top's repairs allow for that with an early derate of
0.90 on the views' delays and 1.20 on their hold checks, and a setup allowance of 30 ps on
paths into the tiles, each sized to the largest gap that we measured between the views and
flat timing. On release 1.2 those gaps are up to 32.2 ps of hold out of the tiles and 18.8 ps
into them at FF, and 29.5 ps of setup into them at SS, and each allowance is still needed
(runs/view_gap_3.rst). The gaps were not measured again on release 1.3.

Known limits
------------

* Timing on the tile views reads setup into the tiles kinder than flat timing, since the
  views' setup checks carry none of the tile's derates. On release 1.0 a database that sign-off
  passed at +16.2 ps read -2.0 ps flat. Every top stage keeps a 30 ps allowance for it, and on
  release 1.3 flat timing meets with +11.7 ps at SS, on a path inside the tiles, and with
  +1.8 ps of hold at SS and +2.2 ps at FF (runs/release_1_3.rst).
* The ``cfg_clk_out`` arc of the top's Liberty views depends only on the load. The netlist's
  figure also moves with the edge at ``clk``, by about 6 ps at SS between an undriven pin and
  the x8 driver of the constraints, which the arc cannot carry, as no other ``clk`` arc of the
  views does.
* At the release bars four control mutants survive that no port of the block shows. Three are
  in the tile, two on the ``!reset`` term of ``operand_token``, which the tile's second bench
  catches but a release does not count, and one on the ``!reset`` term of
  ``hidden_valid_copy``. One is at the top (``output_valid`` of tile 6 stuck at 1, masked by the
  AND of all eight tiles). The model's tile departs from the specification in three cases that
  the top never produces (runs/verification.rst).
* ``fakeram_256x64`` is an abstract, typical-only model. Its timing at SS and FF is the typical
  figure with twice the derate, and its power is taken as 4 mW, so every SRAM figure here is an
  estimate.
* ASAP7 has one set of extraction rules, so the SS and FF SPEF files hold the same extraction.
