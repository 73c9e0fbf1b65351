Release 1.3: twelve configurations from a clean checkout, with the release bars
================================================================================

Run ``r06``: ``make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=8
TOP_THREADS=8`` and then ``make handoff``, in a fresh clone of commit
``fa62187`` with an empty ``build/`` (a link to an empty cache folder), with
sign-off 1.6d and nothing else running on the machine. It built revision A's
slice and top, the ECO slice and revision B's top, the 1.1 GHz grade's slice
and top, the spare base's slice and top, revision C's metal-only slice and its
top, and revision D's slice and top to GDS, ran the whole sign-off of all
twelve configurations with ``--release``, the project's own checks of every
revision, the grade and the spare base, and the hand-off views of all six.
``make signoff`` ran from 13:17:29 to 16:55:54 UTC (3 h 38 min) and exited 0,
with no failed run noted (no ``*.failed`` file in ``build/signoff``); the
five samples of ``free`` taken during the run read at most 23 GB of the 47 GB
in use. ``make handoff`` took 54 s and exited 0.

.. image:: images/power_top_final.png
   :alt: revision D's routed top from this run, with revision D's slices
   :width: 700

Verdicts
--------

::

    SIGNOFF PASS mre_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_top_1100: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_power: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``"release": true`` and lists no check as not run.
