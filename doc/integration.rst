Mosbach-MRE integration
=======================

``mre_top`` is a hard block of 816.75 x 260.55 um (die area of
``build/top/6_final.def``) that holds the fabric intake, the register port,
the spine and eight placements of the hardened slice ``mre_slice``. The chip
places it as one macro with its fabric side to the north, the egress queue
managers to the south and the register port and test pins to the west. What
is seen at the ports and registers is given in Mosbach-MRE interface.

Revisions
---------

The block ships in three revisions. Revision A is the frozen design. Revision B
adds source-member pruning by an ECO on revision A's routed slice, and revision
C adds ``keep_ports`` by a metal-only change of the spare base (below). The top's
netlist, placement and routing are revision A's in revisions A and B, and
only the slice inside changes. The slice keeps its pins and outline, so its LEF abstract is
the same in both revisions (equal sha256 in the two hand-off manifests of
release 1.0, run ``r02``).

Release 1.0 is commit ``f8ed331``: both revisions signed off at both levels
with the release bars, and both hand-off folders built, from a clean checkout
(run record ``r02``).

================== ======================================= =======================================
                   Revision A                              Revision B
================== ======================================= =======================================
Layout             ``make gds-slice views-slice gds-top``  ``make eco-slice views-eco-slice
                                                           gds-eco-top``
Hand-off folder    ``build/handoff/rev_a``                 ``build/handoff/rev_b``
Sign-off           ``signoff/mre_slice.toml``,             ``signoff/mre_slice_eco.toml``,
                   ``signoff/mre_top.toml``                ``signoff/mre_top_eco.toml``
================== ======================================= =======================================

``make handoff`` fills both folders through the layouts' own make rules, so
a layout that is out of date is rebuilt first. Each folder has a ``MANIFEST``
with the sha256 of every file and the corner or mode of each view.
``make signoff`` builds both revisions and signs off every level.

In revisions B and C the chip must set bit 7 of a descriptor's source field for a
packet that came from another card, since only a source with bit 7 at 0 can
match a card port and be pruned (Mosbach-MRE interface, section Source-member
pruning). The block cannot check this.

Spare base and revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

None of revisions A and B or the 1.1 GHz grade holds a spare cell, so none of
them can take a change without new base masks. The spare base is a new layout
of revision B's function with groups of spare cells at both levels, in revision
A's outline and with its pins, pin order and reserved M7 bands, so it takes the
same slot. A chip that is to take later changes in metal alone is built on it.
Revision C is the first such change: it adds ``CTRL`` bit 3 (``keep_ports``,
Mosbach-MRE interface, section Keeping port entries) from spare cells of the
spare base's slice, and changes only M1 to M4 and the vias between them. The
top of revision C is the spare base's top, unchanged.

A spare group is one scan flop (``SDFHx1_ASAP7_75t_R``), two each of NAND2,
NOR2 and INV, one AO22 and one buffer (all x1 or x2 in RVT), with a
``TIELOx1`` that holds every logic input and the flop's D low. The flops are
clocked by the core clock and sit in the scan chains like every other flop, so
a change that uses one touches neither the clock tree nor a chain. The slice
holds 18 groups (two beside ``CTRL``, one beside each lane's member pick and a
grid over the standard-cell area) and the top 19 (one at the register port, one
at each spine half register and one about every 50 um along the north strip).
Each group's cells and place are in ``3_spares.rpt`` of the layout's build
folder.

================== ======================================= =======================================
                   Spare base                              Revision C
================== ======================================= =======================================
Layout             ``make gds-top-spare``                  ``make metal-slice views-metal-slice
                                                           gds-metal-top``
Hand-off folder    ``build/handoff/spare``                 ``build/handoff/rev_c`` (with
                                                           ``metal/``: the change's scripts,
                                                           patches and ``layers.txt``)
Sign-off           ``signoff/mre_slice_spare.toml``,       ``signoff/mre_slice_metal.toml``,
                   ``signoff/mre_top_spare.toml``          ``signoff/mre_top_metal.toml``
================== ======================================= =======================================

Revision C's ``CTRL`` read returns bit 3, so software tells the revisions apart
with the probe of Mosbach-MRE interface (section Other registers and resets).
The spare base reads 0x4 there, as revision B.

Revision D
~~~~~~~~~~

Revision D is revision C's function on a new base with gated memory and
register clocks, built to draw less power on the same traffic (Mosbach-MRE
plan, section Power recovery and revision D). It takes the same slot as
revision A, with revision A's outline, pins, pin order and reserved M7 bands at
both levels, and runs at 1.0 GHz with the released port budgets. Software and
testbenches see revision C, except that a slice with ``discard`` at 1 keeps
the intake rate (Mosbach-MRE interface, section Revision D).

