ECO of run AG's final database with a sizing stage on its extraction
====================================================================

Record 043's ECO (run AF's database) opened on setup (-1.074 ns), recovery
and 4 capacitance pins, all behind ``buf_1`` fanout buffers that
``eco/place.tcl``'s ``repair_design`` placed on the placement estimate,
and it had no step that sizes on the extracted wires. Two changes followed
(8a2fa9b): ``eco/place.tcl`` keeps ``sg13g2_buf_1`` out of that
``repair_design``, and a new stage ``eco/setup.tcl`` runs between
``eco/route.tcl`` and ``eco/eco.tcl``. It reads ``eco/route.tcl``'s
extraction under the updated rules (now written at the end of that stage)
with the slow wire capacitance times 1.12 / 0.95, gives the drivers that
those wires load within 5% of a limit, or over 0.5 ns of output slew on a
failing path, their next drive (no buffers, whose nets would have no
extracted wire), runs ``setup_moves`` (``flow/setup_moves.tcl``, without
the leaf clock buffer moves), legalizes, writes ``eco_sized.odb``, and
routes the changed nets and the clock trunk nets again with antenna rounds
(``eco_setup.odb``).

Trial on record 043's database
------------------------------

Before the run, the new stage up to its moves ran on record 043's routed
ECO database (``eco/setup.tcl`` stopped before legalization, 4 threads)::

    eco routed, 5% more wire at slow: clk setup at slow, WNS -1.328 ns, TNS -116.313 ns
    heavily loaded nets: 111 (capacitance 11 setup 100)
    heavily loaded drivers: 87 given the next drive, 24 left as they are (no larger drive)
    eco routed, stronger drivers: clk setup at slow, WNS -0.800 ns, TNS -73.479 ns
    round 1: 401 paths under 0.05 ns, 2468 changes tried, 322 cells given another drive; WNS -0.602 ns, TNS -19.439 ns, hold 0.029 ns
    ...
    round 8: 172 paths under 0.05 ns, 0 changes tried, 0 cells given another drive; WNS -0.562 ns, TNS -9.422 ns, hold 0.029 ns
    setup moves: 502 cells given another drive, 151 of them a smaller one

The run
-------

Run AG's final database (record 044), ``make eco -o build/flow/final.odb``
from 8a2fa9b with ``flow/setup_moves.tcl`` of 2873234 (the same procs
without the later leaf clock buffer moves, which ``eco/setup.tcl`` does
not use), 8 threads, beside run AI's stage and sign-off.

``eco/place.tcl`` (660 s): 1,750 ``nand4_1`` split, 4 leaf clock buffers
sized to drive 8, 319 heavily loaded drivers given the next drive and 113
buffered, repair on the placement estimate without ``buf_1``
(-0.492 ns, TNS -13.1 ns there), 17,834 nets sent to be routed again (63 of
them clock trunk nets). ``eco/route.tcl`` (7,669 s): zero router
violations, antenna rounds of 88 and 5 nets.

``eco/setup.tcl`` on that extraction::

    eco routed, 5% more wire at slow: clk setup at slow, WNS -0.863 ns, TNS -65.375 ns
    heavily loaded nets: 94 (capacitance 10 setup 84)
    heavily loaded drivers: 72 given the next drive, 22 left as they are (no larger drive)
    round 1: 402 paths under 0.05 ns, 2729 changes tried, 298 cells given another drive; WNS -0.779 ns, TNS -11.923 ns, hold 0.020 ns
    ...
    round 8: 132 paths under 0.05 ns, 10 changes tried, 1 cells given another drive; WNS -0.763 ns, TNS -5.463 ns, hold 0.020 ns
    setup moves: 442 cells given another drive, 139 of them a smaller one
    1053 nets to route again, 63 of them clock trunk nets that kept their pins
    router violations: 0
    antenna round 0: 20 nets routed again
    antenna round 1: 2 nets routed again
    eco_setup.odb: 10503.40 s, peak memory 9313248 kB

``eco/eco.tcl`` (281 s), on its extraction with the updated rules::

    eco: no banned instance left
    changed master         2217    2.22%
    new                    4275    4.29%
    removed                1750    1.76%
    moved                    32    0.03%
    total                  8274    8.30%
    nets rerouted         18674   18.45% of 101225 signal nets
    eco: clk setup at slow, WNS -0.640 ns, TNS -5.110 ns
    eco: dram_clk setup at slow, WNS 0.184 ns, TNS 0.000 ns
    eco: clk hold at fast, WNS 0.027 ns, TNS 0.000 ns
    eco: 885 hold buffers, 14452 um2, 0.87% of 1656917 um2 of cells
    eco: dram_clk registers, 807 pins at slow, latency 1.261 to 1.819 ns, mean 1.383, spread 0.558

Against record 043 (run AF's database, -1.074 ns and TNS -61.4 ns on the
same extraction, 4 capacitance pins over), the ECO reads -0.640 ns and
TNS -5.11 ns, with no pin over its capacitance or slew limit in the
flow's report (the worst path ends at ``arb.line_equal_q[22]``, as in the
frozen design). The report still lists 30 driver pins over the flow's
fanout limit of 8 (record 043 listed them too). The latest ``dram_clk``
register is 0.436 ns after the mean at slow in this report, over the
0.300 ns of ``scripts/check_final.tcl``'s arrival check (record 043 had
0.303 ns there), which was not run on this database.

Not run on this ECO database in this session: the ECO sign-off, ``make
eco-kept-wires``, ``scripts/check_final.tcl`` and the scan shift. The
ECO is of run AG's database, not of run AI's, which ``make`` builds now.
