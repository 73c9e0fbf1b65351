Mosbach-MRE design review
=========================

The plan was reviewed before design work began, on the customer's requirements
and the plan alone, by reading and arithmetic. Concrete cases were worked
through it step by step, covering normal operation, limits, errors and mode
changes, and the budgets. Only faults that could be shown with a failing case
were taken, and each was fixed in the plan before the specification was
written. No requirement was eased. The current design is described in
Mosbach-MRE plan and Mosbach-MRE interface.

The last column names the testbench run (selected with the plusarg
``+test=NAME``), the sign-off check or the layout run that is meant to cover
each case. Results are kept with the runs and are not repeated here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A group has four LAG entries whose LAGs have members in every pipe, so it
       sits in all eight slice lists. With two lanes each slice needs two cycles
       to issue it, and the intake falls to 500 descriptors in 1,000 cycles.
     - high
     - No fix in the architecture, because one single-port table pair per lane
       cannot resolve four LAG entries per cycle in a slice. The specification
       states the bound: one descriptor per cycle while no slice holds more of
       a group's entries than it has lanes, and ``LANES`` entries per cycle
       beyond that, since throughput scales with the lane count. The README
       lists the bound beside the target.
     - ``workload`` (figure ``intake_per_kcycle`` on groups within the bound);
       ``lag4`` (prints the rate for four-LAG groups in every slice, 500 with
       two lanes)
   * - R2
     - With a start row in the group entry, 1,024 groups with one-entry lists
       need 1,024 list rows, but a slice has 512. Groups 512 to 1,023 cannot be
       programmed.
     - high
     - The group entry holds an 11-bit start entry and issue starts at that
       offset. Software keeps a list of up to four entries inside one row.
     - ``tables`` (programs all 1,024 groups of a slice with one-entry lists
       and sends a descriptor to each)
   * - R3
     - The kit's macro model ORs a write into the old row and starts at
       unknown. A group rewritten from two entries to one reads three and gives
       an extra copy, and a group never written drives an unknown list address
       that wipes the macro in simulation.
     - high
     - Our own macro model overwrites and keeps the kit's read timing, and is
       named as the macro's model for sign-off. The core reset ends with a
       256-cycle clear of the group tables while ``fab_ready`` is low.
     - ``tables`` (write over a written row); ``resets`` (a descriptor to a
       group never written after reset gives no copy); gatesim (gate-level
       runs from random memory contents)
   * - R4
     - With three lanes and issue confined to one four-entry row, each row goes
       out as three entries and then one, so lanes 1 and 2 send half a copy per
       cycle.
     - medium
     - Issue draws from a two-row window and crosses row boundaries within a
       descriptor.
     - ``workload`` (figure ``lane_copies_per_kcycle`` at the chosen lane
       count, and lists that start in the middle of a row and cross into the
       next)
   * - R5
     - One slice's ``cpy_ready`` is held low. Its queue fills, the intake's
       credit for it reaches zero, and every register access, being a token
       that needs a credit in all slices, waits forever.
     - medium
     - Slice control and status registers are reached over a field beside the
       spine that needs no credit. A discard bit in each slice drops its copies
       so that its queue drains. C1 completes this fix.
     - ``stop`` (one lane held not ready: counters still read, the discard bit
       drains the slice and traffic resumes)
   * - R6
     - The register-port reset alone, while a core read waits behind credits.
       After the reset a new write is acknowledged by the old read's
       acknowledge and never runs. A request held during ``reg_rst_n`` is
       taken by the core.
     - high
     - Requests leave ``reg_clk`` flops cleared by ``reg_rst_n``. Each request
       carries a one-bit tag that returns with its acknowledge. Each side sees
       the other's reset state through a synchronizer, and the core drops the
       answers to abandoned requests.
     - ``resets`` (``reg_rst_n`` alone in the middle of an access, an access in
       the first cycle after it, and both resets at their minimum length in
       each cycle of a transfer between the clocks)
   * - R7
     - The core reset alone while the acknowledge is up. The register side
       loads read data from a core in reset, the four-phase order breaks, and
       the next read returns the old read's data.
     - medium
     - The same tag scheme. The core's reset state is synchronized into
       ``reg_clk``, and a request held while the core is in reset waits and
       runs once it is out.
     - ``resets`` (``rst_n`` alone during each phase of a register access, then
       a read that must return its own data)
   * - R8
     - Lanes that advance together keep copy A valid on lane 0 while lane 1 is
       not ready, so A transfers at every edge where lane 0's ``cpy_ready`` is
       high and is duplicated.
     - high
     - Each lane drops its valid after its own transfer (a sent bit for each
       lane), and the issue group leaves the FIFO when every lane has sent or
       had nothing.
     - ``ready`` (independent random ``cpy_ready`` on every lane, checked
       against the model for delivery exactly once and order on each port)
   * - R9
     - A ``fab_ready`` from a synchronously reset flop stays high for one or
       two edges after ``rst_n`` asserts, so descriptors are accepted by logic
       in reset and lost. After the reset, the top's credits let descriptors
       reach slices that are still in reset.
     - medium
     - ``fab_ready`` is gated by the core reset, so it is low in every cycle in
       which the intake is in reset (C2 moved the gating behind two retiming
       flops). The credit counters reset to zero, and each slice returns its
       credits after its reset and its group-table clear.
     - ``resets`` (``rst_n`` asserted with ``fab_valid`` high, and a
       descriptor in the first cycle that ``fab_ready`` is high after reset)
   * - R10
     - A core reset clears the remote-down vector. Flows in fallback buckets of
       a LAG whose remote members are down get no copy until the link source
       sends the state again, which it has no reason to do.
     - medium
     - The vector can be read and written through the register port. Updates
       during a core reset are ignored, and the specification says that
       software restores the vector. C5 protects newer updates from the
       restore.
     - ``resets`` (a down update, a core reset, a restore by register write,
       then a descriptor in a fallback bucket)
   * - R11
     - Three lanes need six lane macros, 142 um in one row against a slice of
       about 118 um at 52%, or a second row that makes the outline about 2.3:1,
       and 80 macros in all.
     - medium
     - The floorplan is drawn for two lanes. A change of ``LANES`` after the
       first synthesis comes with a redrawn floorplan and outline derivation
       before the outline is locked.
     - The first-synthesis cell count and the trial placement record in
       ``runs/``, which give the lane count and the floorplan it needs
   * - R12
     - Counted from transfer to transfer, the first copy lands at edge 12 and
       the entries of a second issue group at edge 13, over the limit of 12.
     - medium
     - The list address is taken straight from the group table's read data,
       which removes a stage. The first issue group transfers at edge 11 and the
       second at edge 12. The specification counts latency from transfer to
       transfer.
     - ``workload`` (figure ``latency_cycles``, worst over single descriptors
       of groups with up to four entries per slice); timing (the unregistered
       path from group read data to list address at SS)

