Clock slew on the routed layout: the held tree, joined leaves and estimates from the rules
==========================================================================================

Diagnosis
---------

The final layout of run pnr5_f failed the project's clock-path slew check with 448 pins over
60 ps (119 of them at SS in each mode), worst 158.5 ps at ``clkbuf_2_0_0__019980_/A``, and
sign-off listed 21 register clock pins over 60 ps at TT and 20 clock pins among the 62 over the
90 ps data limit at SS. Three causes, read from the databases of that run:

- The repair on the global routes moved the tree builder's own buffers. The first buffer behind
  the dispatch payload gate stood at (117, 88) um after the tree stage and at (82, 87) um after
  the global route, and its two children moved 35 um the other way; the net between them then
  ran 180 um (74.7 um on M6, 94.5 um on M7). The trunk net to ``clk_trunk00`` grew the same way
  (73.7 ps at its input).
- The estimates that the tree builder and the repairs go by read such wires far lighter than the
  extraction: for that net 72 ps of slew at SS on the platform's wire values, 84 ps on the
  extraction rules, and 158.5 ps with the final SPEF, whose resistance is 3.3 kOhm for the
  180 um, against 12 ohm/um in the platform's values for M6.
- The new leaf buffers for the registers that the repair had moved were fed from the old leaf's
  net, which then ran as far: one level driver behind the east staging channel's read gate
  took seven of them and drove 240 um of wire.

Changes
-------

All runs below start from the placement of pnr5_f, 7 threads each.

- pnr6_a: the buffers and gates of the clock networks are held (FIRM) through the repairs on
  the global routes; the tree builder gets at most 80 um of wire between two of its cells; the
  trunk gets a repeater every 120 um in place of 160 um. The clk registers' mean at SS on the
  tree stage went from 369.8 to 397.8 ps, the spread from 47.3 to 38.9 ps.
- pnr6_b: pnr6_a with the registers held too. The repair on the global routes ended at
  -58.3 ps (55 ends, TNS -0.85 ns) against -40.3 ps (9 ends, TNS -0.14 ns) in pnr6_a, so the
  registers stay free.
- pnr6_c: a far register first joins the nearest leaf of its own clock domain within 30 um
  whose arrival is within 10 ps of its old leaf's, up to 8 registers a leaf. Only 34 of 133
  joined; of 447 leaves in reach, 376 were refused on arrival.
- pnr6_d, pnr6_e: each input whose loads lie more than 60 um (pnr6_d) or 90 um (pnr6_e) from its
  pin gets a buffer at the pin. At 60 um 245 inputs took one and the total setup slack on the
  global routes went from -0.39 to -3.62 ns; at 90 um the 66 verify response bits at the ends
  of the east edge do, for -0.48 ns.
- pnr6_x: pnr6_e without the bound on the tree builder's wires. The clk registers' mean was
  387.0 ps and their spread 28.4 ps on the tree stage, but the repair on the global routes ended
  at -109.4 ps on 154 ends, and the run was stopped there.
- pnr6_f: joining within 30 ps, up to 16 registers a leaf (on the database before the leaves
  of pnr6_c, with placement estimates on the rules: 88 of 133 joined, 45 went to 17 new
  buffers, 6 clock pins over 60 ps). Joining within 40, 50 or 60 um gave 21, 49 and 156 pins
  over, so a join stays within the reach. New buffers take their input from the net that
  drives the nearest leaf of their domain.
- pnr6_g: pnr6_f with the estimates on the global routes following the kit's extraction rules
  (``tools/hooks/estimate_rules.tcl``). On the global routes of pnr6_a, an input path of the
  verify response (``vr_rsp_data[504]``) met setup by 4.8 ps with 37.7 ps of hold at FF on the
  platform's values, missed by 8.7 ps with 49.1 ps on the rules, and missed by 20.8 ps with
  59.5 ps once routed and extracted: five hold buffers that the routed layout did not need.
- pnr6_h: pnr6_g with the drivers of the local trees sized up where their nets show an edge
  slower than 45 ps on the global routes (50 drivers). Held cells that grew overlapped, which
  legalization could not mend, so a cell that grows is no longer held.
- pnr6_j: pnr6_h with the slew limits repaired once more, with a 10% margin, after the hold
  repair on the global routes. It put in 1,701 buffers, the setup slack there fell to -418.6 ps
  (TNS -13.5 ns) with 400 limit pins left, and the run was stopped.
- pnr6_i: pnr6_h built from a clean checkout of commit ``deb9160`` on 8 threads. Synthesis and
  placement came out the same as pnr5_f's (the placed DEF is identical), and every routed
  figure the same as pnr6_h's.

Figures
-------

