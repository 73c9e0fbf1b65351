Revision C: keep_ports by a metal-only change of the spare base's slice
=======================================================================

Run ``m01``: ``make metal-slice views-metal-slice`` on the spare base's routed
slice (run ``sp01``), then the whole sign-off of ``signoff/mre_slice_metal.toml``
with ``--record``, at commit ``875d0b6``; an earlier build of the stage at
``4fb60c6``, without the layers report, gave the same DEF byte for byte. The
top was then signed off on revision C's slice views
(``signoff/mre_top_metal.toml``, below).

What the stage does
-------------------

``flow/metal/slice_metal.tcl`` opens the spare base's routed DEF, finds
``prune``'s next-state gate, the ``CTRL`` read mux beside it and each lane's
``copy_emit`` AND4 by tracing from named registers, and stops if any of them is
not the expected cell. It takes the nearest unused spare of each kind to the
register or gate that it serves, rewires only spare cells, checks that no
changed net has wiring on M5, M6 or the vias that reach them, makes every other
net special wiring and routes the changed nets on M2 to M4. The session routed
them in 6.5 s with 2 violations after the first pass and 0 at the end, and
found no antenna violation. ``flow/metal/splice.py`` puts the 24 changed nets
into the base's DEF in place of their old entries and refuses wiring above M4.
The final session reads that DEF back and writes the database and netlist.

Spare cells used (9)::

    spare_g07_flop         SDFHx1_ASAP7_75t_R     (68.256, 133.380)   keep_ports
    spare_g07_ao22         AO22x1_ASAP7_75t_R     (71.226, 133.380)   next state before reset
    spare_g07_nor0         NOR2x1_ASAP7_75t_R     (70.254, 133.380)   reset
    spare_g09_nor0         NOR2x1_ASAP7_75t_R     (50.760, 171.450)   CTRL select and keep_ports
    spare_g09_ao22         AO22x1_ASAP7_75t_R     (51.732, 171.450)   ctl_rdata[3]
    spare_lane0_nor0       NOR2x1_ASAP7_75t_R     (47.952, 92.610)    keep_ports and a port entry
    spare_lane0_ao22       AO22x1_ASAP7_75t_R     (48.924, 92.610)    lane 0's keep
    spare_lane1_nor0       NOR2x1_ASAP7_75t_R     (70.200, 86.670)    keep_ports and a port entry
    spare_lane1_ao22       AO22x1_ASAP7_75t_R     (71.172, 86.670)    lane 1's keep

Changed nets (24), with the layers of their wiring before and after:

============================ ============================ ============================
Net                          Before                       After
============================ ============================ ============================
``_01200_`` (req_wdata[3])   M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
``_05315_`` (lane 0 s3_lag)  M1 M2 M3, V1 V2              M1 M2 M3, V1 V2
``_05551_`` (lane 1 s3_lag)  M1 M2 M3 M4, V1 V2 V3        M1 M2 M3, V1 V2
``_07783_`` (CTRL select_n)  M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
``_07791_`` (read enable)    M1 M2 M3, V1 V2              M1 M2 M3 M4, V1 V2 V3
``_07845_`` (old rdata[3])   M1 M2 M3, V1 V2              M1 M2 M3 M4, V1 V2 V3
``_09426_`` (CTRL write)     M1 M2 M3, V1 V2              M1 M2 M3 M4, V1 V2 V3
``_09427_`` (CTRL write_n)   M1 M2 M3, V1 V2              M1 M2 M3 M4, V1 V2 V3
``_11082_`` (lane 0 keep)    M1 M2 M3, V1 V2              M1 M2 M3, V1 V2
``_11098_`` (lane 1 keep)    M1 M2 M3, V1 V2              M1 M2 M3 M4, V1 V2 V3
``net1072`` (reset copy)     M1 M2 M3, V1 V2              M1 M2 M3, V1 V2
``spare_g07_flop_scan_q``    M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
``spare_g07_low``            M1 M2 M3 M4, V1 V2 V3        M1 M2, V1
``spare_g09_low``            M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
``spare_lane0_low``          M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
``spare_lane1_low``          M1 M2 M3 M4, V1 V2 V3        M1 M2 M3 M4, V1 V2 V3
eight new ``keep_ports_*``   new                          M1 to M4 and V1 to V3
============================ ============================ ============================

Layers that change: M1, V1, M2, V2, M3, V3 and M4 (``6_metal_layers.txt``,
which the hand-off carries as ``metal/layers.txt``).

A first stage took each function's cells from the groups planned for it. The
read of ``ctl_rdata[3]`` then used the ``CTRL`` groups 32 um from its flop,
and the flow's own timing read -54.4 ps on that path (an AO22x1 driving 7.7 fF
with 127 ps of slew). Taking the nearest unused spare of each kind put the
read's cells 10 um from the flop and gave +14.4 ps in the flow's timing.

Sign-off
--------

::

    SIGNOFF PASS mre_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================== ==========================================
Figure                                   Revision C slice (``m01``)
======================================== ==========================================
Cells added, removed, resized, moved     0, 0, 0, 0 (goal ``eco_cells`` at most 0)
Nets rerouted                            24
``frozen``                               9 of 9: base layers, clock tree, pins, pin
                                         order, outline, and V4, M5, V5, M6 unchanged
Equivalence with revision C's netlist    3,284 of 3,284 registers' next states, 141 of
                                         141 outputs
Setup / hold (SS / FF)                   +30.4 / +17.2 ps (spare base +31.0 / +16.1)
IR drop                                  0.27%
DRC                                      0 judged (46 of 230 windows)
Bench                                    12 runs with ``keep_ports``, pass
Mutants                                  29 of 30 and 20 of 20; the survivor is lane
                                         1's ``s1_lag`` reset value, as in revisions
                                         A and B
Coverage                                 416 of 416 lines, 151 of 151 branches
======================================== ==========================================

The equivalence check proved the spare flop that now holds ``keep_ports``
(``spare_g07_flop``) against the resynthesised netlist's ``u_regs.keep_ports``
without a rename; renaming it would have counted as a removed and an added
cell.

Revision C's top, the spare base's top DEF copied with revision C's slice
merged into its GDS, passed every check but DRC in its first ``--record`` run
on the top of ``sp01``. On the top rebuilt for the copy-ready inputs (run
``sp02``, commit ``f16ddaf``) its whole sign-off with ``--record`` gave::

    SIGNOFF PASS mre_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +23.8 ps, hold +9.2 ps, IR 0.74%, DRC 0 judged and ``eco_cells``
0, and the own comparison finds it equal part by part to the spare base's top.

Own checks on revision C: floorplan with spare targets (9 spare cells in use,
at most 20 allowed), scan shift through the unchanged chains, four-state reset,
SLVT, clock slew, IR split and clock gating pass. Flat timing failed as on the
spare base's first top (run record ``sp01``), since the change touches no
copy-ready path, and passes on the top of ``sp02`` (+21.6 ps).

Not done here: the stage does not pick spare cells by timing, only by
distance; hold on the new paths is what the base's buffers give (+17.2 ps worst
in the slice).
