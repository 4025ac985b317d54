Scan ports, scan enable and the north table row
===============================================

Run pnr3_c (``make final PNR_DIR=build/pnr3_c FINAL_DIR=build/final3_c``, 8 threads, commit
0eeb5f2) took the RTL of the freeze to GDS with these changes against run final_a:

- the scan ports are timed as ports of their chain's clock, with a 150 ps outside share in
  functional mode; chain 14 starts in mclk and chain 15 is mclk alone;
- each scan input gets its port buffer at stitching, and the flow leaves scan_en free of case
  analysis, so that repair builds its tree;
- the north table row stands R180 and MX, which brings each clock pin to its channel's mouth.

Run pnr3_a had the first two without the 150 ps share; its detailed route left 83 violations
(42 M6 shorts at the east staging channel) and it was not used further. A trial that let the
ECO stage repair beyond 5% of the period (the first pnr3_c ECO) routed 15,343 nets again and
took setup at SS from -76.2 to -100.8 ps; that change was reverted.

Figures
-------

.. code-block:: text

   placement        clk WNS -137 ps, TNS -4.3 ns (ideal clocks)
   clock tree       clk 448 to 479 ps (31 ps spread), cfg_clk 472 to 475 ps, mclk 273 to 278 ps
                    SRAM lead 29 to 56 ps; hold repair 13,454 buffers
   global route     180 tracks over in all; detailed route 0 violations
   extracted        setup SS -76.2 ps (TNS -0.80 ns), hold SS +19.1 ps, setup FF +81.1 ps,
                    hold FF +6.7 ps; 366 pins over the transition limit; flow drop 1.39%/1.22%
   own checks       utilization 58.99%, SLVT 9.48% of 119,655 instances, clock layers pass
                    (clk trunk 96.0% on M6 and M7), reset simulation pass, clock slew FAIL
                    (71.5 ps, 40 pins over 60 ps)

Whole sign-off
--------------

``signoff run signoff/dedup_engine.toml -j 6 --record`` on run pnr3_c (figures in
runs/signoff.csv): SIGNOFF FAIL, 21 checks passed. Setup at SS -68.8 ps on 45 endpoints
(final_a: -274 ps on 155); TT and FF setup and hold in both modes now pass; output setup
-31.4 ps at tu_remap_valid; 453 pins over the transition limit at SS, 433 of them on the
pass-through bus that crosses the field unbuffered; DRC on 161 windows found no rule beyond
those that stock blocks break (194,428 markers in 14 such rules); mutants, coverage, bench,
gate simulation, equivalence, LVS, power and drop pass. The clocks, sdc, constrained and
exceptions checks gave no verdict: their audit session at SS had not finished after 60
minutes. The scan shift simulation of the routed netlist passed (1,035 bits over the 16 chains);
the equivalence of the routed netlist with the RTL was stopped unfinished and is not checked on
this run.
