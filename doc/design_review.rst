=============
Design review
=============

The plan was reviewed twice before design work, each time by working concrete cases through
it. The table keeps every fault that was shown, its fix, and the test or run that covers it.
Rows 1 to 13 come from the first review and rows 14 to 18 from the second. Rows 19 to 22 are
the counterexamples that the protocol models found.

Testbench runs are named ``test=NAME``. Runs marked passing pass on the RTL as it stands. The
cycle-level model follows the present RTL's two-stage remap choice, its kills and its break
queue. Layout runs are named as in the run table, and their figures are placed figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A host write to page P snooped while P is still arriving, or before its probe, finds no
       merge, so the stale staged copy is remapped onto candidate F. A write to F before F
       reaches the filter is missed the same way.
     - serious
     - Snoops are compared with every staged page from its first beat and with every
       candidate from its table read on. The verify request waits until the candidate is
       loaded, and a sticky written bit completes the page unmerged.
     - test=snoop (passing), message-level model (passing)
   * - 2
     - With an exclusive lock, and 200 cycles read as the latency to the first beat, a stream
       of all-zero duplicates holds one entry for about 267 cycles a merge and runs at about
       133 cycles a page.
     - serious
     - The pin is not exclusive, so both slots of a bank can merge onto one entry. The 200 cycles
       bound the whole read, so a merge lasts about 210 cycles and two slots per bank carry
       one duplicate every 128 cycles.
     - test=zeropage (passing, at most 64 cycles a page), test=workload (passing, 64 cycles a
       page)
   * - 3
     - A write-break named a table position only, so after a flush or a replacement it changed
       the count of the new entry there (1 to 0, or 0 to 1023).
     - serious
     - A break carries its frame and applies only to a valid entry holding that frame. An
       insert replaces only an invalid way or an unpinned way with a count of 1. A flush
       aborts unissued merges and clears only unpinned entries with a count below 2.
     - test=csr (passing), test=breaks (passing), cycle-level model (passing)
   * - 4
     - A merge aborted after its verify request freed its tag, and a new merge on that tag was
       judged against the old candidate's beats. Responses owed across ``rst_n`` did the
       same.
     - serious
     - An aborted merge keeps its tag until the 64th beat, which is dropped without a staging
       read. Beats for an idle slot are dropped, and the first request after ``rst_n`` comes
       at least 328 cycles after the release, after every old beat.
     - test=resets (passing), test=abort (passing), cycle-level model (passing)
   * - 5
     - The 10-bit share count wrapped, so the 1,024th merge onto the all-zero frame wrote a
       count of 0.
     - serious
     - The count saturates at 1023. A hit whose count plus pins would pass it completes
       unmerged, so every count is exact, and an applied break subtracts one at 1023 too.
     - test=saturate (passing), protocol models (passing)
   * - 6
     - Lock bits in the SRAM survived ``rst_n`` and were random at power-on, so a stale lock
       could hang its bank.
     - serious
     - After ``rst_n`` every bank clears its 256 buckets before ``dm_ready`` rises. The bank
       decides pins from the merge slots and never reads the lock bit.
     - test=resets (passing), four-state reset simulation (passing)
   * - 7
     - A port accepted a transfer in the first cycle of a reset, because a synchronous-reset
       ready flop stayed high until the next edge.
     - serious
     - Planned fix was to gate each ready with the asynchronously asserted synchronized reset.
       Row 18 replaced it, and every ready now falls on the edge at which its domain enters
       reset.
     - test=resets (passing)
   * - 8
     - The snoop kill could not cross the die in one cycle (about 480 ps against 388 ps).
     - serious
     - The next remap is chosen ahead of its cycle, the compare sits next to the ``sn_`` pins
       and the kill is registered, so ``tu_remap_valid`` is the remap register ANDed with the
       kill. As built the choice runs three cycles ahead, the compare meets registered copies
       of the chosen page and candidate, and the port's kill register drives only the AND of
       ``tu_remap_valid``, whose valid and kill registers stand at the east pins. The merge
       coordinator reads its own copy of the kill.
     - test=snoop (passing). Segment timing met: on the routed layout of pnr10_m, with the
       kill register an SLVT flop fenced three quarters of the way across the field and its
       clock delayed by the ECO, sign-off reads +18.5 ps into the port's kill register and
       +5.0 ps into the coordinator's copy at SS, and +36.0 ps at ``tu_remap_valid``. On
       pnr10_a, with an RVT kill register, the first segment met only behind a 36 ps clock delay
       and ``tu_remap_valid`` missed by 10.6 ps; on pnr9_d the two met by 3.0 and 73.3 ps, on
       pnr7_k the first missed by 17.2 ps, on pnr4_i the two by 33 and 34 ps, on final_a by 96
       and 137 ps
   * - 9
     - The table rows could not be drawn as planned. All 267 pins of a table macro sit on one
       84 um side, and about 750 east pins did not fit the M4 tracks between the rows.
     - serious
     - Table macros stand in facing MY and R0 pairs around 10 um channels with each bank
       pipeline at its channel mouth. East pins use M4 and M6 along the whole edge. Every band
       stays under 65% density.
     - pnr10_m: the floorplan check passes, and the routed layout has no router violation
   * - 10
     - A staging channel could not carry two 512-bit buses (about 800 usable tracks), and a
       row crossing offers 731 M6 tracks against 1,024 wires.
     - serious
     - One 512-bit spine per channel and one 512-bit bus per row crossing, with the bus plan
       and track counts in the specification.
     - Open miss. pnr10_m: the trial route of the placement is 36 tracks over the router's
       adjusted capacity in the staging channels (west 13, east 23), their mouths between the
       rows included, with free tracks on every such gcell edge (38 on the placement of pnr9_d),
       and detailed routing leaves no violation. The first routed run (routing_a,
       324 x 216 um core) was 35,260 over, most of it in the verify band, which the larger
       core widened from 19.3 to 35.5 um
   * - 11
     - The outline was sized on synthesized area, while utilization is read on the routed
       design, so a 64,000 um2 core would read 67 to 69%.
     - serious
     - The core was planned near 70,000 um2 (324 x 216 um) and is fixed at RTL freeze at
       340.2 x 226.8 um from the routed figures. The early SRAM clock branch meets the macro
       input hold with fewer buffers.
     - pnr10_m reads 59.10% routed on the 340.2 x 226.8 um core, which was grown after the
       integrated netlist placed at 62.3% of the planned one (routing_a had read 64.1%). The
       tree stage clocks the SRAMs 31 to 64 ps ahead of the registers around them, and hold is
       met at every corner of the extracted layout, the SRAM inputs included (sign-off +16.8 ps
       at SS, +8.2 ps at TT and +2.8 ps at FF, on scan inputs of the ingress registers)
   * - 12
     - The residue was described both as a CRC and as a plain remainder, so bank, bucket and
       handle would differ between RTL and a testbench written from the text.
     - minor
     - The residue is the plain remainder M(x) mod P with the ECMA-182 polynomial, with the
       bit order fixed and check vectors from the reference model.
     - test=residue (passing), reference model tests (passing)
   * - 13
     - Five to seven banks would need a multiply in the bank select cycle and could cost the
       8-cycle probe.
     - minor
     - Only 4 and 8 banks are built, with the bank index taken from residue bits.
     - test=workload at 8 banks (passing) and all twelve runs at 4 banks (``make banks4``,
       passing, probe latency 8 cycles at both). Bank select stage at SS, ideal clocks:
       224.7 ps at 8 banks, 204.3 ps at 4 (runs/banks4.rst). The 4-bank engine is not placed
   * - 14
     - A unique page demoted again unchanged hit its own entry, verified against its own frame
       and was remapped onto it, so the count showed two users for one.
     - serious
     - The demotion carries the page's current frame, which an insert stores. A hit on a way
       holding that frame completes unmerged with the count unchanged.
     - test=mixed seeds 1 and 2 (passing), test=workload (passing), message-level model
       (passing)
   * - 15
     - A host write to page P while beat 0 of P waited for ``dm_ready`` was not recorded, and
       the stale page was remapped once accepted.
     - serious
     - Snoops are compared with ``dm_addr`` whenever a first beat is offered, and a hit is
       carried into the slot's written bit. A page offered during reset counts as written.
     - test=snoop with the staging buffer full (passing), test=resets with a first beat held
       through the reset (passing)
   * - 16
     - Page addresses and frames were compared as one address space, so after a remap either
       reading of ``sn_addr`` missed an abort.
     - serious
     - ``dm_frame`` and ``sn_frame`` were added. Pages are compared with pages, frames with
       frames, and an insert stores the frame.
     - test=snoop (passing), test=breaks (passing), message-level model (passing)
   * - 17
     - The last write-break left a valid entry for a frame that no page used, and a break
       that beat the increment of its remap took the count to 0 and back to 1.
     - serious
     - A break that reaches 0 invalidates the entry and aborts the merges pinned to it. The
       increment of a remap enters its bank before any later break, and a remap waits while a
       break for its handle is in flight. The bank takes one operation every three cycles, so
       every read sees the last write-back, which replaced the planned bypass.
     - test=breaks (passing), cycle-level model (passing)
   * - 18
     - An asynchronously asserted reset reached synchronous-reset flops on different edges, so
       a remap register could load while its kill was cleared. Readies also fell in the
       neighbours' setup window.
     - serious
     - Assertion is synchronized as well as release, and the registered reset drives both the
       flops and the ready gating. The minimum reset length (5 clk cycles, 4 cfg_clk cycles) includes its latency.
     - test=resets (passing), four-state reset simulation (passing), scan shift simulation
       of placement_m (passing)
   * - 19
     - A merge aborted while its verify request sat in the request register freed its tag, but
       ``vr_req_valid`` stays high until taken. A second merge took the slot and counted the
       first read's beats.
     - serious
     - A request is owed from the edge at which it is loaded. An aborted slot with a loaded
       request drains, and a slot that aborts at an edge is never loaded at that edge.
     - both models (passing), test=abort (passing)
   * - 20
     - A break to zero aborted its pinned merges one edge after its compare, so the chooser
       picked one of them and ``tu_remap_valid`` rose for an aborted slot.
     - serious
     - The held break blocks the slots of its handle, and each of the three choice stages drops
       a slot blocked in its cycle, so a slot reaches the remap register no sooner than the
       third cycle after the grant. The registered abort comes in that cycle.
     - cycle-level model (passing, and the fault of a held break that does not block found),
       test=breaks (passing, a break to zero in every cycle from the request to the cycle
       before the remap)
   * - 21
     - After a reset of the engine alone a sharer demoted again inserted its frame with a count
       of 1, and the next break invalidated the entry while a page still mapped the frame.
     - minor
     - None. Only sharing is lost, and ownership, data and order hold. The specification and
       the interface state it.
     - message-level model (passing), test=resets (passing, sharers demoted again after a
       reset)
   * - 22
     - A demotion source that read the page before offering beat 0, or a freed frame that
       changed without a snoop, let a page be remapped onto other content or a free frame.
     - serious
     - Neither is at the block's ports. Both are obligations of the neighbours in the
       interface.
     - message-level model (passing, and each planted fault found)
