Damavand-FUP integration notes
==============================

Damavand-FUP sits between one x8 CXL port's link layer and its DDR5-6400 memory
controller. It takes request flits from the link layer on the north edge, sends
line commands to the memory controller on the south edge, and carries the
memory controller's read-return bus from south to north. The controller uses
two copies, one per x8 port, and the copies share nothing. You place each copy
as one hard macro, ``fup``, with its link layer to the north and its memory
controller to the south.

The ports, registers and protocols are defined in the interface specification.
These notes cover what you need to connect, time and power the block in the
chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Source
     - Period in func
     - Period in shift
   * - lclk
     - North
     - Link layer
     - 941 ps (1.0625 GHz)
     - 10 ns
   * - mclk
     - South
     - Memory controller
     - 1,250 ps (800 MHz)
     - 10 ns
   * - hclk
     - West
     - Fabric
     - 4,000 ps (250 MHz)
     - 10 ns

The three clocks are asynchronous to each other, and all crossings inside the
block are synchronized. You must keep each clock running while a reset is
asserted and until both request paths have left reset. The block divides no
clock and forwards none. Each clock has its own tree inside the block, with
insertion delay up to 350 ps and skew within 80 ps. Some internal groups, the
macro clock pins among them, are clocked early by design, as the offset table
lists. Port registers carry no such offset.

Every port budget has one timing reference: the mean arrival of its clock at
the block's registers on that clock, at the corner in question, not the clock
pin. The port registers are held within 30 ps of that mean at every corner.
The mean arrival lies one insertion delay after the clock pin, and the Liberty
view gives it for each corner, so you must count it when you balance your
tree against the block.

Clock arrivals
~~~~~~~~~~~~~~

The table gives the arrival of each clock at the registers of its tree,
measured from the clock pin on the routed tree with the package's
parasitics, which give the vias their resistance (release runs s13 and
s14, layout r06).
The offset groups below are left out of the earliest, mean, latest and skew
columns, and the insertion delay is that of the latest sink of any kind.
Balance your tree against the mean, which is the timing reference of the port
budgets. The same figures are in the package (fup_clocks.tsv).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Insertion (ps)
   * - lclk
     - SS
     - 8,496
     - 194.4
     - 207.1
     - 217.3
     - 22.9
     - 217.3
   * - lclk
     - TT
     - 8,496
     - 141.0
     - 151.4
     - 158.8
     - 17.7
     - 158.8
   * - lclk
     - FF
     - 8,496
     - 110.6
     - 120.6
     - 128.1
     - 17.5
     - 128.1
   * - mclk
     - SS
     - 3,649
     - 177.7
     - 182.6
     - 188.5
     - 10.7
     - 189.4
   * - mclk
     - TT
     - 3,649
     - 129.4
     - 133.4
     - 139.9
     - 10.5
     - 139.9
   * - mclk
     - FF
     - 3,649
     - 102.6
     - 106.5
     - 112.9
     - 10.3
     - 112.9
   * - hclk
     - SS
     - 465
     - 93.0
     - 94.3
     - 95.4
     - 2.5
     - 95.4
   * - hclk
     - TT
     - 465
     - 66.6
     - 68.0
     - 68.9
     - 2.3
     - 68.9
   * - hclk
     - FF
     - 465
     - 52.4
     - 54.0
     - 55.0
     - 2.6
     - 55.0

Offset groups
~~~~~~~~~~~~~

Four groups of internal clock pins are clocked early on purpose, to close the
register-file and lookup paths. No port register is in a group, so the groups
do not change the port budgets. You need them for flat timing and for any
engineering change on the block, which must keep each group within 15 ps of
its target at every corner. The offset is the clock's mean arrival less the
group's mean arrival, so a group clocked early has a positive offset. The
figures below were measured in release runs s13 and s14 (layout r06) with
the package's parasitics. The package gives them with each group's pin query
(fup_offsets.tsv).

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Pins
     - Target (ps)
     - Offset SS / TT / FF (ps)
     - Arrival SS / TT / FF (ps)
   * - flit_store
     - lclk
     - wclk and rclk of the eight flit-store macros
     - 21
     - 27.2 / 20.4 / 15.5
     - 180.0 / 131.0 / 105.1
   * - staging_write
     - lclk
     - wclk of the nine staging and enable macros
     - 20
     - 23.9 / 19.3 / 15.9
     - 183.3 / 132.2 / 104.8
   * - staging_read
     - mclk
     - rclk of the nine staging and enable macros
     - 0
     - -3.0 / 0.5 / 2.3
     - 185.6 / 132.8 / 104.3
   * - requests
     - lclk
     - The 130 request registers of the extractor
     - 20
     - 25.6 / 21.2 / 18.1
     - 181.5 / 130.2 / 102.6

