Write gates of the staging channels, port registers on the global routes
=========================================================================

Diagnosis
---------

Sign-off of run pnr6_i listed 134 data pins over the 90 ps limit at SS. Traced on its final
database, most of them sit on the write data of slot 5, the far end of the east staging
channel. The write copies stand in the north strip (their fence), and the fence took in every
gate between a copy and the macro pins, so the last inverter before each pin of slot 5 stood in
the strip as well. The bit went down the channel to about y = 95 um, back up to the inverter at
y = 199 um and down again to the pin:

.. code-block:: text

   u_staging.g_channel[1].write_data_copy[45]  (148, 209)  east_channel_writes
   buffers down the channel                    (159, 181) ... (159, 95)
   _056814_ INVx2                              (151, 199)  east_channel_writes, 118 um in, 146 um out
   u_staging.g_slot[5].u_low.u_ram/wd_in[45]   (118, 38)

Of the 1,249 cells in that fence, 737 were no registers. The same held for the input of the
repair buffers on such wires (``load_slew61382/A``, 216 ps, driven over 148 um by one inverter).

The other open items of pnr6_i were port paths. ``report_failing_paths`` gives the skew of
each, which is the aged derates on the reference register's latency plus how far the port
register stands from the clock's mean: -72 to -84 ps in pnr6_i, and on any new placement some
port registers drift by 20 to 50 ps between the tree stage and the routed layout, because the
repair on the global routes moves registers, the new leaves take them, and the drivers are
sized after.

Changes
-------

All runs use the synthesized netlist of pnr6_i. pnr7_a, pnr7_d to pnr7_g, pnr7_j and pnr7_k
share the placement of pnr7_a (8 threads). pnr7_a, pnr7_d, pnr7_f and pnr7_h ran on 8 threads
throughout, the others on 7 after the placement; pnr7_i takes pnr6_i's stages (8 threads) up
to its ECO, which ran on 7.

- pnr7_a: only the write copies are fenced, and the gates behind them are placed freely. The
  snoop kill registers also get a clock buffer while they end less than 15 ps after the mean
  (-7.4 to 23.1 ps on the tree stage).
- pnr7_b: pnr7_a with the table banks 3 um further from the east edge, so that the strips
  beside the table rows keep rows, for buffers of the verify response inputs next to their pins.
  The taps in those rows lay under the hard blockages of the strips and legalization failed;
  with soft blockages the placer put 472 cells there. Dropped.
- pnr7_c: on pnr7_b's placement; stopped before its tree stage ended.
- pnr7_d: pnr7_a with the port registers evened once more on the global routes (to the mean,
  after the clock driver sizing), and the snoop kill buffer only while they end ahead of the
  mean. 34 of 44 moves were kept; the tu_remap_frame registers went from 37 ps ahead of the mean
  to 12 ps after it, and their output paths missed by up to 42.9 ps before the ECO.
- pnr7_e: pnr7_d with drivers sized up to 40 ps and a BUFx12f first SRAM branch buffer. 96
  port registers moved on the global routes, after the sizing, and left their leaves with
  edges near 80 ps: 206 clock pins over 60 ps on the final layout.
- pnr7_f: pnr7_e with the second evening ahead of the sizing, only for registers more than
  22 ps from the mean, and by side within the 15 ps window (latest driver for a register that
  only takes inputs, earliest for one that only drives outputs). Two registers moved. Stopped
  in its ECO at -31.5 ps, TNS -2.45 ns.
- pnr7_g: pnr7_f with the drivers sized up to 45 ps as before.
- pnr7_h: the old fences, with every gate of the write fences moved out after placement to the
  middle of its pins (1,431 gates, 19,369 um). The clk registers ended 415.4 ps late on the tree
  stage against 397.8 ps in pnr6_i, and 11 port registers more than 30 ps from the mean.
- pnr7_i: the routed layout of pnr6_i, with the ECO moving the 172 write gates that stood more
  than 30 um from the middle of their pins (9,155 um; 6,618 nets routed again).
- pnr7_j: pnr7_g with trunk repeaters every 100 um: the tree stage came out the same as
  pnr7_g's, and the run was stopped.
- pnr7_k: pnr7_g with the ECO first sizing up each clock driver whose net has a pin over 55 ps
  at SS on the extracted layout (one driver, 62.4 ps), then repairing as before. Landed as
  commit ``df84a98``.

On the routed layout of pnr6_i the router's ``repair_clock_tree -useful_skew 20ps`` kept a round
that cut clk skew from 111 to 90 ps and took setup from -9.9 to -26.8 ps and hold at FF to
-5.2 ps; it was not taken up.

Figures
-------

