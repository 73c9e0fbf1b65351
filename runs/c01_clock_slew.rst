Clock slew on the sign-off's parasitics: the tops of revisions A and B and of the 1.1 GHz grade
=================================================================================================

Runs ``c01`` (the project's clock slew check on the sign-off's parasitics,
on the layouts of commit ``f63ffc0``), ``c02`` (revision A's top with a
buffer on its clock pins), ``c03`` (revision B's top, which is revision A's
layout on the ECO slice), ``c04a`` and ``c04b`` (two states of the 1.1 GHz
grade's top that were not taken) and ``c04`` (the grade's top as built now).
Everything was built on a new machine from an empty ``build/`` at 8 threads
(``make -j2 gds-top-1100``, then ``make eco-sources synth-eco-slice eco-slice
views-eco-slice gds-eco-top``), signed off with ``signoff run ... --record``
and again with ``--release`` on the same layouts, and checked with ``make
checks-rev-a``, ``checks-rev-b`` and ``checks-1100`` (with ``-o`` on their
sign-off targets, so that the runs above served).

c01: the check on the released layouts
--------------------------------------

The clock slew check used to extract the routed layout itself with the
flow's extraction, whose vias have no resistance. It now reads the
parasitics that the level's sign-off run extracted for each corner
(``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``) and fails without them.
Each configuration of ``f63ffc0`` was built again and given a sign-off run
of its ``electrical`` check for the parasitics (the slices of revisions A
and B and of the grade took whole runs). The slices, the spare base's top,
revision C's and D's layouts and the derivative's came out equal to
``f63ffc0``'s DEFs, compared without the writer's version line, so the
figures are those of the released layouts. Worst pin at SS, func and shift
alike (the limit is 60 ps, 54.5 ps at the grade):

=========================== ================ ================ ================================================
Layout                      Flow's own       Sign-off's       Worst pin
                            extraction       parasitics
=========================== ================ ================ ================================================
Revision A, slice           56.3 (``r02``)   54.4             ``macro_clock_u_walker_u_group_high_u_macro2888/A``
Revision A, top             58.6             61.0, 2 over     ``clk_trunk_root/A``; ``clk_balance_port_0/A`` 60.1
Revision B, slice           n/a              54.4             the same pin
Revision B, top             not run          not run          revision A's top layout on the ECO slice's views
1.1 GHz grade, slice        53.7 (``r03``)   52.8             ``macro_clock_g_lane_1_u_lane_u_df_u_macro3104/A``
1.1 GHz grade, top          51.5             61.4, 1 over     ``clkbuf_1_0_0__1129_/A`` (58.4 at TT, 57.5 at FF)
Spare base, slice           53.1 (``sp01``)  52.2             ``clkbuf_0__04182_/A``
Spare base, top             49.8 (``sp01``)  53.1             ``clkbuf_0_reg_clk/A``
Revision C, slice and top   as the spare     52.2 and 53.1    the spare base's pins
                            base
Revision D, slice           54.2 (``d05``)   52.7             ``clkbuf_0__04171_/A``
Revision D, top             54.3 (``d05``)   54.6             ``_1133__leaf/A``
Derivative, slice           59.3 (``l05``)   58.6             ``clkbuf_0__04857_/A``
Derivative, top             53.6 (``l05``)   59.7             ``clkbuf_2_0_0__1132_/A`` (55.4 at TT, 54.1 at FF)
=========================== ================ ================ ================================================

