Mosbach-MRE interface
=====================

This document gives what is seen at the ports and registers of ``mre_top`` and of
its hardened partition ``mre_slice``. It is written so that a testbench can be
built from it alone. Sizes are for ``LANES = 2``, which the package ``mre_pkg``
fixes for both levels.

Formats
-------

Descriptor (``fab_desc``, 96 bits):

========== ======= ==================================================
Bits       Field   Meaning
========== ======= ==================================================
95:56      handle  packet handle, copied into every copy
55:24      hash    flow hash
23:16      source  source card port, copied into every copy
15:0       group   multicast group, 0 to 1,023 are valid
========== ======= ==================================================

A descriptor whose group is 1,024 or more is accepted, dropped at the intake and
counted in ``DROP_COUNT``. It takes no credit.

Copy (``cpy_data`` of one lane, 52 bits): ``{handle[39:0], source[7:0], port[3:0]}``,
where ``port`` is the egress port within the slice's pipe. A card port number is
``{slice[2:0], port[3:0]}`` (7 bits).

Group-table entry (32 bits): bits 10:0 hold the start entry (list index 0 to
2,047), bits 18:11 the entry count (0 to 255), bits 31:19 must be zero. A count
of 0 gives no copy. A list longer than the rest of the list memory wraps from
entry 2,047 to entry 0. A group-table row holds groups ``2r`` (bits 31:0) and
``2r+1`` (bits 63:32), so the table has 512 rows.

List entry (32 bits), four to a row (entry ``4r+k`` in bits ``32k+31:32k``):

=========== =========================================================
Bits 31:30  Meaning
=========== =========================================================
0           empty entry: gives no copy, but takes its issue slot
1           port entry: bits 6:0 are a card port
2           LAG entry: bits 7:0 are a LAG number
3           reserved, gives no copy
=========== =========================================================

Bits 29:8 (29:7 for a port entry) are ignored.

LAG-member row (128 bits, one row a LAG): member ``m`` (0 to 15) is bits
``8m+7:8m``, ``{live, card_port[6:0]}``.

DF row (128 bits, one row a LAG): bits 63:0 are the primary mask and bits
127:64 the fallback mask. Bit ``b`` of a mask is the designated-forwarder bit of
bucket ``b``.

Copy rules
----------

For every descriptor, every slice takes the group entry of the descriptor's
group from its own group table and walks ``count`` list entries from ``start``.
For each entry:

* A port entry gives a copy in slice ``s`` when ``card_port[6:4] = s``. The
  copy's ``port`` is ``card_port[3:0]``.
