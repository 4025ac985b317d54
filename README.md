# Borbamarble-DDE deduplication engine

`dedup_engine` is the whole-page deduplication engine of a CXL memory expander. The tiering
engine streams each demoted 4 KiB page in as 64 beats of 512 bits. The engine folds the page
into a 64-bit residue over GF(2), looks the residue up in a hash table of eight banks, reads the
candidate frame back over the verify port and compares it with a staged copy, and on a full match
sends a copy-on-write remap to the translation unit. Snooped host writes abort a merge, and
write-breaks from the translation unit release sharing. It is one flat block in ASAP7 at 1.4 GHz,
closed on an end-of-life (aged) view of the kit, with 20 SRAM macros (twelve staging, eight
table). The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![Placed layout](runs/placement.png)

The picture is the placement of run pnr5_f (runs/clock_latency.rst): the staging field
of twelve macros in three rows in the middle, with its two pin channels and the rows of
pass-through repeaters between the macro rows, the verify band east of it, and the table banks
in two rows on the east side, the north row turned upside down.

**Status: not signed off.** Run pnr5_f (commit `dc9fc85`) went from synthesis to GDS and through
the whole sign-off run: SIGNOFF OPEN (not signed off) with 25 checks passed and slack, clocks and electrical open, each on a listed item, in 94 minutes. Setup at SS misses by 14.8 ps on 51 endpoints (TNS
-0.23 ns), against 65.0 ps on 168 endpoints in run pnr4_i: the snoop kill registers from
`sn_addr` (-14.8 ps), `vr_req_ready` into the merge slot states (9 endpoints), `tu_break_handle`
into the port's break registers (8), `tu_break_frame` (16), `vr_rsp_data` into the verify
response registers (15) and one staging write data bit. Setup at TT and FF, hold at every
corner and output setup pass. The clock trunk now has SLVT buffers with a repeater every 160 um,
which took the clk registers from 441 to 371 ps after the port at SS; every port path pays the
aged derates on that latency. The ECO stage now uses the router's routed repair. 62 pins are
over the 90 ps transition limit at SS, 20 of them in clock trees, and the own clock-slew check
fails (448 pins over 60 ps, worst 158.5 ps): the repair on the global routes moves registers
far from their clock leaves, and the new leaf buffers that follow them are fed over long
wires. The registers on port paths now meet sign-off's window around the mean clock arrival, where two stood 74 ps late in pnr4_i; the clocks check stays open on 21 register clock pins over 60 ps at TT (worst 73.1 ps at the east channel's read registers). Every miss stands in signoff/pending with its figure.

## Targets and results

