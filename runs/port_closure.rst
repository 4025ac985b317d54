Last port paths in the ECO
==========================

Diagnosis
---------

Run pnr8_g missed setup at SS in sign-off on 7 endpoints, by up to 8.5 ps, all of them input
paths from ``tu_break_handle`` and ``vr_req_ready`` (runs/port_paths.rst). Its ECO had given
each port register with hold to spare a later clock, and these seven had none left by its
reading. Reading the paths again on the final database of pnr8_g showed four things.

- The ECO timed the ports against a reference register that the SDC had chosen at the clock
  tree (``u_merge.g_payload[15].candidate_held[25]``), while sign-off chooses it on the final
  layout (``u_signature.partial_sum[10][50]`` at SS). The ECO read the failing ports up to
  7.4 ps worse than sign-off. Reading the SDC again on the extracted layout brought it within
  4 ps (``break_kill`` -15.9 to -12.5 ps, sign-off -8.5 ps; ``state[5][1]`` -8.2 to -4.8 ps,
  sign-off -5.8 ps).
- On the merge slot states the hold that stopped a later clock was the scan input's, not the
  data's. At FF in sign-off:

  .. code-block:: text

     register             SI hold   D hold   setup at SS
     u_merge.state[0][2]  15.7      34.2     -7.0
     u_merge.state[5][1]  11.0      42.3     -5.8
     u_merge.state[4][1]  16.2      37.8     -4.8

  The scan input carries nothing in the functional mode, and shift runs at 10 ns, so a buffer
  in front of it costs nothing that matters.
- The break compare into ``remap_port_kill`` and ``break_kill`` is a 12-bit compare whose six
  slowest inputs end within 3 ps of each other. Its subtrees for bits 3, 4 and 8 to 9 carry hold
  buffers of RVT (``hold111125`` to ``hold111128``, 32 to 33 ps at SS), and the port buffers are
  BUFx2 and BUFx3 at 26 to 30 ps. ``remap_port_kill`` had 8.5 ps of hold at FF
  (``tu_break_valid``), less than a BUFx2 of SLVT costs in front of its clock (about 10 ps at FF).
- The request gate ``u_merge.u_request_gate.u_icg`` is an ICGx5 of LVT, whose enable needs
  52 ps of setup; the same gate in SLVT needs about 46 ps.

One more difference came out on the way. The router's timer counts output ports from the early
clock arrival at the reference register, and sign-off from the late one, about 70 ps later at
SS: ``remap_port_kill`` to ``tu_remap_valid`` read +22.1 ps here and +89.8 ps in sign-off's
timing. The ECO took that path as the launch limit of ``remap_port_kill``.

Changes
-------

Every run takes the routed layout of pnr8_g's stages up to detailed routing and redoes the ECO
stage on 7 threads. The steps after the routed repair (flow/eco_ports.tcl, flow/eco.mk) now read
the SDC again on the extraction and keep 3 ps of hold at FF (``PORT_CLOCK_KEEP``), since no
repair follows them; on pnr8_g the ECO and sign-off read the break kill registers' hold at FF
within 0.2 ps. Surplus hold buffers in front of port ends that still miss go against that keep.
A port register may take a nearby leaf of the same clock gate that arrives later, besides a
delay cell, and its scan input takes a BUFx2 of RVT where it would limit the hold first. Paths
to output ports are left out of its launch slack, since sign-off reads them some 70 ps better
and the worst of them had 57.7 ps in sign-off, more than the 33 ps of clock lead allowed. A
clock gate that misses at its enable takes the SLVT cell of its size where the registers behind
it keep their slack. Last, the cells on the late paths to each port end under 3 ps are sized
again.

- pnr9_a: all of the above, with the sizing on the one worst path of each end, three rounds.
  Twenty port registers took a later clock (three of them on another leaf) and sixteen a scan
  input buffer; the request gate went to SLVT (enable -4.9 to +5.6 ps). Padding the short
  branches of the break compare, tried with each clock choice of ``remap_port_kill``, gave at
  best +8.4 ps of setup with 0.3 ps of hold at FF: a pad costs about twice at SS what it gives
  at FF, and the short inputs had only 12 to 16 ps of setup. It was taken out again.
- pnr9_b: sizing on ends under 3 ps, six rounds. ``remap_port_kill`` was left at -0.5 ps in the
  ECO and read -1.6 ps after routing: each change lifted the worst path only as far as the next
  one, 1 ps below.
- pnr9_c: sizing on each of the ten worst paths to an end in turn, judged by that path's own
  slack, with the layout's hold at FF held over the keep. Of the 15 cells changed, the
  compare's six port buffers went to BUFx6f and BUFx12 of SLVT, its three RVT hold buffers to
  BUFx3 of SLVT, its AND5 to x2, an inverter to INVx3 and the XOR2 of bit 6 down to x1; the
  ``vr_req_ready`` port buffer went to BUFx12f, with two gates of the slot update. A copy of the
  compare's AND4 for ``remap_port_kill`` alone was also tried on the timer, and read 0.6 ps
  worse, since it doubles the load on its inputs.
