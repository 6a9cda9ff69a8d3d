Hold buffers at the top: delay cells, and pins the router could not reach
=========================================================================

Release 1.1's first build held 3,219 hold buffers against the target of 3,200, and the trials
of runs/top_hold_buffers_2.rst either ended with more or stopped in detailed routing on pins
that the router never reached (DRT-0206). This run finds the cause of those unreached pins,
moves the detailed route into a session of its own, frees the kit's HB delay cells for hold
repair, and takes the view allowances to the measured gap of runs/view_gap_2.rst. The top
then holds 1,314 hold cells, and the flow changes are in ``flow/lualaba_nne/global_route.tcl``,
``route.tcl``, ``clock.tcl``, ``margins.tcl`` and ``stages.mk``.

Why the router left pins unreached
----------------------------------

We ran trial H's route stage again from its tree-stage database, on the same eight threads,
and saved the database just ahead of the detailed route. Its guides were byte for byte those
of the failed run. In that database every one of the 24 failed nets ends on a cell that the
repairs' legalization had moved. One is ``net7770``, from ``place7771`` to the inverter
``_7050_``, whose input pin lies at y = 47.277 to 47.493 um::

    Error: net7770 1 pin not visited #guides = 14
    frPathSeg: begin (36585 47673 ) end ( 36585 50076 ) layerNum 6
    frVia: at ( 36585 47673 )

The router's wire ends at y = 47.673 um, one row above the pin, where the cell would have had
its pin before it was moved. The route stage ran ``pin_access`` once, before the first global
route, and the detailed route in the same session went to the access points of that first
placement. A fresh session on the saved database, with ``pin_access`` and a full
``global_route`` ahead of ``detailed_route``, passed the router's first iteration, where the
failed run had stopped with the 24 errors.

So the route stage now runs in two sessions. ``global_route.tcl`` routes, repairs on the
routes' parasitics and routes the whole design again after each repair, as in trial G, and
saves ``5_global.odb``. ``route.tcl`` opens it, computes pin access, routes globally once more
and then in detail. ``pin_access`` is left out of the first session altogether, since there
its update for the cells that the hold repair moved crashed the repair twice (signal 11 in
``FlexPA::genInstRowPattern``).

Delay cells for hold repair
---------------------------

The platform bars every fractional drive (``*xp*``), and with them the HB delay cells. The
tree stage and both hold repairs of the route stage now free ``HB*xp67`` for the hold repair
alone and bar them again after it. The repair chose HB4xp67 for all but 15 of its cells.

The view allowances
-------------------

The flow's allowances for the tiles' views are now sized to the gap that runs/view_gap_2.rst
measured between the views and flat timing:

================================== ============ ============ ===========================
allowance                          before       now          largest measured gap
================================== ============ ============ ===========================
early derate on the views' delays  0.85         0.90         56.2 ps SS, 31.1 ps FF
early derate on their hold checks  1.20         1.20         34.1 ps SS, 18.7 ps FF
setup allowance into the tiles     40 ps        30 ps        29.3 ps SS
================================== ============ ============ ===========================

Hold buffers by class
---------------------

Counted by ``scripts/hold_buffers.tcl`` in each stage's database. Trial C1 is the same flow
with BUFx2 for hold repair, as before, and with ``pin_access`` ahead of its first global
route, run on six threads to its routed database.

================================ ========= ========= ========= ========= =========
class                            release   release   C1        this run  this run
                                 tree      final     routed    tree      final
================================ ========= ========= ========= ========= =========
port to u_ingress                1,415     1,729     1,991     428       502
u_axil to SRAM                   365       400       425       142       163
tile to u_feedback               228       319       263       70        129
u_feedback to u_feedback         84        211       215       51        166
port to u_axil                   177       191       191       64        64
u_axil to u_axil                 75        167       170       39        90
all                              2,451     3,219     3,550     868       1,314
area of the hold cells           --        235.9 um2 --        88.2 um2  133.7 um2
================================ ========= ========= ========= ========= =========

The sample inputs' class falls from 1,729 to 502, since each delay cell does the work of
about three BUFx2. The classes of the SRAMs, the tiles' outputs and the AXI4-Lite port fall
by about half to two thirds. The scan links fall least, 211 to 166 inside ``u_feedback``, and
inside ``u_ingress`` they rise from 53 to 84. On them the route stage's hold margin of 15 ps
still acts. Trial C1, with the same routing and allowances but BUFx2 for hold, ended with 3,550,
so the delay cells and not the routing change make the difference. The cells' area is 57% of
the release's.

