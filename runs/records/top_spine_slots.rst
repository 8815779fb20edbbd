=====================================================================
Top: the spine memories moved off the texel pins' crossing
=====================================================================

1 Cause
=======

The first routed top (commit 51119a9) kept 9 router markers and 104 M4
spacing markers in sign-off's deck, and its global route stood 2,362
tracks over the adjusted capacity. The congestion map of that global
route showed one column of overflow, about 12 um wide, from the north
banks' pin edge to the south banks' pin edge at x = 197 to 209, over
u_quad_hi and above and below it. Everywhere else the spine was clear.

The bank's pins leave it in groups (the bank's pin plan): insert pins
at 3 to 20% of its width, texel pins at 25 to 40%, issue pins at 40 to
50% and line pins at 50 to 99%. In the east banks the texel pins lie at
x = 187 to 208, and u_quad_hi (x = 199.2 to 207.5) stood under them. The
texel wires cross the spine from north to south to reach the gather,
and a memory blocks M1 to M4 over 33.6 of the spine's 66 um. The line
pins take the broadcast, which runs east-west along the spine's edges
and turns into them, so a memory under them blocks little.

2 Fix
=====

The memories stand at fractions of the line-pin span of the banks on
their side (the flow's sram_slots: 0.2 for u_payload, 1/3 and 2/3 for the
quad store halves), with each pin edge midway between two core M5 strap
pairs.

Judged at global route, on three floorplans in turn (commit 945408e for
the last):

================================ ========== ========== ========== ==========
Figure                           51119a9    Line pins, Line pins, sram_slots
                                 (slots by  middle     middle,
                                 channel)              off straps
================================ ========== ========== ========== ==========
u_payload pin edge, x            93.9       109.4      114.6      93.0
u_quad_hi pin edge, x            207.5      245.5      244.2      244.2
u_quad_lo pin edge, x            243.4      268.0      265.8      265.8
Tracks over adjusted capacity    2,362      107        305        179
Peak overflow of a gcell         27         9          10         5
Worst setup at global route, ps  -40.5      -7.9       -2.6       +6.9
================================ ========== ========== ========== ==========

In the second floorplan a core M5 strap pair (x = 109.38 and 109.57)
lay over u_payload's pins, and a one-gcell column of overflow ran from
bank to bank at its pin edge. Moved off the straps but left at the
middle of its span, the payload had its nets wrap round it to the
ingress in the west, and two columns before its pins overflowed. At the
west end of its span the pins face the egress and the map is clear but
for scattered gcells around the logic at the centre channel.

The detailed router now keeps to the tracks with the standard options
(eight threads, pinned). The first call ended with 0 markers after 50 s
(7 passes), and the last stage's repair on extracted wires rerouted with
0 markers. The flow's extracted timing before that repair was +1.9 ps
setup and +3.9 ps hold, and after it +2.0 ps and +11.1 ps.

The clock gates enabled by l1_req_gnt (11) join the request registers'
guide at the east edge, and the flow times the chain ends (scan_in,
scan_out) with sign-off's functional budget, where it had given them the
shift period: the first sign-off's two setup misses lay there.