The offsets are built of clock buffers, so they shrink from SS to FF. Each
target lies between the SS and FF values, and every group keeps at least
8.8 ps inside its 15 ps window at every corner.

Resets
------

lrst_n (north) and mrst_n (south) are active low and asynchronous. Each one
sets a reset synchronizer inside as soon as it falls and is released through
its two stages, so a pulse takes full effect at any phase of the clocks, down
to the 100 ps that the interface specification gives in section Resets. The
block takes a glitch of that width as a reset, so drive both pins from a
register or a reset controller, and keep them free of glitches. ahb_hresetn
(west) must be asserted and released synchronously to hclk, as AHB-Lite
requires. At power-up you must assert all three once, with the clocks running,
in any order. Later each may be asserted alone at any time, with this effect:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Request paths (lclk and mclk)
     - Link layer
     - Register bus
   * - lrst_n
     - Both reset, flits and queued requests dropped
     - Must reset its credit count with the block
     - Accesses to the lclk and mclk registers get ERROR until both paths
       are out of reset
   * - mrst_n
     - Both reset, flits and queued requests dropped
     - Untouched. Every held credit is returned afterwards
     - As for lrst_n
   * - ahb_hresetn
     - Untouched
     - Untouched
     - Registers return to their reset values, RMW_EN = 0 among them

The interface specification gives the exact behaviour in section Resets. For
sequencing, note these points:

* lrst_n must reset the link layer's credit count together with the block,
  also for a pulse that holds no lclk edge, because the block restarts with all
  32 flit slots free and returns no credit for the flits that it drops.
* mrst_n alone does not touch the link layer. The block returns each held
  credit afterwards, so the link layer must keep counting returns during and
  after it. A second mrst_n cuts the train of returns, which goes on after it,
  and one return can come in its first lclk cycle.
* When lrst_n and mrst_n overlap, each keeps its own effect. No credit is
  returned for a flit held when lrst_n falls, and the ports open once the
  later reset ends.
* Either reset puts both request paths in reset for at least 8 cycles of each
  clock, and they leave it within 16 lclk cycles of each other. lk_flit_ready
  and mc_cmd_valid fall no later than the edge where their request path
  enters reset, so no beat or command transfers in any reset cycle, and they
  stay low until that path is out of reset.
* While a request path is in reset, an access to its registers gets an ERROR
  response. Your software should poll STATUS (bits 0 and 1) after a reset and
  access the lclk and mclk registers only when both bits are 0.
* ahb_hresetn touches neither request path. A transfer in the first hclk
  cycle after its release is served.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Shortest pulse
   * - lrst_n
     - Asynchronous
     - Through two lclk stages inside
     - 100 ps low
   * - mrst_n
     - Asynchronous
     - Through two mclk stages inside
     - 100 ps low
   * - ahb_hresetn
     - Synchronous to hclk, timed as an AHB input (2.0 ns)
     - Synchronous to hclk
     - One hclk cycle low

Each domain takes its own reset input at the first or second clock edge after
the fall, and the other domain takes it through a synchronizer, so
lk_flit_ready and mc_cmd_valid fall a few cycles after a reset input falls:

.. list-table::
   :header-rows: 1

   * - Event
     - lk_flit_ready low at the latest
     - mc_cmd_valid low at the latest
   * - lrst_n falls
     - 2 lclk cycles later
     - 6 mclk cycles later
   * - mrst_n falls
     - 7 lclk cycles later
     - 4 mclk cycles later

A beat that transfers before the reset reaches lk_flit_ready is lost with the
rest of the request path. Its credit is returned after mrst_n and written off
after lrst_n. A command that the memory controller takes before the reset
reaches mc_cmd_valid has been sent, and no command for a request that the reset
dropped appears afterwards.

CTRL.RMW_EN answers to ahb_hresetn alone. A request-path reset leaves it as it
is, so with RMW_EN at 1 partial lines keep going out as RMW after lrst_n or
mrst_n. One hclk edge of ahb_hresetn returns it to 0, and the memory side
follows about two mclk cycles later (8 at most). On a channel without a data
mask, built from x4 devices or with ECC over the whole burst, the memory
controller must read, merge and write back every partial line, and a masked
write corrupts memory. On such a channel:

* the fabric must assert ahb_hresetn only while the request path is in reset
  or idle,
* your software must write CTRL with RMW_EN = 1 after every ahb_hresetn,
  before the first write.

Otherwise ahb_hresetn under traffic turns RMW_EN off, and every partial line
goes out as WRM until software writes CTRL again.

RMW_EN exists from revision 0x02 on (ID bits 7:0), and every later revision
keeps it. Your software must therefore test for a revision of at least 2 before
it relies on RMW_EN, never for 2 exactly. A test for 2 alone leaves RMW_EN at 0
on release 2.0 (revision 0x03), with the same effect on a channel without a
data mask as an ahb_hresetn under traffic.

