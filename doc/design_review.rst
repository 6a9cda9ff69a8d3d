Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who reported only faults that they could show with a concrete case. A
second reading of the plan against the requirements added the cases RC-1 and RC-2. The
table keeps each finding, how the plan was changed, and the test or run that covers it.
The CL rows are findings of the layout runs, each with the run record that covers it.
The CK rows come from a reading of the tile's clock plan, written by script for release
1.1, by a reader who again had only the requirements and the plan. The FP rows come from a
reading of release 1.2's floorplan, before the release was built, by a reader who also had
only the requirements and the plan.
Test names are runs of the top-level bench (``+test=NAME``), and run records are in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 8 30 9 30 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A commit changes the zero pattern of the weights while words flow, or the first LOAD meets arbitrary active weights. The operand register of a weight that becomes nonzero keeps an old sample.
     - moderate
     - Every operand gate is also open for the word that carries the commit token, and the nonzero flags are registers copied by the token.
     - ``weight_switch``: weight-set switch in mid-traffic with weights going from zero to nonzero, and a first LOAD with words flowing
   * - DR-2
     - A lone write of an SRAM high half writes a stale low half, since the macro has no write mask.
     - moderate
     - Every 32-bit SRAM write is a read-modify-write of its 64-bit word.
     - ``sram_halves``: single-half writes in both orders, read back and loaded
   * - DR-3
     - With ``cfg_clk`` stopped during ``cfg_rst_n``, the synchronously reset slave never resets: a frozen request writes during reset and a stale AWREADY loses the first write after it.
     - serious
     - The divider is held only while both resets are asserted, the slave's ready and valid outputs are masked by its reset synchronizer, and the core ignores requests until that side has left reset.
     - ``cfg_reset``: ``cfg_rst_n`` alone from AWREADY high, BVALID pending and a waiting SRAM write, with an access in the first cycle after release; the four-state run after reset
   * - DR-4
     - A core reset in the middle of a commit leaves a tile with one profile's partial sums and another's biases.
     - serious
     - A core reset completes a commit that has entered the tiles, and ``cfg_commit`` and the tiles' reset leave the top through matching register stages.
     - ``core_reset``: a core reset in each cycle of a token's travel, STATUS and decisions checked after release
   * - DR-5
     - Windows aligned to the previous word made 29 decisions of a word wait for the next valid word, about 40 cycles after a long gap.
     - serious
     - Windows are aligned to the current word, so only its last three samples wait for the next one.
     - ``gaps``: long gaps with the latency of every decision checked, and ``FIGURE latency_cycles``
   * - DR-6
     - A tile sized from the synthesized netlist misses 58% once scan and routing grow the cell area.
     - serious
     - The tile outline is the scan netlist's cell area times 1.24 over 0.58, frozen only after a placed, repaired and clock-tree run.
     - the floorplan check's utilization of the placed and routed tile, recorded in runs/
   * - DR-7
     - A 45 um strip cannot hold a 42 um SRAM with its halo, and an SRAM under tile 7 has about 390 strip nets crossing it on M6.
     - moderate
     - The strip is at least 48 um, each SRAM sits under the middle of its half, mirrored to face its loader, and M6 over it is kept for the strip buses.
     - the floorplan check (macro orientation and position) and the top's global-route overflow, recorded in runs/
   * - RC-1
     - A reset asserted just before an edge clears the synchronizer at once, and logic reset straight from it can change SRAM controls inside their setup window, or let the tiles see a reset that the loader misses.
     - serious
     - Each synchronizer output passes two more ``clk`` flops before it drives a synchronous reset, a request mask or the divider hold, so a whole domain enters reset at one edge. The AXI4-Lite ready and valid outputs are masked by a second synchronizer of ``cfg_rst_n`` on ``cfg_clk``, which clears at once and releases only after the slave has been reset.
     - ``cfg_reset`` and ``core_reset``: resets asserted 10 ps before an edge during a read-modify-write and during a commit
   * - RC-2
     - Words that arrive before the first LOAD drive the tiles' arbitrary active coefficients and leave a random ``prev`` for the first configured word.
     - moderate
     - Input words are dropped until the first commit after power-up. The flag survives a reset of either domain alone and is cleared only while both are asserted.
     - ``weight_switch``: words flowing before and through the first LOAD, with the first decisions checked bit for bit
   * - CL-1
     - The tile outline from the scan netlist's area times 1.24 came out at about 1.13 on the routed tile, so the routed tile held 53.4% and left its north eighth empty.
     - moderate
     - The core is sized from the routed tile's own cells and taps, 80 double rows (172.80 um), where the routed tile holds 57.7%, and the targets script and the floorplan check judge the band of 57% to 58%.
     - runs/tile_route_5.rst, and the two checks' self-tests on each side of the band
   * - CL-2
     - Two nets of the top reached 396 and 331 ps at SS against 320, because slew was repaired only before the hold repair moved their cells.
     - moderate
     - The route stage repairs slew and hold again after its incremental reroute, and an ECO route stage adds repeaters and stronger drivers on the routed database.
     - runs/top_eco_1.rst and runs/top_route_7.rst
   * - CL-3
     - A scan link from the ingress registers into the feedback bank lost 27.5 ps of hold from global route to the routed database and missed by 1.7 ps at FF, where no threshold swap could slow it.
     - moderate
     - The ECO route stage puts a delay cell ahead of each endpoint under 5 ps at FF.
     - runs/top_eco_1.rst and runs/top_route_7.rst
   * - CL-4
     - The tile views carry none of the tile's derates, so flat timing read hold up to 55 ps worse than the views at SS and 27 ps at FF, and missed by 8.1 ps.
     - serious
     - The top's flow repairs hold with an early derate on the views' delays and 1.20 on their checks, which cover the measured gap at both corners. The derate was 0.85 until release 1.1 took it to 0.90, which covers the largest gap measured on release 1.1's tile (31.1 ps at FF).
     - runs/own_checks_6.rst and runs/view_gap_2.rst
   * - CL-5
     - Flat timing left port paths unjudged, and counted its port budgets from a mean that took in the tiles' registers, where the enable of ``g_current[5]``'s clock gate read -18.9 ps.
     - moderate
     - The flat session counts the budgets from the mean of the top's own registers, as sign-off does, and judges port paths.
     - runs/own_checks_6.rst
   * - CL-6
     - Most of the tile's hold buffers sat on scan links between flops of different clock gates, whose clock branches part at the root.
     - moderate
     - Each chain finishes one clock gate's flops before it moves on. Four tile trees were judged at the tree stage.
     - runs/tile_clock_2.rst and runs/top_route_7.rst
   * - CL-7
     - The tile views' setup and hold checks are single figures, taken at the edge of an x4 driver, and a 142 ps edge at a tile pin cost 70 ps of setup inside the tile that the top could not see.
     - serious
     - Every tile input carries a 60 ps limit in the views, which the top's repairs and sign-off meet, and the top's repairs take a setup allowance into the tiles for the derates the views leave out, 40 ps until release 1.1 and 30 ps since, against a measured gap of 29.3 ps.
     - runs/top_route_8.rst and runs/own_checks_7.rst
   * - CL-8
     - The flow read the SDC before any parasitics, so each port budget counted from a register picked on wireless timing, 51 ps from the mean that sign-off counts from.
     - moderate
     - Each routed session reads the constraints again once its parasitics are in.
     - runs/top_route_8.rst
   * - CL-9
     - The 80-row tile routed with five pins up to 342 ps at SS against 320, because the tile's route stage repaired slew without a margin and not after its hold repair.
     - moderate
     - The tile's route stage repairs slew with a 20% margin, and again after the hold repair, as the top's does.
     - runs/tile_route_5.rst
   * - CL-10
     - The tree stage's ``insert_clock_delay`` creates each tile's clock delay buffer at the tile's origin, and legalisation moved tile 2's 38 um from its clock pin, which then read 93.1 ps at SS against 60.
     - moderate
     - The tree stage places each tile clock delay buffer 3 um below the tile's clock pin, and the ECO route stage moves one that lies more than 20 um from its pin.
     - runs/top_clock_3.rst and runs/top_route_10.rst, where the worst tile pin reads 51.7 ps at SS and the top signs off
   * - CL-11
     - The port registers were centred on the mean at the tree stage, with placement parasitics, and the routed top read port skew 56.7 ps at SS against 50.
     - moderate
     - The ECO route stage measures the port registers on the routed parasitics and delays or advances those more than 25 ps from the mean.
     - runs/top_route_10.rst, port skew 36.0 ps at SS
   * - CL-12
     - Sign-off times shift from its own mean, about 20 ps earlier than func's, so the sample inputs' hold read -6.1 ps in shift at SS while the flow judged them in func.
     - moderate
     - The ECO route stage repairs every endpoint reached from the sample inputs to 15 ps of hold at SS.
     - runs/top_route_10.rst, hold +5.2 ps at FF and +7.0 ps at SS in both modes
   * - CL-13
     - The hold repair's logs reported 47% to 62% of the hold buffers it made, since the installed OpenROAD resets its count when it rolls back a buffer, which also disables ``-max_buffer_percent``.
     - minor
     - The hold-buffer report counts the database's cells and never reads the logs.
     - runs/top_hold_buffers_1.rst
   * - CL-14
     - The ECO route reroutes every signal wire, and the threshold-swap stage after it judged setup on the tiles' views alone, so flat timing read -2.0 ps at SS into tile 7's window registers on a database that sign-off passed.
     - moderate
     - The threshold-swap stage keeps the flow's setup allowance into the tiles, as the stages before the reroute do.
     - runs/top_route_10.rst and runs/own_checks_8.rst, flat setup +8.2 ps at SS
   * - CL-15
     - The bump map dropped the VSS column on the westmost strap, whose pads would reach 0.44 um past the die, so the west edge was fed from 50.76 um and the top's VSS drop read 1.94% against a share of 2.0%.
     - minor
     - A pad that would reach past the die edge moves inward while its strap stays under it, which gives 55 VSS bumps.
     - runs/top_ir_1.rst, VSS drop 1.39% on the same database
   * - CL-16
     - A slew buffer that the ECO route puts on a tree net moves the clock of every register below it, after the port registers were centred. On the release 1.1 top a buffer halfway along a 192 um tree net took 32 sample registers 74.7 ps ahead of the mean, and a scan link after them to -19.9 ps of hold at FF.
     - serious
     - The ECO route runs a second pass on its own routed result when a port register lies more than 45 ps from the mean or a clk hold endpoint misses.
     - runs/top_clock_6.rst, port skew 49.0 ps at SS and hold +6.6 ps at FF
   * - CL-17
     - The top's detailed route ran in the session that had computed pin access before the repairs at global route, and went to the access points of cells' first sites after the repairs' legalization had moved them. Detailed routing then stopped on pins it never reached (DRT-0206), on 24 nets in one trial.
     - serious
     - The detailed route runs in a session of its own, with pin access computed afresh and a full global route ahead of it. The same database that had failed passed the router's first iteration that way.
     - runs/top_hold_buffers_3.rst, routed with 0 markers

   * - CK-1
     - The x4 buffer that stands in for the root gate on the ungated branch was taken at 18 to 25 ps against the gate's 50 ps, and an x4 cluster buffer on eight ungated registers at 47 to 105 ps ahead of a gated tap, outside the plan's window and the port-register limit.
     - moderate
     - No change. At the tree stage the x4 stage reads 48.0 ps against the gate's 49.8 ps at SS, since it drives the x16 column root as the gate does, and on the routed tile the ungated registers lie at 265.0 to 295.9 ps at SS and 169.4 to 189.7 ps at FF, inside the gated registers' 271.6 to 313.2 ps and 165.1 to 195.8 ps.
     - runs/tile_clock_3.rst and the tile's sign-off port skew of 25.5 ps at SS (35.5 ps in release 1.0)
   * - CK-2
     - A fine gate driving its registers itself gives them slow clock edges, since an ICGx1 is weak. Found at the tree stage: 129 ps at SS on a gate with six registers spread over 30 um, against sign-off's 60 ps at TT.
     - moderate
     - A gate with 12 registers or fewer drives them through one x4 buffer beside it, and a larger one drives only the root of its leaf tree. The worst register clock pin then read 46.7 ps at SS at the tree stage.
     - runs/tile_clock_3.rst and the tile's sign-off, clock slew 34.7 ps at TT
   * - CK-3
     - ``cfg_clk_out`` was fed from the root of the ``cfg_clk`` tree, so it left the block ahead of the ``cfg_clk`` registers that the AXI4-Lite budgets count from. Measured on release 1.0: the port at 469 ps and the registers' mean at 599.5 ps at SS, 130 ps apart, which a master clocked by ``cfg_clk_out`` would have to hold its outputs through.
     - serious
     - The tree stage connects ``cfg_clk_out`` to the net of the ``cfg_clk`` tree nearest the port whose arrival lies within 10 ps of that mean.
     - The top's tree stage log (``cfg_clk_out from``), where the chosen net lay 8.5 ps from the mean and 6 um from the port, and the top's sign-off of runs/top_clock_6.rst, which passes with it.
   * - CK-4
     - A scan link between flops on two taps that part after the trunk needs some 90 ps of hold at SS with the derates, more than a flop's clock-to-output.
     - minor
     - No change to the order. The chains already finish each gate's flops before moving on, so such a link occurs once per gate change, and the tile's hold repair covers it. The hold-buffer report counts 119 hold buffers ahead of scan inputs in the tile, against 220 in release 1.0.
     - runs/tile_clock_3.rst, hold-buffer table of the tile
   * - FP-1
     - The 77-step tile core (7,904 um2) leaves only 22 um2 between the 4,562 um2 that a tile had routed with and the band's upper edge, while two outlines had already differed by 26 um2, and release 1.1's 4,588 um2 would give 58.05%.
     - moderate
     - The 77-step tile was routed and held 4,586 um2 (58.02%), which confirmed the case. Two cores near the band's middle were then routed side by side, and the tile is 46.656 x 170.64 um (108 sites by 79 steps), which routed at 57.5% with 37 um2 of room below and 43 um2 above. The plan's sizes section gives the table.
     - runs/tile_outline_1.rst and ``make targets``, routed utilization 57.5%
   * - FP-2
     - The plan gave the bumps' pitch but no rule for where their rows lie. Rows from the die's south edge leave the north edge over 50 um from a VDD bump, and release 1.1's rows kept on a lower die would put the eastmost VDD pad into the keep-out.
     - moderate
     - The plan states that the rows are symmetric about the die's middle and gives their positions on this die (VSS at 12.59 + 50i um, VDD at 37.59 + 50i um), and that no pad may reach into the keep-out. Deriving the map found a further case: the narrower die ends short of VDD's eleventh strap, which left the east edge 51 um from VDD. ``bumps.tcl`` now gives a rail's eastmost strap bumps when its bumped straps end more than 30 um short of the edge, which restores 44 VDD bumps.
     - The top's sign-off ir check with the new map, 1.30% on VDD and 1.44% on VSS
   * - FP-3
     - The plan gives no current or grid figures from which the 1.0% and 2.0% shares of the drop can be checked.
     - moderate
     - No change to the shares. The drop is measured at both levels in every sign-off run, per rail, and runs/release_1_2.rst gives the figures beside release 1.1's.
     - The sign-off ir checks, tile 0.28% and 0.34%, top 1.30% and 1.44%
   * - FP-4
     - Nothing in the plan kept rows, taps and wires out of the keep-out, and the 30 um east column runs the whole die height.
     - minor
     - The floorplan script already cut the rows at the keep-out and put placement and routing blockages over it on M1 to M9. The plan now says so.
     - ``make targets``, 0 cells and 0 signal nets in the keep-out
   * - FP-5
     - The west column's width was not given, so tile 0's place and the ``clk`` port's place beside SRAM 0 could not be derived, and the path from the west column to tile 7's window pins may exceed the 350 um that the 0.6 ns budget was sized for.
     - minor
     - The plan gives the 10 um west column and the tiles' first x of 12.528 um, and the integration notes give every macro and pin position. The window paths to tile 7 are timed by sign-off against the tile pins' budget.
     - The top's sign-off, setup +29.8 ps at SS over every path into the tiles
   * - FP-6
     - The plan's 560 ps mean was read as the latest tile pin plus the tile's latest register, which would put 360 ps inside the tile, over its 340 ps limit.
     - minor
     - The plan now gives both parts for release 1.2: the latest tile pin at 201 ps and the tile view's insertion delay of 317 ps, against a mean of 551 ps after the port registers are set.
     - The top's tree stage log and runs/top_clock_7.rst

