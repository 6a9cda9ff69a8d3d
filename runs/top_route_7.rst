Top on the 82-row tile
======================

The top was rebuilt on the views of the tile of runs/tile_route_4.rst, with the flow of commit
4f6b5bc. Its outline follows the tile and is 472.608 x 231.660 um (109,484 um2), with the
bump points of ``signoff/lualaba_nne.toml`` printed again by ``flow/lualaba_nne/bumps.tcl`` on
the new floorplan. Stages ran on ten threads.

.. image:: top_route_7.png

What changed and why
--------------------

Hold margins for flat timing. The tile views carry none of the tile's 5% derates, because
``write_timing_model`` ignores them. On the sixth run, flat timing read hold worse than the
views by a median of 31 ps and up to 55 ps out of the tiles at SS, and 13 and 27 ps at FF.
Into the tiles the gap was 25 and 46 ps at SS and 13 and 26 ps at FF. The derates inside
the tile act on its clock tree and its paths, so the gap grows with the corner's delays.
``flow/lualaba_nne/margins.tcl`` now sets an early derate of 0.85 on the views' delays and of
1.20 on their hold checks for the flow's repairs, which scale the same way. We checked on the
sixth run's database that the check derate reaches a view's hold arc (``u_tile_5/cfg_data[16]``
went from 240.2 to 288.2 ps of library hold time) and that the delay derate reaches its
clock-to-output arc (28.7 ps less slack on ``u_tile_0/cand_data[19]`` at 0.90). The margins
replace the 25 ps hold uncertainty on the tiles' clock pins, and the tree, global route and
the ECO's hold round now read them from one file.

Slew after the hold repair. The route stage now repairs slew and hold a second time after its
incremental reroute (runs/top_eco_1.rst). The second pass found 2 slew misses and 5 hold
endpoints, against 85 and 526 in the first.

An ECO route stage. After the threshold swaps, ``flow/lualaba_nne/eco_route.tcl`` adds delay
cells and repeaters and upsizes drivers on the routed database, with an incremental route.

Stages
------

================================ ===========================================================
stage                            result
================================ ===========================================================
tree                             tile insertion 466.9 ps, registers' mean 740.2 ps, 13 clock
                                 pins raised and 10 delay buffers for the port registers,
                                 3,705 hold buffers, setup -3.5 ps
global route                     setup -69.0 ps before repair and +7.9 ps after, 121 slew
                                 buffers and 241 hold buffers, then 3 and 6 in the second pass
detailed route                   30 minutes, markers 3,150, 419, 275, 3, 1, 1 and 0
threshold ECO                    setup -23.6 ps routed, 89 cells to faster thresholds, hold
                                 met with the margins at the hold round's start
ECO route                        5 pins over 290 ps and 1 hold endpoint under 5 ps at FF
================================ ===========================================================

The ECO route put a delay cell ahead of ``u_feedback.g_bank[7].slice[30]`` SI, repeaters on
four nets and larger drivers on three. Its first route stopped at 90% of the first round
with DRT-1231 on ``u_ingress.history[36]$_SDFF_PP0_/SE``, a pin of a net it had not touched,
next to a new repeater. The error carries only its code, so the retry could not find the pin
and the stage stopped. The script now reads the pin from the stage's log. On the second try
it destroyed that net's wire (``net4880``) and routed again.

The second try stopped again in its third round, on ``u_feedback.g_bank[4].slice[30]`` SI, and
the third try, with 1,203 markers after its first round, was stopped to free the machine for
the sign-off run, 80 minutes after the stage began. So the recorded run below bypasses the
stage. In a copy of the build folder
``5_eco_route.odb`` is ``5_eco.odb`` unchanged, and the final and GDS stages ran on it. The
stage passes a database through in the same way when it has nothing to repair, but here it
had five pins to repair, and they stay open.

Sign-off
--------