* A LAG entry with LAG number ``L`` is resolved in a copy lane:

  1. The bucket is the low half of the hash folded to six bits,
     ``hash[5:0] ^ hash[11:6] ^ {2'b00, hash[15:12]}``, so that every hash bit
     counts. The DF bit is bit ``bucket`` of the fallback
     mask when bit ``L`` of the slice's remote-down vector is set, else of the
     primary mask.
  2. ``live`` is the number of members with the live bit set (0 to 16).
  3. The scaled index is ``(hash[31:16] * live) >> 16``, which lies in
     ``0 .. live-1``.
  4. The chosen member is the live member of that rank, counting live members
     from member 0 upwards.
  5. The slice emits a copy when the DF bit is 1, ``live`` is not 0 and the
     chosen member's ``card_port[6:4]`` equals the slice number. The copy's
     ``port`` is ``card_port[3:0]``.

* An empty or reserved entry gives nothing.

Slice control ``enable`` at 0 makes the slice drop every descriptor (no copy).
A slice with ``enable`` at 0 still issues only while it has room, so it stays
stopped behind a stopped copy port until ``discard`` drains it.
Slice control ``discard`` at 1 drops copies as described under flow control.
In revisions B and C, slice control ``prune`` at 1 drops copies as described
under source-member pruning, and in revision C slice control ``keep_ports``
narrows that rule to LAG entries.

Entries of one descriptor are issued in list order, ``LANES`` at a time. The
entries issued in one cycle form an issue group, and entry ``i`` of the walk
(counting from 0) goes to lane ``i mod LANES``. A copy is sent on the lane of
its entry, so the lane of a copy is known from the model. All copies of an issue
group transfer before any copy of a later issue group in the same slice. Copies
of one slice therefore leave in list order, descriptor after descriptor. Slices
are independent of each other.

Ports of ``mre_top``
--------------------

=============== ===== ======= ========= ===================================
Port            Dir   Width   Clock     Use
=============== ===== ======= ========= ===================================
``clk``         in    1                 core clock, 1.0 GHz
``rst_n``       in    1       async     core reset, active low
``fab_valid``   in    1       clk       descriptor valid
``fab_desc``    in    96      clk       descriptor
``fab_ready``   out   1       clk       intake can accept
``lnk_valid``   in    1       clk       link-state update valid
``lnk_lag``     in    8       clk       LAG of the update
``lnk_down``    in    1       clk       1: remote members down, 0: up
``cpy_valid``   out   16      clk       copy valid, index ``s*LANES+l``
``cpy_data``    out   832     clk       copies, 52 bits an index
``cpy_ready``   in    16      clk       egress can accept
``reg_clk``     in    1                 register clock, 100 MHz
``reg_rst_n``   in    1       async     register-port reset, active low
``reg_req``     in    1       reg_clk   request
``reg_wr``      in    1       reg_clk   1: write, 0: read
``reg_addr``    in    16      reg_clk   word address
``reg_wdata``   in    32      reg_clk   write data
``reg_ack``     out   1       reg_clk   acknowledge
``reg_rdata``   out   32      reg_clk   read data, valid while ``reg_ack`` is 1
``scan_en``     in    1                 scan shift enable
``test_mode``   in    1                 test mode
``scan_in``     in    18                scan chain inputs
``scan_out``    out   18                scan chain outputs
=============== ===== ======= ========= ===================================

Both valid/ready interfaces transfer at a rising edge of ``clk`` where valid and
ready are both 1. ``fab_ready`` does not depend on ``fab_valid`` or
``fab_desc``. ``cpy_valid`` of a lane, once 1, stays 1 with ``cpy_data``
unchanged until the copy transfers. The only exception is the core reset, which
clears ``cpy_valid``. ``cpy_valid`` never depends on ``cpy_ready``. The fabric
may change ``fab_valid`` and ``fab_desc`` at any edge, and only a transfer is
taken.

A link-state update is taken at every rising edge of ``clk`` with ``lnk_valid``
at 1 while the core is out of reset. It sets (``lnk_down`` = 1) or clears bit
``lnk_lag`` of the remote-down vector in every slice, in the same cycle in all
slices. A descriptor accepted at a later edge than an update sees the new
state, and one accepted at the same edge or before may see either.

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at
1, ``rst_n`` and ``reg_rst_n`` take the place of their synchronizers' outputs
ahead of the two retiming flops of each reset, so a reset acts two edges after
its pin (it enters as in ``func`` and ends two edges sooner). In capture cycles
the resets are what chains 0 and 1 hold in those flops. ``scan_en`` is the shift enable of every chain and the
test enable of every clock gate. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``: chain 0 holds the top's ``clk`` flops, chain 1 its
``reg_clk`` flops, and chains ``2+2s`` and ``3+2s`` those of slice ``s``.
In the RTL, before scan insertion, ``scan_out`` is 0.

The SRAM contents are not kept through scan shift in revisions A to D. In
revisions A to C every macro clock pin takes the core clock, and in revision D
each memory's clock gate ties its test enable low and takes the wrapper's
enable, which shifting flops drive. A macro is therefore clocked, and can be
written, in shift cycles, so software must load the tables again after a scan
test. The three-lane derivative holds every memory gate closed while
``scan_en`` is 1 (section Three-lane derivative).

Throughput
----------

The intake accepts one descriptor every cycle while every slice has a credit.
Each slice issues up to ``LANES`` entries of one descriptor a cycle, so a
descriptor with ``n`` entries in a slice holds that slice's issue stage for
``max(1, ceil(n / LANES))`` cycles. With no more entries of a group in a slice
than it has lanes, and every ``cpy_ready`` at 1, the block takes one descriptor
a cycle indefinitely. A group with four LAG entries in every slice is taken
every second cycle with two lanes (500 descriptors in 1,000 cycles). Each lane
sends one copy a cycle while its ``cpy_ready`` is 1 and it has copies.

Latency
-------

Latency is counted from the rising edge at which a descriptor transfers at the
fabric port (edge 0) to the edge at which its copy transfers at a copy port with
``cpy_ready`` at 1. Into an idle block with ``cpy_ready`` held at 1, the copies
of a descriptor's first issue group in a slice transfer at edge 11 and those of
the second issue group at edge 12. A group of up to four entries in a slice that
lies in one list row therefore gives every copy within 12 cycles. Each further
issue group takes one more cycle, and crossing a row takes none.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester sets
``reg_wr``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
them until ``reg_ack`` rises. The block raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls.
It then lowers ``reg_ack`` and ``reg_rdata`` returns to 0. A new request may
rise once ``reg_ack`` is 0. Every access is acknowledged, including one to an
unused address (which reads 0 and ignores writes). An access normally takes
about 6 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.

No access waits on a credit. A table command is acknowledged as soon as it is
taken, and its progress is read in ``TBL_STATUS``. A slice whose egress has
stopped can therefore always be reached.

Address map (word addresses):

=================== ==============================================
Address             Block
=================== ==============================================
``0x0000-0x00FF``   top registers
``0x1s00-0x1sFF``   registers of slice ``s`` (``s`` = 0 to 7)
``0x1800-0x18FF``   all slices: a write goes to every slice, a
                    read returns slice 0's register
=================== ==============================================

Top registers:

======== =============== ===== =============================================
Address  Name            Acc   Contents
======== =============== ===== =============================================
0x0000   ``ID``          R     ``0x4D524531``
0x0001   ``STATUS``      R     bit 0: core out of reset and group tables
                               cleared
0x0002   ``DESC_COUNT``  R     descriptors accepted, modulo 2^32
0x0003   ``DROP_COUNT``  R     descriptors dropped for their group number
0x0010   ``TBL_DATA0``   RW    staged word 0 (row bits 31:0)
0x0011   ``TBL_DATA1``   RW    staged word 1 (row bits 63:32)
0x0012   ``TBL_DATA2``   RW    staged word 2 (row bits 95:64)
0x0013   ``TBL_DATA3``   RW    staged word 3 (row bits 127:96)
0x0014   ``TBL_CMD``     RW    table command, below
0x0015   ``TBL_STATUS``  RW    command status, below
======== =============== ===== =============================================

Counters reset to 0 with the core and wrap. A read returns the count at some
cycle between the rise of ``reg_req`` and the rise of ``reg_ack``.

``TBL_CMD`` fields:

======== ============ ==========================================================
Bits     Field        Meaning
======== ============ ==========================================================
0        ``read``     1: read a row into the staging words, 0: write the staged
                      row
2:1      ``table``    0 group table, 1 list, 2 LAG-member table, 3 DF table
11:3     ``row``      row (0 to 511 for group table and list, 0 to 255 for
                      the lane tables, where bit 11 is ignored)
19:12    ``slices``   write: the slices whose group table or list is written
                      (lane tables are written in every slice and lane
                      whatever this holds)
22:20    ``slice``    read: the slice that is read
24:23    ``lane``     read of a lane table: the lane that is read, below
                      ``LANES``
======== ============ ==========================================================

Reading ``TBL_CMD`` returns the last command taken.

``TBL_STATUS`` bits (a write of any value clears bits 2 to 4; ``lost`` survives
the core reset so that it can report a lost command, and its value at power-up is
undefined until software first writes ``TBL_STATUS``):

====== ================ ==========================================================
Bit    Name             Meaning
====== ================ ==========================================================
0      ``busy``         a command is in progress
1      ``done``         the last command taken has completed
2      ``refused``      a command or a staging write came while ``busy``
3      ``incomplete``   a write command came with a staged word missing
4      ``lost``         a command was cleared by a core reset
11:8   ``staged``       one flag a staging word, set by a write to ``TBL_DATAn``
====== ================ ==========================================================

Staging words are held in every slice. A write to ``TBL_DATAn`` goes to all
slices and sets ``staged[n]``. A core reset clears the staging flags,
``TBL_CMD`` and every other ``TBL_STATUS`` bit. A table read clears all four
flags and loads the read row into the staging words of the slice that was
read, where ``TBL_DATAn`` reads return them. A group-table read loads words 2
and 3 with 0. A write command leaves the staging words and their flags as they
are. While ``busy`` is 1, reads of ``TBL_DATAn`` are allowed and writes are
refused.

A write command needs ``staged[1:0]`` for the group table and ``staged[3:0]``
for the other tables. A write command with a needed flag at 0 leaves every
table unchanged, sets ``incomplete`` and is acknowledged. It is not taken, so
``TBL_CMD`` and ``done`` keep their values. A command written
while ``busy`` is 1 is refused and leaves ``TBL_CMD`` unchanged. Otherwise the
command sets ``busy``, clears ``done`` and enters the descriptor stream as a
token behind the descriptors accepted before it. From the cycle the command is
taken until its token has entered the spine, ``fab_ready`` is 0. The token takes one queue entry
and one credit in every slice, like a descriptor. Each slice applies it when it
passes that table's read stage. A write is applied to every slice it names,
and to every lane for the lane tables. ``busy`` falls and ``done`` rises once
every slice has applied the token.

Ordering of table writes and lookups: every descriptor accepted before the
command sees the old row in every slice, and every descriptor accepted after
the write command has been acknowledged sees the new row, in all four tables.
A descriptor accepted while the command is being taken may see either (the
order is free).

Slice registers (at ``0x1s00`` plus the offset):

======== =================== ===== =============================================
Offset   Name                Acc   Contents
======== =================== ===== =============================================
0x00     ``CTRL``            RW    bit 0 ``enable`` (reset 0), bit 1
                                   ``discard`` (reset 0), bit 2 ``prune``
                                   (reset 0, revisions B and C, below; in
                                   revision A it reads 0 and a write to it is
                                   ignored), bit 3 ``keep_ports`` (reset 0,
                                   revision C only, below; in revisions A
                                   and B it reads 0 and a write to it is
                                   ignored), other bits read 0 and are
                                   written as 0
0x01     ``SLICE_STATUS``    R     bit 0: group-table clear finished, bit 1:
                                   input queue empty, bit 2: no copy held,
                                   bits 7:4 input-queue occupancy
0x02     ``COPY_COUNT``      R     copies transferred, modulo 2^32
0x03     ``DISCARD_COUNT``   R     copies dropped by ``discard``
0x04     ``DESC_COUNT``      R     descriptors and tokens taken by the walker
0x08-0F  ``RDOWN0-7``        RW    remote-down vector, LAGs ``32w`` to
                                   ``32w+31`` in ``RDOWNw``
0x10-13  ``STAGE0-3``        \-    staging words, written and read only
                                   by the top's table command logic
======== =================== ===== =============================================

Software accesses to slice offsets ``0x10`` to ``0x1F`` read 0 and are ignored,
because only the table command logic of the top may change the staging words.
Control accesses are not ordered against the descriptor stream: a change of
``enable`` or ``discard`` acts on the descriptors and copies that the slice
handles from about two cycles after the write reaches it.

Source-member pruning
---------------------

The block ships in three revisions. Revision A is the design as frozen,
revision B adds source-member pruning to every copy lane, and revision C adds
the choice to keep copies from port entries (``keep_ports``, below).
Everything else in this document holds for all three, and what this section
says of revision B holds for revision C, except that ``keep_ports`` at 1 keeps
the copies of port entries (below). In revision A, ``CTRL`` bit 2 reads 0, a
write to it is ignored and no copy is ever pruned.

In revisions B and C, ``CTRL`` bit 2 (``prune``) is read and written like the other
``CTRL`` bits and is 0 after a core reset. While it is 0 the slice behaves
exactly as revision A. While it is 1, a lane drops a copy whose card port
equals the descriptor's source port. The comparison takes the whole 8-bit
source field: the copy is dropped when ``source[7]`` is 0 and
``source[6:0]`` equals the copy's card port ``{slice, port}``. Since a slice
only emits copies for its own pipe, this means ``source[6:4]`` equals the slice
number and ``source[3:0]`` equals the copy's ``port``. A source with bit 7 set
names no card port, so it never prunes a copy.

The block cannot tell where a packet entered the line card, so it takes
``source[6:0]`` as a port of this card whenever ``source[7]`` is 0. The sender
of the descriptor must therefore set ``source[7]`` for a packet that entered on
another line card or whose source port is unknown. Otherwise a slice with
``prune`` at 1 drops the local copy on the card port of the same number, and no
counter shows it.

The rule applies to every copy that the copy rules above would emit, from a LAG
entry (the chosen member) and from a port entry alike. While ``prune`` is 1 and
``source`` names a port of this card, no copy leaves on that port, whatever kind
of entry names it. A group that lists the source port as a port entry on
purpose therefore loses that copy. A LAG whose chosen member is the source port
gives no copy, and the lane does not pick another member.

A pruned copy is handled as if its entry had given no copy:

* it is never offered on ``cpy_valid`` and takes no transfer;
* its lane has nothing to send in that issue group, and the group is done once
  the copies of the other lanes have transferred. A lane whose copy was pruned
  still waits for them, so a copy of a later issue group is never offered
  before every copy of an earlier one has transferred;
* an issue group whose copies are all pruned is never offered and does not
  hold the copy ports, so with every ``cpy_ready`` at 0 and no copy held the
  slice goes on taking such groups at its full rate;
* the order of the remaining copies is unchanged, and they transfer with the
  latency and throughput given above;
* it is not counted in ``COPY_COUNT`` or ``DISCARD_COUNT`` (no counter counts
  pruned copies);
* credits are unaffected, because the slice returns a credit when its walker
  takes the entry, before any copy is formed.

A pruned copy is not the same as an empty list entry at every cycle. An issue
group is judged at its member pick, after it has been issued, so an issue group
whose copies will all be pruned needs a place in the slice like any other
(see below), where an issue group of empty entries takes none. Under backpressure the
two can therefore differ by a few cycles at ``crd_return`` and ``fab_ready``.

Example: slice 2 with ``prune`` at 1 walks a group whose first entry is a port
entry for card port 0x25 and whose second is a LAG entry whose chosen member
is card port 0x21, for a descriptor with source 0x21. Lane 0 sends a copy with
``port`` 5 and lane 1 sends nothing. With source 0xA1 both copies are sent.

Copies held behind a stopped copy port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice issues an entry only while it has room for every issue group in its
lanes. With its copy ports stopped, a slice holds at most six issue groups that
have copies: one in its copy output registers and five behind it. Once five are
waiting it issues nothing, not even an issue group of empty entries, a
descriptor without entries or a token, until a group leaves, and this holds
for entries whose copies would all be pruned, because they are judged only after issue.
Such entries wait in the walker and the input queue like any other, so the
slice's credits run out and ``fab_ready`` falls. For example, with both lanes
of slice 2 stopped and ``prune`` at 1, ten descriptors that each give one copy
in slice 2 followed by descriptors whose copies are all pruned leave the first
six copies held and the input queue full (``SLICE_STATUS`` bits 7:4 read 8).

Every held issue group has passed its member pick and keeps the outcome it had
there, however long it waits.

Changing ``prune`` while descriptors are in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane applies the value of ``prune`` that it sees at its member pick, the
register that a copy passes one edge before it can enter the copy output
register (edge 9 for the first issue group and edge 10 for the second, in an
idle block). A copy that has passed the member pick keeps its outcome, however
long it waits.

At the slice ports, a ``CTRL`` write taken at edge W (``ctl_valid`` at 1)
changes ``CTRL`` at edge W+1. Member picks at edge W+1 or earlier use the old
value of ``prune``, and those at edge W+2 or later the new value. In a slice
with an empty input queue and no copy held, a descriptor taken from the spine
at edge S (``spn_valid`` at 1) is walked with the value of ``enable`` in force
at edge S+2, so a write at edge S or earlier enables it and a write at edge
S+1 or later does not. Its first issue group has its member pick at edge S+7
and its second at edge S+8, and the first copies are offered after edge S+8.

A descriptor is therefore walked at least five edges before its member pick.
A single write that sets ``enable`` and ``prune`` together (``CTRL`` from 0x0
to 0x5) never lets a copy of the source port leave: every descriptor walked
with the new ``enable`` has its member pick with the new ``prune``.

At ``mre_top``, the write reaches every addressed slice after ``reg_req``
rises and before ``reg_ack`` rises. Every copy of a descriptor accepted after
``reg_ack`` has risen follows the new value. Every copy that is held in its
slice when ``reg_req`` rises follows the old value: those offered on
``cpy_valid`` and those of the issue groups held behind them (see above). Any
other copy may go either way, each copy on its own, so two copies of one
descriptor can differ. Edges here are rising edges of ``clk``, and ``reg_req``
is taken to rise at the first edge that sees it at 1. In a block where no
descriptor waits in a queue (``cpy_ready`` held at 1, and each slice's entries
of a group in one issue group and one list row), the copies that may go either
way are those of descriptors accepted from 10 edges before ``reg_req`` rises
until ``reg_ack`` rises.

For example, with both lanes of slice 2 stopped and six issue groups held as
above, ``prune`` is cleared and the lanes are released. The six held groups
leave with the outcome they had under ``prune`` at 1, and the descriptors behind
them follow ``prune`` at 0.

Other registers and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` holds ``enable`` and ``discard`` beside ``prune`` (and, in revision
C, ``keep_ports``). A write through the all-slices window sets all of them in
every slice, and a read there returns slice 0's value. Where the slices'
``enable`` or ``discard`` differ, ``prune`` and ``keep_ports`` are therefore set
by a read-modify-write of each slice's own ``CTRL``.

A ``CTRL`` write that a register-port reset abandons takes effect, if at all,
before the first request after that reset is performed, so a read of ``CTRL``
after the reset returns the value in force.

``ID`` is the same in all three revisions. Software tells them apart by a
probe of one slice's own ``CTRL`` while that slice has ``enable`` at 0 and
``SLICE_STATUS`` bits 1 and 2 at 1, for example after a core reset and before
the slice is first enabled. It reads ``CTRL``, writes 0xC, reads it back and
at once writes the first value back. The second read gives 0x0 in revision A,
0x4 in revision B and 0xC in revision C. Until the write-back, a
read-modify-write that sets only ``enable`` would turn pruning on in that slice
alone.

A core reset between the probe's write and its read also gives 0x0, and a
register-port reset that abandons the write before it takes effect gives the
first value. Software therefore repeats the probe once when it reads anything
but 0x4 or 0xC. The probe must not overlap another write of that ``CTRL``,
which includes a write through the all-slices window. On a slice with
``enable`` at 1 the probe drops every descriptor walked before the write-back,
and prunes a copy of the source port that was walked before the probe but
picked after it, so it is not used there.

Keeping port entries (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B prunes a copy from a port entry that names the source port as well
as a chosen LAG member equal to it. Revision C lets software choose with
``CTRL`` bit 3 (``keep_ports``). With it at 1, revision C prunes chosen LAG
members only, which is the requirements' reading of the chosen port at the
member pick; with it at 0, it prunes as revision B.

* While ``keep_ports`` is 0, the slice behaves exactly as revision B, whatever
  ``prune`` is.
* While ``prune`` is 0, ``keep_ports`` has no effect and no copy is pruned.
* While ``prune`` and ``keep_ports`` are both 1, a copy from a port entry is
  never pruned, and a copy from a LAG entry is pruned when its chosen member
  equals the source port, by the comparison of revision B (``source[7]`` at 0
  and ``source[6:0]`` equal to the chosen member's card port). The lane still
  does not pick another member.

Everything else said of a pruned copy above holds unchanged: what the issue
group, the order, the counters and the credits see, the room a slice needs, and
that a held issue group keeps the outcome it had at its member pick.

A lane reads ``keep_ports`` at its member pick, the same register at which it
reads ``prune``. A copy from a port entry passes that register too and is
judged there, not at issue. A ``CTRL`` write taken at the slice ports at edge
W changes ``keep_ports`` at edge W+1, as it changes ``prune``, so member picks
at edge W+1 or earlier use the old value and those at edge W+2 or later the new
one, for both bits in the same write. At ``mre_top`` the rule for ``prune`` above
holds for ``keep_ports`` too, and a single write that changes both (``CTRL``
from 0x1 to 0xD, or from 0x5 to 0x9) never lets a member pick see one bit new
and the other old. From 0x1 to 0xD, for example, no pick drops a port-entry
copy.

Example: slice 2 with ``prune`` and ``keep_ports`` at 1 walks a group whose
first entry is a port entry for card port 0x21 and whose second is a LAG entry
whose chosen member is card port 0x21, for a descriptor with source 0x21. Lane
0 sends a copy with ``port`` 1 and lane 1 sends nothing. With ``keep_ports`` at
0 (revision B's behaviour) neither lane sends a copy, and with source 0xA1 both
send one.

Remote-down vector
------------------

The vector has one bit for each LAG in every slice. It is all 0 (all up) after a
core reset, and updates that arrive during a core reset are lost. Each LAG also
has an ``updated`` flag, cleared by the core reset and set by a link-state
update of that LAG. A software write of ``RDOWNw`` writes only the bits of LAGs
whose ``updated`` flag is 0, so that a restore after a reset never undoes a
newer link-state update. A link-state update and a software write of the same
LAG in the same cycle leave the update's value. Software restores the vector
after a core reset by writing ``RDOWN0-7`` through the all-slices window.

Flow control and discard
------------------------

The intake holds one credit counter for each slice, set to the slice's input
queue depth of 8. A descriptor or token is sent only when every counter is above
0, and takes one credit from each. A slice returns a credit when its walker takes
the entry from its queue. After a core reset the counters are 0; each slice
returns its 8 credits once its group-table clear has finished.

With ``discard`` at 1, a copy already offered on a lane (``cpy_valid`` at 1)
stays offered until it transfers, and every copy behind it is dropped and
counted, so the slice's queue drains whatever ``cpy_ready`` holds. Setting
``discard`` back to 0 resumes normal sending with the next copy that has not
been dropped. With ``discard`` at 1 the intake keeps the rates of section
Throughput, whatever the slice's ``cpy_ready`` holds.

This holds for revision D and the three-lane derivative. In revisions A to C
an issue group that reaches the group FIFO while ``discard`` is 1 holds a place
there for one cycle before it is dropped, so such a slice can fall short of the
rates of section Throughput by up to one issue cycle in six.

Resets
------

Both resets are asynchronous at their pins and act on their own domain.

The core reset ``rst_n``:

* asserts in the top at the third or fourth rising edge of ``clk`` after
  ``rst_n`` falls (the synchronizer asserts at once, and two plain flops then
  retime it), reaches every slice a fixed number of cycles later in the same
  cycle, and ends within 8 edges after ``rst_n`` rises;
* sets ``fab_ready`` to 0 at the edge where it asserts in the top, and
  ``cpy_valid`` to 0 three edges later (at the sixth or seventh edge after
  ``rst_n`` falls: one edge to the spine register, one to the slice's reset
  register and one to the copy output registers), and loses every descriptor,
  token and copy in the block (descriptors accepted in the three cycles before
  the core reset asserts are lost);
* clears the group tables (256 cycles after it ends, during which
  ``fab_ready`` stays 0), the remote-down vector, the ``updated`` flags, the
  counters, ``CTRL``, the staging flags and a table command in progress (which
  sets ``lost``). The list, LAG-member and DF tables keep their contents. A
  lost write may have been applied in some slices and lanes and not in others,
  so software writes that row again;
* leaves the register port running. A request that is not yet acknowledged
  when the core reset asserts, or that arrives during it, waits and is
  performed after the core reset ends. A write may therefore take effect twice,
  which leaves every register as one write would. The register side learns of
  the core reset through a synchronizer, so an access acknowledged less than
  40 ns (four ``reg_clk`` periods) after ``rst_n`` falls may still carry the
  answer of an access performed before the reset (the outcome is free there).
  Every later acknowledge answers an access performed after the core reset
  ends.

The register-port reset ``reg_rst_n`` clears the register side: ``reg_ack``
and ``reg_rdata`` are 0 from the fourth rising edge of ``reg_clk`` after
``reg_rst_n`` falls (a synchronizer and two retiming flops, as for the core),
and ``reg_req`` is ignored until the reset ends. A ``reg_req`` still at 1 then
is taken as a new request.
A request abandoned by it may or may not have taken effect in the core (the
outcome is free), and its answer is dropped. Traffic and the core are not
affected.

A reset must be held low for at least 30 ns (three ``reg_clk`` periods), so that
both clocks see it and the other domain learns of it through its synchronizer.
The first request may rise at the first ``reg_clk`` edge after ``reg_rst_n``
rises. ``fab_ready`` rises by itself once the core is ready.

Ports of ``mre_slice``
----------------------

The slice is placed eight times. Its ports, all on ``clk``:

================ ===== ======= ===================================================
Port             Dir   Width   Use
================ ===== ======= ===================================================
``clk``          in    1       core clock
``rst``          in    1       synchronous core reset, active high
``slice_id``     in    3       slice number, tied at the top
``spn_valid``    in    1       spine entry valid
``spn_token``    in    1       1: table token, 0: descriptor
``spn_data``     in    96      descriptor, or token fields
``crd_return``   out   1       one credit returned
``tok_done``     out   1       a token has been applied in this slice
``lst_valid``    in    1       link-state update
``lst_lag``      in    8       LAG of the update
``lst_down``     in    1       new state
``ctl_valid``    in    1       control access to this slice
``ctl_write``    in    1       1: write
``ctl_addr``     in    8       register offset
``ctl_wdata``    in    32      write data
``ctl_rvalid``   out   1       access done (reads and writes)
``ctl_rdata``    out   32      read data
``cpy_valid``    out   2       copy valid
``cpy_data``     out   104     copies
``cpy_ready``    in    2       egress can accept
``scan_en``      in    1       shift enable, clock gate test enable
``scan_in``      in    2       scan chain inputs
``scan_out``     out   2       scan chain outputs
================ ===== ======= ===================================================

A token's ``spn_data`` holds ``TBL_CMD`` bits 24:0 in bits 24:0. ``ctl_rvalid``
answers every ``ctl_valid`` two cycles later. ``crd_return`` pulses once for each
entry the walker takes, and eight times after the group-table clear.

Revision D
----------

Revision D is revision C at its ports and registers. It gates the clocks of
its memories and register banks inside the block, and nothing of that can be
seen outside:

* The ports of ``mre_top`` and ``mre_slice``, their widths, clocks, budgets and
  transfer rules are those given above.
* The register map, every field and reset value, and the outcome of every
  access are revision C's, ``CTRL`` bit 3 (``keep_ports``) included.
* In ``func`` the block behaves as revision C cycle for cycle while every
  ``discard`` is 0. For the same inputs, every copy, counter, credit,
  acknowledge and reset outcome comes at the same edge. With ``discard`` at 1
  a slice drops an issue group as it reaches the group FIFO, a cycle before
  revision C would, so it keeps the rates of section Throughput (section Flow
  control and discard). The same copies are sent and dropped.

A testbench written for revision C therefore runs on revision D unchanged and
must give the same results, except where it times a slice with ``discard`` at
1. The revision probe (section Other registers and
resets) reads 0xC on revision D as on revision C, and ``ID`` is the same, so
software cannot tell the two apart and has no need to. The 18 scan chains keep
their ports and clocks. They are stitched by location, so the order of the
flops in each chain is revision D's own.

Three-lane derivative
---------------------

The three-lane derivative is revision D with three copy lanes in every slice
(``LANES`` = 3), for a line card whose egress pipes take three copies a cycle.
It is a part of its own with its own outline and pins, not a drop-in for
revision D. Only its copy ports change width:

=============== ===== ======= ========= ===================================
Port            Dir   Width   Clock     Use
=============== ===== ======= ========= ===================================
``cpy_valid``   out   24      ``clk``   copy valid, one per lane
``cpy_data``    out   1,248   ``clk``   copies, 52 bits a lane
``cpy_ready``   in    24      ``clk``   egress can accept, one per lane
=============== ===== ======= ========= ===================================

Lane ``l`` of slice ``s`` is copy port ``3*s+l``, and its copy is
``cpy_data[52*(3*s+l)+51 : 52*(3*s+l)]``. A slice (section Ports of
``mre_slice``) has ``cpy_valid[2:0]``, ``cpy_data[155:0]`` and
``cpy_ready[2:0]``. Every other port, clock, budget and transfer rule is
revision D's.

The register map, every field, reset value and access outcome are revision
C's. A write to the LAG-member or DF table goes to every lane of the slices
it writes, now three, and a table read names the lane to read in ``TBL_CMD``
bits 24:23, which take 0 to 2. ``CTRL``, the counters and ``keep_ports``
behave as in revision C. The revision probe reads 0xC and software tells the
derivative by the width of its copy ports, which the line card fixes.

Each slice issues up to three entries of one descriptor a cycle, so a
descriptor with ``n`` entries in a slice holds its issue stage for
``max(1, ceil(n / 3))`` cycles, at every position of its first entry in a list
row and with no idle cycle between descriptors. An issue group never mixes
descriptors, because the group FIFO keeps the descriptors' order on every
egress port. A lane therefore idles in the last issue cycle of a list whose
entries in the slice are not a multiple of three. We read the requirement that
each slice sustains one copy per lane per cycle on long lists that fill the
lanes, as the released bench does at two lanes with 16-entry lists. The bench
measures the lane figure on lists of 24 entries started at each of the four
positions in a row, and takes the lowest lane over them:

==================================== ========== ======================================
Figure                               Goal       Lists
==================================== ========== ======================================
``lane_copies_per_kcycle``           1,000      24 entries, lowest lane over the four
                                                start positions
``lane_copies_16_per_kcycle``        reported   the released 16 entries, six issue
                                                cycles a list, so lanes 1 and 2 send
                                                5 copies in 6 cycles (833)
==================================== ========== ======================================

Packing the next descriptor's first entries into idle lanes would win the 16-entry
figure back, but two copies for one egress port could then leave in the same
cycle on two lanes, which this interface leaves unordered, so the derivative
keeps revision D's order rule.

Every memory clock gate of the derivative is held closed while ``scan_en`` is
1, so no SRAM clock pin toggles during shift. In capture cycles (``scan_en``
at 0) the memories are clocked as in functional use, with enables, addresses
and data from the scan flops, so a test with capture cycles can still write
them, and software loads the tables again after any scan test.
