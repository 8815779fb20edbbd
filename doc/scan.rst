=====================================================================
Allspice-LSW scan chains and flat timing
=====================================================================

1 Scan chains
=============

1.1 Chains
----------

Every flip-flop of ``lsw_bank`` and ``lsw_top`` is a scan flip-flop
except the first stages of the synchronizers. The chains are stitched by
location after the first global placement, and each chain holds
flip-flops of one clock. The scan cells have only an inverting output,
so a chain of n flip-flops inverts when n is odd. The bank chains pass
through the top from ``scan_in[4b+c]`` to ``u_bank<b>.scan_in[c]``, and
from ``u_bank<b>.scan_out[c]`` through the clamp gate to
``scan_out[4b+c]``. The clamps are open while ``scan_mode`` is high.
The last flip-flop of each chain drives the chain's scan output through
an AND gate with ``scan_en``, inside the bank for the bank chains and in
the top for the top's own, so every ``scan_out`` of the block is 0
outside shift.

The table below gives the chains of release 1.6. The lengths are those
that ``make scan-final`` traced in the final databases of both levels in
its record run (``record_1_6``).

=========== ============ ====== ======== ========== =======
Level       Ports        Chains Clock    Flip-flops Inverts
=========== ============ ====== ======== ========== =======
Bank        0 to 3       4      clk      1,274      no
Top, banks  4b to 4b+3   16     clk      as bank    as bank
Top         16 to 21     6      clk      1,004      no
Top         22           1      clk      1,002      no
Top         23           1      ring_clk 55         yes
=========== ============ ====== ======== ========== =======

1.2 Shift time
--------------

All 24 chains shift in parallel, so a load takes as many cycles as the
longest chain of section 1.1. At the shift clock of the specification,
section 5, that is 12.74 us for each pattern. Both ``clk`` and
``ring_clk`` run at that rate in shift, and the bank clock gate passes
the clock because its test enable is ``scan_en``.

2 Shift simulation
==================

2.1 Method
----------

The netlist of each level is written from its stitched database in the
router's shell (``scan/write_netlist.tcl``), which leaves out taps and
fill and traces every chain from its ``scan_in`` port through SI pins,
buffers and inverters, and through the AND gate with ``scan_en`` at its
end, to its ``scan_out`` port. At the top a chain is
traced into a bank pin, continued with the bank's own chain table, and
from the bank's scan output through the clamp logic, which synthesis
merges with the enable. A chain that branches, loops or ends elsewhere
is reported as broken and fails in the simulation.

The testbench (``scan/scan_tb.sv``) runs the netlist in four states
from unknown, with the kit's cell models, no delays and the register
file models of ``rtl/models``. At the top the bank netlist is linked
under the four bank instances. The pins are held as follows:
``scan_en`` = 1, ``scan_mode`` = 1, ``win_pgood`` = 1,
``win_rail_on`` = 1, both resets asserted and every functional input
low. Each chain is shifted for 1,340 cycles (the longest chain and 64
bits) with 0011 repeated, offset by the chain's index, and one bit
flipped at position 8 plus the index. A chain passes when the flipped
bit comes out after exactly its traced length, its inversion matches
its length, and every output bit from then on equals the input shifted
by that length and has no unknown value.

2.2 Targets
-----------

The make targets below run the simulation. ``SCAN_STAGE`` names the
layout stage whose databases are read (default ``4_place``, any stage
from ``3_global_place``, or ``final``). Each run took 2 s at most in
``make signoff`` at commit d59c32b.

=================== ==========================================================
Target              Runs
=================== ==========================================================
scan-bank           Bank netlist alone, 4 chains
scan-top            Top netlist with the bank netlist under it, 24 chains
scan                Both
scan-selftest       Both self-tests of section 2.4
=================== ==========================================================

2.3 Results
-----------

``make scan-final``, which ``make signoff`` runs on the final databases
of both levels, passed in the record run of release 1.6
(``record_1_6``), 4 of 4 chains on the bank alone and 24 of 24 on the
top. These databases hold
the clock trees, the repair buffers and the routes, so the routed top
is simulated. The table below gives the top's run, which lists every
chain of both levels.

