Pass-through repeaters, clock buffers and the snoop kill register
=================================================================

Run pnr3_c left 453 pins over the 90 ps transition limit at SS in sign-off, 433 of them at
the exit registers of the pass-through bus. Each of the 600 bits crossed the staging field as
one 154 um M7 wire from the INVx8 in the north band. The flow's extraction put the worst of
them at 123 ps, and sign-off's at 196 ps: the two read the same resistance (2,151 and 2,161
ohm) and capacitance (39 and 41 fF), but sign-off's net has 9 segments against 46, with most of
its coupling at the far end.

.. code-block:: text

   u_passthrough.pt_out[352]$_DFF_P_/D     0.090000    0.195723   -0.105723 (VIOLATED)
   u_passthrough.pt_out[599]$_DFF_P_/D     0.090000    0.193512   -0.103512 (VIOLATED)

A repeater can only stand in a row, and the macro rows abutted. The rows now stand 5.58 um
apart (52.38 um pitch), which leaves five rows between the halos of each gap, and every
crossing wire gets a BUFx6f in each gap, fenced over the four macro columns. No piece of the
wire is then longer than about 55 um. Run pnr4_a, which had this floorplan, a 20% slew margin
and a 20 ps setup margin in repair, went through sign-off's electrical check alone
(``signoff run --only electrical``): 10 pins over at SS, 3 at TT and 1 at FF, none of them on
the pass-through bus. Its setup margin kept hold repair off paths short of setup, and hold at
FF ended at -22.5 ps (TNS -16.6 ns), so that margin was dropped.

The moved rows changed the clock trees. The tree builder picked RVT buffers for the local
trees, and the clk registers ended 523 ps late on average at SS against 460 ps. Every port
path pays the aged derates on the part of its clock paths that it does not share with the
reference register (about 0.17 of it), so the dm_data paths went from -1 to -15 ps. Bounding
the register clusters to 30 um (pnr4_d) and keeping trunk buffers out of the repeater rows
(pnr4_e) made the tree later still (550 and 578 ps) and were dropped at global route. Naming
the SLVT buffers in the tree builder's list brought the registers to 426 ps (pnr4_f). With
that tree the 20% slew margin made repair at global route buffer 6,535 nets, and the
incremental route was left 91,021 tracks over; that run was stopped there and the margin
dropped (pnr4_h).

