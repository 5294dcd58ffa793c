Kit-update ECO on run Z's final database
========================================

The ECO of ``eco/eco.tcl`` ran on the final database of run Z (scripts of
ab41824) with the scripts of 52282bc on 12 threads (``make eco``, then
``make eco-gds``). The kit update of ``eco/kit_update.py`` was written into
``build/eco/kit`` from the installed kit::

   capacitance rows x1.12: Metal2 196, Metal3 232, Metal4 231, Metal5 206
   banned sg13g2_dlygate4sd1_1, replaced by sg13g2_dlygate4sd3_1
   banned sg13g2_dlygate4sd2_1, replaced by sg13g2_dlygate4sd3_1
   banned sg13g2_nand4_1, replaced by no cell of the same function
   banned sg13g2_nor4_1, replaced by sg13g2_nor4_2

Extracted with the updated rules (one OpenROAD session that reads
``final.odb`` and extracts it as ``read_parasitics`` in ``eco/eco.tcl``
does, not a stage of the Makefile), run Z's final database carries 1.1200
times the capacitance of its own extraction with the kit's rules, summed
over all 95,596 signal nets of the SPEF (nominal, before the corner
factors). One net of the reset fanout tree, as the two SPEF files give it::

   *D_NET fanout_tree0_net_3_1 0.671528    (kit's rules, build/flow/final.spef)
   *D_NET fanout_tree0_net_3_1 0.752112    (updated rules)

The frozen database holds 1,937 ``sg13g2_nand4_1``, 943 ``sg13g2_nor4_1``
and no delay cell of the two banned lengths (its hold buffers are all
``dlygate4sd3_1`` or buffers). Each NAND4 became a ``sg13g2_nand3_1`` whose
third input is a ``sg13g2_and2_1`` of the two inputs with the most setup
slack. That is the same function, because !(A & B & C & D) =
!(A & B & (C & D)), and the added stage lies on the two inputs that can
afford it. Each NOR4 became a ``sg13g2_nor4_2``. The banned cells are
``set_dont_use`` before the first repair command, and the script stops if
one is left after the swaps or in the written database::

   after the swaps: no banned instance left
   eco: no banned instance left

Repair
------

The first two attempts of this script stopped within three minutes, at the
first repair command on the swapped database. On the global routes it met
an inconsistent parasitics state, since the swaps had removed cells after
the estimate, and after a new estimate a net whose global route no longer
reached all its pins::

   [ERROR EST-0104] inconsistent parasitics state
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place24454/X' and net 'net24443' at grid (1659600, 774000): found
   route to 4 pins, expected 5

The repair now times on placement estimates of the updated layer RC with
the sign-off corner factors. These read the swapped database far less
optimistically than its global routes did:

.. list-table::
   :header-rows: 1

   * - after the swaps
     - clk setup at slow (ns)
     - hold at fast (ns)
   * - global routes
     - -0.898 / -448.4
     - +0.073
   * - placement estimate
     - -1.578 / -735.4
     - +0.008

``repair_design`` (20% slew and 25% capacitance margin) resized 26 cells
and put 386 buffers on 312 nets. Those buffers cost setup: the setup pass
began at -3.051 ns (``arb.entry_line[37]``) and brought it back to
-1.609 ns (start-point TNS -238.6 ns; the endpoint TNS, -584.9 ns, is in record 031; 472 cells resized, 312 pin swaps), no better
than before the electrical repair. Hold repair added 356 buffers for a
0.08 ns margin at fast. Legalization with every other cell locked failed
on 55 cells and fell back to the flow's window, which moved 358 other
cells, and 17,927 nets were routed again.

Detailed routing
----------------

The first run of this script routed the changed nets in one pass after the
repair and was stopped in round 21, since the router had held 2
violations from round 11 on at 3.4 minutes a round. The script now stops
the router after 14 rounds. The second run repeated the first exactly,
round for round, on the same 12 threads:

.. list-table::
   :header-rows: 1

   * - rounds
     - violations
   * - 0 to 3
     - 48,322, 18,573, 18,220, 2,115
   * - 4 to 7
     - 612, 456, 272, 141
   * - 8 to 13
     - 57, 37, 37, 2, 2, 2

The two left are one short on Metal2 between two signal nets::

   violation type: Short
           srcs: net:_070043_ net:_070045_
           bbox = (1415.9500, 1461.4550) - (1416.1000, 1461.7450) on Layer Metal2

``check_antennas`` then found 127 nets (137 pins) over the ratio, and the
first antenna round's router began at 4,457 violations.

The antenna round's router went from 4,457 to 381, 211, 24 and 21
violations in its first five rounds and then held 21. Its rounds on
stubborn and guide tiles run on one thread (cpu time equals elapsed time,
6.5 minutes a round), which is also why the main routing's last rounds were
slow. The run was stopped at the end of the session in the seventh router
round of that first antenna round, so it wrote no ECO database.

.. list-table::
   :header-rows: 1

   * - step
     - frozen database (run Z sign-off)
     - ECO, as far as it ran
   * - clk setup at slow (ns)
     - -1.665 / -368.7
     - -1.578 / -735.4 after the swaps, -1.609 / -238.6 after repair
       (placement estimates)
   * - hold at fast (ns)
     - +0.028
     - +0.080 after repair (placement estimate)
   * - router violations
     - 0
     - 2 after the main routing (one Metal2 short), 21 in the first
       antenna round
   * - cells changed, added, removed
     - -
     - 943 masters changed, 1,937 NAND4 removed for 3,874 new cells, 386
       electrical and 356 hold buffers, 472 cells resized (counts from the
       log; ``eco_changes.txt`` was not written)

Not done
--------

- No ECO database, so no ECO sign-off, no ECO hand-off views and no DRC,
  LVS or IR figure after the ECO.
- The short between ``_070043_`` and ``_070045_`` is not diagnosed. The
  legalized placement was not saved, so the cells at that spot are not
  known. The ECO should write its database after legalization, so that
  routing can be rerun and the spot read on its own.
- The router's single-threaded tail rounds cost 6.5 minutes each. With a
  stubborn violation every router call runs all 14 rounds, and the three
  antenna rounds alone can take three hours.
- ``repair_design`` buffered critical nets and cost 1.47 ns of setup that
  sizing only won back. The electrical repair should leave the worst paths
  to the setup pass, or follow it.

Estimates against the extraction
--------------------------------

The frozen flow's gate read -0.740 ns on the global routes of run Z where
sign-off read -1.665 ns, so its repair worked on the wrong figure.
``flow/estimate_correlation.tcl`` times run Z's final database on its
extraction and on three placement estimates. It reports the sign-off's
worst path (``arb.retire_q[0]`` to ``arb.grant_id[2]``, the same pins each
time), the worst ``clk`` slack, and the extracted wire capacitance over the
estimated one, summed over every 25th net::

   parasitics                                        path (ns)   WNS (ns)    C ratio
   extraction (final_slow.spef)                         -1.665     -1.665
   placement estimate, nominal layer RC                 -0.648     -1.008      1.253
   placement estimate, corner factors                   -1.067     -1.461      1.117
   placement estimate, corner factors x1.117            -1.515     -1.915      1.005
   C ratio: extracted over estimated wire capacitance, 1353 of 3829 sampled nets with an estimate

With the corner factors the estimate still reads 11.7% less wire
capacitance than the extraction. The long nets of the worst path differ
more (0.158 pF extracted against 0.107 pF in the nominal estimate after
``place25068``).
An extra factor of 1.117 brings the path close but overshoots the whole
design (-1.915 ns against -1.665 ns), since the placement estimate also
lengthens the clock nets (launch clock 2.02 ns in the nominal estimate
against 1.65 ns extracted).
A single factor therefore does not correlate the estimates. The next
closure attempt needs the layer capacitance fitted per layer on signal
nets, with clock nets left out. Note that 2,476 of the sampled nets report
no estimated wire capacitance and are left out of the ratio, which was not
looked into.

Correction (record 031): those 2,476 nets had an estimate. ``report_net``
prints a net's wire capacitance as one value where its minimum and maximum
are equal, and the script read only the min-max form, so it dropped them
without a message. With both forms read, 3,823 of the 3,829 sampled nets
count and the ratio with the corner factors is 1.121 (1.256 nominal, 1.004
with the extra factor); the slacks above are unchanged.