================ ================ ====== ======== ======= ======= ======
Ports            Path             Length Measured Inverts Unknown Result
================ ================ ====== ======== ======= ======= ======
0 to 15          Bank chains 0-3  1,274  1,274    no      0       pass
                 through clamps
16 to 21         Top, clk         1,004  1,004    no      0       pass
22               Top, clk         1,002  1,002    no      0       pass
23               Top, ring_clk    55     55       yes     0       pass
================ ================ ====== ======== ======= ======= ======

In release 1.0, ``make scan`` on the placed databases
(``build/bank/layout/4_place.odb`` with ``build/top/layout/4_place.odb``)
and on the final databases passed 4 of 4 and 24 of 24 at commit
06d339f, with 1,276 flip-flops in bank chain 0 and 56 in chain 23.

2.4 Self-tests
--------------

The check was run on two bad inputs made from the placed databases,
and it must fail on each in exactly the chains named below.

============================== ========================================== ========
Input                          Result                                     Verdict
============================== ========================================== ========
Top, ``scan_mode`` = 0 and     All 16 bank chains read only zeros and     pass
``win_pgood`` = 0              fail, the 8 top chains pass
Bank netlist with chain 1 cut  Chain 1 fails (no marker, constant ones),  pass
(SI of member 639 of 1,276     chains 0, 2 and 3 pass
tied high)
============================== ========================================== ========

With ``scan_mode`` low the clamp enable follows the clamp register,
which is itself on a top chain and shifts pattern data. The clamps then
open and close during the shift, so the bank chains read a mixture of
zeros and data (12 of the 16 failed with ``win_pgood`` high).
``win_pgood`` is held low in the self-test so that the enable is high
throughout. Either way a bank chain is unreadable without ``scan_mode``.

2.5 Limits
----------

The simulation has no delays, so it shows the connection and the
polarity of every chain but not hold on the shift paths. Those are
timed in the shift mode of section 3. Only the shift is simulated, with
no capture cycle, so the D paths and the clock gates' enables are not
exercised.

3 Flat timing
=============

3.1 Method
----------

The top is timed flat in the router's shell
(``timing_flat/flat_timing.tcl``). The top netlist and one definition of
the bank netlist are read and linked as ``lsw_top``, the top's
parasitics are read, and the bank's are read once for each instance with
``-path u_bank<b>``. The constraints ``constraints/lsw_top.sdc`` are
read with ``SIGNOFF_MODE`` set to each of func, win_off and shift, in
one session for each mode and corner. The same sessions with the bank's
Liberty view in place of its netlist give the top's own timing, as its
layout flow sees it. Slack is reported as the worst negative slack
(WNS) and the total negative slack (TNS).

For a layout stage the netlists are written from the stage databases,
and the parasitics are estimated from the placement or, once the
databases hold them, the global routes. For ``final`` the flow's
netlists are read with sign-off's extraction of each level (SS for the
slow corner, FF for the fast one) where it is newer than the netlist,
else with the flow's own extraction. Clocks are propagated from
``5_cts`` on. Each result names the source of each level's parasitics.

The make targets below run it. ``FLAT_STAGE`` names the stage of both
levels, and ``FLAT_TOP_STAGE`` and ``FLAT_BANK_STAGE`` can name one
each. ``FLAT_PARASITICS=none`` times without parasitics. Each session
takes one thread, so ``make -j4`` runs four at once.

============= ==================================================================
Target        Runs
============= ==================================================================
flat-timing   12 sessions (flat and top view, 3 modes, 2 corners) and the table
flat-selftest Flat func at the slow corner with the core clock cut to 500 ps
============= ==================================================================

The table fails on negative slack in the flat view, on an unclocked
register, on a driver whose net is only partly annotated and on a
session that did not run.

3.2 Results
-----------

