=====================================================================
Allspice-LSW specification
=====================================================================

1 Design
========

Allspice-LSW is the line-sorting request window of one texture
processor. It takes one quad per cycle from the address unit, joins
taps that fall in the same 1,024-bit line, issues each line once to the
L1, spreads the returned texels back to their quads, and releases the
quads to the filter in each wave's issue order. It is built in ASAP7 at
1.0 GHz on two levels. The top level ``lsw_top`` holds the front end,
the L1 port, the quad store, the ring and the window power control on
VDD. The hardened partition ``lsw_bank`` is placed four times
(``u_bank0`` to ``u_bank3``) on the switchable rail VDD_WIN. The ports
and registers are specified in the interface document.

1.1 Units
---------

Each unit below is one module. SRAMs, clock gates and synchronizers
stand behind the wrappers ``lsw_regfile_64x64``,
``lsw_regfile_128x64``, ``lsw_clock_gate`` and ``lsw_sync``.

============== ===== =================================================================
Unit           Level Function
============== ===== =================================================================
lsw_ingress    top   Quad handshake, quad tag allocation (128 tags), payload write,
                     per-wave issue order
lsw_merge      top   Joins the taps of a quad that share a line, hashes lines to banks
lsw_xbar       top   4x4 crossbar with insert credits, one entry a bank a cycle
lsw_l1_port    top   Staging FIFOs with credits, arbiter, request register, return
                     tag and data registers, broadcast
lsw_gather     top   Texel capture, loss filter, quad store writes, lane done bits
lsw_egress     top   Per-wave release, quad store and payload reads, output buffer
lsw_bypass     top   Gather requests in acceptance order while the window is off
lsw_power_ctl  top   Mode switch, drain, clamp enable, bank clock gate and reset,
                     power-good synchronizers
lsw_clamp      top   One AND gate on every bank output bit
lsw_ring       top   Ring node and registers on ring_clk, crossing into clk
bank_insert    bank  Insert FIFO, insert loop over the set array, slot and node lists
bank_issue     bank  Issue queue, set entry read, group close, issue register
bank_extract   bank  Line latch, node walk, four texel extractors
============== ===== =================================================================

1.2 Data flow
-------------

A quad accepted in cycle 0 is registered with a tag at edge 1. The merge
compares its four line addresses in cycle 1 and registers one to four
entries, each with a line address, a lane mask and the four offsets.
The crossbar sends each entry to the bank that the line hash selects,
one entry a bank a cycle, and registers it toward the bank at edge 3.
The bank registers it at edge 4 at its insert port, presents the set
array read address in cycle 4 (I0) and runs the insert loop in cycle 5
(I1). A newly opened line is read by the issue stage at edge 7, loaded
into the bank's issue register at edge 8, pushed into its staging FIFO
at the top at edge 9, and presented on the L1 port in cycle 10.

The L1 returns the tag a fixed latency after the grant (interface,
section 2.4). The top registers the
tag and sends it to its bank, and the line data follows one cycle later
through the broadcast register to all four banks. The bank reads the
group's first node while the line crosses the broadcast register,
latches the line, and extracts one node a cycle, four texels each. The
gather writes each node's texels into the quad store at the quad's tag
and marks its lanes done. The egress releases complete quads in each
wave's order.

1.3 Line hash
-------------

An eight-bit hash h folds the line address a. Byte i of a (a[8i+7:8i])
is rotated left by i bits, and the four rotated bytes and a[33:32] are
XORed:
h = a[7:0] ^ rotl(a[15:8], 1) ^ rotl(a[23:16], 2) ^ rotl(a[31:24], 3)
^ a[33:32]. The bank is h[1:0], and the set within the bank is h[7:2].
The rotation keeps a diagonal walk (line steps of 257) from falling
into one set.

2 Top level
===========

2.1 Ingress
-----------

``in_ready`` is a register. The quad on the pins is captured into an
input register, and a two-entry skid buffer absorbs the quad that
arrives in the cycle in which the block stops. A quad takes a free tag
from a 128-entry free list, writes its payload into ``u_payload`` at
the tag, and is appended to its wave's release list, a linked list of
tags with a head and tail a wave and a next pointer a tag. The tag also
records the quad's wave and whether it takes the window or the bypass
path.

