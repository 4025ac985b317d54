==============================
Borbamarble-DDE interface
==============================

This is what the engine shows at its ports and registers. The rules behind it (probe, merge,
write-break, flush, resets) are in the *Borbamarble-DDE deduplication engine* specification,
and each outcome below follows from them. A transfer on a valid/ready pair happens at a rising
clock edge at which both are high. A signal without a ready is taken in every cycle in which
its valid is high.

Ports
=====

Clocks, resets and test
-----------------------

=============  ===  =====  =======  ===============================================================
Port           Dir  Width  Clock    Meaning
=============  ===  =====  =======  ===============================================================
``clk``        in   1               main clock, 1.4 GHz
``rst_n``      in   1      async    clk domain reset, active low
``cfg_clk``    in   1               700 MHz, rising edges on alternate rising edges of ``clk``
``cfg_rst_n``  in   1      async    cfg_clk domain reset, active low
``mclk``       in   1               1.2 GHz, asynchronous to both, pass-through only
``scan_en``    in   1               scan shift enable, 0 in functional mode
``test_mode``  in   1               resets straight from their pins, 0 in functional mode
``scan_in``    in   16     clk      scan chain inputs
``scan_out``   out  16     clk      scan chain outputs
=============  ===  =====  =======  ===============================================================

Demotion (west)
---------------

==================  ===  =====  =====  ========================================================
Port                Dir  Width  Clock  Meaning
==================  ===  =====  =====  ========================================================
``dm_valid``        in   1      clk    a beat is offered
``dm_ready``        out  1      clk    the beat is taken at this edge
``dm_data``         in   512    clk    beat, bit i of beat b is the coefficient x^(512(63-b)+i)
``dm_addr``         in   28     clk    page address, taken with beat 0
``dm_frame``        in   28     clk    frame that holds the page now, taken with beat 0
``dm_last``         in   1      clk    high on beat 63 only
``dm_done_valid``   out  1      clk    a page completes (no ready, one per cycle at most)
``dm_done_addr``    out  28     clk    page address of the completed page
``dm_done_status``  out  1      clk    1 when a remap was issued, 0 when the page kept its frame
==================  ===  =====  =====  ========================================================

``dm_ready`` can be low on any beat. It is low in reset and during the table clear, on a first
beat while no staging slot is free, and on a last beat while the previous page's probe still
waits for its bank and in the cycle after it leaves. A staging slot is free again in the cycle after its page's completion is on
``dm_done``. Every page whose first beat was taken completes exactly once, except a page cut by
``rst_n``.

Snoop (west)
------------

=============  ===  =====  =====  ================================================================
Port           Dir  Width  Clock  Meaning
=============  ===  =====  =====  ================================================================
``sn_valid``   in   2      clk    one bit per lane, a host write is snooped in this cycle
``sn_addr``    in   56     clk    page address written, lane 0 in bits 27:0, lane 1 in 55:28
``sn_frame``   in   56     clk    frame that the write lands in, same lane order
=============  ===  =====  =====  ================================================================

Page addresses are compared only with page addresses (staged pages and an offered first beat),
and frames only with frames (merge candidates).

Verify read (east)
------------------

================  ===  =====  =====  ==========================================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==========================================================
``vr_req_valid``  out  1      clk    read request, held until taken
``vr_req_ready``  in   1      clk    request taken
``vr_req_frame``  out  28     clk    candidate frame to read
``vr_req_tag``    out  4      clk    merge slot, bank in bits 3:1 and slot in bank in bit 0
``vr_rsp_valid``  in   1      clk    response beat (no ready)
``vr_rsp_tag``    in   4      clk    tag of the request
``vr_rsp_data``   in   512    clk    beat of the frame, beats 0 to 63 in order for each tag
================  ===  =====  =====  ==========================================================

With four banks the tags are 0 to 7 and bit 3 is 0.

Translation unit (east)
-----------------------

