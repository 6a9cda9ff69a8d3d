Tile routing, second run
========================

This run rebuilds the tile from the frozen RTL (commit fcb77a7) with the flow of commit
e96ca90, on eight threads, beside the top's trial routing on six. It answers two findings of
the first routing record. M2 and M3 carried most of the global routing demand and nearly all of
the detailed router's markers, and the ECO that mended hold needed a detailed route of its own.

Global-route adjustments
------------------------

The first run reserved a flat 25% on every layer. ``flow/common/route.tcl`` now keeps 65% of
M2 and 50% of M3 spare and 15% of M4 to M6, so the global router lifts long connections to M4
and M5 and leaves M2 to the pins.

=========== ========== ========== ========== ========== ==========
usage       M2         M3         M4         M5         M6
=========== ========== ========== ========== ========== ==========
first run   36.8%      40.4%      10.2%      8.8%       0.5%
this run    50.7%      45.3%      20.9%      21.3%      0.9%
=========== ========== ========== ========== ========== ==========

The usage figures are shares of the resource left after the adjustment, so M2 and M3 read
higher although they carry less wire. Global routing found no overflow. On its parasitics the worst setup slack
was -21.0 ps, and repair at global route brought it to +5.0 ps with seven hold buffers.

The detailed router's markers fell faster in every round:

======== ===================== =====================
round    first run             this run
======== ===================== =====================
0        7,006                 5,840 (18 min)
1        897                   532 (33 min)
2        669                   246 (18 min)
3        18                    2 (8 min)
4        0                     1, then 0 after three short rounds
======== ===================== =====================

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:48:20, elapsed time = 01:21:03, memory = 10625.24 (MB), peak = 12742.41 (MB)
    Total wire length = 154225 um.
    Total number of vias = 304089.
    [INFO ANT-0002] Found 0 net violations.

The route took 81 minutes against 95 in the first run, both with other runs on the machine,
so the elapsed times are rough. Rounds 1 and 2 still take 33 and 18 minutes, since they revisit
most windows of the tile.

The ECO without a detailed route
--------------------------------

With the routed wires extracted, setup at SS is +22.6 ps and hold at FF is -3.0 ps, again on
the configuration address inputs into the write decode registers. Repair with buffers adds
cells, and an added cell needs its nets routed again. We tried that once more, with the
touched nets' wires destroyed and an incremental global route, and the router's first round
had 289,635 markers at 30% of the tile before we stopped it. The top's ECO failed the same
way (``pin not visited`` on 1,387 untouched nets, then a crash).

The tile's ECO (``flow/nne_tile/eco.tcl`` with ``flow/common/hold_swap.tcl``) therefore swaps
cells on failing hold paths to the next slower threshold flavour. ASAP7's SLVT, LVT and RVT
cells share footprint and pins, so no wire changes and the extracted parasitics stay valid.
Cells in a clock network and flops are left alone, and a round that would cost setup is taken
back. Our first version took the clock buffers at the head of each path's pin list as well,
which moved the capture clocks and made hold worse (-9.9 ps at SS), and the version that
landed skips every pin that carries a clock.

::

    5_route: worst setup slack 22.6 ps, total negative slack 0.0 ps
    hold swap round 1: 13 endpoints below 6 ps, 8 cells swapped
    hold swap round 2: 5 endpoints below 6 ps, 0 cells swapped
    5_eco: worst setup slack 17.9 ps, total negative slack 0.0 ps
    worst slack min 1.9

=============================== ============== ============== ==============
figure                          global route   routed         ECO
=============================== ============== ============== ==============
worst setup slack, SS           +5.0 ps        +22.6 ps       +17.9 ps
worst hold slack, FF            repaired       -3.0 ps        +1.9 ps
router markers                                 0              0
cells                                          32,522         32,522
SLVT cells                                     383            378
=============================== ============== ============== ==============

Five endpoints stay under the swap's 6 ps margin, whose paths had no slower cell left or
too little setup slack. The margin was meant to cover the 4 to 6 ps by which hold inside a
block reads worse in flat timing, so those endpoints are the first place to look if flat
timing misses hold.

.. image:: tile_route_2.png

Sign-off
--------

The first whole ``signoff`` run on this flow's final database failed routing on 5,707 M2
minimum-area and 1,902 corner-spacing markers, and lvs on two M2 stubs missing from the GDS.
Both came from the ECO, which saved its database after extracting parasitics, and extraction
drops the detailed router's patches. The stubs were 3 nm ends with no extension that the
KLayout DEF reader joined into other shapes (``Joining path ... because of short-edged begin
or end segments``). Now the ECO session only lists its swaps, and
``flow/common/apply_swaps.tcl`` makes them on the routed database in a session without
extraction. The rebuilt final database and GDS then passed routing and lvs, and the
stream gave no joining warning.

The whole run on that database (``build/nne_tile/signoff_full``, recorded in
runs/signoff.csv) met every item but the stale rows of the pending list and one open item.
A second whole run, with the pending list brought up to date, gave the verdict in the
README.

=================== ===================================================================
check               result
=================== ===================================================================
slack               setup +22.6 ps at SS, hold +3.3 ps at FF (func), the same in shift
drc                 no marker outside the 15 rules that stock blocks break (11,445 stock
                    markers), on 36 of the 100 windows
lvs, routing        pass
ir                  0.23% (1.6 mV), ideal supplies on the 36 M6 pin shapes of each rail
power               11.37 mW over the bench's workload at TT, of which 4.08 mW is clock
gatesim, bench      pass, 14 runs through the top
mutants             pass, 100% of the draw over all modules and 85% in control logic
rtl                 open: 384 of 3,314 registers differ in the proof, all of them the
                    activation registers ``g_activation_candidate[*].g_neuron[*].g_symbol[*].stored``
=================== ===================================================================

The ``rtl`` item needs a closer look. The netlist equals the synthesized one (equiv), and
the bench passes on the final netlist from three random starts and from all ones, so no
run shows a functional difference. The survivor of the mutant draw (mutant 90, the
``!reset`` term of ``operand_token`` stuck at 1) also needs a test.


What failed or went unchecked
-----------------------------

* The buffer-based ECO with an incremental route was stopped, not diagnosed. We do not know
  why the router treats the untouched nets as unrouted.
* The swap's setup check reads the worst slack of the design after each round, which does
  not guard a path that gains slack elsewhere. The final setup figure comes from sign-off.
