Closing run: both revisions from a clean checkout
=================================================

Run ``r01``: ``make -k -j4 signoff SIGNOFF_FLAGS=--record THREADS=8
TOP_THREADS=8`` in a fresh clone of commit ``9462a11`` with an empty ``build/``
(a link to an empty cache folder). It rebuilt revision A's slice and top to
GDS, the ECO slice and revision B's top, ran the whole sign-off of all four
configurations with ``--record`` (``runs/signoff.csv`` is that run's), and the
project's own checks of both revisions. The slice, the ECO slice and the top
came out byte for byte as in runs ``s05``, ``e01`` and ``t03``.

Verdicts
--------

::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN mre_top_eco (not signed off): 29 passed; open: placement; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a recording run. The open item of both tops is
the ``tool:`` row for ``check_placement`` (run record ``t03``, section Rows).

================= ========== ================ ================ ========= ======
Configuration     Verdict    Checks           Setup / hold     IR drop   DRC
================= ========== ================ ================ ========= ======
``mre_slice``     PASS       28 passed        +31.6 / +15.7    0.34%     0
``mre_top``       OPEN       28 passed,       +53.8 / +8.1     0.71%     0
                             placement open
``mre_slice_eco`` PASS       29 passed        +33.0 / +16.0    0.34%     0
``mre_top_eco``   OPEN       29 passed,       +53.8 / +8.1     0.71%     0
                             placement open
================= ========== ================ ================ ========= ======

Setup is the worst at the slow corner and hold at the fast corner, in ps. The
top's port skew is 47.9 ps (limit 50) and its sign-off counts 90,446 cells over
both levels.

Own checks
----------

Revision A and revision B (on the ECO slice's netlist, views and patched RTL):

* revision A, slice and top: floorplan and scan targets, scan shift (2 chains
  of the slice, 18 of the top), four-state reset, SLVT share, flat timing in
  both modes (setup +34.2 ps and hold +41.6 ps slow, hold +9.4 ps fast, 0
  budget failures, largest top share of a slice pin 565.5 ps), clock slew
  (slice 56.3 ps, top 58.6 ps at the slow corner) and IR split: all pass;
* revision B, the same checks on the ECO slice: all pass, with the same
  figures (the ECO slice's clock tree has 3,973 pins, one more flop);
* the ECO's cell count: 30 (limit 120), and 588 on its damaged input, which
  fails as it should.

``make`` then ended with exit 2 in the last step of ``signoff``, which looks
for runs that did not pass: under the strict shell, ``ls`` with no match
stopped the recipe. No run and no check had failed. The step is fixed in the
commit after ``9462a11`` and was checked on its own with and without a failed
run; the whole ``make signoff`` was not run again.

Not run
-------

``signoff run ... --release``, because the ``tool:`` row is open and a release
allows nothing open. ``make handoff`` was run on the working tree's build of
the same layouts, not in this clone.
