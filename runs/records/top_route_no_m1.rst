=====================================================================
Top: routed again without signal wires on M1
=====================================================================

1 Cause
=======

The second draw of DRC windows on the clean run's top (record "Both
levels: make signoff from a clean checkout", section 4) found one
V0.M1.AUX.3 marker. The net there (net11525) came down to an OR2x2's A
pin by via1 at y 79.497 um, ran 36 nm on M1 along the pin, and left by
another via1 at y 79.533 um:

::

    NEW M1 ( 88137 79515 ) ( * 79533 )
    NEW M1 ( 88137 79497 ) ( * 79515 )
    NEW M1 ( 88137 79533 ) VIA12
    NEW M1 ( 88137 79497 ) VIA12

The merged M1 beside the cell's V0 no longer matched the V0's width.
The detailed router took M1 as a routing layer (M1 to M7), and the
top's DEF held 22,642 such M1 segments; one draw of 131 windows met one
of them.

2 Fix
=====

The top's detailed router runs M2 to M7, as the platform's flow does,
and reaches the cells' M1 pins by vias only (commit bbf467a). The
floorplan, placement and global route are unchanged.

============================== ============ ============
Figure                         dcc8a37      bbf467a
============================== ============ ============
M1 wire segments in the DEF    22,642       0
Router markers, first call     0 (50 s)     0 (38 s)
Markers after the last stage   0            0
DRC, sign-off's draw           pass         pass
DRC, --seed 7                  1 marker     pass
Setup, SS (sign-off)           +7.3 ps      +6.0 ps
Hold, FF (sign-off)            +10.6 ps     +10.5 ps
Wire length                    798,090 um   801,099 um
Flat setup / hold              +14.4 / +9.9 +15.0 / +10.5
============================== ============ ============

The whole sign-off run of the top at commit bbf467a (run
top_signoff_m2, with --record) passed every check but power and ir,
which stay open on the locked limit, and levels, which read the
bank's --only drc run as the bank's last and said PARTIAL; the bank's
whole run was repeated in the same build folder for it (run
bank_signoff_m2).

The bank's whole run in the working tree then gave SIGNOFF PASS (28
checks, lock and record among them), and the top's levels check, run
alone after it, passed:

::

    SIGNOFF PASS lsw_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 23 s
