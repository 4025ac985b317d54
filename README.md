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

The picture is the placement of run pnr3_c (runs/scan_ports.rst): the staging field of twelve
macros in the middle with its two pin channels, the verify band east of it, and the table banks
in two rows on the east side, the north row turned upside down.

**Status: not signed off.** Run pnr3_c (commit `0eeb5f2`) went from synthesis to GDS and through
the whole sign-off run: SIGNOFF FAIL with 21 checks passed. Setup at SS misses by 68.8 ps on 45
input-port endpoints (tu_break_handle, vr_rsp_data, vr_req_ready, sn_addr), output setup by
31.4 ps at tu_remap_valid (the second snoop-kill segment); setup at TT and FF and hold in both
modes pass. 453 pins are over the 90 ps transition limit at SS, 433 of them on the unbuffered
pass-through bus across the field. The own clock-slew check fails (71.5 ps against 60 ps). DRC
on 161 windows found no rule beyond those that stock blocks break. The clocks, sdc,
constrained and exceptions checks gave no verdict: the sign-off audit session timed out after
60 minutes, listed as a tool item. Every miss stands in signoff/pending with its figure. The
table below still carries the figures of run final_a where pnr3_c has none.

## Targets and results

Figures come from run final_a, built from commit `284f091` in the main build (the layout inputs
are those of commit `7a6358d`). "Placed" is its placement at SS on the aged view with ideal
clocks (`make place-timing`), "routed" the extracted layout of the final report, and
"sign-off" the whole `signoff run` on that layout.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off -274 ps, 155 endpoints, TNS -8.9 ns (scan input paths; worst functional path -149 ps); -247 ps placed | `signoff run`, `make final` | open |
| Setup at TT and FF | 0 ps | sign-off -126 ps at TT, -45 ps at FF (scan input paths) | `signoff run` | open |
| cfg_clk and mclk setup | 1428 / 833 ps | +163 / +177 ps (placed) | `make place-timing` | met at placement |
| Snoop kill, pins to kill register | 388 ps | -96 ps (placed) | same | open |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | -137 ps (placed) | same | open |
| Hold at SS, TT and FF | 0 ps | sign-off -23, -31 and -34 ps, both modes (scan input paths) | `signoff run` | open |
| Maximum transition, data | 90 ps | sign-off 6,945 pins over at SS, worst 429 ps on the scan enable net (the flow's own report, which leaves that net out, 360) | `signoff run` | open |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | 82.1 ps at SS at `g_bank[7]`'s clock pin, 76.5 ps at an mclk buffer | `make clock-slew-routed` | open |
| Clock trunk on M6 and M7 | at least 85% | clk 96.1%, cfg_clk 95.8%, mclk 98.0% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 35 to 72 ps | build/pnr/clock_tree.rpt | near |
| Router violations | none | 0, no unrouted net | `make route-check` | met |
| SLVT share | at most 25% | 13.65% of 122,105 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 59.2% routed, 56.3% placed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.65% VDD, 1.88% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown, RTL and routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | routed netlist equal | `make equiv-routed` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `make bench-ci` | met |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | `make bench-ci` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Synthesized cells | planned about 85,000 | 48,525 (37,200 um2 with macros); 122,105 routed instances | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 4 --record` ran on the layout of run final_a. After
80 minutes its DRC had covered 69 of the die's 161 DRC windows and the setup audits at SS
were still running, so the run was stopped before its verdict, and runs/signoff.csv was not
written. The mutants and the clock, SDC and exception checks of this layout are therefore not
checked, and the DRC only in part. The checks that finished:

| Check | Outcome on final_a |
|---|---|
| lock, size, placement, design, grid, macros, parasitics, corners, rtl, coverage, bench, gatesim, equiv, power, lvs | pass |
| ir | drop 1.65% on VDD and 1.88% on VSS, fed at the bumps; the check failed only on a stale open-items row, now removed |
| routing | passes its items; failed only on a stale open-items row, now removed |
| slack | setup -274 ps at SS (155 endpoints), -126 ps at TT, -45 ps at FF; hold -23 to -34 ps in both modes; `tu_remap_valid` -87 ps |
| electrical | 6,945 pins over the 90 ps transition limit at SS (scan enable without a buffer tree), one port without a buffer |
| structure, crossings | failed on items now listed with reasons (below) |
| antenna | N/A, the kit has no antenna rules |
| drc | not finished: 116,332 markers in the 69 of 161 windows that finished, most of them via enclosure rules at the supply grid's via stacks |
| mutants, clocks, sdc, constrained, exceptions, levels, goals | not finished when the run was stopped |

The structure check failed on the two lockup latches, the four AXI4-Lite response bits tied to
OKAY and the 33 write bits that no register keeps, and the crossing check on chain 15, which
ends on a pass-through register and leaves by a clk port. Each is now listed with its reason in
signoff/dedup_engine.toml, and `signoff run --only structure,crossings` on the same layout
passes both (7 of 7 and 5 of 5 items). The rows for routing and drop in signoff/pending were
stale and are gone.

## RTL freeze

The RTL is frozen at commit `b03b46a` (unchanged through `284f091`). From now on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run final_a
routes 15,537 um2 of standard cells and 211 um2 of taps beside 29,909 um2 of macros, 59.2% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,640 um2 core, 332.4 x
221.6 um (a 334.5 x 223.7 um die). The outline stays at 342.36 x 228.96 um, because the core
sized for 62% in the plan overflowed the verify band by 26,000 tracks (run routing_a) and the
extra width went there.

## What is done and what is open

Done: the specification and interface, the reference model (Python) and check vectors, two
Murphi protocol models (both pass; the cycle-level one has the RTL's two-stage remap choice),
the RTL, the self-checking testbench (twelve runs; coverage and mutants pass), the aged kit
view, the constraints of both modes, synthesis, the floorplan, supply grid and scan scripts,
placement, the clock tree stage (own trunks, an early SRAM branch, cfg_clk balanced to clk),
routing with repair at both corners, the ECO stage, the final report and GDS, the hand-off
views, and `make signoff` with the project's own checks. The landing checks (`make ci`) now
route the full design and prove the routed netlist equal to the RTL; on a clean checkout of
commit `61d3b14` they took 33 minutes and all 13 steps passed.

Open, with its figure in signoff/pending: setup at SS, TT and FF (the scan input paths, which
need the chains to start at the flop nearest their pin, and the functional paths behind them:
the first snoop-kill segment, `vr_req_ready` into the merge slot states, the second snoop-kill
segment and the CSR flush request), hold on the scan input paths, the transition limit on the
scan enable net (repair leaves a net under case analysis alone, so it needs a buffer tree of
its own), the clock slew at the north table banks and two mclk buffers, and 25 tracks of
overflow in the staging channels at the trial route of the placement. The ECO stage acts only
within 5% of the clock period, so it has not yet run on this layout. The 4-bank configuration has not been checked.

Two mutants survive the testbench and have no better test yet. Mutant 95 holds
`at_last_beat && probe_waiting` at 0 in the ingress ready: a probe waits at most about 12 cycles
for its bank, and the next last beat comes at least 59 cycles after the residue, so the
interlock never acts in any run the bench can make. Mutant 19 holds
`compare_op == OP_FLUSH` at 0 in the logic of a bank's `walk_busy`, which ends that bank's flush
walk a cycle early, an order that the interface leaves free. Mutant and coverage figures come
from the landing checks of commit `61d3b14`.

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
| `make cts` | the clock tree stage: own trunks, the early SRAM branch, cfg_clk balanced to clk, timing repair behind it |
| `make clock-slew` / `make clock-layers` | clock-path slew at every clock pin (SS, TT, FF, both modes) and trunk wire by layer, on the tree stage or (`-routed`) the final layout |
| `make grid-drop grid-vias grid-drc` | the supply grid's drop at the bumps, its via cut spacing and the router's rule check on it |
| `make route route-check` | global route with repair at both corners, detailed route and filler cells; the routed layout held to the open items |
| `make eco` | a timing ECO on the routed layout (`flow/eco.tcl`), which passes the layout on unchanged when nothing is in its reach |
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