===================  ===  =====  =====  =======================================================
Port                 Dir  Width  Clock  Meaning
===================  ===  =====  =====  =======================================================
``tu_remap_valid``   out  1      clk    remap (no ready, the translation unit takes every one)
``tu_remap_page``    out  28     clk    page address to remap
``tu_remap_frame``   out  28     clk    frame that the page now shares
``tu_remap_handle``  out  12     clk    table position, bank 11:9, bucket 8:1, way 0
``tu_break_valid``   in   1      clk    write-break offered
``tu_break_ready``   out  1      clk    break taken
``tu_break_handle``  in   12     clk    handle from the remap that the break releases
``tu_break_frame``   in   28     clk    frame that the page leaves
===================  ===  =====  =====  =======================================================

``tu_break_ready`` is low in reset, during the table clear and the cycle after it, and from the
cycle after a break is taken until the cycle after that break has entered its bank. A break
offer taken back before ``tu_break_ready`` takes it has no effect. With its bank free, a break
taken in cycle b enters its bank in b+2, and ``tu_break_ready`` is high again in b+4. A break whose
handle names a bank that is not built (banks 4 to 7 of a four-bank engine) is dropped in the
first cycle in which it waits for its bank, so the ready returns as for a break that its bank
takes at once. The remap outputs other than
``tu_remap_valid`` are meaningful only while it is high.

AXI4-Lite (east)
----------------

AXI4-Lite slave on ``cfg_clk`` with a 12-bit byte address and 32-bit data, without the prot
signals: ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``,
``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. One write and
one read can be outstanding at a time, and the write address and data can come in either order.
Every response is OKAY. The response latency is not fixed, so the testbench follows the
handshakes.

Pass-through (north to south)
-----------------------------

==========  ===  =====  =====  ========================================================
Port        Dir  Width  Clock  Meaning
==========  ===  =====  =====  ========================================================
``pt_in``   in   600    mclk   read-return bus from the DRAM controllers
``pt_out``  out  600    mclk   ``pt_in`` of exactly two mclk cycles earlier, no reset
==========  ===  =====  =====  ========================================================

Port timing
-----------