2.2 Merge and crossbar
----------------------

The merge compares the four line addresses pairwise and gives each
distinct line one entry carrying the lanes that share it. The crossbar
sends every entry whose bank holds an insert credit and differs from the
banks of the entries sent before it in that cycle, and holds the quad
until all its entries are sent. Each bank starts with as many credits
as its insert FIFO has entries (section 3.1), spends one for each entry
sent and gets one back with each ``ins_credit`` pulse. While the bank
reset is asserted, the bank's credit counter is held at that start
value and its ``ins_credit`` capture
register at 0, because the entries in the bank's FIFO are lost with
the rail.

2.3 L1 port
-----------

Each bank owns a 4-entry staging FIFO in the top, which holds the line
address, slot and node count of a closed line. The bank starts with 4
issue credits, and the top returns one with ``iss_credit`` for each line
it takes from the FIFO. A line leaves the FIFO, and its credit returns,
when it is loaded into the request register, so while the L1 refuses a
bank has at most five lines issued. An arbiter chooses round-robin
among the FIFO heads. Because the grant arrives late in the cycle
(section 6.1), the request register's next state is prepared for both outcomes, and ``l1_req_gnt``
drives only the select of that multiplexer and the enables of this unit.
Every other unit sees a registered grant. After a grant of a line with k
nodes, no request is presented for k-1 cycles. In bypass mode the
request register takes gather requests from ``lsw_bypass``. A bank's
staging FIFO and issue credit state are held empty while its reset is
asserted, and a flush after a rail loss also clears the k-1 hold
counter and the request register.

The return tag is registered at the east edge. A line return is decoded
to its bank and sent as ``line_valid`` and ``line_slot`` to that bank
only, and the line data, registered one cycle later in the broadcast
register, drives ``line_data`` of all four banks. A gather return is
passed to the bypass.

2.4 Gather
----------

At most one bank presents a texel word in a cycle, because each line's
extraction takes exactly the k cycles that the arbiter leaves free. A
bank holds its texel register while ``tex_valid`` is low, so each of
the four clamped buses is gated by its own ``tex_valid`` before the
buses are ORed and captured in one register. Bank words are taken only
in window mode. Each word is held for two more stages before it is
written, and every word in those stages is discarded when the
synchronized power-good falls. The power-good synchronizer has exactly
two stages, and its output gates the quad store's write enable
directly. A raw fall just before edge T can tear the word captured at
T. The synchronized signal is low by cycle T+2 at the latest, which is
when that word sits in the last stage, so a word with some bits
clamped and some not never reaches the quad store. The write puts the
word's lanes into ``u_quad_lo`` (lanes 0 and 1) and ``u_quad_hi`` (lanes
2 and 3) at the quad's tag under a bit mask from the lane mask, and sets
the lanes' done bits. A bypass return writes all four lanes. After a
rail loss the gather sweeps all 128 tags and completes every window lane
not yet done with a zero texel. A bypass return has priority over the
sweep.

2.5 Egress
----------

A quad is complete when its four lane done bits are set. The egress
looks at the head of every wave's release list and chooses round-robin
among the waves whose head is complete. It reads ``u_quad_lo``,
``u_quad_hi`` and ``u_payload`` at the tag, and frees the tag. Its
output buffer holds enough entries to cover the read pipeline, so that
it sustains one quad a cycle while ``out_ready`` is high.

2.6 Bypass
----------

While the window is off, every accepted quad is sent in acceptance order
as one gather request with all four lane addresses and offsets. A small
FIFO holds quads until the L1 port can take them. The returned texels
are written into the quad store at the tag from the return tag.

2.7 Power control and clamps
----------------------------

The power control runs the sequences of the interface document, section
5, from the clk copy of CTRL.window and the synchronized ``win_rail_on``
and ``win_pgood``. No restart begins until the clk copy of CTRL has
been reloaded after ``rst_n``. It owns the always-on clamp register,
the bank clock gate enable and the bank reset. The clamp enable is
``(clamp_reg | ~win_pgood) & ~scan_mode``, taken from the raw pin, so
that the clamps close in the same cycle as the rail fails. Every bank
output bit, the scan outputs included, passes through an AND gate with
the inverted enable. The bank reset and the clock gate enable leave top
registers. The clock gate ``u_bank_cg`` stops the clock of all four
banks, and its test enable is ``scan_en``.

