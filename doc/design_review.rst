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
was written from that specification alone, turned up the gap in E5. Revision B
had no review by engineers outside its design.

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
