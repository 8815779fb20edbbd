=====================================================================
Allspice-LSW power-down and reset simulations
=====================================================================

1 Design under test
===================

Two testbenches run the netlists of the release, that of ``lsw_top``
with that of ``lsw_bank`` linked under its four bank instances. They are
the routed netlists of both levels after the release's functional ECO
(``build/top/eco`` and ``build/bank/eco``), which the ECO stage writes
from the changed databases, so the clamps, the power control, the bank
reset, the scan chains, the clock trees and the repair buffers are the
gates that are built. Every cell starts unknown and is simulated in
four states, with the kit's cell models and no delays. The sign-off
command runs neither bench, and ``make signoff`` runs both after it.

The table below gives the parts of the simulation.

=================== ================================================================
Part                Source
=================== ================================================================
Top netlist         ``build/top/eco/lsw_top.v``, routed, scan-inserted and changed
                    by the functional ECO, banks kept as instances
Bank netlist        ``build/bank/eco/lsw_bank.v``, one module for all four banks
Standard cells      Kit models of RVT, with renamed copies for LVT and SLVT made in
                    the build folder, because the kit models RVT only
Taps and fill       The kit's empty modules, copied for LVT and SLVT in the same way
Register files      ``rtl/models``, behavioural models of the kit macros
Rail model          Written from the bank netlist before each run
                    (``sim/netlist_state.py``)
=================== ================================================================

The table below counts the cells of the two netlists that the results
of section 5 were taken from. The clock tree buffers are those that the
tree builder placed and those of the register files' clock pins.

=================== ============ ============
Cells               Top          Bank
=================== ============ ============
Scan flip-flops     7,080        5,096
Other flip-flops    9            0
Clock gates         258          148
Clock tree buffers  406          161
Taps                4,454        1,277
Fill                466,614      133,858
Other cells         51,461       19,888
=================== ============ ============

The nine flip-flops outside the chains are the first stages of the
synchronizers. The register lists that the testbench checks hold the
same 7,089 top and 5,096 bank flip-flops by name as those of the
synthesized netlists of the release's RTL. The layout flow puts an
input buffer and hold buffers between the bank's ``rst_n`` pin and its
reset register, so the rail model finds that register by following
buffers back from its D pin.

``SIM_STAGE=synth`` runs both benches on the synthesized netlists of
the release's RTL instead. A run never starts a layout stage, so it
stops when a final netlist is missing.

2 Power-down testbench
======================

2.1 Sequence
------------

The testbench (``sim/powerdown_tb.sv``) runs traffic throughout and
drops the window rail four times, in two switch-offs and two rail
losses. Each switch-off follows the normal sequence, in which the
regulator removes VDD_WIN only after ``win_off_ok`` has risen, and
comes while bypass quads flow.

The first rail loss comes in the drain of bypass quads that ends a
restart. After the second switch to bypass and removal of the rail,
window mode is requested again and the rail returns. The clamps open 338
cycles after ``win_off_ok`` falls (the 256-cycle wait, the 64-cycle
count, 16 cycles of bank reset and 2 of delay). The L1 and the filter
refuse from 32 cycles before that, so the bypass quads stay in the block
and the drain cannot end. Eight cycles after the clamps open, STATUS
must show switching alone and at least one bypass quad must be held. The
rail and ``win_pgood`` then fall at a random point of a cycle. The L1
and the filter keep refusing until ``win_off_ok`` rises, because the
sweep must not wait for the bypass quads. The held quads take their
texels from the L1, so every lane must be correct. STATUS.rail_lost must
be set, the rail returns once ``win_off_ok`` has fallen, and the window
must restart and carry 500 cycles of traffic.

The second rail loss comes in mid-traffic in window mode, without
``win_off_ok``, at a random point of a cycle. The window must restart
after each re-power. The testbench has its own L1 model, which grants
85% of the requests and returns every line and gather 8 cycles after
its grant. The regulator follows the rules of the interface document,
section 2.7, so the rail is switched on only after ``win_off_ok`` has
fallen.

