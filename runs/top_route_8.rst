Top with tile input limits, a setup allowance and a full ECO reroute
=====================================================================

The top was rebuilt from synthesis on the 82-row tile of runs/tile_route_4.rst, whose views
were written again with the input limit below, with the flow of commit 4eee9d4. Its first
whole sign-off run failed on one clock pin, and the ECO stages then ran twice more, with the
flow of commits e4e8e9c and b37c568, on the same routed database. Stages ran on eight threads,
beside a tile run of eight. The outline is unchanged at 472.608 x 231.660 um.

.. image:: top_route_8.png

What changed and why
--------------------

Tile views and input edges. Flat timing had read setup into tile 7's window registers 14.3 ps
short at SS, on paths that the views met by about 83 ps. The flat path shows where the gap
comes from. ``place4309`` drove the tile's ``win_data[47]`` with a 142 ps edge, and the first
hold buffer inside the tile then took 100.7 ps::

     28.1  142.3   75.5 1316.3 v place4309/Y (BUFx2_ASAP7_75t_L)
      2.5   24.8  100.7 1417.0 v u_tile_7/hold4382/Y (BUFx2_ASAP7_75t_SL)

The view's setup and hold checks are scalars, written at the edge of the tile SDC's x4 driving
cell, so the top could not see what a slow edge costs inside the tile::

    pin("win_data[47]") ... timing_type : setup_rising; ... values("-180.29771");

``flow/common/views.tcl`` and the hand-off's Liberty now give every tile input a limit of
60 ps in place of the kit's 320 ps, so the top's repairs keep the tiles' edges near the one
the checks were written at.

Setup allowance. The views' setup checks also carry none of the tile's 5% derates, about
33 ps on the window inputs at SS. ``flow/lualaba_nne/margins.tcl`` sets a setup uncertainty of
70 ps on the tiles' clock pins for the flow's repairs. We checked that a pin's uncertainty
replaces the clock's 30 ps rather than adding to it (60 ps on ``u_tile_7/clk`` took 30 ps off
the path above), so 70 leaves an allowance of 40 ps. The margins are now read before the setup
repair at the tree and at global route, not after it.

Scan input hold. Sign-off times ``scan_in`` in shift from that mode's own mean arrival, and read
hold 0.84 ps short from ``scan_in[16]``. The flow times the scan inputs in func only, so the
margins now give them a minimum input delay of -20 ps, as the sample inputs have.

Port budgets in the flow's sessions. The SDC picks the register nearest the mean clock arrival
as each port budget's reference as it is read. The route, ECO, ECO route and final sessions read
it before any parasitics, and it then picked ``u_feedback.choice[75]``, whose arrival with the
routed parasitics lies 51 ps from the mean, where sign-off picks ``u_feedback.choice[86]``. On
the previous run's database the order changed these worst slacks:

=================================== ==================== ====================
worst slack at SS                   constraints first    parasitics first
=================================== ==================== ====================
sample inputs, hold                 130.9 ps             79.9 ps
sample inputs, setup                64.8 ps              122.0 ps
``clk`` outputs, hold               62.3 ps              113.3 ps
AXI4-Lite inputs, hold              53.8 ps              54.5 ps
=================================== ==================== ====================

Each of those sessions now reads the constraints again once its parasitics are loaded, and
reads the SPEF after them. Reading them twice gave the same slacks as reading them after the
parasitics.

A full reroute in the ECO route stage. The incremental detailed route of runs/top_route_7.rst
stopped twice on DRT-1231, at pins beside new cells on nets that it had not touched, and had not
finished after 80 minutes. The stage now destroys every signal wire after its edits and routes
again from the guides of the route stage and the incremental global route. Its slew repair also
holds the tiles' pins to 52 ps, under the new limit, and judges a tile pin where it lies on the
tile's south edge.

Stages
------

================================ ===========================================================
stage                            result
================================ ===========================================================
tree                             tile insertion 466.9 ps, 31 clock pins raised and 7 delay
                                 buffers for the port registers, 2,751 hold buffers, setup
                                 -2.4 ps with the allowance
global route                     setup -92.4 ps before repair and -31.2 ps after with the
                                 allowance, on a path into tile 7, 159 and 23 slew buffers,
                                 375 and 6 hold buffers
detailed route                   38 minutes, markers 3,092, 462, 299, 12 and 0
threshold ECO                    setup -19.0 ps routed, into an SRAM's address, 34 cells to
                                 faster thresholds and 40 to slower ones
ECO route                        15 pins over target (the eight tiles' clock pins at 67 to 74
                                 ps, four tile data pins at 52 to 58 ps, three cell pins at 292
                                 to 309 ps), 0 hold endpoints under 5 ps; 7 repeaters and 11
                                 stronger drivers, 14,194 nets routed again in 35.9 minutes
                                 with 0 markers
