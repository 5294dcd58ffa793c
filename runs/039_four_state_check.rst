The four-state check, run after reset
=====================================

Fault
-----

The four-state check (``scripts/xcheck``) must show that no control
output is unknown after reset. Its bench ran 62 ``clk`` cycles and ended at
445 ns, but released ``rst_n`` and ``dram_rst_n`` only once
``$time`` passed 60000, so no cycle after reset was ever simulated. Every
sample was taken with both resets low, where the asynchronous reset values
make the outputs known whatever the logic does. Its filter of data-like
names matched ``data`` anywhere in a name, so it also dropped
``dfi_wrdata_en`` and ``dfi_rddata_en``, and it sampled the DFI outputs on
``clk``. No bad input for it was kept in ``tests/cases``.

Fix
---

Each reset is now released a little after its own clock's fourth rising
edge (``rst_n`` 1.0 ns after the ``clk`` edge, ``dram_rst_n`` 1.5 ns after
the ``dram_clk`` edge). Every control output is sampled at each falling
edge of its own clock (the DFI outputs on ``dram_clk``, the rest on
``clk``), from the second cycle of reset to the 40th cycle after release.
The filter now leaves out only the data, address, ID, response, mask and
scan-out buses, by the last part of the port name, and it fails if it
would leave out a single-bit output. The script prints the checked outputs
of each clock and their count (55, against 49 before), and it fails with an
``XCHECK FAIL`` line when a tool is missing, Yosys or Icarus stops, or the
simulation ends without a verdict. Yosys now runs ``pmuxtree`` before
writing the plain Verilog, so that no case select reaches Icarus as a
``casez``, which would take an unknown select to its default.

``tests/cases/xcheck_cases.sh`` applies each ``xcheck_*.patch`` to a copy
of ``rtl/`` and expects the check to fail with the patch's expected line.
It also runs the RTL as it is, which must pass.

Run
---

Both versions of the check ran on the RTL of b10b562 and on the two patched
copies, Yosys and Icarus as installed, one thread, about 32 s a run.

.. list-table::
   :header-rows: 1

   * - input
     - earlier check
     - corrected check
   * - RTL of b10b562
     - PASS, 49 outputs, every sample in reset
     - PASS, 55 outputs known in reset and 40 cycles after it
   * - ``xcheck_read_history_reset`` (the sequencer's read history without
       reset)
     - PASS
     - FAIL, ``dfi_rddata_en is x at dram_clk cycle 5 after reset``
   * - ``xcheck_bvalid_reset`` (``bvalid_q`` of the cluster ports without
       reset)
     - FAIL, ``c0_bvalid is x``, in reset
     - FAIL, ``c0_bvalid`` to ``c3_bvalid`` unknown in reset and at ``clk``
       cycle 1 after it

The earlier check caught the missing ``bvalid_q`` reset only because that
register holds an unknown value in reset as well. The read history leaves
``dfi_rddata_en`` known in reset and unknown only once it shifts, which the
earlier check could not see.

The corrected check also failed, as it must, with Yosys and Icarus taken off
the path, with a Yosys that exits with an error, with RTL that
Yosys cannot elaborate, with an Icarus that cannot compile, with a ``vvp``
that stops without a verdict and with ``PDK_ROOT`` unset.

The inputs stay idle throughout, so ``dfi_init_complete`` stays low and
the DRAM side does not leave initialization in these 40 cycles. The check
therefore covers reset and the idle states after it, not traffic.
