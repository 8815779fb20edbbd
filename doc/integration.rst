=====================================================================
Allspice-LSW integration notes
=====================================================================

1 Design
========

Allspice-LSW (``lsw_top``) is the line-sorting request window of one
texture processor, built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). The chip places one copy for each of its 64 texture
processors. The block contains four copies of the hardened bank
``lsw_bank`` on the switchable rail VDD_WIN, and the rest of its logic
on VDD. Every output of the block is driven from VDD, because each bank
output passes a clamp gate in the top. The ports, registers and
protocols are specified in the interface document and the structure in
the specification. These notes give what is needed to place, power,
clock, test and time the block.

Release 1.4 is built from ``rtl/`` through the whole flow, as releases
1.2 and 1.3 are. It judges crosstalk at both levels and cures it where
the analysis needs it (section 8), on top of release 1.3's spare cells
and metal-only ECO stage (section 9). Its outline, ports, pins and pin
order are those of releases 1.1 to 1.3, so the abstracts keep their
size and pins (``make pins-1-3`` checks them). Release 1.1
was a functional ECO of release 1.0, whose patches release 1.2 folded
into ``rtl/`` and ``constraints/``.

Figures that come from the repository's own files are those of the
commit that the README names for the release. Each figure measured on
the layouts or the netlists names the run that gave it. The record run
of release 1.6 is ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 1d75a6b (run ``record_1_6``). Older figures that no
later run has replaced name the run of release 1.1, ``make signoff`` at
commit d59c32b.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff`` from the
release's databases of a build, without running layout, and reads each
one back with the tool that consumes it. It stops when a final database is
missing or when the views and the GDS were not made from the present
databases. None of the views is committed.

============== ================================ ========== ============================ ====================
View           Files                            Target     Written by                   Read back by
============== ================================ ========== ============================ ====================
Layout         lsw_bank.gds, lsw_top.gds        bank-gds,  The layout flow and a        Sign-off, from the
               (register files as empty cells)  top-gds    KLayout merge                flow's copy
Abstract       lsw_bank.lef, lsw_top.lef        bank-views abstract.tcl of each level,  readback_lef.tcl
                                                top-views  in its slow-corner session
Timing models  lsw_{bank,top}_{slow,typical,    bank-views abstract.tcl of each level,  readback_liberty.tcl
               fast}.lib                        top-views  one session a corner,
                                                           without driving cells
Netlist        lsw_bank.v, lsw_top.v            handoff    handoff/views.tcl, from the  readback_lef.tcl,
                                                           final database               readback_spef.tcl
Supply netlist lsw_bank_pg.v, lsw_top_pg.v      handoff    handoff/views.tcl, from the  readback_supply.tcl
                                                           final database
Parasitics     lsw_{bank,top}_{slow,typical,    handoff    handoff/views.tcl, one       readback_spef.tcl
               fast}.spef                                  extraction written for each
                                                           corner (the kit has one set
                                                           of rules, so the files are
                                                           equal)
Constraints    lsw_bank_{func,shift}.sdc,       handoff    handoff/sdc.tcl, one session readback_sdc.tcl
               lsw_top_{func,win_off,shift}.sdc            a mode, written by the timer
                                                           from constraints/
Power intent   lsw_top.upf                      handoff    upf/, unchanged              readback_supply.tcl
Power-down     sim/: powerdown_tb.sv,           handoff    sim/ and tests/cases/,       make powerdown
testbench      netlist_state.py, storage list,             unchanged
               package and register file models
============== ================================ ========== ============================ ====================

