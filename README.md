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

The picture is the placement of the clean build (run pnr10_j and the runs after it,
runs/clean_build.rst): the staging field of twelve macros in three rows in the middle, with its
two pin channels and the rows of pass-through repeaters between the macro rows, the verify band
east of it, and the table banks in two rows on the east side, the north row turned upside down.

**Status: signed off.** Run pnr10_m, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
commit `43efb19` with an empty build folder, rebuilt every level from the aged kit view to GDS,
the ECO stage included, in 50 minutes. The sign-off command ended SIGNOFF PASS with 28 checks
passed and six with nothing to judge, and the project's own checks in the same make signoff all
passed. The layout repeats bit for bit: run pnr10_l, the same stages from the routing of
pnr10_j, gave the same DEF. Setup at SS meets by 3.3 ps and hold at FF by 2.8 ps, the tightest
margins of the design.

## Targets and results

Figures come from run pnr10_m: `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit
`43efb19` with an empty build folder, every layout stage on the 8 threads that the make
include fixes. "Placed" is the placement at SS on the aged view with ideal clocks (`make
place-timing`), "routed" the final report in the flow's own timer, and "sign-off" the sign-off
command's run inside that make signoff (runs/signoff.csv). The project's own checks ran in the
same make signoff on the same files.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off +3.3 ps (`u_merge.state[10][1]` from `vr_req_ready`); routed +2.2 ps, hold +3.1 ps at FF, no limit broken; global route -53.5 ps and placed -208.3 ps, listed in signoff/pending | `signoff run`, `make eco-check` | met |
| Setup at TT and FF, output setup | 0 ps | sign-off +76.8 ps at TT, +116.6 ps at FF, output setup +36.0 ps at SS (`tu_remap_valid`) | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | sign-off +16.8 ps at SS, +8.2 ps at TT, +2.8 ps at FF, on scan inputs of the ingress registers | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | +18.5 ps in sign-off into the port's kill register, +5.0 ps into the copy | `signoff run` | met |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | `tu_remap_valid` +36.0 ps in sign-off's output setup | `signoff run` | met |
| Maximum transition, data | 90 ps | none over at any corner in sign-off | `signoff run` | met |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | none over; at most 56.9 ps at SS, 52.8 ps at TT, 51.8 ps at FF | own check (`make clock-slew-routed`), `signoff run` | met |
| Port registers' clock arrival | within 35.7 ps of the mean | every clk, cfg_clk and mclk port register within the window in sign-off (clk at most 32.7 ps from its mean at SS, `tu_remap_page[14]` ahead of it) | `signoff run` | met |
| Clock trunk on M6 and M7 | at least 85% | clk 95.4%, cfg_clk 96.1%, mclk 95.5% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 31.3 to 64.3 ps at the tree stage; hold met at the SRAM inputs | build/pnr/clock_tree.rpt | outside the plan at both ends |
| Router violations | none | 0, no unrouted net | `make route-check`, `make eco-check` | met |
| SLVT share | at most 25% | 8.32% of 124,662 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 59.10% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.57% VDD, 1.83% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 992 or 993 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | sign-off's equivalence passes; the landing checks prove the placed and routed netlists equal | `signoff run`, `make ci` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | 99.8% of lines, 99.4% of branches | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Staging channel overflow, trial route of the placement (review) | 0 in each channel | 36 tracks over the router's adjusted capacity (west 13, east 23), every such gcell edge with free tracks; no router violation after detailed routing (runs/channel_overflow.rst) | `make trial-route` | open |
| Four banks (review) | probe latency and bank select stage at 4 and 8 banks | 12 of 12 bench runs pass at 4 banks (landing checks on `b794f7c`); 64 cycles per page, probe latency 8, bank select stage 204.3 ps at 4 banks and 224.7 ps at 8 (SS, ideal clocks) and 39,417 cells at synthesis on commit `02098cd`, before the RTL change; not placed (runs/banks4.rst) | `make banks4` | met |
| Synthesized cells | planned about 85,000 | 48,662 (sign-off's synth_cells); 124,642 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit `43efb19`, run pnr10_m: SIGNOFF
PASS, 28 checks passed, in 42 minutes of the make signoff's 50, with the figures written to
runs/signoff.csv. The first such run, on commit `717fdb9` (pnr10_k), ended SIGNOFF FAIL on the
clocks check alone: four clk port registers stood up to 51.2 ps after the mean clock arrival at
SS, behind two clock repeaters that the ECO had laid in for a pin under the limit. The ECO's
clock step was mended and the whole make signoff run again (runs/clean_build.rst).

| Check | Outcome on pnr10_m |
|---|---|
| lock, size, structure, placement, design, grid, crossings, parasitics, electrical, slack, corners, equiv, coverage, macros, lvs, bench, power, rtl, ir, gatesim, routing, drc, mutants, exceptions, clocks, constrained, sdc, goals | pass |
| frozen, antenna, rebuilt, levels, faults, record (figures written, not compared) | N/A |

Slack passes on all 36 items: setup at SS by 3.3 ps, with no endpoint of 36,013 under 3 ps,
and hold at FF by 2.8 ps, both modes. Power is 215.1 mW at TT on the workload run. Static IR drop
is 1.57% on VDD and 1.83% on VSS. DRC found no violation beyond the markers that stock blocks
carry (189,481). The own checks of the same make signoff: routed utilization 59.10%, SLVT share
8.32%, clock-path slew at most 56.9 ps, clock trunks 95.4 to 96.1% on M6 and M7, scan shift
through all 16 chains and the four-state reset run on the routed netlist, all pass.

## RTL freeze

The RTL was frozen at commit `b03b46a`. Two faults found since were mended at commit `8252a5a`,
each with a testbench case that fails on the RTL before it: a share count of 1023 now falls by
one on an applied break, and a merge whose page was written by L+4 loads no verify request,
while a merge that waits for the request register is picked no sooner than the fifth cycle after
its allocation. An RTL change needs a reason from a report, a review or a failing test, written
in its commit. The clean build routes 15,474 um2 of standard cells beside 29,909 um2 of
macros, 59.10% of the 340.2 x 226.8 um core. The outline stays at 342.36 x 228.96 um, because
the core sized for 62% in the plan overflowed the verify band by 26,000 tracks (run routing_a)
and the extra width went there.

## What is done and what is open

Done: the specification and interface, the reference model (Python) and check vectors, two
Murphi protocol models (both pass; the cycle-level one has the RTL's two-stage remap choice),
the RTL, the self-checking testbench (twelve runs; coverage and mutants pass), the aged kit
view, the constraints of both modes, synthesis, the floorplan with repeater rows for the
pass-through bus, supply grid and scan scripts, placement with the pass-through repeaters moved
to their bits' columns, the clock tree stage (own trunks, SLVT local trees with bounded wires,
an early SRAM branch, cfg_clk balanced to clk), port registers held near their clock's mean
arrival, routing with repair at both corners on estimates from the extraction rules with the
clock trees held in place, clock leaves that follow the registers the repair moves and sized
clock drivers, buffers on far inputs with twice the spacing on their port wires, the ECO stage
with the router's routed repair, clock drivers sized and far clock pins repeated on the
extracted layout in up to four passes, the port paths' surplus hold buffers taken off, faster
flops and later clocks for port registers, the last port paths sized against the routed mean, a
last pass on the final extraction for slew and scan hold, the final report and GDS, the hand-off
views, and `make signoff` with the project's own checks. Every script of the ECO stage in flow/
runs in this build; none is kept for an older layout. Every layout stage runs on 8 threads,
fixed in the make include, and a second build from scratch gave the same DEF and netlist bit for
bit (runs/clean_build.rst). The landing checks (`make ci`) route the full design and prove the
routed netlist equal to the RTL; on a clean checkout of commit `b794f7c` with an empty HOME
they took 10 minutes and all 14 steps passed, the four-bank checks among them.

Open, in signoff/pending as the project's own items, which sign-off does not judge: the overflow
in the staging channels at the trial route of the placement (36 tracks over the adjusted
capacity, their mouths between the rows counted), which detailed routing clears, and the flow's
own timer at two stages, each held by the stage check to its listed figure within 2 ps: -208.3
ps at SS on the placement with ideal clocks and no repair, and -53.5 ps at SS at the global route
of the routed stage, which the ECO stage mends. The SRAMs lead the registers around them by 31
to 64 ps at the tree stage, against the plan's 40 to 60 ps, with hold met at their inputs. The
margins are thin: setup +3.3 ps at SS and hold +2.8 ps at FF in sign-off. The 4-bank
configuration is synthesized, timed at its bank select stage and simulated (`make banks4`), but
not placed or signed off.

Weaknesses that the tests show or that were found by reasoning:

- A merge still waiting for the request register whose candidate is written in L+6 to L+8 ends
  at the end of L+12, later than the t+3 of the general rule, though no request is shown; a page
  written by L+4 ends its merge at the end of L+8, not at its allocation edge in L+7. Both are
  written in the specification and the interface.
- A merge that waits for the request register shows its request in L+14 at the earliest, four
  cycles later than before the change.
- The cycle-level protocol model loads a new slot's request an edge after its allocation, so the
  written gate at that edge and the waiting slot's hold are not modelled, and no model property
  checks that a request is never shown for a merge that has ended.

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
| `make place-timing place-check` | placed timing, held to the figure that signoff/pending lists for it |
| `make floorplan-check` | the placed layout against the floorplan and scan targets |
| `make cts` | the clock tree stage: own trunks, the early SRAM branch, cfg_clk balanced to clk, port registers near the mean arrival, timing repair behind it |
| `make clock-slew` / `make clock-layers` | clock-path slew at every clock pin (SS, TT, FF, both modes) and trunk wire by layer, on the tree stage or (`-routed`) the final layout |
| `make grid-drop grid-vias grid-drc` | the supply grid's drop at the bumps, its via cut spacing and the router's rule check on it |
| `make route route-check` | global route with repair at both corners, new clock leaves for the registers that the repair moved, detailed route and filler cells; the routed layout held to its listed figures |
| `make eco` | a timing ECO on the routed layout (`flow/eco.tcl`) with the router's routed repair, which takes back a round that loses, and the project's own steps for clock drivers, port registers and slew; with nothing to mend it passes the layout on unchanged |
| `make final` | final report, DEF, netlist and GDS into build/final |
| `make views` | hand-off LEF, Liberty and SPEF by corner, netlist and SDC by mode into build/views |
| `make signoff` | every stage from the kit to the views, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures into runs/signoff.csv |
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
