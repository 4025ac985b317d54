Staging channel overflow
========================

The review asks for a global route of the floorplan, with the buses in place, that has no
overflow in either staging channel. On the placement of pnr7_k, which the signed-off run pnr9_d
keeps, the trial route (``make trial-route``) ends 38 tracks over in the channels, so that item
stays open. This record reads where those tracks are and why we left the placement as it is.
All figures come from the layout of pnr9_d (commit ``f76215d``), read with the regions of the
commit that adds this record.

Where the overflow sits
-----------------------

The router counts overflow against its adjusted capacity, which keeps back 25% of M2 to M5, 10%
of M6 and 20% of M7 for detailed routing (``flow/global_route.tcl``). Its last line on the trial
reads::

   [INFO GRT-9038] Overflow: 70 tracks on 70 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 70 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.

Until this record, ``flow/overflow_by_region.py`` took a channel to be the space between two
facing macros of one row, so the channel's mouths in the gaps between the rows fell under
"elsewhere" and the trial read 12 tracks over. The script now takes each channel over the whole
height of the field, and the trial reads::

   staging channel west     horizontal           1           1
   staging channel west     vertical            21          22
   staging channel east     horizontal           4           2
   staging channel east     vertical            13          13
   staging channels: 38 tracks over

Every one of these gcell edges is one or two tracks over, and two at usage equal to capacity
count as none. The figures of earlier records, such as the 0 of run l, were read with the old
regions.

Most of them, 25 edges, lie on one line at y = 90.6 to 91.2 um, the foot of the middle row,
where the middle row's read pins begin and the top row's read wires pass them on their way
down. The rest gather beside the first-level read multiplexers of the west channel, whose cells
stand at x = 67 to 70 um and y = 66 to 90 um next to the macro pins, and in the east channel at
x = 163 um, y = 115 to 121 um, across the write pins of the middle row. The read data of the
middle and top rows (1,024 wires) runs down the channel to the multiplexers, because their
output goes on to the read registers in the south strip. Five of the edges also carry ``clk``
or a gated clock net, which the trial routes as one tree of up to 4,661 pins because no clock
tree exists yet.

What we ran
-----------

Tracks over the adjusted capacity, by the script's regions:

===========================================  ==========  =============  =============
Global route                                 Channels    West / east    All regions
===========================================  ==========  =============  =============
trial, 30 rounds (``make trial-route``)      38          23 / 15        65
trial, 100 rounds (run trial_b)              38          23 / 15        65
flow, first route after the clock tree       70          40 / 30        148
flow, after the repair of the design         1,003       378 / 625      1,135
flow, after the repairs, end of the stage    146         61 / 85        241
===========================================  ==========  =============  =============

Run trial_b gave the router 100 rounds. It stopped after the same 26 rounds with the same
result, since every edge left over has free tracks. More rounds therefore do not change the
figure. The flow's own global route after the clock tree shows more overflow in the channels
than the trial does, because the clock tree and the repair buffers add wires there. Detailed
routing of pnr9_d ends with no violation, so the crossings fit on the real tracks.

Why the placement stays
-----------------------

The overflow is a spill of single tracks at the edges of a channel that is nearly full by
design: the channel's vertical tracks that remain after the reserve are about 950, against
1,024 read wires at a row foot, and the rest goes over the macros on M5 and M7. Removing it
needs a new placement (the multiplexers spread up the channel or the channel widened against
the west band), and every stage after it runs again. The signed-off layout meets setup at SS
by 0.9 ps, and earlier runs showed that a new placement moves the clock arrival of the port
registers by 18 to 33 ps (runs pnr7_a to pnr7_k), which that margin does not cover. We have
therefore kept the signed-off placement, and the channel overflow stays an open item
(``staging_channel_overflow`` in signoff/pending).

The clean build
---------------

The mended RTL was placed anew from an empty build folder, with the pass-through repeaters
moved to their columns after global placement (runs/clean_build.rst). The trial route of that
placement (run pnr10_m, the same placement as pnr10_c to pnr10_l) reads::

   staging channel west     vertical            12          13
   staging channel east     horizontal          10           7
   staging channel east     vertical            16          16
   staging channels: 36 tracks over

The west channel lost ten tracks of overflow and the east channel gained eight, and detailed
routing again ends with no violation. The overflow stays an open item.

What was not run
----------------

No placement with spread multiplexers or wider channels was tried on this netlist, and the
overflow was not measured on a global route with the clock nets left out.