``make handoff`` on the databases of release 1.1 (the working build of
commit 3385cf9, whose ECO databases equal those of ``make signoff`` at
commit d59c32b) wrote the 26 views and the testbench in 73 s, and every
read-back passed. The LEF of each level and the top's netlist linked
into a fresh database with every bank pin connected. Every supply pin of
the two supply netlists lies on a port, and the power intent puts
exactly the four banks on VDD_WIN. Each Liberty model matches its LEF's
pins. The SPEF of each corner annotates every loaded net (the drivers
that it leaves out, 63 in the bank and 21 in the top, drive no load;
the bank's 14 more than in release 1.0 are the read-data pins of the
set words' slot field, which the ECO left unconnected), and each mode's
SDC reads back without a warning. Release 1.0's run (commit 4814204)
took 78 s with the same results.

The top was also timed in func at the slow corner from the bank's
hand-off Liberty view in place of its netlist. The table below compares
that with the top's sign-off in the record run of release 1.6
(``record_1_6``); ``make handoff`` ran in that run's build and wrote 26
views in 56 s. Both figures rest on the register
files' typical views and are estimates.

============================== ============ =============================================
Timing                         Setup slack  Worst path
============================== ============ =============================================
Top with the bank's Liberty    +41.8 ps     l1_req_gnt to u_l1_port.stage_used_q[0]
Sign-off of the top            +48.4 ps     record run
============================== ============ =============================================

The difference comes from the hand-off constraints, which hold one port
reference pin for all corners, and from sign-off's own extraction.

The SRAM macros (fakeregfile_64x64 and fakeregfile_128x64) are the
kit's and have no layout. Both GDS files hold them as empty cells
(black boxes), as the stock flow does: their LEF places pins 24 nm from
the ends of their own M4 rails, which a drawing of that LEF would break
the M4 spacing rule with. The macros' own layout must be merged in
their place. Their Liberty views are typical only, so the constraints
derate them by 10%, and every figure that rests on them is an
estimate.

3 Placement and pins
====================

3.1 Outline
-----------

The block is a hard macro of class BLOCK, 301.86 um wide and 201.42 um
high, with its pins on all four edges. Its LEF abstract obstructs M1 to
M9 over the whole outline. Signals are routed inside on M2 to M7, and
M8 and M9 carry only the block's power grid and its bump pins, so the
chip routes nothing across the block.

3.2 Ports
---------

The table below gives each interface with its edge, pin layers and place
along the edge, as placed in the top of ``make signoff`` at commit
d59c32b after its ECO (``build/top/eco/lsw_top.def``). Places are the
pin centres, in um from the die's south-west corner, along y on the west
and east edges and along x on the north and south edges, and the number
of pins on each layer is given in parentheses. A budget is the maximum
input or output delay outside the block in the functional modes (func
and win_off), counted from the mean clock arrival at the block's
registers. In scan shift every port takes 40% of the 10 ns shift period
(4,000 ps), and every minimum delay is 0 ps.

=============== ====================== ===== ========== ============== ======== =========
Interface       Ports                  Edge  Layers     Place (um)     Clock    Budget
=============== ====================== ===== ========== ============== ======== =========
Core clock      clk                    West  M6         101.2          clk      Clock pin
Core reset      rst_n                  West  M4         123.8          clk      400 ps
Quad ingress    in_valid, in_ready,    West  M4 (138),  83.7 to 127.5  clk      450 ps
                in_wave, in_addr,            M6 (88)
                in_offset, in_payload
L1 request      l1_req_*               East  M4 (99),   111.1 to 128.4 clk      650 ps
                                             M6 (70)
L1 return       l1_rsp_*               East  M4 (619),  64.5 to 136.6  clk      500 ps
                                             M6 (416)
Filter egress   out_*                  South M3 (88),   142.6 to 152.9 clk      400 ps
                                             M5 (63),
                                             M7 (47)
Ring clock      ring_clk               North M3         149.7          ring_clk Clock pin
Ring reset      ring_rst_n             North M3         151.5          ring_clk 4,000 ps
Ring            ring_in_*, ring_out_*  North M3 (47),   143.8 to 152.5 ring_clk 4,000 ps
                                             M5 (31),
                                             M7 (12)
Window power    win_pgood, win_off_ok, North M3 (2),    142.6 to 152.9 none     1,000 ps
                win_rail_on                  M7 (1)                             bound
Scan control    scan_en, scan_mode     West  M6, M4     106.4, 132.2   clk      100 ps
Scan data       scan_in[22:0],         West  M4 (25),   67.5 to 133.9  clk      100 ps
                scan_out[22:0]               M6 (21)
Scan data, ring scan_in[23],           West  M4, M6     67.7, 112.8    ring_clk 4,000 ps
                scan_out[23]
=============== ====================== ===== ========== ============== ======== =========

The budgets are those of the constraints (``constraints/lsw_top.sdc``)
and of the sign-off limits, which agree. ``rst_n`` and the ring ports
take 40% of their clock's period in every mode, and the other scan
ports keep 100 ps in the functional modes, where they hold still. The
grant ``l1_req_gnt`` arrives 650 ps into the cycle of its request and
reaches only the select of the request register's next-state
multiplexer and the enables of the L1 port.

The window power ports have no clock. The raw ``win_pgood`` closes the
clamps at once, and its paths through the clamp gates to the registers
that capture bank outputs, like the paths from both window inputs into
their synchronizers and the path to ``win_off_ok``, are bounded to
1,000 ps without clock latency and have no hold check.

The table below gives the conditions at the ports under which the
budgets hold.

=================================== ===========================================
Condition                           Value
=================================== ===========================================
Driver of every input               BUFx4_ASAP7_75t_L
Load on every output                10 fF
Largest transition at an output     100 ps
Clock uncertainty                   30 ps setup, 8 ps hold
Derate, cells and wires             0.95 early, 1.05 late
Derate, register file cells         0.90 early, 1.10 late
Input capacitance, slow corner      clk 4.78 fF, ring_clk 7.92 fF
=================================== ===========================================

The capacitances come from the slow Liberty view of the top of ``make
signoff`` at commit d59c32b. Every port is driven from, or taken by, a
register next to its pin. The top's sign-off in that run met setup by
+23.1 ps (``l1_req_gnt`` to a clock gate's enable, SS) and hold by
+10.2 ps (FF) in every mode with these budgets.

4 Supplies and bumps
====================

4.1 Supply nets
---------------

The block has three supply nets. The table below gives them with the
bumps of the top of ``make signoff`` at commit d59c32b
(``build/top/layout/bumps.csv``, written by the grid stage of ``make
layout-top``). The top's ECO left the bumps unchanged.

======= ====================================== ===== ==================================
Net     Supplies                               Bumps Switched
======= ====================================== ===== ==================================
VDD     Top logic, clamps, power control, ring 6     Never while the block is in use
VDD_WIN The four banks                         12    By the board regulator (section 6)
VSS     Both domains                           17    Never
======= ====================================== ===== ==================================

Both rails are 0.63 V at the slow corner. The kit has no isolation cell
and no power switch, so the clamps are AND gates in the top's RTL on
VDD, and a board regulator switches VDD_WIN. The
power intent (``lsw_top.upf``) describes the domains PD_TOP and PD_WIN,
their states, and the clamps as an isolation strategy placed in the
parent with a clamp value of 0. No state is retained, and the banks
restart by synchronous reset. The chip needs no isolation of its own at
the block's ports.

4.2 Bump map
------------

Each bump is a pin of its net on M9 under a 16 um pad, drawn on the two
M9 straps of its net that the pad covers, with one piece on each part of
a strap that ends at a bank's edge under the pad. The bumps stand on a
40 um pitch in both directions, in columns at x = 27.744 + 40k (k = 0 to
6) and rows at y = 20.710 + 40k (k = 0 to 4). Nets alternate along rows
and columns, a power bump over a bank is a VDD_WIN bump, and the bump
where the middle row and column cross (x = 147.744, y = 100.710) is a
VSS bump. The table below gives the net of each bump, with the north row
first and each column headed by its x in um.

========== ======= ======= ======= ======= ======= ======= =======
y (um)     27.744  67.744  107.744 147.744 187.744 227.744 267.744
========== ======= ======= ======= ======= ======= ======= =======
180.710    VDD_WIN VSS     VDD_WIN VSS     VDD_WIN VSS     VDD_WIN
140.710    VSS     VDD_WIN VSS     VDD     VSS     VDD_WIN VSS
100.710    VDD     VSS     VDD     VSS     VDD     VSS     VDD
60.710     VSS     VDD_WIN VSS     VDD     VSS     VDD_WIN VSS
20.710     VDD_WIN VSS     VDD_WIN VSS     VDD_WIN VSS     VDD_WIN
========== ======= ======= ======= ======= ======= ======= =======

The sign-off configuration feeds the drop analysis at eight points
along each piece of a bump's pin, 96 points on VDD, 192 on VDD_WIN and
480 on VSS in the final top, which ``make top-power-sources`` writes
from the final DEF.

4.3 Grid and drop
-----------------

M8 and M9 carry a dense mesh of 2 um straps, six pairs a bump pitch on
each layer, one pair straddling each bump row and column. The four bank
grids lay their VDD_WIN and VSS straps on the same pattern, and M7
straps take the window rail down to the banks' M6 supply pins. Below the
mesh the top's M5, M6 and M7 straps run at a pitch of 5.4 um, each spine
memory has M6 and M7 straps of its own, and the rows beside the banks'
pin edges end at the banks' sides. The four VDD_WIN grids are joined in
metal across the spine and the centre channel, and VSS is one net in
metal. The floorplan document, section 3.4 "Power grid and bumps", gives
the straps of every layer and the reasons for them.

The drop budget is 3% of the supply at 1.25 times peak power, of which
each bank takes 0.6% and the top 1.8%. The table below gives the static
drop at peak from the record run of release 1.6 (``record_1_6``), with
ideal supplies at the bumps for the top and at the M6 supply pins for
the bank.

======== ======= ====== ====== ======
Level    Net     Drop   Limit  Result
======== ======= ====== ====== ======
lsw_bank VDD     0.23%  0.6%   pass
lsw_bank VSS     0.24%  0.6%   pass
lsw_top  VDD     1.51%  1.8%   pass
lsw_top  VDD_WIN 0.79%  1.8%   pass
lsw_top  VSS     1.51%  1.8%   pass
======== ======= ====== ====== ======

Peak draw is the workload run's steady window of full-rate sorting, in
which the top drew 145.39 mW in func at the typical corner, with each
bank counted at the 21.20 mW of its own run (release 1.5: 145.58 and
21.30 mW, release 1.4: 146.03 and 21.30 mW, release 1.3: 142.81 and
21.20 mW, release 1.2: 152.75 and 22.28 mW, release 1.1: 196.6 and
33.1 mW). Release 1.2 put a clock gate
behind each register file port, which pulses the port's clock only in a
cycle that enables the port, and at every edge in scan shift. Release
1.3 took out the top's buffering against crosstalk on the nets into and
over the banks and gave the bank's hold repair delay cells (record
"Release 1.3: top power, drop and setup"), and release 1.4's crosstalk
cures added 3.2 mW at the top (record "Release 1.4: crosstalk"). The
bank's drop and the top's add up to 1.90% at most, within the 2.4% of
the budget at peak.

Both levels gave SIGNOFF PASS in that run, with the drop check
passing.

5 Clocks and resets
===================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. The table below
gives their periods in the modes of the constraints.

========== ============== ============== =============================================
Clock      func, win_off  shift          Reaches
========== ============== ============== =============================================
clk        1.0 ns         10 ns          Top registers, and the banks through the
                                         bank clock gate ``u_bank_cg``
ring_clk   10 ns          10 ns          Ring node and registers, scan chain 23
========== ============== ============== =============================================

The crossings between the clocks are the CTRL handshake, the STATUS
bits and the window power inputs, each through a two-stage
synchronizer inside the block. The block's constraints bound each
crossing to one ``clk`` period, so the chip's timing must read them
with the block.

5.2 Insertion delay
-------------------

The chip's clock tree reaches the block at its ``clk`` and ``ring_clk``
pins, and the block's own trees take the clock from there to its
registers. The table below gives the arrival of ``clk`` at every
register of both levels, through the top's tree and the banks' trees,
from flat timing of the routed levels (``make flat-timing
FLAT_STAGE=final`` in ``make signoff`` at commit d59c32b,
``flat_func_*.clock.txt``). These are late arrivals in ps after the
pin, with the number of registers in parentheses.

======= ================= ================= ================= ======
Corner  Top (7,029)       Banks (20,396)    Both              Spread
======= ================= ================= ================= ======
slow    352.9 to 415.0    329.5 to 375.3    329.5 to 415.0    85.5
fast    207.5 to 238.7    194.3 to 221.7    194.3 to 238.7    44.4
======= ================= ================= ================= ======

The top's Liberty views carry the block's insertion delay as minimum and
maximum clock tree path arcs at both clock pins, which a chip tree
builder reads. The table below gives them for a rising clock at an
input transition of 20 ps, from the views of the top of ``make
signoff`` at commit d59c32b.

======= ===================== =====================
Corner  clk, min to max (ps)  ring_clk, min to max
======= ===================== =====================
slow    291.3 to 390.1        89.8 to 100.1
typical 217.7 to 284.9        69.5 to 76.1
fast    175.0 to 226.0        57.3 to 62.1
======= ===================== =====================

The port budgets of section 3.2 count from the mean arrival at the
block's registers (340.5 ps at the slow corner in the top's sign-off of
the same run), which lies within the range of the first table. A
chip tree that delivers the clock of the block's neighbours near that
mean arrival leaves the budgets as stated, and every ps of difference
moves from one side of a port's path to the other.

