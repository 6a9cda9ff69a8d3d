Bench, mutants, coverage and the four-state run
===============================================

The top-level bench replays the stimulus and expected outputs that the reference model
writes for eleven runs, and compares every output bit in every cycle. All eleven pass on
the RTL at both levels (the tile is tested where it stands, as the eight instances of the
top), in 16 s of RTL simulation together. The line-rate run gives
``bench_symbols_per_valid_cycle`` = 32 and ``bench_latency_cycles`` = 10, against the
limits of at least 32 and at most 20.

Mutants
-------

The first mutant run, on the RTL at ``HIDDEN`` = 3, caught 29 of 30 over all modules and
17 of 20 in control logic, above the bars of 85% and 70%, and left four survivors.

=========== ========================================================= ==========================
survivor    mutant                                                    answer
=========== ========================================================= ==========================
25          a hidden weight's nonzero flag ignores one bit            weight sets of single-bit
                                                                      values at every place
97, 110     the token term of an activation gate stuck at 0 or        a valid token word at every
            inverted                                                  commit, decided exactly on
                                                                      a threshold
99          ``u_tile_6.output_valid`` stuck at 1                      changes no output, below
=========== ========================================================= ==========================

The ``weight_switch`` run now ends with 15 commits of weight sets whose weights are 1, 2,
4, 8, 16 or -32 and zero elsewhere, so that every bit of every nonzero flag decides a flag
somewhere. Each commit's token rides a valid word, and the generator picks the biases so
that an output weight going from zero to nonzero changes a decision in every tile,
candidate, symbol and neuron. With the new cases the draw at ``HIDDEN`` = 4 caught 30 of 30
and 19 of 20. Since the package change moved the draw, the old mutant 25 and the token
terms were also planted by hand in a scratch copy: the activation gates' token term was
caught in 512 of 512 places, stuck or inverted, and tile 2's hidden flags in 239 of 240.

Mutant 99 keeps the tile's valid bit after R5 high. R6 and the bank slice then reload on
every cycle, but R5's data loads only on valid words and the thresholds change only as the
token enters R5, so they reload the same value, and the choice register still loads only
when all eight tiles' ``cand_valid`` are high. So no output changes in any cycle, which
the bench confirmed with the mutant planted in each of the eight tiles. The tool could not
prove this in its time, so it stays a survivor. Three flag mutants for weights of 1 or 2
in single places (hidden W[3][4] in tile 2, V[2][1] and V[3][3] in tile 7) are caught only
by chance and remain a known weakness.

Survivors of the sign-off draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws on the frozen RTL leave four survivors, three at the tile and one at the
top. We planted each by hand in a scratch copy of the RTL, in ``u_tile_0`` for the tile's
draw and in ``u_tile_6`` for the top's, and ran all eleven runs from zeros and from all
ones, as the mutants check does. Every run passes on every mutant, and none of them can be
caught at the top's ports.

========= ======================================= ========================================
survivor  mutant                                  why no port shows it
========= ======================================= ========================================
tile 90,  the reset term of ``operand_token``     a token in the window never meets the
tile 96   stuck at 1, two cells in series on the  tile's reset
          same net
tile 99   the reset term of                       the extra load never reaches an output
          ``hidden_valid_copy[0]`` stuck at 1     sum
top 99    ``u_tile_6.output_valid`` stuck at 1    the bank takes the AND of all eight
                                                  ``cand_valid``
========= ======================================= ========================================

Mutants 90 and 96 act only at an edge where the tile's window holds a token while its reset
register is high. Both come from the same sample of ``core_reset``. The loader raises the
commit that reaches the window two edges later only while ``core_reset`` is low, and the
tile's reset at that edge is the same sample passed through ``tile_reset``. So the two meet
only at the first two edges from an all-ones start, when the staging registers still hold
their start values and the extra copy writes what the active registers already hold. A
probe in the scratch bench counted such edges in every run, none from zeros and two from
all ones. A bench of the tile alone that raises ``cfg_commit`` and lowers ``rst_n`` together
does see these mutants in ``cand_data`` within a few thousand random cycles, so only such a
bench, added to the tile's sign-off configuration, could catch them.

