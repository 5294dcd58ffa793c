Plan review
===========

The plan was reviewed against the requirements before design work, with no
knowledge of the design beyond the requirements and the plan, by working
concrete cases through it. The changed plan was reviewed again in the same
way, and the protocol models and the testbench found further cases. Each row
gives the failing case that was shown, its severity, the fix now in the
specification, and the test or run that covers it. DR-1 to DR-9 are from the
first review, and DR-19 to DR-21 from a later reading of the plan that was
then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - blocker
     - An I/O WriteUnique to a line dirty in c1 put its W beat in slot n at
       arrival, and the snoop put c1's dirty line in slot n+1, which drained
       later and overwrote the new bytes. A WriteBack granted earlier but
       placed in a later slot lost data the same way.
     - Write-buffer slots are allocated at grant and drain in grant order.
       The owner's dirty line is written into the write's own slot first,
       and ``wready`` rises only after that, so the W bytes land on top.
     - bench run ``test=dirty_io``; ``model/murphi/messages.m``
   * - DR-2
     - blocker
     - AR and AW were accepted before arbitration. With four clusters
       requesting together the fourth AC left 6 cycles after its handshake,
       and a request behind a same-line read waited about 40 cycles.
     - Requests are presented to the arbiter before the handshake, and
       ready comes from the registered grant.
     - ``bench_snoop_latency_cycles`` over every run, including
       ``test=contention``
   * - DR-3
     - major
     - IsShared and PassDirty must match on every R beat, so beat 0 could
       not leave before the last CR. With CRs at cycles 5 and 9, beat 0
       reached R 6 cycles after its CD handshake.
     - ``cdready`` rises only after every CR of the snoop is combined. A
       beat whose requester's R is busy goes to the stall buffer.
     - ``bench_c2c_first_beat_cycles``; bench run ``test=stall``
   * - DR-4
     - blocker
     - c1 held a WriteBack of X that the same-line check masked behind
       c0's ReadUnique of X, while c1 held its CR until the WriteBack
       completed.
     - Write-back class requests are exempt from the same-line check and
       take no table entry. The read finds the line by the write-buffer
       match.
     - ``model/murphi/messages.m`` (deadlock); bench run ``test=dirty_io``
   * - DR-5
     - blocker
     - A DRAM reset alone dropped the fill pointer, so the bus side could
       read a half-reset Gray value and return unfilled slots with OKAY.
       The stale command-queue pointer replayed completed commands.
     - Both resets reach every crossing, synchronized to each side. DRAM
       traffic resumes only once both sides are out of reset and the DRAM
       is initialized.
     - bench runs ``test=bus_reset`` and ``test=dram_reset``
   * - DR-6
     - major
     - Two back-to-back writes to DRAM-domain registers toggled the
       crossing flag within one DRAM period, and the first value was lost.
     - A DRAM timing write drains DRAM traffic, crosses by request and
       acknowledge, and returns B only after the acknowledge.
     - bench run ``test=timing``
   * - DR-7
     - minor
     - One cluster alone gets a grant every third cycle at best, so 64
       requests from one port cannot reach 2.0 cycles a grant.
     - ``grant_cycles`` is measured with all four clusters requesting, and
       the single-port rate is stated in ``interface.rst``.
     - ``bench_grant_cycles``, bench run ``test=workload``
   * - DR-8
     - major
     - The channel between the wb and rb rows was to hold the address
       table and comparators as well, 89% full before any logic.
     - The address table sits at the centre beside the arbiter. The channel
       keeps the SRAM-side registers, command queue and sequencer.
     - placement run: channel density and congestion map
   * - DR-9
     - major
     - At a core 1,480 um wide, two 703 um macros in a row leave 74 um for
       about 320 crossing signals.
     - Each row keeps a gap of at least 130 um, so the core is at least
       1,540 um wide, checked at the first synthesis.
     - first synthesis and floorplan run: core width, gap width, overflow
   * - DR-10
     - blocker
     - A WriteBack of X presented by c1 was granted after io's partial
       WriteUnique of X, got a younger slot and drained over the new bytes,
       while c1 held its CR for it (protocol model counterexample).
     - Every coherent request takes a dirty-line slot at grant, and a
       write-back granted while a same-line request still waits for the CR
       of the write-back's own port goes into that slot.
     - ``model/murphi/messages.m``; bench run ``test=dirty_io``
   * - DR-11
     - blocker
     - c0 and c1 each hold the other's WriteUnique line dirty. Each
       WriteUnique's B (or ``wready``) waited for the other cluster's CR,
       which waited for a WriteBack whose B was queued behind it.
     - ``wready`` and B never wait for a snoop. A WriteUnique takes a second
       slot for its bytes, and its entry retires at the later of WACK and
       the end of its snoop.
     - bench run ``test=dirty_io``
   * - DR-12
     - blocker
     - With the buffer full behind an incomplete dirty-line slot, a
       WriteBack that a read's snoop waited for found no free slot.
     - The racing write-back goes into the snooping request's dirty-line
       slot and needs no free slot.
     - ``model/murphi/messages.m`` (full buffer); bench run ``test=dirty_io``
   * - DR-13
     - major
     - Alternating AR and AW could lock in phase with the round robin, so a
       port's grantable AW never reached the arbiter on its turn.
     - A port takes its turn when either request can be granted, and
       alternates only between grantable ones.
     - ``formal/arb``; bench run ``test=contention``
   * - DR-14
     - major
     - A ReadOnce snoop answered with PassDirty lost the dirty line.
     - The ReadOnce's dirty-line slot takes the line.
     - bench run ``test=dirty_io``
   * - DR-15
     - major
     - The port's edge register sampled a granted request again before the
       grant reached it, and the stale copy was granted a second time
       (protocol model counterexample).
     - A granted port is held off until its edge register shows the state
       after the handshake.
     - ``model/murphi/pipeline.m``; every run checks one ready per request
   * - DR-18
     - major
     - c1 passed a dirty line on io's ReadOnce, kept the line, stored again
       and wrote it back while the snoop still waited for c0. The write-back
       went into the dirty-line slot and the older CD beats landed over it
       (protocol model counterexample).
     - Only a write-back whose own port has not yet answered is redirected.
       Otherwise it takes its own slot behind the dirty-line slot.
     - ``model/murphi/messages.m`` (variant ``messages_any_port``)
   * - DR-16
     - minor
     - A watermark reset value of 24 never triggers with 16 slots.
     - The reset value is three quarters of ``WB_LINES``.
     - bench run ``test=registers``
   * - DR-17
     - minor
     - A reset of the bus domain alone left the masters mid-transfer.
     - ``rst_n`` resets the whole bus domain, masters included.
     - bench run ``test=bus_reset``
   * - DR-19
     - blocker
     - An I/O DMA engine copying line Y to line X issued AW X first and sent
       its W beats only after its read of Y returned. AW X took slot 5, and
       c0's WriteBack of Y took slot 6. The read of Y matched slot 6, and
       since slots drained in grant order it waited for slot 5, which waited
       for the read. Later write-backs then filled the buffer and stopped the
       clusters.
     - Slots come from a free list and join the drain queue once their data
       is complete. Reads wait only for matching slots that hold data. A
       WriteUnique's own slot, and a write granted while a coherent request
       of its line is in the table, join after that request's dirty-line
       slot, and slots ready together join oldest first.
     - bench run ``test=dirty_io``
   * - DR-20
     - blocker
     - An I/O read waited for read-buffer fill 5 with the fill count at 5
       when ``dram_rst_n`` fell. The DRAM side cleared the count at once,
       and the bus side could take the cleared count from its synchronizer a
       cycle before it saw the reset, so it returned stale data with OKAY. A
       bus reset could likewise make the sequencer drain a stale slot. The
       crossings were instead cleared asynchronously on the running side,
       whose logic could then go metastable.
     - Each side takes the other's reset through a synchronizer and clears
       its crossing ends from a register at its own clock edge. Pointers and
       flags that a reset clears at once cross through three flops, one
       more than the reset. Held data takes no reset. Resets last at least
       three cycles of both clocks.
     - ``formal/cdc`` (bounded proof with synchronizers that may take a
       change a cycle late); bench runs ``test=dram_reset`` and
       ``test=bus_reset``
   * - DR-21
     - major
     - Two I/O masters polled a flag in line X, so a ReadOnce of X always
       waited at io, while c0 waited to write X and c3 streamed misses.
       Each time a poll's entry retired, c3 had been the last grantee, io
       came next in the round robin and the next poll won, so c0 never got
       X.
     - The first port to wait for a busy line reserves it in the entry,
       which keeps its line after it retires. Other ports' requests for the
       line stay masked until the reserving port is granted, and that grant
       takes the entry. Ties go in round-robin order. In the two cycles
       after a grant, the granted channel's copy takes no reservation,
       since the protocol model showed that stale copy reserving its own
       line. The port's other channel reserves as usual.
     - bench run ``test=contention``; ``formal/arb``;
       ``model/murphi/pipeline.m``

