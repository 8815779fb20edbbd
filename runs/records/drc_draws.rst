=====================================================================
Further DRC window draws of release 1.0
=====================================================================

1 Runs
======

Sign-off's DRC check runs the kit's deck on a draw of 10 um windows, 131
of the top's 651 and 36 of the bank's 98, and ``--seed`` draws others.
Release 1.0 had passed sign-off's own draw and ``--seed 7`` at each
level. Four more draws of each level ran on the layouts of release 1.0
(the build of commit 4814204, from the same stamped inputs), each with
``signoff run signoff/lsw_LEVEL.toml --only drc --seed N`` and its own
``--out``. The table below gives the results.

===== ====== ======= ========== ==================================== =====
Level Seed   Windows Violations Markers in rules stock blocks break  Time
===== ====== ======= ========== ==================================== =====
bank  21     36      0          15,008 in 11 rules                   31 min
bank  22     36      0          15,065 in 11 rules                   26 min
bank  23     36      0          14,968 in 11 rules                   21 min
bank  24     36      0          15,290 in 10 rules                   22 min
top   21     131     0          208,075 in 15 rules                  74 min
top   22     131     0          207,315 in 15 rules                  83 min
top   23     131     0          207,668 in 15 rules                  74 min
top   24     131     0          208,336 in 15 rules                  83 min
===== ====== ======= ========== ==================================== =====

Every draw passed, with no marker outside the rules that stock blocks
break too, so no fix was needed. The times were taken on a loaded
machine, two top draws side by side.

2 Coverage
==========

Each draw is random, so the six draws of each level may overlap, and
the windows that no draw has reached are not known to be clean. The
union of the windows judged was not counted. Release 1.1 changes 32 cells of the top and 82 of
each bank by ECO, and its own sign-off runs one further draw of each
level on the changed layouts.
