Top ECO with buffers on the routed database
===========================================

The sixth top run (runs/top_route_6.rst, flow 9c7b197) left two slow edges and one hold miss
that its threshold-swap ECO could not repair. We traced each one through the flow's stages
with the flow's own parasitics, which matched sign-off's figures exactly at the routed stage,
and then wrote a routed-database ECO stage that can add and resize cells,
``flow/lualaba_nne/eco_route.tcl``. It ran on a scratch copy of that run's routed database.

Why repair left them
--------------------

``place4293/A`` hangs on ``net4293``, where ``place4294`` (BUFx3, LVT) drives 167 um of M2 on
the path from ``u_ingress.g_current[6].group[6]`` to ``u_tile_7/win_data[22]``. Neither end is
a tile pin, so the kit's 320 ps limit applies. The net's slew at SS moved a lot from stage to
stage.

============================================ ==========
estimate of ``place4293/A`` at SS            slew
============================================ ==========
placement, at the tree                       244 ps
global route of the tree's placement         178 ps
global route after the repairs               349 ps
routed, as sign-off reads it                 396 ps
============================================ ==========

``repair_design -slew_margin 20`` worked on the second estimate, well under its 256 ps
target, and the route stage never checked slew again after the hold repair and the
incremental reroute that moved the net. ``_7740_/A`` is the same case with a weaker start.
``place4744`` (BUFx2) drives 143 um, mostly on M6, and its own edge is already 265 ps into
39.4 fF. Global route read 232 ps and the routed net 331 ps. The route stage now runs
``repair_design`` and hold repair a second time on the rerouted placement.

The scan link from ``u_ingress.g_current[0].group[0]`` into ``u_feedback.g_bank[0].slice[1]``
SI had +13.1 ps at FF after the tree's repair (10 ps margin) and +14.7 ps at global route,
just under that stage's 15 ps margin. So the route stage added one more hold buffer, and the
estimate read +25.8 ps. Routing then cost 27.5 ps. The launch-to-capture skew grew from 92.6
to 103.8 ps, the data path shrank from 97.0 to 82.8 ps, and the reconvergence credit fell from
36.2 to 34.2 ps. The link crosses from the ingress registers to the feedback bank, so the two
clock branches part near the root, and the derates act on both. The threshold ECO found "4
endpoints below 3 ps, 0 cells swapped", since the path is a flop and three BUFx2 hold buffers
that are already on the slowest flavour.

The ECO stage
-------------

The stage runs after the threshold swaps. A first session extracts the routed parasitics,
and the second reads them at SS and FF. Endpoints under 5 ps of hold at FF get a BUFx2 (RVT)
delay cell when their setup slack is at least 60 ps. Pins over 290 ps get a stronger driver,
never a flop or a tile, and a BUFx4 halfway along any wire over 60 um. Unchanged cells stay
LOCKED while ``detailed_placement`` legalizes the new ones. The route reads the route stage's
guides, runs ``global_route -start_incremental``, destroys the touched nets' wires, ends the
incremental route and runs ``detailed_route``, which is run again with the stopped nets'
wires destroyed if it stops with DRT-1231. The stage exits nonzero on any router marker or
unrouted net, and passes the database through unchanged when nothing needs repair.

Results on the sixth run's database
-----------------------------------

The stage added 4 delay cells and 8 repeaters, upsized 7 drivers and rerouted 19 nets. The
router's markers went 520, 237 and down to 0, with no antenna violation. Sign-off's
``--only timing,electrical`` then failed only on the two pending rows, whose misses were gone.

============================================= ================== ==================
item, sign-off                                before             after
============================================= ================== ==================
slew at SS, worst pin                         396 ps (2 over)    305 ps (0 over)
hold, func FF, ``slice[1]`` SI                -1.7 ps            +13.6 ps
hold, func FF, worst                          -1.7 ps            +5.3 ps
setup at SS                                   +5.0 ps            +6.5 ps
AXI4-Lite output hold, shift FF               +0.3 ps            +0.04 ps
============================================= ================== ==================

The incremental detailed route took 61.8 minutes on 4 threads, 3 h 41 min of CPU against the
whole route's 3 h 43 min, because its first round still visits every routing window. So the
stage repairs a last miss without a full re-route of the flow, but not faster than one. On
its own output the stage found nothing to repair and passed the database through unchanged,
the same file by its checksum, in 46 s.

Not checked
-----------

The scratch database came from the script before three small edits (a message, the
pass-through when no cell can be edited, and an unused procedure), and the session that
made it stopped on a script error after the database was saved. The DRT-1231 retry never
ran, since the router did not stop. The drc check was not run on the ECO's result. Four pins
stay between 293 and 305 ps, scan links from flops 40 um away that the script does not
upsize.
