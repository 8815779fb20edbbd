=====================================================================
DRC window draws of release 1.3
=====================================================================

1 Runs
======

Sign-off's DRC check runs the kit's deck on a random draw of 10 um
windows, 36 of the bank's 98 and 131 of the top's 651, and ``--seed``
draws others. Release 1.3 asks for five draws of each level. The record
run ``record_1_3`` made sign-off's own draw of each level. The further
draws ran with ``signoff run signoff/lsw_LEVEL.toml --only drc --seed N``,
each with its own ``--out``, on a build of commit 594b919 whose final
DEFs equal those of the record run and of the release run of commit
ac2f5c4 byte for byte. The release run made sign-off's own draw of each
level again, on the same windows and with the same markers as the record
run. Each ECO'd level of the metal-only ECO qualification passed
sign-off's own draw (record "Metal-only ECO on the spare cells of
release 1.3"). The table below gives the results.

===== ============= ======= ========== ==================================== =====
Level Draw          Windows Violations Markers in rules stock blocks break  Time
===== ============= ======= ========== ==================================== =====
bank  sign-off's    36      0          14,595 in 11 rules
bank  seed 41       36      0          15,060 in 11 rules                   3 min
bank  seed 42       36      0          14,554 in 11 rules                   3 min
bank  seed 43       36      0          14,670 in 11 rules                   4 min
bank  seed 44       36      0          15,238 in 11 rules                   5 min
top   sign-off's    131     0          218,641 in 14 rules
top   seed 41       131     0          222,393 in 14 rules                  18 min
top   seed 42       131     0          217,189 in 14 rules                  13 min
top   seed 43       131     0          219,755 in 14 rules                  14 min
top   seed 44       131     0          214,641 in 14 rules                  9 min
===== ============= ======= ========== ==================================== =====

2 Draws of the closing layouts
==============================

The layouts of commit 00a955f (record "Release 1.3: top power, drop and
setup") replaced those above. Their further draws ran in the same way on
a build of commit ffe4265, whose layout scripts and settings equal those
of 00a955f and whose final DEFs equal those of the record run
``record_1_3b`` byte for byte. Sign-off's own draws are those of the
record run, which the release run made again on the same windows. The
table below gives the results. The rules in the last column are
classes that sign-off takes as broken by stock blocks too. Their number
varies from draw to draw (14 to 16 at the top, against 14 in every draw
of section 1), since a draw reaches some rules' markers only in some
windows.

===== ============= ======= ========== ==================================== =====
Level Draw          Windows Violations Markers in rules stock blocks break  Time
===== ============= ======= ========== ==================================== =====
bank  sign-off's    36      0          14,035 in 11 rules
bank  seed 41       36      0          14,626 in 11 rules                   4 min
bank  seed 42       36      0          14,249 in 11 rules                   4 min
bank  seed 43       36      0          14,277 in 11 rules                   4 min
bank  seed 44       36      0          14,769 in 11 rules                   4 min
top   sign-off's    131     0          207,380 in 15 rules
top   seed 41       131     0          211,802 in 16 rules                  12 min
top   seed 42       131     0          209,542 in 14 rules                  17 min
top   seed 43       131     0          209,662 in 14 rules                  15 min
top   seed 44       131     0          207,429 in 15 rules                  10 min
===== ============= ======= ========== ==================================== =====

3 What went unchecked
=====================

Each draw is random, so the draws may overlap, and windows that no draw
reached are not known to be clean. The markers in rules that stock
blocks break too are not judged by sign-off and were not examined here.