================== ===============================================================
                   Revision D
================== ===============================================================
Layout             ``make gds-slice-power gds-top-power``
Hand-off folder    ``build/handoff/rev_d`` (``make handoff``)
Sign-off           ``signoff/mre_slice_power.toml``, ``signoff/mre_top_power.toml``
                   (``make signoff-slice-power signoff-top-power``)
Own checks         ``make checks-power`` (runs both sign-offs first)
================== ===============================================================

The folder holds the same views as revision A's. The clock trees, netlists and
parasitics are revision D's own, so the chip must time it with the timing
models and SPEF of its folder, not with revision C's.

A chip that already carries revision C's masks cannot take revision D by a
change in metal, because revision D's base layers are new. Revision D needs a
full mask set. Its slice and top hold spare groups placed as in the spare base
(19 in the slice, 19 at the top), so a chip built on revision D can take a
later change in metal alone, as the spare base took revision C.

Three-lane derivative
~~~~~~~~~~~~~~~~~~~~~

The three-lane derivative is revision D with three copy lanes in every slice,
for a line card whose egress pipes take three copies a cycle (Mosbach-MRE
interface, section Three-lane derivative). It is a block of its own, 899.48 x
293.22 um (3.07:1) with slices of 107.62 x 261.36 um, so it does not take
revision D's slot: the chip gives it a slot of its own and routes 24 copy
lanes, 1,248 data bits, to the egress queue managers on the south edge. Lane
``l`` of slice ``s`` leaves the block under that slice's third ``l`` of the
south edge, west to east. The north and west pins keep revision D's groups,
layers and order, spread over the wider edge.

================== ===============================================================
                   Three-lane derivative
================== ===============================================================
Layout             ``make gds-slice-l3 gds-top-l3`` (in ``build/l3``)
Hand-off folder    ``build/handoff/l3`` (``make handoff``)
Sign-off           ``signoff/mre_slice_l3.toml``, ``signoff/mre_top_l3.toml``
                   (``make signoff-slice-l3 signoff-top-l3``)
Own checks         ``make checks-l3`` (runs both sign-offs first)
================== ===============================================================

The folder holds the same views as revision D's, with the derivative's own
timing models and SPEF. The port budgets, clocks, resets and modes are revision
D's, and so is the register map. Unlike revisions A to D, the derivative keeps
every SRAM clock off during scan shift, but capture cycles still clock the
memories, so the tables must be written again after a scan test as before.
Its slice and top hold spare groups placed by the spare base's rule (19 in the
slice, 21 at the top), for a later change in metal alone.

1.1 GHz grade
~~~~~~~~~~~~~

A faster grade of revision A runs its core clock at 909 ps (1.1 GHz) at SS. It
has revision A's function, outline, pins, pin order and reserved M7 bands, so
the chip can take either grade into the same slot; only the timing views, the
constraints' period and the layout inside differ. Its port budgets stay in
picoseconds: 450 ps outside on the north ports and 500 ps on the copy ports,
as at 1.0 GHz. ``make gds-top-1100`` builds it in ``build/grade``,
``make handoff`` writes its views into ``build/handoff/grade_1100``, and its
sign-off configurations are ``signoff/mre_slice_1100.toml`` and
``signoff/mre_top_1100.toml``. Every SDC of the hand-off sets
``core_period`` to its grade's period (Mosbach-MRE plan, section Speed grade
1.1 GHz).

Pins
----

The signal pins are 0.024 um wide and 0.4 um deep (``flow/top/pins.tcl``).
The counts and spans below are read from ``build/top/6_final.def``.

=================================== ====== ===== ===== ===========================
Group                               Edge   Layer Count Span (um)
=================================== ====== ===== ===== ===========================
``clk``                             north  M5    1     x = 408.40, die centre
``rst_n``, ``fab_*``, ``lnk_*``     north  M5    109   x = 378.49 to 409.69
``cpy_valid``, ``cpy_data``,        south  M5    864   x = 22.09 to 794.65, 108
``cpy_ready``                                          below each slice
register port, ``reg_clk``,         west   M4    85    y = 227.53 to 247.69
``reg_rst_n``
``scan_en``, ``test_mode``,         west   M4    38    y = 180.73 to 247.93
``scan_in``, ``scan_out``
``VDD``, ``VSS``                    area   M7    99,   straps over the whole height
                                                 100
=================================== ====== ===== ===== ===========================

The north pins keep to a span of 60 um at the centre and the west pins to the
top 80 um of the west edge (``flow/top/pins.tcl`` and
``flow/top/settings.tcl``). Each copy pin stands straight below the slice pin
that it serves, so every lane's 54 pins lie in front of its lane. The east
edge has no pins.