The table below lists the steps.

==== ============================= ================================================
Step Action                        Expected
==== ============================= ================================================
1    Both resets, traffic starts   Bypass, then window mode by itself
2    Window traffic, 1,500 cycles  Every quad correct
3    CTRL.window = 0 over the ring ``win_off_ok`` rises after the drain
4    ``win_rail_on`` falls, then   STATUS: not window, off_ok, no rail_lost
     the rail and ``win_pgood``
5    Bypass traffic, 600 cycles    Every quad correct, no unknown value
6    CTRL.window = 1               ``win_off_ok`` falls
7    Rail, ``win_rail_on``, then   STATUS.window_active, no rail_lost
     ``win_pgood`` 40 cycles later
8    Window traffic, 1,500 cycles  Every quad correct
9    Second switch to bypass, then STATUS: not window, off_ok, no rail_lost
     ``win_rail_on``, the rail and
     ``win_pgood`` fall
10   CTRL.window = 1, then rail,   ``win_off_ok`` falls
     ``win_rail_on`` and
     ``win_pgood`` back
11   L1 and filter stalled from 32 STATUS: switching only, bypass quads held
     cycles before the clamps open
12   Rail and ``win_pgood`` fall   Sweep without the bypass quads leaving,
     at a random point of a cycle  STATUS: not window, off_ok, rail_lost
     in the drain
13   Stalls end as ``win_off_ok``  Window mode again, rail_lost stays set,
     rises, rail back after it     every lane correct
     falls
14   Window traffic, 500 cycles    Every quad correct
15   Rail and ``win_pgood`` fall   Sweep, STATUS.rail_lost, bypass mode
     at a random point of a cycle
     in window mode
16   Bypass traffic, 600 cycles    Every quad correct, no unknown value
17   Rail and ``win_pgood`` back   Window mode again, rail_lost stays set
18   Window traffic, then drain    Every accepted quad has left
==== ============================= ================================================

2.2 Rail model
--------------

When the rail falls, every output port of the four bank instances is
forced unknown, as are the bank's registered reset and the read
registers and words of its three register files. Sixteen clock pulses
of unknown level on the bank clock and on every gated clock inside the
banks then load unknown values into the bank flip-flops, and the bank
clock pin is held low until the rail returns. The forces are released
when the rail returns, so the banks come back unknown and must recover
through their synchronous reset.

Forcing every flip-flop output, or writing the cell models' state, was
tried first. Either made the simulator about twenty times slower, which
would have taken each run past eight minutes. The pulses leave a part
of the bank registers known (mostly data registers whose hold
multiplexer keeps them), and the testbench prints how many are unknown.

2.3 Checks
----------

The table below lists the checks and when they apply.

=============================== =============================================== =======================
Check                           Rule                                            From
=============================== =============================================== =======================
Quad order and payload          Each quad leaving is the oldest of its wave     Reset
Texels                          Equal to the L1 model's data for the lane       Reset
Texels at a rail loss           Correct or zero, for quads in the block at the  Rail loss
                                loss in window mode or taken before ingress
                                closed. Correct at the loss in a restart drain
Output hold                     An offered quad keeps its wave and payload      Reset
                                until taken
Control outputs                 ``in_ready``, ``out_valid``, ``l1_req_valid``,  Reset
                                ``ring_out_valid``, ``win_off_ok`` known
Known values stay known         No output bit and no top flip-flop that has     Reset
                                been known turns unknown
All known                       Every output bit and every top flip-flop known  First rail drop
                                (storage list excepted)
STATUS                          As in section 2.1, read over the ring           Each step
Drain                           Every accepted quad leaves                      End
Rail model                      Bank outputs unknown in every rail-off cycle    Rail off
=============================== =============================================== =======================

The output checks cover every output port, ``scan_out`` included, with
``scan_en`` and ``scan_mode`` held at 0. The storage list
(``tests/cases/powerdown_storage.txt``) names the top registers that
have no reset and are read only for a busy tag after they have been
written: ``u_egress.next_q`` and ``u_ingress.window_q`` (1,024
flip-flops). They may stay unknown until their first write.

