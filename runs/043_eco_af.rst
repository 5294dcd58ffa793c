Kit-update ECO on run AF's final database
=========================================

The kit-update ECO (``make eco eco-gds``, scripts of ffd6d4c, which are
those of record 037 with run Z's cell move taken out of ``eco/route.tcl``
in efd7f3f) ran on run AF's final database (record 042) with 8 threads,
beside run AF's sign-off. The frozen flow was not run again
(``make ... -o build/flow/final.odb``), so the ECO starts from the
database that run AF signed off, before the ``routed_setup`` stage of
48ba432.

The stages
----------

- ``eco/loads.tcl`` (361 s): 434 drivers that the frozen wires load near
  their limits under the updated rules (99 on capacitance, 11 on slew,
  323 over 0.5 ns of output slew on paths that miss setup).
- ``eco/place.tcl`` (653 s): 1,750 ``nand4_1`` split (banned by the kit
  update), no delay cell on a failing path, 4 leaf clock buffers sized to
  drive 8, 323 drivers given the next drive and 110 buffered, then
  ``repair_design`` and the setup and hold repair on placement estimates
  (setup -0.450 ns, TNS -11.4 ns on that estimate); 17,915 nets to route
  again, the 63 clock trunk nets among them.
- ``eco/route.tcl`` (8,598 s): zero router violations; two antenna
  rounds (7 nets, then 2).
- ``eco/eco.tcl`` (385 s) and the GDS (34 s). Its change report::

    Kit-update ECO of build/flow/final.odb, 99704 instances without fill
    change            instances    share
    changed master         1847    1.85%
    new                    4303    4.32%
    removed                1750    1.76%
    moved                    28    0.03%
    total                  7928    7.95%
    nets rerouted         17933   17.71% of 101249 signal nets

  and on its extraction with the updated rules::

    eco: clk setup at slow, WNS -1.074 ns, TNS -61.438 ns
    eco: dram_clk setup at slow, WNS 0.099 ns, TNS 0.000 ns
    eco: clk hold at fast, WNS 0.029 ns, TNS 0.000 ns
    eco: 883 hold buffers, 14419 um2, 0.87% of 1653196 um2 of cells

The worst path runs from ``arb.addr_q[193]`` through ``place38786``
(``buf_1``, 0.16 pF, 1.01 ns) and ``fanout42260`` (``buf_1``, 0.28 pF,
1.49 ns), a fanout buffer that the ECO's ``repair_design`` placed on the
placement estimate, to ``arb.line_equal_q[22]``: the placement estimate
reads the routed wires of the new buffers low, as it did for the frozen
flow before ``routed_loads.tcl``.

.. image:: 043_eco_af.png
   :width: 480

The picture is the ECO's GDS (``flow/layout_image.py``).

ECO sign-off
------------

``signoff run signoff/lichen_fsb_eco.toml --record`` on ffd6d4c, beside
run AG's routing and sign-off:

