`timescale 1ns/1ps
// Top-level testbench of the deduplication engine
module dedup_engine_tb;
  import dedup_tb_pkg::*;

  localparam realtime SETTLE = 0.001ns;

  // Probe result latency behind the rest of one bank operation and one lost arbitration, and
  // the same when the operation in the bank writes its bucket
  localparam int PROBE_WITH_ONE_BREAK = 13;
  localparam int PROBE_WITH_WRITTEN_BREAK = 14;

  // Clocks and resets
  logic clk;
  logic cfg_clk;
  logic mclk;
  logic strobe;
  logic rst_n;
  logic cfg_rst_n;
  real  period_ns;
  real  half_period;

  // Ports
  logic         dm_valid;
  logic         dm_ready;
  logic [511:0] dm_data;
  logic [27:0]  dm_addr;
  logic [27:0]  dm_frame;
  logic         dm_last;
  logic         dm_done_valid;
  logic [27:0]  dm_done_addr;
  logic         dm_done_status;
  logic [1:0]   sn_valid;
  logic [55:0]  sn_addr;
  logic [55:0]  sn_frame;
  logic         vr_req_valid;
  logic         vr_req_ready;
  logic [27:0]  vr_req_frame;
  logic [3:0]   vr_req_tag;
  logic         vr_rsp_valid;
  logic [3:0]   vr_rsp_tag;
  logic [511:0] vr_rsp_data;
  logic         tu_remap_valid;
  logic [27:0]  tu_remap_page;
  logic [27:0]  tu_remap_frame;
  logic [11:0]  tu_remap_handle;
  logic         tu_break_valid;
  logic         tu_break_ready;
  logic [11:0]  tu_break_handle;
  logic [27:0]  tu_break_frame;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [599:0] pt_in;
  logic [599:0] pt_out;
  logic [15:0]  scan_out;

  // The netlists have no parameter, so the default build sets none
`ifdef DDE_NUM_BANKS
  dedup_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
