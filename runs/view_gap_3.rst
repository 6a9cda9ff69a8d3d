Gap between the tile views and flat timing, release 1.2
=======================================================

We ran ``scripts/view_gap.tcl`` on release 1.2's build before the release run, on the same
commit (6ffc13e), with the top's netlist and SPEF from its sign-off run with ``--record``, the
tile's from the tile's sign-off run with ``--record``, and the tile views under ``views/``.
Functional mode only, as before. The release run's databases are the same flow at the same
thread count.

::

    SS hold  out of the tiles  views less flat: median   22.9 ps, largest   61.5 ps over  280 pins
    SS setup out of the tiles  views less flat: median    5.3 ps, largest    9.1 ps over  280 pins
    SS hold  into the tiles    views less flat: median   27.5 ps, largest   34.5 ps over 1232 pins
    SS setup into the tiles    views less flat: median   19.5 ps, largest   29.5 ps over 1232 pins
    FF hold  out of the tiles  views less flat: median   10.6 ps, largest   32.2 ps over  280 pins
    FF setup out of the tiles  views less flat: median    2.5 ps, largest    7.0 ps over  280 pins
    FF hold  into the tiles    views less flat: median   15.2 ps, largest   18.8 ps over 1232 pins
    FF setup into the tiles    views less flat: median   12.4 ps, largest   21.1 ps over 1232 pins

==================================== ============= ============= =============
largest gap                          release 1.0   release 1.1   release 1.2
==================================== ============= ============= =============
SS hold out of the tiles             72.9 ps       56.2 ps       61.5 ps
SS hold into the tiles               45.3 ps       34.1 ps       34.5 ps
SS setup into the tiles              36.6 ps       29.3 ps       29.5 ps
FF hold out of the tiles             36.4 ps       31.1 ps       32.2 ps
FF hold into the tiles               23.2 ps       18.7 ps       18.8 ps
FF setup into the tiles              26.8 ps       20.5 ps       21.1 ps
==================================== ============= ============= =============

The worst boundary slack on each side, from the same sessions, with the views as written and
no allowance (ps)::

    SS out of the tiles  views hold 55.7, setup 478.2   flat hold 16.3, setup 471.9
    SS into the tiles    views hold 161.2, setup 46.4   flat hold 129.9, setup 24.6
    FF out of the tiles  views hold 37.0, setup 603.5   flat hold 18.2, setup 601.5
    FF into the tiles    views hold 38.7, setup 464.8   flat hold 23.6, setup 453.2

What the allowances need
------------------------

The flow's repairs stop once the views read a path above their margin, so an allowance is
needed wherever the gap is larger than what flat timing then has to spare. Each of the three
is.

* Hold out of the tiles, the early derate of 0.90 on the views' delays. The gap is up to
  32.2 ps at FF and 61.5 ps at SS, and flat timing leaves those paths 18.2 ps at FF. Without
  the derate a path repaired to the flow's 10 ps margin on the views would read some 22 ps
  short flat at FF.
* Hold into the tiles, the factor of 1.20 on the views' hold checks. The gap is up to 18.8 ps
  at FF, and flat timing leaves 23.6 ps, which the margin alone would not have given.
* Setup into the tiles, the allowance of 30 ps (60 ps of uncertainty on the tile clock pins
  against the clock's 30 ps). The gap is up to 29.5 ps at SS, and flat timing leaves 24.6 ps
  on those paths, so 30 ps covers the gap with 0.5 ps to spare and nothing less would.

Setup out of the tiles has a gap of at most 9.1 ps against over 470 ps of flat slack and gets
no allowance. The three allowances stay as they are in ``flow/lualaba_nne/margins.tcl``, whose
comments give release 1.1's figures, within 5.3 ps of these.

Not done
--------

Shift mode and the typical corner were not measured. The measurement ran on the pre-release
build, not on the release run's own databases.
