=====================================================================
Allspice-LSW interface
=====================================================================

1 Overview
==========

Allspice-LSW (``lsw_top``) accepts one quad per cycle from the address
unit, requests each distinct 1,024-bit line once from the L1, and
returns four texels and the quad's payload to the filter. Quads of one
wave leave in the order in which they were accepted. This document
gives everything that can be seen at the ports and registers of the
block. All ports are synchronous to ``clk`` unless the tables say
otherwise, and every transfer happens at a rising edge of ``clk``.
Each rule names the check that covers it, and section 8 describes the
checks and lists the rules that no check covers.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The block has two clocks and two synchronous, active-low resets.

============ ========= ===== ==========================================================
Port         Direction Width Description
============ ========= ===== ==========================================================
clk          in        1     Core clock, 1.0 GHz
rst_n        in        1     Core reset, synchronous to clk, active low
ring_clk     in        1     Ring clock, 100 MHz, asynchronous to clk
ring_rst_n   in        1     Ring reset, synchronous to ring_clk, active low
scan_en      in        1     Scan shift enable
scan_mode    in        1     Scan test mode, which holds the bank clamps open
scan_in      in        24    Scan chain inputs. Bits 4b to 4b+3 feed bank b, 16 to 23 the top
scan_out     out       24    Scan chain outputs, in the same order
============ ========= ===== ==========================================================

At power-up ``ring_rst_n`` must be released no later than ``rst_n``.
Both resets must be held for at least 4 cycles of their clock. Every
run of the testbench keeps both rules at power-up, and ``make resetx``
then applies each reset alone for exactly 4 cycles.

The chain order and the open clamps of scan mode are checked by ``make
scan`` ("SCAN PASS"), whose 16 bank chains pass through the clamps. Its
self-test with ``scan_mode`` low must fail in every bank chain.

2.2 Quad ingress (west)
-----------------------

The address unit offers a quad over a valid/ready handshake. A quad is
accepted in a cycle in which ``in_valid`` and ``in_ready`` are both
high. ``in_valid`` may be raised or dropped in any cycle. The ports
are listed below.

============ ========= ===== ==========================================================
Port         Direction Width Description
============ ========= ===== ==========================================================
in_valid     in        1     A quad is offered
in_ready     out       1     The block can accept a quad in this cycle
in_wave      in        4     Wave ID (16 waves)
in_addr      in        136   Line address of lane i at bits [34i+33:34i]
in_offset    in        20    Texel offset of lane i within its line at bits [5i+4:5i]
in_payload   in        64    Filter payload, returned unchanged with the quad
============ ========= ===== ==========================================================

A line holds 32 texels of 32 bits, and texel o of a line occupies bits
[32o+31:32o] of the line data. The reference model checks in every run
that each accepted quad leaves exactly once, with its payload and with
the texel that each lane's line and offset select. ``test=random``
withdraws 5% of the offers that are not taken, and a withdrawn quad
that left would fail the same model.

