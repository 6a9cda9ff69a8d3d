Lualaba-NNE specification
=========================

Lualaba-NNE equalizes one 26.5625 GBd PAM4 lane of a 400G-LR8 optical module. Every
valid core cycle it takes a word of 32 signed 8-bit samples from timing recovery and
returns 32 two-bit PAM4 decisions to the FEC gearbox. Eight identical tiles each run one
multi-symbol neural network on four symbols. The top keeps one word of sample history,
resolves the decision feedback between tiles, holds six coefficient profiles in two SRAMs
and serves an AXI4-Lite port. The block is a hard macro on ASAP7, signed off at 1.0 GHz
at the SS corner (0.63 V, 100 C) with hold also met at FF.

The network follows the multi-symbol output equalizer of "Area-Efficient Hardware
Parallelization of Neural Network CD Equalizers for 4x200 Gb/s PAM4 CWDM4 Systems"
(sections "Multi-Symbol Output Neural Network Non-Linear Equalizer" and "Multi-task
Learning"). As there, one weight set serves every operating condition while biases
follow a profile, and about a quarter of the weights may be pruned to zero. The ports
and registers are specified in the companion document, the interface specification.

Levels and names
----------------

========================== ================ ===========================
level                      module           instances
========================== ================ ===========================
top                        ``lualaba_nne``  one
tile (hardened partition)  ``nne_tile``     ``u_tile_0`` to ``u_tile_7``
========================== ================ ===========================

The top contains ``nne_ingress`` (input register, history and tile windows),
``nne_feedback`` (candidate bank, decision feedback and output register), ``nne_axil``
(AXI4-Lite slave, registers and the SRAM read-modify-write engine),
``nne_profile_loader`` (both SRAM halves and the commit) and ``nne_clock_reset``
(clock divider, clock mux and reset synchronizers). Memories, clock gates, the clock mux
and the synchronizers sit behind the wrappers ``nne_sram_256x64`` (around
``fakeram_256x64``, instances ``u_sram_0`` and ``u_sram_1``), ``nne_clock_gate``,
``nne_clock_mux`` and ``nne_reset_sync``.

The size is set by the parameter ``HIDDEN``, the number of hidden neurons in a tile. It
may be 2, 3 or 4. The plan started from 3, and the first synthesis of the finished tile
gave 16,994, 22,684 and 27,804 cells for 2, 3 and 4, so ``HIDDEN`` is 4, which comes
nearest the estimate of 27,000 cells a tile. The run record of the synthesis counts has
the figures.

Function
--------

Samples and windows
~~~~~~~~~~~~~~~~~~~

Sample 0 of a word is ``s_axis_smp_tdata[7:0]`` and is the oldest. Every word is
counted against the word before it: the previous valid word (``history``) holds samples 0
to 31 and the current word holds samples 32 to 63. Tile t takes the ten samples
26+4t to 35+4t as its window and decides the four in the middle, samples 29+4t to
32+4t. Window position i (0 to 9) is sample 26+4t+i, so the decided symbols are
window positions 3 to 6 and every symbol has three pre-cursor and three post-cursor
samples. Tiles 0 and 1 read ``history``, tile 0 its samples 26 to 31 and tile 1 samples 30
and 31.

An output beat carries the decisions for samples 29 to 60. These are the last three
samples of the previous word and the first 29 of the current one, because the last
three samples of a word need the next word's first three. After a core reset
``history`` is zero, so the first beat decides its first three symbols from zero samples.

Network of one tile
~~~~~~~~~~~~~~~~~~~

All arithmetic is two's complement and every adder keeps its carries, so no sum can
overflow. The only scaling is the hidden layer's shift, which rounds half up and
saturates.

=============================== ====================== =================
quantity                        symbol                 format
=============================== ====================== =================
window sample, position i       x[i]                   signed 8 bits
hidden weight, neuron j, tap i  W[j][i]                signed 6 bits
hidden sum                      s[j]                   signed 18 bits
partial sum, candidate d        p[j][d]                signed 16 bits
activation                      a[d][j]                signed 6 bits
output weight, symbol k         V[k][j]                signed 6 bits
output bias, symbol k           b[k]                   signed 16 bits
output sum                      y[d][k]                signed 18 bits
slicer threshold                T0, T1, T2             signed 16 bits
decision                        c[d][k]                2 bits, 0 to 3
=============================== ====================== =================

For each hidden neuron j (0 to ``HIDDEN``-1)::

    s[j] = sum over i = 0..9 of W[j][i] * x[i]

For each candidate d (0 to 3), the previous PAM4 decision that the tile assumes for the
symbol before its first one::

    z       = s[j] + p[j][d]
    a[d][j] = clamp(floor((z + 64) / 128), -32, 31)

The shift of 7 bits with the added half LSB is the round-half-up shift, and the clamp to
signed 6 bits is the hard-tanh activation. Then for each symbol k (0 to 3)::

    y[d][k] = b[k] + sum over j of V[k][j] * a[d][j]
    c[d][k] = (y >= T0) + (y >= T1) + (y >= T2)

A decision is a PAM4 level index, where 0 to 3 stand for the levels -3, -1, +1 and +3.
The thresholds need not be ordered, since the slicer counts the thresholds that the sum
reaches. The candidate decisions of a tile form ``cand_data``, with ``c[d][k]`` at bits
``8d+2k+1`` to ``8d+2k``.

Decision feedback
~~~~~~~~~~~~~~~~~

Each tile's first symbol depends on the decision for the symbol before it, which is the
previous tile's last symbol, and for tile 0 the last symbol of the previous word. The
top resolves this chain once all eight tiles' candidates are known. With ``prev`` the
decision for sample 60 of the previous valid word::

    d[0]   = prev
    d[t+1] = c_t[d[t]][3]          for t = 0..6
    prev'  = c_7[d[7]][3]

and tile t's four decisions are ``c_t[d[t]][0..3]``, which go to
``m_axis_dec_tdata[8t+7:8t]``. Decision k of the beat (sample 29+k) is
``m_axis_dec_tdata[2k+1:2k]``. ``prev`` is zero after a core reset.

In hardware each tile's last-symbol decisions form a map ``L_t`` from its candidate index
to its last decision. The feedback unit composes these maps as a parallel prefix, three
levels of 4:1 multiplexers, none of which depends on ``prev``. It registers the result as
every tile's four decisions and the next ``prev`` for each of the four values that ``prev``
can take (the choice register), and then applies ``prev`` to them. The only loop is
``prev`` through one 4:1 multiplexer back to ``prev``. The prefix and the choice register
sit in the strip, where the bank flops gather the candidates from under their tiles, so the
composition and the selection by ``prev`` never share one clock cycle.

Coefficients
------------

Configuration words
~~~~~~~~~~~~~~~~~~~

A tile's configuration is 16 words of 64 bits, written through its ``cfg_data``,
``cfg_addr`` and ``cfg_write`` ports into staging registers. Words 0 to 7 hold the
weights and words 8 to 15 the profile. The layout leaves room for ``HIDDEN`` = 4, and
bits of neurons at or above ``HIDDEN`` are ignored.

====== ===================================================================
word   contents
====== ===================================================================
0..3   W[j][i] at bits 6i+5 to 6i, for neuron j = word, taps i = 0 to 9
4..7   V[k][j] at bits 6j+5 to 6j, for symbol k = word - 4, j = 0 to 3
8..11  p[j][d] at bits 16d+15 to 16d, for neuron j = word - 8, d = 0 to 3
12     b[k] at bits 16k+15 to 16k, k = 0 to 3
13     T0 at bits 15 to 0, T1 at 31 to 16, T2 at 47 to 32
14, 15 reserved, ignored
====== ===================================================================

Unlisted bits are ignored. All eight tiles share one weight set, and each profile gives
every tile its own partial sums, biases and thresholds.

SRAM map
~~~~~~~~

SRAM s (``u_sram_s``) serves tiles 4s to 4s+3. Tile t is tile q = t mod 4 of its half.

=========== ==========================================================
SRAM word   contents
=========== ==========================================================
0..191      profile p (0 to 5), tile q, word 8+i at SRAM word 32p+8q+i
192..199    weight words 0 to 7, sent to all four tiles of the half
200..255    spare
=========== ==========================================================

Both SRAMs hold their own copy of the weight set. Software writes the same weights to
both, and if it does not, each half uses its own.

Loading a profile
~~~~~~~~~~~~~~~~~

A LOAD command names a profile. Both halves are loaded in parallel by one sequencer.
It reads 40 words from each SRAM, first the weight words 192 to 199, which go to the
four tiles of the half at once, then the profile words of tiles q = 0 to 3 in order. Each
word read is written to the tiles' staging registers two cycles later. When the last
staging write is done, ``cfg_commit`` is raised to all eight tiles in the same cycle, and
the status register shows the new profile. The exact cycles are in the interface
specification.

The commit token
~~~~~~~~~~~~~~~~

A tile registers ``cfg_commit`` together with its window, and so places a commit token
beside the word in its window register, whether that word is valid or not. The token
moves down the pipeline one stage a cycle. As it enters each stage it copies the staging
registers of that stage's coefficients into the active registers that the stage's logic
uses. The word that carries the token, and every word after it, use the new profile at
every stage, and every word before it uses the old one throughout. So a switch in
mid-traffic drops or mixes nothing.

Operand isolation uses nonzero flags of the active weights, which are registers copied
from the staging weights by the token at the same time as the weights themselves. Every
operand register is also loaded for the word that carries the token, so that a weight
that changes from zero to nonzero never meets a stale operand.

Pipeline
--------

Valid bits run down a fixed pipeline every cycle, and data registers load only when
their stage holds a valid word. Invalid words are bubbles. Every valid input beat gives
one output beat exactly ``LATENCY`` = 10 cycles later, whatever the gaps between valid
words. Latency counts from the clock edge at which the input beat is taken to the edge
at which the output beat is taken, so a beat taken at edge E leaves at edge E+10.

========= ================== ====================================================
edge      register           contents
========= ================== ====================================================
E         ``current``        input word and its valid bit (top, ``nne_ingress``)
E+1       window (R1)        80-bit window, valid, commit token (tile port registers)
E+2       operands (R2)      one 8-bit register per hidden multiplier, 10 x ``HIDDEN``
E+3       hidden (R3)        carry-save sum and carry of each s[j]
E+4       activations (R4)   a[d][j], one register per output multiplier
E+5       output sums (R5)   y[d][k], 16 sums in carry-save form
E+6       candidates (R6)    ``cand_data``, ``cand_valid``
E+7       bank               all eight tiles' candidates (top, ``nne_feedback``)
E+8       choice             every tile's decisions and the next ``prev`` for each
                             value of ``prev`` (top, ``nne_feedback``)
E+9       output             ``m_axis_dec_tdata``, ``m_axis_dec_tvalid``, ``prev``
========= ================== ====================================================

The coefficients are used between these registers and are copied by the token as it
enters the register after them.

=================== ================================ ==============================
coefficients        used between                     copied when the token enters
=================== ================================ ==============================
W, nonzero flags    R2 and R3 (gates of R2)          R2
p                   R3 and R4                        R3
V, b, nonzero flags R4 and R5 (gates of R4)          R4
T0, T1, T2          R5 and R6                        R5
=================== ================================ ==============================

An operand register of R2 (neuron j, tap i) loads when its stage receives a valid word
and W[j][i] is nonzero, or when the token enters. An activation register of R4
(candidate d, symbol k, neuron j) loads when its stage receives a valid word and
V[k][j] is nonzero, or when the token enters. The product of a zero weight is zero
whatever its operand holds, so results do not depend on the operand registers that
stay closed.

The active weights are kept as radix-4 Booth digits, encoded as the token copies them from
staging, so no multiplier path starts with an encoder. The active output bias is kept the
same way, as one row of the output adder tree that already holds the tree's constant sign
offsets. The slicer compares the carry-save output sum with each threshold through one
more carry-save adder and resolves only the sign of the difference.

A tile's reset clears the valid bits and tokens from R2 on. A commit that the tile registers
while its reset acts is completed. The port registers of R1 are
not cleared, because the tile's last reset edge is the edge at which R1 takes the first
word after the reset, and ``cand_data`` keeps its value on a reset edge.

Clocks
------

The core clock ``clk`` runs at 1.0 GHz. The AXI4-Lite clock ``cfg_clk`` is ``clk``
divided by two in ``nne_clock_reset``. A toggle register ``div`` enables an ICG cell on
``clk`` every other cycle, and the same cell, through its test enable, passes ``clk``
itself when ``test_mode`` is high. This is the clock mux (``nne_clock_mux``). Its output is
``cfg_clk``, forwarded on ``cfg_clk_out`` for the AXI4-Lite master. ``cfg_clk`` is
therefore a pulse of half a ``clk`` period every 2.0 ns, high during the first half of
every second ``clk`` cycle. It is synchronous to ``clk`` and shares its clock tree, so paths
between the two are timed normally with 1.0 ns and no synchronizer is needed. A register on
``cfg_clk`` reads a ``clk`` register's value from before the common edge, in simulation as
in silicon. A rising edge of ``cfg_clk`` (a cfg edge) is a rising edge of ``clk`` before
which ``div`` was 0 and ``hold`` was low.

``div`` is held at 0 only while both resets are asserted, so a reset of either domain
alone leaves ``cfg_clk`` running and the synchronous resets act on every edge. In scan
shift (``test_mode`` high) only ``clk`` runs, at 200 MHz, and it also clocks the
``cfg_clk`` registers.

Clock distribution
~~~~~~~~~~~~~~~~~~

The tile's tree is drawn by script down to the clock gates, and the tree builder makes only
the leaf trees below them. A tile is 46.656 um wide and 170.64 um tall, its clock pin sits
on the south edge at x = 21.76 um, and its gated registers fill the whole height. So the
tree runs up the middle of the tile. Every register, gated or not, reaches the clock pin
through the same sequence of stages:

=================== ======================================= ===================================
stage               gated registers                         ungated registers and staging gates
=================== ======================================= ===================================
trunk               x16 buffer at the pin                   the same buffer
root                root gate (``u_core_gate``)             x4 buffer beside the root gate
column root         x16 buffer                              x16 buffer
column, 3 levels    x16, x12, x12 buffers                   x16, x12, x12 buffers
tap                 fine gate                               staging gate, or an x4 cluster buffer
leaf                tree builder                            tree builder
=================== ======================================= ===================================

The trunk is one x16 buffer above the pin that drives 85 um of wire north to the middle of
the core. On M5, at the default width of 24 nm, that wire has 1.65 kohm and 14.6 fF, so its
own delay is about 12 ps and the buffer's about 21 ps at SS, with a slew of about 20 ps at
the far end. A wire of twice the width would save about 6 ps and take two tracks over
the whole height, so the clock nets keep the default width on M4 to M6. The root gate sits
at the end of the trunk and drives only the x16 buffer beside it, since an ICGx1 driving a
column directly would be slower than the whole trunk. The ungated registers would be
clocked some 50 ps early if they hung on the trunk. They get a branch of their own instead,
an x4 buffer that loads the trunk as the gate does and, like the gate, drives one x16
column root. The two branches part only after the trunk, so each side has the same number
of stages and both scale alike from SS to FF.

Each column is a binary tree along the tile's height. Level 1 has two nodes at a quarter
and three quarters of the height, level 2 four and level 3 eight, so that a level-3 node
serves a band 21.33 um tall and the whole 46.656 um wide. No tap is then more than about
34 um of wire from its node. The level-1 buffers are x16, because they also take the taps
that move up the column (below), and levels 2 and 3 are x12.

The fine gates are placed at the centre of the registers that they feed, so that their
leaf trees are symmetric. Ungated registers are collected by band, with one x4 buffer at
the centre of each band's registers, which stands in the place of a fine gate. A cluster
of fewer than eight registers joins its nearest neighbour, since it would otherwise run
ahead of the rest. The staging gates hang on the free-running column as the fine gates do
on the gated one, and the root gate's own registers get a cluster buffer on the gated
column. A tap with more than 12 registers gets a leaf tree of x12 buffers from the tree
builder, with sink clustering and no insertion-delay balancing. A gate with 12 registers
or fewer drives them through one x4 buffer beside it. An ICGx1 that drove its six or eight
registers itself, over up to 30 um of wire, gave them clock edges of up to 129 ps at SS,
while sign-off allows 60 ps at TT.

Taps all start on level 3. The leaf trees differ in depth, from none under the
activation gates with six registers to three levels under the output gates with 120
registers spread over 130 um. So after the leaf trees are built, each tap is measured, its
delay from its own clock pin to the mean of its registers, and a tap with a deep leaf tree
moves up its column to the level whose arrival brings its registers nearest the median
tap. A move must gain at least a quarter of a level, which keeps most taps on level 3 and
the upper levels lightly loaded. This is done twice, since a move changes the loads. It
takes the place of the delay buffers that a balancing tool puts ahead of the early
branches, so no delay buffer sits on any clock net of the tile. On the routed tile every
register is clocked between 265 and 313 ps at SS, against a limit of 340 ps that leaves
room for the top's trunk, and the spread is 48 ps at SS and 31 ps at FF.

At the top, the eight tile clock pins hang on a binary tree of their own under the row of
tiles. It starts at an x16 buffer beside the ``clk`` port and branches at the middle of the
row, of each half and of each quarter, also with x16 buffers, and each quarter's buffer
drives the clock pins of two tiles, which now carry only the input of the tile's trunk
buffer. What sets its delay is distance: the port sits at x = 127 um on the south edge,
and the farthest tile pin, tile 7's at x = 406 um, is 329 um of wire away, which no tree
can shorten. On the 19.3 ohm and 0.17 fF a micron that the flow assumes for clock wires,
the longest span of 138 um alone costs about 30 ps, and the four stages come to about
200 ps at SS. Larger buffers do not help, since the spans are wire-limited, and repeaters
in them would save less than their own delay.

The top's registers and the SRAMs are on the tree that the tree builder makes for them,
behind a chain of x4 buffers at the port. The chain is as long as it takes to bring the
mean arrival at our registers to the latest tile pin's arrival plus the tiles' insertion
delay (the latest register of the tile view), so that a tile's registers and ours are
clocked together. In release 1.2 the latest tile pin is reached at 201 ps and the tile
view's insertion delay is 317 ps at SS, so the mean must be at least 518 ps. A single
buffer in the chain already gives 544 ps, and after the port registers are centred the
mean is 551 ps, against 728 ps in release 1.0. Each SRAM clock pin gets a buffer of its own on the
tree net that brings it nearest 60 ps ahead of that mean, since the macro holds its inputs
for 50 ps after the edge at every corner, while its outputs, 218 ps after the edge, have
setup to spare. The clock mux is fed from early in the chain, with the delay that it skips
put back behind its output, so that the enable from ``div`` still has over 100 ps to
settle. ``cfg_clk_out`` leaves from the net of the ``cfg_clk`` tree nearest the port whose
arrival lies within 10 ps of the mean of the ``cfg_clk`` registers. The AXI4-Lite budgets
count from that mean, so the master sees them against the edge it is given.

The registers on the sample and decision ports must be clocked within 50 ps of the mean
arrival of all registers, from which the port budgets count. The decision registers sit on
that mean, and the sample registers 20 ps ahead of it, because a sample may change 0 ps
after the mean and the derates on the capture branch would otherwise take several hold
buffers for each of the 257 inputs. The tree builder puts them later, because the sample
registers hang under eight clock gates and the decision registers under one gate whose
subtree runs along the east half of the strip. So after the tree, a gate whose port
registers run late moves its clock pin one level up the tree at a time, as does a late
ungated port register, and early port registers go behind x8 delay buffers.

Two things about the tree builder shape the gated branches. It takes each clock gate for a
macro and, by default, clusters such sinks four at a time over up to 350 um, so one
buffer drove gates across half the die. In release 1.1 the registers of bank 0 were then
clocked 190 ps after the mean of ours, and their path to the choice registers was the
worst at the top. We give the builder clusters of at most 50 um, so that each tile's bank gate joins
its neighbours. Second, raising a gate a level at a time can hang it on a buffer far away.
The sample gates in the west column came to hang on one buffer 110 um east of them, whose
unbuffered wire gave them 250 to 320 ps edges at SS and an ICG setup time of 125 ps. So
after the port registers are centred, each gate more than 40 um from its driver goes behind
an x8 buffer next to it and its neighbours, with an x8 repeater every 40 um back to the
driver, and the port registers are centred once more without raising any pin more than
40 um. The clock mux is left out, since its long feed from the root chain is deliberate.

The price is clock path that the two levels do not share, about 500 ps on each side at SS.
With 5% derate it takes about 50 ps from every path between the tiles and the top, which
their 0.6 ns budgets absorb, and at FF those paths need hold buffers.

Resets
------

Both reset inputs are asynchronous and active low. Each goes through an
``nne_reset_sync`` of two flops with asynchronous clear on ``clk``, and its output then
through two more ``clk`` flops before it drives any synchronous reset, request mask or
the divider hold. The extra flops keep a reset that is asserted close to an edge from
acting on one register and not another, so the whole domain enters reset at one edge.
Only the synchronizers use flops with asynchronous reset, because ASAP7 has no scan flop
with one.

============================ =============================================================
signal                       definition (registers on ``clk``)
============================ =============================================================
``core_sync_n``              ``rst_n`` synchronized, cleared at once when ``rst_n`` is low
``core_reset``               ``!core_sync_n`` delayed by two flops, the core's reset
``cfg_sync_n``               ``cfg_rst_n`` synchronized, cleared at once
``cfg_reset_q``              ``!cfg_sync_n`` delayed by two flops
``cfg_reset``                ``cfg_reset_q`` or ``cfg_reset_q`` delayed by one more flop
``hold``                     ``core_reset`` and ``cfg_reset_q``
``port_enable``              ``cfg_rst_n`` synchronized on ``cfg_clk``, cleared at once
============================ =============================================================

``cfg_reset`` is the AXI4-Lite side's synchronous reset. It lasts one ``clk`` cycle
longer than ``cfg_reset_q``, so that it still covers the first ``cfg_clk`` edge after the
divider is released. The AXI4-Lite ready and valid outputs are also masked by
``port_enable``, the output of a second ``nne_reset_sync`` of ``cfg_rst_n``, clocked by
``cfg_clk``. So they are low from the moment ``cfg_rst_n`` is asserted, before any clock
edge, and they are released only at a ``cfg_clk`` edge at least two ``cfg_clk`` edges after
``cfg_rst_n`` rises, when ``cfg_reset`` has already cleared the slave. A mask from the
``clk`` registers could change at the ``clk`` edge in the middle of a ``cfg_clk`` cycle,
which leaves no time for the 1.1 ns output budget. The slave's WRITE and READ states read
``port_enable`` too, and go back to IDLE when it is low, since the ready outputs then fell
before the handshake edge and no transfer took place.

A core reset clears the valid pipeline, the commit token, the loader, the SRAM engine
and ``prev``, and sets ``history`` to zero. Words in flight and words that arrive during
it are dropped. A ``cfg_reset`` clears the AXI4-Lite slave. Neither reset touches the
SRAM contents, the other domain, the staging or active coefficients, or the status
register's profile fields. Those are cleared only while both resets are asserted
(``hold``), which is how power-up is recognised.

Input words are treated as invalid until the first commit after power-up, because the
active coefficients are not reset and a tile would otherwise produce arbitrary
candidates and an arbitrary ``prev``. The flag (``configured``, shown as STATUS.loaded)
survives a reset of either domain alone.

A core reset completes a commit that has already entered the tiles. In its first cycle,
every stage that the token has not yet passed copies its staging registers, so the tile
holds the new profile throughout and the status register shows it. ``cfg_commit`` and
the tiles' reset leave the top through one register each (the loader's commit register
and ``tile_reset``, which follows ``core_reset``), and a tile registers both again, so a
tile always sees a commit at least two cycles before the reset that follows it. A reset
that acts while the loader is still copying leaves the active profile unchanged.

