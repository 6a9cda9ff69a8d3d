Lualaba-NNE interface specification
===================================

This document gives what is seen at the block's ports and registers, to the cycle. The
function, number formats and coefficient layout are in the Lualaba-NNE specification,
and the reference model follows both documents.

Cycles are counted in rising edges of ``clk``. A rising edge of ``cfg_clk`` (a cfg edge)
is a ``clk`` edge before which the divider register ``div`` was 0 and ``hold`` was low.
``cfg_clk_out`` is high only in the first half of the ``clk`` cycle after a cfg edge, so it
is low whenever ``clk`` is low. A register "at edge e"
takes its new value at e from the values that its inputs had just before e.

Top ports
---------

========================= ===== ====== ========== ===============================================
port                      dir   width  edge       function
========================= ===== ====== ========== ===============================================
``clk``                   in    1      south      core clock, 1.0 GHz
``rst_n``                 in    1      south      core reset, asynchronous, active low
``cfg_rst_n``             in    1      south      AXI4-Lite reset, asynchronous, active low
``s_axis_smp_tdata``      in    256    west       32 samples, sample 0 in bits 7 to 0
``s_axis_smp_tvalid``     in    1      west       sample word valid, no TREADY
``m_axis_dec_tdata``      out   64     east       32 decisions, decision k in bits 2k+1 to 2k
``m_axis_dec_tvalid``     out   1      east       decision beat valid, no TREADY
``s_axil_awaddr``         in    13     south      write address
``s_axil_awprot``         in    3      south      ignored
``s_axil_awvalid``        in    1      south
``s_axil_awready``        out   1      south
``s_axil_wdata``          in    32     south
``s_axil_wstrb``          in    4      south
``s_axil_wvalid``         in    1      south
``s_axil_wready``         out   1      south
``s_axil_bresp``          out   2      south
``s_axil_bvalid``         out   1      south
``s_axil_bready``         in    1      south
``s_axil_araddr``         in    13     south      read address
``s_axil_arprot``         in    3      south      ignored
``s_axil_arvalid``        in    1      south
``s_axil_arready``        out   1      south
``s_axil_rdata``          out   32     south
``s_axil_rresp``          out   2      south
``s_axil_rvalid``         out   1      south
``s_axil_rready``         in    1      south
``cfg_clk_out``           out   1      south      ``cfg_clk`` forwarded to the AXI4-Lite master
``scan_en``               in    1      south      scan shift enable, also the clock gates' test enable
``test_mode``             in    1      south      selects ``clk`` for ``cfg_clk``
``scan_in``               in    18     south      scan chain inputs
``scan_out``              out   18     south      scan chain outputs
========================= ===== ====== ========== ===============================================

The AXI4-Lite ports are timed against ``cfg_clk`` and the rest against ``clk``. In
functional operation ``scan_en`` and ``test_mode`` are low. ``scan_out`` is low in the
RTL, and chains are stitched after placement.

Tile ports
----------

All tile ports are registered inside the tile, and every pin is on the south edge.

================== ===== ====== =========================================================
port               dir   width  function
================== ===== ====== =========================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, active low, from the top's ``tile_reset``
``win_data``       in    80     window, position i in bits 8i+7 to 8i
``win_valid``      in    1      window valid
``cfg_data``       in    64     configuration word
``cfg_addr``       in    4      configuration word index
``cfg_write``      in    1      writes ``cfg_data`` to staging word ``cfg_addr``
``cfg_commit``     in    1      commit token for the window of the same cycle
``cand_data``      out   32     c[d][k] at bits 8d+2k+1 to 8d+2k
``cand_valid``     out   1      candidates valid
``scan_en``        in    1
``test_mode``      in    1
``scan_in``        in    2
``scan_out``       out   2
================== ===== ====== =========================================================

A window registered at edge e gives its candidates at edge e+5, so ``cand_valid`` is
high after e+5 for one cycle. ``cand_data`` holds its value when ``cand_valid`` is low.
A staging word is written one edge after the tile registers ``cfg_write``.

