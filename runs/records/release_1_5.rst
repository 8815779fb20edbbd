=====================================================================
Release 1.5: CTRL reload and rail-loss edges
=====================================================================

1 Faults
========

Two faults of the top's RTL were seen at the ports of release 1.4
(commit 4a51a19) in simulation with legal input.

A second ``rst_n`` during the CTRL reload left the block unable to take
a quad. The reload request was a level that the ring side marked as
served once it had started the marked transfer, and ``rst_n`` cleared
the clk side's acknowledge alone. When the second reset cleared the
acknowledge two clk cycles before the ring side's request toggle of the
reload arrived, the toggle equalled the acknowledge, the clk side never
took it, and the ring side, with the reload marked as served, never
started another. ``in_ready`` then stayed low and ``win_off_ok`` high
until the next ``ring_rst_n``. The same state followed a reload that
landed less than one ``ring_clk`` period before a new ``rst_n``, whose
short low pulse of the request level the ring side never saw.

The edges of the rail-loss window were judged on power-good two cycles
late. The clamp state was decoded from the present state register but
the fall from the synchronized pin, so a fall in the clamp delay was
taken as a rail loss once the state had moved on to the drain of bypass
quads, and a fall in the last two open cycles of a drain to bypass was
missed once the state had left the drain.

2 Tests
=======

Both tests were written from the interface document, sections 4, 5.3
and 5.4, and added to existing runs, because sign-off takes at most 12
runs of a design (its design check failed with 15 runs, ``bench/runs:
15 runs (at most 12)``).

- ``test=ring`` gives a second ``rst_n`` of 4 cycles 0 to 60 cycles
  after a first one, starting at each of ten ``clk`` positions in a
  ``ring_clk`` period, in window mode and in bypass, and a second
  ``rst_n`` 0 to 40 cycles after a ``ring_rst_n`` held across the first.
  Each case runs three times, so that the second reset meets the
  handshake in both of its states. ``in_ready`` must rise within 8
  ``ring_clk`` and 2 ``clk`` cycles of the last reset, and CTRL must take
  effect.
- ``test=railloss`` lowers ``win_pgood`` for 6 cycles at every cycle from
  F+318 to F+346 of a restart whose clamps open in F+338, and at every
  cycle from D-4 to D+4 of a drain to bypass that ends in cycle D.

On release 1.4's RTL both runs fail. ``test=ring`` reaches the
bench's cap of 40 errors, with 14 of 61 gaps failing at each phase and
14 of 41 gaps after the ring reset, and ``test=railloss`` fails 8
checks:

::

    ERROR at 55978.217 ns: second rst_n, ring phase 0.783 ns, gap 20, CTRL.window = 1: pass 1:
          in_ready still low 82.0 ns after both resets ended, so the CTRL reload did not land
    INFO reset sweep, ring phase 1.783 ns, CTRL.window = 0: 14 of 61 gaps failed: 19 20 ... 32
    ERROR at 21370.500 ns: win_pgood fall in cycle F+336, before the clamps open: win_off_ok became 1
    ERROR at 56228.217 ns: win_pgood fall in cycle D of the drain to bypass, clamps still open,
          rail_lost: STATUS[3:0] is 0010, expected 0110 under mask 0111

Two bench fault cases, ``bench_reload_second_reset`` and
``bench_pgood_judged_late``, put release 1.4's two modules back and
must fail these runs, so the checks are seen to fail in every sign-off.

3 Mend and its reviews
======================

The first mend (commit 8d87d52) made the CTRL crossing a four-phase
handshake, in which the clk side's acknowledge follows its synchronized
request and ``rst_n`` clears both, and kept a reload mark on every
transfer that the ring side started while it saw the reload request. It
judged a ``win_pgood`` fall against the clamp register delayed by two
cycles, and made window mode wait for the judgement of the opening's
cycle. The new runs passed. A review of the change (design review,
section 6) then found four faults, H1 to H4. The serious one, H1, is a
reload carrying a value from before a CTRL write made during a long
``rst_n``: a marked transfer started during the reset waited for the clk
side, the write followed it, and a ``ring_rst_n`` soon after the reset
cleared the pending write for good.

