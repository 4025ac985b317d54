// Host writes snooped into the engine, two lanes a cycle
module snoop_driver
  import dedup_tb_pkg::*;
(
  input  logic        clk,
  output logic [1:0]  sn_valid,
  output logic [55:0] sn_addr,
  output logic [55:0] sn_frame
);

  typedef struct {
    int          cycle;
    logic [27:0] addr;
    logic [27:0] frame;
    int          lane;
  } write_t;

  write_t scheduled [$];

  // Writes to pages and frames that no test uses, at this rate per lane
  int     background_percent;

  // Idle lanes carry these values with valid low
  logic [27:0] decoys [$];

  int     writes_sent;

  // A write to this page in the cycle its first beat is accepted
  logic [27:0] accept_watch;

  initial begin
    background_percent = 0;
    writes_sent = 0;
    accept_watch = '0;
    sn_valid = '0;
    sn_addr = '0;
    sn_frame = '0;
  end

  // A write alone in its cycle goes on the given lane, or on a random one for -1
  function automatic void schedule(input int cycle, input logic [27:0] addr, input logic [27:0] frame,
                                   input int lane = -1);
    write_t write;
    write.cycle = cycle;
    write.addr = addr;
    write.frame = frame;
    write.lane = lane;
    scheduled.push_back(write);
  endfunction

  function automatic logic idle();
    return scheduled.size() == 0;
  endfunction

  function automatic logic [27:0] idle_value();
    if (decoys.size() > 0 && int'($urandom % 2) == 0) begin
      return decoys[$urandom % decoys.size()];
    end
    return 28'($urandom);
  endfunction

  // Background traffic stays in 0xF00_0000 and up for pages and 0xE00_0000 and up for frames
  function automatic void drive(input int cycle);
    write_t due [$];
    int first_lane;
    for (int index = 0; index < scheduled.size() && due.size() < 2; index++) begin
      if (scheduled[index].cycle <= cycle) begin
        due.push_back(scheduled[index]);
        scheduled.delete(index);
        index--;
      end
    end
    if (accept_watch != '0 && due.size() < 2 && dedup_engine_tb.dm_valid && dedup_engine_tb.dm_ready &&
        dedup_engine_tb.dm_addr == accept_watch && dedup_engine_tb.demotion.beat == 0) begin
      due.push_back('{cycle: cycle, addr: accept_watch, frame: dedup_engine_tb.dm_frame, lane: -1});
      accept_watch = '0;
    end
    first_lane = (due.size() == 1) ? int'($urandom % 2) : 0;
    if (due.size() == 1 && due[0].lane >= 0) first_lane = due[0].lane;
    sn_valid = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (due.size() > 0 && (lane == first_lane || due.size() == 2 - lane)) begin
        sn_valid[lane] = 1'b1;
        sn_addr[28*lane +: 28] = due[0].addr;
        sn_frame[28*lane +: 28] = due[0].frame;
        void'(due.pop_front());
        writes_sent++;
      end else if (background_percent > 0 && int'($urandom % 100) < background_percent) begin
        sn_valid[lane] = 1'b1;
        sn_addr[28*lane +: 28] = 28'hF00_0000 | 28'($urandom % 28'h0FF_FFFF);
        sn_frame[28*lane +: 28] = 28'hE00_0000 | 28'($urandom % 28'h0FF_FFFF);
      end else begin
        sn_addr[28*lane +: 28] = idle_value();
        sn_frame[28*lane +: 28] = idle_value();
      end
    end
  endfunction

endmodule
