=====================================================================
Release 1.3: top power, drop and setup
=====================================================================

1 Cause
=======

Release 1.3's first sign-off (run ``record_1_3``, commit 594b919)
missed three of the release's targets at the top: power 154.79 mW
against 154.28, setup +11.0 ps against +22.1, and VSS drop 1.513%
against release 1.2's 1.495%. The power report split by instance name
showed where the top's own 55.85 mW went: 28.19 mW in buffers and
inverters, of which 12.40 mW in 15,485 cells named ``load_slew``, 7.62
mW in 8,646 ``rebuffer`` cells and 2.62 mW in 6,756 hold buffers.

The ``load_slew`` buffers came in at one step. The top held 1,041 of
them after the clock tree and 15,485 after the repair on global
routes, where the repair reported 14,461 nets into or over hardened
blocks that needed sharper edges and inserted 19,736 buffers in 18,304
nets (log lines in the tools README, section 7).

The layout tool sharpens the edges of nets into and over hardened
blocks against crosstalk, as its own cure. No limit of the
specification and no check of sign-off asks for it, and sign-off's
timing has no crosstalk term. The bank, with no hardened block inside,
had no such buffers.

The bank's 22.48 mW held 1.50 mW in 4,637 hold buffers, 3,193 of them
behind the 1,024 inputs of the line return, whose minimum input budget
is 0 ps. Hold repair chose BUFx4 for 2,327 of them (1.11 mW), because
the kit's delay cells fall under the flow's bar on xp cells.

The VSS drop's worst node lies at the quad-store memories at the
spine's east end, which draw 5.7 mW each and stand under a VDD bump,
between VSS bumps 30 um away. It moved little with the top's logic
power.

2 Changes
=========

Each trial was built in a worktree and build folder of its own from
the named bank and judged with sign-off's slack, electrical, power and
ir checks. The top's power and drops count the banks with the power
of the bank's own passing run.

- N1: the top's repair no longer cures crosstalk (the layout hook of
  the top's constraints, in ``tools/``). From release 1.3's
  bank, the top held 299 ``load_slew`` buffers in place of 15,485 and
  40,305 cells in place of 58,733.
- H1: hold repair at both levels may use the kit's delay cells
  HB1xp67 to HB4xp67 (RVT), which stay barred from every other step.
  The bank's hold buffers fell to 2,691, drawing 0.28 mW, and the bank
  to 21.20 mW at +99.4 ps of setup and +20.9 ps of hold (a full
  sign-off of the bank passed). At the top, timing-driven global
  placement took out the buffer of ``win_pgood``, and sign-off's
  port_buffers item failed.
- H2: the top's hook also keeps a buffer on every port. Hold repair
  then resized the buffer of ``l1_rsp_data[879]``, now standing at its
  pin, into an HB2xp67, whose 36 um wire gave 320.8 ps of slew at
  ``hold23545/A`` against the limit of 320 ps.
- H3: the top's hold repair keeps to buffers (``hold_cells`` empty at
  the top). Every judged check passed, with the VSS drop at 1.512%.
- D2: H3 with the register files' M6 and M7 straps at half their
  pitch (1.62 and 2.16 um), as in attempt D1 of release 1.3, so that
  the memories' current reaches the M8 mesh over more straps. The VSS
  drop fell to 1.487%, and setup came out at +21.2 ps.

The table below gives the figures of each trial.

=========== ========= ======== ======= ======= ======== ======== ===========
Trial       Power mW  Setup ps Hold ps VDD %   VDD_WIN  VSS %    Electrical
=========== ========= ======== ======= ======= ======== ======== ===========
record_1_3  154.79    +11.0    +10.1   1.437   0.833    1.513    pass
N1          146.73    +33.6    +12.5   1.395   0.833    1.497    pass
H1          not run   +28.1    +12.3   not run not run  not run  port buffer
H2          not run   +31.6    +11.6   not run not run  not run  slew
H3          142.81    +31.1    +11.1   1.461   0.786    1.512    pass
D2          144.34    +21.2    +10.9   1.409   0.786    1.487    pass
=========== ========= ======== ======= ======= ======== ======== ===========

D2 met every target of the release in the trial's checks, and the
record run of its commit (c80d364) gave SIGNOFF PASS at the bank and
all the project's scripts passing. At the top, however, sign-off's
clocks check failed on port skew, which the trials had not run:

::

    FAIL  clocks       18 of 24 items passed
          fail port_skew/func/SS/clk: 0.08318 ns (at most 0.05), u_l1_port.broadcast_q[954]$_DFFE_PP_/CLK
               at 0.4162, mean 0.333; 15 of 1842 port registers over

