Mosbach-MRE plan
================

Mosbach-MRE is the egress multicast replication engine of the line card. The
fabric delivers one multicast descriptor per line card, and the engine expands
it into the local copies for the card's eight egress pipes. The top registers
each descriptor at its north edge and sends it over a pipelined spine to eight
identical slices, one for each pipe. Each slice looks up the group, walks the
group's replication list, resolves LAG entries in its copy lanes and sends the
copies that belong to its own pipe out of its south edge. The block is built in
ASAP7 for a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers, including the copy rules and the
outcome where requests meet, is specified in Mosbach-MRE interface. This
document describes the structure behind those ports, the floorplan and the
clocking. Every size and delay in it is an estimate of the plan and will be
redone from the first synthesis.

Levels and names
----------------

The design has two levels. ``mre_slice`` is a hardened partition and is placed
eight times, as ``u_slice_0`` to ``u_slice_7``. Slice ``s`` serves egress pipe
``s`` and gets its number on the ``slice_id`` pins, tied at the top.
``mre_top`` holds the fabric intake, the link-state input, the register port,
the spine, the reset synchronizers and the eight slice instances. Each level has
its own sign-off configuration under ``signoff/``.

The lane count ``LANES`` is set in the package ``mre_pkg`` and is 2. A slice has
4 + 2 x ``LANES`` macros, so the block has 8 x 8 = 64. The requirements accept
1 to 3 lanes, but neither neighbour of 2 fits this plan as drawn:

* One lane would issue a four-entry group in four issue groups, and the last
  copy would transfer at edge 14, over the latency limit of 12.
* Three lanes need six lane macros in one row, 6 x 16.72 + 3 x 14 = 142 um
  against a slice about 97 um wide, or a second row that makes the outline
  about 2.3:1, and 80 macros in all.

A change of ``LANES`` after the first synthesis therefore comes with a redrawn
floorplan and outline before the outline is locked.

Clocks and modes
----------------

============= ============= ============ ============= ==========================
Clock         Port          ``func``     ``shift``     Domain
============= ============= ============ ============= ==========================
``clk``       ``clk``       1.0 ns       10 ns         core, top and slices
``reg_clk``   ``reg_clk``   10 ns        10 ns         register port, top only
============= ============= ============ ============= ==========================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. Setup uncertainty is 30 ps
and hold uncertainty 8 ps for both clocks in both modes.

``reg_clk`` is asynchronous to ``clk``. Every bit that crosses goes through the
two-flop synchronizer wrapper ``mre_sync``, or is data held stable behind such a
synchronized bit. The crossing paths, and the paths from the asynchronous reset
pins to their synchronizers, are constrained with a maximum delay of one core
period (1.0 ns) and no hold check instead of a false path, so that the timer
still bounds them. The margin behind that bound is large. Address and write
data are stable before the request flop changes, and the core samples them only
after the request has passed its synchronizer, at least two ``clk`` periods
(2 ns) later. Read data is stable before the core's acknowledge changes, and the
register side loads it only after the acknowledge has passed its own
synchronizer, at least one ``reg_clk`` period (10 ns) later.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low and asynchronous at the pins, and each goes only into a reset synchronizer
of its own domain (``mre_reset_sync``). The synchronizer is built from
``DFFASRHQNx1_ASAP7_75t_R`` flops, so it asserts at once and releases on the
second clock edge. All other flops use a synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset.

The core reset is distributed as follows:

1. The synchronizer output passes through two ordinary ``clk`` flops. Their
   output alone is the core reset of the top. It gates ``fab_ready``, so
   ``fab_ready`` falls on a ``clk`` edge like any other flop output and never
   asynchronously when ``rst_n`` falls.
2. From there the reset travels to the slices beside the spine, through the
   same number of register stages to every slice. All eight slices therefore
   enter and leave reset in the same cycle, which is what lets a link-state
   update or a table token act on all slices in the same cycle.
3. With ``test_mode`` at 1, a multiplexer ahead of each pair of retiming flops
   puts ``rst_n`` (or ``reg_rst_n`` on the register side) in place of the
   synchronizer's output, so that a tester controls both resets and the
   retiming flops are still tested. A reset then acts two edges after its pin,
   entering as in ``func`` and ending two edges sooner, and in capture cycles
   the resets are what chains 0 and 1 hold in the retiming flops. In ``func``
   the multiplexers are held by case analysis on ``test_mode``.

The retiming flops add two ``clk`` cycles to the entry into and the exit from
reset. The minimum reset length in Mosbach-MRE interface, section Resets,
includes them and is set by the slower clock. A core reset of three ``reg_clk``
periods (30 ns) spans at least three ``reg_clk`` edges, so the register side
samples the synchronized "core in reset" state cleanly at least twice and
cannot miss it. The same length held on ``reg_rst_n`` gives every ``reg_clk``
flop at least two reset edges, and it is 30 core cycles long, so the core learns
of it through its own synchronizer. The retiming and slice stages take only a
few ``clk`` cycles of the 30.

After the core reset ends, each slice clears its group tables by writing zero
(no entries) to all 256 rows of both group macros in 256 cycles. The intake's
credit counters reset to zero, and each slice returns its eight credits when its
clear is finished, so ``fab_ready`` stays low until every slice can take a
descriptor. What each reset clears and keeps, and the outcome of an access that
meets a reset, are given in Mosbach-MRE interface, section Resets.

Memories
--------

Every memory is one of the kit's single-port FakeRAM macros behind a wrapper.
A read returns data one cycle after the address. The output is unknown after a
cycle with ``ce_in`` low, so every consumer qualifies the read data with a valid
bit of its own.

=============================== ============================================= ========================
Table                           Contents                                      Macros per slice
=============================== ============================================= ========================
Group table                     1,024 groups, two entries a row, 512 rows     2 x ``fakeram_256x64``
Replication list                2,048 entries, four a row, 512 rows           2 x ``fakeram_256x128``
LAG-member table, in each lane  256 LAGs of 16 members                        1 x ``fakeram_256x128``
DF table, in each lane          256 LAGs, primary and fallback masks          1 x ``fakeram_256x128``
=============================== ============================================= ========================

The row formats are in Mosbach-MRE interface, section Formats. The group table
and the list are separate in every slice, so software programs each slice with
the entries that can give a copy in its pipe. The group entry holds an 11-bit
start entry, so a list may begin anywhere in a row and the 2,048 entries serve
all 1,024 groups. Software keeps a list of up to four entries inside one row.
The LAG-member and DF tables hold the same contents in every lane of every
slice, and one write reaches all of them.

The kit's simulation model of FakeRAM ORs each write into the old row and starts
at unknown. A group rewritten from two entries to one would then read three, and
a group that was never written would drive an unknown list address. We keep our
own model of each macro with a plain overwrite and the kit's read timing, and
name it as the macro's model for sign-off. The testbench writes over a written
row to check it.

The kit's timing view of the macros is a single typical corner (0.7 V, 25 C),
with 218 ps from clock to read data and 50 ps of setup. Sign-off times a view
of this kind with a 10% derate, which gives 240 ps. The kit's flops are about
1.45 times slower at SS than at the typical corner (``DFFHQNx1``, 94 ps against
65 ps), so the budgets below carry 320 ps for a macro read. All macro figures are
estimates on that account.

Pipeline
--------

Latency is counted from the edge at which a descriptor transfers at the fabric
port to the edge at which its copy transfers at a copy port with ``cpy_ready``
high. Edge 0 is the fabric transfer.

===== ======= ======================================================================
Edge  Level   Register or access
===== ======= ======================================================================
0     top     intake register at the north pins
1     top     spine register, one for each half of the block
2     slice   input register, head of the input queue
3     slice   group table read
4     slice   list read, addressed straight from the group table's read data, and
              the group entry register
5     slice   list row register, part of the two-row issue window
6     slice   LAG-member and DF reads, addressed from the issue select
7     lane    DF bit (mask select by bucket and remote-down) and live-member count
8     lane    scaled index (member hash times live count)
9     lane    chosen member
10    slice   copy output registers at the south pins
11    port    first copy transfers
===== ======= ======================================================================