Sample and decision streams
---------------------------

A sample beat is taken at every edge at which ``s_axis_smp_tvalid`` is high, the core is
out of reset, and a profile has been committed since power-up (from edge S+45 of the first
load on). Other beats are dropped
without notice, as timing recovery has no TREADY. A beat taken at edge E gives one
decision beat, with ``m_axis_dec_tvalid`` high from edge E+9 to edge E+10, so the receiver
takes it at edge E+10. The latency of every decision is therefore 10 cycles from the beat
that completes its window. ``m_axis_dec_tdata`` keeps its last value while
``m_axis_dec_tvalid`` is low, and it is not reset.

AXI4-Lite
---------

The slave serves one transaction at a time and registers every output. The master must
keep AWVALID, WVALID and ARVALID high until their handshakes, as AXI requires. Byte
address bits 1 and 0 are ignored, and AWPROT and ARPROT are ignored.

Address map
~~~~~~~~~~~

================= ========== ===================================================
address           name       access
================= ========== ===================================================
0x0000 to 0x07FF  SRAM 0     read and write, word 64-bit, halves of 32 bits
0x0800 to 0x0FFF  SRAM 1     read and write
0x1000            LOAD       write the profile index to start a load; reads as 0
0x1004            STATUS     read only
0x1008            ID         read only, 0x4E4E01nn with nn = ``HIDDEN``
0x100C to 0x1FFF  unmapped   DECERR
================= ========== ===================================================

Within an SRAM, the byte address gives the word in bits 10 to 3 and the half in bit 2.
The low half (bits 31 to 0 of the word) is at the lower address.

STATUS
~~~~~~

======== ============== ===============================================================
bits     field          meaning
======== ============== ===============================================================
0        busy           a load is running
1        loaded         a profile has been committed since power-up
6..4     profile        the profile of the last commit, 0 after power-up
others   zero
======== ============== ===============================================================

Responses
~~~~~~~~~

A write is checked in this order, and the first rule that applies gives its response.
Nothing is changed by a write that gets an error, except an SRAM write whose core reset
first acts at H+3.

===== ======================================================== ==========
order condition                                                response
===== ======================================================== ==========
1     address unmapped                                         DECERR
2     WSTRB is not 0xF                                         SLVERR
3     STATUS or ID                                             SLVERR
4     SRAM or LOAD while the core is in reset                  SLVERR
5     LOAD while a load is running                             SLVERR
6     LOAD with WDATA above 5                                  SLVERR
7     LOAD                                                     OKAY, load starts
8     SRAM                                                     OKAY after the write
===== ======================================================== ==========

A read of an unmapped address gets DECERR, and a read of an SRAM while the core is in
reset gets SLVERR, both with RDATA zero. Every other read gets OKAY.

Every SRAM write is a read-modify-write of its 64-bit word, because the macro has no
write mask. So either half can be written alone and in any order, and the other half
keeps its value.

Slave timing
~~~~~~~~~~~~

The slave has the states IDLE, WRITE, READ, WWAIT, RWAIT, BRESP and RRESP, and acts at
cfg edges only.

========= ===================================================================================
state     at a cfg edge
========= ===================================================================================
IDLE      AWVALID and WVALID both high: AWREADY and WREADY rise, go to WRITE. Otherwise
          ARVALID high: ARREADY rises, go to READ. A write wins over a read at the same edge.
WRITE     the handshake: AWREADY and WREADY fall, address, data and strobes are taken and
          checked. An error or a LOAD raises BVALID with its response and goes to BRESP. A
          good LOAD also raises ``load_start`` for one cfg cycle. A good SRAM write raises
          the request to the core and goes to WWAIT. With ``port_enable`` low there was no
          handshake: AWREADY and WREADY fall, go to IDLE.
WWAIT     the engine has acknowledged: the request falls, BVALID rises with OKAY, go to
          BRESP. Otherwise the core is in reset: the request falls, BVALID rises with
          SLVERR, go to BRESP.
