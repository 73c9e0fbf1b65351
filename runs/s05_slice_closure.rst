Slice clock slew and the slice's closing sign-off
=================================================

Run ``s05``: the slice of commit ``328a1c9``, ``make gds-slice views-slice``
with 8 threads, then ``signoff run signoff/mre_slice.toml`` (report in
``build/signoff/mre_slice``), and ``make checks LEVEL=slice``. Figures from
the SRAMs rest on their typical-only timing view with a 10% derate, and are
estimates in that part.

.. image:: images/slice_final.png
   :alt: routed slice of run s05
   :width: 200

.. image:: images/slice_congestion.png
   :alt: congestion at global route, highest share of tracks used on M2 to M6 per gcell
   :width: 200

The second picture is the router's congestion at global route, drawn by
``flow/slice/congestion_map.py`` from its guides: each gcell shows the highest
share of tracks used on M2 to M6 (black free, blue, yellow, red at 100%). The
two lane channels are the yellow columns in the lower half. The peak is 78.6%
and no gcell is over 100%.

Clock slew
----------

The clock-path transition limit of 60 ps now stands in every mode's SDC (plan,
Clock transition), and the own check reads it from there and judges every pin
of the tree at each corner and mode. On the slice of run ``s04`` it read
111.7 ps at the slow corner, at the SRAM clock pins, whose ``BUFx4`` drove
25 fF over up to 59 um of wire.

======================================== ============ =========== ==========
Slice tree                               Slow (ps)    Typical     Fast
======================================== ============ =========== ==========
``BUFx4`` beside the register (s04)      111.7        87.0        77.2
``BUFx12f`` beside the register          69.1         63.3        60.4
``BUFx12f`` 4 um from the SRAM pin       67.2         49.7        41.9
halfway, tree aiming at 45 ps (s05)      56.3         40.6        34.7
======================================== ============ =========== ==========

Beside the register, the wire to the SRAM was the slow part; beside the pin,
the leaf's long wire to the buffer's input was. Halfway, with
``clock_tree_synthesis -max_slew 45`` (aiming at the limit itself left routed
leaves at 63 ps), every one of the 3,972 tree pins passes. The worst is the
input of the buffer in front of ``u_walker.u_group_high``.

Sign-off
--------

``SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

============================== ================ ================
Figure                         s04 (404fcfa)    s05 (328a1c9)
============================== ================ ================
setup, ``func``, SS            +17.1 ps         +31.6 ps
hold, ``func``, FF             +19.8 ps         +15.7 ps
placed cells                   17,025           16,452
cell area                      2,513 um2        2,471 um2
static IR drop                 0.27%            0.34%
DRC markers judged             0                0
clock slew (own check, slow)   111.7 ps         56.3 ps
============================== ================ ================

The slice keeps 15.7 ps of hold at the fast corner, above the 4 to 6 ps that
flat timing costs inside a block. The slice's own checks pass: floorplan and
scan targets, scan shift through both chains (1,634 flops each, 0
mismatches), four-state reset, SLVT 4.2%, and clock slew.
