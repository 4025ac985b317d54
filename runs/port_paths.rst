Port paths and clock slew in the ECO
====================================

Diagnosis
---------

Run pnr7_k missed setup at SS in sign-off by 21.2 ps on 77 endpoints, all of them paths from
input ports, and the ECO's own extraction read -23.4 ps on 99 endpoints. Sign-off counts a port
delay from the mean clock arrival, and with the aged derates on the whole clock path on both
sides and no common path given back, a port register at the mean pays about 60 ps of the
714 ps period. The failing paths were read cell by cell on the final database of pnr7_k, with
the setup slack at SS and the hold slack at FF of each end:

.. code-block:: text

   setup   hold FF  end                        path at SS (cell, ps)
   -15.2   56.6     u_verify.response_data[3]  port_buffer 29, INVx1 16, INVx1 12, BUFx2 35,
                                               BUFx2 33, hold BUFx4 42, hold BUFx2 32, 30, 30
   -16.0   26.3     u_translation.break_frame[12]  hold BUFx2 39, 32, 32, hold BUFx4 42,
                                               input BUFx2 39
   -23.4   50.0     u_merge.state[5][1]        input BUFx6f 25, four INVx8 45, INVx11 14,
                                               eight gates 187
   -17.2   40.1     u_translation.snoop_kill_port  input BUFx3 22, compare and kill tree 287
   -12.4   10.7     u_translation.remap_port_kill  input BUFx6f 21, XOR2, AO33, AND5, AND4, AO21

Two kinds stand out. The vr_rsp_data, tu_break_frame, tu_break_handle and dm_data registers
have chains of hold buffers in front of them that their hold no longer needs: hold repair laid
them in while the port registers stood later against the mean than they end, and at FF these
ends keep 22 to 57 ps of hold behind three to five buffers of 30 to 50 ps each at SS. The merge
slot states behind ``vr_req_ready``, the snoop kill registers behind ``sn_addr`` and the break
kill registers behind ``tu_break_handle`` have compare and select logic instead, and most of
their registers have 15 to 40 ps of hold at FF and 20 to 110 ps of setup on the paths that they
start. The router's routed repair had left both as they were: the hold buffers stayed, and its
setup repair ended where, by its own report, further steps gained less than they cost in area.

The data transition limit was missed at one pin, ``u_passthrough.pt_out[454]`` D at 91.5 ps,
behind ``pass_repeater_south1009`` (a BUFx12 RVT), a field crossing repeater that the repair may
not change. The one clock pin over 60 ps, the input of ``clkbuf_2_1_0__019980_`` at 72 ps, is
the far end of a 240 um level net from a BUFx24 beside the dispatch payload gate, 107 um away.

Changes
-------

Every run takes the routed layout of pnr7_k (its stages up to detailed routing) and redoes only
the ECO stage on 7 threads. flow/eco_ports.tcl and the changes to flow/eco_clocks.tcl came in
these steps:

- pnr8_a: before the routed repair, any buffer in the single chain of buffers and inverters in
  front of a missing end goes while its hold at FF keeps 12 ps (153 buffers); a port register
  that still misses takes a delay cell in front of its clock pin (19 registers); drivers of
  data pins over 87 ps get a faster master (5); and a clock net whose driver is of the largest
  size gets wide wire. Two pins read 138 and 161 ps of slew after the repeaters of long nets
  went, and the wide-wire clock net read 83 ps: the router keeps wide rules at the least width
  on these layers.
- pnr8_b and pnr8_c: only buffers that hold repair laid in go, only where the net that their
  driver then drives stays within 40 um of wire; the clock delays come after the routed repair,
  once the launch slack of each register is known. pnr8_b also gave the routed repair more area
  per gain and all gains; it ended within 1 ps of pnr8_c and was not taken up.
- pnr8_d: pnr8_c with each far clock buffer behind a BUFx24 moved a third of the way towards it
  and one size larger. The far pin read 68 ps, and on mclk the leaves behind another moved
  buffer read up to 72 ps. Dropped.
