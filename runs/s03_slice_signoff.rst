Slice to GDS and its first whole sign-off
=========================================

Run ``s03``, commit ``516d7ea``, ``make gds-slice views-slice`` with 6 threads,
then ``signoff run signoff/mre_slice.toml`` (report in
``build/signoff/mre_slice``). Figures from the SRAMs rest on their
typical-only timing view with a 10% derate, and are estimates in that part.

.. image:: images/slice_final.png
   :alt: routed slice
   :width: 200

Outline
-------

The first outline (96.93 x 250.02 um, run ``s02c``) gave 47.8% utilization,
because the stack of macros and channels set the height. The south output
strip was cut to 8 um (the lane row snaps to a 6.48 um pitch) and the middle
band to 12 um (11.04 um after the list macros snap), which gives 97.47 x
228.69 um and exactly 52.0% at the floorplan. The width grew by 0.54 um: the
two lanes' macros stood 20 nm apart back to back, and their M4 supply pins
broke the spacing rule at 439 places. Edge pins now keep clear of the M5
straps; before, 12 pins lay on VSS straps.

Closure
-------

============================== ============= ============ =========== ===========
Stage                          SS setup (ps) SS hold (ps) FF hold     Cells
============================== ============= ============ =========== ===========
placement                      -13.6         n/a          n/a         12,844
clock tree, before repair      -138.7        -25.8        -44.5
clock tree, after repair       +8.7          +47.3        +22.9       16,070
global route, after repair     +6.3          +47.7        +25.0       17,025
detailed route, extracted      +28.3         +49.3        +19.2       17,025
sign-off, ``func``             +17.1         +47.2        +19.8       17,025
============================== ============= ============ =========== ===========

Global route needed layer adjustments of 0.25 on M2 to M5 and 0.1 on M6 to end
without overflow. The router and the sign-off's checker find no violation. The
clock tree has 233 buffers and 287 to 299 ps of latency. Each SRAM clock pin
has its own buffer placed by the nearest register of its leaf net: joined
straight to a leaf net, the SRAM pins gave 148.8 ps of clock slew at TT and
64.9 ps of port skew in the first sign-off.

Lane channels after detailed routing (wire length as a share of the tracks):

====== ================ ===================
Layer  Lane 0           Lane 1
====== ================ ===================
M3     24.4%            20.4%
M5     28.6%            26.1%
====== ================ ===================

.. image:: images/slice_lane_channels.png
   :alt: the two lane channels, routed
   :width: 600

Sign-off report
---------------

::

  PASS  size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
        power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
        constrained, exceptions
  slack setup/func/SS   0.01711 ns, spn_valid to u_queue.g_entry[1].u_gate.u_icg/ENA
  slack hold/func/FF    0.019815 ns
  clocks slew/func/TT   29.721 ps (at most 60)
  ir drop/VDD           0.26986 % (at most 1.2)
  power                 46.38 mW, of it 44.57 mW in the macros
  FAIL  gatesim   14 of 14 runs: TBL_STATUS 00000f12, expected done only
  OPEN  mutants   25 of 30 caught (at least 26); control 18 of 20
  FAIL  bench, coverage: stale pending rows (both pass: 7 of 7 runs,
        lines 411 of 411, branches 151 of 151)

The verdict was ``SIGNOFF FAIL``. The gate-level runs fail because
``TBL_STATUS.lost`` has no reset (it must survive the core reset) and comes up
set from the random and all-ones starts. The interface makes its value at
power-up undefined until software first writes ``TBL_STATUS``, so the testbench
must clear it before it compares; this is the testbench's to fix. The mutant
survivors are listed under ``mutants/mutants.csv`` of the report and need
better tests (link updates to every word of the remote-down vector, the
group-table clear seen from a table with old contents, every handle bit).

Run ``s04``
-----------

Commit ``404fcfa``: the same layout with the testbench that judges the
register port only once the power-up reset has acted (commit ``e70d78d``) and
the stale pending rows removed. ``signoff run signoff/mre_slice.toml`` (report
in ``build/signoff/mre_slice_s04``, 31 min under load) ends::

  PASS  gatesim      16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
