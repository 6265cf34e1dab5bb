k02: the package's flat timing against sign-off
===============================================

Release 1.0's package, read flat in the open timer (fup.v, fup_ss.spef and the
standalone SDC), gave func setup +36.4 ps at SS where sign-off run s12 gave
+33.8 ps. The package was rebuilt from the routed layout of s12 (layout r05,
commit 42b9111, every stage up to date), and one ingredient at a time was
swapped for sign-off's own: its parasitics (SS.spef of the run folder), its
SDC as sign-off read it (effective.sdc), the netlist with taps and fill
(fup_routed.v) and sign-off's copies of the kit's Liberty.

.. list-table:: func, SS, worst slack (ps)
   :header-rows: 1

   * - Reading
     - Setup
     - Hold
   * - Package of release 1.0
     - 36.4
     - 28.4
   * - Sign-off's SPEF
     - 33.2
     - 28.2
   * - Sign-off's SDC
     - 36.7
     - 28.4
   * - Both
     - 33.8
     - 28.2
   * - Sign-off (s12)
     - 33.757
     - 28.220
   * - fup_routed.v, or sign-off's Liberty copies, or its gating and recovery checks
     - no change
     - no change

Diagnosis:

* The technology LEF and the extraction rules give no via resistance, so the
  package's extraction made every via a short. Sign-off's extraction sets
  the kit's values first (17.2 ohms a cut on V1 to V3, 11.8 on V4 and V5, 8.2
  on V6 and V7, 6.3 on V8 and V9). That made func setup at SS 3.2 ps
  optimistic. With the vias' resistance the latest lclk register of r05
  arrives at 220.8 ps at SS, against 214.8 ps without it.
* The SDC had been written once, at SS, on those parasitics. Each port budget
  counts from the register nearest the clock's mean arrival, so its
  reference registers were those of the wrong arrivals (0.6 ps pessimistic at
  SS) and at TT and FF those of SS (2.5 ps pessimistic at func FF once the
  parasitics were right).
* One SDC per corner written by the layout tool still picked other lclk and
  mclk registers at TT and FF (0.7 ps at func TT), and the open timer with
  the kit's views picked other lclk registers in shift mode. The kit's
  clock-gate cells carry a condition under which the timer passes no clock
  edge when scan_en holds the gate open; sign-off reads them without it.

Fix (commit ee8f019): the package's extraction and the clock check's set the
kit's via resistance, and the open timer writes one SDC per mode and corner
from a run-time copy of the kit's sequential views without that condition.
The package check compares its flat worst setup and hold with sign-off's
report of the same layout.

On layout r06, the written SDCs were compared with the SDC that sign-off read
at each mode and corner: all 4,732 input and output delays of each file count
from the same reference register. The flat reading then equals sign-off's
worst setup and hold at all 12 figures (run s13, integration notes, section
Hand-off package). The rebuilt 1.0 package, written before the clock-gate
copy, also equalled sign-off's 12 worst slacks of s12; its shift-mode lclk
budgets counted from another register, which moved the lclk port slacks by up
to 6.8 ps without touching a worst path.