================  ========  ================================
Ports             Clock     Input and output delay (max)
================  ========  ================================
``dm_*``          clk       285 ps
``sn_*``          clk       285 ps
``vr_*``          clk       320 ps
``tu_*``          clk       390 ps
``axil_*``        cfg_clk   700 ps
``pt_*``          mclk      375 ps
``scan_*``        clk [#]_  150 ps, functional mode only
all, scan shift   10 ns     3 ns
================  ========  ================================

.. [#] ``scan_in[14]``, ``scan_in[15]`` and ``scan_out[15]`` count from mclk, since their chains
   start or end in the mclk tree. In functional mode the scan ports carry nothing, since no flop
   takes its scan input while ``scan_en`` is 0, so their share is small.

The minimum delays are 0. Every input is driven by a ``BUFx4`` and every output drives 4 fF.
``rst_n`` and ``cfg_rst_n`` are asynchronous and enter only the reset synchronizers.

Registers
=========

Unmapped reads return 0, and unmapped writes are ignored. An address whose bits 1:0 are not 0
is unmapped. Bits that the table does not list read 0, and writes to them are ignored. Write
strobes matter for CONTROL
only, where byte 0 holds both writable bits. Counters are 32 bits, wrap, live in the clk domain
and are cleared by ``rst_n`` only.

======  ===============  ======  ==================================================================
Offset  Name             Access  Contents
======  ===============  ======  ==================================================================
0x000   ID               RO      0x0DDE0100
0x004   CONTROL          RW      [0] enable (reset 0), [1] flush, write 1 to request, reads 1
                                 until that flush is done (writing 0 has no effect)
0x008   STATUS           RO      [0] init_busy (reset or table clear), [1] flush_busy,
                                 [6:4] staging slots in use, [12:8] merge slots in use,
                                 [19:16] NUM_BANKS
0x010   PAGES_IN         RO      pages whose first beat was taken
0x014   PAGES_MERGED     RO      remaps issued (``tu_remap_valid`` high)
0x018   PAGES_INSERTED   RO      entries inserted
0x01C   VERIFY_MISMATCH  RO      verifies that ended with a mismatch
0x020   MERGES_ABORTED   RO      merges aborted by a snoop, a flush or a break to zero
0x024   HITS_UNMERGED    RO      probes with a hitting way that completed without a verify
                                 (present, no-merge, saturated, busy)
0x028   BREAKS_APPLIED   RO      breaks applied
0x02C   BREAKS_DROPPED   RO      breaks dropped (entry invalid, other frame, bank not built)
0x030   FRAMING_ERRORS   RO      pages whose ``dm_last`` disagreed with the beat count
======  ===============  ======  ==================================================================

A mismatch counts in VERIFY_MISMATCH only, not in MERGES_ABORTED. A merge aborted before its
verify request counts in MERGES_ABORTED only. A present hit counts in
HITS_UNMERGED even when the page also had the no-merge flag, and a no-merge page that misses is
not counted there. A counter read returns its value from some cycle between the address
handshake and the data, so an event in those cycles may or may not be included. The counters
and the slot counts of STATUS run one clk cycle behind the events and slots they count, and
PAGES_IN, FRAMING_ERRORS and the staging slot count two, because the ingress registers them
once more for the crossing to the registers.

Where requests meet
===================

Each row gives the outcome, or says that the order is free. Cycle r is the cycle in which a
remap is visible on ``tu_remap_valid`` (or would have been), and L is the cycle of the page's
last beat on the ``dm_`` port.

Snoops
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write to the page or the candidate snooped in cycle t, up to r-1
     - no remap in cycle r. The merge ends at the end of cycle t+3 and counts in
       MERGES_ABORTED, and the page completes with status 0. A merge still waiting for the
       request register whose candidate is written in L+6 to L+8 ends at the end of L+12, with
       no request shown
   * - the same write snooped in cycle r
     - the remap stands, and the translation unit orders the write after it
   * - the same write snooped in cycle r+1
     - the remap stands, and the write breaks the new sharing by copy-on-write
   * - write to a staged page from its first beat up to L+3
     - the probe has the no-merge flag. The page completes with status 0 at the probe latency
       and is not inserted
   * - write to a staged page from L+4 to its completion
     - the page is never remapped and completes with status 0. A miss is still inserted, which
       is safe because every hit is verified
   * - write in cycle t to the page or candidate of a ready merge
     - the slot can still be picked up to t+3 and its remap is withheld, so the remap of the
       next ready slot can come up to three cycles later
   * - write to a page whose first beat waits for ``dm_ready``
     - recorded, and when the beat is taken the page counts as written
   * - first beat offered while the clk domain is in reset and still offered in the first
       cycle after it
     - the page counts as written, because writes snooped during the reset were not recorded
   * - first beat first offered later, during the table clear
     - snoops are recorded against it as for any waiting first beat, so it counts as written
       only if one hits
   * - write to a candidate frame from the cycle of its table read (L+6) on, or to the page
       from L+4 on
     - the merge is aborted before its remap. A write to the page in L+5, like one to the
       candidate in L+6 or L+7, ends the merge only after its verify request is on the port
       (L+8), so the slot drains the 64 beats. A page written in L+4 gets no request
   * - write to a candidate frame before L+6
     - no abort, and the verify read returns the new data
   * - write to the page or candidate of a merge whose verify ends in a mismatch, with the
       64th response beat on the port in cycle c
     - counted in MERGES_ABORTED if snooped by cycle c+6, and in VERIFY_MISMATCH if snooped
       later. The page completes with status 0 either way
   * - two lanes hit one page, or one lane hits several slots
     - each hit slot is marked, with the same outcome as one hit

Write-breaks and merges on one entry
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - break taken in cycle r-2 or earlier, count stays above 0
     - the break applies first, and the remap waits until the break is past its bank's
       compare stage. The count ends unchanged
   * - break taken before the remap that takes the count to 0
     - the entry is invalidated, every merge pinned to it without a remap is aborted
   * - break taken in cycle r-1 for the chosen handle
     - no remap in cycle r, the slot returns to ready and retries after the break (or is
       aborted if the count reached 0)
   * - break taken in cycle r
     - the remap stands, and its increment reaches the bank before the break
   * - any break taken in cycle b
     - no remap is chosen or loaded in b+1, so a remap can come a cycle later. Which remaps
       are made does not change
   * - break taken after cycle r
     - the increment reaches the bank first
   * - break for a handle whose entry is invalid or holds another frame
     - dropped and counted, nothing changes
   * - break naming bank 4 to 7 with four banks
     - dropped and counted
   * - break on a saturated entry (count 1023)
     - applied, the count falls to 1022 and the next copy can merge again
   * - two merges on one entry
     - both run, each pins the entry, and each was allowed only while count plus pins was
       below 1023. Their remaps go out in separate cycles in either order, each adding one

Flush
-----

Cycle f is the first clk cycle in which the clk side sees the request and no remap is in the
remap register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Merge state at cycle f
     - Outcome
   * - waiting for the request register
     - aborted, its tag is free at once
   * - request on the port or taken, beats still owed
     - aborted, the remaining beats are dropped up to the 64th, then the tag is free
   * - all beats in, compare draining, or matched and waiting
     - aborted
   * - remap visible in the cycle before f
     - stands, and no remap is visible in f or f+1
   * - remap out, increment pending
     - the increment is applied and the entry stays pinned until then
   * - allocated during the walk
     - not aborted, and the walk skips its pinned entry
   * - probe during the walk
     - sees its bucket before or after the walk clears it (order free). Compare the table
       only after flush_busy falls
   * - flush written while CONTROL[1] reads 1
     - joins the pending or running flush
   * - flush written while CONTROL[1] reads 0
     - a new flush that starts after the write, also while the acknowledge of the last flush
       is still on its way back

Table and pages
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a hitting way holds the page's own frame (``dm_frame``)
     - completes with status 0, table unchanged, counted in HITS_UNMERGED
   * - miss into a bucket whose two ways are each pinned or have a count of 2 or more
     - not inserted, completes with status 0
   * - hit where every hitting way has count plus pins at 1023
     - completes with status 0 (saturated)
   * - hit while both merge slots of the bank are busy
     - completes with status 0 (busy)
   * - CONTROL.enable changes during a page
     - the page keeps the value it had at its first beat
   * - ``dm_last`` on a beat other than 63, or missing on 63
     - the page is counted, completes with status 0, and framing continues by count
   * - completions of a probe and of a merge in one cycle
     - the probe completion first, merge completions oldest first

Verify responses
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - beat for an aborted merge that still owes beats
     - dropped without a staging read. The tag is free once the 64th beat has passed the
       compare pipeline, ten cycles after it is on the port
   * - beat for an idle slot or a slot waiting to send its request
     - dropped (after ``rst_n`` this covers every beat owed from before the reset)
   * - beats of different tags interleaved
     - each is counted and compared for its own slot

Resets and transfers
--------------------

"Enters reset" and "leaves reset" are the edges given in the specification's section on resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - beats taken before the clk domain enters reset
     - the page is discarded and never completes
   * - ``dm_ready``, ``tu_break_ready``, ``vr_req_valid``, ``tu_remap_valid``, ``dm_done_valid``
     - low from the edge at which the clk domain enters reset. Counting the edge at which the
       clk domain leaves reset as edge 0, ``tu_break_ready`` is high from edge 257 and
       ``dm_ready`` from edge 258
   * - verify request on the port, not yet taken, when the clk domain enters reset
     - withdrawn
   * - first cycle in which ``dm_ready`` is high again
     - a beat offered then is taken as a first beat
   * - write-break taken but not yet applied at ``rst_n``
     - discarded with the table
   * - AXI access while only the clk domain is in reset
     - taken. Counters read 0, STATUS.init_busy reads 1, CONTROL keeps its value and a
       CONTROL write is kept
   * - flush pending or running at ``rst_n`` alone
     - discarded with the table. If CONTROL[1] still reads 1, the flush runs after the clear
   * - pages that shared a frame before ``rst_n`` alone
     - the translation unit keeps its mappings while the table forgets them. A sharer demoted
       again inserts its frame with a count of 1, and the next break of that frame invalidates
       the entry while a page still maps it. Sharing is lost, and nothing else goes wrong
   * - AXI transaction in progress at ``cfg_rst_n``
     - lost, no response. Every ``axil_*ready``, ``axil_bvalid`` and ``axil_rvalid`` is low
       while the cfg_clk domain is in reset
   * - first cfg_clk cycle after the cfg_clk domain leaves reset
     - an access is taken
   * - ``cfg_rst_n`` alone during clk traffic
     - pages already started keep their enable, later pages are not merged (enable 0)
   * - ``cfg_rst_n`` alone during a flush
     - the running flush finishes and CONTROL[1] reads 0 at once. A flush written before
       STATUS.flush_busy falls may join the running one, so software waits for it first
   * - both resets together
     - both domains start clean, CONTROL is reset and the table is cleared
   * - ``rst_n`` or ``cfg_rst_n`` during pass-through traffic
     - no effect on ``pt_out``
   * - reset shorter than its minimum (5 clk cycles for ``rst_n``, 4 cfg_clk cycles for
       ``cfg_rst_n``)
     - not supported

Requirements on the neighbours
==============================

The engine is correct only with these obligations, and the protocol models assume exactly
them. Without the first rule of the tiering engine, or with a freed frame that can change
unsnooped, the message-level model finds a page remapped onto a frame of other content or onto a
free frame.

Tiering engine (``dm_``)
   Reads a page from memory only after it has first offered beat 0 with ``dm_addr``, because the
   snoop window of the page opens with that offer. Keeps ``dm_valid`` and the beat stable until
   taken, and drives ``dm_last`` on beat 63 only. A page cut by ``rst_n`` is sent again from
   beat 0. ``dm_frame`` is the frame that holds the page when its first beat is offered. A page
   is not demoted again while it is still in the engine (from its first beat to its completion).

Snoop source (``sn_``)
   Every host write to a page is snooped exactly once, with the page address and the frame
   that the write lands in (the new frame of a copy-on-write). Every other write into a frame,
   such as the fill of a copy-on-write or of a frame being reused, is snooped with that frame.
   A freed frame keeps its content until such a write.

Verify memory (``vr_``)
   Takes each request and returns its 64 beats in order, with its tag and at most one beat a
   cycle, within 200 cycles of the first cycle in which the request is shown. Correctness needs
   only every beat within 200 cycles of the request's acceptance, also across a reset of the
   engine alone, so a slower memory costs merges and page rate, never correctness. A write
   snooped in cycle t is in the data of every read taken after cycle t.
   A request withdrawn by a reset is not served. The memory is not reset by ``rst_n``, and
   beats that it still sends after one are dropped.

Translation unit (``tu_``)
   Takes and applies every remap in the cycle in which it is visible. A host write to the
   remapped page or frame snooped in that cycle is ordered after the remap. A break presented
   in cycle b reflects every remap that it saw before cycle b, and a remap and a break of one
   handle in the same cycle are taken remap first. It keeps one handle per frame, from the last
   remap onto that frame, and sends a break with that handle and the frame for every page that
   leaves the frame (by copy-on-write or by a remap elsewhere), the last user included. A frame
   that has only been inserted has no handle, and no break is sent for it. It frees a frame
   once no page maps it, without telling the engine, and never applies a remap onto a frame
   that it has freed, and ignores such a remap.

AXI4-Lite master (``axil_``)
   Is reset with ``cfg_rst_n``, or drops its outstanding transactions when the cfg_clk domain
   is reset.
