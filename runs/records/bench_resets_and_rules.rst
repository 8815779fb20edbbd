=====================================================================
Resets with traffic, interface rules and the CTRL reload fault
=====================================================================

1 Checks added
==============

Release 1.0 left seventeen rules of the interface document without a
check, and its reset run stopped the L1 model's returns at the first
cycle of rst_n. The bench now offers a transfer at every port through
each reset and checks the reachable rules. Each new check was seen to
fail on a patch of the release's RTL that breaks its rule
(``tests/cases/bench_*.patch``, run by ``make bench-selftest``). The
table below lists the checks of the reset run.

========================================== =============================================== ========================
Rule                                       First words of the error                        Self-test patch
========================================== =============================================== ========================
Returns ignored during rst_n               data of an L1 return offered during rst_n       returns_during_reset
in_ready low from the second cycle of      during rst_n (cycle                             ready_during_reset
rst_n, with a quad offered in every cycle
in_ready low until the reload              in_ready rose in the first cycles after rst_n   ready_before_reload
Packets dropped during ring_rst_n          arrived during ring_rst_n and was forwarded     ring_forward_in_reset
CTRL writes dropped during ring_rst_n      ring packet out                                 ring_write_in_reset
in_ready low in the drain of a restart     while bypass quads drain in a restart           restart_drain_open
First quad after the bank reset            first quad after the bank reset                 bank_reset_late
========================================== =============================================== ========================

The table below lists the checks of the other runs.

========================================== =============================================== ========================
Rule                                       First words of the error                        Self-test patch
========================================== =============================================== ========================
Unlisted CTRL and STATUS bits read 0       unlisted bits of CTRL / STATUS read as          unlisted_ctrl_bits,
                                                                                           unlisted_status_bits
STATUS.switching in a switch and a sweep   switching during the                            status_switching
STATUS lags at most 3 ring_clk cycles      STATUS as win_off_ok rose / fell                status_lag
Two CTRL writes within one transfer        two CTRL writes within one transfer             ctrl_overwrite
CTRL write before ring_rst_n               CTRL write of 0 N ring cycles before            ctrl_before_ring_reset
No restart before the reload               restart began before the configuration reload   restart_before_reload
Lone fall of win_rail_on in window mode    win_rail_on fell alone in window mode           rail_on_alone
Bypass quads accepted through the wait     no bypass quad taken for                        bypass_wait_ingress
in_ready low in the bypass drain           accepted while bypass quads drain               bypass_drain_ingress
CTRL.window = 0 after the wait             CTRL.window = 0 after the restart's wait        window_off_after_wait
in_ready low in the rail-loss sweep        accepted during the rail-loss sweep             sweep_ingress
Stale line request at most once            second stale line request                       stale_request
Zero lanes at a loss, late returns         had not returned before the rail loss           late_return, loss_lanes
Loss in the drain of bypass quads          a bypass quad zeroed by the rail loss           loss_bypass_drain
window_active in the drain to bypass       window_active and switching during the drain    status_window_drain
CTRL.window = 0 in the restart's count     CTRL.window = 0 during the restart's count      window_off_in_count
Bypass quads through the bank reset and    cycles of the bank reset and clamp delay        bypass_reset_ingress
clamp delay
win_rail_on alone from the bank reset on   win_rail_on fell alone in the bank reset        rail_on_alone_reset
========================================== =============================================== ========================

All 27 self-tests pass on the release's RTL, and every one of the
twelve runs passes on it (``poppy`` on ``build/eco/bench.f``). The
power-down simulation of the netlists drops the rail in the drain of a
restart too, with its own self-test (``drain-loss-selftest``).

2 The ring run on release 1.0
=============================

The ring run holds ring_rst_n low while rst_n pulses inside it, three
times. On the RTL of release 1.0 it failed at both levels, in the RTL
and the netlist simulations::

    ERROR at 8925.500 ns: in_ready rose in the first cycles after rst_n,
      before the configuration reload
    BENCH FAIL: 40 errors

ring_rst_n fell at 8913.2 ns and rst_n pulsed from 8913.5 to 8919.5 ns,
with the handshake's request and acknowledge bits both at 1. rst_n
cleared the acknowledge bit and the request synchronizer, but the
request bit in ring_clk kept its value, so two cycles after rst_n rose
the clk side saw a request that differed from its acknowledge. It took
the old held value as the reload, cleared the pending reload and let
in_ready rise while the ring was still in reset. The ring-side reload
synchronizer was held in ring reset, so the real reload never came. With
a held value of 0 the block stayed in bypass 3,000 cycles later while
CTRL read 1. The fault needs an odd number of CTRL transfers before the
resets, which the reset run happened not to have.

3 Fix
=====

The ring side now marks the transfer that serves the clk side's reload
request, with a bit held beside the value. While the reload is pending,
the clk side acknowledges every transfer but applies only the marked
one, and the ring side starts no transfer during ring_rst_n. The change
is a functional ECO on the routed top (record "Functional ECOs of
release 1.1"), with a constraint patch that gives the new bit the held
value's bound.

================================ ==================== ====================
Run                              Release 1.0          Release 1.1
================================ ==================== ====================
test=ring, RTL                   FAIL, 40 errors      PASS
The other eleven runs, RTL       PASS                 PASS
Bench self-tests                 1 (before the work)  27 of 27 pass
================================ ==================== ====================

4 Not checked
=============

Four rules stay without a check, with their reasons, in section 8.2 of
the interface document. Two weaknesses of the new checks are known. A
line return taken while the banks are held in reset would not show at
the ports, so the returns check covers gather returns fully and line
returns only as far as the ports show. Removing only the pin reset from
the return registers escapes the bench, because the registered core
reset covers every later cycle.
