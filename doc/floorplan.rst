=====================================================================
Allspice-LSW floorplan
=====================================================================

1 Design
========

The top level ``lsw_top`` holds two rows of two copies of the hardened
bank ``lsw_bank``. A horizontal spine between the rows carries the top's
own logic and all traffic between the banks and the ports. The north
row stands upright with its pins on its south edge, and the south row is
mirrored about the x axis, so that every bank faces the spine with the
same pins. Both levels are placed in ASAP7 on the asap7sc7p5t site
(0.054 um by 0.270 um). All sizes below are in micrometres.

The outlines, macro places, pins and grids are those of release 1.1,
which releases 1.2 and 1.3 keep. Release 1.3 adds the spare cell groups
of section 5, and every stage from placement on was run again for it.
Figures of sections 2 to 4 come from ``make signoff`` at commit d59c32b
(release 1.1), which built the layout stages from the RTL, unless another
run is named. Section 5 gives figures of the record run of release 1.3.

2 Bank
======

2.1 Outline
-----------

The bank's outline follows from the cell area of its scan netlist and its
three register files at a utilisation of 48%, with a height of 0.47 times
the width. That ratio gives the top level a shape of about 3:2 (section
3.1). The flip-flops are swapped for their scan twins and every port but
the clock gets a buffer before the outline is derived, because the swap
adds 13.1% to the synthesized cell area and the port buffers another
3.5%. A margin of 1.08 is kept between the die and the core on every
side. The table below gives the derivation for the netlist of release
1.0 in ``make signoff`` at commit 06d339f, with the utilisation after
placement from the floorplan check of that run.

============================== ================
Item                           Value
============================== ================
Standard cells (synthesis)     2,842 um2
Standard cells (scan)          3,214 um2
Standard cells (scan, ports)   3,327 um2
Register files                 749 um2
Core area at 48%               8,492 um2
Core, height 0.47 x width      134.4 x 63.2
Die, snapped                   136.944 x 65.340
Utilisation after placement    49.3%
============================== ================

The width is snapped to 0.432, where the site and the M3 and M5 tracks
meet, so that the mirrored copies keep their pins on the top's tracks.
The height is snapped to two rows. The clock tree and the repairs
bring the utilisation to 53.8% at the global route, and in release 1.0
the hold buffers of the last repair bring it to 54.2% as sign-off
counts it (25,347 cells without taps and fill). After the bank's ECO of
release 1.1 sign-off counts 54.1% (25,293 cells).

2.2 Register files
------------------

Each register file has all its signal pins on its left edge on M4, and
is placed so that the pins face the logic that uses them. The set ways
feed the insert loop, and the node store feeds the four texel
extractors next to the line pins.

============== ================== ================ ===========
Instance       Macro              Place            Orientation
============== ================== ================ ===========
u_set_way0     fakeregfile_64x64  West edge, top   MY
u_set_way1     fakeregfile_64x64  Below u_set_way0 MY
u_node         fakeregfile_128x64 East edge, top   R0
============== ================== ================ ===========

The two set ways stand 0.54 apart, since the M4 obstructions of two
abutting ways break the spacing rule. Rows end 1.08 short of each
register file at the sides and 0.54 above and below it. A soft blockage 5.0 wide lies along each pin edge, so that
placement leaves room for the hold buffers of about 200 inputs a macro.
Each row piece gets at least one TAPCELL, and the taps of a row piece
stand at most 25 apart, however short the piece is.

The write masks (64 pins a file) and the unused data bits (15 on each
set way, 26 on the node store) are constant. Each register file gets one
TIEHI and one TIELO cell for them, marked dont-touch at the floorplan,
because placement's repair otherwise gives each of the 248 pins a tie
cell of its own (10.8 um2, 0.13 points of utilisation).

2.3 Pins
--------

All 1,301 signal pins lie on the spine edge (south in R0) on M3 and M5,
at a spacing of one track or more on each layer. With M5 alone the line
group filled four fifths of its tracks, and the top's router left over
2,000 markers where the wires from the pins turned onto the horizontal
layers beside the banks. The pin placer now shares the pins between the
two layers (782 on M3 and 519 on M5). The groups follow the order of
their partners along the top's spine, from the crossbar in the west to
the L1 port in the east.

======= ========================================= ===== ==============
Group   Ports                                     Pins  Share of edge
======= ========================================= ===== ==============
ins     ins_*                                     67    0.03 to 0.20
ctl     clk, rst_n, scan_*                        11    0.20 to 0.25
tex     tex_*                                     140   0.25 to 0.40
iss     iss_*                                     51    0.40 to 0.50
line    line_valid, line_slot, line_data          1,032 0.50 to 0.99
======= ========================================= ===== ==============

The line group fills a third of the M3 and M5 tracks of its stretch.

2.4 Power grid
--------------

The bank's grid is given below. The straps of M6
are the supply pins VDD and VSS, which the top joins to VDD_WIN and VSS.
Each register file has a grid of its own over the file and its halo,
whose M5 straps cross the file's M4 rails every 1.08 and meet the M6
straps above.

===== ============== ======= ======= ====== ===========================
Layer Kind           Width   Spacing Pitch  Nets
===== ============== ======= ======= ====== ===========================
M1    Rails          0.018   ...     0.54   VDD, VSS along the rows
M2    Rails          0.018   ...     0.54   VDD, VSS along the rows
M5    Straps         0.120   0.072   5.4    VDD, VSS
M5    Register files 0.120   0.420   1.08   VDD, VSS across the rails
M6    Straps, pins   0.288   0.096   5.4    VDD, VSS
===== ============== ======= ======= ====== ===========================

Sign-off counts each register file with the internal power of its
Liberty view and a further 2 mW (64x64) or 3 mW (128x64), about 7.5 and
8.5 mW, drawn at the file's centre. With the core's M5 straps alone, a
rail met a strap of its net only once or twice, and the static drop at
u_insert.u_set_way0 was 1.18% on VDD and 1.11% on VSS, against the
bank's limit of 0.6%.

2.5 Clock tree
--------------

The tree is built after placement from LVT buffers of drive 4 to 12,
with a BUFx12 at the root, and is estimated on M5, where it is routed,
in place of the kit's thin-wire values. The register files' clock pins
leave the clock net before the tree is built. Afterwards each register
file gets a buffer of its own, of the same cell as the leaf buffer of
its nearest register and driven from the same net, so that it is
clocked with the registers rather than on a macro tree of its own.
The constraints are read again once the tree stands, so that the port
delays count from the register nearest the mean clock arrival. Setup
and then hold are repaired at both corners.