The copies of a descriptor's first issue group in a slice transfer at edge 11,
and those of the second issue group at edge 12. With two lanes, a group of up
to four entries in a slice that lies in one list row fits in two issue groups,
so every copy transfers within 12 cycles. This is how we read the latency limit
of the requirements. Entries beyond the fourth, and a list that crosses a row,
add a cycle for each further issue group or row.

For example, take a group whose list in slice 2 holds three LAG entries and
whose list in slice 5 holds one port entry. Slice 2 issues entries 0 and 1 to
lanes 0 and 1 at edge 6 and entry 2 to lane 0 at edge 7, so their copies, where
slice 2 owns the chosen member, transfer at edges 11 and 12. Slice 5 sends its
port copy at edge 11.

Reaching 12 costs the path from the group table's read data to the list address
(edge 3 to 4), which has no register in it. The group macros sit directly above
the list macros to keep that path short.

A plain port entry passes the lane stages unchanged, so all copies of a slice
leave in issue order. When a slice emits a copy is given in Mosbach-MRE
interface, section Copy rules. Every slice resolves a LAG entry in the same way,
so only the slice that owns the chosen member sends it.

Issue, lanes and flow control
-----------------------------

The walker reads one list row per cycle into a two-row window. The issue stage
sends up to ``LANES`` entries of one descriptor per cycle, entry ``i`` of the
walk to lane ``i mod LANES``, starting at the group's start entry and crossing
row boundaries within the descriptor. The two-row window matters for a list
that starts in the middle of a row, which would otherwise leave lanes idle at
each row boundary.

The lanes are pipelines without stalls. Their results enter a group FIFO, which
has one slot for each lane in each issue group and a sent bit for each slot. A
lane drops its valid after its own transfer and sets its sent bit, so a copy
transfers once even when the other lane of its group is held. The group leaves
the FIFO when every lane has sent its copy or had none. The copies of one issue
group therefore leave before any copy of the next, which keeps the order of
descriptors on every egress port. The issue stage sends only while the FIFO has
room for every group in flight between the issue select and the FIFO.

The intake holds a credit counter for each slice, set to the slice's input queue
depth of 8. A descriptor is sent only when all eight counters are above zero,
and a slice returns a credit when its walker takes the entry. The round trip is
five cycles. A descriptor taken at edge 0 uses its credit then, reaches the
queue at edge 2 and is taken by the walker at edge 3. The credit is registered
in the slice at edge 3 and in the top at edge 4, and it is counted again at
edge 5. A queue of 8 covers that with three entries to spare, so credits alone
never hold back one descriptor per cycle.

Throughput
~~~~~~~~~~

A lane reads its single-port LAG-member and DF macros once per cycle, so a
slice resolves at most ``LANES`` entries per cycle. We read the throughput
target of the requirements, which says that throughput scales with the lane
count, as follows:

* The block accepts one descriptor per cycle while no slice holds more of a
  group's entries than it has lanes, and each lane sends one copy per cycle
  while its ``cpy_ready`` is high.
* Beyond that, a slice takes ``LANES`` entries per cycle. A group with four LAG
  entries in every slice is accepted every second cycle with two lanes, which
  is 500 descriptors in 1,000 cycles.

No arrangement of one single-port table pair per lane reaches four LAG
resolutions per cycle in a slice with two lanes, so this bound is stated
beside the target wherever the target is reported.

Discard
~~~~~~~

A lane holds ``cpy_valid`` and ``cpy_data`` until its copy transfers, and only
the core reset clears them. Setting a slice's ``discard`` bit therefore leaves a
copy that is already offered in place until it transfers. Every copy behind it
in the lane pipeline, the group FIFO and the input queue is dropped and counted,
so the slice drains whatever ``cpy_ready`` does and returns its credits. This
keeps the rest of the block running when one egress queue manager stops.

An issue group that reaches the group FIFO while ``discard`` is 1 is dropped
there and takes no slot, and its copies are counted in the same cycle as those
of the head group, which the FIFO drops at the same time. A slice can
therefore count up to ``2*LANES`` dropped copies a cycle, and the issue stage
never waits for room while ``discard`` is 1. Revisions A to C push such a group
into a slot and drop it a cycle later. There it counts against the room for
the groups in flight, so with four issue groups in the lanes the issue stage
loses a cycle, and the intake can fall by up to a sixth.

Table tokens and the control field
----------------------------------

Software reaches the tables through the staging words and the table command in
the top. A command enters the descriptor stream as a token behind the
descriptors accepted before it, and takes one queue entry and one credit in
every slice like a descriptor. A write is applied when the token passes the read
stage of its table (edge 3 for the group table, edge 4 for the list and edge 6
for the lane tables). Every descriptor ahead of the token therefore sees the old
row, and every descriptor behind it sees the new row, in every slice.

A table command is acknowledged on the register port as soon as it is taken.
Its progress (busy, done and the error bits) is read in ``TBL_STATUS``, which
like every top register needs no credit. A second command while one is busy is
refused, so a token never waits at the register port for a stopped slice. Each
staging word has a staged flag, which the core reset clears. A write command
that comes without all the words its table needs leaves the table unchanged and
sets ``incomplete``. This stops a command held through a core reset from writing
cleared staging data and reporting it as good.

Slice control and status registers (``CTRL``, counters, ``RDOWN0-7``) are
reached over a control field beside the spine that takes no credit. A slice
answers each control access on ``ctl_rvalid`` two cycles later, and read data
returns on a 32-bit path to the top. Software can therefore still read a slice
whose egress has stopped and set its ``discard`` bit.

Link-state updates have no ready and travel in a field of their own beside the
spine payload, at the same depth to every slice. Each slice updates its 256-bit
remote-down vector on arrival. Each LAG also has an ``updated`` flag, which the
core reset clears and every update sets. A software write of ``RDOWNw`` leaves
LAGs with the flag set unchanged, so a restore after a core reset cannot undo a
newer update, and an update in the same cycle as a software write wins. The
field has the same depth to every slice, so all slices apply an update in the
same cycle.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``. The
request is taken into ``reg_clk`` flops cleared by ``reg_rst_n``, so nothing is
taken while that domain is in reset. Address and data are held while the
request is up and cross to the core as data qualified by a two-flop synchronizer
of the request. The core's acknowledge returns through a two-flop synchronizer,
and the read data is loaded into ``reg_clk`` flops before ``reg_ack`` rises.

Each request carries a one-bit tag, which comes back with its acknowledge, and
an acknowledge with the wrong tag is dropped. Each side sees the other's reset
state through a synchronizer. The core drops the answer to a request that the
register side abandoned in its reset, and a request held while the core is in
reset waits and runs once the core is out of reset. Without the tag, a register
reset in the middle of a slow access would let the old access's acknowledge
complete the next request, which would then never run.

An access takes about six ``reg_clk`` cycles: one to take the request, about
one for the core's synchronizer and the access itself (a slice register needs
two ``clk`` cycles plus the return path), two for the acknowledge synchronizer,
one to load the read data and one to raise ``reg_ack``.

Scan
----

Flops are replaced by ``SDFHx1_ASAP7_75t_R`` after the floorplan and stitched
by location after the first global placement. There are 18 chains, and no chain
mixes clocks, so no lockup latch is needed.

============== ===================================================
Chain          Flops
============== ===================================================
0              top, ``clk``
1              top, ``reg_clk``
``2+2s``       slice ``s``, first of two
``3+2s``       slice ``s``, second of two
============== ===================================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. A slice's flops are
split by location into two chains of about equal length. The flops of the reset
synchronizers and of the ``mre_sync`` synchronizers are left out of the chains.
The two retiming flops of the core reset are ordinary flops and sit in chain 0.
With ``test_mode`` at 1 the reset pins take the place of the synchronizers'
outputs ahead of the retiming flops, so the chains can be loaded and unloaded
whatever the synchronizers hold. In capture cycles the resets are what chains 0
and 1 hold in those flops.

Clock gates and clock trees
---------------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``mre_clock_gate``,
with the test enable tied to ``scan_en`` so that every gated flop shifts. We
gate banks of flops that load together under one enable, such as queue entries,
the list row window and the staging words.

