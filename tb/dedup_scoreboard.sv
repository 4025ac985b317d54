// Port monitor and transaction-level mirror of the engine's table
module dedup_scoreboard
  import dedup_tb_pkg::*;
(
  input logic         clk,
  input logic         cfg_clk,
  input logic         rst_n,
  input logic         cfg_rst_n,

  input logic         dm_valid,
  input logic         dm_ready,
  input logic [511:0] dm_data,
  input logic [27:0]  dm_addr,
  input logic [27:0]  dm_frame,
  input logic         dm_last,
  input logic         dm_done_valid,
  input logic [27:0]  dm_done_addr,
  input logic         dm_done_status,

  input logic [1:0]   sn_valid,
  input logic [55:0]  sn_addr,
  input logic [55:0]  sn_frame,

  input logic         vr_req_valid,
  input logic         vr_req_ready,
  input logic [27:0]  vr_req_frame,
  input logic [3:0]   vr_req_tag,
  input logic         vr_rsp_valid,
  input logic [3:0]   vr_rsp_tag,
  input logic [511:0] vr_rsp_data,

  input logic         tu_remap_valid,
  input logic [27:0]  tu_remap_page,
  input logic [27:0]  tu_remap_frame,
  input logic [11:0]  tu_remap_handle,
  input logic         tu_break_valid,
  input logic         tu_break_ready,
  input logic [11:0]  tu_break_handle,
  input logic [27:0]  tu_break_frame,

  input logic         axil_awvalid,
  input logic         axil_awready,
  input logic [11:0]  axil_awaddr,
  input logic         axil_wvalid,
  input logic         axil_wready,
  input logic [31:0]  axil_wdata,
  input logic [3:0]   axil_wstrb,
  input logic         axil_bvalid,
  input logic         axil_bready,
  input logic [1:0]   axil_bresp,
  input logic         axil_arvalid,
  input logic         axil_arready,
  input logic [11:0]  axil_araddr,
  input logic         axil_rvalid,
  input logic         axil_rready,
  input logic [31:0]  axil_rdata,
  input logic [1:0]   axil_rresp
);

  localparam int POOL = 16;
  localparam int FLUSH_START_CYCLES = 8;
  localparam int INIT_CYCLES = 255;
  localparam int QUIET_AFTER_RESET = 200;
  localparam int PROBE_LATENCY = 8;
  localparam int WRITTEN_BITS_DELAY = 3;
  localparam int ALLOCATION_ABORT_LATENCY = 10;
  localparam int WAITING_PICK_CYCLES = 5;
  localparam int CONTENDED_LATENCY = 48;
  localparam int DONE_WINDOW = 300;
  localparam int REMAP_WINDOW = 400;

  typedef enum int {
    PAGE_FREE,
    PAGE_INGRESS,
    PAGE_PROBING,
    PAGE_MERGING,
    PAGE_RESOLVED
  } page_state_e;

  typedef enum int {
    MERGE_IDLE,
    MERGE_REQUEST,
    MERGE_VERIFY,
    MERGE_MATCHED,
    MERGE_DRAIN
  } merge_state_e;

  typedef struct packed {
    logic        valid;
    logic [9:0]  count;
    logic [23:0] tag;
    logic [27:0] frame;
  } entry_t;

  typedef struct {
    page_state_e state;
    logic [27:0] addr;
    logic [27:0] frame;
    logic [63:0] residue;
    int          bank;
    int          bucket;
    logic [23:0] tag;
    int          first_cycle;
    int          last_cycle;
    int          beats;
    logic        framing_error;
    int          enable;
    logic        written;
    int          written_cycle;
    logic        candidate_written;
    int          candidate_written_cycle;
    logic        handle_broken;
    logic        doomed;
    // probe prediction
    logic        predicted;
    logic        allow_done;
    outcome_e    done_kind;
    logic        done_hit;
    logic        allow_merge;
    logic [1:0]  slot_mask;
    int          merge_way;
    logic [27:0] candidate;
    logic        insert_valid;
    int          insert_way;
    logic        ambiguous_no_merge;
    logic        strict;
    logic        compare_known;
    int          done_earliest;
    int          done_latest;
    int          merge_slot;
    // result
    logic        expect_status;
    int          done_deadline;
    string       resolution;
  } page_t;

  typedef struct {
    merge_state_e state;
    int          page;
    logic [27:0] page_addr;
    logic [27:0] candidate;
    logic [11:0] handle;
    int          alloc_cycle;
    int          accept_cycle;
    int          beats;
    int          last_beat_cycle;
    logic        mismatch;
    logic        aborted;
    int          abort_cycle;
    string       abort_reason;
    logic        doomed;
    int          doom_deadline;
    int          free_min;
    int          free_max;
    int          pin_until;
    logic [11:0] pin_handle;
  } merge_t;

  // Mirror
  entry_t      table_mirror [NUM_BANKS][BUCKETS][WAYS];
  page_t       pages [POOL];
  beat_t       page_beats [POOL][BEATS];
  merge_t      merges [MERGE_SLOTS];

  // Run state
  int          cycle;
  int          errors;
  int          edges;
  logic        rst_pin_first;
  logic        rst_pin_second;
  logic        rst_pin_third;
  logic        rst_pin_fourth;
  logic        cfg_pin_first;
  logic        cfg_pin_second;
  logic        cfg_pin_third;
  int          cfg_edges;
  logic        clk_armed;
  logic        cfg_armed;
  logic        clk_was_in_reset;
  logic        cfg_was_in_reset;
  int          release_cycle;
  int          reset_entries;

  // Demotion port; a first beat offered while the table is cleared counts as written
  int          ingress_page;
  int          ingress_beat;
  logic        offered_written;

  // Verify request port
  logic        request_waiting;
  logic [3:0]  request_waiting_tag;
  logic [27:0] request_waiting_frame;

  // Bank activity for contention
  int          last_bank_op [NUM_BANKS];
  int          last_break_cycle [logic [11:0]];

  // Control
  logic        enable_value;
  int          enable_cycle;
  logic        flush_active;
  int          flush_write_cycle;
  logic        flush_walked;
  logic        aw_seen;
  logic        w_seen;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [11:0] ar_addr;

  // Merges that ended in a mismatch in the last cycles: a write to their page or candidate by
  // two cycles after the 64th beat counts as an abort instead
  logic [27:0] mismatch_page [$];
  logic [27:0] mismatch_candidate [$];
  int          mismatch_cycle [$];

  // Expected counters, indexed by (offset - 0x10) / 4
  int unsigned expected_counter [9];
  int unsigned ambiguous_hit_or_abort;

  // Figures
  int          probe_latency_worst;
  int          probes_uncontended;
  int          probes_total;
  int          remaps;
  int          completions;
  int          completions_merged;
  int          stray_beats;
  int          first_beat_cycles [$];

  // Results by page address
  logic        page_status [logic [27:0]];
  int          page_done_cycle [logic [27:0]];
  int          page_remap_cycle [logic [27:0]];
  int          page_last_cycle [logic [27:0]];
  int          page_first_cycle [logic [27:0]];
  int          page_accept_cycle [logic [27:0]];
  int          page_request_cycle [logic [27:0]];
  logic [3:0]  page_request_tag [logic [27:0]];
  logic [11:0] page_remap_handle [logic [27:0]];
  int          page_latency [logic [27:0]];

  // Event trace with +trace
  logic        trace;

  // Tests may loosen latency checks where they stall the request port on purpose
  logic        strict_latency;

  initial begin
    cycle = 0;
    errors = 0;
    edges = 0;
    cfg_edges = 0;
    clk_armed = 1'b0;
    cfg_armed = 1'b0;
    clk_was_in_reset = 1'b0;
    cfg_was_in_reset = 1'b0;
    release_cycle = -100000;
    reset_entries = 0;
    probe_latency_worst = 0;
    probes_uncontended = 0;
    probes_total = 0;
    remaps = 0;
    completions = 0;
    completions_merged = 0;
    stray_beats = 0;
    strict_latency = 1'b1;
    trace = $test$plusargs("trace");
    last_active_handle = '0;
    last_active_candidate = '0;
    enable_value = 1'b0;
    enable_cycle = -100000;
    flush_active = 1'b0;
    flush_write_cycle = -100000;
    flush_walked = 1'b1;
    aw_seen = 1'b0;
    w_seen = 1'b0;
    aw_addr = '0;
    w_data = '0;
    w_strb = '0;
    ar_addr = '0;
    clear_engine();
  end

  // Reset synchronizers as the specification gives them: the clk domain enters reset on the third
  // or fourth rising edge after its pin falls and leaves it on the third or fourth after it rises,
  // and the cfg_clk domain on the second or third edge of its own clock. Pin samples of the last
  // edges tell the cycles that are certainly in reset.
  always @(posedge clk) begin
    rst_pin_fourth <= rst_pin_third;
    rst_pin_third <= rst_pin_second;
    rst_pin_second <= rst_pin_first;
    rst_pin_first <= rst_n;
    edges <= edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_pin_third <= cfg_pin_second;
    cfg_pin_second <= cfg_pin_first;
    cfg_pin_first <= cfg_rst_n;
    cfg_edges <= cfg_edges + 1;
  end

  function automatic logic clk_in_reset();
    return edges >= 4 && !rst_pin_third && !rst_pin_fourth;
  endfunction

  function automatic logic clk_maybe_in_reset();
    return edges >= 4 && (!rst_pin_third || !rst_pin_fourth);
  endfunction

  function automatic logic cfg_in_reset();
    return cfg_edges >= 3 && !cfg_pin_second && !cfg_pin_third;
  endfunction

  function automatic logic clk_checking();
    return clk_armed && !clk_in_reset();
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  // Engine state
  function automatic void clear_engine();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int way = 0; way < WAYS; way++) begin
          table_mirror[bank][bucket][way] = '0;
        end
      end
      last_bank_op[bank] = -100000;
    end
    for (int index = 0; index < POOL; index++) begin
      pages[index].state = PAGE_FREE;
    end
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      merges[slot].state = MERGE_IDLE;
      merges[slot].page = -1;
      merges[slot].aborted = 1'b0;
      merges[slot].doomed = 1'b0;
      merges[slot].free_min = -100000;
      merges[slot].free_max = -100000;
      merges[slot].pin_until = -100000;
      merges[slot].pin_handle = '0;
    end
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = 0;
    end
    ambiguous_hit_or_abort = 0;
    last_break_cycle.delete();
    mismatch_cycle.delete();
    mismatch_page.delete();
    mismatch_candidate.delete();
    ingress_page = -1;
    ingress_beat = 0;
    offered_written = 1'b1;
    request_waiting = 1'b0;
  endfunction

  function automatic void count(input logic [11:0] offset);
    expected_counter[(offset - 12'h010) >> 2]++;
  endfunction

  function automatic int unsigned expected(input logic [11:0] offset);
    return expected_counter[(offset - 12'h010) >> 2];
  endfunction

  // Test queries
  function automatic int pages_in_flight();
    int total;
    total = 0;
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state != PAGE_FREE) total++;
    end
    return total;
  endfunction

  function automatic logic quiet();
    if (pages_in_flight() != 0 || flush_active) return 1'b0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (merges[slot].state != MERGE_IDLE) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Handle and candidate of a merge in flight, or of the last one
  logic [11:0] last_active_handle;
  logic [27:0] last_active_candidate;

  function automatic logic [11:0] active_handle();
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (merges[slot].state inside {MERGE_VERIFY, MERGE_MATCHED}) last_active_handle = merges[slot].handle;
    end
    return last_active_handle;
  endfunction

  function automatic logic [27:0] active_candidate();
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (merges[slot].state inside {MERGE_VERIFY, MERGE_MATCHED}) last_active_candidate = merges[slot].candidate;
    end
    return last_active_candidate;
  endfunction

  // A page under merge, past its probe, or 0
  function automatic logic [27:0] merging_page();
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state == PAGE_MERGING && cycle > pages[index].last_cycle + 10) begin
        return pages[index].addr;
      end
    end
    return '0;
  endfunction

  function automatic logic bank_probe_near(input int bank, input int now, input int guard);
    int left;
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state == PAGE_PROBING && pages[index].bank == bank && now - pages[index].last_cycle < guard) begin
        return 1'b1;
      end
    end
    left = dedup_engine_tb.demotion.beats_left();
    if (left >= 0 && left < guard &&
        residue_bank(dedup_engine_tb.world.residue_of(dedup_engine_tb.demotion.current_content())) == bank) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic entry_t entry_at(input logic [11:0] handle);
    return table_mirror[handle[11:9]][handle[8:1]][handle[0]];
  endfunction

  function automatic int entry_count(input logic [11:0] handle);
    entry_t entry;
    entry = entry_at(handle);
    return entry.valid ? int'(entry.count) : -1;
  endfunction

  // Slots and pins as the bank sees them at its compare stage
  function automatic void slot_view(input int bank, input int at, input int except_page,
                                    output logic [1:0] certain_free, output logic [1:0] maybe_free);
    int slot;
    certain_free = '0;
    maybe_free = '0;
    for (int local_slot = 0; local_slot < SLOTS_PER_BANK; local_slot++) begin
      slot = bank * SLOTS_PER_BANK + local_slot;
      if (merges[slot].state == MERGE_IDLE) begin
        if (at >= merges[slot].free_max) begin
          certain_free[local_slot] = 1'b1;
        end else if (at >= merges[slot].free_min) begin
          maybe_free[local_slot] = 1'b1;
        end
      end
    end
    for (int index = 0; index < POOL; index++) begin
      if (index != except_page && pages[index].state == PAGE_PROBING && pages[index].predicted &&
          pages[index].allow_merge && pages[index].bank == bank) begin
        for (int local_slot = 0; local_slot < SLOTS_PER_BANK; local_slot++) begin
          if (pages[index].slot_mask[local_slot]) begin
            if (certain_free[local_slot] && (pages[index].allow_done || pages[index].slot_mask != (2'b1 << local_slot))) begin
              maybe_free[local_slot] = 1'b1;
            end
            certain_free[local_slot] = 1'b0;
          end
        end
      end
    end
  endfunction

  function automatic void pin_view(input logic [11:0] handle, input int at, input int except_page,
                                   output int certain, output int maybe);
    int bank;
    certain = 0;
    maybe = 0;
    bank = int'(handle[11:9]);
    for (int slot = bank * SLOTS_PER_BANK; slot < (bank + 1) * SLOTS_PER_BANK; slot++) begin
      if (merges[slot].state inside {MERGE_REQUEST, MERGE_VERIFY, MERGE_MATCHED} && !merges[slot].aborted &&
          merges[slot].handle == handle) begin
        certain++;
      end else if (merges[slot].pin_handle == handle && merges[slot].pin_until >= at) begin
        maybe++;
      end
    end
    for (int index = 0; index < POOL; index++) begin
      if (index != except_page && pages[index].state == PAGE_PROBING && pages[index].predicted &&
          pages[index].allow_merge &&
          make_handle(pages[index].bank, pages[index].bucket, pages[index].merge_way) == handle) begin
        if (pages[index].allow_done) maybe++;
        else certain++;
      end
    end
  endfunction

  // Probe, evaluated on the mirror as the bank reads it. Where the order is free (a slot freed in
  // the cycles of the compare, a write near the probe) every allowed outcome is accepted, and the
  // mirror follows the one that the ports show.
  function automatic void predict(input int index);
    entry_t ways [WAYS];
    logic [WAYS-1:0] hit;
    logic no_merge_certain;
    logic no_merge_maybe;
    logic [1:0] certain_free;
    logic [1:0] maybe_free;
    logic [11:0] handle;
    int certain_pins;
    int maybe_pins;
    int open_way;
    int maybe_way;
    int compare_cycle;
    int bank;
    int bucket;
    bank = pages[index].bank;
    bucket = pages[index].bucket;
    compare_cycle = pages[index].last_cycle + 7;
    pages[index].predicted = 1'b1;
    pages[index].allow_done = 1'b0;
    pages[index].done_kind = OUTCOME_NONE;
    pages[index].done_hit = 1'b0;
    pages[index].allow_merge = 1'b0;
    pages[index].slot_mask = '0;
    pages[index].merge_way = 0;
    pages[index].insert_valid = 1'b0;
    pages[index].ambiguous_no_merge = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = table_mirror[bank][bucket][way];
      hit[way] = ways[way].valid && ways[way].tag == pages[index].tag;
    end

    // present
    for (int way = 0; way < WAYS; way++) begin
      if (hit[way] && ways[way].frame == pages[index].frame) begin
        pages[index].allow_done = 1'b1;
        pages[index].done_kind = OUTCOME_PRESENT;
        pages[index].done_hit = 1'b1;
        return;
      end
    end

    // no merge
    no_merge_certain = pages[index].framing_error || pages[index].enable == 0 ||
                       (pages[index].written && pages[index].written_cycle <= pages[index].last_cycle + 3);
    no_merge_maybe = pages[index].enable == 2;
    if (no_merge_certain) begin
      pages[index].allow_done = 1'b1;
      pages[index].done_kind = OUTCOME_NO_MERGE;
      pages[index].done_hit = |hit;
      return;
    end

    // hit
    if (|hit) begin
      open_way = -1;
      maybe_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (hit[way]) begin
          handle = make_handle(bank, bucket, way);
          pin_view(handle, compare_cycle, index, certain_pins, maybe_pins);
          if (int'(ways[way].count) + certain_pins + maybe_pins < SHARE_LIMIT) begin
            if (open_way < 0) open_way = way;
          end else if (int'(ways[way].count) + certain_pins < SHARE_LIMIT) begin
            if (maybe_way < 0) maybe_way = way;
          end
        end
      end
      if (open_way < 0 && maybe_way < 0) begin
        pages[index].allow_done = 1'b1;
        pages[index].done_kind = OUTCOME_SATURATED;
        pages[index].done_hit = 1'b1;
      end else begin
        if (open_way < 0) begin
          pages[index].allow_done = 1'b1;
          pages[index].done_kind = OUTCOME_SATURATED;
          pages[index].done_hit = 1'b1;
          open_way = maybe_way;
        end
        slot_view(bank, compare_cycle, index, certain_free, maybe_free);
        if (certain_free != '0) begin
          pages[index].allow_merge = 1'b1;
          pages[index].slot_mask = certain_free[0] ? 2'b01 : (2'b10 | maybe_free);
        end else if (maybe_free != '0) begin
          pages[index].allow_merge = 1'b1;
          pages[index].slot_mask = maybe_free;
          pages[index].allow_done = 1'b1;
          if (pages[index].done_kind == OUTCOME_NONE) pages[index].done_kind = OUTCOME_BUSY;
          pages[index].done_hit = 1'b1;
        end else if (pages[index].done_kind == OUTCOME_NONE) begin
          pages[index].allow_done = 1'b1;
          pages[index].done_kind = OUTCOME_BUSY;
          pages[index].done_hit = 1'b1;
        end
        pages[index].merge_way = open_way;
        pages[index].candidate = ways[open_way].frame;
      end
      if (no_merge_maybe) begin
        pages[index].ambiguous_no_merge = 1'b1;
        pages[index].allow_done = 1'b1;
        if (pages[index].done_kind == OUTCOME_NONE) pages[index].done_kind = OUTCOME_NO_MERGE;
        pages[index].done_hit = 1'b1;
      end
      return;
    end

    // miss
    pages[index].allow_done = 1'b1;
    if (no_merge_maybe) begin
      $display("scoreboard: note: cycle %0d, page %07h started as enable changed; insert assumed", cycle, pages[index].addr);
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!ways[way].valid) begin
        pages[index].insert_valid = 1'b1;
        pages[index].insert_way = way;
      end
    end
    if (!pages[index].insert_valid) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        pin_view(make_handle(bank, bucket, way), compare_cycle, index, certain_pins, maybe_pins);
        if (maybe_pins > 0 && certain_pins == 0 && ways[way].count == 10'd1) begin
          $display("scoreboard: note: cycle %0d, pin of %03h released near a probe; taken as released",
                   cycle, make_handle(bank, bucket, way));
        end
        if (ways[way].count == 10'd1 && certain_pins == 0) begin
          pages[index].insert_valid = 1'b1;
          pages[index].insert_way = way;
        end
      end
    end
    pages[index].done_kind = pages[index].insert_valid ? OUTCOME_INSERTED : OUTCOME_UNINSERTED;
  endfunction

  // Merge results
  function automatic void resolve_page(input int index, input logic status, input string how, input int window);
    if (index < 0 || pages[index].state == PAGE_FREE) return;
    pages[index].state = PAGE_RESOLVED;
    pages[index].expect_status = status;
    pages[index].done_deadline = cycle + window;
    pages[index].resolution = how;
    pages[index].merge_slot = -1;
  endfunction

  function automatic void set_idle(input int slot, input int from, input int last);
    merges[slot].state = MERGE_IDLE;
    merges[slot].free_min = from;
    merges[slot].free_max = last;
    merges[slot].page = -1;
    merges[slot].aborted = 1'b0;
    merges[slot].doomed = 1'b0;
  endfunction

  function automatic void abort_merge(input int slot, input string reason);
    if (merges[slot].state == MERGE_IDLE || merges[slot].aborted) return;
    if (merges[slot].state == MERGE_DRAIN) return;
    count(REG_MERGES_ABORTED);
    resolve_page(merges[slot].page, 1'b0, reason, DONE_WINDOW);
    merges[slot].page = -1;
    merges[slot].pin_handle = merges[slot].handle;
    merges[slot].pin_until = cycle + 4;
    merges[slot].abort_cycle = cycle;
    merges[slot].abort_reason = reason;
    case (merges[slot].state)
      MERGE_REQUEST: merges[slot].aborted = 1'b1;
      MERGE_VERIFY: begin
        merges[slot].state = MERGE_DRAIN;
        merges[slot].aborted = 1'b1;
      end
      default: set_idle(slot, cycle + 1, cycle + 8);
    endcase
  endfunction

  // Reset of the clk domain
  function automatic void clk_reset_tick();
    if (!clk_was_in_reset) begin
      reset_entries++;
      clear_engine();
    end
    offered_written = 1'b1;
    if (dm_ready) fail("dm_ready high while the clk domain is in reset");
    if (tu_break_ready) fail("tu_break_ready high while the clk domain is in reset");
    if (dm_done_valid) fail("dm_done_valid high while the clk domain is in reset");
    if (vr_req_valid) fail("vr_req_valid high while the clk domain is in reset");
    if (tu_remap_valid) fail("tu_remap_valid high while the clk domain is in reset");
  endfunction

  // Snoops
  function automatic void snoop_tick();
    logic [27:0] page_address;
    logic [27:0] frame;
    for (int lane = 0; lane < 2; lane++) begin
      if (sn_valid[lane]) begin
        page_address = sn_addr[28*lane +: 28];
        frame = sn_frame[28*lane +: 28];
        for (int index = 0; index < POOL; index++) begin
          if (pages[index].state != PAGE_FREE && pages[index].addr == page_address) begin
            if (!pages[index].written) begin
              pages[index].written = 1'b1;
              pages[index].written_cycle = cycle;
            end
            if (pages[index].state == PAGE_MERGING) begin
              abort_merge(pages[index].merge_slot, "page written");
            end
          end
          if (pages[index].state == PAGE_PROBING && pages[index].predicted && pages[index].allow_merge &&
              pages[index].candidate == frame && cycle >= pages[index].last_cycle + 6) begin
            if (!pages[index].candidate_written) pages[index].candidate_written_cycle = cycle;
            pages[index].candidate_written = 1'b1;
          end
        end
        for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
          if (merges[slot].state inside {MERGE_REQUEST, MERGE_VERIFY, MERGE_MATCHED} && !merges[slot].aborted &&
              merges[slot].candidate == frame) begin
            abort_merge(slot, "candidate written");
          end
        end
        for (int entry = 0; entry < mismatch_cycle.size(); entry++) begin
          if (cycle - mismatch_cycle[entry] <= 2 &&
              (mismatch_page[entry] == page_address || mismatch_candidate[entry] == frame)) begin
            expected_counter[(REG_VERIFY_MISMATCH - 12'h010) >> 2]--;
            count(REG_MERGES_ABORTED);
            mismatch_cycle[entry] = -100000;
          end
        end
      end
    end
    while (mismatch_cycle.size() > 0 && cycle - mismatch_cycle[0] > 2) begin
      void'(mismatch_cycle.pop_front());
      void'(mismatch_page.pop_front());
      void'(mismatch_candidate.pop_front());
    end
  endfunction

  // Remaps
  function automatic void remap_tick();
    int slot;
    int bank;
    entry_t entry;
    if (!tu_remap_valid) return;
    remaps++;
    if (trace) $display("trace %0d: remap page %07h frame %07h handle %03h", cycle, tu_remap_page, tu_remap_frame, tu_remap_handle);
    slot = -1;
    for (int index = 0; index < MERGE_SLOTS; index++) begin
      if (merges[index].state != MERGE_IDLE && merges[index].page >= 0 &&
          merges[index].page_addr == tu_remap_page) begin
        slot = index;
      end
    end
    if (slot < 0) begin
      for (int index = 0; index < MERGE_SLOTS; index++) begin
        if (merges[index].aborted && merges[index].page_addr == tu_remap_page) begin
          fail($sformatf("remap of page %07h after its merge was aborted (%s in cycle %0d)",
                         tu_remap_page, merges[index].abort_reason, merges[index].abort_cycle));
          return;
        end
      end
      fail($sformatf("remap of page %07h to frame %07h, which has no merge", tu_remap_page, tu_remap_frame));
      return;
    end
    if (merges[slot].state != MERGE_MATCHED) begin
      fail($sformatf("remap of page %07h before its 64 response beats were matched (%0d seen)",
                     tu_remap_page, merges[slot].beats));
    end
    if (tu_remap_frame != merges[slot].candidate) begin
      fail($sformatf("remap of page %07h names frame %07h, candidate was %07h", tu_remap_page, tu_remap_frame,
                     merges[slot].candidate));
    end
    if (tu_remap_handle != merges[slot].handle) begin
      fail($sformatf("remap of page %07h names handle %03h, entry is %03h", tu_remap_page, tu_remap_handle,
                     merges[slot].handle));
    end
    if (merges[slot].doomed && cycle > merges[slot].doom_deadline) begin
      fail($sformatf("remap of page %07h after the flush written in cycle %0d", tu_remap_page, flush_write_cycle));
    end
    if (last_break_cycle.exists(merges[slot].handle) && cycle - last_break_cycle[merges[slot].handle] >= 1 &&
        cycle - last_break_cycle[merges[slot].handle] <= 4) begin
      fail($sformatf("remap with handle %03h %0d cycles after a break of it was accepted", merges[slot].handle,
                     cycle - last_break_cycle[merges[slot].handle]));
    end
    entry = entry_at(merges[slot].handle);
    if (!entry.valid || entry.frame != merges[slot].candidate) begin
      fail($sformatf("remap of page %07h onto handle %03h, whose entry no longer holds frame %07h",
                     tu_remap_page, merges[slot].handle, merges[slot].candidate));
    end else if (entry.count >= 10'(SHARE_LIMIT)) begin
      fail($sformatf("remap onto handle %03h, whose share count is already %0d", merges[slot].handle, SHARE_LIMIT));
    end else begin
      entry.count = entry.count + 10'd1;
      table_mirror[merges[slot].handle[11:9]][merges[slot].handle[8:1]][merges[slot].handle[0]] = entry;
    end
    bank = int'(merges[slot].handle[11:9]);
    last_bank_op[bank] = cycle;
    page_remap_cycle[tu_remap_page] = cycle;
    page_remap_handle[tu_remap_page] = tu_remap_handle;
    count(REG_PAGES_MERGED);
    resolve_page(merges[slot].page, 1'b1, "merged", DONE_WINDOW);
    merges[slot].pin_until = cycle;
    set_idle(slot, cycle + 1, cycle + 8);
  endfunction

  // Verify responses
  function automatic void response_tick();
    int slot;
    int beat;
    if (!vr_rsp_valid) return;
    slot = int'(vr_rsp_tag);
    case (merges[slot].state)
      MERGE_VERIFY: begin
        beat = merges[slot].beats;
        if (vr_rsp_data != page_beats[merges[slot].page][beat]) begin
          merges[slot].mismatch = 1'b1;
        end
        merges[slot].beats++;
        if (merges[slot].beats == BEATS) begin
          merges[slot].last_beat_cycle = cycle;
          if (merges[slot].mismatch) begin
            count(REG_VERIFY_MISMATCH);
            mismatch_page.push_back(merges[slot].page_addr);
            mismatch_candidate.push_back(merges[slot].candidate);
            mismatch_cycle.push_back(cycle);
            resolve_page(merges[slot].page, 1'b0, "verify mismatch", DONE_WINDOW);
            merges[slot].pin_handle = merges[slot].handle;
            merges[slot].pin_until = cycle + 16;
            set_idle(slot, cycle + 1, cycle + 16);
          end else begin
            merges[slot].state = MERGE_MATCHED;
          end
        end
      end
      MERGE_DRAIN: begin
        merges[slot].beats++;
        if (merges[slot].beats == BEATS) begin
          set_idle(slot, cycle + 1, cycle + 8);
        end
      end
      default: stray_beats++;
    endcase
  endfunction

  // Verify requests
  function automatic int find_probing(input int slot, input logic [27:0] frame);
    int bank;
    int best;
    bank = slot / SLOTS_PER_BANK;
    best = -1;
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state == PAGE_PROBING && pages[index].predicted && pages[index].allow_merge &&
          pages[index].bank == bank && pages[index].candidate == frame &&
          pages[index].slot_mask[slot % SLOTS_PER_BANK]) begin
        if (best < 0 || pages[index].last_cycle < pages[best].last_cycle) best = index;
      end
    end
    return best;
  endfunction

  // The allocation edge of a probe compared without bank contention ends cycle L+7
  function automatic int allocation_cycle(input int index);
    return pages[index].last_cycle + PROBE_LATENCY - 1;
  endfunction

  // A slot reads the written bit of its page at the allocation edge, so a page written by three
  // cycles before it gets no request and completes unmerged
  function automatic logic allocation_written(input int index);
    return pages[index].allow_merge && pages[index].written &&
           pages[index].written_cycle <= allocation_cycle(index) - WRITTEN_BITS_DELAY;
  endfunction

  function automatic int completions_owed();
    int total;
    total = 0;
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state == PAGE_RESOLVED) total++;
    end
    return total;
  endfunction

  // A request on the port in cycle c was loaded at the edge that ends c-1, where the slot saw
  // the writes up to c-4. A slot that waits for the register is picked a cycle ahead of the
  // load, and only from the fifth cycle after its allocation, when the written bit of its
  // candidate has caught up, so its request comes seven cycles after the allocation or later.
  function automatic void check_request(input int index);
    int loaded;
    int waited;
    loaded = cycle - 1;
    if (pages[index].written && pages[index].written_cycle <= loaded - WRITTEN_BITS_DELAY) begin
      fail($sformatf("verify request for page %07h in cycle %0d (L+%0d), though the page was written in cycle %0d",
                     pages[index].addr, cycle, cycle - pages[index].last_cycle, pages[index].written_cycle));
    end
    if (!pages[index].compare_known || loaded == allocation_cycle(index)) return;
    waited = cycle - allocation_cycle(index);
    if (waited < WAITING_PICK_CYCLES + 2) begin
      fail($sformatf("verify request for page %07h %0d cycles after its allocation, after waiting for the register (at least %0d)",
                     pages[index].addr, waited, WAITING_PICK_CYCLES + 2));
    end
    if (pages[index].candidate_written && pages[index].candidate_written_cycle <= loaded - WRITTEN_BITS_DELAY) begin
      fail($sformatf("verify request for page %07h in cycle %0d (L+%0d) after waiting, though candidate %07h was written in cycle %0d (L+%0d)",
                     pages[index].addr, cycle, cycle - pages[index].last_cycle, pages[index].candidate,
                     pages[index].candidate_written_cycle, pages[index].candidate_written_cycle - pages[index].last_cycle));
    end
  endfunction

  function automatic void allocate(input int slot, input int index);
    check_request(index);
    probe_seen(index, 1'b1);
    page_request_cycle[pages[index].addr] = cycle;
    page_request_tag[pages[index].addr] = 4'(slot);
    merges[slot].state = MERGE_REQUEST;
    merges[slot].page = index;
    merges[slot].page_addr = pages[index].addr;
    merges[slot].candidate = pages[index].candidate;
    merges[slot].handle = make_handle(pages[index].bank, pages[index].bucket, pages[index].merge_way);
    merges[slot].alloc_cycle = cycle;
    merges[slot].beats = 0;
    merges[slot].mismatch = 1'b0;
    merges[slot].aborted = 1'b0;
    merges[slot].doomed = pages[index].doomed;
    merges[slot].doom_deadline = flush_write_cycle + FLUSH_START_CYCLES;
    pages[index].state = PAGE_MERGING;
    pages[index].merge_slot = slot;
    if (pages[index].written || pages[index].candidate_written || pages[index].handle_broken) begin
      abort_merge(slot, pages[index].handle_broken ? "entry broken to zero" : "written before the merge");
    end
  endfunction

  function automatic void request_tick();
    int slot;
    int index;
    logic fresh;
    if (vr_req_valid) begin
      slot = int'(vr_req_tag);
      fresh = !(request_waiting && request_waiting_tag == vr_req_tag && request_waiting_frame == vr_req_frame);
      if (cycle - release_cycle < QUIET_AFTER_RESET) begin
        fail($sformatf("verify request %0d cycles after the clk reset was released", cycle - release_cycle));
      end
      if (fresh) begin
        if (trace) $display("trace %0d: request tag %0d frame %07h", cycle, slot, vr_req_frame);
        if (merges[slot].state == MERGE_IDLE) begin
          index = find_probing(slot, vr_req_frame);
          if (index < 0) begin
            fail($sformatf("verify request tag %0d frame %07h that no probe allows", slot, vr_req_frame));
          end else begin
            allocate(slot, index);
          end
        end else if (merges[slot].state == MERGE_REQUEST) begin
          if (merges[slot].candidate != vr_req_frame) begin
            fail($sformatf("verify request tag %0d names frame %07h, candidate is %07h", slot, vr_req_frame,
                           merges[slot].candidate));
          end
        end else begin
          fail($sformatf("verify request reuses tag %0d while it is %s with %0d beats received", slot,
                         merges[slot].state.name(), merges[slot].beats));
        end
      end
      if (vr_req_ready && merges[slot].state == MERGE_REQUEST) begin
        page_accept_cycle[merges[slot].page_addr] = cycle;
        merges[slot].state = merges[slot].aborted ? MERGE_DRAIN : MERGE_VERIFY;
        merges[slot].accept_cycle = cycle;
        merges[slot].beats = 0;
      end
    end
    if (request_waiting && !(vr_req_valid && vr_req_tag == request_waiting_tag)) begin
      slot = int'(request_waiting_tag);
      if (merges[slot].state == MERGE_REQUEST) begin
        fail($sformatf("verify request tag %0d withdrawn before it was accepted", slot));
        set_idle(slot, cycle, cycle);
      end
    end
    request_waiting = vr_req_valid && !vr_req_ready;
    request_waiting_tag = vr_req_tag;
    request_waiting_frame = vr_req_frame;

  endfunction

  // The probe result became visible (as a request or a completion)
  function automatic void probe_seen(input int index, input logic merge);
    int latency;
    latency = cycle - pages[index].last_cycle;
    page_latency[pages[index].addr] = latency;
    probes_total++;
    if (pages[index].strict && pages[index].done_latest == pages[index].last_cycle + PROBE_LATENCY) begin
      probes_uncontended++;
      if (latency > probe_latency_worst) probe_latency_worst = latency;
      if (strict_latency && latency != PROBE_LATENCY) begin
        fail($sformatf("probe result of page %07h after %0d cycles, uncontended probes take %0d",
                       pages[index].addr, latency, PROBE_LATENCY));
      end
    end else if (pages[index].strict) begin
      if (strict_latency && (cycle < pages[index].done_earliest || cycle > pages[index].done_latest)) begin
        fail($sformatf("page %07h, written in cycle %0d (L+%0d), completed %0d cycles after its last beat, expected %0d to %0d",
                       pages[index].addr, pages[index].written_cycle, pages[index].written_cycle - pages[index].last_cycle,
                       latency, pages[index].done_earliest - pages[index].last_cycle,
                       pages[index].done_latest - pages[index].last_cycle));
      end
    end else if (latency < PROBE_LATENCY) begin
      fail($sformatf("probe result of page %07h after only %0d cycles", pages[index].addr, latency));
    end
  endfunction

  // Completions
  function automatic void done_tick();
    int index;
    entry_t entry;
    if (!dm_done_valid) return;
    completions++;
    if (trace) $display("trace %0d: done page %07h status %0d", cycle, dm_done_addr, dm_done_status);
    index = -1;
    for (int candidate = 0; candidate < POOL; candidate++) begin
      if (pages[candidate].state inside {PAGE_PROBING, PAGE_MERGING, PAGE_RESOLVED} &&
          pages[candidate].addr == dm_done_addr) begin
        index = candidate;
      end
    end
    if (index < 0) begin
      fail($sformatf("completion of page %07h, which is not in flight", dm_done_addr));
      return;
    end
    case (pages[index].state)
      PAGE_PROBING: begin
        if (!pages[index].predicted) begin
          fail($sformatf("completion of page %07h %0d cycles after its last beat", dm_done_addr,
                         cycle - pages[index].last_cycle));
        end else if (!pages[index].allow_done && (pages[index].written || pages[index].candidate_written ||
                                                  pages[index].handle_broken || pages[index].doomed)) begin
          // merge allocated and aborted before its request was presented
          probe_seen(index, 1'b1);
          if (dm_done_status) fail($sformatf("page %07h completed merged without a remap", dm_done_addr));
          count(REG_MERGES_ABORTED);
        end else if (!pages[index].allow_done) begin
          fail($sformatf("page %07h completed at its probe; expected a merge onto frame %07h", dm_done_addr,
                         pages[index].candidate));
        end else begin
          probe_seen(index, 1'b0);
          if (dm_done_status) begin
            fail($sformatf("page %07h completed merged at its probe (%s)", dm_done_addr,
                           outcome_name(pages[index].done_kind)));
          end
          // a page written after its probe was formed may also have been allocated a slot that
          // aborted before its request
          if (pages[index].ambiguous_no_merge ||
              (pages[index].allow_merge && (pages[index].written || pages[index].candidate_written ||
                                            pages[index].handle_broken || pages[index].doomed))) begin
            ambiguous_hit_or_abort++;
          end else if (pages[index].done_hit) begin
            count(REG_HITS_UNMERGED);
          end
          if (pages[index].insert_valid) begin
            entry.valid = 1'b1;
            entry.count = 10'd1;
            entry.tag = pages[index].tag;
            entry.frame = pages[index].frame;
            table_mirror[pages[index].bank][pages[index].bucket][pages[index].insert_way] = entry;
            count(REG_PAGES_INSERTED);
          end
        end
      end
      PAGE_MERGING: begin
        if (merges[pages[index].merge_slot].doomed) begin
          // aborted by the flush in its start cycle, which lies in the window after the write
          abort_merge(pages[index].merge_slot, "flush");
          if (dm_done_status) fail($sformatf("page %07h completed merged without a remap", dm_done_addr));
        end else begin
          fail($sformatf("page %07h completed while its merge (tag %0d) was still open", dm_done_addr,
                         pages[index].merge_slot));
          abort_merge(pages[index].merge_slot, "completed early");
        end
      end
      default: begin
        if (dm_done_status != pages[index].expect_status) begin
          fail($sformatf("page %07h completed with status %0d, expected %0d (%s)", dm_done_addr, dm_done_status,
                         pages[index].expect_status, pages[index].resolution));
        end
      end
    endcase
    if (dm_done_status) completions_merged++;
    page_status[dm_done_addr] = dm_done_status;
    page_done_cycle[dm_done_addr] = cycle;
    pages[index].state = PAGE_FREE;
  endfunction

  // Write-breaks, applied in the cycle they are accepted
  function automatic void break_tick();
    entry_t entry;
    int bank;
    if (!(tu_break_valid && tu_break_ready)) return;
    if (trace) $display("trace %0d: break handle %03h frame %07h", cycle, tu_break_handle, tu_break_frame);
    if (cycle - release_cycle < INIT_CYCLES) begin
      fail("write-break accepted while the table is being cleared");
    end
    bank = int'(tu_break_handle[11:9]);
    if (bank >= NUM_BANKS) begin
      count(REG_BREAKS_DROPPED);
      return;
    end
    last_bank_op[bank] = cycle;
    last_break_cycle[tu_break_handle] = cycle;
    entry = entry_at(tu_break_handle);
    if (!entry.valid || entry.frame != tu_break_frame) begin
      count(REG_BREAKS_DROPPED);
      return;
    end
    count(REG_BREAKS_APPLIED);
    entry.count = entry.count - 10'd1;
    if (entry.count == 10'd0) begin
      entry.valid = 1'b0;
      for (int slot = bank * SLOTS_PER_BANK; slot < (bank + 1) * SLOTS_PER_BANK; slot++) begin
        if (merges[slot].state inside {MERGE_REQUEST, MERGE_VERIFY, MERGE_MATCHED} && !merges[slot].aborted &&
            merges[slot].handle == tu_break_handle) begin
          abort_merge(slot, "entry broken to zero");
        end
      end
      for (int index = 0; index < POOL; index++) begin
        if (pages[index].state == PAGE_PROBING && pages[index].predicted && pages[index].allow_merge &&
            make_handle(pages[index].bank, pages[index].bucket, pages[index].merge_way) == tu_break_handle) begin
          pages[index].handle_broken = 1'b1;
        end
      end
    end
    table_mirror[tu_break_handle[11:9]][tu_break_handle[8:1]][tu_break_handle[0]] = entry;
  endfunction

  function automatic int enable_at(input int at);
    if (at - enable_cycle < 10) return 2;
    return enable_value ? 1 : 0;
  endfunction

  // Demotion port
  function automatic void demotion_tick();
    logic hit_now;
    int index;
    int beat;
    hit_now = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (sn_valid[lane] && sn_addr[28*lane +: 28] == dm_addr) hit_now = 1'b1;
    end
    if (dm_valid && ingress_beat == 0) begin
      if (dm_ready) begin
        index = -1;
        for (int candidate = POOL - 1; candidate >= 0; candidate--) begin
          if (pages[candidate].state == PAGE_FREE) index = candidate;
        end
        if (index < 0) begin
          fail("more pages in flight than the staging buffer holds");
          return;
        end
        if (pages_in_flight() >= STAGING_SLOTS) begin
          fail($sformatf("first beat of page %07h accepted with %0d pages already staged", dm_addr, pages_in_flight()));
        end
        pages[index].state = PAGE_INGRESS;
        pages[index].addr = dm_addr;
        pages[index].frame = dm_frame;
        pages[index].residue = '0;
        pages[index].first_cycle = cycle;
        pages[index].beats = 0;
        pages[index].framing_error = 1'b0;
        pages[index].enable = enable_at(cycle);
        pages[index].written = offered_written || hit_now;
        pages[index].written_cycle = cycle;
        pages[index].candidate_written = 1'b0;
        pages[index].candidate_written_cycle = 0;
        pages[index].handle_broken = 1'b0;
        pages[index].doomed = 1'b0;
        pages[index].predicted = 1'b0;
        pages[index].merge_slot = -1;
        ingress_page = index;
        offered_written = 1'b0;
        count(REG_PAGES_IN);
        first_beat_cycles.push_back(cycle);
        page_first_cycle[dm_addr] = cycle;
        page_status.delete(dm_addr);
        for (int other = 0; other < POOL; other++) begin
          if (other != index && pages[other].state != PAGE_FREE && pages[other].addr == dm_addr) begin
            fail($sformatf("bench: page %07h demoted while still in flight", dm_addr));
          end
        end
      end else begin
        offered_written = offered_written || hit_now;
      end
    end else if (!dm_valid && ingress_beat == 0) begin
      offered_written = 1'b0;
    end
    if (dm_valid && dm_ready && ingress_page >= 0) begin
      index = ingress_page;
      beat = ingress_beat;
      page_beats[index][beat] = dm_data;
      pages[index].residue = residue_step(pages[index].residue, dm_data);
      if (dm_last != (beat == BEATS - 1)) pages[index].framing_error = 1'b1;
      ingress_beat++;
      if (ingress_beat == BEATS) begin
        ingress_beat = 0;
        ingress_page = -1;
        pages[index].state = PAGE_PROBING;
        pages[index].last_cycle = cycle;
        page_last_cycle[pages[index].addr] = cycle;
        pages[index].bank = residue_bank(pages[index].residue);
        pages[index].bucket = residue_bucket(pages[index].residue);
        pages[index].tag = residue_tag(pages[index].residue);
        if (pages[index].framing_error) count(REG_FRAMING_ERRORS);
      end
    end
  endfunction

  // Predictions at the probe's arbitration cycle and the checks that fall due
  function automatic void schedule_tick();
    int last;
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state == PAGE_PROBING) begin
        last = pages[index].last_cycle;
        if (!pages[index].predicted && cycle == last + 5) begin
          pages[index].strict = !flush_active && last_bank_op[pages[index].bank] < last - 6 &&
                                cycle - release_cycle > INIT_CYCLES + 8;
          pages[index].compare_known = pages[index].strict;
          pages[index].done_earliest = last + PROBE_LATENCY;
          pages[index].done_latest = last + PROBE_LATENCY;
          predict(index);
          if (trace) $display("trace %0d: probe page %07h frame %07h bank %0d bucket %02h tag %06h: done %0d (%s) merge %0d slots %b candidate %07h",
                              cycle, pages[index].addr, pages[index].frame, pages[index].bank, pages[index].bucket,
                              pages[index].tag, pages[index].allow_done, outcome_name(pages[index].done_kind),
                              pages[index].allow_merge, pages[index].slot_mask, pages[index].candidate);
        end
        if (pages[index].predicted && cycle == last + 7 && pages[index].allow_merge) begin
          for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
            if (merges[slot].state == MERGE_REQUEST) pages[index].strict = 1'b0;
          end
          if (vr_req_valid && !vr_req_ready) pages[index].strict = 1'b0;
        end
        if (pages[index].predicted && cycle == last + PROBE_LATENCY && pages[index].strict && strict_latency) begin
          if (allocation_written(index)) begin
            pages[index].done_earliest = last + (pages[index].allow_done ? PROBE_LATENCY : ALLOCATION_ABORT_LATENCY);
            pages[index].done_latest = last + ALLOCATION_ABORT_LATENCY + completions_owed();
          end else begin
            fail($sformatf("page %07h shows no probe result %0d cycles after its last beat (expected %s)",
                           pages[index].addr, PROBE_LATENCY,
                           pages[index].allow_done ? outcome_name(pages[index].done_kind) : "merge"));
            pages[index].strict = 1'b0;
          end
        end
        if (pages[index].predicted && cycle == pages[index].done_latest + 1 && cycle > last + PROBE_LATENCY + 1 &&
            pages[index].strict && strict_latency) begin
          fail($sformatf("page %07h, written in cycle %0d (L+%0d), shows no completion %0d cycles after its last beat",
                         pages[index].addr, pages[index].written_cycle, pages[index].written_cycle - last,
                         pages[index].done_latest - last));
          pages[index].strict = 1'b0;
        end
        if (cycle > last + CONTENDED_LATENCY && !pages[index].allow_merge) begin
          fail($sformatf("page %07h shows no probe result after %0d cycles", pages[index].addr, cycle - last));
          pages[index].state = PAGE_FREE;
        end else if (cycle > last + 4000) begin
          fail($sformatf("page %07h waits for its verify request for 4000 cycles", pages[index].addr));
          pages[index].state = PAGE_FREE;
        end
      end else if (pages[index].state == PAGE_RESOLVED && cycle > pages[index].done_deadline) begin
        fail($sformatf("page %07h was never completed (%s)", pages[index].addr, pages[index].resolution));
        pages[index].state = PAGE_FREE;
      end
    end
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (merges[slot].state != MERGE_IDLE && merges[slot].doomed && !merges[slot].aborted &&
          cycle > merges[slot].doom_deadline) begin
        abort_merge(slot, "flush");
      end
      if (merges[slot].state == MERGE_MATCHED && cycle > merges[slot].last_beat_cycle + REMAP_WINDOW) begin
        fail($sformatf("merge of page %07h matched in cycle %0d and was never remapped", merges[slot].page_addr,
                       merges[slot].last_beat_cycle));
        abort_merge(slot, "timed out");
      end
    end
    if (flush_active && !flush_walked && cycle > flush_write_cycle + FLUSH_START_CYCLES) begin
      flush_walked = 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int way = 0; way < WAYS; way++) begin
            if (table_mirror[bank][bucket][way].count < 10'd2) begin
              table_mirror[bank][bucket][way].valid = 1'b0;
            end
          end
        end
      end
    end
  endfunction

  // Registers, read in the first clk cycle of each cfg_clk cycle
  function automatic void control_write(input int at);
    if (aw_addr != REG_CONTROL || !w_strb[0]) return;
    enable_value = w_data[0];
    enable_cycle = at;
    if (w_data[1]) begin
      flush_active = 1'b1;
      flush_walked = 1'b0;
      flush_write_cycle = at;
      for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
        if (merges[slot].state inside {MERGE_REQUEST, MERGE_VERIFY, MERGE_MATCHED} && !merges[slot].aborted) begin
          merges[slot].doomed = 1'b1;
          merges[slot].doom_deadline = at + FLUSH_START_CYCLES;
        end
      end
      for (int index = 0; index < POOL; index++) begin
        if (pages[index].state == PAGE_PROBING) pages[index].doomed = 1'b1;
      end
    end
  endfunction

  function automatic void register_read(input logic [11:0] offset, input logic [31:0] data);
    case (offset)
      REG_ID: begin
        if (data != ID_VALUE) fail($sformatf("ID reads %08h", data));
      end
      REG_CONTROL: begin
        if (data[31:2] != '0) fail($sformatf("CONTROL reads %08h", data));
        if (cycle - enable_cycle > 12 && data[0] != enable_value) begin
          fail($sformatf("CONTROL enable reads %0d, written %0d", data[0], enable_value));
        end
        if (!data[1] && flush_active && cycle > flush_write_cycle + FLUSH_START_CYCLES) begin
          flush_active = 1'b0;
        end
      end
      REG_STATUS: begin
        if (data[19:16] != 4'(NUM_BANKS)) fail($sformatf("STATUS bank count reads %0d", data[19:16]));
        if (data[31:20] != '0 || data[15:13] != '0 || data[7] || data[3:2] != '0) begin
          fail($sformatf("STATUS reads %08h, with reserved bits set", data));
        end
        if (data[6:4] > 3'(STAGING_SLOTS)) fail($sformatf("STATUS shows %0d staging slots in use", data[6:4]));
        if (data[12:8] > 5'(MERGE_SLOTS)) fail($sformatf("STATUS shows %0d merge slots in use", data[12:8]));
      end
      default: begin
        if (offset > REG_FRAMING_ERRORS || offset[1:0] != 2'b00 || offset == 12'h00C) begin
          if (data != '0) fail($sformatf("unmapped offset %03h reads %08h", offset, data));
        end
      end
    endcase
  endfunction

  function automatic void register_tick();
    if (!cfg_clk) return;
    if (cfg_in_reset()) begin
      if (!cfg_armed && cfg_edges >= 4) cfg_armed = 1'b1;
      if (axil_awready || axil_wready || axil_arready) fail("an AXI4-Lite ready is high during the cfg_clk reset");
      if (axil_bvalid || axil_rvalid) fail("an AXI4-Lite response is valid during the cfg_clk reset");
      if (!cfg_was_in_reset) begin
        enable_value = 1'b0;
        enable_cycle = cycle;
        aw_seen = 1'b0;
        w_seen = 1'b0;
      end
      cfg_was_in_reset = 1'b1;
      return;
    end
    cfg_was_in_reset = 1'b0;
    if (!cfg_armed) return;
    if (axil_awvalid && axil_awready) begin
      aw_seen = 1'b1;
      aw_addr = axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      w_seen = 1'b1;
      w_data = axil_wdata;
      w_strb = axil_wstrb;
    end
    if (aw_seen && w_seen) begin
      control_write(cycle);
      aw_seen = 1'b0;
      w_seen = 1'b0;
    end
    if (axil_bvalid && axil_bresp != 2'b00) fail("write response is not OKAY");
    if (axil_arvalid && axil_arready) ar_addr = axil_araddr;
    if (axil_rvalid && axil_rready) begin
      if (axil_rresp != 2'b00) fail("read response is not OKAY");
      register_read(ar_addr, axil_rdata);
    end
  endfunction

  // One call in the middle of every clk cycle, after the inputs of the cycle are driven
  function automatic void sample(input int now);
    cycle = now;
    register_tick();
    if (clk_in_reset()) begin
      if (!clk_armed && edges >= 5) clk_armed = 1'b1;
      if (clk_armed) clk_reset_tick();
      clk_was_in_reset = 1'b1;
      return;
    end
    if (!clk_armed) return;
    if (clk_was_in_reset) begin
      clk_was_in_reset = 1'b0;
      release_cycle = cycle;
      clear_engine();
    end
    if (cycle - release_cycle < INIT_CYCLES) begin
      if (dm_ready) fail($sformatf("dm_ready high %0d cycles after the clk reset, before the table is cleared",
                                   cycle - release_cycle));
      if (tu_break_ready) fail($sformatf("tu_break_ready high %0d cycles after the clk reset, before the table is cleared",
                                         cycle - release_cycle));
    end
    remap_tick();
    snoop_tick();
    response_tick();
    request_tick();
    done_tick();
    schedule_tick();
    break_tick();
    demotion_tick();
  endfunction

  // Figures and the end of a run
  function automatic int cycles_per_page(input int first, input int last);
    if (last <= first || last >= first_beat_cycles.size()) return -1;
    return (first_beat_cycles[last] - first_beat_cycles[first] + (last - first) / 2) / (last - first);
  endfunction

  function automatic void final_check();
    for (int index = 0; index < POOL; index++) begin
      if (pages[index].state != PAGE_FREE) begin
        fail($sformatf("page %07h still in flight at the end of the run", pages[index].addr));
      end
    end
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (merges[slot].state != MERGE_IDLE) begin
        fail($sformatf("merge slot %0d still %s at the end of the run", slot, merges[slot].state.name()));
      end
    end
  endfunction

endmodule