The table below gives the tree at the slow corner, as the tree builder
reported it in ``make signoff`` at commit d59c32b. The bank's ECO later
took 7 of the flip-flops off the tree and left its buffers in place.

============================== ==========================================
Item                           Value
============================== ==========================================
Sinks                          5,103 flip-flops, 148 clock gates
Clock buffers                  158, 5 to 6 levels from the root
Latency                        183 to 201 ps
Skew                           18 ps
Largest slew at a register     35 ps
Clock wire                     8,016 um
Register file clock buffers    3, beside leaves 5 to 23 um from a register
============================== ==========================================

Hung on a register's leaf net itself, a register file's two clock pins
took that net to 105 ps of slew at the typical corner, against a limit
of 60 (67 clock pins over). Their own buffers cure that, and the clock
paths carry a slew limit of 45 ps at the slow corner as well.

Every input port has a hold requirement of its own at a minimum input
delay of 0, and each register file input needs 50 ps of hold, so hold
repair adds 4,407 buffers to the bank in the same run, 3,907 of them
after the clock tree. The hold margin is 20 ps,
because sign-off can choose a reference register for the port delays
16 ps away from the flow's choice, and flat timing at the top reads hold
in a bank up to 6 ps worse.

2.6 Routing
-----------

Signals are routed on M2 to M6, with the clock on M4 to M6. The router
reaches the cells' M1 pins by vias and runs no wire on M1, as at the
top, where a wire along an M1 pin broke V0.M1.AUX.3 in a second draw of
sign-off's DRC windows. The global route takes a fifth of every layer's
capacity off for the detailed router. A last stage extracts the routed
bank, repairs timing and hold, and routes the changed nets again. The
fill cells of all three threshold flavours then close the rows. The
table below gives the routed bank of ``make signoff`` at commit d59c32b
after its ECO, from the layout logs and the bank's sign-off.

============================== ============
Item                           Value
============================== ============
Global route overflow          0
Wire, routed                   138,685 um
Wire on M1                     0 um
Vias                           250,182
Router markers at the end      0
Placed cells, sign-off         25,293
Cell area, sign-off            3,821 um2
Utilisation, sign-off          54.1%
============================== ============

The bank passes the sign-off checks of slack, electrical limits, clock
tree, placement and routing. The table below gives its timing as
sign-off read it in that run, in the func mode.

============================== ============ ============ ============
Figure                         Slow         Typical      Fast
============================== ============ ============ ============
Worst setup slack              +103.9 ps    +202.5 ps    +244.7 ps
Worst hold slack               +53.7 ps     +30.4 ps     +19.4 ps
============================== ============ ============ ============

The clock arrives 176 ps after the clock pin on average at the slow
corner, with 20 ps of skew between registers and 26 ps of slew at the
clock pins at the typical corner.

2.7 Views
---------

The LEF abstract and the Liberty views of the slow, typical and fast
corners are written from the routed and extracted bank, one corner a
session, because with several corners loaded every view takes the slow
clock-to-output. The constraints are read without their driving cells,
which the model would count into every arc.

3 Top level
===========

3.1 Outline
-----------

The spine's height follows from the east-west nets that cross its
middle, at 34 usable tracks a micrometre out of the 62 on M2, M4 and M6.
A first estimate of 1,700 nets gave a spine of 50, which global routing
overflowed on a tenth of the die. The first placement counted 2,250 nets
across the centre: the line broadcast (1,025), the insert and issue
ports of the far banks, the bypass requests, the quad store and egress
buses and their repeaters. The spine is sized for that count.

The channels beside the banks are at most 12 wide. The centre channel
carries the egress south and the ring north, and the east channel holds
the L1 return registers. The table below gives the outline.

====================================== ==================
Item                                   Value
====================================== ==================
Bank                                   136.944 x 65.340
Spine, 2,250 nets at 34 tracks a um    66.42
Channel, west                          5.616
Channel, centre                        10.368
Channel, east                          11.988
Channels, north and south              2.16
Die                                    301.860 x 201.420
Shape                                  1.50:1
====================================== ==================

Bank origins are snapped to 0.432, so that the bank pins fall on the
top's M5 tracks in both orientations. That snapping widens the centre
channel, so the die's east edge is taken from the east banks plus the
east channel and snapped down to the site (0.054), which keeps the east
channel under 12.

3.2 Banks and memories
----------------------

The banks are placed in name order, west to east, north row first. A
hard blockage covers each bank, and rows end 1.08 short of it, so that
the top's cells lie only in the spine and the channels.

======== =========== =============
Instance Orientation Origin
======== =========== =============
u_bank0  R0          5.616, 133.920
u_bank1  R0          152.928, 133.920
u_bank2  MX          5.616, 2.160
u_bank3  MX          152.928, 2.160
======== =========== =============

The three 128x64 register files (u_payload, u_quad_hi, u_quad_lo) stand
upright in the spine, so that the pin edges of the banks on both sides
keep every layer free. A memory blocks M1 to M4 over 33.6 of the spine's
66 um, so it stands where few wires cross the spine from north to south.
The banks' texel, issue and insert pins send their wires across the
spine to the gather, the crossbar and the ingress; the line pins take
the broadcast, which runs east-west along the spine's edges and turns
into them. The memories therefore stand under the line pins of the banks
beside them: u_payload to the west at 0.2 of that span, and the quad
store halves to the east at a third and two thirds of it (the flow's
``sram_slots``). Each pin edge stands midway between two of the core's
M5 strap pairs, which would otherwise take the pins' M5 access. All
three are mirrored (MY), so that their pins face east, and their y puts
the pin centres on the M4 tracks. Facing west, the two quad store halves
left about 800 router markers at their pins, where the router came down
onto the pins from M5 in place of reaching them in line.

The first layout stood the memories in slots counted from the centre
channel, which put u_quad_hi under the east banks' texel pins; global
routing then overflowed over the whole height of the spine there. The
runs record "Top: the spine memories moved off the texel pins'
crossing" gives the three floorplans that led to the present one.

The memories' M4 pins can be reached only by M4 wires in line with
them. Turned on their side, the pins could be reached only by vias from
M5, whose M4 landing extends past the pin and stands 24 nm from the end
of one of the memory's own M4 supply rails, where wide metal needs 72 nm.
M4 takes no wire across its direction, so no other way in is legal.

The table below gives their places in the final top of ``make signoff``
at commit d59c32b. With the core's M5 straps at 5.4 (section 3.4) in
place of the first grid's 10.8, the rule for the pin edges moved
u_payload 2.592 to the west and both quad store halves 2.592 to the
east.