The top's trunk runs along the north strip from the ``clk`` pin at the north
centre to the eight slice clock pins, with equal length to each: a root, two
half buffers and four pair buffers, with a repeater on every trunk wire longer
than 70 um and a buffer of its own above each slice clock pin. It is balanced
against the insertion delay that the slice views give. The top's own registers
hang on a tap beside each pair buffer. The 108 port registers behind the north
inputs and ``fab_ready`` have a tap of their own at their centroid, fed from the
``clk`` pin through a chain of delay stages that puts their mean arrival on the
slices' mean, so that they are balanced among themselves and against the
slices. In revision A's top, the 1.1 GHz grade's and the derivative's, a
``BUFx4`` beside the root buffers the ``clk`` pin and feeds the root and the
port tap's chain, and the ``reg_clk`` pin has one of its own, so that no tree
hangs on a port's wire: fed straight from the port, revision A's root read
61.0 ps at SS (run ``c01``). The spare base and revision D keep their trunk as
released, whose port wire reads under the limit. Each slice builds its own
tree from its clock pin, and the SRAM clock pins hang on the same tree as the
flops. ``reg_clk`` has a small tree of its own at the west end of the north
strip.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay is not charged to them, but the skew between port registers is.
The intake registers and the sixteen sets of copy output registers must
therefore be clocked close together, which the equal-length trunk and the same
position of the output strip in every slice provide.

Clock transition
~~~~~~~~~~~~~~~~

Every mode's SDC at both levels limits the transition on clock paths to 60 ps
(``set_max_transition -clock_path``). That is 6% of the 1 ns period. The
register clock pins are characterized from 5 to 320 ps and the SRAM clock pin
from 9 to 227 ps, so 60 ps keeps every clock pin in the lower quarter of its
tables, where the clock-to-output delay moves little with the slew and the
slow and fast corners track. The shift mode keeps the same limit, because it
uses the same trees. The SRAM clock pin is the heaviest load on a tree (25 fF,
about fifty register clock pins), so each SRAM gets its own ``BUFx12f`` beside
the nearest register of its leaf. A ``BUFx4`` there gave 70.7 ps at the typical
corner (run s04). The trees are built to meet the limit at the slow corner, and
the project's clock slew check reads every pin of every tree at each corner and
mode against the SDC's value, on the parasitics that the level's sign-off run
extracted for that corner. The flow's own extraction gives the vias no
resistance and reads clock slews lower: 58.6 against 61.0 ps at revision A's
trunk root and 51.5 against 61.4 ps on a 103 um tree wire of the 1.1 GHz
grade (run ``c01``), so the trees aim at 45 ps and the check does not use it.

Floorplan
---------

Slice size
~~~~~~~~~~

Each ``fakeram_256x128`` is 16.72 x 84.00 um (1,404.5 um2) and each
``fakeram_256x64`` is 16.72 x 42.00 um (702.2 um2). A slice with two lanes has
six of the first and two of the second, which take 6 x 1,404.5 + 2 x 702.2 =
9,831 um2. Its 22,000 cells of about 0.14 um2 take 3,080 um2, which we round to
3,100 um2. At the starting utilization of 52%, counted as cells and macros over
the slice's core, the core needs (9,831 + 3,100) / 0.52 = 24,900 um2.

The width is set by the row of lane macros, four macros and two channels of
14 um: 4 x 16.72 + 2 x 14 = 94.9 um. With about 1 um at each edge to keep the
macros inside the slice, the slice is 97 um wide and 24,900 / 97 = 256 um high.
The macro columns take 42 + 84 = 126 um at the north end and the lane row 84 um
at the south end, which leaves about 46 um for the middle band and the output
strip. Outside the macros the slice has 24,900 - 9,831 = 15,070 um2 for 3,100
um2 of cells, a local density of about 21%. That room goes to the channels,
where the pins crowd.

Block size
~~~~~~~~~~

The slices stand in one row with plain channels of 8 um between them, under a
north strip 20 um high. The width is 8 x 97 + 7 x 8 = 832 um, about 840 um
with the block's edges, and the height 256 + 20 = 276 um, about 280 um. The
ratio of 840 / 280 = 3.0 meets the target of about 3:1.

The channels may grow to 12 um, which would add 7 x 4 = 28 um and give 868 x
280 um (3.1:1). The block holds 8 x 22,000 + 12,000 = 188,000 cells and 64
macros. The top's 12,000 cells take about 1,700 um2, which is 10% of the north
strip's 840 x 20 = 16,800 um2.

Slice layout
~~~~~~~~~~~~

The slice is laid out from north to south in the order of its data flow. The
FakeRAM pins are on M4 along the macro's west edge, with read data in the lower
37 um (18 um on the 256x64), write data above it and the address, enables and
clock at the top. Macros are therefore placed R0 or MY only, and their pins
always face a channel or the walker.

* The group macros sit at the north end, in two columns at the west and east
  edges, with the list macros directly below them. The west column is MY and the
  east column R0, so both face the walker between them. The start-entry bits
  of the group macro's read data lie within 12 um of its bottom and the list
  macro's address pins within 6 um of its top, so the wire of the edge 3 to 4
  path is under about 20 um.
* A middle band holds the list row window and the issue stage.
* The four lane macros stand in one row above the output strip. Lane 0 has its
  LAG-member macro (MY) at the west edge and its DF macro (R0) facing it across
  a channel of about 14 um. Lane 1 repeats this, with its pair back to back to
  lane 0's, so the two pinless edges meet in the middle of the slice.
* The output strip along the south edge holds the group FIFO and the copy
  output registers. Each lane's copy pins lie below its channel.

Each lane channel is 14 um by 84 um and has the 2 x 267 = 534 signal pins of its
two macros on its sides. It has about 680 vertical tracks (14 um at 36 nm on M3
and 48 nm on M5). The nets that run along it use roughly 300 of them: the
128 bits of write data shared by the lane macros, the addresses and enables,
about 90 bits of entry and descriptor fields entering the lane and about 55 bits
leaving it for the output strip. The channels are still the first congestion
risk, because every pin must be reached on M4 at the macro's edge. A wider
channel widens the slice by the same amount.

Top layout
~~~~~~~~~~

The north strip holds the intake at the centre, a spine register at the middle
of each half, the credit and read-return registers and the register port at the
west end. The intake and the two spine registers each keep to the 67 um gap
between two reserved M7 bands (see Layers and power), 60 um wide. The spine runs east and west in the strip on M4 and M6. Just beside
the centre, one half's strip carries about 150 forward nets (descriptor, token,
link state, control field and reset) and 4 x 35 return nets (credit, token done,
control answer and 32 bits of read data), about 290 in all. The strip has about
730 horizontal tracks on M4 and M6 (20 um at 48 nm and 64 nm).

============ =========================================== ======================
Edge         Pins                                        Count
============ =========================================== ======================
north        fabric descriptor, link state, ``clk``,     about 110, at the
             ``rst_n``                                   centre
south        copies, each lane in front of its slice     864, 108 a slice
west         register port, ``reg_clk``, ``reg_rst_n``,  about 123
             test pins
============ =========================================== ======================

The south pins of a slice take about one pin per 0.9 um of its 97 um, well
within the M5 pitch of 48 nm.

The channels between the slices and the margins at the west and east edges
carry wires only. While the top is placed and repaired, its rows stand only in
the south margin and the north strip, because cells in the channels crowded the
channel mouths until global routing failed. The final stage then adds rows at
every height that has none, over the channels and margins beside the slices,
each under a hard placement blockage, so that the handed-off layout has a row at
every height of the core and no cell may be placed in a channel. The sign-off's
placement check needs rows at every height between the lowest and the highest
(run record ``t04``). With those rows and blockages present from the floorplan
on, the repair after global routing found 762 long wires instead of 2, added
6,966 buffers instead of 645, and setup fell to -331 ps, worst on the scan and
scan-enable nets between the west pins and the far slices (scratch run
``t04x``; run ``t03`` saw the same with -245 ps). We read this as the repair
putting buffers along the wires over the slices into the channel rows, which
the blockages then refuse, so the rows come only at the end.

Layers and power
----------------

Slices route on M1 to M6 and the top on M1 to M7. M7 runs north and south. The
chip reserves a third of the M7 tracks over the block for packet-buffer buses
that cross it, so the top places M7 routing blockages in bands that together
cover a third of the block's width, one band of about 35 um over the middle of
each slice. The
spine stays in the north strip on M4 and M6 and the copy outputs leave the
slices straight to the south pins, so the top needs M7 only for its power
straps.

