Hold buffers at the top of release 1.1, and the attempts at 3,200
================================================================

Release 1.1's top holds 3,219 hold buffers against the target of 3,200 (runs/release_1_1.rst).
This record gives the count by class at each stage and the attempts made beyond the tree
stage's aims of runs/top_clock_5.rst, which the release carries. Every count is of cells named
``hold`` in a stage's database, by ``scripts/hold_buffers.tcl``, since the repair's log
understates them (runs/top_hold_buffers_1.rst). The trials below started from the release's
own placement, built on the release's tile, on eight threads. None of their changes is in the
repository.

Where the release's buffers come from
-------------------------------------

The tree stage makes 2,451 and the repairs at global route the other 768. The ECO stages add
none under that name.

================================ ============== ============== ============================
class                            tree stage     final          cause
================================ ============== ============== ============================
port to u_ingress                1,415          1,729          sample inputs' 0 ps minimum
u_axil to SRAM                   365            400            SRAM hold of 50 ps
tile to u_feedback               228            319            views' early derate
u_feedback to u_feedback         84             211            scan links, 206 on SI
port to u_axil                   177            191            AXI4-Lite inputs' minimum
u_axil to u_axil                 75             167            scan links, 94 on SI
all                              2,451          3,219
================================ ============== ============== ============================

The sample inputs carry more than half. Their minimum input delay is 0 ps at the registers'
mean clock arrival, and the capture registers sit up to about 44 ps behind that mean at SS, with the
5% derate on the whole depth of the tree and 10 ps of uncertainty on top. The flow adds 20 ps
of margin to them (``flow/lualaba_nne/margins.tcl``), because sign-off read their hold up to
11 ps short in shift on release 1.0, and sign-off now reads their worst hold at 19.8 ps in
shift at FF (runs/top_clock_6.rst).

The attempts
------------

===== ==================================================== ============ ===========================================
trial change                                               tree stage   route stage
===== ==================================================== ============ ===========================================
A     the tree stage's aims (runs/top_clock_5.rst), the    2,451        3,219, routed and signed off
      release
B     HB delay cells for hold repair, SRAM buffer under    819 cells    failed: overflow after the repair
      its pin (runs/top_clock_6.rst)                                    (GRT-0116), DRT-0206 at a delay cell
C     SRAM buffer under its pin, early derate 0.90 and     2,215        hold repair 40 minutes, then overflow
      30 ps setup allowance into the tiles                              after it (GRT-0116)
D     early derate 0.90 and 30 ps setup allowance only     2,357        3,448 after global route and in the
                                                                        final database
E     SRAM buffer placed above the macro by its pin        2,308        stopped after 10 minutes in the hold
                                                                        repair, still in the router
F     sample inputs' flow margin 12 ps in place of 20      2,309        hold repair of about an hour, then
                                                                        DRT-0206 in detailed routing
G     C, with a full global route after each repair at     2,215        3,526, routed with 0 violations
      global route (see below)
H     G, with the sample inputs' margin at 12 ps           2,073        DRT-0206 in detailed routing, 24 nets
I     A, with G's full global route and the sample         2,309        DRT-0206 in detailed routing, 4 nets
      inputs' margin at 12 ps
===== ==================================================== ============ ===========================================

Trials C and E bring the SRAMs' clock pins within 8 to 10 and 21 ps of their aim, against 41 and 55
ps in the release, and cut the tree stage's ``u_axil`` to SRAM class from 365 to 226. The
allowances of runs/view_gap_2.rst cut tile to ``u_feedback`` from 228 to 134 at the tree stage
in C and D. Trial C's hold repair at global route then added about 830 cells (the database
went from 10,736 to 11,567 cells across it), for about 3,050 in all, but the incremental global
route that follows the repair ended with overflow, although the full global route of the same
database had none::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 33 GRT-0116

