Top routing, fourth run: the sign-off items of the first pass
=============================================================

The first whole pass left the top with ``ir``, ``slack``, ``clocks`` and ``electrical``
open (runs/top_signoff_1.rst). This run takes the top from synthesis to GDS on the views of
the rebuilt tile (runs/tile_route_3.rst) with the flow of commit 8406698, on eight threads.
A first trial of the same changes on the earlier tile's views ran to GDS on four threads
beside it, and its partial sign-off is summed up below.

Changes
-------

========================================= =================================================
item of the first pass                    change
========================================= =================================================
setup -1.033 ns and hold -55 ps from      func holds ``scan_en`` low by case analysis for
``scan_en`` in func                       sign-off, as in functional operation; the flow
                                          still frees it, so the enable tree is timed
output hold -103 ps on ``cfg_clk_out``    shift declares ``cfg_clk_out`` a forwarded clock,
in shift                                  as func does, not data with tester budgets
hold of the sample inputs, -8.2 ps func,  the route stage's hold repair asks those inputs
-10.5 ps shift, at FF                     for 20 ps more
drop 7.13% at SRAM 0                      a second pair of M8 straps over the strip, and M5
                                          to M8 stacks that fill the M8 strap
slew 0.54 ns on ``test_mode``             a buffer and a repair ahead of the tree, since
                                          the flow holds ``test_mode`` and neither
                                          ``buffer_ports`` nor ``repair_design`` saw it
56 pins over the slew limit               the route stage's repair keeps a 20% slew margin
flat timing -125.6 ps into tile 7         the tile views carry a 320 ps slew limit on every
                                          input, which the top's repair and sign-off read
clock slew 99.8 ps on one leaf at TT      ``repair_clock_nets -max_wire_length 40`` after
                                          the tree
========================================= =================================================

The grid change was judged before the run. We ran OpenROAD's static drop analysis on the
placed top of the first pass, with that pass's instance powers and bump sources, for the
stock grid and for trial grids built on the same placement.

================================================ ============ ============
grid                                             VDD          VSS
================================================ ============ ============
first pass (two rows of M5 to M8 cuts)           6.96%        4.73%
full M5 to M8 stacks                             3.97%        2.60%
M8 pitch halved over the whole die               3.30%        2.46%
both                                             1.63%        1.32%
full stacks, second M8 pair over the strip only  1.65%        1.37%
================================================ ============ ============

The last one went into the flow, since it keeps the extra M8 stacks, which block M6 and M7
tracks, to the strip. Global routing then found no overflow, with 692,518 M6 tracks against
705,289 before.

Trial on the earlier tile's views
---------------------------------

The trial's sign-off run (``--only ir,slack,clocks,electrical,routing``) passed every slack
item in both modes and all corners, and routing. Two items failed in a new way. Slew was
over the limit at 463 pins, nearly all of them tile inputs such as ``u_tile_7/win_data[33]``
at 0.99 ns, because its place, tree and route stages had run before the views got their slew
limit. Port skew failed at 110 ps, with 129 of 324 port registers beyond 50 ps of the mean.

Clock tree and global route
---------------------------

::

    Tile insertion delay 436.0 ps, latest tile pin 267.4 ps, our mean 692.0 ps behind 9 root buffers
    [INFO RSZ-0038] Inserted 141 buffers in 86 nets.
    [INFO RSZ-0032] Inserted 3217 hold buffers.
    4_cts: worst setup slack 3.9 ps, total negative slack 0.0 ps
    5_global: worst setup slack -90.8 ps, total negative slack -3843.4 ps
    [INFO RSZ-0034] Found 117 slew violations.
    [INFO RSZ-0038] Inserted 169 buffers in 105 nets.
    [INFO RSZ-0032] Inserted 498 hold buffers.
    5_global_repaired: worst setup slack -17.7 ps, total negative slack -30.6 ps

The repairs ahead of the tree and at global route now see the tile pins' slew limit, and
inserted 310 buffers for it. The first trial of the tree with clusters of at most 30 um ran
the hold repair past its default limit of a fifth of the cells (2,443 buffers, RSZ-0060),
so the stock clustering stays and the limit is 40%.

Detailed route and ECO
----------------------

The router ended with no marker after 41 minutes.

======== ============
round    markers
======== ============
0        3,570
1        469
2        282
3        14
4 to 6   9, 9, 0
======== ============

The ECO's first run stopped twice. A setup path ended on an output port, which has no
instance to swap. Then the timer stopped on an assertion (``sta::TableBlock``) or a
segmentation fault whenever the hold swaps read a pin's clocks property on hold paths
through the AXI4-Lite registers, in one session with the setup swaps or in one of its own.
The swaps now pass over ports, and tell the clock tree by its nets' signal type and its
gates, and each check has a session of its own.