The mend as built (commit 808c4fe) holds the clk side's synchronized
request and acknowledge high during ``rst_n``. The ring side therefore
ends any transfer that is under way without its value being taken and
starts none until the reset is over, so the reload is the first transfer
started after the reset and carries the ring register of that time. The
reload mark is no longer needed. ``ring_rst_n`` resets the ring side's
copy of the acknowledge high (H4). The power control judges the edge of
the synchronized power-good, not its low level, so a fall before the
opening needs no clearing of the judgement and a second fall while the
clamps are open is a rail loss (H3). Two more cases were added from the
review: ``test=ring`` writes CTRL during an ``rst_n`` of 100 to 1,000
cycles and pulses ``ring_rst_n`` 1 to 12 ``ring_clk`` cycles after it, and
``test=railloss`` gives a second fall one cycle after a fall in the clamp
delay. On the first mend's RTL they fail (``ring_rst_n`` times 1 to 5 at
every length and phase, and all six rail losses), and the bench fault
cases ``bench_reload_before_write`` and ``bench_pgood_level_judged`` keep
that failure in every sign-off.

A second review of the mend as built confirmed that H1 to H4 are gone
and found H5: with every synchronizer a cycle late, the second of two
CTRL writes on consecutive ``ring_clk`` edges lands 8.4 cycles after it
was made, because the four-phase handshake takes two round trips. Its
sweeps measured a worst reload of 6.27 ``ring_clk`` cycles with
first-cycle synchronizers and 8.36 with every synchronizer late, and a
held value stable at least 2.0 ns before the clk side takes it.
Release 1.5's documents therefore gave 8 ``ring_clk`` cycles for a
write and for the reload, or 9 where a synchronizer resolves a cycle
late.

That premise does not hold, and a later document change restored the
bound of 8 with no change to the RTL, the tests or the layout. The ring
side's two synchronizers sample the clk side's acknowledge and reload
request, which change 2 to 4 ``clk`` cycles after the ``ring_clk`` edge
that moved the request, so their inputs settle at least 6 ns before
they are sampled and they cannot resolve late. Their only inputs of free
phase follow ``rst_n``, which the ``ring_clk`` phase sweep of
``test=ring`` already covers. The clk side's synchronizers can each
cost one ``clk`` cycle, so the worst case is the sweep's 6.27 cycles
plus two ``clk`` cycles, about 6.5 ``ring_clk`` cycles. The bound of 9
also disagreed with the ring_rst_n rule next to it, that a CTRL write in
the last 8 ``ring_clk`` cycles before the reset may be lost. Design
review row H5 now gives the reason for no fix.

The top's crossing entry for the held value now gives the four-phase
handshake as its reason. The routed top of the mend carries a
``CKINVDCx20`` from the repair in scan chain 22, which the project's
chain tracer did not take as an inverter, so it reported the chain
broken while the shift simulation passed; the tracer now knows the
clock inverters (commit ccf43b8).

4 Layout and sign-off
=====================

The top was laid out again from synthesis with the mended RTL, and the
bank, whose RTL and scripts are those of release 1.4, was built again
from the same inputs. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on a clean clone of ccf43b8 (run ``record_1_5``, 54 minutes) gave
SIGNOFF PASS at both levels:

::

    SIGNOFF PASS lsw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    XTALK PASS: lsw_top has no negative coupled slack
    PASS  ir_sum                   1.898 %                                          at most 2.4 %
    lsw_bank floorplan: FAIL (1 of 31 items)

