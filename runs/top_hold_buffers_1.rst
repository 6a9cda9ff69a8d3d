Hold buffers at the top, counted against the repair logs
========================================================

runs/own_checks_7.rst counted 5,047 cells named ``hold`` in the 82-row top's final database,
while the repair logs of the tree stage and global route reported 2,751, 375 and 6 of them,
3,132 in all. This record traces the 1,915 that the logs did not account for.

Where the cells come from
-------------------------

Only three commands in the top's flow insert hold buffers, all ``repair_timing -hold``.

=================================== ============================================
command                             stage
=================================== ============================================
``flow/lualaba_nne/clock.tcl:483``  tree, margin 10 ps, ``-max_buffer_percent 40``
``flow/lualaba_nne/route.tcl:30``   global route, margin 15 ps
``flow/lualaba_nne/route.tcl:41``   global route after the slew repair, margin 15 ps
=================================== ============================================

The ECO route stage adds its own delay cells under other names, which the count leaves out.
Counting the cells named ``hold`` in each stage's database gave 4,207 after the tree and 5,047
after global route on the 82-row top, so the tree's repair made 4,207 where its log said 2,751,
and global route 840 where its logs said 381.

Cause
-----

The difference is in the counter, not the design. When ``repair_timing -hold`` tries a buffer
that would cost setup, it rolls the insertion back, and the OpenROAD build on this machine then
sets its count of inserted buffers to zero instead of taking one off. Every buffer kept before
the last rollback of a run is then missing from the ``Inserted N hold buffers`` line. The same
count feeds ``-max_buffer_percent``, so the limit of 40% at the tree and the default of 20% at
global route could not have stopped a repair that ran away. OpenROAD fixed this upstream in
pull request 10835 (rsz, hold-buffer count reset on rollback), which is newer than the build
installed here.

For that reason ``make hold-buffers`` counts the cells in the database and never reads the logs,
and the comment at ``clock.tcl:481`` that expects about 2,400 buffers at the tree is stale. It
stays as it is until the next full rebuild, since editing it reruns the tree stage.

The 80-row top
--------------

On the 80-row top of runs/top_route_9.rst the tree stage's database held 3,939 hold cells and
the routed one 4,781, and the ECO route added 3, so the final database holds 4,784. The logs
reported 1,924, 235 and 79.

=========================== =============== ================ ===============
top                         after the tree  after global     logs' sum
                                            route
=========================== =============== ================ ===============
runs/top_route_8, 82 rows   4,207           5,047            3,132
runs/top_route_9, 80 rows   3,939           4,781            2,238
=========================== =============== ================ ===============

Of the cells that global route added on the 80-row top, 569 extend a chain that the tree
stage began, so most of global route's repair tops up margin that the tree stage left short.
A larger hold margin at the tree stage might shorten those chains, but we did not try it.

What went unchecked
-------------------

The counts by stage were taken on the two builds' databases, which are gone with the machine
that held them, and the path classes of the 80-row top were not reported. The upstream fix was
read, not built and run here.
