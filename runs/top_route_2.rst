Top routing, second run
=======================

We looked for the reason why the top's detailed route stopped near 170 markers and why its
first two rounds are so slow. All runs started from a copy of the clock-tree database of the
first routing record. Global routing and repair ran as in flow/lualaba_nne/route.tcl and gave
the same result as before (204 hold buffers, worst setup slack +5.4 ps). The detailed routes
ran on six threads from that database, with the supply grid ripped up and rebuilt in the
session the way flow/lualaba_nne/floorplan.tcl builds it, plus the change under test. An
eight-thread tile routing ran on the machine at the same time, so elapsed times are rough.
CPU times and marker counts are the better measure, and the router gave the same marker
counts as the first record at every 10% step of its first round.

Where the markers lie
---------------------

We capped a route at five rounds so that it would write its marker report. It ended with
186 markers, and every one of them lies within a micron of the tiles' south edges. None are at
the SRAMs' pins, over the SRAMs, at the keep-out or at the straps anywhere else.

::

    [INFO DRT-0199]   Number of violations = 186.
    Viol/Layer          M4     V4     M5     V5     M6
    CutSpcTbl            0      1      0      3      0
    EOL                  0      0      0      0      1
    Metal Spacing       33      0     77      0     31
    Short                0      0     11      0      0
    eolKeepOut           0      0     20      0      9

    violation type: Metal Spacing
        srcs: net:net452 net:VSS
        bbox = (412.9200, 50.1010) - (412.9440, 50.1240) on Layer M5
    violation type: Metal Spacing
        srcs: net:net451 inst:u_tile_7
        bbox = (412.8010, 50.1840) - (412.8850, 50.2200) on Layer M4

The tiles' pins are 24 nm wide M5 stubs at a 96 nm pitch on their south edge, from 50.220 to
50.304 um in the top. The tile abstract blocks M4 and M6 from the edge up and M5 from 0.5 um
up, so a pin can only be reached by an M5 wire from the south. The core's M5 straps come every
5.4 um, and the tile's 54 um pitch is ten of them, so the same straps meet the same pin groups
on every tile. pdngen cuts a strap where it meets a tile's pin only by the pins' spacing, so
the VSS straps under pin groups ran on to 50.124 um, 96 nm below the tile's edge, while the
others were trimmed back to their last rail via near 48.08 um. Beneath or beside these stubs
88 pins had no legal way in. The router then jogged on M4 or M6 in the 96 nm gap, which gives
the M4 spacing markers against the tile's obstruction (sources ``inst:u_tile_N``, at y 50.184
to 50.220) and the M5 and M6 markers against VSS. 140 of the 186 markers name VSS.

The fix is a halo on the tiles' grid in flow/lualaba_nne/floorplan.tcl, ``-halo {0 1.0}``.
pdngen grows the tile's M5 pins and obstruction by the halo along M5 before it cuts the core
straps, and trims each strap back to its last via. Every strap under a tile then ends at
48.083 um (VSS) or 47.813 um (VDD), on the strip's top rail and 2.1 um below the tiles, and no
tile pin is within spacing of a strap. A halo of 2.16 um, the rows' own, cut the VSS straps at
47.543 um, below the strip's top VSS rail, which would then have been fed only from the
columns, so we took 1 um.

Why the first rounds are slow
-----------------------------

The region query sizes show that the M1 to M2 rail vias were nearly all of the router's
fixed shapes. pdngen put a V1 cut on every M2 track of every rail, 2.7 million in all. The
rows and rails only cover the strip and the two columns (1,938 rows, 96,887 um of rail,
matching the via arrays one for one), and a count of cells per 10 um square found cells in
every square of the strip and the columns, so there was no surplus of rows to take away. We
set the rail vias to one every 0.54 um in floorplan.tcl instead.

::

    before  [INFO DRT-0033] V1 shape region query size = 2722185.
    after   [INFO DRT-0033] V1 shape region query size = 198938.

That saved less than we hoped. The router's peak memory fell from 9.3 to 5.2 GB, but the first
round took 73 CPU minutes against 89 in the first record and the second 108 against 114. A
30-second perf sample in the second round put most of the time in setting up each routing
window (``FlexGridGraph::initEdges`` and ``initGrids`` with their memory clearing, about 20%)
and in spacing costs around fixed shapes (``frLayer::getMinSpacingValue`` 11.7%), and under 2%
in the path search itself. The first two rounds set up every window over the whole 472 by
245 um die, two thirds of it over the tiles, whatever nets it holds. Later rounds only revisit
windows with markers and take under a minute. route.tcl now keeps a marker report for every
round, so that a stopped run shows where its markers are, and caps the rounds at 16.

Results
-------

We then ran the whole top flow again from synthesis with both changes (commit 79b2c5f), on
views of the rebuilt tile's clock-tree database, in a build folder of its own, on six
threads beside the tile's eight-thread routing. Placement, the tree and global routing gave
the figures of the second clock record and of the first routing record. The detailed router
ended with no marker after its fourth round, in 38 minutes, against 169 markers after 13
rounds and over two hours before.

::

    [INFO DRT-0199]   Number of violations = 2618.
    [INFO DRT-0267] cpu time = 01:14:25, elapsed time = 00:13:03, memory = 4641.81 (MB), peak = 5915.93 (MB)
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0267] cpu time = 01:44:49, elapsed time = 00:18:57, memory = 4929.57 (MB), peak = 6302.00 (MB)
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:22:23, elapsed time = 00:38:05, memory = 4825.00 (MB), peak = 6316.72 (MB)
    [INFO ANT-0002] Found 0 net violations.

=============================== ================ ================
figure                          first record     this run
=============================== ================ ================
markers after round 0           2,728            2,618
markers after round 1           606              302
markers at the end              169 (round 13)   0 (round 3)
detailed route, elapsed         over 2 hours     38 minutes
threads                         4                6
router peak memory              9.3 GB           6.3 GB
global route wire               278,753 um       282,811 um
routed wire                                      262,060 um
vias                                             95,174
=============================== ================ ================

The global route's usage stays low on every layer (M2 14.2%, M4 11.3%, M6 8.8%, M7 0.0%),
with no overflow after four extra rounds. The last markers are gone because the pins they
stood at are now open, not because of more rounds.

What failed or went unchecked
-----------------------------

* The capped diagnostic routes rebuilt the grid on a copy of the database after global
  routing. The whole flow was then run from synthesis on clock-tree views of the tile, whose
  insertion and clock-to-output differ from the routed tile's, so the top must be run
  again on the routed tile's views before its timing counts.
* Two runs with the router's per-window statistics switched on showed no progress line in
  their first round for as long as 28 minutes, and we stopped them. We do not know whether
  the statistics or the load from the tile's routing slowed them.
* Static IR drop was not analysed with the sparser rail vias.
* The new grid has 32 fewer M5 to M8 via stacks than the old one (the router's V5 to V7 query
  sizes each fell by 64 cuts, M8 by 32 shapes), and we have not found which ones went.
* A VDD strap runs over the pin edge of SRAM 0 (126.792 to 126.912 um), and pdngen leaves it
  without V4 cuts to the SRAM's stripes (110 PDN-0110 warnings, in the floorplan log too).
  It gave no marker here, but that strap does not feed the SRAM.
* The rule deck was not run on any of these routes.
