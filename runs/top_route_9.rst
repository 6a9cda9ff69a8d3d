Top on the 80-row tile, with clock edits in the ECO route
=========================================================

The top was built from synthesis on the 80-row tile of runs/tile_route_5.rst (its second
build), with the flow of commit 921673d, on eight threads beside the tile's own sign-off run.
The die follows from the tile and comes to 472.608 x 227.340 um, which sign-off reads as
107,443 um2 of die and 104,438 um2 of core, under the 110,000 um2 goal. Its first whole
sign-off run failed on three checks. Commit 6241442 changed the ECO route stage for their
causes, and the ECO stages then ran again on the same routed database.

The build machine was replaced before this record was written, and the build folder, the logs
and the layout picture went with it. The figures below are those we read from the logs while
the runs were going, and the first run's recorded figures are in runs/signoff.csv at commit
b5b0b17. There is no layout picture of this build.

First sign-off run
------------------

The run ended SIGNOFF FAIL with 27 checks passed and ``slack``, ``clocks`` and ``electrical``
failed. ``drc``, ``ir``, ``lvs``, ``levels``, ``rebuilt`` and the die-area goal passed.

=============== =========================================== ====================
check           worst item                                  limit
=============== =========================================== ====================
``slack``       shift hold -6.1 ps at SS, from              slack not negative
                ``s_axis_smp_tdata[252]`` into
                ``u_ingress.g_current[7].group[28]``
``clocks``      port skew 56.7 ps at SS, from               50 ps
                ``g_current[0]`` at 670 ps against a mean
                of 727 ps
``electrical``  ``u_tile_2/clk`` slew 93.1 ps at SS          60 ps
=============== =========================================== ====================

Setup was +19.6 ps at SS, and the standard cells took 113.64 mW.

Causes
------

Tile clock pin. The tree stage gives each tile a delay buffer on its clock trunk so that the
tile's registers meet the top's. ``insert_clock_delay`` creates that buffer at the tile
instance's origin, and legalisation then moved tile 2's, whose origin lies next to
``u_sram_0``, to x = 103.7 um, 38 um from the tile's clock pin. The wire from it to the pin
gave the 93.1 ps edge. The other tiles' buffers landed within 20 um of their pins.

Port skew. The flow centres the port registers' clock arrivals on the mean at the tree stage,
with placement parasitics. After routing, the group that holds ``g_current[0]`` arrived 57 ps
early, and nothing in the routed stages looked at the port registers again.

Shift hold from the sample inputs. Sign-off times each mode from that mode's own mean clock
arrival. In shift the AXI4-Lite registers join ``clk``, and the mean falls about 20 ps earlier
than in func, so the sample inputs' hold reads about 8 ps worse in shift than in func at SS.
The flow's hold repair judges the sample inputs in func at FF, where they had margin.

Fix
---

Commit 6241442 gives the ECO route stage three edits ahead of its reroute.

* It measures the port registers' clock arrivals at SS on the routed parasitics. Each clock
  net whose port registers arrive more than 25 ps before the mean gets a BUFx8
  (``eco_port_delay_N``) placed at their centre, and registers more than 25 ps late that sit
  behind one of the tree's ``clock_port_delay`` buffers move ahead of it. A delay buffer left
  without a load is removed.
* A tile clock delay buffer more than 20 um from its tile's pin moves to 3 um below the pin.
* Hold repair takes a second list, every endpoint reached from ``s_axis_smp_*`` with less than
  15 ps of hold at SS, beside the usual targets at FF.

``ECO_ROUTE_STEP=plan`` prints these edits and stops before routing, so a change to them can be
judged in minutes.

Second pass
-----------

The ECO route, threshold swap, final and GDS stages ran again on the routed database of the
first pass. The ECO route took 37 minutes and ended with 0 markers. After it, the only pin
above the 52 ps target that the ECO route holds the tiles' pins to was ``u_tile_0/cfg_data[62]``
at 52.1 ps, inside the 60 ps limit. The flow read hold +7.6 ps, and the port registers'
arrivals at SS spread from 691.6 to 741.1 ps about a mean of 727.5 ps. The threshold swap stage
then made 53 swaps and took setup to +27.8 ps in the flow's timing. ``make handoff`` wrote the
views of this database, which commit b5b0b17 holds under ``views/``.

============================== ====================== ======================
figure                         first pass             second pass
============================== ====================== ======================
``u_tile_2/clk`` slew at SS    93.1 ps (sign-off)     under 52 ps (flow)
port registers at SS           skew 56.7 ps           691.6 to 741.1 ps
                               (sign-off)             (flow)
hold                           -6.1 ps, shift, SS     +7.6 ps, func (flow)
                               (sign-off)
setup at SS                    +19.6 ps (sign-off)    +27.8 ps (flow)
router markers                 0                      0
============================== ====================== ======================

What went unchecked
-------------------

The whole sign-off run of the second pass was started with ``--record``, but the machine was
replaced before its verdict was read, so the second pass is not signed off and its figures are
not recorded. The flow's port-register spread is not sign-off's port skew, which counts each
mode from its own mean, so the shift mode's figure is not known. Flat timing, scan shift, the
targets, the power figures and the hand-off read-back were not run on this build. A build from
a clean checkout of commit b5b0b17 was started on the new machine and has to repeat both levels
before any of this is signed off.
