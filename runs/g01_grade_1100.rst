Runs g0 to g6: the 1.1 GHz grade of revision A
===============================================

The grade is revision A's RTL built again for a 909 ps core clock at SS in
revision A's outline (Mosbach-MRE plan, section Speed grade 1.1 GHz). These
runs were made in the working tree at 8 threads between commits ``bc85356``
and the release commit; the figures at the slow corner are setup slack in
``func`` from the router's own timer with the flow's constraints unless a
line says otherwise.

Flat worst path before the work (g0)
------------------------------------

We timed release 1.0's routed layouts (run ``r02``'s build) flat at 909 ps
with the project's flat timing script (``MRE_PERIOD=909``), before sizing any
work::

  func slow setup: worst slack -56.8 ps at cpy_data[483] from
    u_slice_4/u_fifo.g_out[1].data_q[15]$_SDFF_PP0_/QN, below zero at 401
    endpoints, total -7744.0 ps
  func slow hold: worst slack 41.6 ps at u_intake.fab_ready$_DFF_P_/D
  func fast hold: worst slack 9.4 ps at g_half[1].u_spine.ctl_wdata[1]$_DFF_P_/SI
  budgets: link pins, largest top share 565.5 ps at u_slice_0/lst_lag[2]
  budgets: spine pins, largest top share 561.7 ps at u_slice_0/spn_data[11]
  budgets: control pins, largest top share 548.7 ps at u_slice_3/ctl_wdata[17]
  budgets: copy_ready pins, largest top share 547.4 ps at u_slice_4/cpy_ready[1]
  budgets: answers pins, largest slice share 268.4 ps at u_slice_7/ctl_rdata[29]
  budgets: copies pins, largest slice share 241.7 ps at u_slice_6/cpy_data[2]

The worst path is a copy lane's output register to its block pin, so the copy
outputs are where the grade's slack must come from first. The spine input's
top share reads high because its half register is clocked about 96 ps after
the slice's queue registers; the path itself had +129.6 ps at 1,000 ps.

Slice
-----

g1 built the slice at 909 ps with revision A's flow and the new budgets. It
missed by 29.7 ps (func constraints, extracted) at the group FIFO's clock gates
behind ``cpy_ready``: the gate's clock arrives 122 ps before the registers'
mean and ``ICGx1_ASAP7_75t_R`` asks 65 ps of setup, though the logic from the
pin was already SLVT::

  cpy_ready[0] (in)                      842.0
  remap3513/Y (AO21x2_ASAP7_75t_SL)      987.5
  u_fifo.g_slot[1].u_gate.u_icg/ENA      988.9   required 959.2   slack -29.7

Repair never touches flops and clock gates, so g2 moved the sequential cells at
the ends of every path under 20 ps to SLVT after each repair (134 cells) and
met at +2.3 ps. g3 gave the copy outputs 249 ps inside the slice (top's share
660 ps, from g0's copy path) and met at +6.9 ps, with the copy outputs at
+30.8 ps and 215 cells moved to SLVT. g4, with the pins copied from revision A
(below), met at +7.4 ps.

======================== ========== ========== ========== ==========
Slice run                g1         g2         g3         g4
======================== ========== ========== ========== ==========
func setup at SS (ps)    -29.7      +2.3       +6.9       +7.4
Flops and gates to SLVT  0          134        215        215
Copy outputs (ps)        +18.6      n/a        +30.8      +45.1
======================== ========== ========== ========== ==========

The sign-off of g4 (``signoff run signoff/mre_slice_1100.toml``) passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
the grade yet; setup +12.0 ps, hold +22.6 ps, power 51.0 mW. The clock slew
check read 48.5 ps at SS on g2's layout against the grade's 54.5 ps; on g4's
layout, which the release run ``r03`` rebuilt byte for byte, it reads 53.7 ps
at the buffer of lane 1's DF memory clock.

Pins
----

The sign-off's frozen check of g3 found 243 of the slice's pins moved and 181
out of order against revision A: ``place_pins`` follows the netlist, which the
grade's synthesis changes. Both levels now copy every signal pin's layer,
shape and place from revision A's routed DEF (303 at the slice, 1,097 at the
top) and fail the flow where a pin has no counterpart.

Top
---

g3 put the top on g3's slice. It missed by 8.1 and 4.0 ps at two ``cpy_ready``
inputs, where hold repair had put three buffers in the path and detailed
routing took 8 ps that global routing had left at zero; the clock slew check
read 52.2 ps on ``clk`` with the pin buffer, and 54.2 ps at the input of
``reg_clk``'s root, both under 54.5 ps. Sign-off's port skew failed at 121 ps:
the ends of chain 0, which the sign-off counts as port registers, had fallen on
gated flops of the register core.