- pnr9_d: pnr9_c rebuilt from commit ``f76215d`` by ``make eco``, without the padding trials,
  with the same figures, and taken through the final report, GDS, the hand-off views and the
  whole sign-off run.

Figures
-------

Setup and hold in the ECO's extraction after its last step, against the reference read again on
that extraction; ends are the endpoints under 0 ps at SS. The limit pins were 0 in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS SS (ps)
     - Ends
     - Input-port ends
     - Hold FF (ps)
   * - pnr8_g
     - -15.9
     - -76.8
     - 12
     - 10
     - +8.5
   * - pnr9_a
     - -6.2
     - -18.7
     - 11
     - 1
     - +4.7
   * - pnr9_b
     - -6.3
     - -15.5
     - not counted
     - 1
     - +4.7
   * - pnr9_c
     - -3.6
     - -11.5
     - 9
     - 0
     - +4.5
   * - pnr9_d
     - -3.6
     - -11.5
     - 9
     - 0
     - +4.5

pnr8_g's figures are those of its own ECO, against the reference of the routed SDC. The nine
ends under 0 ps in pnr9_d are seven output ports (``vr_req_valid`` -3.6 ps, ``tu_remap_frame``,
``tu_remap_handle`` and ``tu_remap_page`` bits from -2.3 ps) and ``u_snoop.candidate_written``
[2] and [3] (-0.7 and -0.3 ps), which sign-off read at +1.1 and +2.3 ps on pnr8_g.

An OpenSTA run outside the project, on each experiment's DEF extracted with the kit's rules as
sign-off extracts it and timed with the SS libraries against sign-off's own reference register,
read ``remap_port_kill`` at -3.7 ps and ``state[5][0]`` at -1.4 ps on pnr9_a, ``remap_port_kill``
at -1.6 ps on pnr9_b, and no setup miss on pnr9_c and pnr9_d. The same run on pnr8_g gave its
sign-off figures to 0.1 ps.

Sign-off
--------

``signoff run signoff/dedup_engine.toml -j 8 --record`` on pnr9_d, commit ``d02eae6``, which
also takes the setup row out of signoff/pending: SIGNOFF PASS, 28 checks passed, in 87 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   every slew and capacitance item, both modes, every corner
   SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   setup/func/SS   0.000918 ns, vr_req_ready to u_merge.state[5][0]$_SDFFE_PP0P_/D
   hold/func/TT    0.004094 ns, tu_break_valid to u_translation.break_kill$_SDFF_PP0_/D
   port_skew/func/SS/clk  0.028605 ns (at most 0.0357), u_translation.snoop_kill$_SDFF_PP0_/CLK

The seven ends of pnr8_g, at SS in sign-off:

.. list-table::
   :header-rows: 1

   * - End
     - pnr8_g (ps)
     - pnr9_d (ps)
   * - ``u_translation.break_kill``
     - -8.5
     - +16.2
   * - ``u_merge.state[0][2]``
     - -7.0
     - +16.2
   * - ``u_merge.state[5][1]``
     - -5.8
     - +5.6
   * - ``u_translation.remap_port_kill``
     - -5.7
     - +7.1
   * - ``u_merge.u_request_gate.u_icg`` enable
     - -5.3
     - +7.0
   * - ``u_merge.state[4][1]``
     - -4.8
     - +3.9
   * - ``u_merge.state[5][0]``
     - -0.02
     - +0.9

Setup is +81.9 ps at TT and +120.1 ps at FF; output setup +57.7 ps at SS. Hold is +6.0 ps at
SS, +4.1 ps at TT and +4.7 ps at FF, all of them at ``break_kill`` from ``tu_break_valid``, where
pnr8_g had +25.1, +15.8 and +8.5 ps: the later clocks and the faster compare spent that margin.
The snoop kill registers meet by 3.0 ps (the port's) and 3.6 ps (the coordinator's copy), and
``tu_remap_valid`` by 73.3 ps. The worst data slew is 86.3 ps at SS against 90 ps, and the clk
port registers stand within 28.6 ps of the mean at SS. The project's own checks pass on the
files of this run: clock-path slew at most 54.5 ps at SS, clock trunks 95.1% (clk), 96.2%
(cfg_clk) and 96.0% (mclk) on M6 and M7, 59.24% routed utilization, 7.84% SLVT of 125,122
instances, the scan shift through all 16 chains and the four-state reset run. The final netlist
is proven equal to the RTL (25 s).

What was not checked: the 4-bank configuration, and TT and the shift mode in the ECO's own
timer, which times SS and FF in the functional mode alone; sign-off timed all of them.
