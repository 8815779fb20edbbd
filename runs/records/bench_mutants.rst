=====================================================================
Testbench: surviving mutants of the control draw
=====================================================================

1 Survivors
===========

The mutant check of the top (working tree on top of 4adf8c6, sign-off
run with ``--only mutants``) caught 30 of 30 mutants of the whole draw
(2 more proved equivalent) and 17 of 20 of the control draw. Three
control mutants survived:

::

    survivor 95 (control): rtl/bank_insert.sv:155: 'issue_read || i1_valid_q' stuck at 1 ...
    survivor 108 (control): rtl/lsw_egress.sv:150: u_egress.pop_hit[5] stuck at 0 as the condition of 'if (pop_hit[w]) begin' ...
    survivor 109 (control): rtl/bank_free_list.sv:47: 'any[2*n] | any[2*n+1]' stuck at 0 ...

Mutant 109 hides a subtree of the node free list in bank 3, so that
bank loses a node or two. The node-capacity step ran in bank 2 only and
accepted 68 to 80 quads, a range that a few nodes do not leave. The
bank's own draw puts its mutants in ``u_bank0``, where three more
node-list mutants (25, 99 and 108 of that draw) survived for the same
reason.

Mutant 95 holds the read enable of both set-array ways of bank 1 at 1.
The word read in the extra cycles is never used, so no port of either
level changes.

Mutant 108 lets the append branch of wave 5 write its second tag in a
cycle in which the wave also releases. That write needs a list of one
quad, and the release branch then writes the same tag, so the mutant
changes nothing. A register-by-register induction of the egress with
and without the change (Yosys ``equiv_induct``) proved the two equal,
and the same proof failed on a second tag that is held stale. A probe
showed that the directed and rail-loss runs already reach that cycle
in wave 5.

2 Tests added
=============

The node-capacity step now runs in every bank and offers one quad of
one line before 90 quads of two lines. Its expected count comes from
the reference model, whose bank capacity follows the specification,
section 3.5 (137 entries in the bank, then one quad in the merge
register and two in the skid buffer). The first quad leaves an even
number of entries for the two-line quads, so a single lost node costs a
quad. Each bank takes exactly 72 quads.

The release run (``+test=release``) releases a wave's only quad, and
the first of two, in the cycle in which the wave's next quad is
appended, for every wave. It measures a lone quad's latency (29
cycles) and sweeps the next quad's acceptance over five cycles around
the release. It then releases a list of six quads of each wave back to
back while two more arrive. The reference model checks every quad's
order and texels. The run is one of the bench runs of both levels
(twelve, the most a bench may list), so every bench, coverage and mutant
check runs it.

The read check is bound to the macro inside every register file
wrapper, because the mutant check's flattened netlist keeps only the
macros. It fails a run when a read enable is high while the window is
idle in window or bypass mode, which the specification, section 4, now
rules out. Sign-off's bench may not reach inside the design: with the
check in the bench, the design check failed with the lines below, so
the check stands in its own file, which only the simulator's file list
carries.

::

    fail bench/inside: 2 places where the bench reaches inside the design:
      tests/lsw_tb.sv:2108 bind fakeregfile_64x64, tests/lsw_tb.sv:2109 bind fakeregfile_128x64

``make read-check`` runs the workload and exhaust runs with the check,
and ``make signoff`` runs that target.

3 Bad inputs
============

Each new check was run on a patched copy of the RTL in the build
folder. The table below gives the results.

====================================== =============== ====================================
Patch                                  Run             Result
====================================== =============== ====================================
Node list subtree of four nodes empty  exhaust         70 of 72 quads in each bank, FAIL
Node 43 never picked                   exhaust         71 of 72 quads in each bank, FAIL
Set-array read enable held at 1        workload        read check in 8 ways, FAIL
Same, without the read check           workload        PASS
Second tag of wave 5 kept when a list  release         wave 5 order broken, FAIL
of two is released during an append
====================================== =============== ====================================

With the read check compiled in, the sign-off netlist of mutant 95
failed the workload and exhaust runs in the first idle cycles, and the
unmutated netlist passed all twelve runs:

