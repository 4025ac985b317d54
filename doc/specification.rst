=====================================
Borbamarble-DDE deduplication engine
=====================================

Design
======

The deduplication engine finds demoted 4 KiB pages whose content already sits in the
expander, and remaps each of them copy-on-write onto the frame that holds that content. It is
one flat block, ``dedup_engine``, in ASAP7 at 1.4 GHz, closed on an end-of-life (aged) view of
the kit. It holds 20 SRAM macros and about 85,000 standard cells.

The tiering engine streams a page in as 64 beats of 512 bits, one beat per cycle, with the
page address and the frame that currently holds the page. Each beat goes to three places. The
signature unit folds it into a 64-bit residue, the staging buffer stores it, and later the
verify unit compares the staged copy with the candidate frame. After the last beat the residue
picks a bank, a bucket and a tag. A tag hit starts a merge. We read the candidate frame over
the verify port, compare it beat by beat with the staged copy, and on a full match send a
remap to the translation unit. A miss inserts the page as a new entry. Write-breaks from the
translation unit release sharing, and snooped host writes abort any merge whose page or
candidate they touch.

The ports, registers and the outcome of every collision are specified in the
*Borbamarble-DDE interface*. This document describes how the engine works and why it is
built the way it is.

Units
=====

Every unit is one module in one file. SRAMs, clock gates and synchronizers sit behind
wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``demotion_ingress``
     - ``dm_`` handshake, page framing, staging slot allocation, two copies of the beat register
       (signature and staging) to split the fan-out
   * - ``signature_unit``
     - residue of the page, two matrix stages and a one-cycle fold
   * - ``staging_buffer``
     - six page slots in twelve ``fakeram7_64x256``, one write stream and one read stream, each
       registered once more inside each of the two pin channels
   * - ``probe_dispatch``
     - slices bank, bucket and tag from the residue, holds the probe until its bank grants it,
       and keeps a copy of the probe beside the banks
   * - ``hash_bank`` (``NUM_BANKS``)
     - one ``fakeram_256x128``, arbiter for its request sources, read-modify-write pipeline,
       tag compare, clear after reset, flush walk
   * - ``merge_coordinator``
     - two merge slots per bank, verify requests, remap choice, share increments, completions
   * - ``verify_unit``
     - verify responses, staged read, 512-bit compare over three stages
   * - ``snoop_filter``
     - two snooped host writes per cycle, registered at the pins, against staged pages and
       candidate frames, and the snoop kill of the chosen remap
   * - ``translation_port``
     - remap register with its own valid and kill registers at the pins, the snoop kill register
       and its internal copy, write-break register and its copy for the banks
   * - ``csr_axil``
     - AXI4-Lite slave on cfg_clk, control, status and event counters
   * - ``passthrough``
     - the 600-bit read-return bus, two registers on mclk
   * - wrappers
     - ``sram_staging``, ``sram_table``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

``NUM_BANKS`` is 8 as planned, or 4. The bank index is taken straight from residue bits, so
only powers of two are built. An index for 5 to 7 banks would need a multiply in the bank
select cycle. With four banks the instance count drops by about a fifth and 16 macros remain.

Pipeline and latencies
======================

Probe
-----

Cycle L is the cycle in which the last beat is on the ``dm_`` port. The probe result shows at a
port in cycle L+8, as the verify request on a hit or as the completion otherwise, provided the
bank and the verify request register are free.

======  ================================================================  ==================
Cycle   Stage (state at the end of the cycle)                             Placed in
======  ================================================================  ==================
L+1     beat registers, one copy for the signature, one for staging       west band
L+2     matrix stage 1, partial sums of the beat                          west band
L+3     matrix stage 2, the reduced beat T                                west band
L+4     fold, final residue R, no-merge flag                              west band
L+5     probe register (bank, bucket and tag are bit slices), grant       west band
L+6     SRAM read, address and tag copy captured at the edge              table band
L+7     tag compare, pins and free slots of the read cycle registered     table band
L+8     write register, verify request or completion register             table band, east
======  ================================================================  ==================

The bank takes the bucket, the frame and the tag from the probe register in the west band, the
tag into a register of its own at the grant. The entry to write, the merge slot's payload and
the completion address come from the copy beside the banks, so no path from the west band to
the banks carries logic. The next residue comes at least five cycles after a grant, so the copy
always belongs to the granted probe. The macro writes the bucket at edge L+9 from the write
register beside it. A staging write for the beat on the port in cycle k happens at edge k+3,
because the beat passes the ingress register and then the write register of its staging
channel.

Verify read
-----------

A verify response beat on the port in cycle c is compared with its staged beat in nine
register stages. The data registers stand in the east port strip, and the staging read runs
through registers in the pin channel of its slot, so that no stage carries a wide net across
the field and logic together.

=====  ===================================================================  ===================
Edge   Registered                                                           Placed in
=====  ===================================================================  ===================
c+1    response data, tag and valid, with no logic in front                 east port strip (data)
c+2    slot lookup: read valid, staging slot and beat index                 verify column
c+3    read selects and beat index, in each staging channel                 staging channel
c+4    staging macros capture the read address                              staging field
c+5    3:1 slot select of each channel                                      staging channel
c+6    join of the two channels, the staged beat                            verify column
c+7    compare stage 1, one difference bit per 16-bit group                 verify column
c+8    compare stage 2, one difference bit per quarter of the beat          verify column
c+9    compare stage 3, the result of the beat                              verify column
=====  ===================================================================  ===================

Both channels load their read register on every read, and the channel without the slot loads
0, so the join is an OR and no select crosses the field. The slot lookup is registered before
the read crosses the field, so that the crossing carries no logic. The response passes five
clock-gated copies (edges c+2 to c+6) to meet the staged beat.

The last beat of a page is written at edge L+3, and the first response of its verify can come
in L+9 and be read at edge L+13 at the earliest, so a page is never read before its last write.
A slot takes the first beat of its next page only after the completion, which waits for the
result of the last read.

Remap choice and snoop kill
---------------------------

A host write snooped in cycle t blocks the remap of its page or candidate from cycle t+1 on.
The merge slots sit in the table band and the ``sn_`` pins on the west edge, about 280 um
apart, so the remap of cycle r is chosen three cycles ahead and every crossing but one starts
at a register.

r-3
   The merge coordinator picks the lowest ready slot that is not in a later stage and had no
   abort cause and no write-break on its handle in cycle r-4, as its registers hold them. Only
   the one-hot pick and its staging slot are registered in the first choice stage. The stage is
   valid if the slot meets no abort cause and no break in r-3 either.
r-2
   The second stage gathers the slot's page address, candidate frame and handle with the
   registered pick, and is valid if the slot still meets no cause. The snoop filter selects
   the same page and candidate from its own arrays with the pick as it crosses, into
   registers beside the pins.
r-1
   The snoop filter compares both live ``sn_`` lanes with those registers (page address with
   page address, frame with frame) and ORs in the written bits and the hits of the registered
   snoops, which hold every write up to r-2. The result loads two registers: the port's snoop
   kill, which drives nothing but the AND of ``tu_remap_valid``, and its copy for the merge
   coordinator. The remap register loads the second stage. Its valid bit at the pins is set
   whenever the second stage is valid, and the remap kill beside it is set if the slot meets an
   abort cause or a break in r-1, or a break with its handle is accepted in r-1.
r
   ``tu_remap_valid`` is the port's valid bit ANDed with the inverse of the remap kill and of
   the port's snoop kill. The merge coordinator reads the same result from its own copies.

A pick that is dropped because its slot met a cause in r-3 or later costs one remap cycle, and
the slot is left out of the next pick. The port's snoop kill register stands in a fence of its
own in the strip south of the staging field, three quarters of the way across the field, and
its clock arrives one buffer late (see Clock structure).

.. list-table::
   :header-rows: 1
   :widths: 10 56 17 17

   * - Cycle
     - Path (SS, aged, placed, run control_j)
     - Need
     - Budget
   * - r-2
     - first choice stage across the band and through the select of the snoop filter's arrays
       into its chosen page and candidate registers, about 170 um
     - 751 ps
     - 663 ps
   * - r-1
     - ``sn_`` pin buffer, the compare and about 130 um of buffered wire to the port's kill
       register
     - 538 ps
     - 378 ps
   * - r
     - kill register clock to output 68 ps, about 270 um of buffered wire, AND and output buffer
     - 508 ps
     - 303 ps

