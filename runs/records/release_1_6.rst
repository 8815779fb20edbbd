=====================================================================
Release 1.6: bank utilisation
=====================================================================

1 Miss
======

The bank's placed utilisation was 50.1% in release 1.4 and release 1.5,
against the floorplan's 48% with a margin of 2 points, and stood in
``signoff/pending``. The floorplan check of record run ``record_1_5``
gave:

::

    FAIL  utilisation    50.1 % (3513+749 of 8516 um2)    48.0 +- 2.0 %

The outline is frozen since release 1.1, so the miss had to come out
of the placed cell area. The cells of the placed bank were sorted by
where they came from, on the database of ``record_1_5``:

============================== ======= ==========
Cells                          Count   Area (um2)
============================== ======= ==========
Logic of the scan netlist      14,750  3,062
Buffers and inverters          5,134   268
Port buffers                   1,292   114
Spare groups                   300     33
Taps                           1,277   37
============================== ======= ==========

Two causes were examined. The timing-driven global placement added
70 um2 of buffers on a placement still far from spread, but with
those passes kept out (``-keep_resize_below_overflow``) the repair
after placement added the same cells back: the cell area came out at
3,512 and 3,513 um2 in two trials, so the buffers serve the slew,
load and fanout limits (250 of them carry the scan enable). The tie
cells were the other cause. The register files' write masks (192 pins)
and unused data bits (56 pins) are constant, synthesis drives them from
one TIEHI and one TIELO, and placement's repair split those into one tie
cell for every pin, 248 cells and 10.8 um2.

2 Fix
=====

The bank's floorplan gives each register file one TIEHI and one TIELO
for its constant pins, marked dont-touch, and removes the netlist's tie
cell when no other load is left (commit 1d75a6b). The placed bank holds
46 tie cells in place of 288, 40 of them in the spare groups, and its
cell area at placement falls from 3,513 to 3,501 um2:

::

    PASS  utilisation    49.9 % (3501+749 of 8516 um2)    48.0 +- 2.0 %

The margin to the limit is 0.09 points, about 8 um2 of cells. A tie
cell drives no timing arc, and the kit's Liberty gives its output no
load limit, so sign-off's electrical check has no limit to hold the tie
nets to.

CI's floorplan check judged the bank's global placement, where each
register file's two tie cells stand on the pin edge that all their
loads lie on, inside the halo. The first CI run of the change failed on
that, at commit a0f64d4:

::

    FAIL  halo/u_extract.u_node.u_macro     0 rows, 2 cells within    none within 1.08 x 0.54 um

Detailed placement moves them out of the halos, as the floorplan check
of ``make signoff`` showed on the same layout, so CI now runs the bank
on to its legalized placement and judges that, which ``make signoff``
judges too. The gate and the equivalence of the placed netlist still
take the global placement.

The new bank views showed a fault of the build. Only the top's
floorplan stage listed the bank's views among its inputs, and with the
bank's outline and pins unchanged its database came out equal, so the
later top stages were kept although placement, tree, routing and repair
read the bank's timing. Every top stage now depends on the bank's views
(commit 662049d). A clean build was never affected.

3 Layout and sign-off
=====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
1d75a6b (run ``record_1_6``, 48 minutes) built both levels from RTL to
GDS and gave SIGNOFF PASS at both levels, with every project script
passing:

::

    SIGNOFF PASS lsw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    lsw_bank floorplan: PASS (31 items)
    XTALK PASS: lsw_top has no negative coupled slack
    PASS  ir_sum                   1.747 %                                          at most 2.4 %
    signoff: every step passed

The top's netlist and layout scripts are those of release 1.5. It was laid out
again because the bank's views changed, and its figures moved as a new
placement does. The table below compares the two record runs.

=========================== ================ ================
Figure                      record_1_5       record_1_6
=========================== ================ ================
Bank utilisation, placed    50.1%            49.9%
Bank tie cells              288              46
Bank cell area, sign-off    3,766 um2        3,735 um2
Bank setup and hold         +61.3/+20.1 ps   +62.5/+19.2 ps
Bank coupled setup and hold +37.9/+14.5 ps   +34.2/+17.2 ps
Top setup and hold          +58.6/+12.0 ps   +48.4/+12.1 ps
Top coupled setup and hold  +12.6/+8.5 ps    +0.0/+8.7 ps
Worst glitch, top and bank  0.292, 0.295     0.270, 0.248
Top and bank power          145.58, 21.30 mW 145.39, 21.20 mW
Bank drop                   0.23%            0.24%
Top drop VDD, VDD_WIN, VSS  1.55, 0.79, 1.67 1.51, 0.79, 1.51%
Sum of the levels' drops    1.90%            1.75%
Flat setup and hold         +51.9/+12.0 ps   +35.6/+12.1 ps
SLVT share, bank and top    0.7%, 13.0%      0.6%, 12.9%
Top cells                   42,121           41,065
=========================== ================ ================

