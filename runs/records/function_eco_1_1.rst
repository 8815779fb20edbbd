=====================================================================
Functional ECOs of release 1.1
=====================================================================

1 Changes
=========

Two design fixes came out of the checks of release 1.1. The ring run
found that after rst_n the clk side of the CTRL handshake could take a
transfer left over from before the reset as the reload (record "Resets
with traffic, interface rules and the CTRL reload fault"). The proof of
the bank's mutant 28 showed that the slot field of every set word is
read only to be written back, so 7 registers and their logic in each
bank served no function. Both are small, so each was made as a
functional ECO on the routed database of release 1.0, whose RTL,
constraints and scripts stay as they are.

=============================== ===================================== ==============================
Patch                           Change                                Carried by
=============================== ===================================== ==============================
eco/rtl/bank_slot_field.patch   Slot field of the set word written    flow/bank/function_eco.tcl:
                                as zero                               the 14 write-data pins tied
                                                                      low, then every cell that no
                                                                      output reaches removed
eco/rtl/top_ring_reload.patch   Reload mark held beside the CTRL      flow/top/function_eco.tcl:
                                value, applied only with the mark     the fan-in cones of 4
                                while the reload is pending           registers rebuilt from the
                                                                      changed RTL's netlist
eco/constraints/                The reload mark bounded and exempt    Copy of the top's SDC used by
top_ring_reload.patch           from hold into clk, as the held       the ECO stage and sign-off
                                value is
=============================== ===================================== ==============================

2 Method
========

``make eco`` applies the patches to copies of ``rtl/`` and
``constraints/`` and synthesizes each changed level with the project's
script. The top's ECO stage reads the changed netlist, takes the fan-in
cone of each named register back to registers, ports, macros and
constants (``eco/eco_cones.py``), builds those cells in the routed
database with the nets of the same drivers, and connects the registers'
D pins to them. A new register (``u_ring.hold_reload_q``) takes its
clock and scan enable from ``u_ring.hold_q`` and enters chain 23 ahead
of it. Both stages then remove every cell that no output port or macro
input depends on, close the scan chain around a removed register, place
the new cells with every other cell locked, and route the changed nets
again from fresh guides.

The first top stage removed 1,280 cells. The walk that finds live cells
met buffers of the scan path before their functional loads and did not
walk them again, so registers behind them looked dead. A cell reached
first along a chain is now walked again when a function reaches it, and
the stage removes 9 cells, exactly the old cones. The first timing
report then showed a hold miss of 63.1 ps from the new register in
ring_clk to ``u_ring.reload_pending_q`` in clk, a crossing that the
constraints of release 1.0 did not name. The constraint patch gives it
the held value's bound.

3 Results
=========

The table below gives each stage's figures, from its reports in
``build/bank/eco`` and ``build/top/eco`` (flow timing on extracted
wires) and from sign-off's frozen check.

=============================== =============== ===============
Figure                          lsw_bank        lsw_top
=============================== =============== ===============
Cells added                     14              23
Cells removed                   68 (7 regs)     9
Cells moved                     0               0
Nets routed again (sign-off)    117             219
Router violations               0               0
Flow setup slack, 1.0 to 1.1    +96.1, +96.1 ps +20.0, +19.2 ps
Flow hold slack, 1.0 to 1.1     +20.0, +19.7 ps +10.4, +10.4 ps
=============================== =============== ===============

Sign-off's equivalence check proves each ECO database equal to the
synthesis of its changed RTL, and its frozen check finds the ports,
pins, pin order and outline of release 1.0 unchanged. No cell of
release 1.0 moved.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
d59c32b rebuilt both levels of release 1.0, applied both ECOs and gave
SIGNOFF PASS at both levels, with every project script passing, in 89
minutes. Its figures are in ``runs/signoff.csv`` under ``lsw_bank_eco``
and ``lsw_top_eco``. The table below compares them with release 1.0.

================================ =================== ===================
Figure                           Release 1.0         Release 1.1
================================ =================== ===================
Bank setup, hold (SS, FF)        +103.7, +19.4 ps    +103.9, +19.4 ps
Bank drop VDD_WIN, VSS           0.39%, 0.40%        0.39%, 0.40%
Bank cell area                   3,829 um2           3,821 um2
Top setup, hold                  +23.1, +10.2 ps     +23.1, +10.2 ps
Top drop VDD, VDD_WIN, VSS       1.52, 1.23, 1.63%   1.52, 1.23, 1.63%
Top power                        196.7 mW            196.6 mW
Flat setup, top view, hold       +39.5, +23.2,       +39.9, +23.2,
                                 +10.2 ps            +10.2 ps
================================ =================== ===================

The worst paths of both levels are those of release 1.0. The bank's
setup slack moved by 0.2 ps, and no other figure of the table moved by
more than its last digit.
