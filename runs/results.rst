.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Target
     - Goal
     - Measured
     - Run, commit
   * - Sign-off of the slice
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - ``s04``, 404fcfa
   * - Sign-off of the top
     - SIGNOFF PASS
     - not signed off: port skew, IR drop, see ``signoff/pending``
     - ``t02``, f27c945
   * - Core clock at SS, slice (setup / hold)
     - 1.0 ns, slack >= 0
     - +17.1 ps / +19.8 ps
     - ``s04``, 404fcfa
   * - Core clock at SS, top (setup / hold)
     - 1.0 ns, slack >= 0
     - +49.4 ps / +10.1 ps
     - ``t02``
   * - Shift mode, both levels
     - 100 MHz, slack >= 0
     - slice +5.25 ns / +19.8 ps, top setup met / +10.1 ps
     - ``s03``, ``t02``
   * - Placed WNS at SS, slice
     - -50 ps or better
     - -46.2 ps (-13.6 ps at 52%)
     - ``s02c``, 27dafbb; ``s03``
   * - Placed WNS at SS, top
     - -50 ps or better
     - -30.3 ps
     - ``t01``, 411a37c
   * - Latency, descriptor to first copy
     - at most 12 cycles
     - 12
     - ``b01``, 9d0394d
   * - Intake, groups within the lane bound
     - at least 1,000 per 1,000 cycles
     - 1,000
     - ``b01``, 9d0394d
   * - Copies per lane
     - at least 1,000 per 1,000 cycles
     - 1,000 (lowest of 16 lanes)
     - ``b01``, 9d0394d
   * - Intake, four-LAG groups in every slice
     - bound: LANES entries a cycle
     - 500 per 1,000 cycles (the bound for two lanes)
     - ``b01``, 9d0394d
   * - Slice utilization at the start
     - 52%
     - 52.0% (55.8% routed)
     - ``s03``
   * - Outline
     - about 3:1
     - 816.75 x 260.55 um, 3.13:1
     - ``t02``
   * - Channels between slices
     - at most 12 um
     - 4.05 um
     - ``t02``
   * - Layers
     - slice M1 to M6, top M1 to M7
     - slice: no net above M6; top: no net above M7
     - ``s03``, ``t02``
   * - M7 tracks kept free
     - a third
     - 33.4%
     - ``t02``
   * - SLVT share
     - at most 32%
     - slice 3.4%, top 4.9%, flat 3.5%
     - own check ``check-slvt`` on ``s03``, ``t01``
   * - Static IR drop, slice
     - 1.2% of the 2%
     - 0.27%
     - ``s03``
   * - Static IR drop, top
     - 0.8% of the 2%
     - 1.56% (not met)
     - ``t02``
   * - Port skew at the top's port registers
     - at most 50 ps
     - 61.1 ps (not met)
     - ``t02``
   * - Mutants caught, top / slice
     - 85% of 30, 70% of 20
     - 30 of 30 and 18 of 20 / 29 of 30 and 20 of 20
     - ``b02``
   * - Line and branch coverage, top
     - 90%
     - 99.7% / 98.7%
     - ``b02``
   * - Cells at synthesis, slice / top
     - about 22,000 / 12,000 (estimates)
     - 11,002 / 2,458
     - ``s03``, ``t02``
   * - Cells placed, whole block
     - about 188,000 (estimate)
     - 8 x 17,025 + 11,496 = 147,696
     - ``s03``, ``t02``