========== =========== ================
Instance   Orientation Origin
========== =========== ================
u_payload  MY          82.080, 83.904
u_quad_hi  MY          238.464, 83.904
u_quad_lo  MY          260.064, 83.904
========== =========== ================

A soft blockage 4.0 wide lies along each memory's pin edge. The request
registers of the L1 port are held in a strip 8.0 wide beside their pins
at the east edge, because their outside budget of 650 ps leaves them
320 ps. The clock gates whose enable l1_req_gnt reaches (11) join them:
a gate takes its clock ahead of its registers, so its enable has less
of the cycle than theirs.

3.3 Pins
--------

The top's pins are placed on M4 and M6 on the west and east edges and on
M3, M5 and M7 on the north and south edges, at least one track apart.
The groups are listed below.

======== ======================================= ===== ===================
Group    Ports                                   Pins  Place
======== ======================================= ===== ===================
in       in_*, clk, rst_n, scan_*                278   West edge, spine
l1_req   l1_req_*                                169   East edge, spine
l1_rsp   l1_rsp_*                                1,035 East edge, all
out      out_*                                   198   South edge, centre
ring     ring_*, win_*                           95    North edge, centre
======== ======================================= ===== ===================

3.4 Power grid and bumps
------------------------

The top routes signals on M2 to M7 and uses M8 and M9 for power only.
Its own grid on VDD and VSS covers the spine and the channels. Over each
bank a grid of its own carries VDD_WIN and VSS, from M9 down through M7
straps to the bank's M6 pins. The core grid and the bank grids lay their
M8 and M9 straps on one pattern: six pairs of 2 um straps a bump pitch,
one pair straddling each bump row and column, so that a bank's straps run
on in line with the core's. The straps are listed below.

===== ============ ======= ======= ====== ====================================
Layer Grid         Width   Spacing Pitch  Nets
===== ============ ======= ======= ====== ====================================
M1    Top          0.018   ...     0.54   VDD, VSS rails
M2    Top          0.018   ...     0.54   VDD, VSS rails
M5    Top          0.120   0.072   5.4    VDD, VSS
M6    Top          0.288   0.096   5.4    VDD, VSS
M7    Top, bank    0.544   0.400   5.4    VDD, VSS; VDD_WIN, VSS over banks
M5    Memory       0.120   0.420   1.08   VDD, VSS across the rails
M6    Memory       0.288   1.332   3.24   VDD, VSS
M7    Memory       0.544   1.616   4.32   VDD, VSS
M8    Top, bank    2.0     1.333   6.667  Six pairs a bump pitch
M9    Top, bank    2.0     1.333   6.667  Six pairs a bump pitch
===== ============ ======= ======= ====== ====================================

The 2 um straps are the widest that the kit's rules allow on M8 and M9,
and a pair per 6.667 um gives each net 30% of both layers. The lower
straps stand at the bank's pitch. A first grid with M5 and M6 at 10.8,
which left the spine's M5 to the banks' pin wires, dropped most of its
voltage in the rails, the vias from M2 to M6 and the M5 straps. Each
memory draws about 8.6 mW through its M4 rails, so M6 and M7 straps of
its own carry that current to the M8 straps above.

The M5 straps of the spine end 1.08 short of each bank's pin edge, so
that a bank's M5 pins have a way out. Over a memory's pin keep-out they
run on: held off it, they left the cells placed there 15 to 16 mV of
drop. The rows beside a bank's pin edge, whose rails would meet
no M5 strap, are cut at the bank's sides, since cells there drew their
ground along 100 um of rail. No M7 strap runs into the 1.08 gaps
between a bank and the core's edge. Vias between M6 and M7 use a cut
pitch of 0.078, and vias between M8 and M9 one of 0.114, to meet the
via spacing rules of the kit. The grid generator's channel repair draws
thin M8 and M9 straps beside the banks at the core's edge, closer to each
other than the rules allow long shapes, and the grid script removes them
with their vias.

The core's M8 and M9 straps stop a spacing short of each bank's grid.
Ground straps that end in line across that gap are joined on the same
layer, 0.1 um proud of both, since the two grids' straps lie a few
nanometres apart. The four VDD_WIN grids are joined in metal as well,
because the grid check takes a net with parts cut off as failed. A few
lanes of the shared pattern, midway between bump lines, carry the window
rail in place of VDD: on M9 across the spine between the banks of a
column, and on M8 across the centre channel between the banks of a row.
The table below lists them.

======= ===== ====== =====================================
Lane    Layer Count  Span
======= ===== ====== =====================================
Spine   M9    7      u_bank0 to u_bank2, u_bank1 to u_bank3
Centre  M8    2      u_bank0 to u_bank1, u_bank2 to u_bank3
======= ===== ====== =====================================

The bumps stand on a 40 um pitch, in rows and columns that run out from
the middle of the spine and of the centre channel. Their nets alternate
along rows and columns, and a power bump over a bank is a VDD_WIN bump.
The bump where the middle row and column cross is a VSS bump, which puts
a VDD bump over the east memories and the L1 port, where the top draws
26 of its 63 mW; in the other phase that end lay 40 um from its nearest
VDD bump. Each bump is a pin of its net on M9, on the two straps of its
net under the 16 um pad, and each pin piece covers exactly its strap.
The table below counts the bumps.

======= ===================== ======
Net     Bumps                 Count
======= ===================== ======
VDD     Spine and channels    6
VDD_WIN Over the banks        12
VSS     All                   17
======= ===================== ======

The columns stand at x = 27.74 + 40k (k = 0 to 6), and the rows at
y = 20.71 + 40k (k = 0 to 4).

Sign-off judges the drop at the bumps, with sixteen feed points a bump,
one every 2 um along each pin piece, which ``flow/top/bump_sources.py``
writes from the final DEF (``make top-power-sources``). Peak draw is
full-rate sorting. The power of both levels is averaged over the
workload run's steady window (``steady_start_ns`` to ``steady_end_ns``),
2,000 cycles in which the block accepts a quad and issues a line every
cycle, after the warm-up and before the drain, and every IR figure is
taken at that power. The table below gives the drop of each level on
each rail, from the runs that runs/ names.

===================== ========= ========= ========= ==============
Level                 VDD       VDD_WIN   VSS       Limit
===================== ========= ========= ========= ==============
lsw_bank (own rail)   ...       0.39%     0.40%     0.6%
lsw_top               1.52%     1.23%     1.63%     1.8%
Sum                   1.52%     1.62%     2.03%     2.4%
===================== ========= ========= ========= ==============

