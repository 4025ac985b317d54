The engine at four banks
========================

The specification allows ``NUM_BANKS`` of 4 as well as the 8 that we built, and the review
(finding 13) asks for the probe latency and the timing of the bank select stage at both values.
Until now only the 8-bank engine had been synthesized or simulated. ``make banks4`` now
synthesizes the engine at 4 banks, times the bank select stage of both netlists and runs the
whole testbench at 4 banks. The 4-bank engine was neither placed nor signed off.

Synthesis
---------

Both netlists come from the project's synthesis script at the slow corner of the aged view. The
8-bank one is the netlist of the signed-off layout, which the script's new parameter option
leaves unchanged (byte for byte).

===========================  ===========  ===========
Figure                       8 banks      4 banks
===========================  ===========  ===========
cells                        48,525       39,417
registers                    15,865       13,532
cell area                    37,200 um2   30,339 um2
SRAM macros                  20           16
===========================  ===========  ===========

Four banks take 18.8% off the cells and 18.4% off the cell area, close to the fifth that the
requirements give. The 85,000 instances of the plan are nearer at 8 banks, which stays the
built configuration.

Bank select stage
-----------------

``flow/bank_select.tcl`` reads a netlist in the open timer with the SS Liberty of the aged view
and the func constraints, ideal clocks and no wires, and reports the paths from the residue
registers (bank bits and valid) to the banks' probe request registers::

   8 banks   u_signature.residue_key[0] -> u_dispatch.probe_request[4]   224.7 ps   slack +438.2 ps
   4 banks   u_signature.residue_valid  -> u_dispatch.probe_request[0]   204.3 ps   slack +458.9 ps

The stage is two or three gates at either value, because the bank index is taken straight from
residue bits. The whole cycle into the request registers is set by the bank's grant, which
clears a request, from the merge slot states: 485.6 ps at 8 banks and 488.3 ps at 4. On the
signed-off layout at 8 banks no path into these registers misses at any corner.

Testbench
---------

The testbench takes its bank count from the define ``DDE_NUM_BANKS`` (8 without it) and then
sets the engine's parameter. All twelve runs pass at 4 banks in the simulator, with 64 cycles
per page and a probe latency of 8 cycles in the workload run, the same figures as at 8 banks.
At 8 banks the bench builds exactly as before, without a parameter on the engine, so sign-off
still runs it on the netlists.

Six runs failed at first (residue, snoop, breaks, csr and both mixed runs), each on an 8-bank
assumption of the bench. None was a fault of the RTL:

* csr expected the STATUS bank count as 8.
* residue expected the 8-bank field split, where the bank is R[1:0] with four banks.
* breaks and mixed counted breaks whose handle names bank 4 to 7 as applied. The engine drops
  and counts them as the interface specifies, and the scoreboard now does the same.
* snoop chose pages for banks 4 to 7 by an index past its 4-entry table.
* breaks chose a random bucket of bank 3 that was already full of shared entries, so the page
  under test was correctly not inserted. It now picks a bucket that takes an insert.

Directed cases that steer pages into banks 5 to 7 still do so. At 4 banks those pages have R[2]
set and land in bank 1 to 3, which exercises the unused residue bit and the handle's bank bit 2
held at 0.

What was not run
----------------

No layout, sign-off, coverage or mutant run was made at 4 banks, and the bench ran at 4 banks
from the reset state only (not from random or all-ones start states). The bench does not check
how soon ``tu_break_ready`` returns after a break to a bank that is not built. A netlist of the
4-bank engine cannot run the bench as it stands, because the define also sets a parameter that
a netlist does not have.