The line broadcast registers take ``l1_rsp_data`` from the east pins
and hang on clock gates at the east end. In D2's placement the register
of bit 954 stood at x = 190 um, 87 um west of its clock gate, and the
leaf buffer 34 um from it took 78 ps. A further trial bounded the tree's
skew to 60 ps (the tree builder's own option). Its tree stage reported
the same latencies and skew as before, and the trial was stopped
before sign-off. H3 passed the clocks check (24 of 24) on its own
layout, so the grid change was taken back (commit 00a955f) and H3 is
kept. D2 did not get setup to its bound either: it missed +22.1 ps by
0.9 ps on the grant's path from ``l1_req_gnt`` to
``u_l1_port.gather_used_q[1]``, whose capture register is clocked 54
ps before the register that the port delays count from. Three attempts
on D2's own layout did not move that path (the layout tool's commands
in the tools README, section 7):

- The tree builder's option to delay the tree for late inputs and, in
  a second trial, 30 ps of useful skew left the tree exactly as it was
  (the same DEF after the tree stage).
- A round of the routed tree with 30 ps of useful skew before the
  routed repair was taken back by the tool, since it left hold at
  -2.2 ps.
- A higher price of slack against area in the routed repair ended at
  the same +17.8 ps of flow slack, against the repair's aim of +25 ps.

With H3, the top's power (142.81 mW), setup (+31.1 ps), hold (+11.1
ps) and its VDD and VDD_WIN drops meet release 1.3's targets. Its VSS
drop of 1.512% misses release 1.2's 1.495%, after attempt D1 of release
1.3, the draws N1 (1.497%) and H3, and D2 (1.487%, lost to port skew).
The drop rests on the two quad-store memories, not on the logic: N1 and
H3 drew 4 mW apart and their drops differ by 0.015%.

3 Record run and power by unit
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 00a955f (run ``record_1_3b``, 56 minutes) gave SIGNOFF PASS at
both levels, with every project script passing. Its final DEFs equal
those of trial H3 byte for byte. The table below compares it with the
first sign-off of release 1.3.

============================== ============== ==============
Figure                         record_1_3     record_1_3b
============================== ============== ==============
Top power                      154.79 mW      142.81 mW
Bank power                     22.48 mW       21.20 mW
Top setup, SS                  +11.0 ps       +31.1 ps
Top hold, FF                   +10.1 ps       +11.1 ps
Bank setup and hold            +89.0/+19.8 ps +99.4/+20.9 ps
Flat setup and hold            +12.8/+10.1 ps +29.3/+9.6 ps
Top drop VDD, VDD_WIN, VSS     1.44/0.83/1.51 1.46/0.79/1.51
Top cells, placed              59,447         41,317
SLVT share, bank and top       0.5%, 17.6%    0.6%, 6.8%
============================== ============== ==============

``runs/power_breakdown.py`` split the power reports of ``record_1_3b``
by unit and group. The bank's 21.20 mW split as below.

======================== ========= =========================================
Group                    mW        Note
======================== ========= =========================================
Register files           12.72     7.00 of it the macros' fixed share
Clock network and gates  2.35      1.98 in the layout's clock buffers
Registers                4.73
Combinational logic      1.40      2.68 in ``record_1_3``; the hold buffers
                                   drew 1.50 mW there and 0.28 mW here
Total                    21.20     sign-off's figure 21.197
======================== ========= =========================================

The top's 142.81 mW split as below.

======================== ========= =========================================
Group                    mW        Note
======================== ========= =========================================
Four banks               84.79     from the bank's own run
Register files           26.01     9.00 fixed; quad_lo 8.75, quad_hi 8.71,
                                   payload 8.55
Clock network and gates  4.51      3.25 in the layout's clock buffers
Registers                6.82
Combinational logic      7.83      9.94 in ``record_1_3``
Line broadcast           12.85     18.24 in ``record_1_3``; 8.67 in its
                                   buffers, 2.70 in the broadcast register
Total                    142.81    sign-off's figure 142.81
======================== ========= =========================================

4 What went unchecked
=====================

Crosstalk is judged neither by the flow, now that the top's repair
has no cure for it, nor by sign-off. The nets that the cure had
buffered run over the banks on M7 and into the banks' pins, and their
noise is not known. The trials were judged with four of sign-off's
checks only, each as one draw of a placement that moves with small
changes. Sign-off's other checks ran in the record run.
