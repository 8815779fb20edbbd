=====================================================================
Release 1.3: spare cell groups in both levels
=====================================================================

1 Change
========

Release 1.3 places groups of spare cells in both levels so that a late
logic fix can be made in the metal and via layers alone. The group, its
count and its grid are derived in the floorplan document (section 5).
Each group holds 15 cells (1.633 um2) in two abutting rows. The bank
holds 24 groups (39.2 um2) on a grid of 6 by 4, and the top 45 groups
(73.5 um2) on a grid of 11 by 9 whose points over the banks are dropped.
The groups are placed by ``flow/common/spares.tcl`` after the scan
stitch of the global placement stage, fixed and marked dont-touch, and
every later stage keeps them. The final stage reports them by name
(``reports/lsw_LEVEL.spares.rpt``).

The pictures below show the release layouts with the spare groups
marked, drawn by ``make layout-images``.

.. image:: ../../doc/images/lsw_bank_spares.png
   :width: 600

.. image:: ../../doc/images/lsw_top_spares.png
   :width: 600

2 First layouts with spares
===========================

The first layouts with spares (commit 9c983b8, build of the working
tree) passed sign-off's structure, equiv, electrical, slack, crossings,
power, ir and clocks checks at the bank, and its structure, equiv,
electrical and slack checks at the top (runs ``bank_spares1`` and
``top_spares1``). No check needed an entry for the spares. The bank kept
its margins, but the top's setup slack fell from +25.1 to +19.6 ps,
2.5 ps below release 1.3's bound of 3 ps under release 1.2.

::

   func SS setup  0.0196 slack   l1_req_gnt -> u_l1_port.stage_used_q[0]
   0.3735 reference register clock, +0.650 input external delay
   remap28441 INVx5 (290.3, 118.8)  -> load_slew47076 BUFx12f (250.8, 119.1)
                                    -> load_slew47077 BUFx12f (198.2, 119.1)
                                    -> remap27402 AND2x4 (173.0, 116.6)

The worst path is the grant's, from the east pin to the staging
registers of the L1 port at x = 170, 120 um into the spine, as in
release 1.2. Its capture clock came 8 ps later than in release 1.2, but
the wire now carried two slew buffers where release 1.2 had one, and
the data path took 243.5 ps against 224.0. The groups do not lie on the
path. The placement around it moved when the groups came in, and the
repair of the long wire came out differently.

3 Bank utilisation and the top's setup
======================================

The grant reaches 11 clock gates and 40 registers of the L1 port
(credits, staging and hold-off state, the request valid) within eight
levels of logic. The clock gates already stood in the request guide at
the east edge. In attempt A1 the registers joined them, so that the
long spine wire would lie on their other inputs, which come from
registers and have the whole cycle (commit e00ac17). A record run of
that commit gave SIGNOFF PASS at both levels, with top setup and hold
of +33.6 and +11.9 ps and top power of 153.72 mW. Its bank, however,
was placed at 50.02% utilisation (3,511 + 749 of 8,516 um2), over the
floorplan's 48 +- 2%, against 49.4% in release 1.2: the 24 groups added
39.2 um2 and the repairs 10 um2 more. The bank now has 20 groups on a
grid of 5 by 4 (commit c84a8fe) and is placed at 49.9%.

A changed bank changes the timing views that the top is placed
against, and the top's grant paths moved with it. The table below gives
the top with the 20-group bank. Each run is a build of the named
change in a worktree of its own from the same bank.

============================= ================= ============ =========
Top layout                    Flow after ECO    Sign-off SS  Hold FF
============================= ================= ============ =========
No change (baseline)          +8.9 ps           +9.7 ps      +10.1 ps
A1, grant registers in the    +0.6 ps           +3.7 ps      +9.8 ps
east request guide
A2, routed repair aimed at    +10.8 ps          +11.0 ps     +10.1 ps
the 25 ps routed margin
A3, grant registers in a      -836.7 ps at      not run      not run
40 um strip west of the guide global route
============================= ================= ============ =========