5.3 Resets
----------

Both resets are synchronous and active low, and no flip-flop of the
block has an asynchronous reset, so each clock must run while its reset
is asserted. ``ring_rst_n`` must be released no later than ``rst_n`` at
power-up, and each reset must be held for at least 4 cycles of its
clock. ``rst_n`` is taken by a register next to its pin, so it reaches
the logic one cycle after the pin, and the handshake registers at the
ports take the pin directly.

The table below gives the effect of each reset asserted alone.

============ ==================================================================
Reset        Effect when asserted alone
============ ==================================================================
rst_n        Every quad and line in the block is dropped, and the window
             returns to off with the clamps closed. The clk copy of CTRL is
             reloaded from the ring after ``rst_n`` rises, and ``in_ready``
             stays low until the reload lands, at most 8 ``ring_clk``
             cycles after both resets have ended. The ring registers
             keep their values, and L1 returns are ignored during the
             reset.
ring_rst_n   The ring node and CTRL return to their defaults, and packets
             that arrive during the reset are dropped. The clk logic keeps
             the values it last applied, and traffic continues. A CTRL
             write in the last 8 ``ring_clk`` cycles before the reset may
             be lost.
============ ==================================================================

After ``rst_n`` the block starts in bypass mode with the window off and
``win_off_ok`` high. With CTRL.window at its default of 1 it then
restarts the window by itself (section 6.3).

