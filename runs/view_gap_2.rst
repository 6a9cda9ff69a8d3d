Gap between the tile views and flat timing, release 1.1 tile
============================================================

We ran ``scripts/view_gap.tcl`` again on the top built on the release 1.1 tile, with the
top's netlist and SPEF from its sign-off run of runs/top_clock_6.rst (the build before the
ECO route's second pass, whose tile boundary wiring is the same), the tile's from the tile's
sign-off run of runs/tile_clock_3.rst, and the tile views under ``views/``. Functional mode
only, as before.

::

    SS hold  out of the tiles  views less flat: median   27.2 ps, largest   56.2 ps over  280 pins
    SS setup out of the tiles  views less flat: median    5.4 ps, largest    9.5 ps over  280 pins
    SS hold  into the tiles    views less flat: median   26.4 ps, largest   34.1 ps over 1232 pins
    SS setup into the tiles    views less flat: median   20.4 ps, largest   29.3 ps over 1232 pins
    FF hold  out of the tiles  views less flat: median   14.1 ps, largest   31.1 ps over  280 pins
    FF setup out of the tiles  views less flat: median    2.7 ps, largest    9.1 ps over  280 pins
    FF hold  into the tiles    views less flat: median   14.5 ps, largest   18.7 ps over 1232 pins
    FF setup into the tiles    views less flat: median   12.8 ps, largest   20.5 ps over 1232 pins

The gap shrank with the tile's tree, as expected, since it comes from the tile's own 5%
derates on its clock tree, which the views leave out.

==================================== ============= =============
largest gap                          release 1.0   release 1.1
==================================== ============= =============
SS hold out of the tiles             72.9 ps       56.2 ps
SS hold into the tiles               45.3 ps       34.1 ps
SS setup into the tiles              36.6 ps       29.3 ps
FF hold out of the tiles             36.4 ps       31.1 ps
FF hold into the tiles               23.2 ps       18.7 ps
FF setup into the tiles              26.8 ps       20.5 ps
==================================== ============= =============

What the allowances need
------------------------

Sign-off times the top on the views, so it reads each boundary path kinder than flat timing
by up to the gap above. The top's sign-off run of runs/top_clock_6.rst read these hold
slacks on the views at FF, where hold binds:

==================== ========== ========= ==================
class                worst      gap       flat, at least
==================== ========== ========= ==================
tile to u_feedback   59.9 ps    31.1 ps   28.8 ps
top to tiles         25.5 ps    18.7 ps   6.8 ps
==================== ========== ========= ==================

So paths out of the tiles carry about 29 ps more hold than the gap needs. The early derate of
0.85 on the views' delays gives them about 45 ps at FF (the 59.9 ps less the flow's 15 ps hold
margin), and 0.90 would give about 30 ps, which covers the 31.1 ps gap with the hold margin
on top. Paths into the tiles keep what 1.20 on the views' hold checks gives, since the worst
one is left only 6.8 ps in flat terms. The setup allowance into the tiles of 40 ps covers the
largest setup gap of 29.3 ps, and 30 ps would do.

Not done
--------

The allowances in ``flow/lualaba_nne/margins.tcl`` are unchanged: the early derate of 0.90 on
the views' delays and 30 ps of setup allowance into the tiles are what this measurement
supports, but no top has been built with them, so their effect on the hold buffers and on
flat timing is not known. Shift mode and the typical corner were not measured.