- pnr8_e: pnr8_c with a hold keep of 10 ps (the flow's margin), clock delays up to 33 ps after
  the mean (late derates) instead of 28, hold buffers that hold is short of tried as a BUFx2
  (4 kept), and a repeater of the far buffer's own master halfway along its wire behind a
  driver of the largest size (4 pins at 55 ps and over). Taken up as commit ``037b002``.
- pnr8_f: pnr8_e without the clock repeaters: -15.0 ps, one limit pin (the clock pin).
- pnr8_g: pnr8_e rebuilt from commit ``037b002`` by ``make eco``, with the same figures, and
  taken through the final report, GDS and the whole sign-off run.

The registers that waited for the clock ended on the extraction within 1 ps of what the ECO
foresaw on the timer (pnr8_c: ``u_translation.snoop_kill_port`` 28.6 ps after the mean at SS
with the late derates, foreseen 27.7 ps).

Figures
-------

Setup and hold in the ECO's extraction after its last step; limit pins are the flow's count of
pins over their slew limit, clock pins included; ends are the endpoints under 0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS SS (ps)
     - Ends
     - Hold FF (ps)
     - Limit pins
   * - pnr7_k
     - -23.4
     - -725.8
     - 99
     - +10.3
     - 2
   * - pnr8_a
     - -24.9
     - -182.6
     - 22
     - +8.9
     - 5
   * - pnr8_b
     - -23.7
     - -137.7
     - not counted
     - +8.6
     - 1
   * - pnr8_c
     - -23.7
     - -121.3
     - 18
     - +8.7
     - 1
   * - pnr8_d
     - -23.3
     - -130.8
     - 16
     - +8.7
     - 9
   * - pnr8_e
     - -15.9
     - -76.8
     - 12
     - +8.5
     - 0
   * - pnr8_f
     - -15.0
     - -78.2
     - not counted
     - +8.3
     - 1
   * - pnr8_g
     - -15.9
     - -76.8
     - 12
     - +8.5
     - 0

The ends that still miss in pnr8_g's ECO extraction:

.. code-block:: text

   -15.9 u_translation.break_kill        <- tu_break_handle[0]   hold at FF 12.6 ps
   -14.7 u_merge.state[0][2]             <- vr_req_ready         hold at FF 16.2 ps
   -12.7 u_translation.remap_port_kill   <- tu_break_handle[0]   hold at FF 8.0, launch 21.2 ps
    -8.3 u_merge.u_request_gate.u_icg ENA <- vr_req_ready        a clock gate: no clock delay
    -8.2 u_merge.state[5][1]             <- vr_req_ready
    -7.7 u_merge.state[4][1]             <- vr_req_ready
    -2.7 u_merge.state[5][0], -2.6 u_merge.state[11][0], -1.8 u_merge.state[4][0],
    -1.3 u_merge.state[9][2]             <- vr_req_ready
    -0.6 u_snoop.candidate_written[2], -0.3 [3]  <- u_snoop.load_frame[15]

What is left is logic between the port and its register whose hold at FF leaves no room for a
later clock: the compare of ``tu_break_handle`` against the remap handle into the two break
kill registers, and the slot update behind ``vr_req_ready``, which reaches the slot states
through four repeaters across 120 um of the field and eight gates. Neither can be mended
without moving that logic behind the register, an RTL change that this ECO does not make.
That reading was wrong in part: the hold that stopped the slot states was their scan input's,
and the compare could still be sized. The last ECO steps of run pnr9_d closed all seven ends
without an RTL change (runs/port_closure.rst).

Sign-off
--------

``signoff run signoff/dedup_engine.toml -j 8 --record`` on pnr8_g, with the pending rows of
commit ``80008fe``: SIGNOFF OPEN, 27 checks passed, in 78 minutes. Slack is open on 7 of 35,983
endpoints at SS:

.. code-block:: text

   -8.5  u_translation.break_kill          <- tu_break_handle[0]
   -7.0  u_merge.state[0][2]               <- vr_req_ready
   -5.8  u_merge.state[5][1]               <- vr_req_ready
   -5.7  u_translation.remap_port_kill     <- tu_break_handle[0]
   -5.3  u_merge.u_request_gate.u_icg ENA  <- vr_req_ready
   -4.8  u_merge.state[4][1]               <- vr_req_ready
   -0.02 u_merge.state[5][0]               <- vr_req_ready

Setup at TT is +67.9 ps and at FF +108.9 ps; hold is +25.1 ps at SS, +15.8 ps at TT and +8.5 ps
at FF. The snoop kill registers meet by 3.7 and 4.0 ps, and ``tu_remap_valid`` by 74.9 ps. The
clk port registers stand within 29.0 ps of the mean at SS (the snoop kill copy), against 35.7 ps.
Electrical passes: no slew or capacitance item is over at any corner (worst data slew 86.1 ps
at SS). A first whole run, with the pending rows of pnr7_k (commit ``037b002``), gave the same
figures and ended SIGNOFF FAIL with 26 checks passed, on electrical alone: its pending row had
nothing left under it, and sign-off asks for such a row to go, so it was taken out. The project's clock-path slew check passes, at most 54.5 ps at SS
(``clkbuf_leaf_11__019996_`` A), and the far pin behind the BUFx24 that read 72 ps now stands
behind its repeater.
