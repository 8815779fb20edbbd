=====================================================================
Allspice-LSW physical checks
=====================================================================

1 Scope
=======

The placed layouts of ``lsw_bank`` and ``lsw_top`` are held to the
floorplan, scan, threshold-voltage (Vt) and IR-drop targets that the
sign-off command does not measure. Each check reads the files that the
layout flow and sign-off leave under ``build/``, prints one line per
item with the measured value and its limit, and ends with PASS or FAIL.
A check that cannot read its input, finds a section missing or meets a
line that it does not understand fails, and so does a missing file.

The table below gives every limit and its source.

============================ ================================= ==========================================
Item                         Limit                             Source
============================ ================================= ==========================================
Bank utilization             48 % +- 2 points                  Requirements (48 %), tolerance below
Macro halos and keep-outs    Present around every macro        Requirements, layout settings
Macro orientation            Signal pins face their logic      Layout settings
Pin edges                    As in the table of section 2.3    Specification, section 6.1
Pin layers                   Bank M3 and M5, egress M3, M5, M7 Design review, finding M5
Scan chains, bank            4, at most 1,300 flip-flops each  Interface, section 2.1
Scan chains, top             8, at most 1,300 flip-flops each  Interface, section 2.1
Synchronizer first stages    On no chain, at no chain end      Requirements
Spare groups                 At least one, all complete        Layout settings
Spare group position         Search distance plus group width  Layout settings
Signal layers                Bank M6, top M7 at most           Requirements, sign-off limits
Supply layers                Bank M6 at most, top M8 and M9    Requirements, sign-off limits
Top outline                  Width over height 1.4 to 1.6      Requirements (about 3:2)
Top channels                 At most 12 um                     Requirements, design review, finding R9
Super-low-Vt (SLVT) cells    At most 28 % of standard cells    Requirements
IR drop, bank plus top       At most 2.4 % of the supply       Requirements, sign-off limits
============================ ================================= ==========================================

2 Floorplan and scan
====================

The floorplan check runs in the router's shell on a level's DEF, with
the kit's LEF views and, at the top, the bank's abstract. It also reads
the level's layout settings, so that a setting that breaks a target is
reported before a layout shows it. The settings file is evaluated on its
own, without the flow's setup.

2.1 Utilization
---------------

Utilization is the area of the standard cells, taps included and fill
excluded, plus the macro area, over the core area (the bounding box of
the rows). The bank must lie within the tolerance of section 1, because
its outline is derived from the synthesized area at the target
utilization and placement repair adds a few percent of buffers. The
settings' target utilization must equal the required one.
The standard-cell utilization of the core left after the macros and
their halos is reported beside it, without a limit. The top's figures
are reported only.

2.2 Macros
----------

A macro's pin edge is the edge of its placed outline nearest to most of
its signal pins. The expected edges are listed below.

================================ ===== ====================================
Macro                            Level Signal pins on
================================ ===== ====================================
``u_set_way0``, ``u_set_way1``   bank  East edge (macros at the west edge)
``u_node``                       bank  West edge (macro at the east edge)
Register files                   top   North edge, into the spine
``u_bank0`` to ``u_bank3``       top   The edge that faces the spine
================================ ===== ====================================

No row and no placed cell may lie within the halo around a macro
(``macro_halo_x`` and ``macro_halo_y``, or ``macro_halo``, of the
settings). A register file must have a placement blockage in front of
its pin edge, as deep as the settings' pin keep-out (5.0 um in the
bank, 4.0 um at the top) and as long as the edge. A bank must lie under
a hard placement blockage.

2.3 Pins
--------

Each signal pin is assigned to the die edge nearest its shape, and must
lie within 0.5 um of it. The pin groups and their edges are given
below.