The bank's rail VDD is VDD_WIN at the top, so the bank's 0.39% adds to
the top's VDD_WIN drop. The figures come from ``make signoff`` at commit
d59c32b, and the sum is the project's IR split check (``make check-ir``).
The worst nodes of the top lie east of the quad-store memories, at
(258.8, 96.7) on VSS and (231.1, 69.4) on VDD. The record "Top grid
against the drop at the bumps" gives the three grids that led to this
one, from 30.0% on VSS at the first measurement.

3.5 Clock tree
--------------

The top's tree is built like the bank's, with the same buffers, wire
estimate and slew limit, and the three memories' clock pins get their
own buffers beside a register leaf in the same way. The banks are sinks
of the tree behind the bank clock gate ``u_bank_cg``. Their Liberty
views give the tree's own latency inside the bank (162 to 212 ps at the
slow corner and 97 to 126 ps at the fast one, for a rising clock at a
transition of 20 ps), so the tree reaches their clock pins that much
ahead of the top's registers. The table below gives the trees at the
slow corner, as the tree builder reported them in ``make signoff`` at
commit d59c32b. The top's ECO later added one register to the ring_clk
tree, on the clock net of ``u_ring.hold_q``.

============================== ================= =================
Item                           clk               ring_clk
============================== ================= =================
Sinks                          7,030             62
Clock buffers                  394               9
Latency at the sinks           159 to 373 ps     113 to 116 ps
Largest slew at a register     35 ps             29 ps
Clock wire                     14,509 um         252 um
============================== ================= =================

Sign-off's clocks check on the routed top of the same run reads 28 ps
of skew among the registers and a mean latency of 341 ps at the slow
corner.

The spread of the clk latencies counts the bank pins, which are reached
early on purpose. Hold repair adds 7,073 buffers in the same run, 4,390
of them after the clock tree, most of them at the memories' inputs and
at the inputs of the banks, whose views ask for the hold that the
bank's own input ports need.

3.6 Routing
-----------

Signals are routed on M2 to M7, with the clock on M4 to M7. The spine's
east-west traffic has only M2, M4 and M6, so the global route takes a
tenth of M4 and M6 off for the detailed router, a fifth of M3, M5 and M7
and 0.3 of M2, which keeps room for pin access. With a fourth off every
layer the global route overflowed by 931 tracks on M2, M4 and M6, and
by 116 with the present values in ``make signoff`` at commit d59c32b.

In an earlier top, M5 and M6 straps at half the bank's density and the
banks' pins on two layers (section 2.3) each took about a third of the
markers off the first detailed route. The memories' pins and the banks'
pin edges held the rest until the memories moved (section 3.2). The
final grid has its M5 and M6 straps at the bank's pitch again, with the
spine's M5 straps ending short of the banks' pin edges (section 3.4),
and its first detailed route ended with no marker. The router keeps to
the tracks with its standard options, on eight pinned threads, and runs
no wire on M1: it reaches the cells' M1 pins by vias, as the platform's
flow does. Allowed M1, it ran 22,642 short wires there, and one that ran
along an OR2x2's pin from via to via broke V0.M1.AUX.3 beside the cell's
V0 (runs record "Both levels: make signoff from a clean checkout",
section 4). The table below gives the top of ``make signoff`` at commit
d59c32b before its ECO, from its layout logs and the congestion map of
its global route.

================================= ============
Item                              Value
================================= ============
Cell area, detailed route         7,187 um2
Global route overflow             116 tracks
Overflow after the repairs        458 tracks
Peak of a gcell, after repairs    15 tracks
Worst setup, global route         +1.1 ps
Worst hold, global route          +10.0 ps
Router markers, first call        0 (62 s)
Markers after the last stage      0
================================= ============

The overflow of the global route is counted against the capacity left
after the adjustments, and every edge still has free tracks. The
repairs after the global route add buffers, and their nets are routed
again incrementally.

The extraction refuses a layout with shorts. Where the route does not
close, the last stage leaves the top's timing as the global route left
it, and no SPEF of the top is written. The top of the same run
extracts, and its repair on extracted wires took setup from +16.7 to
+20.0 ps and hold from +8.7 to +10.4 ps by the flow's reckoning.

3.7 Views
---------

The top's LEF abstract and its Liberty views of the slow, typical and
fast corners are written from the final top, one corner a session and
without driving cells, as the bank's are (section 2.7). The last stage
writes the extracted top as ``lsw_top.spef`` beside the final database.

4 Scan chains
=============

Every flip-flop becomes the kit's scan flip-flop of the same drive
after the floorplan, except the first stages of the synchronizers. The
chains are stitched in order of location after a first global
placement. Each chain stays within one clock, and since the scan cells
have only an inverted output, every chain inverts between its cells.
Each chain starts at a buffer beside its scan input and ends at an AND
gate with ``scan_en`` beside its scan output, followed by the port's own
buffer where it has one, so that the output stays low outside shift.
The chain lengths of release 1.6 are given below, as ``make
scan-final`` traced them in its record run (``record_1_6``).

======= ====== ======================= ============= ===============
Level   Chains Ports                   Longest chain Load at 100 MHz
======= ====== ======================= ============= ===============
Bank    4      scan_in/scan_out[3:0]   1,274         12.7 us
Top     7      scan_in/scan_out[22:16] 1,004 (clk)   10.0 us
Top     1      scan_in/scan_out[23]    55 (ring_clk) 0.6 us
======= ====== ======================= ============= ===============

A load of the whole block takes as long as the longest chain, 1,274
cycles of the shift clock, because the bank chains and the top's own
chains shift in parallel.

5 Spare cells
=============

Both levels carry groups of spare cells, so that a late logic fix can be
made in the metal and via layers alone while the base layers stay as
drawn (section 5.5 and the integration notes). The groups are placed
after the scan stitch and before the placement is legalised, and no
later stage moves, resizes or removes them. Every stage finds them by
the name pattern ``spare_*``. A group is named ``spare_cCCrRR`` after its
grid column and row, and its cells ``spare_cCCrRR_KIND_N``.

5.1 Group
---------

The group holds the kinds that the netlists of release 1.2 use most,
counted over all drive strengths and threshold flavours in the final
netlists of the release run of 8a724ca, one scan flip-flop of the type
that the registers use, and the tie cells that hold the inputs. The
library's multiplexer is not used by synthesis, so the group has none.
Every cell is of the RVT flavour, which most cells of both levels use.
The table below gives the group, one row of the layout per line block.