g5 took chain 0's ends from the ungated flops and set setup repair to keep
15 ps in hand. Port skew passed at 30.5 ps of 45.4 (sign-off ``clocks``, 16 of
16 items). Its setup at SS in the flow's constraints read -78.5 ps, almost all
on ``scan_en``, which the flow's constraints time over the die at the core
period while sign-off holds it constant in ``func`` and times it at 10 ns in
``shift``; repair spent itself there, and ``scan_out[17]`` (-16.2 ps), the
spine's control gate (-12.8 ps) and four ``cpy_ready`` inputs (up to -7.7 ps)
were left. g6 gives ``scan_en`` and ``test_mode`` the 1,000 ps that the tree
takes at 1.0 GHz in the flow's constraints.

g6 ended at +0.3 ps at SS and +8.7 ps of hold at FF in the flow's timing, but
the project's flat timing check read ``scan_out[17]`` at -6.8 ps: the copy of
chain 17 from ``u_slice_7``'s last flop runs about 700 um to the west pins
against the nominal 100 ps that ``func`` gives a scan port, and flat timing
with the slice's parasitics sees it 7 ps worse than the top's timing on the
slice's views. The clock slew check read 56.4 ps at the input of ``reg_clk``'s
root at SS, over 54.5 ps, where g3 had 54.2 ps.

g7 adds a timing ECO on the routed top, as a stage of its own between routing
and the final stage (``flow/top/timing_eco.tcl``): the cells of every path
under 15 ps at SS move to SLVT, which keeps every footprint, pin and wire. The
``reg_clk`` pin gets a buffer beside it like ``clk``'s. From the ECO's log::

  timing eco: before, setup -4.1 ps at SS, hold 8.7 ps at FF
  timing eco: round 0, 1119 cells to SLVT, setup 3.8 ps at SS
  timing eco: after, setup 3.8 ps at SS, hold 8.4 ps at FF, 1119 cells to SLVT

======================================== ============ ============ ============ =============
Top run                                  g3           g5           g6           g7
======================================== ============ ============ ============ =============
Setup at SS, flow's timing (ps)          -8.1         -78.5        +0.3         +3.8
Hold at FF, flow's timing (ps)           +8.6         +10.4        +8.7         +8.4
Flat setup / hold, own check (ps)        n/a          n/a          -6.8 / +8.5  +11.5 / +8.4
Port skew, sign-off (ps, limit 45.4)     121          30.5         n/a          18.1
Clock slew at SS, own check (ps)         54.2         n/a          56.4         51.5
SLVT share of the top, own check         n/a          n/a          n/a          26.1%
======================================== ============ ============ ============ =============

The project's own checks of g7's top: floorplan and scan targets, scan shift
through all 18 chains, four-state reset and SLVT pass (g6's layout, which g7
changes only in Vt and the ``reg_clk`` pin buffer, for floorplan, scan and
reset), flat timing passes in both modes (worst setup +11.5 ps at
``scan_out[17]``, hold +8.4 ps at FF; the largest top share at a slice pin is
535.5 ps of 570 ps at ``u_slice_7/cpy_ready[1]``), and clock slew passes at
every corner and mode (51.5 ps at SS).

The whole sign-off of g7's top with ``--record``
(``signoff run signoff/mre_top_1100.toml --record``) ends::

  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  frozen       3 of 3 items passed
  figures: ... power_mw=411.36 period_ns=0.909 setup_slack_ns=0.012196 hold_slack_ns=0.000207 ...
  SIGNOFF PASS mre_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Its items read port skew 18.1 ps of 45.4 ps at SS
(``u_intake.link_lag[7]``), static IR drop 0.64% on VSS and 0.53% on VDD of
0.8%, the worst at a trunk repeater in the north strip, DRC with 0 markers
judged in 443 of 2,214 windows (113,852 markers in the 15 rules that stock
blocks break too, not judged), frozen pins, pin order and outline with 0
changes against revision A, and the worst hold at FF +0.2 ps at
``cpy_ready[4]`` into ``u_slice_2/cpy_ready[0]``. The drop came under its
share without a change of the grid, so the M5 and M6 grid under the reserved
bands, whose cause of 3.26% and 3.91% was never found, was not tried again and
that cause is still not known. The slice's sign-off with ``--record`` (g4's
layout) read IR 0.30% of 1.2%, DRC 0 judged in 46 of 230 windows, and 0
changes of pins, pin order and outline.

.. image:: images/grade_top_final.png
   :alt: the grade's routed top, eight slices under the north strip

.. image:: images/grade_slice_final.png
   :alt: the grade's routed slice
   :width: 300
