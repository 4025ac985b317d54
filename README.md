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

The picture is the placement of run pnr7_k (runs/write_gates.rst): the staging field of twelve
macros in three rows in the middle, with its two pin channels and the rows of pass-through
repeaters between the macro rows, the verify band east of it, and the table banks in two rows
on the east side, the north row turned upside down.

**Status: not signed off.** Run pnr7_k (commit `df84a98`) went from synthesis to GDS and through
the whole sign-off run: SIGNOFF OPEN (not signed off) in 106 minutes, with 26 checks
passed and slack and electrical open on listed items only. The write copies of the staging channels are
now fenced without the gates behind them, which had kept the last inverter before each write
data pin of the far slots in the north strip: sign-off's data transition limit at SS went from
134 pins over 90 ps (run pnr6_i, worst 216 ps) to one pin at 91.5 ps, and TT and FF have none.
The new placement came with a clock tree 30 ps later, and every input-port path pays the aged
derates on that latency: setup at SS misses by 21.2 ps on 77 endpoints (TNS -0.50 ns), all of
them input-port paths, against 12.1 ps on 8 in pnr6_i. Hold passes at every corner, with
+9.4 ps at FF. The project's clock-path slew check finds one buffer input over 60 ps (72.0 ps at
SS), on a 240 um clock net whose driver is already of the largest size. Every miss stands in
signoff/pending with its figure.

## Targets and results

Figures come from run pnr7_k, built from commit `df84a98`: placement on 8 threads, the later
stages on 7 (runs/write_gates.rst). "Placed" is its placement at SS on the aged view with ideal
clocks (`make place-timing`), "routed" the extracted layout of the final report, and "sign-off"
the whole `signoff run` on that layout (runs/signoff.csv). The own checks of `make signoff` were
run on the files of that run.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off -21.2 ps, 77 endpoints, TNS -0.50 ns (input-port paths); routed -23.4 ps, TNS -0.73 ns; placed -192 ps | `signoff run`, `make final` | open |
| Setup at TT and FF, output setup | 0 ps | met; sign-off +68.5 ps at TT, +110.1 ps at FF | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | met; sign-off +26.8 ps at SS, +16.1 ps at TT, +9.4 ps at FF | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | -17.2 ps routed (-16.4 ps the copy); -16.5 ps in sign-off | `make final`, `signoff run` | open |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | +55.1 ps routed; `tu_remap_valid` +74.0 ps in sign-off's output setup | `make final`, `signoff run` | met |
| Maximum transition, data | 90 ps | sign-off 1 pin over at SS in each mode (`u_passthrough.pt_out[454]` D, 91.5 ps); none at TT and FF | `signoff run` | open |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | 6 pins over, all the input of `clkbuf_2_1_0__019980_` (72.0 ps at SS, 67.4 ps at TT, 65.9 ps at FF); sign-off's register clock pins at TT at most 36.6 ps | own check (`make clock-slew-routed`), `signoff run` | open |
| Port registers' clock arrival | within 35.7 ps of the mean | every clk, cfg_clk and mclk port register within the window in sign-off (clk at most 20.8 ps from its mean at SS) | `signoff run` | met |
| Clock trunk on M6 and M7 | at least 85% | clk 95.3%, cfg_clk 96.2%, mclk 95.9% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 23.0 to 58.0 ps; hold met at the SRAM inputs | build/pnr/clock_tree.rpt | below the plan |
| Router violations | none | 0, no unrouted net | `make route-check`, `make eco-check` | met |
| SLVT share | at most 25% | 7.85% of 125,040 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 59.24% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.58% VDD, 1.84% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | final netlist equal (`make equiv`, 29 s); sign-off's equivalence passes | `make equiv`, `signoff run` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | check passes | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Synthesized cells | planned about 85,000 | 48,505 (sign-off's synth_cells); 125,020 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 8 --record` on run pnr7_k: SIGNOFF OPEN, 26
checks passed, in 106 minutes.

| Check | Outcome on pnr7_k |
|---|---|
| lock, size, design, placement, structure, grid, crossings, equiv, lvs, bench, parasitics, corners, coverage, power, macros, rtl, ir, gatesim, routing, drc, mutants, exceptions, clocks, constrained, sdc, goals | pass |
| slack | open (listed): setup -21.2 ps at SS, 77 of 35,983 endpoints, TNS -0.50 ns; setup at TT (+68.5 ps) and FF (+110.1 ps), hold at SS (+26.8 ps), TT (+16.1 ps) and FF (+9.4 ps), output setup and hold pass |
| electrical | open (listed): 1 pin over 90 ps at SS in each mode, 91.5 ps; none at TT and FF |
| frozen, antenna, rebuilt, levels, faults, record | N/A |

Power is 215.5 mW at TT on the workload run. Static IR drop is 1.58% on VDD and 1.84% on
VSS. DRC found no violation beyond the markers that stock blocks carry (187,455 in 14 rules). The
whole run on pnr6_i ended SIGNOFF FAIL with 25 checks passed; the run table and
runs/write_gates.rst give its figures beside these.

## RTL freeze

The RTL is frozen at commit `b03b46a`, and no RTL change has been made since. An RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run pnr7_k
routes 15,583 um2 of standard cells and 214 um2 of taps beside 29,909 um2 of macros, 59.24% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,719 um2 core, 332.5 x
221.7 um (a 334.7 x 223.8 um die). The outline stays at 342.36 x 228.96 um, because the core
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
the router's routed repair and the clock drivers sized on the extracted layout, the final
report and GDS, the hand-off views, and `make signoff` with the project's own checks. The
landing checks (`make ci`) route the full design and prove the routed netlist equal to the RTL;
on a clean checkout of commit `df84a98` with an empty HOME they took 32 minutes and all 13 steps
passed.

Open, with its figure in signoff/pending: setup at SS on 77 endpoints, input-port paths whose
delay counts from a reference register that shares no clock path with them, so that the aged
derates take the whole clock latency (the merge slot states from `vr_req_ready`, the snoop
kill's crossing of the die, the port's break registers and the verify response registers); the
transition limit on one pass-through input at SS (91.5 ps); the clock-path slew at the input of
one level buffer behind the dispatch payload gate (72.0 ps at SS), whose 240 um net hangs on a
BUFx24; and the overflow in the staging channels at the trial route of the placement, which
detailed routing clears. Three attempts on the port paths since pnr6_i (port registers evened
by side on the global routes, a late clock for the snoop kill registers, and the write gates
moved on pnr6_i's own placement, runs/write_gates.rst) have not closed them, and the placement
with the spine mended brings a later clock tree. The SRAMs lead the registers around them by
23 to 58 ps, below the plan's 40 ps at the low end, with hold met at their inputs. The 4-bank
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