The r-1 budget is the 714 ps period less the 285 ps input delay, 21 ps uncertainty and the
30 ps setup of the scan flop, and the r budget is the period less the 390 ps output delay and
the uncertainty. The plan counted 280 um of buffered wire as 120 ps. As placed, the buffers that
repair the 90 ps slew limit at SS on the aged view give about 1.5 ps per um, and the ``sn_``
pins (south-west) and ``tu_remap_valid`` (middle of the east edge) are about 400 um apart. The
two segments miss by 160 ps and 205 ps, 365 ps together, and no position of the kill register
closes both. Left free, the placer set the register anywhere from 60 um to 260 um from the west
edge, and the segments missed by 268 and 202 ps, 423 and 1 ps, or 271 and 568 ps (runs
control_f, control_g and control_i). The segments stay open, and so does the r-2 crossing.

Ports
-----

These are the cycles that the ports show in normal operation. The outcome tables of the
interface build on them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Seen at the ports
   * - last beat of a page in cycle L, no bank contention
     - verify request or completion in L+8
   * - remap visible in cycle r
     - completion with status 1 in r+3 at the earliest
   * - write to the page or candidate of a merge in cycle t, up to r-1
     - the merge ends at the end of cycle t+3, and its completion with status 0 comes in t+5 at
       the earliest
   * - 64th verify response beat of a mismatching merge in cycle c
     - completion with status 0 in c+11 at the earliest
   * - completion on ``dm_done`` in cycle d
     - its staging slot takes a new first beat from d+1
   * - write-break accepted in cycle b
     - no remap is picked or loaded in b+1, so a remap can come a cycle later

The merge coordinator reads the written bits through its own registers, three cycles after the
write, which is why an abort ends the merge at the end of cycle t+3. A ready slot written in
cycle t can still be picked up to t+3. Its pick is then dropped, its remap is not loaded, or it
is killed, and the next ready slot's remap can come up to three cycles later than it would have.
When a break is accepted, its handle is compared with every slot into a register, so in the
first cycle that the break is held every pick is dropped.

Pass-through
------------

``pt_out`` in mclk cycle n equals ``pt_in`` in cycle n-2. The bus passes two registers, the
first in the north strip and the second in the south strip, and has no handshake.

Residue
=======

The page is read as one polynomial M(x) of 32,768 coefficients over GF(2), and the residue is
the plain remainder R = M(x) mod P(x). P is the degree-64 polynomial of ECMA-182, x^64 plus
the terms 0x42F0E1EBA9EA3693. There is no pre-multiplication by x^64, no initial value and no
final inversion, so this is not a CRC. Bit i of ``dm_data`` in beat b (beat 0 first on the
port) is the coefficient of x^(512(63-b)+i). Beat 0 bit 511 is therefore x^32767, and beat 63
bit 0 is x^0. Residue bit k is the coefficient of x^k.

Because the residue is linear, we compute it a beat at a time::

   R(0)   = 0
   R(b+1) = A R(b) xor T(b)

A is the 64 x 64 matrix of multiplication by x^512 mod P, and T(b) is beat b reduced mod P by
a 64 x 512 matrix, the generator-matrix reduction described by Tanamoto et al., *High-Speed
Magnetoresistive Random-Access Memory Random Number Generator Using Error-Correcting Code*,
section II.1. The two matrix stages split the 64 x 512 reduction into partial sums, and the
fold closes the recurrence in one cycle. The fold cannot take a register, so its copy of the
residue loads through its own clock gate and drives the fold rows only. A second copy of the
35 bits that the table uses loads from the same sum at the last beat.

The table fields are slices of R: bank = R[2:0] (R[1:0] with four banks, which leave R[2]
unused), bucket = R[10:3] and tag = R[34:11]. The reference model generates the check vectors
into ``tests/cases/residue_vectors.txt`` (single-coefficient pages at both ends of the page,
the all-zero and all-ones pages and a pseudo-random page), and the testbench types them in.

Hash table
==========

Each bank is one ``fakeram_256x128`` of 256 buckets. A bucket holds way 0 in bits 63:0 and
way 1 in bits 127:64.

=======  ======  ===========================================================
Bits     Field   Meaning
=======  ======  ===========================================================
63       valid   entry in use
62       lock    written with the pin state at every write, read by nothing
61:52    count   share count, pages that map the frame, saturating at 1023
51:28    tag     residue bits 34:11 of the page content
27:0     frame   frame number (28 bits, 1 TiB of 4 KiB frames)
=======  ======  ===========================================================

Pins are held exactly by the merge slots, so the bank decides from them and never reads the
lock bit. A merge pins its entry against replacement and flush, and the pin is not exclusive,
so both slots of a bank can merge onto one entry (the all-zero page is the common case). An
insert happens only on a miss, so two valid ways of one bucket never hold the same tag.

A remap carries a handle, which a write-break returns: bank (bits 11:9), bucket (8:1) and way
(0). With four banks bank bit 2 is 0.

Bank pipeline
-------------

A bank takes one operation every three cycles, or every four when it writes. It arbitrates in
cycle a, the SRAM captures the read address at edge a+1, the compare register loads at edge
a+2, the write register beside the macro loads at edge a+3 and the macro writes the bucket at
edge a+4. The write register holds the macro's write data, so no logic stands between the
decision and the macro's pins. A pending write keeps the next grant out, so the next read is at
edge a+5 or later after a write and at edge a+4 or later otherwise, and every read sees the
previous write-back. The plan had a bypass for back-to-back accesses to one bucket, and this
schedule replaces it. A bank needs fewer than four operations per page time of 64 cycles, so
the slower schedule costs nothing and removes the bypass and its hazards.

The compare stage counts the pins and the free merge slots of the bank as they were in the
read cycle. Only the bank's own probe can load its slots, so a slot free in the read cycle is
still free at the compare. A pin released in between is still counted, so the decision can
only be the more cautious one.

Sources in priority order:

1. clear after ``rst_n`` (alone, one bucket written per cycle, all banks together)
2. merge update (the share increment of an issued remap)
3. write-break
4. probe
5. flush walk

A probe that lost the arbitration to a write-break wins the next one against write-breaks
(merge updates still come first), so a page's probe waits for at most one break.

Probe rules
-----------

A probe carries the bucket, the tag, the page frame (``dm_frame``), the staging slot, the page
address and a no-merge flag. The flag is set when the page was written up to cycle L+3 (the
written bits as the probe is formed in L+4), had a framing error, or started while the engine
was disabled. At the compare each way hits when it is valid and holds the tag. The first rule
that applies decides.

1. Present. A hitting way holds the page frame. The page is already represented, so it
   completes unmerged and nothing changes.
2. No merge. The page completes unmerged and is never inserted.
3. Hit. We take the lowest hitting way whose count plus its pins is below 1023. If there is
   none the page completes unmerged as saturated. Otherwise, if the bank has no free merge
   slot, it completes unmerged as busy. Otherwise the lowest free slot of the bank is
   allocated and pins the entry.
4. Miss. We insert into the lowest invalid way, else into the lowest way that is unpinned and
   has a count of 1. The new entry is valid, with a count of 1, the tag and the page frame.
   If no way qualifies the page is not inserted. A miss always completes unmerged.

Rule 1 prevents a page demoted again unchanged from being remapped onto its own frame, which
would add a false share. A page written from L+4 on still follows rules 3 and 4. Its merge is
aborted, and a miss inserts it, which is safe because every hit is verified.

Merge
-----

A merge slot goes through these states: idle, request (waiting for the verify request
register), verify (request accepted, counting 64 response beats), check (all beats in,
compare results draining), ready (matched, waiting to remap), increment (remap out, waiting
for the share increment) and drain (aborted with response beats still owed).

There is one verify request register. The slot to load next is picked a cycle ahead. A slot
still waiting for the register goes first, the lowest such slot, and otherwise the slot
allocated in this cycle, so with the register free the request of a probe compared at edge L+7
is on the port in L+8. A slot whose page was written by L+4 loads no request at its allocation
edge and ends its merge at the end of L+8, with its tag free. A waiting slot is picked no sooner
than the fifth cycle after its allocation, when writes to its candidate from the table read on
have reached its written bit, so its request is on the port in L+14 at the earliest. A candidate
written from L+6 to L+8 ends such a waiting merge at the end of L+12, later than t+3, and no
request is shown.
The verify tag is the merge slot number, bank in the upper bits and slot in bank in bit 0. Each
response beat is compared with the staged beat of the same index, and the result is judged at
the last beat, so a mismatching page completes unmerged only after its 64th beat.

