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

The picture is the placement of run pnr4_i (runs/pass_through_repeaters.rst): the staging field
of twelve macros in three rows in the middle, with its two pin channels and the rows of
pass-through repeaters between the macro rows, the verify band east of it, and the table banks
in two rows on the east side, the north row turned upside down.

**Status: not signed off.** Run pnr4_i (commit `2e613e7`) went from synthesis to GDS and through
the whole sign-off run: SIGNOFF FAIL with 22 checks passed. Setup at SS misses by 65.0 ps on
168 endpoints (TNS -2.01 ns). 156 of them are input-port paths (108 from vr_rsp_data into the
verify response registers, then tu_break_frame, tu_break_handle, vr_req_ready, sn_addr and
dm_data), and the rest are the CSR flush request into the merge coordinator, six staging write
data bits into the SRAMs and three single paths. Setup at TT and FF, hold in both modes and
output setup pass. 43 pins are over the 90 ps transition limit at SS, against 453 in run
pnr3_c, now that the pass-through bus is repeated in the field. The own clock-slew check fails
(136 pins over 60 ps, worst 78.8 ps). In the whole run the clocks, sdc, constrained and
exceptions checks gave no verdict: their audit session at SS traces every port on its own,
since each port's delay counts from its own reference register once the tree is built, and it
ran past its 60-minute time-out. Run alone on the same layout with three times the time-out
(88 minutes), sdc, constrained and exceptions pass, and clocks fails on two ingress registers
that stand 74 ps after the mean clock arrival at SS against 35.7 ps. Every miss stands in
signoff/pending with its figure.

## Targets and results

