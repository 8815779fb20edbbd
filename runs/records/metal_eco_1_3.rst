=====================================================================
Metal-only ECO on the spare cells of release 1.3
=====================================================================

1 Stage
=======

Both levels of release 1.3 carry spare groups on a grid (bank 20
groups, top 45), each of two inverters, one cell of each other spare
kind, a scan flop on the level's clock tree and a pair of tie cells.
``make metal-eco-bank`` and ``make metal-eco-top``, given
``METAL_ECO_CASE`` (a patch of ``rtl/``), carry such a change into the
level's final database by rewiring spares, in ``build/metal_eco/bank``
and ``build/metal_eco/top``. Nothing of the release depends on these
folders.

The changed RTL is synthesized by the flow's own script and settings
and compared with the flow's netlist by ``eco/metal_eco_patch.py``.
Registers pair by name and clock gates by instance name. Every net of
both netlists is given its values over 8,192 random words applied to
the leaves (registers, ports, macro pins and constants), in blocks
where ones are rare or common, so that wide ANDs such as a delayed
reset change somewhere. A register D pin, macro or clock-gate input or
output port whose values differ is a changed pin. Its new logic is
walked back until each net has the values of a gate that the layout
kept (gate names survive layout), a register, port, macro pin or
constant, and only the gates left over form the patch. Equal values
are not a proof. Sign-off's equivalence check proves the result.

Where a changed pin's new logic is the old net joined by AND or OR to
a term that depends on one port only through a gating literal, the
pin takes the old net and the term, so that the port's placed path
gains one gate. The top's request valid is such a pin: the flush term
joins the old logic after ``l1_req_gnt``. The patch module is then
synthesized again with the spare masters alone (the synthesis script's
``cells`` word) and each cell takes the nearest free spare of its kind
within the level's reach (``eco/metal_eco_settings.tcl``: 40 um in the
bank, 60 um at the top). A cell that drives a changed pin stands at
that pin and is served first. If any cell finds no spare in reach the
stage stops before any edit. Spares are rewired with their dont_touch
cleared only while their pins move. New registers keep the spare's
clock leaf when its root is theirs, and their SI and SE stay tied.
Cells that the change leaves dead let go of their live inputs, which
move to the nearest tie-low net. The touched nets are routed again by
incremental global routing and detailed routing on the level's signal
layers, and the stage checks that no cell was added, removed, moved or
resized.

2 Cases
=======

========= ======================================= =============== ======= ==================
Level     Case                                    Registers       Gates   Spares used
========= ======================================= =============== ======= ==================
lsw_bank  tests/cases/bench_walk_mask_lost.patch  1 new           4       4 AND2x2, 1 SDFHx1
lsw_top   tests/cases/bench_stale_request.patch   1 new           8       3 AND2x2, 2 AO21x1,
                                                                          3 OR2x2, 1 SDFHx1
lsw_bank  tests/cases/bench_bank_reset_late.patch 16 new, 1 gone  1,916   none (section 5)
========= ======================================= =============== ======= ==================

Gates are those of the patch after mapping onto the spare masters.

The bank's case is new. A register in the extract unit clears the lane
mask of every node after the first of a walk, so quads lose their
lanes and the window stalls. ``make bench-selftest-walk_mask_lost``
passes: the workload run fails with "final drain: 128 quads still held
and 0 offers waiting after 6000 cycles".

3 Results
=========

Flow figures come from each stage's reports (timing on extracted
wires), sign-off figures from ``--only`` runs on the ECO'd databases
and, for the release, on its final database.

================================ ==================== ====================
Figure                           lsw_bank             lsw_top
================================ ==================== ====================
Spares used                      5                    9
Nets routed again (stage)        14                   25
Nets routed again (sign-off)     14                   117
Longest new net                  63.75 um (new flop)  50.66 um (AND2 output)
Longest net routed again         112.30 um            83.45 um
Router violations                0                    0
Flow setup, release to ECO       +88.2 to +87.9 ps    +10.7 to -53.5 ps
Flow hold, release to ECO        +20.3 to +20.3 ps    +10.3 to +10.3 ps
Sign-off setup, release to ECO   +89.0 to +88.5 ps    +11.0 to -24.4 ps
Sign-off hold, release to ECO    +19.8 to +19.8 ps    +10.1 to +10.1 ps
================================ ==================== ====================