6 Window power
==============

6.1 Regulator signals
---------------------

The board regulator that switches VDD_WIN talks to the block through
three asynchronous ports, which the block synchronizes to ``clk`` in two
stages. The table below gives them and the rules that the regulator
must keep.

============ ===== ================================= ===============================================
Port         Dir   Meaning                           Regulator rule
============ ===== ================================= ===============================================
win_off_ok   out   The regulator may remove VDD_WIN  Removes the rail only while win_off_ok is high,
                                                     and acts within 200 ns of the sample that
                                                     allowed it
win_rail_on  in    1 while the regulator drives      Falls no later than the rail starts to fall,
                   VDD_WIN                           and rises with the switch-on command, which
                                                     comes only after win_off_ok has fallen
win_pgood    in    VDD_WIN is within its limits      Falls no later than the rail leaves its limits,
                                                     and once low stays low for at least 4 clk
                                                     cycles
============ ===== ================================= ===============================================

The block holds ``win_off_ok`` high for at least 256 cycles once it has
risen. A fall of ``win_rail_on`` alone is ignored except during the
64-cycle count of a restart (section 6.3), because only ``win_pgood``
reports the rail.

6.2 Switch-off
--------------

A ring write of CTRL.window = 0 starts the switch-off. The table below
gives its steps, with the ``clk`` cycles between them.