A1 failed because the inputs have a minimum budget of 0 ps. Beside the
pin the grant's paths to the registers were too short for hold, and
hold repair put buffers on the shared cone (``hold29533`` after the
first AOI gate and ``hold50831`` at ``rr_above_q[2]``), which the setup
paths then crossed. A3 was meant to leave the wire that hold needs and
no more, but at global route the paths of the line broadcast
(``u_l1_port.broadcast_q`` to the banks) missed by up to 837 ps, and the
run was stopped there without the cause being traced. The strip covers
the quad-store memories and the spares' east columns, which the spare
placement then had to be allowed into. A2
is kept (commit 594b919). The top's setup slack of +11.0 ps misses
release 1.3's bound of +22.1 ps (release 1.2's +25.1 ps less 3 ps) and
stands in ``signoff/pending`` with this figure. Sign-off's own limit,
no negative slack, is met.

One attempt at the top's power (P1) followed the release run. The
routed stage ended with ``repair_timing -recover_power 100`` limited to
threshold swaps (``-skip_cell_moves -match_cell_footprint``) after its
swap for setup. The repair still left 47 nets open, and the stage's
extraction refused the layout (RCX-0577), so the stage stopped with an
error, as it now must, and no figure came of it. The top's power and
its VSS drop had no other attempt in release 1.3.

Attempt D1 at the top's VSS drop, also after the release run, made the
memories' own grid denser: M6 straps every 1.62 um in place of 3.24 and
M7 straps every 2.16 um in place of 4.32 over every register file. The
grid comes before placement, so the top was placed and routed again
from the same bank (flow setup +22.7 ps after the routed stage, 0 router
violations). Sign-off's slack, power and ir checks then gave the
figures below. The ir check did not take the bank's power from the
bank's own run, which was copied into the trial's build and not
accepted, so its power and drops leave out the four banks: the VSS
figure cannot be compared with the release's, and VDD is the only rail
that carries the top's own current alone.

============================== ============== ==============
Figure (sign-off)              Release 1.3    D1
============================== ============== ==============
Setup, SS                      +11.0 ps       +23.9 ps
Hold, FF                       +10.1 ps       +10.3 ps
Top's own power                64.85 mW       65.34 mW
Drop VDD                       1.44%          1.44%
Drop VSS, banks left out       not run        1.43%
============================== ============== ==============

D1 moved the top's setup above its bound, as a placement drawn afresh
may, but raised the top's own power by 0.49 mW, and it says nothing
yet about the VSS drop with the banks. It was not taken further.

4 Power by unit
===============

``runs/power_breakdown.py`` split the power reports of the record run
``record_1_3`` by unit and group, as for release 1.2. The bank's 22.48
mW split as below.

======================== ========= =========================================
Group                    mW        Note
======================== ========= =========================================
Register files           12.72     7.00 of it the macros' fixed share;
                                   u_insert 8.24, u_extract 4.49
Clock network and gates  2.35      1.98 in the layout's clock buffers
Registers                4.73
Combinational logic      2.68
Total                    22.48     sign-off's figure 22.484
======================== ========= =========================================

The top's 154.79 mW split as below.

======================== ========= =========================================
Group                    mW        Note
======================== ========= =========================================
Four banks               89.94     from the bank's own run
Register files           25.69     9.00 fixed; quad_lo 8.57, quad_hi 8.57,
                                   payload 8.54
Clock network and gates  4.48      3.24 in the layout's clock buffers
Registers                6.50      0.05 of it outside the units, the spare
                                   flip-flops among them
Combinational logic      9.94
Line broadcast           18.24     15.79 in its buffers, 2.13 in the
                                   broadcast register
Total                    154.79    sign-off's figure 154.79
======================== ========= =========================================

Against release 1.2 the top rose by 2.04 mW: 0.82 mW in the four banks
and 1.22 mW in the top's own logic. Release 1.2's breakdown was taken
on its first layouts (run a1, line broadcast 17.34 mW), not on its
release layout, so the rise is not split further here.

5 What went unchecked
=====================

The first layouts were judged with part of sign-off's checks only. The
attempts were judged with sign-off's slack and electrical checks only.
The cause of the second slew buffer and A3's global route were read
from the reports, not traced through the tools' own decisions. Each
attempt is one draw of a placement that moves with small changes, and
none was repeated.