A rail loss is a ``win_pgood`` fall while the clamps are open, that is
from the opening of the clamps, two cycles after the bank reset ends in
a restart, until they close for a switch to bypass. During the wait of
a restart, a low ``win_pgood`` or ``win_rail_on`` only restarts the
power-good count (interface, section 5.3). After a rail loss the power
control flushes the window entries of the front end and the L1 staging,
starts the gather's sweep, sets the sticky error, and enters the off
state with ``win_off_ok`` high once the sweep ends. The clamps open
only after the bank reset has been released and the bank's registered
reset and output registers have settled (two cycles).

The synchronized ``win_pgood`` shows a fall two cycles after the pin,
so the power control judges it against a copy of the clamp register
delayed by two cycles, that is against the clamps of the cycle in
which the pin fell. Only the fall is judged, not the low level that
follows it, so a fall before the opening sends the restart back to its
count once, and a second fall while the clamps are still open is a
rail loss. The
block enters window mode no earlier than the second cycle after the
clamps open, once the cycle of the opening has been judged, so no quad
enters the window ahead of a fall that is no rail loss.

2.8 Ring
--------

The ring node and the registers run on ``ring_clk``. The clk copy of
CTRL is updated through a four-phase handshake. The ring side loads the
held value and raises a request, the clk side synchronizes the request
and captures the value as it sees the request rise, and its
acknowledge follows the synchronized request. The ring side lowers the
request once it sees the acknowledge, and starts the next transfer only
when it sees the acknowledge low again. The held value therefore
changes only as the request rises, at least one ``ring_clk`` period
after it last fell. A write to CTRL starts a transfer. STATUS bits are
level signals and each has its own synchronizer into ``ring_clk``.

``rst_n`` holds the clk side's synchronized request and its acknowledge
high. The ring side therefore ends a transfer that is under way without
its value being taken, starts none during the reset, and starts the
next only once the clk side has seen the request low after the reset.
The clk side asks for its reload with a level, raised by ``rst_n`` and
lowered when a transfer lands, which the ring side synchronizes and
serves with a transfer of its own if no write is pending. The reload
is thus the first transfer started after ``rst_n`` and carries the
ring register of that time, a write during the reset included, and a
second ``rst_n`` during the reload only starts it again. ``ring_rst_n``
lowers the request, clears the pending write and holds the ring's copy
of the acknowledge high, but the held value keeps its value, and the
ring side starts no transfer during the reset.

3 Bank
======

3.1 Insert
----------

Each entry from the insert port enters an 8-entry insert FIFO, which is
passed by when it is empty and the loop can take the entry. An
``ins_credit`` pulse leaves the bank for each entry that leaves the FIFO
or passes it.

The insert loop runs in two stages. In I0 the entry's set index is
computed and presented as the read address of both way SRAMs
(``u_set_way0``, ``u_set_way1``). In I1 the two words come straight from
the macros' read registers. A set word holds the line address, slot,
head node and node count of one open line, in the fields below.

============ ======= =====================================================
Field        Bits    Meaning
============ ======= =====================================================
line         [33:0]  Line address
slot         [40:34] Line slot, written as 0 from release 1.1
head         [47:41] First node of the group (the newest)
count        [55:48] Nodes in the group, 1 to 128
============ ======= =====================================================

From release 1.1 the slot field is written as zero and the word keeps
its layout. The slot table maps each slot to its way and set, and
nothing reads the slot back from the set word.

The valid bit of each way and set is a register, read in I1 from the set
index registered in I0. Exactly one loop cycle lies between a read and
the write that could change the word read, because the read in I0 and
the write of the entry ahead of it in I1 happen at the same edge, and a
read at the edge of a write returns the old word. I1 therefore replaces
a way's word with the previous cycle's write when that write went to the
same way and set. Valid bits need no forwarding, because they are
registers that already hold every write and clear.

