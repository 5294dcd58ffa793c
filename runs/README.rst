Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, from the
database named in the row. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