The top's coupled setup slack is +0.0 ps at SS in func, on the path
from ``l1_req_gnt`` to ``u_l1_port.holdoff_q[1]``. The same timing
without coupling reads +40.5 ps at worst, and sign-off, which reads no
coupling, +48.4 ps on a path from the same pin. The path's capture
register is clocked 48 ps ahead of the mean arrival from which the
grant's 650 ps count, and its last net, from an AO331x1 to the
register's D pin, moves by 23.9 ps under coupling. The flow's repair on
coupled timing stopped at -0.8 ps on its own extraction. No limit is
missed, but this is now the top's thinnest margin, in place of its hold
slack.

The top's worst VSS drop fell to 1.51%, under the 1.6% that release
1.4 set itself. The scan chain lengths are those of release 1.5
(bank 1,274 in each chain, top 1,004 in chains 16 to 21, 1,002 in chain
22 and 55 in chain 23), and all 24 chains pass.

In the record run's build, ``make pins-1-3`` found 0 changes of ports,
pins, pin order and outline at both levels against release 1.3 built
from fe91ea4, and ``make handoff`` wrote 26 views in 56 s, with the top
timed from the bank's slow view at +41.8 ps against sign-off's +48.4 ps.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
a8619e4, which holds the record's figures, took 61 minutes (run
``release_1_6``). Both levels gave SIGNOFF PASS with the record check
(28 checks at the bank, 29 at the top), every project script passed,
and the final DEFs equal those of ``record_1_6`` byte for byte.

Four more DRC draws of the new bank (``signoff run
signoff/lsw_bank.toml --only drc --seed N``, seeds 61 to 64, on the
record run's build) were clean. With sign-off's own draw they reach 77
of the bank's 98 windows (``runs/drc_coverage.py``):

::

    draw             windows   new  union   share
    record                36    36     36   36.7%
    s61                   36    18     54   55.1%
    s62                   36    13     67   68.4%
    s63                   36     3     70   71.4%
    s64                   36     7     77   78.6%

Four draws of the new top (seeds 61 to 64) were clean too, and reach
253 of its 651 windows with sign-off's own draw:

::

    draw             windows   new  union   share
    record               131   131    131   20.1%
    s61                  131    57    188   28.9%
    s62                  131    27    215   33.0%
    s63                  131    21    236   36.3%
    s64                  131    17    253   38.9%

CI on a clean clone of 0a1b509 with an empty HOME passed 12 of 12 steps
in 760 s.

The metal-only ECO stage ran on the new bank with the bank's mask case
(``make metal-eco-bank METAL_ECO_CASE=tests/cases/bench_walk_mask_lost.patch``,
in the build of ``record_1_6`` at commit bfaaca8). It proved one reused
net and the mapped patch over its 5 changed pins, took 5 spares, and
routed the touched nets. ``signoff run signoff/lsw_bank_metal_eco.toml
-j 8`` then passed every check of the changed layout:

::

    PASS  frozen       5 of 5 items passed     (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed   (setup_slack_ns=0.061697 hold_slack_ns=0.019174)
    SIGNOFF FAIL lsw_bank_metal_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

The case's patch is a bench fault case, a change that breaks the mask
walk, so the bench must fail on its netlist, and every check that runs
the bench (bench, gatesim, coverage, mutants, power through the
workload's activity, ir through that power, and the record) fails with
it. ``make metal-eco-sim-bank`` with the same case failed with the
case's expected message:

::

    METAL ECO SIM PASS: +test=workload: ERROR at 11618.000 ns: final drain: 128 quads still held and 0 offers waiting after 6000 cycles

The top's stale-request case (``bench_stale_request.patch``) then ran
on the new top in the same build. It proved 8 reused nets and the
mapped patch over its 2 changed pins, and took 10 spares. Sign-off's
checks of the changed layout, run as one ``--only`` run, passed but
for the slew limit, which two pins of the patch's spare group c09r05
miss by 1.7 ps:

::

    PASS  frozen, equiv, parasitics, slack, corners, lvs, routing, clocks, exceptions, constrained, sdc, drc
    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst spare_c09r05_ao21_0/A1 0.3217 ns (at most 0.32), spare_c09r05_dff_0/D 0.3217 ns (at most 0.32)
    figures: setup_slack_ns=0.022687 hold_slack_ns=0.012121

On release 1.4's top the same case missed the same limit on another
net (0.3432 ns). ``make metal-eco-sim-top`` with the case failed with
its expected message (``after the rail loss: line 18dc382ee requested
2 times for 1 entries``). The top's in_ready case was not run.

4 Open and unchecked
====================

- The metal-only ECO's stale-request case misses sign-off's slew limit
  on the new top by 1.7 ps at two pins of its spare group, as it missed
  it on release 1.4's top by 23 ps. The in_ready case, which missed
  setup on release 1.4's top, was not run on the new one.
- DRC draws reach 77 of the bank's 98 windows and 253 of the top's
  651. Windows that no draw reached are not known to be clean.
- The top's coupled setup margin is +0.0 ps (section 3).
