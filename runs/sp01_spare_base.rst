Spare base: revision B laid out again with spare groups at both levels
======================================================================

Run ``sp01``: ``make gds-slice-spare views-slice-spare gds-top-spare`` and the
sign-off of ``signoff/mre_slice_spare.toml`` and ``signoff/mre_top_spare.toml``
with ``--record``, at commits ``4fb60c6`` (slice) and ``78c2c9d`` (top, with
the timing ECO), then the project's checks of both levels. The spare base is
revision B's RTL (revision A's with ``eco/rtl.patch``), synthesised and laid
out by the released flow scripts at 1.0 GHz with the spare stage on, with
revision A's pins copied from its routed DEFs.

.. image:: images/spare_slice_final.png
   :alt: the spare base's routed slice, its 18 spare groups boxed
   :width: 400

.. image:: images/spare_top_final.png
   :alt: the spare base's routed top
   :width: 700

What the runs decided
---------------------

The first slice placed 16 groups on a 30 um grid, with each lane's group at the
centre of all its third-stage flops. The floorplan check's reach rule then
failed: the lane's wide ``s3_live`` and ``s3_rank`` registers lay up to
25.2 um from any group. The member pick is decided by five flops (``s3_valid``,
``s3_lag``, ``s3_fire``, ``s3_entry_own``, ``copy_emit``), so the lane's group
now stands at their centre, and the grid became 20 um by 36 um over the
standard-cell area: 18 groups. The free-run search first took the nearest row
and then any place along it, which put lane 0's group 20 um from its target;
it now takes the nearest run in the plane (5 um).

The top's final step refused the first top: each group's tie net had its tie
cell's name, and the sign-off's timer leaves the loads of such a net
unconnected. The nets are now ``spare_*_low``.

The first sign-off of the top missed setup by 1.7 ps at ``cpy_ready[4]`` into
``u_slice_2/cpy_ready[0]``, where the flow's own timing read +9.1 ps. The path
carried four hold buffers and had 39 ps of hold at FF. The top's timing ECO of
the 1.1 GHz grade (cells of paths under 15 ps to SLVT, no wire changed) moved 14
cells and gave +20.9 ps in the flow and +9.6 ps at sign-off, hold unchanged.

Figures
-------

::

    SIGNOFF PASS mre_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mre_top_spare (not signed off): 29 passed; not applicable: record; not run: antenna, drc, rebuilt, faults

The top's ``--record`` run left out DRC to save an hour; its whole run before
(same layout, commit ``78c2c9d``) passed every check but ``levels`` (the
slice's record run was then in another folder) and ``record``, DRC included
(443 of 2,214 windows, 0 judged markers).

============================================ =========================== ===========================
Figure                                       Slice                       Top
============================================ =========================== ===========================
Setup / hold (SS / FF, sign-off)             +31.0 / +16.1 ps            +9.6 / +9.2 ps
Port skew, worst corner                      6.1 ps                      22.7 ps (FF)
IR drop                                      0.27%                       0.74%
Placed cells                                 17,156                      9,601; block 146,849
Utilization                                  55.9% routed                84.5%
Spare groups, cells                          18, 180                     19, 190
Farthest ``CTRL`` or member-pick flop        18.8 um (``u_regs.enable``) register port 1.6 um, spines
from a group                                                             4.2 and 1.4 um, largest gap
                                                                         along the strip 56.1 um
Scan (own check)                             2 chains, 1,643 and 1,644   18 chains shift; 27,158 of
                                             flops, all 3,287 chained    27,170 flops chained
SLVT (own check)                             3.6%                        12.5%; block 4.2%
Clock slew (own check, slow)                 53.1 ps                     49.8 ps
Clock gating (own check)                     2,632 of 3,287 gated; the   block 21,478 of 27,007
                                             18 spare flops ungated      (79.5%), 312 gates; 163
                                                                         spare flops ungated
Power, TT                                    46.6 mW                     376.0 mW block
Mutants                                      29 of 30, 20 of 20          pass
============================================ =========================== ===========================

Own checks: floorplan with spare targets, scan shift, four-state reset, SLVT,
clock slew, IR split and clock gating pass at both levels. Flat timing fails:

::

    func slow setup: worst slack -23.1 ps at u_slice_2/u_fifo.g_slot[1].u_gate.u_icg/ENA from cpy_ready[5],
        below zero at 62 endpoints, total -702.7 ps
    budgets: largest top share 629.0 ps at u_slice_1/cpy_ready[0]   (9 pins over their 600 ps)

Cause, as far as read: the spare slice's copy-ready inputs ask 107.2 ps of hold
at FF where revision A's ask 90.6 ps (slice timing views, first table entry),
and the top put 2 to 5 buffers on each copy-ready input where revision A has 1
or 2. The flat check's port reference, chosen nearest the mean arrival at every
corner, is a register of ``u_slice_0`` at 573.9 ps at SS against a 532.7 ps
mean. No fix was tried in this run; the README lists it as open.

Run sp02: the copy-ready inputs
-------------------------------

The flat miss above comes from the top's part of the copy-ready paths: two to
five buffers each, which the top's own timing on the slice views passed with 11
to 66 ps to spare. The top's timing ECO now also moves to SLVT the cells of
every path through a ``cpy_ready`` input whose slack in the top's own timing is
under 80 ps (commit ``f16ddaf``; the margin covers the 66 ps of the best such
path that flat timing failed). A trial build (``top_fix1``) and then the spare
base's top rebuilt at ``f16ddaf`` moved 40 more cells, with no wire changed:

================================== ========================== ==========================
Figure (spare base's top)          ``sp01`` (``78c2c9d``)      ``sp02`` (``f16ddaf``)
================================== ========================== ==========================
Cells moved to SLVT by the ECO     14                         54
Top setup / hold, flow's timing    +20.9 / +9.7 ps            +30.1 / +9.7 ps
Flat setup at SS (own check)       -23.1 ps, 62 endpoints     +21.6 ps
Flat hold at FF (own check)        +9.5 ps                    +9.5 ps
Largest top share, copy-ready pins 629.0 ps of 600            585.0 ps of 600
SLVT share, top / block            12.5% / 4.2%               12.9% / 4.2%
================================== ========================== ==========================

The own checks of the spare base then pass at both levels on the rebuilt top:
floorplan with spare targets, scan shift, four-state reset, SLVT, flat timing
in both modes, clock slew, IR split (1.01% of 2%) and clock gating. The
rebuilt top's whole sign-off with ``--record`` (DRC included):

::

    SIGNOFF PASS mre_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +23.8 ps at SS, hold +9.2 ps at FF, port skew 22.7 ps at FF, IR 0.74%,
DRC 0 judged (443 of 2,214 windows), 9,601 placed cells, 376.0 mW for the
block. Revision C's top on this top passed the same way (run record
``m01_revision_c``).
