Release 1.3
===========

Release 1.3 is the layout of commit 6c3faeb. It lays out both levels again from a clean flow run,
with no ECO, to take in three mends of release 1.2: the tile's output carry bits at ``HIDDEN``
2 and 3, an AXI4-Lite access that acted without its handshake as ``cfg_rst_n`` fell, and
``scan_en``, which no mode timed. No ECO script or metal patch was written for it.

Causes and fixes
----------------

**Slicer at HIDDEN 2 and 3.** The tile registered bits 2 to 14 of each output carry row, bounds
read off the ``HIDDEN`` = 4 synthesis. The output tree has 3*HIDDEN+1 rows, and with 7 or 10
rows carry bit 1 can be 1, so a sum equal to a threshold, or 1 above it, reached the slicer 2
low and came out one level low. The bounds now come from a walk of the same Wallace tree over
the bits that can be 1 in its rows, which gives bits 1 to 12, 1 to 13 and 2 to 14 for ``HIDDEN``
2, 3 and 4. A SAT proof in Yosys on the elaborated RTL showed every left-out bit constant at each
size, and fails on release 1.2's RTL at ``HIDDEN`` = 2. At ``HIDDEN`` = 4 the synthesized
netlist is byte for byte release 1.2's, so the tile's function and cells are unchanged.
``make bench-tile-hidden`` runs the tile's bench at all three sizes with thresholds at y-1, y
and y+1 of the output sums. On release 1.2's tile it reads::

    MISMATCH cycle 31 (31300) cand_data: expected 67777f7b, actual 67777e7b
    FAIL HIDDEN 2 tile_slicer_equal_h2
    MISMATCH cycle 37 (37300) cand_data: expected f0b0f03c, actual f030f03c

**Access without a handshake.** The slave's WRITE and READ states acted on the address, data
and strobes that they saw, whether or not the handshake had taken place. With ``cfg_rst_n``
falling between H-1 and H, AWREADY and WREADY fell at once, the master in reset cleared its
address and data, and the slave wrote zero into the low half of word 0 of SRAM 0, or turned a
LOAD into that write. Both states now return to IDLE while ``port_enable`` is low, and RDATA
loads only with it high. The new run ``cfg_reset_handshake`` offers writes, LOADs and ID reads
so, with the master's address and data cleared or kept. On release 1.2's slave it reads
``s_axil_rdata: expected 00000000a5a51cb6, actual 0000000000000000``, and its read part fails on
a slave that loads RDATA without ``port_enable``.

**scan_en.** Func held ``scan_en`` at 0, both shift files held it at 1, and the flow freed it in
func only to set a false path from it. On the placed tile of release 1.2's flow its net was a
chain of 17 fanout buffers, 2.07 ns from the pin at SS, which would have missed the shift
budget by 181 ps at ideal clocks::

    g_active_symbol[0].weight[20]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R) 4887.01 5068.30 -181.29 (VIOLATED)

Shift now leaves ``scan_en`` free, since a tester lowers it for a capture cycle at the shift
period, and sign-off times it to every scan flop and clock gate. The flow has only the
functional clock, so it gives ``scan_en`` the shift budget over five cycles of ``clk`` in place
of the false path, and over two cycles of ``cfg_clk`` at the top's AXI4-Lite registers. Our
first top run missed that second part: the five-cycle hold allowance, counted in ``clk``
periods against ``cfg_clk`` edges, asked for 4 ns of hold at those registers, and global route
strung chains of 30 hold buffers on their scan enables before we stopped it. Repair then built
a tree, and the tile's ``scan_en`` paths reach their flops in about 720 ps.

**Two misses of the top's first sign-off.** Port skew read 52.9 ps at SS against 50. Stitching
had made ``u_profile_loader.cfg_commit`` the last flop of chain 17, so it is a port register of
``scan_out[17]`` in func, and it sits on the loader's early clock branch::

    fail port_skew/func/SS/clk: 0.05289 ns (at most 0.05), u_profile_loader.cfg_commit$_DFF_P_/CLK at 0.4743, mean 0.5272; 1 of 324 port registers over

