// Merge slots, verify requests, remap choice and page completions.
// Each bank owns two merge slots, and a slot's number is its verify tag. A slot is loaded by a
// probe that hits, requests the candidate frame, counts its 64 response results and, if every
// beat matched, waits to remap. One remap is chosen two cycles ahead so that the snoop and break
// kills can be registered for it. A write, a flush or a break to zero aborts a slot that has not
// remapped, and a slot with response beats still owed drains them before it is reused. Pages
// complete on dm_done one a cycle: the probe's own result first, then merge results oldest first.
module merge_coordinator
  import dde_pkg::*;
#(
  parameter  int NUM_BANKS = 8,
  localparam int MERGE_SLOTS = NUM_BANKS * SLOTS_PER_BANK,
  localparam int SLOT_INDEX_WIDTH = $clog2(MERGE_SLOTS),
  localparam int IDLE_HISTORY = 3,
  localparam int SETTLE_HISTORY = IDLE_HISTORY + 1
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       init_busy,

  input  logic [ADDRESS_WIDTH-1:0]                   decision_address,
  input  logic [STAGING_INDEX_WIDTH-1:0]             decision_staging,
  input  logic [BUCKET_WIDTH-1:0]                    decision_bucket,

  input  logic [NUM_BANKS-1:0]                       probe_reading,
  input  logic [NUM_BANKS-1:0]                       probe_done,
  input  logic [NUM_BANKS-1:0]                       probe_allocate,
  input  logic [NUM_BANKS-1:0]                       probe_slot,
  input  logic [NUM_BANKS-1:0]                       probe_way,
  input  logic [NUM_BANKS*ADDRESS_WIDTH-1:0]         probe_candidate,
  input  logic [NUM_BANKS-1:0]                       probe_inserted,
  input  logic [NUM_BANKS-1:0]                       probe_hit_unmerged,
  input  logic [NUM_BANKS-1:0]                       break_applied,
  input  logic [NUM_BANKS-1:0]                       break_dropped,
  input  logic [MERGE_SLOTS-1:0]                     break_abort,
  input  logic [MERGE_SLOTS-1:0]                     update_grant,
  input  logic [NUM_BANKS-1:0]                       walk_busy,

  output logic [MERGE_SLOTS-1:0]                     slot_idle,
  output logic [MERGE_SLOTS-1:0]                     slot_pinning,
  output logic [MERGE_SLOTS-1:0]                     slot_increment,
  output logic [MERGE_SLOTS-1:0]                     slot_way,
  output logic [MERGE_SLOTS*BUCKET_WIDTH-1:0]        slot_bucket,
  output logic [MERGE_SLOTS*ADDRESS_WIDTH-1:0]       slot_frame,
  output logic                                       flush_start,

  output logic                                       vr_req_valid,
  input  logic                                       vr_req_ready,
  output logic [ADDRESS_WIDTH-1:0]                   vr_req_frame,
  output logic [VERIFY_TAG_WIDTH-1:0]                vr_req_tag,

  output logic [MERGE_SLOTS-1:0]                     slot_receiving,
  output logic [MERGE_SLOTS-1:0]                     slot_comparing,
  output logic [MERGE_SLOTS*STAGING_INDEX_WIDTH-1:0] slot_staging,
  input  logic                                       beat_last_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]                beat_last_slot,
  input  logic                                       result_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]                result_slot,
  input  logic                                       result_last,
  input  logic                                       result_mismatch,

  input  logic [STAGING_SLOTS-1:0]                   page_written,
  input  logic [MERGE_SLOTS-1:0]                     candidate_written,
  output logic                                       candidate_load_valid,
  output logic [SLOT_INDEX_WIDTH-1:0]                candidate_load_slot,
  output logic [ADDRESS_WIDTH-1:0]                   candidate_load_frame,
  output logic                                       choice_valid,
  output logic [MERGE_SLOTS-1:0]                     choice_select,
  output logic [STAGING_SLOTS-1:0]                   choice_page_select,
  output logic                                       remap_choice_valid,
  output logic [HANDLE_WIDTH-1:0]                    remap_choice_handle,

  input  logic                                       break_held,
  input  logic [HANDLE_WIDTH-1:0]                    break_handle,
  output logic                                       remap_load,
  output logic                                       remap_drop,
  output logic [ADDRESS_WIDTH-1:0]                   remap_load_page,
  output logic [ADDRESS_WIDTH-1:0]                   remap_load_frame,
  output logic [HANDLE_WIDTH-1:0]                    remap_load_handle,
  input  logic                                       remap_pending,
  input  logic                                       remap_fired,
  input  logic                                       event_break_unknown,

  output logic                                       dm_done_valid,
  output logic [ADDRESS_WIDTH-1:0]                   dm_done_addr,
  output logic                                       dm_done_status,
  output logic [STAGING_INDEX_WIDTH-1:0]             release_slot,

  input  logic                                       flush_request,
  output logic                                       flush_acknowledge,
  output logic                                       flush_busy,
  output logic [4:0]                                 merges_used,
  output logic                                       event_merged,
  output logic                                       event_inserted,
  output logic                                       event_mismatch,
  output logic [4:0]                                 event_aborted,
  output logic                                       event_hit_unmerged,
  output logic                                       event_break_applied,
  output logic                                       event_break_dropped
);

  // Slot registers
  slot_state_t                    state [MERGE_SLOTS];
  slot_state_t                    state_next [MERGE_SLOTS];
  logic [BUCKET_WIDTH-1:0]        bucket [MERGE_SLOTS];
  logic                           way [MERGE_SLOTS];
  logic [ADDRESS_WIDTH-1:0]       candidate [MERGE_SLOTS];
  logic [STAGING_INDEX_WIDTH-1:0] staging [MERGE_SLOTS];
  logic [STAGING_SLOTS-1:0]       staging_select [MERGE_SLOTS];
  logic [STAGING_SLOTS-1:0]       decision_page_select;
  logic                           mismatch [MERGE_SLOTS];
  handle_t                        handle [MERGE_SLOTS];
  logic [ADDRESS_WIDTH-1:0]       page_address [STAGING_SLOTS];

  // Per-slot events
  logic [MERGE_SLOTS-1:0]         allocate;
  logic [MERGE_SLOTS-1:0]         presented;
  logic [MERGE_SLOTS-1:0]         take;
  logic [MERGE_SLOTS-1:0]         beat_last_here;
  logic [MERGE_SLOTS-1:0]         result_end;
  logic [MERGE_SLOTS-1:0]         mismatch_seen;
  logic [MERGE_SLOTS-1:0]         written;
  logic [MERGE_SLOTS-1:0]         before_remap;
  logic [MERGE_SLOTS-1:0]         fired;
  logic [MERGE_SLOTS-1:0]         remap_select;
  logic [STAGING_SLOTS-1:0]       remap_page_select;
  logic [MERGE_SLOTS-1:0]         abort_cause;
  logic [MERGE_SLOTS-1:0]         abort;
  logic [MERGE_SLOTS-1:0]         mismatch_end;
  logic [MERGE_SLOTS-1:0]         break_blocked;
  logic [MERGE_SLOTS-1:0]         break_match;
  logic                           break_settled;

  // Written bits of the slots, page and candidate together
  logic [MERGE_SLOTS-1:0]         slot_written;

  // New allocation
  logic                           allocate_any;
  logic                           allocate_request;
  logic [NUM_BANKS-1:0]           allocate_written;
  logic [SLOT_INDEX_WIDTH-1:0]    allocate_slot;
  logic                           allocate_way;
  logic [ADDRESS_WIDTH-1:0]       allocate_frame;

  // Allocation from the bank that finished the probe. Only one probe is in the banks at a time,
  // so the slot payload is taken by bank and only the load enables wait for the decision.
  always_comb begin
    allocate_any = |(probe_done & probe_allocate);
    allocate_slot = '0;
    allocate_way = 1'b0;
    allocate_frame = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (probe_done[bank]) begin
        allocate_slot = SLOT_INDEX_WIDTH'(bank * SLOTS_PER_BANK) | SLOT_INDEX_WIDTH'(probe_slot[bank]);
        allocate_way = probe_way[bank];
        allocate_frame = probe_candidate[bank*ADDRESS_WIDTH +: ADDRESS_WIDTH];
      end
    end
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      allocate[slot] = allocate_any && (allocate_slot == SLOT_INDEX_WIDTH'(slot));
    end
  end

  // An allocation whose page is already written loads no verify request: the slot aborts in the
  // next cycle without having shown one. The written bit of the slot each bank would take is a
  // register, so only the decision's allocate terms are late.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      allocate_written[bank] = slot_written[bank * SLOTS_PER_BANK + int'(probe_slot[bank])];
    end
    allocate_request = |(probe_done & probe_allocate & ~allocate_written);
  end

  // Slot payload, loaded at allocation
  for (genvar slot = 0; slot < MERGE_SLOTS; slot++) begin : g_payload
    logic                           payload_clock;
    logic [BUCKET_WIDTH-1:0]        bucket_held;
    logic                           way_held;
    logic [ADDRESS_WIDTH-1:0]       candidate_held;
    logic [STAGING_INDEX_WIDTH-1:0] staging_held;
    logic [STAGING_SLOTS-1:0]       staging_select_held;

    clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (allocate[slot]),
      .test_enable(scan_en),
      .gated_clk  (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      bucket_held <= decision_bucket;
      way_held <= allocate_way;
      candidate_held <= allocate_frame;
      staging_held <= decision_staging;
      staging_select_held <= decision_page_select;
    end

    assign bucket[slot] = bucket_held;
    assign way[slot] = way_held;
    assign candidate[slot] = candidate_held;
    assign staging[slot] = staging_held;
    assign staging_select[slot] = staging_select_held;

    assign handle[slot] = '{bank: BANK_INDEX_WIDTH'(slot / SLOTS_PER_BANK), bucket: bucket[slot], way: way[slot]};
    assign slot_bucket[slot*BUCKET_WIDTH +: BUCKET_WIDTH] = bucket[slot];
    assign slot_frame[slot*ADDRESS_WIDTH +: ADDRESS_WIDTH] = candidate[slot];
    assign slot_staging[slot*STAGING_INDEX_WIDTH +: STAGING_INDEX_WIDTH] = staging[slot];
    assign slot_way[slot] = way[slot];
  end

  // Written bits from the snoop filter
  // The page and candidate bits are combined into one register per slot, so in cycle c a slot
  // sees the writes up to cycle c-3, and the kill of the remap register covers the later writes of
  // a chosen slot. A slot's candidate bit is stale from its loading until the loaded candidate has
  // passed the snoop filter, four cycles on. A slot idle now can only be loaded at this edge, so
  // it takes the page of the decision and leaves its candidate bit out.
  logic [MERGE_SLOTS-1:0]   idle_before [SETTLE_HISTORY];
  logic [STAGING_SLOTS-1:0] written_page_select [MERGE_SLOTS];
  logic [MERGE_SLOTS-1:0]   candidate_fresh;
  logic [MERGE_SLOTS-1:0]   request_settled;

  always_ff @(posedge clk) begin
    idle_before[0] <= slot_idle;
    for (int cycle = 1; cycle < SETTLE_HISTORY; cycle++) begin
      idle_before[cycle] <= idle_before[cycle-1];
    end
  end

  assign decision_page_select = STAGING_SLOTS'(1) << decision_staging;

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      written_page_select[slot] = slot_idle[slot] ? decision_page_select : staging_select[slot];
      candidate_fresh[slot] = !slot_idle[slot];
      for (int cycle = 0; cycle < IDLE_HISTORY; cycle++) begin
        candidate_fresh[slot] = candidate_fresh[slot] && !idle_before[cycle][slot];
      end
      request_settled[slot] = candidate_fresh[slot] && !idle_before[SETTLE_HISTORY-1][slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      slot_written[slot] <= (|(page_written & written_page_select[slot])) || (candidate_written[slot] && candidate_fresh[slot]);
    end
  end

  // Conditions per slot
  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      before_remap[slot] = (state[slot] == SLOT_REQUEST) || (state[slot] == SLOT_VERIFY) ||
                       (state[slot] == SLOT_CHECK) || (state[slot] == SLOT_READY);
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      presented[slot] = request_pending && request_select[slot];
      beat_last_here[slot] = beat_last_valid && (beat_last_slot == SLOT_INDEX_WIDTH'(slot));
      result_end[slot] = result_valid && result_last && (result_slot == SLOT_INDEX_WIDTH'(slot));
      mismatch_seen[slot] = mismatch[slot] ||
                            (result_valid && result_mismatch && (result_slot == SLOT_INDEX_WIDTH'(slot)));
      written[slot] = slot_written[slot];
      fired[slot] = remap_fired && remap_select[slot];
      abort_cause[slot] = written[slot] || break_abort[slot] || flush_start;
      abort[slot] = before_remap[slot] && abort_cause[slot];
      mismatch_end[slot] = (state[slot] == SLOT_CHECK) && result_end[slot] && !abort[slot] && mismatch_seen[slot];
      break_blocked[slot] = break_held && (!break_settled || break_match[slot]);
    end
  end

  // Held break against the slot handles
  // The compare is registered, so in the first cycle that a break is held its match is not known
  // yet and every slot counts as blocked. The handle is steady while the break is held.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      break_match[slot] <= (break_handle == handle[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      break_settled <= 1'b0;
    end else begin
      break_settled <= break_held;
    end
  end

  // Slot states
  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      state_next[slot] = state[slot];
      case (state[slot])
        SLOT_IDLE: begin
          if (allocate[slot]) begin
            state_next[slot] = SLOT_REQUEST;
          end
        end
        SLOT_REQUEST: begin
          if (abort[slot]) begin
            state_next[slot] = presented[slot] ? SLOT_DRAIN : SLOT_IDLE;
          end
        end
        SLOT_VERIFY: begin
          if (abort[slot]) begin
            state_next[slot] = SLOT_DRAIN;
          end else if (beat_last_here[slot]) begin
            state_next[slot] = SLOT_CHECK;
          end
        end
        SLOT_CHECK: begin
          if (result_end[slot]) begin
            state_next[slot] = (abort[slot] || mismatch_seen[slot]) ? SLOT_IDLE : SLOT_READY;
          end else if (abort[slot]) begin
            state_next[slot] = SLOT_DRAIN;
          end
        end
        SLOT_READY: begin
          if (fired[slot]) begin
            state_next[slot] = SLOT_INCREMENT;
          end else if (abort[slot]) begin
            state_next[slot] = SLOT_IDLE;
          end
        end
        SLOT_INCREMENT: begin
          if (update_grant[slot]) begin
            state_next[slot] = SLOT_IDLE;
          end
        end
        SLOT_DRAIN: begin
          if (result_end[slot]) begin
            state_next[slot] = SLOT_IDLE;
          end
        end
        default: begin
          state_next[slot] = SLOT_IDLE;
        end
      endcase
    end
  end

  // The late vr_req_ready only selects between the two next states of a presented slot
  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      take[slot] = (state[slot] == SLOT_REQUEST) && presented[slot] && !abort[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (rst) begin
        state[slot] <= SLOT_IDLE;
      end else if (take[slot] && vr_req_ready) begin
        state[slot] <= SLOT_VERIFY;
      end else begin
        state[slot] <= state_next[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (rst || allocate[slot]) begin
        mismatch[slot] <= 1'b0;
      end else if (mismatch_seen[slot]) begin
        mismatch[slot] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      slot_idle[slot] = (state[slot] == SLOT_IDLE);
      slot_pinning[slot] = before_remap[slot] || (state[slot] == SLOT_INCREMENT);
      slot_increment[slot] = (state[slot] == SLOT_INCREMENT);
      slot_receiving[slot] = (state[slot] == SLOT_VERIFY) || (state[slot] == SLOT_DRAIN);
      slot_comparing[slot] = (state[slot] == SLOT_VERIFY);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merges_used <= '0;
    end else begin
      merges_used <= 5'($countones(~slot_idle));
    end
  end

  // Verify request register. A slot that has to wait for the port is picked a cycle ahead, and
  // the next request is formed without vr_req_ready, which only enables the load. A waiting slot
  // is picked only from the fifth cycle after its loading, when the writes to its candidate from
  // the table read on have reached its written bit, so a request that waits is never loaded
  // after an abort that ends its merge.
  logic                        request_free;
  logic                        request_pending;
  logic [MERGE_SLOTS-1:0]      request_select;
  logic                        request_clock;
  logic [MERGE_SLOTS-1:0]      waiting;
  logic [MERGE_SLOTS-1:0]      waiting_pick;
  logic [MERGE_SLOTS-1:0]      waiting_left;
  logic [MERGE_SLOTS-1:0]      pick_if_taken;
  logic [MERGE_SLOTS-1:0]      pick_if_held;
  logic                        pick_ready;
  logic [SLOT_INDEX_WIDTH-1:0] pick_slot;
  logic [ADDRESS_WIDTH-1:0]    pick_frame;

  assign request_free = !request_pending || vr_req_ready;
  assign pick_ready = |(waiting_pick & waiting);

  always_comb begin
    pick_slot = '0;
    pick_frame = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      waiting[slot] = (state[slot] == SLOT_REQUEST) && !presented[slot] && !abort[slot] && request_settled[slot];
      if (waiting_pick[slot]) begin
        pick_slot = pick_slot | SLOT_INDEX_WIDTH'(slot);
        pick_frame = pick_frame | candidate[slot];
      end
    end
  end

  // Next pick, with and without a request taken
  always_comb begin
    waiting_left = waiting & ~(pick_ready ? waiting_pick : '0);
    pick_if_taken = waiting_left & (~waiting_left + 1'b1);
    pick_if_held = waiting & (~waiting + 1'b1);
  end

  always_ff @(posedge clk) begin
    waiting_pick <= request_free ? pick_if_taken : pick_if_held;
  end

  // The port's valid and tag registers stand at the east pins, and the slots read copies of them
  always_ff @(posedge clk) begin
    if (rst) begin
      vr_req_valid <= 1'b0;
      request_pending <= 1'b0;
    end else if (request_free) begin
      vr_req_valid <= pick_ready || allocate_request;
      request_pending <= pick_ready || allocate_request;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_free),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (pick_ready) begin
      vr_req_tag <= VERIFY_TAG_WIDTH'(pick_slot);
      vr_req_frame <= pick_frame;
      request_select <= waiting_pick;
    end else begin
      vr_req_tag <= VERIFY_TAG_WIDTH'(allocate_slot);
      vr_req_frame <= allocate_frame;
      request_select <= allocate;
    end
  end

  // Candidate for the snoop filter
  // It is taken from the slot payload a cycle after the allocation, so that the bank's decision
  // does not also have to reach the snoop filter's side of the die in its cycle.
  logic                        load_pending;
  logic [MERGE_SLOTS-1:0]      load_select;
  logic [SLOT_INDEX_WIDTH-1:0] load_slot;
  logic [ADDRESS_WIDTH-1:0]    load_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      candidate_load_valid <= 1'b0;
    end else begin
      load_pending <= allocate_any;
      candidate_load_valid <= load_pending;
    end
  end

  always_ff @(posedge clk) begin
    load_select <= allocate;
    load_slot <= allocate_slot;
  end

  always_comb begin
    load_frame = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      load_frame = load_frame | (candidate[slot] & {ADDRESS_WIDTH{load_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    candidate_load_slot <= load_slot;
    candidate_load_frame <= load_frame;
  end

  // Flush control
  // The clear flag is copied here, so a flush can start a cycle after the clear at the earliest.
  logic flush_active;
  logic init_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_seen <= 1'b1;
    end else begin
      init_seen <= init_busy;
    end
  end

  // A flush waits out a cycle with a remap in the remap register, so that no abort has to wait
  // for the kills of that remap.
  assign flush_start = flush_request && !flush_active && !flush_acknowledge && !init_seen && !remap_pending;
  assign flush_busy = flush_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_active <= 1'b1;
      end else if (flush_active && !(|walk_busy)) begin
        flush_active <= 1'b0;
      end
      if (flush_active && !(|walk_busy)) begin
        flush_acknowledge <= 1'b1;
      end else if (!flush_request) begin
        flush_acknowledge <= 1'b0;
      end
    end
  end

  // Remap choice, two cycles ahead of the remap register
  // The first stage holds only the one-hot choice, which the snoop filter copies a cycle later
  // to select the chosen page and candidate from its own arrays. The second stage gathers the
  // page, frame and handle with the registered choice, so no select and gather share a cycle.
  // The pick uses registered terms only: a slot is left out for an abort cause or a break seen in
  // the cycle before. A cause that comes up in the cycle of the pick or later only clears the
  // valid bit of the stage that holds the slot, so a pick can be lost, and the slot is left out
  // from the next cycle on.
  logic [MERGE_SLOTS-1:0]         blocked;
  logic [MERGE_SLOTS-1:0]         blocked_seen;
  logic [MERGE_SLOTS-1:0]         choice_eligible;
  logic [MERGE_SLOTS-1:0]         choice_next;
  logic [STAGING_SLOTS-1:0]       choice_next_page_select;
  logic [ADDRESS_WIDTH-1:0]       choice_page;
  logic [ADDRESS_WIDTH-1:0]       choice_frame;
  logic [HANDLE_WIDTH-1:0]        choice_handle;
  logic                           chosen_valid;
  logic [MERGE_SLOTS-1:0]         chosen_select;
  logic [STAGING_SLOTS-1:0]       chosen_page_select;
  logic [ADDRESS_WIDTH-1:0]       chosen_page;
  logic [ADDRESS_WIDTH-1:0]       chosen_frame;
  logic [HANDLE_WIDTH-1:0]        chosen_handle;
  logic                           chosen_blocked;

  assign blocked = abort_cause | break_blocked;

  // The first cycle of a held break blocks every slot, but only the slots of its handle are
  // left out of the next pick.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      blocked_seen[slot] <= abort_cause[slot] || (break_held && break_match[slot]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      choice_eligible[slot] = (state[slot] == SLOT_READY) && !blocked_seen[slot] &&
                              !(choice_valid && choice_select[slot]) &&
                              !(chosen_valid && chosen_select[slot]) &&
                              !(remap_pending && remap_select[slot]);
    end
  end

  // Lowest eligible slot, one-hot, and its page
  always_comb begin
    choice_next = choice_eligible & (~choice_eligible + 1'b1);
    choice_next_page_select = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      choice_next_page_select = choice_next_page_select | (staging_select[slot] & {STAGING_SLOTS{choice_next[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
      chosen_valid <= 1'b0;
    end else begin
      choice_valid <= |(choice_next & ~blocked);
      chosen_valid <= choice_valid && !(|(choice_select & blocked));
    end
  end

  always_ff @(posedge clk) begin
    choice_select <= choice_next;
    choice_page_select <= choice_next_page_select;
  end

  // Payload of the first stage
  always_comb begin
    choice_page = '0;
    choice_frame = '0;
    choice_handle = '0;
    for (int page = 0; page < STAGING_SLOTS; page++) begin
      choice_page = choice_page | (page_address[page] & {ADDRESS_WIDTH{choice_page_select[page]}});
    end
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      choice_frame = choice_frame | (candidate[slot] & {ADDRESS_WIDTH{choice_select[slot]}});
      choice_handle = choice_handle | (handle[slot] & {HANDLE_WIDTH{choice_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    chosen_select <= choice_select;
    chosen_page_select <= choice_page_select;
    chosen_page <= choice_page;
    chosen_frame <= choice_frame;
    chosen_handle <= choice_handle;
  end

  // The remap register loads its payload whenever the second stage is valid, and a cause that
  // comes up in that cycle only drops the valid bit, through remap_drop at the port.
  assign chosen_blocked = |(chosen_select & blocked);
  assign remap_load = chosen_valid && !chosen_blocked;
  assign remap_drop = chosen_blocked;
  assign remap_load_page = chosen_page;
  assign remap_load_frame = chosen_frame;
  assign remap_load_handle = chosen_handle;
  assign remap_choice_valid = chosen_valid;
  assign remap_choice_handle = chosen_handle;

  // Slot and page of the remap register, kept here one-hot for the slot states and completions.
  // The page of a remap that went out is owed its completion a cycle later, so the kill reaches
  // only the slot states in its own cycle.
  logic [STAGING_SLOTS-1:0] fired_page;

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      remap_select <= chosen_select;
      remap_page_select <= chosen_page_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fired_page <= '0;
    end else begin
      fired_page <= remap_fired ? remap_page_select : '0;
    end
  end

  // Completions owed per staging slot
  logic [STAGING_SLOTS-1:0]       owed;
  logic [STAGING_SLOTS-1:0]       owed_merged;
  logic [STAGING_SLOTS-1:0]       owed_set;
  logic [STAGING_SLOTS-1:0]       owed_set_merged;
  logic [STAGING_SLOTS-1:0]       older [STAGING_SLOTS];
  logic [STAGING_SLOTS-1:0]       oldest;
  logic [STAGING_INDEX_WIDTH-1:0] oldest_slot;
  logic [ADDRESS_WIDTH-1:0]       oldest_address;
  logic                           oldest_merged;
  logic                           probe_turn;
  logic                           probe_complete;
  logic                           merge_complete;

  always_comb begin
    owed_set_merged = fired_page;
    owed_set = owed_set_merged;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (abort[slot] || mismatch_end[slot]) begin
        owed_set = owed_set | staging_select[slot];
      end
    end
  end

  // older[i][j]: page i has waited longer than page j
  always_comb begin
    oldest_slot = '0;
    for (int page = STAGING_SLOTS - 1; page >= 0; page--) begin
      oldest[page] = owed[page];
      for (int other = 0; other < STAGING_SLOTS; other++) begin
        if ((other != page) && owed[other] && older[other][page]) begin
          oldest[page] = 1'b0;
        end
      end
      if (oldest[page]) begin
        oldest_slot = STAGING_INDEX_WIDTH'(page);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < STAGING_SLOTS; page++) begin
      if (owed_set[page]) begin
        for (int other = 0; other < STAGING_SLOTS; other++) begin
          older[page][other] <= !(owed[other] || (owed_set[other] && (other < page)));
        end
      end
    end
  end

  // A cycle with a probe in its compare stage is kept for the probe's own result, so the
  // completion register selects its address with a local register that follows the banks' read
  // stage. A probe that allocates a merge leaves that cycle empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_turn <= 1'b0;
    end else begin
      probe_turn <= |probe_reading;
    end
  end
  assign probe_complete = |(probe_done & ~probe_allocate);
  assign merge_complete = !probe_turn && (|owed);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      for (int page = 0; page < STAGING_SLOTS; page++) begin
        if (owed_set[page]) begin
          owed[page] <= 1'b1;
        end else if (merge_complete && (oldest_slot == STAGING_INDEX_WIDTH'(page))) begin
          owed[page] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < STAGING_SLOTS; page++) begin
      if (owed_set[page]) begin
        owed_merged[page] <= owed_set_merged[page];
      end
    end
  end

  // Page address of an allocated merge, written a cycle after the allocation from a local select.
  // The first completion that reads it comes a cycle later still.
  logic [STAGING_SLOTS-1:0] page_load;

  always_ff @(posedge clk) begin
    page_load <= allocate_any ? decision_page_select : '0;
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < STAGING_SLOTS; page++) begin
      if (page_load[page]) begin
        page_address[page] <= decision_address;
      end
    end
  end

  always_comb begin
    oldest_address = '0;
    oldest_merged = 1'b0;
    for (int page = 0; page < STAGING_SLOTS; page++) begin
      if (oldest_slot == STAGING_INDEX_WIDTH'(page)) begin
        oldest_address = page_address[page];
        oldest_merged = owed_merged[page];
      end
    end
  end

  // Completion register
  always_ff @(posedge clk) begin
    if (rst) begin
      dm_done_valid <= 1'b0;
    end else begin
      dm_done_valid <= probe_complete || merge_complete;
    end
  end

  // The status is a control output, so it is reset and reads 0 between completions
  always_ff @(posedge clk) begin
    if (rst) begin
      dm_done_status <= 1'b0;
    end else begin
      dm_done_status <= merge_complete && oldest_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_turn) begin
      dm_done_addr <= decision_address;
      release_slot <= decision_staging;
    end else begin
      dm_done_addr <= oldest_address;
      release_slot <= oldest_slot;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_merged <= 1'b0;
      event_inserted <= 1'b0;
      event_mismatch <= 1'b0;
      event_aborted <= '0;
      event_hit_unmerged <= 1'b0;
      event_break_applied <= 1'b0;
      event_break_dropped <= 1'b0;
    end else begin
      event_merged <= remap_fired;
      event_inserted <= |probe_inserted;
      event_mismatch <= |mismatch_end;
      event_aborted <= 5'($countones(abort));
      event_hit_unmerged <= |probe_hit_unmerged;
      event_break_applied <= |break_applied;
      event_break_dropped <= (|break_dropped) || event_break_unknown;
    end
  end

endmodule