Setup at SS in the flow's extraction; clock pins over 60 ps from ``make clock-slew-routed`` on
the final layout (SS, TT and FF in each mode; func shown, shift is the same), with the register
clock pins among them; limit pins are the flow's count of pins over their slew limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed
     - After the ECO
     - Limit pins
     - Clock pins over 60 ps (SS / TT / FF)
     - Worst clock pin
   * - pnr5_f
     - -41.7 ps, TNS -0.51 ns
     - -33.8 ps, TNS -0.41 ns
     - -13.1 ps, TNS -0.04 ns
     - 167
     - 119 / 56 / 49, registers 42 / 23 / 19
     - 158.5 ps
   * - pnr6_a
     - -61.3 ps, TNS -0.43 ns
     - -49.1 ps, TNS -0.75 ns
     - -30.4 ps, TNS -1.04 ns
     - 148
     - 41 / 19 / 14, registers 3 / 0 / 0
     - 111.4 ps
   * - pnr6_e
     - -45.1 ps, TNS -0.48 ns
     - -29.4 ps, TNS -0.63 ns
     - -20.4 ps, TNS -0.49 ns
     - 577
     - 33 / 16 / 13, registers 5 / 0 / 0
     - 121.3 ps
   * - pnr6_f
     - -46.3 ps, TNS -0.55 ns
     - -31.9 ps, TNS -0.84 ns
     - -18.7 ps, TNS -0.64 ns
     - 567
     - 20 / 15 / 7, registers 1 / 0 / 0
     - 98.2 ps
   * - pnr6_g
     - -45.5 ps, TNS -0.22 ns
     - -22.1 ps, TNS -0.22 ns
     - -33.0 ps, TNS -0.13 ns
     - 114
     - 38 / 4 / 3, registers 18 / 0 / 0
     - 78.0 ps
   * - pnr6_h
     - -34.4 ps, TNS -0.24 ns
     - -28.3 ps, TNS -0.08 ns
     - -9.9 ps, TNS -0.02 ns
     - 174
     - 1 / 0 / 0, registers 0 / 0 / 0
     - 61.2 ps

In pnr6_e and pnr6_f the ECO's rounds that mended the slew limits were all taken back, since
each lost setup, and 553 data pins of pnr6_f stayed over 90 ps. On the rules (pnr6_g) the repair
on the global routes left 234 limit pins against 567, and the ECO kept a round that took them to
114 at a cost of 11 ps of worst setup slack. With the drivers sized (pnr6_h) the clock-path slew
check has one pin over in each mode, ``clkleaf_regroup_15/A`` at 61.2 ps at SS, and the ECO
kept a round that took setup from -28.3 to -9.9 ps; its rounds on the limits were taken back
again (the first took the limit pins from 196 to 45 for -38.6 ps), and 173 data pins stay over
90 ps in the flow's extraction, 77 of them over 100 ps, worst 221.3 ps at
``load_slew61382/A``; the write data pins of the farthest staging macros reach 202.3 ps. The
global route after the repairs is 234 tracks over in all (1,080 in pnr5_f), and detailed
routing leaves no violation. The ends that pnr6_h misses after its ECO:

.. code-block:: text

   u_translation.snoop_kill       from sn_addr[10]         -9.9  185 um
   u_translation.snoop_kill_port  from sn_addr[10]         -9.9  187 um
   u_translation.break_handle     from tu_break_handle[1]  -1.0  198 ps of buffers, 22 um
   u_verify.response_data         from vr_rsp_data[486]    -0.8  249 ps of buffers, 96 um
   u_translation.break_frame      from tu_break_frame[6]   -0.3  196 ps of buffers, 29 um

The ends that pnr6_g still misses after its ECO
(``report_failing_paths``):

.. code-block:: text

   u_staging.g_slot[5].u_high.u_ram/wd_in  from write_data_copy   -33.0  397 ps of buffers, 143 um
   u_verify.response_data                  from vr_rsp_data[499]  -16.3  243 ps of buffers, 101 um
   u_staging.g_slot[5].u_low.u_ram/wd_in   from write_data_copy   -14.8  395 ps of buffers, 145 um
   u_translation.snoop_kill                from sn_addr[31]        -0.9  225 ps of logic, 179 um
   u_translation.snoop_kill_port           from sn_addr[31]        -0.6  225 ps of logic, 180 um

Own checks on the final layout of pnr6_i (``make signoff``'s list, run on its files): routed
utilization 59.19% (pass), SLVT 9.17% of 123,595 instances (pass), clock trunks on M6 and M7
96.4% for clk, 97.3% cfg_clk, 95.9% mclk (pass), scan shift through all 16 chains (pass),
four-state reset (pass), the final netlist equal to the RTL (22 s), and clock-path slew FAIL:
2 pins over 60 ps, ``clkleaf_regroup_15/A`` at 61.2 ps at SS in each mode. The tree stage clocks
the SRAMs 40.3 to 61.9 ps ahead of the registers around them (31 to 79 ps in pnr5_f).

Sign-off of pnr6_i
------------------

``signoff run signoff/dedup_engine.toml -j 8 --record`` (85 minutes): SIGNOFF FAIL, 25 checks
passed, slack and electrical open on listed items.

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.012141 ns (at least 0), sn_addr[9] to
                      u_translation.snoop_kill$_SDFF_PP0_/D; 8 of 35983 endpoints miss, by
                      0.02943 ns in all
   OPEN  electrical   fail slew/func/SS: 134 pins over; worst load_slew61382/A 0.2161 ns
                      (at most 0.09), _056814_/Y 0.2019 ns (at most 0.09)
   FAIL  clocks       fail pending/*: nothing fails under the pending row dedup_engine:clocks:
                      remove the row
                      slew/func/TT: 35.929 ps (at most 60); 0 of 15867 pins over

Against pnr5_f: setup at SS -14.8 to -12.1 ps and 51 to 8 endpoints (TNS -0.23 to -0.03 ns);
hold at FF +7.0 to +2.9 ps; the clock-pin slew at TT 73.1 to 35.9 ps; data-limit pins at SS 62
to 134, none of them in a clock tree now (20 in pnr5_f); power 216.4 to 216.7 mW; static drop
1.57/1.84% to 1.58/1.85%. The pending row of the clocks check is removed, and
``signoff run signoff/dedup_engine.toml -j 8 --only clocks --out build/signoff_clocks`` on the
same layout then reads ``PASS  clocks  22 of 22 items passed`` (92 minutes).
