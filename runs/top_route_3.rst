Top routing, third run: on the routed tile's views
===================================================

This run takes the top from synthesis to GDS on the views of the routed tile of
runs/tile_route_2.rst, with the flow of commit 2862925 and its ECO as changed after it, on
eight threads. The tile's views give a late clock-tree path of 442.2 ps at SS, against
454.6 ps for the clock-tree views that the second routing run used, and a different
clock-to-output at each corner.

Clock tree and global route
---------------------------

The tree balanced our registers to the new tile insertion, and its repair needed 2,346 hold
buffers against 1,187 on the clock-tree views. Setup after the tree was +0.4 ps. On the
global route's parasitics the prefix paths of the feedback unit read -92.3 ps, from
``u_feedback.g_bank[0].slice[6]`` (clocked at 856 ps) to ``u_feedback.choice[48]`` (714 ps),
since the estimate gives the feedback bank's leaf clock far more delay than the tree stage
did. Repair brought setup to +4.9 ps and added 280 hold buffers at the new 15 ps margin.

::

    5_global: worst setup slack -92.3 ps, total negative slack -4395.2 ps
    [INFO RSZ-0032] Inserted 280 hold buffers.
    5_global_repaired: worst setup slack 4.9 ps, total negative slack 0.0 ps
    Total          5688355        449789            7.91%             0 /  0 /  0

Detailed route
--------------

The router ended with no marker after four rounds and three short ones, in 41 minutes.

::

    [INFO DRT-0199]   Number of violations = 2584.
    [INFO DRT-0199]   Number of violations = 361.
    [INFO DRT-0199]   Number of violations = 186.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:57:32, elapsed time = 00:40:42, memory = 4998.70 (MB), peak = 6896.99 (MB)

.. image:: top_route_3.png

The ECO
-------

On the extracted wires, setup at SS was -2.4 ps at one endpoint, ``u_tile_7/win_data[50]``,
the longest run of the current word along the strip, and four endpoints had less than 3 ps
of hold slack at FF, the worst at -13.5 ps. The first version of the ECO found the setup miss, started a buffer repair
without a global route in the session and crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet``). The ECO now repairs by threshold swaps alone, in both
directions. Three cells on the ``win_data[50]`` path went to a faster flavour and one cell on
a hold path to a slower one.

::

    5_route: worst setup slack -2.4 ps, total negative slack -2.4 ps
    setup swap round 1: 1 endpoints below 3 ps, 3 cells swapped
    hold swap round 1: 4 endpoints below 3 ps, 1 cells swapped
    hold swap round 2: 3 endpoints below 3 ps, 0 cells swapped
    5_eco: worst setup slack 17.1 ps, total negative slack 0.0 ps
    worst slack min -13.5

The hold miss left in the flow's own session is ``scan_in[17]`` to the scan input of
``u_axil.rdata[30]``, captured by cfg_clk. The flow times scan inputs against the core clock
with scan_en free, so this path exists only in the flow. Sign-off holds scan_en at 0 in
func mode and clocks cfg_clk from clk through the mux in shift mode, so its own figures
decide whether a real miss remains.

================================ ============== ============== ==============
figure                           global route   routed         ECO
================================ ============== ============== ==============
worst setup slack, SS            +4.9 ps        -2.4 ps        +17.1 ps
worst hold slack, FF (flow SDC)  repaired       -13.5 ps       -13.5 ps
router markers                                  0              0
cells                                                          9,448
SLVT cells                                                     172 (1.8%)
================================ ============== ============== ==============

What failed or went unchecked
-----------------------------

* The flow's two-corner timing of the scan input paths is not what sign-off judges, and we
  did not constrain the flow closer to sign-off's modes.
* The ECO's buffer repair with a full reroute was written and never run, and was taken out.
  A hold miss that threshold swaps cannot mend has no repair in the ECO.
* The top's 2,346 hold buffers at the tree stage were not examined.