==== ============================================= ===============================
Step Event                                         Cycles
==== ============================================= ===============================
1    Ingress stops accepting quads                 From the CTRL update
2    Every quad in the block leaves                As long as the drain takes
3    Clamps close                                  1 after the drain ends
4    Bank clocks stop                              1
5    Bank reset asserted                           1
6    ``win_off_ok`` rises, bypass traffic resumes  1, then high for at least 256
7    Regulator lowers ``win_rail_on``, removes     Within 200 ns of the sample
     VDD_WIN, lowers ``win_pgood``
==== ============================================= ===============================

A CTRL write reaches the ``clk`` logic within 8 ``ring_clk`` cycles.

6.3 Restart
-----------

The restart begins when CTRL.window is 1, the window is off and
``win_off_ok`` has been high for at least 256 cycles. The table below
gives its steps.

==== ============================================= ===============================
Step Event                                         Cycles
==== ============================================= ===============================
1    ``win_off_ok`` falls                          Start
2    Settle, so that a switch-off already decided  256
     is seen on ``win_rail_on``
3    Regulator raises ``win_rail_on``, restores    Any time after step 1
     VDD_WIN and raises ``win_pgood``
4    Count of consecutive cycles with both         64, begun again whenever either
     synchronized inputs high                      is low
5    Bank clocks run with the bank reset held      16
6    Clamps open                                   2 after the reset ends
7    Bypass quads drain, then window mode          As long as the drain takes
==== ============================================= ===============================

