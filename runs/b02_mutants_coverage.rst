Better tests for the surviving mutants, and coverage
====================================================

Run ``b02``: ``signoff run signoff/mre_top.toml --only mutants`` and the same
for the slice, on the bench of commit ``8b33cbe`` (RTL of ``27dafbb``), and
``--only coverage`` at the top on the bench of ``9d0394d``. The slice's
coverage comes from its whole sign-off (run ``s03``).

The survivors of run ``b01`` named the holes in the bench: it never set
``test_mode``, read tables back from one slice and one lane only, read the
remote-down vector of one slice, and never swept a register-port reset across
an access. A new run ``+test=readback`` covers these; the bench also judges
the register-port reset from the fourth ``reg_clk`` edge, as the interface
says.

======================= ======================= ===========================
Level and group         ``b01``                 ``b02``
======================= ======================= ===========================
top, all                27 of 30                30 of 30
top, control logic      14 of 20 (bar 70%)      18 of 20
slice, all              29 of 30                29 of 30
slice, control logic    20 of 20                20 of 20
======================= ======================= ===========================

Survivors left, each with the reason that we think it cannot show at a port
(this is reasoning, not a proof):

* top 95 and 100, the register port's request tag (its reset value, and a
  toggle without a launch). A new request is launched only after the old
  answer has been seen low, and the core drops an answer whose request fell,
  so the tag adds no protection that the handshake lacks; the second mutant
  only delays an acknowledge by up to one ``reg_clk`` period.
* slice 15, the reset value of ``g_lane[1].u_lane.s1_lag``, which is
  overwritten by the first entry and read only with its valid bit set.

Coverage at the top: 606 of 608 lines (99.7%) and 233 of 236 branches (98.7%).
The lines left are two lines of the core side of the register port
(``mre_reg_core.sv`` 209 and 210), and the branches left include the two
test-mode arms of the reset selection, which the later ``readback`` run
drives. The slice: 411 of 411 lines and 151 of 151 branches.
