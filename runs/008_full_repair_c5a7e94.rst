Timing repair on every failing endpoint
=======================================

Run 007 left clk at -0.49 ns with a TNS of only -54 ns, and its worst path
was a weak ``sg13g2_nand4_1`` driving 0.11 pF in the grant loop. The repair
of the place stage worked on 5% of the failing endpoints with sizing and pin
swaps only, so it never reached that gate. We changed it to a sizing pass on
every failing endpoint, then one full pass with buffering, and ran the place
stage again on the global placement of run 007 (RTL c5a7e94, 8 threads).

.. code-block:: text

   [INFO RSZ-0051] Resized 96 instances: 96 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   after repair_timing: clk worst slack -0.031811 ns, TNS -0.100 ns at the slow corner
   after repair_timing: dram_clk worst slack 0.179760 ns, TNS 0.000 ns at the slow corner
   after repair_timing: asynchronous worst slack 2.177996 ns, TNS 0.000 ns at the slow corner

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - clk WNS / TNS (ns)
     - -0.49 / -54.3
     - -0.03 / -0.1
   * - dram_clk WNS / TNS (ns)
     - -0.11 / -0.1
     - +0.18 / 0
   * - reset recovery (ns)
     - +2.18
     - +2.18
   * - placed cell area (um2)
     - 1,373,096
     - 1,373,229

The worst clk path is now an input: ``c2_rready`` into the port's RACK
queue, 0.03 ns short with the specification's 3.3 ns outside delay. The
repair took about two minutes, because few endpoints fail.

Not checked
-----------

The timing is at placement with ideal clocks and estimated wires. The clock
tree, hold, routing and extraction were not run. The global-route overflow of
run 007 (64,557) is unchanged by this run, since sizing moves nothing.
