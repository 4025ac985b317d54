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

The picture is the placement of runs pnr5_f and pnr6_i, which is the same (runs/clock_slew.rst):
the staging field of twelve macros in three rows in the middle, with its two pin channels and the
rows of pass-through repeaters between the macro rows, the verify band east of it, and the table
banks in two rows on the east side, the north row turned upside down.

**Status: not signed off.** Run pnr6_i (commit `deb9160`) went from synthesis to GDS and through
the whole sign-off run: SIGNOFF FAIL (not signed off) in 85 minutes, with 25 checks passed, slack
and electrical open on listed items, and clocks failed only because its listed item had nothing
left to fail (every clock pin passes); with that row gone from signoff/pending, the clocks check
alone on the same layout passes. Setup at SS
misses by 12.1 ps on 8 endpoints (TNS -0.03 ns), against 14.8 ps on 51 in run pnr5_f: the two
snoop kill registers from `sn_addr` (-12.1 ps) and six port registers by under 2 ps. Hold
passes at every corner, with +2.9 ps at FF. The clock trees now stay where the tree stage put
them through the repair on the global routes, registers that the repair moves join nearby leaves
of their own domain, clock drivers are sized for the edges they deliver, and the estimates on
the global routes follow the kit's extraction rules: the project's clock-path slew check went
from 448 pins over 60 ps to 2 (61.2 ps), and sign-off's clock-pin slew at TT from 73.1 ps to
35.9 ps. The data transition limit is worse: 134 pins over 90 ps at SS against 62, long two-pin
wires along the east staging channel and the write data pins of the farthest staging macros,
whose repeaters the ECO put in and took back, since each round lost setup. Every miss stands in
signoff/pending with its figure.

## Targets and results