Port timing
-----------

The budgets below are the specification's. The delays are outside the block,
against the timing reference given under Clocks. The minimum input
and output delays are 0. Your logic may change an input right at the clock
edge, and an output of the block may change at any time after the edge. All
ports are characterized with a BUFx4_ASAP7_75t_R driver and a
5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - lk\_
     - North
     - lclk
     - 380 ps
     - 420 ps
   * - mc\_
     - South
     - mclk
     - 500 ps
     - 500 ps
   * - rr_in_data
     - South
     - mclk
     - 625 ps
     -
   * - rr_out_data
     - North
     - mclk
     -
     - 625 ps
   * - ahb\_ and ahb_hresetn
     - West
     - hclk
     - 2.0 ns
     - 2.0 ns
   * - scan\_ (shift mode only)
     - East
     - Each chain's clock
     - 4.0 ns
     - 4.0 ns

Each output comes straight from a flip-flop, and all inputs but two are
registered at its pin. The two exceptions have long paths inside, and their
input delay must not grow:

* mc_cmd_ready drives the load enable of about 640 mc\_ output registers, so
  that the block can send one command in every mclk cycle.
* The AHB address-phase inputs (ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
  ahb_hsize, ahb_hready) feed the response registers, so that every transfer
  ends without a wait state.

Credits at start-up
-------------------

After lrst_n the link layer holds 32 credits, one for each flit slot of the
block's store. It spends one at the first beat of each flit and must not start
a flit without a credit. The block returns a credit with a one-cycle pulse on
lk_credit_return when every slot of the flit has left its store, at most one
pulse per cycle. lk_flit_ready is low while the lclk request path is in reset
and high in every other cycle, because the credits already bound the store.

The block's link logic takes lrst_n at the first or second lclk edge after it
falls, and lk_flit_ready and lk_credit_return fall at that edge. At the first
two lclk edges after the fall, lk_flit_ready can therefore still be high and a
credit pulse for a flit from before the reset can still come. From the third
edge lk_flit_ready is low until the request path leaves reset. After lrst_n
your link layer must therefore:

* ignore lk_flit_ready and lk_credit_return at the first two lclk edges after
  the fall,
* start its first flit only once it has seen lk_flit_ready high at the third
  edge or later. It may offer that first beat while lk_flit_ready is still
  low.

No pulse comes after the second edge until the block has received a flit
again. This holds also when lrst_n falls while lk_flit_ready is already low,
for example during an earlier lrst_n or an mrst_n reset. The rules
for lk_flit_last and for a malformed flit are in the interface specification,
sections Link layer port and Well-formed flits.

Read-return pass-through
------------------------

rr_in_data enters on the south edge, passes two mclk flip-flop stages and
leaves as rr_out_data on the north edge, two mclk cycles later. The stages have
no reset, and the bus passes during and right after any reset. Because both
ends are on mclk, the consumer north of the block must be clocked by the memory
controller's mclk or cross from it. The rr\_ pins take the east part of both
edges, with bit i at the same x on the north and south edges. Keep the same bit
order on both sides in the chip to avoid crossing 544 wires over the block.

Scan
----

The block has 16 scan chains, from scan_in[i] to scan_out[i], which are
stitched in the layout. Each chain is clocked by one clock. Shift runs at
100 MHz on all three clocks, with scan_en at 1 and 4.0 ns of input and output
delay at the scan ports. Clock gates inside take scan_en as their test enable,
so they pass the clock during shift. The four flip-flops of the two reset
synchronizers have an asynchronous set, which no scan flip-flop of the kit has,
so they are on no chain. lrst_n and mrst_n set them directly. In functional use
scan_en must be held at 0, and scan_out carries nothing then. Note that the
block is signed off in func and shift modes only. A capture cycle at speed is
not timed.

In shift mode every port has 4.0 ns of input and output delay against the mean
arrival of its clock, and the minimum delays are 0, as in func mode. Hold at
the scan ports is the boundary risk of shift, so time it at FF with the shift
view or with fup_shift_ff.sdc in flat timing.

The chain map in the package (fup_scan_chains.txt) is traced through the
package netlist, so it gives the chains exactly as delivered: for each chain
its clock, length and polarity at scan_out, then every flip-flop in shift order
with the polarity of the bit that it holds. The scan flip-flops drive QN alone,
so each step of a chain inverts, and no inverter lies between the steps. A
chain of odd length therefore delivers the shifted data inverted at scan_out,
and one of even length delivers it true.

