Placement of the RTL of c5a7e94
===============================

Commit c5a7e94 reworked the crossbar's CD queue into a ring with one-hot
pointers and moved the arbiter's address compares a cycle ahead. We ran the
committed flow of run D (record 005) on it from synthesis, in ``build/flow``
at 8 threads, through ``make place`` and ``make image``.

Results
-------

Synthesis gave 10,957 flip-flops and 59,039 cells without buffers. On the
fixed die the cells and macros start at 57.3% of the core (63.1% with scan
flip-flops), above the 54% at which the die was sized, because the RTL grew
after the first synthesis.

.. code-block:: text

   before repair_timing: clk worst slack -1.268921 ns, TNS -578.731 ns at the slow corner
   before repair_timing: dram_clk worst slack -0.103944 ns, TNS -0.141 ns at the slow corner
   after repair_timing: clk worst slack -0.485092 ns, TNS -54.296 ns at the slow corner
   after repair_timing: dram_clk worst slack -0.107176 ns, TNS -0.122 ns at the slow corner
   after repair_timing: asynchronous worst slack 2.177996 ns, TNS 0.000 ns at the slow corner
   Design area 1908864 um^2 69% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run D (077ea7a)
     - this run (c5a7e94)
   * - clk WNS / TNS after repair (ns)
     - -1.72 / -2,416.4
     - -0.49 / -54.3
   * - dram_clk WNS / TNS after repair (ns)
     - -0.24 / -0.8
     - -0.11 / -0.1
   * - reset recovery (ns)
     - +2.80
     - +2.18
   * - placed utilization
     - 68%
     - 69%

Worst path
----------

The worst clk path is the grant loop's write of a table entry's line:
``arb.retire_q`` through the eligibility and grant logic to the enable of
``arb.entry_line``. About 4.5 ns of it is logic, and 1.66 ns is a single
``sg13g2_nand4_1`` driving 0.11 pF across the centre. ``repair_timing``
works on 5% of the failing endpoints and resized only 71 cells, so it did
not reach that driver. The dram_clk miss is the sequencer path of run D
(``seq.op_bank``).

Congestion
----------

Global routing of this placement (``make congestion``) ends with far more
overflow than run D, 64,557 against 13,367, because the new RTL's larger
arbiter and crossbar pack the centre to 69%::

  Metal2          201238        168757           83.86%             2 / 14 / 20646
  Metal3          347269        293328           84.47%            11 /  2 / 12332
  Metal4          492941        281013           57.01%             1 / 12 / 21073
  Metal5          608276        357449           58.76%            11 /  2 / 10506
  Total          1649724       1100547           66.71%            25 / 30 / 64557

So the RTL change that bought 1.2 ns of clk slack cost routability, and the
next change must win back area at the centre (the arbiter's 100 added
comparators) or spread the bus logic before detailed routing is tried.

Not checked
-----------

This run has no clock tree, so hold and clock skew were not judged. The
floorplan and flow checks passed on it (``make ci-flow``: starting
utilization 57.0%, eight chains holding all 11,079 scan flip-flops).
Routing, extraction and sign-off were not run.
