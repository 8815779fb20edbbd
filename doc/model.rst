=====================================================================
Allspice-LSW protocol models
=====================================================================

1 Models
========

The ordering and resource rules of the request window are checked by
two Murphi models with the explicit-state checker rumur
(v2025.02.02). Each model advances one ``clk`` edge per rule, and the
environment (address unit, L1, regulator, ring and reset) chooses its
inputs freely at every edge. The message model checks the top level
from quad acceptance to release, across mode switches and rail loss.
The insert loop model checks one bank cycle by cycle, with the set
array read at the edge of a write returning the old word as the
Allspice-LSW specification, section 4, states.

The table below lists the model files.

======================== ==============================================================
File                     Contents
======================== ==============================================================
model/lsw_messages.m     Ingress, merge, bank groups, staging, arbiter, L1, gather,
                         egress, bypass, power control, rail loss, rst_n
model/lsw_insert_loop.m  I0 and I1, set array, valid bits, forwarding, issue stage,
                         slot and node lists, node walk
model/model.mk           Target ``model``: generation, compilation and runs
======================== ==============================================================

2 Message model
===============

2.1 Coverage
------------

A quad takes the lowest free tag and joins its wave's release list. In
window mode the crossbar sends one entry a bank a cycle for the oldest
quad, and each entry joins the open group of its line or opens a group
in a free slot. A bank with its issue credit moves its oldest open
group into its staging FIFO. The arbiter chooses round-robin among the
FIFO heads, the L1 may refuse, and after a grant of k nodes no request
is presented for k-1 cycles. A line tag returns the cycle after its
grant and its data one cycle later, so returns keep the spacing of
their grants, as a fixed L1 latency does. Gather returns come in grant
order after any delay. The node walk feeds the gather capture register
and two discard stages, and the gather writes the lanes and sets their
done bits. The egress releases complete wave heads round-robin.

The power control runs the switch to bypass with its drain, the
restart with its drain of bypass quads, and the rail loss (discard of
the gather stages, bank reset, staging and front end flush, stale line
returns ignored, zero sweep with bypass returns first). ``rst_n`` may
be asserted in any cycle and returns the block to its power-up state.

2.2 Size
--------

The sizes below are the smallest at which taps of different quads meet
in one group, two lines compete for a bank's slots and a line is
opened again while its last group is out.

============== ===== ==================================================
Item           Value Note
============== ===== ==================================================
Quad tags      2
Waves          2
Lanes          2     Lanes are symmetric, so lane 0 holds the lower line
Lines          3     Two in bank 0, one in bank 1
Banks          2
Slots a bank   2
Nodes a group  2     One a quad
Staging        1     One issue credit a bank
L1 requests    4     Outstanding grants
============== ===== ==================================================

2.3 Properties
--------------

Every message is checked on arrival, and one that the receiving state
does not expect stops the run (a line return without its group or
outside window mode, a line return while the walk is busy, two banks
presenting texels in one cycle, a texel word or gather return without
its quad, a lane written twice). The invariants are the following:

* a tag is held by at most one quad and sits in exactly one release
  list,
* a slot is held by exactly one line from open to the last node, and
  an open line is held by at most one slot,
* every lane's texel comes from its own line, and a zero texel is
  written only to a quad that was in the window at a rail loss,
* a quad leaves only when no older quad of its wave is in the block,
* window and bypass quads never overlap, except window quads that a
  rail loss completed with zeros,
* no bank holds a line after the drain to bypass.

That every accepted quad eventually leaves is checked as a rumur
liveness property (the block can empty from every reachable state), and
the checker's deadlock detection is on. Cover points confirm that taps join open
groups, a line is opened again while its last group is out, the k-1 gap
occurs, a late line return follows a rail loss, words in the discard
stages are dropped and zero texels leave.

2.4 Omissions
-------------

The model leaves out the payload, offsets (a lane's texel is named by
its line), the insert FIFO and insert credits, the skid buffer,
``out_ready`` (always high), the ring and its handshake (a CTRL change
is seen in any cycle), the power-good counters (the wait is one event)
and latencies longer than one cycle for line returns. The insert loop
is replaced by an atomic join or open.