I1 compares the entry's line with both valid ways. On a hit the entry
becomes the group's new head. A node is taken from the node free list
and written with the quad tag, lane mask, four offsets and a link to the
old head, and the set word is rewritten with the new head and the count
plus one. On a miss the entry opens a group in a free way of the set,
with a free slot and node, writes the set word with a count of 1, sets
the valid bit, records the slot's way and set, and pushes the slot onto
the issue queue. If a miss finds no free way, slot or node, or a hit
finds no free node, the entry stays in I1 and reads the set again, and
the entries behind it wait. I1 acts only on the words of its own read.
When the issue stage takes the read port, an entry in I1 holds and
reads its set again in the next free cycle, so I1 never evaluates in
the cycle in which the issue stage takes its word.

A node of ``u_node`` holds the fields below.

============ ======= =====================================================
Node field   Bits    Meaning
============ ======= =====================================================
tag          [6:0]   Quad tag
mask         [10:7]  Lanes served by this node
offset       [30:11] Texel offset of lane i at [11+5i+4:11+5i]
link         [37:31] Next node of the group, or itself for the oldest node
============ ======= =====================================================

3.2 Issue
---------

The issue stage and the insert share the set array's read port. The
issue stage takes it whenever the bank holds an issue credit and the
issue queue is not empty, and I0 stalls for that cycle. The issue stage
pops the oldest slot, reads its way and set from the slot table and
presents the read address. In the next cycle it takes the word, with the
same forwarding as I1 from an insert that wrote the entry at the edge of
the read, clears the valid bit, stores the head node in the slot table,
and loads the issue register (``iss_valid``, ``iss_line``, ``iss_slot``,
``iss_count``). A tap that meets the line in I1 in that cycle finds it
closed and opens a new group. Each line therefore costs two reads, and
a bank that receives every line presents 0.5 lines a cycle.

3.3 Extract
-----------

``line_valid`` and ``line_slot`` arrive one cycle before the line. In
that cycle the bank reads the slot's head node from ``u_node``. In the
next cycle the line is latched, and the node walk then extracts one
node a cycle for ``count`` cycles. The node's four offsets select four
32-bit texels from the latched line, which leave as ``tex_valid``,
``tex_tag``, ``tex_mask`` and ``tex_data`` (lane i at [32i+31:32i]),
and the node's link is the next read address. The walk ends at the
node that links to itself, which is the group's oldest and comes after
exactly ``count`` nodes, so the bank keeps no count table of its own.
Each node read returns the node to the free list, and the slot is freed
with the last node.

3.4 Sizing
----------

``LINES_PER_BANK`` (default 128, range 64 to 128) sets the slot table,
the slot free list and the issue queue. Every held line holds at least
one node, so the 128-word node store bounds the useful range. The set
array and node store do not change with it. The requirements allow up
to 256 lines a bank, but with the fixed macros (128 ways and 128 nodes
a bank) and the 7-bit slot field of the L1 tag no value above 128 can
be used. The first synthesis gave 19,972 cells and 5,103 flip-flops a
bank at 128, the value nearest the planned 20,000 cells, so the
default is kept.

3.5 Capacity
------------

While the L1 refuses every line, a bank keeps every entry it takes,
because a node is freed only when its line returns. When the quads
repeat a few lines, so that slots and ways do not run out first, the
bank fills with 137 entries, which are one in each of its 128 nodes,
one stalled in I1 and eight in the insert FIFO. The merge register then holds the
quad whose entries do not all fit, and the skid buffer holds two more
quads, after which ``in_ready`` stays low. A stream of such quads into
an idle window is therefore taken up to the last quad whose entries
fit in the 137, plus three quads, unless the 128 quad tags run out
first.

The table below gives the count for the streams that the testbench
offers to each bank.

============================================ ======= ==================
Stream, all lines in one bank                Entries Quads taken
============================================ ======= ==================
Quads of two lines                           2 each  68 + 3 = 71
One quad of one line, then quads of two      1, 2    1 + 68 + 3 = 72
Quads of one line                            1 each  128 (quad tags)
============================================ ======= ==================

With the one-line quad first, the two-line quads meet an even number of
free entries, so the loss of a single node lowers the count by one quad.

