Power grid with Metal5 straps over the rows
===========================================

Lichen-FSB's grid is Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps, with the block's supply pins on TopMetal1. The committed
grid had Metal5 over the SRAMs only, because pdngen stopped with PDN-0179
when Metal5 straps were added over the rows. These runs were made on the
floorplan of commit d133dab, one pdngen call each.

Cause
-----

Metal5 runs the same way as the rails, so pdngen can join a rail to a Metal5
strap only where the strap lies on a rail of its own net. It judges the rails
against the strap layer right above them, Metal5, and every rail that no
Metal5 strap reaches is a channel to repair. The repair cannot add a strap
there either, and pdngen stops::

  [WARNING PDN-0178] Remaining channel (20.1600, 162.3200) - (1398.2400, 189.2200) on Metal1 for nets: VSS, VDD
  [WARNING PDN-0178] Remaining channel (20.1600, 222.8000) - (1398.2400, 249.7000) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Two things put the straps off their rails. The offset of a horizontal strap
is measured to its centre, not its lower edge, and pdngen started the pattern
with VSS, so the VDD strap fell between two rails. Without a Metal1 to Metal5 connect statement, only the rails that the
TopMetal1 stacks reach count, and the same bands fail.

Fix
---

Each Metal5 strap (1.6 um) is centred on a rail of its own net: VDD seven
rows above the core's lower edge, VSS three rows above it, the pair every 16
rows (60.48 um), so 5.3% of Metal5 goes to the grid. The grid connects Metal1
to Metal5, Metal1 to TopMetal1 and Metal5 to TopMetal1. With that, pdngen
drew a via along the whole overlap of strap and rail
(via1_2_1824480_440_1_4450_410_410), which would have closed Metal2 and
Metal4 across the core along every strap. ``-max_columns 5`` holds each
overlap to one stack of five cuts. The rails also reach TopMetal1 at every
crossing, as before.

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - connects
     - result
   * - 2.0 um, 30.24 um pitch, offset 5.0 (between rails)
     - M1-M5, M5-TM1
     - PDN-0179, 8 channels
   * - 1.6 um, 60.48 um pitch, VDD between rails
     - M1-M5, M1-TM1, M5-TM1
     - PDN-0179, 25 bands
   * - 1.6 um, 60.48 um pitch, on own rails
     - M1-TM1, M5-TM1
     - PDN-0179, 25 bands
   * - 1.6 um, 60.48 um pitch, on own rails
     - M1-M5, M1-TM1, M5-TM1
     - connected, full-length vias on Metal2 to Metal4
   * - 1.6 um, 60.48 um pitch, on own rails
     - as above, M1-M5 at most 5 cuts
     - connected (PSM-0040 on VDD and VSS)

The SRAM grid is unchanged: Metal5 stripes 20.16 um apart over each macro
cross its VDD!, VDDARRAY! and VSS! pins on Metal4, and meet the TopMetal1
straps. Nothing is drawn on TopMetal2, and the rails stop at the eFuse
keep-out with their rows.

Cost in routing
---------------

On the committed placement, global route with the old and the new grid:

.. list-table::
   :header-rows: 1

   * - grid
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - Metal5 resource
   * - Metal5 over the SRAMs only
     - 11,572
     - 3,814
     - 29,509
     - 8,038
     - 52,933
     - 640,811
   * - Metal5 over rows and SRAMs
     - 12,179
     - 4,667
     - 29,523
     - 8,537
     - 54,906
     - 608,971

The straps cost 5% of Metal5 and 2,000 of overflow, which congestion work
has to win back (see the later records). Note that the placement that the
earlier figure of 27,248 came from was replaced before the commit; 52,933 is
the committed placement's own figure.

Not checked
-----------

Static IR drop needs the routed design and the workload's power, and was not
run. The via stacks and straps were not run through DRC.