Setup at SS in the flow's extraction; limit pins are the flow's count of pins over their slew
limit; port registers from the mean on the ECO's extraction at SS; clock pins over 60 ps from
``make clock-slew-routed`` (SS, TT and FF in both modes).

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed
     - After the ECO
     - Hold at FF
     - Limit pins (routed, after)
     - Port registers
     - Clock pins over 60 ps
   * - pnr6_i
     - -34.4 ps, TNS -0.24 ns
     - -28.3 ps, TNS -0.08 ns
     - -9.9 ps, TNS -0.02 ns
     - +1.4 ps
     - 174, 174
     - within 24.6 ps
     - 2, worst 61.2 ps
   * - pnr7_a
     - -63.3 ps, TNS -1.20 ns
     - -49.1 ps, TNS -0.53 ns
     - -16.5 ps, TNS -0.36 ns
     - +10.9 ps
     - 48, 9
     - 4 beyond 30 ps, worst -43.2 ps
     - 6, worst 69.6 ps
   * - pnr7_d
     - -76.1 ps, TNS -1.49 ns
     - -60.8 ps, TNS -0.57 ns
     - -12.8 ps, TNS -0.22 ns
     - +6.6 ps
     - 112, 77
     -
     -
   * - pnr7_e
     - -32.2 ps, TNS -0.40 ns
     - -32.8 ps, TNS -0.44 ns
     - -27.3 ps, TNS -0.43 ns
     - +3.2 ps
     - 85, 83
     - within 24.8 ps
     - 206, worst 83.8 ps
   * - pnr7_g
     - -51.8 ps, TNS -0.65 ns
     - -38.2 ps, TNS -1.13 ns
     - -24.5 ps, TNS -0.80 ns
     - +8.8 ps
     - 6, 4
     - within 20.4 ps
     - 10, worst 72.0 ps
   * - pnr7_h
     - -46.9 ps, TNS -0.83 ns
     - -43.7 ps, TNS -0.47 ns
     - -32.2 ps, TNS -0.51 ns
     - +5.5 ps
     - 15, 3
     - 11 beyond 30 ps
     -
   * - pnr7_i
     - as pnr6_i
     - -28.3 ps, TNS -0.07 ns
     - -10.0 ps, TNS -0.02 ns
     - +1.4 ps
     - 153, 169
     -
     -
   * - pnr7_k
     - as pnr7_g
     - as pnr7_g
     - -23.4 ps, TNS -0.73 ns
     - +10.3 ps
     - 4, 2
     - as pnr7_g
     - 6, worst 72.0 ps

With the write copies fenced alone the trial route of the placement is 12 tracks over in the
staging channels (pnr4_i: 22), and the routed layouts keep few pins over their limits: the
fence is what made the spine of pnr6_i. Every new placement, though, came with a later clock
tree (clk registers at 430.8 ps in pnr7_a and 415.4 ps in pnr7_h on the tree stage against
397.8 ps in pnr6_i), and every port
path pays the aged derates on that latency: their skew in ``report_failing_paths`` reads -80 to
-100 ps against -72 to -84 ps. Moving the gates of pnr6_i's placement instead kept neither the
tree (pnr7_h) nor, done on its routed layout, the limits (pnr7_i): there the remaining pins
are INVx1 inverters of the west channel's write copies that drive BUFx24 repeaters about
60 um away.

In the flow's extraction pnr7_k misses setup at SS at 17 registers, every one on an input-port
path (``report_failing_paths`` after the ECO; the worst of each register):

.. code-block:: text

   u_merge.state[5][1]            from vr_req_ready        -23.4  skew  -84.6
   u_translation.snoop_kill_port  from sn_addr[20]         -17.2  skew  -79.0
   u_translation.break_frame[5]   from tu_break_frame[5]   -16.7  skew  -96.1
   u_translation.snoop_kill       from sn_addr[46]         -16.4  skew  -75.6
   u_verify.response_data[3]      from vr_rsp_data[3]      -15.2  skew  -82.2
   u_translation.break_kill       from tu_break_handle[0]  -13.7  skew  -86.9
   u_translation.remap_port_kill  from tu_break_handle[0]  -12.4  skew  -98.1
   u_merge.u_request_gate.u_icg   from vr_req_ready         -8.2  skew -153.5

``tu_remap_valid`` meets by 5.6 ps. The tree stage clocks the SRAMs 23.0 to 58.0 ps ahead of the
registers around them (40.3 to 61.9 ps in pnr6_i), since the stronger first branch buffer is
faster, and hold is met at every corner (+10.3 ps at FF). The global route after the clock
tree and its repairs is 271 tracks over in all (234 in pnr6_i), and detailed routing leaves no
violation.

Its one clock pin over 60 ps is the input of ``clkbuf_2_1_0__019980_``, a level buffer behind
the dispatch payload gate, on a 240 um net from a BUFx24 that cannot grow (72.0 ps at SS,
67.4 ps at TT, 65.9 ps at FF).

Sign-off of pnr7_k
------------------

``signoff run signoff/dedup_engine.toml -j 8 --record`` (106 minutes): SIGNOFF OPEN, 26 checks
passed, slack and electrical open on listed items.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_passthrough.pt_out[454]$_DFF_P_/D
                      0.09153 ns (at most 0.09)
   OPEN  slack        fail setup/func/SS: -0.021211 ns (at least 0), vr_req_ready to
                      u_merge.state[5][1]$_SDFFE_PP0P_/D; 77 of 35983 endpoints miss, by
                      0.4951 ns in all
   PASS  clocks       22 of 22 items passed
                      port_skew/func/SS/clk: 0.02075 ns (at most 0.0357), 0 of 2038 port
                      registers over
                      slew/func/TT: 36.589 ps (at most 60); 0 of 15867 pins over

Against pnr6_i: setup at SS -12.1 to -21.2 ps and 8 to 77 endpoints (TNS -0.03 to -0.50 ns),
of which 28 are break frame registers, 27 verify response registers, 8 merge slot states and 7
break handle registers; hold at FF +2.9 to +9.4 ps, at SS +12.4 to +26.8 ps; data-limit pins at
SS 134 to 1, at TT 43 to 0, at FF 34 to 0; the clocks check passes, the port registers within
20.8 ps of the mean at SS; power 216.7 to 215.5 mW; static drop 1.58/1.85% to 1.58/1.84%.

Own checks on the final layout (``make signoff``'s list, run on its files): routed utilization
59.24% (pass), SLVT 7.85% of 125,040 instances (pass), clock trunks on M6 and M7 95.3% for clk,
96.2% cfg_clk, 95.9% mclk (pass), scan shift through all 16 chains (pass), four-state reset
(pass), the final netlist equal to the RTL (29 s), and clock-path slew FAIL: 6 pins over 60 ps,
the input of ``clkbuf_2_1_0__019980_`` in each corner and mode.
