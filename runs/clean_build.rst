Clean build of the mended RTL
=============================

Two design faults were mended in the RTL: a share count of 1023 now falls on an applied break,
and a merge whose page is written before its allocation loads no verify request (commit
``8252a5a``). The layout of run pnr9_d was a database put together from several runs, so the
mended RTL was built from an empty build folder by ``make``, with every layout stage on the
8 threads that the make include now fixes. This record follows that build to sign-off.

The first build
---------------

Run pnr10_a is commit ``17a9bee`` built by ``make views`` in a fresh clone, 12 min 47 s from the
aged kit view to the hand-off views. Sign-off's slack and transition checks
(``signoff run --only slack,electrical``) read it as follows:

.. code-block:: text

   fail setup/func/SS: -0.000611 ns, sn_addr[5] to u_translation.snoop_kill$_SDFF_PP0_/D
   fail output_setup/func/SS: -0.01056 ns, u_translation.snoop_kill_port$_SDFF_PP0_/QN to tu_remap_valid
   fail slew/func/SS: 15 pins over; worst pass_repeater_south383/A 0.1268 ns (at most 0.09)

Both kinds of miss had one cause each.

- The port's snoop kill register was an RVT ``SDFHx2`` with 104.6 ps from clock to output at SS.
  Its input from the ``sn_`` pins missed by 29.8 ps in the flow's timer, so the ECO gave its clock
  a 36 ps delay cell. The ECO weighs the paths that a register starts without the output ports,
  so the same delay took ``tu_remap_valid`` 10.6 ps under its budget.
- Global placement spreads the pass-through repeaters of a gap along its fence. It left 86 of the
  north gap's 600 more than 30 um from the column of their bit, the worst 108 um, and the wire
  pieces around them carried the 15 slow pins.

What changed
------------

=========  =====================================================================================
Run        Change (each run keeps those before it unless it says otherwise)
=========  =====================================================================================
pnr10_b    ECO only, on pnr10_a: a port register that misses setup from a port first takes a
           faster scan flop of its function. 72 registers changed, the snoop kill register to
           SLVT. Setup met in sign-off, but hold at FF missed by 5.2 ps on the scan inputs of
           ingress registers, and the repeaters were unchanged. Not kept as a run, the step kept
pnr10_c    after global placement each pair of pass-through repeaters takes the x midway
           between its bit's entry driver and exit register (1,200 moved, at most 109.2 um)
pnr10_d    ECO: nets still over the slew limit lifted to M5-M7 and routed again. Also a second
           build from scratch, which gave the same placement DEF, netlist and global route
           figures as pnr10_c
pnr10_e    as pnr10_d with M2-M3
pnr10_f    as pnr10_d with M3-M4
pnr10_g    no lifted nets. The clock driver step runs in up to four passes. Slow drivers are
           sped up again after the routed repair, keeping setup and hold, and a driver of the
           largest size has the cell before it sped up. Port loads try a lighter master
pnr10_h    no lighter port loads. A last pass on the final extraction speeds up drivers of
           pins still over 87 ps and routes again
pnr10_i    the wires from far input ports to their buffers keep twice the layers' spacing
           (a non-default rule set where the buffer is placed), route stage onwards
pnr10_j    the clock driver step may size a trunk buffer, and the last pass pads scan inputs
           under 3 ps of hold at FF. Slow drivers skip dont-touch cells
pnr10_k    commit ``717fdb9`` built by ``make signoff`` from a clean checkout: the same DEF and
           netlist as pnr10_j, bit for bit
pnr10_l    the clock step gives a repeater only to a pin within 2 ps of the 60 ps limit
pnr10_m    commit ``43efb19`` built by ``make signoff`` from a clean checkout
=========  =====================================================================================

.. list-table:: Sign-off's slack and transition checks at SS (``--only slack,electrical``)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Data pins over 90 ps
     - Own clock-path check
   * - pnr10_a
     - -10.6 ps (output), -0.6 ps
     - +2.4 ps
     - 15, worst 126.8 ps
     - not run
   * - pnr10_b
     - +0.04 ps
     - -5.2 ps at FF
     - 15 (repeaters)
     - not run
   * - pnr10_c
     - +4.7 ps
     - +6.2 ps
     - 10, worst 103.9 ps
     - 1 pin at 71.5 ps
   * - pnr10_g
     - +1.7 ps
     - +6.2 ps
     - 2, worst 98.5 ps
     - pass
   * - pnr10_h
     - +2.5 ps
     - +6.2 ps
     - 1, 93.7 ps
     - pass
   * - pnr10_i
     - +2.4 ps
     - -0.5 ps at FF
     - 0
     - 2 pins at 60.8 ps
   * - pnr10_j
     - +1.7 ps
     - +3.6 ps
     - 0
     - pass
   * - pnr10_l
     - +3.3 ps
     - +2.8 ps
     - 0
     - pass

