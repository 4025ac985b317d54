// Table bank: one macro of 256 buckets with two 64-bit entries each.
// The bank runs one read-modify-write at a time. A request is granted and read in cycle a, the
// read data is compared into a register at edge a+2, the decision loads the write register beside
// the macro at edge a+3 and the macro writes the bucket at edge a+4. The next grant waits for a
// pending write, so it reads the written data without a bypass. Requests rank merge update,
// write-break, probe, flush walk, except that a probe which lost to a break goes ahead of the next
// break. After reset the bank clears its 256 buckets, one a cycle, before it grants anything.
module hash_bank
  import dde_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    probe_request,
  output logic                                    probe_grant,
  input  logic [BUCKET_WIDTH-1:0]                 probe_bucket,
  input  logic [ADDRESS_WIDTH-1:0]                probe_frame,
  input  logic [TAG_WIDTH-1:0]                    probe_tag,
  input  logic [TAG_WIDTH-1:0]                    decision_tag,
  input  logic [ADDRESS_WIDTH-1:0]                decision_frame,
  input  logic                                    decision_no_merge,

  input  logic [SLOTS_PER_BANK-1:0]               slot_idle,
  input  logic [SLOTS_PER_BANK-1:0]               slot_pinning,
  input  logic [SLOTS_PER_BANK-1:0]               slot_increment,
  input  logic [SLOTS_PER_BANK-1:0]               slot_way,
  input  logic [SLOTS_PER_BANK*BUCKET_WIDTH-1:0]  slot_bucket,
  input  logic [SLOTS_PER_BANK*ADDRESS_WIDTH-1:0] slot_frame,
  output logic [SLOTS_PER_BANK-1:0]               update_grant,

  input  logic                                    break_request,
  output logic                                    break_grant,
  input  logic [BUCKET_WIDTH-1:0]                 break_bucket,
  input  logic                                    break_way,
  input  logic [ADDRESS_WIDTH-1:0]                break_frame,

  input  logic                                    flush_start,
  output logic                                    walk_busy,
  output logic                                    init_busy,

  output logic                                    probe_reading,
  output logic                                    probe_done,
  output logic                                    probe_allocate,
  output logic                                    probe_slot,
  output logic                                    probe_way,
  output logic [ADDRESS_WIDTH-1:0]                probe_candidate,
  output logic                                    probe_inserted,
  output logic                                    probe_hit_unmerged,

  output logic                                    break_applied,
  output logic                                    break_dropped,
  output logic [SLOTS_PER_BANK-1:0]               break_abort
);

  localparam int WAYS = 2;
  localparam int PIN_LIMITS = SLOTS_PER_BANK + 1;

  // Clear and walk counters
  logic [BUCKET_WIDTH-1:0]  init_bucket;
  logic                     walk_active;
  logic [BUCKET_WIDTH-1:0]  walk_bucket;

  // Arbitration
  logic                     bank_idle;
  logic                     probe_passed;
  logic                     probe_first;
  logic                     any_update;
  logic                     walk_grant;
  logic                     grant_any;
  logic                     update_slot;
  bank_op_t                 grant_op;
  logic [BUCKET_WIDTH-1:0]  grant_bucket;
  logic                     grant_way;
  logic [ADDRESS_WIDTH-1:0] grant_frame;

  // Read stage
  logic                     read_valid;
  bank_op_t                 read_op;
  logic [BUCKET_WIDTH-1:0]  read_bucket;
  logic                     read_way;
  logic [ADDRESS_WIDTH-1:0] read_frame;
  logic [TAG_WIDTH-1:0]     read_tag;
  logic [BUCKET_DATA_WIDTH-1:0] read_data;
  entry_t                   stored [WAYS];
  logic [WAYS-1:0]          tag_equal;
  logic [WAYS-1:0]          frame_equal;
  logic [PIN_LIMITS-1:0]    count_room [WAYS];
  logic [WAYS-1:0]          count_below_two;
  logic [SLOTS_PER_BANK-1:0] bucket_match;
  logic [SLOTS_PER_BANK-1:0] pinned_read [WAYS];

  // Compare stage
  logic                     compare_valid;
  bank_op_t                 compare_op;
  logic [BUCKET_WIDTH-1:0]  compare_bucket;
  logic                     compare_way;
  entry_t                   held [WAYS];
  logic [WAYS-1:0]          held_tag_equal;
  logic [WAYS-1:0]          held_frame_equal;
  logic [PIN_LIMITS-1:0]    held_count_room [WAYS];
  logic [WAYS-1:0]          held_count_below_two;

  // Decision
  logic [SLOTS_PER_BANK-1:0] held_pinned_by [WAYS];
  logic [SLOTS_PER_BANK-1:0] held_slot_idle;
  logic                     held_no_merge;
  logic [SLOTS_PER_BANK-1:0] held_slot_increment;
  logic [1:0]               pins [WAYS];
  logic [WAYS-1:0]          entry_valid;
  logic [WAYS-1:0]          hit;
  logic [WAYS-1:0]          eligible;
  logic [WAYS-1:0]          insertable;
  logic [WAYS-1:0]          flush_clear;
  logic                     is_probe;
  logic                     is_update;
  logic                     is_break;
  logic                     is_flush;
  logic                     present;
  logic                     merge_way;
  logic                     insert_way;
  logic                     insert;
  logic                     target_match;
  logic                     target_saturated;
  logic                     target_last;
  logic                     break_zero;
  logic                     write_back;
  entry_t                   written [WAYS];

  // Write stage
  logic                         write_pending;
  logic                         write_flush;
  logic                         write_clock;
  logic [BUCKET_WIDTH-1:0]      write_bucket;
  logic [BUCKET_DATA_WIDTH-1:0] write_data;

  // Table clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_bucket <= '0;
    end else if (init_busy) begin
      init_bucket <= init_bucket + 1'b1;
      if (init_bucket == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Flush walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_bucket <= '0;
    end else if (flush_start) begin
      walk_active <= 1'b1;
      walk_bucket <= '0;
    end else if (walk_grant) begin
      walk_bucket <= walk_bucket + 1'b1;
      if (walk_bucket == '1) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_busy = walk_active ||
                     (read_valid && (read_op == OP_FLUSH)) ||
                     (compare_valid && (compare_op == OP_FLUSH)) ||
                     write_flush;

  // Arbitration
  assign bank_idle = !init_busy && !read_valid && !compare_valid && !write_pending;
  assign any_update = |slot_increment;
  assign update_slot = !slot_increment[0];

  assign probe_first = probe_passed && probe_request;

  assign update_grant[0] = bank_idle && slot_increment[0];
  assign update_grant[1] = bank_idle && slot_increment[1] && !slot_increment[0];
  assign break_grant = bank_idle && !any_update && break_request && !probe_first;
  assign probe_grant = bank_idle && !any_update && probe_request && (probe_first || !break_request);
  assign walk_grant = bank_idle && !any_update && !break_request && !probe_request && walk_active;
  assign grant_any = bank_idle && (any_update || break_request || probe_request || walk_active);

  // A probe passed over by a break is not passed over again
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_passed <= 1'b0;
    end else if (probe_grant) begin
      probe_passed <= 1'b0;
    end else if (probe_request && break_grant) begin
      probe_passed <= 1'b1;
    end
  end

  always_comb begin
    if (any_update) begin
      grant_op = OP_UPDATE;
      grant_bucket = slot_bucket[update_slot*BUCKET_WIDTH +: BUCKET_WIDTH];
      grant_way = slot_way[update_slot];
      grant_frame = slot_frame[update_slot*ADDRESS_WIDTH +: ADDRESS_WIDTH];
    end else if (break_request && !probe_first) begin
      grant_op = OP_BREAK;
      grant_bucket = break_bucket;
      grant_way = break_way;
      grant_frame = break_frame;
    end else if (probe_request) begin
      grant_op = OP_PROBE;
      grant_bucket = probe_bucket;
      grant_way = 1'b0;
      grant_frame = probe_frame;
    end else begin
      grant_op = OP_FLUSH;
      grant_bucket = walk_bucket;
      grant_way = 1'b0;
      grant_frame = '0;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= grant_op;
    read_bucket <= grant_bucket;
    read_way <= grant_way;
    read_frame <= grant_frame;
    read_tag <= probe_tag;
  end

  // Read data compared into one register level
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      stored[way] = read_data[way*ENTRY_WIDTH +: ENTRY_WIDTH];
      tag_equal[way] = (stored[way].tag == read_tag);
      frame_equal[way] = (stored[way].frame == read_frame);
      count_below_two[way] = (stored[way].count < COUNT_WIDTH'(2));
      for (int limit = 0; limit < PIN_LIMITS; limit++) begin
        count_room[way][limit] = (stored[way].count < (COUNT_MAX - COUNT_WIDTH'(limit)));
      end
    end
    for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
      bucket_match[slot] = (slot_bucket[slot*BUCKET_WIDTH +: BUCKET_WIDTH] == read_bucket);
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
        pinned_read[way][slot] = slot_pinning[slot] && bucket_match[slot] && (slot_way[slot] == way[0]);
      end
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_op <= read_op;
    compare_bucket <= read_bucket;
    compare_way <= read_way;
    held <= stored;
    held_tag_equal <= tag_equal;
    held_frame_equal <= frame_equal;
    held_count_room <= count_room;
    held_count_below_two <= count_below_two;
    held_pinned_by <= pinned_read;
    held_slot_idle <= slot_idle;
    held_no_merge <= decision_no_merge;
    held_slot_increment <= slot_increment;
  end

  // Pins and slot states of this bank's merge slots, as they were in the read cycle. Only this
  // bank's probe can load its slots, so a slot idle then is still idle, and a pin released since
  // is still counted.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pins[way] = 2'(held_pinned_by[way][0]) + 2'(held_pinned_by[way][1]);
      entry_valid[way] = held[way].valid;
      hit[way] = held[way].valid && held_tag_equal[way];
      eligible[way] = hit[way] && held_count_room[way][pins[way]];
      insertable[way] = !held[way].valid || ((pins[way] == '0) && held_count_below_two[way]);
    end
  end

  assign is_probe = compare_valid && (compare_op == OP_PROBE);
  assign is_update = compare_valid && (compare_op == OP_UPDATE);
  assign is_break = compare_valid && (compare_op == OP_BREAK);
  assign is_flush = compare_valid && (compare_op == OP_FLUSH);

  // Probe decision
  assign present = |(hit & held_frame_equal);
  assign merge_way = !eligible[0];
  assign insert_way = entry_valid[0] && (!entry_valid[1] || !insertable[0]);
  assign probe_allocate = is_probe && !present && !held_no_merge && (|eligible) && (|held_slot_idle);
  assign insert = is_probe && !present && !held_no_merge && !(|hit) && (|insertable);

  assign probe_reading = read_valid && (read_op == OP_PROBE);
  assign probe_done = is_probe;
  assign probe_slot = !held_slot_idle[0];
  assign probe_way = merge_way;
  assign probe_candidate = held[merge_way].frame;
  assign probe_inserted = insert;
  assign probe_hit_unmerged = is_probe && (|hit) && !probe_allocate;

  // Update and break on the handle's way
  assign target_match = held[compare_way].valid && held_frame_equal[compare_way];
  assign target_saturated = !held_count_room[compare_way][0];
  assign target_last = held_count_below_two[compare_way];

  assign break_applied = is_break && target_match;
  assign break_dropped = is_break && !target_match;
  assign break_zero = break_applied && target_last;

  // Abort of a break to zero
  // It is registered here and comes in the write cycle. The remap choice drops a slot in every
  // stage on a cause of that stage's cycle, so a slot blocked by the held break up to its grant
  // cannot reach the remap register before this abort.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS_PER_BANK; slot++) begin
      if (rst) begin
        break_abort[slot] <= 1'b0;
      end else begin
        break_abort[slot] <= break_zero && held_pinned_by[compare_way][slot] && !held_slot_increment[slot];
      end
    end
  end

  // Flush clears unpinned entries that are not shared
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      flush_clear[way] = is_flush && held[way].valid && (pins[way] == '0) && held_count_below_two[way];
    end
  end

  // Written bucket
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      written[way] = held[way];
      if (insert && (insert_way == way[0])) begin
        written[way].valid = 1'b1;
        written[way].count = COUNT_WIDTH'(1);
        written[way].tag = decision_tag;
        written[way].frame = decision_frame;
      end
      if (is_update && target_match && (compare_way == way[0]) && !target_saturated) begin
        written[way].count = held[way].count + 1'b1;
      end
      if (break_applied && (compare_way == way[0])) begin
        if (target_last) begin
          written[way].valid = 1'b0;
        end else begin
          written[way].count = held[way].count - 1'b1;
        end
      end
      if (flush_clear[way]) begin
        written[way].valid = 1'b0;
      end
      written[way].lock = written[way].valid &&
                          ((pins[way] != '0) || (probe_allocate && (merge_way == way[0])));
    end
  end

  assign write_back = probe_allocate || insert || (is_update && target_match) || break_applied || (|flush_clear);

  // Write register beside the macro
  // It loads whenever the compare stage holds an operation, and with zeros during the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_flush <= 1'b0;
    end else begin
      write_pending <= write_back;
      write_flush <= is_flush;
    end
  end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (compare_valid || init_busy),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bucket <= compare_bucket;
    write_data <= init_busy ? '0 : {written[1], written[0]};
  end

  // Table macro
  logic                         table_select;
  logic                         table_write;
  logic [BUCKET_WIDTH-1:0]      table_address;

  assign table_select = init_busy || grant_any || write_pending;
  assign table_write = init_busy || write_pending;
  assign table_address = init_busy ? init_bucket : (write_pending ? write_bucket : grant_bucket);

  sram_table u_table (
    .clk  (clk),
    .ce   (table_select),
    .we   (table_write),
    .addr (table_address),
    .wdata(write_data),
    .rdata(read_data)
  );

endmodule