The results below come from three sets of databases. The final set is
both levels' routed netlists after the functional ECOs, with sign-off's
extraction (``make flat-timing FLAT_STAGE=final``), as ``make signoff``
ran it at commit d59c32b. The placed and global sets were timed on
earlier layouts of release 1.0, before the fixes of section 3.3. The
placed set is both levels' ``4_place``, with parasitics estimated from
placement and ideal clocks. The global set is the top's
``6_global_route``, with parasitics estimated from its global routes
and propagated clocks, and the bank's final netlist with the flow's
extraction, which is the bank whose views the top was placed with.
Sign-off's extraction of the bank was older than that netlist and was
not used. Slack is given in ps.
Core leaves out the paths that start or end at a scan port. Into covers
the paths from top registers to the banks, which end at bank registers
in the flat view and at the bank pins in the top alone. Inside covers
the paths within the banks, which only the flat view has.

The table below gives setup.

======= ======= ====== ========= ========= ======= ======= ===== ===== ===== ======
Set     Mode    Corner WNS flat  WNS top   TNS     TNS     Core  Into  Into  Inside
                                           flat    top           flat  top
======= ======= ====== ========= ========= ======= ======= ===== ===== ===== ======
Placed  func    slow   -99.4     -61.0     -291    -92     40.8  285.4 208.6 60.3
Placed  func    fast   149.3     149.3     0       0       149.3 635.4 590.6 386.9
Placed  win_off slow   41.2      41.2      0       0       41.2  285.4 208.6 60.3
Placed  win_off fast   149.5     149.5     0       0       149.5 635.4 590.6 386.9
Placed  shift   slow   -3,451.0  -3,451.0  -54,386 -54,386 722.4 (1)   (1)   (1)
Placed  shift   fast   -3,254.2  -3,254.2  -51,607 -51,607 866.5 (1)   (1)   (1)
Global  func    slow   -259.8    -258.8    -3,455  -3,247  5.2   13.9  13.1  83.7
Global  func    fast   133.3     131.7     0       0       133.3 489.1 489.2 387.7
Global  win_off slow   -234.5    -244.2    -884    -933    5.2   13.9  13.1  83.7
Global  win_off fast   133.3     131.7     0       0       133.3 489.1 489.2 387.7
Global  shift   slow   -3,473.0  -3,473.0  -53,860 -53,860 640.3 (1)   (1)   (1)
Global  shift   fast   -3,243.9  -3,243.9  -51,382 -51,382 823.6 (1)   (1)   (1)
Final   func    slow   39.9      23.2      0       0       39.9  39.9  39.1  104.0
Final   func    fast   153.9     143.1     0       0       153.9 455.7 455.0 394.0
Final   win_off slow   39.9      23.2      0       0       39.9  39.9  39.1  104.0
Final   win_off fast   154.0     143.2     0       0       154.0 455.7 455.0 394.0
Final   shift   slow   651.3     651.3     0       0       651.3 (1)   (1)   (1)
Final   shift   fast   836.4     836.4     0       0       836.4 (1)   (1)   (1)
======= ======= ====== ========= ========= ======= ======= ===== ===== ===== ======

(1) The func figure plus the 9 ns that the shift period adds.

The table below gives hold. The three modes differ by 0.3 ps at most,
the core figure equals the worst figure in every row, and no hold TNS is
below zero.

======= ======= ====== ======== ======== ======= ======= =======
Set     Mode    Corner WNS flat WNS top  Into    Into    Inside
                                         flat    top
======= ======= ====== ======== ======== ======= ======= =======
Placed  all     slow   18.8     18.8     128.2   99.2    52.4
Placed  all     fast   0.4      1.7      56.9    41.1    0.4
Global  all     slow   25.8     25.8     161.2   160.8   51.6
Global  all     fast   8.4      10.4     65.6    65.5    20.0
Final   all     slow   28.0     28.0     170.8   171.0   53.9
Final   all     fast   10.2     10.2     75.7    75.8    19.4
======= ======= ====== ======== ======== ======= ======= =======

