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

The picture is the placement of run pnr7_k (runs/write_gates.rst), which run pnr9_d keeps: the
staging field of twelve macros in three rows in the middle, with its two pin channels and the
rows of pass-through repeaters between the macro rows, the verify band east of it, and the
table banks in two rows on the east side, the north row turned upside down.

**Status: not signed off.** The RTL changed at commit `8252a5a` (a share count of 1023 falls
on a break, and a merge whose page was written before its allocation loads no verify request),
so the layout of run pnr9_d and its sign-off no longer stand for the design. The layout is
rebuilt by `make signoff` from a clean checkout, and the figures below are those of pnr9_d until
that run has ended.

## Targets and results

Figures come from run pnr9_d, built from commit `f76215d`: the placement of pnr7_k on 8
threads, its later stages up to detailed routing on 7 (runs/write_gates.rst), and the ECO stage
of `f76215d` on 7 (runs/port_closure.rst). "Placed" is the placement at SS on the aged view with
ideal clocks (`make place-timing`), "routed" the extracted layout of the ECO and the final
report in the flow's own timer, and "sign-off" the whole `signoff run` on that layout
(runs/signoff.csv). The own checks of `make signoff` were run on the files of that run.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off +0.9 ps (`u_merge.state[5][0]` from `vr_req_ready`), no endpoint under 0 of 35,983; routed -3.6 ps, TNS -11.5 ps, on seven output ports, which the flow's timer reads some 70 ps worse than sign-off, and two snoop registers (+1.1 and +2.3 ps in sign-off); placed -192 ps | `signoff run`, `make eco` | met |
| Setup at TT and FF, output setup | 0 ps | met; sign-off +81.9 ps at TT, +120.1 ps at FF, output setup +57.7 ps at SS | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | met; sign-off +6.0 ps at SS, +4.1 ps at TT, +4.7 ps at FF | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | +3.0 ps in sign-off (+3.6 ps the copy); +6.3 and +6.7 ps routed | `signoff run`, `make eco` | met |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | `tu_remap_valid` +73.3 ps in sign-off's output setup | `signoff run` | met |
| Maximum transition, data | 90 ps | none over at any corner in sign-off (worst 86.3 ps at SS) | `signoff run` | met |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | none over; at most 54.5 ps at SS, 49.6 ps at TT and FF; sign-off's register clock pins at TT at most 36.6 ps | own check (`make clock-slew-routed`), `signoff run` | met |
| Port registers' clock arrival | within 35.7 ps of the mean | every clk, cfg_clk and mclk port register within the window in sign-off (clk at most 28.6 ps from its mean at SS, the snoop kill copy) | `signoff run` | met |
| Clock trunk on M6 and M7 | at least 85% | clk 95.1%, cfg_clk 96.2%, mclk 96.0% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 23.0 to 58.0 ps; hold met at the SRAM inputs | build/pnr/clock_tree.rpt | below the plan |
| Router violations | none | 0, no unrouted net | `make route-check`, `make eco-check` | met |
| SLVT share | at most 25% | 7.84% of 125,122 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 59.24% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.58% VDD, 1.84% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | final netlist equal (`make equiv`, 25 s); sign-off's equivalence passes | `make equiv`, `signoff run` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | check passes | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Staging channel overflow, trial route of the placement (review) | 0 in each channel | 38 tracks over the router's adjusted capacity (west 23, east 15), every such gcell edge with free tracks; 70 at the flow's global route after the tree, 146 after its repairs; no router violation after detailed routing (runs/channel_overflow.rst) | `make trial-route` | open |
| Four banks (review) | probe latency and bank select stage at 4 and 8 banks | 12 of 12 bench runs pass at 4 banks, 64 cycles per page, probe latency 8; bank select stage 204.3 ps at 4 banks, 224.7 ps at 8 (SS, ideal clocks); 39,417 cells and 16 macros at synthesis; not placed (runs/banks4.rst) | `make banks4` | met |
| Synthesized cells | planned about 85,000 | 48,505 (sign-off's synth_cells); 125,102 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 8 --record` on run pnr9_d, commit `d02eae6`:
SIGNOFF PASS, 28 checks passed, in 87 minutes. It was run again on commit `e6f8e5f`, after the
testbench took its four-bank define and the documents changed, on the same layout: SIGNOFF PASS,
28 checks passed, in 73 minutes, with every figure of runs/signoff.csv and the two mutant
survivors unchanged.

| Check | Outcome on pnr9_d |
|---|---|
| lock, placement, size, design, structure, grid, crossings, bench, coverage, macros, lvs, electrical, parasitics, slack, corners, equiv, power, rtl, ir, gatesim, routing, drc, mutants, exceptions, clocks, constrained, sdc, goals | pass |
| frozen, antenna, rebuilt, levels, faults, record | N/A |

Slack passes on all 36 items: setup at SS by 0.9 ps, with 4 of 35,983 endpoints under 3 ps, and
hold at TT by 4.1 ps, both modes. Power is 215.5 mW at TT on the workload run. Static IR drop is
1.58% on VDD and 1.84% on VSS. DRC found no violation beyond the markers that stock blocks carry
(187,606). The two whole runs on pnr8_g ended SIGNOFF FAIL (a pending row with nothing left
under it) and SIGNOFF OPEN (setup -8.5 ps on 7 endpoints, listed); the run table,
runs/port_paths.rst and runs/port_closure.rst give their figures beside these.

## RTL freeze

The RTL is frozen at commit `b03b46a`, and no RTL change has been made since. An RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run pnr9_d
routes 15,587 um2 of standard cells and 214 um2 of taps beside 29,909 um2 of macros, 59.24% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,724 um2 core, 332.5 x
221.7 um (a 334.7 x 223.9 um die). The outline stays at 342.36 x 228.96 um, because the core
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
the router's routed repair, the clock drivers sized and far clock pins repeated on the
extracted layout, the port paths' surplus hold buffers taken off, later clocks for port
registers, the last port paths sized against the routed mean, the final report and GDS, the
hand-off views, and `make signoff` with the project's own checks. The landing checks
(`make ci`) route the full design and prove the routed netlist equal to the RTL; on a clean
checkout of commit `e3034d1` with an empty HOME they took 21 minutes and all 14 steps passed,
the four-bank checks among them.

Open, in signoff/pending as the project's own items, which sign-off does not judge: the overflow
in the staging channels at the trial route of the placement (38 tracks over the adjusted
capacity, their mouths between the rows counted since this was recorded), which detailed
routing clears, and
`flow_slack`, the flow's own timer at each stage (placed -192 ps with ideal clocks and no
repair, -51.8 ps at the global route of the routed stage, which the ECO mends, and -3.6 ps after
the ECO on output ports and two snoop registers that sign-off reads as met). The SRAMs lead the
registers around them by 23 to 58 ps, below the plan's 40 ps at the low end, with hold met at
their inputs. The setup margin at SS is thin, 0.9 ps, and the hold margin 4.1 ps at TT, since
the last ECO steps keep 3 ps of hold at FF where the rest of the flow keeps 10 ps. The 4-bank
configuration is synthesized, timed at its bank select stage and simulated (`make banks4`),
but not placed or signed off.

Two mutants survive the testbench and have no better test yet. Mutant 95 holds
`at_last_beat && probe_waiting` at 0 in the ingress ready: a probe waits at most about 12 cycles
for its bank, and the next last beat comes at least 59 cycles after the residue, so the
interlock never acts in any legal run. Mutant 19 holds `compare_op == OP_FLUSH` at 0 in the
logic of a bank's `walk_busy`. When that bank ends its flush walk last, `flush_busy` falls in
the cycle of the last write-back instead of the one after it, which only a register read
sampled in exactly that cycle could show, and the bench does not time its reads to the cycle.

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
| `make banks4` | the engine at four banks: synthesis, bank select stage timing at 4 and 8 banks, every bench run at 4 banks |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make ci` | the landing checks, as CI runs them |

Only `signoff run signoff/dedup_engine.toml` ending in SIGNOFF PASS signs the design off.

## Layout of the repository

rtl/ (RTL), tb/ (testbench and SRAM models), model/ (reference and protocol models), doc/,
constraints/ (SDC by mode), kit/ (aged view script), flow/ (floorplan and layout scripts),
tools/ (tool commands), signoff/ (sign-off configuration, limits and open items), runs/ (run
records), tests/ (tests of the project's own scripts and their cases).
