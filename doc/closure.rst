Mosbach-MRE closure: channel congestion and pin access
======================================================

Each slice has two lane channels, one between each lane's LAG-member macro and
its DF macro, with the 534 signal pins of the two macros on its sides, all on
M4 at the macro edges (Mosbach-MRE plan, section Slice layout). These channels
and their pin edges were the first congestion risk of the block. In the routed
slice they are 14.06 um (lane 0) and 13.95 um (lane 1) wide and 84 um long
(``build/slice/6_final.def``).

Figures called current come from the present build (the slice of commit
``328a1c9`` and the top of the current main), the others from the run records
named beside them.

Floorplan and route settings
----------------------------

The slice settings (``flow/slice/settings.tcl``) do the following:

* The channels are 14 um wide, which gives about 680 vertical tracks on M3
  and M5 for the roughly 300 nets along a channel (Mosbach-MRE plan, section
  Slice layout).
* The macro rows step by 2.16 um, a multiple of the row height (0.27 um) and
  of the M4 track pitch (0.048 um), so that every macro pin lies on an M4
  track.
* The two lanes stand back to back 0.54 um apart. At 20 nm their M4 supply
  pins broke the spacing rule at 439 places (run ``s03``).
* Each macro has a placement halo of 2 um, and the edge pins of the slice
  keep clear of the M5 straps, where 12 pins had lain before (run ``s03``).
* Global routing keeps 25% of M2 to M5 in reserve and 10% of M6, whose supply
  straps already take a share. With 25% on M6 global routing ended with one
  edge over (run ``s03``).

The top (``flow/top/settings.tcl``) keeps 25% of its vertical layers and 20%
of M2, M4 and M6 in reserve. Slices start on a multiple of 0.432 um, so that
their edge pins fall on the top's tracks, and the top's M3 and M4 wires keep
0.1 um from the slices' north and south edges. The slice abstract's
obstructions are clipped to its outline, where they would otherwise cover the
edge pins by 23 nm (``flow/slice/views.tcl``).

Lane channels
-------------

Global-route figures are the mean and, in parentheses, the highest use of the
gcell edges inside each channel, from the router's guides, and no edge is over
its capacity. Routed figures are the wire length on the layer as a share of
its tracks in the channel. The current ones are from ``3_place_channels.rpt``,
``5_1_grt_channels.rpt`` and ``6_final_channels.rpt`` in ``build/slice``.

============ ============== ============== ============== ============ ============
Lane, layer  ``s02c``,      Current,       Current, at    ``s03``,     Current,
             placement      placement      routing        routed       routed
============ ============== ============== ============== ============ ============
0, M3        44% (88%)      24.3% (88.4%)  24.8% (75.8%)  24.4%        21.0%
0, M5        42% (93%)      23.2% (84.2%)  23.1% (75.8%)  28.6%        27.9%
1, M3        7% (57%)       21.4% (75.8%)  24.0% (69.5%)  20.4%        20.2%
1, M5        8% (59%)       20.5% (75.8%)  23.4% (75.8%)  26.1%        27.0%
============ ============== ============== ============== ============ ============

In run ``s02c`` (commit ``27dafbb``, an earlier outline of 96.93 x 250.02 um)
lane 0 carried most of the walker's fan-out to the lane macros. Now both
channels carry about the same load, and M2, M4 and M6 stay under 16% on
average in both.

Whole slice
-----------

The current route of the slice (``build/slice/logs/5_route.log``) starts with
9,304 tracks of overflow on 3,916 gcell edges, which the first pass of the
global router brings down to 51 tracks on 49 edges. Three further passes end
with no overflow. Use is 6.8% on M2, 22.9% on M3, 19.7% on M4, 17.0% on M5 and
13.0% on M6. The tightest spot is at (39.9, 150.5) um, in the walker between
the two list macros, at 108% of what detailed routing can fill, and 0.1% of
the slice is above 100%. Detailed routing then converges without a violation:

========================= ======= ======= ======= ======= ======= =======
Iteration                 0       1       2       3       4       5
========================= ======= ======= ======= ======= ======= =======
Slice, current            1,003   207     88      35      20      0
Top, current              538     144     103     40      26      0
========================= ======= ======= ======= ======= ======= =======

In the slice, 751 of the 1,003 violations of the first iteration are M2
spacing. The router's own DRC check and its antenna check after routing both
report 0.

``build/slice/5_1_grt_congestion.rpt`` is older than the current build, which
ends without overflow and did not rewrite it. It comes from the route of
``build/slice/logs/route_make.log`` on a 230.04 um outline and lists one edge
one track over (capacity 6, use 7) at x = 31.35 um, y = 26.79 um, on the pin
edge of lane 0's DF macro by its read data. That route's tightest spot, at
(29.6, 85.5) um, was by the address pins of the same macro.

Top
---

With 8 um channels and a north strip of 20.25 um, global routing ended with
318 gcell edges over the router's reserve, in the north strip and at the
channel mouths (run ``t01``). The strip grew to 29.70 um and the channels
shrank to 4 um, since they carry no logic, which left 8 edges one track over
(run ``t02``). The current route starts with 66,419 tracks of overflow on
13,458 edges and ends with 23 edges one track over the reserve, 8 on M2, 9 on
M4 and 6 on M6, each with free tracks in its raw capacity
(``build/top/logs/5_route.log``). The tightest spot, at 105%, is at (232.6,
229.1) um, on the north edge of slice 2 by its clock and spine pins. Detailed
routing closes clean, as in the table above. The sign-off's DRC of the current
layouts was not read for this note.
