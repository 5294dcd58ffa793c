Eleven RTL defects at the ports, mended together
================================================

The RTL of 10284fa had eleven defects that legal stimulus at the ports
shows: lost reads, W beats taken for the wrong write, deadlocks, starved
reads, stray DFI data enables, a refresh too soon after a precharge, stale
or lost write data, late cache-to-cache beats, a lost reservation turn and
SRAM pins that moved between clock edges when a reset fell. Each commit
message gives the cause and the mend in full. This record lists them with
the bench scenario that shows each and the runs made on the merged RTL
(2e50a85, with the documents of 745eb90).

Defects, mends and tests
------------------------

Each scenario is called from the bench run named in the table, so the twelve
sign-off runs exercise it, and can also run alone as ``+test=NAME``. Each
fault case in ``tests/cases`` runs its scenario on the RTL of 10284fa (no
diff lines) and expects the message given.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 22 18

   * - no.
     - defect and cause
     - mend (commit)
     - scenario (run)
     - fault case
   * - 1
     - A port's own R line (SLVERR beats, register data) released the
       crossbar when its last beat was loaded, not at its handshake; with
       ``rready`` low the next DRAM line overflowed the R queue and was lost.
     - Hold the line until the last local beat's handshake, and start no
       local line while one sits in the output register, both port types
       (261fcaa).
     - ``local_line_stall`` (unsupported)
     - ``bench_local_line_stall``
   * - 2
     - With four writes awaiting B, the W target pointer wrapped onto the
       oldest entry, so W beats of a write not yet granted were taken.
     - Count the writes that still owe W beats and gate ``wready`` on it,
       both port types (7a7f18e).
     - ``fifth_write`` (stall)
     - ``bench_fifth_write``
   * - 3
     - Writes waiting for W data could hold all eight table entries or all
       sixteen write-buffer slots, so their masters' reads were never
       granted.
     - WriteUniques and WriteLineUniques hold at most seven entries; a write
       with slots of its own needs two free slots (c7f5ec6).
     - ``w_after_read`` (stall)
     - ``bench_w_after_read``
   * - 4
     - Above the watermark every drained slot was refilled and writes kept
       the DRAM, so a read waited as long as writes came.
     - A waiting read goes after at most four write lines (10aa6d7).
     - ``read_beside_write_stream`` (workload)
     - ``bench_write_stream``
   * - 5
     - New WRLAT or RDDATA_EN were taken while command histories still held
       bits of earlier commands, giving enable windows of no command.
     - Take the new values only with empty histories and idle enable stages
       (697da86).
     - ``latency_change`` (timing)
     - ``bench_latency_change``
   * - 6
     - A refresh waited only for no open bank, not for tRP after a
       single-bank PRECHARGE.
     - Wait for every bank's tRP too (8ac444b).
     - ``refresh_after_precharge`` (timing)
     - ``bench_refresh_precharge``
   * - 7
     - A write took its predecessor slot number from a live entry whose
       dirty-line slot was already freed, and waited for whichever write
       held that number next.
     - Follow a slot only while it is held (84ff04c).
     - ``drain_after_freed_slot`` (contention)
     - ``bench_drain_after_freed_slot``
   * - 8
     - The strobe macro was written whole on every beat, so a second
       write-back joined to a slot dropped the first one's bytes.
     - A slot's later writes add their strobes (bf6d75d).
     - ``writeback_pair_join`` (dirty_io)
     - ``bench_writeback_pair_join``
   * - 9
     - Owners' CD beats for R waited behind the fixed-priority write-buffer
       port and behind their own merge writes in one in-order queue.
     - Write-buffer turns rotate before ``cdready``; beats for the write
       buffer bypass the queue (c88939c).
     - ``owner_beats_to_r`` (stall), and the model's R latency check now
       requires the third cycle
     - ``bench_owner_beats_to_r``
   * - 10
     - A port was kept out of reserving for two cycles after any of its
       grants, so a waiting port lost its turn.
     - Only the granted channel's copy is kept out (0714e0e).
     - ``reservation_busy_port`` (contention)
     - ``bench_reservation_busy_port``
   * - 11
     - Registers that drive SRAM enable, address, data and mask pins were
       cleared asynchronously, so a reset falling between edges moved the
       pins mid-cycle.
     - Those registers clear at their clock edge or take no reset
       (e028a4d, 6c6bfca, 2e50a85).
     - ``reset_under_buffer_writes`` (dram_reset), with the bench's own SRAM
       models (``tb/fsb_tb_sram.sv``), which fail a run when an input pin
       moves away from its port's clock edge
     - ``bench_read_buffer_reset``, ``bench_write_buffer_reset``

The bench's existing watermark check follows the new policy (each read in
the window must follow at least four write lines, one exception allowed),
and ``bench_watermark`` still fails on its broken watermark.

The last of the eleven mends came from the SRAM models on the merged RTL: the
stall buffer's ``A_MEN``, ``A_REN`` and ``A_ADDR`` moved 2.701 ns after an edge
when ``rst_n`` fell in the ``bus_reset`` run, through the ports'
``rbeat_credit``, which the crossbar's buffer read enables follow. It now
clears at the clock edge (2e50a85).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 10284fa
     - merged RTL
   * - ``signoff --only lock,design,bench``
     - 16 of 16 (old bench); the new scenarios fail, see the fault cases
     - 16 of 16 on ea1d654, 28.8 s of simulation for the twelve runs
   * - ``tests/bench_cases.sh``
     - 
     - all 25 cases fail as expected (the 12 new ones on 10284fa)
   * - ``make -C formal/equiv``
     - 
     - flattening step (b10b562 against f607f02): BMC depth 20 and induction
       pass, the broken variant fails
   * - ``make -C formal/arb``
     - two broken variants
     - proof passes (bounded and k-induction), seven broken variants fail
   * - ``signoff --only coverage,mutants``
     - 100% lines, 99.6% branches, 27 of 30 and 18 of 20
     - 100% lines, 99.8% branches; mutants 26 of 30 and 19 of 20 (34bcf65 and ea1d654)
   * - ``scripts/xcheck``
     - pass (55 outputs)
     - pass (55 outputs)

On the merged RTL with the bench of 2e50a85 the mutant check caught 25 of
30 (bar 26). Two survivors were in the crossbar's new code: 21, a dirty
line merged into a slot that a DRAM reset took, and 30, one bit of the
round-robin mask of the W-beat pick. The scenario ``late_owner_line``
(bus_reset run) now holds an owner's passed dirty line over a DRAM reset
and sends it once a new write owns that slot number, which catches 21, and
the check passes at 26 of 30 on 34bcf65. No written rule bounds a W beat's
wait, so 30 stays a survivor. While building that scenario, an owner
passing its own dirty line for a WriteUnique after a 150-cycle CR delay
made the bench's CD stall check fail on the unmutated RTL (``c1 CD beat 1
... stalled ... with the buffer ports free``, its merge beats taken every
other cycle). The scenario was changed to avoid that case. The bench was at fault: the
other owner (c0) held its passed line's beats back and kept its write turns,
as Snoop timing allows (with k owners each gets a turn in every k cycles),
but the stall check counted only beats that moved. The check now counts the
owners whose passed lines are open, and the scenario ``held_owner_merge``
(dirty_io run) drives the case; the stall check still fails a copy whose
write turns come only on odd cycles.

``formal/equiv`` now takes both arbiters from their commits (b10b562 and
f607f02), since the mended arbiter does not match either by design.

Not run here: the gate-level runs of the bench, which need the new
netlist, and the layout of the mended RTL, which follows in the next run
record.