Clocks and modes
----------------

=========== ============ ============ ============ ================================
Clock       Pin          ``func``     ``shift``    Notes
=========== ============ ============ ============ ================================
``clk``     north, M5    1.0 ns       10 ns        core, tree from the north centre
``reg_clk`` west, M4     10 ns        10 ns        register port, asynchronous to
                                                   ``clk``
=========== ============ ============ ============ ================================

Both clocks have 30 ps of setup and 8 ps of hold uncertainty and a limit of
60 ps on the transition of every clock path, in both modes
(``constraints/mre_top_func.sdc``, ``constraints/mre_top_shift.sdc``). In
``func`` the chip holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` both
are 1, both clocks run at 100 MHz, ``rst_n`` and ``reg_rst_n`` take the place
of their synchronizers' outputs ahead of the two retiming flops (so each reset
acts two edges after its pin, and in capture cycles the resets are what chains
0 and 1 hold in those flops), and chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` (18 chains, chain 1 on ``reg_clk`` and the rest on ``clk``).
Both resets are asynchronous and active low, and each must be held for at
least 30 ns (Mosbach-MRE interface, section Resets). In revisions A to D the
memories are clocked in shift cycles with addresses, write enables and data
from shifting flops, so their contents are lost in a scan test and the tables
must be written again before functional use (Mosbach-MRE interface, section
Ports of ``mre_top``).

Port budgets
------------

The budgets are the share of the period outside the block
(``constraints/mre_top_ports.sdc``, checked at sign-off under
``[[timing.port]]`` of ``signoff/mre_top.toml`` and
``signoff/mre_top.limits.toml``). They count from the mean clock arrival at
the block's registers, so the insertion delay inside the block is not charged
to them. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output.

==================================== =========== ======================== ==============
Ports                                Clock       Outside, max             Outside, min
==================================== =========== ======================== ==============
``fab_*``, ``lnk_*`` (in),           ``clk``     450 ps                   0
``fab_ready`` (out)
``cpy_ready`` (in), ``cpy_valid``,   ``clk``     500 ps                   0
``cpy_data`` (out)
``reg_req``, ``reg_wr``,             ``reg_clk`` 4 ns                     0
``reg_addr``, ``reg_wdata`` (in),
``reg_ack``, ``reg_rdata`` (out)
``scan_in``, ``scan_out``            the chain's 0.1 ns in ``func``,      0
                                     clock       4 ns in ``shift``
``rst_n``, ``reg_rst_n``             none        1.0 ns to the            no hold check
                                                 synchronizers
==================================== =========== ======================== ==============

For example, the chip may spend 450 ps of the cycle between its fabric
registers and the ``fab_desc`` pins, and the block then keeps the other
1,000 - 450 - 30 = 520 ps.

Reserved M7 bands
-----------------

The chip's packet-buffer buses cross the block on M7. The top keeps eight
bands free for them, one over the middle of each slice, each 532 tracks
(34.048 um) wide (``flow/top/bands.tcl``). Together they hold 4,256 of the
12,761 M7 tracks, 33.4% (``build/top/bands.rpt``). The routed top has no shape
in them and 2,665 um of its own signal wire on M7 outside them
(``build/top/6_final_bands.rpt``). The bands start at these x values (um):
36.032, 137.536, 239.040, 340.608, 442.112, 543.616, 645.120 and 746.688. The
top's LEF abstract blocks M1 to M6 over the whole block and leaves M7 open in
the bands only.

The channels between the slices (4.05 um) and the west and east margins
beside them carry wires only. In the top's DEF they have rows at every height,
each under a hard placement blockage, so an incremental placement at chip level
puts no cell there; the top's cells stand in the south margin and the north
strip (Mosbach-MRE plan, section Top layout).

Supplies and IR drop
--------------------

The supply pins are the top's M7 straps, 0.544 um wide at a pitch of 5.4 um
for each rail, with VDD and VSS 2.7 um apart, outside the bands
(``flow/top/pdn.tcl``). Below them the top has M1 and M2 rails in the north
strip and the channels, and the slices bring their own grid up to M6 straps,
which the M7 straps meet through vias. The sign-off's IR analysis feeds each
rail at every one of its M7 pin shapes (99 for VDD and 100 for VSS, as the
note of its ir check says), so its figures hold where the chip's grid contacts
every strap.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add: the top may drop 0.8% and each slice 1.2%
(``signoff/mre_top.limits.toml``, ``signoff/mre_slice.limits.toml``). The
chip's own drop to the M7 straps comes on top of both. The slice reads 0.34%
(run ``s05``) and the top 0.54% on VDD and 0.71% on VSS (run ``t03``), so the
two levels add to 1.05% at most. Cells that draw much current in the north
strip are kept out from under the bands, where the rails run up to 17 um from
a strap (Mosbach-MRE plan, Layers and power).

