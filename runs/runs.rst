Runs
====

One row a run that decided something. Slack is in ps at the slow corner (SS)
unless the stage says otherwise; hold is the worst over the corners timed.
Overflow is the global router's count of gcell edges over capacity at the end
of global routing. DRC is the router's count after detailed routing. Area is
the standard-cell area without the macros.

====== ========= ===================== ========= ========== ========= ========== ====== ============ =====================
Run    Commit    Stage reached         WNS       TNS        Hold      Overflow   DRC    Area (um2)   Record
====== ========= ===================== ========= ========== ========= ========== ====== ============ =====================
s01    ff85164   slice and top         n/a       n/a        n/a       n/a        n/a    1,746 slice  ``s01_lane_count``
                 synthesis
s02a   (before   slice placement       -159.2    -13,271    n/a       0          n/a    n/a          ``s02_slice_place``
       27dafbb)
s02b   (before   slice placement       -82.4     -6,930     n/a       0          n/a    n/a          ``s02_slice_place``
       27dafbb)
s02c   27dafbb   slice placement       -46.2     -2,351     n/a       0          n/a    2,188        ``s02_slice_place``
s03    516d7ea   slice GDS, sign-off   +17.1     0          +19.8     0          0      2,513        ``s03_slice_signoff``
b01    9d0394d   bench and mutants,    n/a       n/a        n/a       n/a        n/a    n/a          ``b01_bench_mutants``
                 both levels
t01    411a37c   top GDS (8 um         -177.7    n/a        -59.1     318 over   0      1,258 top    ``t01_top``
                 channels)                                            reserve
s04    404fcfa   slice whole sign-off  +17.1     0          +19.8     0          0      2,513        ``s03_slice_signoff``
                 (SIGNOFF PASS)
b02    8b33cbe   mutants, coverage     n/a       n/a        n/a       n/a        n/a    n/a          ``b02_mutants_coverage``
t02    7c96ab6   top GDS, whole        +49.4     0          +10.1     8 over     0      1,216 top    ``t02_top_signoff``
                 sign-off (f27c945)                                   reserve
s05    328a1c9   slice GDS, whole      +31.6     0          +15.7     0          0      2,471        ``s05_slice_closure``
                 sign-off (SIGNOFF
                 PASS), clock slew
t03x   (scratch) top experiments: grid  -42.7 to  n/a        -24.5 to  n/a        0      n/a          ``t03_top_closure``
                 under the bands, rows  -316                  +10.2
                 across the core, IR
t03    4cf25ed   top GDS, whole        +53.8     0          +8.1      23 over    0      1,181 top    ``t03_top_closure``
                 sign-off                                               reserve
e01    b727f78   ECO on the slice      +33.0     0          +16.0     n/a        0      2,475        ``e01_eco_slice``
                 (revision B), whole
                 sign-off
r01    9462a11   both revisions, clean  +53.8     0          +8.1      23 over    0      1,181 top    ``r01_closing_run``
                 checkout, whole                                        reserve
                 sign-off (--record)
t04    66356d3   top final stage with  +53.8     0          +8.1      23 over    0      1,181 top    ``t04_channel_rows``
                 channel rows, whole                                    reserve
                 sign-off (SIGNOFF
                 PASS)
r02    f8ed331   release 1.0: both      +53.8     0          +8.1      23 over    0      1,181 top    ``r02_release``
                 revisions, clean                                       reserve
                 checkout, --release,
                 four SIGNOFF PASS,
                 make handoff
t04x   (scratch) rows from the          -331.1    -23,586    n/a       n/a        n/a    n/a          ``t04_channel_rows``
                 floorplan on, through
                 global-route repair
g0     (scratch) r02's layouts timed   -56.8     -7,744     +9.4      n/a        n/a    n/a          ``g01_grade_1100``
                 flat at 909 ps
g1     (before   grade slice GDS,      -29.7     n/a        n/a       n/a        0      n/a          ``g01_grade_1100``
       bc85356)  909 ps
g2     bc85356   grade slice GDS,      +2.3      0          n/a       n/a        0      n/a          ``g01_grade_1100``
                 sequential SLVT
g3     198bb26   grade slice and top   -8.1      n/a        +8.6      n/a        0      n/a          ``g01_grade_1100``
                 GDS, copy budget
g4     90e6876   grade slice, pins     +12.0     0          +22.6     1 over     0      2,556        ``g01_grade_1100``
                 copied, whole                                        reserve
                 sign-off (SIGNOFF
                 PASS, --record)
g5     90e6876   grade top GDS, chain  -78.5     -744       +10.4     n/a        0      n/a          ``g01_grade_1100``
                 ends ungated
g6     c54fdf6   grade top GDS,        +0.3      0          +8.7      n/a        0      n/a          ``g01_grade_1100``
                 scan_en relaxed in
                 the flow
g7     8c5faf9   grade top GDS with    +3.8      0          +8.4      15 over    0      n/a          ``g01_grade_1100``
                 timing ECO                                           reserve
r03    2712b9c   release 1.1: both     +12.2     0          +0.2      15 over    0      1,190 top    ``r03_release``
                 revisions and the                                    reserve
                 grade, clean
                 checkout, --release,
                 six SIGNOFF PASS,
                 make handoff (grade
                 top's figures)
k01    2712b9c   clock-gating check on n/a       n/a        n/a       n/a        n/a    n/a          ``k01_clock_gating``
                 r03's layouts
sp01a  (before   spare slice placed,   n/a       n/a        n/a       n/a        n/a    n/a          ``sp01_spare_base``
       9393970)  16 groups, reach
                 check failed
sp01   4fb60c6   spare slice, whole    +31.0     0          +16.1     0          0      2,540        ``sp01_spare_base``
                 sign-off (SIGNOFF
                 PASS, --record)
sp01t  78c2c9d   spare top, timing     +9.6      0          +9.2      n/a        0      1,071 top    ``sp01_spare_base``
                 ECO, sign-off (all
                 but DRC, --record)
m01a   (before   revision C, CTRL      -54.4     -54.4      +35.6     n/a        0      n/a          ``m01_revision_c``
       4fb60c6)  groups' cells (flow
                 timing)