The slice grid has M1 rails, M5 straps that also reach the macros' M4 supply
stripes, and M6 straps that are the slice's supply pins. The top grid adds M7
straps over the slices outside the reserved bands, which connect to the slices'
M6 pins.

Under a reserved band the strip's M1 and M2 rails run up to 17 um from the
nearest M7 strap. Cells that draw much current are therefore kept out from
under the bands: the intake and spine regions sit in the gaps between bands,
the clock buffers that the tree builder puts under a band move to its nearer
side, and so do the trunk's repeaters. With the intake spread over 80 um across
two bands the top dropped 1.56% (run t02), and with these rules 0.68% (run t03).
We also tried M5 straps under each band, joined by M6 straps to the M7 straps
beside it. On the same top that layout read 3.3% (VDD) and 3.9% (VSS), with
92 instead of 99 VDD pin shapes on M7, and 58 ps less setup and 35 ps less hold
slack than without it. We did not find the cause of the higher drop, so the
strip keeps M1, M2 and M7 (run record t03 gives the figures).

The static IR-drop limit of 2% per rail is split between the levels, because
their drops add: 1.2% (7.6 mV of 0.63 V) inside each slice and 0.8% (5.0 mV) in
the top. For IR analysis a ``fakeram_256x128`` draws 3 mW and a
``fakeram_256x64`` 2 mW. A slice's macros draw 6 x 3 + 2 x 2 = 22 mW (35 mA at
0.63 V) and the block's 176 mW. The standard-cell power comes from the activity
of the testbench's workload run.

SLVT cells may make up at most 32% of the cells. We plan them only where a
stage below has the least spare, first the live-member count of lane stage 1.

Timing budgets
--------------

The stage budgets below are estimates at SS for the stages that set the clock
or the port budgets. A cycle leaves 1,000 - 30 = 970 ps after the setup
uncertainty, and sign-off adds 5% derates on cells and nets. We use these
figures from the kit's SS views:

* flop clock to output 90 ps (``DFFHQNx1`` at 20 ps slew and 3 fF) and setup
  about 20 ps, which we round up to 25 ps;
* about 25 ps for a gate stage (``NAND2xp5`` driving two inputs), and about two
  thirds of that in SLVT;
* 320 ps for a macro read and 50 ps of macro setup, as derived under Memories;
* about 0.7 ps per um for a repeated wire on M6, from the platform's resistance
  (11.9 ohm/um) and capacitance (0.18 fF/um) with a ``BUFx4`` every 100 um.

================================ ================================================= ========= =========
Stage                            Path                                              Estimate  Spare
================================ ================================================= ========= =========
Group read to list address       macro 320, wire 15, 6 stages 150 (entry half,     535 ps    435 ps
(edge 3 to 4)                    new or next row, macro select, fanout), macro
                                 setup 50
Lane stage 1 (edge 6 to 7)       macro 320, pin-edge route 30, live count 10       625 ps    345 ps
                                 stages 250 (the DF bit's selection runs beside
                                 it), setup 25
Lane stage 2 (edge 7 to 8)       flop 90, 16 x 5 multiply to its top bits 15       490 ps    480 ps
                                 stages 375, setup 25
Lane stage 3 (edge 8 to 9)       flop 90, live prefix count, compare with the      490 ps    480 ps
                                 index and 16-way select, 15 stages 375, setup 25
Member pick to output register   flop 90, owner and DF checks 4 stages 100,        305 ps    665 ps
(edge 9 to 10)                   FIFO bypass 2 stages 50, route 40, setup 25
Copy output                      flop 90, output buffer and route 40, against      130 ps    340 ps
                                 1,000 - 500 - 30 = 470 ps
``cpy_ready`` input              buffer, lane state, enables of about 60 flops     175 ps    295 ps
                                 6 stages 150, setup 25, against 470 ps
Intake (``fab_desc`` and         load enable to 96 flops, 8 stages 200, setup 25,  225 ps    295 ps
``lnk_*``)                       against 1,000 - 450 - 30 = 520 ps
``fab_ready`` output             flop 90, gating 2 stages 50, buffer and route 40, 180 ps    340 ps
                                 against 520 ps
Spine, intake to half register   flop 90, 210 um 150, setup 25                     265 ps    705 ps
(edge 0 to 1)
Spine, half register to slices   flop 90, up to 160 um with four loads 115,        205 ps    395 ps
(edge 1 to 2)                    against the 600 ps outside the slice
================================ ================================================= ========= =========

Lane stage 1 has the least spare and rests on the macro figure, which is the
weakest number here. If the macro proves slower at SS than the 320 ps carried
above, SLVT on the live count recovers about a third of its 250 ps. The member
pick to output register stage keeps its spare on purpose for the late change.
``fab_ready`` is taken from flops through at most two gates (credit and token
state, core reset) and does not depend on ``fab_valid``.

Partition budgets
~~~~~~~~~~~~~~~~~

The slice is timed alone with these budgets on its ports, as a share of the
1,000 ps period. The uncertainty is taken inside.

============================================= ============ ============
Slice ports                                   Outside      Inside
============================================= ============ ============
Spine, link-state and control field inputs    600 ps       400 ps
Outputs to the top (credits, token done,      600 ps       400 ps
control answer and read data)
Copy outputs and ``cpy_ready``                600 ps       400 ps
============================================= ============ ============

The copy budget outside the slice is the block's 500 ps plus 100 ps for the
top's short route from the slice pins to the block pins. The outputs to the top
have the longest outside route, up to about 370 um from the outer slice to the
north strip's centre, which is about 260 ps of repeated wire. Inside the slice
the copy output path (130 ps) and the ``cpy_ready`` path (175 ps) fit in the
370 ps that the uncertainty leaves of 400 ps. The flat timing script checks
that the slice's paths and the top's paths add up within a period on every
port.

Late change
-----------

After the slice's routed database is frozen, source-member pruning will be added
as a script on that database. A lane will drop a copy whose chosen card port
equals the descriptor's source port when a new enable bit is set. The source
port already travels with each entry as part of the copy, so the change is a
comparator and an enable at the member-pick output of each lane, in the stage
from edge 9 to the copy output register.

The design is prepared for it now:

* ``CTRL`` bit 2 is reserved for the enable and reads 0.
* The bit's write data already reaches the slice on the 32-bit ``ctl_wdata``
  pins, which the ``RDOWN`` writes also use, so the change needs no new pin.
* The stage from edge 9 to 10 keeps about 665 ps of spare, of which the
  comparator takes about 100 ps.

The source port is 8 bits and a card port 7, so the copy is dropped when source
bit 7 is 0 and bits 6:0 equal the chosen card port. Each lane needs about 12
cells for this (seven XNOR gates, an AND tree and the enable), and the
enable flop with its load and read-back logic about 4 more. That is about 28
cells per slice, against the limit of 120 added or moved cells. The new flop
joins an existing clock leaf and scan chain, and the clock tree, the top and
the slice's pins and outline stay as they are. The change is proved equivalent
to the patched RTL and signed off at the slice and at the top, and both
revisions ship.

Figures for verification
------------------------

The ``workload`` run of the top-level testbench prints these figures, which
sign-off compares with the goals of the specification.

============================ ============================================================ ==============
Figure                       Measured as                                                  Goal
============================ ============================================================ ==============
``latency_cycles``           worst count over single descriptors of groups with up to     at most 12
                             four entries in one row per slice, sent into an idle block
``intake_per_kcycle``        descriptors accepted in a steady window of 1,000 cycles,     at least 1,000
                             for groups with no more entries in a slice than it has lanes
``lane_copies_per_kcycle``   lowest count of any lane in such a window, with long lists   at least 1,000
                             in every slice
============================ ============================================================ ==============

The ``lag4`` run sends four-LAG groups that are present in every slice and
prints the rate it reaches, which is 500 descriptors in 1,000 cycles with two
lanes by the bound under Throughput.

Measured sizes
--------------

The estimates above assumed about 22,000 cells a slice. The first synthesis
(run ``s01``) gave 11,010 cells and 3,268 registers a slice and 2,466 cells in
the top, about half and a fifth of the estimates, with no logic added to reach
a size. Two lanes stay (run ``s01`` compares one, two and three).

