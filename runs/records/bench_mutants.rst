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