3 Reset testbench
=================

The testbench (``sim/resetx_tb.sv``) runs the same netlists from every
register unknown, offers one quad throughout and never grants the L1.
It releases ``ring_rst_n`` before ``rst_n`` and holds each for more
than four cycles, then applies ``rst_n`` alone for 4 cycles and
``ring_rst_n`` alone for 4 ring cycles.

The table below lists its checks.

==================== ===================================== =====================================
Output               During the reset                      After the reset
==================== ===================================== =====================================
``in_ready``         0                                     Known, 0 for two cycles, high within
                                                           120 cycles
``out_valid``        0                                     0 (nothing is granted)
``l1_req_valid``     0                                     Known
``l1_req_gather``    Known                                 Known, 1 with a request
``ring_out_valid``   0                                     Known
``win_off_ok``       1                                     Known, 1 for 252 cycles
==================== ===================================== =====================================

4 Self-tests
============

Each check is shown to fail on a broken netlist. A patch from
``tests/cases`` is applied to a scratch copy of the top RTL in
``build/sim``, the copy is synthesized with the project's script and
linked with the bank netlist of the run, and the self-test passes only
when the testbench fails and names the unknown value. The faulty tops
are synthesized and not laid out.

The table below gives the faults.

==================== ========================================== ===============================
Target               Fault                                      Expected report
==================== ========================================== ===============================
powerdown-selftest   Clamps of ``u_bank0`` removed              A top flip-flop turns unknown
drain-loss-selftest  Power controller ignores ``win_pgood`` in  A top flip-flop turns unknown
                     the drain of a restart                     in that phase
resetx-selftest      No reset on the ``win_off_ok`` register    ``win_off_ok`` unknown in reset
==================== ========================================== ===============================

5 Results
=========

``make signoff`` at commit d59c32b ran ``make powerdown`` and ``make
resetx`` on the netlists of release 1.1 (``build/top/eco/lsw_top.v``
and ``build/bank/eco/lsw_bank.v``), whose SHA-256 digests begin with
1601dbad5b757162 (top) and 2dbd2ef0b303e0f3 (bank). Each simulation
compiles and runs in one step, and the logs are written to
``build/sim/final``. The table below gives the results.

===================================== ========= ===================================================
Command                               Time      Result
===================================== ========= ===================================================
``make powerdown``                    99 s      Pass. 4,657 quads, 18,628 lanes, 220 zero lanes in
                                                the 71 quads of the loss in window mode, 3,586
                                                line requests, 2,862 gathers, 7,543 cycles of
                                                all-known checks
``make resetx``                       2 s       Pass, 6,372 output checks over 763 cycles
===================================== ========= ===================================================

The lines below are from the power-down log.

.. code-block:: text

   INFO 365 storage flip-flops of the top still unwritten at the first rail drop
   INFO 12131 of 20384 bank flip-flops unknown after the rail drop
   INFO 12074 of 20384 bank flip-flops unknown after the rail drop
   INFO rail loss in a restart drain at 5894.060 ns with 21 bypass quads in the block, L1 request 1
   INFO 12061 of 20384 bank flip-flops unknown after the rail drop
   INFO rail loss at 7233.681 ns with 69 quads in the block
   INFO 19626 of 20384 bank flip-flops unknown after the rail drop
   COUNTS quads accepted 4657, delivered 4657 (71 in the block at a rail loss), lanes checked 18628, zero lanes 220
   COUNTS line requests 3586, gathers 2862, ring accesses 87, cycles checked for unknowns 7543 (436 outputs and 7089 top flip-flops each), rail-off cycles 2141 with bank outputs unknown in 2141
   POWERDOWN PASS: 4657 quads in order through two switch-offs, a rail loss in a restart drain and one in window mode, no unknowns