``in_ready`` is low in the cases below, each with its check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - During ``rst_n``
     - Reset monitor, every run ("during rst_n (cycle"), with a quad
       offered in every cycle of each pulse in ``test=reset``, and ``make
       resetx``
   * - Until the configuration has been reloaded after ``rst_n``
       (section 4)
     - Reset monitor ("in_ready rose", "in_ready still low"), and
       ``test=reset`` and ``test=ring`` with ``ring_rst_n`` held past
       ``rst_n``
   * - All 128 quad tags in use
     - ``test=exhaust`` ("tag exhaustion")
   * - Drain of a switch to bypass (section 5.2)
     - Power monitor ("accepted while the block drains for bypass") in
       ``test=modes``, ``test=reset`` and ``test=ring``
   * - Drain of bypass quads in a restart (section 5.3)
     - Power monitor ("accepted while bypass quads drain") in
       ``test=modes`` and ``test=railloss``, and restart monitor ("in_ready
       high") in ``test=reset``
   * - Rail-loss sweep (section 5.4)
     - Power monitor, from 4 cycles after the fall until ``win_off_ok``
       rises ("accepted during the rail-loss sweep"), in ``test=railloss``
   * - Front end full
     - ``test=exhaust`` ("slot capacity", "node capacity") and the
       reference model

2.3 L1 request (east)
---------------------

The block presents one request at a time. A request transfers in a
cycle in which ``l1_req_valid`` and ``l1_req_gnt`` are both high. The
L1 gives ``l1_req_gnt`` in the request's own cycle, 650 ps after the
clock edge. The request may change in every cycle, so a refused request
can be withdrawn or replaced by another. The ports are listed below.

============== ========= ===== ========================================================
Port           Direction Width Description
============== ========= ===== ========================================================
l1_req_valid   out       1     A request is presented
l1_req_gnt     in        1     The L1 takes the request in this cycle
l1_req_gather  out       1     0 for a line request, 1 for a gather (bypass)
l1_req_addr    out       136   Line request: line address in bits [33:0], other bits 0.
                               Gather: line address of lane i at bits [34i+33:34i]
l1_req_offset  out       20    Line request: 0. Gather: texel offset of lane i
l1_req_tag     out       10    Returned with the data (table below)
============== ========= ===== ========================================================

The tag tells the kinds of request apart as the table shows.

============== ======================================================================
Request        l1_req_tag
============== ======================================================================
Line           {1'b0, bank[1:0], slot[6:0]}
Gather         {1'b1, 2'b00, quad tag[6:0]}
============== ======================================================================

After a line request with a node count k is granted, ``l1_req_valid``
stays low for the next k-1 cycles, so that the bank's line latch and
the gather are each busy for exactly k cycles a line.

The L1 model checks the address, offset and tag of every request in
every run ("carries address bits above bit 33", "carries offsets", "has
tag", "gather request tag"), including the bank that the specification's
hash gives. The slot field is checked only in that no tag is granted
again before its return ("granted again before its return"). The
reference model takes only granted requests, so any request may follow
a refusal, and most runs refuse some. The k-1 gap is checked in
``test=directed`` for one line of six nodes ("request presented"). The
time of the grant is a port budget of the constraints, held by sign-off's
sdc and slack checks.

2.4 L1 return (east)
--------------------

The L1 returns the tag of a request and then its data on the ports
below.

============== ========= ===== ========================================================
Port           Direction Width Description
============== ========= ===== ========================================================
l1_rsp_valid   in        1     A return's tag is valid in this cycle
l1_rsp_tag     in        10    The request's tag
l1_rsp_data    in        1024  The line, or four texels in bits [127:0] (lane i at
                               [32i+31:32i]), in the cycle after l1_rsp_valid
============== ========= ===== ========================================================

The L1 keeps the contract below, which is part of this specification.
The testbench's L1 model keeps it in every run, as the last column
states.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Rule
     - Value
     - L1 model
   * - Line return
     - Exactly L cycles after its grant, L fixed by the L1 between 4 and
       32
     - L is 8, or 4 and 32 in the two ``test=random`` runs, 6 in
       ``test=directed``, 12 in ``test=reset`` and 16 in
       ``test=railloss``
   * - Gather return
     - In grant order, any latency of 2 cycles or more
     - Random latency from 2 to L+8 cycles, and 2 cycles for the first
       gather after ``rst_n`` in ``test=reset``
   * - Order
     - All returns in grant order
     - A line is refused while an earlier gather would return after it
   * - Tag
     - l1_rsp_valid and l1_rsp_tag one cycle ahead of l1_rsp_data
     - As stated
   * - Backpressure
     - None
     - As stated
   * - Reset
     - The L1 shares rst_n and returns nothing for a request granted
       before it
     - Every return still due is dropped at rst_n. In ``test=reset``,
       after the power-up reset, the model instead grants in every cycle
       of each pulse and returns in every cycle from the second, with
       0xBAD0BAD0 in every data word, and presents a line return in the
       first cycle after the pulse

The block ignores the return channel while ``rst_n`` is low. It takes
line returns in window mode and during the drain of a switch to bypass,
and ignores them from the closing of the clamps, or from a rail loss,
until the next restart enters window mode (section 5).

Line returns in window mode and in the drain are checked by the
reference model's texel compare, and ``test=modes`` switches under
traffic. No texel of the L1 model equals 0xBAD0BAD0, so in ``test=reset``
the reset monitor fails any quad that leaves with data of a return
offered during ``rst_n`` ("data of an L1 return offered during rst_n").
That catches a gather return taken during the reset. A line return
taken during ``rst_n``, or in the first cycle after it, reaches only
banks that are held in reset with the window off, and has no effect
that the ports can show. After a rail loss the reference model in
``test=railloss`` requires a zero lane wherever the line had not
returned before the fall (section 5.4), and a late line return that
the block took would fail it.

No line return is due when the clamps close for a switch, because every
granted line serves a held quad and the drain waits for every quad to
leave. An L1 that keeps the contract never returns a line then, and no
run tests that case.

2.5 Filter egress (south)
-------------------------

A quad leaves in a cycle in which ``out_valid`` and ``out_ready`` are
both high. Once raised, ``out_valid`` and the data stay unchanged until
the transfer. The ports are listed below.

============ ========= ===== ==========================================================
Port         Direction Width Description
============ ========= ===== ==========================================================
out_valid    out       1     A quad is offered
out_ready    in        1     The filter takes the quad in this cycle
out_wave     out       4     The quad's wave ID
out_texel    out       128   Texel of lane i at bits [32i+31:32i]
out_payload  out       64    The quad's payload
============ ========= ===== ==========================================================

The egress monitor checks the hold in every run ("out_valid fell
before the transfer", "output changed before its transfer"), also
across a rail loss with the filter stalled in ``test=railloss``, and
``make powerdown`` checks it on the netlist.

2.6 Configuration ring (north)
------------------------------

The ring ports are synchronous to ``ring_clk``. A packet travels
through a daisy chain of nodes, one hop a node. This node takes a
packet that arrives with ``ring_in_valid`` high, ``ring_in_done`` low
and ``ring_in_hop`` zero. It performs the read or write, and forwards
the packet in the next ``ring_clk`` cycle with ``done`` set and, for a
read, the register's value in ``data``. A write is forwarded with its
data unchanged. Every other packet is forwarded in the next cycle with
its hop count decremented if ``done`` is low, and unchanged if ``done``
is high. The fields of a packet are listed below.

============== ========= ===== ========================================================
Port           Direction Width Description
============== ========= ===== ========================================================
ring_in_valid  in        1     A packet arrives
ring_in_write  in        1     1 for a write, 0 for a read
ring_in_done   in        1     The packet has been served by an earlier node
ring_in_hop    in        6     Nodes to pass before the target
ring_in_addr   in        4     Register address
ring_in_data   in        32    Write data, or read data once done
ring_out_*     out             The same fields, registered, toward the next node
============== ========= ===== ========================================================

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and arriving
packets are dropped.

The ring monitor predicts ``ring_out_*`` in every ``ring_clk`` cycle of
every run from the packet that arrived, and compares every field
("ring packet out", "ring_out_valid is"). ``test=ring`` sends reads and
writes for this node, packets for nodes 1, 2, 5 and 63 hops on, packets
already served and 160 packets back to back. ``make resetx`` also
checks ``ring_out_valid`` during ``ring_rst_n``. ``test=reset`` sends a
packet in every ``ring_clk`` cycle of each ``ring_rst_n`` pulse (CTRL
writes of 0, reads, packets for nodes 3 and 63 hops on and a packet
already served), and the ring monitor requires each of them to be
dropped ("ring packet ... arrived during ring_rst_n") and an ID read
that arrives in the first cycle after the reset to be served ("ring
read of ID").

2.7 Window power (north)
------------------------

These ports are asynchronous and are synchronized to ``clk`` inside the
block. Sign-off's crossings check finds a synchronizer on each input.
The ports are listed below.

============ ========= ===== ==========================================================
Port         Direction Width Description
============ ========= ===== ==========================================================
win_off_ok   out       1     The regulator may remove VDD_WIN
win_rail_on  in        1     The regulator's command state: 1 while it drives VDD_WIN
win_pgood    in        1     VDD_WIN is within its limits
============ ========= ===== ==========================================================

The regulator keeps the rules below, which are part of this
specification. The last column gives how the testbench keeps them.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Rule
     - Value
     - Testbench
   * - Switch-off
     - Only while win_off_ok is high, and acted on within 200 ns of the
       win_off_ok sample that allowed it. win_rail_on falls no later
       than the rail starts to fall
     - ``test=modes`` removes the rail after a switch, and once lowers
       win_rail_on in the cycle in which win_off_ok falls
   * - Switch-on
     - Only after win_off_ok has fallen. win_rail_on rises with the
       command
     - ``test=modes`` and ``make powerdown``
   * - Power-good
     - win_pgood falls no later than the rail leaves its limits, and once
       low stays low for at least 4 clk cycles
     - The shortest low is 6 cycles (``test=modes``), except where
       ``test=railloss`` gives lows of 1 and 2 cycles around the
       opening of the clamps, so that a second fall can meet them open

The block keeps ``win_off_ok`` high for at least 256 cycles once it has
risen, so that a regulator that sampled it high has acted before it
falls. A fall of ``win_rail_on`` alone is ignored except during the
64-cycle count of a restart (section 5.3), because only ``win_pgood``
reports the rail.

The power monitor checks the 256-cycle hold in every run ("win_off_ok
fell after only"), and ``make resetx`` checks it after ``rst_n``.
``test=modes`` lowers ``win_rail_on`` alone for 100 cycles in window
mode, and requires ``win_off_ok`` to stay low and STATUS to still show
window mode ("win_rail_on fell alone in window mode"). In its last
restart it lowers ``win_rail_on`` alone from halfway through the bank
reset until window mode is reached, through the clamp delay and the
drain of bypass quads. Ingress must close as the clamps open on time,
``win_off_ok`` must stay low, and window mode must be reached with no
rail loss ("win_rail_on fell alone in the bank reset"). A fall of
``win_rail_on`` alone in the drain of a switch to bypass is unchecked,
because no run lowers it alone then.

3 Registers
===========

The registers are read and written over the ring. Reads of an address
that the table does not list return 0, and writes to them are ignored.
Bits that the table does not list read 0. The registers are listed in
the table below, where RO marks a read-only field.

.. list-table::
   :header-rows: 1
   :widths: 8 8 7 11 36 30

   * - Address
     - Name
     - Bits
     - Reset
     - Description
     - Check
   * - 0x0
     - CTRL
     - [0]
     - 1
     - window: 1 requests window mode, 0 bypass mode
     - ``test=ring`` (reset value, writes read back), ``test=reset``
   * - 0x1
     - STATUS
     - [0]
     - 0
     - window_active: the block is in window mode or in the drain of a
       switch to bypass (RO)
     - STATUS reads in ``test=modes``, ``test=ring``, ``test=reset`` and
       ``test=railloss`` ("STATUS[3:0] is"), and in the drain to bypass
       in ``test=modes`` ("window_active and switching during the drain
       to bypass")
   * -
     -
     - [1]
     - 1
     - win_off_ok, as at the port (RO)
     - As bit 0
   * -
     -
     - [2]
     - 0
     - rail_lost: win_pgood fell while the clamps were open (RO, sticky,
       cleared by rst_n)
     - ``test=railloss`` ("after rail loss 1", "rail_lost holds",
       "rail_lost after rst_n"), ``test=modes`` ("window after the
       pgood dip")
   * -
     -
     - [3]
     - 0
     - switching: a switch, a restart (its wait for the rail included)
       or a rail-loss sweep is in progress (RO)
     - ``test=modes`` in a restart ("restart wait, rail up") and in the
       drain to bypass, ``test=modes`` and ``test=railloss`` in the drain
       of bypass quads, and ``test=railloss`` in the sweep ("switching
       during")
   * - 0x2
     - ID
     - [31:0]
     - 0x4C535701
     - Block identifier (RO)
     - ``test=ring``, ``test=reset`` ("ring read of ID")

STATUS is synchronized from ``clk`` and may lag the block's state by up
to 3 ``ring_clk`` cycles. For 3 ``ring_clk`` cycles after
``ring_rst_n``, STATUS may read its reset value. A write to CTRL
reaches the ``clk`` logic within 8 ``ring_clk`` cycles. Writes reach it
in order, but a value that is overwritten before its transfer starts
may never be applied, so only the last value written is certain to take
effect. The reset value of CTRL is its value after ``ring_rst_n``.

``test=ring`` reads every unlisted address and writes three of them
and both read-only registers, and the ring monitor compares each read.
In every run the ring monitor also requires the unlisted bits of CTRL
and STATUS to read 0 ("unlisted bits of"). The power monitor expects
ingress to be closed from 9 ``ring_clk`` cycles after a CTRL write of 0
has been answered, which checks the 8-cycle bound ("accepted while the
block drains for bypass"). ``test=modes`` reads STATUS at the first
``ring_clk`` edge 3 cycles after each edge of ``win_off_ok`` ("STATUS as
win_off_ok rose", "STATUS as win_off_ok fell"), which checks the lag of
bits 0, 1 and 3. ``test=ring`` writes CTRL twice in successive
``ring_clk`` cycles, 0 then 1 in window mode and 1 then 0 in bypass,
and requires the later value to take effect ("two CTRL writes within
one transfer"). The lag of STATUS.rail_lost is unchecked, because the
time of a loss inside ``clk`` cannot be seen at a port.

4 Resets
========

The table gives the effect of each reset when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Reset
     - Effect when asserted alone
     - Check
   * - rst_n
     - Every quad and line in the block is dropped, tags and queues
       return to empty, and the window returns to its power-up state
       (off, section 5). A quad offered on the out port and not yet
       taken is dropped. The clk copy of CTRL returns to its default
       and is reloaded from the ring register after rst_n rises, and
       in_ready stays low until the reload lands (at most 8 ring_clk
       cycles after both resets have ended). The reload is the first
       transfer that the ring side starts after rst_n, and carries the
       ring register of that time. A transfer that was under way at
       rst_n is ended without its value being taken. Another rst_n
       during the reload starts the reload again. No restart begins
       before the reload. The ring
       registers keep their values. Returns on the L1 channel are
       ignored during rst_n.
     - ``test=reset``, in window and in bypass traffic, with a quad
       offered in every cycle of each pulse and L1 returns driven
       through it.
       The reference model drops every held quad, so an older quad that
       left would fail ("the wave holds none"). The power monitor
       rejects a line request before the restart ("outside window
       mode") and after rst_n with CTRL.window at 0 ("must stay in
       bypass mode"). The ring monitor reads CTRL back. The reset
       monitor checks the reload ("in_ready rose", "in_ready still
       low") and fails any quad that leaves with return data offered
       during the pulse ("data of an L1 return offered during rst_n").
       ``test=ring`` holds ring_rst_n 40 ring_clk cycles past rst_n in
       three passes and requires win_off_ok to stay high until the
       reload ("restart began before the configuration reload"). It
       then gives a second rst_n of 4 cycles 0 to 60 cycles after a
       first one, which starts at each of the ten clk positions in a
       ring_clk period, in window mode with CTRL.window at 1 and in
       bypass with 0, and a second rst_n 0 to 40 cycles after a
       ring_rst_n held 4 ring_clk cycles across an rst_n. Each case runs
       three times, the third after a CTRL write of the value in place,
       so that the second pulse meets the CTRL handshake in both
       states. in_ready must rise within 8 ring_clk and 2 clk cycles of
       the end of the last reset ("so the CTRL reload did not land").
       With CTRL.window at 1 win_off_ok must then fall after its hold
       ("win_off_ok still high"), and with 0 it must stay high for 456
       cycles ("win_off_ok fell"). Each message names the case ("gap",
       "cycles after ring_rst_n"). Last, ``test=ring`` writes
       CTRL.window 3 ring_clk cycles into an rst_n of 100, 400 or 1000
       cycles, with the other value in place before, and pulses
       ring_rst_n 1 to 12 ring_clk cycles after rst_n rises, or not at
       all. Once in_ready has risen the reload carries the written
       value, and the ring reset must leave it in place: with 0
       written, win_off_ok stays high and STATUS reads 0010 for 600
       cycles ("win_off_ok fell by", "expected 0010 with CTRL.window =
       0 written"), and with 1 written win_off_ok falls within 356
       cycles ("win_off_ok still high ... with CTRL.window = 1
       written"). A ring reset that meets the reload may leave either
       value ("ring_rst_n met the reload in")
   * - ring_rst_n
     - The ring node and CTRL return to their defaults, and packets
       arriving during the reset are dropped. The clk logic keeps the
       values it last applied, and traffic continues. A CTRL write
       after the reset reaches the clk logic as usual. A CTRL write in
       the last 8 ring_clk cycles before the reset may be lost. A
       ring_rst_n while the reload after rst_n is under way leaves the
       clk copy with either the value from before the ring reset or the
       default.
     - ``test=reset``, in window and in bypass traffic ("window traffic
       across ring_rst_n", "bypass kept after ring_rst_n", "window
       after ring_rst_n in bypass"). A packet arrives in every
       ring_clk cycle of the reset, and the ring monitor requires each
       to be dropped ("ring packet ... arrived during ring_rst_n") and
       CTRL to read 1 after the writes of 0 among them ("ring packet
       out"). ``test=ring`` writes CTRL = 0 in bypass 1 to 9 ring_clk
       cycles before the reset and requires bypass to be kept ("CTRL
       write of 0")

From the first ``clk`` edge at which ``rst_n`` is low, ``in_ready``,
``out_valid`` and ``l1_req_valid`` are low, and from the second
``win_off_ok`` is high, until ``rst_n`` rises. In every reset the reset
monitor samples the first three at each ``clk`` edge from the second at
which ``rst_n`` is low, before that edge updates them ("during rst_n
(cycle"). ``make resetx`` checks all four at the falling edge after
each ``clk`` edge from the second at which ``rst_n`` is low.
``test=reset`` offers a quad in every cycle of each ``rst_n`` pulse, the
power-up reset included.

After ``rst_n`` rises the window is off and the block starts in bypass
mode. If CTRL.window is 1 (the default), it then follows the restart of
section 5.3 and enters window mode by itself. Every run starts this way
and fails if window mode is not reached ("window mode not reached").

5 Modes and window power
========================

5.1 Window mode
---------------

In window mode, taps of one quad that share a line are joined into one
entry, and entries for a line that is still open in its bank join that
line's group, so each group costs one line request. A line is open from
the first tap that finds it closed until the bank issues it. The block
never waits to collect taps. A bank issues its oldest open line whenever
the L1 port can take one, so merging across quads happens only while
the L1 port is busy.

The joining rules are checked as the table of section 6 gives. That no
bank waits to collect taps is checked by the latency of section 7.

5.2 Switch to bypass
--------------------

A write of CTRL.window = 0 starts the switch. Ingress stops accepting
quads until every quad in the block has left. The clamps then close,
the bank clocks stop, the bank reset is asserted, and ``win_off_ok``
rises. Quads are accepted again, and pass in order to the L1 as gather
requests, one per quad. STATUS reads both window_active and switching
during the drain. window_active falls as the clamps close, and
switching as ``win_off_ok`` rises.

The power monitor checks that no quad is accepted during the drain
("accepted while the block drains for bypass") and that ``win_off_ok``
rises only with the block empty ("win_off_ok rose with"), in
``test=modes``, ``test=reset`` and ``test=ring``. In bypass mode the
reference model checks that each quad is gathered once, in acceptance
order ("sent ahead of older quad", "matches no held quad"), and the
power monitor checks that no line request is presented ("must stay in
bypass mode"). ``make powerdown`` removes the rail after a switch and
checks that no unknown value reaches an output or a top flip-flop.

5.3 Restart
-----------

The restart begins when CTRL.window is 1 and the window is off, and
``win_off_ok`` has been high for at least 256 cycles. ``win_off_ok``
falls first. The block then waits 256 cycles, so that a switch-off
that the regulator had already decided is seen on ``win_rail_on``.
It then counts 64 consecutive cycles in which ``win_rail_on`` and
``win_pgood`` are both high, and starts the count again whenever
either is low. The bank clocks then run with the bank reset held for
16 cycles, and the clamps open two cycles after the reset ends. Ingress
then stops accepting quads until every bypass quad has left, and the
block enters window mode, at the earliest in the second cycle after
the clamps open. Bypass quads are accepted from the fall of
``win_off_ok`` until the clamps open. A CTRL.window of 0 during the
256-cycle wait or the 64-cycle count ends the restart, and
``win_off_ok`` rises again. A CTRL.window of 0 from the start of the
bank reset on is taken once the block has entered window mode, which
then switches back to bypass. ``in_ready`` may be high for one cycle as
the block enters window mode, and a quad taken then is served in window
mode before the switch. A ``win_pgood`` fall during the bank reset or
the clamp delay sends the restart back to its 64-cycle count, with no
error. A fall is placed by the ``clk`` cycle in which the pin falls.

The power monitor rejects a line request or window mode before the
wait, the count, the bank reset and the clamp delay have passed
("outside window mode", "window mode with the rail good for"), and a
line request while bypass quads remain ("bypass quads are in the
block"). ``test=modes`` restarts with the rail kept up, with the rail
off, with ``win_rail_on`` falling as the restart begins, and with a
``win_pgood`` fall during the bank reset ("window after the pgood
dip"). It also ends a restart during its wait ("restart cancelled") and
during its count ("CTRL.window = 0 during the restart's count"). For the
count, ``win_rail_on`` falls for 4 cycles in every 32, so that the count
cannot end while the write reaches ``clk``, and ``win_off_ok`` must rise.

``test=railloss`` also lowers ``win_pgood`` for 6 cycles in a restart,
once in each cycle from F+318 to F+346 and once 200 ps into F+337 and
into F+338, where F is the first cycle with ``win_off_ok`` low, so the clamps
open in F+338. A fall before F+338 must keep ``win_off_ok`` low until
window mode ("before the clamps open: win_off_ok became 1") and leave
STATUS.rail_lost clear ("before the clamps open, window with no
rail_lost"), and the power monitor requires the 64-cycle count to start
again ("window mode with the rail good for"). A fall from F+338 on must
start the sweep ("after the clamps opened: no rail-loss sweep") and set
STATUS.rail_lost ("after the clamps opened, rail_lost and bypass"). It
then gives two lows with one high cycle between them, the first of one
cycle in F+336 or F+337 and the second of 1, 2 or 4 cycles. The first
sends the restart back to its count, and the second meets the open
clamps, so it must start the sweep and set STATUS.rail_lost ("second
fall after the clamps opened"). A low in F+335 followed by one from
F+337 must give no rail loss. Where the first fall has closed the
clamps again before the second, either outcome is accepted, but
``win_off_ok``, STATUS and the restart must agree ("neither window mode
nor a rail-loss sweep").

``test=modes`` and ``test=railloss`` offer a quad in every cycle of a
restart with the rail up, and stall the filter before the clamps open,
so that bypass quads are still held in the drain. They allow at most 4
cycles in a row without a bypass quad taken in the wait and the count
("no bypass quad taken for ... cycles of the restart's wait"), and in
the bank reset and the clamp delay ("no bypass quad taken for ...
cycles of the bank reset and clamp delay"). The L1 of ``test=railloss``
refuses only from the opening of the clamps, because a refusing L1 fills
the gather path and closes ingress. They also require STATUS to read
switching in the drain ("switching during the drain of bypass quads"). The power
monitor rejects a quad accepted in the drain ("accepted while bypass
quads drain"). ``test=modes`` writes CTRL.window = 0 in the drain and
requires ``win_off_ok`` to stay low until the block has entered window
mode and then to rise ("CTRL.window = 0 after the restart's wait"). In
``test=reset``, with the rail good throughout each restart, the restart
monitor requires ``in_ready`` to be low from the second cycle after the
clamps open until every quad accepted before then has left ("in_ready
high"), and the first quad accepted after that to be presented to the
L1 within 14 cycles of its acceptance ("first quad after the bank
reset").

5.4 Rail loss
-------------

A rail loss is a fall of ``win_pgood`` while the clamps are open, from
their opening, two cycles after the bank reset ends in a restart, until
they close for a switch to bypass, at the end of the cycle after the
drain ends. The clamps close at once from the pin.
Texel words captured from the banks in the last two cycles are
discarded, every lane still waiting for a bank is completed with zero
texels, the L1 staging is flushed, line returns still to come are
ignored, STATUS.rail_lost is set, and the block continues in bypass
mode. Every accepted quad still leaves, in wave order. A lane of a
window quad leaves with its correct texel if its bank word was written
before the loss, and with zero otherwise. Window quads that had not
yet been sent toward the banks are flushed from the front end and
leave with zero texels. Ingress stops while the sweep runs, and quads
accepted after the block has left window mode are served through
bypass. A line request captured from a bank as the rail fell can still
be presented once, for a line address that no quad asked for, and its
return is ignored. The window then restarts as in section 5.3.

``test=railloss`` drops ``win_pgood`` three times: under load, with the
filter stalled and the L1 refusing, and in the drain of bypass quads of
a restart. ``make powerdown`` drops the rail twice, in the drain of
bypass quads of a restart and in window mode, each at a random point of
a cycle. The reference model requires every quad to leave in wave order
("quads never left") and correct texels from every gather and in every
lane of a bypass quad ("a bypass quad zeroed by the rail loss"). A lane
of a window quad must be zero when its line had not returned before the
fall ("had not returned before the rail loss"), and correct when it
opened its own group and its line returned at least n + 8 cycles before
the fall for a group of at most n nodes ("returned ... cycles before the
rail loss"). Any other lane of a quad held at the loss or accepted
before ``win_off_ok`` rises again may be correct or zero. The power
monitor rejects a quad accepted from 4 cycles after the fall until
``win_off_ok`` rises ("accepted during the rail-loss sweep"). It allows
line requests for 16 cycles after the fall and rejects any later one
("outside window mode"), which checks the flush of the L1 staging.
Line requests after the fall go through the reference model, which
allows one request for a line that no held quad needs ("second stale
line request", "after the rail loss:"). ``test=railloss`` reads STATUS
in the sweep ("switching during the rail-loss sweep") and
STATUS.rail_lost after the losses ("after rail loss 1", "rail_lost
holds"), and waits for each restart ("restart after rail loss 1").

``test=railloss`` also writes CTRL.window = 0 with one complete
quad held at the stalled filter, which takes it in cycle D and so ends
the drain. Without a fall ``win_off_ok`` must rise in D+5 ("win_off_ok
rose in cycle"). A fall of 6 cycles in D-4 to D+1 must set
STATUS.rail_lost ("clamps still open, rail_lost"), and one in D+2 to
D+4 must leave it clear with ``win_off_ok`` rising in D+5 ("clamps
closed, no rail_lost").
``make powerdown`` checks that the clamps keep unknown values out of
the top, and its self-tests with the clamps removed, and with the loss
ignored in the drain of a restart, must fail. A line request torn by the
clamps is never presented in these runs, because zero-delay simulation
closes every clamp bit at once, so the allowance of one stale request
is not exercised.

5.5 Order at a switch
---------------------

Window and bypass quads never overlap in the block, because each switch
drains the block first. Per-wave order holds across every switch. The
power monitor checks both directions ("win_off_ok rose with", "bypass
quads are in the block"), and the reference model holds wave order
across the switches of ``test=modes``, ``test=reset`` and
``test=railloss``.

6 Ordering and conflicts
========================

The table gives the outcome wherever requests can meet on one address
or resource, and the check that covers it. Where the order is free,
any order the block produces is correct, and a test must accept it.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Case
     - Outcome
     - Check
   * - Any tap in window mode
     - Served by exactly one granted line request for its line, and
       every granted line request serves at least one tap (a rail loss
       aside)
     - Reference model, every run ("no held quad needs it", "times for
       ... entries", texel compare)
   * - Two or more taps of a quad in one line
     - One entry, and one line request serves them
     - Reference model, every run ("times for ... entries")
   * - Taps of later quads in a line still open
     - They join the open group, and no new request is made
     - ``test=directed`` ("back-to-back taps while the L1 refuses"),
       ``test=merge`` ("groups did not collect taps")
   * - Tap for a line its bank closes in the same cycle
     - It opens a new group, and the line is requested again
     - Protocol model run ``lsw_insert_loop``, in which a join must find
       an open group. ``test=directed`` ("tap at issue") accepts one or
       two requests
   * - Tap for a line after its request
     - A new group and a new request
     - ``test=directed`` ("entry reuse", exactly two requests)
   * - Two lines of one quad hashed to one bank
     - Sent to the bank in successive cycles
     - ``test=directed`` ("one bank per quad"), reference model
   * - Both ways of a set hold other open lines
     - The bank's inserts wait until one of them issues
     - ``test=directed`` ("set conflict"), ``test=exhaust`` ("set
       conflict drain"), reference model
   * - No free line slot or node in a bank
     - The bank's inserts wait until a line's last node is extracted
     - ``test=exhaust`` ("slot capacity" and "node capacity", with
       exactly the 38 and 72 quads a bank that the reference model
       gives)
   * - All 128 quad tags in use
     - in_ready low until a quad leaves
     - ``test=exhaust`` ("tag exhaustion", 128 to 135 quads held)
   * - Quad tag or line slot in use
     - Not granted again before its return
     - L1 model ("granted again before its return"), reference model
       ("still waiting for the return")
   * - New quad at a tag just freed by the egress
     - Each quad leaves with its own texels and payload
     - Reference model in ``test=exhaust`` and ``test=workload``, where
       freed tags are taken again at once
   * - L1 refuses a request
     - The same or another bank's line may be presented next
     - Order free. The reference model takes only granted requests
   * - Line requests of different banks
     - Round-robin between banks. Order free
     - Order free. No order is compared
   * - Line requests of one bank
     - Oldest open line first
     - Protocol model run ``lsw_insert_loop``, in which groups must issue
       in the order they were opened
   * - Quads of one wave
     - Leave in acceptance order
     - Reference model, every run ("expected quad")
   * - Release of a wave's head in the cycle in which a quad of the same
       wave is appended
     - Leave in acceptance order
     - ``test=release`` (every wave's release in the cycle of its next
       append, and lists of six released while two more arrive),
       reference model ("expected quad")
   * - Quads of different waves
     - Order free
     - Order free. The reference model accepts any
   * - Line return outside window mode
     - Ignored
     - After a rail loss, reference model in ``test=railloss`` ("had not
       returned before the rail loss"). None is due after the clamps
       close for a switch (section 2.4)
   * - Return during rst_n
     - Ignored
     - ``test=reset``, reset monitor ("data of an L1 return offered
       during rst_n")
   * - rst_n during a transfer on any port
     - No transfer takes place. An offered quad is not taken, a quad on
       the out port is dropped and a granted request returns nothing
     - ``test=reset`` ("during rst_n"), reference model
   * - Packet arriving during ring_rst_n
     - Dropped
     - ``test=reset``, ring monitor ("ring packet ... arrived during
       ring_rst_n", "ring packet out")
   * - CTRL write, then read
     - Packets are served in arrival order, one a ring_clk cycle, so the
       read returns the value written
     - ``test=ring``, ring monitor
   * - Two CTRL writes within one transfer to clk
     - The later value is applied, and the earlier may be skipped
     - ``test=ring`` ("two CTRL writes within one transfer")
   * - CTRL write during a switch
     - Taken when the switch ends
     - ``test=modes`` ("switch with a pending CTRL write")
   * - CTRL.window = 0 during a restart's wait or count
     - The restart ends and win_off_ok rises
     - ``test=modes`` during the wait ("restart cancelled") and during
       the count ("CTRL.window = 0 during the restart's count")
   * - CTRL.window = 0 from a restart's bank reset until window mode
     - Taken once the block enters window mode, which then switches back.
       in_ready may be high for one cycle as the block enters window
       mode, and a quad taken then is served in window mode before the
       switch
     - ``test=modes``, written in the drain of bypass quads
       ("CTRL.window = 0 after the restart's wait")
   * - win_pgood fall in a restart before the clamps open
     - The count starts again, with no error
     - ``test=modes`` ("window after the pgood dip", "restart while the
       rail is removed")
   * - win_rail_on falls alone in window mode
     - Ignored
     - ``test=modes``, power monitor ("win_rail_on fell alone in window
       mode")
   * - Rail loss under traffic
     - As section 5.4 states
     - ``test=railloss``, ``make powerdown``
   * - Rail loss while bypass quads drain in a restart
     - Bypass returns are written ahead of the sweep, so the bypass
       quads keep their texels
     - ``test=railloss``, reference model ("a bypass quad zeroed by the
       rail loss"), and ``make powerdown``

7 Throughput and latency
========================

With a quad offered every cycle, each quad's taps in one line, no line
repeated, line addresses random (so that the banks follow an irregular
hashed sequence), every request granted and the filter always ready,
the block sustains one line request and four texels (one quad) per
cycle. The figures are measured over a steady window of at least 2,000
cycles after a warm-up. Quads arrive at exactly the rate at which they
can leave, so a cycle that the L1 port or the egress loses while the
block fills is never made up. The warm-up therefore holds the L1 grant
for 8 cycles and the filter for 48, which leaves a backlog of lines and
complete quads, and the window then measures the rate that the block
sustains. Runs of eight quads of one wave also leave at one a cycle.
Where all lines fall in one bank, the bank presents 0.5 lines per
cycle, because each line costs it two set array reads. A tap that opens
a group in an idle block is presented on the L1 port at most 14 cycles
after its quad is accepted.

The table gives the figure and check of each rate.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Rule
     - Figure
     - Check
   * - One line request a cycle
     - bench_line_reads_per_cycle (``test=workload``)
     - Sign-off goals check, at least 1.0. The run fails below 0.9
       ("the window sustains only")
   * - Four texels a cycle
     - bench_texels_per_cycle (``test=workload``)
     - Sign-off goals check, at least 4.0
   * - Runs of one wave
     - None
     - ``test=workload`` fails below 900 quads in 1,000 cycles ("runs of
       one wave leave at only")
   * - Hot bank, 0.5 lines a cycle
     - bench_hotbank_line_reads_per_cycle (``test=hotbank``)
     - The run fails below 0.45 ("a hot bank presents")
   * - Idle latency, at most 14 cycles
     - bench_open_to_request_cycles (``test=workload``)
     - Sign-off goals check, at most 14. Both runs fail above 14 ("a tap
       into the idle window")

8 Verification
==============

8.1 Checks
----------

The self-checking testbench (``tests/lsw_tb.sv``) runs twelve times in
sign-off's bench check, on the release's RTL (``rtl/`` with the patches
of ``eco/``), and each run is named as sign-off prints it
(``test=directed``, or ``test=random,seed=1,latency=4``). A rule counts
as checked only where a check compares the outcome, and a check is
cited by its run and the first words of its error message. The
monitors below run in every run, except the restart monitor, which runs
in ``test=reset``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Monitor
     - Compares
     - Error messages
   * - Reference model
     - Each quad that leaves against the oldest held quad of its wave,
       with its payload and four texels, a zero lane being allowed only
       after a rail loss. Every granted line against the held quads and
       their entries, and every gather against the oldest quad not yet
       gathered. A window lane after a rail loss must be zero when its
       line had not returned before the fall, and correct when it opened
       its own group and its line returned at least n + 8 cycles before
       the fall for a group of at most n nodes. A bypass quad keeps its
       texels. One line request after a rail loss may be for a line that
       no held quad needs
     - "expected quad", "lane ... expected", "the wave holds none",
       "quads never left", "no held quad needs it", "times for ...
       entries", "sent ahead of older quad", "matches no held quad",
       "still waiting for the return", "had not returned before the rail
       loss", "returned ... cycles before the rail loss", "a bypass quad
       zeroed by the rail loss", "after the rail loss:", "second stale
       line request"
   * - L1 model
     - Address, offset and tag of every request, and every granted tag
       against the returns still due
     - "carries address bits above bit 33", "carries offsets", "has
       tag", "gather request tag", "granted again before its return",
       "unknown bits"
   * - Egress monitor
     - out_valid and the offered quad held until the transfer
     - "out_valid fell before the transfer", "output changed before its
       transfer"
   * - Reset monitor
     - in_ready, out_valid and l1_req_valid at each clk edge from the
       second at which rst_n is low, in_ready until the reload, and every quad that leaves
       against the data of L1 returns offered during rst_n
     - "during rst_n (cycle", "in_ready rose", "in_ready still low",
       "unknown control output", "data of an L1 return offered during
       rst_n"
   * - Restart monitor (``test=reset``)
     - With the rail good throughout a restart, in_ready from the second
       cycle after the clamps open until every quad accepted before then
       has left, and the line request of the first quad accepted after
       that, within 14 cycles of its acceptance
     - "in_ready high", "first quad after the bank reset"
   * - Power monitor
     - The hold of win_off_ok, the drain before it rises, the mode of
       every request, ingress during a drain and the time of window
       entry. Ingress closed in the drain of bypass quads and from 4
       cycles after a rail loss until win_off_ok rises, and win_off_ok
       held where a run requires it
     - "win_off_ok fell after only", "win_off_ok rose with", "outside
       window mode", "must stay in bypass mode", "bypass quads are in
       the block", "accepted while the block drains for bypass",
       "window mode with the rail good for", "accepted while bypass
       quads drain", "accepted during the rail-loss sweep", "win_off_ok
       became"
   * - Ring monitor
     - Every field of ring_out_* in every ring_clk cycle, and the
       unlisted bits of CTRL and STATUS
     - "ring packet out", "ring_out_valid is", "was not forwarded",
       "never came back", "unlisted bits of", and "ring packet ...
       arrived during ring_rst_n" in ``test=reset``

The runs below read STATUS while a switch, a drain and a sweep are
under way and at the 3-cycle bound after each edge of ``win_off_ok``,
write CTRL twice within one transfer and just before ``ring_rst_n``,
hold ``ring_rst_n`` past ``rst_n``, lower ``win_rail_on`` alone, count
the bypass quads taken in a restart and drop the rail in the drain of
bypass quads. The table gives the rule, the run and the messages of
each.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Rule
     - Run
     - Error messages
   * - STATUS.switching in a switch, in the drain of bypass quads and in
       a sweep
     - ``test=modes`` and ``test=railloss``
     - "switching during the drain to bypass", "switching during the
       rail-loss sweep", "... switching during the drain of bypass
       quads"
   * - STATUS lags by at most 3 ring_clk cycles (bits 0, 1 and 3)
     - ``test=modes``, at both edges of win_off_ok
     - "STATUS as win_off_ok rose", "STATUS as win_off_ok fell"
   * - The later of two CTRL writes within one transfer is applied
     - ``test=ring``, 0 then 1 in window mode and 1 then 0 in bypass
     - "two CTRL writes within one transfer"
   * - A CTRL write before ring_rst_n may be lost, and changes nothing
       else
     - ``test=ring``, a write of 0 in bypass 1 to 9 ring_clk cycles
       before the reset
     - "CTRL write of 0"
   * - No restart begins before the reload
     - ``test=ring``, ring_rst_n held 40 ring_clk cycles past rst_n, in
       three passes
     - "... restart began before the configuration reload"
   * - Packets arriving during ring_rst_n are dropped
     - ``test=reset``, a packet in every ring_clk cycle of the reset
     - "ring packet ... arrived during ring_rst_n", "ring packet out"
   * - A fall of win_rail_on alone in window mode is ignored
     - ``test=modes``
     - "win_rail_on fell alone in window mode"
   * - A fall of win_rail_on alone in the bank reset, the clamp delay
       and the drain of bypass quads of a restart is ignored
     - ``test=modes``, last restart
     - "win_rail_on fell alone in the bank reset"
   * - Bypass quads are accepted through the wait, the count, the bank
       reset and the clamp delay of a restart
     - ``test=modes`` and ``test=railloss``, at most 4 cycles in a row
       without one
     - "... no bypass quad taken for ... cycles of the restart's wait",
       "... cycles of the bank reset and clamp delay"
   * - STATUS.window_active reads 1 in the drain of a switch to bypass
     - ``test=modes``, filter stalled
     - "window_active and switching during the drain to bypass"
   * - A CTRL.window of 0 during the 64-cycle count ends the restart
     - ``test=modes``, with win_rail_on low for 4 cycles in every 32
     - "CTRL.window = 0 during the restart's count"
   * - CTRL.window = 0 after the count is taken once the block is in
       window mode
     - ``test=modes``, written in the drain of bypass quads
     - "CTRL.window = 0 after the restart's wait"
   * - Bypass quads keep their texels through a rail loss in the drain
       of a restart
     - ``test=railloss``, third loss
     - "a bypass quad zeroed by the rail loss"

The other checks are named as their targets and sign-off print them.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - Covers
     - Pass line
   * - ``make powerdown``
     - Netlists of the release in four states through two switch-offs, a
       rail loss in the drain of bypass quads of a restart and one in
       window mode, with its own L1 model and regulator
     - POWERDOWN PASS
   * - ``make resetx``
     - Netlist outputs during and after each reset, from unknown
     - RESETX PASS
   * - ``make scan-final``
     - Shift through every scan chain of both levels, in the release's
       routed netlists
     - SCAN PASS
   * - ``make model``
     - Protocol model runs ``lsw_messages``, ``live_messages`` and
       ``lsw_insert_loop``
     - model: NAME passed
   * - ``make mutant-proofs``
     - Equivalence proofs of the mutants that no run can catch (bank 6
       and 28, top 108), each beside a close change that is not
       equivalent and must fail
     - PROOF PASS, for each case
   * - ``make bench-selftest``
     - Each patch ``tests/cases/bench_NAME.patch`` breaks one rule in a
       scratch copy of the release's RTL, and every run that the patch
       names must fail, one of them with the patch's message
     - SELFTEST PASS NAME, for each patch
   * - Sign-off crossings, sdc, slack and goals checks
     - Synchronizers on the asynchronous inputs, port budgets, timing
       and the bench's figures
     - PASS, for each check

The power-down and reset simulations and the protocol models are
described in the documents Allspice-LSW power-down and reset
simulations and Allspice-LSW protocol models.

8.2 Unchecked rules
-------------------

The rules below have no check that compares their outcome.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Rule
     - Section
     - Reason
   * - Line returns ignored after the clamps close for a switch
     - 2.4
     - Unreachable within the L1 contract, because every granted line
       serves a held quad and the drain waits for every quad, so no
       line return is due when the clamps close
   * - A fall of win_rail_on alone in the drain of a switch to bypass
     - 2.7
     - No run lowers it alone then
   * - STATUS.rail_lost lags by at most 3 ring_clk cycles
     - 3
     - The time of the loss inside clk is not visible at a port
   * - A line request torn by the clamps as the rail falls is presented
       at most once
     - 5.4
     - Zero-delay simulation closes every clamp bit at once, so the
       allowance of one stale request is never used