BRESP     BREADY high: BVALID falls, go to IDLE.
READ      ARREADY falls and the address is taken and checked. A good SRAM read raises
          the request and goes to RWAIT. Anything else sets RDATA and RRESP, raises
          RVALID and goes to RRESP. With ``port_enable`` low there was no handshake:
          ARREADY falls, go to IDLE.
RWAIT     as WWAIT, with RDATA set from the engine, or to zero with SLVERR.
RRESP     RREADY high: RVALID falls, go to IDLE.
========= ===================================================================================

BRESP, RRESP and RDATA keep their values until the next response. A ``cfg_reset`` at a
cfg edge sends the slave to IDLE and clears every output register, the request and
``load_start``. The outputs AWREADY, WREADY, BVALID, ARREADY and RVALID are ANDed with
``port_enable``, so they fall as soon as ``cfg_rst_n`` is asserted. ``port_enable`` is
cleared at once while ``cfg_rst_n`` is low, and otherwise takes a 1 at each cfg edge
through two flops, so it rises at the second cfg edge after ``cfg_rst_n`` rises.

SRAM engine
~~~~~~~~~~~

The engine runs on ``clk`` and performs the slave's requests on the SRAM that the
address names. It has the states IDLE, MERGE and ACK.

========= ==================================================================================
state     at an edge of ``clk``
========= ==================================================================================
IDLE      the request is high, no load is running, and neither ``core_reset`` nor
          ``cfg_reset`` is asserted: the SRAM reads the word at this edge, go to MERGE.
MERGE     the SRAM's read data is valid. For a write, and while the request is still high
          and ``core_reset`` is low, the SRAM writes the merged word at this edge. The
          addressed half of the read data is kept for the read response. Go to ACK.
ACK       the request is low: go to IDLE.
========= ==================================================================================

A core reset sends the engine to IDLE. The slave sees the acknowledgement in the state
ACK. A write request taken at cfg edge H is therefore read at H+1 and written at H+2, and
the slave raises BVALID at H+4.

Loads
~~~~~

The loader runs on ``clk``. When it is idle and sees ``load_start`` with neither reset
asserted, at edge S, it becomes busy with its counter at 0 and takes the profile index.
While busy it counts up at every edge. The SRAM read of step n (0 to 39) is taken at edge
S+1+n, at SRAM word 192+n for n below 8, else 32p+n-8. The loader registers the data at
S+2+n and drives it to the tiles with ``cfg_addr`` n for n below 8 (to all four tiles of
the half), else ``cfg_addr`` 8+(n-8) mod 8 to tile (n-8)/8 of the half. The tiles register
it at S+3+n and write their staging registers at S+4+n, the last at S+43.

At edge S+44 the loader raises ``cfg_commit`` for one cycle to all eight tiles, leaves
busy, and sets STATUS.loaded and STATUS.profile. The tiles take the token at S+45. A
LOAD whose handshake is at cfg edge H starts at S = H+1, so its commit is raised at H+45.
A core reset clears the loader. While a load runs, the slave's SRAM requests wait.

Resets
~~~~~~

The reset signals are defined in the specification's section on resets. ``core_reset``
acts two edges after the synchronizer's output falls, that is, first at the third ``clk``
edge after ``rst_n`` is asserted, and last at the fourth edge after ``rst_n`` is released.
``cfg_reset`` follows ``cfg_rst_n`` in the same way and acts one edge longer.

Where requests meet
-------------------

Requests can meet at the slave, at an SRAM, at the loader, at the status register and at a
reset. The slave serves one transaction at a time, so two AXI4-Lite requests never overlap
inside the block. They meet only in IDLE, and from there on the engine and the loader share
the SRAMs, the loader and the slave share STATUS, and either reset can cut into any of them.
This section gives the outcome of each such meeting, or says that the order is free.