Figures come from run pnr6_i, built from commit `deb9160`. "Placed" is its placement at SS on
the aged view with ideal clocks (`make place-timing`), "routed" the extracted layout of the
final report, and "sign-off" the whole `signoff run` on that layout (runs/signoff.csv). The own
checks of `make signoff` were run on the files of that run.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off -12.1 ps, 8 endpoints, TNS -0.03 ns (input-port paths); routed -9.9 ps, TNS -0.02 ns; placed -177 ps | `signoff run`, `make final` | open |
| Setup at TT and FF, output setup | 0 ps | met; sign-off +83.4 ps at TT, +123.1 ps at FF | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | met; sign-off +12.4 ps at SS, +5.6 ps at TT, +2.9 ps at FF | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | -9.9 ps routed (both copies); -12.1 ps in sign-off | `make final`, `signoff run` | open |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | +32.7 ps routed; met in sign-off's output setup | `make final`, `signoff run` | met |
| Maximum transition, data | 90 ps | sign-off 134 pins over at SS, 43 at TT, 34 at FF in both modes, worst 216 ps; none in clock trees | `signoff run` | open |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | 2 pins over (one pin in each mode, 61.2 ps at SS); sign-off's register clock pins at TT at most 35.9 ps | own check (`make clock-slew-routed`), `signoff run` | open |
| Port registers' clock arrival | within 35.7 ps of the mean | every clk, cfg_clk and mclk port register within the window in sign-off (clk at most 23.6 ps from its mean at SS) | `signoff run` | met |
| Clock trunk on M6 and M7 | at least 85% | clk 96.4%, cfg_clk 97.3%, mclk 95.9% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 40.3 to 61.9 ps | build/pnr/clock_tree.rpt | near |
| Router violations | none | 0, no unrouted net | `make route-check`, `make eco-check` | met |
| SLVT share | at most 25% | 9.17% of 123,595 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 59.19% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.58% VDD, 1.85% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | final netlist equal (`make equiv`, 22 s); sign-off's equivalence passes | `make equiv`, `signoff run` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | check passes | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Synthesized cells | planned about 85,000 | 48,505 (sign-off's synth_cells); 123,575 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 8 --record` on run pnr6_i: SIGNOFF FAIL, 25 checks
passed, in 85 minutes.

| Check | Outcome on pnr6_i |
|---|---|
| lock, size, design, placement, structure, grid, crossings, equiv, bench, lvs, macros, parasitics, corners, power, coverage, ir, rtl, gatesim, routing, drc, mutants, exceptions, constrained, sdc, goals | pass |
| slack | open (listed): setup -12.1 ps at SS, 8 of 35,983 endpoints, TNS -0.03 ns; setup at TT (+83.4 ps) and FF (+123.1 ps), hold at SS (+12.4 ps), TT (+5.6 ps) and FF (+2.9 ps), output setup and hold pass |
| electrical | open (listed): 134 pins over 90 ps at SS, 43 at TT, 34 at FF, in both modes |
| clocks | fail: every item passes (clock-pin slew at TT at most 35.9 ps, 0 of 15,867 pins over; the port registers' window at every corner), and the pending row for the clock-pin slew had nothing left to fail; the row is removed, and `signoff run --only clocks` on the same layout then passes, 22 of 22 items (92 minutes) |
| antenna, frozen, rebuilt, levels, faults, record | N/A |

Power is 216.7 mW at TT on the workload run. Static IR drop is 1.58% on VDD and 1.85% on VSS.
DRC found no violation beyond the markers that stock blocks carry (191,531 in 15 rules). The
whole run on pnr5_f ended SIGNOFF OPEN with 25 checks passed; the run table and
runs/clock_slew.rst give its figures beside these.

## RTL freeze

The RTL is frozen at commit `b03b46a`, and no RTL change has been made since. An RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run pnr6_i
routes 15,547 um2 of standard cells and 214 um2 of taps beside 29,909 um2 of macros, 59.19% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,661 um2 core, 332.4 x
221.6 um (a 334.6 x 223.8 um die). The outline stays at 342.36 x 228.96 um, because the core
sized for 62% in the plan overflowed the verify band by 26,000 tracks (run routing_a) and the
extra width went there.

## What is done and what is open

Done: the specification and interface, the reference model (Python) and check vectors, two
Murphi protocol models (both pass; the cycle-level one has the RTL's two-stage remap choice),
the RTL, the self-checking testbench (twelve runs; coverage and mutants pass), the aged kit
view, the constraints of both modes, synthesis, the floorplan with repeater rows for the
pass-through bus, supply grid and scan scripts, placement, the clock tree stage (own trunks,
SLVT local trees with bounded wires, an early SRAM branch, cfg_clk balanced to clk), port
registers held near their clock's mean arrival, routing with repair at both corners on
estimates from the extraction rules with the clock trees held in place, clock leaves that follow
the registers the repair moves and sized clock drivers, buffers on far inputs, the ECO stage with
the router's routed repair, the final report and GDS, the hand-off views, and `make signoff`
with the project's own checks. The landing checks (`make ci`) route the full design and prove
the routed netlist equal to the RTL; on a clean checkout of commit `deb9160` with an empty HOME
they took 26 minutes and all 13 steps passed.

Open, with its figure in signoff/pending: setup at SS on 8 endpoints, input-port paths whose
delay counts from a reference register that shares no clock path with them, so that the aged
derates take the whole clock latency, chiefly the snoop kill's crossing of the die; the
transition limit on 134 data pins at SS, two-pin wires of up to 157 um along the east staging
channel's spine driven by one inverter and the write data pins of the farthest staging macros,
whose repeaters cost setup; the clock-path slew at one new leaf buffer (61.2 ps at SS); and the
overflow in the staging channels at the trial route of the placement, which detailed routing
clears. The buffers on the verify response inputs in front of the table banks stand beyond the
banks, 83 um from the pin of `vr_rsp_data[11]`, and gain those bits little. The 4-bank
configuration has not been checked.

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
