Release 1.0
===========

Release 1.0 is the 80-row build with the flow of commit 95dd518. Both levels end SIGNOFF PASS
with the release bars on it, and our own checks and the hand-off read-back pass on the same
databases.

How it was built
----------------

We cloned commit 36a39ba into an empty build folder on a new machine and ran the steps of
``make signoff`` in their order on eight threads: the tile to its final database, its views
and hand-off views, the tile's sign-off run beside the top's flow to GDS, and the top's
hand-off views. No flow input differs between 36a39ba and 95dd518 up to the top's
threshold-swap stage. The steps differed from one uninterrupted ``make signoff`` in three ways.

* The tile's run was first started with both ``--release`` and ``--record``, which the tool
  refuses. It ran again with ``--release`` alone, and its figures matched the record.
* The top's hand-off views differed from those under ``views/``, since the tree stage had
  changed after they were committed. We committed them (commit c17aa57) before the top's
  sign-off runs, so that ``rebuilt`` compares the views of this build.
* Flat timing failed by 2.0 ps on the first top database (runs/top_route_10.rst). Commit 95dd518
  changed the threshold-swap stage, and the stages from it to GDS and the top's hand-off views
  ran again in a copy of the build folder. Make's stages rerun on a change of their inputs'
  content, so a ``make signoff`` at 95dd518 on that folder reruns the same stages. The views
  came out equal to those of c17aa57.

A ``make signoff`` from an empty build folder at the release commit, in one piece, has not
been run.

Sign-off
--------

The tile's run with the release bars, on the hand-off views that equal the committed ones::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        30 of 30 items passed, 118 s
    PASS  drc          3 of 3 items passed, 788 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nne_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

The top's run with ``--record`` ran every check but drc and passed all 29, and wrote the top's
rows of runs/signoff.csv. The top's whole run with the release bars followed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 403 s
    PASS  clocks       13 of 13 items passed, 517 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lualaba_nne: 31 passed; not applicable: frozen, antenna, faults

It took 42 minutes. ``levels`` reads the tile's release run above, and ``goals`` holds the die
to its 110,000 um2. After both runs, ``make handoff`` had nothing to do.

Own checks and read-back
------------------------

Flat timing, scan shift, the targets, the power figures and the hold-buffer report ran on the
files of the top's ``--record`` run and the tile's release run (runs/own_checks_8.rst). All
pass. The hand-off read-back ran last::

    PASS gds lualaba_nne: top cell lualaba_nne, 472.608 x 227.34 um as the LEF, blocks nne_tile with layout, fakeram_256x64 a black box
    PASS timing lualaba_nne func SS: every driver with a load annotated (115 without), no warnings, SDC reads back equal, worst setup 15.0 ps, hold 7.0 ps
    PASS timing lualaba_nne func FF: every driver with a load annotated (115 without), no warnings, SDC reads back equal, worst setup 258.7 ps, hold 5.2 ps
    PASS budgets lualaba_nne func: 948 port delays and every other command as in .../lualaba_nne/signoff_full/timing/func/SS/effective.sdc
    CHECK hand-off read-back: 20 of 20 views pass

CI ran in a clean clone of commit 95dd518 with no home folder and passed 15 of 15 steps.

Figures against the README
--------------------------

Every figure of the README's table is of this build. The sign-off figures below are those of
the release runs, and they equal runs/signoff.csv.

=============================== ================ ================
figure                          tile             top
=============================== ================ ================
setup at SS                     +6.9 ps          +15.0 ps
hold at FF                      +5.9 ps          +5.2 ps
port skew at SS                 35.5 ps          36.0 ps
static IR drop, VDD and VSS     0.27%, 0.25%     1.32%, 1.94%
standard-cell power, sign-off   11.54 mW         113.62 mW
die area                        8,692 um2        107,443 um2
cell area                       4,688 um2        1,703 um2
synthesized cells               28,409           5,134
=============================== ================ ================

The top's power and cell area count its own cells. Flat timing reads setup +8.2 ps at SS and
hold +5.2 ps at FF, and the standard cells take 6.7% of full load at idle and 85.6% at line rate
(runs/own_checks_8.rst).

What is open
------------

The list is in doc/release_notes.rst.