The budgets were recomputed and found consistent: macro and cell area, the
outline of about 3:1 at 52% with 8 um channels, the pin counts on each edge, the
tracks of the north strip, the stage budgets at SS, the spine and credit-return
wire lengths, the copy output budget (370 ps inside the slice plus 100 ps of top
wire), the credit loop against a queue of 8, the cell and macro totals and the
IR split. The first lane stage was the tightest and is the first place for
low-Vt cells. Reading found no fault in the scan plan or the clock gates.

Further cases
-------------

These failing cases were also shown against the plan. Their fixes are part of
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A table access waits for the credit of a slice whose egress has stopped
       and holds the register port, so the discard bit that would drain the
       slice cannot be written.
     - high
     - A table command is acknowledged when it is taken. Busy, done and the
       error bits are read in ``TBL_STATUS``, which needs no credit. A second
       command while one is busy is refused.
     - ``stop`` (a table command to a stopped slice, then status reads and a
       discard write that drains it); ``tables`` (a command while busy is
       refused)
   * - C2
     - The reset synchronizer asserts at once, so a ``fab_ready`` gated by its
       output fell asynchronously to ``clk`` when the core reset asserted.
     - medium
     - The synchronizer output passes through two ordinary ``clk`` flops, and
       their output alone is the core reset and gates ``fab_ready``. The reset
       lengths include these two cycles.
     - ``resets`` (``rst_n`` falling at random points against ``clk`` with
       ``fab_valid`` high: ``fab_ready`` changes only after a ``clk`` edge and
       no transfer is taken once the core reset has asserted); timing
       (``fab_ready`` timed as an ordinary ``clk`` path in its port budget)
   * - C3
     - The source-member pruning enable had no sure data path into the frozen
       slice, whose pins and outline must not change.
     - high
     - ``CTRL`` bit 2 is reserved now and reads 0. Its write data travels on
       the 32-bit ``ctl_wdata`` pins, which the ``RDOWN`` writes already use.
     - ``stop`` (writes ``CTRL`` with bit 2 set and expects it to read 0 and
       change nothing); the late change's layout run in ``runs/``
   * - C4
     - A table write command held through a core reset wrote the cleared
       staging words and was acknowledged as good.
     - high
     - Each staging word has a staged flag, cleared by the core reset. A write
       command without all the words its table needs leaves the table
       unchanged and sets ``incomplete``.
     - ``resets`` (a core reset between staging and the command: the row is
       unchanged and ``incomplete`` is set); ``tables`` (a write command with a
       word missing)
   * - C5
     - Restoring the remote-down vector after a core reset could erase a
       link-state update that arrived after the reset.
     - medium
     - Each LAG has an ``updated`` flag, cleared by the core reset and set by
       every update. A software write leaves LAGs with the flag set unchanged,
       and an update in the same cycle as the write wins.
     - ``resets`` (an update after a core reset followed by a restore with the
       old value, and an update in the same cycle as a software write)
   * - C6
     - Under discard, a lane either withdrew a copy it had already offered or
       failed to drain the slice.
     - high
     - ``cpy_valid`` and ``cpy_data`` hold until the copy transfers, except in
       the core reset. Under discard, copies already offered stay, and every
       copy behind them is dropped and counted.
     - ``stop`` (discard set while copies are offered and ``cpy_ready`` is low:
       the offered copies stay and the slice drains); ``ready`` (every offered
       copy is held unchanged until it transfers)