``record`` compared each run's figures with ``runs/signoff.csv`` and passed
(18, 19, 22, 23, 18, 19, 21, 22, 22, 23, 21 and 22 items for revision A's slice
and top, revision B's, the grade's, the spare base's, revision C's and revision
D's). ``signoff/pending`` is empty.

======================= ======= ====== ============== ============== ======== ==== ======== ========
Configuration           Verdict Checks Setup / hold   Port skew,     IR drop  DRC  Placed   Power
                                       (ps)           worst corner   (worst)       cells    (mW)
                                                      (ps)
======================= ======= ====== ============== ============== ======== ==== ======== ========
``mre_slice``           PASS    29     +31.6 / +15.7  10.7           0.34%    0    16,452   46.4
``mre_top``             PASS    30     +53.8 / +8.1   47.9           0.71%    0    11,242   374.5
``mre_slice_eco``       PASS    30     +33.0 / +16.0  10.7           0.34%    0    16,482   46.4
``mre_top_eco``         PASS    31     +53.8 / +8.1   47.9           0.71%    0    11,242   374.6
``mre_slice_1100``      PASS    30     +12.0 / +22.6  13.5           0.30%    0    17,393   51.0
``mre_top_1100``        PASS    31     +12.2 / +0.2   22.8 (FF)      0.64%    0    11,355   411.4
``mre_slice_spare``     PASS    30     +31.0 / +16.1  6.1 (SS)       0.27%    0    17,156   46.6
``mre_top_spare``       PASS    31     +23.8 / +9.2   22.7 (FF)      0.74%    0    9,601    376.0
``mre_slice_metal``     PASS    30     +30.4 / +17.2  6.1 (SS)       0.27%    0    17,156   46.6
``mre_top_metal``       PASS    31     +23.8 / +9.2   22.7 (FF)      0.74%    0    9,601    376.0
``mre_slice_power``     PASS    30     +15.9 / +20.2  23.2 (SS)      0.31%    0    16,514   25.13
``mre_top_power``       PASS    31     +53.9 / +1.8   9.3 (FF);      0.62%    0    11,585   204.27
                                                      ``reg_clk``
                                                      135.9 (SS)
======================= ======= ====== ============== ============== ======== ==== ======== ========

Setup is the worst at the slow corner and hold at the fast corner in ``func``.
Every figure equals that of the run that the README names for it (``r05`` for
the ten configurations of release 1.2, ``d02`` and ``d03`` for revision D).
The top's port skew budget is 50 ps on ``clk`` and 500 ps on ``reg_clk``.

Revision D's power against revision C's, from the reports
(``build/signoff/NAME/report.json``, figures ``power_mw``, ``macro_power_mw``,
``clock_power_mw``, ``leakage_power_mw``), in mW:

==================== ============== ============== ============== ==============
Figure               Slice, rev. C  Slice, rev. D  Block, rev. C  Block, rev. D
==================== ============== ============== ============== ==============
Power (goal)         46.60          25.13 (28.0)   376.04         204.27 (228)
Macros               44.57          23.86          372.81         201.04
Clock tree           1.00           0.60           1.06           1.10
Leakage              1.05           1.05           0.03           0.04
==================== ============== ============== ============== ==============

Excerpts of revision D's reports (``build/signoff/NAME/report.json``)::

    mre_slice_power  frozen:pins / pin_order / outline   0 changes
    mre_slice_power  slack:setup/func/SS   0.015923 ns, cpy_ready[1] to u_fifo.g_slot[3].u_gate.u_icg/ENA
    mre_slice_power  slack:hold/func/FF    0.020248 ns, u_regs.g_stage[2].word_q[12]$_SDFF_PP0_/QN to u_walker.u_list_odd.u_macro/wd_in[76]
    mre_slice_power  goals:power_mw        25.13 (at most 28)
    mre_slice_power  mutants:all           93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    mre_top_power    frozen:pins / pin_order / outline   0 changes
    mre_top_power    slack:hold/func/FF    0.001796 ns, scan_in[0] to spare_strip00_flop/SI
    mre_top_power    clocks:port_skew/func/FF/clk       0.0093085 ns (at most 0.05)
    mre_top_power    clocks:port_skew/func/SS/reg_clk   0.13587 ns (at most 0.5)
    mre_top_power    ir:drop/VSS           0.62371 % (at most 0.8)
    mre_top_power    goals:power_mw        204.27 (at most 228)
    mre_top_power    lock:files            0 of 11 locked files are missing or changed

The slice's mutant run left the three survivors of run ``d02``, with the same
numbers and changes in its ``mutants.csv``: 15 (lane 1's ``s1_lag`` reset
value, the survivor of revisions A and C) and the two of revision D, 12 (the
high group macro's gate enable stuck at 1) and 104 (the walker's ``list_read``
always on). The project's macro duty check failed on the damaged copies that
stand for the last two in this run, as it should.

The released layouts
--------------------

The DEFs of the ten configurations of release 1.2 came out equal to those of
release 1.2's run ``r05``, compared with ``cmp`` without their first line (the
writer's version line): revision A's slice and top, the ECO slice, revision
B's top, the 1.1 GHz grade's slice and top, the spare base's slice and top,
and revision C's slice and top. Revision D's slice and top came out equal to
the layouts that the development runs ``d02`` and ``d03`` signed off.

Own checks
----------

Every own check passed, each level after its slice, in ``build/checks``,
``build/checks/rev_b``, ``build/checks/grade``, ``build/checks/spare``,
``build/checks/metal`` and ``build/checks/power``. Every damaged input failed
as it should: the channel rows, the ECO count, revision B's prune hold check
and review test, revision C's review test on its five damaged RTL copies,
both top comparisons, the spare check at both levels of the spare base and of revision
D (a group taken out), the clock-gating check on a macro clock pin taken back
to an ungated net (slice and block), and the macro duty check on the walker's
list read held on and on memory gates held open. Every line of the log that
reports a failure (``FAIL``, ``FLOW FAIL``, ``BENCH FAIL``, ``ERROR`` of the
duty monitor) comes from one of these damaged inputs. Revision C's review
test on its damaged copies (``make review-c-bad``) and its keep-ports check
(``make keep-ports-check``: ``prune_hold`` and ``keep_ports`` with their edge
checks on revision C's RTL, both passed) ran in ``make signoff`` for the first
time in a release run.

Revision D's own checks (``build/checks/power``) gave the figures of runs
``d02`` and ``d03``: flat timing in ``func`` setup +13.6 ps at ``cpy_data[91]``
and hold +11.9 ps, largest top share 552.5 of 600 ps at
``u_slice_4/spn_data[29]``; clock slew at the slow corner 52.9 ps in the slice
and 59.2 ps at the top; clock gating 8 of 8 SRAM clock pins a slice and 64 of
64 in the block behind a gate, and no flop of a bank of four or more with a
load enable on an ungated branch.

Hand-off
--------

``make handoff`` wrote ``build/handoff/rev_a``, ``rev_b``, ``grade_1100``,
``spare``, ``rev_c`` and ``rev_d``, each with its ``MANIFEST``. The GDS of every
slice and top in the hand-off has the sha256 that the sign-off recorded for its
input (twelve files), and every input that the twelve sign-off reports list
(453 in all) still had its recorded sha256 after the hand-off. No floorplan
stage ran again (in release 1.2's run the spare base's ran five times). The
hand-off ran revision A's top timing-ECO stage twice, as in run ``r05``; it
found nothing to do at this grade and changed no file that the sign-off
judged.

Not checked
-----------

The DRC ran on the sign-off's sample of windows at each level; no draw covers
every window. The hand-off's views were not read back into a chip-level run.