In pnr4_h the snoop-kill segments of design review finding 8 missed by -52 ps (pins to the
port's kill register) and -101 ps (kill register to tu_remap_valid). The kill register's fence
moved from 60% to 75% of the way across the field, and in pnr4_i the two miss by -33 and
-34 ps. The ECO stage now repairs hold alone when setup is beyond its reach; in pnr4_h that took
hold at FF from -10.0 to +3.8 ps, and pnr4_i came out of routing with hold met.

Runs
----

pnr4_a to pnr4_h were built from commit 2199f50 with the changes in the table; pnr4_i is commit
2e613e7 (``make final``, 14 threads, 638 s from synthesis to GDS). Figures are the flow's own
at SS on the aged view, with extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk mean latency
     - Setup SS
     - Hold FF
     - Slew pins
   * - pnr3_c
     - before
     - 460 ps
     - -76.2 ps, TNS -0.80 ns
     - +6.7 ps
     - 366
   * - pnr4_a
     - repeaters, slew margin 20%, setup margin 20 ps
     - 523 ps
     - -60.1 ps, TNS -2.86 ns
     - -22.5 ps
     - 76
   * - pnr4_b
     - repeaters, slew margin 20%
     - 518 ps
     - -74.8 ps, TNS -3.99 ns
     - -3.5 ps
     - 612
   * - pnr4_d, pnr4_e
     - pnr4_b with 30 um clusters, and trunk keep-outs
     - 550, 578 ps
     - -166, -163 ps at global route
     - stopped
     -
   * - pnr4_f
     - pnr4_b with SLVT tree buffers
     - 426 ps
     - stopped at global route (overflow 91,021)
     -
     -
   * - pnr4_h
     - repeaters, SLVT tree buffers, no margin
     - 446 ps
     - -101.4 ps, TNS -0.95 ns
     - +3.8 ps after the hold ECO
     - 32
   * - pnr4_i
     - pnr4_h with the kill register at 75%
     - 442 ps
     - -62.1 ps, TNS -1.80 ns
     - +2.8 ps
     - 104

Run pnr4_i
----------

.. code-block:: text

   placement        clk WNS -177 ps, TNS -7.4 ns (ideal clocks)
   clock tree       clk 424 to 494 ps, cfg_clk 443 to 444 ps, mclk 279 to 285 ps
                    SRAM lead 25 to 63 ps; hold repair 12,672 buffers
   global route     192 tracks over in all; detailed route 0 violations, no unrouted net
   extracted        setup SS -62.1 ps (TNS -1.80 ns), hold SS +19.4 ps, setup FF +86.9 ps,
                    hold FF +2.8 ps; 104 pins over the transition limit; drop 1.16%/1.14%
   own checks       utilization 58.85%, SLVT 11.02% of 120,872 instances, clock layers pass
                    (clk trunk 96.2% on M6 and M7), scan shift pass (1,035 bits over 16
                    chains), reset simulation pass, routed netlist equivalent to the RTL,
                    clock slew FAIL (136 pins over 60 ps, worst 78.8 ps at an mclk tap buffer)

The worst paths at SS are input ports: vr_rsp_data into the verify response registers (87
endpoints, -62 ps), tu_break_handle into the port's break and remap kill registers (-62 ps),
then the snoop-kill segments (-33 to -37 ps) and a few staging write-data paths into the
SRAMs (-35 ps at worst). The hold padding on the input paths changes from run to run: in
pnr4_h the vr_rsp_data paths missed by 2 ps.

Whole sign-off
--------------

``signoff run signoff/dedup_engine.toml -j 8 --record`` on run pnr4_i (figures in
runs/signoff.csv): SIGNOFF FAIL, 22 checks passed, in 72 minutes.

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 607 s
         fail setup/func/SS: -0.064954 ns (at least 0), vr_rsp_data[358] to
         u_verify.response_data[358]$_DFF_P_/D; 168 of 35983 endpoints miss, by 2.008 ns in all
   OPEN  electrical   7 of 13 items passed, 596 s
         fail slew/func/SS: 43 pins over; worst load_slew98577/A 0.1704 ns (at most 0.09)
   PASS  drc          3 of 3 items passed, 3528 s
   PASS  mutants      2 of 2 items passed, 3568 s

Against pnr3_c, output setup at tu_remap_valid now passes (it missed by 31.4 ps), the
transition misses fell from 453 to 43 pins at SS, and setup at SS went from -68.8 ps on 45
endpoints to -65.0 ps on 168 (TNS -0.69 to -2.01 ns), the vr_rsp_data paths among them. Hold
passes at every corner in both modes. The slack check also failed on the open-items row for
output setup, which matched nothing and was removed. Coverage (99.8% of lines, 99.4% of
branches), mutants (29 of 30), gate simulation, equivalence, LVS, DRC (258 rules, no
violation), power (215.2 mW at TT) and drop (1.58% VDD, 1.84% VSS) pass. The clocks, sdc,
constrained and exceptions checks again gave no verdict: the audit session at SS traces each
port alone, since each port's delay counts from its own reference register once the tree is
built, and it ran past its 60-minute time-out. Run alone on the same layout with
``patience = 3`` (``signoff run --only clocks,sdc,constrained,exceptions``), the audit took 88
minutes. sdc, constrained and exceptions pass; clocks passes the tree and the clock-pin slew at
TT (55.3 ps) and fails on port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.074318 ns (at most 0.0357),
        u_ingress.staging_write_select[1]$_SDFF_PP0_/CLK at 0.4922, mean 0.4179;
        2 of 2038 port registers over

Left open
---------

The clock slew check fails on more pins than in pnr3_c, most of them the east channel's read
registers (76.8 ps at SS) and the mclk tap buffers (78.8 ps). The two ingress registers
``staging_write_select[0]`` and ``[1]`` have their clock 74 ps after the mean at SS, and the
tree has no way yet to hold port registers near the mean. Setup at SS misses on input
paths whose registers need hold buffers against the mean clock arrival. The port paths were
not studied at the level of the RTL.
