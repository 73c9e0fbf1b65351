Mosbach-MRE closure: channel congestion and pin access
======================================================

Each slice has two lane channels, one between each lane's LAG-member macro and
its DF macro, with the 534 signal pins of the two macros on its sides, all on
M4 at the macro edges (Mosbach-MRE plan, section Slice layout). These channels
and their pin edges were the first congestion risk of the block. In the routed
slice of release run ``r02`` they are 14.06 um (lane 0) and 13.95 um (lane 1)
wide and 84 um long.

Figures of the released layout come from the build of run ``r02`` (commit
``f8ed331``), and each names that run. We read the sign-off's reports of its
four configurations, the flow's reports and logs of the slice, the top and the
ECO slice, and the project's own check logs of that build. Figures of earlier
runs appear only where they show what was tried, each with its run.

Floorplan and route settings
----------------------------

The slice settings (``flow/slice/settings.tcl``) do the following:

* The channels are 14 um wide, which gives about 680 vertical tracks on M3
  and M5 for the roughly 300 nets along a channel (Mosbach-MRE plan, section
  Slice layout).
* The macro rows step by 2.16 um, a multiple of the row height (0.27 um) and
  of the M4 track pitch (0.048 um), so that every macro pin lies on an M4
  track.
* The two lanes stand back to back at least 0.54 um apart (0.56 um in
  ``r02``). At 20 nm their M4 supply pins broke the spacing rule at 439 places
  (run ``s03``).
* Each macro has a placement halo of 2 um, and no cell lies inside one in
  ``r02`` (the project's floorplan check, run for this note on the routed
  slice of ``r02``). The edge pins of the slice keep clear of the M5 straps,
  where 12 pins had lain before (run ``s03``).
* Global routing keeps 25% of M2 to M5 in reserve and 10% of M6, whose supply
  straps already take a share. With 25% on M6 global routing ended with one
  edge over (run ``s03``).

The top (``flow/top/settings.tcl``) keeps 25% of M3, M5 and M7 and 20% of M2,
M4 and M6 in reserve. Slices start on a multiple of 0.432 um, so that their
edge pins fall on the top's tracks, and the top's M3 and M4 wires keep 0.1 um
from the slices' north and south edges. The slice abstract's obstructions are
clipped to its outline, where they would otherwise cover the edge pins
(``flow/slice/views.tcl``). In ``r02`` that clipped 12 obstructions.

Lane channels
-------------

Global-route figures are the mean and, in parentheses, the highest use of the
gcell edges inside each channel, from the router's guides, and no edge is over
its capacity. Routed figures are the wire length on the layer as a share of
its tracks in the channel. The ``r02`` figures are from the slice's
``3_place_channels.rpt``, ``5_1_grt_channels.rpt`` and
``6_final_channels.rpt``.

============ ============== ============== ============== ============
Lane, layer  ``s02c``,      ``r02``,       ``r02``, at    ``r02``,
             placement      placement      routing        routed
============ ============== ============== ============== ============
0, M3        44% (88%)      24.3% (88.4%)  24.8% (75.8%)  21.0%
0, M5        42% (93%)      23.2% (84.2%)  23.1% (75.8%)  27.9%
1, M3        7% (57%)       21.4% (75.8%)  24.0% (69.5%)  20.2%
1, M5        8% (59%)       20.5% (75.8%)  23.4% (75.8%)  27.0%
============ ============== ============== ============== ============

In run ``s02c`` (commit ``27dafbb``, an earlier outline of 96.93 x 250.02 um)
lane 0 carried most of the walker's fan-out to the lane macros. In ``r02`` both
channels carry about the same load, and M2, M4 and M6 stay under 16% on
average in both.

Whole slice
-----------

The route of the slice in ``r02`` (``slice/logs/5_route.log``) starts with
9,304 tracks of overflow on 3,916 gcell edges, which the first pass of the
global router brings down to 51 tracks on 49 edges. Three further passes end
with no overflow. Use is 6.8% on M2, 22.9% on M3, 19.7% on M4, 17.0% on M5 and
13.0% on M6. The tightest spot is at (39.9, 150.5) um, in the walker between
the two list macros, at 108% of what detailed routing can fill, and 0.1% of
the slice is above 100%. Detailed routing then converges without a violation:

========================= ======= ======= ======= ======= ======= =======
Iteration                 0       1       2       3       4       5
========================= ======= ======= ======= ======= ======= =======
Slice, ``r02``            1,003   207     88      35      20      0
Top, ``r02``              538     144     103     40      26      0
========================= ======= ======= ======= ======= ======= =======

In the slice, 751 of the 1,003 violations of the first iteration are M2
spacing. The router's own DRC check and its antenna check after routing both
report 0 (``r02``).

The slice's route ends without overflow, and the build of ``r02`` holds no
congestion report of the slice, so the router's tightest spot above is the
only hot spot of the slice that was read for this note.

Top
---

With 8 um channels and a north strip of 20.25 um, global routing ended with
318 gcell edges over the router's reserve, in the north strip and at the
channel mouths (run ``t01``). The strip grew to 29.70 um and the channels
shrank to about 4 um, since they carry no logic, which left 8 edges one track
over (run ``t02``). In ``r02`` the channels are 4.05 um.

