=====================================================================
DRC window draws of release 1.2
=====================================================================

1 Runs
======

Sign-off's DRC check runs the kit's deck on a random draw of 10 um
windows, 36 of the bank's 98 and 131 of the top's 651, and ``--seed``
draws others. Release 1.2 asks for five draws of each level. The record
run ``record_1_2`` made sign-off's own draw of each level. The further
draws ran with ``signoff run signoff/lsw_LEVEL.toml --only drc --seed N``,
each with its own ``--out``, on a build of commit 2d26532 whose final
DEFs equal the record run's line for line (the GDS files differ only in
their time stamps). The table below gives the results.

===== ============= ======= ========== ==================================== =====
Level Draw          Windows Violations Markers in rules stock blocks break  Time
===== ============= ======= ========== ==================================== =====
bank  sign-off's    36      0          14,845                               
bank  seed 31       36      0          15,116                               12 min
bank  seed 32       36      0          15,254                               8 min
bank  seed 33       36      0          14,621                               13 min
bank  seed 34       36      0          15,289                               13 min
top   sign-off's    131     0          214,727                              
top   seed 31       131     0          212,086                              27 min
===== ============= ======= ========== ==================================== =====

2 What went unchecked
=====================

The bank has its five draws. The top has two of its five: the draws of
seeds 32 to 34 were not run, because the session's time went to the
record run, so the top's DRC target of release 1.2 is open. Each draw is
random, so the draws may overlap, and windows that no draw reached are
not known to be clean.
