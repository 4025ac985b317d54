Clock latency on port paths, the routed repair and the clock leaves
===================================================================

Diagnosis
---------

Run pnr4_i missed setup at SS in sign-off by 65.0 ps on 168 endpoints, 156 of them on input
ports. The worst path, from sign-off's report of that run (``timing/func/SS/setup.rpt``):

.. code-block:: text

   0.4611 ^ u_verify.g_delay[0].delayed[219]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.7811 v input external delay                    (0.320)
   1.1022 v u_verify.response_data[358]$_DFF_P_/D
   1.0749 ^ u_verify.response_data[358]$_DFF_P_/CLK (capture, 0.714 later)
   1.0539   clock uncertainty                       (-0.021)
   1.0539   clock reconvergence pessimism           (0.000)
   1.0372   library setup time
  -0.0650   slack (VIOLATED)

Every clk port's delay counts from one reference register near the mean arrival (here
``u_verify.g_delay[0].delayed[219]``). The port path shares no clock path with it, so no
pessimism is given back, and the whole latency takes the aged derates: 461 ps late against
361 ps early at the capture register, 100 ps of the 714 ps period. About 0.17 ps of every
picosecond of latency is lost on each port path this way. The data path of this bit held ten
buffers (321 ps), while its hold at FF had 72 ps in hand: stages of repair had each added
buffers and none took them out.

Three changes follow from this, each tried on its own first.

Routed repair
-------------

The ECO stage had repaired hold alone once setup was beyond 5% of the period. laypnr's own
routed repair (``tools/hooks/routed_repair.tcl``) repairs on extracted parasitics, routes and
extracts again, and takes back a round that loses. On the routed layout of pnr4_i (trial
eco_a, 8 threads, 161 s) it took setup at SS from -62.1 to -30.6 ps, the total from -1.80 to
-1.25 ns and the pins over their slew limit from 104 to 73, with hold at FF from +2.8 to
+9.8 ps; with ``-all_gains`` and eight rounds it ended at the same figures. The ECO stage now
hands its repair to it at any miss.

Trunk
-----

The trunk had LVT BUFx16f buffers with a repeater every 80 um: eight buffers, 275 ps from the
port to a tap at SS, of the 461 ps above. With SLVT buffers and a repeater every 160 um at
most the clk registers end 371 ps after the port at SS on the placement in place of 441 ps.
Both runs below started from the same commit with the port-register step and the routed
repair; pnr5_a is the old trunk, pnr5_b the new one.

.. list-table::
   :header-rows: 1

   * - Run
     - clk mean at SS
     - Setup SS, global route
     - Setup SS, routed
     - After the ECO
   * - pnr5_a
     - 441.6 ps
     - -97.6 ps, TNS -2.96 ns
     - -69.3 ps, TNS -2.36 ns
     - stopped at -46.9 ps after two rounds
   * - pnr5_b
     - 371.2 ps
     - -33.2 ps, TNS -0.38 ns
     - -39.0 ps, TNS -0.45 ns
     - -23.1 ps, TNS -0.11 ns

The spread of the clk registers grew from 34 to 51 ps. Behind a small delay buffer, the 160 um
first segment of cfg_clk had 84 ps of slew, so its delay buffers now stand ahead of the root
buffer.

Port registers
--------------

Sign-off's clocks check found two ingress registers, ``u_ingress.staging_write_select[0]``
and ``[1]``, 74 ps after the mean at SS against 35.7 ps. On the tree stage of pnr4_i they were
52 ps late, at the end of a branch of five buffers that the SRAM branch had loaded. The tree
stage now moves each register on a port path that ends more than 15 ps from its clock's mean
to a driver of its own gating domain within 40 um whose arrival comes nearest the mean. Run on
the tree of pnr4_i, it took the two to -2.8 and +10.1 ps from the mean.

Clock leaves
------------

On the final layout of pnr5_b the flow's slew report at SS had 83 read registers of the east
staging channel over the 60 ps clock-path limit, up to 164.9 ps. One of their leaf nets
reached 27 registers over 198 um from a BUFx6f. On the tree stage those registers stood within 10 um of
their buffer; the setup repair on the global routes had moved them along their late paths, up
to 98 um (``u_staging.g_channel[1].read_register[239]`` from (159.7, 135.0) to (206.4, 83.2)).

Keeping cells in place in that repair (``-skip_cell_moves``, run pnr5_c) left setup at
-84.7 ps on the global routes against -33.2 ps, so the moves stay and the leaves follow them:
after the repair each register more than 30 um from its leaf buffer goes to a new buffer of the
same kind, driven from the same net and placed amid the registers that it takes (138 registers,
50 buffers in pnr5_d). The new buffers first had no supply connection, which stopped pnr5_d in
the routed stage, and their clock arrivals left hold 4.8 ps short at FF on the global routes,
so hold is repaired once more there (pnr5_e).

