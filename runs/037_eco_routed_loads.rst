Kit-update ECO on run AB's final database
=========================================

This record is the run of the ECO's stages with the scripts of bde4eb3 on
8 threads (``make eco``), on run AB's final database (record 036), in the
same build folder. Against record 035 it has three changes: the frozen
database is run AB's, whose drivers ``routed_loads.tcl`` already
strengthened; ``eco/loads.tcl`` lists the nets that the frozen wires load
too heavily under the updated rules and ``eco/place.tcl`` strengthens
their drivers before its repair (7b0e214, 3b9c328); and the routing stage
may run up to the router's default of 64 rounds (60535b4).

Stages
------

``eco/loads.tcl`` (188 s, on a loaded machine)::

   paths that miss setup at slow: 1140
   heavily loaded nets: 310 (capacitance 69 slew 7 setup 234)

``eco/place.tcl`` (877 s)::

   after the swaps: clk setup at slow, WNS -0.898 ns, TNS -338.342 ns
   leaf clock buffers sized to drive 8: 7 of 9 drivers over 0.22 ns
   heavily loaded drivers: 219 given the next drive, 91 buffered
   after repair, placement estimate: clk setup at slow, WNS -1.307 ns, TNS -511.834 ns
   after repair, placement estimate: clk hold at fast, WNS 0.080 ns, TNS 0.000 ns
   18307 nets to route again

``eco/route.tcl`` routed 18,307 nets and reached zero violations in the
last of its 15 rounds (rounds 0 to 14)::

   50,177  18,484  18,175  1,843  480  247  69  50  43  43  39  31  16  16  0

Record 035's run made the same 15 rounds under the old cap of 14 and
ended at 2, so for this run lifting the cap made no difference. The
count depends on the placement. The antenna rounds in the same session
found 131, 1 and 0 nets over the ratio.

``eco/eco.tcl`` counted 8,607 changed instances (8.89% of all), of which
1,513 have a new master, 4,797 were added, 1,937 removed and 360 moved,
and 18,330 nets routed again (18.60%). The stage's report went with the
build folder, and these figures were read from it before.

On the flow's extraction with the updated rules, ``clk`` setup read
-1.295 ns (TNS -520.8 ns), ``dram_clk`` +0.347 ns and hold +0.051 ns at
fast, with 1,065 hold buffers (1.07% of the cell area).

Sign-off, partial
-----------------

``signoff run signoff/lichen_fsb_eco.toml --only
clocks,routing,slack,electrical,frozen`` on bde4eb3 with its own
``--out``:

- ``frozen`` passes: outline, pins and their order and the macros are
  where the frozen database has them.
- Setup in ``func`` at slow is -1.2949 ns, TNS -514.6 ns over 739
  endpoints (450 in ``arb``, 190 in ``io``, 92 in ``xbar``). Record 034
  had -1.960 ns over 1,065 endpoints. The ``io`` endpoints are
  ``io.wf_data_q`` from the port ``io_wvalid`` at -1.10 ns. The input
  buffer of that port (``input37502``) is ``buf_2`` in the frozen
  database and ``buf_16`` in the ECO, most likely from the sizing in the
  placement repair, and its larger input load slows the path from the
  port. The path report was not read further.
- Electrical: 2 capacitance pins (``input36374/X`` 309.0 fF and
  ``input36596/X`` 306.1 fF against 300 fF) and 1 slew pin
  (``rbuf.rb1.macro/A_DIN[14]``, 0.6262 ns against 0.5952 ns). Record 034
  had 10 and 1. Neither port buffer's net was listed by ``eco/loads.tcl``
  or routed again, so their extra load comes from the rules alone or from
  coupling to the ECO's new wires beside them, beyond the 5% margin that
  the listing takes.

The results of the ``clocks`` and ``routing`` classes, and of the
project's checks (``make eco-checks``, ``eco-kept-wires`` and the scan
shift) that were started on this database, were lost with the build
folder when the machine was replaced, before they were read. DRC and LVS
were not run on this ECO database.

Next
----

The ECO's setup miss is the frozen design's grant loop under the updated
rules, and the ``io_wvalid`` path is new. Two fixes follow from this run:
a margin of about 10% in ``eco/loads.tcl``, since the neighbours' new
wires add coupling, and keeping the placement repair off the port input
buffers (or timing the path from the port that it slows). Both wait for
the next frozen database, since the ECO that counts starts from it.

.. image:: 037_eco.png
   :width: 480