======== =================== ===== ========== ============ ============
Kind     Master              Count Width (um) Bank netlist Top netlist
======== =================== ===== ========== ============ ============
inv      INVx1_ASAP7_75t_R   2     0.162      4,585        7,003
buf      BUFx2_ASAP7_75t_R   1     0.270      6,149        32,863
nand2    NAND2x1_ASAP7_75t_R 1     0.324      253          176
nor2     NOR2x1_ASAP7_75t_R  1     0.324      42           286
and2     AND2x2_ASAP7_75t_R  1     0.324      606          715
or2      OR2x2_ASAP7_75t_R   1     0.324      438          423
ao21     AO21x1_ASAP7_75t_R  1     0.324      315          327
ao32     AO32x1_ASAP7_75t_R  1     0.432      2,947        3,556
oa332    OA332x1_ASAP7_75t_R 1     0.594      2,069        954
oai22    OAI22x1_ASAP7_75t_R 1     0.540      119          301
xor2     XOR2x2_ASAP7_75t_R  1     0.594      91           28
dff      SDFHx1_ASAP7_75t_R  1     1.350      5,096        7,080
tielo    TIELOx1_ASAP7_75t_R 1     0.162      56           16
tiehi    TIEHIx1_ASAP7_75t_R 1     0.162      192          65
======== =================== ===== ========== ============ ============

The netlist columns count the gates of each kind (XOR2 with XNOR2, the
flip-flop column all SDFH cells). The first row of a group holds the
kinds from inv to oa332 (3.240 um), and the second the rest (2.808 um),
so that a group fits between the taps in the middle of a 10 um channel.
A group holds 15 cells with an area of 1.633 um2 in a footprint of
3.24 by 0.54 um.

5.2 Count and grid
------------------