=========================== ========= =========== ================
Pins                        Level     Edge        Layers
=========================== ========= =========== ================
All signal pins             bank      South       M3, M5
``in_*``                    top       West        Any
``l1_req_*``, ``l1_rsp_*``  top       East        Any
``out_*``                   top       South       M3, M5, M7
``ring_*``, ``win_*``       top       North       Any
Other signal pins           top       Any edge    Any
=========================== ========= =========== ================

The bank's south edge faces the spine in the top, where the north row
of banks is placed upright and the south row mirrored. The layers that
the settings offer the pin placer must lie within those of the table.

2.4 Scan chains
---------------

Each chain is traced from ``scan_in[i]`` through the SI pins and QN
outputs of the scan flip-flops (SDFH and SDFL cells), through any
buffers and inverters that repair inserted, to ``scan_out[i]``. A chain
that ends elsewhere, branches or loops is counted as broken. The bank's
chains are 0 to 3 and the top's own chains 16 to 23, and the settings
must name the same count and first index.

The longest chain must stay within the limit of section 1. The bank's
flip-flops (specification, section 3.4) give 1,276 a chain, and the
top's 7,060 over seven ``clk`` chains give about 1,000, so the limit
leaves 2 % above the balanced bank chain. Every scan flip-flop must lie
on a chain, and every other flip-flop must match the settings' exclusion
(``*stage1*``). No chain may hold or end on a register named
``*stage1*``. Every SE pin must be driven from ``scan_en`` through
buffers or pairs of inverters. Spare flip-flops (the settings'
``spare_pattern``) are left out of the chain and enable counts, and
their number is printed beside them.

2.5 Spare groups
----------------

A spare group is named ``spare_c<CC>r<RR>_<kind>_<k>`` after its grid
column and row, counted from 0 at the core's lower left, with a tie-low
cell ``spare_c<CC>r<RR>_tielo`` that drives the net
``spare_c<CC>r<RR>_lo`` and a tie-high cell ``spare_c<CC>r<RR>_tiehi``.
The kinds, masters and counts are the settings' ``spare_group``. The
items below are judged at both levels.

=============== ==============================================================
Item            Holds when
=============== ==============================================================
spare_groups    At least one group, each with every kind, count and master,
                and no other cell named by the pattern
spare_tied      Every input but the flip-flop's clock on the group's tie-low
                net, which its own tie-low cell alone drives and which
                reaches no other cell and no port
spare_clock     Every spare flip-flop's clock on a net driven from a clock
                port (``clk``, and ``ring_clk`` at the top) through buffers,
                inverters or clock gates, not on the tie net
spare_powered   Every supply pin on ``VDD`` or ``VSS`` as its use
spare_grid      Every cell within the settings' ``spare_search`` plus the
                group's width of its grid point, in x and in y
spare_placement Fixed, and clear of macros, their halos, placement blockages
                and fixed cells; clear of movable cells too where no two
                movable cells overlap (a legalised placement)
spare_open      Every output open but the tie-low cell's
=============== ==============================================================

The grid point of column c and row r is the core's lower left plus
(c + 0.5) and (r + 0.5) times the settings' ``spare_pitch``, and a group
named beyond the grid that the pitch fits into the core fails. The
position limit is looser than the flow's own, which keeps each group's
centre within the search distance, so that a group moved to the next
free row still passes.

2.6 Layers
----------

The highest signal layer is taken over the settings' signal, clock and
routing layers, the signal pins and any routed signal wires in the DEF.
It must not lie above the signal limit of section 1. The supply wires
of the DEF are held to the supply limit of the same table, and the top
must have straps on both of its supply layers. Before routing, the
signal item covers the settings and the pins only.

2.7 Top outline and channels
----------------------------

The top's die width over its height must lie within the range of
section 1. Every edge of a bank except its spine edge is measured to
the nearest bank across it or to the die edge, and each such channel
must lie within the channel limit of the same table. The spine is the routing band between the two rows and is
not a channel.

3 Vt mix
========