Release 1.1 asks for a designed clock tree in the tile and the savings that follow at the top.
Each of its items has a row here with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 32

   * - item
     - asked
     - state
     - covered by
   * - R11-1
     - The tile's tree drawn by script above the clock gates, every register at most 340 ps at SS, no delay buffers on the ungated branch, skew no worse than release 1.0's.
     - met
     - runs/tile_clock_3.rst, registers at 265 to 313 ps, skew 48.1 ps (60.5), no delay buffer
   * - R11-2
     - The top's registers' mean at most 600 ps at SS, the trunk to the tile pins derived, and the view allowances sized to the measured gap.
     - met
     - runs/top_clock_6.rst, mean 535.5 ps (728), runs/view_gap_2.rst for the gap, and runs/top_hold_buffers_3.rst, where the top is built with 0.90, 1.20 and 30 ps and flat timing passes
   * - R11-3
     - The top's hold buffers at most 3,200 in the final database, by class.
     - met
     - runs/top_hold_buffers_3.rst and runs/release_1_1.rst, 1,314 (4,774), with HB delay cells for hold repair, and runs/top_hold_buffers_2.rst for the trials before
   * - R11-4
     - Standard-cell power at full load below release 1.0's 160.77 mW, with idle and line rate within 15% and 90% of it.
     - met
     - runs/release_1_1.rst, 131.36 mW (160.77), idle 5.2%, line rate 84.6%
   * - R11-5
     - Both levels signed off with ``--record``, then one release build from a clean checkout.
     - met, except our targets check on the tile's utilization (signoff/pending)
     - runs/release_1_1.rst, commit f35cc28, SIGNOFF PASS at both levels with the release bars, read-back 20 of 20

