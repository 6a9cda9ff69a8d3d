Late bank branches and the late enable at the top
=================================================

Release 1.1's top passed setup by 3.6 ps at SS, from ``u_feedback.g_bank[0].slice[23]`` to
``u_feedback.choice[186]``. We read that path and the enable of ``g_current[5]``'s clock gate on
release 1.1's final database with its sign-off parasitics, traced the cause to the top's tree,
tried fixes on release 1.1's placed database at the tree stage and global route, and built
release 1.2's top with the one we kept. The plan's clock distribution section describes the
result.

Cause
-----

The launching register's clock came at 731.5 ps and the capturing one at 496.6 ps, so the
path paid 235 ps of skew. The launch branch ran from ``clkbuf_1_0_1_clk``, a level-1 buffer of
the tree builder at x = 113 um, through five wire repeaters along the strip to a leaf buffer
at x = 34 um, and from there to bank 0's gate at x = 64 um::

    clkbuf_1_0_1_clk/Y (BUFx8_ASAP7_75t_L)     fanout 5   41.3 fF   slew  76.4   385.5
    wire8538/A                                                      slew 131.8   420.7
    ... wire8476, wire8517, delaybuf_22_clk, wire8533, wire8531 ...
    u_feedback.g_bank[0].u_bank_gate.u_cell/CLK                                  639.1
    u_feedback.g_bank[0].slice[23]$_DFF_P_/CLK                                   731.5

The builder's log names the reason: it takes the 23 clock gates for macros and clusters them
four at a time over up to 350 um (``CTS-0029 Macro sinks will be clustered in groups of up to 4
and with maximum cluster diameter of 349.9 um``). One buffer then drives gates up to 170 um
apart, and the repeaters that its wire repair adds come after it has balanced the branches.
By the mean of each gate's registers, bank 0 sat 144 ps after the mean of all registers, bank
1 138 ps and the history register 166 ps.

The enable of ``g_current[5]``'s gate had +39.7 ps because the gate's clock pin came over 160
um of unbuffered wire from ``clkbuf_1_0_0_clk``, with a 249 ps edge at SS, at which the ICG asks
for 125 ps of setup. The tree builder had put the sample gates near their registers, but the
port-register centring raises a late gate one level at a time, and two levels up the gates of
the west column hung on a buffer 110 um east of them.

The threshold swaps stopped at +3.7 ps on the worst path because they worked to a margin of
3 ps: a round takes only endpoints below the margin, and sign-off then read the path at +3.6 ps.

Trials at the tree stage
------------------------

Each trial ran the top's tree script up to its repairs on release 1.1's placed database at
four threads, with placement parasitics. Figures are the mean clock arrival of a branch's
registers at SS and the worst setup before repair.

================================== ======== ======== ======== ============= ==========
trial                              all      bank 0   history  sample gates  setup
================================== ======== ======== ======== ============= ==========
A, release 1.1's script            565.1    675.2    699.5    134 to 271 ps -167.9 ps
B, clusters of 50 um               559.5    587.4    587.6    254 to 320 ps -72.2 ps
C, B and buffers every 50 um       607.4    767.1    767.2    175 to 259 ps -248.4 ps
D, B and every gate to the mean    577.2    639.9    640.0    168 to 246 ps -104.4 ps
E, B and local buffers for far     567.4    604.0    604.2    28 to 35 ps   -89.5 ps
gates after the centring
================================== ======== ======== ======== ============= ==========

The column of sample gates gives the edge at the gates' clock pins. C's builder buffering
made the west branch later still. D balanced every gate to within 15 ps of the mean before the
root chain and the port registers were set, and those later steps undid it. E keeps B's
clusters, puts each gate more than 40 um from its driver behind an x8 buffer next to it with
an x8 repeater every 40 um, and then centres the port registers again without raising any pin
more than 40 um. Its SRAM pins also came within 6 ps of their target, against 41 and 55 ps
in A.

We took E through the tree stage and global route on the same placement (F), and tried once
more with D's balancing applied at the end of the tree script to the gates without port
registers, on release 1.2's placement (G)::

    F  4_cts: worst setup slack -0.0 ps    5_global_repaired: worst setup slack -10.3 ps
    G  4_cts: worst setup slack 15.1 ps    5_global_repaired: worst setup slack -52.3 ps

Release 1.1 had reached -42.6 ps at the same point and release 1.2's build with E -38.6 ps.
G was dropped. Global route reads the west branch about 50 ps later than placement does
(bank 0 at 618 ps against 670 ps in release 1.2's build), so balancing to the mean at the
tree stage did not carry over.

Release 1.2's top
-----------------

The ECO's threshold swaps now aim 15 ps above the allowances. Release 1.2's top, on the new
tile, through its stages::

    4_cts: worst setup slack 13.2 ps, total negative slack 0.0 ps
    5_global_repaired: worst setup slack -38.6 ps, total negative slack -312.0 ps
    5_route: worst setup slack -13.0 ps, total negative slack -66.9 ps
    setup swap round 1: 18 endpoints below 15.0 ps, 93 cells swapped
    5_eco: worst setup slack 27.7 ps, total negative slack 0.0 ps
    5_eco_route: worst setup slack 11.5 ps, total negative slack 0.0 ps
    setup swap round 1: 3 endpoints below 15.0 ps, 16 cells swapped
    5_eco_swap: worst setup slack 16.4 ps, total negative slack 0.0 ps

Its whole sign-off run with ``--record`` passed (``SIGNOFF PASS lualaba_nne: 30 passed``) with
``setup/func/SS 0.029833 ns, u_feedback.g_bank[0].slice[30]$_DFF_P_/QN to
u_feedback.choice[234]$_DFF_P_/D``.

============================================= ============== ==============
figure, SS with sign-off's parasitics         release 1.1    release 1.2
============================================= ============== ==============
mean clock arrival of the top's registers     540.9 ps       531.7 ps
bank 0's registers                            684.7 ps       585.2 ps
bank 1's registers                            679.2 ps       523.8 ps
history registers                             706.8 ps       588.7 ps
top setup at SS (sign-off)                    +3.6 ps        +29.8 ps
flat setup at SS                              +3.6 ps        +13.8 ps
flat hold at FF                               +3.1 ps        +7.6 ps
late enable of g_current[5]'s gate, flat, SS  +39.7 ps       +128.8 ps
top hold cells (hold_buffers.tcl)             1,314          1,371
============================================= ============== ==============

The worst setup path is still a bank 0 to ``choice`` path. Bank 0's registers are still
53 ps after the mean, since global route reads the strip's long clock wires later than the
tree stage does. Flat setup at SS (+13.8 ps) is below the top's own +29.8 ps, because the
worst flat path lies inside the tiles (``u_tile_0/g_hidden[2].sum[10]``), the path that the
tile's own sign-off also reads at +13.8 ps.

Not done
--------

The bank registers sit under their tiles and the ``choice`` registers near the middle of the
strip, so the path from bank 0 crosses some 200 um. We did not try to place the feedback unit
more compactly, which the placement could do with a region, and we did not correct the tree
stage's reading of the long clock wires.