================================ ============== ==================================
Size                             Measured       Run
================================ ============== ==================================
Slice standard cells, synthesis  1,746 um2      ``s01``
Slice macros                     9,831 um2      ``s03``
Slice outline                    97.47 x 228.69 ``s03``
Slice utilization, floorplan     52.0%          ``s03``
Slice utilization, routed        55.8%          ``s03`` (17,025 placed cells)
South output strip, middle band  8 um, 12 um    ``s03``
================================ ============== ==================================

Because the cells take less area than planned, the macro stack sets the slice
height. At 52% the slice is 228.69 um tall instead of 256 um, so eight slices
with 8 um channels give an outline of 3.37:1. The channels carry no logic, so
they were cut to 4 um, which brings the block to about 3.25:1 (run ``t02``).

RTL freeze
----------

The RTL is frozen at commit ``27dafbb``, the last change to ``rtl/`` and
``models/``. From there on an RTL change needs a reason from a report, a
review or a failing test, and line and branch coverage run in CI (99.7% of
lines and 98.7% of branches at the top, 100% of both in the slice, run
``b02``). The figures of the frozen design, from runs ``s03`` and ``t02``:

=============================================== =====================
Size                                            Value
=============================================== =====================
Slice standard-cell area at synthesis           1,746 um2
Slice macro area (eight SRAMs)                  9,831 um2
Slice core at 52% utilization                   97.47 x 228.69 um
                                                (22,290 um2)
Channels between slices                         4.05 um
North strip                                     29.70 um
South margin                                    2.16 um
Die of the block                                816.75 x 260.55 um
                                                (212,804 um2, 3.13:1)
=============================================== =====================

The die area is the figure for the locked limit ``die_area_um2``.

Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade is revision A built again for a core clock of 909 ps at SS,
for a chip whose core runs at 1.1 GHz. It has revision A's RTL (frozen at
``27dafbb``), testbench, modes, crossings and exceptions, and it drops into
revision A's slot: the slice and the top keep revision A's outline, and both
levels copy every signal pin's layer, shape and place from revision A's routed
DEF instead of placing their own (``flow/common/pins_from.tcl``). The reserved
M7 bands follow from the outline and are the same. ``make`` builds the grade in
``build/grade`` with ``MRE_PERIOD=909`` (``flow/grade.mk``), and its sign-off
configurations are ``signoff/mre_slice_1100.toml`` and
``signoff/mre_top_1100.toml``, whose ``[frozen]`` tables hold pins, pin order
and outline against revision A's routed layouts.

Constraints
~~~~~~~~~~~

Both grades come from the same SDC files. Each mode's SDC sets ``core_period``
from ``MRE_PERIOD``, which the build exports and each sign-off mode sets in its
``vars``, and everything that follows the period is computed from it.

=============================================== ============== ==============
Item                                            1.0 GHz        1.1 GHz
=============================================== ============== ==============
``clk`` period in ``func``                      1,000 ps       909 ps
``fab_*``, ``lnk_*`` outside delay, both modes  450 ps         450 ps
``cpy_*`` outside delay, both modes             500 ps         500 ps
Crossing and reset bounds (``set_max_delay``)   1,000 ps       909 ps
Clock-path transition limit                     60 ps          54.5 ps
Port skew at the port registers (sign-off)      50 ps          45.4 ps
Slice partition budgets                         below          below
=============================================== ============== ==============

The outside delays stay in picoseconds in both modes, because the neighbours'
clock-to-output delay and wires do not shrink with our clock. Every port path
therefore loses the whole 91 ps.

Clock transition at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

We keep the rule of the 1.0 GHz grade and derive the limit again from the
period: 6% of 909 ps is 54.5 ps. The register clock pins are characterized
from 5 to 320 ps and the SRAM clock pin from 9 to 227 ps, so 54.5 ps keeps
every clock pin in the lower quarter of its tables, where the clock-to-output
delay moves little with the slew. A limit above that would spend more of a
shorter period on the slew dependence of every launch. The SDCs compute the
limit as ``0.06 * core_period``, so the 1.0 GHz grade keeps its 60 ps.

By the flow's own extraction the trees of release 1.0 read 56.3 ps (slice, at
an SRAM clock buffer) and 58.6 ps (top, at the root's input) at SS, over
54.5 ps. At the top the ``clk`` port's driver fed the root and the port tap
over the strip, and the ``reg_clk`` port's driver fed its tree's root, so the
grade puts one ``BUFx4`` beside each of the two pins (``clock_pin_cell``).
On the sign-off's parasitics that top still read 61.4 ps at SS, 58.4 at TT and
57.5 at FF at ``clkbuf_1_0_0__1129_/A``: the tree builder had put the root
buffer of ``u_reg_core.u_capture_gate``'s tree beside the gate and its next
stage 103 um west, among the gate's registers. The grade therefore sets a
repeat distance of 70 um, the trunk's, for the trees' own wires
(``TOP_TREE_REPEAT``): each tree net whose farthest load lies further from its
driver gets evenly spaced ``BUFx12f`` repeaters on the line to its loads'
centre. Three nets got one each, and the top's trees then read 47.5 ps at SS
(run ``c04``).

Partition budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived again from the flat paths of release 1.0. The flat
timing script prints, for each group of slice pins, the largest share of the
top (inputs) or of the slice (outputs), counted from the mean clock arrival at
the slice's registers. We read them on release 1.0's layouts (run ``g0``), then
gave each input group about 20 ps above the top's share and left the slice the
rest of the period.

===================================== ============ ============ ============
Slice pins                            Flat share   Outside      Inside
                                      (r02)        at 909 ps    at 909 ps
===================================== ============ ============ ============
Spine and reset (``rst``, ``spn_*``)  top 561.7    580 ps       329 ps
Link state (``lst_*``)                top 565.5    585 ps       324 ps
Control field (``ctl_valid`` ...)     top 548.7    570 ps       339 ps
``cpy_ready``                         top 547.4    570 ps       339 ps
Answers to the top (``crd_return``,   slice 268.4  600 ps       309 ps
``tok_done``, ``ctl_r*``)
Copy outputs (``cpy_valid``,          slice 241.7  660 ps       249 ps
``cpy_data``)
===================================== ============ ============ ============

The copy outputs are the exception. Their flat path runs from a slice's output
register through the top's short route to the block pin, against 500 ps outside
the block, and it also carries the skew between the slice's output registers
and the top's port registers. On release 1.0's layouts timed at 909 ps it is
the worst flat path, so the top's share grows to 660 ps and the slice must
deliver the copies 249 ps after its clock. The budgets stand in
``constraints/mre_slice_budgets.sdc``, which the slice's SDCs and the flat
timing script both read. The scan ports in ``func`` keep the control group's
budget.

Where the slack comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any work, release 1.0's layouts timed flat at 909 ps (run ``g0``) fail
setup at 401 endpoints, worst -56.8 ps at ``cpy_data[483]`` from
``u_slice_4/u_fifo.g_out[1].data_q[15]``, the output register of a copy lane,
with -7,744 ps in all. Hold is unchanged at +41.6 ps (SS) and +9.4 ps (FF).

We took the levers in this order, each read from the paths:

#. Vt assignment. Repair already uses SLVT for logic, but leaves the flops and
   clock gates alone. After each repair the grade's slice moves the flops and
   clock gates at the ends of the paths under 20 ps to SLVT
   (``flow/common/vt_swap.tcl``), which cuts a third of a flop's
   clock-to-output delay and of a gate's setup time. The first slice at 909 ps
   missed by 29.7 ps at the FIFO's clock gates behind ``cpy_ready``; with the
   swap it met.
#. The copy outputs' budget, as above, which sends the output registers and
   buffers of every copy to SLVT in the slice.
#. At the top, setup repair keeps 15 ps in hand (``setup_margin``), because
   detailed routing took 8 ps from two ``cpy_ready`` inputs that global
   routing had left at zero.
#. The top's chain 0 starts and ends on flops of the ungated clock. Sign-off
   counts those flops among the port registers, and a gated end flop came
   121 ps after the port registers' mean.
#. The flow's constraints give ``scan_en`` and ``test_mode`` at the top the
   1,000 ps that their tree across the die takes at 1.0 GHz. Sign-off holds
   them constant in ``func`` and times them at 10 ns in ``shift``, so their
   timing in the flow only steers repair, which at 909 ps spent itself on
   them.
#. A timing ECO on the routed top moves the cells of every path under 15 ps
   at SS to SLVT (``flow/top/timing_eco.tcl``), which keeps every wire. It
   took the copy of ``scan_out[17]`` from ``u_slice_7``, which flat timing read
   7 ps worse than the top's own timing on the slice's views, from -6.8 to
   +11.5 ps.
#. A hold guard after that ECO (``flow/top/hold_guard.tcl``,
   ``TOP_ECO_HOLD_GUARD`` = 4 ps). The swap also speeds the hold buffers of
   the copy-ready inputs, whose window is the narrowest of the grade, and with
   the tree's repeaters ``cpy_ready[4]`` into ``u_slice_2`` read -0.6 ps of
   hold at FF at sign-off. The guard times FF alone, with the wires read before
   the constraints as sign-off reads them, and puts the ECO's cells on each
   hold path under 4 ps back to LVT, one at a time from the path's start. Timed
   with the constraints read before the wires, as the flow's other timing
   sessions read them, the input budgets' reference register lay 22 ps later
   and that path read +20.9 ps; the guard's own timing read the copy-ready
   inputs 1.7 to 2.5 ps better than sign-off (run ``c04a``).