::

    ERROR at 655.500 ns: lsw_tb.dut.u_bank1.u_insert.u_set_way0.u_macro.u_read_check:
      read enabled (ren_in 1) while the window is idle

4 Results
=========

Both levels were run with ``--only bench,mutants`` on the working tree.
Every bench run passed at both levels (11 of 11), and the release run
passed unmutated in the top's mutant check. The table below compares
the mutant figures.

===== ======= ============================ ============================
Level Draw    Before                       After
===== ======= ============================ ============================
Top   all     30 of 30 (2 equivalent)      30 of 30 (2 equivalent)
Top   control 17 of 20                     18 of 20
Bank  all     27 of 30                     28 of 30
Bank  control 15 of 20 (1 equivalent)      17 of 20 (1 equivalent)
===== ======= ============================ ============================

Mutant 109 of the top and mutants 25, 99 and 108 of the bank are now
caught by the exhaust run. The design and coverage checks still pass
(top coverage 99.5% of lines and branches).

5 Open
======

Mutant 95 of the top still survives, because its only effect is a
read enable inside a bank, which sign-off's bench may not observe.
Mutant 108 of the top is equivalent, and sign-off's own proof did not
decide it in time.

The bank's remaining survivors were not worked on. Mutants 6, 28 and
100 change nothing that is used: 6 flips one bit of every line's set
index, which only renames the sets, 28 alters the slot field of a set
word, which no reader takes, and 100 writes the slot table and issue
queue rows of the prefetched slot in more cycles, rows that no line
owns. Mutants 94 and 97 alter the slot free list's find-first tree,
and the slot exhaustion step bounds the count from above only.

The bench's new runs reach the netlist simulations (gatesim) with the
next whole sign-off run.

6 Slot capacity and mutant proofs
=================================

The bank's survivors of section 5 were taken up on the working tree
on top of fc8c117.

6.1 Slot capacity
-----------------

The slot exhaustion step of the exhaust run now offers each bank one
quad of one line, then 40 quads of four new lines, line i in set
i mod 64, while the L1 refuses. The first 128 lines fill both ways of
every set and take every slot, so the slots and nodes run out together.
The expected count comes from the reference model, whose slot capacity
follows the specification, sections 3.4 and 3.5 (128 slots, 137
entries, then three quads in the merge register and skid buffer). Each
bank takes exactly 38 quads. The error message is "slot capacity".

The two mutants of the slot free list were written as patches of a
scratch RTL copy, and ``make bench-selftest`` passed on all three
patches. The table below gives the exhaust run on each.

========================= ============================== ===========================
Patch                     Change                         Result
========================= ============================== ===========================
bench_slot_lost           Slot 93 never picked (94)      37 of 38 quads a bank, FAIL
bench_slot_subtree_lost   Slots 48 to 55 hidden (97)     36 of 38 quads a bank, FAIL
========================= ============================== ===========================

::

    ERROR at 1787.000 ns: bank 0 slot capacity: 37 quads taken while the L1 refused, expected 38

6.2 Proofs
----------

No run can catch mutants 6 and 28 of the bank and 108 of the top, so
``make mutant-proofs`` proves each against the unmodified RTL with the
equivalence checker, beside a change close to it that is not
equivalent and must fail. A proof that gives no answer fails. The
table below gives the results of one run, 8 of 8 passed in 8 minutes.

===================== ========================================== ================= ======
Case                  Method                                     Result            Time
===================== ========================================== ================= ======
6                     Against the RTL with the sets renamed,     equivalent        38 s
                      register by register, complements allowed
6, register file      Address bit 2 inverted at both ports,      equivalent        118 s
                      against the model, both directions
28                    Set array from its model, both directions  equivalent        46 s
108                   Egress alone, both directions              equivalent        19 s
6, read address only  As 6                                       difference found  75 s
6, register file      As above, read port only                   difference found  20 s
28, head bit 0        As 28                                      difference found  119 s
108, list of two      As 108                                     difference found  44 s
===================== ========================================== ================= ======

Mutant 6 inverts bit 2 of the set index wherever it is used, so it
renames the sets. The proof rests on a lemma: a store whose every read,
write, set and clear passes its address through the same bijection
behaves at its ports as the store without it, when its start contents
are unknown or are mapped onto themselves. The register file case of
the lemma is proved above. The valid bits start at zero, and the
renaming patch changes every place where they are read, set or
cleared.