One remap issues per cycle, chosen in the two stages described under the remap choice and snoop
kill. The remap kill is registered next to the ``tu_`` pins and is set when a break with the
handle of the second choice stage was accepted in cycle r-1, or when the slot of that stage
meets an abort cause or a break in r-1. A slot killed by a snoop is aborted, and one killed by
a break returns to ready. A remap that goes out completes its page as
merged, and its slot waits in the increment state until the update wins its bank. The update
adds one to the count of the handle's entry (saturating at 1023) if the entry is valid and holds
the frame, and then releases the pin.

A merge is aborted when its page or candidate is written, by a flush, or when a write-break
takes its entry to zero. A written page aborts its merge in every state before the remap
(request, verify, check and ready). An aborted merge completes its page unmerged and frees its
staging slot and pin. A request counts as owed from the edge at which it is loaded into the
request register, because ``vr_req_valid`` stays high until ``vr_req_ready``. If the request
was loaded, the slot keeps its tag and drops the remaining beats without a staging read, and
the tag is free once the result of the 64th beat has left the compare pipeline. Otherwise it
frees the tag at once, and a slot that aborts at an edge is never loaded at that edge. This
keeps an old candidate's beats away from a new merge on the same tag.

Write-break
-----------

A break applies only where the entry at its handle is valid and holds the break frame. Otherwise
it is dropped and counted, because the position may have been flushed or replaced since the
remap. An applied break subtracts one, at 1023 too, because a merge is allowed only while count
plus pins is below 1023 and every count is therefore exact. When the count reaches 0 the entry
is invalidated and every merge of the bank pinned to it that has not issued its remap is
aborted, so no remap can land on a frame that no page uses.

An accepted break is registered at the ``tu_`` pins and moves a cycle later into a second
register, from which its bank arbitrates. Two rules keep the count in step with the translation
unit. The increment of a remap visible in cycle r enters its bank before any break accepted in
cycle r or later, because updates outrank breaks and a break needs two more cycles to reach the
bank. A held break blocks the slots of its handle, and every choice stage drops a slot that is
blocked in its cycle, so a remap for the handle is loaded no sooner than the third cycle after
the break's grant. A break that takes a count to 0 aborts the pinned merges in that same cycle,
its write cycle, so no such merge reaches the remap register. The merge waits and tries again,
and is aborted if the break took the entry to zero.

Flush
-----

A flush starts in the first clk cycle f in which the clk side sees the request with its
acknowledge low, no flush running, the table clear done a cycle earlier and no remap in the
remap register. Every merge whose remap was not visible by cycle f is aborted, no remap is
visible in cycle f, and none is loaded for cycle f+1. The flush waits out a remap so that no
abort has to wait for that remap's kills. Each bank then walks its buckets 0 to 255 at the lowest
priority and clears every way that is unpinned and has a count below 2. Probes continue during
the walk, and merges started during the walk are not aborted. A probe may see its bucket
before or after the walk clears it, and that order is free. STATUS.flush_busy falls after the
write-back of the last bucket of every bank.

The request crosses to the clk side as a four-phase handshake. The cfg side sets its flush
request on the CONTROL write and clears it only on a rising acknowledge, so a write made while
the previous acknowledge is still high is kept for a new flush. The clk side raises the
acknowledge when its flush is done and lowers it once the request is low. Either reset returns
its own side to idle, and the register that detects the rising acknowledge resets to 1.

Enable and framing
------------------

CONTROL.enable is sampled at a page's first beat, through a clk register in the ingress, so a
first beat sees the value of the cycle before. A page that starts while the engine is
disabled is accepted, probed with the no-merge flag (so it reads the table and changes
nothing) and completes unmerged at the probe latency.

The ingress counts beats, and a page is exactly 64 beats. If ``dm_last`` is high on another
beat or low on beat 63, the page gets the no-merge flag and is counted, and framing continues
by count.

Completions
-----------

One completion per cycle leaves on dm_done. Probe completions come first, and merge
completions follow in the order in which the merges ended, the lower staging slot first among
merges that ended in the same cycle (after a flush, for example). A staging slot is free again
in the cycle after its completion is on dm_done. The slot release is registered next to the
ingress, which costs nothing because the six slots have more than 100 cycles to spare.

Throughput and staging occupancy
================================

The block must take one page every 64 cycles at a 50% verify rate. We read the required 200
cycles as the whole verify read, so the memory takes each request and returns its 64 beats in
order within 200 cycles of the first cycle in which the request is shown. Correctness needs
only every beat within 200 cycles of the request's acceptance, so a slower memory costs merges
and page rate, never correctness.

A verified page holds its staging slot for about 64 + 8 + 200 + 16 = 288 cycles (ingress, probe,
verify read, then compare, remap choice, completion and slot release). Six slots give 6 x 64 =
384 cycles. At a 100% verify rate the one request register carries a request every 64 cycles, so
the page rate holds as long as the memory takes every request within 60 cycles of its showing. A
merge holds its merge slot for about 219 cycles. In the worst case every duplicate lands on one
entry of one bank, and at a 50% verify rate one merge starts every 128 cycles. Two slots per
bank cover 2 x 128 = 256 cycles, which is more than 219.

Clocks
======

=========  ========  ========================================================
Clock      Period    Reaches
=========  ========  ========================================================
clk        714 ps    everything except the AXI4-Lite side and the pass-through
cfg_clk    1428 ps   AXI4-Lite slave and CONTROL register
mclk       833 ps    the two pass-through registers only
=========  ========  ========================================================

``clk`` and ``cfg_clk`` enter on their own ports from one source. ``cfg_clk`` is half of
``clk``, and its rising edges fall on alternate rising edges of ``clk``. Paths between the two
are timed as synchronous, so each crossing has one clk period, and there are no synchronizers
between them. The two trees are balanced against each other at the crossing registers.
``mclk`` is asynchronous to both, and nothing crosses to or from it. All three clocks run at
10 ns in scan shift.

The SRAM clock pins hang on their own branch of the clk tree, 40 to 60 ps ahead of the
registers around them. The macros need 50 ps of input hold, which the early clock meets with
few hold buffers, and the read paths (218 ps clock to output typical, about 257 ps aged) gain
the same time. Setup into the macros comes from registers next to them and has room for the
loss. The first clock tree measures the figure.

Clock gates (``clock_gate``, an ICG with its test enable on ``scan_en``) gate the wide register
banks, which are the beat registers, the staged copy registers and the merge slots.

Aged view and margins
=====================

The kit-view script builds the aged view from the installed kit at build time. It copies the
SS, TT and FF Liberty of every flavour in use and of both SRAMs, and tightens every maximum
transition to 90 ps. The derates are in the constraints and are the same at every corner.

===================================  ========================  =======
Delay                                Late                      Early
===================================  ========================  =======
standard cells                       1.05 x 1.07 = 1.1235      0.95
nets                                 1.05                      0.95
SRAM macros (typical view only)      1.10 x 1.07 = 1.177       0.90
===================================  ========================  =======

The 5% is on-chip variation and the 7% is end-of-life aging. The SRAMs have only a typical
model, so they carry 10% instead of 5%, and figures that rest on them are estimates. A setup
check takes the late derate on the launch clock and data, so it ages both. A hold check takes
it on the capture clock only, which is the aging on capture clock paths that hold at SS and FF
needs.

===================  =========  =========
Uncertainty          Setup      Hold
===================  =========  =========
clk                  21 ps      10 ps
cfg_clk              40 ps      40 ps
clk and cfg_clk      40 ps      40 ps
mclk                 25 ps      25 ps
===================  =========  =========

The same values hold in both modes. Maximum transition is 90 ps on data nets and 60 ps on
clock paths. The clock-path figure is measured on the final layout at every pin of the tree,
at each corner and mode, by the project's own script.

Resets
======

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. The mclk registers have no
reset. Each domain has a ``reset_sync`` of two flops on its own clock that synchronizes
assertion as well as release. Every other flop of the domain takes a synchronous reset from that
registered reset, or none, and every ready output of the domain is gated by a register of the
same stage. All flops of a domain therefore enter and leave reset on the same edge, and a ready
falls on a clock edge, never inside the neighbour's setup window. We call a domain in reset
while its synchronized reset is asserted. No port accepts a transfer while the logic behind it
is in reset.