.. list-table:: Chains of layouts r05 and r06 (releases 1.0 and 1.1)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - scan_out
   * - 0 and 5
     - lclk
     - 782
     - True
   * - 1 to 4, 6 to 10
     - lclk
     - 783
     - Inverted
   * - 11 to 13
     - mclk
     - 908
     - True
   * - 14
     - mclk
     - 909
     - Inverted
   * - 15
     - hclk
     - 461
     - Inverted

Spare cells
-----------

The block holds 714 spare cells in 51 clusters for functional fixes made in
metal alone, so that both copies of the block keep their base layers (644 in
46 clusters in releases 1.1 and 1.2). Each
cluster has two scan flip-flops (SDFHx1, the cell of the chains), INVx2,
INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1 (the
kit has no multiplexer) and one TIELO and one TIEHI cell, all of the regular
threshold. The clusters lie over the logic on a 24 um lattice, twice as dense
over the lclk request path and the hazard tracker. Two more stand over the
register block's AHB side and two over the burst builder's classification,
and fill clusters cover the core's edges. None lies in a macro's halo. Every logic cell has a spare of each kind within 40 um (Manhattan). The
design plan gives the rule and the reasons (section Spare cells).

The spares have no pins and change neither the abstract nor the timing views.
In the package netlists they appear as spare_NN_KIND (NN the cluster, KIND as
listed in the positions table) with every input on the cluster's tie net
spare_NN_lo or spare_NN_hi and every output open. The flip-flops' clock, data
and scan pins are on spare_NN_lo, so they are on no clock tree and no chain.
The positions table fup_spares.tsv gives each spare's cluster, kind, cell,
place and orientation, as the spare stage placed it.

A fix uses a spare by moving its inputs from the tie net to the fix's nets and
connecting its output, then routing only the nets whose pins changed, with the
wiring of every other net held. A spare flip-flop's clock pin goes to the
output net of the nearest leaf buffer of its clock that drives no offset group
and whose registers keep hold margin, and its scan pins stay on the tie, so
the new bit is not scanned. The fix is made and signed off on this release's
routed database (fup.odb, or fup.def), and its package replaces this one, with
the same abstract.

Pins
----

Every signal pin has a fixed place. Pins on the north and south edges are on
M5 and pins on the west and east edges on M4, each centred on a routing track
of its layer (48 nm pitch). The layout places them from the pin plan, and the
floorplan check fails on any pin that is not where the plan puts it. The LEF
view gives the exact shapes.

The wide buses are placed by data flow. lk_flit_data and mc_wdata are cut into
lanes of 64 bits, and each lane stands over the data pins of the macro that
holds its bits, so that the port registers lie between the pins and the
macro. The rr\_ pins cover the east macros of both rows, so the lanes of those
macros, and the lanes next to them, are moved west of the rr\_ band. The
clock, reset and control pins of the link layer and the memory controller
stand in the gap between lanes 3 and 4, near the middle of their edge, where
their clock trees start. The AHB pins are centred on the west edge in bus
order, and the scan pins on the east edge in chain order, with scan_en in the
middle.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Order
     - Pitch
     - Position (um)
   * - lk_flit_data
     - North
     - M5
     - Bit 0 to 511, west to east, in eight lanes
     - 96 nm
     - x = 44.940 to 126.828
   * - lclk, lrst_n, lk_flit_valid, lk_flit_ready, lk_flit_last,
       lk_credit_return
     - North
     - M5
     - As listed, west to east
     - 96 nm
     - x = 93.564 to 94.044
   * - rr_out_data
     - North
     - M5
     - Bit 0 to 543, west to east
     - 96 nm
     - x = 128.844 to 180.972
   * - mc_wdata
     - South
     - M5
     - Bit 0 to 511, west to east, in eight lanes
     - 96 nm
     - x = 35.436 to 120.588
   * - mc_wmask
     - South
     - M5
     - Bit 0 to 63, west to east
     - 96 nm
     - x = 120.780 to 126.828
   * - mclk, mrst_n, mc_cmd_valid, mc_cmd_ready, mc_cmd_kind,
       mc_cmd_addr, mc_cmd_tag
     - South
     - M5
     - As listed, west to east, each bus from bit 0
     - 96 nm
     - x = 81.036 to 87.564
   * - rr_in_data
     - South
     - M5
     - Bit 0 to 543, west to east, each bit at the x of the same
       rr_out_data bit
     - 96 nm
     - x = 128.844 to 180.972
   * - hclk, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
       ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
       ahb_hrdata
     - West
     - M4
     - As listed, south to north, each bus from bit 0
     - 192 nm
     - y = 58.476 to 75.180
   * - scan_in[0], scan_out[0] to scan_in[7], scan_out[7], scan_en,
       scan_in[8], scan_out[8] to scan_in[15], scan_out[15]
     - East
     - M4
     - As listed, south to north
     - 192 nm
     - y = 63.756 to 69.900

