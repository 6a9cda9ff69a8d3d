Sign-off of both levels, first whole pass
=========================================

Both levels were run through ``signoff`` on their final databases of commit 2862925 (flow)
and fcb77a7 (RTL). The tile's run was whole. The top's run left out ``drc``, which checks the
top on 226 windows of 10 um and would have taken about two and a half hours at eight jobs.
Both runs met most of their items, and both first failed many checks only on rows of the
pending list that no longer covered a failure. The list was brought up to date from them,
and each level was run once more, the top again without ``drc``.

::

    SIGNOFF PARTIAL lualaba_nne (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Tile
----

A second whole run of the tile, with the list brought up to date, ended OPEN.

::

    SIGNOFF OPEN nne_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are in runs/signoff.csv and runs/tile_route_2.rst. The open ``rtl`` item is the
proof's finding that the 384 activation registers differ from the RTL, which no simulation
has shown.

Top
---

=================== ===================================================================
check               result
=================== ===================================================================
lvs                 pass, with the tiles traced to their pins and the SRAMs as black boxes
routing, placement  pass
grid, macros        pass
equiv, rtl          pass, compared with scan_en and test_mode at 0
mutants             pass, survivor 99 (``u_tile_6.output_valid`` stuck at 1) has no test
levels              open, the tile's run ends OPEN
gatesim, bench      pass
crossings           pass
power               pass, each tile counted with its own run's 11.37 mW
structure           first run: ten AXI4-Lite inputs unread, which the interface specification
                    ignores (address bits 1 and 0, AWPROT and ARPROT); listed as allowed
                    since, and the second run passes
slack               open, see below
electrical          open, 56 pins over the slew limit at SS
clocks              open, port skew 51.7 ps against 50, clock slew 99.8 ps against 60 at TT
ir                  open, 7.13% on VDD and 4.81% on VSS at SRAM 0, against 2.0%
drc                 not run
=================== ===================================================================

The slack items fall in four groups. Setup in func misses by up to 1.033 ns from ``scan_en``
to the clock gates' test enables and the scan flops, at 776 endpoints. The flow reads the
scan ports with no timing of their own paths, since every mode holds them steady, while the
sign-off configuration gives the scan ports 0.2 ns in func so that the chains get hold repair.
So nothing in the flow shortens the ``scan_en`` net to the top's scan flops and gates. The sample inputs miss hold at FF by up to 10.5 ps, and ``cfg_clk_out``
misses its output hold in shift by 103 ps at SS. Every other path meets.

::

    fail setup/func/SS: -1.0333 ns (at least 0), scan_en to u_feedback.g_bank[7].u_bank_gate.u_cell/SE; 776 of 4974 endpoints miss
    fail hold/func/FF: -0.04984 ns (at least 0), scan_en to u_ingress.g_current[5].group[0]$_DFF_P_/SE; 18 of 4974 endpoints miss
    fail output_hold/shift/SS: -0.10311 ns (at least 0), clk to cfg_clk_out; 1 of 125 endpoints miss
    fail hold/shift/FF: -0.010518 ns (at least 0), s_axis_smp_tdata[162] to u_ingress.g_current[5].group[2]$_DFF_P_/D

=============================================== ============== ==============
worst slack, paths not from scan_en             SS             FF
=============================================== ============== ==============
setup, func (u_tile_7/win_data[49])             +17.1 ps
hold, func (s_axis_smp_tdata[162])              +4.2 ps        -8.2 ps
hold, shift (cfg_clk_out)                       -103.1 ps      -64.1 ps
=============================================== ============== ==============

What failed or went unchecked
-----------------------------

* The IR drop at SRAM 0 was not diagnosed beyond the floorplan log's 110 PDN-0110 warnings,
  which say that pdngen put no M4 to M5 via between the core's straps and that SRAM's
  stripes at x 126.79 um.
* The top's drc was not run, nor the top's whole run with it, so the top has no verdict.
* The fixes are not made. ``scan_en`` needs its own timed buffer tree, or a func budget
  that matches how the tester drives it, with the reason written down. The sample inputs need
  hold buffers that the ECO cannot route today. ``cfg_clk_out`` in shift needs a look at how
  its output budget counts the mux.
* Flat timing (runs/own_checks_2.rst) disagrees with the view-based top by 143 ps on the path
  into ``u_tile_7/win_data[49]``, which the view-based run passes.
