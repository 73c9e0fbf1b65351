Three-lane derivative: trial, slice and top
===========================================

Runs ``l01`` (the trial builds that judged the column floorplan), ``l02``
(the derivative's slice) and ``l03`` (its top), with ``make gds-slice-l3
gds-top-l3`` and the sign-off of ``signoff/mre_slice_l3.toml`` and
``signoff/mre_top_l3.toml`` with ``--record``, then the project's own checks
of both levels (``make checks-l3-level``). The derivative is revision D's RTL
with ``eco/l3/rtl.patch`` at three lanes, laid out in the column floorplan of
``flow/slice/floorplan_columns.tcl`` (Mosbach-MRE plan, section Three-lane
derivative).

.. image:: images/l3_slice_columns.png
   :alt: the derivative's routed slice with its three macro columns framed and
         named, and each lane's third of the south edge marked under its copy
         pins
   :width: 300

The picture is ``build/l3/slice/6_final_columns.png`` from ``make
gds-slice-l3`` (``flow/slice/mark_columns.py``), reduced with ``convert
-resize 420x -colors 128``.

l01: trial
----------

Before the walker patch was in, revision D's RTL with ``LANES`` set to 3 alone
(``build/l3probe``, scratch) was laid out in the column floorplan to see
whether it could close. Its slice placed at 52.0%, routed with no DRC and no
global-route overflow, and met setup at SS by 54.7 ps in a functional-mode
session of the flow's timer. Its top stopped at the clock tree: the trunk
stood on an odd row, so every trunk cell failed the row check, and with the
wider slice pitch two repeaters fell on a pair buffer and one on a tap cell.
``flow/top/cts.tcl`` now puts the trunk on an even row and moves a repeater
clear of fixed cells and trunk buffers; revision A's and revision D's tops
rebuild with DEFs equal to run ``r06``'s, byte for byte (scratch clone of the
change).

Then the derivative's own RTL (commit ``2433c7d``). Its first synthesis gave
12,487 cells, 3,645 registers and 1,734.3 um2 of cells (revision D: 10,699,
3,270, 1,532.5), and the floorplan gave a core of 107.622 x 261.360 um at
52.0%. Three faults came out of the first builds, each found in a report and
fixed in the flow or the bench:

* The sign-off's electrical check failed on ``cpy_ready[0]``, which met logic
  with no buffer: placement's rebuffering had replaced its port buffer, and
  setup repair after the clock tree took that buffer out. The derivative's
  flow keeps every port's own net out of repair after the tree
  (``SLICE_KEEP_PORT_BUFFERS=1``).
* The sign-off's bench failed 11 of 12 runs at three lanes, where the team's
  simulator passed them all. Its simulator appends to the wrong queue of an
  array of queues whose size is not a power of two (24 copy ports at three
  lanes, 16 at two), so the bench patch sizes the array of expected copies to
  32 and uses the first 24.
* The first routed top missed setup by 25.7 ps at SS in the sign-off
  (``scan_in[16]`` to ``u_slice_7/scan_in[0]``, 31.3 ps in the flat check):
  place_pins had put the unconnected scan pins at the slice's east end, 880 um
  from the top's west-edge scan ports. The scan pins now stand on the first
  8 um of the north edge.

The trial figures below are from the slice and top of commit ``a2122d9``,
judged at placement and global route before any detailed routing was trusted:

=============================================== =====================================
Figure                                          Trial (``l01``)
=============================================== =====================================
Column order, west to east                      group and list macros (MY); LAG
                                                member (MY); DF (R0)
Channels                                        west 23.73 um, east 31.72 um
Global route, overflow                          0 (placement and routing stages)
Lane channels at global route, M3 mean / peak   lane 0 23.3% / 101.1% (one gcell
                                                edge), lane 1 38.2% / 75.8%,
                                                lane 2 21.3% / 69.5%
Lane channels at global route, M5 mean / peak   21.2% / 75.8%, 36.8% / 75.8%,
                                                20.4% / 75.8%
Wires across the middle column, M6 mean / peak  14.5% / 89.8% of a gcell row's
                                                tracks, no row over (M2 and M4
                                                0.1% and 0.0%)
Worst setup, slice sign-off timer, SS           +18.0 ps, ``cpy_ready[2]`` into the
                                                group FIFO's slot gates
Hold buffers in front of the macro inputs       585 (revision D: 884)
Flat timing of the top, func                    setup +22.7 ps (SS), hold +5.4 ps (FF)
Copy outputs, largest slice share               228.6 of 400 ps
Spine inputs, largest top share                 573.6 of 600 ps
=============================================== =====================================