The ECO swap stage now finds the registers at the chains' ends, and where one is more than
45 ps early it moves the two buffers above it on its clock path to the slower threshold, which
moves no wire. Here that took the loader's two control-clock buffers from BUFx12 LVT to RVT.
The crossings check also failed, since with ``scan_en`` free it searches the reset
synchronizers in shift too, where the reset [[crossing]] named func only. It now has an entry
for shift as well. We reran the swap, final and GDS stages and the top's sign-off.

How it was built
----------------

The tile ran from synthesis to its views in one ``make -f flow/Makefile BLOCK=nne_tile final
views`` on eight threads, and the top likewise to GDS, then again from its swap stage after the
fix above. The hand-off views, the sign-off runs with ``--record``, our own checks and the
read-back ran as separate commands, the ones that ``make signoff`` runs, and the views went
under ``views/`` before each level's sign-off so that ``rebuilt`` compares them. The section
on the build from a clean checkout, at the end of this record, repeats all of it as one
command.

Sign-off
--------

::

    SIGNOFF PASS nne_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF PASS lualaba_nne: 30 passed; not applicable: frozen, antenna, faults, record

Some of the items::

    nne_tile setup/func/SS | 0.011714 ns (at least 0), g_active_neuron[2].weight[61]$_DFF_P_/QN to g_hidden[2].sum[10]$_DFF_P_/D
    nne_tile hold/func/FF | 0.002177 ns (at least 0), g_output_candidate[2].g_symbol[1].sum[7]$_DFF_P_/QN to ...stored[0]$_DFF_P_/SI
    nne_tile setup/shift/SS | 1.0085 ns (at least 0), scan_en to u_core_gate.u_cell/SE
    nne_tile port_skew/shift/SS/clk | 0.026732 ns (at most 0.25), 0 of 3158 port registers over
    lualaba_nne port_skew/func/SS/clk | 0.039006 ns (at most 0.05), u_profile_loader.cfg_commit$_DFF_P_/CLK at 0.4884, mean 0.5274
    lualaba_nne port_skew/shift/SS/clk | 0.08275 ns (at most 0.25), 0 of 1181 port registers over
    lualaba_nne drop/VDD 1.2014 %, drop/VSS 1.4404 % (at most 2)

Both runs wrote their figures with ``--record``, so ``record`` compared nothing. The tile's
control mutants are caught at 95%, 85% by its own bench alone, and the top's at 95%, with
survivors tile 99 and top 99. Flat timing passed in both modes at SS and FF, scan shift
through all 18 chains, our targets check (tile utilization 57.5%) and the hold-buffer report.

Figures
-------

==================================== ============================== ==============================
figure                               release 1.2 (6ffc13e)          release 1.3 (6c3faeb)
==================================== ============================== ==============================
tile cells, synthesized and routed   28,409, 30,579                 28,409, 30,616
top cells, synthesized and routed    5,134, 9,932                   5,202, 9,872
routed tile utilization              57.5%                          57.5% (4,577 um2)
tile setup at SS, hold at FF         +13.8 ps, +4.0 ps              +11.7 ps, +2.2 ps
tile port skew at SS                 25.5 ps                        26.5 ps
tile hold buffers                    1,254                          1,250
tile registers' clock at SS          255.8 to 309.0 ps              262.5 to 315.8 ps
top setup at SS                      +29.8 ps                       +15.9 ps
top hold                             +7.6 ps at FF                  +1.8 ps at SS, +11.0 ps at FF
top hold cells                       1,371                          1,237
``scan_en`` in shift, tile           not timed                      setup +1,009 ps, hold +17.3 ps
``scan_en`` in shift, top            not timed                      setup +1,397 ps, hold +32.1 ps
flat setup at SS                     +13.8 ps                       +11.7 ps
flat hold at SS and FF               +16.3 ps, +7.6 ps              +1.8 ps, +2.2 ps
flat timing on port paths, worst     +13.4 ps                       +13.5 ps
late enable at the gate, SS, FF      +128.8 ps, +331.7 ps           +165.5 ps, +362.0 ps
static IR drop, tile                 0.28%, 0.34%                   0.26%, 0.32%
SLVT share of the block              1.9%                           2.1%
==================================== ============================== ==============================

The tile's hold buffers and clock arrivals are from scripts/hold_buffers.tcl and
scripts/clock_report.tcl on the final tile, the top's hold cells from ``make hold-buffers``.
Flat timing now times ``scan_en`` in shift as well, and its worst hold between registers, +1.8
ps at SS, is the top's scan link from ``g_current[7].group[8]`` to ``history[31]``, which
sign-off reads alike. The top's setup fell from +29.8 to +15.9 ps, still on the bank-to-``choice``
paths, and we did not look further into it.

