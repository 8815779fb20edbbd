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
each with its own ``--out``. The bank's draws and the top's seed 31
ran on a build of commit 2d26532 whose final DEFs equal the record
run's line for line (the GDS files differ only in their time stamps).
The top's seeds 32 to 34 ran on the layouts of the release run of
commit 8a724ca, whose final DEFs equal those of a rebuild of commit
4e6033f line for line. The release run made sign-off's own draw of
each level again, on the same windows as the record run. The table
below gives the results.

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
top   seed 32       131     0          217,003                              22 min
top   seed 33       131     0          213,031                              22 min
top   seed 34       131     0          214,251                              13 min
===== ============= ======= ========== ==================================== =====

2 What went unchecked
=====================

Each level has its five draws, all clean. Each draw is random, so the
draws may overlap, and windows that no draw reached are not known to be
clean. The markers in rules that stock blocks break too are not judged
by sign-off and were not examined here.