4 Sign-off
==========

Each check ran alone as ``signoff run signoff/lsw_LEVEL_metal_eco.toml
--only CHECK -j 4``. The frozen check compares the ECO'd DEF with the
release's final DEF and keeps base_layers, ports, pins, pin order and
outline. Verdict lines:

::

    lsw_bank_metal_eco
    PASS  frozen       5 of 5 items passed, 54 s      (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  routing      6 of 6 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 43 s
    PASS  drc          3 of 3 items passed, 397 s
    PASS  parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc
          (8 passed; setup_slack_ns=0.088485 hold_slack_ns=0.019841)

    lsw_top_metal_eco
    PASS  frozen       5 of 5 items passed, 115 s     (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  drc          3 of 3 items passed, 1428 s
    FAIL  slack        52 of 54 items passed, 434 s
          fail setup/func/SS: -0.024414 ns (at least 0), u_power_ctl.state_q[1]$_SDFF_PP0_/QN
               to u_l1_port.stage_used_q[1]$_SDFFE_PP0P_/D; 6 of 19201 endpoints miss, by 0.05368 ns in all
          fail setup/win_off/SS: the same path
    PASS  parasitics, electrical, corners, clocks, constrained, exceptions, sdc
    SIGNOFF FAIL lsw_top_metal_eco (not signed off): 7 passed; failed: slack

The release top holds only 11.0 ps of setup at sign-off, and the
patch's loads on its nets take 35 ps of it. The worst runs from
``u_power_ctl.state_q[1]`` to ``u_l1_port.stage_used_q[1]`` (-24.4 ps,
6 endpoints, 53.7 ps in all). On earlier layouts of the top the flow
read -246 ps with the whole cone of the request valid rebuilt on
spares, -151 ps once the grant path kept its placed logic and gained
one gate, and -134 ps with that gate placed at its register.

The netlist simulation (``make metal-eco-sim-LEVEL``) runs the bench
named by the case's ``# run:`` lines on the ECO'd netlist of the level
with the release's netlist of the other, and passes only if every run
fails and one prints the case's ``# expect:`` message. On the release
netlists both runs pass. On a copy of the release bank in place of the
ECO'd one the target fails with "METAL ECO SIM FAIL: +test=workload
passed on the changed netlist".

::

    METAL ECO SIM PASS: +test=workload: ERROR at 11618.000 ns: final drain: 128 quads still held and 0 offers waiting after 6000 cycles
    METAL ECO SIM PASS: +test=railloss: ERROR at 1222.500 ns: after the rail loss: line 18dc382ee requested 2 times for 1 entries

5 Spares out of reach
=====================

``bench_bank_reset_late.patch`` delays the bank's reset through 16
registers. Its comparison finds 447 changed pins, 16 new registers,
one removed, 270 registers that move between clock gates and 1,591 new
gates (1,916 cells once mapped onto the spare masters), because the
new reset reaches every reset term and the synthesis of the changed
RTL drops 16 clock gates. The bank stage
stopped before any edit and wrote no database:

::

    metal_eco: too few spares within reach, nothing written: 289 and2 spares needed, 20 free
      within 40.0 um of the cone; ... 16 dff spares needed, 13 free within 40.0 um of the cone

The mask case stopped in the same way at the first reach of 30 um, set
for the six-column grid, once the bank had five columns: "4 and2
spares needed, 4 free within 30.0 um of the cone", since the fourth
AND found no free spare within reach of its register. The reach is now
40 um.

6 Other cases at the top
========================

Three more cases of ``tests/cases`` that change a top register away from
the grant's paths were tried on the final top, each in a folder of its
own, to find one that the top's timing can take.

================================= ===========================================
Case                              Result of the stage
================================= ===========================================
bench_window_off_in_count.patch   Stopped before any edit: the state
                                  register's whole next-state logic came out
                                  new, 22 and2, 20 or2 and 21 ao21 spares
                                  needed, 15, 14 and 15 within 60 um
bench_ctrl_overwrite.patch        Stopped: "the patch reaches no pin of the
                                  layout"; the comparison over random words
                                  found no difference in the write-pending
                                  register's logic
bench_ready_during_reset.patch    12 spares, routed with no violation, but
                                  the flow's timing read -492.0 ps on
                                  in_valid to u_ingress.in_ready: six AND2
                                  spares in a chain from x = 100 to 180 um,
                                  far from the register at the west end
================================= ===========================================

None of these was taken to sign-off. The top therefore stays qualified
on every required check but slack, with the stale-request case above.

7 The closing layouts
=====================

The layouts of commit 00a955f (record "Release 1.3: top power, drop and
setup") replaced those of sections 3 and 4, and both levels were
qualified again with the same cases, on a build of commit ffe4265 whose
final DEFs equal those of the record run ``record_1_3b``. The stage
itself did not change. A trial top with a denser grid over the register
files (D2, since taken back) also had its case run: the stage's patch
there reused a net for the request valid's logic that was not
equivalent, and sign-off's equivalence check failed on
``u_l1_port.req_valid_q``, with setup at -22.8 ps in the flow. The
table below gives the qualification on the closing layouts.

================================ ==================== ====================
Figure                           lsw_bank             lsw_top
================================ ==================== ====================
Spares used                      5                    12
Nets routed again (stage)        14                   33
Longest new net                  62.73 um (new flop)  60.10 um (AND2 output)
Longest net routed again         110.99 um            113.48 um
Flow setup, release to ECO       +98.9 to +98.9 ps    +27.7 to +6.6 ps
Flow hold, release to ECO        +21.0 to +21.0 ps    +11.5 to +11.5 ps
Sign-off setup, release to ECO   +99.4 to +99.4 ps    +31.1 to +16.1 ps
Sign-off hold, release to ECO    +20.9 to +20.9 ps    +11.1 to +11.1 ps
================================ ==================== ====================

Each check ran alone, as in section 4. Verdict lines:

::

    lsw_bank_metal_eco
    PASS  frozen       5 of 5 items passed      (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc

    lsw_top_metal_eco
    PASS  frozen       5 of 5 items passed      (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc
          (8 passed; setup_slack_ns=0.016057 hold_slack_ns=0.01105)

The netlist simulation of each ECO'd level fails with the case's
expected message, as in section 4:

::

    METAL ECO SIM PASS: +test=workload: ERROR at 11618.000 ns: final drain: 128 quads still held and 0 offers waiting after 6000 cycles
    METAL ECO SIM PASS: +test=railloss: ERROR at 1222.500 ns: after the rail loss: line 18dc382ee requested 2 times for 1 entries

8 Open and unchecked
====================

- On the layouts of the first sign-off the top missed setup by 24.4
  ps. On the closing layouts the same case holds +16.1 ps, because the
  grant's paths hold +31.1 ps there, not +11.0. Spare cells are x1 RVT
  and lie 22 to 27 um apart, so a patch on the top's few-slack paths
  costs 15 to 35 ps of them. Three other top cases did not help
  (section 6): the spare choice takes the nearest spare to the cone's
  pins one cell at a time, and can string a chain far from its
  register, and the comparison can call a whole state register's logic
  new.
- Values over random words found the logic of every case on the
  release layouts. On trial D2 they did not tell two functions apart,
  and the patch reused a net that sign-off's equivalence check refused
  (section 7). Such a wrong reuse shows only at that check.
- Not exercised by a case: removed registers kept in their chains,
  clock roots other than the spare's own, constants from a group's tie
  cells, the stop on a clock pin change (the reach stop came first in
  the reset case) and the router's retry on DRT-1231.
- Sign-off's DRC ran on its default draw of windows (bank 36 of 98,
  top 131 of 651).
- Release 1.3's layouts were rebuilt three times while this stage was
  qualified, and again for the closing layouts (section 7). The
  figures are from the final databases whose digests the stages'
  stamps record.