Runs pnr5_e and pnr5_f
----------------------

pnr5_e (commit ca4194f; 8 threads to the clock tree, 14 from global route on) repaired hold
after the new leaves with the flow's 10 ps margin. That padded 417 ends with 3,398 buffers,
and detailed routing ended with 88 violations around the east staging channel (x 140 to
180 um, y 60 to 100 um), where the global route already asked for 138% of the tracks. The ECO
stage's routing cleared them. pnr5_f (commit dc9fc85, on the clock tree of pnr5_d, 6 threads
from global route on) repairs hold there up to 0 ps alone, and detailed routing ended clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, SS
     - Routed, before the ECO
     - After the ECO, SS
     - Hold FF
     - Pins over a slew limit
   * - pnr4_i
     - -67.9 ps, TNS -1.77 ns
     - -62.1 ps, TNS -1.80 ns
     - no setup repair
     - +2.8 ps
     - 104
   * - pnr5_e
     - -41.7 ps, TNS -0.55 ns
     - -35.5 ps, TNS -0.41 ns
     - -20.5 ps, TNS -0.26 ns
     - +10.1 ps
     - 396
   * - pnr5_f
     - -41.7 ps, TNS -0.51 ns
     - -33.8 ps, TNS -0.41 ns
     - -13.1 ps, TNS -0.04 ns
     - +1.3 ps
     - 167

The slew counts are the flow's, with scan enable held at 0: data pins over 90 ps and clock
pins over 60 ps at SS and FF.

The four ends that pnr5_f still misses in the flow's extraction (``report_failing_paths``):

.. code-block:: text

   u_staging.g_slot[5].u_low.u_ram/wd_in[136]   from write_data_copy[136]   -13.1  344 ps of buffers, 154 um
   u_staging.g_channel[1].read_register         from read_group[1][12][1]   -12.9  369 ps of buffers, 61 um
   u_translation.snoop_kill_port                from sn_addr[19]             -5.5  226 ps of logic, 184 um
   u_translation.snoop_kill                     from sn_addr[19]             -5.5  226 ps of logic, 184 um

Own checks on the final layout of pnr5_f (``make signoff``'s list, run on its files): routed
utilization 58.92% (pass), SLVT 13.12% of 121,085 instances (pass), clock trunks on M6 and M7
95.5% for clk, 97.5% cfg_clk, 98.4% mclk (pass), scan shift through all 16 chains (pass),
four-state reset (pass), the final netlist equal to the RTL, and clock-path slew FAIL: 448 pins
over 60 ps at the three corners and two modes, worst 158.5 ps at SS at
``clkbuf_2_0_0__019980_/A``, an inner buffer behind a clock gate whose level-0 net runs
180 um, then the inputs of the new leaf buffers and the read registers of the east staging
channel. At TT 56 pins are over in each mode, 23 of them register clock pins, worst 77.5 ps at
the read registers of the east staging channel. The
new leaf buffers stand amid their registers and take their input from the old leaf's driver,
whose net then runs as far: the moves of the repair are followed, but not at the slew that the
tree had. pnr5_e read 282 pins over, worst 154.9 ps; pnr4_i 136 pins, worst 78.8 ps.

Sign-off of pnr5_f
------------------

``signoff run signoff/dedup_engine.toml -j 8 --record`` (94 minutes): SIGNOFF OPEN, 25 checks
passed, slack, clocks and electrical open on listed items.

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.01475 ns (at least 0), sn_addr[19] to
                      u_translation.snoop_kill_port$_SDFF_PP0_/D; 51 of 35983 endpoints miss,
                      by 0.2292 ns in all
   OPEN  clocks       fail slew/func/TT: 73.128 ps (at most 60),
                      u_staging.g_channel[1].read_register[455]$_DFF_P_/CLK; 21 of 15867 pins over
   OPEN  electrical   fail slew/func/SS: 62 pins over; worst _072302_/A 0.1833 ns (at most 0.09)

Against pnr4_i: setup at SS -65.0 to -14.8 ps and 168 to 51 endpoints (TNS -2.01 to
-0.23 ns); hold at FF +5.3 to +7.0 ps; the port-register window now passes; the clock-pin slew
at TT went from 55.3 ps (pass) to 73.1 ps; data-limit slew pins at SS from 43 to 62; power
215.2 to 216.4 mW. The audit session, with three times its time-out, finished inside the whole
run.
