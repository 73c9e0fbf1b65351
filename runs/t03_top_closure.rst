Top closure: IR drop, port skew, flat timing, clock slew, DRC and rows
======================================================================

Run ``t03``: the top of commit ``4cf25ed`` on the slice of run ``s05``,
``make gds-top`` with 8 threads, then ``signoff run signoff/mre_top.toml``
(report in ``build/signoff/mre_top``) and the project's own checks. The
experiments below ran from copies of the tree in scratch folders, each with
the whole top flow (about 4 minutes) and, where it decided something, the
sign-off's ``ir`` check alone.

.. image:: images/top_final.png
   :alt: routed top of run t03
   :width: 700

Verdict: ``SIGNOFF FAIL mre_top (not signed off): 28 passed; failed: record;
open: placement; not applicable: frozen, antenna, rebuilt, faults``. The record
failed only because the cell area moved more than 2% from run ``t02``
(1,180.8 against 1,215.8 um2); the closing run records the new figures. The
open item is the ``tool:`` row for ``check_placement``.

==================================== ================ ================ ==========
Figure                               t02              t03              Limit
==================================== ================ ================ ==========
setup, ``func``, SS                  +49.4 ps         +53.8 ps         >= 0
hold, ``func``, FF                   +10.1 ps         +8.1 ps          >= 0
port skew, SS                        61.1 ps          47.9 ps          50 ps
static IR drop VDD / VSS             1.48% / 1.56%    0.54% / 0.71%    0.8%
DRC markers judged                   1 (M3.S.6)       0                0
clock slew, own check, slow          185.0 ps         58.6 ps          60 ps
flat timing, setup / hold (slow)     -344 / -372 ps   +34.2 / +41.6 ps >= 0
flat timing, hold (fast)             -251 ps          +9.4 ps          >= 0
largest top share of a slice pin     639.7 ps         565.5 ps         600 ps
placed cells                         11,496           11,242
==================================== ================ ================ ==========

The flat figures of ``t02`` came from the earlier script, which timed the
ports without the clock tree's latency.

Static IR drop
--------------

The drop map of ``t02`` put every hot spot in the north strip under a reserved
band, where the M1 and M2 rails run up to 17 um from an M7 strap: 1.48% under
the band beside the intake, 0.96% under the next one, and at most 0.45%
between bands. The cells that drew most were the intake's and the clock
buffers.

================================================ ============ ============
Layout                                           VDD          VSS
================================================ ============ ============
``t02``: intake over 80 um across two bands      1.48%        1.56%
M5 straps under each band, M6 to the M7 beside   3.26%        3.91%
intake 60 um, in the gap between bands           0.82%        0.97%
... and clock buffers out from under the bands   0.79%        0.93%
... trunk repeaters added for the clock slew,    1.12%        1.48%
one of them under band 2
... trunk repeaters out from under the bands     0.91%        1.41%
... spine regions in their gaps too              0.53%        0.68%
``t03`` (hold margin 12 ps)                      0.54%        0.71%
================================================ ============ ============

The grid under the bands was the fix first asked for. With it the drop rose
instead, to 3.3% at the trunk's root, with 92 instead of 99 VDD pin shapes on
M7, and the same layout lost 58 ps of setup and 35 ps of hold against the
layout without it (setup -42.7 ps, hold -24.5 ps at the slow corner). We did
not find why the drop rose, and took it out. Keeping the cells that draw most
out from under the bands did what the grid was meant to do: the intake and
the spine registers stand in the middle of their gaps (60 um each), and clock
buffers and trunk repeaters step to the nearer side of a band. The remaining
peak is a trunk repeater beside band 2 (0.71% on VSS). With the slice's 0.34%
(run ``s05``) the two levels add to 1.05% of the 2% per rail, and the own IR
split check passes.

Port skew
---------

In ``t02`` the 108 registers behind the north inputs and ``fab_ready`` hung on
the taps of the two middle pairs, which were balanced on the mean of all their
registers, gated branches included. They arrived 526 ps on one tap and 571 ps
on the other. They now hang on a tap of their own at their centroid, fed from
the ``clk`` pin through 16 ``BUFx8`` stages that put their mean on the
slices' mean (563 ps against 565 ps at placement). The sign-off reads 47.9 ps
of skew at the slow corner, at ``u_reg_core.answer_tag``, which is not one of
the 108 and stays on its pair tap; 0 of 110 port registers are over.

Flat timing
-----------

With the SDC read again once the clocks are propagated, the three port misses
of ``t02`` were gone, and the slice pins that saw 600 to 640 ps of the top in
``t02`` see at most 565.5 ps. One hold miss of -2.5 ps stayed at the slow
corner, at ``u_intake.pin_desc[90]`` from ``fab_desc[90]``. Flat timing counts
the slices' registers into the mean clock arrival (530 ps) and the top alone
does not, so the input paths of the port registers are a few ps shorter flat.
Hold repair after the tree now keeps 12 ps instead of 5, and flat timing
passes in both modes: setup +34.2 ps and hold +41.6 ps slow, hold +9.4 ps
fast.

Clock slew
----------

The top's trunk had no repeater between the root and the half buffers, 203 um
each way, and read 185 ps at the half buffers. Trunk wires over 70 um now get
repeaters, each slice clock pin a ``BUFx16f`` of its own above it, the clock
gates are ``ICGx3``, the trees aim at 45 ps, a gate moves up its tree only
while its clock pin stays under 45 ps, and the balance stages are ``BUFx8``.
The worst of the 1,255 tree pins is 58.6 ps at the slow corner, at the root's
input from the ``clk`` port.

DRC
---

The marker of ``t02`` lay between the slice's supply via stack on its north
edge rail, whose M3 pad reaches 17 nm past the outline (347.127 to 347.217,
230.833 to 230.867), and a top M3 wire at 347.22, 230.886, 19 nm apart corner
to corner. The slice's abstract cannot show shapes past its outline, so the
router never saw the pad. The top now keeps its M3 and M4 wires 0.1 um off the
slices' north and south edges with routing obstructions. In the ``t03`` GDS no
top M3 or M4 shape lies within 0.1 um of a slice's north or south edge (read
with KLayout over all eight slices), and the deck finds nothing in the 443
windows it drew.

Rows
----

With rows across the whole core, cut around each slice and its halo, and hard
placement blockages in the channels, the sign-off's ``check_placement`` ran
clean. The flow's repairs then added 7,254 buffers and setup fell to -245 ps
at the slow corner. With soft blockages it was worse, with no blockage cells
filled the channels and global routing failed, and a limit on wire length did
not help (7,175 buffers, -316 ps). The layout keeps its rows out of the
channels, and the ``tool:`` row stays with the flow's legality check standing
in.