The final set meets setup and hold in every mode at both corners, in
the flat view and in the top alone. The placed and global sets, which
came before the fixes below, fail setup in shift at both corners and in
func at the slow corner, and the global set also in win_off at the slow
corner. Without parasitics, which take away the wire delay that hold
relies on, the placed set also fails hold (-7.0 ps at the slow corner and -11.3 ps at the fast one).

Sign-off counts the clock tree of one level at a time. In the flat view
the script also writes the late arrival of ``clk`` at every register's
clock pin of both levels, through the top's tree and the banks' trees,
and the table gives its range on each side (``FLAT TIMING`` fails when
such a file is missing or unparsed). The table below gives the final
set in ps.

======= ====== ========= ====== ====== ======
Corner  Side   Registers First  Last   Spread
======= ====== ========= ====== ====== ======
slow    top    7,029     352.9  415.0  62.1
slow    banks  20,396    329.5  375.3  45.8
slow    both             329.5  415.0  85.5
fast    top    7,029     207.5  238.7  31.2
fast    banks  20,396    194.3  221.7  27.4
fast    both             194.3  238.7  44.4
======= ====== ========= ====== ====== ======

The insertion delay from the clk pin is thus 330 to 415 ps at the slow
corner. The banks' registers take their clock earlier than the top's,
the first 23 ps and the last 40 ps before them at the slow corner,
because the top's tree reaches the bank pins ahead of its own
registers by the bank's internal latency (floorplan, section 3.5).

3.3 Findings
------------

These findings concern the placed and global sets, and were mended
before the final set. Sign-off's shift mode now holds ``win_pgood`` at
1, and the flow times the scan ports with the functional budget.

In shift, every bank chain's ``scan_out`` misses setup by 3.2 to 3.5 ns
in the flat view and in the top alone (TNS -51 to -55 ns over the 16
ports). The path runs from ``win_pgood`` through the clamp logic to the
port. The window bound of 1,000 ps applies to it, and the output delay
of the shift mode (4,000 ps, 40% of 10 ns) is counted against that
bound. The fault lies in the constraints, not in the hierarchy. Holding
``win_pgood`` at 1 in shift, as scan runs with VDD_WIN up, or leaving
the scan outputs out of the window bound would remove it.

In func and win_off, the scan ports are timed against 40% of the 1 ns
clock, while the layout flow reads them with a multicycle of 10. The
bank chains' outputs, the top chains' ends and ``scan_in`` into the
banks cross the spine to the west pins, and miss by up to 260 ps once
globally routed. Without the scan ports the globally routed top meets
setup by 5.2 ps at the slow corner in both views.

Once the bank is the one whose views the top uses, the paths into the
banks agree between the flat view and the top alone within 1 ps for
setup and 0.4 ps for hold, so the bank's Liberty view holds at its
boundary. In the placed set they differ by up to 77 ps, because there
the bank netlist is a placed one with ideal clocks, while its views
come from the final bank. Inside the banks the global set leaves 20.0
ps of hold at the fast corner and 83.7 ps of setup at the slow one.

The worst flat hold path at the fast corner is an input port path into
the top (``in_payload`` to the ingress register), 2.0 ps worse than in
the top alone. The port budgets count from the register nearest the
mean clock arrival, and in the flat view that mean and that register
are taken over about 27,500 registers, most of them in the banks. Port
paths of the flat view are therefore measured from another reference
than those of the top alone, and are judged in the top view.

3.4 Limits
----------

The placed figures use estimated wires and ideal clocks, and the global
set uses the top's global routes, so neither is a sign-off figure. The
final set uses sign-off's extraction of both levels. In its flat view
273 drivers have no parasitics, 252 more than in the top alone, the
scan input buffer nets among them, whose escaped names the extraction
and the netlist spell differently. A parasitics file
that does not belong to the netlist read leaves drivers partly
annotated, and that fails the run.

3.5 Self-test
-------------

``make flat-selftest`` passed on the placed databases. With the core
clock cut from 1,000 to 500 ps the flat func setup slack at the slow
corner fell from -99.4 to -459.2 ps, and the table failed. The test
requires the cut to move the worst slack by at least 250 ps, so that
the failures of section 3.3 alone cannot pass it.