::

    5_route: worst setup slack -12.7 ps, total negative slack -24.1 ps
    setup swap round 1: 5 endpoints below 3 ps, 23 cells swapped
    hold swap round 1: 32 endpoints below 3 ps, 55 cells swapped
    hold swap round 2: 23 endpoints below 3 ps, 0 cells swapped
    5_eco: worst setup slack 6.0 ps, total negative slack 0.0 ps
    worst slack min -14.2
    Cells 11522, area 1365.8 um2, LVT 3938, RVT 7323, SLVT 261 (2.3%)

=============================== ============== ==============
figure                          third run      this run
=============================== ============== ==============
hold buffers, tree and route    2,626          3,715
slew buffers, tree and route                   310
cells                           9,448          11,522
flow setup slack after ECO      +17.1 ps       +6.0 ps
flow hold slack after ECO       -13.5 ps       -14.2 ps
router markers                  0              0
detailed route                  40.7 min       40.6 min
=============================== ============== ==============

The flow's hold figure comes from one session with both corners, which reads hold inside
the top some picoseconds worse than sign-off's one corner at a time.

.. image:: top_route_4.png

Sign-off
--------

A ``signoff`` run of every check but ``drc`` on the final database passed 25 checks. It
was started with the rows of ``ir``, ``slack`` and ``levels`` taken out of the pending list,
so the one small ``slack`` miss below reads as a failure and not as an open item.

::

    PASS  ir           2 of 2 items passed, 1026 s
    OPEN  clocks       10 of 13 items passed, 788 s
            fail port_skew/func/SS/clk: 0.080597 ns (at most 0.05), u_ingress.g_current[4].group[0]$_DFF_P_/CLK at 0.7919, mean 0.7113; 184 of 322 port registers over
    OPEN  electrical   11 of 13 items passed, 649 s
            fail slew/func/SS: 3 pins over; worst place4543/A 0.3614 ns (at most 0.32), _6979_/Y 0.3573 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed, 651 s
            fail hold/func/FF: -0.005566 ns (at least 0), u_axil.request_data[30]$_DFF_P_/QN to u_sram_0.u_macro/wd_in[62]; 3 of 3769 endpoints miss, by 0.0135 ns in all
            fail output_hold/shift/FF: -0.012552 ns (at least 0), u_axil.bresp[0]$_SDFFE_PP0P_/QN to s_axil_bresp[0]; 39 of 124 endpoints miss, by 0.2708 ns in all
    SIGNOFF FAIL lualaba_nne (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

=============================== ===================== =====================
item                            first pass            this run
=============================== ===================== =====================
setup at SS                     -1,033 ps (scan_en)   +6.0 ps
hold, worst                     -103 ps               -12.6 ps
IR drop, VDD and VSS            7.13%, 4.81%          1.66%, 1.62%
clock slew at TT                99.8 ps               47.4 ps
port skew at SS                 51.7 ps               80.6 ps
pins over the slew limit, SS    56                    3
levels                          open (tile OPEN)      pass
mutants, top survivors          99                    99
drc                             not run               not run
=============================== ===================== =====================

Port skew got worse. With ``scan_en`` held low, the registers that it reaches are no longer
port registers, and the set shrinks from 1,088 to 322, mostly the ingress's sample registers,
their gates and the feedback unit's decision registers. We measured each one's clock
arrival at SS after the tree. The sample registers spread from 569 to 807 ps and the
decision registers from 719 to 787 ps. Two trial trees from the same placement, one without
``repair_clock_nets`` and one that also split leaves reaching registers more than 40 um
away, still spread the sample registers over 193 and 217 ps. So the long-wire repair is not
the cause. The tree builder balances all registers, not the port registers among themselves,
and the next change is a balance of the port registers after the tree, as the tile's flow
does for its gated branches.

The remaining hold misses are in paths the flow does not time as sign-off does. The AXI4-Lite
outputs in shift count from the shift mode's mean clock arrival, which the flow never reads,
and the SRAM's inputs rest on its typical-only view. The three slew misses are at SS alone,
by up to 41 ps. drc was left out again for its time.

DRC
---

After the run above we ran ``drc`` alone on the same GDS (``--only drc``, six jobs). It took
41 minutes for 240 of the die's 1,200 windows, far less than we had estimated, and found one
rule broken that stock blocks keep.

::

    OPEN  drc          3 of 4 items passed, 2481 s
            fail rule/M6.W.2: 368 of 'Max. vertical width of M6 : 640nm' at (240.25, 10.76) in lualaba_nne, (245.65, 10.76) in lualaba_nne, (240.06, 18.36) in lualaba_nne and 365 more; stock blocks have none
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others
    M6.W.2 240.225 9.973 240.279 11.547

Each marker is an M6 pad of 54 nm by 1.57 um, the landing of an M5 to M8 via stack. The grid
change above lets those stacks fill the 1.6 um M8 strap, and the deck allows M6 at most
640 nm wide. So the fix for the drop broke this rule at every crossing of an M5 and an M8
strap. With six rows of cuts the pad would stay near the limit, and a trial of that grid on
this run's placement read 2.16% on VDD and 1.66% on VSS, so the M5 straps over the strip
need more width or more M8 crossings as well. That is the next grid change, judged again at
placement before a rebuild.
