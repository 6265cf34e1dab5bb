s17: releases 1.1 and 1.2 rebuilt by the past-release target
=============================================================

``make past-release PAST_RELEASE=1.2`` ran on the head of release 2.0's
work, before its release commit. It made a work tree of commit
2598072933561e6b1498df029cfee7bbae3a23c9 under build/releases/1.2, gave it
the checkout's neighbours as links so that the sign-off command found the
lock folder beside it, and ran that commit's ``make signoff`` with a clean
environment, an empty home folder, the sign-off command at version 1.6d and
the default thread counts (8, router 8). The target took 166 minutes, against
119 for s16, because other runs shared the machine.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   3 passed, 0 failed                      (make bench-probe)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: 7 of 7 parts passed in 174 s
   chain-map-bad: the broken chain was caught, as it should be
   7 passed, 0 failed                      (make rmw-unit)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup_rmw: 31 passed; not applicable: antenna, rebuilt, levels
   rmw-leaf-hold-bad: 4 of 4 leaves and modes caught
   rmw-checks-bad: every planted fault was caught
   rmw-leaf-hold: PASS in func and shift
   handoff: 7 of 7 parts passed in 60 s
   signoff: PASS, releases 1.1 and 1.2
   past-release: PASS, release 1.2 rebuilt and signed off from 2598072933561e6b1498df029cfee7bbae3a23c9 in 166 min

Both reports were written at the release bars. The routed DEF of release 1.1
is byte for byte that of s16 (MD5 bfc905ae...), and the changed DEF of
release 1.2 that of s16 (MD5 72ff793c...), so the releases stay buildable
from their commit with the head no longer holding their RTL or patch. The
record checks compared with the file of commit 2598072 (run k04), which the
work tree holds.