Each case names the run of the top-level testbench that shows it. The runs are written by the
reference model (``model/cases.py``) into ``tests/cases``, and every one of them runs on the
RTL under ``make bench-top`` and on the synthesized and the final netlists in the sign-off
``gatesim`` check of ``make signoff``. Runs whose names begin with ``tile_`` drive one tile at
its own ports and run under ``make bench-tile``. Below, H is the cfg edge of a write's WRITE
state or a read's READ state, and S is the edge at which a load starts, as in the slave timing
and load sections above. A reset acts at an edge when ``core_reset`` or ``cfg_reset`` is high
just before it.

One SRAM word
~~~~~~~~~~~~~

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
write and read of one word at the   the write goes first, and the read waits in IDLE  ``axil_errors``
same cfg edge (AWVALID, WVALID and  and then returns the written value
ARVALID high in IDLE)
AWVALID without WVALID, or the      the slave waits in IDLE for the pair, and a read  ``axil_errors``
reverse, with ARVALID high          goes first
writes of the two halves of one     each write is a read-modify-write of the whole    ``sram_halves``
word, in either order, and a        word, so the other half keeps its value, and the
rewrite of one half                 last write of a half wins
read with RREADY a few cfg edges    RVALID and RDATA hold, and the slave serves       ``axil_errors``
late                                nothing else until the handshake
=================================== ================================================= ==================

SRAMs during a LOAD
~~~~~~~~~~~~~~~~~~~

The loader and the engine share each SRAM's port without arbitration, because they never
access in the same cycle. The engine starts only while no load runs, and the slave can take a
LOAD only after the previous SRAM access has been acknowledged, so the engine is idle again
well before a load that follows can start. Every run writes its SRAM image before its first
LOAD and so shows this.

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
SRAM write while a load runs        the request waits in WWAIT until the load ends,   ``axil_errors``
                                    then completes with OKAY
SRAM write to a word that the       the load reads the old value, because the write   ``cfg_reset``
running load reads                  waits for the load. Software must finish writing
                                    a profile before its LOAD. In the run the
                                    waiting write is then dropped by ``cfg_rst_n``
SRAM read while a load runs, also   the request waits in RWAIT until the load ends.   ``cfg_reset``
of a word that the load reads       Neither changes the word, so the order of the
                                    two reads is free
=================================== ================================================= ==================

No run completes a write to a word of the running load after that load has ended. The
outcome follows from the same wait as the write in ``axil_errors``.

LOAD during a LOAD
~~~~~~~~~~~~~~~~~~

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
LOAD while a load runs              SLVERR, and the running load goes on unchanged    ``axil_errors``
LOAD with an index above 5, or      SLVERR, nothing starts                            ``axil_errors``
with WSTRB not 0xF
LOAD in mid-traffic, the token on   the token splits the stream, so every word uses   ``weight_switch``,
a valid word or a bubble            exactly one profile and none is dropped           ``pruned``
=================================== ================================================= ==================

STATUS during a commit
~~~~~~~~~~~~~~~~~~~~~~

The loader changes busy, loaded and profile at one edge, S+44, and the slave takes all three at
the one cfg edge of its READ state. So a STATUS read never shows a mix of the two states.

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
STATUS read while a load runs       busy is 1, and loaded and profile still give the  ``axil_errors``
                                    previous commit
STATUS read with H at S+43 or       busy 1 and the previous profile. A read with H    none next to the
earlier, or at S+45 or later        at S+45 or later shows busy 0, loaded 1 and the   commit (see below)
                                    new profile
STATUS read after a core reset      the new profile if the reset acted at S+45 or     ``core_reset``
that comes near the commit          later, else the old one
=================================== ================================================= ==================

Every run that loads a profile polls STATUS until busy falls, and the bench checks each read
against the model. The reads nearest the commit have H at S+41 and S+53, and in the fifteen
commits at the end of ``weight_switch`` at S+37 and S+49. So every run shows both sides of
the commit, but no run reads STATUS with H at S+43 or S+45, the cfg edges on either side of
it.

