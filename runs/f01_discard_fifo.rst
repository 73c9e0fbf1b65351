Discard without a FIFO slot: revision D and the derivative laid out again
=========================================================================

Runs ``f01`` (the discard test on the mended and the released group FIFO),
``d04`` and ``d05`` (revision D's slice and top) and ``l04`` and ``l05`` (the
derivative's slice and top). Each layout was built from a clean ``build/`` on
a new machine with ``make gds-slice-power gds-top-power`` and ``make
gds-slice-l3 gds-top-l3``, at 8 threads, then signed off with ``signoff run
... --record`` and checked with ``make checks-power-level`` and ``make
checks-l3-level`` at both levels.

The fault
---------

With ``discard`` at 1 the group FIFO pushed every arriving issue group that had
a copy into a slot and dropped it from the head at the next edge. While it sat
there the slot counted in the FIFO's room for the groups in flight (``count``
plus the groups in the lane stages), so with four issue groups in the lanes
``room`` fell and the walker lost an issue cycle. A slice that discards with
every ``cpy_ready`` at 1 took 833 descriptors in 1,000 cycles, at two and at
three lanes. With ``discard`` at 0 the same group goes straight into the
output registers and holds no slot.

The mend (``eco/rev_d/rtl.patch``, commit ``80c1c28``): while ``discard`` is 1
the FIFO does not push, and the arriving group's copies are counted in the
same cycle as those of the head group that it drops, so ``dropped`` is three
bits wide. Revisions A to C share the FIFO file of RTL freeze unchanged and
keep the fault; their layouts are not built again.

f01: the discard test
---------------------

The test ``discard_rate`` (``eco/rev_d/tb.patch``) writes list row ``k`` in
every slice with ``k`` port entries of slice 3 and empty entries after them,
sets ``CTRL`` to 0x3 in slice 3, streams one group at a time with every
``cpy_ready`` at 1 and counts descriptors over 1,000 cycles. It then sets
``discard`` behind slice 3's stopped lanes, turns it on and off six times under
random ready, and runs two rounds of random lists of up to ``LANES`` entries a
slice with slice 3's lanes stopped. Every dropped copy must appear in
``DISCARD_COUNT``, and every other copy reaches the scoreboard.

============================================ ========== ========== ========== ==========
Descriptors in 1,000 cycles                  2 lanes,   2 lanes,   3 lanes,   3 lanes,
                                             released   mended     released   mended
                                             FIFO                  FIFO
============================================ ========== ========== ========== ==========
every ``cpy_ready`` at 1, ``k`` = 1, 2, 3    833, 834   1,000      833, 834,  1,000
                                                                   834
``discard`` set behind stopped lanes         833        1,000      833        1,000
random lists, slice 3 stopped, two rounds    906, 911   1,000      872, 920   1,000
============================================ ========== ========== ========== ==========

The released column at two lanes is ``make discard-rate-rev-c`` (revision C's
sources with revision D's bench patch) and ``make discard-rate-bad`` (revision
D's sources with the mend taken out by ``tests/cases/discard_takes_slot.patch``),
which give the same figures; at three lanes it is ``make
l3-discard-rate-bad``. The mended columns are ``make discard-rate-check`` and
``make l3-discard-rate-check``. The three released runs fail on the intake and
on nothing else. ``make discard-rate-bad`` and ``make l3-discard-rate-bad`` run
in CI beside the two passing ones; ``make discard-rate-rev-c`` does not.
Revisions A and B were
not run: their benches lack the run list of revision C's, to which the test's
patch applies.

::

  the discard rate test failed on the intake (833 in 1,000 cycles) with dropped groups taking a slot, as it should
  PASS discard rate: one descriptor a cycle while slice 3 discards

The designs of revision D and the derivative run the test beside ``stop``
(``+test=stop,discard_rate``), so the sign-off's bench still has 12 runs and
reports ``bench_discard_intake_per_kcycle`` and
``bench_discard_stopped_intake_per_kcycle``, both 1,000 at both levels of both
parts.

d04: revision D's slice
-----------------------

The slice came out of the released scripts unchanged in its stages (commit
``5896744``). From the sign-off report (``--record``): SIGNOFF PASS, 29 checks.

=============================================== ================ ================
Figure (sign-off unless named)                  ``d02``          ``d04``
=============================================== ================ ================
Setup / hold                                    +15.9 / +20.2 ps +17.6 / +19.8 ps
Worst setup path                                ``cpy_ready[1]`` ``cpy_ready[1]``
                                                into a FIFO      into
                                                slot gate        ``u_fifo.count[1]``
Mean clock arrival at the port registers (SS)   274.0 ps         287.5 ps
Port skew                                       n/a              18.3 ps
IR drop                                         0.31%            0.17%
Workload power, TT (goal at most 28.0 mW)       25.13 mW         25.17 mW
Placed cells, routed utilization                16,514           16,477, 55.7%
Mutants caught, all / control                   28 of 30, 19     28 of 30, 19
                                                of 20            of 20
=============================================== ================ ================

The mutant run left survivors 12 (the high group macro's gate enable stuck at
1, which the macro duty check fails), 15 (the reset value of lane 1's
``s1_lag``) and 104 (the walker's ``list_read`` always on, which the macro duty
check fails). Survivor 15 is new to revision D. Lane 1's ``s1_lag`` is loaded
with every issue before it is read, as are the derivative's survivors 13 and 20
of run ``l02``, so no bench run can tell it apart. That is reasoning, not a
proof, and no test was added.

.. image:: images/power_slice_gates_d04.png
   :alt: revision D's routed slice of run d04, each memory clock gate circled
         large and its output stage small
   :width: 400

The picture is ``build/power/slice/6_final_gates.png``, reduced with ``convert
-resize 536x -colors 64``.

d05: revision D's top
---------------------

The trunk is balanced on the slice's new mean arrival at its port registers
(287.5, 212.3 and 170.0 ps at SS, TT and FF, from the clock check of the
sign-off on the ``d04`` layout). The first top, with the released hold repair
margin of 12 ps after the tree, failed the project's flat timing check at FF:

::

  func fast hold: worst slack -0.5 ps at spare_strip00_flop/SI from scan_in[0], below zero at 1 endpoints, total -0.5 ps
  FAIL timing func: hold slack -0.5 ps at the fast corner, at spare_strip00_flop/SI

This is the path on which the derivative's top lost hold in run ``l03``, from
the tester's scan input to the strip's first spare flop, with its input budget
counted from the mean register arrival. Revision D's top now keeps 35 ps in that
repair, as the derivative's does (``TOP_HOLD_MARGIN=35`` in ``flow/power.mk``,
commit ``8e57663``). The top built with it in a scratch folder and then in
``build/power/top`` came out with equal DEFs; the tree's balance left a gap of
6.5, 5.8 and 6.5 ps between the slices' registers and the top's at SS, TT and
FF. The wider margin costs the top 862 cells (12,447 placed, against 11,585 in
``d03``).

