Release 1.2: ten configurations from a clean checkout, with the release bars
=============================================================================

Run ``r05``: ``make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=8
TOP_THREADS=8`` and then ``make handoff``, in a fresh clone of commit
``46192cc`` with an empty ``build/`` (a link to an empty cache folder), with
sign-off 1.6d and nothing else running on the machine. It built revision A's
slice and top, the ECO slice and revision B's top, the 1.1 GHz grade's slice
and top, the spare base's slice and top and revision C's metal-only slice and
its top to GDS, ran the whole sign-off of all ten configurations with
``--release``, the project's own checks of every revision, the grade and the
spare base, and the hand-off views of all five. ``make signoff`` ran from
05:01:05 to 07:41:59 UTC (2 h 41 min) and exited 0, with no failed run noted
(no ``*.failed`` file in ``build/signoff``); samples of ``free`` every half
hour read at most 24 GB of the 47 GB in use. ``make handoff`` took 51 s and
exited 0.

.. image:: images/spare_top_final.png
   :alt: the spare base's routed top, which revision C's top keeps part by part
   :width: 700

Verdicts
--------

::

    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_top_1100: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mre_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``"release": true`` and lists no check as not run.
``record`` compared each run's figures with ``runs/signoff.csv`` and passed
(18, 19, 22, 23, 18, 19, 21, 22, 22 and 23 items for revision A's slice and
top, revision B's, the grade's, the spare base's and revision C's).
``signoff/pending`` is empty.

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
======================= ======= ====== ============== ============== ======== ==== ======== ========

Setup is the worst at the slow corner and hold at the fast corner in ``func``.
Every figure equals that of the run that the README names for it (``r02``,
``r03``, ``g4``, ``g7``, ``sp01``, ``sp02``, ``m01``).

Excerpts of the spare base's and revision C's reports
(``build/signoff/NAME/report.json``)::

    mre_slice_spare  frozen:pins / pin_order / outline          0 changes
    mre_slice_spare  slack:setup/func/SS   0.030969 ns, spn_valid to u_queue.g_entry[1].u_gate.u_icg/ENA
    mre_top_spare    frozen:pins / pin_order / outline          0 changes
    mre_top_spare    clocks:port_skew/func/FF/clk  0.022665 ns (at most 0.05), u_intake.pin_valid$_DFF_P_/CLK
    mre_top_spare    ir:drop/VSS   0.74157 % (at most 0.8), 5.19 mV at load_slew4203
    mre_slice_metal  frozen:base_layers / clock_tree / pins / pin_order / outline   0 changes
    mre_slice_metal  frozen:layer/V4 / M5 / V5 / M6             0 changes
    mre_slice_metal  goals:eco_cells        0 (at most 0)
    mre_top_metal    frozen:ports / netlist / clock_tree        0 changes
    mre_top_metal    goals:eco_cells        0 (at most 0)

The six released layouts
------------------------

The DEFs of the six configurations of release 1.1 came out equal to those of
release 1.1's run ``r03``, compared with ``cmp`` without their first line (the
writer's version line): revision A's slice and top, the ECO slice, revision B's
top, and the 1.1 GHz grade's slice and top. The spare base's slice and top and
revision C's slice came out equal to the development build's (runs ``sp01``,
``sp02`` and ``m01``).

Own checks
----------

Every own check passed, each level after its slice, in ``build/checks``,
``build/checks/rev_b``, ``build/checks/grade``, ``build/checks/spare`` and
``build/checks/metal``. Every damaged input failed as it should: the channel
rows, the ECO count, revision B's prune hold check and review test (five
damaged RTL copies), both top comparisons, and the spare check at both levels
(a group taken out). Every line of the log that reports a failure (``FAIL``,
``FLOW FAIL``, ``BENCH FAIL``) comes from one of these damaged inputs.
``make signoff`` does not run revision C's review test on its damaged RTL
copies (``make review-c-bad``, which CI runs) nor ``make keep-ports-check``
(run ``m01``); they did not run here.

========================= ===================== ===================== =====================
Check                     Revisions A and B     Spare base            Revision C
========================= ===================== ===================== =====================
Floorplan and spares      pass                  slice 18 groups,      9 of the slice's 180
                                                farthest flop 18.8    spare cells in use;
                                                um; top 19 groups,    top as the spare base
                                                largest gap 56.1 um
Scan shift                18 chains shift       18 chains shift       18 chains shift
Four-state reset          pass, both levels     pass, both levels     pass, both levels
SLVT share                slice 4.2%, block     slice 3.6%, top       the same cells
                          4.3% (B: 4.4%)        12.9%, block 4.2%
Flat timing, func         setup +34.2 ps, hold  setup +21.6 ps, hold  setup +14.4 ps, hold
                          +9.4 ps; top share    +9.5 ps; top share    +9.5 ps; top share
                          565.5 of 600 ps       585.0 of 600 ps       585.0 of 600 ps
Clock slew, worst at SS   slice 56.3 ps, top    slice 53.1 ps, top    slice 53.1 ps, top
                          58.6 ps               49.8 ps               49.8 ps
IR split                  0.34% + 0.71%         0.27% + 0.74%         0.27% + 0.74%
Clock gating              21,478 of 26,999      21,478 of 27,007      21,478 of 27,007
                          flops (79.6%)         (79.5%)               (79.5%)
========================= ===================== ===================== =====================

The grade's own checks gave the figures of run ``r03`` (flat setup +11.5 ps at
``scan_out[17]``, hold +8.4 ps, top share 535.5 of 570 ps; SLVT 9.4% of the
block).

Revision C's flat setup, +14.4 ps at
``u_slice_2/g_lane[1].u_lane.copy_emit`` from ``s3_index[2]``, is a path inside
a lane, where the slice's own sign-off reads +30.4 ps. The flat check times the
slice from the flow's extraction (the SPEF of its views), as the flow's own
timing did, which read the same +14.4 ps on revision C's read path (run record
``m01``). Before this run the README gave revision C's flat timing as the
spare base's; run ``m01`` had run it only on the top of ``sp01``.

Hand-off
--------

``make handoff`` wrote ``build/handoff/rev_a``, ``rev_b``, ``grade_1100``,
``spare`` and ``rev_c``, each with its ``MANIFEST``; ``rev_c/metal`` holds the
metal-only stage's scripts, both patches and ``layers.txt``. The GDS of every
slice and top in the hand-off has the sha256 that the sign-off recorded for its
input (ten files), and every input that the ten sign-off reports list still had
its recorded sha256 after the hand-off.

One fault of the hand-off: ``make handoff`` ran the spare base's floorplan step
five times (three for the slice, two for the top). In three of them a sub-make
of the spare base's own sub-make took the spare base's own DEFs as its pin
reference in place of revision A's; the other two ran because the reference
had changed back. Each run wrote a floorplan database of the same content (the
placement stage's content stamp, which hashes it, found its inputs unchanged),
so no later stage ran and no file of the sign-off changed (the hashes above).
Commit ``970cf7d``, after the release, passes revision A's DEFs on by name; a
dry run of ``make handoff`` in this build then named only revision A's DEFs as
the pin reference (142 commands), where commit ``46192cc`` named the spare
base's own in 29 of 142. The release's sign-off run itself named only
revision A's DEFs.

Not checked
-----------

The DRC ran on the sign-off's sample of windows at each level; no draw covers
every window. The hand-off's views were not read back into a chip-level run.