The Vt check counts the cells of a DEF's COMPONENTS section or of a
Verilog netlist. Standard cells are the kit's ``*_ASAP7_75t_R``,
``_L`` and ``_SL`` cells, less taps, fill and decap cells. The SLVT
share is the count of ``*_SL`` cells over all standard cells, and must
lie within the limit of section 1 at each level, which keeps the whole
chip within it. In a
DEF, the count of components read must equal the count declared.

4 IR split
==========

The IR check reads the figure ``ir_drop_pct`` from the whole sign-off
reports of both levels (``build/signoff/lsw_bank/report.json`` and
``build/signoff/lsw_top/report.json``). The bank's figure is the drop
from its supply pins to its cells, and the top's is the worst of its
nets up to the bank pins, so their sum is the drop at a bank's cells at
peak. The sum must lie within the limit of section 1. The sign-off
limits split it between the bank and the top, and hold each level to
its share. A report that is missing, belongs to another design or lacks
the figure fails the check.

5 Running the checks
====================

The make targets below run the checks. The DEF and report paths can be
overridden on the command line (``BANK_CHECK_DEF``, ``TOP_CHECK_DEF``,
``BANK_IR_REPORT``, ``TOP_IR_REPORT``).

==================== ==========================================================
Target               Runs
==================== ==========================================================
check-floorplan-bank Floorplan and scan check on ``build/bank/layout/4_place.def``
check-floorplan-top  Floorplan and scan check on ``build/top/layout/4_place.def``
check-vt-bank        Vt check on the DEF of the release's bank (its ECO)
check-vt-top         Vt check on the DEF of the release's top (its ECO)
check-ir             IR split on both sign-off reports
floorplan-check      Floorplan and Vt checks of the levels in
                     ``FLOORPLAN_CHECK_LEVELS`` (CI, default ``bank``)
checks               Every check of both levels
checks-selftest      Every check on its good and bad inputs
==================== ==========================================================

Every check of a set runs even when an earlier one fails. The floorplan
reports and logs are written to ``build/checks/``.

6 Self-test
===========

Each check is run on small inputs under ``tests/cases``, and must pass
on the good ones and fail on each bad one with exactly the expected
items. The layouts are written by ``make_cases.py`` in that folder, with
settings files of their own, so that a change of the flow's settings
does not change the cases. The cases are listed below.

============================== ===============================================
Input                          Expected result
============================== ===============================================
Bank and top layouts, good     Pass
Bank core 4 um wider           Utilization fails
Node store mirrored            Orientation and keep-out fail
Buffer in a macro halo         Halo fails
scan_en on the west edge       Pin edge fails
scan_out[1] on M4              Pin layer fails
Three bank chains              Chain count fails
Scan flip-flop on no chain     Unchained fails
Chain ending on ``stage1``     Exclusion and chain end fail
SE left open                   Scan enable fails
Bank supply strap on M7        Supply layers fail
Bank signal wire on M7         Signal layers fail
Top east channel 14 um         Both east channels fail
Top outline 1.29:1             Outline fails
Bank upright in the south row  Orientation fails
Top register file unmirrored   Orientation and keep-out fail
ring_data on the east edge     Pin edge fails
out_valid on M4                Egress pin layer fails
Top with no M8 straps          Supply mesh fails
Bank group without its xor2    Spare groups fails
Spare nand2 input on scan_en   Spare ties fail
Group named a column west      Spare grid fails
Group in the node store halo   Spare placement and halo fail
Spare xor2 off the VDD net     Spare supply fails
Spare flip-flop on its tie net Spare clock fails
Spare buffer driving out_valid Spare outputs fail
Buffer over a spare inverter   Spare placement fails
Missing layout                 The run fails
Good bank layout, Vt check     Pass
Netlists at 20 % and 30 % SLVT Pass, and fail
Unreadable or missing netlist  Fails
IR reports at 2.25 % and 2.5 % Pass, and fail
IR report without the figure   Fails, as does a missing report
============================== ===============================================