Bypass quads are accepted throughout the restart. A CTRL.window of 0
during steps 2 to 4 ends the restart, and ``win_off_ok`` rises again. A
``win_pgood`` fall in steps 5 and 6 sends the restart back to step 4
with no error.

6.4 Rail loss
-------------

A fall of ``win_pgood`` while the clamps are open is a rail loss. The
clamps close at once from the pin, every lane still waiting for a bank
is completed with zero texels, STATUS.rail_lost is set, and the block
continues in bypass mode. ``win_off_ok`` rises once the sweep of the
quad store ends, and the window restarts as in section 6.3. Every
accepted quad still leaves, in wave order. The interface document,
section 5.4, gives the lanes that can be zeroed.

6.5 Power-down simulation
-------------------------

The power-down and reset testbenches run these sequences on the final
netlists of both levels, and the document "Allspice-LSW power-down and
reset simulations", sections 2 and 3, describes them. Both passed in
``make signoff`` at commit d59c32b. The power-down run took 4,657
quads in order through two switch-offs, a rail loss in the drain of a
restart and one in window mode, with no unknown value at any output,
``scan_out`` included. The reset run made 6,372 output checks over
763 cycles.

7 Test
======

7.1 Ports and chains
--------------------

The block has 24 scan chains, which shift in parallel. Chains 0 to 15
run through the banks, four a bank, and pass the clamps, which
``scan_mode`` holds open. Chains 16 to 22 hold the top's registers on
``clk`` and chain 23 those on ``ring_clk``, so no chain crosses a clock
or needs a lock-up latch. The scan
flip-flops give only an inverted output, so a chain with an odd number
of registers inverts. The first stages of the synchronizers are left
out of the chains. Each chain reaches its port through an AND gate with
``scan_en`` (in the bank for the bank chains), so every ``scan_out`` is
low outside shift.

The table below gives the chains of both levels as ``make scan-final``
traced and shifted them in the release's databases in the record run of
release 1.6 (``record_1_6``), with 24 of 24 chains passing.

============== ====== ======== ========== =======
Ports          Chains Clock    Flip-flops Inverts
============== ====== ======== ========== =======
4b to 4b+3     16     clk      1,274      no
16 to 21       6      clk      1,004      no
22             1      clk      1,002      no
23             1      ring_clk 55         yes
============== ====== ======== ========== =======

Here b is the bank's index (0 to 3), and ``scan_in[4b+c]`` feeds
chain c of bank b.

7.2 Shift protocol
------------------

The table below gives the pins during the shift.

============== ==================================================================
Pin            Shift
============== ==================================================================
scan_mode      1 throughout scan test, which holds the clamps open
scan_en        1, which also enables the bank clock gate and every clock gate
win_pgood      1, because scan runs with VDD_WIN up
win_rail_on    1, as in the shift simulation
clk, ring_clk  100 MHz each
============== ==================================================================

A load takes as many cycles as the longest chain, 1,276, which is
12.76 us at 100 MHz. In shift the scan ports take 40% of the 10 ns
period (section 3.2). The shift simulation held both resets asserted
and every functional input low.