Revision B
----------

Source-member pruning changes the lane and the slice control register. The
cases below were settled in its specification (Mosbach-MRE interface,
Source-member pruning) before the patch was written, and the testbench, which
was written from that specification alone, turned up the gap in E5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A port entry naming the source port would still send the packet back out
       of the port it came in on, since the requirements speak of the chosen
       member only.
     - medium
     - The compare sits after the lane's port select, so port entries are
       pruned too, at no extra cost.
     - ``prune`` (a port entry and a LAG with the source as its only live
       member)
   * - E2
     - A source with bit 7 set matched a card port on its lower seven bits.
     - medium
     - Only a source with bit 7 at 0 can match, since a card port is seven
       bits.
     - ``prune`` (sources 0xCA against card port 0x4A)
   * - E3
     - A group whose copies were all pruned would wait for credits in the
       group FIFO and stall the intake with every ``cpy_ready`` low.
     - high
     - A pruned copy is handled as if its entry gave no copy, so such a group
       takes no FIFO slot.
     - ``prune`` (1,000 all-pruned groups per 1,000 cycles with every
       ``cpy_ready`` low)
   * - E4
     - Software could not tell which copies followed a change of the bit.
     - medium
     - The window is specified: copies offered before ``reg_req`` keep the old
       value, copies of descriptors accepted after ``reg_ack`` take the new
       one, and only those between may go either way.
     - ``prune_switch`` (the checker allows exactly that window);
       ``prune_slices`` (each slice on its own)
   * - E5
     - A copy waiting in the group FIFO could be judged again at the FIFO
       exit after the bit changed.
     - low
     - The lane decides at its member pick and the FIFO keeps the outcome.
     - ``prune_hold`` in ``make e5-check``, a check bound into every group
       FIFO of the RTL, with copies waiting across each change of the bit
       (not visible at the pins, so outside the sign-off's bench);
       ``make e5-bad`` (RTL that prunes at the FIFO exit fails it)

The revision B part of the specification was then reviewed from outside its
design, on the requirements and the specification alone. The review read
Mosbach-MRE interface, Source-member pruning and every section that pruning
touches, and worked cases through them by hand, with nothing simulated. Its
cases are recorded here as R-B1 to R-B15. Each was then decided against the specification and
against what the released revision B RTL does. Where the specification was
short of the RTL, its wording was fixed, and the RTL itself was not changed.

Most new checks are in the test ``prune_review``, which ``prune_hold`` runs in
``make e5-check``, outside the sign-off's bench. Its part ``edge`` uses a check
bound to the ports of every slice, so it needs no path into the slice. Each
part was seen to fail on a bad copy of the RTL in ``make review-b-bad``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R-B1
     - A packet that entered on another line card carries that card's port
       number in ``source`` with bit 7 at 0. A pruning slice then drops the
       local copy on the card port of the same number, and no counter shows it.
     - high
     - Fixed in the specification (Source-member pruning). It now says that
       the block takes ``source[6:0]`` as a port of this card whenever bit 7 is
       0, and that the sender must set bit 7 for a packet from another card or
       of unknown origin. Open: the condition on the sender cannot be checked
       at the block, and the integration notes do not state it yet.
     - ``prune`` (sources on both sides of bit 7, and random sources, against
       the model); ``prune_review`` part ``sweep`` (all 256 sources against a
       group with copies in four slices, with ``prune`` at 1 and at 0)
   * - R-B2
     - The requirements speak of the chosen port at the member pick, which
       reads as LAG members only, but port entries are pruned too. A group that
       lists the source port as a port entry on purpose loses that copy. The
       sentence "a packet never goes back out of the port it came in on" held
       only with ``prune`` at 1 and a source of this card.
     - medium
     - Answered in revision C by ``keep_ports`` (case R-C12 below); in
       revision B still open. The released RTL prunes both kinds of entry, the
       requirements do not settle port entries, and the forwarding behaviour
       still awaits the customer's approval. The specification now states the rule for both
       kinds and limits the sentence to ``prune`` at 1 with a source of this
       card. Leaving port entries alone would need a change of the released
       RTL.
     - ``prune`` (a port entry and a LAG member on the source port, with
       ``prune`` at 1 and at 0 and with bit 7 set, in slices 2 to 6, and random
       traffic that prunes in every slice)
   * - R-B3
     - The chosen member of a LAG is the source while other members are live.
       The lane does not pick again, so the copy is lost although another
       member could carry it.
     - low
     - Settled by Source-member pruning (a pruned copy is handled as if its
       entry had given no copy, and the copy rules are unchanged). The section
       now also says that the lane picks no other member.
     - ``prune`` (a LAG with two live members and a hash of each rank, and a
       LAG whose only live member is the source); ``prune_review`` part
       ``sweep`` (a LAG with no live member gives no copy either way)
   * - R-B4
     - The slice rule counts from member-pick edges, which the slice ports do
       not show, and a bench cannot find them when every copy of a group is
       pruned.
     - low
     - Fixed in the specification (Changing ``prune`` while descriptors are in
       flight). For a descriptor taken from the spine at edge S into a slice
       with no queue, it gives the walk at S+2 and the member picks at S+7 and
       S+8.
     - ``prune_review`` part ``edge`` (a stream of one descriptor a cycle into
       slice 2 across 16 ``CTRL`` writes, 1,920 descriptors, with member picks
       one and two edges after the write in every round; fails with ``prune``
       one edge late)
   * - R-B5
     - The depth of the group FIFO and the place where copies wait behind a
       stopped lane were not given. Nor was it said whether an issue group
       whose copies are all pruned passes a full FIFO, so that ``fab_ready``
       stays 1 with every ``cpy_ready`` at 0.
     - medium
     - Fixed in the specification (Copies held behind a stopped copy port).
       A slice holds six issue groups with copies, one in the copy outputs and
       five behind them, and then issues nothing. Entries whose copies would
       all be pruned wait before issue like any other, so ``fab_ready`` falls.
     - ``prune_review`` part ``held`` (slice 2 stopped with ``prune`` at 1:
       ``fab_ready`` stays 0 and the input queue reads 8; fails with issue that
       ignores FIFO room); ``prune`` (groups whose copies are all pruned go on
       at full rate while nothing is held)
   * - R-B6
     - At ``mre_top`` only copies already offered were held to the old value,
       so a design that judges ``prune`` again at the FIFO exit passes any
       top-level bench. The clock edge from which "10 edges before
       ``reg_req``" counts was not named.
     - medium
     - Fixed in the specification. Every copy held in its slice when
       ``reg_req`` rises follows the old value, whether offered or in the issue
       groups held behind it. Edges are ``clk`` edges, and ``reg_req`` rises at
       the first edge that sees it at 1.
     - ``prune_review`` part ``held`` (``prune`` cleared over six held groups:
       they keep the old outcome and the descriptors behind them take the new
       one; fails with pruning at the FIFO exit, which the sign-off's bench
       passes); ``prune_hold`` (E5); ``prune_switch`` (the window without
       queues)
   * - R-B7
     - One write takes ``CTRL`` from 0x0 to 0x5. ``enable`` had no stated edge,
       so a copy picked with ``prune`` at 0 could leave under the new
       ``enable``, on its source port.
     - medium
     - No fault in the RTL, which applies ``enable`` where the walker takes a
       descriptor, at least five edges before its member pick. The
       specification now gives both edges at the slice ports and states that
       such a write never lets a copy of the source port leave. The edge of
       ``discard`` is still given only roughly.
     - ``prune_review`` part ``edge`` (every fourth round brings slice 2 up
       from 0x0 to 0x5 in mid-stream, and each copy must follow ``enable`` at
       S+2 and ``prune`` at S+7)
   * - R-B8
     - With ``discard`` and ``prune`` at 1 and the egress stopped, a pruned copy
       could be counted as dropped.
     - low
     - Settled by Source-member pruning (no counter counts pruned copies) and
       Flow control and discard.
     - ``prune_slices`` (discard in a pruning slice and in one without:
       ``DISCARD_COUNT`` counts the dropped copies only, and ``COPY_COUNT``
       matches)
   * - R-B9
     - Pruning leaves lanes empty. Group k has a copy on lane 0 only and group
       k+1 on lane 1 only. With lane 0 stopped, group k+1's copy could pass
       group k's.
     - low
     - Settled by Copy rules (issue-group order). A sentence under the pruned
       copy's handling now says so.
     - ``prune_review`` part ``order`` (such pairs with lane 0 stopped for 40
       cycles, judged by the bench's issue-group order check; fails with a
       FIFO that skips a busy lane); the same check in ``prune`` and
       ``prune_slices`` under random ready
   * - R-B10
     - Slices prune on their own, and a write through the all-slices window can
       reach them in different cycles, so copies of one descriptor can differ.
     - low
     - Settled by Source-member pruning and its subsection on changes in
       flight.
     - ``prune_slices`` (a random mask of pruning slices, and each slice turned
       over alone in mid-traffic); ``prune_switch`` (changes through the window)
   * - R-B11
     - Software sets ``prune`` everywhere by a read-modify-write through the
       all-slices window. The read returns slice 0's ``discard``, and the write
       clears the ``discard`` of a slice that was draining.
     - low
     - Fixed in the specification (Other registers and resets): where
       ``enable`` or ``discard`` differ between slices, ``prune`` is set per
       slice.
     - ``prune`` (window reads return slice 0's ``CTRL`` while the slices
       differ, and window writes reach every slice). The software hazard itself
       has no test.
   * - R-B12
     - A ``CTRL`` write cut off by ``reg_rst_n`` had no bound on when it takes
       effect, so a read after the reset could be overtaken by it.
     - medium
     - Fixed in the specification (Other registers and resets): it takes
       effect, if at all, before the first later request. This was read from
       the register port's RTL: the core passes a captured request to the
       slices within a few ``clk`` cycles and captures the next one only after
       that, while the register side stays in reset for at least 30 ns.
     - Not covered. ``readback`` cuts accesses to slice registers with
       ``reg_rst_n`` but checks neither ``CTRL`` nor when the cut write lands.
   * - R-B13
     - A core reset in mid-traffic with ``prune`` at 1, or racing a ``CTRL``
       write of 0x5.
     - low
     - Settled by Resets: the core reset clears ``CTRL``, and a pending write
       is performed after it, once or twice with the same result.
     - ``prune`` (a core reset clears ``prune``, and copies of the source port
       go out again); ``resets`` (the core reset in each phase of a register
       access). A core reset racing a ``CTRL`` write of 0x5 is not run.
   * - R-B14
     - ``ID`` is the same in both revisions, so software can tell revision B
       only by writing ``CTRL`` bit 2, which also turns the slice off.
     - low
     - Fixed in the specification (Other registers and resets): the probe on
       an idle slice and the restore.
     - ``prune`` on revision B (bit 2 reads back in every slice and through
       the window); ``resets`` reads ``ID`` in both. No test of revision A
       writes bit 2, so its side of the probe is not run.
   * - R-B15
     - Some sentences described the implementation: the group FIFO, its slots,
       and a cost argument for pruning port entries.
     - low
     - Rephrased at the pins, and the cost remark was removed. The proposed
       rule that a pruned copy acts as an empty entry at every cycle was not
       taken, because it does not hold under backpressure: an issue group
       whose copies will all be pruned needs FIFO room until its member pick,
       and one of empty entries does not. This was read from the RTL, and the
       specification says so.
     - The pin-level wording by ``prune`` (full rate with nothing held) and
       ``prune_review`` part ``held``. The difference from empty entries is
       not simulated.

1.1 GHz grade
-------------

The plan's section on the 1.1 GHz grade and the grade's draft limits were
reviewed against the budgets, at the limits and at the mode changes, by
reading and arithmetic on the requirements, the plan, the draft limits and the
figures of release 1.0. The plan and the limits were fixed as below before the
limits were locked.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft held the north and south port delays as 45% and 50% of the
       period, which gives 409 ps and 455 ps where the requirements give
       450 ps and 500 ps, and let the copy output pass with 37 ps it does not
       have.
     - high
     - The port budgets stay at 450 ps and 500 ps in both modes; every port
       path counts the whole 91 ps as lost.
     - The grade's top sign-off with those budgets (``g7``, SIGNOFF PASS);
       the copy output and intake paths before and after in run record
       ``g01_grade_1100``.
   * - G2
     - The work was sized from each level alone, leaving out flat timing,
       whose +34.2 ps at 1.0 GHz is the lowest measured slack.
     - medium
     - The flat worst path at 909 ps is named before the work is sized.
     - Run ``g0`` (-56.8 ps at ``cpy_data[483]``); flat timing at 909 ps in
       both modes at both corners on the grade (``g7``: +11.5 ps setup,
       +8.4 ps hold).
   * - G3
     - Only the outline's area was locked, so another shape and moved pins
       would pass and no longer fit the 1.0 GHz grade's slot.
     - medium
     - Width and height are locked at both levels; both configurations keep
       pins, pin order and outline against revision A's routed layouts.
     - The sign-off's ``frozen`` check (``g4`` and ``g7``: 0 changes, after
       ``g3`` found 243 slice pins moved) and the width and height goals.
   * - G4
     - The plan rounded the port skew bound (5% of 909 ps) up to 45.5 ps.
     - low
     - The plan states 45.4 ps.
     - The ``clocks`` check of the grade's top (``g7``: 22.8 ps at its worst corner, FF; 18.1 ps at SS).
   * - G5
     - The released top configuration applies the functional port budgets in
       ``shift`` too, where a share of the period would be a share of 10 ns.
     - low
     - Fixed by G1: the budgets are in nanoseconds in both modes.
     - The ``sdc`` check of the grade's top in ``shift`` (``g7``).

