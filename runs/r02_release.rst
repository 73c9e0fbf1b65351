Release 1.0: both revisions from a clean checkout, with the release bars
========================================================================

Run ``r02``: ``make -k -j4 signoff SIGNOFF_FLAGS=--release THREADS=8
TOP_THREADS=8`` and then ``make handoff``, in a fresh clone of commit
``f8ed331`` with an empty ``build/`` (a link to an empty cache folder), with
sign-off 1.6d. It rebuilt revision A's slice and top to GDS, the ECO slice and
revision B's top, ran the whole sign-off of all four configurations with
``--release``, the project's own checks of both revisions, and the hand-off
views. ``make signoff`` took 69 min 15 s and exited 0; ``make handoff`` took
3 min 20 s and exited 0.

The slice, the ECO slice and the top came out byte for byte as in the working
tree of run ``t04`` (DEFs of all three and the slice's GDS compared).

.. image:: images/top_final.png
   :alt: routed top of the release (the layout of run t03; the rows added in t04 draw nothing)
   :width: 700

Verdicts
--------

::

    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``"release": true``. ``record`` compared each run's figures
with ``runs/signoff.csv`` (from run ``r01``) and passed (18, 22, 19 and 23
items). ``signoff/pending`` is empty.

================= ======= ======== ================ =============== ========= ====== ===========
Configuration     Verdict Checks   Setup / hold     Port skew (clk) IR drop   DRC    Cells, all
                                   (ps)             SS (ps)         (worst)          levels
================= ======= ======== ================ =============== ========= ====== ===========
``mre_slice``     PASS    29       +31.6 / +15.7    10.7            0.34%     0      10,999
``mre_top``       PASS    30       +53.8 / +8.1     47.9            0.71%     0      90,446
``mre_slice_eco`` PASS    30       +33.0 / +16.0    10.7            0.34%     0      11,050
``mre_top_eco``   PASS    31       +53.8 / +8.1     47.9            0.71%     0      90,854
================= ======= ======== ================ =============== ========= ====== ===========

Setup is the worst at the slow corner and hold at the fast corner in ``func``.
Limits: port skew 50 ps, IR drop 1.2% in the slice and 0.8% at the top.

Excerpts of the top's report (``build/signoff/mre_top/report.json``)::

    placement:legal              check_placement: clean
    slack:output_setup/func/SS   0.053798 ns, u_slice_4/cpy_data[67] to cpy_data[483]
    slack:hold/func/FF           0.008099 ns, g_half[1].u_spine.token_done[0] to g_half[1].u_spine.ctl_wdata[1]
    clocks:port_skew/func/SS/clk 0.047923 ns (at most 0.05), 0 of 110 port registers over
    ir:drop/VDD 0.53729 %, ir:drop/VSS 0.707 % (at most 0.8)
    drc: ran 258 rules; the deck ran on 443 of the die's 2214 windows
    levels:mre_slice             build/signoff/mre_slice/report.json says PASS

Revision B (``build/signoff/mre_slice_eco`` and ``mre_top_eco``)::

    frozen (slice): pins, outline, clock_tree 0 changes; cells_added 30, removed 0, resized 0, moved 0
    goals: eco_cells 30 (at most 120)
    frozen (top): ports, netlist, clock_tree 0 changes
    levels:mre_slice             build/signoff/mre_slice_eco/report.json says PASS

Own checks
----------

All passed in this run, for revision A and for revision B (on the ECO slice's
netlist, views and patched RTL):

* floorplan and scan targets of both levels; scan shift through both chains of
  the slice and all 18 of the top; four-state reset (622 and 639 cycles); SLVT
  share (slice 4.2%, top 5.7%);
* flat timing in ``func`` and ``shift``: setup +34.2 ps and hold +41.6 ps at the
  slow corner, hold +9.4 ps at the fast corner, 0 budget failures, largest top
  share of a slice pin 565.5 ps (budget 600) and largest slice share 268.4 ps;
* clock slew in both modes at all three corners, both levels;
* IR split: slice 0.340% of its 1.2%, top 0.707% of its 0.8%;
* the ECO's cell count: 30 (limit 120), and 588 on its damaged input, which
  fails as it should;
* revision B's top DEF equals revision A's part by part (96,122 cells, 12,615
  nets, 1,099 pins, 7,739 rows), and the comparison fails on a copy with one
  cell moved;
* the top's rows step fails on a layout with a cell moved into a channel.

Hand-off
--------

``make handoff`` wrote ``build/handoff/rev_a`` (177 MB) and
``build/handoff/rev_b`` (178 MB): for each level the GDS, the routed netlist,
the LEF abstract, the SPEF and the timing model at SS, TT and FF (each written
in a session of its own, with only that corner's libraries loaded), the SDCs of
both modes with their ports SDC and a README, and for revision B the ECO
scripts and patches. Each folder has a ``MANIFEST`` with the sha256 of every
file. The fast models carry the fast corner's delays: the slice's
``cpy_valid[0]`` rises 449.6 ps after the clock at SS, 327.3 ps at TT and
257.0 ps at FF (first table entry).

What the release leaves
-----------------------

* DRC at both levels runs the deck on a sample of windows, as the sign-off
  draws them (46 of 230 in the slice, 443 of 2,214 at the top). After the
  release run, two further draws of revision A's layouts (``signoff run ...
  --only drc --seed 2`` and ``--seed 3``) and one of revision B's
  (``--seed 2``), on the same layouts in the working tree, passed at both
  levels, each on as many windows again (``build/signoff/drc_slice_seed2`` and
  so on); how far the draws overlap was not counted.
* Revision B's top is judged by ``[frozen]`` on ports, netlist and clock tree
  only; the project's own comparison stands in for placement, pins and outline.
* The top's channel rows are added at the final stage only (run ``t04``;
  why, in scratch run ``t04x`` of the same record).
* Design review case E5 is not observable at the pins, so no run checks it.
