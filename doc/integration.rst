=====================================================================
Allspice-LSW integration notes
=====================================================================

1 Design
========

Allspice-LSW (``lsw_top``) is the line-sorting request window of one
texture processor, built in ASAP7 for 1.0 GHz at the slow corner. The
chip places one copy for each of its 64 texture processors. The block
contains four copies of the hardened bank ``lsw_bank`` on the
switchable rail VDD_WIN, and the rest of its logic on VDD. Its ports,
registers and protocols are given in the interface document, and its
structure in the specification.

2 Views
=======

``make handoff`` builds the views below from a clean checkout into
``build/handoff``. None of them is committed.

=============== ======================================= ============================
View            File                                    Made by
=============== ======================================= ============================
Layout          lsw_top.gds, lsw_bank.gds               The layout flow and a
                                                        KLayout merge
Abstract        lsw_top.lef, lsw_bank.lef               The router, from the routed
                                                        database
Timing models   lsw_top_{slow,typical,fast}.lib,        The router, one session a
                lsw_bank_{slow,typical,fast}.lib        corner
Netlist         lsw_top.v, lsw_bank.v                   The routed databases
Parasitics      lsw_top.spef, lsw_bank.spef             Extraction of the routed
                                                        databases
Constraints     lsw_top.sdc, lsw_bank.sdc               constraints/, unchanged
Power intent    lsw_top.upf                             upf/, unchanged
=============== ======================================= ============================

The SRAM macros (fakeregfile_64x64 and fakeregfile_128x64) are the
kit's and have no layout. Both GDS files hold them as empty cells
(black boxes), as the stock flow does: their LEF places pins 24 nm from
the ends of their own M4 rails, which a drawing of that LEF would break
the M4 spacing rule with. The macros' own layout must be merged in
their place. Their Liberty views are typical only, so the constraints
derate them by 10%, and every figure that rests on them is an
estimate.

3 Supplies
==========

The block has three supply nets: VDD for the top, VDD_WIN for the four
banks, and VSS shared by both. Supply enters from the package's bump
array, 40 um apart in both directions, with VDD and VSS alternating and
VDD_WIN in place of VDD over the banks. M8 and M9 carry the top grid.
The floorplan document gives the bump positions, the straps and the
drop budget, which gives each bank 0.6% and the top 1.8% of the 3%
limit at 1.25 times peak power.

The kit has no isolation cell and no power switch. The clamps are AND
gates in the top's RTL (``lsw_clamp``), on VDD, and the board regulator
switches VDD_WIN. The UPF describes the two domains, their states and
the clamps as an isolation strategy placed in the parent.

4 Clocks and resets
===================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both resets are synchronous and active low. ``ring_rst_n`` must
be released no later than ``rst_n`` at power-up, and each reset must be
held for at least 4 cycles of its clock. ``rst_n`` is taken by a
register next to its pin, so the reset reaches the logic one cycle after
the pin. The handshake registers at the ports take the pin directly.

5 Regulator
===========

The regulator must keep the rules of the interface document, section
2.7. In short, it removes VDD_WIN only while ``win_off_ok`` is high and
acts within 200 ns of the sample that allowed it, it lowers
``win_rail_on`` no later than the rail starts to fall, and it keeps
``win_pgood`` low for at least 4 clk cycles once it falls. The block
holds ``win_off_ok`` high for at least 256 cycles once raised.

6 Port timing
=============

Port delays count from the mean clock arrival at the block's registers,
and every port is driven from, or taken by, a register next to its pin.
The table below gives the time that the block leaves outside it, at the
slow corner.

================ ========= ======= =====================================
Interface        Prefix    Edge    Outside (input and output)
================ ========= ======= =====================================
Quad ingress     in\_      west    450 ps
L1 request       l1_req\_  east    650 ps
L1 return        l1_rsp\_  east    500 ps
Filter egress    out\_     south   400 ps
Ring             ring\_    north   40% of the ring period
Reset            rst_n     west    400 ps
Window power     win\_     north   Asynchronous
Scan             scan\_    any     40% of the shift period, in shift
================ ========= ======= =====================================

The grant ``l1_req_gnt`` arrives 650 ps into the cycle of its request
and reaches only the select of the request register's next-state
multiplexer and the enables of the L1 port.

7 Test
======

The block has 24 scan chains. Chains 0 to 15 run through the banks, four
a bank, and pass the clamps, which ``scan_mode`` holds open, so scan
test runs with VDD_WIN up. Chains 16 to 22 hold the top's registers on
``clk`` and chain 23 those on ``ring_clk``, so no chain needs a lock-up
latch. Scan flip-flops in ASAP7 give only an inverted output, so a chain
inverts at every stage. The scan document gives the chain lengths and
the shift simulation.
