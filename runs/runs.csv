run,date,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,notes
floorplan_trial_d,2026-12-23,9a38453+,trial global route,-840,,,514,,,58.2,first floorplan trial (floorplan_trial.rst)
placement_a,2026-12-23,9a38453+,placement,-1773,-799903,,,,11089,58.6,committed layout settings; netlist of 23:45 (38239 cells)
placement_b,2026-12-23,7487fc0+,placement,-2015,-1024287,,,,11023,58.5,scan/crossing/reset exceptions in a trial copy; reset exception lost in the scan swap
placement_c,2026-12-23,7487fc0+,placement,-1993,-1095429,,,,11125,58.6,inclusive fences; channels still empty
placement_d,2026-12-24,a67afba+,placement,-2364,-1115728,,,,,,constraints read again after the scan swap; database overwritten
placement_e,2026-12-24,a67afba+,trial global route,-779,-575273,,1109,,11189,58.7,netlist of 00:04 with one read multiplexer per channel; channels 0 over
placement_f,2026-12-24,0100bad+,trial global route,-770,-117639,,16750,,10740,58.1,port register strips and no channel fences; east channel 13927 over
placement_g,2026-12-24,0100bad+,placement,-1107,-548092,,,,11323,58.9,channel fences back and the whole snoop filter west
placement_h,2026-12-24,0100bad+,placement,-1022,-867883,,,,9732,56.6,placer keeps none of its repairs (21000 fewer cells)
placement_i,2026-12-24,0100bad+,trial global route,-1054,-373363,,169,,11151,58.7,channel fences and port strips with only the kill register west; at global route -1225 ps and -579 ns
placement_j,2026-12-24,0100bad+,trial global route,-711,-378790,,300,,11212,58.8,dm_done and dm_ready registers left free; at global route -848 ps and -580 ns
placement_k,2026-12-24,0100bad+,trial global route,-711,-378790,,300,,11212,58.8,j repeated through make place and trial-route; equal to j; early check failed on scan crossings
placement_l,2026-12-24,0100bad+,trial global route,-712,-378232,,350,,11212,58.8,scan ports bounded by one period; early check PARTIAL with all its items passed; at global route -1082 ps and -576 ns
clock_tree_l,2026-12-24,0100bad+,clock tree (trial),-288,-114963,-125,,,,,constraints read again behind the tree; hold -125 ps before repair and met after with 14619 buffers; clk skew 113 ps
placement_m,2026-12-24,3da6230,trial global route,-900,-651463,,2780,,11838,59.7,RTL with the crossings taken out of logic cycles; staging read mux -900 ps; staging channels 493 over (east 454); kill segments -126 and -198 ps; early check PARTIAL with all items passed; picture placement.png
placement_n,2026-12-24,08153b3,trial global route,-870,-541292,,2796,,11788,59.6,clean checkout through the landing run on 8 threads; staging read mux -870 ps; staging channels 566 over (east 547); kill segments -117 and -426 ps; mclk -123 ps; early check PARTIAL with all items passed
placement_o,2026-12-24,91279f8+,placement,-1008,-414161,,,,,,repair may take SLVT (15.9% of instances); mclk pass-through -838 ps through 22 buffers round the field
placement_p,2026-12-24,35a5533,placement,-876,-436708,,,,,,pass-through crossing one M7 wire from an INVx8 and bands next to the field; mclk +111 ps; worst second-stage D slew 72 ps
control_a,2026-12-24,91279f8,placement,-870,-541292,,,,,,main rebuilt on 3 threads as the baseline of the control work; control worst snoop_kill to vr_req_frame -498 ps; kill segments -327 and -426 ps
control_b,2026-12-24,65ceb4c,placement,-951,-454000,,,,,,pick from registered terms; remap kill; bank write register; control worst held_count_room to candidate_load_frame -615 ps; kill segments -319 and -240 ps
control_c,2026-12-24,65ceb4c+,placement,-777,-266035,,,,,,choice gathered a stage after the pick; break queue; registered pins and free slots; control worst probe_tag to read_tag -418 ps; kill segments -233 and -277 ps
control_d,2026-12-24,efdd7dd,placement,-889,-351624,,,,,,registered break abort and ready; snoop candidate through one more register; control worst held_pinned_by to load_frame -358 ps; kill segments -151 and -299 ps
control_e,2026-12-24,efdd7dd+,placement,-821,-388793,,,,,,candidate from the slot payload; probe turn registered; control worst probe_request to dm_ready -660 ps; kill segments -195 and -277 ps
control_f,2026-12-24,f9bb7b2,placement,-1101,-394230,,,,,,registered probe busy; control worst sn_addr to the port's snoop kill -268 ps; kill segments -268 and -202 ps; whole-design worst in the staging read select
control_g,2026-12-24,f9bb7b2+,placement,-1302,-444166,,,,,,bank break block dropped as redundant; control worst snoop_address to the port's snoop kill -429 ps; kill segments -423 and -1 ps with the kill register 60 um from the east pins; whole-design worst in the ingress
control_h,2026-12-24,1198f99+,placement,-990,-395087,,,,,,kill over the held snoops; no-merge flag from the payload at the grant; control worst offer_taken to probe_no_merge -352 ps; kill segments -231 and -173 ps
control_i,2026-12-24,1198f99+,placement,-986,-349881,,,,,,no-merge flag copied at the compare instead; control worst kill register to tu_remap_valid -568 ps; kill segments -271 and -568 ps
control_j,2026-12-24,498b371+,placement,-618,-227459,,,,,,port's snoop kill register fenced at 60% of the staging field in its south strip; control worst candidate gather to candidate_load_frame -452 ps (one endpoint); kill segments -160 and -205 ps
clock_tree_a,2026-12-24,91279f8+,clock tree (trial),,,,,,,,own trunk with 16 taps; local trees net by net; die-wide gated trees; clk 229 to 714 ps (clock_tree.rst)
clock_tree_b,2026-12-24,91279f8+,clock tree (trial),,,,,,,,own trunk; tree builder on the whole clock; clk 448 to 649 ps; 147 ps slew on a tap net
clock_tree_c,2026-12-24,91279f8+,clock tree (trial),,,,,,,,clock gates copied to each tap; trees net by net end 310 to 551 ps; padding overshot to 758 to 824 ps
clock_tree_d,2026-12-24,91279f8+,clock tree (trial),,,,,,,,gate copies and the tree builder on the whole clock; clk 409 to 461 ps (52 ps); one SRAM buffer per macro widened it to 98 ps
clock_tree_e,2026-12-24,09e540c,clock tree,-516,,1.5,,,,,two-buffer SRAM branch and repair; clk 408 to 460 ps; SRAM lead 15 to 71 ps; 9249 hold buffers; north table banks 166 ps slew
clock_tree_f,2026-12-24,9a86106,clock tree,-562,,0.9,,,,,make cts; clk 409 to 466 ps (57 ps); cfg_clk 440 against 434 ps; SRAM lead 35 to 80 ps; slew 55.2 ps at SS; trunks 89.7% on M6 and M7 at global route; 8763 hold buffers; FF setup -239 ps
grid_a,2026-12-24,650f4a5,grid drop analysis,,,,,,,,"old grid on the first routed layout, fed at the bumps, workload power at TT (254.5 mW): VDD 11.07% (77.5 mV), VSS 10.74%, equal to sign-off (power_grid.rst)"
grid_b,2026-12-24,650f4a5,grid drop analysis,,,,,,,,"old grid fed over every M9 strap: VDD 9.46%, VSS 8.60%; one layer ideal at a time: M5 38.0 mV, M6 63.4 mV, V5 and V6 70.7 mV"
grid_c,2026-12-24,650f4a5+,grid drop analysis,,,,,,,,"V6 at 78 nm cut pitch, M8 and M9 1.6 um at 5.4 um: VDD 7.83%"
grid_d,2026-12-24,650f4a5+,grid drop analysis,,,,,,,,"and M6 at 10.8 um outside the staging macros: VDD 6.04%; and M5 0.216 um: 5.20%"
grid_e,2026-12-24,650f4a5+,grid drop analysis,,,,,,,,"and M7 at 10.8 um: VDD 3.43%; with 16 um bump pads 2.83%; with M5 ideal 1.79%"
grid_f,2026-12-24,650f4a5+,grid drop analysis,,,,,,,,"alternatives: M6 0.544 um at 10.8 um 3.06%; M6 at 5.4 um with M5 0.12 um 2.85% (VDD)"
grid_h,2026-12-24,650f4a5,grid drop analysis,,,,,,,,"committed grid on the routed layout: VDD 2.46% (17.2 mV), VSS 2.85% (20.0 mV); VSS 2.74% with M6 0.416 um, 2.76% with M5 0.312 um, 1.91% with 16 um bump pads"
grid_i,2026-12-24,650f4a5,placement,-1059,-420365,,,,11403,59.5,"make place with the new grid, 3 threads, 3 min 41 s; grid drop with 176.3 mW found: VDD 3.72%, VSS 3.73% at the middle and north staging macros"
grid_j,2026-12-24,95bd2f9,grid drop analysis,,,,,,,,"grid_i's placement with the staging macros' M6 pairs 11 and 33 um up each macro: VDD 2.03%, VSS 2.03%"
grid_k,2026-12-24,95bd2f9,grid drop analysis,,,,,,,,"the same grid on the first routed layout: VDD 2.46% (17.2 mV), VSS 2.86% (20.0 mV), worst in the west band"
grid_l,2026-12-24,95bd2f9,placement,-1048,-410268,,,,11397,59.5,"make place with the committed grid, 3 threads, 2 min 58 s; make grid-drop 176.3 mW found: VDD 2.03% (14.2 mV), VSS 2.03%; make grid-vias V6 46 nm, V8 74 nm, all pass"
grid_m,2026-12-24,95bd2f9+,grid rule checks,,,,,0,,,"grid_l's placement: make grid-drc 0 markers over the whole die (60 on tests/cases/pdn_m9_spacing.tcl); make grid-vias all pass (V6 fails at 34 nm with tests/cases/pdn_v6_default_cuts.tcl)"
routing_a,2026-12-24,3eaaa71+,final (GDS),-654,-720546,-127,35260,68141,14979,64.1,first run to GDS on the stock tree (routing.rst); setup and hold extracted at SS; GR setup -727 ps; FF setup -217 ps and hold -85 ps; 23377 M6 shorts at the staging field east edge; 0 unrouted; flow drop estimate 9.4% VDD at SS
routing_b,2026-12-24,1d9e0c0,detailed route (stopped),-593,-747399,-28,29838,205505,,,M5 and M7 global-route reduction 0.10 and 0.05; figures at global route after repair; router stopped after 14 min at its third pass with 205505 violations (routing.rst)
routing_c,2026-12-24,99f95d3+,views,-654,-720546,-127,35260,68141,14979,64.1,"committed settings through make views; equal to routing_a in every figure; route stage 38 min on a loaded machine, route to views 46 min"
grid_n,2026-12-24,e39176b,sign-off power and ir,,,,,,,,"first routed layout with only its grid rebuilt by flow/pdn.tcl (straps overlap signal wires), signoff --only power,ir, 29 min: PASS, 253.2 mW, VDD 2.43% (17.0 mV), VSS 2.82% (19.8 mV)"
final_a,2026-12-24,284f091,final and whole sign-off,-270,-10010,-31,123,0,15537,59.17,integrated RTL with own clock trees and the denser grid on the 342.36 x 228.96 um die; extracted SS setup -270 ps (sign-off -274 ps; worst functional -149 ps); router 0 violations; flow drop 1.58%/1.23%; SLVT 13.65%; record final_layout.rst
pnr3_c,2026-12-24,0eeb5f2,final and whole sign-off,-76,-799,19,180,0,15399,58.99,scan ports timed on their chain's clock; scan_en buffered; north table row R180/MX; sign-off setup SS -68.8 ps (45 endpoints); record scan_ports.rst
pnr4_a,2026-12-24,2199f50+,final and sign-off electrical,-60,-2858,-23,115,0,,,"pass-through repeaters between the staging rows, slew margin 20%, setup margin 20 ps; sign-off electrical 10 pins over at SS (453 in pnr3_c); hold FF -22.5 ps from the setup margin; record pass_through_repeaters.rst"
pnr4_b,2026-12-24,2199f50+,final,-75,-3991,-4,,0,,,"repeaters and slew margin 20%; RVT local clock trees, clk mean 518 ps at SS; record pass_through_repeaters.rst"
pnr4_f,2026-12-24,2199f50+,global route (stopped),,,,91021,,,,"SLVT local tree buffers with the slew margin; repair at global route buffered 6535 nets; record pass_through_repeaters.rst"
pnr4_h,2026-12-24,2199f50+,final,-101,-953,4,144,0,,,"repeaters, SLVT tree buffers, no margin; hold ECO; snoop kill segments -52/-101 ps; record pass_through_repeaters.rst"
pnr4_i,2026-12-24,2e613e7,final and whole sign-off,-62,-1801,3,192,0,15285,58.85,"pnr4_h with the port's snoop kill register at 75% of the field; snoop kill segments -33/-34 ps; record pass_through_repeaters.rst"
eco_a,2026-12-24,2e613e7+,ECO trial on the routed layout of pnr4_i,-31,-1245,10,,0,,,"the router's routed repair in place of the ECO's own (8 threads, 161 s): -62.1 to -30.6 ps, slew pins 104 to 73; record clock_latency.rst"
pnr5_a,2026-12-24,538d422+,ECO (stopped),-47,-2171,5,,,,,"port registers held near the mean, routed repair, LVT trunk every 80 um: clk mean 441.6 ps, global route -97.6 ps, routed -69.3 ps; stopped after two ECO rounds; record clock_latency.rst"
pnr5_b,2026-12-24,538d422+,final,-23,-106,2,,0,,,"SLVT trunk every 160 um: clk mean 371.2 ps, global route -33.2 ps, routed -39.0 ps; 83 read registers of the east channel over the 60 ps clock-path limit, up to 164.9 ps at SS, after the repair moved them from their leaf; record clock_latency.rst"
pnr5_c,2026-12-24,538d422+,global route (stopped),-85,-1104,4,,,,,"pnr5_b with cell moves off in the repair at global route: -84.7 ps against -33.2 ps; record clock_latency.rst"
pnr5_d,2026-12-24,ce09afe,detailed route (stopped),-42,-542,-5,,0,,,"pnr5_b with new leaf buffers for 138 far registers (50 buffers); the buffers had no supply pins and the routed stage stopped; hold at FF -4.8 ps on the global routes; record clock_latency.rst"
pnr5_e,2026-12-24,ca4194f,final,-21,-263,10,,88,15334,58.91,"leaf buffers with supply pins and hold repaired after them with the 10 ps margin (3398 buffers); detailed routing left 88 violations that the ECO's routing cleared; 8 threads to the clock tree, 14 from global route; its sign-off run was stopped after 8 minutes for pnr5_f; record clock_latency.rst"
pnr5_f,2026-12-24,dc9fc85,final and whole sign-off,-13,-37,1,,0,15335,58.92,"hold after the new leaves repaired to 0 ps alone; detailed routing clean; 6 threads from global route on the clock tree of pnr5_d; record clock_latency.rst"
pnr6_a,2026-12-25,19df71d+,final,-30,-1037,10,,0,,,"clock tree buffers and gates held (FIRM) through the repairs on the global routes, tree builder wires at most 80 um, trunk repeaters every 120 um; clk mean 397.8 ps at the tree stage; clock-path slew 142 pins over 60 ps, worst 111.4 ps; record clock_slew.rst"
pnr6_b,2026-12-25,19df71d+,global route,-72,-1157,2,,,,,"pnr6_a with the registers held too: the repair on the global routes ended at -58.3 ps against -40.3 ps; record clock_slew.rst"
pnr6_c,2026-12-25,19df71d+,global route,-45,-386,5,,,,,"far registers join a leaf of their domain within 30 um and 10 ps (34 of 133 joined); record clock_slew.rst"
pnr6_d,2026-12-25,19df71d+,detailed route,-48,-3622,5,,0,,,"pnr6_c with new leaves fed from the nearest leaf's driver and a buffer at every input whose loads lie over 60 um away (245 inputs): total slack on the global routes -3.62 ns; figures at global route; record clock_slew.rst"
pnr6_x,2026-12-25,19df71d+,global route (stopped),-209,-6015,0,,,,,"trial without the tree builder's wire bound: the repair on the global routes ended at -109.4 ps; stopped; record clock_slew.rst"
pnr6_e,2026-12-25,19df71d+,final,-20,-486,10,,0,,,"pnr6_d with input buffers at 90 um (66 verify response bits); clock-path slew 118 pins over 60 ps; the ECO's limit rounds were taken back (577 limit pins); record clock_slew.rst"
pnr6_f,2026-12-25,19df71d+,final,-19,-641,10,,0,,,"joins within 30 ps, 16 a leaf (74 of 133 joined); clock-path slew 78 pins over 60 ps, worst 98.2 ps; 553 data pins over 90 ps; record clock_slew.rst"
pnr6_g,2026-12-25,19df71d+,final,-33,-133,3,,0,,,"pnr6_f with estimates on the global routes from the extraction rules: routed -22.1 ps TNS -0.22 ns with 234 limit pins before the ECO; clock-path slew 84 pins over 60 ps; record clock_slew.rst"
pnr6_h,2026-12-25,19df71d+,final,-10,-22,1,234,0,15547,59.19,"pnr6_g with clock drivers sized up for edges over 45 ps (50 drivers): clock-path slew 2 pins over 60 ps (61.2 ps); 173 data pins over 90 ps; record clock_slew.rst"
pnr6_j,2026-12-25,19df71d+,global route (stopped),-419,-13535,1,,,,,"pnr6_h with the slew limits repaired once more with a 10% margin after the hold repair: 1701 buffers and -418.6 ps on the global routes; dropped; record clock_slew.rst"
pnr6_i,2026-12-25,deb9160,final and whole sign-off,-10,-22,1,234,0,15547,59.19,"pnr6_h from a clean build of the commit, 8 threads: the same placement as pnr5_f and the same routed figures as pnr6_h; record clock_slew.rst"
pnr7_a,2026-12-25,2705bf9+,final,-17,-357,11,,0,15709,59.2,"write copies fenced alone, the gates behind them free; snoop kill registers delayed to 15 ps after the mean; 9 limit pins after the ECO against 174; 4 port registers over 30 ps from the mean; trial route 12 tracks over in the staging channels; record write_gates.rst"
pnr7_b,2026-12-25,2705bf9+,detailed route (stopped),-64,-3318,-10,,,,,"pnr7_a with rows and buffers beside the table rows: taps under the strips' blockages failed legalization, with soft blockages the placer put 472 cells there; dropped; record write_gates.rst"
pnr7_d,2026-12-25,2705bf9+,final,-13,-217,7,,0,15675,59.1,"pnr7_a with the port registers evened again on the global routes, after the driver sizing; tu_remap_frame outputs -42.9 ps before the ECO; 77 limit pins; record write_gates.rst"
pnr7_e,2026-12-25,2705bf9+,final,-27,-432,3,,0,15786,59.2,"pnr7_d with drivers sized to 40 ps and a BUFx12f first SRAM branch buffer: 96 port registers moved after the sizing, 206 clock pins over 60 ps; record write_gates.rst"
pnr7_f,2026-12-25,2705bf9+,ECO (stopped),-31,-2449,10,,,,,"pnr7_e with the second evening ahead of the sizing, by side, beyond 22 ps only; stopped; record write_gates.rst"
pnr7_g,2026-12-25,2705bf9+,final,-25,-800,9,,0,15792,59.2,"pnr7_f with drivers sized to 45 ps: 4 limit pins, port registers within 20.4 ps of the mean, 10 clock pins over 60 ps; record write_gates.rst"
pnr7_h,2026-12-25,2705bf9+,ECO,-32,-513,6,,0,,,"fences of pnr6_i with the write gates moved after placement (1431 gates): clk registers 415.4 ps on the tree stage, 11 port registers over 30 ps from the mean; record write_gates.rst"
pnr7_i,2026-12-25,2705bf9+,final,-10,-22,1,,0,,,"routed layout of pnr6_i with the ECO moving 172 far write gates: 169 limit pins; record write_gates.rst"
pnr7_j,2026-12-25,2705bf9+,clock tree (stopped),,,,,,,,"pnr7_g with trunk repeaters every 100 um: the same tree as pnr7_g; stopped"
pnr7_k,2026-12-25,df84a98,final,-23,-726,10,,0,15797,59.2,"pnr7_g with the ECO sizing clock drivers on the extracted layout first (one driver): 2 limit pins; landed; record write_gates.rst"
pnr8_a,2026-12-25,07a7908+,ECO,-25,-183,9,,,,,"routed layout of pnr7_k, ECO taking out hold buffers of port paths (153), late clocks for 19 port registers, faster slew drivers, wide wire on a clock net: 5 limit pins; record port_paths.rst"
pnr8_b,2026-12-25,07a7908+,ECO,-24,-138,9,,,,,"pnr8_a with only hold buffers on short nets out and the late clocks after the routed repair, repair given more area per gain: 1 limit pin; record port_paths.rst"
pnr8_c,2026-12-25,07a7908+,ECO,-24,-121,9,,,,,"pnr8_b with the routed repair as before: 18 ends under 0 ps, 1 limit pin; record port_paths.rst"
pnr8_d,2026-12-25,07a7908+,ECO,-23,-131,9,,,,,"pnr8_c with far clock buffers moved towards their BUFx24 drivers: 9 limit pins (clock); record port_paths.rst"
pnr8_e,2026-12-25,07a7908+,ECO,-16,-77,9,,,,,"pnr8_c with hold keep 10 ps, clock lead 33 ps, hold buffers tried as BUFx2, clock repeaters behind BUFx24 drivers: 12 ends under 0 ps, no limit pin; record port_paths.rst"
pnr8_f,2026-12-25,07a7908+,ECO,-15,-78,8,,,,,"pnr8_e without the clock repeaters: 1 limit pin (clock); record port_paths.rst"
pnr8_g,2026-12-25,037b002,final,-16,-77,9,,0,15586,59.2,"pnr8_e rebuilt by make eco: 12 ends under 0 ps, no limit pin; sign-off -8.5 ps on 7 endpoints, no data pin over 90 ps, clock slew at most 54.5 ps; landed; record port_paths.rst"
pnr9_a,2026-12-25,882855a+,ECO,-6,-19,5,,,,,"pnr8_g's routed layout; the last port steps against the routed mean: later leaves, scan input buffers, SLVT request gate, sizing on each end's worst path; 1 input-port end under 0 ps; record port_closure.rst"
pnr9_b,2026-12-25,882855a+,ECO,-6,-16,5,,,,,"pnr9_a with sizing on ends under 3 ps, six rounds; remap_port_kill -0.5 ps in the ECO; record port_closure.rst"
pnr9_c,2026-12-25,882855a+,ECO,-4,-12,5,,,,,"pnr9_b with sizing on the ten worst paths of each end: no input-port end under 0 ps, nine output and register ends under 0 ps in the flow's timer; record port_closure.rst"
pnr9_d,2026-12-25,f76215d,final,-4,-12,5,,0,15587,59.2,"pnr9_c rebuilt by make eco; sign-off on d02eae6 and again on e6f8e5f: SIGNOFF PASS, 28 passed, setup +0.9 ps at SS, hold +4.1 ps at TT; landed; record port_closure.rst"
trial_b,2026-12-25,bb47b4f+,trial route,,,,70,,,,"the placement of pnr7_k and pnr9_d, trial route with 100 rounds: stops after 26 rounds as with 30, 70 tracks over the adjusted capacity with free tracks on every edge, 38 in the staging channels counted with their mouths; record channel_overflow.rst"
banks4,2026-12-25,02098cd,synthesis,-101,-9460,,,,30339,,"NUM_BANKS = 4 by make banks4: 39,417 cells and 16 macros against 48,525 and 20; synthesis timing, no layout; bank select stage 204.3 ps at SS against 224.7 ps at 8 banks; all twelve bench runs pass at four banks; record banks4.rst"
pnr10_a,2026-12-26,17a9bee,final,-56,-56,0,,0,,,"mended RTL, clean build by make views on 8 threads (12 min 47 s): sign-off -10.6 ps at tu_remap_valid (RVT kill register behind a 36 ps clock delay) and -0.6 ps into the kill copy, 15 pass-through pins over 90 ps (126.8 ps); record clean_build.rst"
pnr10_b,2026-12-26,9ebfb7c+,ECO,-6,-6,-4,,0,,,"ECO of pnr10_a with faster flops for port registers (72): sign-off setup +0.04 ps, hold -5.2 ps at FF on ingress scan inputs; dropped; record clean_build.rst"
pnr10_c,2026-12-26,9ebfb7c+,final,2,0,6,,0,,,"pass-through repeaters to their columns after global placement, faster port flops in the ECO: sign-off slack met (+4.7 ps), 10 data pins over 90 ps (103.9 ps), one clock pin at 71.5 ps; trial route 36 tracks over in the staging channels; record clean_build.rst"
pnr10_d,2026-12-26,e39fd5f+,final,2,0,6,,0,,,"pnr10_c rebuilt from scratch (same placement, netlist and global route) with slow nets lifted to M5-M7 in the ECO: port wires slower (109.0 ps); dropped; record clean_build.rst"
pnr10_e,2026-12-26,e39fd5f+,final,2,0,6,,0,,,"pnr10_d with M2-M3: port wires 92 to 105 ps; dropped"
pnr10_f,2026-12-26,e39fd5f+,final,2,0,6,,0,,,"pnr10_d with M3-M4: port wires 91 to 104 ps; dropped"
pnr10_g,2026-12-26,adb0ebf+,final,1,0,6,,0,,,"no lifted nets; clock driver step in four passes, slow drivers sped up after the routed repair, lighter port loads: sign-off +1.7 ps, 2 data pins over (98.5 ps on a lightened port wire); record clean_build.rst"
pnr10_h,2026-12-26,adb0ebf+,final,2,0,6,,0,,,"no lighter port loads, a last slew pass on the final extraction: sign-off +2.5 ps, one port wire at 93.7 ps (vr_rsp_data[506]); record clean_build.rst"
pnr10_i,2026-12-26,adb0ebf+,final,2,0,0,,0,,,"far input port wires at twice the spacing: sign-off transition met, hold -0.5 ps at FF on a scan input, a trunk net at 60.8 ps in the clock-path check; record clean_build.rst"
pnr10_j,2026-12-26,adb0ebf+,final,3,0,4,,0,,59.17,"trunk buffers sized by the clock step, scan inputs padded in the last pass: sign-off slack met (+1.7 ps setup, +3.6 ps hold), no pin over the transition limit, own checks pass; record clean_build.rst"
pnr10_k,2026-12-26,717fdb9,whole sign-off,3,0,4,,0,15533,59.17,"make signoff SIGNOFF_ARGS=--record from a clean checkout: the DEF and netlist of pnr10_j bit for bit; SIGNOFF FAIL on clocks alone, four clk port registers up to 51.2 ps after the mean behind two clock repeaters; record clean_build.rst"
pnr10_l,2026-12-26,c6731a8+,final,2,0,3,,0,15474,59.10,"ECO clock repeaters only within 2 ps of 60 ps, on the routing of pnr10_j: sign-off slack, transition and clocks pass (setup +3.3 ps, hold +2.8 ps at FF), own checks pass; record clean_build.rst"
pnr10_m,2026-12-26,43efb19,whole sign-off,2,0,3,,0,15474,59.10,"make signoff SIGNOFF_ARGS=--record from a clean checkout (50 min): the DEF of pnr10_l bit for bit; SIGNOFF PASS, 28 passed, own checks pass; setup +3.3 ps at SS, hold +2.8 ps at FF; landed; record clean_build.rst"
