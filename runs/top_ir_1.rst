Top VSS drop and the westmost bump column
=========================================

On the release 1.0 build of runs/top_route_10.rst the top's VSS drop was 1.94%, against a share
of 2.0%, while VDD stood at 1.32%. Both worst points lay in the column of cells between the
die's west edge and the tiles, VSS at (10.1, 61.0) um and VDD at (9.8, 88.8) um.

Cause
-----

``flow/lualaba_nne/bumps.tcl`` puts a rail's bumps on every other M9 strap of that rail. The
first VSS strap is centred 7.56 um from the west edge, and a 16 um pad centred on it would
reach 0.44 um past the die, so the script dropped the whole column. The west edge was then
fed from the VSS column at 50.76 um, while the nearest VDD column is at 32.36 um. The east
edge has no such gap, since its last VSS column stands 33 um from the edge. The straps
themselves reach the edge, so only the analysis's feed was missing. We read the straps'
positions from ``6_final.odb`` and the drop from the sign-off run's voltage files.

Fix
---

A pad that would reach past the die edge now moves inward as long as its strap stays wholly
under it. The westmost VSS column then has its pads centred at 8.0 um over the strap at
6.76 to 8.36 um, and the analysis feeds it at the strap's centre, 7.56 um. This gives five more
VSS bumps, 55 in all, and leaves VDD as it was. The printed feed points replace those in
``signoff/lualaba_nne.toml``. The layout and the grid are unchanged.

We ran ``signoff run signoff/lualaba_nne.toml --only power,ir -j 4`` on the same routed
database, from commit 41397a7, in a folder of its own::

    PASS  ir           2 of 2 items passed, 601 s
            note: static, with ideal supplies: VDD at the 132 points of power.sources; VSS at the 165 points of power.sources
    drop/VDD  1.3227 % (at most 2), 9.26 mV at delaybuf_20_clk (9.828, 88.83)
    drop/VSS  1.3861 % (at most 2), 9.7 mV at u_sram_0.u_macro (118.52, 22.944)

================================= ===================== =====================
figure                            50 VSS bumps          55 VSS bumps
================================= ===================== =====================
VSS feed points                   150                   165
VSS drop                          1.94% at (10.1, 61.0) 1.39% at (118.5, 22.9)
VDD drop                          1.32% at (9.8, 88.8)  1.32% at (9.8, 88.8)
power on the sign-off workload    113.6 mW              113.6 mW
farthest die point from VSS bump  56 um (west edge)     41 um (east edge)
================================= ===================== =====================

The worst VSS point is now under ``u_sram_0``, where the 4 mW of each SRAM flows into the
strip's grid. The maps below, made by ``scripts/ir_map.py`` from the two runs' VSS voltage
files, show the drop of the top's own cells from 0 (blue) to 2% (red), with the feed points in
white. The tiles are black, since their drop is taken in their own run.

.. image:: top_ir_1_vss_before.png
.. image:: top_ir_1_vss_after.png

What is left
------------

The farthest point of the die from a VDD bump is its south-west corner, 50 um away, and the
VDD worst point is in the west column, because the alternation of the rails skips the VDD strap
at 10.76 um. We did not add a VDD column there, since its pads would stand 25 um from those of
the new VSS column. The bump map is the analysis's assumption. A package's bump map must keep
these places, or the drop must be analysed again on its own. Only ``power`` and ``ir`` ran in
this run. The whole release run of runs/release_1_0.rst, from a clean build at 41397a7, read
the same drops, 1.32% on VDD and 1.39% on VSS.