What was not checked
--------------------

The power targets pass, with idle at 5.2% and line rate at 84.6% of full load (6.75, 110.81 and
130.96 mW of standard cells at TT). The read-back, ``make handoff-check``, passed 22 of 22 views,
with the ``cfg_clk_out`` arc at 4 fF of 459.9 and 535.4 ps at SS, 0.1 ps from the netlist.

The ``HIDDEN`` = 2 and 3 tiles are checked by simulation and by the proof of their constant
bits only. They are not synthesized or laid out. The ECO route stage reads the constraints
without the top's margins, so its log reports the cfg_clk registers' wrong hold allowance as
a worst hold slack of -3824.8 ps. It repairs hold between ``clk`` registers only, so the figure
changed nothing, and sign-off reads those paths with their true edges.

Build from a clean checkout
---------------------------

We cloned the repository at commit 18edae8, whose flow and RTL inputs are those of 6c3faeb,
linked ``build/`` to an empty folder and ran ``make signoff SIGNOFF_THREADS=8`` with an empty
HOME. It ended with ``signoff: every step passed`` after 4 hours 12 minutes. CI ran beside it
for its first 18 minutes, and the release-bar runs below from 04:08 to 04:44 (tile) and 04:52
to 05:45 (top), so some steps took longer than on an idle machine.

=============================================== ============== ==========
step                                            machine clock  minutes
=============================================== ============== ==========
tile flow to its final database, views          01:57 to 02:54 57
tile hand-off views                             02:54 to 02:56 2
tile sign-off, beside the top's flow            02:56 to 03:11 15
top flow to GDS (ECO route 67 minutes)          02:56 to 04:47 111
top hand-off views                              04:47 to 04:52 5
top sign-off (DRC 44 minutes)                   04:52 to 05:37 45
our own checks, side by side                    05:37 to 06:04 27
hand-off read-back                              06:04 to 06:09 5
=============================================== ============== ==========

Every database of both levels, from the floorplan to ``6_final.odb``, is byte for byte the one
of the separate runs above. The GDS files differ only in their time stamps (a KLayout
comparison of both levels finds them identical), and the SPEF files in their ``*DATE`` line.
The Liberty, LEF, SDC and netlist views equal those under ``views/``. The sign-off runs had no
``--record`` this time, so ``record`` compared their figures with runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2668 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults
    CHECK flat timing: all sessions pass
    CHECK scan shift: all chains pass
    CHECK targets: all pass
    CHECK power targets: all pass
    CHECK hand-off read-back: 22 of 22 views pass
    signoff: every step passed

The logs of our own checks equal those of the separate runs line for line, so every figure
above stands for this build too.

The mutant draws moved a little. In the tile's run of this build the tool set control mutant 99
aside by rule and caught 20 of 20 (90% by the tile's own bench), where the separate run left it
a survivor at 19 of 20. The top's draw caught 30 of 30 and 19 of 20, with survivor 99 as
before.

Release bars
~~~~~~~~~~~~

``make signoff`` passes no ``--release`` by default, so we ran both levels' sign-off again with
``--release`` on the same build, each into a folder of its own (``signoff_release``), the tile
on eight threads and the top on six::

    signoff run signoff/nne_tile.toml -j 8 --release --out build/nne_tile/signoff_release
    signoff run signoff/lualaba_nne.toml -j 6 --release --out build/lualaba_nne/signoff_release

=========== ===================== ============================================================
level       verdict               mutants at the release bars
=========== ===================== ============================================================
tile        SIGNOFF PASS, 28      100% of 30, 85% of 20 (bar 70%), survivors 90, 96 and 99
top         SIGNOFF PASS, 31      100% of 30, 95% of 20 (bar 70%), survivor 99
=========== ===================== ============================================================

At the release bars the tile's second bench does not count, so mutants 90 and 96 survive there
as runs/verification.rst explains. No fault is listed in either configuration, so the
release-only fault runs had nothing to do.

CI passed 16 of 16 steps on 18edae8 in a clean clone with an empty HOME, in 18 minutes.
