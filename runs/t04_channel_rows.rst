Top placement check: rows at every height of the core
=====================================================

Run ``t04``: the top of commit ``66356d3`` on the slice of run ``s05``, in the
working tree: ``make gds-top TOP_THREADS=8`` (only the final stage and the GDS
were redone, since routing was unchanged), then ``signoff run
signoff/mre_top.toml --record`` and ``signoff run signoff/mre_top_eco.toml
--record`` side by side (reports in ``build/signoff/mre_top`` and
``build/signoff/mre_top_eco``), sign-off 1.6d, and the project's own checks of
the top.

Cause
-----

The sign-off's ``check_placement`` stopped on revision A's routed top with
``vector::_M_range_check: __n (which is 881) >= this->size() (which is 114)``,
again with sign-off 1.6d on the layout of run ``r01``. The core had 112 rows,
all in the south margin and the north strip; the rows around the slices were
cut by the tap step's halo, which spans the channels. As we read the public
source of OpenROAD's detailed placer, its grid numbers only the heights at
which rows stand (114 values with the rows' tops), while the failing lookup used
an index counted over the whole core (881 of about 963 row heights, in the
north strip), and so ran past the end. A scratch copy of the routed DEF with rows added beside
the slices at every missing height, each under a hard placement blockage, gave
``PASS placement 4 of 4 items`` in a ``--only placement`` run.

Change
------

The final stage (``flow/top/channel_rows.tcl``, called from
``flow/top/final.tcl`` after the router's legality check) adds rows at every
height of the core that has none, over the spans beside the slices: the seven
channels, the west and east margins, and the full width at the heights between
the slices' edges and the rows of the south margin and the north strip. Each
row lies under a hard placement blockage. It adds 7,627 rows at 851 heights.
The step fails the flow if a placed cell stands at a height that had no row,
if the rows' orientation does not alternate from the core's foot, or if any
height is left without a row; ``make channel-rows-bad`` moves one cell of the
routed top into a channel at half the core's height, and the step fails there
with ``FLOW FAIL: channel rows: _2735_ stands at a height that had no row``.

Placement and repair still run on the rows of the south margin and the north
strip only. Run ``t03`` had rows and blockages from the floorplan on, and the
repairs then added 7,254 buffers and lost 245 ps of setup.

Scratch run ``t04x`` (after the release run ``r02``, in a copy of commit
``ec1557e`` with this rows step called at the end of the floorplan, after the
power grid, and the flow run through global routing with 8 threads) read where
that loss comes from. Placement and the tree lost some slack but stayed
positive (setup +17.6 ps against the release's +39.5 ps at ``3_place``, with
29,764 um of legalizer displacement against 20,568; +1.0 ps against +16.9 ps
at ``4_cts``). The repair after global routing then differed:

=========================================== ============ ==============
After global routing                        ``r02``      ``t04x``
=========================================== ============ ==============
long wires found by the repair              2            762
nets into or over blocks to sharpen         509          4,432
buffers inserted                            645          6,966
setup after the repair, slow corner         +14.9 ps     -331.1 ps
=========================================== ============ ==============

The worst paths of ``t04x`` run between the west edge's scan and scan-enable
pins and the far slices (``scan_en`` to ``u_slice_4/scan_en`` -331 ps,
``u_slice_6/scan_out[1]`` to ``scan_out[15]`` -267 ps). We read this as the
repair placing buffers along the wires over the slices wherever rows stand,
here in the blocked channel rows, from which legalization then moves them away.
The rows therefore come only at the final stage.

Nothing else in the layout changed: the DEF differs from run ``r01``'s only in
its rows and blockages, and the GDS only in 7,627 rectangles on the kit's
placement-blockage layer, which the rule deck does not read (layer 32/0 of the
stream; the regions' four rectangles move from 32/0 to 33/0). The picture is
that of run ``t03`` (``images/top_final.png``), since rows and blockages draw
nothing there.

Result
------

::

    PASS  placement    4 of 4 items passed, 50 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    placement:legal  check_placement: clean
    slack:output_setup/func/SS  0.053798 ns, u_slice_4/cpy_data[67] to cpy_data[483]
    slack:hold/func/FF          0.008099 ns, g_half[1].u_spine.token_done[0] to g_half[1].u_spine.ctl_wdata[1]
    clocks:port_skew/func/SS/clk 0.047923 ns (at most 0.05), 0 of 110 port registers over
    ir:drop/VDD 0.53729 %, ir:drop/VSS 0.707 % (at most 0.8)

Revision B's top (the same DEF, copied) gave 29 passed and ``placement``
``check_placement: clean`` as well, with setup +53.8 ps and hold +8.1 ps. Its
``levels`` check failed in this working tree only because
``build/signoff/mre_slice_eco/report.json`` was an older run of the ECO slice
that had failed on ``record`` alone, before ``runs/signoff.csv`` had its row;
the ECO slice passed whole in run ``r01``. The release run from a clean
checkout judges it again.

The recording runs wrote the same figures as run ``r01`` (``runs/signoff.csv``
is unchanged).

Own checks of the top on this layout: floorplan and scan targets, scan shift
(18 chains), SLVT share, flat timing (setup +34.2 ps, hold +41.6 ps slow and
+9.4 ps fast, 0 budget failures) and clock slew (all six runs) pass, with the
figures of run ``r01``. Revision B's top DEF equals revision A's part by part
(``make eco-top-same``: 96,122 cells, 12,615 nets, 1,099 pins, 7,739 rows), and
the comparison fails on a copy with one cell moved (``make eco-top-same-bad``).

The pending rows for the placement check of both tops were removed.
