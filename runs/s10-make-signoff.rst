s10: make signoff at the head, with the record compared, passed
================================================================

`make signoff` rebuilt commit 63ec201 in a fresh clone beside the locked
limits, with the sign-off command at version 1.6d. Since s09 only the
documents, the records and the rr\_ band report's exit status had changed, so
the run confirms from a clean checkout that the head of the repository signs
off, this time with the record check comparing the figures that s09 wrote. The
routed DEF is byte for byte that of r05 and s09 (MD5 bda7ee4a...), and the
whole target took 50 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   signoff: PASS

Every figure equals s09's: setup +33.8 ps, hold +10.4 ps, power 144.2 mW of
which macros 119.9 mW (estimates), IR drop 2.21%, die area 24,993 um2, 57,409
routed cells, hold buffers 4.64%, SLVT 1.84%, utilization 51.98% at the
floorplan. The worst paths of each mode are those listed in the record of s09.
Not run in this record: the hand-off views.