North pins are centred at y = 133.608 um and south pins at y = 0.042 um, west
pins at x = 0.042 um and east pins at x = 186.960 um. Lane k of lk_flit_data
holds bits 64k to 64k+63 and stands over flit-store macro k, and lane k of
mc_wdata holds the same bits of the line and stands over staging macro k.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - lk_flit_data x (um)
     - mc_wdata x (um)
   * - 0
     - 0 to 63
     - 44.940 to 50.988
     - 35.436 to 41.484
   * - 1
     - 64 to 127
     - 55.020 to 61.068
     - 45.516 to 51.564
   * - 2
     - 128 to 191
     - 72.156 to 78.204
     - 62.652 to 68.700
   * - 3
     - 192 to 255
     - 82.236 to 88.284
     - 72.732 to 78.780
   * - 4
     - 256 to 319
     - 99.372 to 105.420
     - 89.868 to 95.916
   * - 5
     - 320 to 383
     - 108.300 to 114.348
     - 99.948 to 105.996
   * - 6
     - 384 to 447
     - 114.540 to 120.588
     - 108.300 to 114.348
   * - 7
     - 448 to 511
     - 120.780 to 126.828
     - 114.540 to 120.588

Power
-----

The block has one supply pair (VDD and VSS). Its supply pins are the top straps
on M7, which run north-south over the whole core, one VDD and one VSS strap
every 10.8 um (VDD at x = 4.328 + 10.8k um, VSS at x = 3.240 + 10.8k um).
Feed them from M8 straps of each net at a pitch of 21.6 um or finer that cross
every M7 strap, with a via array at each crossing. The block's IR drop is
signed off with one feed point at each such crossing. The block routes no
signal above M7.

The block's static IR drop is held to 3% of the supply on each rail (21 mV at
0.7 V), measured from those feed points. The drop of your grid down to the
feed points adds to it, so your chip-level budget must leave the block its 3%.
In the sustained write workload the block draws 144.2 mW at the typical
corner, and the drop is 2.22% on each rail (release run s14). Both
figures are estimates, because the register files have typical-only Liberty.
The analysis counts each macro at the power that Liberty gives in the
workload, 7.85 mW for each flit-store macro and 6.35 mW for each staging or
enable macro (119.9 mW in all), where the specification counts 2 and 1.2 mW,
so the drop is high for the macros. With six feed points a net 50 um apart the
drop was 22.6%, so the M8 crossings must not be thinned out.

Hand-off package
----------------

``make handoff`` builds the package from the routed database into
build/handoff, and ``make check-handoff`` reads it back. ``make signoff``
does both after the sign-off command, so the package of a release is the one
that was signed off. Each release's package is that of its release run, and
the README of the repository, Damavand-FUP, names each release by its
commit (section Releases). The package has its own README.txt and a manifest
(MANIFEST.tsv) with the commit and the SHA-256 of each file, and every text
file names the script that wrote it.

Release 1.2 is a metal-only change on the routed layout of release 1.1, made
at commit 2598072 (section Changes in release 2.0 says how to rebuild it).
There ``make rmw-handoff`` builds its package into build/rmw/handoff from the
changed layout. It holds the files listed below, each extracted, timed or traced
on the change. ``make check-rmw-handoff`` reads it back against a sign-off run
of the change's own configuration (fup_rmw) with timing, given with
``RMW_SIGNOFF_REPORT``. The package's README.txt and manifest name the release
and the change. Its abstract is again that of release 1.0 line for line. Its
spare positions table is that of release 1.1, so it still lists the spares
that the change uses.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - fup.gds
     - Chip assembly, DRC and LVS. The ASAP7 register-file macros have no
       layout, so they appear as empty cells.
   * - fup.lef
     - Chip floorplan and routing. The abstract blocks M1 to M7 over the
       whole block, has the signal pins on M4 and M5 and the supply pins on
       the M7 straps, and leaves M8 and M9 to your grid. It is the abstract
       of release 1.0 line for line, which the package check compares.
   * - fup_func_ss.lib, fup_func_tt.lib, fup_func_ff.lib
     - Chip timing in functional use, with the block as one cell. scan_en
       is held at 0, and scan_in has no arcs. scan_out keeps its
       clock-to-output arcs, although it carries nothing in this mode.
   * - fup_shift_ss.lib, fup_shift_tt.lib, fup_shift_ff.lib
     - Chip timing of scan shift. scan_en is held at 1, and the scan ports
       are timed on the clock of their chain.
   * - fup.v
     - Gate-level netlist with scan, without taps, fill and decaps: flat
       timing, gate-level simulation and equivalence
   * - fup_lvs.v
     - Gate-level netlist with every cell and the supply connections, for LVS
   * - fup_ss.spef, fup_tt.spef, fup_ff.spef
     - Flat timing, read for the block's instance path. The kit has one
       extraction rule set, so the three files hold the same parasitics.
   * - fup_func_ss.sdc, fup_func_tt.sdc, fup_func_ff.sdc,
       fup_shift_ss.sdc, fup_shift_tt.sdc, fup_shift_ff.sdc
     - The block's own constraints at each corner, written out in full, so
       they source nothing. Use them for flat timing of the block, each with
       the SPEF of its corner, and to check that your chip constraints agree
       with its budgets.
   * - fup.def, fup.odb
     - The routed layout, for engineering changes and checks on the block
   * - fup_clocks.tsv, fup_offsets.tsv
     - Clock arrivals and offset groups, as in the tables under Clocks
   * - fup_scan_chains.txt
     - The chain map described under Scan
   * - fup_spares.tsv
     - The spare cells' positions, described under Spare cells