Figures come from run pnr5_f, built from commit `dc9fc85`. "Placed" is its placement at SS on
the aged view with ideal clocks (`make place-timing`), "routed" the extracted layout of the
final report, and "sign-off" the whole `signoff run` on that layout (runs/signoff.csv). The own
checks of `make signoff` were run on the files of that run.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off -14.8 ps, 51 endpoints, TNS -0.23 ns (input-port paths and one staging bit); routed -13.1 ps; placed -177 ps | `signoff run`, `make final` | open |
| Setup at TT and FF, output setup | 0 ps | met | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | met; sign-off +26.6 ps at SS, +16.2 ps at TT, +7.0 ps at FF | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | -5.5 ps routed (both copies); -14.8 ps in sign-off | `make final`, `signoff run` | open |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | +28.7 ps routed; met in sign-off's output setup | `make final`, `signoff run` | met |
| Maximum transition, data | 90 ps | sign-off 62 pins over at SS, 17 at TT, 8 at FF in both modes, worst 183 ps; 20 of those at SS in clock trees | `signoff run` | open |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | 448 pins over, worst 158.5 ps at SS behind a clock gate whose first net runs 180 um; 23 register clock pins over at TT, worst 77.5 ps | own check (`make clock-slew-routed`) | open |
| Port registers' clock arrival | within 35.7 ps of the mean | every clk, cfg_clk and mclk port register within the window in sign-off (-23.9 to +15.5 ps in the flow's extraction); 74 ps late in pnr4_i | `signoff run` | met |
| Clock trunk on M6 and M7 | at least 85% | clk 95.5%, cfg_clk 97.5%, mclk 98.4% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 31 to 79 ps | build/pnr/clock_tree.rpt | near |
| Router violations | none | 0, no unrouted net | `make route-check`, `make eco-check` | met |
| SLVT share | at most 25% | 13.12% of 121,085 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 58.92% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.57% VDD, 1.84% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | final netlist equal (`make equiv`, 36 s); sign-off's equivalence passes | `make equiv`, `signoff run` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | check passes (99.8% lines, 99.4% branches on the same RTL and bench in pnr4_i) | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Synthesized cells | planned about 85,000 | 48,505 (pnr4_i, same RTL) (sign-off's synth_cells); 121,065 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 8 --record` on run pnr5_f: SIGNOFF OPEN, 25 checks passed, in 94 minutes.

| Check | Outcome on pnr5_f |
|---|---|
| lock, size, design, placement, structure, grid, crossings, equiv, bench, lvs, macros, parasitics, corners, power, coverage, ir, rtl, gatesim, routing, drc, mutants, exceptions, constrained, sdc, goals | pass |
| slack | open (listed): setup -14.8 ps at SS, 51 of 35,983 endpoints, TNS -0.23 ns; setup at TT (+77.8 ps) and FF, hold at SS (+26.6 ps), TT (+16.2 ps) and FF (+7.0 ps), output setup and hold pass |
| electrical | open (listed): 62 pins over 90 ps at SS, 17 at TT, 8 at FF, in both modes |
| clocks | open (listed): clock-pin slew at TT, 21 of 15,867 pins over 60 ps, worst 73.1 ps at `u_staging.g_channel[1].read_register[455]`; the port registers' window and the rest of the tree pass |
| antenna, frozen, rebuilt, levels, faults, record | N/A |

Power is 216.4 mW at TT on the workload run. Static IR drop is 1.57% on VDD and 1.84% on VSS. DRC found no violation beyond the markers
that stock blocks carry (196,353 in 15 rules). The whole run on pnr4_i, with the same
configuration, ended SIGNOFF FAIL with 22 checks passed; the run table and
runs/clock_latency.rst give its figures beside these.

## RTL freeze

The RTL is frozen at commit `b03b46a`, and no RTL change has been made since. An RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run pnr5_f
routes 15,335 um2 of standard cells and 214 um2 of taps beside 29,909 um2 of macros, 58.92% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,318 um2 core, 331.6 x
221.1 um (a 333.8 x 223.2 um die). The outline stays at 342.36 x 228.96 um, because the core
sized for 62% in the plan overflowed the verify band by 26,000 tracks (run routing_a) and the
extra width went there.

## What is done and what is open

Done: the specification and interface, the reference model (Python) and check vectors, two
Murphi protocol models (both pass; the cycle-level one has the RTL's two-stage remap choice),
the RTL, the self-checking testbench (twelve runs; coverage and mutants pass), the aged kit
view, the constraints of both modes, synthesis, the floorplan with repeater rows for the
pass-through bus, supply grid and scan scripts, placement, the clock tree stage (own trunks,
SLVT local trees, an early SRAM branch, cfg_clk balanced to clk), routing with repair at both
corners, port registers held near their clock's mean arrival, new clock leaves for the
registers that the repair on the global routes moves away, the ECO stage with the router's
routed repair, the final report and GDS, the hand-off views, and `make signoff` with the
project's own checks. The landing checks (`make ci`) route the full design and prove the
routed netlist equal to the RTL; on a clean checkout of commit `dc9fc85` with an empty HOME
they took 33 minutes and all 13 steps passed.

Open, with its figure in signoff/pending: setup at SS on 51 endpoints, input-port paths whose
delay counts from a reference register that shares no clock path with them, so that the aged
derates take the whole clock latency, and the snoop kill's crossing of the die; the transition
limit on 62 pins at SS, long nets that sign-off's extraction reads slower than the flow's and
the clock nets below; the clock-path slew, where the repair on the global routes moves
registers far from their clock leaves (up to 98 um) and the new leaf buffers that follow them
are fed over long wires, and behind one clock gate whose first net runs 180 um; the clock-pin slew at TT that sign-off's clocks check reads (21 register clock pins over 60 ps, worst 73.1 ps); and
the overflow in the staging channels at the trial route of the placement, which detailed
routing clears. The 4-bank configuration has not been checked.

Two mutants survive the testbench and have no better test yet. Mutant 95 holds
`at_last_beat && probe_waiting` at 0 in the ingress ready: a probe waits at most about 12 cycles
for its bank, and the next last beat comes at least 59 cycles after the residue, so the
interlock never acts in any run the bench can make. Mutant 19 holds
`compare_op == OP_FLUSH` at 0 in the logic of a bank's `walk_busy`, which ends that bank's flush
walk a cycle early, an order that the interface leaves free.

## Building

The flow needs the installed ASAP7 kit and OpenROAD-flow-scripts, the tools named in
[tools/README.rst](tools/README.rst), Python 3 with pytest, and the sign-off command `signoff`.
build/ holds every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make kit` | builds the aged view of the kit into build/kit |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, scan flops, placement and scan chains into build/pnr |
| `make trial-route` | global route of the placement, overflow by region |
| `make place-timing place-check` | placed timing, held to the open items |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make cts` | the clock tree stage: own trunks, the early SRAM branch, cfg_clk balanced to clk, port registers near the mean arrival, timing repair behind it |
| `make clock-slew` / `make clock-layers` | clock-path slew at every clock pin (SS, TT, FF, both modes) and trunk wire by layer, on the tree stage or (`-routed`) the final layout |
| `make grid-drop grid-vias grid-drc` | the supply grid's drop at the bumps, its via cut spacing and the router's rule check on it |
| `make route route-check` | global route with repair at both corners, new clock leaves for the registers that the repair moved, detailed route and filler cells; the routed layout held to the open items |
| `make eco` | a timing ECO on the routed layout (`flow/eco.tcl`) with the router's routed repair, which takes back a round that loses; with nothing to mend it passes the layout on unchanged |
| `make final` | final report, DEF, netlist and GDS into build/final |
| `make views` | hand-off LEF, Liberty and SPEF by corner, netlist and SDC by mode into build/views |
| `make signoff` | every stage from the kit to the views, then the sign-off command and the project's own checks |
| `make bench` | sign-off's lock, design and bench checks |
| `make early` / `make place-early` | sign-off's early check on the netlist or the placement |
| `make equiv` | equivalence of a netlist with the RTL |
| `make reset-sim` / `make scan-sim` | four-state reset simulation; scan shift through every chain |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make ci` | the landing checks, as CI runs them |

Only `signoff run signoff/dedup_engine.toml` ending in SIGNOFF PASS signs the design off.

## Layout of the repository

rtl/ (RTL), tb/ (testbench and SRAM models), model/ (reference and protocol models), doc/,
constraints/ (SDC by mode), kit/ (aged view script), flow/ (floorplan and layout scripts),
tools/ (tool commands), signoff/ (sign-off configuration, limits and open items), runs/ (run
records), tests/ (tests of the project's own scripts and their cases).