#. Setup repair keeps 30 ps at the grade's top (``TOP_SETUP_MARGIN``). With
   the repeaters and the guard alone, sign-off read +6.4 ps, but the
   project's flat timing read ``scan_out[17]`` from ``u_slice_7`` at -10.5 ps
   (run ``c04b``): its reference register for the output budgets had moved
   from ``u_slice_6``, whose clock shares the trunk down to pair 3 with the
   launching slice, to ``u_slice_0``, and the clocks' shared part fell from
   33.6 to 10.8 ps. With 30 ps the timing ECO moved 24 cells to SLVT, the
   guard put six back to LVT, and the grade's top signed off at +4.5 ps of
   setup and +2.6 ps of hold, flat timing at +6.7 / +8.6 ps (run ``c04``).

Useful skew inside the slice was not needed, and the trees changed only by
the repeaters above. The SLVT share stays under the ceiling of 32% by the
project's own check: 8.0% of the slice's cells and 16.3% of the top's (runs
``g4`` and ``c04``).

Spare cells and revision C
--------------------------

The released layouts hold no spare cell, so a change after their base masks
needs new base masks. The spare base is revision B's RTL laid out again at
1.0 GHz by the released flow with a spare stage switched on at both levels
(``flow/spare.mk``, ``SLICE_SPARES=1`` and ``TOP_SPARES=1``). It keeps revision
A's outline, pins and pin order at both levels by copying the pins from
revision A's routed DEFs, as the 1.1 GHz grade does, and its sign-off
configurations hold them with ``[frozen]``. Revisions A and B and the grade are
built as before: with the spare stage off, the placement scripts run exactly as
released.

Spare groups
~~~~~~~~~~~~

The spare stage runs after the first global placement and before the chains
are stitched (``flow/common/spares.tcl``). A group is ten cells in one row:

=============================== ===== ====================================
Cell                            Count Inputs and output
=============================== ===== ====================================
``SDFHx1_ASAP7_75t_R``          1     D tied low, clock on the core clock,
                                      SI and SE from the chain
``NAND2x1_ASAP7_75t_R``         2     tied low, output open
``NOR2x1_ASAP7_75t_R``          2     tied low, output open
``INVx1_ASAP7_75t_R``           2     tied low, output open
``AO22x1_ASAP7_75t_R``          1     tied low, output open
``BUFx2_ASAP7_75t_R``           1     tied low, output open
``TIELOx1_ASAP7_75t_R``         1     drives the group's inputs
=============================== ===== ====================================

A group is 3.78 um wide (1.02 um2) and stands at the free run of rows nearest
its target, FIRM, so that no later step moves it. The logic cells, the tie cell
and its net are dont_touch; the flop is not, because a dont_touch flop stops
the tree builder, and no repair step touches a flop that drives only the chain.
The flop joins the core clock net before the tree is built and is taken into a
chain like every other flop, so a change that uses it touches neither the tree
nor a chain, and the floorplan check's rules on unchained flops and unclocked
register pins hold without an exception.

The slice places two groups at the centre of the ``CTRL`` flops (``enable``,
``discard``, ``prune``), one at the centre of each lane's member-pick flops
(``s3_valid``, ``s3_lag``, ``s3_fire``, ``s3_entry_own`` and ``copy_emit``), and
one at each point of a grid 20 um by 36 um over the core that has a free run
within 6 um and is 15 um or more from those four: 18 groups, 180 cells,
18.4 um2 or 0.08% of the slice's core. The top places one group at the centre
of the register port's flops, one at each spine half register and 16 at even
steps of about 51 um along the middle of the north strip: 19 groups, 190 cells.
The floorplan check holds the count, each group's cells, ties and open outputs,
that every spare flop is clocked from ``clk`` and chained, that every ``CTRL``
and member-pick flop of the slice is within 20 um of a group, that the top's
three register groups are within 20 um of their flops' centre, and that no gap
between groups along the north strip exceeds 60 um.

Revision C by metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C's change maps onto revision B's logic as follows. ``prune``'s next
state is ``INV(AO221(prune_n & write_n, data_n & write, reset))`` and each
lane's ``copy_emit`` takes ``AND4(keep, ...)``, where ``keep`` falls when
``prune`` drops the copy. ``keep_ports`` is a spare flop whose D takes
``NOR2(AO22(write_n, keep_ports_n, write, data3_n), reset)``; the read of
``CTRL`` ORs ``read & select & keep_ports`` into ``ctl_rdata[3]`` through a
NOR2 and an AO22; and each lane ORs ``keep_ports & !s3_lag`` into ``keep``
through a NOR2 and an AO22. That is nine spare cells: one flop, four NOR2 and
four AO22. Each is the unused spare of its kind nearest to the register or gate
it serves, which kept the read of ``ctl_rdata[3]`` 10 um from its flop; the
CTRL groups themselves, 32 um away, had cost that path 54 ps.

Power recovery and revision D
-----------------------------

Revision D is revision C's function on new base layers, with the memory clocks
and the clocks of the register banks gated. Its RTL is revision C's with
``eco/rev_d/rtl.patch`` on top, which also keeps a discarded issue group out of
the group FIFO (section Discard) and which make applies to a copy in
``build/power/rtl``, and ``flow/power.mk`` lays it out with the released
scripts, the spare stage and the memory clock step below. It drops into
revision A's slot with revision A's outline, pins and pin order at both levels
(held by ``[frozen]`` in ``signoff/mre_slice_power.toml`` and
``signoff/mre_top_power.toml``), runs at 1.0 GHz at SS with the released
limits, and has spare groups placed by the spare base's stage for a later
change in metal (19 in the slice, 19 at the top). The slice has one group more
than the spare base, because its ``CTRL`` groups stand at the centre of the
four ``CTRL`` flops, which a gate of their own now keeps apart from the
discard counter, and that centre lies 22 um from a grid point that the spare
base's covered. The released layouts are built as before.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power report of revision C's slice sign-off in release 1.2 (run ``r05``,
typical corner, workload window of 46,398.5 ns) splits the slice's power as
below. The macro power column is the specification's 3 mW for each 256x128 and
2 mW for each 256x64, which the sign-off adds for every macro whatever it does.
The macro figures rest on the kit's SRAM Liberty and that figure, so they are
estimates.

=================== ===== ========= ========= ======= =========== =======
Part                Count Internal  Switching Leakage Macro power Total
                          (mW)      (mW)      (mW)    (mW)        (mW)
=================== ===== ========= ========= ======= =========== =======
``fakeram_256x128`` 6     16.14     0.01      0.77    18.00       34.93
``fakeram_256x64``  2     5.38      0.00      0.26    4.00        9.64
Standard cells            1.35      0.66      0.02                2.03
Slice                     22.88     0.68      1.05    22.00       46.60
=================== ===== ========= ========= ======= =========== =======