Clock gating and power
----------------------

Clock gates are ASAP7 ICG cells behind ``nne_clock_gate``, with their test enable on
``scan_en``. Each tile has a root gate after its window stage, open while any stage holds
a valid word or a token, and fine gates per register group inside it: one per operand
register, per activation register, per pipeline stage's data and per coefficient group.
Every gate's enable comes from a flop within one gate level, and the valid bit is
replicated so that no enable has a large fanout. The top gates its input register,
history, bank, output register, loader registers and AXI4-Lite capture registers the same
way. At least 90% of flops sit behind a gate. Idle power (no valid words, profile loaded)
is then the ungated clock trunks and leakage.

Scan
----

Each tile has two scan chains and the top two of its own, 18 in all, on
``scan_in[17:0]`` and ``scan_out[17:0]`` at the top. Tile t uses bits 2t and 2t+1, and
the top bits 16 and 17. Chains are stitched by location after placement. The ports are
declared in the RTL at both levels, with outputs tied low until stitching. No chain ends
on a synchronizer's first stage, and the synchronizer flops are left out of the chains.
Shift runs at 200 MHz with ``test_mode`` and ``scan_en`` high.

Floorplan
---------

The die is about twice as wide as tall. The eight tiles stand in one row, ``u_tile_0``
in the west to ``u_tile_7`` in the east, under them runs a south strip with the top's
logic, and the die has a narrow west column and a 30 um east column. Samples enter on
the west edge into the input register, the current word runs east along the strip, and
each tile takes its ten samples from the pins on its south edge. Each tile's candidates
drop into the strip and run east to the feedback unit, and decisions leave on the east
edge below a 25 x 25 um keep-out in the northeast corner, which holds the module's
process and temperature monitor. AXI4-Lite, clock, resets and scan are on the south edge.
The die's west column is 10 um wide, so the tiles start 12.528 um from the west edge
(rounded up to the 0.432 um macro grid), and its east column is 30 um wide. The rows stop
at the keep-out's west edge above its south edge, so no cell, tap or endcap can be placed
there, and placement and routing blockages on M1 to M9 cover it.

