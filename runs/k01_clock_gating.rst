Clock gating counted by the new check on release 1.1's layouts
===============================================================

Run ``k01``: ``make -f scripts/checks.mk check-clock-gating`` at both levels
on the routed layouts of release run ``r03`` (commit ``2712b9c``): revision A,
revision B (the ECO slice in revision A's top) and the 1.1 GHz grade. The
check (``scripts/check_clock_gating.py``) traces ``clk``, and ``reg_clk`` at
the top, from its port through buffers, inverters and clock gates in the DEF,
and counts the flops behind a gate, the flops on the ungated tree, the spare
flops and the clock gates. At the top it reads the slice's DEF as well and
gives the whole block. Each level took 2 to 3.5 s.

======================== ============================ ============================ ===============
Layout                   Slice                        Top                          Whole block
======================== ============================ ============================ ===============
Revision A               2,632 of 3,268 (80.5%),      422 of 855 (49.4%),          21,478 of 26,999
                         38 gates                     8 gates, ``reg_clk`` none    (79.6%), 312 gates
Revision B               2,632 of 3,269 (80.5%); the  as revision A                21,478 of 27,007
                         ECO's flop is ungated                                     (79.5%)
1.1 GHz grade            2,632 of 3,268 (80.5%),      422 of 855 (49.4%)           21,478 of 26,999
                         38 gates                                                  (79.6%), 312 gates
======================== ============================ ============================ ===============

These are the counts that were taken by hand for run ``r02``, so the README's
row now rests on a check that ``make signoff`` runs on every layout. No flop is
unclocked in any of them. All 64 SRAM clock pins and the eight slice clock pins
at the top are on ungated branches.

The check was seen to fail on its damaged input (``make -f scripts/checks.mk
check-clock-gating-bad``: one flop's clock pin taken off its net, "no clock
port reaches 1 of the 3268 flops"), and by hand on a missing file, the other
level's DEF, a cut-off file, a damaged connection line and a limit above the
share.

Not done: the check has no lower bound on the gated share (the requirements ask
for clock gating throughout, with no figure), so it reports and fails only on
an unclocked flop or an unreadable layout. Counting by flop names, about 2,920
ungated flops have a load enable that a gate could serve (347 a slice, 61 on
the top's ``clk`` and all 84 on ``reg_clk``, which has no gate); nothing was
changed for them.