The standard cells' 2.03 mW is 1.00 mW in the clock network, 0.87 mW in flops
and 0.17 mW in logic. A macro's internal power is almost all in its clock pin.
The Liberty
charges 1.345 pJ on each clock edge whether or not ``ce_in`` is high, 2.69 mW
at 1 GHz, and every macro clock pin of the released slices is on an ungated
branch. In the activity of run ``r05`` ``ce_in`` is high in 8.9% of the cycles
for each list macro, 9.3% for the low group macro, 0.7% for the high one, 0.4%
for lane 0's member and DF macros and 1.1% for lane 1's. Only 0.8 mW of the
slice's 21.5 mW of macro clock power falls in enabled cycles. The other
20.7 mW, 44% of the slice and about 166 mW of the block's 376.0 mW, clocks idle
macros.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through ``mre_memory_clock_gate``, an
``ICGx1_ASAP7_75t_R`` followed by a ``BUFx12f_ASAP7_75t_R`` that drives the
macro's 25 fF clock pin. The buffer is the regular-threshold one because the
kit's Verilog models, which the project's reset check simulates, hold no
other. The gate's enable is the wrapper's own ``enable``,
which is the macro's ``ce_in``. A macro does nothing at an edge with ``ce_in``
low, and its read data after such a cycle is already treated as unknown, so the
gate changes nothing that the macro does. No wider enable and no assertion are
needed, because the gate's enable and ``ce_in`` are one signal.

An ``ICGx1`` alone would drive the macro pin with about 357 ps of slew at SS
against the clock-path limit of 60 ps, so the gate has the output stage that
already drives each macro pin in the released slice. Its test enable is tied
low, not to ``scan_en``, because no macro is in a chain, so in ``shift`` too a
macro sees an edge only in a cycle with ``ce_in`` high. Register gates keep
``mre_clock_gate``.

Memory clock step
~~~~~~~~~~~~~~~~~

The tree builder skips a net with one sink, so it leaves the net from a gate
to its macro alone. The released step hangs each macro pin on the leaf of the
nearest register on the macro's clock net, but a gated macro's net holds no
register. Left on the root net, the gate would be balanced like a register and
its macro pin would arrive a gate and buffer delay late. Revision D therefore sets ``SLICE_MACRO_CLOCKS=gated``, and
``flow/slice/cts.tcl`` runs ``flow/slice/macro_clock_gates.tcl``. The default,
``leaf``, keeps the released step, so the released layouts do not change.

The gated step takes each memory gate's clock pin off its net before the tree
is built. Afterwards it finds the register on that net nearest to the gate's
output stage and tries each net from that register's leaf up to the root, with
the gate at its placed spot or at three points from the net's driver toward the
output stage (at the driver, a third and two thirds of the way), as ``ICGx1``,
``ICGx2`` or ``ICGx3``. Among the choices that keep the gate, output stage and
macro pins under the tree's slew aim of 45 ps, the one that brings the macro
pin closest to the register's arrival wins. ``4_macro_clocks.rpt`` in
``build/power/slice`` lists each choice with both arrivals and the three slews.

We tried the step on a trial slice with the memory gates only (run ``d01``).
At the clock step its macro pins arrived within -26.6 to +33.3 ps of their
registers, and the routed trial slice met setup with +16.0 ps at SS by the
flow's timer. Against the spare base:

=============================================== ================ ================
Figure                                          Spare base       ``d01``
=============================================== ================ ================
Macro pin arrival, SS and FF (ps)               328-333, 202-206 274-349, 166-206
Worst slew at a macro, gate or stage pin, SS    33.5 ps (macros) 40.9 ps
Hold buffers in front of the macro inputs       1,744            609
Lane channels on M3 at global route, mean       30.8%, 25.1%     25.0%, 22.1%
Lane channels on M3 at global route, peak       75.8%, 69.5%     75.8%, 69.5%
=============================================== ================ ================

Enable budget
~~~~~~~~~~~~~