8 Timing
========

The block is timed in three modes, whose names the constraints and the
sign-off limits share. The table below gives them.

========= =============================================== ===========================
Mode      Case analysis                                   Clocks
========= =============================================== ===========================
func      scan_en = 0, scan_mode = 0                      clk 1.0 ns, ring_clk 10 ns
win_off   as func, clamp register = 1                     clk 1.0 ns, ring_clk 10 ns
shift     scan_en = 1, scan_mode = 1, win_pgood = 1       clk and ring_clk 10 ns
========= =============================================== ===========================

The table below gives the worst slack of the routed block in every mode,
from the top's sign-off and from flat timing across both levels, both
in the record run of release 1.6 (``record_1_6``, commit 1d75a6b).

=============================== ============ ===========================
Figure                          Slack        Run
=============================== ============ ===========================
Top setup, SS                   +48.4 ps     Top sign-off
Top hold, FF                    +12.1 ps     Top sign-off
Flat setup, SS                  +35.6 ps     ``make flat-timing
                                             FLAT_STAGE=final``
Flat hold, FF                   +12.1 ps     ``make flat-timing
                                             FLAT_STAGE=final``
=============================== ============ ===========================

The grant's registers stand in the guide by the east pins since release
1.4, and the grant's paths from ``l1_req_gnt`` keep +0.0 ps under
coupled timing, the block's thinnest margin.

Sign-off's timing has no crosstalk term, so the project's crosstalk
stage judges it (floorplan document, section 6). It times each level's
final database in every mode at SS and FF with the layout tool's coupled
timing: a neighbour whose timing window meets a net's edge slows a late
edge and speeds an early one by its coupled wire, counted twice for a
neighbour that switches the other way. Both levels' repairs read the
same coupled timing, and hold repair asks 5 ps of it on top of its
margin on plain timing. The stage also holds every net of the named
classes (resets, scan enables, the clamp enable and ``win_pgood``, the
line broadcast and other nets over the banks, bank ports, clocks and the
ring), held by its driver against all its aggressors at their fastest
edges, under the receiving cells' DC noise margin of 0.307 of the supply
at SS and 0.290 at FF. The table below gives the coupled figures of the
record run of release 1.6.

========= ======= ======= ================ ================ ==============
Level     Mode    Corner  Setup            Hold             Worst glitch
========= ======= ======= ================ ================ ==============
lsw_bank  func    SS      +57.3 / +34.2 ps +51.6 / +37.4 ps 0.248 of 0.63 V
lsw_bank  func    FF      +217.5 / +208.7  +20.0 / +17.2 ps 0.215 of 0.77 V
lsw_top   func    SS      +40.5 / +0.0 ps  +31.6 / +25.3 ps 0.270 of 0.63 V
lsw_top   func    FF      +156.6 / +131.7  +12.3 / +8.7 ps  0.258 of 0.77 V
========= ======= ======= ================ ================ ==============

Slack is given without and with coupling, on the flow's extraction,
which read the top's worst setup 7.9 ps below sign-off's in this run.
The other modes read as func or better.

Left unjudged are coupling between the levels (the top's M7 wires over a
bank against the bank's own M6 wires), coupling in the clock network's
timing, which the model leaves out, glitches passed on through gates,
the resistance along a victim net, and the integrator's wires near the
block's pins. The quiet nets (resets, scan enables, the clamp enable and
``win_pgood``) and the grant's nets are routed on double spacing, and
the bank's outputs leave through BUFx8 port buffers, which the timing
views reflect.

9 Spare cells and metal-only fixes
==================================

Both levels hold groups of spare cells for a late logic fix in the metal
and via layers alone. A group is named ``spare_cCCrRR`` after its column
and row on the level's spare grid, and its cells ``spare_cCCrRR_KIND_N``,
so ``spare_*`` finds every spare. The bank holds 20 groups on a grid of
5 by 4 (pitch 26.956 by 15.795 um), inside the bank and so on VDD_WIN in
each of the four copies. The top holds 45 groups on VDD: 33 in the
spine from the ingress to the L1 port, three in the centre channel's
south half by the egress, three in its north half by the ring node, and
six in the east channel by the line return. The floorplan document
(section 5) derives the group and the grids. The final stage of each
level lists every group with its grid point and place in
``reports/lsw_LEVEL.spares.rpt`` beside the final database. The table
below gives one group.