Trial F takes the sample inputs' margin to the 11 ps that sign-off read short, and cut the
tree stage's count by 142, all of it in the sample class. Its hold repair at global route
stalled in the same way as C's, for about an hour, and left 12,036 cells with setup at
-31.8 ps (the release's route stage left -18.4 ps). Its incremental global route ended without
overflow, but detailed routing stopped in its first pass on four nets whose guides miss a pin,
one of them at the output of a hold buffer that the repair at global route added::

    Error: net9129 1 pin not visited #guides = 11
    Error: net12157 1 pin not visited #guides = 11
    INSTTERM: (INST/CELL/TERM/NET) hold12159 BUFx2_ASAP7_75t_R Y net12157
    [ERROR DRT-0206] checkConnectivity error.

This is the error that ended trial B.

Trial D routed, but its repairs at global route added 1,091 cells against the release's 768,
so it ended with more buffers than the release, not fewer. Its ECO stages added none, and its
final database holds 12,002 cells against 11,754.

================================ ========= ========= =========
class, after global route        A         D         D - A
================================ ========= ========= =========
port to u_ingress                1,729     1,929     +200
u_axil to SRAM                   400       421       +21
tile to u_feedback               319       257       -62
u_feedback to u_feedback         211       210       -1
all                              3,219     3,448     +229
================================ ========= ========= =========

The sample class grew by 200 in D with no change to its own constraint, so the route stage's
repair of that class varies by some 10% between builds whose placements differ only slightly.
That spread is larger than the 19 buffers by which the release misses the target.

Why the route stage stalls
--------------------------

Trials C, E and F spent their route stage's hold repair in the global router. We sampled the
stack of the running repair in each, and every sample had the same frames, the router's maze
loop for overflow called once for each inserted buffer::

    grt::FastRouteCore::getOverflow2Dmaze
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay

With global-route parasitics, each buffer's nets are routed again at once. Once one edge of
the incremental route overflows, every later update runs the overflow loop, and the repair
slows from minutes to most of an hour. In the release and in D the incremental route kept no
overflow, and the repair ran in a few minutes.

To see where the overflow lies we ran trial C's route stage again from its tree-stage
database, with ``-allow_congestion`` on the incremental route's end and the database saved
there. The hold repair took 36 minutes again, and the incremental route ended with the same
congestion (GRT-0115, the warning that ``-allow_congestion`` makes of GRT-0116), but the router
wrote no congestion report and left no markers in the database. A full global route of that
saved database, with the flow's layer adjustment, then ran in 13 seconds with no overflow on
any layer::

    Total          5465017        412361            7.55%             0 /  0 /  0

So the overflow belongs to the incremental router, which repairs only the nets that changed
and cannot undo it, and not to the placement that the repair leaves. That suggests routing the
whole design again after each repair at global route, and keeping the incremental updates
inside the repair from running the overflow loop for long.

A full global route after the repairs
-------------------------------------

We tried both as trial G, on trial C's tree-stage database: at most 10 extra iterations of the
global router in place of 50, and a full global route after each repair at global route in
place of the incremental route's end. The hold repair then ran in about 8 minutes, the full
routes after the repairs had no overflow, and detailed routing ended with 0 violations. But the
repairs left 12,100 cells and 3,526 hold buffers, with setup at -56.9 ps after global route,
since the sample class took 2,017 buffers.

================================ ========= ========= =========
class, after detailed routing    A         G         G - A
================================ ========= ========= =========
port to u_ingress                1,729     2,017     +288
u_axil to SRAM                   400       295       -105
tile to u_feedback               319       285       -34
u_feedback to u_feedback         211       219       +8
u_ingress to tile                9         92        +83
all                              3,219     3,526     +307
================================ ========= ========= =========

So the route stage gives back what the SRAM's clock pin and the allowances save at the tree
stage, and the sample class takes more than they save. At global route the sample class gains
314 buffers in A, 514 in D and 602 in G on the same 1,415 from the tree stage. Its paths get
the flow's 20 ps margin and the route stage's hold margin of 15 ps, which was set for six scan
links, against 10 ps at the tree stage, and sign-off reads them with 19.8 ps to spare.

Trials H and I took the sample inputs' margin to 12 ps on top of G's routing, H with C's
changes and I with the release's clock. H's tree stage made 2,073 hold buffers, the fewest of
any trial. Both then stopped in the first pass of detailed routing on nets whose guides miss a
pin, as F did, H on 24 nets and I on 4. Three of I's four nets (``net9129``, ``net7679`` and
``net10492``) are among F's, and F and I share their tree-stage database, so that failure sits
in the placement that the tree stage leaves with the smaller margin, and not in the incremental
route. In that database ``net7679`` is driven by a buffer at (9.99, 59.94) um, in the channel
between the west edge and tile 0, and ``net9129`` and ``net10492`` join hold buffers at
(105.4 to 107.6, 44.6 to 47.3) um, in the gap between the north-west corner of ``u_sram_0``'s
halo and tile 1. We did not find what blocks those pins.

What is left
------------

The best routed figure stays the release's 3,219, which signoff/pending lists. What limits it
is the sample class. The route stage's repair sets its count to within some 300 buffers from
build to build, which is far more than the 19 by which the release misses, and every change
that cut the tree stage's count either gave it back at the route stage or left a placement
that detailed routing could not finish. The next attempt needs three things together: a full
global route after the route stage's repairs, as in G, a hold margin at that stage for the
scan links alone in place of 15 ps on every endpoint, and the cause of the pins that the router
cannot reach in the channels by the west edge and beside the SRAM.

What was not checked
--------------------

No trial was signed off. Trial D was taken to its final database only to count its buffers,
and G to its routed database. The trials' changes are not in the repository, and no layout
picture or congestion map was taken of them.

The cause of the unreached pins, and a build that meets the target with delay cells, are in
runs/top_hold_buffers_3.rst.