final, first ECO pass            setup +13.4 ps at SS, 13,543 cells, 9 pins over 290 ps and
                                 none over 295 ps, tile pins at most 58.1 ps
final, last ECO pass             setup +12.6 ps at SS after 16 swaps, 13,544 cells
================================ ===========================================================

The tiles' clock pins were the largest group over the new limit. The ECO route moved the eight
tile trunk drivers from ``BUFx4`` to ``BUFx6f``, which took the pins to 58.1 ps at most.

First sign-off
--------------

The whole run, ``signoff run signoff/lualaba_nne.toml -j 8 --record``, ended::

    FAIL  clocks       11 of 13 items passed, 577 s
            fail slew/func/TT: 79.244 ps (at most 60), u_feedback.decision_valid$_SDFF_PP0_/CLK; 1 of 1186 pins over
    SIGNOFF FAIL lualaba_nne (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

``electrical`` and ``slack`` passed, with setup +13.4 ps at SS and hold +9.4 ps, and so did
``drc`` (231 of 1,152 windows, 46 minutes), ``ir`` (1.69% on VDD, 1.68% on VSS), ``lvs``,
``mutants``, ``rebuilt`` and the die-area goal. The failing pin belongs to a port register
whose clock pin the tree had raised to a trunk net, to bring it nearer the mean. Its driver,
``max_length8467``, stands 111 um away, and the wire alone sets the edge, 81.3 ps at SS and
79.2 ps at TT. The ECO route's slew repair looked only at data pins, against 290 ps.

Second and third ECO
--------------------

The ECO route now also holds the registers' clock pins to 70 ps at SS. Its session has no
typical corner, and a wire's edge is hardly faster at TT, while the leaf buffers' edges of up to
65 ps at SS pass at TT. It put a buffer halfway along that net. The threshold ECO's setup swaps
now also work to the setup allowance (commit 86d1072), so make ran the ECO stage again, and it
made 24 setup and 21 hold swaps where the first had made 34 and 40.

The full reroute then moved the path from ``u_axil.request_address[2]`` into the SRAM's
``wd_in[24]`` from +9.5 ps to -18.3 ps, on a chain of hold buffers with long wires. Since
the ECO route routes every signal wire again, its timing is not the threshold ECO's. A new stage
between the ECO route and the final database, ``flow/lualaba_nne/eco_swap.tcl``, judges setup
on the rerouted wires and swaps cells to faster thresholds, which moves no wire::

    5_eco_swap_before: worst setup slack -18.3 ps, total negative slack -18.3 ps
    setup swap round 1: 1 endpoints below 3 ps, 16 cells swapped
    5_eco_swap: worst setup slack 12.6 ps, total negative slack 0.0 ps

Sign-off
--------

Make rebuilt the ECO swap, final and GDS stages, and ``make handoff-top`` wrote the top's views
again, which ``make views-commit`` put under ``views/``. The whole run,
``signoff run signoff/lualaba_nne.toml -j 8 --record``, ends::

    PASS  clocks       13 of 13 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        42 of 42 items passed, 516 s
    PASS  drc          3 of 3 items passed, 2897 s
    SIGNOFF PASS lualaba_nne: 30 passed; not applicable: frozen, antenna, faults, record

The registers' clock pins reach 54.8 ps at TT at most, and port skew is 43.6 ps at SS. ``drc``
ran on 231 of the die's 1,152 windows in 48 minutes. The tile's whole run was repeated with its
committed views and the ``rebuilt`` check, and ended ``SIGNOFF PASS nne_tile: 27 passed`` with
the same recorded figures as runs/tile_route_4.rst.

================================ ==================== ====================
figure, sign-off                 runs/top_route_7.rst this run
================================ ==================== ====================
setup at SS                      +21.3 ps             +12.6 ps
hold                             -0.84 ps, shift FF   +9.4 ps
slew at SS, worst                331 ps (5 pins)      within 320 ps
registers' clock pins at TT      within 60 ps         54.8 ps
static IR drop, VDD and VSS      1.75%, 1.82%         1.69%, 1.68%
cells, routed                    11,592               13,544
power at TT                      114.13 mW            114.82 mW
verdict                          SIGNOFF FAIL         SIGNOFF PASS
================================ ==================== ====================

What went unchecked
-------------------

The ECO setup swaps that work to the allowance ran only on this database, and the ECO route's
full reroute is not timing-neutral, so a later run may need the ECO swap stage to do more. The
hold buffers grew to 5,047 (runs/own_checks_7.rst), and we did not trace why. ``drc`` judged a
fifth of the windows, as the tool draws them.
