Top tree stage with a hold margin of 15 ps
==========================================

The top's tree stage repairs hold to a margin of 10 ps and the route stage to 15 ps, and the
route stage lengthens chains that the tree stage began. We tried the route stage's margin at
the tree stage too, to see whether the tree would then leave less for the route stage and
shorten the chains. The change was one argument of ``repair_timing -hold`` in
``flow/lualaba_nne/clock.tcl``. It ran in a scratch copy of the release build's folder, from
the same placed database (runs/top_route_10.rst), through the route stage, on eight threads,
and it is not in the flow.

``make hold-buffers`` counted the cells named ``hold`` in each database::

    NOTE 4078 buffers named hold[0-9]* in lualaba_nne, in 1701 chains, from build/lualaba_nne/4_cts.odb
    NOTE 4997 buffers named hold[0-9]* in lualaba_nne, in 1726 chains, from build/lualaba_nne/5_route.odb

================================== ==================== ====================
figure                             margin 10 ps (flow)  margin 15 ps
================================== ==================== ====================
hold cells after the tree stage    4,151                4,078
setup after the tree stage         -1.1 ps              +6.0 ps
setup after both global repairs    -24.0 ps (TNS -49.0) -33.9 ps (TNS -52.5)
hold cells after routing           4,774                4,997
port to ``u_ingress``              1,759                1,757
tile to ``u_feedback``             880                  1,062
``u_axil`` to SRAM                 905                  852
router markers                     0                    0
================================== ==================== ====================

The larger margin gave 73 fewer hold cells at the tree, but the route stage then added 919
where it had added 623, most of them on the paths out of the tiles, and setup after the global
route repairs was 9.9 ps worse. We kept the margin of 10 ps. Neither database went through the
ECO stages or sign-off, and we did not trace why the route stage added more on the paths out
of the tiles.
