Own checks on the rebuilt levels
================================

The project's own scripts ran on the final databases of runs/tile_route_3.rst and
runs/top_route_4.rst, with the netlists and parasitics that the two sign-off runs wrote
(``make scan-shift flat-timing targets power-targets``).

Scan shift
----------

All 18 chains shift a pattern through on the final netlists, two of 1,579 flops in each
tile and the top's two of 590, which hold all 26,444 scan flops.

::

    PASS top chain scan_in[17] to scan_out[17]: 590 flops
    PASS top chains hold all 26444 scan flops
    CHECK scan shift: all chains pass

Targets
-------

=========================== =============== =============== ===============
item                        tile            top             limit
=========================== =============== =============== ===============
routed utilization          53.4%           n/a             58%
SLVT share of cells         1.9%            2.3%            at most 28%
flops behind clock gates    94.7%           98.3%           at least 90%
keep-out                    n/a             no cells, no    no cells, no
                                            signal nets     signal wires
=========================== =============== =============== ===============

Over the whole block the SLVT share is 1.9% (5,165 of 274,898 cells) and 94.9% of the flops
sit behind a clock gate. The script passes.

The script also prints each group of port registers with its mean clock arrival and spread,
but sets them no bound, so it passes the top's sample registers with a spread of 151.3 ps
(691.2 to 842.5 ps), which sign-off's ``clocks`` check fails at 80.6 ps from the mean. This
is a weakness of the script. Sign-off's port-skew item is the one that judges these
registers.

::

    PASS top: port registers, samples inputs: 257 registers, mean clock arrival 802.5 ps (+54.9 ps from all registers), spread 151.3 ps (691.2 to 842.5)
    PASS top: port registers, decisions outputs: 65 registers, mean clock arrival 760.8 ps (+13.2 ps from all registers), spread 60.6 ps (733.2 to 793.8)
    CHECK targets: all pass

Flat timing
-----------

All four sessions fail, by less than in the first pass.

::

    FAIL func SS: between registers worst setup slack -42.8 ps, worst hold slack -3.8 ps, 0 nets without parasitics
    FAIL shift SS: between registers worst setup slack 3957.2 ps, worst hold slack -3.8 ps, 0 nets without parasitics
    FAIL func FF: between registers worst setup slack 318.8 ps, worst hold slack -10.9 ps, 0 nets without parasitics
    FAIL shift FF: between registers worst setup slack 4318.8 ps, worst hold slack -10.9 ps, 0 nets without parasitics

============================== ================== ==================
figure                         first pass         this pass
============================== ================== ==================
setup at SS, between registers -125.6 ps          -42.8 ps
hold at SS                     +0.9 ps            -3.8 ps
hold at FF                     0.0 ps             -10.9 ps
============================== ================== ==================

The first pass's setup miss came from slews of up to 1 ns at the tiles' inputs, which the
tile views did not limit. With the views' 320 ps limit the top's repair buffers those nets,
and the worst setup path still ends in tile 7's window register ``window[49]``, while the
view-based top meets every setup path with +6.0 ps at worst. The tile views leave out the timing
derates (5% on cells and nets), since ``write_timing_model`` ignores them. On the first
pass's layout that accounted for 30.3 ps of the gap on this kind of path, and the same
omission makes the views' hold constraints optimistic. The hold misses are at
``u_tile_4/config_data[56]`` (-10.9 ps at FF), a tile configuration input, and inside the top
at ``u_feedback.g_bank[5].slice[30]`` (-3.8 ps at SS), where the view-based top passes.
A margin in the views for the missing derates is the change we have in mind.

Power
-----

The power script runs the bench's idle, workload and full-load runs on both final netlists
in Verilator, and times the activity with the sign-off run's typical parasitics. All three
pass, with each SRAM counted at 4 mW. A run of the same script on the first pass's final
netlists, made at the start of this pass, gave 10.70, 133.55 and 155.90 mW, so the ratios
barely moved.

::

    PASS full load: standard cells 157.907 mW, with 2 SRAMs at 4.0 mW 165.907 mW
    PASS idle: standard cells 11.159 mW, 7.1% of full load, at most 15% (with SRAMs 19.159 mW)
    PASS line rate: standard cells 135.312 mW, 85.7% of full load, at most 90% (with SRAMs 143.312 mW)
    CHECK power targets: all pass

=========== ================ ================
run         first pass       this pass
=========== ================ ================
idle        10.70 mW, 6.9%   11.16 mW, 7.1%
line rate   133.55 mW, 85.7% 135.31 mW, 85.7%
full load   155.90 mW        157.91 mW
=========== ================ ================
