Revision B: source-member pruning by ECO on the routed slice
============================================================

Run ``e01``: the ECO of commit ``b727f78`` on revision A's routed slice of run
``s05`` (``make eco-slice views-eco-slice`` with 4 threads), then
``signoff run signoff/mre_slice_eco.toml`` (report in
``build/signoff/mre_slice_eco``).

The change
----------

``eco/rtl.patch`` adds the ``prune`` bit at ``CTRL`` bit 2 and, in each lane,
a compare of the copy's card port with the descriptor's source and a drop at
the member pick. The ECO script ``flow/eco/slice_eco.tcl`` builds the same
logic by hand on the routed database, finding every cell it connects to by
register name:

* the ``u_regs.prune`` flop and 10 gates for its load, reset and read-back;
* 5 cells that decide once for the slice whether the source is one of its
  ports and pruning is on;
* in each lane 7 SLVT cells: four XOR2, a NAND2, a NAND3 and an OA21 in front
  of ``copy_emit``.

The flop joins the clock leaf ``clknet_leaf_34_clk`` of the nearest ``CTRL``
register (no new clock buffer) and scan chain 0 ahead of
``u_regs.desc_count[3]``. Each new cell goes into the nearest run of fillers
beside the cells it drives. The start cells stay LOCKED around the detailed
placement, and the changed nets are routed again incrementally.

======================================== =========
Sign-off figure (``frozen``, ``goals``)  e01
======================================== =========
``cells_added``                          30
``cells_removed``                        0
``cells_resized``                        0
``cells_moved``                          0
``eco_cells`` (goal at most 120)         30
``nets_rerouted``                        78
======================================== =========

The project's own count (``make eco-count``) agrees: 30 cells, with 153
fillers removed and 19 added, which neither count includes.

Member-pick paths
-----------------

The compare lands on the lane's tightest path, from ``s3_index`` through the
member pick to ``copy_emit``. Setup slack at the slow corner, ``func``, from
the sign-off's timing reports:

=================================== ==================== ====================
Endpoint                            Revision A (s05)     Revision B (e01)
=================================== ==================== ====================
lane 0 ``copy_emit``                +226.2 ps            +109.9 ps
lane 1 ``copy_emit``                +203.4 ps            +96.5 ps
lane 0 ``copy_port[0]``             +204.6 ps            +184.3 ps
lane 1 ``copy_port[1]``             +240.3 ps            +222.7 ps
slice, worst (``spn_valid`` input)  +31.6 ps             +33.0 ps
slice hold, FF                      +15.7 ps             +16.0 ps
=================================== ==================== ====================

The lane gives 117 ps (lane 0) and 107 ps (lane 1) of its spare to the compare,
and the slice's worst path is elsewhere in both revisions.

Sign-off
--------

``SIGNOFF FAIL mre_slice_eco (not signed off): 29 passed; failed: record``.
The one failure is that ``runs/signoff.csv`` had no row for the new
configuration yet; the closing run records it. Every other check passes:
``frozen`` (pins, outline and clock tree unchanged, the new flop listed under
``except``), ``equiv`` against the patched RTL synthesized, ``rtl``, the bench
with the three pruning runs (14 of 14), coverage 100% of lines and branches,
mutants 29 of 30 (the survivor is the one of revision A, the reset value of
lane 1's ``s1_lag``), DRC, LVS and IR 0.34%.