The whole run, ``signoff run signoff/lualaba_nne.toml -j 8 --record``, ran from the copy of
the source beside that build folder, whose pending list held the electrical row below. It ends::

    SIGNOFF FAIL lualaba_nne (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

with these two misses::

    fail slew/func/SS: 5 pins over; worst _6986_/A 0.331 ns (at most 0.32), place4450/A 0.3262 ns (at most 0.32)
    fail hold/shift/FF: -0.00084 ns (at least 0), scan_in[16] to u_ingress.g_current[0].group[0]$_DFF_P_/SI; 1 of 3769 endpoints miss, by 0.00084 ns in all

The slew pins are those that the ECO route stage had set out to repair. The hold miss is a
port path in shift, which the flow does not time and the ECO route stage does not treat. The
``lock`` check did not apply, since the copy has no lock beside it. Its two limit files are the
same as the locked ones, compared byte for byte. The new goal on ``die_area_um2`` passes at
109,484 um2, and ``drc`` passes on 231 of 1,152 windows in 57 minutes.

================================ ==================== ====================
figure, sign-off                 runs/top_route_6.rst this run
================================ ==================== ====================
die                              472.608 x 244.620 um 472.608 x 231.660 um
setup at SS                      +5.0 ps              +21.3 ps
hold                             -1.7 ps, func FF     -0.84 ps, shift FF
slew at SS, worst                396 ps (2 pins)      331 ps (5 pins)
static IR drop, VDD and VSS      1.55%, 1.73%         1.75%, 1.82%
cells, routed                    11,153               11,592
power at TT                      not compared         114.13 mW
================================ ==================== ====================

Hold buffers
------------

``scripts/hold_buffers.tcl`` classes each hold buffer of the final database by the units it
sits between. The scan links inside a unit lost most of their buffers, since the chains now
change clock gate once per gate. The classes that grew are the ones the new margins act on,
and the margins now also apply at the tree, where the placement's estimates are more
pessimistic than global route's.

======================================= ================== ==================
class, buffers                          runs/top_route_6   this run
======================================= ================== ==================
port to ``u_ingress``                   1,729              1,968
``u_axil`` to SRAM                      429                773
``u_feedback`` to ``u_feedback``        355 (325 on SI)    356 (219 on SI)
tile to ``u_feedback``                  105                335
``u_axil`` to ``u_axil``                461 (347 on SI)    296 (104 on SI)
port to ``u_axil``                      192                243
``u_ingress`` to ``u_ingress``          79                 26
all                                     3,725              4,227
======================================= ================== ==================

The largest class is the 256 sample inputs, with about 7.7 buffers each. Their minimum budget
is 0 ps from the registers' mean arrival, and the port registers sit up to 28 ps behind that
mean, so each input needs the 10 ps hold uncertainty, the flow's 20 ps on these ports and
the repair margin in delay, mostly at FF where a BUFx2 gives about 10 ps. The platform bars
the kit's hold cells (``*xp*``), which give several times a BUFx2's delay in one cell. Into
the SRAMs, the 30 ps uncertainty on their clock pins now acts at the tree too. Out of the
tiles, the 0.85 derate on the views' delays adds about 230 buffers. The tile's 466.9 ps
insertion puts the top's register tree at about 780 ps, behind a chain of root delay buffers,
and the tile and register branches part at the clock port. So a path between a tile and a
top register gets no reconvergence credit, and the derates act on both whole branches. A
trunk shared up to the tile pins would by our estimate give back up to 30 ps of that (10% of the
shared 300 ps), and was not built in this pass.

Not checked
-----------

The top's stages after the tree were run by their commands, not by make, once the tile's
views had been written again after the tile's ECO, since make would have rebuilt the top
from synthesis on the new views. The top's netlist from synthesis on the new views is the
same file, by its checksum. The tile's three clock buffers changed its clock-to-output arcs
after the top was routed, and sign-off times the top on the new views.