The lane channel report counts a guide one gcell wide against the layer's
tracks with no allowance for the straps, as in revision D's run ``d01``; the
router itself ended with no edge over. The wires across the middle column come
from ``flow/slice/column_crossings.py`` on the same guides. Lane 1's channel,
at the middle of the east channel, carries lane 0's copies south on their way
to the output strip and is the busiest. No redraw was needed.

One more change followed the trial: at placement lane 0's ``copy_emit`` flop
stood 20.2 um from the nearest spare group, over the 20 um that the spare
rule allows. Lane 0's pick flops lie about 90 um apart (its ``s3`` flops near
its macros, ``copy_emit`` by the output strip), so the lane's centre is far
from both. The derivative's flow now gives a pick flop that stands more than a
set reach from every group so far a group of its own
(``SLICE_SPARE_PICK_REACH``). At 15 um the next build left lane 1's
``copy_emit`` 20.4 um from a group after placement, because the flops still
move after the spare stage; at 10 um lane 0 takes three more groups and the
slice 19, and the farthest pick flop stands 19.9 um from a group in the
placed and the routed slice.

l02: the derivative's slice
---------------------------

``make gds-slice-l3`` at commit ``3657f7f``, then ``signoff run
signoff/mre_slice_l3.toml --record``: SIGNOFF PASS with 28 checks, and the 24
figures written to ``runs/signoff.csv``. Two changes came after the trial and
before this build: the slice's clock pin stands above the west channel (for
the top's drop, below), and a member-pick flop more than 10 um from every spare
group at the spare stage takes a group of its own. From its report:

============================================ =====================================
Figure (sign-off unless named)               Slice
============================================ =====================================
Setup / hold                                 +10.7 ps (SS) / +19.0 ps (FF)
Worst setup path                             ``cpy_ready[0]`` into
                                             ``u_fifo.room``
Port skew, clock skew                        26.7 ps, 36.5 ps
Mean clock arrival at the port registers     271.5 ps (SS), 204.3 ps (TT),
                                             166.7 ps (FF)
IR drop                                      0.72% (of 1.2%)
Placed cells, utilization                    19,979, 52.0% at the start, 55.8%
                                             routed
Die                                          107.622 x 261.360 um, 28,128 um2
                                             (goal at most 29,000)
Power, TT, workload                          31.67 mW (goal at most 34.0), 30.15
                                             of it in the macros
Bench                                        15 of 15; latency 12, intake 1,000,
                                             lane figure 1,000 at each start
                                             position, 16-entry figure 833
Mutants, all / control                       28 of 30, 19 of 20
============================================ =====================================

The worst setup path is of the class that took revision D's margin (run
``d02``): all three lanes' ``cpy_ready`` meet in the group FIFO's control,
which stands in the output strip, while each lane's pins keep to its own third
of the south edge. Earlier builds of the derivative's slice had +7.1 and
+18.0 ps on the same class of path; the margin moves with the placement of the
FIFO's control.

The mutant run left three survivors: 13 (lane 0's reset stuck at 0 in the
logic of lane 2's ``s1_read``), 20 (a constant bit inverted in the reset
branch that sets lane 1's ``s1_lag``) and 104 (the walker's ``g_advance``
stuck at 1 in ``list_read``, as in revision D). The first two change a stage-1
register's value in reset only; that register is loaded with the first entry
before it is read with its valid bit set, as revision A's survivor 15 was. We
think no run can see them at the ports (reasoning, not a proof). Survivor 104
changes only when the list macros are read, which the macro duty check sees.

``make macro-duty-l3-check`` on the derivative's workload (89,378 cycles,
seed 1) passed with every macro under its bound:

=========================== ============= ========
Macro                       Open          Bound
=========================== ============= ========
``list_even``, ``list_odd`` 9.62-10.06%   17.8%
``group_low``               10.48-10.57%  18.6%
``group_high``              0.33%         2.0%
lane 0 member and DF        0.16%         2.0%
lane 1 member and DF        0.53%         2.0%
lane 2 member and DF        0.07%         2.0%
=========================== ============= ========

Its two damaged inputs failed as they should: with the list macros enabled in
every cycle they read 100.00% in every slice, and with every memory gate held
open ``group_high``'s clock pin rose 89,378 times in 297 open cycles.

l03: the derivative's top
-------------------------

``make gds-top-l3`` at commit ``02bca76``, on the slice of ``l02`` with its
mean clock arrival at the port registers from the slice's sign-off timer
(271.5, 204.3 and 166.7 ps), then ``signoff run signoff/mre_top_l3.toml
--record``: SIGNOFF PASS with 29 checks, and 25 figures written to
``runs/signoff.csv``. Four tops came before it, each stopped at a report:

* The first missed setup on ``scan_in[16]`` into slice 7's chain (l01, above).
* The next missed the top's static drop: 0.98% of 0.8% at SS, worst at
  ``clk_trunk_pair_1_pin0`` and ``clk_trunk_pair_2_pin1``. The trunk puts a
  buffer right above each slice's clock pin, and place_pins had put that pin
  at 38.7 um from the slice's west edge, under the reserved M7 band over the
  slice's middle, where no M7 strap feeds the rails; outside the bands the
  worst point read 0.72%. The slice's clock pin now stands at 22 to 30 um.
* With the hold margins of the released tops (12 ps after the clock tree,
  2 ps on global routes) the sign-off read -3.0 ps of hold at FF on
  ``scan_in[0]`` into the strip's first spare flop, where the flow's timer read
  +7.0 ps: the sign-off referred the input to a gated port register's clock
  and its extraction put the strip's clock 10 ps later. At 25 and 15 ps,
  ``cpy_ready[6]`` into slice 2 missed by 5.0 ps behind a single input buffer.
  The derivative's top asks 35 and 25 ps (``TOP_HOLD_MARGIN``,
  ``TOP_ROUTE_HOLD_MARGIN``).
* The project's clock slew check then read 60.4 ps at SS at the trunk root's
  input, driven from the ``clk`` port's wire alone (revision D: 59.2 ps). The
  derivative's top takes a ``BUFx4`` at the pin (``TOP_CLOCK_PIN_CELL``), as
  the 1.1 GHz grade does.

Every one of these is a flow variable whose default keeps the released
layouts. With the flow scripts of commit ``4148163`` a scratch clone rebuilt
revision A's and revision D's slices and tops (``make gds-top-power``, 8
threads), and all four DEFs equal run ``r06``'s, the writer's version line
aside. The other eight configurations of release 1.3 were not rebuilt here;
release 1.4 compares all twelve.

.. image:: images/l3_top_final.png
   :alt: the derivative's routed top with its eight slices under the north
         strip and three groups of copy pins under each slice
   :width: 700

The picture is ``build/l3/top/6_final.png`` from ``make gds-top-l3``, reduced
with ``convert -resize 1400x -colors 256``.

============================================ =====================================
Figure (sign-off unless named)               Top
============================================ =====================================
Setup / hold                                 +44.9 ps (SS) / +14.4 ps (FF)
Port skew, ``clk`` / ``reg_clk``             17.2 ps (FF) of 50 / 128.1 ps (SS)
                                             of 500
IR drop                                      0.61% (of 0.8%)
Die                                          899.478 x 293.220 um, 263,745 um2
                                             (goal at most 272,000), 3.07:1
Placed cells, top / block                    12,642 / 172,474 (8 x 19,979 +
                                             12,642)
Power, TT, workload                          256.91 mW (goal at most 276), each
                                             slice at its own 31.67 mW
Bench                                        16 of 16, as the slice's
Mutants, all / control                       100%, 90% (survivors 93 and 98, the
                                             register port's request tag, as in
                                             revision A)
DRC                                          0 judged, on 540 of 2,700 windows
Flat timing (own check), func                setup +14.6 ps (SS), hold +20.6 ps
                                             (FF)
Largest top share, spine / copy-ready        525.1 / 559.0 of 600 ps
Copy outputs, largest slice share            241.2 of 400 ps
Clock slew (own check, every tree pin)       slice 57.1 ps, top 52.5 ps, SS
SLVT (own check)                             slice 6.2%, top 7.2%, block 6.3%
SRAM clock pins behind a gate (own check)    80 of 80
SRAM clock edges in shift (own check)        0 on 80 of 80 pins, 18 chains
Flops behind a gate (own check)              26,933 of 30,015 (89.7%), 471
                                             gates; no enable bank of four or
                                             more ungated
Spare groups (own floorplan check)           slice 19 (farthest pick flop
                                             19.9 um), top 21 (largest gap
                                             along the strip 55.2 um)
============================================ =====================================

Both levels then passed with the release bars on the same layouts (``signoff
run ... --release``, separate output folders): the slice with 29 checks, its
record check comparing 26 figures with ``runs/signoff.csv``, and the top with
30 checks, comparing 27. The end of the top's run::

   PASS  ir           2 of 2 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 1120 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mre_top_l3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The plan's estimates were 31.6 mW a slice, about 256 mW for the block and a
top drop of 0.65 to 0.78%. The copy outputs, which were revision D's thinnest
flat margin, keep 158.8 ps of their 400 ps inside the slice.