The route of the top in ``r02`` (``top/logs/5_route.log``) starts with 66,419
tracks of overflow on 13,458 edges. The first global route ends with 23 edges
one track over the reserve, 8 on M2, 9 on M4 and 6 on M6, each with free
tracks in its raw capacity. Its tightest spot, at 105%, is at (232.6, 229.1)
um, on the north edge of slice 2 by its clock and spine pins. The repair after
global routing then inserts 645 buffers in design repair and 2,222 hold
buffers, and the incremental route that follows ends with 43 edges over the
reserve by one track each, again all with free tracks. Of the 39 places that
``top/5_global_repair_congestion.rpt`` lists, 26 lie at x 230 to 240 um and
within 10 um above the north edge of slice 2, whose clock pin is at x 232.6 um,
and 8 in the north strip by the fabric descriptor pins at x 378 um. Detailed routing
closes clean from these guides, as in the table above. The runs table counts
the 23 edges of the first route for ``r02``.

Revision B
----------

The ECO adds 30 cells to the slice and moves none (``r02``). Lane 1's
comparators sit in its channel, lane 0's just above the lane macros, and the
control register's cells in the walker between the list macros. The ECO
reroutes 78 nets, and detailed routing of those nets needs four iterations
(15, 1, 1 and 0 violations), after which the router's DRC check reports 0
(``r02``, ``eco/slice/logs/6_eco.log`` and the ECO slice's sign-off report).
No channel report is written for the ECO slice, so the use of the lane
channels after the ECO was not measured.

1.1 GHz grade
-------------

The grade's slice (run ``g4``) has revision A's outline, macro places and
pins, so its lane channels are the same 14.06 and 13.95 um. Their use moves
little against ``r02``. The figures are from the grade's
``3_place_channels.rpt``, ``5_1_grt_channels.rpt`` and
``6_final_channels.rpt``.

============ ============== ============== ============== ============
Lane, layer  ``g4``,        ``g4``, at     ``g4``,        ``r02``,
             placement      routing        routed         routed
============ ============== ============== ============== ============
0, M3        25.3% (88.4%)  24.6% (82.1%)  22.1%          21.0%
0, M5        24.6% (84.2%)  24.2% (75.8%)  27.7%          27.9%
1, M3        25.0% (75.8%)  26.9% (69.5%)  23.7%          20.2%
1, M5        23.8% (75.8%)  25.5% (75.8%)  29.3%          27.0%
============ ============== ============== ============== ============

The grade's slice routes with one gcell edge one track over the router's
reserve at the end of global routing, with free tracks in its raw capacity,
and detailed routing ends with 0 violations.

The grade's top (run ``g7``) has revision A's north strip, channels and pins.
Its first global route ends with 15 edges one track over the reserve, against
23 in ``r02``, all with free tracks. The tightest spot, at 104%, is at
(234.8, 231.4) um on the north edge of slice 2 by its clock and spine pins,
where ``r02``'s was too. The repair after global routing inserts 636 buffers in
design repair and 2,235 hold buffers, about as many as in ``r02``, and the
incremental route ends with 13 edges over the reserve by one track, all with
free tracks. Detailed routing ends with 0 violations. The timing ECO that
follows changes no wire (``g01_grade_1100``).

DRC
---

The sign-off's DRC passed in all four configurations of ``r02``, and in both
of the 1.1 GHz grade's (runs ``g4`` and ``g7``, and again in release run
``r03``, which also passed all four of ``r02``'s on the same layouts), with 0
markers judged. In each, the GDS holds every wire, via, pin and cell of the
database, and the deck ran 258 rules on a sample of windows, as the sign-off
draws them.

================== ============ ================ ===================
Configuration      Windows run  Markers judged   Markers not judged
================== ============ ================ ===================
``mre_slice``      46 of 230    0                16,645 in 12 rules
``mre_slice_eco``  46 of 230    0                16,663 in 12 rules
``mre_top``        443 of 2,214 0                113,407 in 15 rules
``mre_top_eco``    443 of 2,214 0                113,434 in 15 rules
``mre_slice_1100`` 46 of 230    0                17,120 (``g4``)
``mre_top_1100``   443 of 2,214 0                113,852 in 15 rules
                                                 (``g7``)
================== ============ ================ ===================

The markers not judged lie in rules that stock blocks of the kit break too,
which the specification accepts for ASAP7. Most of them are in the rules that
want a via exactly as wide as the metal above it (``V2.M3.AUX.2``,
``V4.M5.AUX.2``, ``V5.M6.AUX.2`` and, at the top, ``V6.M7.AUX.2``). The M4
parallel-run rule (``M4.S.5``) bears on pin access, because the macro pins are
on M4. In the windows drawn, 160 of the slice's 646 markers of that rule lie
in the lane channels (108 in lane 0's, 52 in lane 1's), and we did not look at
them further. The
memories have no layout in the kit, so both GDS hold them as empty cells, and
the slice's DRC took them as their LEF pins. No draw of ``r02`` covers every
window, and the further draws that the release record names were run outside
the build of ``r02`` and were not read for this note.

The top's layouts in the build of ``r02`` were written once more by
``make handoff``, after the top's sign-off, because it ran with the default
thread count, which the top's stage stamps hold. The DEF has the hash that the
sign-off recorded. The GDS does not, and it differs from the judged file only
in its date records: with every date record set back to 13:30:33 it gives the
sign-off's hash again. The top's flow logs and reports that this note quotes
come from that second build of the same DEF.