========================= ====== ==========================================
Cells                     Count  Use
========================= ====== ==========================================
INVx1                     2      Inverters
BUFx2                     1      Buffer
NAND2x1, NOR2x1           1, 1   Two-input gates
AND2x2, OR2x2             1, 1   Two-input gates
AO21x1, AO32x1, OA332x1   1 each AND-OR and OR-AND gates
OAI22x1                   1      Inverting OR-AND gate
XOR2x2                    1      Exclusive OR
SDFHx1                    1      Scan flip-flop, clocked from the tree
TIELOx1                   1      Holds every input of the group low
TIEHIx1                   1      Constant one for a fix, output open
========================= ====== ==========================================

Every cell is of the RVT flavour. Each group has its own tie-low net
(``spare_cCCrRR_lo``), and every output is open. A spare is free while
all its inputs but the flip-flop's clock are on that net. The spare
flip-flops are on the clock tree of their nearest registers (``clk``,
or ``ring_clk`` beside the ring node) and in no scan chain, so a
register added by a fix is clocked from a balanced leaf but not scanned.
No flip-flop of the kit has an asynchronous reset.

A fix is made by the metal-only ECO stage from a patch of the RTL:

``make metal-eco-bank METAL_ECO_CASE=PATCH`` (or ``metal-eco-top``)
  applies the patch to a copy of ``rtl/``, synthesizes it as the flow
  does, compares it with the flow's netlist, maps the logic that has no
  like in the layout onto the spare kinds, takes for each new cell the
  nearest free spare within the level's reach (30 um in the bank, 60 um
  at the top), rewires it, disconnects what the fix leaves unused, routes
  the touched nets again on the level's signal layers and writes the
  database, netlist, DEF and GDS in ``build/metal_eco/LEVEL``. No cell is
  added, removed, moved or resized. The stage stops before any edit when
  the fix needs more spares of a kind than lie within reach.

``make metal-eco-sim-bank`` (or ``metal-eco-sim-top``)
  runs the bench test that the patch names on the fixed netlist.

The fixed level is signed off with its own configuration
(``signoff/lsw_bank_metal_eco.toml``, ``signoff/lsw_top_metal_eco.toml``),
whose frozen check holds the base layers, ports, pins, pin order and
outline of the release, and whose equivalence check compares the fixed
netlist with the synthesis of the changed RTL. A fix of the bank
changes the bank's GDS, so the top's GDS must be merged again with it.

10 Limits
=========

The block does not guarantee the following:

* ``scan_out`` outside scan shift. Every bit is held low there by the
  AND gate with ``scan_en`` at the end of its chain, and carries no
  function.
* Texels of a rail loss. A lane of a quad in the window at a rail loss
  may leave with a zero texel, and one line request for an address that
  no quad asked for may be presented.
* Order between waves. Quads leave in order within each wave only.
* Behaviour when the regulator breaks the rules of section 6.1, or when
  a clock stops while its reset is asserted.
* STATUS within 3 ``ring_clk`` cycles of a change, and a CTRL write in
  the last 8 ``ring_clk`` cycles before ``ring_rst_n``.
* Any state of the banks across a switch-off or a rail loss.
* Scan capture. Only the shift has been simulated, and no timing mode
  has ``scan_en`` at 0 with ``scan_mode`` at 1.
* Margin beyond the sign-off figures. The top's VSS drop is 0.13% under
  its limit, its setup slack +58.6 ps and its hold slack +12.0 ps.
* Crosstalk between the levels, in the clock network's timing, through
  gates and along a victim's wire (section 8).
* The register files. Their Liberty views are typical only and derated
  by 10%, so every figure that rests on them is an estimate, and both
  GDS files hold them as empty cells.
* Delays in the power-down sequence. The simulations are zero-delay, so
  the skew between the raw ``win_pgood`` and the clamp gates rests on
  timing analysis alone.
