Tile rebuild after the register fix
===================================

The tile's first whole sign-off run ended OPEN on one item. Its ``rtl`` proof found 384
activation registers (``g_activation_candidate[*].g_neuron[*].g_symbol[*].stored``) whose
next states differ from the RTL, while the netlist equivalence and the bench on the final
netlist passed.

Cause and fix
-------------

Synthesis removes flops whose next state is a constant. In the tile these are the hidden
carry row's bits 3 to 0 (always 0), the hidden sum row's bit 17 (always 1) and the output
carry row's bits 1, 0 and 17 to 15 (always 0), 100 flops in all, which Yosys reports as
``Setting constant 0-bit at position 0 on $driver$g_hidden[0].carry``. The proof starts
the RTL's copies of these flops from any value, so every activation that reads a hidden sum
could differ. Listing them as moved registers (``[[retimed]]``) did not help, since the
proof still reads their outputs as free. The RTL of commit 0a5b5e3 now registers only the
bits that change and ties the others, which is what the netlist did already. The bench on
the new RTL passes (14 of 14).

The change gives a different netlist, so the tile was rebuilt from synthesis with the flow
of that commit, on eight threads beside other runs.

Run
---

The route took 75 minutes and ended with no marker. Hold met at FF after routing, so the
ECO swapped nothing.

::

    5_global_route: worst setup slack -20.5 ps, total negative slack -2212.7 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    5_global_repaired: worst setup slack 3.1 ps, total negative slack 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    5_route: worst setup slack 20.2 ps, total negative slack 0.0 ps
    ECO: nothing to repair
    Cells 32922, area 4772.1 um2, LVT 7383, RVT 24926, SLVT 613 (1.9%)

======== ===================== =====================
round    previous run          this run
======== ===================== =====================
0        5,840                 5,872
1        532                   483
2        246                   266
3        2                     9
4        1, then 0             0
======== ===================== =====================

=============================== ============== ==============
figure                          previous run   this run
=============================== ============== ==============
flow worst setup slack, SS      +17.9 ps       +20.2 ps
cells                           32,522         32,922
SLVT cells                      378            613
ECO swaps                       8              0
=============================== ============== ==============

.. image:: tile_route_3.png

The views now carry a slew limit of 320 ps on every input, which the top's repair and
sign-off read (see runs/top_route_4.rst).

Sign-off
--------

A whole ``signoff`` run on the final database, with the tile's own bench added as an extra
bench, passed every check.

::

    PASS  rtl          6 of 6 items passed, 844 s
            note: not a full proof: 4 of 9655 compare points rest on 20000 random cycles (g_hidden[0].carry[17], g_hidden[1].carry[17], g_hidden[2].carry[17] and 1 more)
    PASS  drc          3 of 3 items passed, 1346 s
            note: the deck ran on 36 of the die's 100 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1492 s
            note: survivor 99 (control): rtl/nne_tile.sv:402: '!reset' stuck at 1, in the logic of hidden_valid_copy
    SIGNOFF PASS nne_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================== ============== ==============
figure                          first run      this run
=============================== ============== ==============
rtl                             open, 384      pass
setup slack, SS                 +22.6 ps       +20.2 ps
hold slack, FF                  +3.3 ps        +2.7 ps
power                           11.37 mW       11.43 mW
IR drop, VDD                    0.23%          0.26%
synthesized cells               28,073         28,409
=============================== ============== ==============

Four compare points of the proof, the top carry bit of each hidden sum, rest on random
cycles rather than a proof, which the check allows. drc ran on 36 of the 100 windows, as
the tool draws them. The figures are in runs/signoff.csv.