Spare cells and revision C
--------------------------

The plan's section on spare cells and revision C was reviewed once before the
work, by reading and arithmetic, and fixed as listed in cases S1 to S5. Revision
C's specification (Mosbach-MRE interface, sections Keeping port entries and
Other registers and resets, and the ``CTRL`` row) was then reviewed once more,
from the requirements and the specification alone, before any revision C test
existed; its cases are R-C1 to R-C12. The wording fixes were made in the
specification, and the test ``keep_ports`` was written from it afterwards (parts
``reset``, ``probe``, ``rule``, ``window``, ``held`` and ``edge``, all run when
no part is given). ``make keep-ports-check`` runs it and ``prune_hold`` on
revision C with the group FIFO and pick-edge checks bound into the slice, and
``make review-c-bad`` runs each part on a damaged copy of revision C's RTL,
where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares in revision A's flow would lay out revision A, revision B and
       the grade again, so none would be the released layout.
     - high
     - A new base of revision B's function, the spare base, with revision A's
       outline, pins and pin order held by ``[frozen]``; revision C is made on
       it. The spare stage is off in the released builds.
     - The spare base's ``frozen`` check at both levels (``sp01``,
       ``sp02``, ``r05``). Release 1.2's run ``r05`` built all six released
       configurations again and found their DEFs equal to release 1.1's
       (first attempt ``r04``: five of them, before it stopped).
   * - S2
     - Holding M5 and M6 fails if the change taps a clock leaf or reroutes
       whole nets on M2 to M6.
     - high
     - Spare flops are clocked and chained in the base; the change holds every
       other net as special wiring, routes only the changed nets on M2 to M4
       and stops if a changed net has wiring on M5 or M6.
     - Revision C's slice ``frozen`` check (``base_layers``, ``clock_tree``,
       ``layers`` V4, M5, V5, M6); ``6_metal_changes.rpt`` lists each changed
       net and its layers (run record ``m01``).
   * - S3
     - Spare flops with tied clocks or outside the chains fail the flow's
       constraint check and the floorplan check.
     - medium
     - The spare flops' clocks join the core clock and the chains take them.
     - The floorplan check's spare targets (every spare flop clocked from
       ``clk`` and chained) and the scan shift through all 18 chains of the
       spare base and of revision C.
   * - S4
     - Without ``clock_tree`` in ``keep``, rewiring a flop to another leaf
       would pass unseen.
     - medium
     - ``clock_tree`` is kept with no exception.
     - Revision C's slice ``frozen`` check.
   * - S5
     - The revision probe leaves ``prune`` and ``keep_ports`` set, so a later
       read-modify-write of ``enable`` prunes in that slice alone.
     - low
     - The probe writes the old value back.
     - ``keep_ports`` part ``probe``: the probe, then a read-modify-write of
       ``enable``, with no copy pruned.
   * - R-C1
     - The example of one write that changes both bits (0x5 to 0xD) changed
       ``keep_ports`` alone, so a test built from it never saw a mixed pick.
     - medium
     - The example is 0x1 to 0xD, with 0x5 to 0x9 named beside it.
     - ``keep_ports`` part ``edge``: a descriptor each cycle through 0x5,
       0xD, 0x1, 0xD, 0x5, 0x9 and 0x5; a pick that saw one bit new and the
       other old shows as a lost or lone copy at the pins, and
       ``make keep-ports-check`` checks the W+1 and W+2 edges exactly.
   * - R-C2
     - The probe on a running slice drops every descriptor walked before the
       write-back and prunes copies walked before it, though the text said it
       took no copy.
     - high
     - The probe is allowed only on a slice with ``enable`` at 0 and an empty
       queue with no copy held, and the text says what it does elsewhere.
     - ``keep_ports`` part ``probe`` in the allowed state, with no copy lost.
       The hazard on a running slice is documented, not simulated.
   * - R-C3
     - A core reset between the probe's write and read gives 0x0, and a
       register-port reset that abandons the write gives the first value.
     - medium
     - Software repeats the probe once on any result but 0x4 or 0xC.
     - ``keep_ports`` part ``probe``: a core reset between write and read
       (0x0, then 0xC on the repeat), and a register-port reset in each
       ``reg_clk`` cycle of the write (only the first cycle's abandons it).
   * - R-C4
     - Under backpressure the member-pick edge cannot be worked out from the
       slice pins, so the W+1 / W+2 rule cannot be checked there.
     - medium
     - Open. The rule is exact at the member-pick register, which the bound
       check reads; the pins give it only for an idle slice.
     - The bound pick-edge check of ``make keep-ports-check`` (any load); no
       pin-level test under backpressure.
   * - R-C5
     - One write from 0xD to 0x0 lets copies of descriptors walked before it
       but picked after it leave unpruned after the slice is switched off.
     - low
     - Open: the specification does not yet give the order (``enable``
       first, ``prune`` later).
     - No test.
   * - R-C6
     - "Member pick" was defined for LAG entries only, so port-entry copies
       could be read as judged at issue.
     - low
     - The specification says that port-entry copies pass the member-pick
       register and are judged there.
     - ``keep_ports`` parts ``edge`` and ``rule``, and the bound pick-edge
       check.
   * - R-C7
     - The probe did not say to read the old value first, nor whether a
       window write counts as an overlapping write.
     - low
     - The probe reads, writes 0xC, reads and writes back; a window write
       counts.
     - ``keep_ports`` part ``probe`` (procedure).
   * - R-C8
     - Nothing said unused ``CTRL`` bits are written as 0, so revision B
       software that writes bit 3 as 1 changes forwarding on revision C.
     - low
     - The ``CTRL`` row says other bits are written as 0.
     - ``keep_ports`` part ``reset`` reads every bit at full width. Revision
       B's ``prune`` test still writes all ones once to check read-back,
       which the rule now bars for software, and no test compares 0x7 with
       0xF.
   * - R-C9
     - The sentence that limited revision B's rules to ``keep_ports`` at 0
       could be read to limit the timing and held-group rules too.
     - low
     - Narrowed to the pruning of port entries; the subsection title on
       changing ``prune`` is unchanged.
     - ``keep_ports`` part ``held``: six held groups keep their outcome
       across 0xD to 0x5 and back.
   * - R-C10
     - ``keep_ports``' reset value was given in three places.
     - low
     - It stands in the ``CTRL`` row only.
     - Document only.
   * - R-C11
     - The integration notes said two revisions and named bit 2 only.
     - medium
     - They name three revisions, the spare base and ``keep_ports``.
     - Document only.
   * - R-C12
     - The requirements ask for one enable bit and two revisions; the
       specification did not say which setting answers the pending approval
       of port entries.
     - low
     - The specification says that ``keep_ports`` at 1 prunes chosen LAG
       members only, the requirements' reading; which the customer takes is
       still the customer's choice, as for R-B2.
     - Document only.

Revision B's open case R-B2 (port entries are pruned too) is answered by
``keep_ports``: software chooses, and the reset value keeps revision B's
behaviour.

Power recovery and revision D
-----------------------------

The plan's section on power recovery and revision D was reviewed once before
the RTL change and the clock step were final, by reading and arithmetic on the
requirements, the plan, its draft limits, the released SRAM wrappers, walker,
lanes and slice clock step, and the Liberty of the macros and clock gates. It
was fixed as listed. The review found the power arithmetic, the draft limits,
IR drop, latency, throughput and the chains consistent.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate beside each macro (``mre_clock_gate``, ``ICGx1``) drives a net
       with one sink, the 25 fF macro clock pin, which the tree builder skips
       and repair leaves alone. By the Liberty all 64 macro pins see about
       357 ps of slew at SS (150 ps at FF), over the 60 ps limit and the
       macro's 227 ps maximum.
     - high
     - ``mre_memory_clock_gate`` drives the pin through a ``BUFx12f``, and the
       clock step may size the gate up to ``ICGx3``. Register gates keep
       ``mre_clock_gate``.
     - The project's clock slew check on revision D at SS, TT and FF, which
       reads every macro, gate and output-stage pin; the sign-off's
       ``clocks`` and ``electrical`` checks of ``mre_slice_power``; ``d01``
       (at most 40.9 ps at SS) and ``d02`` (at most 41.8 ps at SS; the clock
       slew check passes at all three corners, slice and top).
   * - P2
     - The draft let the tree builder balance the gated macro pins, but the
       released clock step stops when a macro's net holds only a gate.
       Without it each macro pin arrives a gate delay late (about 48 to
       184 ps at SS), which adds to the hold at FF of a slice's 976 macro
       inputs, in lane channels that peak at 78.6% at global route (``s05``).
       Editing the released step would lay out the released revisions again
       (as S1).
     - medium
     - A memory clock step of its own (``SLICE_MACRO_CLOCKS=gated``, default
       ``leaf``) hangs each gate above its nearest register by the gate and
       buffer delay. The plan budgets the enable at 130 to 170 ps before the
       macro's edge.
     - ``d01``: macro pins at 274 to 349 ps (SS) and 166 to 206 ps (FF)
       against the spare base's 328 to 333 ps and 202 to 206 ps, 609 hold
       buffers at the macro inputs against 1,744; ``d02``: 288 to 351 ps and
       168 to 202 ps, 884 hold buffers. Release 1.3 (``r06``, commit
       fa62187) built the ten configurations of release 1.2 again with the
       default step, and their DEFs equal release 1.2's.
   * - L1
     - The bench's long-list run sends 16-entry lists. Issue groups never mix
       descriptors, so at three lanes a list takes six issue cycles and lanes
       1 and 2 get 5 copies in 6 cycles, about 833 against 1,000. A list that
       starts at entry 3 of a row crosses rows in its first two issue cycles,
       and a third-row read started at the crossing comes too late.
     - high
     - The walker reads the row after the window one cycle before the window
       shifts onto it, starting at the edge at which the window loads
       (``eco/l3/rtl.patch``). The specification reads the lane target on
       lists that fill the lanes and says why packing is not taken
       (Mosbach-MRE interface, section Three-lane derivative). The bench
       measures the lane figure on 24-entry lists at all four start positions
       and prints the 16-entry figure beside it (``eco/l3/tb.patch``).
     - ``workload`` at three lanes: ``lane_copies_per_kcycle`` 1,000 (lowest
       over start positions 0 to 3, each 1,000), ``lane_copies_16_per_kcycle``
       833; ``walker``, run with ``lag4``: every start position and length 1 to
       12 back to back with an exact issue-cycle count. Both fail on revision
       D's walker at three lanes. Runs ``l02`` and ``l03``.
   * - L2
     - The draft put the slice's 162 copy pins below the 30 um east channel,
       where about 135 fit at the released pin spacing.
     - medium
     - Each lane takes a third of the slice's south edge (35.87 um for 54
       pins) with its output registers above it, and the floorplan check
       tests each lane's pins against its span at both levels.
     - The floorplan check on the derivative's slice and top, and
       ``check-floorplan-lanes-bad``, which moves ``cpy_valid[1]`` out of lane
       1's span and must fail; in ``make checks-l3`` and, for the slice, in CI.
   * - L3
     - The draft watched flat timing at the spine inputs, but revision D's
       thinnest flat margin is a copy output (+13.6 ps at ``cpy_data[91]``),
       which the taller slice, the spread copy pins and the longer trunk all
       shorten.
     - medium
     - The plan budgets the copy outputs from the output registers' clock
       arrival and keeps the spine inputs' 600 ps top share (Mosbach-MRE plan,
       section Three-lane derivative).
     - Flat timing of the first routed top (``l01``): setup +22.7 ps at SS,
       hold +5.4 ps at FF, copy outputs' largest slice share 228.6 of 400 ps,
       spine inputs' largest top share 573.6 of 600 ps. The run before it
       missed by 31 ps on ``scan_in[16]`` to slice 7, which moved the slice's
       scan pins to the west end of its north edge.

The draft allowed a wider, earlier enable where a gate's enable came late. It
was not needed, because the gate's enable is the macro's ``ce_in`` and the
worst enable path in ``d01`` kept +120.6 ps at SS.