No top flip-flop turned unknown, no control output was unknown, every
quad left in order, and every lane that was not zeroed by the loss in
window mode carried its texel. Every lane of the 21 bypass quads held
at the loss in the restart drain was correct.

The table below gives the runs of release 1.0, made on the final
netlists of the layout of commit cb2b3e6 in the build folder (digests
beginning with 461c1e560d7abf34 and a180e9cf3f2bb6de) with the
testbench of that release, which dropped the rail once in a switch-off
and once in a rail loss. The release run of commit 4814204 gave the
same result lines for ``make powerdown`` and ``make resetx``. The runs
on the synthesized netlists and the self-tests are not part of ``make
signoff``, and these are their last recorded results. The logs of the
synthesized netlists are written to ``build/sim/synth``, and the time
of each self-test includes the synthesis of its faulty top.

===================================== ========= ===================================================
Command                               Time      Result
===================================== ========= ===================================================
``make powerdown``                    64 s      Pass. 3,495 quads, 13,980 lanes, 132 zero lanes in
                                                50 quads at the loss, 3,099 line requests, 1,926
                                                gathers, 5,356 cycles of all-known checks
``make powerdown SIM_STAGE=synth``    87 s      Pass on the synthesized netlists, with the same
                                                counts
``make resetx``                       3 s       Pass, 6,402 output checks over 763 cycles
``make powerdown-selftest``           72 s      Pass, the check fails as expected
``make resetx-selftest``              18 s      Pass, the check fails as expected
===================================== ========= ===================================================

6 Findings
==========

The first run on the final netlists failed with 5,517 errors, every one
on ``scan_out``. Scan insertion had joined each chain's last register
straight to its port, and no chain register has a reset, so the port
was unknown in functional mode until that register was first written,
and after every re-power of the banks. The table below gives the chain
ends that were seen unknown, where b is the bank's index.

============= ============================================ ================================
Ports         Last register                                Unknown
============= ============================================ ================================
4b            Bank ``ins_offset_q[1]``                     While the clamps are open, until
                                                           the register is written after
                                                           each power-up
4b+1 to 4b+3  Bank ``u_extract.line_q`` bits 313, 422      The same
              and 563
16, 17        Top ``u_egress.next_q`` (storage list)       Until the link is first written
18 to 21      Top ``u_egress.out_payload``,                From reset until the first write
              ``u_egress.out_texel`` and
              ``u_gather.stage_word_q`` bits
============= ============================================ ================================

Scan insertion now joins each chain's last register to its port through
an AND gate with ``scan_en`` at both levels, so a scan output is 0
outside shift, as it was in the synthesized netlists. The scan shift
simulation and the floorplan check follow the chains through that gate.

7 Limits
========

The simulations leave the following unchecked:

* Delays. The runs are zero-delay, so the skew between the raw
  ``win_pgood`` and the clamp gates, a word torn at the clamps as they
  close, a rail that fails before ``win_pgood`` falls, glitches on the
  clamp enable and the regulator's reaction time of up to 200 ns are
  not simulated. The rail and ``win_pgood`` fall in the same time step.
  The bound of one ``clk`` period on the raw ``win_pgood`` paths is
  checked by timing analysis only.
* The rail itself. Bank outputs turn unknown at once and come back at
  once. A slow decay, in which the outputs pass through valid levels,
  and the current that a powered-down bank draws from its inputs are
  not modelled.
* Part of the bank state. Registers that the unknown clock pulses do
  not reach come back with their values from before the drop (8,253 of
  20,384 after the first switch-off, 8,310 after the second, 8,323 after
  the loss in the restart drain and 758 after the loss in window mode).
* Scan. ``scan_en`` and ``scan_mode`` are held at 0, so the open clamps
  of scan mode are not exercised.
* The L1. Returns come at one fixed latency, and no gather comes back
  late or out of a line's slot.
* Resets during traffic in the power-down testbench, and a rail loss
  during a restart before the clamps open.
* Two rail losses a run, each at a random point of a cycle chosen by
  the seed.