Views
-----

Every view below is in both hand-off folders, under ``slice/``, ``top/`` and
``constraints/``. The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C), each timing model written in a session of its own.

======================== ========================== =========== ==================================
View                     File                       Corner      Written by
======================== ========================== =========== ==================================
Slice layout             ``mre_slice.gds``          none        ``gds-slice`` or ``eco-slice``
Slice netlist            ``mre_slice.v``            none        routing, or the ECO
Slice abstract           ``mre_slice.lef``          none        ``views-slice`` or
                                                                ``views-eco-slice``
Slice timing model       ``mre_slice_ss.lib``,      SS, TT, FF  the same, from the flow SDC
                         ``_tt.lib``, ``_ff.lib``               without driving cells
Slice parasitics         ``mre_slice.spef``         every       the same
Top layout               ``mre_top.gds``            none        ``gds-top`` or ``gds-eco-top``
Top netlist              ``mre_top.v``              none        ``final-top``
Top abstract             ``mre_top.lef``            none        ``handoff``
Top timing model         ``mre_top_ss.lib``,        SS, TT, FF  ``handoff``, mode ``func``, on the
                         ``_tt.lib``, ``_ff.lib``               slice model of the same corner
Top parasitics           ``mre_top.spef``           every       ``final-top``
Constraints              ``mre_{slice,top}_         none        ``func`` and ``shift``, with the
                         {func,shift,ports}.sdc``               ports SDC that both source
======================== ========================== =========== ==================================

The kit has one set of extraction rules, so one SPEF serves every corner. The
netlists carry no supply pins. The kit ships the SRAMs as LEF and Liberty
only, so ``fakeram_256x64`` and ``fakeram_256x128`` stay empty cells in both
GDS files. The top's timing models read the functional constraints without
their ``set_driving_cell`` line, because the model would count the driver into
every arc. They leave out the bounds between ``reg_clk`` and ``clk``, which
name a ``-to`` clock and lie inside the block. The constraints need the
sign-off's helper ``/opt/signoff/sdc.tcl``, as the README in the folder says.

As an example of the models, the smallest entry of the ``clk`` to
``cpy_valid[0]`` arc reads 756 ps at SS, 562 ps at TT and 451 ps at FF in
revision A (756.5, 562.5 and 450.9 ps in revision B). The figures include
the clock's insertion delay inside the block, which the models carry in their
arcs. Every clock-to-output table of the top's models (3,600 in each revision)
falls from SS to TT to FF at its smallest entry, read from the models of
``make handoff``.

Source-member pruning
---------------------

Revision B adds the ``prune`` bit, bit 2 of each slice's ``CTRL`` register
(offset 0x00 at ``0x1s00`` for slice ``s``, or ``0x1800`` for all slices). It
is 0 after a core reset, and with it at 0 revision B behaves as revision A. In
revision A the bit reads 0 and a write to it is ignored. The outcome of the
bit is given in Mosbach-MRE interface, section Source-member pruning.

The ECO is the script ``flow/eco/slice_eco.tcl`` with its edit procedures in
``flow/eco/eco_edit.tcl``, run by ``make eco-slice`` on revision A's routed
slice. The RTL and testbench changes stand in ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy of the sources. The hand-off
folder of revision B carries copies of all four in ``eco/``.

Keeping port entries
--------------------

Revision C adds ``keep_ports``, bit 3 of each slice's ``CTRL``. It is 0 after a
core reset, and with it at 0 revision C behaves as revision B, so software
written for revision B runs unchanged as long as it writes bit 3 as 0. With
``prune`` and ``keep_ports`` at 1, a group that lists the source port as a port
entry keeps that copy, and a LAG whose chosen member is the source port still
loses its copy (Mosbach-MRE interface, section Keeping port entries). This is
the register choice that answers revision B's open case on port entries
(Mosbach-MRE design review, case R-B2): the customer picks the behaviour by
software.

The change is the script ``flow/metal/slice_metal.tcl``, run by
``make metal-slice`` on the spare base's routed slice. It finds the nets of
``prune``'s write, read and member-pick logic by tracing from named registers,
wires the nearest unused spare flop, NOR2 and AO22 cells to them, holds every
other net as special wiring in a session opened from the DEF, routes only the
changed nets on M2 to M4, and ``flow/metal/splice.py`` puts those nets into the
spare base's DEF. Every changed net has no wiring on M5 or M6, or the script
stops. The RTL and testbench changes stand in ``eco/rev_c/rtl.patch`` and
``eco/rev_c/tb.patch``, on top of revision B's.
