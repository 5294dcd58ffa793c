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

``signoff run signoff/lichen_fsb_eco.toml --record`` on b14f672, beside
run AG's routing and sign-off. The kernel's out-of-memory killer stopped
the run during DRC, at about 22:23, when its own process held 11.4 GB
beside two other DRC runs; the DRC decks that had finished reported no
error, but the run wrote no verdict, no report and no figures, so DRC is
not signed off on this database. The classes reported before it::

    OPEN  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout42331/X 352.9 fF (at most 300),
            fanout42309/X 323.7 fF (at most 300)   (1 pin at typical; the same in shift)
    OPEN  slack        34 of 36 items passed
            fail recovery/func/slow_1p08V_125C: -0.096028 ns (at least 0), cfg_reset.stage$_DFF_PN0_/Q
            to stall.read_data[59]$_DFF_PN0_/RESET_B; 5 of 10795 endpoints miss, by 0.1617 ns in all
            fail setup/func/slow_1p08V_125C: -1.0741 ns (at least 0), arb.addr_q[193]$_DFF_PN0_/Q
            to arb.line_equal_q[22]$_DFF_PN1_/D; 263 of 24157 endpoints miss, by 61.51 ns in all
    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed

and lock, design, size, placement, structure, bench, antenna, coverage,
grid, crossings, equiv, macros, mutants, parasitics, corners, gatesim,
power, routing, ir, exceptions, constrained, sdc, lvs and rtl pass. The
clock-pin slew, open on the frozen database, passes here after the four
leaf clock buffers sized to drive 8.

The recovery miss and the worst setup path both run through ``buf_1``
fanout buffers that ``eco/place.tcl``'s ``repair_design`` added on the
placement estimate (``fanout42233`` and ``fanout42232``, about 1 ns
each, on the reset tree of ``cfg_reset.stage``; ``fanout42260`` on the
setup path), and the four capacitance pins are such buffers too. The ECO
has no step that sizes on its extracted wires; ``flow/routed_setup.tcl``
does that for the frozen flow (record 044) and is the model for one.

The project's checks on the ECO database (from a snapshot of ffd6d4c):

- ``check_final.tcl``: hold buffers 0.88% (883), keep-out, outline and
  ``clk`` arrivals pass; ``dram_clk`` at slow fails, 2 of 807 flip-flops
  0.303 ns from the mean against 0.300 ns.
- ``scripts/scan_shift.sh`` on ``eco.v``: all eight chains pass.
- ``make eco-kept-wires``: ``eco/eco.tcl``'s kept nets and the 63 clock
  trunk nets pass; ``eco/route.tcl`` fails on one kept net, ``net29997``,
  which its router shortened from 172.06 to 151.44 um (12%, over the
  guard's 10% and 20 um); 78,445 of 83,074 kept nets have the same wire
  length.

The ECO ran on run AF's database, before ``routed_setup``; it has not
been run on run AG's.