Floorplan review
----------------

The floorplan that puts every macro against a core edge was reviewed in the
same way, together with the upright-pairs candidate, before either was
routed. The reviewer had the requirements and a description of both
candidates, and worked tracks, pin windows, wire delays, SRAM hold and the
power plan through them. No blocker was shown. The upright pairs were later
dropped on their global-route overflow (``runs/023_floorplan_candidates.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-1
     - major
     - The description named Metal1 rails and Metal5 straps but no
       connection between them. Both run east-west, so a strap reaches only
       the rail under it, and 391 of 447 rows would have no path to the
       grid.
     - Every rail is tied to every TopMetal1 strap of its net by a stack of
       single cuts, Via1 to TopVia1, and the core has no Metal5 straps.
       ``pdn.tcl`` stops when a rail has fewer than two stacks.
     - ``pdn.tcl``; ``check_power_grid``; sign-off ``grid`` and ``ir``
   * - FR-2
     - major
     - Metal5 stripes at one 17.68 um pitch over an upright macro miss one of
       its two groups of Metal4 supply bars, which lie 3.40 um off that
       pitch from each other, and the eight irregular bars per net in the
       middle of the macro.
     - Each group gets stripes with its own offset. The middle bars are not
       strapped. They belong to the same supply pins as the groups and are
       joined to them inside the macro, but the drop along that path is not
       known, and sign-off's macro model takes each supply pin as one node,
       so the ``ir`` check cannot see it.
     - via count per upright macro after ``pdn.tcl`` (sb 128 VDD and 63
       VSS cuts, wb2 32 and 15); the middle bars stay open
   * - FR-3
     - minor
     - Upright pairs: 276 ACE-Lite pins in 207 um fit only at one track.
     - Candidate not kept.
     - none
   * - FR-4
     - minor
     - Macros at the edges: 163 DFI pins in the 104 um that the first
       regions gave, and 766 cluster pins in 589 um, fit only at one track on
       one layer.
     - Pins alternate Metal2 and Metal4 (DFI) and Metal3 and Metal5
       (clusters) in ``pin_order.tsv``, one pin per track. The DFI needs 76
       um and each cluster 160 um.
     - ``pins.tcl`` stops when a span is too short; ``check_floorplan.tcl``
   * - FR-5
     - minor
     - A flat macro's VDD! bars cover only the 47 um next to its pin edge, and
       41% of the possible core strap offsets leave them without a strap.
     - The flat macros have their own grid, Metal5 stripes every 20.16 um
       across the whole macro, so two or three cross the VDD! band whatever
       the core grid does.
     - via count per flat macro after ``pdn.tcl`` (280 cuts per net)