Each Liberty view is written with its corner alone loaded, because with
several corners in one session the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the chip level. The views are
written without driving cells on the ports, so your drivers are counted once,
and they give the clock tree delay from each clock pin, which your tree
balancing can use. The timer leaves exceptions with -through or -to out of a
view, which can only make it more pessimistic. For that reason the func views
time scan_out, whose false path is written with -to.

The Liberty views carry the block's own derates: 5% on-chip variation on
every delay inside the block and 10% on the register files. You must not
derate the block's arcs again. After your chip-wide set_timing_derate, set the
block's cell back to 1.0 with two commands, because the timer takes -early and
-late one at a time (shown for the SS func view):

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells fup_func_ss/fup]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells fup_func_ss/fup]

The package check times every view in a harness with the block as one cell.
There a chip derate of 5% moves an endpoint's slack by up to 22.6 ps at SS,
and with the two commands above no slack moves (0.00 ps). Wires outside the
block keep your derate. In flat timing, the SDC files apply the same derates
inside the block.

Flat timing with the netlist, SPEF and SDC is more exact than the Liberty
views for hold across the boundary. Use it for the chip's sign-off where you
can. Each port budget counts from the register nearest the mean arrival of
its clock, and that register differs by corner, so you must read each
corner's SPEF with the SDC of the same corner.

For flat timing in shift mode, read a copy of the kit's sequential views in
which the GCLK timing arc of each clock-gate cell (ICG*) has lost its
condition ``(ENA) + (!ENA * SE)``. With scan_en at 1 the condition always
holds, and the open timer then drops the gate's unconditional arc, which
carries the rising edge. Read with the views as shipped, the registers behind
the block's clock gates launch and capture nothing in shift mode. In release
2.0 those were 5,168 registers behind 104 gates, and 11,228 of the 29,311
setup endpoints at SS went untimed (run record k09). The head has 129 gates
over 5,480 registers, as its RTL gives. Sign-off reads the
cells without the condition, and the SDC files were written the same way.
Func mode holds scan_en at 0 and needs no copy.

The package check reads each SDC on fup.v with the SPEF of its corner and
with such a copy of the kit's sequential views, which it makes in its work
folder. It fails on an error or an unmatched object, and on a worst setup or
hold slack more than 1 ps from the figure of the sign-off run (its
report.json, given with ``HANDOFF_SIGNOFF_REPORT``), and on a report of
another layout, whose routed DEF differs from fup.def. A missing report or
figure fails the check too, and so does a sequential view whose clock gates
do not carry the condition above.

Release 1.0 was read flat up to 2.6 ps more optimistic than sign-off (func
setup at SS 36.4 ps against 33.8 ps), for two reasons. Its SPEF had been
extracted with no via resistance, because neither the technology LEF nor the
extraction rules give one, while sign-off's extraction takes the kit's values
(17.2 ohms a cut on V1 to V3, down to 6.3 ohms on V8 and V9). That alone made
func setup at SS 3.2 ps optimistic. Its SDC had also been written once, at SS,
on those parasitics, so its port budgets counted from the registers of the
wrong arrivals, 0.6 ps pessimistic at SS, and at TT and FF from the SS
reference registers, 2.5 ps pessimistic at func FF once the parasitics were
right (run record k02).
The extraction now sets the kit's via resistance, and its SPEF equals
sign-off's but for the date line. Each mode and corner has its own SDC,
written with that corner's views and with the kit's clock-gate cells read as
sign-off reads them: without the condition under which a gate held open by
scan_en passes no clock edge. Every port budget then counts from the same
register as in sign-off, at every mode and corner (compared on layout r06,
run record k02). The netlist without taps
and fill moves none of the figures. The Liberty views are written from the
same SPEF and clock-gate cells.

