Slice placement: input paths and the outline
============================================

Runs ``s02a`` to ``s02d``, ``make place-slice`` (timing-driven global placement,
scan stitching, ``repair_design``, detailed placement, global route for the
congestion count), timed at SS with the flow SDC: scan flops and clock gates in,
5% derates, 30 ps setup uncertainty, ideal clocks.

Cause and fix
-------------

The first placements missed by up to 159 ps, and every failing path started at
an input pin of the slice. The slice keeps 400 ps of the cycle on its inputs
(600 ps are the top's), and three inputs went far into the slice inside that
window:

* ``cpy_ready`` into the 32-bit copy counter through the lane adder
  (``cpy_ready[0]`` to ``u_regs.copy_count[31]``, -159.2 ps). The transfer
  count is now registered before the counters, so ``COPY_COUNT`` trails a
  transfer by one cycle.
* ``slice_id`` into the token decode, the list address and the descriptor
  counter (``slice_id[1]`` to ``u_regs.desc_count[31]``, -82.4 ps, and to the
  list macro's address, -78.0 ps).
* ``rst`` into every register's reset (-70 to -90 ps).

``slice_id`` and ``rst`` are now registered at the pins (``slice_id_q``,
``rst_q``), which moves the slice's reset one edge later in every slice alike.
The interface states the edge at which the copy outputs clear.

============ =========== ================ =============== ====================================
Run          Commit      WNS at SS (ps)   TNS (ps)        Worst path
============ =========== ================ =============== ====================================
s02a         before      -159.2           -13,271         ``cpy_ready[0]`` to ``copy_count[31]``
             27dafbb
s02b         before      -82.4            -6,930          ``slice_id[1]`` to ``desc_count[31]``
             27dafbb
s02c         27dafbb     -46.2            -2,351          ``scan_en`` to scan enables (flow SDC
                                                          only; held at 0 in ``func``)
s02d         516d7ea     -13.6            -401            outline at 52% (run ``s03``)
============ =========== ================ =============== ====================================

Runs ``s02a`` and ``s02b`` were made on the working tree before the RTL was
first committed, so their RTL is not in the history. In ``s02c`` the worst
register-to-register path is ``s1_payload[7]`` to ``s2_df`` (the DF mask
select) with +15.9 ps, and global route ends with no overflow.

Lane channels at global route (``s02c``, share of the gcell edge capacity in
the channel between each lane's two macros, from the router's guides, supply
straps not counted):

===== ======== ======== ======== ======== ========
Lane  M2       M3       M4       M5       M6
===== ======== ======== ======== ======== ========
0     8 (63)   44 (88)  18 (59)  42 (93)  11 (45)
1     1 (32)   7 (57)   11 (51)  8 (59)   10 (67)
===== ======== ======== ======== ======== ========

Figures are the mean and, in parentheses, the highest edge, in percent. Lane 0
carries most of the walker's fan-out to the lane macros, because its channel
lies nearer the list macros' read pins.
