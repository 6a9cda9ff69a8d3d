Own checks on the final databases
=================================

The project's own scripts ran on the final databases of runs/tile_route_2.rst and
runs/top_route_3.rst, with the netlists and parasitics that the sign-off runs wrote
(``make flat-timing scan-shift targets power-targets``). An earlier pass of the flat timing,
scan shift and targets scripts on the flow's own netlists and the top's flow SPEF gave the
same figures.

Scan shift
----------

All 18 chains shift a pattern through on the final netlists: two tile chains of 1,579 flops
in each of the eight tiles, and the top's two, which end on ``scan_out[16]`` and
``scan_out[17]`` with 590 flops each. The chains hold all 26,444 scan flops of the block.

Targets
-------

=========================== =============== =============== ===============
item                        tile            top             limit
=========================== =============== =============== ===============
routed utilization          53.1%           n/a             58%
SLVT share of cells         1.2%            1.8%            at most 28%
flops behind clock gates    94.7%           98.3%           at least 90%
keep-out                    n/a             no cells, no    no cells, no
                                            signal nets     signal wires
=========================== =============== =============== ===============

Over the whole block, eight tiles and the top, the SLVT share is 1.2% (3,196 of 269,624
cells) and 94.9% of the flops sit behind a clock gate. Every group of port registers lies
within the rule of the mean clock arrival at both levels. The script passes.

::

    PASS tile: routed utilization 53.1% (cells and taps 4795 um2 of 9033 um2 core), at most 58.0%
    PASS top: keep-out: 0 cells and 0 signal nets in the 25.0 um square, 10099 nets routed
    PASS block: SLVT share of cells 1.2% (3196 of 269624, eight tiles and the top), at most 28%
    PASS block: flops behind clock gates 94.9% (25094 of 26450, eight tiles and the top), at least 90%
    CHECK targets: all pass

Flat timing
-----------

Flat timing reads both final netlists, each tile's SPEF with ``-path`` for its eight copies
and the top's SPEF, in one sta session per corner and mode. Three sessions pass. Func at SS
fails on setup between registers.

::

    FAIL func SS: between registers worst setup slack -125.6 ps, worst hold slack 0.9 ps, 0 nets without parasitics
    PASS shift SS: between registers worst setup slack 3874.4 ps, worst hold slack 0.9 ps, 0 nets without parasitics
    PASS func FF: between registers worst setup slack 254.1 ps, worst hold slack 0.0 ps, 0 nets without parasitics
    PASS shift FF: between registers worst setup slack 4254.1 ps, worst hold slack 0.0 ps, 0 nets without parasitics

The failing path runs from ``u_ingress.g_current[7].group[1]`` along the strip into tile 7's
``win_data[49]`` and its window register ``window[25]``. The top's own sign-off, which times
the tile by its views, reads +17.1 ps on the same path to the pin. In the flat session the
first cell inside the tile, the hold buffer ``u_tile_7/hold4818``, shows 409.8 ps at its output,
which includes the wire from the top's driver ``place3304`` (a BUFx3). The view gives that
pin 1.76 fF, and the tile's SPEF gives its net 1.25 fF, so the view's load is not the gap. We
have not found where the 143 ps come from. The next step is a flat report of that net with
slews and the RC of each SPEF piece.

The port paths are reported and not judged here. They show a setup of -125.6 ps at SS in
func (the same path), a hold of -7.8 ps at SS in func on the sample inputs, and holds of
-98.4 ps (SS) and -77.8 ps (FF) in shift, which match sign-off's ``cfg_clk_out`` miss.

Power
-----

Three bench runs on the final netlists of both levels, with the sign-off run's TT
parasitics and every pin annotated from the simulation, give these standard-cell figures at
TT. The two SRAMs are not in them.

=========== =============== ============================================
run         standard cells  of which clock
=========== =============== ============================================
idle        10.70 mW        7.68 mW
line rate   133.55 mW       45.44 mW
full load   not measured
=========== =============== ============================================

The full-load power run did not finish. We started the script under a 40-minute time limit,
which stopped it after the line-rate figure, so neither ratio was judged. Full load has a
valid word in every cycle and line rate in 83% of them, so full load should exceed
133.55 mW, which would put idle under 8.0% of it, but that is reasoning and not a
measurement. Idle power is now mostly the clock trees, 7.7 of 10.7 mW, against 3.3 mW in
total in the first pass, which had ideal clocks inside the tiles.

What failed or went unchecked
-----------------------------

* Flat timing fails in func at SS, as above, and the cause is not known.
* The power script was stopped by our own time limit before its full-load run, so the two
  power ratios are not measured.
* The self-tests of the four scripts were not run again in this pass. Each was seen to fail
  on its planted fault in the first pass (runs/own_checks_1.rst).