m01    875d0b6   revision C slice,     +30.4     0          +17.2     n/a        0      2,540        ``m01_revision_c``
                 metal only, whole
                 sign-off (SIGNOFF
                 PASS, --record)
m01t   875d0b6   revision C top        +9.6      0          +9.2      n/a        0      1,071 top    ``m01_revision_c``
                 (all but DRC,
                 --record)
sp02   f16ddaf   spare top, ECO on     +23.8     0          +9.2      n/a        0      1,071 top    ``sp01_spare_base``
                 copy-ready inputs,
                 whole sign-off
                 (SIGNOFF PASS), flat
                 +21.6; revision C's
                 top the same
r04    c8e1a91   release 1.2 attempt,  n/a       n/a        n/a       n/a        n/a    n/a          ``r04_release``
                 stopped: three runs
                 killed for memory
r05    46192cc   release 1.2: ten      +12.0     0          +0.2      n/a        0      n/a          ``r05_release``
                 configurations,
                 --release, all
                 SIGNOFF PASS; worst
                 of the ten
d01    4de1b91   revision D trial      +16.0     0          n/a       0          0      n/a          ``d01_revision_d``
                 slice, memory gates
                 only, routed (flow
                 timing)
d02    0cb8fac   revision D slice,     +15.9     0          +20.2     0          0      2,485        ``d01_revision_d``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 25.13 mW
d03    cf48534   revision D top,       +53.9     0          +1.8      n/a        0      1,273 top    ``d01_revision_d``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 204.27 mW
v01    083ad5a   all twelve layouts,   n/a       n/a        n/a       n/a        n/a    n/a          ``d01_revision_d``
                 clean clone, no
                 sign-off; DEFs equal
                 r05's and d02/d03's
r06    fa62187   release 1.3: twelve   +12.0     0          +0.2      n/a        0      n/a          ``r06_release``
                 configurations,
                 --release, all
                 SIGNOFF PASS; worst
                 of the twelve
l01    a2122d9   trial: column         +18.0     0          +17.7     0          0      2,861 slice  ``l01_three_lane``
                 floorplan, slice and
                 top routed; flat
                 timing +22.7 / +5.4
l02    3657f7f   derivative slice,     +10.7     0          +19.0     0          0      2,918 slice  ``l01_three_lane``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 31.67 mW
l03    02bca76   derivative top,       +44.9     0          +14.4     n/a        0      n/a          ``l01_three_lane``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 256.91 mW
f01    80c1c28   discard test, mended  n/a       n/a        n/a       n/a        n/a    n/a          ``f01_discard_fifo``
                 and released FIFO,
                 two and three lanes
d04    5896744   revision D slice,     +17.6     0          +19.8     0          0      2,493        ``f01_discard_fifo``
                 mended FIFO, whole
                 sign-off (SIGNOFF
                 PASS, --record),
                 25.17 mW
d05a   5896744   revision D top, flat  +47.1     0          -0.5      n/a        n/a    n/a          ``f01_discard_fifo``
                 timing check (hold
                 margin 12 ps)
d05    8e57663   revision D top,       +62.7     0          +20.0     n/a        0      n/a          ``f01_discard_fifo``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 204.54 mW
l04a   80c1c28   derivative slice,     -19.7     -61.9      +18.2     0          0      n/a          ``f01_discard_fifo``
                 mended FIFO,
                 sign-off slack check
l04    5896744   derivative slice      +25.6     0          +18.1     0          0      2,795 slice  ``f01_discard_fifo``
                 with the timing ECO,
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 31.58 mW
l05    5896744   derivative top,       +46.4     0          +13.7     n/a        0      n/a          ``f01_discard_fifo``
                 whole sign-off
                 (SIGNOFF PASS,
                 --record), 256.11 mW
c01    817f852   clock slew check on   n/a       n/a        n/a       n/a        n/a    n/a          ``c01_clock_slew``
                 the sign-off's
                 parasitics, layouts
                 of f63ffc0; revision
                 A's and the grade's
                 tops fail
c02    9f82e04   revision A top, clock +49.2     0          +9.6      n/a        0      1,061 top    ``c01_clock_slew``
                 pin buffers, whole
                 sign-off (SIGNOFF
                 PASS, --record and
                 --release), 374.5 mW
c03    9f82e04   revision B top, whole +49.1     0          +9.6      n/a        0      n/a          ``c01_clock_slew``
                 sign-off (SIGNOFF
                 PASS, --record and
                 --release)
c04a   (before   grade top, tree       +6.4      0          -0.6      n/a        n/a    n/a          ``c01_clock_slew``
       e07df5e)  repeaters, sign-off
                 slack check
c04b   e07df5e   grade top with the    +6.4      0          +1.6      n/a        n/a    n/a          ``c01_clock_slew``
                 hold guard; flat
                 timing -10.5
c04    9f82e04   grade top, setup      +4.5      0          +2.6      n/a        0      1,181 top    ``c01_clock_slew``
                 margin 30 ps, whole
                 sign-off (SIGNOFF
                 PASS, --record and
                 --release), 411.3 mW
====== ========= ===================== ========= ========== ========= ========== ====== ============ =====================