4 Memories
==========

All fifteen SRAMs are 1R1W register files of the kit, with a registered
read that gives data 218 ps after the clock (typical view). The project
writes their models from the Liberty and LEF pins. The write mask is
active high. The table below lists the instances.

============== ================== ===== =========================================
Instance       Macro              Level Contents
============== ================== ===== =========================================
u_set_way0/1   fakeregfile_64x64  bank  Set words of open lines
u_node         fakeregfile_128x64 bank  Tap nodes
u_quad_lo      fakeregfile_128x64 top   Texels of lanes 0 and 1 at the quad tag
u_quad_hi      fakeregfile_128x64 top   Texels of lanes 2 and 3 at the quad tag
u_payload      fakeregfile_128x64 top   Filter payload at the quad tag
============== ================== ===== =========================================

Valid bits, the slot table and the issue order are registers, so that no
SRAM needs a second port. The Liberty views are typical only, so the
macros carry a 10% derate, and every figure that rests on them is an
estimate.

Each port's clock passes a clock gate of its own in the wrapper
(``u_read_cg``, ``u_write_cg``), enabled by the port's enable with
``scan_en`` as test enable, so that a port's clock pulses only in a
cycle that reads or writes and in every shift cycle. The Liberty views
charge 1.345 pJ at each edge of each clock pin whether or not the port
is enabled, which was about 5.4 mW a file at 1 GHz with free-running
clocks. A port whose clock does not pulse keeps its read data, as it
does with its enable low.

A read and a write of one address at one edge return the old word in
the models. The insert loop does not depend on this rule, because
wherever its read meets the previous insert's write of the same way and
set, the forwarded word replaces the one read (section 3.1), and no
other register file is read and written at one address in one cycle.

A read costs power whether or not its word is used, so each read enable
is asserted only under the condition in the table below. Every one of
these conditions needs a quad in the block, so every read enable is low
while the block is idle in window or bypass mode, that is with no quad
held or offered and no L1 request or return outstanding.

============== =========================================================
Instance       Read enable asserted only when
============== =========================================================
u_set_way0/1   The issue stage takes the read port, an entry is in I1,
               or an entry waits at I0 (insert FIFO or insert port)
u_node         A line tag arrives (``line_valid``), or the node walk
               goes on past a node that does not link to itself
u_quad_lo/hi   The egress pops a quad, with its tag as the address
u_payload      The egress pops a quad, with its tag as the address
============== =========================================================

5 Clocks, resets and modes
==========================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
``clk``. In scan shift both run at 100 MHz. No flip-flop has an
asynchronous reset, because no ASAP7 scan flip-flop has one. The bank's
``rst_n`` is a top register, held while the rail is off and through
the restart's bank reset (interface, section 5.3), and the bank
registers it once before use. The bank's ports take nothing in the
first cycle after its ``rst_n`` rises, so an entry offered then is
dropped and returns no ``ins_credit``.

Timing is signed off in the modes below, whose names the constraints and
the limits share. The bank has no clamp, so it is timed in func and
shift only.

========= ============================================ ===========================
Mode      Case analysis                                Clocks
========= ============================================ ===========================
func      scan_en = 0, scan_mode = 0                   clk 1.0 ns, ring_clk 10 ns
win_off   as func, clamp register = 1 (top only)       clk 1.0 ns, ring_clk 10 ns
shift     scan_en = 1, scan_mode = 1                   clk and ring_clk 10 ns
========= ============================================ ===========================

The crossings between the clocks are the CTRL handshake (its request
and acknowledge bits through ``lsw_sync``, its data bits qualified by
the synchronized request), the STATUS bits and the window power
inputs through ``lsw_sync``. The raw ``win_pgood`` also reaches the
clamp gates and, through them, the top registers that capture bank
outputs. It is an asynchronous input, and every such path is bounded
by a maximum delay of one ``clk`` period.

The top's own scan chains hold registers of one clock each, seven on
``clk`` and one on ``ring_clk``, so no chain needs a lock-up latch.

6 Budgets
=========

6.1 Ports
---------

