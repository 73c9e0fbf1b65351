First synthesis and the lane count
==================================

Run ``s01``, commit ``ff85164``, ``make synth-slice`` and ``make synth-top``
at the 1.0 ns clock with the slow-corner libraries. The one- and three-lane
figures come from copies of the same RTL under ``build/lanes/`` with only
``LANES`` changed in ``mre_pkg``. At three lanes the walker's row prefetch is
not correct (it is written for one or two lanes), so that count is an estimate
of the area only.

============ ============ =========== ================================
Level        LANES        Cells       Registers
============ ============ =========== ================================
slice        1            9,237       2,892
slice        2            11,010      3,268
slice        3            12,428      3,644
top          2            2,466       855
block        2            90,546      26,999 (eight slices and the top)
============ ============ =========== ================================

The slice at two lanes has 10,515 RVT, 212 LVT and 275 SLVT cells (2.5% SLVT)
and 11,378 um2 of cells and macros, of which 1,746 um2 are standard cells.

Decision
--------

We keep ``LANES = 2``. The plan's size estimate of about 22,000 cells a slice is
not reached at any lane count: three lanes come nearest (12,428) but add only
1,400 cells, while they need 10 macros a slice and 80 in all against the 64
that the requirements' scope names, and a lane row of 142 um that breaks the
3:1 outline at 52% utilization (review finding R11). One lane misses the
latency limit for four-entry groups. With two lanes the floorplan stays the one
the plan draws, and no redrawn outline is needed.

What this leaves open
---------------------

* The cell count is about half the plan's estimate in the slice (11,010 against
  22,000) and a fifth of it in the top (2,466 against 12,000). No logic is
  added to reach a size. The placed count will be higher once taps, the clock
  tree, and hold and timing repair are in.
* The slice outline is set by the macro stack, not by the cell area: 52%
  utilization would need a core about 230 um high, against the 250 um that the
  group, list and lane macros with their channels take (run ``s02``).
