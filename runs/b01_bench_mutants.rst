Testbench and mutants through the sign-off
==========================================

Run ``b01``, commit ``9d0394d``, ``make -j3 ci THREADS=4`` in a fresh clone
with an empty home and an empty build folder (10 min 53 s in all). The
sign-off ran the bench in Verilator at both levels; the slice is tested where
it stands in the top (``dut.u_slice_0``, all eight copies).

Figures
-------

============================== ========= ========== ======================
Figure                         Goal      ``b01``    Run of the bench
============================== ========= ========== ======================
``latency_cycles``             at most 12  12       ``test=workload``
``intake_per_kcycle``          at least    1,000    ``test=workload``
                               1,000
``lane_copies_per_kcycle``     at least    1,000    ``test=workload``
                               1,000
``lag4_intake_per_kcycle``     (bound)     500      ``test=lag4``
============================== ========= ========== ======================

The four-LAG rate is the bound that the specification states for two lanes
(review finding R1). All seven runs passed at both levels, in 17.0 s of
simulation together.

Mutants
-------

::

  mre_slice  all      29 of 30 caught (2 others proved equivalent, 2 set aside)
  mre_slice  control  20 of 20 caught
  mre_top    all      27 of 30 caught (1 proved equivalent)
  mre_top    control  14 of 20 caught (bar 70%)

Survivors at the top: the test-mode reset bypass (the bench never sets
``test_mode``), one read-back bit of the LAG-member table, the updated-flag
term of the remote-down write in three slices, the list read of slice 6, the
register port's request tag (its reset value and its toggle) and one state
constant of the core side of the register port. At the slice: the reset value
of a lane's LAG register, which no port may show. These need better tests; the
control bar is met with no margin.

Before this run the bench took nine and a half minutes to compile, because
the simulator copied every task of the bench module into each call site. The
sequences now live in a class and compile once (about 30 s).
