Revision C specification review (draft)
=======================================

These cases come from reading the customer's requirements and Mosbach-MRE
interface (sections Source-member pruning, Keeping port entries (revision C),
Other registers and resets, Slice registers and Resets) by hand, with the edge
arithmetic done on the rules given there. Nothing was simulated for them. Edges
are rising edges of ``clk``. At the slice ports a ``CTRL`` write is taken at
edge W, and a descriptor is taken from the spine at edge S, as in the
specification. All examples use slice 2 and card port 0x21 (slice 2, port 1).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Test that must cover it
   * - R-C1
     - The only example of a write that changes ``prune`` and ``keep_ports``
       together is ``CTRL`` from 0x5 to 0xD, which changes ``keep_ports``
       alone. A test written from it never sees the mixed pick that the
       sentence rules out. The writes that do change both are 0x1 to 0xD,
       0xD to 0x1, 0x5 to 0x9 and 0x9 to 0x5. For 0x1 to 0xD a pick that saw
       the new ``prune`` with the old ``keep_ports`` would drop a port-entry
       copy for 0x21 with source 0x21, which neither value allows.
     - medium
     - Use 0x1 to 0xD as the example, and name 0x5 to 0x9 as the other pair.
     - Slice bench: a group of a port entry for 0x21 and a LAG entry whose
       chosen member is 0x21, source 0x21, one descriptor taken at every edge
       S from W-7 to W+1 around a write of 0x1 to 0xD, then 0xD to 0x1, then
       0x5 to 0x9 and 0x9 to 0x5. Picks up to W+1 follow the old pair, picks
       from W+2 the new pair, and no copy shows a mixed pair.
   * - R-C2
     - The revision probe is said to take no copy and need no stopped
       descriptor, but it writes ``enable`` at 0 and ``prune`` at 1 on a
       running slice. With slice 2 at 0x1 and the fabric sending one
       descriptor a cycle, every descriptor that slice 2 walks between the
       probe write and the write-back is dropped there. That gap is at least
       two accesses, about 12 ``reg_clk`` periods or 120 descriptors, and no
       counter counts their copies as dropped. The descriptors taken from
       S = W-5 to S = W-1 are walked with the old ``enable`` and picked with
       ``prune`` at 1, so a LAG copy whose chosen member is the source port is
       dropped (in revision B a port-entry copy too). "Idle slice" is not
       defined.
     - high
     - Allow the probe only on a slice with ``enable`` at 0 and
       ``SLICE_STATUS`` bits 1 and 2 at 1 (after a core reset and before the
       first enable, for example). Drop "takes no copy of the slice and needs
       no descriptor to be stopped". As an alternative that needs no write, a
       read-only revision value at an unused slice offset, which reads 0 in
       revision A already.
     - Slice bench: probe slice 2 at 0x1 under full traffic and count the
       copies lost against the model (documents the hazard). Block bench:
       probe at the allowed state only, with no copy lost and ``CTRL``
       restored.
   * - R-C3
     - A core reset between the probe's write and its read clears ``CTRL``,
       and the read (performed after the reset ends) returns 0x0. A
       revision C part is then taken for revision A, and software never
       enables pruning. A register-port reset that abandons the probe write
       before it takes effect returns the old value instead (say 0x1), which
       is none of the three listed results.
     - medium
     - State that 0x0 and any value other than 0x0, 0x4 and 0xC are
       repeated once before software decides, and that a value other than
       the three means the write did not take effect.
     - Block bench: a core reset of the minimum length placed between the
       probe's write acknowledge and its read request, then the repeated
       probe gives 0xC. A register-port reset in each ``reg_clk`` cycle of
       the probe write.
   * - R-C4
     - Under backpressure the member-pick edge is not given in terms of
       pins. With lane 0 of slice 2 stopped, three issue groups held and three
       descriptors queued, a write taken at W reaches picks whose edges the
       bench cannot compute, because the walk edge and the issue edge depend
       on room that the pins show only indirectly. The slice rule reads as
       exact (old up to W+1, new from W+2) but cannot be checked there.
     - medium
     - Give the pick edge of an issue group from a visible event (for
       example a fixed number of edges after the ``crd_return`` pulse of its
       descriptor, plus one edge for each earlier issue group of that
       descriptor, when it is issued at once), or state that the outcome is
       free at the slice ports for descriptors taken while the queue is not
       empty or a copy is held.
     - Slice bench: ``CTRL`` writes in each cycle while copies are held and
       the queue holds 1 to 8 descriptors, checked against the stated rule.
   * - R-C5
     - The one-write safety rule covers turning pruning on only. A write from
       0xD (or 0x5) to 0x0 at W lets the descriptors taken from S = W-5 to
       S = W-1 be walked with ``enable`` at 1 and picked with ``prune`` at 0,
       so a copy to the source port (0x21 from a LAG entry, source 0x21)
       leaves after software has switched the slice off. Software that
       expects "off" to mean "no more unpruned copies" is wrong by five
       descriptors.
     - low
     - Say so beside the one-write rule, and give the order that avoids it:
       clear ``enable`` first and ``prune`` in a later write. In an idle slice
       any later access comes more than 5 edges after the first. Under
       backpressure the condition depends on R-C4.
     - Slice bench: write 0xD to 0x0 at W with a descriptor at S = W-3, and
       expect the LAG copy to 0x21.
   * - R-C6
     - "Member pick" is step 4 of LAG resolution. A port entry has no member
       pick in the copy rules, so one reading judges port-entry copies
       earlier (at issue). With ``keep_ports`` at 1 the two readings differ
       for a write at W = S+3: under one the port-entry copy of that
       descriptor follows the old ``prune``, under the other the new one.
     - low
     - State that every copy, from a port entry too, passes the member-pick
       register and is judged there.
     - Slice bench: a lone port entry for 0x21 with source 0x21, a write of
       0x1 to 0x5 at each W from S to S+6.
   * - R-C7
     - The probe procedure does not say to read the old value first, and
       "a write of the same ``CTRL`` by other software" does not say whether
       a write through the all-slices window counts. A probe done through
       the window (0x1800) switches off all eight slices.
     - low
     - Write the probe as read, write 0xC, read, write back, on a slice's
       own address, and count window writes as writes of every slice's
       ``CTRL``.
     - None beyond R-C2 (procedure text only).
   * - R-C8
     - Revision B software that writes bit 3 as 1 (a constant 0xF, or a
       read-modify-write after a probe left 0xC) changes forwarding on
       revision C, because no rule says that unused ``CTRL`` bits are written
       as 0. Revision B's specification said only that bit 3 reads 0 and a
       write to it is ignored.
     - low
     - Add that software writes 0 to ``CTRL`` bits above 3, and to bit 3
       where it does not mean ``keep_ports``.
     - Slice bench on revision C: 0x7 and 0xF give different copies for a
       port entry naming the source port.
   * - R-C9
     - "What this section says of revision B holds for revision C while
       ``keep_ports`` is 0" can be read to limit the held-group, timing and
       top-level rules to ``keep_ports`` at 0. The later sentence that
       "everything else said of a pruned copy above holds unchanged" restores
       only part of them, and the subsection title "Changing ``prune`` while
       descriptors are in flight" omits ``keep_ports``.
     - low
     - Limit the scoping sentence to the pruning rule of port entries, and
       name ``keep_ports`` in the title.
     - Slice bench: six held groups under 0xD, then 0x5 and release. The held
       groups keep their port-entry copies.
   * - R-C10
     - Numbers are given more than once: the reset value of ``keep_ports``
       in the ``CTRL`` row, in its subsection and (as ``CTRL``) in Resets,
       and revision A's bit 2 in the ``CTRL`` row and in Source-member
       pruning. A later edit of one copy will leave two values.
     - low
     - Keep access and reset values in the ``CTRL`` row only.
     - None (document only).
   * - R-C11
     - Mosbach-MRE integration notes still say the block ships in two
       revisions and name only bit 2. An integrator who reads them does not
       learn of bit 3, its reset value or the probe, and the two documents
       disagree on the number of revisions.
     - medium
     - Add revision C to sections Revisions and Source-member pruning of the
       integration notes, and point to the interface for the rule.
     - None (document only).
   * - R-C12
     - The requirements ask for one new enable bit in a spare position and
       two shipped revisions, and describe the pruned copy as the one whose
       chosen port equals the source port. Revision C takes a second spare
       bit and a third revision, and with ``keep_ports`` at its reset value
       prunes port entries too. The interface does not say which revision or
       setting answers the pending approval of the forwarding behaviour.
     - low
     - State in the opening of Source-member pruning that revision C is
       built on revision B for the pending approval, and that with
       ``keep_ports`` at 1 it prunes chosen LAG members only.
     - None (scope question).

After the cases were written, revision C's RTL patch was read to check the
wording fixes proposed for the interface. ``CTRL`` is one register, so both
bits change at the same edge (R-C1), and a port entry passes the lane's stages
unchanged and is judged at the same pick register as a LAG entry (R-C6). No
revision C testbench case exists yet for any row above.