3 Insert loop model
===================

3.1 Coverage
------------

I0 presents the set address, and I1 takes the words of both ways from
the read registers, replaces a way's word by the previous cycle's write
when the way and set match, and reads the valid registers directly.
I1 joins a hit, opens a miss in the lowest free way with a free slot
and node, or stalls and reads the set again. The issue stage takes the
read port whenever it holds the credit and the issue queue is not
empty, takes the word in the next cycle with the same forwarding,
clears the valid bit, records head and count in the slot table and
passes the line to the staging FIFO. The top takes the line and returns
the credit, and the line returns later in issue order. The walk reads
one node a cycle, frees every node read and frees the slot with the
last node.

3.2 Size
--------

All lines map to one set, so every tap competes for the same two ways.
The table below gives the sizes.

============== ===== ==================================================
Item           Value Note
============== ===== ==================================================
Sets           1
Ways           2
Lines          3
Slots          3     Also the issue queue depth
Nodes          3
Issue credits  1     Returned by the environment at any later edge
============== ===== ==================================================

3.3 Properties
--------------

On every join the group found must be open and of the tap's line, and
every word that I1 or the issue stage uses for a valid way must equal
the set array's present contents. The invariants state that every node
is free or in exactly one group's list, that each group's count equals
its list length, that every slot is free or held once, and that a line
is open in at most one way. Groups must issue in the order they were
opened. From every reachable state the bank can drain. The word of a
closed entry is cleared in the model, so any later use of it would stop
the run.

3.4 Omissions
-------------

The insert FIFO is replaced by a source that offers one entry a cycle
whenever I0 can take it. Tags, masks and offsets are not modeled, and
the node walk's latch and extractors are reduced to one node read a
cycle.

4 Runs
======

All runs are made by ``make -f model/model.mk model`` (or ``make
model`` where the fragment is included). The checkers are generated
with ``--pack-state off`` and ``--deadlock-detection stuttering``,
compiled with ``cc -O2 -mcx16`` and run on four threads, except the
stale-word runs, which use one thread to give the shortest trace. A run
fails on any error, on a checker that does not report success, and
after 300 s. Output is placed in build/model/.

The table below gives the results of one run of ``make model``, which
took 5.5 min in all with generation and compilation.

======================= ============================= ========= ======= ==================
Run                     Model                         States    Time    Result
======================= ============================= ========= ======= ==================
lsw_messages            Message model with rst_n      823,684   31 s    No error
live_messages           Message model, no rst_n,      823,684   120 s   No error, liveness
                        liveness                                        proved
lsw_insert_loop         Insert loop                   804,376   69 s    No error, liveness
                                                                        proved
stale_insert            Insert loop, no I1            64        < 1 s   Stops as expected
                        forwarding
stale_issue             Insert loop, no issue         112       < 1 s   Stops as expected
                        forwarding
======================= ============================= ========= ======= ==================

The message model is run twice because ``rst_n`` empties the block from
any state, which would satisfy the liveness property trivially. Both
runs reach the same states.

5 Results
=========

With forwarding as specified, neither model finds a violation. The
stale-word runs show that both forwarding paths are needed. Without
the I1 forwarding a tap reads the old word of an entry written at the
same edge, and without the issue forwarding a group is issued with the
count and head from before the last join, which leaves a node out of
the walk and its quad without texels.

The case of finding R3 of the Allspice-LSW design review (a line
closed, another line opened in the same way, and a tap for the first
line in the next cycle) is reached in the default
run, and the forwarded word makes the tap miss and open a new group.

6 Design rules
==============

The models follow these rules, which the specification does not state
in these words:

1. The issue stage has the set array read port first, a stalled I1
   rereads second and I0 last.
2. A stalled I1 whose reread lost the port to the issue stage holds no
   valid words and evaluates nothing until its reread is made, because
   the read registers then hold the issue stage's word.
