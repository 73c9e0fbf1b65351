Release 1.1: both revisions and the 1.1 GHz grade from a clean checkout, with the release bars
==============================================================================================

Run ``r03``: ``make -k -j4 signoff SIGNOFF_FLAGS=--release THREADS=8
TOP_THREADS=8`` and then ``make handoff``, in a fresh clone of commit
``2712b9c`` with an empty ``build/`` (a link to an empty cache folder), with
sign-off 1.6d. It built revision A's slice and top, the ECO slice and revision
B's top, and the 1.1 GHz grade's slice and top to GDS, ran the whole sign-off
of all six configurations with ``--release``, the project's own checks of both
revisions and of the grade, and the hand-off views of all three. ``make
signoff`` took 97 min 46 s and exited 0, with no failed run noted; ``make
handoff`` took 25 s and exited 0, and built no layout again.

A first start on commit ``0d1664e`` was stopped after 27 minutes: in the
parallel build the grade's slice views started before revision A's slice
existed, and the grade's floorplan stopped on its missing pin reference.
Commit ``2712b9c`` orders them, and nothing else changed.

Every DEF came out as before, compared without its header: revision A's slice
and top, the ECO slice and revision B's top as in run ``r02``, and the
grade's slice and top as in runs ``g4`` and ``g7``.

.. image:: images/grade_top_final.png
   :alt: the 1.1 GHz grade's routed top
   :width: 700

Verdicts
--------

::

    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_top_1100: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``"release": true``. ``record`` compared each run's figures
with ``runs/signoff.csv`` and passed (18, 18, 22, 19, 19 and 23 items, in the
order above). ``signoff/pending`` is empty.

=================== ======= ====== ============== =========== ======== ==== ========= ==========
Configuration       Verdict Checks Setup / hold   Port skew   IR drop  DRC  Placed    Power
                                   (ps)           SS (ps)     (worst)       cells     (mW)
=================== ======= ====== ============== =========== ======== ==== ========= ==========
``mre_slice``       PASS    29     +31.6 / +15.7  10.7        0.34%    0    16,452    46.4
``mre_top``         PASS    30     +53.8 / +8.1   47.9        0.71%    0    11,242    374.5
``mre_slice_eco``   PASS    30     +33.0 / +16.0  10.7        0.34%    0    16,482    46.4
``mre_top_eco``     PASS    31     +53.8 / +8.1   47.9        0.71%    0    11,242    374.6
``mre_slice_1100``  PASS    30     +12.0 / +22.6  13.5        0.30%    0    17,393    51.0
``mre_top_1100``    PASS    31     +12.2 / +0.2   18.1        0.64%    0    11,355    411.4
=================== ======= ====== ============== =========== ======== ==== ========= ==========

Setup is the worst at the slow corner and hold at the fast corner in ``func``.
Limits: port skew 50 ps at 1.0 GHz and 45.4 ps at 1.1 GHz, IR drop 1.2% in the
slice and 0.8% at the top. The power is the top's figure for the whole block.

Excerpts of the grade's top report (``build/signoff/mre_top_1100/report.json``)::

    slack:hold/func/FF            0.000207 ns (at least 0), cpy_ready[4] to u_slice_2/cpy_ready[0]
    clocks:port_skew/func/SS/clk  0.018138 ns (at most 0.04545), u_intake.link_lag[7]$_DFF_P_/CLK at 0.5326, mean 0.5507
    ir:drop/VSS                   0.63671 % (at most 0.8), 4.46 mV at clk_trunk_root_repeat_clk_trunk_half_0_2
    frozen:pins / pin_order / outline   0 changes
    goals:die_width_um, die_height_um   816.75, 260.55 (between 816.74 and 816.76, 260.54 and 260.56)
    drc: ran 258 rules; the deck ran on 443 of the die's 2214 windows

Own checks
----------

Every own check passed on both revisions and on the grade, each level after
its slice (``build/checks``, ``build/checks/rev_b`` and
``build/checks/grade``):

========================= ================================== ==================================
Check                     Revisions A and B (1.0 GHz)        1.1 GHz grade
========================= ================================== ==================================
Floorplan and scan        pass at both levels                pass at both levels
targets
Scan shift                18 chains shift                    18 chains shift
Four-state reset          pass at both levels                pass at both levels
SLVT share                slice 4.2%, top 5.7%, block 4.3%   slice 8.0%, top 26.1%, block 9.4%
                          (B: block 4.4%)
Flat timing, func         setup +34.2 ps, hold +9.4 ps;      setup +11.5 ps at ``scan_out[17]``,
                          top share 565.5 of 600 ps          hold +8.4 ps; top share 535.5 of
                                                             570 ps (``cpy_ready``)
Flat timing, shift        pass                               pass
Clock slew, worst at SS   slice 56.3 ps, top 58.6 ps         slice 53.7 ps, top 51.5 ps
                          (limit 60 ps)                      (limit 54.5 ps)
IR split                  0.34% + 0.71% = 1.05%              0.30% + 0.64% = 0.93%
========================= ================================== ==================================

Revision B's own checks passed too: the ECO count (30 cells), the top's layout
against revision A's, the prune hold check with its damaged input, and the
review test's five damaged inputs (``make review-b-bad``).

Hand-off
--------

``make handoff`` wrote ``build/handoff/rev_a``, ``rev_b`` and ``grade_1100``,
each with its ``MANIFEST``. The top GDS in ``rev_a`` and in ``grade_1100``
have the sha256 that the sign-off recorded for its input (``3b536990...`` and
``c17a6cef...``), so the hand-off now holds the judged files. Each SDC in
``grade_1100`` sets ``core_period`` to 909. The grade's slice model gives
``cpy_valid[0]`` a clock-to-output delay of 370.1, 277.0 and 224.2 ps at SS,
TT and FF (first entry of each table), so the fast view has the fast delays.

Not checked
-----------

The DRC ran on the sign-off's sample of windows. A further draw on the grade's
layouts (``--only drc --seed 2`` on the slice and the top, in the working tree,
whose grade layouts are these byte for byte) passed at both levels, 46 and 443
other windows; overlap with the first draw was not counted, and no draw covers
every window. The grade's top holds at FF by 0.2 ps beyond the 8 ps of
hold uncertainty at the copy-ready inputs (README, Known weaknesses).