The direct proofs were seen to fail. With the register files compared at
their pins, mutant 6 differs at read address bit 2 of both set-array
files and mutant 28 at write data bit 34 of way 0, both in about 30 s.
With the set arrays built from their models, the proof of mutant 6 gave
no answer after 11 min 46 s, and the proof of the renamed valid bits
alone gave none after 7 min 46 s.

The slot field of a set word (bits 40 to 34) is read only to be
written back. In the word read, only the hit multiplexers of the insert
(``slot_next0``, ``slot_next1``) take it, and they write it into the
new word, which the forwarding register returns to the same
multiplexers. The issue stage reduces it into ``unused_slot``, which
nothing reads, and takes the issued slot from the issue queue. In the
current bank synthesis, 42 cells serve the field alone, the forwarding
register's bits 40 to 34 (7 flip-flops) and 35 gates, 6.0 um2 of the
2,842 um2 cell area.

6.3 Mutant 100
--------------

Mutant 100 writes the slot table and issue queue rows of the prefetched
slot in every cycle with a slot ready. It is equivalent only under the
line return protocol: with free inputs, a return of a queued slot frees
it, the slot is prefetched while still queued, and the extra write
changes its row. The equivalence checker holds inputs only at
constants, and found 1,792 differing points in 41 s.

An induction with the open formal tools was tried instead. The proof
pairs the design with the mutant's extra rows and must show that the
queue head and the looked-up slot row read the same in both. The
environment returns a line only for a slot issued and not yet returned.
Its invariants keep every slot in one place at most (free list,
prefetch, queue, issue pipeline, L1, port register, node walk), the
queue pointers consistent, and a ghost pairing of queue rows with slots
so that a full queue leaves no slot to prefetch without a count over
128 slots. The base case passed. The induction step was not decided in
30 minutes on the whole bank, nor in 20 minutes with the register
files, the insert FIFO, the node list, the hit logic and the end of the
node walk cut free, and a property-directed search timed out on each
property. The ghost pairing alone was proved for 16 rows in 55 s but not
for 128 rows in 10 minutes. A proof would need an engine that keeps the
rows as arrays with quantified invariants, or a written proof of the
pairing, so mutant 100 stays a survivor.

6.4 Results
-----------

``signoff run signoff/lsw_bank.toml --only bench,mutants -j 4`` on the
working tree passed the bench (15 of 15 items) and gave the figures
below. Mutants 94 and 97 are caught by the exhaust run.

===== ======= ============================ ============================
Level Draw    Before                       After
===== ======= ============================ ============================
Bank  all     28 of 30                     28 of 30
Bank  control 17 of 20 (1 equivalent)      19 of 20 (1 equivalent)
===== ======= ============================ ============================

Sign-off still lists 6, 28 and 100 as survivors, because its own proof
does not decide them. Mutants 6 and 28 of the bank and 108 of the top
are proved equivalent by ``make mutant-proofs``. Mutant 100 is unproved,
and no run can catch it while the L1 keeps the protocol. The twelve bench runs of the top pass.

7 Release 1.1
=============

Release 1.1 draws its mutants from the release's RTL, in which the
bank's ECO writes the set words' slot field as zero, so mutant 28's line
no longer exists; its proof on the RTL of release 1.0 (``# base: rtl``)
is the reason for that ECO. ``make mutant-proofs`` runs the other
proofs on the release's RTL. The table below gives the mutant check of
the record run of commit d59c32b (``make signoff SIGNOFF_ARGS=--record``
on a clean clone).

===== ======= ======================== =====================================
Level Draw    Caught                   Survivors
===== ======= ======================== =====================================
Bank  all     29 of 30                 6 (proved equivalent, make
                                       mutant-proofs)
Bank  control 19 of 20, 1 equivalent   100 (unproved, section 6.3)
Top   all     30 of 30, 2 equivalent   none
Top   control 19 of 20, 1 equivalent   95 (caught by make read-check)
===== ======= ======================== =====================================

In the same run ``make mutant-proofs`` passed 8 of 8 cases and ``make
bench-selftest`` 29 of 29.