This run
--------

The route stage took 20 minutes on eight threads: 9 in the global route and its repairs, and
11 in the detailed route's session, which ended with 0 markers.
The ECO stages then ran as before. Flow figures, before and after:

================================== ============== ==============
stage                              release        this run
================================== ============== ==============
tree stage, setup                  +5.7 ps        +9.0 ps
global route, setup before repair  -69.9 ps       -114.3 ps
after the repairs                  -18.4 ps       -42.6 ps
routed, setup                      -25.9 ps       -40.2 ps
after the threshold swaps          +13.1 ps       +3.7 ps
ECO route, worst hold at FF        -4.2 ps        -5.2 ps
================================== ============== ==============

The global route's setup reads worse here because one register of each ``u_feedback`` bank
sees its clock up to 136 ps late on global-route parasitics (``g_bank[5].slice[14]`` at
692.9 ps against 557.1 ps at its capture). Its cell and its clock buffer did not move from the
tree stage, and the detailed route and sign-off show no such lateness, so we take it for the
global router's estimate of that clock net without pin access. We did not look into it further.

The whole sign-off run of the top with ``--record`` on these databases ends::

    PASS  slack        42 of 42 items passed, 202 s
    PASS  clocks       13 of 13 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 1132 s
    SIGNOFF PASS lualaba_nne: 30 passed; not applicable: frozen, antenna, faults, record

with these items::

    lualaba_nne setup/func/SS | 0.003554 ns (at least 0), u_feedback.g_bank[0].slice[23]$_DFF_P_/QN to u_feedback.choice[186]$_DFF_P_/D
    lualaba_nne hold/func/FF | 0.008912 ns (at least 0), u_feedback.g_bank[0].slice[31]$_DFF_P_/QN to u_feedback.g_bank[1].slice[7]$_DFF_P_/SI
    lualaba_nne port_skew/func/SS/clk | 0.038348 ns (at most 0.05), u_ingress.g_current[4].group[16]$_DFF_P_/CLK at 0.5025, mean 0.5409; 0 of 324 port registers over
    lualaba_nne slew/func/SS | 0 pins over; worst u_tile_7/win_data[72] 0.05162 ns (at most 0.06)
    lualaba_nne drop/VDD | 1.0814 % (at most 2), 7.57 mV at clock_trunk_port (129.762, 2.43)
    lualaba_nne drop/VSS | 1.3593 % (at most 2), 9.51 mV at u_sram_0.u_macro (118.52, 22.944)

Flat timing on the same files passes in every session, with the allowances at the measured
gap::

    PASS func SS: between registers worst setup slack 3.6 ps, worst hold slack 18.6 ps, on port paths setup 38.4 ps and hold 49.4 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 353.6 ps, worst hold slack 3.1 ps, on port paths setup 273.9 ps and hold 14.3 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4353.6 ps, worst hold slack 3.1 ps, on port paths setup 495.6 ps and hold 12.1 ps, 0 nets without parasitics

================================== ============== ==============
figure                             release        this run
================================== ============== ==============
hold cells                         3,219          1,314
top setup at SS, hold at FF        +16.7, +6.6 ps +3.6, +8.9 ps
top port skew at SS                49.0 ps        38.3 ps
flat setup at SS                   +14.9 ps       +3.6 ps
flat hold at SS, at FF             +18.6, +4.5 ps +18.6, +3.1 ps
late enable at the gate, SS        +103.9 ps      +39.7 ps
top power at TT, sign-off's run    94.18 mW       93.84 mW
================================== ============== ==============

The top's worst setup path runs from ``u_feedback.g_bank[0].slice[23]``, whose clock arrives
at 731.5 ps at SS behind its bank's clock gate, to ``u_feedback.choice[186]``. It is the top's
own, not a path into the tiles, and carries no delay cell. The flow's threshold swaps stopped
at +3.7 ps, against +13.1 ps in the first build, and we did not trace why the same logic
ended with less margin here. The late enable of ``g_current[5]``'s gate also passes with
less, +39.7 ps at SS against +103.9 ps.

What failed or was not checked
------------------------------

Both of the first attempts at this flow crashed in the hold repair at global route, with
``pin_access`` run in the repairs' session, once with it also run again after each repair
and once with it only before the first route. Trial C1 ran on six threads and was taken only
to its routed database. The tile is release 1.1's and was not rebuilt. The global route's
late ``u_feedback`` clock is unexplained. The scan links' class still carries the route
stage's 15 ps margin on every endpoint, which we left as it is.