Resets of the core
~~~~~~~~~~~~~~~~~~

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
SRAM or LOAD access while the core  SLVERR, and a read gets RDATA zero. STATUS and    ``axil_errors``
is in reset                         ID read with OKAY and their current values (busy
                                    is 0), and an unmapped address gets DECERR
SRAM write whose core reset first   H+1 or H+2: SLVERR, the word is not written.      ``axil_errors``,
acts at H+1, H+2, H+3 or later      H+3: SLVERR, but the word is already written.     ``rmw_reset``
                                    H+4 or later: OKAY
SRAM read whose core reset first    SLVERR with RDATA zero                            ``axil_errors``
acts at H+1 to H+3
write whose WRITE edge is the last  SLVERR for the first, OKAY for the second         ``axil_errors``
cfg edge in reset, or the first
after it
LOAD with OKAY just before a core   dropped if the reset acts at H+1, where the       ``axil_errors``
reset                               loader would start, and STATUS keeps the old
                                    profile. A load that has started is abandoned
                                    the same way. STATUS cannot show this when the
                                    index is the active profile, so software issues
                                    its LOAD again after a reset
commit and core reset together      a commit raised at S+44 with the reset acting     ``core_reset``,
                                    at S+45 or later is completed in every tile, and  ``tile_commit_reset``
                                    STATUS shows it. With the reset acting at S+44
                                    or earlier the load is abandoned, and the active
                                    profile and STATUS stay
first sample beat after a core      taken if valid at the first edge at which         ``core_reset``,
reset                               ``core_reset`` is low, and decided with zero      ``rmw_reset``
                                    history and ``prev`` zero
sample words during a core reset    dropped, and the words in flight with them        ``core_reset``
=================================== ================================================= ==================

The core reset leaves the AXI4-Lite side running, and ``cfg_clk_out`` keeps toggling.

Resets of the AXI4-Lite side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
any access while ``cfg_rst_n`` is   no handshake, because every ready and valid       ``cfg_reset``
asserted                            output is low from the moment the pin falls
``cfg_rst_n`` with AWREADY high and the slave restarts in IDLE, and takes the write   ``cfg_reset``
the master holding its write        afresh after the reset
``cfg_rst_n`` with ARREADY high     the read is lost, and the master gets no response ``cfg_reset``
``cfg_rst_n`` with BVALID high      BVALID falls at once, and the write is already    ``cfg_reset``
                                    done
``cfg_rst_n`` with an SRAM write    the request falls and the write is dropped, while ``cfg_reset``
waiting behind a load               the load goes on and commits
``cfg_rst_n`` during a              the engine writes the whole word or nothing.      ``cfg_reset``,
read-modify-write                   With ``cfg_rst_n`` falling just before edge H-1   ``rmw_reset``
                                    or H there is no handshake and nothing is
                                    written. Just before H+1 or later the engine
                                    finishes the word, even where the master gives
                                    up and gets no response
LOAD with its handshake as          with ``cfg_rst_n`` falling before H there is no   ``cfg_reset_handshake``
``cfg_rst_n`` falls                 handshake and no load starts, and after H the
                                    load starts. The master sees no response in
                                    either case, so only STATUS tells
first access after ``cfg_reset``    seen in IDLE at the first cfg edge after          ``cfg_reset``
                                    ``cfg_reset`` falls
sample words during ``cfg_rst_n``   taken and decided as usual                        ``cfg_reset``
=================================== ================================================= ==================

Both resets
~~~~~~~~~~~

=================================== ================================================= ==================
case                                outcome                                           run
=================================== ================================================= ==================
both resets together                as each alone, and STATUS clears to 0 as at       ``rmw_reset``
                                    power-up, and ``cfg_clk_out`` stops
                                    with ``test_mode`` low
sample words before the first       dropped, and no decision beat is sent             ``weight_switch``,
commit after power-up                                                                 ``rmw_reset``
=================================== ================================================= ==================

The four-state run (``make fourstate``, in Icarus) starts the RTL from unknown registers with
both resets asserted, and finds no control output unknown once they have acted.