Release 1.2 derives the tile's outline again from release 1.1's routed tile, shrinks the die
to it, fixes the top's late clock branches and adds the ``cfg_clk_out`` arc. Each of its
items has a row here with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 32

   * - item
     - asked
     - state
     - covered by
   * - R12-1
     - The tile's outline derived again for a routed utilization of 57% to 58%, the choice between height and width written in the plan, registers at most 340 ps at SS, no delay buffers on the ungated registers' nets, register skew at most 60.5 ps, and a whole sign-off run with ``--record``.
     - met
     - runs/tile_outline_1.rst, 57.5% in a core of 46.656 x 170.64 um, registers at 255.8 to 309.0 ps, skew 53.2 ps, SIGNOFF PASS with 27 checks, 1,254 hold buffers (1,499)
   * - R12-2
     - The die derived from the tile below 106,000 um2, the bump map, the grid and the drop analysed again, a whole sign-off run with ``--record``, and at most 1,500 hold cells at the top.
     - met
     - 465.696 x 225.180 um (104,865 um2), the top's sign-off with ``--record`` (SIGNOFF PASS, 30 checks, IR 1.30% and 1.44%), runs/top_clock_7.rst for the 1,371 hold cells
   * - R12-3
     - The cause of the late bank branches and of the late enable of ``g_current[5]``'s gate fixed in the tree, why the swaps stopped at +3.7 ps, and setup and flat setup at SS at least +10 ps with flat hold at FF no less than +3.1 ps.
     - met
     - runs/top_clock_7.rst, setup +29.8 ps, flat setup +13.8 ps, flat hold +7.6 ps, late enable +128.8 ps
   * - R12-4
     - A ``cfg_clk_out`` arc in the top's Liberty at SS and FF that the read-back checks, the allowances kept only as far as the measured gap needs them, and the views rebuilt and committed.
     - met
     - the read-back's ``arc lualaba_nne SS`` and ``FF`` rows, runs/view_gap_3.rst, views/ at the release commit
   * - R12-5
     - A review of the new floorplan before the build, both levels signed off with ``--record``, then one release build from a clean checkout that passes every step, ``make targets`` included.
     - met
     - FP-1 to FP-6 above, and runs/release_1_2.rst, commit 6ffc13e, every step passed with SIGNOFF PASS at both levels and the read-back at 22 of 22

RC-1 is a timing hazard that zero-delay simulation cannot show directly. The bench runs
assert the resets 10 ps before an edge and check that the design still behaves as the
interface specification says, and the structure (two flops after each synchronizer,
nothing else reset from its output) is what removes the hazard.