Every project script passed but the bank's floorplan check, whose
placed utilisation of 50.1% against 48 +- 2% stands in
``signoff/pending`` as in release 1.4. The table below compares the two
record runs. The bank's figures are the same in both.

=========================== ================ ================
Figure                      record_1_4       record_1_5
=========================== ================ ================
Top setup and hold          +53.7/+12.1 ps   +58.6/+12.0 ps
Bank setup and hold         +61.3/+20.1 ps   +61.3/+20.1 ps
Top coupled setup and hold  +18.8/+9.8 ps    +12.6/+8.5 ps
Bank coupled setup and hold +37.9/+14.5 ps   +37.9/+14.5 ps
Worst glitch, top at SS     0.278            0.292
Top and bank power          146.03, 21.30 mW 145.58, 21.30 mW
Top drop VDD, VDD_WIN, VSS  1.59, 0.79, 1.57 1.55, 0.79, 1.67%
Sum of the levels' drops    1.82%            1.90%
Flat setup and hold         +57.4/+12.1 ps   +51.9/+12.0 ps
SLVT share, bank and top    0.7%, 12.9%      0.7%, 13.0%
Top cells                   42,798           42,121
Top synthesis cells         25,072           25,106
=========================== ================ ================

The first mend's top, laid out at 8d87d52, read +34.6 ps of setup and
+12.4 ps of hold in sign-off's slack check, against +58.6 ps for the
mend as built, so the top's setup moves by about 20 ps with small
changes of the netlist. The top's worst VSS drop moved to 1.67%, at a
cell by the L1 port (258.7, 97.2), within the specification's 1.8% but
over the 1.6% that release 1.4 set itself. Its coupled setup of +12.6 ps
is on a path from ``l1_req_gnt`` to the staging read register. The
scan chain lengths of the routed top are 1,004 in chains 16 to 21,
1,002 in chain 22 and 55 in chain 23, all 24 chains passing.

In the record run's build, ``make pins-1-3`` found 0 changes of ports,
pins, pin order and outline at both levels against release 1.3 built
from fe91ea4, and ``make handoff`` wrote 26 views in 44 s, with the top
timed from the bank's slow view at +54.3 ps against sign-off's +58.6 ps.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
18943a4, which holds the record's figures, took 57 minutes (run
``release_1_5``). Both levels gave SIGNOFF PASS with the record check
(28 checks at the bank, 29 at the top), every project script passed but
the bank's floorplan check as above, and the final DEFs equal those of
``record_1_5`` byte for byte.

Four more DRC draws of the new top (``signoff run signoff/lsw_top.toml
--only drc --seed N``, seeds 51 to 54, on the record run's build) were
clean. With sign-off's own draw they reach 242 of the top's 651
windows (``runs/drc_coverage.py``):

::

    draw             windows   new  union   share
    record               131   131    131   20.1%
    s51                  131    51    182   28.0%
    s52                  131    29    211   32.4%
    s53                  131    16    227   34.9%
    s54                  131    15    242   37.2%

5 Open and unchecked
====================

- The bank's placed utilisation, 50.1% against 48 +- 2%, as in release
  1.4.
- The bench resolves every synchronizer in its first cycle. Late
  resolution of the CTRL handshake's synchronizers was swept only in
  the two reviews' own benches, which are not part of the project.
- The double fall of ``test=railloss`` needs a first low of one or two
  cycles, shorter than the regulator's rule of 4.
- A ``ring_rst_n`` within about two ``ring_clk`` cycles after ``rst_n``
  rises can meet the reload and leave CTRL at its default after a write
  made during ``rst_n``. The interface allows either value there, and
  ``test=ring`` accepts both.
- The metal-only ECO stage was not run on the new top. Its cases were
  qualified on release 1.4's layouts at 4a51a19.
- DRC draws reach 242 of the new top's 651 windows. The bank is built
  from release 1.4's inputs with sign-off figures equal to release
  1.4's, whose draws reach 86 of its 98 windows.
