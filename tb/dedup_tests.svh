// Directed and random runs of the engine testbench, one task per run

// Sustained stream at a 50% verify rate with 200-cycle verify reads
task automatic test_workload();
  localparam int PAGES = 96;
  logic [27:0] uniques [$];
  logic [27:0] duplicates [$];
  logic [27:0] page;
  real value;
  int probe_worst;

  set_enable(1'b1);
  responder.configure(200, 136, 1'b0, 1'b0);
  snoop.background_percent = 10;
  world.break_guard_cycles = 16;

  for (int index = 0; index < PAGES; index++) begin
    if (index >= 2 && index % 2 == 1) begin
      page = send_new(content_of_page(uniques[$urandom % uniques.size()]));
      duplicates.push_back(page);
    end else if (index >= 8 && index % 16 == 6) begin
      send_again(uniques[$urandom % (uniques.size() - 2)]);
    end else begin
      page = send_new(random_content());
      uniques.push_back(page);
    end
  end

  // Host writes to merged pages break their sharing now and then
  fork
    begin
      for (int round = 0; round < 6; round++) begin
        wait_cycles(800);
        foreach (duplicates[index]) begin
          if (scoreboard.page_status.exists(duplicates[index]) && scoreboard.page_status[duplicates[index]]) begin
            void'(host_write(duplicates[index]));
            duplicates.delete(index);
            break;
          end
        end
      end
    end
  join_none

  while (!demotion.idle()) begin
    wait_cycles(16);
  end
  wait_quiet();

  print_cycles_per_page("cycles_per_page", 16, PAGES - 8, value);
  probe_worst = scoreboard.probe_latency_worst;
  $display("FIGURE probe_latency_cycles %0d", probe_worst);
  if (scoreboard.probes_uncontended < PAGES / 2) begin
    scoreboard.fail($sformatf("only %0d of %0d probes ran without bank contention", scoreboard.probes_uncontended, PAGES));
  end
  if (responder.late_reads != 0) begin
    scoreboard.fail($sformatf("bench: %0d verify reads took longer than 200 cycles", responder.late_reads));
  end
  check_counters("workload");
endtask

// Every duplicate is the all-zero page
task automatic test_zeropage();
  localparam int PAGES = 64;
  logic [27:0] zeros [$];
  real value;

  set_enable(1'b1);
  responder.configure(200, 136, 1'b0, 1'b0);
  snoop.background_percent = 5;

  void'(send_new(zero_content()));
  for (int index = 0; index < PAGES; index++) begin
    if (index % 2 == 1) begin
      zeros.push_back(send_new(zero_content()));
    end else begin
      void'(send_new(random_content()));
    end
  end
  foreach (zeros[index]) begin
    expect_result(zeros[index], 1'b1, "zero page duplicate");
  end
  wait_quiet();
  print_cycles_per_page("", 8, PAGES - 4, value);
  $display("zeropage: %0.2f cycles per page", value);
  if (value > 64.0) begin
    scoreboard.fail($sformatf("zero-page stream takes %0.2f cycles per page", value));
  end
  check_counters("zeropage");
endtask

// Residue check vectors, the table fields, and the basic outcomes
task automatic test_residue();
  content_t vectors [7];
  logic [63:0] expected [7];
  content_t base;
  content_t variant;
  logic [63:0] value;
  logic [27:0] first;
  logic [27:0] second;
  logic [27:0] page;
  logic [11:0] handle;
  logic [63:0] flips [6];
  int bank_bit511;
  int bank_bit300;
  beat_t first_beat;
  beat_t last_beat;
  logic status;

  // The bench's own residue against the reference model's vectors
  vectors[0] = single_content(0, 511);
  vectors[1] = single_content(63, 0);
  vectors[2] = single_content(0, 0);
  vectors[3] = single_content(17, 300);
  vectors[4] = zero_content();
  vectors[5] = ones_content();
  vectors[6] = xorshift_content(VECTOR_SEED);
  expected[0] = RESIDUE_BEAT0_BIT511;
  expected[1] = RESIDUE_BEAT63_BIT0;
  expected[2] = RESIDUE_BEAT0_BIT0;
  expected[3] = RESIDUE_BEAT17_BIT300;
  expected[4] = RESIDUE_ZERO;
  expected[5] = RESIDUE_ONES;
  expected[6] = RESIDUE_RANDOM;
  first_beat = content_beat(vectors[6], 0);
  last_beat = content_beat(vectors[6], BEATS - 1);
  if (first_beat[63:0] != RANDOM_FIRST_WORD || last_beat[511:448] != RANDOM_LAST_WORD) begin
    scoreboard.fail("bench: xorshift page differs from the reference model's");
  end
  for (int index = 0; index < 7; index++) begin
    value = world.residue_of(vectors[index]);
    if (value != expected[index]) begin
      scoreboard.fail($sformatf("bench: residue of vector %0d is %016h, the model gives %016h", index, value, expected[index]));
    end
  end
  bank_bit511 = (NUM_BANKS == 4) ? int'(BANK4_BEAT0_BIT511) : int'(BANK8_BEAT0_BIT511);
  bank_bit300 = (NUM_BANKS == 4) ? int'(BANK4_BEAT17_BIT300) : int'(BANK8_BEAT17_BIT300);
  if (residue_bank(RESIDUE_BEAT0_BIT511) != bank_bit511 || residue_bucket(RESIDUE_BEAT0_BIT511) != int'(BUCKET_BEAT0_BIT511) ||
      residue_tag(RESIDUE_BEAT0_BIT511) != TAG_BEAT0_BIT511 || residue_bucket(RESIDUE_RANDOM) != int'(BUCKET_RANDOM) ||
      residue_tag(RESIDUE_RANDOM) != TAG_RANDOM || residue_bank(RESIDUE_BEAT17_BIT300) != bank_bit300 ||
      residue_tag(RESIDUE_ONES) != TAG_ONES || residue_bucket(RESIDUE_BEAT0_BIT0) != int'(BUCKET_BEAT0_BIT0)) begin
    scoreboard.fail("bench: field split differs from the reference model's");
  end

  set_enable(1'b1);
  responder.configure(70, 1, 1'b0, 1'b0);

  // Each vector page is inserted, and a copy of it is remapped onto it through its handle
  for (int index = 0; index < 7; index++) begin
    first = send_new(vectors[index]);
    second = send_new(vectors[index]);
    expect_result(first, 1'b0, "vector page inserted");
    expect_result(second, 1'b1, "vector page copy");
    if (scoreboard.page_remap_handle.exists(second)) begin
      handle = scoreboard.page_remap_handle[second];
      if (handle[11:9] != 3'(residue_bank(expected[index])) || handle[8:1] != expected[index][10:3] || handle[0] != 1'b0) begin
        scoreboard.fail($sformatf("vector %0d remapped with handle %03h, residue %016h gives bank %0d bucket %02h",
                                  index, handle, expected[index], residue_bank(expected[index]), expected[index][10:3]));
      end
    end
    if (index == 6) begin
      // unchanged demotions of the entry's own page and of the page merged onto it
      send_again(first);
      expect_result(first, 1'b0, "own frame demoted again");
      send_again(second);
      expect_result(second, 1'b0, "merged page demoted again");
      // both users leave: the count must reach zero, so the content is new again
      void'(host_write(second));
      void'(host_write(first));
      wait_quiet();
      page = send_new(vectors[index]);
      expect_result(page, 1'b0, "content after its last user left");
      page = send_new(vectors[index]);
      expect_result(page, 1'b1, "copy of the reinserted content");
    end
  end

  // Both ways of a bucket in every bank, each found again by a copy
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    int bucket;
    content_t way_contents [2];
    do begin
      bucket = int'($urandom % BUCKETS);
    end while (scoreboard.table_mirror[bank][bucket][0].valid || scoreboard.table_mirror[bank][bucket][1].valid);
    for (int way = 0; way < WAYS; way++) begin
      way_contents[way] = content_at(bank, bucket, 24'($urandom));
      page = send_new(way_contents[way]);
      expect_result(page, 1'b0, "entry inserted");
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      page = send_new(way_contents[way]);
      expect_result(page, 1'b1, "copy found in its way");
      if (scoreboard.page_remap_handle.exists(page) && scoreboard.page_remap_handle[page] != make_handle(bank, bucket, way)) begin
        scoreboard.fail($sformatf("copy remapped with handle %03h, expected %03h", scoreboard.page_remap_handle[page],
                                  make_handle(bank, bucket, way)));
      end
    end
  end

  // Field boundaries: flips above the tag hit, flips inside tag, bucket or bank miss
  base = content_at(5, 8'h3C, 24'h5A_A5C3);
  first = send_new(base);
  expect_result(first, 1'b0, "boundary base inserted");
  flips[0] = 64'd1 << 35;
  flips[1] = 64'd1 << 63;
  flips[2] = 64'd1 << 34;
  flips[3] = 64'd1 << 11;
  flips[4] = 64'd1 << 10;
  flips[5] = 64'd1 << 0;
  for (int index = 0; index < 6; index++) begin
    variant = base;
    variant.tweak = base.tweak ^ flips[index];
    page = send_new(variant);
    wait_result(page, status);
    if (status !== 1'b0) begin
      scoreboard.fail($sformatf("residue flip %0d merged", index));
    end
  end
  wait_quiet();
  if (scoreboard.expected(REG_VERIFY_MISMATCH) != 2) begin
    scoreboard.fail($sformatf("flips above the tag gave %0d verify mismatches, expected 2",
                              scoreboard.expected(REG_VERIFY_MISMATCH)));
  end

  // Copies of the boundary variants, remapped through the ways they were given
  for (int index = 2; index < 6; index++) begin
    variant = base;
    variant.tweak = base.tweak ^ flips[index];
    page = send_new(variant);
    wait_result(page, status);
  end

  // Framing errors: dm_last early, and dm_last missing
  page = send_new(base, 0, 10);
  expect_result(page, 1'b0, "dm_last on beat 10");
  page = send_new(base, 0, 64);
  expect_result(page, 1'b0, "dm_last missing");
  page = send_new(base, 0, BEATS - 1, 30);
  wait_result(page, status);

  // Engine disabled: read-only probes
  set_enable(1'b0);
  variant = random_content();
  page = send_new(variant);
  expect_result(page, 1'b0, "disabled, new content");
  page = send_new(vectors[5]);
  expect_result(page, 1'b0, "disabled, known content");
  set_enable(1'b1);
  page = send_new(variant);
  expect_result(page, 1'b0, "content probed while disabled is not in the table");
  check_counters("residue");
endtask

// Snooped writes to the page, to the candidate frame, and the cycle after
task automatic test_snoop();
  logic [27:0] base [NUM_BANKS];
  logic [27:0] frames [NUM_BANKS];
  logic [27:0] others [NUM_BANKS];
  logic [27:0] pair [2];
  logic [27:0] candidate;
  logic [27:0] page;
  logic [27:0] pages [$];
  int offsets [$];
  int starts [$];
  int span;
  int remap_offset;
  int start;
  int bank;
  int offset;
  logic status;

  set_enable(1'b1);
  responder.configure(66, 1, 1'b0, 1'b0);
  for (bank = 0; bank < NUM_BANKS; bank++) begin
    base[bank] = send_new(content_in_bank(bank));
    frames[bank] = world.frame_of_page(base[bank]);
  end
  wait_quiet();

  // Reference merge: cycles from the first beat to the remap, and from the last beat
  page = send_new(content_of_page(base[0]));
  expect_result(page, 1'b1, "reference merge");
  span = scoreboard.page_remap_cycle[page] - scoreboard.page_first_cycle[page];
  remap_offset = scoreboard.page_remap_cycle[page] - scoreboard.page_last_cycle[page];
  $display("snoop: remap %0d cycles after the first beat", span);
  wait_quiet();

  // Page address in every cycle from the first beat to the remap
  start = cycle + 20;
  for (offset = 0; offset <= span + 2; offset++) begin
    bank = offset % NUM_BANKS;
    page = send_new(content_of_page(base[bank]), start);
    snoop.schedule(start + offset, page, world.frame_of_page(page));
    pages.push_back(page);
    offsets.push_back(offset);
    starts.push_back(start);
    start += BEATS;
  end
  foreach (pages[index]) begin
    wait_result(pages[index], status);
    if (scoreboard.page_first_cycle.exists(pages[index]) && scoreboard.page_first_cycle[pages[index]] == starts[index]) begin
      offset = offsets[index];
      if (offset <= span - 3 && status !== 1'b0) begin
        scoreboard.fail($sformatf("page written %0d cycles after its first beat was remapped", offset));
      end
      if (offset > span && status !== 1'b1) begin
        scoreboard.fail($sformatf("page written %0d cycles after its first beat, past its remap, was not merged", offset));
      end
    end else begin
      $display("snoop: note: page %07h did not start in its planned cycle", pages[index]);
    end
  end
  wait_quiet();
  pages.delete();
  offsets.delete();

  // Candidate frame from the tag compare on, and a few cycles before it
  for (offset = -2; offset <= remap_offset + 1; offset++) begin
    bank = (offset + 2) % NUM_BANKS;
    page = send_new(content_of_page(base[bank]));
    pages.push_back(page);
    offsets.push_back(offset);
    fork
      automatic logic [27:0] watched = page;
      automatic int at = offset;
      automatic logic [27:0] candidate = frames[bank];
      begin
        while (!scoreboard.page_last_cycle.exists(watched)) @(posedge clk);
        snoop.schedule(scoreboard.page_last_cycle[watched] + at, 28'hF80_0000 + 28'(at + 8), candidate);
      end
    join_none
  end
  foreach (pages[index]) begin
    wait_result(pages[index], status);
    if (offsets[index] >= 6 && offsets[index] <= remap_offset - 3 && status !== 1'b0) begin
      scoreboard.fail($sformatf("candidate written %0d cycles after the last beat was remapped", offsets[index]));
    end
    if (offsets[index] > remap_offset && status !== 1'b1) begin
      scoreboard.fail($sformatf("candidate written after the remap (%0d cycles) was not merged", offsets[index]));
    end
  end
  wait_quiet();
  pages.delete();
  offsets.delete();

  // The two cycles before the remap block it, the cycle of the remap does not, on either lane
  for (int round = 0; round < 12; round++) begin
    int lane;
    int ahead;
    lane = round / 6;
    ahead = 2 - (round % 6) / 2;
    page = send_new(content_of_page(base[3]));
    wait_result(page, status);
    if (status !== 1'b1 || !scoreboard.page_remap_cycle.exists(page)) begin
      scoreboard.fail("reference merge for the t+1 rule failed");
      continue;
    end
    remap_offset = scoreboard.page_remap_cycle[page] - scoreboard.page_first_cycle[page];
    wait_quiet();
    start = cycle + 10;
    page = send_new(content_of_page(base[3]), start);
    if (round % 2 == 0) begin
      snoop.schedule(start + remap_offset - ahead, page, world.frame_of_page(page), lane);
    end else begin
      snoop.schedule(start + remap_offset - ahead, 28'hF70_0000, frames[3], lane);
    end
    wait_result(page, status);
    if (scoreboard.page_first_cycle[page] == start && status !== 1'(ahead == 0)) begin
      scoreboard.fail($sformatf("%s written on lane %0d %0d cycle(s) before the remap: status %0d",
                                round % 2 == 0 ? "page" : "candidate", lane, ahead, status));
    end
    wait_quiet();
  end

  // Candidate written in the cycle before the remap, for both merge slots of every bank. The
  // second slot is taken by a copy that arrives while the first merge of the bank still runs.
  for (bank = 0; bank < NUM_BANKS; bank++) begin
    others[bank] = send_new(content_in_bank(bank));
  end
  wait_quiet();
  for (bank = 0; bank < NUM_BANKS; bank++) begin
    for (int slot = 0; slot < 2; slot++) begin
      candidate = world.frame_of_page(slot == 0 ? base[bank] : others[bank]);
      for (int round = 0; round < 2; round++) begin
        start = cycle + 10;
        pair[0] = send_new(content_of_page(base[bank]), start);
        if (slot == 1) begin
          pair[1] = send_new(content_of_page(others[bank]), start);
        end
        if (round == 1) begin
          snoop.schedule(start + remap_offset - 1, 28'hF60_0000 + 28'(bank), candidate);
        end
        wait_result(pair[slot], status);
        if (round == 0) begin
          if (status !== 1'b1 || !scoreboard.page_remap_cycle.exists(pair[slot])) begin
            scoreboard.fail($sformatf("reference merge in bank %0d, slot %0d failed", bank, slot));
          end else begin
            remap_offset = scoreboard.page_remap_cycle[pair[slot]] - start;
          end
        end else if (scoreboard.page_first_cycle[pair[0]] == start && status !== 1'b0) begin
          scoreboard.fail($sformatf("candidate %07h in bank %0d, slot %0d written in the cycle before the remap was merged",
                                    candidate, bank, slot));
        end
        wait_quiet();
      end
    end
  end

  // Pages compare with pages and frames with frames
  for (int round = 0; round < 4; round++) begin
    page = send_new(content_of_page(base[(round + 4) % NUM_BANKS]));
    for (int step = 0; step < 20; step++) begin
      snoop.schedule(cycle + 2 + step * 8, frames[(round + 4) % NUM_BANKS], page);
    end
    expect_result(page, 1'b1, "write to the candidate's number as a page, and to the page's number as a frame");
    wait_quiet();
  end

  // First beat waiting for dm_ready: six merges hold the staging buffer
  for (int round = 0; round < 3; round++) begin
    responder.ready_low = 1'b1;
    for (int index = 0; index < STAGING_SLOTS; index++) begin
      void'(send_new(content_of_page(base[index / 2])));
    end
    // banks 0 to 2 hold the six merges, so with four banks only bank 3 is free
    page = send_new(content_of_page(base[(NUM_BANKS > 4) ? 4 + round : NUM_BANKS - 1]));
    while (!(dm_valid && !dm_ready && dm_addr == page)) @(posedge clk);
    if (round == 0) begin
      snoop.schedule(cycle + 3, page, world.frame_of_page(page));
    end else if (round == 1) begin
      snoop.accept_watch = page;
    end else begin
      snoop.decoys.push_back(page);
    end
    wait_cycles(30);
    responder.ready_low = 1'b0;
    expect_result(page, round == 2, "first beat written while it waited for dm_ready");
    snoop.accept_watch = '0;
    snoop.decoys.delete();
    wait_quiet();
  end
  check_counters("snoop");
endtask

// Write-breaks after replacement, flush, and at zero
task automatic test_breaks();
  content_t content_a;
  content_t content_b;
  content_t content_c;
  content_t content_z;
  logic [27:0] page_a;
  logic [27:0] page_a2;
  logic [27:0] page_b;
  logic [27:0] page_c;
  logic [27:0] page;
  logic [27:0] owner;
  logic [27:0] copy;
  logic [27:0] frame;
  logic [11:0] handle;
  logic status;
  int remap_offset;
  int start;

  set_enable(1'b1);
  responder.configure(66, 1, 1'b0, 1'b0);

  // A break after a replacement names the old frame and is dropped
  content_a = content_at(2, 8'h11, 24'h00_0A01);
  content_b = content_at(2, 8'h11, 24'h00_0B02);
  content_c = content_at(2, 8'h11, 24'h00_0C03);
  page_a = send_new(content_a);
  page_a2 = send_new(content_a);
  expect_result(page_a2, 1'b1, "A gets a second user");
  void'(host_write(page_a2));
  wait_quiet();
  page_b = send_new(content_b);
  page_c = send_new(content_c);
  expect_result(page_c, 1'b0, "C replaces A");
  void'(host_write(page_a));
  wait_quiet();
  page = send_new(content_c);
  expect_result(page, 1'b1, "copy of C after the stale break");
  page = send_new(content_b);
  expect_result(page, 1'b1, "copy of B");
  wait_quiet();

  // A miss into a bucket whose ways both have a count of 2 is not inserted
  content_z = content_at(2, 8'h11, 24'h00_0D04);
  page = send_new(content_z);
  expect_result(page, 1'b0, "miss into a bucket of counts 2");
  page = send_new(content_z);
  expect_result(page, 1'b0, "copy of an uninserted page");
  wait_quiet();

  // Breaks to zero invalidate the entry and abort both merges pinned to it, in every bank
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    logic [27:0] pinned [2];
    content_t old_content;
    old_content = content_in_bank(bank);
    owner = send_new(old_content);
    copy = send_new(old_content);
    expect_result(copy, 1'b1, "second user");
    responder.configure(200, 180, 1'b0, 1'b0);
    pinned[0] = send_new(old_content);
    pinned[1] = send_new(old_content);
    while (!scoreboard.page_accept_cycle.exists(pinned[1])) @(posedge clk);
    void'(host_write(copy, 1'b0));
    wait_cycles(4 + bank);
    void'(world.host_write(owner, random_content(), cycle));
    expect_result(pinned[0], 1'b0, "merge in slot 0 pinned to an entry broken to zero");
    expect_result(pinned[1], 1'b0, "merge in slot 1 pinned to an entry broken to zero");
    responder.configure(66, 1, 1'b0, 1'b0);
    wait_quiet();
    page = send_new(old_content);
    expect_result(page, 1'b0, "content of an entry broken to zero");
    wait_quiet();
  end

  // A break in the cycle after each remap
  owner = send_new(content_in_bank(6));
  wait_quiet();
  for (int round = 0; round < 3; round++) begin
    copy = send_new(content_of_page(owner));
    while (!scoreboard.page_remap_cycle.exists(copy)) @(posedge clk);
    void'(host_write(copy));
    wait_quiet();
  end
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "entry kept at count 1 by breaks after remaps");
  wait_quiet();

  // A break of the same handle around the cycle of a remap
  owner = send_new(content_in_bank(7));
  copy = send_new(content_of_page(owner));
  expect_result(copy, 1'b1, "second user of the bank 7 entry");
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "third user of the bank 7 entry");
  remap_offset = scoreboard.page_remap_cycle[page] - scoreboard.page_first_cycle[page];
  handle = scoreboard.page_remap_handle[page];
  frame = world.frame_of_page(owner);
  wait_quiet();
  for (int delta = -3; delta <= 1; delta++) begin
    start = cycle + 10;
    page = send_new(content_of_page(owner), start);
    world.queue_break(handle, frame, start + remap_offset + delta);
    wait_result(page, status);
    wait_quiet();
    page = send_new(content_of_page(owner));
    wait_result(page, status);
    wait_quiet();
  end

  // A break to zero for the handle of a merge, in every cycle from its request to the cycle
  // before its remap: never a remap
  wait_quiet();
  owner = send_new(content_in_bank(0));
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "reference merge for breaks to zero");
  remap_offset = scoreboard.page_remap_cycle[page] - scoreboard.page_last_cycle[page];
  wait_quiet();
  for (int delta = 8; delta < remap_offset; delta++) begin
    content_z = content_in_bank(delta % NUM_BANKS);
    owner = send_new(content_z);
    page = send_new(content_z);
    while (!scoreboard.page_last_cycle.exists(page)) @(posedge clk);
    fork
      automatic int at = scoreboard.page_last_cycle[page] + delta;
      automatic logic [27:0] frame_of_owner = world.frame_of_page(owner);
      automatic logic [63:0] value = world.residue_of(content_z);
      begin
        world.queue_break(handle_holding(residue_bank(value), residue_bucket(value), frame_of_owner), frame_of_owner, at);
      end
    join_none
    expect_result(page, 1'b0, "merge whose entry was broken to zero");
  end
  wait_quiet();

  // Breaks of another bucket of the same bank around a remap, which hold the bank from its update
  for (int delta = -4; delta <= 1; delta++) begin
    start = cycle + 10;
    page = send_new(content_of_page(owner), start);
    world.queue_break({handle[11:9], handle[8:1] ^ 8'h5A, 1'b0}, 28'h0FF_FFFF, start + remap_offset + delta);
    world.queue_break({handle[11:9], handle[8:1] ^ 8'hA5, 1'b1}, 28'h0FF_FFFE, start + remap_offset + delta + 1);
    wait_result(page, status);
    wait_quiet();
  end

  // Two breaks in a row into the bank of a probe: the probe waits for one of them at most
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    for (int delta = 2; delta <= 6; delta += 2) begin
      start = cycle + 10;
      page = send_new(content_in_bank(bank), start);
      world.queue_break({3'(bank), 8'($urandom), 1'b0}, 28'h0FF_FFF1, start + BEATS - 1 + delta);
      world.queue_break({3'(bank), 8'($urandom), 1'b1}, 28'h0FF_FFF2, start + BEATS - 1 + delta);
      world.queue_break({3'(bank), 8'($urandom), 1'b0}, 28'h0FF_FFF3, start + BEATS - 1 + delta);
      expect_result(page, 1'b0, "probe between breaks");
      if (scoreboard.page_first_cycle[page] == start && scoreboard.page_latency.exists(page) &&
          scoreboard.page_latency[page] > PROBE_WITH_ONE_BREAK) begin
        scoreboard.fail($sformatf("probe in bank %0d waited %0d cycles behind breaks", bank, scoreboard.page_latency[page]));
      end
      wait_quiet();
    end
  end

  // A break that writes its bucket, then a second break, into the bank of a probe. The first
  // break keeps the bank a cycle longer, so the second one is queued when the probe arbitrates
  // again, and a probe that lost to the first must win that arbitration.
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    for (int delta = 2; delta <= 4; delta++) begin
      owner = send_new(content_at(bank, 8'h33, 24'($urandom)));
      wait_quiet();
      frame = world.frame_of_page(owner);
      start = cycle + 10;
      page = send_new(content_at(bank, 8'h44, 24'($urandom)), start);
      world.queue_break(handle_holding(bank, 8'h33, frame), frame, start + BEATS - 1 + delta);
      world.queue_break({3'(bank), 8'h55, 1'b1}, 28'h0FF_FFF4, start + BEATS - 1 + delta);
      expect_result(page, 1'b0, "probe between a written break and another");
      if (scoreboard.page_first_cycle[page] == start && scoreboard.page_latency.exists(page) &&
          scoreboard.page_latency[page] > PROBE_WITH_WRITTEN_BREAK) begin
        scoreboard.fail($sformatf("probe in bank %0d waited %0d cycles behind a written break", bank,
                                  scoreboard.page_latency[page]));
      end
      wait_quiet();
    end
  end

  // Breaks into the bank of a probe in the cycles before it arbitrates. The page needs a bucket
  // that takes an insert, and with four banks bank 3 also holds the entries steered to bank 7.
  for (int delta = 0; delta <= 6; delta++) begin
    int bucket;
    do begin
      bucket = int'($urandom % BUCKETS);
    end while (scoreboard.table_mirror[3][bucket][0].count >= 10'd2 && scoreboard.table_mirror[3][bucket][1].count >= 10'd2);
    content_z = content_at(3, bucket, 24'($urandom));
    start = cycle + 10;
    page = send_new(content_z, start);
    world.queue_break({3'd3, 8'(delta * 17), 1'b0}, 28'h0FF_FFF0, start + BEATS - 1 + delta);
    expect_result(page, 1'b0, "probe next to a break");
    page = send_new(content_z);
    expect_result(page, 1'b1, "copy of the page probed next to a break");
    wait_quiet();
  end

  // A flush in each phase of a merge, then a break of the merged entry. Both slots of the bank
  // merge, and both probes are done before the flush, whose walk may meet a probe either way.
  for (int phase = 0; phase < 10; phase++) begin
    logic [27:0] second;
    owner = send_new(content_in_bank(phase % NUM_BANKS));
    wait_quiet();
    if (phase == 0) responder.ready_low = 1'b1;
    copy = send_new(content_of_page(owner));
    second = send_new(content_of_page(owner));
    if (phase == 0) begin
      while (!scoreboard.page_last_cycle.exists(second)) @(posedge clk);
      wait_cycles(12);
      fork
        begin
          wait_cycles(20);
          responder.ready_low = 1'b0;
        end
      join_none
    end else begin
      while (!scoreboard.page_accept_cycle.exists(second)) @(posedge clk);
      wait_cycles(phase < 3 ? phase * 20 : 58 + phase * 2);
    end
    flush_table();
    wait_result(copy, status);
    wait_quiet();
    page = send_new(content_of_page(owner));
    wait_result(page, status);
    wait_quiet();
    void'(host_write(copy));
    void'(host_write(owner));
    void'(host_write(page));
    wait_quiet();
  end

  // Breaks that name no entry
  for (int round = 0; round < 4; round++) begin
    world.queue_break(12'($urandom), 28'($urandom), cycle + 1);
  end
  wait_quiet();
  check_counters("breaks");
endtask

// MERGES_ABORTED and HITS_UNMERGED once the engine is quiet
task automatic read_abort_counters(output logic [31:0] aborted, output logic [31:0] hits);
  wait_quiet();
  reg_read(REG_MERGES_ABORTED, aborted);
  reg_read(REG_HITS_UNMERGED, hits);
endtask

task automatic expect_aborts(input string what, input int count, input logic [31:0] aborted_before,
                             input logic [31:0] hits_before);
  logic [31:0] aborted;
  logic [31:0] hits;
  read_abort_counters(aborted, hits);
  if (aborted - aborted_before != 32'(count) || hits != hits_before) begin
    scoreboard.fail($sformatf("%s: MERGES_ABORTED rose by %0d and HITS_UNMERGED by %0d, expected %0d and 0", what,
                              aborted - aborted_before, hits - hits_before, count));
  end
endtask

// Aborts in every cycle of a verify, then the same tag for a page equal to the old candidate
task automatic test_abort();
  localparam int PROBE_LATENCY = 8;
  logic [27:0] owner;
  logic [27:0] blocker_owner;
  logic [27:0] blocker;
  logic [27:0] page;
  logic [27:0] candidate;
  logic [27:0] reuses [$];
  logic [31:0] aborted_before;
  logic [31:0] hits_before;
  int offsets [$];
  content_t content;
  logic status;
  int bank;
  int last;
  int start;
  int latency;
  int delayed;
  int write_offsets [4] = '{0, 6, 7, 8};

  set_enable(1'b1);
  responder.configure(100, 30, 1'b0, 1'b1);
  for (int offset = -1; offset <= 94; offset++) begin
    bank = (offset + 1) % NUM_BANKS;
    content = content_in_bank(bank);
    owner = send_new(content);
    if (offset % 16 == 3) begin
      // the other slot of the bank is held by a slow merge, so only the draining slot is left
      wait_quiet();
      blocker_owner = send_new(content_in_bank(bank));
      responder.slow_frames[world.frame_of_page(blocker_owner)] = 130;
      blocker = send_new(content_of_page(blocker_owner));
      while (!scoreboard.page_accept_cycle.exists(blocker)) @(posedge clk);
    end
    page = send_new(content);
    reuses.push_back(send_new(content));
    offsets.push_back(offset);
    while (!scoreboard.page_last_cycle.exists(page)) @(posedge clk);
    last = scoreboard.page_last_cycle[page];

    // the owner's frame is written in place: no break, since the entry never had a second user
    fork
      automatic int at = last + 8 + offset;
      automatic logic [27:0] written = owner;
      automatic logic [27:0] owner_frame = world.frame_of_page(owner);
      begin
        while (cycle < at - 1) @(posedge clk);
        void'(world.host_write(written, random_content(), cycle));
        snoop.schedule(at, written, owner_frame);
      end
    join_none
  end
  // A verify mismatch in both slots of each bank, between matches in both slots of another bank
  responder.configure(100, 30, 1'b0, 1'b1);
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    logic [27:0] stale;
    logic [27:0] fine;
    logic [27:0] pair [2];
    content_t old_content;
    old_content = content_in_bank(bank);
    stale = send_new(old_content);
    fine = send_new(content_in_bank(bank ^ 2));
    wait_quiet();
    void'(host_write(stale));
    wait_quiet();
    for (int step = 0; step < 3; step++) begin
      for (int index = 0; index < 2; index++) begin
        pair[index] = send_new(step == 1 ? old_content : content_of_page(fine));
      end
      for (int index = 0; index < 2; index++) begin
        expect_result(pair[index], step != 1, step == 1 ? "copy of rewritten content" : "copy beside mismatches");
      end
      wait_quiet();
    end
  end

  // A merge aborted in L+7 or L+8 while its request waits on the port, then a second hit in the
  // bank: the old read is served after all, and its beats never count for the new merge
  responder.configure(130, 40, 1'b0, 1'b1);
  for (int round = 0; round < 4; round++) begin
    logic [27:0] second;
    owner = send_new(content_in_bank(4 + round));
    wait_quiet();
    responder.ready_low = 1'b1;
    page = send_new(content_of_page(owner));
    // a probe during the flush walk may see its bucket either way, so the flush rounds have none
    if (round < 2) second = send_new(content_of_page(owner));
    while (!scoreboard.page_last_cycle.exists(page)) @(posedge clk);
    last = scoreboard.page_last_cycle[page];
    if (round < 2) begin
      snoop.schedule(last + 7 + round, page, 28'hEB0_0000);
      while (!scoreboard.page_last_cycle.exists(second)) @(posedge clk);
    end else begin
      while (cycle < last + 7 + round - 2 - 6) @(posedge clk);
      reg_write(REG_CONTROL, 32'd3);
    end
    wait_cycles(12);
    responder.ready_low = 1'b0;
    expect_result(page, 1'b0, "merge aborted with its request on the port");
    if (round < 2) begin
      wait_result(second, status);
      if (status !== 1'b1) scoreboard.fail("second merge after an aborted request did not merge");
    end else begin
      wait_flush_done();
    end
    wait_quiet();
  end
  responder.configure(100, 30, 1'b0, 1'b1);

  // A merge still waiting for the request register is aborted and frees its tag at once
  wait_quiet();
  for (int round = 0; round < 3; round++) begin
    responder.ready_low = 1'b1;
    owner = send_new(content_in_bank(2));
    blocker_owner = send_new(content_in_bank(3));
    wait_quiet();
    blocker = send_new(content_of_page(owner));
    page = send_new(content_of_page(blocker_owner));
    while (!scoreboard.page_last_cycle.exists(page)) @(posedge clk);
    wait_cycles(12 + round * 5);
    snoop.schedule(cycle + 1, page, 28'hEA0_0000);
    expect_result(page, 1'b0, "merge aborted while its request waited for the register");
    responder.ready_low = 1'b0;
    expect_result(blocker, 1'b1, "merge whose request held the register");
    page = send_new(content_of_page(blocker_owner));
    expect_result(page, 1'b1, "merge on the freed tag");
    wait_quiet();
  end

  // A page written three cycles before its allocation edge gets no verify request. Its slot
  // aborts at once, so the page completes unmerged three cycles after the edge, counted as an
  // aborted merge, and the next copy takes the same tag. Without contention the edge ends L+7.
  // Behind a break in its bank it comes later, and a reference merge with the same timing
  // finds it.
  delayed = 0;
  for (int round = 0; round < 5; round++) begin
    logic [27:0] next_copy;
    int delta;
    int bucket;
    delta = (round < 2) ? -1 : round - 1;
    content = content_in_bank(round);
    bank = residue_bank(world.residue_of(content));
    bucket = residue_bucket(world.residue_of(content));
    owner = send_new(content);
    wait_quiet();
    latency = PROBE_LATENCY;
    if (delta >= 0) begin
      start = cycle + 10;
      page = send_new(content, start);
      world.queue_break({3'(bank), 8'(bucket) ^ 8'h80, 1'b0}, 28'h0FF_FFF6, start + BEATS - 1 + delta);
      expect_result(page, 1'b1, "reference merge behind a break");
      if (scoreboard.page_request_cycle.exists(page)) begin
        latency = scoreboard.page_request_cycle[page] - scoreboard.page_last_cycle[page];
      end
      if (latency > PROBE_LATENCY) delayed++;
    end
    read_abort_counters(aborted_before, hits_before);
    start = cycle + 10;
    page = send_new(content, start);
    next_copy = send_new(content);
    if (delta >= 0) begin
      world.queue_break({3'(bank), 8'(bucket) ^ 8'h80, 1'b0}, 28'h0FF_FFF6, start + BEATS - 1 + delta);
    end
    snoop.schedule(start + BEATS - 1 + latency - 4, page, world.frame_of_page(page));
    expect_result(page, 1'b0, "page written three cycles before its allocation");
    if (scoreboard.page_first_cycle[page] == start) begin
      if (scoreboard.page_request_cycle.exists(page)) begin
        scoreboard.fail($sformatf("verify request in L+%0d for a page written in L+%0d, three cycles before its allocation",
                                  scoreboard.page_request_cycle[page] - scoreboard.page_last_cycle[page], latency - 4));
      end
      if (scoreboard.page_done_cycle[page] - scoreboard.page_last_cycle[page] != latency + 2) begin
        scoreboard.fail($sformatf("page written in L+%0d, three cycles before its allocation, completed in L+%0d, expected L+%0d",
                                  latency - 4, scoreboard.page_done_cycle[page] - scoreboard.page_last_cycle[page],
                                  latency + 2));
      end
    end
    expect_result(next_copy, 1'b1, "copy after a merge aborted at its allocation");
    if (scoreboard.page_request_tag.exists(next_copy) && scoreboard.page_request_tag[next_copy] != 4'(bank * 2)) begin
      scoreboard.fail($sformatf("copy after a merge aborted at its allocation took tag %0d, so tag %0d was not free",
                                scoreboard.page_request_tag[next_copy], bank * 2));
    end
    expect_aborts("page written three cycles before its allocation", 1, aborted_before, hits_before);
  end
  if (delayed == 0) begin
    scoreboard.fail("bench: no break delayed a probe behind it");
  end

  // A merge that waits for the held request register while its candidate is written in cycle
  // t (L+6 to L+8), and the register free again from one of L+9 to L+12: its request is never
  // shown from t+4 on. Without the write (offset 0) the request comes and the page merges.
  foreach (write_offsets[choice]) begin
    for (int ready_at = 9; ready_at <= 12; ready_at++) begin
      int written_at;
      written_at = write_offsets[choice];
      owner = send_new(content_in_bank(2));
      blocker_owner = send_new(content_in_bank(3));
      candidate = world.frame_of_page(blocker_owner);
      read_abort_counters(aborted_before, hits_before);
      responder.ready_low = 1'b1;
      blocker = send_new(content_of_page(owner));
      page = send_new(content_of_page(blocker_owner));
      while (!scoreboard.page_last_cycle.exists(page)) @(posedge clk);
      last = scoreboard.page_last_cycle[page];
      if (written_at > 0) begin
        while (cycle < last + written_at - 1) @(posedge clk);
        void'(world.host_write(blocker_owner, random_content(), cycle));
        snoop.schedule(last + written_at, blocker_owner, candidate);
      end
      while (cycle < last + ready_at - 1) @(posedge clk);
      responder.ready_low = 1'b0;
      expect_result(page, written_at == 0, written_at > 0 ? "merge whose candidate was written while it waited"
                                                           : "merge that waited for the request register");
      if (written_at > 0 && scoreboard.page_request_cycle.exists(page) &&
          scoreboard.page_request_cycle[page] >= last + written_at + 4) begin
        scoreboard.fail($sformatf("candidate written in L+%0d, register free in L+%0d: request shown in L+%0d",
                                  written_at, ready_at, scoreboard.page_request_cycle[page] - last));
      end
      if (written_at == 0 && ready_at == 9 && scoreboard.page_request_cycle.exists(page)) begin
        $display("abort: request of a merge that waited for the register in L+%0d", scoreboard.page_request_cycle[page] - last);
      end
      expect_result(blocker, 1'b1, "merge whose request held the register");
      expect_aborts("candidate written while the merge waited", written_at > 0, aborted_before, hits_before);
    end
  end

  foreach (reuses[index]) begin
    wait_result(reuses[index], status);
    if (status !== 1'b0) begin
      scoreboard.fail($sformatf("abort at request + %0d: copy of the old content merged onto the rewritten frame",
                                offsets[index]));
    end
  end
  wait_quiet();
  check_counters("abort");
endtask

// 1,100 copies of the all-zero page: the count stops at 1023, and breaks release it again
task automatic test_saturate();
  localparam int COPIES = 1100;
  logic [27:0] first;
  logic [27:0] owners [WAYS];
  logic [23:0] tag;
  int bucket;
  logic [27:0] page;
  logic [27:0] copies [$];
  logic [27:0] sharers [$];
  logic [11:0] handle;
  logic [31:0] applied_before;
  logic [31:0] applied_after;
  logic [31:0] inserted_before;
  logic [31:0] inserted_after;
  logic [31:0] hits_before;
  logic [31:0] hits_after;
  logic status;
  int merged;

  watchdog_cycles = 260000;
  set_enable(1'b1);
  responder.configure(70, 1, 1'b0, 1'b0);
  first = send_new(zero_content());
  for (int index = 0; index < COPIES; index++) begin
    copies.push_back(send_new(zero_content()));
  end
  merged = 0;
  foreach (copies[index]) begin
    wait_result(copies[index], status, 90000);
    if (status === 1'b1) begin
      merged++;
      sharers.push_back(copies[index]);
    end
    if (status !== 1'(index < SHARE_LIMIT - 1)) begin
      scoreboard.fail($sformatf("zero copy %0d completed with status %0d", index, status));
    end
  end
  $display("saturate: %0d of %0d copies merged", merged, COPIES);
  handle = make_handle(0, 0, 0);
  if (scoreboard.entry_count(handle) != SHARE_LIMIT) begin
    scoreboard.fail($sformatf("bench: zero entry count %0d", scoreboard.entry_count(handle)));
  end

  // One sharer leaves by copy-on-write: its break takes the count to 1022, so the next copy
  // merges and the one after it is saturated again
  reg_read(REG_BREAKS_APPLIED, applied_before);
  void'(host_write(sharers.pop_front()));
  wait_quiet();
  page = send_new(zero_content());
  expect_result(page, 1'b1, "copy after a break of a saturated entry");
  if (scoreboard.page_status.exists(page) && scoreboard.page_status[page]) sharers.push_back(page);
  page = send_new(zero_content());
  expect_result(page, 1'b0, "copy at a count of 1023 again");

  // Every sharer leaves, so the count falls to 1, the flush clears the entry and the next copy
  // is inserted
  foreach (sharers[index]) begin
    void'(host_write(sharers[index]));
  end
  wait_quiet();
  reg_read(REG_BREAKS_APPLIED, applied_after);
  if (applied_after - applied_before != 32'(sharers.size() + 1)) begin
    scoreboard.fail($sformatf("BREAKS_APPLIED rose by %0d for %0d sharers leaving", applied_after - applied_before,
                              sharers.size() + 1));
  end
  if (scoreboard.entry_count(handle) != 1) begin
    scoreboard.fail($sformatf("bench: zero entry count %0d after every sharer left", scoreboard.entry_count(handle)));
  end
  flush_table();
  reg_read(REG_PAGES_INSERTED, inserted_before);
  reg_read(REG_HITS_UNMERGED, hits_before);
  page = send_new(zero_content());
  expect_result(page, 1'b0, "zero page after the flush");
  wait_quiet();
  reg_read(REG_PAGES_INSERTED, inserted_after);
  reg_read(REG_HITS_UNMERGED, hits_after);
  if (inserted_after - inserted_before != 32'd1 || hits_after != hits_before) begin
    scoreboard.fail($sformatf("zero page after the flush: PAGES_INSERTED rose by %0d and HITS_UNMERGED by %0d, expected 1 and 0",
                              inserted_after - inserted_before, hits_after - hits_before));
  end
  page = send_new(zero_content());
  expect_result(page, 1'b1, "copy of the zero page inserted after the flush");

  // Both ways of one bucket in bank 2 up to the limit. The last copies go one at a time, so no
  // other merge pins the entry when they are probed.
  do begin
    bucket = int'($urandom % BUCKETS);
  end while (scoreboard.table_mirror[2][bucket][0].valid || scoreboard.table_mirror[2][bucket][1].valid);
  tag = 24'($urandom);
  for (int way = 0; way < WAYS; way++) begin
    owners[way] = send_new(content_at(2, bucket, tag ^ 24'(way)));
    expect_result(owners[way], 1'b0, "bank 2 entry inserted");
  end
  for (int way = 0; way < WAYS; way++) begin
    copies.delete();
    for (int index = 0; index < SHARE_LIMIT - 3; index++) begin
      copies.push_back(send_new(content_of_page(owners[way])));
    end
    foreach (copies[index]) begin
      expect_result(copies[index], 1'b1, $sformatf("bank 2 way %0d copy %0d", way, index));
    end
    for (int index = 0; index < 3; index++) begin
      wait_quiet();
      page = send_new(content_of_page(owners[way]));
      expect_result(page, 1'(index < 2), $sformatf("bank 2 way %0d copy at a count of %0d", way, SHARE_LIMIT - 2 + index));
    end
    if (scoreboard.entry_count(make_handle(2, bucket, way)) != SHARE_LIMIT) begin
      scoreboard.fail($sformatf("bench: bank 2 way %0d count %0d", way, scoreboard.entry_count(make_handle(2, bucket, way))));
    end
  end
  check_counters("saturate");
endtask

// Each reset alone and together, in traffic and in transfers between the clocks
task automatic test_resets();
  logic [27:0] owner;
  logic [27:0] page;
  logic [27:0] held;
  logic [27:0] copies [$];
  logic [31:0] data;
  content_t content;
  logic status;
  int transfer;
  int flush_cycles;
  int start;
  int status_code;

  set_enable(1'b1);
  responder.configure(200, 136, 1'b0, 1'b0);
  snoop.background_percent = 5;

  // rst_n alone in traffic, with a first beat and a break held through it
  for (int round = 0; round < 3; round++) begin
    content = random_content();
    owner = send_new(content);
    for (int index = 0; index < 4; index++) void'(send_new(content_of_page(owner)));
    wait_cycles(150 + round * 97);
    fork
      pulse_rst(5);
      begin
        while (rst_n) @(posedge clk);
        wait_cycles(3);
        demotion.abandon();
        held = send_new(random_content());
        world.queue_break(12'h001, 28'h800_0001, cycle + 1);
      end
    join
    wait_init();
    expect_result(held, 1'b0, "first beat offered through the clk reset");
    wait_quiet();
    page = send_new(content_of_page(held));
    expect_result(page, 1'b0, "content of the page offered through the reset, not inserted");
    page = send_new(content);
    expect_result(page, 1'b0, "content of an old merge after the table clear");
    page = send_new(content);
    expect_result(page, 1'b1, "copy of it");
    check_counters("after rst_n");
  end

  // A first beat offered from each cycle around the end of rst_n. Offered by the first cycle out
  // of reset, it counts as written, so the page is not inserted and its copy misses.
  for (int round = 0; round < 5; round++) begin
    wait_quiet();
    content = random_content();
    @(posedge clk);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    #(4 * period_ns);
    rst_n = 1'b1;
    start = cycle + 1 + round;
    held = send_new(content, start);
    wait_init();
    wait_result(held, status);
    page = send_new(content);
    wait_result(page, status);
    if (start <= scoreboard.release_cycle && status !== 1'b0) begin
      scoreboard.fail($sformatf("first beat offered in cycle %0d, with the clk domain out of reset from cycle %0d, not counted as written",
                                start, scoreboard.release_cycle));
    end
  end
  wait_quiet();

  // rst_n falling around a remap whose page was written in the cycle before it
  responder.configure(66, 1, 1'b0, 1'b0);
  owner = send_new(content_in_bank(5));
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "reference merge before the reset cases");
  transfer = scoreboard.page_remap_cycle[page] - scoreboard.page_first_cycle[page];
  wait_quiet();
  for (int round = 0; round < 6; round++) begin
    owner = send_new(content_in_bank(5));
    wait_quiet();
    start = cycle + 10;
    page = send_new(content_of_page(owner), start);
    snoop.schedule(start + transfer - 1, page, world.frame_of_page(page));
    while (cycle < start + transfer - 4 + round / 2) @(posedge clk);
    #(((round % 2) * 300 + 20) * 0.001);
    rst_n = 1'b0;
    #(4 * period_ns);
    rst_n = 1'b1;
    wait_init();
    wait_quiet();
  end
  responder.configure(200, 136, 1'b0, 1'b0);

  // A merge, rst_n alone, then the sharers come back: the count restarts at 1 and the breaks of
  // both sharers end at an invalid entry
  responder.configure(66, 1, 1'b0, 1'b0);
  owner = send_new(content_in_bank(6));
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "merge before the reset");
  wait_quiet();
  pulse_rst(5);
  wait_init();
  send_again(owner);
  expect_result(owner, 1'b0, "sharer inserted again after the reset");
  void'(host_write(page));
  wait_quiet();
  void'(host_write(owner));
  wait_quiet();
  held = send_new(content_of_page(page));
  expect_result(held, 1'b0, "content after both sharers left");
  responder.configure(200, 136, 1'b0, 1'b0);

  // rst_n with every merge slot's verify outstanding; owed beats arrive after the release
  responder.configure(200, 180, 1'b0, 1'b0);
  responder.paused = 1'b1;
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    owner = send_new(content_in_bank(bank));
    copies.push_back(owner);
  end
  wait_quiet();
  for (int index = 0; index < 2 * NUM_BANKS; index++) begin
    page = send_new(content_of_page(copies[index % NUM_BANKS]));
    while (!scoreboard.page_accept_cycle.exists(page)) @(posedge clk);
    snoop.schedule(cycle + 1, page, world.frame_of_page(page));
    while (!scoreboard.page_status.exists(page)) @(posedge clk);
  end
  wait_cycles(20);
  if (responder.outstanding() != 2 * NUM_BANKS) begin
    scoreboard.fail($sformatf("bench: %0d verifies outstanding, expected %0d", responder.outstanding(), 2 * NUM_BANKS));
  end
  content = content_of_page(copies[0]);
  pulse_rst(5);
  wait_cycles(6);
  responder.restart_all(cycle, 190);
  responder.interleave = 1'b1;
  responder.paused = 1'b0;
  fork
    begin
      wait_cycles(190);
      responder.drop_all();
    end
  join_none
  held = send_new(content);
  wait_init();
  expect_result(held, 1'b0, "old merge content offered during the table clear, owed beats arriving");
  page = send_new(content);
  expect_result(page, 1'b1, "copy of the page first offered during the table clear");
  page = send_new(content);
  expect_result(page, 1'b1, "copy, verified after the owed beats");
  responder.configure(200, 136, 1'b0, 1'b0);
  wait_quiet();
  check_counters("after rst_n with verifies outstanding");

  // cfg_rst_n alone in traffic: a read offered through it, and enable back to zero
  owner = send_new(random_content());
  for (int index = 0; index < 3; index++) void'(send_new(content_of_page(owner)));
  wait_cycles(100);
  fork
    pulse_cfg_rst(4);
    begin
      while (cfg_rst_n) @(posedge clk);
      wait_cycles(3);
      axil.read(REG_ID, data, status_code, 1'b1);
      if (data != ID_VALUE) scoreboard.fail($sformatf("ID read offered through a cfg reset gives %08h", data));
    end
  join
  enable_shadow = 1'b0;
  reg_read(REG_CONTROL, data);
  if (data != 32'd0) scoreboard.fail($sformatf("CONTROL after cfg_rst_n reads %08h", data));
  wait_quiet();
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b0, "copy while disabled by cfg_rst_n");
  set_enable(1'b1);
  page = send_new(content_of_page(owner));
  expect_result(page, 1'b1, "copy after enable");
  wait_quiet();

  // Both at their minimum length together
  fork
    pulse_rst(5);
    pulse_cfg_rst(4);
  join
  wait_init();
  enable_shadow = 1'b0;

  // Each reset in each cycle of a CONTROL write
  for (int kind = 0; kind < 2; kind++) begin
    for (transfer = 0; transfer < 14; transfer++) begin
      set_enable(1'b0);
      fork
        axil.write(REG_CONTROL, 32'd1, 4'h1, status_code);
        begin
          wait_cycles(transfer);
          if (kind == 0) pulse_rst(5);
          else pulse_cfg_rst(4);
        end
      join
      if (kind == 0) wait_init();
      wait_cycles(10);
      reg_read(REG_CONTROL, data);
      if (kind == 0 && data != 32'd1) scoreboard.fail($sformatf("rst_n %0d cycles into a CONTROL write: CONTROL reads %08h", transfer, data));
      if (kind == 1 && data != 32'd0) scoreboard.fail($sformatf("cfg_rst_n %0d cycles into a CONTROL write: CONTROL reads %08h", transfer, data));
    end
  end
  set_enable(1'b1);

  // Reference flush length
  start = cycle;
  flush_table();
  flush_cycles = cycle - start;
  $display("resets: flush of an empty table takes about %0d cycles", flush_cycles);

  // Each reset in the cycles where the flush request and its acknowledge cross
  for (int kind = 0; kind < 2; kind++) begin
    for (transfer = 0; transfer < 12; transfer++) begin
      fork
        axil.write(REG_CONTROL, 32'd3, 4'h1, status_code);
        begin
          wait_cycles(transfer < 8 ? transfer : flush_cycles - 24 + 2 * transfer);
          if (kind == 0) pulse_rst(5);
          else pulse_cfg_rst(4);
        end
      join
      if (kind == 0) wait_init();
      start = cycle;
      do begin
        reg_read(REG_CONTROL, data);
      end while (data[1] && cycle - start < 4 * flush_cycles + 2000);
      if (data[1]) scoreboard.fail($sformatf("flush hangs after a reset %0d cycles into it", transfer));
      enable_shadow = (kind == 0);
      flush_table();
      if (transfer % 4 == 3) begin
        set_enable(1'b1);
        page = send_new(random_content());
        expect_result(page, 1'b0, "page after a reset in a flush");
        page = send_new(content_of_page(page));
        expect_result(page, 1'b1, "copy after a reset in a flush");
        wait_quiet();
      end
    end
  end
  check_counters("resets");
endtask

// Every register, enable, flush and counters
task automatic test_csr();
  logic [27:0] unique_page;
  logic [27:0] merged_page;
  logic [27:0] page;
  logic [31:0] data;
  logic [11:0] unmapped [6];
  logic status;

  axil.random_timing = 1'b1;
  reg_read(REG_ID, data);
  reg_read(REG_CONTROL, data);
  if (data != 32'd0) scoreboard.fail($sformatf("CONTROL after reset reads %08h", data));
  reg_read(REG_STATUS, data);
  if (data != 32'(NUM_BANKS) << 16) scoreboard.fail($sformatf("STATUS after init reads %08h", data));
  unmapped[0] = 12'h00C;
  unmapped[1] = 12'h034;
  unmapped[2] = 12'h040;
  unmapped[3] = 12'h800;
  unmapped[4] = 12'hFFC;
  unmapped[5] = 12'h03C;
  foreach (unmapped[index]) begin
    reg_read(unmapped[index], data);
    reg_write(unmapped[index], 32'hFFFF_FFFF);
  end

  // Writes that change nothing
  reg_write(REG_CONTROL, 32'h0000_0001, 4'h0);
  reg_read(REG_CONTROL, data);
  if (data != 32'd0) scoreboard.fail("CONTROL write with no strobe took effect");
  reg_write(REG_ID, 32'h1234_5678);
  reg_write(REG_PAGES_IN, 32'h1234_5678);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  reg_read(REG_ID, data);
  reg_read(REG_PAGES_IN, data);
  if (data != 32'd0) scoreboard.fail($sformatf("PAGES_IN reads %08h after a write", data));
  reg_write(REG_CONTROL, 32'hFFFF_FFF1, 4'h1);
  reg_read(REG_CONTROL, data);
  if (data != 32'd1) scoreboard.fail($sformatf("CONTROL reads %08h after writing enable", data));
  enable_shadow = 1'b1;
  wait_cycles(16);

  // Disabled pages are probed and never merged or inserted
  set_enable(1'b0);
  unique_page = send_new(random_content());
  expect_result(unique_page, 1'b0, "disabled");
  set_enable(1'b1);
  page = send_new(content_of_page(unique_page));
  expect_result(page, 1'b0, "first insert after enable");
  merged_page = send_new(content_of_page(unique_page));
  expect_result(merged_page, 1'b1, "merge after enable");
  set_enable(1'b0);
  page = send_new(content_of_page(unique_page));
  expect_result(page, 1'b0, "copy while disabled");
  set_enable(1'b1);

  // CONTROL written with the address and data channels in random order
  for (int round = 0; round < 24; round++) begin
    logic on;
    on = 1'($urandom);
    reg_write(REG_CONTROL, (32'($urandom) & 32'hFFFF_FFFC) | 32'(on), 4'h1 | 4'($urandom));
    reg_read(REG_CONTROL, data);
    if (data != {31'd0, on}) scoreboard.fail($sformatf("CONTROL reads %08h after writing enable %0d", data, on));
  end
  reg_write(REG_CONTROL, 32'd1);
  wait_cycles(16);

  // Enable as sampled at the first beat, whatever it becomes during the page
  page = send_new(content_of_page(unique_page));
  while (!scoreboard.page_first_cycle.exists(page)) @(posedge clk);
  reg_write(REG_CONTROL, 32'd0);
  expect_result(page, 1'b1, "enable cleared during a page that started enabled");
  wait_cycles(16);
  page = send_new(content_of_page(unique_page));
  while (!scoreboard.page_first_cycle.exists(page)) @(posedge clk);
  reg_write(REG_CONTROL, 32'd1);
  expect_result(page, 1'b0, "enable set during a page that started disabled");
  wait_cycles(16);

  // Status while pages move
  responder.configure(200, 136, 1'b1, 1'b0);
  for (int index = 0; index < 6; index++) begin
    void'(send_new(index % 2 == 0 ? random_content() : content_of_page(unique_page)));
  end
  for (int index = 0; index < 12; index++) begin
    reg_read(REG_STATUS, data);
  end
  wait_quiet();

  // Flush clears entries with a count of 1 and keeps those with 2
  unique_page = send_new(random_content());
  expect_result(unique_page, 1'b0, "unique before the flush");
  reg_write(REG_CONTROL, 32'd3);
  reg_read(REG_CONTROL, data);
  if (data[1] !== 1'b1) scoreboard.fail("CONTROL flush bit reads 0 while the flush runs");
  reg_read(REG_STATUS, data);
  if (data[1] !== 1'b1) scoreboard.fail("STATUS flush_busy reads 0 while the flush runs");
  do begin
    reg_read(REG_CONTROL, data);
  end while (data[1]);
  page = send_new(content_of_page(unique_page));
  expect_result(page, 1'b0, "content of count 1 after the flush");
  page = send_new(content_of_page(merged_page));
  expect_result(page, 1'b1, "content of count 2 after the flush");
  check_counters("csr");

  // Init busy after rst_n, and counters cleared by it
  pulse_rst(5);
  wait_cycles(8);
  reg_read(REG_STATUS, data);
  if (data[0] !== 1'b1) scoreboard.fail("STATUS init_busy reads 0 during the table clear");
  wait_init();
  for (int index = 0; index < 9; index++) begin
    reg_read(12'h010 + 12'(index * 4), data);
    if (data != 32'd0) scoreboard.fail($sformatf("counter at %03h reads %0d after rst_n", 12'h010 + 12'(index * 4), data));
  end
  reg_read(REG_CONTROL, data);
  if (data != 32'd1) scoreboard.fail($sformatf("CONTROL reads %08h after rst_n alone", data));
  page = send_new(random_content());
  expect_result(page, 1'b0, "page after rst_n");
  check_counters("csr after rst_n");
endtask

// The read-return bus alone, through resets of both other domains
task automatic test_passthrough();
  int checks;
  checks = passthrough.checks;
  wait_cycles(1500);
  pulse_rst(6);
  wait_cycles(700);
  pulse_cfg_rst(5);
  wait_cycles(1500);
  if (passthrough.checks - checks < 3000) begin
    scoreboard.fail($sformatf("pass-through checked only %0d words", passthrough.checks - checks));
  end
  wait_init();
endtask

// Random mix of everything
task automatic test_mixed();
  logic [27:0] known [$];
  logic [27:0] merged [$];
  logic [27:0] page;
  int choice;
  int pages;
  int latency;

  pages = 320;
  set_enable(1'b1);
  snoop.background_percent = 8;
  world.break_guard_cycles = 16;
  world.break_gap_percent = 30;
  scoreboard.strict_latency = 1'b0;
  for (int round = 0; round < 4; round++) begin
    latency = 70 + int'($urandom % 131);
    responder.configure(latency, 1 + int'($urandom % (latency - 65)), 1'($urandom), 1'($urandom));
    responder.ready_percent = 60 + int'($urandom % 41);
    for (int index = 0; index < pages / 4; index++) begin
      choice = int'($urandom % 100);
      if (known.size() < 3 || choice < 35) begin
        page = send_new(random_content(), 0, BEATS - 1, ($urandom % 4 == 0) ? 20 : 0);
        known.push_back(page);
      end else if (choice < 75) begin
        page = send_new(content_of_page(known[$urandom % known.size()]));
        merged.push_back(page);
      end else if (choice < 82) begin
        void'(send_new(zero_content()));
      end else if (choice < 86) begin
        void'(send_new(content_of_page(known[$urandom % known.size()]), 0, int'($urandom % 64)));
      end else begin
        page = known[$urandom % known.size()];
        if (!scoreboard.page_status.exists(page)) begin
          void'(send_new(random_content()));
        end else begin
          send_again(page);
        end
      end
      if ($urandom % 8 == 0 && merged.size() > 0) begin
        page = merged[$urandom % merged.size()];
        if (scoreboard.page_status.exists(page) && scoreboard.page_status[page]) begin
          void'(host_write(page));
        end
      end
      if ($urandom % 10 == 0) begin
        world.queue_break(12'($urandom), world.frame_of_page(known[$urandom % known.size()]), cycle + 1);
      end
      if ($urandom % 6 == 0 && demotion.beats_left() > 16) begin
        snoop.schedule(cycle + 1, demotion.current_addr(), 28'hE80_0000);
      end
      if ($urandom % 6 == 0) begin
        page = scoreboard.merging_page();
        if (page != '0) snoop.schedule(cycle + 1, page, 28'hE90_0000);
      end
      while (demotion.queue.size() > 1) @(posedge clk);
    end
    wait_quiet();
    if (round == 1) flush_table();
    if (round == 2) begin
      set_enable(1'b0);
      for (int index = 0; index < 4; index++) begin
        void'(send_new(content_of_page(known[$urandom % known.size()])));
      end
      wait_quiet();
      set_enable(1'b1);
    end
  end
  check_counters("mixed");
endtask