Each SRAM is placed flush with the south core edge under the middle of its half (under
tiles 1 and 2, and under tiles 5 and 6), mirrored so that its pin edge faces its loader.
A ``fakeram_256x64`` is 16.72 x 42 um with its pins and M4 supply stripes on its west
edge, and it keeps a 2 um halo, so the strip is at least 48 um tall. M6 over the SRAMs is
left to the strip buses that cross them.

Tiles route signals on M1 to M6 and bring their supply pins up on M6. The top routes
signals on M1 to M7 (M7 over the tiles), and M8 and M9 carry only the power mesh. The
top's M5 straps are thin, so over the strip, where each SRAM draws 4 mW in a small area,
a second pair of M8 straps halves the distance that M5 carries the current. Each SRAM has
M5 straps of its own at half the core's pitch, which cross its M4 supply stripes and reach
M8, since most of the drop lay in the SRAMs' own feed. The stacked vias from M5 to M8 keep
six rows of cuts, because their M6 landings may be at most 640 nm tall.

The top is fed from bumps over its M9 straps, 44 for VDD and 54 for VSS, each a 16 um pad.
A rail's bumps stand on every other strap of the rail (43.2 um apart across the die) and
50 um apart along it, and the two rails are offset by half of that both ways. The rows are
placed symmetrically about the die's middle, so on the die of release 1.2 (225.18 um tall)
the VSS rows lie at y = 12.59 + 50i um (i = 0 to 4) and the VDD rows at 37.59 + 50i um
(i = 0 to 3). A pad that would reach past the die edge moves inward while its strap stays
under it, which keeps the VSS column on the westmost strap, and no pad may reach into the
keep-out, which drops the top VSS bump of the eastmost column. Where a rail's last bumped
strap ends more than 30 um short of the east edge, its eastmost strap gets bumps too: on
this die VDD's bumped straps end at x = 421.16 um, 44.5 um from the edge, so the strap at
442.76 um carries a column as well. No point of the die is then more than 50 um from a
bump of either rail. The drop analysis is fed at three points on the strap under each pad,
which ``flow/lualaba_nne/bumps.tcl`` prints from the placed top for the sign-off
configuration. The static drop of 3% per rail is shared as 1.0% inside a tile and 2.0% in
the top's grid, since the two add.