Port delays count from the mean clock arrival at the registers, and
every top port is driven from, or received by, a register next to its
pin. The table below gives the delay and the die edge of each
interface.

================ ========= ======= =====================================
Interface        Prefix    Edge    Delay (input and output)
================ ========= ======= =====================================
Quad ingress     in\_      west    450 ps
L1 request       l1_req\_  east    650 ps
L1 return        l1_rsp\_  east    500 ps
Filter egress    out\_     south   400 ps
Ring             ring\_    north   40% of the ring period
Window power     win\_     north   Asynchronous, synchronized
Scan             scan\_    any     40% of the shift period, in shift
================ ========= ======= =====================================

Every bank port is registered inside the bank, and every top signal to
a bank leaves a top register, so each crossing has one clock period
less the wire. The farthest bank pin lies about 250 um from its top
register (the floorplan document gives the distances). A buffered M4
to M6 wire costs about 0.6 ps a um at the slow corner, so the wire
takes at most 150 ps. With 50 ps for the top
register's clock-to-output, 20 ps for the clamp gate and 50 ps for two
repeaters, the top's share is at most 270 ps. The bank's ports are
therefore given input and output delays of 600 ps, which leaves the
bank 370 ps (1,000 ps less 600 ps and the 30 ps uncertainty) to reach
or leave its port registers.

6.2 Latency
-----------

The first line request of an idle block comes in cycle 10 after its
quad is accepted, which leaves four cycles of the 14-cycle limit for
wire stages.

7 Floorplan and clocking
========================

The floorplan document derives the outlines of both levels, the spine,
the channels, the pin plan, the power grid and the bump array, and
gives the clock trees of both levels. In short, the four banks stand
in two rows, the north row upright and the south row mirrored, with
the top's logic in a horizontal spine between them. Each level has one
clock tree for ``clk`` from its clock pin, and the banks' clock passes
the top's clock gate ``u_bank_cg`` before it enters the banks. Each
register file port has a clock gate of its own (section 4), thirty in
all, whose outputs drive only macro clock pins.

8 Status of the RTL
===================

The RTL was frozen at commit b4fc09f, after the testbench, the reset
simulation of the netlist and the first layouts of both levels. A later
change needs a reason from a report, a review or a failing test, and
is listed in the runs records.

Changes after the freeze:

- STATUS bits 0 (window) and 3 (switching) are registered in
  ``lsw_power_ctl`` from the next-state decode, so that each of their
  ``ring_clk`` synchronizers takes one flop of ``clk``. The top's first
  sign-off found both bits decoded from the state register straight
  into the synchronizers, which is a crossing that can glitch. The
  registered bits equal the former decodes in every cycle, so the
  ring's STATUS reads are unchanged.

Release 1.1 left ``rtl/`` as it was and changed the design through
patches, each carried into the routed database of its level by a
functional ECO:

- The reload mark of the CTRL handshake (section 2.8). The ring run
  found that after ``rst_n`` the clk side could take a transfer left
  over from before the reset as the reload (design review, finding E1).
  The constraints bound the new register's crossing as they do the held
  value.
- The slot field of the set word is written as zero (section 3.1),
  because nothing reads it back, as the proof of the bank's mutant 28
  showed (design review, finding E2).

Release 1.2 holds both changes in ``rtl/`` and ``constraints/`` and is
built through the whole flow from synthesis. It adds one change:

- A clock gate behind each register file port (section 4). Release
  1.1's workload run spent 16.6 mW of each bank's 33.1 mW on register
  file clock edges, most of them with the port disabled (run record
  "Register file port clocks"). The change was reviewed before layout
  (design review, section 5).

Releases 1.3 and 1.4 leave ``rtl/`` as it is. Release 1.5 changes two
modules of the top, each for a run that failed on release 1.4 (design
review, section 6):

- The CTRL handshake (section 2.8), after ``test=ring`` found that a
  second ``rst_n`` during the reload could leave the reload undone for
  good. The reload mark of release 1.1 is no longer needed.
- The judgement of a ``win_pgood`` fall (section 2.7), after
  ``test=railloss`` found falls at the opening and the closing of the
  clamps judged by the wrong clamp state.

Release 1.6 leaves ``rtl/`` as it is.
