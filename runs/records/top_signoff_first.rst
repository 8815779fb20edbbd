=====================================================================
Top: first whole sign-off run
=====================================================================

1 Result
========

The whole run of the top at commit 51119a9, on the routed top of the
first detailed route (9 router markers) and the bank that passed its
own sign-off, passed lock, size, design, structure, bench, coverage,
placement, equiv, grid, macros, gatesim, mutants, rtl, parasitics,
electrical, corners, exceptions, clocks, constrained and sdc. It failed
the checks below.

::

    FAIL  crossings  15 crossings with no [[crossing]] entry: u_power_ctl.rail_lost_q (clk) to
                     u_ring.g_status[2].u_sync.stage1 (ring_clk), u_power_ctl.state_q[3] (clk) to ...
    FAIL  slack      output_setup/func/SS: -0.10964 ns, u_bank1/scan_out[3] to scan_out[7]
                     setup/func/SS: -0.014873 ns, l1_req_gnt to clockgate$_27/ENA; 9 of 19188 endpoints miss
    ERROR power      power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    ERROR ir         (the same)
    FAIL  lvs        lsw_bank is not drawn as in its library
    FAIL  routing    4 shorts: net24406 to net40781 on M2 at 206.613 75.825 um, ...

2 Diagnosis
===========

Crossings. Eleven of the fifteen crossings were listed after the run
(window power, STATUS and handshake synchronizers, the CTRL value
qualified by the handshake, and the raw power-good into the capture
registers), and a run of the crossings check alone then left four. Two
STATUS bits are decodes of the power-control state taken into their
synchronizers without a register in clk, which is a fault of the RTL,
and scan_out[23] ends the ring_clk chain but is timed against clk.

Slack. The grant miss is an enable of an inferred clock gate, whose
setup is earlier than a flip-flop's, and the scan port miss is the
bank chain's wire through the clamps to the south edge against the
100 ps scan budget of the functional modes. Neither was repaired after
routing, because the top's extraction refuses its shorts.

Power and drop. The locked limits give each 64x64 register file a
power, and the top holds those files only inside its banks, so the
check stops before any analysis.

LVS. The top's GDS was merged before the bank's last GDS, so its
drawing of lsw_bank differs from the bank's file.

3 DRC
=====

The drc check ran on 131 of the die's 651 windows in 51 minutes and
failed beside u_quad_hi, where the router was let off its tracks to
reach the register file's pins, and at two bank edges.

::

    FAIL  drc   fail rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm' at (207.46, 84.68) ...
                fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (154.26, 60.65) ...
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL lsw_top (not signed off): 22 passed; failed: crossings, routing, power, ir, drc, lvs, slack

The run recorded the top's figures in runs/signoff.csv.

4 Later findings
================

Two diagnoses above were wrong, as later runs showed (record "Top GDS:
the bank drawn as its own GDS, the register files as black boxes"). The
LVS fault came from the merge, which read the bank's GDS like a library
and drew its shared cells twice, and from a generated via of one name
and two shapes; merging again from the same bank GDS did not mend it.
The M4.S.2 markers lay at the register files' pins, between the pins
and the files' own rails as the LEF draws them, and came back with the
router on its tracks (124 markers) until the files were left as black
boxes.