Sizes
~~~~~

Utilization is judged on the routed tile at 58%. ASAP7 cell area grows 8 to 24% from
the scan netlist to routing, so the tile's core area is the scan netlist's cell area
times 1.24, divided by 0.58. With the tile's cell area taken from the first synthesis
and its height kept at about four times its width (so that eight tiles and the strip
give a die twice as wide as tall), the outline is derived in the run records and fixed at
RTL freeze, after one placed, repaired and clock-tree run of the full tile at 1.0 GHz.

Release 1.2 derives the outline again from release 1.1's routed tile, whose cells and taps
cover 4,588 um2. The band of 57% to 58% then asks for a core of 7,910 to 8,049 um2. The
core's steps are 0.432 um in width and 2.16 um in height, so that sites and tracks repeat
on its edges. A step of height changes the core by about 100 um2 and a step of width by
about 74 um2, while the band is only 79 um2 of cells wide.

We first took steps out of the height alone. Every tile pin is on the south edge, so the
pins keep their spans there, the clock trunk and the two columns up the middle get
shorter, and the top keeps its tile pitch, its channels and the SRAMs' places exactly. But
the routed cell area moves with the outline, mostly through the hold buffers, by some
30 um2 from one outline to the next:

============================ ============= ================ ===============
core                         area          routed cells     utilization
============================ ============= ================ ===============
47.52 x 172.80 (release 1.1) 8,211 um2     4,588 um2        55.9%
47.52 x 168.48               8,006 um2     4,562 um2        56.98%
47.52 x 166.32               7,904 um2     4,586 um2        58.02%
47.088 x 168.48              7,933 um2     4,580 um2        57.7%
46.656 x 170.64              7,961 um2     4,575 um2        57.5%
============================ ============= ================ ===============

