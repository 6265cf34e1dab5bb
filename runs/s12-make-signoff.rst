s12: release 1.0, make signoff at the release bars, passed
==========================================================

`make signoff` rebuilt commit ad4619e (release 1.0) in a fresh clone beside
the locked limits, with the sign-off command at version 1.6d. Since s11 only
the documents and the package's own README text had changed. The target ran
the command with ``--release``, so no item could be open, then the project's
checks, and built and read back the hand-off package. The routed DEF is byte
for byte that of r05 and s09 to s11 (MD5 bda7ee4a...), and the whole target
took 62 minutes, of which the command took 36.

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 2183 s
   PASS  constrained  19 of 19 items passed, 2184 s
   PASS  sdc          24 of 24 items passed, 2186 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: 5 of 5 parts passed in 38 s
   handoff: PASS
   check-handoff-bad: the planted fault was caught
   check-handoff-bad: the planted fault was caught
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS

Every figure equals s09's and s11's: setup +33.8 ps (lk_flit_valid to
u_link_in.returns_due[5], func, SS), hold +10.4 ps (FF), power 144.2 mW of
which macros 119.9 mW and IR drop 2.21% (estimates), die area 24,993 um2,
57,409 routed cells, hold buffers 4.64%, SLVT 1.84%, utilization 51.98% at
the floorplan, insertion 214.8 / 192.8 / 91.1 ps at SS, worst offset miss
6.4 ps with at least 8.6 ps of margin, and a pointer spread of at most
66.0 ps.

The package holds 21 files (638 MB) with a manifest of commit ad4619e and a
clean work tree. Apart from the header lines and the SPEF's date, its files
equal those of s11. The package check gave the figures of s11: 2,372 signal
pins agreeing in every view, both SDCs read on the netlist with each SPEF
without a judged message (func setup +36.4 ps at SS, hold +10.5 ps at FF),
every Liberty view timed in the harness with no slack moved by a chip derate
once the block's cell is set back to 1.0 (21.66 ps without that), complete
offset and clock tables, and every checksum matching.

Not run in this target: the floorplan check and the formal proofs (both in
CI), ``make unit`` and ``make bench-probe``.