The clk reset reaches thousands of flops all over the die, too many for one net in one cycle.
Its synchronizer output therefore loads 20 copy registers (16 with four banks), and each copy
resets one part of the domain, as listed below. The copies load together, so the domain still
enters and leaves reset on one edge, one edge after the synchronizer. The cfg_clk domain has
few reset flops and takes its reset straight from the synchronizer.

=============================  ======  ==================================================
Copy                           Count   Resets
=============================  ======  ==================================================
ingress                        1       ``demotion_ingress``
signature                      1       ``signature_unit``
snoop                          1       ``snoop_filter``
dispatch                       1       ``probe_dispatch``
staging                        2       one staging channel each, the east one also the
                                       channel join
verify                         1       ``verify_unit``
merge                          1       ``merge_coordinator``
translation                    1       ``translation_port``
registers                      1       the clk side of ``csr_axil``
bank                           8       one ``hash_bank`` each (4 with four banks)
port                           2       ``dm_ready`` and ``tu_break_ready``
=============================  ======  ==================================================

The first synchronizer flop can resolve a falling pin one edge late, so the clk domain enters
reset on the third or fourth rising edge after the pin falls, and leaves it on the third or
fourth edge after the pin rises. The cfg_clk domain does so on the second or third edge of
cfg_clk.

==========  ===============================  ================================================
Reset       Minimum low time                 Made of
==========  ===============================  ================================================
rst_n       5 clk cycles                     2 synchronizer edges, 1 copy edge, 1 edge to
                                             act, 1 margin
cfg_rst_n   4 cfg_clk cycles (8 clk)         2 synchronizer edges, 1 edge to act, 1 margin
==========  ===============================  ================================================

One edge in reset is enough because every flop clears on that edge, no pipeline has to drain
and the flush handshake is level-driven on both sides. The table clear runs after the release
and needs no reset time.