So no height alone puts the cells inside the band with room on both sides, and we took two
steps of width and one of height. The core of 46.656 x 170.64 um (108 sites by 79 steps)
has the band's middle at 4,578 um2, 3 um2 from the routed cells, and leaves 37 um2 below
and 43 um2 above. The last two rows were routed side by side, and the narrower of them
also kept the register skew lower (53.2 ps against 58.0 ps at SS). The narrower tile leaves
the pins far apart (192 pins on 46.7 um, against a least pitch of 0.096 um) and shortens
the strip buses, and the shorter height shortens the trunk and the columns. The pitch
becomes 53.136 um with the same 4.32 um channels.

The tile is then 48.816 x 172.80 um, and the die 465.696 x 225.180 um (104,865 um2, 2.07
times as wide as tall), against 472.608 x 227.340 um (107,443 um2) in release 1.1.

============================= ===================== ===================
item                          tile                  top
============================= ===================== ===================
cells (estimate)              27,000                10,000
flops (``HIDDEN`` = 4)        3,158 synthesized      1,186 synthesized
static IR drop, share of 3%   1.0%                  2.0%
routing layers                M1 to M6              M1 to M7
port budgets                  0.6 ns in and out     see the interface
============================= ===================== ===================

Port budgets
~~~~~~~~~~~~

Every tile port is registered inside the tile, so the budgets of the two levels meet only
at flops. A tile pin gets 0.6 ns of the 1.0 ns period on the top's side, which covers a
top register's clock-to-output and up to about 350 um of buffered wire from the west
column or to the feedback unit, and leaves 0.4 ns for the pin's own register inside the
tile. The top's port budgets are the customer's: 0.4 ns input delay for samples,
0.5 ns output delay for decisions, and 1.1 ns in and out for AXI4-Lite against
``cfg_clk``. Budgets count from the mean clock arrival at the registers that the ports
feed or are fed by.

Every input at both levels is taken as driven by an x4 buffer (``BUFx4_ASAP7_75t_L``),
the usual output stage of a neighbouring block or of the top's repeaters in front of a
tile pin, and the clock by an x8 buffer of the module's clock distribution. Every output
drives 4 fF, one register input and about 15 um of wire at 0.2 fF/um, since each port's
receiver sits next to the edge: the tile's pins feed top registers or repeaters in the
strip, and the top's outputs feed the gearbox's or the AXI4-Lite master's input registers
across a channel. In scan shift the tester gets 2.0 ns of the 5.0 ns period on each side
at the top, and the tile keeps its 60% share (3.0 ns).
