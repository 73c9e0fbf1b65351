Top closure and its whole sign-off
==================================

Run ``t02``: commit ``7c96ab6`` (``make gds-top``, 8 threads, on the routed
slice's views), then ``signoff run signoff/mre_top.toml --record`` at commit
``f27c945`` (report in ``build/signoff/mre_top``). The SRAM timing rests on
their typical-only view with a 10% derate.

.. image:: images/top_final.png
   :alt: routed top
   :width: 600

.. image:: images/top_channel.png
   :alt: the channel between slices 3 and 4 and the strip above it
   :width: 600

Clock balance
-------------

Two faults made the top's own registers late against the slices' in run
``t01``. The balance aimed at the slice view's longest clock path (344 ps)
instead of the slices' mean register arrival (263 ps at SS), and the trunk nets
bore the names of their buffers, which left every load pin of them without
parasitics in the sign-off's timing (112 ps of trunk there against 313 ps with
the parasitics read). The trunk nets are renamed, and the flow now fails on a
net that shares an instance's name. The top's registers hang on four taps, one
beside each pair buffer of the trunk, each balanced against its own pair; all
top clock buffers are LVT, like the slice's tree.

====== ================= ================= ============= ======
Corner Slice clock pins  Slice registers   Top registers Gap
====== ================= ================= ============= ======
SS     236.2 ps          498.9 ps          507.6 ps      -8.8
TT     185.9 ps          379.7 ps          381.5 ps      -1.8
FF     158.5 ps          314.8 ps          309.6 ps      +5.3
====== ================= ================= ============= ======

Floorplan
---------

The north strip went from 20.25 to 29.70 um, because its horizontal layers
overflowed at global route, and the channels from 8 to 4 um, which carry no
logic, so the block is 816.75 x 260.55 um (3.13:1). Global routing still ends
with 8 gcell edges one track over the router's reserve, none over the raw
track count; detailed routing leaves no violation. The GDS merge had dropped
the slice's standard cells (30,215 of 483,168 instances kept), because it
repointed copies of the instances instead of the instances; it now keeps all
483,168.

Sign-off
--------

::

  PASS  slack        42 of 42   setup +49.4 ps (SS), hold +10.1 ps (FF)
  PASS  electrical, crossings, equiv, rtl, structure, gatesim (16 of 16),
        bench, coverage, lvs, routing, grid, macros, power, mutants, sdc,
        constrained, exceptions, corners, parasitics, goals
  FAIL  clocks       port_skew/func/SS/clk 0.061085 ns (at most 0.05),
                     u_intake.link_lag[1] at 0.5633, mean 0.5022
  FAIL  drc          rule/M3.S.6: 1 marker at (347.22, 230.87)
  OPEN  ir           drop/VDD 1.48 %, drop/VSS 1.5583 % (at most 0.8)
  OPEN  placement    legal: the sign-off's check_placement stops on this core
  OPEN  levels       read the slice's report from before run s04
  SIGNOFF FAIL mre_top (not signed off): 24 passed

The top grid's via stacks to M7 now have the deck's cut pitch, which removed
the 32,068 V6.S.1-2-3 markers of the run before. The remaining lines of the report, and each failure with its figure, are in
``signoff/pending``. The static IR drop at the top is over its share: the
reserved M7 bands leave 34 um of M1 and M2 rail between M7 straps in the
strip, so the strip needs a supply path across the bands below M7 (1.06% and
1.15% on the layout before this one, against 0.8%).
