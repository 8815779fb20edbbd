=====================================================================
Allspice-LSW design review
=====================================================================

1 Plan review
=============

The plan was reviewed before design work against the requirements
alone. Each finding below was shown with a concrete failing case, and
the plan was changed as the fix column says. The last two columns name
the test or run that covers each fix and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - One bank receives a new line every cycle. If the issue stage
       could read the set array only in a cycle without an insert read,
       the first line waited about 130 cycles with the L1 idle, and a
       stalled insert that kept retrying could deadlock.
     - Serious
     - The issue stage takes the read port whenever it holds an issue
       credit and a line waits, and the insert stalls for that cycle. A
       hot bank presents 0.5 lines a cycle.
     - Testbench run hotbank; insert-loop model
     - Pass: 0.500 lines a cycle, request 10 cycles after the quad (commit 03b0649); model passes
   * - R2
     - Four lines of one quad in one bank. With one issue register and a
       registered handshake both ways, a bank presented one line every
       4 cycles.
     - Serious
     - A 4-entry staging FIFO for each bank in the top, filled against
       credits.
     - Testbench runs workload, hotbank and directed (four lines of one
       quad in one bank)
     - Pass: workload 1.000 line reads a cycle, directed case (b) passes (commit 03b0649)
   * - R3
     - The set word read at the edge where the previous insert writes
       the same entry is stale. A closed line V whose entry was reused
       for line X still hits, so a tap joins a closed group, or V
       overwrites X.
     - Serious
     - The loop takes the word straight from the macro's read register
       and forwards by entry (way and set) from the previous insert.
       Valid bits are registers read in the loop, so the issue stage's
       clear needs no forwarding.
     - Insert-loop model with entry reuse; testbench run directed
       (entry reuse)
     - Pass: model passes and finds the stale word without forwarding; directed case (a) passes
   * - R4
     - rst_n is asserted with lines in flight at L = 32. Returns granted
       before the reset land after it on reused slots and tags.
     - Serious
     - The L1 contract states that the L1 shares rst_n and returns
       nothing for a request granted before it. The block ignores the
       return channel during reset.
     - Testbench run reset, whose L1 model returns data 0xBAD0BAD0 in
       every cycle of each rst_n pulse ("data of an L1 return offered
       during rst_n"), seen to fail on a design whose return registers
       keep their values in reset (bench self-test
       returns_during_reset)
     - Pass (release 1.1)
   * - R5
     - At power-up the clk copy of the configuration was reset by
       neither reset, so the mode and win_off_ok were unknown.
     - Serious
     - rst_n resets the clk copy and reloads it from the ring registers,
       with in_ready low until the reload lands. ring_rst_n is released
       no later than rst_n.
     - Four-state reset simulation of the netlist; testbench run reset
     - Found l1_req_gather unknown after reset; fixed in b4fc09f; testbench run reset passes
   * - R6
     - win_pgood falls with about 50 quads in the window and win_off_ok
       low. The clamps closed only after the synchronizer, so unknowns
       reached always-on registers, and discarded lanes left their
       waves stuck.
     - Serious
     - The clamps also close from the raw inverted win_pgood. Pending
       window lanes complete with zero texels, the staging is flushed,
       a sticky error is set, and the block continues in bypass.
     - Testbench run railloss; power-down simulation of the netlist
     - Pass: railloss run and both power-down simulations (3,495 quads)
   * - R7
     - Scan shift through a bank chain reads zeros, because the clamps
       AND every bank output with an always-on register.
     - Serious
     - scan_mode holds the clamps open. Scan test runs with VDD_WIN up.
     - Scan shift simulation through every chain
     - Pass: 24 of 24 chains (make signoff at commit 06d339f); with the clamps held closed the bank chains read zeros
   * - R8
     - A bank of 100 um by 60 um at 48% utilization. About 5,400 scan
       registers take 92% of the cell area left after the macros.
     - Serious
     - The bank outline is derived from its synthesized cell and macro
       area at 48%.
     - First synthesis figures and the floorplan derived from them;
       utilization check in CI
     - Outline from the scan netlist; see the runs table
   * - R9
     - A 28 um spine offers about 1,050 horizontal tracks where about
       1,700 wires cross its middle.
     - Serious
     - The spine height comes from a track budget (about 50 um), the
       quad-store macros sit out of the bus band, and the 12 um limit
       applies to channels.
     - Global route of the top with its overflow and congestion map
     - Spine of 66.4 um. With the memories under the banks' line pins and the final power grid, the global route stands 116 tracks over the adjusted capacity, all with free tracks, and the detailed route ends with 0 markers (make signoff at commit 06d339f)
   * - M1
     - The rail was never removed, so win_pgood never rose again and the
       block stayed in bypass.
     - Minor
     - The restart needs the window request, win_off_ok low, and a
       stable power-good (see S2 below).
     - Testbench run modes, rail kept up
     - Pass (commit 03b0649)
   * - M2
     - Case analysis on scan_en in the flow holds every clock gate's test
       enable at 1, and the gated registers go untimed in shift.
     - Minor
     - The flow leaves scan_en and scan_mode free, and sign-off holds
       them for each mode.
     - Sign-off timing in shift
     - Bank passes slack in shift at both corners
   * - M3
     - A win_off mode at the bank level would match no clamp register.
     - Minor
     - win_off is a top mode only. The bank is timed in func and shift.
     - Early sign-off of both levels
     - Both levels PARTIAL with no failure in CI
   * - M4
     - Power averaged over the whole workload run is diluted by fill and
       drain.
     - Minor
     - Power is averaged over the steady window (steady_start_ns to
       steady_end_ns).
     - Sign-off power and ir at both levels
     - Pass: both levels take power over the window 1,415 to 3,415 ns of the workload run, 2,000 cycles at one line read and four texels a cycle (bank 33.1 mW, top 196.7 mW, make signoff at commit 06d339f)
   * - M5
     - About 1,350 pins on the bank's spine edge and about 198 egress
       pins at a 12 um channel mouth exceed two-track spacing on one
       layer.
     - Minor
     - Bank pins on M5 at one track and on M3. Egress pins over M3, M5
       and M7.
     - Floorplan check script
     - Pass: pin sides and layers of both placed levels
   * - M6
     - A spine of 28 um could miss every VDD bump row.
     - Minor
     - Bump rows are aligned so that the spine holds VDD bumps.
     - Top IR drop run
     - Pass: the spine holds four of the six VDD bumps, one of them over the east memories and the L1 port; top drop VDD 1.52%, VDD_WIN 1.23%, VSS 1.63% of 1.8% (make signoff at commit 06d339f)
   * - M7
     - The issue register cannot load at edge 7 from a set entry written
       at edge 6.
     - Minor
     - The latency chain is restated with the request in cycle 10 in an
       idle window.
     - Figure open_to_request_cycles
     - Pass: 10 cycles

2 Second review
===============

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Each quad holds one new line and the bank sequence repeats
       0,1,0,1,2,3,2,3. Quad 2 needs bank 0's read port in the cycle in
       which quad 0's issue read takes it. With no storage between the
       crossbar and the loop, the quads behind it wait too, and eight
       quads take ten cycles (0.8 lines a cycle).
     - Serious
     - An 8-entry insert FIFO with credits in each bank, passed by when
       empty. The workload uses random line addresses, so that banks
       follow an irregular hashed sequence.
     - Testbench runs workload and hotbank
     - Pass: workload 1.000 with random banks, hot bank 0.500
   * - S2
     - The block is in bypass with win_off_ok high and the regulator
       switches VDD_WIN off. One cycle later CTRL asks for window mode
       and win_off_ok falls, while the discharging rail keeps win_pgood
       high for microseconds. After 64 cycles the block restarts the
       banks on a collapsing rail, and then reports a rail loss although
       both sides kept the contract.
     - Serious
     - A new input win_rail_on reports the regulator's command. The
       restart waits for win_rail_on high and then 64 cycles of
       win_pgood.
     - Testbench run modes (regulator removes the rail as the window is
       requested)
     - Pass: run modes removes the rail as the window is requested
   * - S3
     - A bank sends a texel word for quad 0x45 as win_pgood falls near a
       clock edge. The raw clamp reaches the bits at different times,
       the top captures tex_valid as 1 and tag bit 6 as 0, and the
       gather writes quad 0x05, which was complete, before the
       synchronized power-good reports the loss.
     - Serious
     - Texel words are held two stages after capture, which covers the
       synchronizer's latency, and every word in those stages is
       discarded when the synchronized power-good falls.
     - Testbench run railloss; reasoning in the specification (zero-delay
       simulation clamps every bit at once, so no simulation can show
       the skew)
     - Pass: railloss run; skew not simulated

3 Review of the specification
=============================

The specification added an insert FIFO, a rail acknowledge input and
a texel hold to the plan, so it was reviewed again in the same way
before the top RTL was finished. The findings that held are below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - A rail loss with six entries in bank 2's FIFO and crossbar
       register. The entries die with the rail, their credits never
       return, and after two such losses the crossbar holds a quad for
       bank 2 forever.
     - Serious
     - Credit counters, credit capture registers and staging FIFOs are
       held at their reset values while the bank reset is asserted.
     - Testbench runs railloss and modes (two losses in one run)
     - Pass: two losses in run railloss
   * - V2
     - The regulator drops win_rail_on while win_off_ok is high, and
       the slowly decaying rail keeps win_pgood high until after the
       restart has lowered win_off_ok. The fall was recorded as a rail
       loss and flushed bypass quads.
     - Serious
     - A rail loss is a power-good fall while the clamps are open.
       During the wait a low power-good or rail acknowledge only
       restarts the count.
     - Testbench run modes
     - Pass (run modes)
   * - V3
     - win_off_ok high for one cycle after a rail loss or a short reset.
       A regulator that sampled it and acts 100 ns later removes the
       rail after the restart has opened the clamps.
     - Serious
     - The regulator acts within 200 ns. win_off_ok stays high at least
       256 cycles, and the restart waits 256 cycles after it falls.
     - Testbench run modes
     - Pass: the bench checks 256 cycles of win_off_ok high
   * - V4
     - A win_pgood pulse of 150 ps closes the clamps for one capture
       edge, and the synchronizer misses it. The texel word, a credit
       and a closed line are lost, and a wave hangs.
     - Serious
     - The regulator keeps win_pgood low for at least 4 cycles once it
       falls.
     - Interface rule; testbench drives only legal pulses
     - Rule only
   * - V5
     - The synchronizer depth was unstated. With three stages or a
       registered kill, the torn word reaches the quad store.
     - Minor
     - Two stages, whose output gates the write enable directly.
     - Reasoning in the specification
     - Stated
   * - V6
     - The staging FIFO captures a torn line request as the rail falls,
       and it is presented to the L1 before the flush.
     - Minor
     - The flush clears the request and the hold counter. One stray
       request is allowed by the interface, and its return is ignored.
     - Testbench run railloss
     - Pass: one stray request allowed and seen handled
   * - V7
     - An entry stalled in I1 evaluates the word that the issue stage
       read, hits a line as it is closed, and writes an orphan node.
     - Serious
     - I1 acts only on its own read and reads again after the issue
       stage takes the port.
     - Insert-loop model; testbench runs exhaust and directed
     - Handled in the bank RTL
   * - V8
     - The gather ORs the four texel buses, but a bank holds its texel
       register while tex_valid is low, so two buses mix.
     - Serious
     - Each bus is gated by its own tex_valid before the OR.
     - Every testbench run with more than one bank
     - Handled in the top RTL
   * - V9
     - The specification had no floorplan, clock or power-grid plan,
       and its 250 um wire figure rested on nothing.
     - Serious
     - The floorplan document derives them.
     - Placement and global route of both levels
     - Both levels placed and routed; see the floorplan document
   * - V10
     - The walk ran for count cycles, but no count was stored for the
       slot and the link had no end mark.
     - Minor
     - The oldest node links to itself.
     - Every testbench run
     - Handled in the bank RTL
   * - V11
     - ring_rst_n alone cleared the CTRL request toggle, which the clk
       side read as a transfer of the default value.
     - Minor
     - The toggle is loaded from the synchronized acknowledge during
       the ring reset.
     - Testbench run reset
     - Pass (run reset)
   * - V12
     - After rst_n the restart began from the default CTRL before the
       reload of a 0 landed.
     - Minor
     - No restart before the reload.
     - Testbench run reset
     - Pass (run reset, CTRL reloaded as 0)
   * - V13
     - Line addresses 257 apart fold to one set, so a diagonal walk
       waits on every issue.
     - Minor
     - Each byte is rotated by its index before the fold.
     - Testbench run workload (random addresses)
     - Pass (commit 03b0649)
   * - V14
     - The requirements allow up to 256 lines a bank, which the fixed
       macros and the 7-bit slot field cannot hold.
     - Minor
     - The range is 64 to 128, and the specification gives the reason.
     - None needed
     - Stated
   * - V15
     - The raw win_pgood path through the clamps and the CTRL data bits
       were missing from the list of crossings.
     - Minor
     - Both are listed and bounded.
     - Sign-off crossings and constrained checks
     - Bank passes. The top's first check found two STATUS bits taken into synchronizers as unregistered decodes; both are now registered in clk (specification, section 8) and the top's crossings check passes (commit ca7e7ae)

4 Release 1.1
=============

The checks added for release 1.1 (every reset tested with traffic at
its port, a check for each reachable rule of the interface, and the
bank's surviving mutants) found the cases below. Both fixes are
functional ECOs on the routed levels of release 1.0, described in the
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - ring_rst_n is held low while rst_n pulses, after an odd number
       of CTRL transfers. rst_n clears the clk side's acknowledge bit
       but not the ring side's request bit, so the clk side takes the
       old held value as the reload two cycles after rst_n rises, while
       the ring is still in reset. in_ready rises early, and the clk
       copy keeps the old value when CTRL has returned to its default.
     - Serious
     - The ring side marks the transfer that serves the reload. While
       the reload is pending, the clk side acknowledges every transfer
       but applies only the marked one. The ring side starts no transfer
       during ring_rst_n.
     - Testbench run ring ("in_ready rose in the first cycles after
       rst_n"), which meets the case on every history
     - Pass on the release's RTL and netlists; failed on release 1.0
   * - E2
     - The slot field of every set word is written by the insert loop
       and read back only to be written again. No port depends on it,
       so the bank's mutant 28, which alters it, survives every test,
       and 7 registers and 61 other cells in each bank serve no
       function.
     - Minor
     - Every cell must serve the function, so the field is written as
       zero. The slot table alone maps each slot to its entry.
     - Sign-off equivalence of the bank with the changed RTL; the proof
       that mutant 28 changes no port
     - Pass: 14 tie cells added, 68 cells removed in each bank


5 Release 1.2
=============

Release 1.2 puts a clock gate behind each port of the fifteen register
files, because their Liberty views charge clock energy at every edge of
each clock pin, enabled or not. A change to the clocking of the
register files is an architecture change, so it was reviewed before
layout by a reviewer who had no part in it and was given only the
specification and the change. The reviewer worked the cases below cycle
by cycle and found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - Read and write of one set entry at one edge in the insert loop,
       with a stalled insert and with the issue stage closing the line
     - No fault. Wherever a read meets a write of the same way and set,
       the forwarded word replaces the macro's output, so the loop does
       not depend on what the macro returns for a collision, even with
       skew between the two gated clocks.
   * - Read data in a cycle after a read clock that did not pulse
     - No fault. Every consumer (insert stage 1, the issue stage, the
       node walk, egress) qualifies the data with a registered copy of
       the enable that clocked the read.
   * - Scan shift and capture
     - No fault. scan_en holds every gate open in shift. In capture the
       gated clocks reach only macro clock pins, so the chains and their
       unknown sources are unchanged.
   * - Rail loss in the power-down simulation, with and without
       win_off_ok, and the restart
     - No fault. With the bank clock gated off at the top every inner
       gated clock stays low. Enables are unknown for at most two edges
       of a restart, and no state written then is read before it is
       written again.
   * - Hold on the gated clocks at FF, and setup of the enables
     - Open to layout. The gate enables are launched on the ungated
       clock upstream of the gates. The set arrays' write enables come
       from the end of the insert loop's compare, so their setup to the
       gate is the new critical case.
   * - The bank's timing view at the top
     - No port arc changes. The bank's clock latency can change, so its
       views must be written again from the new layout.

The review showed the three minor faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The bank's scan comment said that the scan ports stay
       unconnected in the RTL, while scan_en now drives the test enable
       of six clock gates in each bank.
     - Minor
     - Comment corrected.
     - Reading of the RTL
     - Done
   * - G2
     - The register file wrappers said that a port clock pulses only in
       a cycle that enables the port. In scan shift it pulses at every
       edge.
     - Minor
     - Comment corrected.
     - Scan shift simulation through every chain
     - Done
   * - G3
     - The specification stated the macro's rule for a read and a write
       of one address at one edge as if both ports shared one clock, and
       did not describe the port gates.
     - Minor
     - Specification, Memories and Clocks, now describe the port clocks
       and state that the insert loop's forwarding makes the collision
       rule unused.
     - make read-check (a port clock that rises with its enable low
       fails), with two self-test patches that hold a gate open
     - Pass

6 Release 1.5
=============

Release 1.5 changes the CTRL handshake between ``ring_clk`` and ``clk``
from a toggle handshake to a four-phase handshake, and judges a
``win_pgood`` fall against the clamps of the cycle in which the pin
fell. Both are changes to a clock crossing and to the window power
sequence, so each version was reviewed before layout by a reviewer who
had no part in it and was given only the specification, the interface
and the change. Each reviewer worked cases edge by edge and swept them
in simulation with three models of the synchronizers (resolving in the
first cycle, in a window of late resolution, and always a cycle late).
The first review, of a version that kept a reload mark on the transfer,
found the four faults H1 to H4. The second, of the version built, found
H5 and confirmed that H1 to H4 are gone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - H1
     - rst_n is held for 400 cycles. The ring side starts the reload
       transfer during the reset with CTRL = 1, and a CTRL write of 0
       follows. The reload lands with 1, the write's own transfer
       follows, and a ring_rst_n in between clears it, so the clk copy
       keeps 1 although 0 was written 38 ring_clk cycles before the
       ring reset.
     - Serious
     - rst_n holds the clk side's synchronized request and acknowledge
       high, so a transfer under way at the reset ends untaken and none
       starts during it. The reload is the first transfer started after
       the reset. The reload mark is no longer needed.
     - Testbench run ring (write during a long rst_n); second review
     - Pass
   * - H2
     - A write transfer starts just before the ring side sees the
       reload request, is dropped, and the marked reload follows a
       whole handshake later, 8.3 ring_clk cycles after the resets end.
     - Minor
     - As H1: every transfer started after rst_n serves the reload.
       The worst reload is 6.3 ring_clk cycles (H5 for late
       resolution), inside the interface's 8.
     - Second review; testbench runs reset and ring
     - Pass
   * - H3
     - win_pgood falls for one cycle in the clamp delay, rises as the
       clamps open, and falls again a cycle later. The first fall sends
       the restart back to its count and clears the judgement, so the
       second, a fall while the clamps are open, sets no rail_lost. The
       first low is shorter than the regulator's rule of 4 cycles.
     - Minor
     - The edge of the synchronized power-good is judged, not its low
       level, so no judgement needs clearing.
     - Testbench run railloss (second fall after the opening); second
       review
     - Pass
   * - H4
     - The ring side's acknowledge synchronizer had no reset. With
       ring_rst_n low for one ring_clk edge at power-up and a CTRL write
       at the second, an and-or rendering of the logic holds the clk
       copy of CTRL unknown for good.
     - Minor
     - ring_rst_n resets that synchronizer high, which only delays the
       first transfer.
     - Second review (4,860 power-up cases of the and-or rendering);
       ``make resetx``
     - Pass
   * - H5
     - Two CTRL writes on consecutive ring_clk edges, with every
       synchronizer taken as a cycle late. The second write waits for
       the first transfer's whole handshake, and would reach the clk
       copy 8.4 ring_clk cycles after it was made.
     - Minor
     - None needed. Only a synchronizer whose input changes near its
       sampling edge can resolve late. The ring side's two inputs,
       the acknowledge and the reload request, change 2 to 4 clk
       cycles after the ring_clk edge that moved the request, so they
       settle at least 6 ns before the next ring_clk edge samples
       them.
       Their only changes of free phase come from rst_n, and the
       ring_clk phase sweep of the reset cases covers them. Each clk
       side synchronizer costs at most one clk cycle, so the worst case
       is about 6.5 ring_clk cycles and the interface keeps 8.
     - Testbench runs ring and reset (8 cycles, with first-cycle
       synchronizers); the argument in the fix column for late
       resolution
     - No fix
