=====================================================================
Top grid against the drop at the bumps
=====================================================================

1 First measurement
===================

With the locked limits corrected, power and ir ran on the top for the
first time (layout of commit bbf467a, ``--only power,ir``). Power passed
at 196 mW, 63 mW of it on VDD, and the drop failed on all three rails.

::

    fail drop/VDD: 25.666 % (at most 1.8), 180 mV at input1006 (300.645, 137.97)
    fail drop/VDD_WIN: 5.0063 % (at most 1.8), 35 mV at u_bank2 (74.088, 35.823)
    fail drop/VSS: 29.99 % (at most 1.8), 210 mV at load_slew37948 (238.815, 132.84)

The drop maps from ``ir/NET.voltage.csv`` gave three causes.

- The grid above M7 was one 1.6 um pair a bump pitch on M8 and on M9,
  4% of each layer for each net. At 0.4 ohm a square a 40 um run of one
  strap is 10 ohm.
- The east end of the spine, where the two quad-store memories and the
  L1 port draw 26 mW, lay 40 um from its nearest VDD bump, and the
  memories (8.6 mW each) reached the grid through M5 straps of 0.12 um
  and the core's M6 and M7 straps at 10.8 um.
- VSS peaked at 210 mV in the rows beside the banks' pin edges. The M5
  straps stop 1.08 um short of each pin edge, so those rails met no
  strap and drew their ground along 100 um of rail.

A drop estimate of the flow's own (the placed database, the per-cell
powers of the sign-off run for the cells that exist there, scaled for
the clock tree and repair buffers that come later) tracked sign-off's
maps and let each change be judged at placement, in five minutes.

2 Attempts
==========

The table below gives each grid, its commit or working-tree state, and
sign-off's drop (``--only power,ir``) on its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Grid
     - Layout
     - VDD
     - VDD_WIN
     - VSS
   * - 1.6 um pairs at 40 um, M5 to M7 straps at 10.8 um
     - bbf467a
     - 25.67%
     - 5.01%
     - 29.99%
   * - Six 2 um pairs a bump pitch on M8 and M9, bump phase with a VDD bump at the east end, M5 to M7 straps at 5.4 um, memory M6 and M7 straps, rows cut at the pin edges
     - working tree
     - 1.85%
     - pass
     - 2.44%
   * - As above, with pins exactly on their straps, sixteen feed points a bump, ground bridged at every bank edge, thin repair straps removed
     - cb2b3e6
     - 1.74%
     - pass
     - 2.35%
   * - M7 straps of 0.544 um at 5.4 um
     - working tree
     - 2.10%
     - pass
     - 2.12%
   * - As above, with the M5 straps running on over the memories' pin keep-outs
     - 06d339f
     - 1.52%
     - 1.23%
     - 1.63%

The last layout's figures come from ``make signoff`` of a clean clone
of commit 06d339f, where VDD_WIN read 1.23%. In the working-tree run of
that layout the banks counted only with their Liberty power, because
the bank's GDS had been merged again since its last whole run, so that
run's VSS and VDD_WIN figures were not used.

The M7 straps moved the worst VDD node into the pin keep-out of
u_quad_lo, where the M5 straps were held off so as to leave the
memory's pins their M5 access. The cells placed in the keep-out drew
their supply along their rails to the first strap beyond it. With the
straps running on over the keep-out, the router still ends with 0
markers.

A bump array shifted by half a pitch was judged at placement only: it
leaves the spine three or four VDD bumps, and the estimate of VDD rose
by 40%, so it was dropped. Moving the memories nearer a VSS bump is
held back by the routing, since the east bank's texel and issue pins
lie west of its line pins and a memory there overflowed the spine's
global route in an earlier floorplan.

3 Result
========

The clean run of commit 06d339f measured the top's drop within 1.8% on
every rail, and the pending row that listed VSS was removed.

::

    drop/VDD pass 1.5223 % (at most 1.8), 10.7 mV at rebuffer3935 (231.066, 69.39)
    drop/VDD_WIN pass 1.2274 % (at most 1.8), 8.59 mV at u_bank1 (221.4, 165.597)
    drop/VSS pass 1.6313 % (at most 1.8), 11.4 mV at rebuffer11716 (258.849, 96.66)

The release run (``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit 4814204) gave the same lines, with the power check:

::

    PASS  power   annotated pass 100 % (at least 95), of 186858 pins
                  total pass 196.7 mW on the run test=workload, mode func, corner TT
    PASS  ir      3 of 3 items passed

With the bank's 0.39% on its VDD and 0.40% on VSS, the two levels sum
to 1.62% on the window rail and 2.03% on VSS, within the 2.4% at peak.
The worst VSS node still lies east of the quad-store memories, with
0.17% of margin. Timing held: the top's worst setup slack at SS rose
from +12.6 ps (commit cb2b3e6) to +23.1 ps, and its hold slack at FF
stayed at +10.2 ps.
