Lualaba-NNE release notes
=========================

Release 1.0
-----------

Release 1.0 is the first hand-off of the Lualaba-NNE hard macro: the tile and the top built
from commit 41397a7, on the RTL frozen at commit fcb77a7 and changed once at 0a5b5e3. One
``make signoff`` built it from a clean checkout in an empty build folder. Both levels end
SIGNOFF PASS with the release bars, the tile with 28 checks and the top with 31, and our own
checks and the hand-off read-back pass on the same databases (runs/release_1_0.rst).

The hand-off is built by ``make handoff`` into ``build/handoff/``. It holds, for the tile and
the top, the GDS (the top's with the tile's layout merged in), the LEF abstract, the final
Verilog netlist, Liberty models at SS and FF for the functional mode, SPEF at SS and FF and SDC
for the functional and scan-shift modes. The text views are also committed under ``views/``.
The integration notes give the outline, pins, supplies, clocks, port budgets and scan.

============================== =========================================
figure                         release 1.0
============================== =========================================
die                            472.608 x 227.340 um (107,443 um2)
tile                           49.68 x 174.96 um, 57.7% routed utilization
clock                          1.0 GHz at SS, setup +15.0 ps at the top
hold at FF                     +5.2 ps at the top, +5.9 ps in the tile
flat timing                    setup +8.2 ps at SS, hold +5.2 ps at FF
static IR drop                 top 1.39% worst, tile 0.27% worst
standard-cell power, TT        10.80 mW idle, 137.69 mW at line rate,
                               160.77 mW at full load
SLVT share                     2.1% of the block's cells
flops behind clock gates       94.9%
============================== =========================================

Open items
----------

* The drop figures hold for the bump map of the integration notes, 44 VDD and 55 VSS bumps. A
  package's bump map must keep those places, or the drop must be analysed again.
* The top's Liberty view has no arc for ``cfg_clk_out``. The forwarded clock is timed from the
  netlist, SPEF and SDC.
* Two mutants survive that no port shows, one in the tile and one at the top
  (runs/verification.rst).
* ``fakeram_256x64`` is an abstract, typical-only model, so every SRAM timing and power figure
  is an estimate, and the SRAMs are taken as 4 mW each.