Figures come from run pnr4_i, built from commit `2e613e7`. "Placed" is its placement at SS on
the aged view with ideal clocks (`make place-timing`), "routed" the extracted layout of the
final report, and "sign-off" the whole `signoff run` on that layout (runs/signoff.csv).

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| clk setup, SS aged, OCV, 7% aging | 714 ps | sign-off -65.0 ps, 168 endpoints, TNS -2.01 ns (input-port paths); routed -62.1 ps; placed -177 ps | `signoff run`, `make final` | open |
| Setup at TT and FF, output setup | 0 ps | met | `signoff run` | met |
| Hold at SS, TT and FF, both modes | 0 ps | met; routed +19.4 ps at SS, +2.8 ps at FF | `signoff run` | met |
| Snoop kill, pins to kill register | 388 ps | -33 ps (-37 ps to the coordinator's copy), routed | `make final` | open |
| Snoop kill, kill register to `tu_remap_valid` | 303 ps | -34 ps routed; met in sign-off's output setup | `make final`, `signoff run` | open |
| Maximum transition, data | 90 ps | sign-off 43 pins over at SS, 6 at TT, 2 at FF, worst 170 ps | `signoff run` | open |
| Clock-path slew, every clock pin, SS, TT, FF, both modes | 60 ps | 136 pins over at SS, worst 78.8 ps at an mclk tap buffer, 76.8 ps at the east channel's read registers | `make clock-slew-routed` | open |
| Port registers' clock arrival | within 35.7 ps of the mean | 2 of 2,038 clk port registers 74 ps late at SS | `signoff run --only clocks` | open |
| Clock trunk on M6 and M7 | at least 85% | clk 96.2%, cfg_clk 97.6%, mclk 97.2% (routed) | `make clock-layers-routed` | met |
| SRAM clock lead over nearby registers | 40 to 60 ps (plan) | 25 to 63 ps | build/pnr/clock_tree.rpt | near |
| Router violations | none | 0, no unrouted net | `make route-check` | met |
| SLVT share | at most 25% | 11.02% of 120,872 instances | `make slvt-share` | met |
| Outline | 1.5:1, long side east-west | 342.36 x 228.96 um die, 1.495:1 | `make floorplan-check` | met |
| Utilization | 62% (routed) | 58.85% routed | `make routed-utilisation` | below, see RTL freeze |
| Signal layers | M1 to M7 | M7 top in the settings | `make floorplan-check` | met |
| Static IR drop | 3% per rail | sign-off 1.58% VDD, 1.84% VSS, fed at the bumps | `signoff run` | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 991 or 992 flops, every chain shifts on the routed netlist | `make scan-sim-routed` | met |
| Control outputs known after reset (four states) | no X | none unknown on the routed netlist | `make reset-sim-routed` | met |
| Equivalence with the RTL | proven | routed netlist equal (`make equiv-routed`); sign-off's equivalence passes | `make equiv-routed`, `signoff run` | met |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors listed below | `signoff run` | met |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | `signoff run` | met |
| Cycles per page at 50% verify rate | at most 64 | 64 | testbench, test=workload | met |
| Probe latency | at most 8 cycles | 8 | testbench, test=workload | met |
| Synthesized cells | planned about 85,000 | 48,505 (sign-off's synth_cells); 120,852 routed cells | build/synth | NUM_BANKS = 8 |

### Sign-off run

`signoff run signoff/dedup_engine.toml -j 8 --record` on run pnr4_i: SIGNOFF FAIL, 22 checks passed, in 72 minutes.

| Check | Outcome on pnr4_i |
|---|---|
| lock, size, placement, structure, design, grid, crossings, coverage, parasitics, corners, macros, equiv, lvs, bench, rtl, power, gatesim, ir, routing, drc, mutants, goals | pass |
| slack | setup -65.0 ps at SS, 168 endpoints (listed); it failed on the open-items row for output setup, which now passes and is gone |
| electrical | 43 pins over the 90 ps transition limit at SS, 6 at TT, 2 at FF (listed) |
| clocks, sdc, constrained, exceptions | no verdict: the audit session at SS passed its time-out. Run alone with `patience = 3` (`signoff run --only clocks,sdc,constrained,exceptions`, 88 minutes): sdc, constrained and exceptions pass; clocks fails on port skew, `u_ingress.staging_write_select[0]` and `[1]` 74 ps after the mean at SS (listed), while the tree and the clock-pin slew at TT (55.3 ps) pass |
| antenna, frozen, rebuilt, levels, faults, record | N/A |

Power is 215.2 mW at TT on the workload run, 130.8 mW of it in the macros. DRC ran 258 rules
and found no violation beyond the markers that stock blocks carry (190,690).

## RTL freeze

The RTL is frozen at commit `b03b46a`, and no RTL change has been made since. An RTL change
needs a reason from a report, a review or a failing test, written in its commit. Run pnr4_i
routes 15,285 um2 of standard cells and 214 um2 of taps beside 29,909 um2 of macros, 58.85% of
the 340.2 x 226.8 um core. At exactly 62% the same area would take a 73,240 um2 core, 331.4 x
221.0 um (a 333.6 x 223.1 um die). The outline stays at 342.36 x 228.96 um, because the core
sized for 62% in the plan overflowed the verify band by 26,000 tracks (run routing_a) and the
extra width went there.

## What is done and what is open

Done: the specification and interface, the reference model (Python) and check vectors, two
Murphi protocol models (both pass; the cycle-level one has the RTL's two-stage remap choice),
the RTL, the self-checking testbench (twelve runs; coverage and mutants pass), the aged kit
view, the constraints of both modes, synthesis, the floorplan with repeater rows for the
pass-through bus, supply grid and scan scripts, placement, the clock tree stage (own trunks,
SLVT local trees, an early SRAM branch, cfg_clk balanced to clk), routing with repair at both
corners, the ECO stage (hold alone when setup is beyond its reach), the final report and GDS,
the hand-off views, and `make signoff` with the project's own checks. The landing checks
(`make ci`) route the full design and prove the routed netlist equal to the RTL; on a clean
checkout of commit `0ffaf9d` with an empty HOME they took 26 minutes and all 13 steps passed.

Open, with its figure in signoff/pending: setup at SS on input-port paths, whose registers need
hold buffers against the mean clock arrival while every such path also pays the aged derates on
the clock paths that it does not share with the reference register; the transition limit on 43
pins at SS, long nets that sign-off's extraction reads slower than the flow's; the clock slew
at the east channel's read registers and the mclk tap buffers; two ingress port registers
whose clock arrives 74 ps after the mean; and 22 tracks of overflow in the
staging channels at the trial route of the placement, which detailed routing clears. The
4-bank configuration has not been checked.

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
| `make cts` | the clock tree stage: own trunks, the early SRAM branch, cfg_clk balanced to clk, timing repair behind it |
| `make clock-slew` / `make clock-layers` | clock-path slew at every clock pin (SS, TT, FF, both modes) and trunk wire by layer, on the tree stage or (`-routed`) the final layout |
| `make grid-drop grid-vias grid-drc` | the supply grid's drop at the bumps, its via cut spacing and the router's rule check on it |
| `make route route-check` | global route with repair at both corners, detailed route and filler cells; the routed layout held to the open items |
| `make eco` | a timing ECO on the routed layout (`flow/eco.tcl`); with setup beyond 5% of the period it mends hold alone, and with nothing to mend it passes the layout on unchanged |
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