The table gives the worst slack of the flat reading against the sign-off
command's, on release 1.0 (run s12; the package read as delivered and as
rebuilt from the same layout) and on release 1.1 (runs s13 and s14).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.0 package (ps)
     - Setup, 1.0 rebuilt / sign-off (ps)
     - Setup, 1.1 flat / sign-off (ps)
     - Hold, 1.0 package (ps)
     - Hold, 1.0 rebuilt / sign-off (ps)
     - Hold, 1.1 flat / sign-off (ps)
   * - func
     - SS
     - 36.4
     - 33.757 / 33.757
     - 25.619 / 25.619
     - 28.4
     - 28.220 / 28.220
     - 29.748 / 29.748
   * - func
     - TT
     - 191.7
     - 190.074 / 190.074
     - 202.039 / 202.039
     - 17.1
     - 17.215 / 17.215
     - 17.665 / 17.665
   * - func
     - FF
     - 273.4
     - 272.088 / 272.088
     - 281.302 / 281.302
     - 10.5
     - 10.389 / 10.389
     - 9.074 / 9.074
   * - shift
     - SS
     - 309.0
     - 308.629 / 308.629
     - 311.236 / 311.236
     - 28.4
     - 28.220 / 28.220
     - 29.748 / 29.748
   * - shift
     - TT
     - 366.5
     - 366.141 / 366.141
     - 368.261 / 368.261
     - 17.1
     - 17.215 / 17.215
     - 17.665 / 17.665
   * - shift
     - FF
     - 395.5
     - 395.025 / 395.025
     - 396.327 / 396.327
     - 10.5
     - 10.389 / 10.389
     - 9.074 / 9.074

Changes in release 1.2
----------------------

Release 1.2 adds the read-modify-write command. It is made in metal alone on
the layout of release 1.1, with that release's spare cells, so both copies
keep their base layers. For the chip it changes the following:

* Ports and pins do not change. The abstract (fup.lef) is that of release
  1.0, as in release 1.1.
* CTRL bit 1, RMW_EN, is new and is reset to 0 by ahb_hresetn. When it is 1,
  a line write that would go out as WRM (code 5) goes out as RMW (code 7)
  with the same tag, data and mask. mc_cmd_kind carries code 7 only after
  software has set RMW_EN.
* CMD_WRM counts WRM and RMW commands.
* ID reads 0x46555002. Bits 7:0 are the revision, which your software
  tests as Resets describes.
* On a channel without a data mask, ahb_hresetn and the first CTRL write
  follow the rule given under Resets.

The interface specification gives the exact behaviour in sections Memory
controller port and Registers.

The change adds three flip-flops to the clock trees, on leaves that carry no
offset group: one on hclk and two on mclk. The clock arrivals and offsets of
the tables above move by at most 0.2 ps. Measured on the package of release
1.2 in run s16 (the same files, headers aside, as in run s15):

===========  ======================  ======================  =================
Clock        Registers, 1.1 / 1.2    Mean arrival SS (ps)    Skew SS / TT / FF
                                     1.1 / 1.2               (ps), 1.2
===========  ======================  ======================  =================
lclk         8,496 / 8,496           207.1 / 207.1           22.9 / 17.7 / 17.5
mclk         3,649 / 3,651           182.6 / 182.6           10.7 / 10.5 / 10.3
hclk         465 / 466               94.3 / 94.5             2.2 / 2.5 / 2.7
===========  ======================  ======================  =================

The package's flat timing equals the sign-off command's on the change at
every mode and corner, as it does on release 1.1:

=====  ======  ===================================  ===================================
Mode   Corner  Setup, 1.2 flat / sign-off (ps)      Hold, 1.2 flat / sign-off (ps)
=====  ======  ===================================  ===================================
func   SS      25.619 / 25.619                      29.689 / 29.689
func   TT      201.948 / 201.948                    17.500 / 17.500
func   FF      281.290 / 281.290                    9.083 / 9.083
shift  SS      311.236 / 311.236                    29.689 / 29.689
shift  TT      368.261 / 368.261                    17.500 / 17.500
shift  FF      396.327 / 396.327                    9.083 / 9.083
=====  ======  ===================================  ===================================

The Liberty views of 1.2 time one more hclk input, ahb_hwdata[1], which
release 1.1 does not read.

Changes in release 2.0
----------------------

Release 2.0 is a new set of base layers. It builds the read-modify-write
command of release 1.2 into the RTL, with the behaviour of 1.2 at every port
and register but ID, and keeps the outline, pins, pin order and supply grid of
release 1.0. Your chip therefore takes 2.0 in place of 1.2 with its floorplan,
routing and grid unchanged. For the chip it changes the following:

* Ports and pins do not change. The abstract (fup.lef) is that of release
  1.0 line for line, which the package check compares.
* ID reads 0x46555003 (revision 0x03). CTRL.RMW_EN, code 7 and CMD_WRM
  behave as in release 1.2, and the rules under Resets for ahb_hresetn and
  for the revision test apply unchanged.