3. I1 never evaluates in the cycle in which the issue stage takes its
   word, because the issue stage held the port in the cycle before. A
   tap for the issued line therefore meets the cleared valid bit in a
   later cycle and opens a new group.
4. The model's slot table holds the node count with the head node, and
   the walk stops after count nodes. The design links a group's oldest
   node to itself instead, which ends the walk after exactly count
   nodes, so the two walks read the same nodes.
5. A miss opens its group in the lowest-numbered free way.
6. The issue credit is spent when the issue stage presents its read
   address.
7. The word of a closed entry is never used once its valid bit is
   clear, except through the forwarding path.
8. A line return is taken in window mode and during the drain to
   bypass, and is ignored from the closing of the clamps at the end of
   the drain until the restart enters window mode, and after a rail
   loss.
9. The arbiter's round-robin pointer moves only on a grant. A refused
   request is presented again by the same bank if its line is still
   at the head.
10. A gather request leaves no gap after its grant.
11. After a rail loss, ingress stays closed until the sweep ends, and
    quads are then accepted in bypass mode.
12. A rail loss flushes the front end as well, so a window quad whose
    entries were not all sent is completed by the sweep.
13. The restart waits for the last line return granted before a rail
    loss. This holds without extra logic, because the longest L1 latency
    (interface, section 2.4) is shorter than the power-good wait
    (interface, section 5.3).
14. A ``win_pgood`` fall during the restart wait is a rail loss with
    nothing to flush in the model, and the restart then begins again.
    The design only restarts its count and sets no error. Nothing is
    held during the wait, so the two differ only in STATUS.rail_lost,
    which the model does not check.
15. The egress round-robin pointer moves to the wave after the one
    released.

7 Counterexamples and directed tests
====================================

7.1 Stale word in I1
--------------------

The stale_insert run stops after four edges. A line A enters I0 on two
consecutive edges. The first entry opens A in way 0 at the edge at
which the second entry reads the set, so the second entry sees the
valid bit of way 0 with the old word and, without forwarding, opens A a
second time.

The directed test accepts two quads on consecutive cycles into an idle
block in window mode, with all eight lanes in one line and
``l1_req_gnt`` high. Exactly one line request must be presented, with
``l1_req_valid`` low in the cycle after its grant (two nodes), and both
quads must leave with the texels at their own offsets.

7.2 Stale word in the issue stage
---------------------------------

The stale_issue run stops after five edges. Line A is offered on three
consecutive edges. The second entry joins A at the edge at which the
issue stage reads A's entry, so the issue stage takes a count of 1 and
the old head while the set array holds a count of 2.

The directed test accepts three quads on consecutive cycles into an
idle block in window mode, all lanes in one line, with ``l1_req_gnt``
high and ``out_ready`` high. Two line requests for the line must be
presented, the first of two nodes and the second of one, and all three
quads must leave in acceptance order with their texels. The same
stimulus with one quad a cycle for 16 cycles checks that no quad is
left without texels.

7.3 Closed entry reopened (R3)
------------------------------

The default run covers this case and finds no fault, but it is the
case most sensitive to the forwarding. The directed test uses two lines
V and X of equal hash. Quad 1 (all lanes in V) is accepted in cycle 0,
quad 2 (all lanes in X) and quad 3 (all lanes in V) follow in two
consecutive cycles, and the gap between quads 1 and 2 is swept from 0
to 6 cycles. In every run three quads must leave with texels of their
own lines, and once the gap places X in the way that V left, a second
request for V must be presented and X's request must have one node.

7.4 Rail loss with lines in flight
----------------------------------

The message model reaches a line return that arrives after the rail
loss that made it stale. The directed test keeps the window busy with
``l1_req_gnt`` high, drops ``win_pgood`` while ``win_off_ok`` is low
in the cycle after a line grant, and keeps returning every granted line
at the fixed L1 latency after its grant. The late returns must be ignored, every quad
in the window must leave with zero texels in its lanes not yet served,
STATUS.rail_lost must be set, ``win_off_ok`` must rise after the
sweep, and quads accepted after it must pass as gather requests.