Reset of the clk domain alone. Every page in staging or under merge, every queued completion,
every remap not yet out, the counters and the clk side of the flush handshake are discarded.
After the release each bank writes all 256 buckets to 0 (256 cycles, banks together), because
SRAM content is random at power-on and a lock must not outlive a reset. ``tu_break_ready`` rises
when the clear is done, from a copy of the clear counter in the translation port, and
``dm_ready`` a cycle later, because the ingress registers the banks' busy bits twice where the
translation port registers its copy once (the cycles are in the interface's resets table). A
verify response for an idle slot or a slot waiting to send its request is dropped, which covers
responses owed from before the reset. The first verify request can issue no earlier than
258 + 63 + 8 = 329 cycles after the release, and every response owed from before the reset has
arrived within 200 cycles of its request's acceptance, so old and new responses never meet. The
cfg_clk domain keeps CONTROL, so an enabled engine is enabled again after the clear, and a flush
request still pending is served after the clear.

Reset of the cfg_clk domain alone. The AXI4-Lite slave and CONTROL reset (enable 0, no flush
request), and a transfer in progress is lost. The clk domain keeps running. Pages that start
after that are probed with the no-merge flag, and a flush already running finishes.

In ``test_mode`` the synchronized reset comes straight from its pin, so the tester controls it.
The bypass is one kit gate inside the ``reset_sync`` wrapper, which case analysis holds at 0 in
functional mode, so no timing arc runs from a reset pin past its synchronizer. In the clk domain
the bypass joins each copy behind its register. The copies still follow the synchronizer in test
mode, which agrees with the pin while the tester holds it. In test mode the clk domain enters
reset on the first clk edge after ``rst_n`` falls, its readies and valids with it, and leaves it
as in functional mode. The ports take no traffic in test mode while a reset acts.

Scan
====

Every flop except the four synchronizer flops (two in each ``reset_sync``) is a scan flop, the
reset copies included. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` at 1. ``scan_out`` is tied to 0 in the RTL and driven by the
stitched chains.

The chains are stitched by location after the first global placement. On the first netlist
the 9,279 scan flops form 16 chains of 579 or 580. The flops are sorted by clock tree (clk
first, then cfg_clk and mclk) and by x, each tree starting at the end nearer to where the
previous one stopped, and cut into 16 equal runs. Each chain therefore covers one vertical
stripe of the die. It climbs the west half of its stripe and comes back down the east half, so
both of its ends lie at the south edge near the scan ports. A lockup latch (``DLLx1``) is placed
where a chain passes from one clock tree to the next, which happens twice.

The mclk flops fill the last chain and most of the one before it. Inside a chain the mclk
flops come first, so chain 14 starts in mclk and passes into clk and then cfg_clk, and chain 15
starts and ends in mclk. The constraints time ``scan_in[14]``, ``scan_in[15]`` and
``scan_out[15]`` against mclk and every other scan port against clk, so that in functional mode
no scan port meets a register of an asynchronous clock; the one link from mclk into clk is
bounded as a crossing. Each scan input gets its port buffer when the chains are stitched, since
the flow buffers the ports before placement, when the scan inputs still drive nothing.

In functional mode the scan input paths are timed as any input of their clock, with the scan
port budget. An earlier set of constraints bounded them by one clk period with clock latency
ignored, while their input delay still counted from the mean clock arrival. That left no time
at all: run final_a missed setup on those paths by 274 ps at SS, and they still missed hold by
23 to 34 ps after hold repair.

The flow leaves ``scan_en`` free, so that repair builds its buffer tree; the modes' constraints
hold it at 0 or 1. Under case analysis repair takes the net for a constant and leaves it alone,
and in run final_a 6,945 pins were over the 90 ps transition limit at SS, 5,552 of them scan
enable pins, up to 429 ps.

Floorplan
=========

Outline
-------

The outline is sized on the routed design, because that is where utilization is read, and
counts standard cells, taps and macros over the core against 62%. The macros take
12 x 1,556 + 8 x 1,404 = 29,909 um2 (from the macro LEFs, 33.25 x 46.8 um and
16.72 x 84.0 um). With about 13,500 um2 of routed cells (10,000 um2 synthesized, plus hold
buffers at the SRAM inputs, repair and the clock tree) the plan's core was
(29,909 + 13,500) / 0.62 = 70,000 um2, 324 um wide and 216 um high. The integrated netlist
placed at 62.3% of that core, and the first routed run added 4.5 points to its placement, so
the core was grown to (29,909 + 17,700) / 0.62 = 76,800 um2, 340.2 um wide and 226.8 um high at
1.5:1. Both sides fall on the placement grid (6,300 sites of 0.054 um and 840 rows of 0.27 um).
The die adds 1.08 um on every side for the pins and measures 342.36 x 228.96 um.

The first netlist has 5,070 um2 of standard cells, about half of the estimate, but scan flops,
port buffers and the repair during placement grow it to about 10,800 um2 placed, and more than
half of the placed cells are buffers and inverters. The placed design reads 58.2%, and about
61% with the clock tree and hold repair of the first trial. The width that the larger core
adds falls to the verify column, which the first routed run found the most congested band.

Bands
-----

From west to east the floorplan follows the data. Positions are core coordinates in um. The
floorplan script finds every macro by its master and by the slot or bank number in its name,
and derives the positions from the macro sizes and the widths in the layout settings.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Band
     - x
     - Holds
   * - west band
     - 0 to 30.2
     - ``dm_`` and ``sn_`` pins and their registers, ingress, signature unit, snoop filter,
       probe dispatch, the west channel's write copies along its east edge
   * - staging field
     - 30.2 to 203.2
     - twelve staging macros, their two pin channels with the read multiplexers and controls,
       the east channel's write copies in the north strip and the west channel's read registers
       in the south strip
   * - verify column
     - 203.2 to 238.7
     - verify unit, the east channel's read registers
   * - table band
     - 238.7 to 326.7
     - eight table macros, and between their rows the bank pipelines, the merge coordinator,
       the translation port and the east port registers
   * - east strip
     - 326.7 to 340.2
     - wires only beside the table rows, so that the east pins reach M5 and M6

The staging macros stand in three rows of four columns on a 52.38 um row pitch from y = 38.61,
which leaves a 37.5 um strip south of the field and a 37.7 um strip north of it. The 5.58 um
between two macro rows holds five rows for the pass-through repeaters inside the halos. A staging
macro has all 521 signal pins on its west 46.8 um edge in R0 (48 nm apart, data out at the
bottom, data in above it, then address and controls). The columns are MY, R0, MY and R0, so each
pair faces its pins into a 19.44 um channel, with 1.08 um between the two pairs. A page slot is
the pair of facing macros in one row (low half west, high half east). Slots run north up the
west channel (0, 1, 2) and back south down the east one (3, 4, 5), so slots 2 and 3 share the
north row and the read multiplexer of each channel is a 3:1 within it.

A table macro has its 267 signal pins on one 84 um side, so the table macros stand in facing MY
and R0 pairs around 10 um channels, two pairs in a row, one row against the north core edge
and one against the south. The clock pin is the top pin of that side, so the north row is
turned upside down (R180 and MX, pins still on the channel), which brings each clock pin to
the channel's mouth. Upright, the north banks' clock pins lay 85 um up a channel that holds no
cell, and read 82 ps of clock slew at SS on the routed layout (run final_a). That leaves 58.8 um between the rows for the bank pipelines, each
at its channel mouth. The north strip holds the first pass-through register and the CSR block,
and the south strip the second pass-through register.

The verify compare stands in the verify column. The response data comes from the east port
strip and the staged beat from both channels, so the registers of one compare group can end up
at either end of the column, and the reduction takes a register stage of its own. The column
must stay wider than 18 um, because a row beside a macro needs 14 um to get a tap
and loses it otherwise. At 18.0 um it lost its rows beside the table rows, and its cells
crowded into the middle of the table band at 74% density. Moving the table band 1.3 um east
gave it 19.3 um, and the larger core gives it 35.5 um.

Keep-outs and fences
--------------------

Every macro has a 2 um halo free of rows, and macros stand on the placement grid in R0 or MY,
or in R180 or MX in the north table row. The gaps between back-to-back macro pairs, the table channels and the east strip beside
the table rows are hard placement blockages. They carry wires only, because a row there would
be too narrow for a tap.

The fences are inclusive, and the placer keeps other cells out of them.

* Staging channels. A cell that takes read data only from the macros of one staging channel is
  fenced into that channel, inside the halos, with every gate behind it up to the channel's read
  register. So are the registers and gates that drive the channel's macro controls or the
  selects of its multiplexers (read controls, address multiplexers and select copies). Each
  channel fence leaves a 4 um corridor down the middle of the channel for the buffers of nets
  that cross the field. Without it the placer pushed those buffers out into the west band and
  the verify column, and a pass-through path crossed the field three times. Without the fence
  the placer filled the east channel with other logic. The floorplan check allows 35% density
  in a staging channel.
* Channel registers. The write copies and read registers of the channels are fenced where the
  bus plan brings their buses: the west channel's write copies in a 6 um strip of the west band
  beside column 1, its read registers in the south strip below the channel, and the east
  channel's write copies in the north strip above the channel. Fenced inside the channels they
  put a second 512-bit spine in each channel and took the channels to 50% density, and the
  trial route went 13,800 tracks over there. Left free, the east channel's write copies went to
  the west band. The east channel's read registers stay free, because fenced along the verify
  column they pushed the merge coordinator apart. Only the registers are fenced. The gate
  behind a write copy serves one slot and is placed freely: fenced with the copies, the last
  inverter before each pin of slot 5 stood in the north strip, and its bit ran down the channel,
  back up to the strip and down again, with 216 ps of slew at SS.
* Pass-through. The first stage and the inverters that drive the crossing are fenced into a
  7 um band along the north edge of the field, just outside the halos, and the second stage
  into one along the south edge. The two repeaters of each crossing wire are fenced into the
  rows between the macro rows, over the four macro columns, one in each gap. The pins are about 35 um away across the strips, and the
  channel registers of the strips stand beyond the bands.
* Port registers. The registers behind the ``dm_`` inputs and the ``sn_`` pins stand in a strip
  along the west edge, and those of the ``tu_``, ``vr_req_``, ``vr_rsp_data`` and ``axil_``
  ports in a strip on the east edge between the table rows. Each strip is as wide as its registers need at 40%
  density. Without them the timing-driven placer pulled the ``tu_remap`` registers into the
  west band, 300 um from their pins. The ``dm_done`` and ``dm_ready`` registers stay free,
  because their logic is in the east, and so do those of ``vr_rsp_valid`` and ``vr_rsp_tag``,
  whose slot lookup feeds the merge coordinator in the same cycle.

Bus plan
--------

A macro blocks M1 to M4, so over a macro row only M6 runs east-west and only M5 and M7 run
north-south. A row crossing therefore carries at most one 512-bit bus, and each staging
channel carries one 512-bit spine.

* The beat bus of the west channel crosses column 1 on M6 in each row, from the channel's write
  copies in the west band.
* The beat bus of the east channel runs along the north strip to the channel's write copies and
  drops down the east channel.
* The read bus of the west channel runs down the west channel from the read multiplexers to
  the channel's read registers in the south strip, and along the strip to the verify column.
* The read data of the east channel crosses column 4 on M6 in each row, from the read
  multiplexers to the channel's read registers in the verify column.
* Each half of the verify response runs from its pins along the east strip, beside its table
  row, to the port registers between the rows, and from there west between the rows.
* The pass-through bus crosses the field north to south on M7, driven by an INVx8 in the north
  band and repeated by a BUFx6f in each gap between the macro rows, so that no piece is longer
  than about 55 um. Left in one piece of 154 um, the wire read 196 ps of slew at its register
  in sign-off's extraction, against the 90 ps limit (run pnr3_c). No cell can stand over a
  macro, and when repair was left to buffer these nets it strung each one down the west band
  and back (over 800 ps on mclk). The crossing nets are therefore kept from repair, and the
  router is told their layer.

Track pitches are from the technology LEF: M3 36 nm north-south, M4 48 nm east-west, M5 48 nm
north-south, M6 64 nm east-west and M7 64 nm north-south. Free tracks subtract the power
straps of the grid below, each counted as its width in tracks plus one. The rows of the strips,
the verify column and the gap between the table rows were counted on the first outline and are
scaled to the larger core by the same share of strap tracks.

.. list-table::
   :header-rows: 1
   :widths: 32 14 10 10 24 10

   * - Crossing
     - Layers
     - Tracks
     - Free
     - Wires
     - Use
   * - staging row over column 1 (each row)
     - M6
     - 731
     - 707
     - 522 (beat, write address, enables)
     - 74%
   * - staging row over column 4 (each row)
     - M6
     - 731
     - 707
     - 520 (read data, read address, enables)
     - 74%
   * - staging rows over columns 2 and 3
     - M6
     - 731
     - 707
     - clock and local wiring
     -
   * - west pin channel, 19.44 um
     - M3, M5, M7
     - 1248
     - 1174
     - 611 (read spine, read controls, 75 pass-through)
     - 52%
   * - east pin channel, 19.44 um
     - M3, M5, M7
     - 1248
     - 1174
     - 611 (beat spine, write controls, 75 pass-through)
     - 52%
   * - north strip, 37.7 um
     - M4, M6
     - 1374
     - 1298
     - 536 (east channel beat bus)
     - 41%
   * - south strip, 37.5 um
     - M4, M6
     - 1367
     - 1291
     - 536 (west channel read bus)
     - 42%
   * - field, north to south over the macro columns (133 um)
     - M5, M7
     - 4848
     - 4214
     - 450 (pass-through)
     - 11%
   * - verify column, 35.5 um
     - M3, M5, M7
     - 2281
     - 2140
     - 618 (two 256-bit halves, AXI4-Lite)
     - 29%
   * - table pin channel, 10 um
     - M3, M5, M7
     - 641
     - 603
     - 532 (two banks)
     - 88%
   * - the same, with M5 and M7 over its two macros
     - M3, M5, M7
     - 1859
     - 1660
     - 532
     - 32%
   * - east strip beside each table row, 13.5 um
     - M5, M7
     - 491
     - about 470
     - 256 (half of the verify response)
     - 54%
   * - between the table rows, 58.8 um
     - M4, M6
     - 2144
     - 2026
     - 768 (east control pins, verify response)
     - 38%

The free tracks of the east strip take the same share for the power straps as the other
crossings, and are not counted from the grid. The table channels alone would run at 88%, so
about a third of each bank's wires leave the channel on M5 and M7 over its own macro. Widening
the channels to 14 um would avoid this but push the table band over its density limit. About a
quarter of the pass-through pins sit in front of the pin channels, so those wires are counted
in the channels.

Pins
----

Pins are spread evenly over each stretch, taking the two layers of the edge in turn. There are
2,722 of them.

======================================  ==================================================  ==========
Edge and stretch                        Pins                                                Layers
======================================  ==================================================  ==========
west, whole edge                        ``sn_*`` 114, ``dm_*`` 601                          M4, M6
east, south third                       ``vr_rsp_data[255:0]``                              M4, M6
east, middle third                      ``vr_req_*``, ``vr_rsp_valid``, ``vr_rsp_tag``,     M4, M6
                                        ``tu_*``, ``axil_*`` (256)
east, north third                       ``vr_rsp_data[511:256]``                            M4, M6
north, over the field                   ``pt_in`` 600, split around the centre              M5, M7
north, 16 um at the die centre          ``mclk``                                            M5, M7
south, over the field                   ``pt_out`` 600, split around the centre             M5, M7
south, 16 um at the die centre          clocks, resets, ``scan_en``, ``test_mode``, scan    M5, M7
======================================  ==================================================  ==========

The 768 east pins come about 0.28 um apart on one pitch, 2 um in from each corner. In front of
the table rows they leave the edge on M6 over the macros, or on M4 through the east strip. The
verify response registers stand in the middle third, so the bits nearest the corners run up to
about 100 um from their pin. Sign-off takes every input as driven by ``BUFx4_ASAP7_75t_R``, which
then drives that whole wire: 103 ps of slew at such a pin against the 90 ps limit. After the
repair on the global routes each input whose loads lie more than 90 um from its pin gets a
``BUFx6f_ASAP7_75t_SL`` at the nearest free place in the rows (62 to 66 of the verify response
bits); in front of the table banks that place lies beyond the banks, 83 um from the pin of
``vr_rsp_data[11]``, so those bits gain little.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry the power mesh. Each pitch below holds one VDD
and one VSS strap.

=====  ==========  ==========  ==================================================
Layer  Width (um)  Pitch (um)  Where
=====  ==========  ==========  ==================================================
M1 M2  0.018       0.54        rails along the rows
M5     0.216       5.4         over the cells
M5     0.12        2.7         over every macro, across its M4 supply rails
M6     0.288       5.4         everywhere but the staging macros
M6     0.288       21.6        over the staging macros, in their own macro grid
M7     0.544       10.8        everywhere
M8 M9  1.6         5.4         mesh, with the supply pins on M9
=====  ==========  ==========  ==================================================

Static IR drop must stay within 3% per rail at TT (21 mV at 0.7 V), counting 2.5 mW per table
macro and 2.0 mW per staging macro, with the chip's bumps as the feed. Each rail has a bump
every 43.2 um in both directions on its own M9 straps, with the VSS bumps 24.3 um from the VDD
bumps in x and in y. The first routed layout drew 254.6 mW with the workload's activity, or
364 mA a rail, and the macros take only 44 mW of it over 43% of the core. So the cells draw
about 7.5 uA per um2 on average where they stand.

A strap that collects current over its pitch p and is fed at both ends of a span L drops
J p r L^2 / 8, with J the current density and r the strap's resistance per um. The span of a
strap is the pitch of the layer above it, so a denser layer above cuts the drop of the layer
below by the square. The grid is sized from that, layer by layer:

* M5 took half of the old grid's drop, in 0.12 um straps over 21.6 um spans. M6 at 5.4 um
  makes the span 5.4 um, and the next legal M5 width (0.216 um, 2.1 ohm per um) halves the
  rest.
* M6 spans the 10.8 um between M7 pairs, and M7 spans the 5.4 um between M8 pairs.
* M8 and M9 carry no signal, so they take the densest pitch that leaves 1.1 um between their
  1.6 um straps (the deck wants 1.0 um beside a wide strap). A bump pitch of 43.2 um is eight
  strap pitches, so every bump of a rail lands on one of its own straps.
* V6 takes a 78 nm cut pitch, which leaves 46 nm between cuts (the deck wants 45 nm) and
  gives about three times the cuts of the 340 by 80 nm pitch before it. V8 takes 114 nm, since
  the GDS merge fails on less.

The staging macros keep two M6 pairs each, 11 and 33 um up the macro, because over a staging
row M6 is the only east-west signal layer and the bus plan needs its tracks. Their own power is
low, so the sparse M6 there costs little drop as long as no macro has more than about 11 um of
M5 beyond its outer pair. With the layout of the first routed run and its instance power, the
flow's analysis reads 2.46% on VDD and 2.86% on VSS (17.2 and 20.0 mV), both worst in the west
band beside the staging field, and the placed design reads 2.03% on both. The old grid read 11.07% and 10.74% there, as at sign-off. The
denser grid takes about 4 M5 tracks in every 5.4 um, 36 M6 tracks in every 21.6 um outside the
staging macros and 20 M7 tracks in every 21.6 um, which the bus plan above includes.

Clock structure
---------------

Each clock has a trunk of its own from its port, built by the tree stage (``make cts``) from
where the registers stand. The registers are halved across the longer side of their spread
until each half holds about 600, and a tap buffer stands at the centre of each. Above the taps a
buffer stands halfway between its two children, so both see the same wire, with repeaters
every 120 um at most; trunk buffers are SLVT BUFx16f. Every port path pays the aged derates
(late 1.05 x 1.07, early 0.95) on the whole clock path of its reference register, which it
does not share, so each picosecond of latency costs a port path about 0.17 ps. With LVT
buffers every 80 um the clk registers ended 441 ps after the port at SS on the placement; with
SLVT buffers every 160 um they ended 371 ps after it, and 387 to 398 ps with the tree builder's
wires bounded as below (431 ps on the placement of run pnr7_a). clk starts at the south centre and has 8 taps, cfg_clk one tap beside the
AXI4-Lite registers in the east, and mclk two taps, one in each pass-through strip, from the
north edge. Each clock gate is a sink of the tap nearest its registers and is sized up to
ICGx5, and the tree builder then builds the local trees under the taps and behind the gates and
balances them, from SLVT buffers, with at most 80 um of wire between two of its cells: the
estimates that it sizes by read long clock wires at about half the resistance that extraction
finds, and unbounded, a level net behind a clock gate ran 180 um with 158 ps of slew at SS on
the final layout. Left to choose, it once took RVT buffers throughout and the
clk registers ended 60 ps later at SS, which every port path pays for through the derates on its
clock paths. Copying a gate to every tap that its registers reach gave a tighter tree, but the
netlist with the copies could not be proven equal to the RTL, and ICGx1 left 89 ps of slew at
the first buffer behind a whole gate. Every clock net
that reaches no register (the trunks and the inner levels) is routed on M6 and M7, so that at
least 85% of the trunk wire is there, and the leaves use the signal layers.

The SRAM clock pins are kept off the tree while it is built and then get a branch of two
buffers each. The first stands beside a driver of the clk tree and the second beside the
macro, and the driver is chosen so that the macro leads the 64 registers nearest to it by
about 50 ps. The north table banks have their clock pin at the far end of their channel, which
holds no cells, so that wire is six times as wide. cfg_clk, whose tree is short, waits ahead
of its root buffer until its registers end with those of clk. Sign-off holds each register on
a port path to within 35.7 ps of its clock's mean arrival (5% of the clk period), so once the
SRAM branch is in place every such register more than 15 ps from the mean moves to a driver
of its own gating domain within 40 um whose arrival comes nearest the mean. The two snoop kill
registers, whose input path holds the compare and the crossing of the field, get a buffer
ahead of their clock pin while they end ahead of the mean, since their outputs have time in
hand. Timing repair runs
after the tree, once the constraints are read again with the tree in place, because the port
delays count from the mean clock arrival. The repair on the global routes moves cells along
late paths; the buffers and gates of the clock trees are held where the tree stage put them
while it runs, and the registers move. After it, each register more than 30 um from its leaf
buffer joins the nearest leaf of its own clock domain within 30 um whose arrival is within
30 ps of its old leaf's, up to 16 registers a leaf, and the rest go to new buffers of the same
kind, placed amid the registers that they take and driven from the net that drives the leaf of
their domain nearest to them. The repair and the new leaves move port registers too, by 20 to 50 ps on
the routed layouts, so each one that stands more than 22 ps from the mean then moves again to
a driver within the 15 ps window, the latest one for a register that only takes inputs and the
earliest for one that only drives outputs. Then each driver of the local trees whose net shows
an edge slower than 45 ps on the global routes is sized up, one size a round, two rounds at
most. The ECO sizes them once more on the extracted layout, where a pin is over 55 ps at SS;
behind a driver that is already of the largest size, such a pin gets a repeater of its own
buffer's kind halfway along its wire. The
estimates on the global routes follow the kit's extraction rules where the router gives that,
so that the repair there sees long wires as the routed layout will have them.

The ECO then works on the port paths that still miss setup at SS on the extracted layout. Hold
repair lays buffers in front of port registers while these stand where the tree stage put
them, and the registers end elsewhere against the mean, so a port path can carry hold buffers
that its hold no longer needs. Before the router's routed repair, such buffers in the single
chain in front of a missing end go, those that give most setup at SS for their delay at FF
first, while the end keeps 10 ps of hold at FF and the wire that their driver then drives
stays within 40 um; where the hold allows none to go, the slowest become a BUFx2 if the timer
then reads a gain. A buffer or inverter that drives a data pin over 87 ps at SS takes the
first faster master, in a faster threshold voltage and then a larger drive, that brings its
loads under that.

After that repair we read the SDC again on the extracted layout, so that the port budgets
count from this layout's mean clock arrival as sign-off counts them, and the last steps keep
3 ps of hold at FF over the 10 ps hold uncertainty, since no repair follows them. Surplus hold
buffers in front of port ends that still miss go against that margin. A port register that
still misses and has hold and launch slack to spare then takes a later clock, the choice that
gains most while its clock stays within 33 ps of the mean at SS with the late derates (about
30 ps against sign-off's 35.7 ps): a delay cell in front of its clock pin, or a nearby leaf of
the same clock gate that arrives later. Where its scan input would limit the hold first, that
input takes a BUFx2, since it carries nothing in the functional mode and shifts at 10 ns. The
launch slack leaves out paths to output ports, which the router's timer counts from the early
clock arrival at the reference register and sign-off from the late one, some 70 ps later. A
clock gate that misses setup at its enable takes the SLVT cell of its size, as the request
gate of the merge coordinator does. Last, the cells of the ten worst paths into each port
register with less than 3 ps are sized again, path by path, while the register keeps its hold
and no other end within 3 ps loses more than 0.5 ps. This is what closes the 12-bit break
compare into the two break kill registers, whose six slowest inputs end within 3 ps of each
other (runs/port_closure.rst).

Placed figures
--------------

The densities below are measured on the placed design of the first netlist (run
floorplan_trial_d), before the clock tree and hold repair, so the routed design will read
higher. Free area is the row area of the band less its hard blockages. The limit is 65%.

==================  ==========  ===========  =======
Band                Free (um2)  Cells (um2)  Density
==================  ==========  ===========  =======
west band           6,234       2,714        43.5%
north strip         6,182       1,737        28.1%
south strip         6,232       2,031        32.6%
verify column       3,521       1,844        52.4%
table band middle   4,363       2,074        47.5%
==================  ==========  ===========  =======

The placement runs that followed, with the port register strips and the channel fences, read
56.6 to 58.9% utilization. The trial global route and the placed timing of each run are in the
run table and its records. The clock tree stage has run on the placement (run clock_tree_f).
The first run through routing (routing_a), on the flow's own tree, read 64.1% utilization on
the routed design, over the 62% target.

Protocol models
===============

The merge protocol and the bank pipeline that reads and writes its state are model-checked in
Murphi (``model/murphi``). ``make model`` builds both with rumur, compiles the C with ``-O2
-mcx16`` and runs it on two threads. It is not part of CI. A whole run takes about nine
minutes, and no single model run takes more than five.

Both models are built at the smallest size at which requests collide: two demoted pages, one
bucket with two ways, one candidate frame and the two merge slots of one bank. A verify read has
2 beats and the share count saturates at 3. Fields that an idle slot, an empty register or an
invalid entry does not use are undefined, so that such states are not counted twice.

Message-level model
-------------------

The message-level model follows the messages between the engine, the translation unit, the
memory and the host. The engine probes, pins an entry, sends verify requests and counts their
responses, remaps, aborts on a snoop, inserts on a miss and applies the share increment. The
translation unit applies each remap at once and moves a written page whose frame has other users
to a new frame by copy-on-write. It sends a write-break with the handle and the frame whenever a
page leaves a frame that holds a handle, and frees a frame that nobody maps. Host writes are
snooped with their page address and frame, also while a first beat waits on the port. A third
page starts as the only user of the candidate frame, there are four frames (one free) and three
content values, two of which share a tag, so a hit can fail its verify. The model also has one
flush and one reset of the engine alone with verify responses still owed. A message that
arrives in a state that does not expect it is an error (a verify beat for a slot in request,
for example).

It checks data (a page is never remapped onto a frame whose content differs from its own at
the time of the remap), ownership (never onto a free frame), count, order (no remap after a
snooped write to the page or its candidate) and liveness (every page can complete and every
slot can return to idle). The count property reads: for the valid entry at the translation
unit's handle of its frame, saturated or not, the count plus the owed increments equals the pages
that map the frame plus the owed breaks. After a reset of the engine alone only "at most"
holds.

Cycle-level model
-----------------

The cycle-level model steps one bank cycle by cycle with the schedule of the bank pipeline
section, the four request sources in their order, the bucket's two ways, the two merge slots
and their pins, the break register and its copy for the bank, the verify request register and
per-tag beat counters, the two remap choice stages, the remap register, the kills and the snoop
filter's written bits. It has no stall or bypass beyond those stated here. Each cycle takes at most one input event (a probe, a snooped
write, a write-break, a flush start or a verify beat), and ``vr_req_ready`` can be high in any
cycle. The safety run allows 2 probes, 2 breaks, 2 snoops and 1 flush, and breaks carry any
handle and frame that the translation unit's ordering rule allows. At 3 probes it ran past
five minutes (6.8 million states after 271 s with the queue still growing), so two probes
collide on the bucket and the third, a page demoted again, is left out. It checks order
(including no remap in the cycle after a break of its handle was taken), ownership
(no remap after a break to zero, and a pinned entry always holds the merge's frame), count (no
break enters the bank ahead of the increment of an earlier remap, and count plus pins never
passes saturation), tags (no beat is counted for an earlier merge of the same slot) and
liveness.

The model follows the RTL's remap choice: the pick from the causes seen a cycle earlier, the
two choice stages that each drop a slot on a cause of their own cycle, the remap register that
loads from the second stage, the snoop kill over the live pins, the written bits seen three
cycles after the write, the break held for a cycle at the pins before the bank may take it,
the bank's write stage and the abort of a break to zero in its write cycle. It writes the bucket
at the compare edge, because the next read comes after the write stage either way. It leaves
out the candidate's path to the snoop filter: a candidate is compared with the snoops from its
table read on, with one history register where the RTL has three. It loads a new slot's request
an edge after the allocation, so the written gate at the allocation edge and the waiting slot's
hold to the fifth cycle are not in it, and no property checks that a request is never shown for
a merge that has ended.

Results
-------

==========================================  ============  ======================  ==========
Run                                         Result        States                  Time
==========================================  ============  ======================  ==========
message-level, safety and liveness          no error      1,965,116               75 s
cycle-level, safety, 2 probes               no error      1,471,178               44 s
cycle-level, liveness, 2 probes, 1 break,   no error      212,631                 19 s
1 snoop
8 planted faults, message-level             each found    25,976 to 1,452,997     1 to 29 s
7 planted faults, cycle-level               each found    62,342 to 205,182       1 to 4 s
==========================================  ============  ======================  ==========

``make model`` fails if a design run finds an error, or if a planted fault is not found with its
expected message. The planted faults are an increment overtaken by a break (both models), the
demotion port opening before owed beats arrive, a snooped write sparing a ready merge, an aborted
merge freeing its tag while its request is presented (both), the source reading a page before it
offers beat 0, a freed frame reading back any value, the count checked after a reset of the
engine alone, a break that leaves a saturated count unchanged, a held break that does not block its slots, choice stages that do not drop a
blocked slot, and no break kill, snoop history or snoop kill. The state counts of a planted
fault vary a little between runs, because two threads search and stop at the first error.

Findings and decisions
----------------------

1. A presented request is owed. ``vr_req_valid`` stays high until ``vr_req_ready``, so freeing
   the tag of an aborted merge whose request sits in the register lets a second merge take the
   slot and count the first read's beats. A request is therefore owed from the edge at which it
   is loaded.
2. A break to zero may abort its merges as late as its write cycle, because a slot that the held
   break blocked needs three unblocked cycles after the grant to reach the remap register. The
   held break must block, though: without it a remap goes out onto the released entry.
3. The count can fall below the number of sharers after a reset of the engine alone. The table
   is cleared while the translation unit keeps its mappings, so a sharer demoted again inserts
   its frame with a count of 1, and the next copy-on-write break invalidates the entry while a
   page still maps the frame. The count is never above the sharers, and ownership, data and
   order still hold. Only sharing is lost, and we accept that.
4. The snoop window of a page opens when beat 0 is first offered, so the demotion source must
   read the page only after that offer.
5. The translation unit frees frames without telling the engine, so a verify read of a freed
   frame can be in flight. This is safe only because a freed frame keeps its content until a
   snooped write reuses it.
6. Two probe rules carry weight: a hit on the page's own frame completes as present, and a hit
   never inserts, even when it completes unmerged. Together they keep the last user of a frame
   from being remapped away while another merge can still verify against that frame.
7. A share increment always wins over a break at the bank, and a break reaches its bank no
   sooner than two cycles after it is taken. Withholding a remap while a break for its handle is
   in flight never matters against the message-level translation unit, but it does against the
   ordering rule as the interface states it, so the rule stays. With the break queue the
   increment of a remap in cycle r also overtakes a break taken in r-1, so the break kill keeps
   only the interface's rule, which the cycle-level model now states as an order property.
8. A pick may use causes a cycle old only because every later stage drops a slot on a cause of
   its own cycle. Without the drop, a slot aborted after its pick still reaches the port.

Findings 4 and 5 are obligations of the neighbours and stand in the interface. A change to any
rule above needs the models run again.

Both models cover one bank and one bucket, so nothing crosses banks. The message-level model
has no time, so the 200-cycle verify bound and the table clear appear only as the rule that
every beat owed from before a reset arrives before the demotion port opens. It demotes each
page once, never twice at the same time, and leaves out the enable bit, framing errors, the
order of completions and the cfg_clk reset. The cycle-level model has no reset or table clear,
models one snoop lane, folds the compare pipeline into the last beat, never sets the no-merge
flag, and checks liveness at a smaller budget than safety.

Each counterexample is a directed case of the testbench, listed with the runs below.

Verification
============

Reference model
---------------

The reference model (``model/``, Python) implements the residue and the table rules at page
level. It generates the residue check vectors, and its unit tests (``tests/test_model.py``, run
with pytest) check the residue against a serial division and the ECMA-182 check value, the
table fields, and every probe, merge, break, flush and reset rule of this document. It fixes
these points, which the testbench follows:

* A merge update is applied at once, so count plus pins is the invariant.
* Saturated is decided before busy.
* Two valid ways of one bucket never hold the same tag.
* Invalid entries are compared on their valid bit only, and the lock bit (bit 62) is never
  compared with the SRAM.
* The walk of a flush and a probe meet in either order, so the table is compared only after
  STATUS.flush_busy falls.

The counter rules are given with the registers in the interface.

Testbench
---------

The self-checking testbench (``tb/``) was written from this specification and the interface,
apart from the RTL. It drives every port, models the tiering engine, the snoop source, the
verify memory and the translation unit as the interface requires them, and mirrors the table
at transaction level. It checks every completion, remap, verify request and counter against
its mirror, and the table contents through later pages. The verify memory returns a freed
frame's last content. Each run prints ``BENCH PASS`` on success.

==================  ==================================================================================
Run                 Covers
==================  ==================================================================================
workload            96 pages at a 50% verify rate with 200-cycle verify reads, pages demoted again, host
                    writes breaking sharing. Prints cycles_per_page and the probe latency, and gives the
                    activity for power
zeropage            every duplicate is the all-zero page, at 200-cycle verify reads, at most 64 cycles a
                    page
residue             check vectors through the port, the bank, bucket and tag they select, both ways of
                    every bank, field boundaries, framing errors, the disabled engine
snoop               a page written in every cycle from its first beat past its remap, its candidate from
                    L-2 past the remap, the t+1 rule in the two cycles before the remap and at it on
                    both lanes, pages against frames, a first beat waiting for a full staging buffer
breaks              breaks after replacement, to zero with both slots pinned in every bank, in each cycle
                    from r-3 to r+1, into the bank of a probe, a written break and a second one
                    around a probe, a flush in each phase of a merge
abort               aborts at every cycle of a verify read from L+7 on, then reuse of the tag,
                    mismatches beside matches, a merge aborted while it waits for the request register,
                    pages written three cycles before their allocation (no request, tag free), candidates
                    written in L+6 to L+8 while the request register is held to L+9 to L+12
saturate            1,100 copies of the all-zero page, the count held at 1023, a break on 1023 and the next
                    copy merged, every sharer broken, a flush, and the next copy inserted
resets              each reset alone and both, at 4 cycles, in traffic, around a remap, with 16 reads
                    owed, in every cycle of a CONTROL write and of the flush handshake
csr                 every register, enable at page boundaries, flush keeping counts of 2, status
passthrough         two-cycle latency of the pass-through bus on mclk
mixed (seeds 1, 2)  random traffic with pages demoted again, breaks, snoops and flushes
==================  ==================================================================================

The testbench runs under the sign-off command's bench group, twelve runs in about 6 s of
simulation. All twelve pass on the RTL as it stands, also from random and all-ones start
states, with 64 cycles per page and a probe latency of 8 cycles in the workload run. The bench
takes its bank count from the define ``DDE_NUM_BANKS`` (8 without it), and ``make banks4`` runs
all twelve at 4 banks, where they pass with the same two figures. Coverage and the mutants are
measured by the sign-off command, and the README gives their figures with the run that made
them.

Two mutants survive. One holds the interlock ``at_last_beat && probe_waiting`` in the ingress
ready at 0. A probe waits at most about 12 cycles for its bank, and the next page's last beat
comes at least 59 cycles after the residue, so the interlock never acts and no legal input can
show the change. The other drops the compare stage of a flush from a bank's ``walk_busy``. When
that bank finishes its walk last, ``flush_busy`` then falls in the cycle of the last write-back
instead of the cycle after it. No probe, break or increment can reach the table in that cycle,
because the bank is still busy with the write-back, so only a STATUS or CONTROL read that
samples exactly that cycle could tell, and the bench does not time its reads to the cycle.

The counterexamples of the protocol models map onto these runs as follows.

=========================================================  ==========================================
Counterexample or rule                                     Run
=========================================================  ==========================================
presented request of an aborted merge                      abort, breaks (flush with the port stalled)
break to zero before the remap                             breaks, in every cycle from the request to
                                                           r-1
increment before a break in r and r+1                      breaks
break kill in r-1                                          breaks
snoop kill in r-1 and r                                    snoop
candidate written in L+6 and L+7                           snoop
page written while its merge is ready                      snoop
reset with 16 reads owed, hit in the first cycle           resets
count after a reset of the engine alone                    resets
=========================================================  ==========================================

Sign-off and the project's own checks
-------------------------------------

The sign-off command checks the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at SS and FF with extracted
parasitics, port budgets, slew, capacitance and fanout, placement, routing, antennas, the power
grid and IR drop, DRC and LVS. The project writes no copy of these. CI runs its lock, design,
bench, coverage and mutants groups on every landing, its early check on the synthesized netlist
and on the placed design, and the equivalence of the placed netlist with the RTL. A short script of the flow holds the placed design and the layout settings to
the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers).

The project's own scripts cover what the command does not: a scan shift simulation through
every chain, a four-state reset simulation in which no control output is unknown after reset,
the clock-path slew at every pin of the tree at each corner and mode, the clock-trunk layers,
the SLVT share and the outline. The scan shift simulation (``make scan-sim``) traces the 16
chains in the placed netlist and shifts a pattern through all of them at 100 MHz, and the
four-state reset simulation (``make reset-sim``, on the RTL or a netlist) holds every valid,
ready and response output known from the cycle its domain's reset has acted, through the table
clear. Both run in CI. The outline, the placed utilization and the chains are held by the
floorplan check. The clock-path slew (``make clock-slew``) is read at every pin of every tree
at SS, TT and FF in both modes and fails above 60 ps, and the trunk layers (``make
clock-layers``) fail where a trunk has under 85% of its wire on M6 and M7. On the routed
design, ``flow/check_utilisation.py`` counts standard cells, taps and macros over the core
against 62% (fill and decap cells are not counted), and ``flow/check_vt_share.py`` counts SLVT
instances in the routed netlist against 25%. ``make signoff`` runs all four, with the scan
shift and the four-state reset simulation on the routed netlist.

The four-state run found ``dm_done_status`` unknown after reset, because its register had no
reset and reloaded from state that had none. It is now reset and reads 0 between completions.