Mutant 99 of the tile loads the activation registers of candidate 0 for a word that the
reset drops. The probe found such words in the ``core_reset``, ``axil_errors`` and
``rmw_reset`` runs. But every output sum is taken one edge after a valid word has loaded
every activation register whose output weight is nonzero, and the products of the others
are zero, so the extra load never shows. The same tile-alone bench, with random resets,
commits, writes and words, found no difference in 600,000 cycles. So the mutant is
equivalent even at the tile's own ports, which the tool's proof did not settle in its time.

Mutant 99 of the top is the one explained above. The probe found tile 6's ``cand_valid``
apart from tile 0's in 26 to 7,762 cycles of each run, and the AND of all eight never apart
from the real one, since every tile gets the same valid, commit and reset. Only a bench
that reads ``cand_valid`` inside the top could catch it, and the sign-off bench may not
reach inside the design.

The tile's own bench
~~~~~~~~~~~~~~~~~~~~

Mutants 90 and 96 now have a test. The tile's sign-off configuration runs a second bench,
``nne_tile_tb``, on the tile alone. It replays two runs that ``model/tile_cases.py`` writes
from the reference model's tile, with random configuration writes, commits, windows and
resets, and in ``tile_commit_reset`` most commits meet a reset at the same edge, which the
top never drives. It checks ``cand_data`` and ``cand_valid`` in every cycle. With each
mutant planted by hand in a scratch copy of the RTL, both runs fail (first mismatch at
cycle 162 of ``tile_random`` and cycle 39 of ``tile_commit_reset``), and both pass on the
real RTL. The sign-off draw on the RTL of this change then catches 19 of 20 control mutants,
against 17 before (``--only design,bench,coverage,mutants``). The tool counts such an extra
bench for coverage and mutants but not at a release, so the figure that binds a release is
still 85%. Mutant 99 of the tile survives, as argued above.

The model's tile and the RTL disagree in three cases that the top never produces, and the
generator keeps every run clear of them. In each the RTL follows the specification and the
model does not, so this is a known weakness of the model.

======================================== ==================== ==========================
case                                     model                RTL and specification
======================================== ==================== ==========================
configuration write while the tile's     drops the write      writes the staging word
reset register is high
valid window at the last reset edge      drops the word       gives its candidates
commit while the reset register is high  copies every group   copies one edge later, or
                                         at that edge         stage by stage
======================================== ==================== ==========================

Coverage
--------

With the new cases the runs cover 99.1% of the RTL's lines (454 of 458) and 97.0% of its
branches (96 of 99), against 90%. What is left is the default arm of two state machines
and one branch of the read-data register that no input reaches.

Four-state run
--------------

``scripts/fourstate_reset.py`` runs the RTL in Icarus from unknown registers through both
resets, then 400 cycles with AXI4-Lite accesses and sample words, and finds no unknown
control output. Its self-test removes the slave's BVALID reset in a scratch copy and
fails as it must, with BVALID unknown from cycle 19.

A design fault found on the way
-------------------------------

The tile's root clock gate is enabled by its pipeline's activity alone, not by its reset.
If a tile powers up with that enable low and a later valid bit high, its reset never
clocks the valid flops. With all eight tiles in such a state the ``idle`` run sends a
decision beat before any commit (cycle 13), and the four-state run with gates of unknown
enable held closed (``--closed-gates``) shows 188 unknown outputs. Adding the tile's reset
to the root gate's enable removes both. The RTL now has it. With the fix, the bench passes
all eleven runs, the four-state run passes with gates open and closed, the mutant draw
catches 30 of 30 and 19 of 20 (survivor 99 as above), and coverage stays at 99.1% of lines
and 97.0% of branches. CI runs the four-state run with closed gates too. The routed tile
of the first layout run predates the fix.
