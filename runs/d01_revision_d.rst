Revision D: gated memory and register clocks
============================================

Runs ``d01`` (a trial clock tree), ``d02`` (revision D's slice) and ``d03``
(revision D's top), with ``make gds-slice-power gds-top-power`` and the
sign-off of ``signoff/mre_slice_power.toml`` and ``signoff/mre_top_power.toml``
with ``--record``, then the project's own checks of both levels. Revision D is
revision C's RTL with ``eco/rev_d/rtl.patch``, laid out by the released scripts
with the spare stage, revision A's pins and the gated memory clock step
(``SLICE_MACRO_CLOCKS=gated``).

.. image:: images/power_slice_gates.png
   :alt: revision D's routed slice, each memory clock gate circled large and its
         output stage small, joined by a line
   :width: 400

The picture is ``build/power/slice/6_final_gates.png`` from ``make
gds-slice-power`` (``flow/slice/mark_gates.py``), reduced with ``convert
-resize 536x -colors 128``.

d01: trial clock tree
---------------------

Before the register gates were written, a trial slice with the memory gates
alone (``build/power_trial``, commit ``4de1b91``) was taken through routing to
judge the memory clock step. The first version of the step hung each gate on
its nearest register's leaf and moved it up while that helped: three gates
stayed 40 to 84 ps late, because the next net up lay 20 to 40 um away and the
gate's clock pin went over the 45 ps slew aim there. The second version moved
the gate next to the upper net's driver, and its ``ICGx1`` then drove the long
wire to the output stage with 42 to 179 ps of slew. The step now tries every
net up the tree, four places for the gate on the way from the net's driver to
the output stage, and ``ICGx1`` to ``ICGx3``, and keeps the choice nearest the
register's arrival among those under the aim. The trial, timed by the flow's
timer on the extracted layout (``flow/slice/macro_clock_report.tcl``, one
corner a session), against the spare base's routed slice:

=============================================== ================ ================
Figure                                          Spare base       ``d01``
=============================================== ================ ================
Macro pin arrival, SS (ps)                      327.6 to 333.2   273.8 to 349.2
Macro pin arrival, FF (ps)                      202.1 to 205.8   165.6 to 205.7
Worst slew at a macro pin, SS / TT / FF         33.5 / - / 23.0  29.8 / 20.5 / 16.8
Worst slew at a gate or output stage, SS        no gates         40.9 ps
Hold buffers in front of the macro inputs       1,744            609
Worst setup into a memory gate's enable, SS     no gates         +120.6 ps
Lane channels on M3 at global route, mean       30.8%, 25.1%     25.0%, 22.1%
Lane channels on M3 at global route, peak       75.8%, 69.5%     75.8%, 69.5%
Routed setup at SS (flow's timer)               +31.0 (sign-off) +16.0 ps
=============================================== ================ ================

The macro pins arrive up to 57 ps earlier than in the spare base and at most
21 ps later, and the hold buffers in front of the macros fell to a third, so
the lane channels gained room. No enable had to come from an earlier, wider
condition.

d02: revision D's slice
-----------------------

``make gds-slice-power`` at commit ``0cb8fac`` (flow), with the RTL of
``e79c3a0``, then the sign-off with ``--record``:

::

    SIGNOFF PASS mre_slice_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    goals: power_mw 25.13 (at most 28); die_width_um 97.47; die_height_um 228.69
    frozen: pins 0 changes, pin_order 0 changes, outline 0 changes

An earlier build of the same RTL failed two of the project's checks and was
rebuilt: the reset check's simulator had no model of the output stage's
``BUFx12f_ASAP7_75t_L`` (the kit's Verilog holds regular-threshold buffers
only, so the output stage is now ``BUFx12f_ASAP7_75t_R``), and the floorplan
check found ``u_regs.enable`` 20.4 um from its nearest spare group. The spare
stage takes its ``CTRL`` groups to the centre of ``u_regs.enable*``,
``u_regs.discard*`` and ``u_regs.prune*``, which also takes the 32 flops of the
discard counter; with ``CTRL`` behind a gate of its own the four bits now
stand apart from the counter. Revision D names the four flops exactly
(``SLICE_SPARE_CTRL_FLOPS``), and its slice has 19 groups, one more than the
spare base, because that centre lies 22 um from a grid point that the spare
base's covered.

The memory clock step on the final slice (``4_macro_clocks.rpt``): every gate
within -31.5 to +35.0 ps of its register, gates as ``ICGx2`` or ``ICGx3``, one
to three levels above the leaf. Timed as above:

=============================================== ================ ================
Figure                                          Spare base       ``d02``
=============================================== ================ ================
Macro pin arrival, SS (ps)                      327.6 to 333.2   288.1 to 351.1
Macro pin arrival, FF (ps)                      202.1 to 205.8   167.6 to 201.9
Worst slew at a macro pin, SS / TT / FF         33.5 / - / 23.0  32.7 / 22.8 / 17.7
Worst slew at a gate or output stage, SS        no gates         41.8 ps
Hold buffers in front of the macro inputs       1,744            884
Worst setup into a memory gate's enable, SS     no gates         +114.1 ps
=============================================== ================ ================

============================================ ===========================
Figure (sign-off unless named)               Slice
============================================ ===========================
Setup / hold                                 +15.9 ps (SS) / +20.2 ps (FF)
Port skew, clock skew                        23.2 ps, 33.9 ps
IR drop                                      0.31%
Placed cells, utilization                    16,514, 55.6% routed
Power, TT, workload                          25.13 mW (goal 28.0)
Mutants, all / control                       28 of 30, 19 of 20
Spare groups (own floorplan check)           19, 190 cells
SRAM clock pins behind a gate (own check)    8 of 8
Flops behind a gate (own check)              2,964 of 3,270 (90.6%); no
                                             enable bank of four or more
                                             ungated
Clock slew (own check, every tree pin)       pass at SS, TT and FF
Scan, reset, SLVT (own checks)               pass
============================================ ===========================

The slice's worst setup path at SS in the sign-off (``timing/func/SS/setup.rpt``
of ``mre_slice_power``, the same in r06) runs from ``cpy_ready[1]`` to the
enable of the group FIFO's slot gate ``u_fifo.g_slot[3].u_gate.u_icg``, +15.9 ps.
The next two end at the gates of the output register (``g_out[0]``, +16.7 ps)
and of slot 4 (+18.9 ps). ``cpy_ready`` decides in the same cycle whether the
head group moves on, so it reaches the enables of the FIFO's register gates,
and a gate's enable is checked against the gate's own clock. That clock comes
off the tree at 156.6 ps at SS, one leaf level above the registers, while the
port budget is referred to the port registers' clock at 296.5 ps, so the gate
gives up about 140 ps against a register endpoint, less the ICG's smaller
setup time. In the spare base the same input ended at the register
``u_fifo.count[2]`` (+34.2 ps) and the worst path was ``spn_valid`` into the
queue's entry gate (+31.0 ps); in revision A it was ``spn_valid`` into
``u_queue.occupancy[3]`` (+31.6 ps). The slack can be won back by clocking
the FIFO's slot and output gates from a later tree level, so that their clock
arrives close to the registers' (the clock tree step then balances the gate
and not its registers), or by leaving these six banks (the five slots and
the output registers) on enable flops instead of gates, at the cost of their
share of the clock power. Revision D's layout stays as
released.

The sign-off's mutant run left three survivors: 15 (``s1_lag``'s reset value,
the survivor of revisions A and C), 12 (the high group macro's gate enable
stuck at 1) and 104 (the walker's ``g_advance`` stuck at 1 in ``list_read``).
The last two change no port, only when the memories are clocked, so no bench
run can see them. ``make macro-duty-check`` binds a monitor into every slice's
eight memories on the workload test; it counts the cycles in which each gate
is open, and fails on a macro over twice its planned duty or on a clock pin
that rises in a cycle with the gate closed. Its damaged inputs are the two
mutants: the list macros then read 100.00% in every slice against 17.8%, and
the held-open gates give ``group_high clock pin rose 46678 times in 297 open
cycles``. On revision D's RTL it passes (duties from that command, seed 1):

=========================== ========== ========
Macro                       Open       Bound
=========================== ========== ========
``list_even``, ``list_odd`` 9.30-9.45% 17.8%
``group_low``               9.73-9.89% 18.6%
``group_high``              0.64%      2.0%
lane 0 member and DF        0.43%      2.0%
lane 1 member and DF        1.02%      2.2%
=========================== ========== ========

d03: revision D's top
---------------------

``make gds-top-power`` on revision D's slice views, with the slice's mean clock
arrival at its port registers from run ``d02`` (274.0, 203.7 and 164.4 ps at
SS, TT and FF) for the trunk's balance, then the sign-off with ``--record``.
Three builds came before it:

* The top's clock step moves each clock gate up its tree against the mean
  arrival of the ungated registers of ``clk``. The register port's two new
  gates are on ``reg_clk``, and were judged against ``clk``'s registers, so
  they stayed 50 ps late, and two register-port inputs missed hold by 1.5 ps
  at FF after detailed routing. A gate on ``reg_clk`` is now judged against
  ``reg_clk``'s own ungated registers.
* The 49 holding flops behind ``u_hold_gate`` stand packed in the register
  port's region at the west pins. The region keeps out cells that are not its
  members, so the tree builder's buffers landed 57 um east of it and the flops
  saw 99 to 110 ps of slew (asking for clusters of a set size or span gave
  75 ps). Each gate on ``reg_clk`` now drives one ``BUFx12f`` of its own, a
  member of its registers' region, at their centre: 53.6 ps at SS at that
  buffer's input, the worst ``reg_clk`` pin.
* With gates on ``reg_clk`` the tree's root moved 70 um east of the pin and
  saw 63.2 ps of slew at SS on the port's wire. The pin now gets a buffer, as
  at the 1.1 GHz grade.

None of these paths exists in the released tops, which have no gate on
``reg_clk``. After each change revision A's top was laid out again in the
development build with the changed scripts, and its DEF came out equal to run
``r05``'s without the writer's version line.

::

    SIGNOFF PASS mre_top_power: 30 passed; not applicable: antenna, rebuilt, faults, record
    goals: power_mw 204.27 (at most 228); die_width_um 816.75; die_height_um 260.55
    levels: build/signoff/mre_slice_power/report.json says PASS
    drc: 0 judged markers, 443 of 2,214 windows

============================================ ===========================
Figure (sign-off unless named)               Top
============================================ ===========================
Setup / hold                                 +53.9 ps (SS) / +1.8 ps (FF,
                                             ``scan_in[0]`` into the first
                                             spare flop of the strip)
Port skew, ``clk`` / ``reg_clk``             9.3 ps (FF) / 135.9 ps of
                                             500 ps (SS)
IR drop, split (own check)                   0.62%; block 0.94% of 2%
Placed cells                                 11,585; block 143,697
Power, TT, workload                          204.27 mW (goal 228)
Mutants                                      pass; two control survivors
                                             in ``request_tag``, as in
                                             revision C's top
Flat timing (own check)                      setup +13.6 ps, hold +11.9 ps;
                                             largest top share 552.5 ps
Clock slew (own check, every tree pin)       top 59.2 ps, slice 52.9 ps at
                                             SS; pass at TT and FF
Clock gating (own check)                     block 24,269 of 27,015 flops
                                             (89.8%) behind 431 gates; 64 of
                                             64 SRAM clock pins; 0 ungated
                                             enable banks of four or more
SLVT (own check)                             top 13.4%, block 5.4%
Scan, reset, floorplan (own checks)          18 chains shift; pass; 19
                                             groups, largest gap 56.1 um
============================================ ===========================

Power against revision C (sign-off reports, mW):

======================= ============== ============== ============== ==============
Figure                  Revision C,    Revision D,    Revision C,    Revision D,
                        slice (r05)    slice (d02)    block (r05)    block (d03)
======================= ============== ============== ============== ==============
``power_mw``            46.60          25.13          376.04         204.27
``macro_power_mw``      44.57          23.86          372.81         201.04
``clock_power_mw``      1.00           0.60           1.06           1.10
``leakage_power_mw``    1.05           1.05           0.03           0.04
======================= ============== ============== ============== ==============

Revision D's slice draws 21.5 mW less than revision C's, 46% less, and the
block 171.8 mW less. Of the slice's 23.86 mW in its memories, 22.0 mW is the
specification's fixed memory power that the sign-off adds for every macro,
1.03 mW their leakage, and 0.83 mW their clock pins, down from 21.5 mW.

After the records, both sign-offs with ``--release`` in the same build, each
on the same layout and compared with its record, passed too:

::

    SIGNOFF PASS mre_slice_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top_power: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff-power`` then wrote ``build/handoff/rev_d``; its slice and top
GDS carry the sha256 that the two sign-off reports recorded.

Not done in these runs: the release run of all twelve configurations from a
clean checkout (release 1.3).

v01: the released layouts and revision D from a clean clone
-----------------------------------------------------------

Before release 1.3, a clean clone of commit ``083ad5a`` with an empty
``build/`` laid out every configuration without signing any off (``make -k
-j3 top-layout gds-eco-top gds-top-1100 gds-top-spare gds-metal-top
gds-top-power``, 9 min 4 s). One attempt of revision A's top floorplan in that
command line started before the slice's views were written and stopped; a
later sub-make built it. ``make signoff`` orders these steps and was not used
here. Compared without the DEF writer's version line, the ten DEFs of release
1.2 equal run ``r05``'s (revision A's slice and top, revision B's slice and
top, the 1.1 GHz grade's slice and top, the spare base's slice and top,
revision C's slice and top), and revision D's slice and top equal the layouts
that runs ``d02`` and ``d03`` signed off.