The figures in the second column named by a run are that run's, on these
layouts; the two without a run were read in this session. The check fails on
revision A's top at SS in func and shift and on the grade's top at every
corner in both modes, the pins and figures of the sign-off items
``mre_top:electrical:slew/*`` and ``mre_top_1100:electrical:slew/*``. The
sign-off's ``electrical`` check passed both tops: it held those pins to
320 ps.

The damaged inputs of ``make -f scripts/checks.mk check-clock-slew-bad
LEVEL=top`` all failed on ``c02``'s layout: a 5 ps limit (1,250 failures in
each of the six runs), a copy of the constraints without the limit, and
parasitics that are not there ("parasitics ... are missing").

c02: revision A's top with a buffer on its clock pins
-----------------------------------------------------

Revision A's ``clk`` port drove the trunk root and the first balance stage
of the port tap over the north strip with the port's own driver (the SDC's
``BUFx4_ASAP7_75t_R``). The top now has a ``BUFx4_ASAP7_75t_L`` beside the
root on the ``clk`` pin (``TOP_CLOCK_PIN_CELL``, as the grade and the
derivative had), and with it ``reg_clk``'s pin gets one of its own. The
spare base and revision D set the variable empty and keep their layouts.

.. image:: images/top_clock_pin_c02.png
   :alt: revision A's north strip around the clk pin, with the pin buffer,
         the trunk root, the port tap and its balance stages circled

================================== ======================== ========================
Figure                             ``r02`` (released)       ``c02``
================================== ======================== ========================
Clock slew, worst tree pin, SS     61.0 ps (``c01``)        51.2 ps at
                                                            ``clk_balance_port_0/A``
Setup / hold (sign-off)            +53.8 / +8.1 ps          +49.2 / +9.6 ps
Flat timing, setup / hold          +34.2 / +9.4 ps          +19.7 / +11.2 ps
Largest top share of a slice pin   565.5 of 600 ps          591.3 of 600 ps at
                                                            ``u_slice_2/cpy_ready[0]``
Port skew (sign-off)               47.9 ps                  42.4 ps
Static IR drop, top                0.71%                    0.76%
Placed cells at the top            11,242                   9,488 (1,270 hold
                                                            buffers, 3,030 before)
SLVT share, top                    5.7%                     7.3%
Workload power of the block        374.5 mW                 374.5 mW
================================== ======================== ========================

The clock pins' buffers moved the port registers' tap and the trunk by the
same stage, and hold repair after the tree padded 1,760 fewer paths, most
of them the copy outputs. The copy-ready inputs' top share grew by 25.8 ps.

Sign-off: SIGNOFF PASS, 29 checks with ``--record`` and SIGNOFF PASS, 30
checks with ``--release`` on the same layout. Excerpt of the ``--record``
run::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first ``--record`` run failed ``drc`` and ``lvs`` ("mre_slice is not
drawn as in its library"): the top's GDS had been written before the
slice's, with the slice's abstract in its place, and ``make`` does not write
it again once the slice's GDS exists. It was written again by hand and the
run repeated.

Own checks (``make checks-rev-a``): every check passed at both levels; the
clock slew check read the slice at 54.4 ps and the top at 51.2 ps at SS, the
IR split 0.34% and 0.76%, the SLVT share 4.2%, 7.3% and 4.4% of the block.

c03: revision B's top
---------------------

Revision B's top is revision A's layout (``make eco-top-same`` passed: it
keeps every part of it) on the ECO slice's views. SIGNOFF PASS, 30 checks
with ``--record``, and SIGNOFF PASS, 31 checks with ``--release``. Setup
+49.1 ps, hold +9.6 ps, 374.5 mW, IR 0.76%; flat timing +19.6 / +11.2 ps,
largest top share 591.3 ps; clock slew 54.4 ps (slice) and 51.2 ps (top) at
SS; 141,344 placed cells (8 x 16,482 + 9,488). ``make checks-rev-b`` passed
every check, the ECO count (30 cells of 120) and the prune hold checks with
their damaged inputs included.

c04: the 1.1 GHz grade's top
----------------------------

The grade's top had a clock pin buffer already. The tree builder put the
root buffer of ``u_reg_core.u_capture_gate``'s tree beside the gate and the
next stage 103 um west, among the gate's 50 registers; that wire gave the
next stage's input 61.4 ps at SS, 58.4 at TT and 57.5 at FF. The grade now
sets a repeat distance of 70 um for the trees' own wires
(``TOP_TREE_REPEAT``), which put one ``BUFx12f`` repeater on each of three
nets: that wire (105.5 um to the farthest load), the next stage's
(102.5 um) and one of pair 2's tap tree (72.9 um).

.. image:: images/grade_top_repeaters_c04.png
   :alt: the grade's north strip with the capture gate, its root buffer, the
         two repeaters and the next two stages circled

The repeaters made the capture gate's registers earlier, and the balance of
pairs 1 and 2 came out with 7 stages each (8 and 5 before), pair 1 12.7 ps
apart. Two states were read and not taken:

* ``c04a``, the repeaters alone: the sign-off's slack check read hold
  -0.6 ps at FF at ``cpy_ready[4]`` into ``u_slice_2`` and setup +6.4 ps. The
  top's timing ECO had taken that path's two buffers to SLVT for setup. The
  new hold guard after the ECO (``flow/top/hold_guard.tcl``, 4 ps for the
  grade) times FF alone with the wires read before the constraints, as
  sign-off does; read the other way round, the input budgets' reference
  register lay 22 ps later and the path read +20.9 ps. On ``c04a``'s layout
  the guard's timing read the four copy-ready inputs that sign-off put under
  3 ps 1.7 to 2.5 ps better than sign-off.
* ``c04b``, with the guard (six cells back to LVT): sign-off slack +6.4 /
  +1.6 ps, but the project's flat timing read ``scan_out[17]`` from
  ``u_slice_7`` at -10.5 ps in func at SS (6 endpoints, -26.0 ps in all).
  Its reference register for the output budgets had moved from
  ``u_slice_6``, whose clock shares the trunk down to pair 3 with the
  launching slice, to ``u_slice_0``, and the shared part fell from 33.6 to
  10.8 ps. A trial with an 80 um repeat distance (no repeater on pair 2's
  tree) failed flat timing by 0.2 ps at ``cpy_ready[0]`` and kept -2.1 ps of
  hold in the guard's timing.

``c04`` adds a setup repair margin of 30 ps for 15 (``TOP_SETUP_MARGIN``).
The timing ECO then moved 24 cells to SLVT (190 in ``c04b``) and the guard
put six back to LVT.

================================== ======================== ========================
Figure                             ``g7`` (released)        ``c04``
================================== ======================== ========================
Clock slew, worst tree pin, SS     61.4 ps (``c01``)        47.5 ps at
                                                            ``u_intake.u_desc_count_gate.u_icg/CLK``
Setup / hold (sign-off)            +12.2 / +0.2 ps          +4.5 / +2.6 ps
Flat timing, setup / hold          +11.5 / +8.4 ps          +6.7 / +8.6 ps
Largest top share of a slice pin   535.5 of 570 ps          538.7 of 570 ps at
                                                            ``u_slice_0/cpy_ready[0]``
Port skew (sign-off)               22.8 ps (FF)             20.1 ps (SS)
Static IR drop, top                0.64%                    0.77%
SLVT share, top / block            26.1% / 9.4%             16.3% / 8.6%
Workload power of the block        411.4 mW                 411.3 mW
================================== ======================== ========================

Sign-off: SIGNOFF PASS, 30 checks with ``--record`` and SIGNOFF PASS, 31
checks with ``--release`` on the same layout. Excerpt of the ``--record``
run::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mre_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Worst hold at FF: ``cpy_ready`` inputs into the slices, +2.6 ps. Worst setup
at SS: the copy of ``scan_out[17]`` from ``u_slice_7``, +4.5 ps.

Own checks (``make checks-1100``): every check passed at both levels; the
clock slew check read the slice at 52.8 ps and the top at 47.5 ps at SS of
54.5 ps, the IR split 0.30% and 0.77%.

Placed cells at the top: 11,219 (11,355 in ``g7``).
