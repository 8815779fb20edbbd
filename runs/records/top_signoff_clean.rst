=====================================================================
Both levels: make signoff from a clean checkout
=====================================================================

1 Run
=====

A fresh clone of commit dcc8a37 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record`` in 65 minutes: synthesis, both layouts
to GDS and views, the sign-off command on the bank and then the top,
and the project's own scripts. runs/signoff.csv was taken from that
clone.

2 Verdicts
==========

::

    SIGNOFF PASS lsw_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
                 goals, faults, record
    SIGNOFF OPEN lsw_top (not signed off): 26 passed; open: power, ir; not applicable: lock,
                 frozen, antenna, rebuilt, faults, record

The clone has no copy of the locked limits beside it, so lock printed
N/A there.

Top, from its report:

::

    setup/func/SS        0.007308 ns, l1_req_gnt to u_l1_port.holdoff_q[7]$_SDFFE_PP0P_/D
    output_setup/func/SS 0.086154 ns, u_l1_port.l1_req_offset[11]$_DFFE_PP_/QN to l1_req_offset[11]
    hold/func/FF         0.010615 ns, u_l1_port.broadcast_q[438]$_DFFE_PP_/QN to ...broadcast_q[162]/SI
    setup/shift/SS       0.71282 ns
    drc    PASS  3 of 3; the deck ran on 131 of the die's 651 windows
    lvs    PASS  7 of 7; black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
    power  OPEN  power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    ir     OPEN  (the same)

Bank: setup +82.4 ps (SS), hold +19.5 ps, IR drop 0.392% on VDD and
0.396% on VSS, DRC on 36 of 98 windows and LVS pass.

Own scripts in the same run:

::

    POWERDOWN PASS: 3495 quads in order through a switch-off and a rail loss, no unknowns
    RESETX PASS: control outputs known and at their reset values through three resets
    SCAN PASS: 24 chains flushed, every output as shifted in, no unknowns
    FLAT TIMING PASS: 12 sessions, no negative slack flat
    lsw_bank floorplan: PASS (24 items)
    lsw_top floorplan: PASS (54 items)    outline 1.499 (301.860 x 201.420 um)
    vt mix: PASS at both levels (on the placed DEFs; on the final DEFs: bank 0.5%, top 15.6%)
    ir split: FAIL   ir/lsw_top: no ir_drop_pct (ir not run)
    signoff: failed: check-ir

3 What stays open
=================

The top's power and drop, and with them the IR split, wait for a
change of the locked limits: they give power.macro_mw for
fakeregfile_64x64, which the top holds only inside its hardened banks.
The top's setup margin is 7.3 ps at the slow corner, on the grant path
into the request registers' hold-off counter.

4 Second draw of the DRC windows
================================

Sign-off's DRC judges a draw of windows (131 of the top's 651, 36 of
the bank's 98). Runs with ``--only drc --seed 7`` on the same layouts:

::

    lsw_bank  PASS  drc  3 of 3 items passed; the deck ran on 36 of the die's 98 windows
    lsw_top   FAIL  drc  rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
                         the direction perpendicular to the M1 length' at (88.14, 79.52) in lsw_top

At that place the router's two stacked via1 landings (M1 at x 88.128
to 88.146, y 79.486 to 79.544) meet the A pin of an OR2x2 beside the
cell's own V0 (88.128 to 88.146, 79.506 to 79.524), and the merged M1
no longer matches the V0's width. The router's rules do not hold this
rule. The marker is listed in the README; it cannot stand in the
pending list, which the default draw would then fail. Mending it needs
the net's pin access routed again by an ECO on the routed top.