* The Liberty views carry the timing of the new layout.
* The clock insertion delays and arrivals and the offset groups' figures
  change. The tables under Clocks give those of releases 1.1 and 1.2. Those of
  2.0 are in its package (fup_clocks.tsv and fup_offsets.tsv), and you must
  balance your tree against them. The offset groups keep their targets and
  their 15 ps window.
* The spare positions table (fup_spares.tsv) is new. The clusters keep the
  mix and the 40 um bound of release 1.1, and extra clusters stand over the
  register block and the burst builder's classification, where a fix is
  likeliest, and four fill clusters keep the core's edges covered. Release
  2.0 has 714 spare cells in 51 clusters. Every logic cell lies within
  31.8 um of a spare of each kind, and within 36.5 um when the nearest
  cluster at the register block or at the classification is counted as used
  by a fix (run s18). The head's layout (run r11) has 714 spare cells in 51
  clusters, within 31.8 um, and 32.8 um with a fix site's nearest cluster
  used.
* The revision byte has tie cells of its own (u_regs.u_revision in the
  netlists), one TIEHI and one TIELO for each of ID bits 7:0, side by side
  near the register block's read multiplexer. A later metal fix changes a
  revision bit by moving one connection, with no spare.
* The scan chain map changes. CTRL.RMW_EN joins the hclk chain, whose length
  grows by one, so its scan_out polarity can change. The RMW_EN synchronizer
  adds two mclk flip-flops. Its second stage joins an mclk chain, and its
  first stage, like that of every synchronizer, is on no chain. The table
  under Scan is that of releases 1.0 and 1.1, so take every chain's length
  and polarity from the package's chain map.
* ``make handoff`` builds the package from the head's routed layout, and
  ``make signoff`` builds it and reads it back, as for releases 1.0 and 1.1.

The package check holds the package's flat timing to the sign-off command's
within 1 ps at every mode and corner, as for the earlier releases. On the
layout of release 2.0 (run r09), with the kit's clock gates read as above,
it reads (run record k09):

=====  ======  ===================================  ===================================
Mode   Corner  Setup, 2.0 flat / sign-off (ps)      Hold, 2.0 flat / sign-off (ps)
=====  ======  ===================================  ===================================
func   SS      44.289 / 44.289                      29.274 / 29.274
func   TT      198.296 / 198.296                    17.667 / 17.667
func   FF      275.895 / 275.895                    11.147 / 11.147
shift  SS      299.607 / 299.607                    29.274 / 29.274
shift  TT      360.975 / 360.975                    17.667 / 17.667
shift  FF      391.914 / 391.914                    11.147 / 11.147
=====  ======  ===================================  ===================================

The check first read shift setup at SS 0.594 ps above sign-off (300.201
against 299.607 ps), because it read the kit's sequential views as shipped.
Sign-off's worst shift path at SS starts at a command word of the command
FIFO, whose clock comes through the word's clock gate, and so it was not
timed at all. The flat reading's worst path, from the read pointer's Gray
register to its synchronizer, is sign-off's second. Releases 1.1 and 1.2
agreed at all 12 figures, so none of their worst paths touches a gated
register. On the head's layout (run r11) the flat reading equals sign-off's
at all 12 figures too, with func setup at SS of 27.780 ps and hold at FF of
9.361 ps (run record s23).

The head of the repository holds the RTL of release 2.0, with the three fixes
that the interface specification gives in section Revisions, so releases
1.1 and 1.2 are rebuilt from their commit. ``make past-release
PAST_RELEASE=1.2`` runs ``make signoff`` of commit 2598072 in a work tree
under build/releases/1.2, which builds release 1.1, its sign-off and package,
and then the change of release 1.2 with its own.

Known limits
------------

* The register files have a typical-only Liberty, which serves every corner
  with a 10% derate. Timing of the macro paths, the power figures and the IR
  drop are therefore estimates.
* The block is signed off in func and shift modes only. A capture cycle at
  speed is not timed.
* The Liberty views model the boundary only. Internal paths are signed off
  with the block and do not appear in them.
* The lane order of the pin plan has not been agreed with the link layer or
  the memory controller. A change moves pins and needs a new layout.
* ASAP7 has no LVS deck. The sign-off command's LVS check traces the GDS's
  metal and vias to the cells' pins and extracts no device, and fup_lvs.v has
  not been compared by an LVS run of its own.
* The sign-off command's DRC runs the kit's deck on a sample of the die (54 of
  266 windows in s14), and the GDS has no layout inside the register files.
* Release 1.2 made one metal-only fix through the spares of release 1.1. No
  fix has been made on the layout of release 2.0, whose farthest logic cell
  lies 31.8 um from a spare of one kind, 8.2 um inside the plan's bound.