`else
  dedup_engine dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .mclk           (mclk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dm_addr        (dm_addr),
    .dm_frame       (dm_frame),
    .dm_last        (dm_last),
    .dm_done_valid  (dm_done_valid),
    .dm_done_addr   (dm_done_addr),
    .dm_done_status (dm_done_status),
    .sn_valid       (sn_valid),
    .sn_addr        (sn_addr),
    .sn_frame       (sn_frame),
    .vr_req_valid   (vr_req_valid),
    .vr_req_ready   (vr_req_ready),
    .vr_req_frame   (vr_req_frame),
    .vr_req_tag     (vr_req_tag),
    .vr_rsp_valid   (vr_rsp_valid),
    .vr_rsp_tag     (vr_rsp_tag),
    .vr_rsp_data    (vr_rsp_data),
    .tu_remap_valid (tu_remap_valid),
    .tu_remap_page  (tu_remap_page),
    .tu_remap_frame (tu_remap_frame),
    .tu_remap_handle(tu_remap_handle),
    .tu_break_valid (tu_break_valid),
    .tu_break_ready (tu_break_ready),
    .tu_break_handle(tu_break_handle),
    .tu_break_frame (tu_break_frame),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .pt_in          (pt_in),
    .pt_out         (pt_out)
  );

  demotion_driver demotion (
    .clk     (clk),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_data (dm_data),
    .dm_addr (dm_addr),
    .dm_frame(dm_frame),
    .dm_last (dm_last)
  );

  snoop_driver snoop (
    .clk     (clk),
    .sn_valid(sn_valid),
    .sn_addr (sn_addr),
    .sn_frame(sn_frame)
  );

  verify_responder responder (
    .clk         (clk),
    .vr_req_valid(vr_req_valid),
    .vr_req_ready(vr_req_ready),
    .vr_req_frame(vr_req_frame),
    .vr_req_tag  (vr_req_tag),
    .vr_rsp_valid(vr_rsp_valid),
    .vr_rsp_tag  (vr_rsp_tag),
    .vr_rsp_data (vr_rsp_data)
  );

  translation_model world (
    .clk            (clk),
    .tu_remap_valid (tu_remap_valid),
    .tu_remap_page  (tu_remap_page),
    .tu_remap_frame (tu_remap_frame),
    .tu_remap_handle(tu_remap_handle),
    .tu_break_valid (tu_break_valid),
    .tu_break_ready (tu_break_ready),
    .tu_break_handle(tu_break_handle),
    .tu_break_frame (tu_break_frame)
  );

  axil_driver axil (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp)
  );

  passthrough_checker passthrough (
    .mclk  (mclk),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  dedup_scoreboard scoreboard (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dm_addr        (dm_addr),
    .dm_frame       (dm_frame),
    .dm_last        (dm_last),
    .dm_done_valid  (dm_done_valid),
    .dm_done_addr   (dm_done_addr),
    .dm_done_status (dm_done_status),
    .sn_valid       (sn_valid),
    .sn_addr        (sn_addr),
    .sn_frame       (sn_frame),
    .vr_req_valid   (vr_req_valid),
    .vr_req_ready   (vr_req_ready),
    .vr_req_frame   (vr_req_frame),
    .vr_req_tag     (vr_req_tag),
    .vr_rsp_valid   (vr_rsp_valid),
    .vr_rsp_tag     (vr_rsp_tag),
    .vr_rsp_data    (vr_rsp_data),
    .tu_remap_valid (tu_remap_valid),
    .tu_remap_page  (tu_remap_page),
    .tu_remap_frame (tu_remap_frame),
    .tu_remap_handle(tu_remap_handle),
    .tu_break_valid (tu_break_valid),
    .tu_break_ready (tu_break_ready),
    .tu_break_handle(tu_break_handle),
    .tu_break_frame (tu_break_frame),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // Run state
  string test_name;
  int    seed;
  int    cycle;
  int    watchdog_cycles;
  int    page_counter;
  logic  enable_shadow;
  logic  finished;

  // clk, cfg_clk at half rate rising with every other clk edge, and a strobe just after each
  // falling edge of clk at which the bench reads the ports
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    half_period = period_ns / 2.0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    strobe = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(half_period);
    forever begin
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      strobe = 1'b0;
      #(half_period);
      clk = 1'b0;
      #(SETTLE);
      strobe = 1'b1;
      #(half_period - SETTLE);
    end
  end

  // mclk at 833 ps, with a phase set by the seed
  initial begin
    int phase;
    mclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    #((((phase * 7919) % 800) + 13) * 0.001);
    forever begin
      #0.417 mclk = 1'b1;
      #0.416 mclk = 1'b0;
    end
  end

  // Inputs change in the middle of each clk cycle, outputs are read just after
  always @(negedge clk) begin
    cycle = cycle + 1;
    demotion.drive(cycle);
    snoop.drive(cycle);
    responder.drive(cycle);
    world.drive(cycle);
  end

  always @(posedge strobe) begin
    scoreboard.sample(cycle);
    demotion.sample(cycle);
    responder.sample(cycle);
    world.sample(cycle);
    if (cycle > watchdog_cycles && !finished) begin
      scoreboard.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Stimulus and checking tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Page addresses are random below 0x800_0000, each used once
  logic pages_used [logic [27:0]];

  function automatic logic [27:0] new_page();
    logic [27:0] page;
    do begin
      page = {1'b0, 27'($urandom)};
    end while (page == '0 || pages_used.exists(page));
    pages_used[page] = 1'b1;
    page_counter++;
    return page;
  endfunction

  function automatic content_t random_content();
    return hash_content({$urandom, $urandom});
  endfunction

  function automatic content_t content_at(input int bank, input int bucket, input logic [23:0] tag);
    return world.steer(random_content(), residue_of_fields(bank, bucket, tag));
  endfunction

  function automatic content_t content_in_bank(input int bank);
    return content_at(bank, int'($urandom % BUCKETS), 24'($urandom));
  endfunction

  // Handle of the way that holds a frame, as the table mirror has it
  function automatic logic [11:0] handle_holding(input int bank, input int bucket, input logic [27:0] frame);
    for (int way = 0; way < WAYS; way++) begin
      if (scoreboard.table_mirror[bank][bucket][way].valid && scoreboard.table_mirror[bank][bucket][way].frame == frame) begin
        return make_handle(bank, bucket, way);
      end
    end
    return make_handle(bank, bucket, 0);
  endfunction

  function automatic content_t content_of_page(input logic [27:0] page);
    return world.content_of_frame(world.frame_of_page(page));
  endfunction

  function automatic void push_page(input logic [27:0] page, input logic [27:0] frame, input content_t content,
                                    input int not_before = 0, input int last_beat = BEATS - 1, input int gap = 0);
    scoreboard.page_status.delete(page);
    scoreboard.page_remap_cycle.delete(page);
    scoreboard.page_last_cycle.delete(page);
    scoreboard.page_first_cycle.delete(page);
    scoreboard.page_accept_cycle.delete(page);
    scoreboard.page_request_cycle.delete(page);
    scoreboard.page_request_tag.delete(page);
    demotion.push(page, frame, content, not_before, last_beat, gap);
  endfunction

  function automatic logic [27:0] send_new(input content_t content, input int not_before = 0,
                                           input int last_beat = BEATS - 1, input int gap = 0);
    logic [27:0] page;
    logic [27:0] frame;
    page = new_page();
    frame = world.place_page(page, content);
    push_page(page, frame, content, not_before, last_beat, gap);
    return page;
  endfunction

  function automatic void send_again(input logic [27:0] page, input int not_before = 0);
    push_page(page, world.frame_of_page(page), content_of_page(page), not_before);
  endfunction

  // Host write of a page through the translation unit, snooped in the next cycle
  function automatic logic [27:0] host_write(input logic [27:0] page, input logic snooped = 1'b1);
    logic [27:0] frame;
    frame = world.host_write(page, random_content(), cycle);
    if (snooped) begin
      snoop.schedule(cycle + 1, page, frame);
    end
    return frame;
  endfunction

  task automatic wait_result(input logic [27:0] page, output logic status, input int limit = 30000);
    int start;
    start = cycle;
    while (!scoreboard.page_status.exists(page) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!scoreboard.page_status.exists(page)) begin
      scoreboard.fail($sformatf("page %07h not completed after %0d cycles", page, limit));
      status = 1'bx;
    end else begin
      status = scoreboard.page_status[page];
    end
  endtask

  task automatic expect_result(input logic [27:0] page, input logic status, input string what);
    logic seen;
    wait_result(page, seen);
    if (seen !== status) begin
      scoreboard.fail($sformatf("%s: page %07h completed with status %0d, expected %0d", what, page, seen, status));
    end
  endtask

  function automatic logic all_idle();
    return scoreboard.quiet() && demotion.idle() && responder.idle() && world.break_idle() && snoop.idle();
  endfunction

  task automatic wait_quiet(input int limit = 40000);
    int start;
    start = cycle;
    while (!all_idle() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!all_idle()) begin
      scoreboard.fail($sformatf("engine not quiet after %0d cycles (%0d pages in flight)", limit,
                                scoreboard.pages_in_flight()));
    end
    wait_cycles(4);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int status;
    axil.write(addr, data, strb, status);
    if (status != 0) begin
      scoreboard.fail($sformatf("register write to %03h lost", addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    axil.read(addr, data, status);
    if (status != 0) begin
      scoreboard.fail($sformatf("register read of %03h lost", addr));
    end
  endtask

  task automatic set_enable(input logic on);
    reg_write(REG_CONTROL, {31'd0, on});
    enable_shadow = on;
    wait_cycles(16);
  endtask

  task automatic wait_flush_done(input int limit = 20000);
    logic [31:0] data;
    int start;
    start = cycle;
    do begin
      reg_read(REG_CONTROL, data);
    end while (data[1] && cycle - start < limit);
    if (data[1]) begin
      scoreboard.fail("flush not finished");
    end
  endtask

  task automatic flush_table(input int limit = 20000);
    reg_write(REG_CONTROL, {30'd0, 1'b1, enable_shadow});
    wait_flush_done(limit);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value [9];
    logic [31:0] status;
    int unsigned hits;
    int unsigned aborted;
    wait_quiet();
    for (int index = 0; index < 9; index++) begin
      reg_read(12'h010 + 12'(index * 4), value[index]);
    end
    for (int index = 0; index < 9; index++) begin
      if (index != 4 && index != 5 && value[index] != scoreboard.expected_counter[index]) begin
        scoreboard.fail($sformatf("%s: counter at %03h reads %0d, expected %0d", when, 12'h010 + 12'(index * 4),
                                  value[index], scoreboard.expected_counter[index]));
      end
    end
    aborted = scoreboard.expected_counter[4];
    hits = scoreboard.expected_counter[5];
    if (value[4] < aborted || value[5] < hits ||
        value[4] + value[5] != aborted + hits + scoreboard.ambiguous_hit_or_abort) begin
      scoreboard.fail($sformatf("%s: MERGES_ABORTED %0d and HITS_UNMERGED %0d, expected %0d and %0d with %0d either way",
                                when, value[4], value[5], aborted, hits, scoreboard.ambiguous_hit_or_abort));
    end
    reg_read(REG_STATUS, status);
    if (status != 32'(NUM_BANKS) << 16) begin
      scoreboard.fail($sformatf("%s: STATUS reads %08h when idle", when, status));
    end
    $display("%s: counters in %0d merged %0d inserted %0d mismatch %0d aborted %0d hits %0d applied %0d dropped %0d framing %0d",
             when, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]);
  endtask

  // Reset pins, asserted a random part of a cycle after a rising edge
  task automatic pulse_rst(input int cycles);
    @(posedge clk);
    #((($urandom % 600) + 50) * 0.001);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst(input int cfg_cycles);
    @(posedge clk);
    #((($urandom % 600) + 50) * 0.001);
    cfg_rst_n = 1'b0;
    #(cfg_cycles * 2 * period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int start;
    start = cycle;
    while (!(dm_ready && scoreboard.clk_checking() && cycle - scoreboard.release_cycle > 256) && cycle - start < 2000) begin
      @(posedge clk);
    end
    if (!dm_ready) begin
      scoreboard.fail("dm_ready not high after the table clear");
    end
  endtask

  // Both resets at their minimum length from whatever state the flops start in
  task automatic power_on();
    #(5 * period_ns);
    rst_n = 1'b1;
    #(3 * period_ns);
    cfg_rst_n = 1'b1;
    wait_init();
    enable_shadow = 1'b0;
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    scoreboard.final_check();
    if (passthrough.errors != 0 || passthrough.checks == 0) begin
      scoreboard.fail($sformatf("pass-through: %0d errors in %0d checks", passthrough.errors, passthrough.checks));
    end
    $display("%s: %0d cycles, %0d pages in, %0d remaps, %0d probes (%0d uncontended, worst %0d cycles), %0d stray beats",
             test_name, cycle, scoreboard.first_beat_cycles.size(), scoreboard.remaps, scoreboard.probes_total,
             scoreboard.probes_uncontended, scoreboard.probe_latency_worst, scoreboard.stray_beats);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", scoreboard.errors, test_name);
    end
    $finish;
  endfunction

  function automatic void print_cycles_per_page(input string label, input int first, input int last, output real value);
    int count;
    count = scoreboard.first_beat_cycles.size();
    if (last >= count) last = count - 1;
    if (last <= first) begin
      value = 0.0;
      return;
    end
    value = real'(scoreboard.first_beat_cycles[last] - scoreboard.first_beat_cycles[first]) / real'(last - first);
    if (label != "") begin
      $display("FIGURE %s %0.2f", label, value);
    end
  endfunction

  `include "dedup_tests.svh"

  // Test selection. Each run is its own process, which keeps the generated code of each small.
  logic started;

  initial begin
    cycle = 0;
    page_counter = 0;
    finished = 1'b0;
    started = 1'b0;
    enable_shadow = 1'b0;
    watchdog_cycles = 200000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("bench: %0d banks, test %s, seed %0d", NUM_BANKS, test_name, seed);
    if (!(test_name inside {"workload", "zeropage", "residue", "snoop", "breaks", "abort", "saturate", "resets",
                            "csr", "passthrough", "mixed"})) begin
      scoreboard.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    power_on();
    started = 1'b1;
  end

  task automatic end_test();
    wait_quiet();
    finish_run();
  endtask

  initial begin wait (started); if (test_name == "workload") begin test_workload(); end_test(); end end
  initial begin wait (started); if (test_name == "zeropage") begin test_zeropage(); end_test(); end end
  initial begin wait (started); if (test_name == "residue") begin test_residue(); end_test(); end end
  initial begin wait (started); if (test_name == "snoop") begin test_snoop(); end_test(); end end
  initial begin wait (started); if (test_name == "breaks") begin test_breaks(); end_test(); end end
  initial begin wait (started); if (test_name == "abort") begin test_abort(); end_test(); end end
  initial begin wait (started); if (test_name == "saturate") begin test_saturate(); end_test(); end end
  initial begin wait (started); if (test_name == "resets") begin test_resets(); end_test(); end end
  initial begin wait (started); if (test_name == "csr") begin test_csr(); end_test(); end end
  initial begin wait (started); if (test_name == "passthrough") begin test_passthrough(); end_test(); end end
  initial begin wait (started); if (test_name == "mixed") begin test_mixed(); end_test(); end end

endmodule