A memory gate sees the clock a gate and output-stage delay before its macro
does, and its enable must set up at that earlier edge. An enable that met the
macro's 50 ps of setup must now arrive about 130 to 170 ps before the macro's
edge. The group macros' enables come from the input queue's head in the same
cycle, the list macros' from the walk counter and the lanes' from the window's
valid bit. In run ``d01`` the worst of them had +120.6 ps at SS (the high group
macro's gate, from ``u_queue.read_ptr[2]``) and the other seven +143.7 to
+199.3 ps, so no enable has to come from an earlier condition.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every bank of four or more flops that loads under one enable gets a
``mre_clock_gate``, in both clock domains and at both levels, and smaller banks
keep their load-enable multiplexer. A bank's reset is ORed into its gate's
enable. A valid bit that also clears on its own (``g_valid``, ``l_valid``,
``w_valid``) stays on the ungated clock, and only its data moves behind the
gate. The first seven banks below are in the slice, the next five in the top on
``clk`` and the last two on ``reg_clk``. Flops are counted in the RTL.

======================================== ===== ==================== =====================================================
Bank (module)                            Flops Gate                 Enable
======================================== ===== ==================== =====================================================
``step`` (``mre_slice_clear``)           9     ``u_step_gate``      ``!running || rst``
``CTRL`` (``mre_slice_regs``)            4     ``u_ctrl_gate``      ``write_ctrl || rst``
``g_token``, ``g_data`` (``mre_walker``) 97    ``u_group_gate``     ``take || rst``
``l_token`` to ``l_count`` (five fields) 111   ``u_list_gate``      ``g_advance || rst``
``w_token``, ``w_desc``, ``w_command``   92    ``u_window_gate``    ``l_advance || rst``
``w_pos``, ``w_left``                    10    ``u_walk_gate``      ``l_advance || (issue && !w_last) || rst``
``w_row``                                9     ``u_first_row_gate`` ``first_row_load || rst`` (the first row's gate)
``pending`` (``mre_reg_core``)           8     ``u_pending_gate``   ``send || state == WAIT || core_rst``
``select`` (``mre_reg_core``)            8     ``u_select_gate``    ``send || core_rst``
``command`` (``mre_table_cmd``)          25    ``u_command_gate``   ``token_taken || core_rst``
``applied`` (``mre_table_cmd``)          8     ``u_applied_gate``   ``token_taken || (busy && !all_applied) || core_rst``
``staged`` (``mre_table_cmd``)           4     ``u_staged_gate``    ``staged_clear || staged_set || core_rst``
``reg_ack``, ``reg_rdata``               33    ``u_ack_gate``       ``ack_load || reg_rst``
``hold_*`` (``mre_reg_port``)            49    ``u_hold_gate``      ``launch`` (the bank has no reset)
======================================== ===== ==================== =====================================================

``applied`` keeps its value in the cycle in which the last slice reports, so
its gate stays shut then. A staging write loads all four ``staged`` flops and
sets only the written word's bit, which gives the bank one enable. The
project's clock-gating check (``scripts/check_clock_gating.py``), run by
``make checks-power`` with ``GATED_MEMORIES=1`` and ``GATED_BANKS=1``, fails on
an SRAM clock pin outside a gate and on a flop of such a bank on an ungated
branch. Its damaged input (``check-clock-gating-memory-bad``) moves the low
group macro's clock pin back onto the ungated tree, and the check must fail.

Goals
~~~~~

============================================== =============== ===============================
Figure of revision D                           Goal            Derived from
============================================== =============== ===============================
Workload power, slice (``power_mw``)           at most 28.0 mW revision C's 46.6 mW less 40%
Workload power, block (top's ``power_mw``)     at most 228 mW  8 x 28 mW and 4 mW of top logic
Macro clock pins behind a gate                 64 of 64
Ungated flops in enable banks of four or more  none
Timing, port skew, IR drop, clock slew         as released
SLVT, scan, latency, throughput                as released
Outline, pins and pin order, both levels       revision A's
Spare groups, slice and top                    as the spare    the spare base's stage and grid
                                               base
============================================== =============== ===============================

The power goals stand in the locked limits of both levels, and the sign-off
measures the power on the workload and window of revision C (run ``r05``). With
the memory gates opened exactly on access we expect 46.6 - 20.7 = 25.9 mW a
slice, which leaves 2.1 mW for the new gates and output stages, whose clock
pins toggle on every edge. The estimate takes no credit for the register
gates. The top's own logic drew 3.2 mW in run ``r05`` (376.04 mW less 372.81 mW
in its slices), so the block comes to about 8 x 25.9 + 3.2 = 210 mW against
228 mW.

Three-lane derivative
---------------------

The three-lane derivative is revision D at ``LANES`` = 3, for a line card
whose egress pipes take three copies a cycle. Its RTL is revision D's with
``eco/l3/rtl.patch`` on top and its bench revision D's with
``eco/l3/tb.patch`` on top, which make applies to a copy in
``build/l3``. ``flow/l3.mk`` lays it out with the released scripts, the
spare stage, revision D's memory clock step and gated register clocks, and
the column floorplan below (``SLICE_FLOORPLAN=columns``). Its outline and pins
are its own, so it does not take revision D's slot. Every target of the
requirements stays. The released configurations are built as before: each
flow variable that the derivative sets defaults to the released behaviour.

Walker and memory gates
~~~~~~~~~~~~~~~~~~~~~~~

The released window reads the row after it at the issue that crosses into its
second row, and loads it a cycle later. That serves one or two lanes, where
the issue after a crossing stays in the first row. At three lanes it does not:
a list that starts at entry 3 of a row crosses in its first and its second
issue cycle. The patched walker reads the row after the window one cycle before
the window shifts onto it, from the window state after the coming edge: at the
edge at which the window loads (``load_prefetch``), at an issue
(``issue_prefetch``) or while it holds (``hold_prefetch``), and the second row
takes the read at the shift itself. A stalled issue reads the row again,
because a macro output is unknown after an idle cycle. A descriptor with ``n``
entries then takes exactly ``ceil(n / LANES)`` issue cycles at every start
position, with no idle cycle between descriptors, at one, two and three
lanes. The patch sets no special case for three.

Each memory gate's enable becomes ``enable && !scan_en``, with the gate's own
test enable still tied low, so no SRAM clock pin toggles while the chains
shift. The three-lane slice passes ``scan_en`` to its ten SRAM wrappers.

Size
~~~~

The first synthesis of the derivative's RTL (``build/l3/slice``, run
``l01``) gives the slice's size against revision D's:

============================== ============== ==============
Figure                         Revision D     Derivative
============================== ============== ==============
Cells                          10,699         12,487
Registers                      3,270          3,645
Cell area, Liberty (um2)       1,532.5        1,734.3
Cell area, LEF outlines (um2)  1,732.3        1,991.1
Macros, area (um2)             8, 9,831.4     10, 12,640.3
============================== ============== ==============

The floorplan reads the cells' LEF outlines. The cell area lies under the
2,440 um2 at which the slice's ceiling of 29,000 um2 would break at 52%.

Slice layout
~~~~~~~~~~~~

Two columns of five macros would stand 378 um high and a row of six lane
macros with their channels 142 um wide, so the slice holds its ten macros in
three columns under the north edge, each stacked on the flow's macro row grid
of 2.16 um:

====================== ==================================================== ============ ==========
Column                 Macros, north to south (y of the lower edge, um)      x (um)       Orientation
====================== ==================================================== ============ ==========
West                   ``group_high`` 218.16, ``group_low`` 174.96,           0.972        MY, pins east
                       ``list_odd`` 90.72, ``list_even`` 6.48
Middle                 lane 0, 1, 2 LAG member, 177.12, 92.88, 8.64           41.418       MY, pins east
East                   lane 0, 1, 2 DF, 177.12, 92.88, 8.64                   89.856       R0, pins west
====================== ==================================================== ============ ==========

The west column is 254.88 um high (20, 20, 39 and 39 grid steps) and the lane
columns 252.72 um, so with the output strip of 6.48 um the core is 261.36 um
high. The width follows from the area at 52%: (1,991.1 + 12,640.3) / 0.52 /
261.36 = 107.66 um, rounded down to the site grid, 107.622 um, for 28,128 um2
and 52.0% at the start. The west channel is set at 23.73 um, and the east
channel takes the rest, 31.72 um.

=============== ======== ========================================= ========== ==============
Channel         Width    Beside it                                 Macro pins Tracks across
                                                                              (M3, M5)
=============== ======== ========================================= ========== ==============
West            23.73 um group and list macros; queue, walker,     812        659, 494
                         register block, issue stage
East            31.72 um the three lanes, each between its pair at 1,602      881, 660
                         the same height
=============== ======== ========================================= ========== ==============

The east channel carries as many macro pins a micron of height as a lane
channel of revision D. The issue fields and the lane tables' write data cross
the middle column on M6, above the macros' blockage. The output strip along
the south edge holds the group FIFO and the output registers. Each lane takes
a third of the south edge, 35.87 um, for its 54 copy pins (``cpy_valid[l]``,
``cpy_ready[l]`` and 52 data bits), with its output registers in the strip
above it. The scan pins stand on the first 8 um of the north edge, because the
top's scan ports are on its west edge and the chains are stitched only after
placement, and the clock pin between 22 and 30 um, above the west channel and
clear of the top's reserved M7 band over the slice's middle (35 to 72.5 um),
since the top's clock trunk puts a buffer right above it. Every other pin is
on the north edge as in revision D.

The slice's input budgets count from the mean register arrival, which comes
about 35 ps after the input queue's flops, and global routing's estimate read
those paths about 20 ps better than the extracted wires. The derivative's
slice therefore takes a timing ECO on the routed database: the cells of every
setup path under 15 ps, timed on the extracted wires with the ports' driving
cells, move to SLVT with the same footprint, so no wire changes
(``SLICE_ECO_VT_MARGIN`` in ``flow/l3.mk``).

Block
~~~~~

The top places the eight slices in a row with the released rules (channels of
at least 4 um on the 0.432 um step, the north strip of 29.70 um and a south
margin of 2.16 um): slice pitch 111.888 um, channels 4.27 um, block 899.48 x
293.22 um (263,745 um2, 3.07:1) against the ceiling of 272,000 um2. The clock
trunk stands on an even row, which the slice's height otherwise missed, and a
trunk repeater that would fall on a fixed cell or trunk buffer moves clear of
it (``flow/top/cts.tcl``); revisions A and D lay out byte for byte as before.

Flat budgets
~~~~~~~~~~~~

Revision D's thinnest flat margin was a copy output (+13.6 ps at
``cpy_data[91]``), and its spine pins' largest top share 552.5 of 600 ps. In the
derivative the end slices stand 42 um farther from the spine registers, the
copy pins spread over the slice's width and the trunk is longer. The copy
outputs are budgeted from the output registers' clock arrival: the slice keeps
400 ps inside for its output path against the 600 ps outside that the top's
route and the block's 500 ps share, and the top's part is the straight route
from the slice pin to the south pin below it. The spine inputs keep their
600 ps top share. The flat timing of the first routed top (run ``l01``) read:

============================================ ======================= =================
Figure (flat timing, SS)                     Derivative              Budget
============================================ ======================= =================
Copy outputs, largest slice share            228.6 ps                400 ps
``cpy_ready``, largest top share             564.4 ps                600 ps
Spine inputs, largest top share              573.6 ps                600 ps
Worst setup, func                            +22.7 ps                0
Worst hold, func, FF                         +5.4 ps                 0
============================================ ======================= =================

The signed-off top (run ``l03``) read setup +14.6 ps and hold +20.6 ps in
flat timing, the copy outputs' largest slice share 241.2 ps, ``cpy_ready``'s
largest top share 559.0 ps and the spine inputs' 525.1 ps.

Power and IR
~~~~~~~~~~~~

Revision D's slice draws 25.13 mW, 22.0 mW of it the fixed memory power. Three
lanes add two 256x128 macros (6.0 mW fixed and 0.26 mW leakage) and about 13%
more standard cells, and spread the same lane reads over three lanes, so we
expect about 31.6 mW a slice and 256 mW for the block, against the goals of
34.0 and 276 mW. The top's static drop grows with the block's power, from
0.62% in revision D to an estimated 0.65 to 0.78% of its 0.8%. The sign-off
of the routed layouts read 31.67 mW a slice and 256.91 mW for the block, and
a static drop of 0.72% in the slice and 0.61% at the top (runs ``l02`` and
``l03``). The top's drop reached 0.98% while a slice's clock pin, and with it
the trunk buffer above the pin, stood under a reserved M7 band, which is why
the pin now stands above the west channel.
