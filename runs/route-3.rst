Routing resources and the channels of the new floorplan
========================================================

Global router resources after widening W12
------------------------------------------

Release 1.0 noted that the global router's met4 resources fell by about a
third, from about 854,000 to 572,000, when W12 was widened from 80 to
134.4 um. We rebuilt both widths at commit fbf9be1 through routing and read
the router's own tables, track grids and blockages. Nothing was lost, and
the flow is not at fault.

With W12 at 80 um the router could not close the routing on the tracks.
After eight or nine extra rounds, with 444 tracks of overflow left, it moved
met3 and met4 off their tracks to the closest pitch that their rules allow
(0.615 um, the line-to-via pitch that the router prints for both layers) and
printed a second resource table counted at that pitch. Both tables are in the
same log: met4 570,865 on the tracks and 853,412 off them, which is the
on-track figure times 0.92/0.615, and met3 781,352 and 868,834. With W12 at
134.4 um the routing closes on the tracks, and only the on-track table is
printed. Comparing the last table of each log gave the apparent drop.

.. list-table::
   :header-rows: 1

   * - W12
     - met4 on the tracks
     - met4, off-track table
     - met3 on the tracks
     - wire off the tracks after detailed routing
   * - 80 um
     - 570,865
     - 853,412
     - 781,352
     - 40.2%
   * - 134.4 um
     - 571,841
     - none
     - 781,388
     - 14.2%

The gcell grid (415 x 312 at 6.9 um), the 3,116 met4 tracks at 0.92 um, the
power straps, the macro obstructions and the soft blockages are the same at
both widths (161,258 and 161,484 blockages). Our own count of free met4
tracks, from the SRAM LEF's met4 pins and obstructions and the dumped
straps, gives about 578,000 for either width: the raw 972,000 less 356,000
under the macros' met4 obstruction and 38,000 under the straps. Widening W12
moved about 11,700 met4 crossings from the open rows south of the macro
block into the channel and left the total unchanged. Held to the tracks
(``-keep_to_tracks`` in a global route of its own), the 134.4 um layout gave
byte-identical guides, and the 80 um layout closed after 22 rounds with its
W12 west mouth at 133 to 135% of what detailed routing can fill. We did not
have release run 6's own log, so the 80 um case was rebuilt with today's
flow, and that case was not routed in detail.

New floorplan
-------------

With the bands' buses crossing the macro block, the first placement of the
new floorplan (R23 at 80 um, W12 at 134.4 um) left 2,254 tracks of global
overflow at placement, 1,598 congested gcells, nearly all of them horizontal
edges in R23 between x = 800 and 2,200 um, with its west mouth at 256%.
R23 then took W12's extra strap pitch (134.4 um) and W12 went back to 80 um,
since its two write sides now open to opposite bands. The next placement
routed globally with no overflow and its tightest area at 141%. The routed
builds closed with no overflow, the router falling back to off-track met3
and met4 as above, and the tightest area at 133 to 140% near R23's west
mouth. Detailed routing there took 16 minutes in one build, against about 5
in others. The release run keeps that mouth free of cells (plan, Floorplan).