Runs pnr10_d to pnr10_f were read in the flow's own timer only. Lifting the port wires made
them slower, not faster: at SS ``port_buffer108158/A`` read 109.0 ps on M5-M7 against 90.2 ps
before, and the M2-M3 and M3-M4 tries read 91 to 105 ps on the same pins. These wires are
driven by the constraints' ``BUFx4`` from outside, so their capacitance decides, and the upper
layers add it. In pnr10_g the lighter load on ``vr_rsp_data[27]`` moved its buffer, and the
wire routed again read 98.5 ps in sign-off, worse than before, so that step was dropped. The
pins left in pnr10_h were on one such port wire (``vr_rsp_data[506]``, 98 um, 89.8 ps in the
flow and 93.7 ps in sign-off). The wider spacing of pnr10_i brought every port wire under the
limit, but it moved the clock trunk under them, whose net then read 60.8 ps against the 60 ps
of the clock-path check, and one scan input lost its hold. The ECO of pnr10_j mends both.

In the flow's own timer pnr10_j reads -208.3 ps at SS on the placement with ideal clocks, -53.5
ps at the global route of the routed stage and +3.1 ps setup at SS and +3.8 ps hold at FF after
the ECO, with no slew or capacitance limit broken. The trial route of its placement is 36 tracks
over in the staging channels (west 13, east 23), against 38 on the placement of pnr9_d.

The clean make signoff
----------------------

Run pnr10_k is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``717fdb9``,
with an empty build folder: 54 minutes in all, the layout in 7 of them. Its final DEF and
netlist are the same files as those of pnr10_j, bit for bit, so the stages repeat exactly at
their fixed thread count. The sign-off command passed 26 checks and failed one:

.. code-block:: text

   FAIL  clocks       19 of 22 items passed, 2790 s
         fail port_skew/func/SS/clk: 0.051184 ns (at most 0.0357),
              u_ingress.staging_write_select[2]$_SDFF_PP0_/CLK at 0.4515, mean 0.4003;
              4 of 2038 port registers over

The quick reads of pnr10_c to pnr10_j had taken the slack and transition checks alone, so this
was the first reading of the port registers' clock arrival on the new layout. The ECO's clock
step had given a tap011 leaf net, whose far pin read 56.9 ps at SS, a halfway repeater of its
driver's master (a ``BUFx24``). The repeater's own input then read 83 ps, the next pass gave it
a second repeater, and the registers behind the two, ``staging_write_select[0]`` and ``[2]``
among them, came 56.6 ps after the mean in the flow's timer. The pin had been under the 60 ps
limit all along. The step now sizes drivers from 55 ps but adds a repeater only where a pin is
within 2 ps of the limit. In pnr10_l the flow's timer puts every clk port register within
35.9 ps after and 38.1 ps before its mean (sign-off reads these some 5 ps nearer the mean), and
the own checks pass.

Run pnr10_m is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``43efb19``
(the clock step mended), with an empty build folder, in a checkout beside the shared limits so
that the lock check ran. It took 50 minutes, the layout 8 of them, and its DEF is the same file
as pnr10_l's. The sign-off command ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 319 s
   PASS  clocks       22 of 22 items passed, 2504 s
         port_skew/func/SS/clk: 0.032664 ns (at most 0.0357), u_translation.tu_remap_page[14] at
         0.3641, mean 0.3967; 0 of 2038 port registers over
   PASS  mutants      2 of 2 items passed, 1680 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dedup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup meets by 3.3 ps at SS (``u_merge.state[10][1]`` from ``vr_req_ready``), 76.8 ps at TT and
116.6 ps at FF, and hold by 16.8, 8.2 and 2.8 ps. The snoop kill segments read +18.5 ps into the
port's kill register, +5.0 ps into its copy and +36.0 ps at ``tu_remap_valid``. Power is 215.1 mW
at TT, static IR drop 1.57% on VDD and 1.83% on VSS, and DRC has no marker beyond the 189,481
that stock blocks carry. Coverage (99.8% of lines, 99.4% of branches) and the mutants (29 of 30,
19 of 20 in control, with the two known survivors) are those of the bench before the layout
changed. The own checks of the same make signoff passed: utilization 59.10%, SLVT share 8.32%,
clock-path slew at most 56.9 ps at SS, clock trunks 95.4 to 96.1% on M6 and M7, scan shift and
the four-state reset run on the routed netlist.

What was not run
----------------

The runs with lifted port wires (pnr10_d to pnr10_f) were read in the flow's timer only. The
clock check was not part of the quick reads before pnr10_k, so pnr10_c to pnr10_j are not known
to meet the port registers' window. The
faster-flop step alone (pnr10_b) was not carried on to a whole sign-off. No placement that also
removes the staging channel overflow was tried.