From the sign-off report (``--record``): SIGNOFF PASS, 30 checks. From the
project's own checks (``make checks-power-level LEVEL=top``), every check
passed and every damaged input failed.

=============================================== ================ ================
Figure                                          ``d03``          ``d05``
=============================================== ================ ================
Setup / hold on the slice views (sign-off)      +53.9 / +1.8 ps  +62.7 / +20.0 ps
Flat setup / hold (own check)                   +13.6 / +11.9 ps +44.3 / +19.4 ps
Largest top share of a slice pin (own check)    552.5 of 600 ps  561.6 of 600 ps
Port skew at the top's port registers           9.3 ps (FF)      15.5 ps (FF)
``reg_clk`` port skew                           135.9 of 500 ps  121.9 of 500 ps
IR drop top / slice, IR split                   0.62% / 0.31%,   0.63% / 0.17%,
                                                0.94%            0.80% of 2%
Clock slew at SS (own check), slice / top       52.9 / 59.2 ps   54.2 / 54.3 ps
SLVT share slice / top / block (own check)      4.7 / 13.4 /     3.4 / 8.2 /
                                                5.4%             3.9%
Placed cells of the block                       143,697          144,263 (8 x
                                                                 16,477 + 12,447)
Workload power, TT (goal at most 228 mW)        204.27 mW        204.54 mW
Mutants caught at the top, all / control        n/a              30 of 30, 18 of
                                                                 20
=============================================== ================ ================

The sign-off's worst hold at the top is now on ``cpy_ready[15]`` into slice 7
(+20.0 ps at FF), and ``scan_in[0]`` into the strip's first spare flop holds by
+60.3 ps at SS. The macro duty check passes on the mended RTL and fails on its
two damaged inputs (``make macro-duty-check macro-duty-bad``).

.. image:: images/power_top_d05.png
   :alt: revision D's routed top of run d05
   :width: 700

The picture is ``build/power/top/6_final.png``, reduced with ``convert -resize
1400x -colors 64``.

l04: the derivative's slice
---------------------------

The first build of the mended slice passed every stage of the flow, and the
sign-off's slack check failed setup at SS:

::

  FAIL  slack        32 of 33 items passed, 88 s
        fail setup/func/SS: -0.019702 ns (at least 0), spn_valid to u_queue.occupancy[3]$_SDFF_PP0_/D; 6 of 8573 endpoints miss, by 0.06188 ns in all

The input budget counts from the mean register arrival, about 302 ps at SS at
``u_remote_down.g_word[2].down_q[9]``, while the queue's occupancy flops sit on
a branch that arrives at 266 ps. The flow's repair had judged the path on global
routes with 5 ps of margin; timed on the extracted wires with the ports'
driving cells, as the sign-off times it, the flow read -14.3 ps. The slice flow
now has a timing ECO stage on the routed database (``flow/slice/timing_eco.tcl``,
commit ``5896744``), which the derivative takes at a margin of 15 ps
(``SLICE_ECO_VT_MARGIN`` in ``flow/l3.mk``; empty by default, so every other
slice routes as before). It moves the cells of setup paths under the margin to
SLVT, with the same footprint and pins, so no wire changes:

::

  timing eco: before, setup -17.2 ps at SS, hold 18.0 ps at FF
  timing eco: round 0, 45 cells to SLVT, setup 18.4 ps at SS
  timing eco: after, setup 18.4 ps at SS, hold 13.5 ps at FF, 45 cells to SLVT

From the sign-off report (``--record``): SIGNOFF PASS, 28 checks.

=============================================== ================ ================
Figure (sign-off unless named)                  ``l02``          ``l04``
=============================================== ================ ================
Setup / hold                                    +10.7 / +19.0 ps +25.6 / +18.1 ps
Worst setup path                                ``cpy_ready[0]`` ``u_fifo.sent[0]``
                                                into             into
                                                ``u_fifo.room``  ``u_regs.copy_count[31]``
Port skew, clock skew                           26.7 ps, 36.5 ps 23.4 ps, 40.4 ps
Mean clock arrival at the port registers        271.5, 204.3,    271.1, 202.8,
(SS, TT, FF)                                    166.7 ps         164.6 ps
IR drop (of 1.2%)                               0.72%            0.47%
Workload power, TT (goal at most 34.0 mW)       31.67 mW         31.58 mW
Placed cells, routed utilization                19,979, 55.8%    18,302, 55.3%
SLVT share (own check)                          6.2%             4.0%
Mutants caught, all / control                   28 of 30, 19     28 of 30, 19
                                                of 20            of 20
=============================================== ================ ================

The survivors are those of run ``l02``: 13 and 20 (stage-1 reset values in
lanes 2 and 1) and 104.

.. image:: images/l3_slice_columns_l04.png
   :alt: the derivative's routed slice of run l04 with its three macro columns
         and its three lane spans marked
   :width: 268

l05: the derivative's top
-------------------------

The trunk is balanced on the ``l04`` slice's mean arrival at its port
registers (271.1, 202.8 and 164.6 ps), with the derivative's top settings of
run ``l03``. From the sign-off report (``--record``): SIGNOFF PASS, 29 checks.
From the project's own checks (``make checks-l3-level LEVEL=top``), every
check passed and every damaged input failed.

=============================================== ================ ================
Figure                                          ``l03``          ``l05``
=============================================== ================ ================
Setup / hold on the slice views (sign-off)      +44.9 / +14.4 ps +46.4 / +13.7 ps
Flat setup / hold (own check)                   +14.6 / +20.6 ps +18.4 / +19.3 ps
Largest top share of a slice pin (own check)    559.0 of 600 ps  583.0 of 600 ps
                                                                 (``cpy_ready[1]``
                                                                 of slice 3)
Copy outputs' largest slice share               241.2 of 400 ps  210.8 of 400 ps
Port skew at the top's port registers           17.2 ps (FF)     22.2 ps (FF)
``reg_clk`` port skew                           128.1 of 500 ps  122.2 of 500 ps
IR drop top / slice, IR split                   0.61% / 0.72%,   0.73% / 0.47%,
                                                1.34%            1.20% of 2%
Clock slew at SS (own check), slice / top       57.1 / 52.5 ps   59.3 / 53.6 ps
SLVT share slice / top / block (own check)      6.2 / 7.2 /      4.0 / 15.8 /
                                                6.3%             4.9%
Placed cells of the block                       172,474          158,490 (8 x
                                                                 18,302 + 12,074)
Workload power, TT (goal at most 276 mW)        256.91 mW        256.11 mW
Mutants caught at the top, all / control        n/a              30 of 30, 18 of
                                                                 20
=============================================== ================ ================

The slice's clock slew at SS, 59.3 ps at ``clkbuf_0__04857_/A`` against the
limit of 60 ps, and the copy-ready inputs' top share, 583.0 of 600 ps, are the
derivative's narrowest margins now. The macro duty check at ten macros passes
on the mended RTL and fails on its two damaged inputs.

.. image:: images/l3_top_l05.png
   :alt: the derivative's routed top of run l05
   :width: 700

Release bars
------------

Each of the four layouts was signed off again with ``--release`` into a
folder of its own, with the ``record`` check comparing every figure with
``runs/signoff.csv`` as the ``--record`` runs wrote it:

::

  SIGNOFF PASS mre_slice_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mre_top_power: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS mre_slice_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mre_top_l3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  SIGNOFF PASS mre_slice_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_top_power: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mre_slice_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_top_l3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first four lines are the ``--record`` runs, the last four the
``--release`` runs (``record`` passed 23, 24, 28 and 29 items). These are
development runs on layouts built in ``build/``, not a release run from a
clean checkout.

Not run or not checked
----------------------

* Release 1.4 did not run, and the ten layouts of release 1.3 that were not
  built again were not compared with run ``r06``'s.
* Revisions A and B did not run the discard test (their bench lacks the run
  list that the test's patch applies to); they share revision C's FIFO file.
* The discard test ran with seed 1 only. Its same-cycle drop of a head group
  and an arriving group is reached only under random ``cpy_ready``.
* Survivor 15 of revision D's mutant run has no test (reasoning only).