The spare area is sized to about 1% of each level's standard cell area
of release 1.2, and the groups stand on a rectangular grid over the
core. A grid point's group goes on the two abutting rows nearest the
point, within 6 um, that are clear of macros and their halos, of
placement blockages (the memories' soft keep-outs among them), of the
placement regions and of fixed cells, and whose surroundings (3 um
round the group) keep at least 10% of their sites free. A point with no
such place gets no group. The derivation is given in the table below.

=============================== ================== ===================
Figure                          lsw_bank           lsw_top
=============================== ================== ===================
Standard cell area (1.2)        3,847 um2          7,189 um2
Spare area at 1%                38.5 um2           71.9 um2
Groups at 1.633 um2             23.6               44.0
Grid, columns x rows            5 x 4              11 x 9
Pitch (um)                      26.956 x 15.795    27.24 x 22.13
Grid points on rows             20                 45 (54 over banks)
Groups placed                   20                 45
Spare area                      32.7 um2 (0.85%)   73.5 um2 (1.02%)
Largest offset from grid point  1.7 um             5.5 um
Largest distance to a group     16.1 um            17.8 um
=============================== ================== ===================

The bank's pitch divides its core into five columns and four rows. Six
columns (24 groups, 39.2 um2) took the bank's placed utilisation to
50.02%, over the 50% that the floorplan allows (48% with a margin of 2
points), so the bank has 20 groups, 0.85% of its cell area. The top's
pitch is chosen so that one column falls in the centre channel
and one at the east edge, and three grid rows cross the spine. The
largest distance from a standard cell's centre to the centre of the
nearest group is measured on the final layouts, and comes close to half
the diagonal of a grid cell (15.6 and 17.5 um). The top's farthest cells
stand at the west end of the spine, which has no channel column.

At the top the groups share out as below.

======================================= ====== ===============================
Area                                    Groups Grid points
======================================= ====== ===============================
Spine, ingress to the L1 port           33     Columns 0 to 10, rows 3 to 5
Centre channel, south (egress)          3      Column 5, rows 0 to 2
Centre channel, north (ring)            3      Column 5, rows 6 to 8
East channel (line return)              6      Column 10, rows 0 to 2 and 6 to 8
======================================= ====== ===============================

5.3 Connections
---------------

Each group has its own tie-low net ``spare_cCCrRR_lo``, driven by its
TIELO cell. Every input of the group's gates is on it, and so are the
flip-flop's D, SI and SE pins. Outputs are left open, and so is the
TIEHI cell's, which an ECO can use as a constant one. The gates, ties
and tie nets are marked dont-touch from placement on. The bank's groups
are inside the bank and therefore on VDD_WIN in every copy; the top's
are on VDD.

5.4 Spare flip-flops
--------------------

Each spare flip-flop's clock pin is joined, when its group is placed, to
the root clock port of the nearest register, so that the tree builder
takes it as an ordinary sink. The flip-flop is marked dont-touch once the
tree stands, because a dont-touch sink stops the tree builder. Every
bank flip-flop is on ``clk``. At the top the flip-flops of groups c05r07
and c05r08, beside the ring node, are on the ``ring_clk`` tree and the
other 43 on the ``clk`` tree, as traced in the final top. Clocked spares cost a little clock power, which sign-off counts
(section 5.6), but a register added by an ECO then needs no new clock
wire and sits on a balanced leaf. No flip-flop has an asynchronous
reset in this kit, so a spare flip-flop has none; a reset that the fix
needs is part of the logic before D.

The spare flip-flops join no scan chain. A flip-flop in a chain drives
the next scan input, so it would not be free, and an ECO that used it
would have to stitch the chain again. With SI and SE tied low every
chain stays as it is through an ECO. A register added by an ECO is
therefore not scanned, which the ECO's record must state.

5.5 Metal-only ECO
------------------

The metal-only ECO stage maps the logic that a change adds onto free
spares of the same kind near the logic that it joins, rewires their
inputs off the tie net, and routes the touched nets again. A spare is
free while all its inputs but the clock are on its tie-low net.

5.6 Effect on the floorplan
---------------------------

The outlines, pins and channels are those of release 1.2, and sign-off's
frozen check finds no change of ports, pins, pin order or outline at
either level (``make pins-1-2``). The table below compares release
1.2 with release 1.3's first sign-off (``record_1_3``, commit 594b919)
and its closing one (``record_1_3b``, commit 00a955f).

=============================== ============ ============ ============
Figure                          Release 1.2  record_1_3   record_1_3b
=============================== ============ ============ ============
Bank utilisation, placed        49.4%        49.9%        49.9%
Bank cell area, final           3,847 um2    3,918 um2    3,706 um2
Top cell area, final            7,189 um2    7,334 um2    5,706 um2
Widest top channel              11.99 um     11.99 um     11.99 um
Bank power                      22.28 mW     22.48 mW     21.20 mW
Top power                       152.75 mW    154.79 mW    142.81 mW
=============================== ============ ============ ============

The spares draw little power themselves: the registers outside the
units, the 45 spare flip-flops among them, draw 0.05 mW at the top in
the power report of ``record_1_3``. The rest of the rise in
``record_1_3`` came from the placement and repair, which moved with
the groups (record "Release 1.3: spare cell groups in both levels").
The fall in ``record_1_3b`` comes from the top's repair, which no
longer buffers the nets into and over the banks against crosstalk, and
from delay cells in the bank's hold repair (record "Release 1.3: top
power, drop and setup").

6 Crosstalk
===========

The layout repairs both levels on coupled timing, and the crosstalk
stage (``make xtalk``, run by ``make signoff``) judges each level's
final database twice: coupled timing in every mode at SS and FF, and a
glitch estimate of the quiet and long nets against the noise margin of
the cells that receive them. Sign-off's timing has no crosstalk term,
so these are the project's own checks. They fail on negative coupled
slack and on any classed net over the glitch bound.

6.1 Coupled timing
------------------

Each session times one level in one mode at one corner from its final
database and its extraction, first without coupling and then with the
layout tool's coupled timing. Late edges slow and early edges speed up
by each net's share of coupled wire and by the neighbours whose timing
windows meet it, with the coupling term at 2 (a neighbour switching the
other way doubles its coupling). The tool's fitted terms, which stand
for sign-off's reading of the tables, stay off, so the difference is
coupling alone. The same setting holds in every repair of both levels
(tools/README.rst, section 6), and hold repair asks its margin of
timing without coupling and 5 ps of the coupled reading.

The stage groups the nets into the classes below, in order of
precedence, and reports how far the stage delay of each net moves under
coupling, with the ends whose coupled slack is negative by start.

=========== ======== ==========================================================
Class       Level    Nets
=========== ======== ==========================================================
reset       both     Repeater trees of rst_n and ring_rst_n, of the registered
                     core reset and of the bank reset
scan_enable both     Repeater trees of scan_en and scan_mode
clamp_pgood top      Repeater trees of win_pgood and of the clamp enable
broadcast   top      Repeater trees into the banks' ``line_`` pins
line        bank     Repeater trees of the ``line_`` inputs
clock       both     Clock nets
bank_port   top      Other nets on a bank pin
port        bank     Other nets on a port
over_bank   top      Nets whose wire reaches 2 um into a bank
ring        top      Nets on ``ring_`` ports or driven by the ring node
rest        both     All other nets
=========== ======== ==========================================================

The coupled timing leaves out the clock network, whose arrivals the
model does not move, and coupling between the levels, which neither
level's extraction holds.

6.2 Quiet nets
--------------

The quiet nets of both levels are held at one level for many cycles, and
a glitch coupled onto one of them can reset, clamp, shift or clock part
of the block. Their bound is the smallest static noise margin of the
cells that receive them, derived from DC transfers of the kit's
transistor netlists at both sign-off corners. ``make noise-margin``
derives it from the final netlists of both levels
(``checks/noise_margin.py``), and ``make noise-estimate`` compares with
it the glitch of each classed net of a level's SPEF, held by the net's
own driver against its aggressors (``checks/noise_estimate.py``). The
receiver counts below come from the final netlists of release 1.3. On
release 1.4's final netlists the check gives the same bound, and the
estimates of section 6.8 come from release 1.4's closing layouts.

Each quiet net is followed from the start nets below through its
repeater tree (buffers, inverters and delay cells), and a clock also
through its clock gates. Every input pin on such a tree is a receiving
pin, so the repeaters count as well as the logic, flip-flops and clock
gates at the ends of the tree.

======== ====== ===========================================
Level    Class  Start nets
======== ====== ===========================================
lsw_top  reset  rst_n, ring_rst_n
lsw_top  scan   scan_en, scan_mode
lsw_top  power  win_pgood, clamp enable
lsw_top  clock  clk, ring_clk
lsw_bank reset  rst_n
lsw_bank scan   scan_en
lsw_bank line   line_valid, line_slot, line_data
lsw_bank clock  clk
======== ====== ===========================================

The clamp enable is ``(clamp_q || !win_pgood) && !scan_mode`` of the
power controller, where ``clamp_q`` is an always-on register.
Synthesis builds it in both polarities, as an AOI21 and an AO21 gate
that read ``clamp_q`` and the win_pgood and scan_mode trees (nets
``_10962_`` and ``_08326_`` of release 1.3). The check finds every such
gate in the netlist, so the nets are not named in advance.

The top has 16,751 receiving pins on 117 pairs of master and pin, and
the bank 14,342 on 63, which makes 129 pairs in all. The clock pins of
the register files (6 at each level) are not covered, because the kit
has no transistor netlist for them. The bank's pins at the top are
covered by the bank's own receiving pins.

6.3 Method
----------

Each pair of master and pin is swept from 0 V to the supply in 1 mV
steps in ngspice, on the cell's schematic netlist from the kit and the
BSIM-CMG models of the corner. The voltage and temperature of each
corner are read from the headers of the platform's Liberty files of the
same corner, which agree over every library and threshold flavour, as
listed below.

====== ============== ======== ===========
Corner Models         Supply   Temperature
====== ============== ======== ===========
SS     7nm_SS         0.63 V   100 C
FF     7nm_FF         0.77 V   0 C
====== ============== ======== ===========

A combinational pin is judged at the cell's output, once for every
setting of the other inputs under which the output follows the pin
(from the Liberty function), and the worst setting counts. A sequential
cell has no static output, so its pin is judged at each node of the
first stage that the pin drives: ``clkn`` for a flip-flop's clock, the
master node ``MH`` for D and SE, and SE's own inverter, and a clock
gate's clock inverter, latch node, NAND and enable NOR. The clock is
held low there, since the master latch and the clock gate's latch
sample their inputs while it is low, and every setting of the other
inputs that reach the node is swept. A node that does not switch under
a setting is left out.

VIL and VIH are the inputs at which the gain of the transfer falls to 1
at the low and high ends of the switching region. The margins are taken
against the rails, NML = VIL and NMH = VDD - VIH, because the driver of
a quiet net holds it at a rail. Against the output levels at the
unity-gain points (VIL - VOL) the smallest low margin would be 110 mV at
SS, on the same pin as in section 6.5.

The inner nodes of a stack whose devices are all off have almost no DC
path, and a few operating points failed or settled outside the rails
at both corners. Such a deck is run again with a shunt of 1 Gohm or more
from every node to ground. 11 of the 614 decks needed one, and on one of
them VIL moved by less than 0.01 mV between 10 Gohm and 1 Tohm.

6.4 Margins
-----------

The table below gives the margins of every cell kind and pin that
receives a quiet net, each the smallest over the drive strengths and
threshold flavours of that kind in the netlists. The receivers count
the pins in both levels' netlists, with the bank's netlist counted once.
Every master is listed in ``noise_margin.csv`` of the check.

====== ==== ========= ========= ========================== ======= ======= ======= =======
Cells  Pin  Flavours  Receivers Classes                    SS NML  SS NMH  FF NML  FF NMH
====== ==== ========= ========= ========================== ======= ======= ======= =======
AND2   A    R, L, SL  25        power, reset               0.266   0.314   0.321   0.401
AND2   B    R, L, SL  18        line, power, reset, scan   0.282   0.310   0.347   0.389
AND3   A    R, L      4         power                      0.306   0.291   0.363   0.363
AO21   A1   R         1         power                      0.317   0.304   0.371   0.390
AO21   B    R         1         scan                       0.317   0.304   0.370   0.391
AO221  C    R         2         reset                      0.324   0.296   0.375   0.383
AO32   A1   R, L, SL  15        line, power, reset         0.287   0.307   0.358   0.374
AO32   A2   R, L, SL  50        power, reset               0.272   0.311   0.336   0.389
AO32   A3   R, L, SL  867       power                      0.255   0.315   0.308   0.403
AO32   B1   R         8         line, reset                0.317   0.300   0.371   0.384
AO32   B2   R         8         line, reset                0.314   0.305   0.364   0.393
AO331  B3   R, L      139       power                      0.289   0.306   0.340   0.394
AOI21  A1   SL        1         power                      0.232   0.258   0.287   0.311
AOI21  B    SL        1         scan                       0.233   0.263   0.276   0.328
BUF    A    R, L, SL  1,584     all five                   0.287   0.303   0.347   0.388
DFFHQN CLK  R         9         clock                      0.286   0.275   0.333   0.357
HB     A    R         1,673     line, reset, scan          0.318   0.303   0.371   0.390
ICG    CLK  R, L, SL  418       clock                      0.227   0.275   0.281   0.339
ICG    SE   R, L, SL  418       scan                       0.209   0.278   0.244   0.350
INV    A    R, L, SL  394       line, power, reset, scan   0.233   0.275   0.281   0.339
NAND2  A    R, SL     3         power, reset               0.195   0.293   0.233   0.378
NAND2  B    R         2         power, reset               0.268   0.291   0.318   0.373
NOR2   B    R         6         reset                      0.301   0.259   0.349   0.341
OA21   A2   SL        1         power                      0.284   0.318   0.345   0.395
OA211  B    R         1         reset                      0.292   0.330   0.346   0.415
OR2    A    R         1         power                      0.329   0.294   0.383   0.380
SDFH   CLK  R, L, SL  12,241    clock                      0.233   0.275   0.281   0.339
SDFH   D    R, L      1,026     line, reset                0.250   0.263   0.294   0.325
SDFH   SE   R, L, SL  12,176    scan                       0.193   0.272   0.223   0.320
====== ==== ========= ========= ========================== ======= ======= ======= =======

The margins are in volts. The SLVT flavour gives the smallest low
margins of every kind it appears in, and the largest share of the
receivers (the flip-flops' clock and SE pins and most repeaters) are
RVT cells with about 0.28 V on either side at SS.

6.5 Glitch bound
----------------

The bound is the smallest margin over every receiving pin, given in the
table below for each corner.

====== ======== ================================ ================================ ======== ========
Corner Supply   Smallest low margin              Smallest high margin             Bound    Fraction
====== ======== ================================ ================================ ======== ========
SS     0.63 V   193 mV, SDFHx1 and x2 SL, SE     258 mV, AOI21x1 SL, A1           193 mV   0.307
FF     0.77 V   223 mV, SDFHx1 and x2 SL, SE     311 mV, AOI21x1 SL, A1           223 mV   0.290
====== ======== ================================ ================================ ======== ========

Both bounds lie on the low side of the scan enable's mux in the SLVT
scan flip-flops, with D low and SI high, where SE turns on the SI path
of the mux. A coupled glitch scales with the supply, so it is judged as
a fraction of the supply, and the FF fraction of 0.290 binds at both
corners. DC margins ignore the filtering of pulses shorter than the
receiving stage's delay, so the bound is conservative for such pulses.

6.6 Glitch estimate
-------------------

Each classed net is a victim held at its rail by the output of its
driver, a lumped resistance R that charges the net's capacitance C. Each
net that couples to it through Cc is an aggressor that ramps from rail
to rail in a time t. The peak that one aggressor gives is

.. code-block:: text

   V = VDD x (Cc / C) x (tau / t) x (1 - exp(-t / tau)),   tau = R x C

and the peaks of all aggressors of the net are added, as if every
aggressor switched in the same edge and direction. The peak tends to the
charge-sharing figure VDD x Cc / C when t is much shorter than tau, and
the report keeps that figure in a column of its own for reference. The
table below lists where each quantity is read.

======== ================================================================
Quantity Source
======== ================================================================
Cc       Two-node ``*CAP`` entries between the victim and one aggressor,
         listed under either net, a pair listed under both counted once
C        ``*D_NET`` total of the victim plus the capacitance of every load
         pin in the Liberty files of the corner
R        Output transition table of the driver pin at the corner, or the
         port driving cell of the constraints
t        Fastest transition at the aggressor's driver, written by the
         crosstalk stage of the layout for the same corner
======== ================================================================

The SPEF carries no pin capacitance (``PIN_CAP NONE``). The master and
pin of each load come from the layout netlist, and the master must agree
with the one that the SPEF names on the connection. An output port adds
no load beyond its wire, because the external load of the constraints is
not on the die.

R is the slope of the output transition against load at the smallest
input transition, fitted by least squares over that row of the table.
A lumped RC charges from the lower to the upper slew threshold in
R x C x ln((1 - lower) / (1 - upper)), which is 2.20 R x C for the kit's
10% and 90%, so the slope is divided by that factor after
``slew_derate_from_library`` is applied. The largest value over the
pin's timing arcs and both edges holds the net. Input ports are held by
the driving cell of the constraints, BUFx4_ASAP7_75t_L pin Y, which gives
624 ohm at FF. A tie cell has no transition table, so its net is taken
as not held and gets the charge-sharing figure.

The reported transition of each aggressor is turned into a rail to rail
ramp with the slew thresholds of its driver's library (t = slew / 0.8
for the kit). A net that the crosstalk stage writes with no transition
(a constant or a net that is not timed, written as 0 ps) is taken at the
fastest transition of the design at the corner, and the report gives the
number of couplings taken so. At FF that transition is 1.91 ps, on
``_16593_``.

A net over the bound, a classed net that is not in the SPEF, a SPEF with
no coupling entry, a line of the SPEF, the nets or the slews that cannot
be read, a load or driver master or pin that is missing from the Liberty
files given and a victim with no driver each fail the check. The top at
FF is read and judged in 27 s. On a trial layout of the top the check
passed with a bound of 0.350 and failed with 0.300, with nine nets over
(record "Release 1.4: crosstalk").

6.7 Limits
----------

The estimate leaves out the effects below. The first four can raise a
real glitch above the estimate.

- Wire resistance along the net. A receiver at the far end of the
  victim sees a larger glitch than the driver's node.
- Couplings that the extraction grounds. The extraction's help names a
  threshold below which a coupling is not kept as a coupling, but not
  its default, and the flow sets none. No pair of nets couples by less
  than 0.1 fF on the classed nets of the top or on any net of the bank. A grounded coupling counts in C and not in Cc.
- Coupling to wires of the other level. The top's SPEF holds no net
  inside a bank, and the bank's SPEF none of the top's wires over it.
- Noise propagated through gates from a glitch on their inputs.
- Timing windows. Every aggressor is taken to switch together in one
  direction, which errs high.
- The receiver's Miller effect. The pin capacitance is the Liberty value.
- The driver's resistance near the rail. The slope of the transition
  table averages the driver over the whole swing, which errs high for a
  driver in its linear region.

The larger of the rise and fall resistances is held against the smaller
margin, which lies on the low side at both corners (section 6.5).


6.8 Results
-----------

The closing layouts of release 1.4 pass the crosstalk stage at both
levels. The table below gives the worst slack without and with coupling
(the record run's layouts, record "Release 1.4: crosstalk").

========= ======= ======= ================ ================
Level     Mode    Corner  Setup            Hold
========= ======= ======= ================ ================
lsw_bank  func    SS      +54.9 / +37.9 ps +52.8 / +37.2 ps
lsw_bank  func    FF      +218.9 / +211.1  +20.3 / +14.5 ps
lsw_top   func    SS      +54.6 / +18.8 ps +29.4 / +22.2 ps
lsw_top   func    FF      +163.4 / +143.2  +12.4 / +9.8 ps
lsw_top   win_off SS      +55.6 / +20.9 ps +29.4 / +22.2 ps
lsw_top   shift   SS      +692.2 / +646.5  +29.4 / +22.2 ps
========= ======= ======= ================ ================

Shift at the bank and win_off and shift at FF read as func. The
largest stage shift under coupling is 119 ps on a broadcast net, 101 ps
on a bank port net and 157 ps on a net of the clamp enable's tree, each
on paths with room for it.

The table below gives the worst glitch of each class at the top, held
by its driver, at SS (bound 0.307 of 0.63 V) and FF (0.290 of 0.77 V).

=========== ===== =========== ============== ========== ==============
Class       Nets  SS worst    SS fraction    FF worst   FF fraction
=========== ===== =========== ============== ========== ==============
broadcast   5,793 175.1 mV    0.278          203.4 mV   0.264
over_bank   354   159.4 mV    0.253          174.4 mV   0.227
bank_port   1,064 155.5 mV    0.247          171.4 mV   0.223
scan_enable 420   108.8 mV    0.173          121.4 mV   0.158
ring        152   93.9 mV     0.149          97.2 mV    0.126
clamp_pgood 32    64.4 mV     0.102          68.6 mV    0.089
clock       661   39.8 mV     0.063          41.7 mV    0.054
reset       46    34.3 mV     0.054          38.4 mV    0.050
=========== ===== =========== ============== ========== ==============

The bank's worst net is a line input held by a BUFx2 at 0.295 of the
supply at SS and 0.256 at FF. Its clock, port, reset and scan enable
nets stay under 0.12. The charge-sharing figure would put 4,275 of the
top's broadcast nets and 840 of the bank's line nets over the bound, so
the holding driver decides every result above. The fastest edge of the
top at FF is 2.07 ps, and 355 couplings at the top and 159 in the bank
go to nets with no transition of their own, which take it.

6.9 Cures by class
------------------

Each class was decided from the coupled timing and the glitch estimate
of the trials (record "Release 1.4: crosstalk"), as the table below
gives.

=============== ===================================== ===========================================
Class           Cure                                  Reason
=============== ===================================== ===========================================
broadcast,      Repair on coupled timing, drivers of  Coupling slowed the broadcast by up to
over_bank       nets over the flow's glitch bound     366 ps once release 1.3's blanket
                sized to x4 (x8 from 1.5 times the    buffering was gone, and repair on coupled
                bound), and on the routed wires the   timing closed it with its own buffers.
                fastest threshold flavour for those   The glitch estimate found long nets held
                still near the bound                  by x1 and x2 cells. A spacing rule on
                                                      5,700 nets over the banks would take the
                                                      M7 tracks that they run on.
bank_port       As broadcast, with BUFx8 port         The bank's BUFx2 and then BUFx4 output
                buffers on the bank's outputs kept    buffers held ``scan_out``, ``iss_`` and
                from later repairs, and double        ``tex_`` nets over the spine at up to
                spacing for the nets over the bound   0.34 of the supply, and behind BUFx8 the
                that a bank output holds              bank's pin still reads about 1.2 kohm.
clock           None beyond the tree's rule           The model moves no clock arrival. The
                                                      tree's nets into the banks already carry
                                                      the tree's double spacing, and no clock
                                                      net comes near the glitch bound.
reset,          Double spacing on every net of the    Their glitch changes state. On single
scan_enable,    trees (517 nets)                      spacing they read up to 0.53 of the
clamp_pgood                                           supply by charge sharing, and the rule
                                                      keeps them under a tenth held by their
                                                      drivers.
grant (rest)    East guide for the 40 registers and   The grant's 350 ps left no room for the
                double spacing on its 124 nets        41 ps that coupling added on long wires.
ring            None                                  Under a sixth of the supply, and its
                                                      paths have 10 ns.
rest            Repair on coupled timing              No end misses coupled timing.
bank, all       Repair on coupled timing, the tool's  The bank missed coupled setup by 22.7 ps
                noise cures, and delay cells over     and hold by its margin at FF. Two line
                the glitch bound swapped for buffers  inputs held by HB1xp67 cells were over
                                                      the bound.
=============== ===================================== ===========================================
