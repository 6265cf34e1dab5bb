Damavand-FUP design plan
========================

Damavand-FUP unpacks CXL request flits into DDR5 line commands. It takes
256-byte flits from the link layer on lclk, keeps them in a flit store, pulls
the memory requests out of their slots in slot order and tracks pending lines,
so that writes to one line merge and reads wait behind the writes ahead of
them. Whole lines go to the memory controller on mclk, one command per cycle.
The memory controller's 544-bit read-return bus passes through the block on
mclk, and an AHB-Lite slave on hclk carries configuration and counters. The
block is hardened flat as one level, ``fup``, in the ASAP7 PDK, with 17
register-file macros and about 50,000 standard cells.

What you see at the ports and registers is defined in the interface
specification, and this plan does not repeat it.

Data flow
---------

A beat that the link layer offers is taken into the beat register and written
into the flit store in the next cycle. The extractor reads the beats of each
flit in order, decodes the flit header and hands the hazard tracker up to two
requests per cycle. The data and byte-enable slots of the same window go to the
staging writer. The hazard tracker looks both requests up in one cycle against
the pending-line table, merges writes into pending lines or allocates new
entries, and parks reads to a pending line in the wait queue. Line writes,
completions and reads leave for the command FIFO in slot order.

The command FIFO crosses to mclk. For a line write the burst builder reads the
line's data and enables from the staging macros, classifies the write and sends
it at mc\_. It then returns the entry to the hazard tracker through the drain
FIFO, which frees it. Data flows from the north edge to the south edge of the
die in this order, and the floorplan follows it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and edge
     - Period in func
     - Period in shift
     - Setup uncertainty
   * - lclk
     - Link layer, north
     - 941 ps
     - 10 ns
     - 28 ps
   * - mclk
     - Memory controller, south
     - 1,250 ps
     - 10 ns
     - 38 ps
   * - hclk
     - Fabric, west
     - 4,000 ps
     - 10 ns
     - 120 ps

The three clocks are asynchronous to each other, and lclk is the main clock.
Hold uncertainty is 8 ps on all clocks in both modes. In ``func`` mode scan_en
is held at 0 by case analysis, and the paths to scan_out are false paths
because scan_out carries nothing then. In ``shift`` mode scan_en is held at 1,
all clocks run at 100 MHz and all ports have 4.0 ns of input and output delay.

lrst_n and mrst_n each enter a reset synchronizer in their own domain
(fup_reset_sync). The pin sets both of its flip-flops at once, and the release
passes through the two stages, so the synchronized reset rises as soon as the
pin falls and falls at the second rising edge after the pin rises. A pulse that
holds no clock edge is therefore kept. These four flip-flops are the only ones
with an asynchronous set or reset, and each is a DFFASRHQNx1. Every other
flip-flop resets synchronously from a synchronized reset or, for data that a
valid bit qualifies, has no reset, because the ASAP7 scan flip-flops have no
reset pin. The clocks must run while a reset is asserted.

The shortest pulse is set by the cell. At the slow corner the set pin of
DFFASRHQNx1 needs a low pulse of at most 63 ps for transitions up to 40 ps,
and 81 ps at 80 ps. The interface specification asks for 100 ps at the pin,
which leaves room for the input buffering to narrow the pulse.

The synchronized reset rises between clock edges. A register that samples it
close to an edge can settle either way, but the reset is still high at the next
edge, so every register takes it by the second edge after the fall. The timer
does not follow a set pin to the flip-flop's output, so the rise is not timed.
It reaches only the stretch registers and the link reset register of
fup_reset, through a few gates (at most 270 ps at SS in the synthesized
netlist), and the two port registers of fup_link_in (at most 256 ps at SS in
layout r10). The rest of the link-side logic takes the registered copy.

The latest cycles at which lk_flit_ready and mc_cmd_valid fall after each reset
input, and the earliest at which lk_flit_ready rises after lrst_n, are given in
the interface specification, sections Resets and Credits. They follow from the
second edge at which a domain takes its own reset, and for the other domain
from the crossing's wire bound of one lclk period and a two-stage synchronizer
that may miss one edge:

* lrst_n: the link reset register and lk_flit_ready's register both take the
  synchronized reset, so lk_flit_ready falls by the second lclk edge. The stretched reset leaves by the second
  lclk edge (1,882 ps after the fall) and reaches the mclk synchronizer 941 ps
  later, by 2,823 ps. The fourth mclk edge takes it at the latest, the second
  stage follows at the fifth, and mc_cmd_valid falls at the sixth.
* mrst_n: the stretched reset leaves by the second mclk edge, and mc_cmd_valid
  falls two edges later, by the fourth. The stretched reset reaches the lclk
  synchronizer by 2,500 + 941 = 3,441 ps, which the fifth lclk edge takes at the
  latest, so lk_flit_ready falls by the seventh.
* Release of lrst_n: the second stage releases at the second lclk edge after
  lrst_n rises, the stretch register falls 8 edges later, and the delay,
  datapath reset and port registers add one edge each. lk_flit_ready therefore
  rises at the 13th lclk edge, or at the 14th if the release misses the first.
* Release of mrst_n: the second stage releases at the second mclk edge after
  mrst_n rises, or the third, and the stretch register falls 8 edges later, by
  the 11th mclk edge (13,750 ps). The fall reaches the lclk synchronizer 941 ps
  later, by 14,691 ps, which the 16th lclk edge takes at the latest, or the
  17th if it misses. The second stage follows at the 18th, the hold of 8
  cycles ends with the datapath reset at the 26th, and lk_flit_ready rises at
  the 27th lclk edge at the latest.

Link reset
~~~~~~~~~~

The synchronized lrst_n is registered once more on lclk, and that link reset
clears the link-side state of fup_link_in, which nothing else resets: the beat
position, the count of flits held (started and not yet returned), the count of
credit returns due and the discard flag. The synchronized lrst_n also starts
the lclk request-path reset described below. lk_flit_ready and
lk_credit_return take the synchronized lrst_n into their next state, so both
fall at the edge where the link reset rises and act on no state from before
the reset. A restart flag keeps the port closed until the request-path reset
has arrived. Completions in that interval are ignored,
because the link reset has already written off those flits.

The link layer is reset together with the block and starts again with 32
credits, and no credit is returned for the flits that were lost. Because the
link reset rises only at the first or second lclk edge after lrst_n falls, the
link layer ignores both outputs at those two edges and then follows the
start-up rules of the interface specification, section Credits.

Memory reset
~~~~~~~~~~~~

The synchronized mrst_n starts the mclk request-path reset, which crosses into
lclk. The link-side state is kept, so that the block can settle its account
with the link layer. While the lclk request path is in reset and lrst_n is not,
the returns due are set to the number of flits held, which counts a flit in
transfer too. Every held credit is then returned, one pulse per cycle, from the
first cycle after the request path leaves reset. When the reset came in the
middle of a flit the discard flag is set, and the remaining beats of that flit
are accepted and dropped through its fourth beat. The next flit is therefore
framed correctly.

Request-path reset
~~~~~~~~~~~~~~~~~~

Each domain stretches its own synchronized reset to at least 8 cycles of its
own clock and sends the stretched reset to the other domain through a
synchronizer. It applies the stretch to itself one cycle after sending it. The
far half of each crossing FIFO is then in reset at least one cycle before the
pointers on the near side return to zero, and it cannot take a stale word. A
reset that arrives from the other domain can be shorter than 8 local cycles,
so it is held for 8 more cycles of the local clock after it falls. Only the
stretch of a domain's own reset is sent across, so the two domains cannot hold
each other in reset.

A pulse of any width down to 100 ps therefore resets both request paths for at
least 8 cycles of each clock, and both halves of every crossing are in reset
together for some cycles. The two halves of the command and drain FIFOs, the
pending-line table and the staging bookkeeping always restart together, and the
two request paths leave reset within the 16 lclk cycles of each other that the
interface specification allows. The request-path reset clears the flit-store
pointers, the extractor, the hazard tracker with its queues, the staging
writer, both FIFOs, the burst builder and the counters of its domain.

lk_flit_ready and mc_cmd_valid are plain flip-flops. Each takes the next state
of its domain's request-path reset, so it falls at the edge where that reset
rises and no transfer is accepted in the reset's first cycle. Both stay low
while the reset lasts.

AHB reset
~~~~~~~~~

Because ahb_hresetn is released synchronously to hclk, it is timed as an ahb\_
input and resets the hclk side of the register block directly, without a
synchronizer. A transfer in the first hclk cycle after the release is
therefore served. For the lclk and mclk halves of the register handshakes the
reset is first registered on hclk, and that register is synchronized into each
domain. A synchronizer fed straight from the pin would put the port's 2.0 ns
input budget inside the 941 ps bound on a crossing, which no netlist can meet
(run p01). The halves leave reset one hclk cycle after the register block, and
a snapshot in progress is abandoned. They answer to the AHB reset alone, and a
request-path reset does not break a snapshot or a CTRL update in flight.

A SNAP or CTRL write takes effect at the end of its data phase, at least one
hclk cycle after the registered reset falls, and it crosses through the same
kind of synchronizer. It therefore reaches each half after that half has left
reset. The mclk copy of CTRL returns to BC8_EN = 1 on the mclk request-path
reset and on the AHB reset, and it takes the synchronized CTRL level again as
soon as the reset ends.

Register accesses
~~~~~~~~~~~~~~~~~

The register block sees each request-path reset through a synchronizer into
hclk (STATUS bits 0 and 1). An access to a register of a domain that is in
reset gets an ERROR response, as the interface specification describes in
section AHB-Lite port.

Units
-----

Each unit is one module in one file. The macros, clock gates and synchronizers
sit behind the wrappers fup_ram_flit, fup_ram_stage, fup_clock_gate, fup_sync
and fup_reset_sync.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - fup_link_in
     - lclk
     - Beat register, flit-slot allocation, flit-store writes, credit return,
       discard of a flit cut by a reset
   * - fup_flit_store
     - lclk
     - Eight 128x64 macros, one beat per row
   * - fup_extractor
     - lclk
     - Reads beats in flit order, checks the flit header, forms windows,
       loads the request registers, steers data and byte-enable slots to the
       staging writer
   * - fup_hazard
     - lclk
     - Pending-line table (PENDING_LINES entries), one-cycle lookup, merge or
       allocate, one free-entry pick, issue list of PENDING_LINES - 15
       records with a 16-entry address list, 16-entry wait queue
   * - fup_stage_write
     - lclk write, mclk read
     - Writes line data into eight staging macros with the byte enables as
       bit mask, and accumulates the enables in a ninth
   * - fup_cmd_cdc
     - lclk and mclk
     - 16-entry command FIFO from lclk to mclk, 16-entry drain FIFO from mclk
       to lclk, Gray-coded pointers
   * - fup_burst
     - mclk
     - Reads the staging rows of a line write, classifies it, sends one
       command per cycle and returns drained entries
   * - fup_passthru
     - mclk
     - Two flip-flop stages for the 544-bit read-return bus, without reset
   * - fup_regs
     - hclk, with lclk and mclk halves
     - AHB-Lite slave, CTRL, counter snapshots by toggle handshake
   * - fup_reset
     - all
     - Pin-reset synchronizers, stretches, the link reset and the
       request-path resets

PENDING_LINES is a parameter of fup and fup_hazard, and the block is built with
40, the default of fup. The design must work at any value from 40 to 64, and
entry indices are always 6 bits wide. The table costs about 280 placed cells an
entry. At 64, 48 and 40 entries the design placed 59,031, 52,390 and 50,046
cells (runs p03, p04 and p05), so 40 comes nearest the planned 50,000.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Clocks
     - Organization
   * - Flit store
     - fakeregfile_128x64
     - 8
     - wclk and rclk on lclk
     - Row {flit slot[4:0], beat[1:0]}, macro k holds bytes 8k to 8k+7 of the
       beat, write mask tied high
   * - Line staging
     - fakeregfile_64x64
     - 8
     - wclk on lclk, rclk on mclk
     - Row = pending-line entry, macro k holds line bytes 8k to 8k+7, write
       mask = byte enables, each repeated 8 times
   * - Enable staging
     - fakeregfile_64x64
     - 1
     - wclk on lclk, rclk on mclk
     - Row = entry, 64 byte enables, written with all mask bits on allocation
       and OR-ed on a merge (data all ones, mask = the new enables)

The project writes its own simulation models for these macros, because the PDK
ships no usable one. Their Liberty is typical only (218 ps from clock to read
data, 50 ps setup and hold on each input). Sign-off derates them by 10%, which
gives 240 ps from clock to read data in the budgets below, and any figure that
rests on these views is an estimate.

No macro row is read and written in the same cycle. The extractor never reads a
flit-store row in the cycle in which it is written. The lclk side writes a
staging row only until its entry is released, and the mclk side reads it only
after the entry's line write has crossed.

Extractor windows
-----------------

The extractor keeps the current beat in its window register and presents one
window of it per cycle. A window starts at the cursor slot and holds up to two
headers (REQ, RWD or RWDP) and every non-header slot after them, up to the
third header or the end of the beat. Slots in front of the first header belong
to the write carried in from earlier windows. A window without a header needs
no lookup, but its slots still pass through the lookup stage to staging.

A write header is always the last header of its window, because the write's
DATA slots fill the rest of its beat and run into the next. A window therefore
never holds two write headers, and the pair that the hazard tracker sees is two
reads, a read then a write, or a single request.

Beat 0 also carries the flit header, and the kinds and the well-formedness
check are taken from slot 0 in the same cycle. A malformed flit is skipped beat
by beat, issues nothing and counts in MALFORMED. For each write header the
extractor marks whether it is the last write header of the flit, because that
lookup closes the flit's OPEN entries.

The request registers are loaded at the end of the window cycle. The hazard
tracker answers in the next cycle with take (first request taken, or both). The
extractor prepares its next state for 0, 1 and 2 taken headers while the lookup
runs and selects with take at the end, because take comes late in the
cycle. When only the first request is taken, the next window starts at the
second header, and only the slots that belong to taken headers are staged.

DATA slot j of a write goes to staging macros 2j and 2j+1. In one window, two
writes' DATA slots never share a macro, because the earlier write's slots have
j of 2 or 3 and the later write's slots have j of 0 or 1. The enable macro is
written once per write, in the window with its RWD header or its RWDP
byte-enable slot, and a window holds at most one of these.

A flit of three full-line writes gives one window per beat, and the extractor
keeps up with one beat per lclk cycle:

====  ========================  ==================================  ========
Beat  Slots                     Window                              Requests
====  ========================  ==================================  ========
0     header, RWD, DATA, DATA   W1 with its DATA 0 and 1            W1
1     DATA, DATA, RWD, DATA     W1's DATA 2 and 3, W6 with DATA 0   W6
2     DATA, DATA, DATA, RWD     W6's DATA 1 to 3, W11               W11
3     DATA, DATA, DATA, DATA    W11's DATA 0 to 3                   none
====  ========================  ==================================  ========

Hazard tracking
---------------

Each entry of the pending-line table holds a state (FREE, OPEN or ISSUED), a
closed bit, the line address, a two-bit pending-data counter and a newest bit,
which marks the entry allocated last for its line. The counter holds the
number of writes looked up for the entry whose last DATA slot is not staged
yet. It never exceeds 2, because a flit carries at most three writes and
the first write's data is staged before the third write's header can be looked
up. The increment of a lookup and the decrement of the staging writer in the
same cycle are applied together.

.. list-table::
   :header-rows: 1

   * - Event
     - State before
     - Effect
   * - A write finds no OPEN, unclosed entry for its line
     - FREE
     - OPEN, counter 1, newest bit set and cleared on the line's other
       entries, a line write is appended to the issue list
   * - A write finds an OPEN, unclosed entry for its line
     - OPEN
     - Counter plus 1, a CMP with the write's tag is appended
   * - A read hits the entry, or the flit's last write header is looked up
     - OPEN
     - Closed bit set
   * - The last DATA slot of a write to the entry is staged
     - OPEN
     - Counter minus 1
   * - The entry's line write leaves the issue list
     - OPEN, closed, counter 0
     - ISSUED
   * - The drain FIFO returns the entry
     - ISSUED
     - FREE at the end of the cycle after the pop, and every read that waits
       on it stops waiting

The lookup takes one lclk cycle. Both requests of the cycle are compared with
every entry that is not FREE and with each other. The merge-or-allocate choice
follows for the first request, then for the second, which sees the first one's
outcome. Because a window never holds two write headers, a pair allocates at
most one entry. A single FREE entry, the lowest in index order, is picked from
the registered state in parallel with the compares. The rules are these:

* Only writes of the flit that allocated an OPEN entry merge into it. OPEN
  entries always belong to the flit being looked up, because the last write
  header of a flit closes all OPEN entries, and the RTL asserts this.
* A read to a line with any OPEN or ISSUED entry joins the wait queue with the
  index of the newest of those entries and closes the OPEN ones it hits. A
  read to no pending line is appended to the issue list.
* The issue list holds line writes, CMPs and reads in slot order. Each leaves
  for the command FIFO as soon as it is complete and everything ahead of it has
  left. A read or CMP is complete after its lookup. A line write is complete
  only when its entry is closed and the last DATA slot of every write merged
  into it is staged, that is when the counter is 0.
* Each request in the issue list has a 24-bit record of kind, entry and tag. A
  line write takes its address from its table entry, which keeps the line until
  the record leaves. A read or CMP also takes a place in the 16-place address
  list, which holds the addresses in the same order and gives up its head when
  a record other than a line write leaves.
* A waiting read is released by the registered drain of the entry that it
  holds, so it leaves in the cycle after that drain. Line writes of one line
  leave in request order, and the command FIFO, the burst builder and the
  drain FIFO keep that order, so the newest entry of a line drains after every
  other entry of that line. The read goes straight into the command FIFO,
  ahead of any issue-list release in that cycle. The order between waiting
  reads is free.
* Drains are registered. A lookup in the cycle after the pop already treats
  the entry as free, so a read does not wait on it, but the entry can be
  allocated only from the cycle after that.

These rules keep each read behind all earlier writes to its line, keep line
writes to one line in request order and send each CMP after its line write, as
section Ordering of the interface specification requires.

Stalls
~~~~~~

The extractor is stalled (take is 0 for a request) in these cases:

* The registered counts show no FREE entry, or fewer than two free places in
  the records, in the address list or in the wait queue. Both requests then
  wait.
* A write's line has a read in the registered wait queue. The write is looked
  up again in the cycle after that read has entered the command FIFO, not
  earlier, so that it cannot overtake the read.
* The second request is a write to the line of a first request that is a
  read. The write waits one cycle even when the read does not wait, so take
  never depends on the table compares. If the read waits, the write then finds
  it in the wait queue.
* The first request is not taken, or it is a write. The second is never taken
  without the first, and never behind a write, which a well-formed flit does
  not present.

No stall can deadlock. Every stall waits for entries to drain. An entry of an
earlier flit is closed and its data is staged, and it drains as soon as the
memory controller takes commands. A write of the current flit can wait on a
read that waits on an entry of the current flit, and that entry is closed by
the read itself. Its line write can be held up only by an OPEN, unclosed line
write of the same flit ahead of it in the issue list, and that entry closes
only when the flit's last write header is looked up. A deadlock therefore needs
a write to line B, a write to line A, a read of line A and a later write to
line A in one flit. Three writes and a read take at least 5 + 5 + 1 + 5 = 16
slots, and a flit has 15, so the case cannot occur.

Three sizes must hold for the last write header to be looked up at all. The
cycle model deadlocked when the issue list or the table was too small (Hazard
protocol models, section Counterexamples):

* The records need two places more than the commands that one flit can queue
  behind its first line write and ahead of its last write header. That is the
  line write and at most five reads, so 8 records are needed and at least 25
  are built.
* The address list needs two places more than the reads and CMPs among those
  commands, at most five, so 7 places are needed and 16 are built.
* The table needs at least three entries, one more than the OPEN entries that
  one flit can hold ahead of its last write header. PENDING_LINES is at least
  40.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Port
     - t
     - The beat transfers at lk\_
   * - Beat register
     - t+1
     - The beat is written into the flit store. An idle extractor takes it
       from the beat register in this cycle (bypass).
   * - Window
     - t+1 or later
     - Window formed, request registers loaded
   * - Lookup
     - c
     - Compare, decide, table update, issue list or wait queue, take
   * - Staging
     - c+1
     - DATA and BE slots written into the staging macros
   * - Release
     - c+1 for a read or CMP, c+2 for a line write whose last DATA slot passed
       the lookup stage in c
     - Issue-list head written into the command FIFO, once complete

The bypass means that the flit store's read latency is paid only under backlog.
A beat that the extractor cannot take from the beat register is read from the
store, which costs one cycle when the store read cannot be issued ahead. Later
beats of a backlog are read during the last window of the beat before and cost
nothing. The command FIFO takes one command per cycle.

The first command of a flit (its first line, for a flit that starts with a
write) must enter the command FIFO at most 8 lclk cycles after the flit's last
beat is registered, when no earlier flit is still being worked on. In the two
schedules below, cycle 1 is the first cycle with the last beat in the beat
register, and a command is counted at the end of the cycle in which it is
written into the FIFO, so the limit is the end of cycle 8. The flit's beats
arrive in consecutive cycles.

Fifteen reads give two windows per beat:

=====  =============  ======================  ==========  =============
Cycle  Beat register  Window                  Lookup      FIFO write
=====  =============  ======================  ==========  =============
-2     beat 0         R1 R2 (bypass)
-1     beat 1         R3                      R1 R2
0      beat 2         none, beat 1 read       R3          R1
1      beat 3         R4 R5                               R2
2                     R6 R7, beat 2 read      R4 R5       R3
3                     R8 R9                   R6 R7       R4
4                     R10 R11, beat 3 read    R8 R9       R5
5                     R12 R13                 R10 R11     R6
6                     R14 R15                 R12 R13     R7
7                                             R14 R15     R8
=====  =============  ======================  ==========  =============

The first command is written at the end of cycle 0, and the last lookup is in
cycle 7. The reads leave one per cycle, and R15 is written in cycle 14. The
issue list holds at most seven commands on the way and never stalls the
extractor.

Ten reads then a write (RWD in slot 11, its data in slots 12 to 15):

=====  =============  ======================  ============  ============  ==========
Cycle  Beat register  Window                  Lookup        Staging       FIFO write
=====  =============  ======================  ============  ============  ==========
-2     beat 0         R1 R2 (bypass)
-1     beat 1         R3                      R1 R2
0      beat 2         none, beat 1 read       R3                          R1
1      beat 3         R4 R5                                               R2
2                     R6 R7, beat 2 read      R4 R5                       R3
3                     R8 R9                   R6 R7                       R4
4                     R10 W11, beat 3 read    R8 R9                       R5
5                     W11's DATA 0 to 3       R10 W11                     R6
6                                             (data only)   W11 enables   R7
7                                                           W11 DATA      R8
8                                                                         R9
9                                                                         R10
10                                                                        WR of W11
=====  =============  ======================  ============  ============  ==========

The first command is again written in cycle 0. W11's lookup allocates and
closes its entry in cycle 5, and its last DATA slot is staged in cycle 7, so
the line write is complete from cycle 8. It leaves in cycle 10, behind the ten
reads that are ahead of it in slot order.

A flit that starts with a write and ends with ten reads takes each beat from
the beat register. The write is looked up in cycle -1, its last DATA slot (slot
5) is staged in cycle 1, and its line write is written in cycle 2. A line write
never waits for a lookup later than its flit's last write header, which lies in
beat 2 at the latest (slot 11 for an RWD).

A write whose header ends beat 2 (slot 11 for an RWD, slot 10 for an RWDP)
has its DATA slots in the last beat. They pass the lookup stage in cycle 2, so
its line write is written in cycle 4. Reads that come only in the last beat are
looked up in cycle 2 and written from cycle 3.

On the mclk side the first edge after the write takes the write pointer into
the synchronizer, and the second makes the command visible to the burst
builder, which pops it and reads the staging rows. The third edge loads the
read stage and the fourth the output registers, because an idle holding stage
is bypassed. The command therefore appears at mc\_ more than 3 and at most 4
mclk cycles after its write, within the 6 that the interface specification
allows (section Latency and throughput). The testbench relies on this path to
find the write from mc\_ (section Verification).

Throughput
----------

One beat per lclk cycle is 64 bytes x 1.0625 GHz = 68 GB/s in, and one line per
mclk cycle is 64 bytes x 800 MHz = 51.2 GB/s out. A full-line write takes five
slots, and a flit carries three of them. Flits arrive at 1.0625 / 4 = 0.2656
per ns, which gives 0.797 lines per ns against the 0.8 lines per ns that mclk
can send. With a margin of 0.4%, the mclk side must send one command in every
cycle while lines are queued, and the lclk side must not stall a flit of
full-line writes. Reads are at most 15 per flit, and a read-only stream is
limited by mclk, not by the two lookups per lclk cycle.

Sizes and margins
-----------------

Flip-flops
~~~~~~~~~~

The counts below are those of the placed netlist of run r11 at PENDING_LINES =
40. They are the 12,457 scan flip-flops of
the chains, the 32 first stages of the synchronizers, which stay plain
flip-flops, and the four stages of the two reset synchronizers, which have an
asynchronous set. Counters are 32 bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Main registers
     - Flip-flops
   * - fup_link_in
     - Beat register (513), store pointer, link state, two counters
     - 605
   * - fup_extractor
     - Window register (512), request registers (130), slot roles, three
       counters
     - 947
   * - fup_hazard
     - Table 40 x 52 (2,080) and 40 newest bits, issue-list records 25 x 24
       (600), address list 16 x 46 (736), wait queue 16 x 62 (992) and
       16 x 7 (112) for the entry index, MERGES and its step register
     - 4,673
   * - fup_stage_write
     - Staging register (512 data, 64 enables), carried write context
     - 747
   * - fup_cmd_cdc
     - Command FIFO 16 x 70, drain FIFO 16 x 6, pointers and synchronizers
     - 1,298
   * - fup_burst
     - Output registers, holding stage of two commands, six counters
     - 2,211
   * - fup_passthru
     - Two stages of 544
     - 1,088
   * - fup_regs
     - Snapshot registers, lclk and mclk holding registers, response
     - 888
   * - fup_reset
     - Synchronizers, stretches, holds and the link reset register
     - 36
   * - Total
     -
     - 12,493

The lclk domain holds 8,376 of these, mclk 3,651 and hclk 466. For each entry
above 40, the table grows by 53 flip-flops and the issue list by one record
of 24.

Cell area and core
~~~~~~~~~~~~~~~~~~

The macros take 8 x 8.36 x 33.6 + 9 x 8.36 x 28 = 2,247 + 2,107 = 4,354 um2.
The floorplan sizes the core so that the synthesized cells, each flip-flop
counted as its scan twin, and the macros fill 52% of it. The die adds a
2.16 um margin on each side and is 1.4 times as wide as it is tall. At
PENDING_LINES = 40 this gives a die of 187.0 x 133.65 um and a core of
182.7 x 129.3 um. From the RTL freeze on, the floorplan holds this outline
(3,383 sites by 479 rows), so that the M7 straps and the chip's feed points
stay put, and reports the utilization that the netlist reaches on it. The
floorplan check fails when that figure is more than one point from 52%.
Placement adds buffers and repair, and the placed design of run p06 has
50,445 standard cells with 8,226 um2 of cell area, which fill
53.3% of the core together with the macros.

The specification's 52% is the utilization of the floorplan: the netlist that
placement starts from, after the scan swap, over the core. The project's
utilization check judges that figure within 51.5% to 52.5%, and reports the
routed layout's figure without judging it. Clock trees, port buffers and
timing and hold repair add about 11,600 cells after placement starts (46,020
at the floorplan, 57,662 routed in run r04), which take the routed figure to
about 56.6%.

Pins
~~~~

The north edge carries 1,062 signal pins (516 lk\_, 544 rr_out_data, lclk and
lrst_n) and the south edge 1,189 (643 mc\_, 544 rr_in_data, mclk and mrst_n).
At two M5 tracks (96 nm) per pin, the north edge needs 102 um and the south
edge 114 um of the 187 um die width. The rr\_ pins alone take 52 um at the east
end of both edges. The west edge carries 88 pins (ahb\_ and hclk) on M4 and the
east edge 33 (scan\_).

Each 64-bit lane of lk_flit_data and mc_wdata stands over the data pins of
the macro that holds it, and the lanes of the macros under the rr\_ band are
moved west of it. The clock, reset and control pins of each edge stand between
lanes 3 and 4, near the middle of the die. The integration notes list every
group (section Pins).

Table depth
~~~~~~~~~~~

An entry is held from its lookup until its drain returns. At full rate that is
about 10 lclk cycles: two to release, five mclk edges (about five lclk cycles)
to reach mc\_, and three lclk cycles for the drain to cross back. At 0.75 line
writes per lclk cycle this keeps about 8 entries busy. The rest of the table
absorbs stretches of low mc_cmd_ready. While mc_cmd_ready is low, each line
write waits in the issue list or in the 16-command FIFO until the burst
builder has read its data. For the table to fill, the issue list must hold
the line writes of every entry that the FIFO does not, PENDING_LINES - 16, and
one more place for the second request of a pair. It therefore has
PENDING_LINES - 15 records, 25 at 40 entries and 49 at 64, and the table and
the records run out together. Section Verification gives the stop that the
tablefill run measures.

A record needs no address, because a line write takes it from its table entry.
Only reads and CMPs keep theirs, in the address list. A waiting read keeps the
6-bit index of the newest entry of its line instead of a mask of the table,
which pays for most of the records. Synthesized alone at 40 entries, the
hazard tracker has 3,167.5 um2 of cells (run r11), and the floorplan's
utilization is 52.37% (run r11), inside the outline's point from 52%.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the standard-cell area, about 820 um2 at
8,226 um2. The macros need 50 ps of hold on each input, and about 1,900 macro
inputs are timed (the flit store's 512 mask inputs are tied). At up to five
small delay buffers an input (0.058 um2 each) that alone would cost about
560 um2. The early clock offsets on the macros (see Clock trees and scheduled
offsets) remove most of it. Hold buffers took 3.5% of the cell area at global
routing (run g01) and 4.52% after routing, with the offsets set for every
corner (run r04).

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - Table to table through the lookup
     - 913 ps (941 - 28)
     - Estimated at 850 ps with OCV. Launch and capture are both table
       registers, so no offset helps. Closed by logic depth and Vt choice.
   * - Request registers through take back to the request registers
     - 913 ps
     - Starts and ends in the request-register group, so its offset does not
       help
   * - Flit store read into the request registers
     - 913 ps less 240 ps from clock to read data
     - Early flit-store clock
   * - Staging read into the holding stage
     - 1,212 ps (1,250 - 38) less 240 ps
     - Met without an offset, so the staging rclk target is 0
   * - mc_cmd_ready to the load enables of about 640 mc\_ registers
     - 712 ps (1,250 - 500 - 38), less setup and OCV
     - Buffer tree from the south pin
   * - AHB address phase to the response registers
     - 1,880 ps (4,000 - 2,000 - 120)
     - AHB-Lite needs a zero-wait answer
   * - Clock crossings
     - 941 ps maximum delay
     - One period of the fastest clock
   * - Gray pointers to their first synchronizer stage
     - 470 ps maximum delay
     - Half the shorter period of the two clocks (see Gray pointer crossings)

Setup uses the SS corner (0.63 V, 100 C) and hold uses SS and FF, with 5% OCV
on cells and nets. The lookup loop was planned as the block's critical path,
with an estimate that leaves 63 ps. After placement lclk as a whole kept
+27.9 ps (run p06). You should check the loop after each placement and keep
its registers close together.

Each crossing (Gray pointers, FIFO words read through the mux of the reading
side, reset stretches, handshake toggles with their held data, CTRL and the
status bits) and each asynchronous reset input (lrst_n, mrst_n) is bounded by
a maximum delay of 941 ps that ignores clock latency, with its hold check
removed. Held data settles long before its synchronized qualifier selects it.
A Gray pointer needs more than that, because the bound on each bit alone
leaves the bits free to arrive up to a period apart, and the pointers carry the
tighter bound derived below.

Gray pointer crossings
~~~~~~~~~~~~~~~~~~~~~~

The command and drain FIFOs pass their write and read pointers to the other
clock as 5-bit Gray codes (four bits for the 16 entries and one for the wrap),
and each bit enters a two-flop synchronizer. At most one bit changes per cycle
of the launching clock, whose period is T_s. Let a_i be the time at which a
change of bit i reaches the D pin of its first synchronizer stage, counted
from the launching edge at the clock source, so that the launch clock's
arrival at the register is part of it. If bit i changes at one edge and bit j
at the next, the change of j arrives at T_s + a_j. A destination edge that
took the new j with the old i would read a code that the pointer never held,
and the FIFO could then read an entry that was never written or overwrite one
that was not yet read. This can't happen as long as the change of j arrives
after the change of i has passed the first stage's setup and hold window w, at
every one of the five stages, whose own clock arrivals differ by a skew k_d.
The spread of a pointer, S = max(a_i) - min(a_j) over its bits, with late and
early arrivals, must therefore stay below T_s - w - k_d.

The delay of a pointer should also stay within one destination period T_d.
It then adds at most one destination cycle to the two synchronizer stages, so
the far side's full or empty flag is at most one cycle staler than the stages
alone make it.

Each pointer bit is held to a maximum delay B of half the shorter of the two
periods, 470 ps for every pointer, which meets the second rule by a wide
margin. The maximum delay ignores clock latency, so it bounds the clock to
output, wires and setup of each bit but not the skew k_s of the launching
clock across the pointer's five registers. S is at most B + k_s less the
shortest data delay. With k_s within the 80 ps skew limit of the trees, and
about 35 ps more at SS for the OCV of the launch tree, S stays under 600 ps.
The pointers launched on lclk, where T_s is least, leave 941 - 600 = 341 ps
for w and k_d. On the routed layout of run r05 the launching clock reaches a
pointer's five registers within 4 ps of each other, k_d is at most 32 ps with
OCV, and w, from the SS tables of DFFHQNx1, is well under 100 ps.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Launch
     - Capture
     - T_s
     - T_d
     - B
   * - cmd_wr_gray
     - lclk
     - mclk
     - 941 ps
     - 1,250 ps
     - 470 ps
   * - cmd_rd_gray
     - mclk
     - lclk
     - 1,250 ps
     - 941 ps
     - 470 ps
   * - drain_wr_gray
     - mclk
     - lclk
     - 1,250 ps
     - 941 ps
     - 470 ps
   * - drain_rd_gray
     - lclk
     - mclk
     - 941 ps
     - 1,250 ps
     - 470 ps

The constraints name each pointer by its registers and first stages, which
is more specific than the clock pairs of the general bound, so 470 ps replaces
941 ps on these paths in synthesis, layout and sign-off alike.
``make pointer-spread`` times the routed layout at SS, TT and FF, each corner
in a session of its own, and reports every bit's arrival and each pointer's
spread. It fails where a spread exceeds the pointer's bound, where a bound is
above half the shorter period, or where a bit can't be found or timed. The
spread takes the late arrival of one bit against the early arrival of
another with the 5% OCV of the constraints, so it is pessimistic by the OCV on
the shared part of the launch tree. On the routed layout of run r05 the spreads
were these, all well within 470 ps:

.. list-table::
   :header-rows: 1

   * - Pointer
     - SS
     - TT
     - FF
   * - cmd_wr_gray
     - 60.9 ps
     - 39.5 ps
     - 28.2 ps
   * - cmd_rd_gray
     - 59.9 ps
     - 39.4 ps
     - 28.1 ps
   * - drain_wr_gray
     - 66.0 ps
     - 43.5 ps
     - 30.8 ps
   * - drain_rd_gray
     - 63.4 ps
     - 41.5 ps
     - 30.0 ps

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the port registers. The
minimum input and output delays are 0, which gives hold at the ports no credit
from outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside, in
     - Inside, out
   * - lk\_
     - lclk
     - 380 ps
     - 420 ps
     - 533 ps
     - 493 ps
   * - mc\_
     - mclk
     - 500 ps
     - 500 ps
     - 712 ps
     - 712 ps
   * - rr\_
     - mclk
     - 625 ps
     - 625 ps
     - 587 ps
     - 587 ps
   * - ahb\_
     - hclk
     - 2,000 ps
     - 2,000 ps
     - 1,880 ps
     - 1,880 ps
   * - all, in shift
     - all
     - 4,000 ps
     - 4,000 ps
     - 5,880 ps or more
     - 5,880 ps or more

All ports are driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. Each output
comes from a flip-flop placed near its pin, and every input except mc_cmd_ready
and the AHB address phase is registered at its pin. No path runs from an input
to an output without a flip-flop. The pass-through's middle path, from the
first stage on the south edge to the second on the north edge, has the whole
1,212 ps for about 130 um of M7.

IR drop
~~~~~~~

Static drop must stay within 3% of the supply on each rail, 21 mV at the
typical corner's 0.7 V. The macros count 8 x 2 mW + 9 x 1.2 mW = 26.8 mW, about
38 mA. The standard cells' share comes from the workload's activity. With the
chip's feed points at every crossing of the M7 straps with its M8 straps
(Integration notes), run s05 measured 2.24% (15.7 mV) on each rail.

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is tall, and signals and power
use M1 to M7. Data flows north to south:

* The lk\_ port registers and the beat register lie under the north edge, west
  of the rr\_ band.
* The flit store is a row of eight macros below them.
* The extractor, the hazard tracker and the staging writer fill the middle.
* The nine staging and enable macros form a row above the south edge, with the
  burst builder and the mc\_ port registers between them and the mc\_ pins.
* fup_regs lies at the west edge, by the ahb\_ pins. The scan pins are on the
  east edge.

Each macro has its signal and supply pins on M4 along its west edge, and
obstructs M1 to M4 only. The macros are therefore placed in pairs, the first of
each pair mirrored, with their pin edges facing a shared channel of 10 um that
holds the pin buffers and hold buffers. The backs of neighbouring pairs abut.
The flit-store row is four pairs, 67 um of macros and 107 um with channels. The
staging row is four pairs and a ninth macro with a channel of its own, 75 um of
macros and 125 um with channels. Both rows are centred on the core. An 8 um
band above the flit store holds the lk\_ port registers and the second
pass-through stage, and a 14 um band below the staging row holds the burst
builder, the mc\_ port registers and the first pass-through stage.

The pass-through and the datapath compete for north-south tracks. The rr\_
pins take the east end of both edges on M5, with bit i at the same x on both
edges, so each bit can run straight north. The placer is free to put the two
stages anywhere along that run, and it puts most of both in the north third of
the band, so the long wires are those from the rr_in_data pins to the first
stage. On the routed layout of run r05 the rr\_ nets take 66 mm of wire, 48% on
M5, 35% on M7 and 15% on M3, and the run record shows the band. M7 does not
carry the whole run as first planned, because the pins are on M5 and the
router keeps much of each run on the pins' layer. Cells and macros may lie
under the band, because the macros block only M1 to M4.

Power grid
----------

Rails on M1 and M2 follow the cell rows, and straps on M5 and M6 (5.4 um
pitch) tie them together. The top straps on M7 run north-south, 0.544 um wide
at a pitch of 10.8 um, and are the block's supply pins. Each 10.8 um of width
leaves about 150 free M7 tracks between straps, against 112 rr\_ bits at the
96 nm pin pitch, so each rr\_ bit could keep a straight M7 track. The macros carry
their supplies on M4 stripes and join the grid through M5 straps at 2.7 um
pitch across them. The drop is checked from the M7 pins, as the IR budget
above assumes.

Clock trees and scheduled offsets
---------------------------------

Each clock gets its own tree from its pin, with insertion delay at most 350 ps
and skew within 80 ps, apart from the endpoint groups below, which get a
scheduled offset. Each offset has a target of at most 150 ps, and the routed
tree must meet it within 15 ps. No port register is in an offset group,
because port budgets count from the mean arrival at the port registers. The
129 clock gates (fup_clock_gate) at PENDING_LINES = 40 serve the wide
register banks that load rarely: the table entries' line addresses, the
issue-list records, the address list, the wait-queue requests and the FIFO
words. The mc\_ output registers and the pass-through have no clock gate.

The tree builder would put the macros on a separate macro tree, clocked well
before the registers. Every macro clock pin therefore belongs to a group, and
each group's pins are taken off the clock net before the trees are built. Each
group is then hung on a small tree of its own: a leaf buffer for each cluster
of pins, a root buffer and a tap buffer. The tap is tied to the tree net whose
arrival, with the group's own delay, comes nearest the target without passing
it, and delay buffers at the root make up the rest. An offset is credited only
to paths that start or end outside its group.

The groups and their targets are kept in one table (flow/clock_offsets.tsv),
which the clock-tree script, the ECO stage, the flow's reports and the
project's clock check all read. An offset is made of buffer delay, so it
shrinks from SS to FF about as the tree's insertion delay does, and the TT
value lies between them. One target stands for every corner, and the routed
tree must keep every group at least 5 ps inside the 15 ps window at SS, TT and
FF, so that a metal ECO can't push a group out. The targets were first set at
SS from placed timing with ideal clocks (80, 50, 0 and 20 ps). The flit store
and staging write then held 44 and 38 ps, which missed by 12.7 ps at FF (run
r04). A buffer-built group keeps 5 ps of margin at every corner only up to
about 30 ps, so they now have 21 and 20 ps, and hold repair at FF makes up
what the smaller offsets give away at the macro inputs.

The tree script builds each group for the mean of its SS and FF offsets on
placement estimates. Routing then moves the groups by a few ps, and the
staging-read group once by 13 ps at SS, because the groups' own trees and the
registers' trees take different wires. The ECO stage therefore measures the
groups again on the extracted routes and sizes the tap, root, pads and leaves
of any group whose mean is more than 2 ps off its target, before it repairs
hold. Hold repair leaves the clock network as it is.

.. list-table:: Offset groups (all early)
   :header-rows: 1

   * - Group
     - Clock
     - Endpoints
     - Target
     - Reason
   * - flit_store
     - lclk
     - wclk and rclk of the 8 flit-store macros
     - 21 ps
     - Hold at FF on 462 of the 576 store write inputs was within 25 ps of
       zero with ideal clocks. Hold repair makes up the rest at FF, and the
       read address keeps most of its setup.
   * - staging_write
     - lclk
     - wclk of the 9 staging and enable macros
     - 20 ps
     - Hold at FF on 904 of the 1,215 write inputs was within 25 ps of zero
       with ideal clocks, and nothing is launched on wclk.
   * - staging_read
     - mclk
     - rclk of the 9 staging and enable macros
     - 0 ps
     - The row read keeps 378 ps of setup and the read address 78 ps of hold
       at FF without an offset. The group only keeps the pins off the macro
       tree.
   * - requests
     - lclk
     - The extractor's 130 request registers
     - 20 ps
     - Paths out of the request registers held the worst lclk slack (19.5 ps)
       and paths into them 48 ps. 10 to 25 ps balances the two.

Note that an early request-register group takes the same time from the paths
that load it, so the flit-store offset and the request-register offset must be
set together.

The flow judges the offsets at the tree stage on placement estimates and
after detailed routing on extracted wires, at SS and FF, and stops on a miss
over 15 ps. Global routing prices the tree's wires high (the lclk mean at SS
came out 236.0 ps there against 220.1 ps extracted on the same tree, run s03),
so the global-route stage reports the offsets without judging them. On the
routed tree of run r05 the project's clock check measured, at SS, TT and FF:

.. list-table:: Offsets on the routed tree, run r05 (ps)
   :header-rows: 1

   * - Group
     - Target
     - SS
     - TT
     - FF
     - Least margin to the window
   * - flit_store
     - 21
     - 26.3
     - 19.5
     - 15.4
     - 9.4 (FF)
   * - staging_write
     - 20
     - 23.6
     - 17.9
     - 14.1
     - 9.1 (FF)
   * - staging_read
     - 0
     - -1.5
     - 1.6
     - 3.5
     - 11.5 (FF)
   * - requests
     - 20
     - 26.4
     - 20.7
     - 16.8
     - 8.6 (SS)

Insertion delay, the latest register, was 214.8, 192.8 and 91.1 ps at SS on
lclk, mclk and hclk, and skew, the groups aside, at most 21.1 ps at any
corner (lclk at SS).

The offsets raise hold risk at FF and in shift mode. Hold is closed with
buffers inside the 10% budget and without changing the offsets: the clock
network is dont_touch during hold repair, and in r05 the repair took 5,095
buffers (4.64% of cell area). The run record gives the offsets before the
trim, after it and after the ECO stage. They moved by 1.4 to 1.7 ps after the
trim, all lclk groups alike, as the nets of the resized clock cells were routed
again.

Scan and test
-------------

Scan flip-flops replace all flip-flops except the first stages of the
synchronizers (31 bits) and the four stages of the reset synchronizers, whose
asynchronous set no ASAP7 scan flip-flop has. lrst_n and mrst_n set those
directly, so a tester controls them from the pins. The 12,705 scan flip-flops
are stitched into 16 chains after global placement, ordered by location, and no
chain mixes clocks or ends on a synchronizer. The chains are split by flop
count: eleven on lclk with 782 or 783 flip-flops each, four on mclk with 908 or
909 and one on hclk with 461 (runs p06 and r05). The ASAP7 scan flip-flop drives QN
alone, so every step inverts and a chain of odd length delivers its data
inverted. scan_en is the test enable of all clock gates and gets its own buffer
tree.

In shift mode the chains must hold timing at 100 MHz at SS and FF with the
offsets in place. A chain step from an early group to a later one loses hold
(about 125 ps at FF for a 150 ps offset). A chain therefore leaves an early
group only where hold is repaired, preferably at the chain's end. The flow's
constraints leave scan_en free, so that shift paths and the registers behind
clock gates get hold repair. OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so the flow's own timer leaves those registers
untimed when scan_en is held at 1. The sign-off command times them, as its own
help states for ASAP7 (topic closing). The whole sign-off run s01 timed
hold into the scan inputs of registers behind clock gates in shift mode at SS
and FF (worst +12.1 ps), which closed review entry R12.

The stitch stage lists each chain step from a flip-flop of an early group to
one outside it, and the routed ECO stage times hold into each of those scan
inputs at SS and FF with scan_en free and stops if any misses. In run r04, 70
steps leave the request-register group, the only early group with
flip-flops, and the worst of them holds +21.0 ps. No chain ends in an early
group.

Spare cells
-----------

The controller places two copies of the block, so a functional fix found after
tape-out must be made in metal alone, with the base layers of both copies
unchanged. The layout therefore holds clusters of unused cells that a fix can
wire into the logic.

One cluster holds 14 cells, all of the regular threshold, on which most of the
logic sits:

==============  ======================  =====  ==========================================
Kind            Cell                    Tie    Use in a fix
==============  ======================  =====  ==========================================
sdff0, sdff1    SDFHx1_ASAP7_75t_R      low    a new state bit; the cell that 96% of the
                                               chains' flip-flops use
inv2, inv4      INVx2, INVx4            low    invert a signal, or drive a longer wire
buf2, buf4      BUFx2, BUFx4            low    repeat a signal, or fix a slew
xor2            XOR2x1                  low    compare, parity or toggle
nand2, nor2     NAND2x1, NOR2x1         high   any small function, with the inverters
aoi21, oai21    AOI21x1, OAI21x1        high   an enable or a clear added to a term
ao22            AO22x1                  high   a two-way select: the kit has no
                                               multiplexer, and AO22 with inv2 on the
                                               select serves as one
tielo, tiehi    TIELOx1, TIEHIx1        none   hold the inputs; either constant for a fix
==============  ======================  =====  ==========================================

Every input is tied and every output is left open. The flip-flops, inverters,
buffers and XOR sit on the low tie, and the other gates on the high tie, so
each tie drives 14 pins inside its cluster. A spare flip-flop's clock, data,
scan enable and scan input are all on the low tie: it is no sink of any clock
tree, its clock is not counted in any skew or offset, and it is on no scan
chain. A fix that uses one moves its clock pin from the tie to the output net
of the nearest leaf buffer of its clock (the clock check then measures it with
that leaf's registers), and leaves its scan enable and scan input on the tie,
so the new bit is not scanned; the fix's record names it. A cluster takes two
rows, 3.8 um wide, and 1.85 um2.

The clusters stand on two lattices, centred on the core:

* a square lattice of 24 um pitch over the whole core (35 points), and
* the centres of its squares inside the region of the lclk request path and
  the hazard tracker, which hold the densest and most complex logic. The
  region is, for each of u_link_in, u_extractor and u_hazard, the box of its
  flip-flops from the 10th to the 90th percentile on each axis at global
  placement (16 points). There the pitch is 17 um on the diagonal.

Each point moves to the nearest legal spot for a cluster within half a pitch:
on the sites of two rows, clear of the taps and at least 1.5 um from every
macro, so that none lies inside a macro's 1 um halo. A point with no such spot
is dropped, and so is a point where the cells placed within 4 um of it reach
less than 30% of the core's mean density of cells, which leaves the empty
corners free. The spare stage runs after global placement and stitching,
places the kept points' clusters as fixed cells, and writes their positions
table. Detailed placement then legalizes the logic around them. The spares
are dont_touch from the start, and the flip-flops from the clock tree stage
on, since the tree builder is documented to stop on a dont_touch flip-flop
(Tools, section Spare cells).
No repair, hold buffering or ECO step can therefore resize, move or remove
them.

On layout r06, 46 of the 51 points were kept (30 lattice, 16 region), which
gives 644 spare cells, 1.1% of the 58,162 routed cells, and 85.2 um2. With
them the netlist that placement starts from fills 52.34% of the core (51.98%
without), inside the window of 52% +/- 0.5 point that the utilization check
holds (the floorplan check in CI holds one point). The plan bounds the
distance from any placed register or gate to the nearest spare of each kind
at 40 um, measured between cell centres along the rows and columns
(Manhattan), so that a fix's new wires stay short enough for the lower metal
layers. The spare check measures it on the placed and the routed layout: on
r06 the worst is 37.6 um, from a cell near the north-east corner.

A metal-only fix is made on the routed database of the release it changes,
which ``make`` rebuilds from that release's RTL and scripts unchanged. The RTL
change stands as a patch in eco/ that make applies to a copy of the committed
tree, and the fix is a script on the database that moves spare pins and routes
only the nets whose pins changed, with every other wire held. Section Metal-only
fix of release 1.2 describes the first one.

Metal-only fix of release 1.2
-----------------------------

Release 1.2 adds CTRL.RMW_EN and the command code RMW (7), as the interface
specification describes. Release 1.1 is treated as taped out, so the change
is made in metal only, with its spares, on the routed database of 1.1, which
``make`` rebuilds from the unchanged RTL and scripts (routed DEF MD5
bfc905ae...). The RTL, reference model and testbench change is eco/rmw.patch.
``make rmw-tree`` copies the committed tree into build/rmw/tree and applies
it there, and ``make rmw-synth`` synthesizes the patched RTL. The sign-off of
the fix proves the changed layout equal to that netlist.

Logic difference
~~~~~~~~~~~~~~~~

The patched RTL differs from 1.1 in one new register, its synchronizer and
four next-state functions. Each change was placed by tracing, in the routed
1.1 netlist, the cone of every register whose next state the patch changes,
and cutting in where that netlist already carries the signals needed, so that
the fewest spare gates are used. The names with underscores are the 1.1
netlist's own:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - 1.1 netlist at the cut
     - Fix
   * - RMW_EN register (hclk), cleared by ahb_hresetn
     - write_ctrl (_026457_ and its inverse _012652_), ahb_hresetn after its
       port buffer (port_net14)
     - spare flip-flop; AO22 selects hwdata[1] or the held bit, NAND2 and INV
       clear it
   * - RMW_EN synchronizer (mclk), no reset
     - none
     - two spare flip-flops of one cluster, the first's QN through an INV, as
       1.1 builds u_sync_ctrl
   * - Code bit 1 of a classified line
     - code bits 2 and 0 of the classified line (_032236_, _032222_) and bit 1
       inverted (_032234_), ahead of the buffers into the holding stage and
       the output register
     - NAND2 gives "not WRM", and AO22 sets bit 1 when RMW_EN is 1; its output
       feeds the buffer rebuffer5973
   * - CMD_WRM counts 5 and 7
     - the counter's decode OR5 _062512_, whose input A is kind_last[1]
     - input A moved to a low tie: no spare gate
   * - Read data bit 1: ID bit 1, and RMW_EN on CTRL
     - read value of bit 1, inverted (_026478_), word not 0 (_026468_) and the
       CTRL decode terms (_026428_, _026407_)
     - NOR2 decodes CTRL, OAI21 and AOI21 add the two terms, ahead of the
       register's reset gate _059820_
   * - Read data bit 0: ID bit 0 cleared
     - the ID term is input E (word not 0) of AND5 _059810_
     - input E moved to a high tie: no spare gate

Spares used
~~~~~~~~~~~

The fix uses 17 of the 644 spares and two tie nets. The connection table
eco/rmw_connections.tsv lists every pin it moves, with its role:

=========  ======  ========  ===================================================
Cluster    Kind    Cell      Role
=========  ======  ========  ===================================================
spare_01   sdff0   SDFHx1    RMW_EN, on hclk
spare_01   inv2    INVx2     RMW_EN in true polarity (the cell has QN only)
spare_01   buf2    BUFx2     port buffer of ahb_hwdata[1], which 1.1 does not read
spare_01   ao22    AO22x1    write_ctrl ? hwdata[1] : RMW_EN (RMW_EN with a
                             write forwarded, as CTRL bit 0 has it)
spare_01   nand2   NAND2x1   clear by ahb_hresetn
spare_01   inv4    INVx4     clear by ahb_hresetn, into the flip-flop's D
spare_01   nor2    NOR2x1    CTRL word decode
spare_01   oai21   OAI21x1   read data bit 1, ID word (its spare input A2 moved
                             from the high to the low tie)
spare_01   aoi21   AOI21x1   read data bit 1, CTRL word
spare_12   buf4    BUFx4     RMW_EN repeater
spare_25   buf4    BUFx4     RMW_EN repeater
spare_32   buf4    BUFx4     RMW_EN repeater
spare_36   sdff0   SDFHx1    synchronizer, first stage, on mclk
spare_36   inv2    INVx2     synchronizer, between the stages
spare_36   sdff1   SDFHx1    synchronizer, second stage
spare_36   nand2   NAND2x1   line classified as WRM, inverted
spare_36   ao22    AO22x1    code bit 1 with RMW, inverted
spare_01   tiehi   TIEHIx1   input E of _059810_ (read data bit 0)
spare_06   tielo   TIELOx1   input A of _062512_ (CMD_WRM)
=========  ======  ========  ===================================================

spare_01 sits beside the register block at the west edge (x = 21.5 um), and
spare_36 beside the burst builder's classification at x = 141.5 um. RMW_EN
crosses the 120 um between them as a static level, so it goes through the
BUFx4 of three clusters on the way.

Clock leaves
~~~~~~~~~~~~

A spare flip-flop's clock pin joins the net of a leaf buffer of its clock
that drives no offset group, whose registers keep hold margin, and that is
near the cluster:

==================  =====================  =========================================
Flip-flops          Leaf net               Registers on the leaf
==================  =====================  =========================================
spare_01_sdff0      clknet_leaf_13_hclk    20 register-block flip-flops, nearest 8 um
spare_36_sdff0/1    clknet_leaf_105_mclk   24 burst-builder flip-flops, buffer 2.4 um
                                           away
==================  =====================  =========================================

Hold at FF, measured by ``make rmw-leaf-hold`` on the flow's extraction of
the fix in runs s15 and s16, is the same in the func and shift modes, since the new flip-flops
keep their scan enable tied low:

==================================  ========  ======================================
Registers                           1.1 (ps)  1.2 (ps)
==================================  ========  ======================================
clknet_leaf_105_mclk, 24 registers  21.6      20.0 (u_burst.hold_word[1][590], SI)
clknet_leaf_13_hclk, 20 registers   20.8      19.1 (u_regs.snap_m[111], SI)
spare_01_sdff0, into D                        16.6
spare_36_sdff0, into D                        none timed (the hclk to mclk crossing)
spare_36_sdff1, into D                        28.4
==================================  ========  ======================================

The two leaves lose under 2 ps of hold margin to their new pin and their new
wiring. No offset group moves by more than 0.1 ps, and hclk's insertion rises
by 0.1 to 0.2 ps at each corner.

The two synchronizer stages are the two flip-flops of one cluster, 1.35 um
apart, with no reset. The first stage's D takes RMW_EN after the repeaters
and nothing else, and its QN feeds only the inverter into the second stage.
The fix's sign-off lists spare_01_sdff0 as the source of this crossing. The
new flip-flops keep their scan enable and scan input on the low tie, so they
are on no chain and the 16 chains of 1.1 are unchanged.

Nets and layers
~~~~~~~~~~~~~~~

The fix changes the pins of 39 nets: 17 new nets, 12 existing signal nets that
gain or lose a pin, the two clock leaves, and the tie nets of the six clusters
involved. Only those are routed again. The stage makes every other net's
wiring special for the router's session, so that the router treats it as
fixed and cannot move it, routes the 39 nets on M2 to M5, and copies their new
wiring into the otherwise unchanged DEF, which the stage checks line by line.
The routed lengths, against the 40 um spare bound, are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Nets
     - Length (um)
     - Against the bound
   * - RMW_EN hops between clusters (rmw_ctrl, rmw_ctrl_r1, rmw_ctrl_r2,
       rmw_ctrl_r3)
     - 52.6, 49.4, 52.3, 27.8
     - three above: the bound is a cell's distance to its nearest spare, and a
       hop spans two lattice points (48 to 51 um between the clusters)
   * - word not 0 (_026468_), rerouted with its 10 loads and the OAI21
     - 48.8
     - its 11 pins span the register block
   * - taps in the register block (_026407_, _026428_, _026457_, _012652_,
       _026478_, port_net14, ahb_hwdata[1] to its new buffer, rmw_rdata1_n)
     - 21.2 to 32.0
     - inside
   * - clock leaves (clknet_leaf_13_hclk, clknet_leaf_105_mclk), with all
       their pins
     - 26.0, 23.8
     - inside
   * - burst-builder taps, spare-to-spare nets and tie nets
     - 0.1 to 22.6
     - inside

M1 to M5 and V1 to V4 change. The spare pins are on M1 and are reached
through V1, the tie nets lose their M1 stubs, and the new wiring runs on M2 to
M5 (94, 121, 288 and 91 um). M5 is needed because three of the rerouted nets
had M5 segments in 1.1 and the long hops use its vertical tracks. V5 and every
layer above it are held, with the longer signal routes on M6 and M7, and the
fix's sign-off holds them in its frozen table. The power grid (rails on M1
and M2, straps on M5 to M7) is left as it is on every layer, since the stage
never routes a supply net. No cell is added, removed, moved or resized.

The spare check of the fix finds every used spare connected as the table
says and every other one still tied and open. The 40 um bound belongs to
the placement, which the fix cannot change, and still holds (37.6 um). With
the 17 used spares counted as logic, the unused ones leave a cell at the west
edge (u_burst.count_cmp[27], at y = 67 um) 45.9 um from the nearest unused
AO22, and 42 to 45 um from the nearest unused flip-flop, inverters, NAND2,
NOR2, AOI21 and OAI21, since spare_01 was the only cluster within the bound
there. A second fix in that corner will need longer wires, and the check
reports these distances for its plan.

Release 2.0
-----------

Release 2.0 is a new set of base layers. It builds the change of release 1.2
into the RTL, with the same behaviour at the ports and registers, and keeps
the outline, pins, pin order and supply grid of release 1.0, so the chip takes
it in place of 1.2. It is the base of every later grade and derivative, and it
adds three things for them. A faster grade is not part of it and will be
planned as a job of its own (review finding R39).

Revision tie cells
~~~~~~~~~~~~~~~~~~

In release 1.2 synthesis folded the revision byte into the AHB read
multiplexer, so a revision change in metal would cost spare gates in the read
path (R36). In 2.0 each of ID bits 7:0 has one TIEHI and one TIELO cell of its
own (fup_revision, instance u_regs.u_revision), and the bit's net is joined to
one of them. Synthesis keeps all 16 cells and does not fold the constant, and
they are dont_touch in every repair, like the spares. The two cells of a bit
stand side by side near the register block's read multiplexer, so a metal fix
changes a revision bit by moving one connection, with no spare.

Extra spare clusters
~~~~~~~~~~~~~~~~~~~~

The fix of 1.2 took 10 of the 14 cells of spare_01, the only cluster within
the bound at the west edge, so the register block had spares for one fix only
(R40). Fixes are likeliest in the register block and in the burst builder's
classification, where the change of 1.2 went, and the lattices of 1.1 would
build the same gap again. 2.0 keeps the cluster mix and the 40 um bound of
release 1.1 and adds clusters over the register block and over the
classification, with utilization still held at 52% within a point. The
spare check measures the bound as before, and again with the nearest cluster
at each of those sites counted as used, which gives the coverage left for a
second fix there.

Each site is the median place of its flip-flops after global placement: the
register block's hclk registers (its lclk and mclk counter copies and its
synchronizers aside) and the classification's kind registers. Two clusters go
half a pitch apart across each site. The density filter of 1.1 then dropped a
lattice point near the north-east corner, whose cells were 53 um from every
cluster on the first layout of 2.0 (run r08). The stage now adds a fill
cluster at the nearest legal spot to the cell farthest from every cluster
centre until every placed cell lies within 32 um of one, which leaves room
under the 40 um bound for the kinds' places inside a cluster and for buffers
that repairs add later. Four fill clusters were added, and the layout has 51
clusters (run r09).

The revision tie cells go in one row of eight pairs at the nearest legal spot
to the loads of the bits' nets, which the spare stage places and fixes with
the clusters.

Grade table
~~~~~~~~~~~

The clock figures stand in one grade table (constraints/grade.tsv, read by
constraints/grade.tcl), with one row for the mission's grade: each clock's
period and uncertainty and the port budgets. The constraints, the flow and the
project's checks take them from it, and the reader fails on a bad table
(``make check-grade-bad``). The bounds that follow from a period are derived,
never typed (R38). The general crossing bound and the reset bound are one lclk
period, which keeps both releases of a reset synchronizer inside one lclk
period, and each Gray pointer's bound is half the shorter period of its two
clocks. max_delay_ns stays in the locked limits, at 0.941 for this grade.

The testbench takes the periods of mclk and hclk and the expected ID from
plusargs (+mclk_ns, +hclk_ns and +id, with lclk's period from +period_ns as
before), and the bench's design description passes the mission's grade and
the ID of 2.0 to every run (R42). The rmw run checks for a revision of at
least 2, and the unit testbenches take the ID from the same description
(R37).

The testbench before a faster grade
-----------------------------------

The next grade changes the RTL and the layout under a testbench and reference
model that are locked as they stand when that job starts. Before then the
testbench is made as strong as it can be, in a step that changes no RTL and no
layout, so that the lock does not freeze a weakness.

A second draw of mutants on 2.0 (seed 7, run k07) left seven survivors, five
of them in the core function: hazard-table entries 17, 33 and 36, pair 3 of
the staging writer and the memory side's snapshot synchronizer. STALLS was
never compared, so a stuck bit that shows at the first read still passed
(R43). Each survivor of that draw, of two further draws (seeds 11 and 23) and
of the default draw gets a test that catches it in one of the existing runs,
or a written reason where no test within the bench's time can, such as a
counter bit past 2^20 flits or a change that the command entry proof shows
equivalent. Every counter check compares STALLS exactly, from the testbench's
own count of link stall cycles. The bench keeps its 12 runs and stays under
40 seconds.

The testbench must not freeze an assumption about the RTL's latency either
(R45). It infers the cycle in which a flit's first command was written into
the command FIFO by counting mclk edges back from the first mc_cmd_valid of an
idle crossing (pointer capture, second synchronizer stage, read stage, output
load). The count comes from a plusarg (+crossing_edges=3) that the bench's
design description passes to every run and that the interface specification
states beside the bound at mc\_. The latency probe sees the write itself,
confirms the inferred cycle for every measured flit, and fails on a wrong
count. Any other figure of the bench that follows the RTL's pipeline depth
rather than the specification is handled in the same way.

The whole testbench also runs at the next grade's clocks (lclk 0.941 ns, mclk
1.0 ns, hclk 4.0 ns) on 2.0's RTL, so that no assumption about the clock
ratio is frozen, with every wait and the watchdog following the periods that
the plusargs give. The bench's design description keeps the mission's grade.

Release 2.1: the DDR5-8000 grade
--------------------------------

A DDR5-8000 channel runs its controller at 1.0 GHz. The link is unchanged, so
lclk stays at 941 ps and only mclk rises, and one line out per mclk cycle
becomes 64 GB/s. A stream of full-line writes brings 0.797 G lines/s, which
the memory side then carries with 25% to spare.

.. list-table:: Rows of the grade table
   :header-rows: 1

   * - Item
     - ddr5_6400 (the mission's grade)
     - ddr5_8000
   * - lclk / mclk / hclk, func
     - 941 / 1250 / 4000 ps
     - 941 / 1000 / 4000 ps
   * - Every clock, shift
     - 10 ns
     - 10 ns
   * - Setup uncertainty lclk / mclk / hclk, hold
     - 28 / 38 / 120 ps, 8 ps
     - 28 / 38 / 120 ps, 8 ps
   * - lk\_ in / out
     - 380 / 420 ps
     - 380 / 420 ps
   * - mc\_ in / out
     - 500 / 500 ps
     - 400 / 400 ps
   * - rr\_ in / out
     - 625 / 625 ps
     - 500 / 500 ps
   * - ahb\_ in / out
     - 2.0 ns
     - 2.0 ns
   * - Crossing and reset bound, Gray pointer bound
     - 941 ps, 470.5 ps
     - 941 ps, 470.5 ps
   * - Staging and enable macro power
     - 1.2 mW each
     - 1.5 mW each
   * - Throughput in / out
     - 68 / 51.2 GB/s
     - 68 / 64 GB/s

One layout serves both grades. It is built and closed at the ddr5_8000 row,
whose every setup budget is as tight as the mission's or tighter, and signed
off twice: configuration fup at ddr5_6400 and configuration fup_8000 at
ddr5_8000, whose bench runs the same 12 runs at +mclk_ns=1.0. Each
configuration names its row of the grade table, the reader selects the row by
name and refuses a missing or repeated one, and the grade check holds each
design description to its own row (R46). Outline, pins, pin order, supply
grid and abstract stay those of 1.0, spares follow the plan of 2.0, and the
revision becomes 0x04.

The memory side is the limit. At placement 2.0's mclk paths had +269 ps at
1250 ps (SS, ideal clocks, with OCV), so about +19 ps at 1000 ps before the
clock tree and routing. The paths at risk are the staging macros' row read
into the classification and the command word (962 ps), mc_cmd_ready into the
load enables of the 642 mc\_ output registers (562 ps), the output registers
to the mc\_ pins, the 32-bit mclk counters and the read-return pass-through
(R47). A long path is fixed in the RTL with a reason from placed timing. A
registered stage between the crossing and the mc\_ outputs is allowed, since
mc\_ is valid and ready and the first-line bound is measured at the
crossing's write on lclk. Such a stage raises the bound at mc\_ by one mclk
cycle, and the stated edge count and the probe follow it. The placement gate
before routing is 5% of each period at SS with ideal clocks (lclk -47 ps,
mclk -50 ps, hclk -200 ps).

Verification
------------

The interface specification and a reference model come before the RTL. The
self-checking testbench is written from the specification by someone other than
the RTL's author, and it compares each command at mc\_ with the model. Each run
is selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checked
   * - slots
     - Every slot kind, partial writes of every enable pattern, skipped
       slots, random flits of every kind
     - Commands, credits and counters
   * - malformed
     - Each malformed-flit rule, lk_flit_last disagreeing with the beat count
     - Nothing issued for a malformed flit, MALFORMED and FRAMING
   * - merge
     - Writes of one flit to one line (RWD and RWDP), reads waiting behind
       pending writes and write stalls on a small pool of lines under four
       mc_cmd_ready patterns, and 600 partial writes merged into a line
       written earlier in the flit, with holes in bytes 32 to 63, the
       header late in its beat and idle gaps between beats, once with
       mc_cmd_ready high and once with drops that fill the flit store
     - Merged enables and data, CMP after its line write, read data order
   * - cases
     - Read-write pairs of one line in one window beside pairs that must not
       stall, W1 R1 W2 to one line, one line written in consecutive flits
       with gaps in lk_flit_valid, two writes to one line with a pause before
       the second write's data, and the protocol model's counterexamples
     - STALLS exactly from reset, as each case states, and no merge across
       flits
   * - full
     - Full table, full wait queue, read-only flits with mc_cmd_ready low for
       long stretches, merges, second line writes and late merges at the top
       of a nearly full table, an open line write at the head of the issue
       list at every table entry, the lowest and the highest line
     - No loss, no overflow, progress after each stall
   * - ready
     - mc_cmd_ready low for single cycles, alternating and sparse
     - Held outputs, no lost or repeated command
   * - dense
     - Seven header-dense flit shapes (15 reads, ten reads then a write, a
       write then ten reads, a write with its data in the last beat, four
       reads in the last beat and others), alone and back to back, and 80
       flits of full-line writes right behind 15 reads
     - First command written into the command FIFO within 8 lclk cycles, one
       beat per lclk cycle for the writes read from the flit store
   * - lrst
     - lrst_n held in mid-traffic, and twelve pulses in mid-flit with commands
       waiting, from 100 ps to one lclk cycle wide, at random phases of lclk
       and of mclk
     - Reset latencies, ERROR during the reset, 32 credits afresh, no command
       for a dropped request, traffic afterwards
   * - linkreset
     - At falls an eighth, three eighths, five eighths and seven eighths of
       an lclk period after an edge: a second lrst_n in the last cycle of a
       first one with the first beat on offer, and an lrst_n in the last
       cycle of an mrst_n reset with credits due
     - lk_flit_ready low and no credit pulse from the second lclk edge after
       every lrst_n fall (every run), the first beat taken where
       lk_flit_ready rises, framing, commands, at most 32 credits
   * - mrst
     - mrst_n the same way, with pulses up to one mclk cycle, also between
       beats 1 and 2 of a write flit
     - Credits returned, the cut flit dropped, the next flit served
   * - hrst
     - ahb_hresetn in mid-traffic, in mid-snapshot and at several points of a
       transfer
     - Transfers in the first hclk cycle after the reset, CTRL on the memory
       side
   * - regs
     - Every register, ERROR cases, IDLE and BUSY, back-to-back transfers,
       snapshots, a second SNAP write late in BUSY, BC8_EN changes
     - Register map and responses, BUSY after a second SNAP write no longer
       than after a lone one
   * - snapmerge
     - 128 rounds of 28 flits with two or three writes to one line, and a
       SNAP write swept over eight phases of the flits and 16 hclk delays
     - In every snapshot, MERGES equal to the merged writes among the first
       WRITES writes, READS within its bounds, a quarter of the snapshots
       between two writes of one merge
   * - tablefill
     - Flits of three full-line writes to new lines with mc_cmd_ready low,
       three writes more than the table holds and 15 flits at least, then
       mc_cmd_ready high
     - PENDING_LINES writes taken before the lookup holds one back, every
       command after the release
   * - rmw (release 1.2)
     - Every command kind with CTRL 0 to 3, a CTRL write while a line write
       is held at mc\_ with mc_cmd_ready low, six lrst_n and six mrst_n
       pulses with RMW_EN set, ahb_hresetn with traffic running, CTRL and ID
       reads
     - RMW for exactly the lines that would go out as WRM, the held code
       unchanged, the first partial write after each pulse sent as RMW,
       WRM again within 8 mclk cycles of ahb_hresetn, CTRL bit 1 read back
       and forwarded, ID 0x46555002, CMD_WRM counting WRM and RMW
   * - workload
     - Spaced flits of three full-line writes and the header-dense shapes,
       a backlog released at once, sustained full-line writes (three per
       flit, 300 flits) with mc_cmd_ready high, four backlogs of 33 line
       writes released at successive positions of the drain pointers' wrap
     - Throughput and first-line latency, activity for power, one command
       per mclk cycle after each release

The testbench of release 1.2 lives in eco/rmw.patch with the RTL change. It
adds the rmw run and, in regs and hrst, CTRL bit 1 and the new ID. Since the
sign-off command takes at most 12 runs, the patched list runs ready and
malformed in one simulation (``+test=ready,malformed``), ready first, so that
ready's stimulus is that of its own run. The review's R32 fault, the
memory-side copy of RMW_EN cleared by a request-path reset, fails the rmw run
through its lrst_n pulses only: after an mrst_n pulse the memory side leaves
reset before the link side, and the synchronizer is full again before the
first line reaches the classifier. A further register after the
synchronizer, cleared by the request-path reset like BC8_EN's, would be
refilled before the first line too, so no test at the ports can see it.

For the same limit, linkreset runs after lrst, and snapmerge and tablefill
after merge, in one simulation each. ``make bench-release-2.0`` requires all
three to fail on the RTL of release 2.0 (R48 to R50). At 40 entries tablefill
sends 15 flits and the lookup stops at WRITES 43, with 24 line writes in the
issue list, 16 in the command FIFO and 3 read by the burst builder, which has
returned their entries. All 40 lines are then pending, and the table and the
issue list hold the lookup at the same time. The log of the tablefill run
(``make bench-table-fill`` and the merge simulation) shows::

   tablefill: lookup stopped at WRITES 43, 15 of 15 flits sent, 31 credits at the link

``make bench-table-fill-64`` builds the testbench in a folder of its own on a
copy of the RTL with PENDING_LINES at 64 and runs tablefill there with 23
flits, where the table fills to 64 lines. It runs in CI and in the sign-off
command.

Every counter check compares STALLS with the testbench's own count, which
follows the rule in the Registers section of the interface specification. The
count is exact from reset or from a snapshot of an idle block for as long as
only the read-write pair can hold a request, and is otherwise held between the
pairs and the lclk cycles. The cases run checks it exactly from reset. The
other runs mostly reuse a small pool of lines, so most of their checks are
bounds.

The workload prints FIGURE lclk_beats_per_mille (over the sustained writes),
FIGURE mclk_lines_per_mille (lines sent per mclk cycle from the backlog once
mc_cmd_ready rises) and FIGURE first_line_lclk_cycles. The limits are at least
1000, at least 1000 and at most 8.

first_line_lclk_cycles is the quantity that Pipeline and latency defines, the
number of lclk cycles from the edge that registers a flit's last beat to the
edge that writes the flit's first command into the command FIFO. It is the
worst over spaced flits of three full-line writes and the seven header-dense
shapes, each flit sent alone into an idle block. The testbench sees only the
ports, so it finds the write from mc\_. From an idle crossing the command is
loaded into the mc\_ output registers at the third mclk edge after the edge
that captured its write pointer, and the write lies between that capture edge
and the mclk edge before it. That window holds one or two lclk edges. The
testbench takes the three edges from ``+crossing_edges``, which the interface
specification gives (section Latency and throughput), and a run without it
fails. The lclk side does not depend on mclk, so each shape is sent again at
other phases of lclk against mclk (three flits at least, eight for the
full-line writes) until one lclk cycle fits every flit. A shape that no single
cycle fits, or that twelve flits leave undecided, fails the run, and so does a
first command that mc\_ did not show from at least 8 idle mclk cycles, two
more than the bound of 6 at mc\_. The workload also prints FIGURE
first_command_port_mclk_cycles, the worst time from the last beat to the
command at mc\_ in whole mclk cycles, and every flit must show its first
command within 8 lclk and 6 mclk cycles of its last beat. The dense run prints
its own shapes' figure as FIGURE dense_first_line_lclk_cycles.

``make bench-probe`` checks this method against the block itself. It builds
the testbench with a probe that reads the command FIFO's write enable and
tag, and runs dense and workload. Every measured flit must be written inside
the window that the testbench derived, and exactly the figure of its shape
after the last beat. A run with the probe's cycle count moved by one must
fail, and so must a run with ``+crossing_edges`` one above or one below the
specified depth. The unit testbenches run with ``make unit``.

The hazard rules are model-checked in Murphi before fup_hazard is written, in
a message model and a cycle model at the smallest sizes at which requests
collide. The sizes, the properties, what the models leave out and the two
points of the design that they do not follow are given in the document Hazard
protocol models. Because the models' flits are shorter
than the four requests of the deadlock case above, the argument against that
case rests on the slot count, not on the models. Each counterexample is
replayed in the cases run. fup_hazard also has a unit testbench of its own,
which fills every table entry, meets drains with lookups of their own line and
pairs a read with a write to its line.

Sign-off also checks mutants (26 of 30 over all modules caught, 14 of 20 in
control logic), coverage of 90% of lines and branches from RTL freeze on, every
run on the synthesized and final netlists from random starts, and equivalence
between the netlists and the RTL. The project's own scripts add a short
four-state simulation in which no control output is unknown after reset, a
shift simulation through each scan chain, and the targets that sign-off does
not measure: utilization, insertion delay and skew per clock, the offsets on
the routed tree, hold-buffer area, SLVT share (at most 25% of cells), the
chains and the pin sides.

The testbench catches 28 of the 30 mutants that sign-off draws over all
modules and 19 of the 20 in control logic, and sign-off proves three more
equivalent. Its proof of the carry mask mutant below can run out of time on
a loaded machine, and the draw then keeps that mutant as a survivor and
shows 27 of 30. Four mutants are left, and none is a design fault. Two are
proved equivalent by the proofs below, and the other two are places where
the testbench sees less than the RTL does (run k11). Three more draws, with
seeds 7, 11 and 23, catch 28, 30 and 30 of 30 over all modules and 19, 18 and
19 of 20 in control logic (run k12). Their survivors are explained after the
default draw's.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - A read's entry field set to 1 instead of 0 as it leaves the wait queue
     - Equivalent, by the command entry proof below. A read carries no
       staging entry, and the memory side uses the field only for line
       writes, so nothing at the ports changes.
   * - The snapshot acknowledge from the lclk side compared with 0 instead
       of the request's phase
     - Every second snapshot then copies the lclk counters one hclk cycle
       after the request. At the specified clocks the lclk side has taken its
       copy by then (three lclk cycles against one hclk cycle), so the values
       agree. BUSY still falls with the mclk acknowledge, and the specification
       does not say what the counter registers read while BUSY is high. A run
       with three lclk cycles longer than one hclk cycle would show it, but the
       specification gives no such clock.
   * - One bit of the carried byte-enable mask set after a window is taken in
       part
     - Equivalent, by the carry mask proof below. A window is taken in part
       only when it holds two headers, and a write's own slots run into the
       next beat, so the first of the two is a read. The next carried data
       slot then belongs to a write whose header reloads the mask first.
   * - The extractor's read-ahead taken with no further window
     - It costs one cycle for a beat of two windows that is read from the
       flit store behind a backlog, which moves credit returns and commands
       within the credit rules. Only beats with three or more headers have two
       windows. A stream of full-line writes has one window a beat, and a
       stream of reads is limited by mclk, so no throughput or latency bound
       of the interface specification moves, and STALLS does not count a
       cycle in which no request reaches the lookup.

The draws with seeds 7 and 11 leave four more survivors in the register
block, the link input and the staging writer, and one in the issue list. Two
are equivalent, and no run within the bench's time can catch the other
three:

.. list-table:: Survivors of other draws in the register block, link input and staging writer
   :header-rows: 1

   * - Mutant (seed)
     - Why no run catches it
   * - The second stage of the mclk synchronizer of the snapshot request
       inverted (7)
     - The mclk acknowledge then already has the phase of each new request,
       so every snapshot copies the mclk counters one hclk cycle after the
       request. The mclk side has taken its copy by then, at its third edge
       after the request (3.75 ns at most against 4 ns), so the values agree
       in every run that compares the mclk counters after a snapshot. BUSY
       still falls with the lclk acknowledge. An mclk period above 1.33 ns
       would show it, but the specification gives 1250 ps.
   * - Pair 3 of the staging writer taking the carried entry for every data
       slot (7)
     - Equivalent, by the carry mask proof below. Pair 3 writes the data slot
       of index 3, four slots behind an RWD header and five behind an RWDP
       header, so always in a later beat than the header and ahead of any
       header in its own beat. That slot is always carried.
   * - FLITS bit 23 held at 0 (11)
     - It shows only after 2^23 = 8,388,608 flits since the last request-path
       reset. At one flit per four lclk cycles that is 33.6 million cycles,
       or 31.6 ms of simulated time, about 400 times the 77 µs that all 12
       runs simulate together.
   * - FLITS bit 29 held at 0 (7)
     - It shows only after 2^29 = 536,870,912 flits, or 2.02 s of simulated
       time at the same rate.
   * - The place after the tail of the issue list loaded for the second
       request alone (11)
     - Equivalent. The second request is taken alone only when no first
       request is offered, and the room test keeps two places free ahead of
       every pair, so the record lands on a free place past the new tail,
       which the next append overwrites before the head reaches it.

On the hazard tracker before its issue-list records, the draw with seed 23
also left two mutants of the free-entry count (run k08), which change the
lookup only when the table is full or one entry from full. On the present
RTL the same seeds draw four other mutants of that count, and the full and
workload runs catch every one (run k12).

The carry mask proof (``make formal``, in CI) is a SymbiYosys run on the
extractor with the hazard unit's two rules on take as its only assumptions:
the second request is taken only with the first, and a window is taken in
part only while it holds a second request. A ghost flag follows the staging
writer's carry multiplexer and is set by every partial take. The proof shows
by k-induction, and again by PDR, that the flag is never set while a carried
data slot reads the mask, and that no second header shares a window with a
write header. Cover traces reach a partial take and a later read of the mask.
On an extractor whose RWD rule no longer asks for data slots, the same run
fails on a mask read two cycles after a partial take. A further PDR task
shows that every data slot of index 3 in a window comes before the window's
first header, so it is always carried and the staging writer's pair 3
always takes the carried entry. It fails on the same bad extractor.

The command entry proof is a second SymbiYosys run in ``make formal``. It
compares two copies of the burst builder that share every input but the
entry field, which is assumed equal only on valid line commands. The proof
shows by k-induction that every mc\_ port, every counter, cmd_pop, rd_en and
drain_push agree, and that rd_entry and drain_entry agree whenever rd_en and
drain_push are high. drain_entry may differ in other cycles, but the drain
crossing stores a word only on a push. The staging read data is shared
between the copies, which is sound because a staging macro changes its output
only on a read. A PDR run checks the port properties again from an all-zero
start. On a burst builder that drains every command, the same run fails on
drain_entry.

The full run also holds the table nearly full with line writes while
mc_cmd_ready is low and then works its top entries. It merges a partial write
into a line there, writes one line twice four entries apart and reads it,
and merges a partial write in the beat of the earlier write's last DATA slot,
with the merge's own data after a pause and the line write at the head of
the issue list once mc_cmd_ready rises. That last case fails a line that
reads ready while a count of 2 is taken for 0, which lasts one cycle, and it
runs after two pause lengths, so that an entry whose state flips every cycle
is met on both phases. It also holds an open line write at the head of the
issue list at every table entry, and reads and writes the lowest and the
highest line, which fails an entry left ISSUED from reset, because such an
entry keeps its power-up line and a read of that line waits for ever.

The lowest free entry is always picked, and every entry can be allocated,
because the records have a place for the line write of every entry that the
command FIFO does not hold (section Table depth). The burst builder takes
three line writes and returns their entries while mc_cmd_ready is low, so
the full run holds up to 42 line writes to reach entry 39.

The draws of run k08, on the hazard tracker before its records, left six
mutants in the table, five of them in entries that the table did not reach
then. On the present RTL the draws of run k12 caught every mutant of the
table's top entries after the runs above were added. One mutant of the table
is left:

.. list-table:: Table mutant that no run catches
   :header-rows: 1

   * - Draw and mutant
     - Change
     - Why no run catches it
   * - Seed 23, 99
     - Bit 1 of the pending count of entry 2, less the staged decrement,
       stuck at 0
     - That value is never 2 or 3. A count reaches 2 only in a lookup whose
       window also carries the last DATA slot of the write before, and the
       staging writer takes 1 off in the next cycle. A monitor in a copy of
       the RTL, which is not part of the testbench, never saw a count of 2
       without that decrement in the 12 runs.

RTL freeze
----------

The RTL is frozen at commit 6a44e11, after the first whole sign-off run (s01)
called for no RTL change. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.
Coverage of lines and branches is part of the landing checks from the freeze
on. Two changes followed the review of the signed-off block: the pin resets
set their synchronizers asynchronously (review finding R19), and the issue
head's ready bit is selected through the entry decode (R25, a synthesis
warning).

Estimates and measured results
------------------------------

The lookup-loop delay and the table depth above are estimates. Every figure
that rests on the macros' typical-only Liberty (read paths, macro hold and
macro power) is an estimate as well. The table below gives what the runs have
measured, with the run that measured it. A field that reads "not measured" has
not been run yet.

.. list-table:: Measured
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - PENDING_LINES
     - 64, accepted 40 to 64
     - 40 (p03 to p05)
   * - Flip-flops
     - About 14,150 at 64 entries
     - 12,740 at 40 entries, of which 12,705 are scan flip-flops in 16 chains
       (r05)
   * - Standard cells, placed
     - About 50,000
     - 50,445 (p06), 51,191 (r04), 57,409 routed (r05)
   * - Cell area, placed
     - 9,700 um2
     - 8,226 um2 (p05 and p06)
   * - Core outline and utilization
     - 1.4 to 1, 52%
     - Die 187.0 x 133.65 um, fixed, core 182.7 x 129.3 um, 51.98% at the
       floorplan, 56.51% routed (s09)
   * - Lookup-loop slack at SS, placed
     - About +63 ps
     - At least +27.9 ps, the worst of lclk (p06)
   * - Worst setup slack per clock, placed
     - 0 ps or more
     - +27.9, +242.5 and +886.7 ps on lclk, mclk and hclk (p06)
   * - Setup and hold, routed and extracted, func and shift modes
     - 0 ps or more at SS and FF
     - Setup +33.8 ps, hold +10.4 ps, the worst of both modes at SS, TT and
       FF (s09). Paths through the register files are estimates.
   * - Router violations
     - 0
     - 0 (r05)
   * - Offsets on the routed tree
     - Within 15 ps of 21, 20, 0 and 20 ps at SS, TT and FF, and at least
       5 ps inside that window
     - Worst miss 6.4 ps, least margin 8.6 ps (r05, table in Clock trees and
       scheduled offsets)
   * - Insertion delay and skew per clock
     - 350 ps and 80 ps at most
     - Insertion 214.8, 192.8 and 91.1 ps at SS on lclk, mclk and hclk, skew
       at most 21.1 ps at any corner (r05)
   * - Gray pointer spread
     - Under 470 ps
     - At most 66.0 ps, drain_wr_gray at SS (r05)
   * - Hold-buffer area
     - Under 10% of cell area
     - 4.64% (r05)
   * - SLVT share
     - 25% of cells at most
     - 1.84% (r05)
   * - Power in the workload
     - Macros 26.8 mW
     - 144.2 mW at TT (s09), an estimate. The macros take 119.9 mW of it by
       their typical-only Liberty views, well above the specified 26.8 mW.
       The IR analysis of s09 drew the Liberty figure too (7.85 mW for each
       flit-store macro and 6.35 mW for each staging or enable macro, against
       2 and 1.2 mW), so its drop counts more macro power than the
       specification asks.
   * - Static IR drop, VDD and VSS
     - 3% at most
     - 2.21% on both (s09), an estimate for the same reason
   * - lclk_beats_per_mille, mclk_lines_per_mille, first_line_lclk_cycles
     - 1000, 1000, 8 at most
     - 1000, 1000 and 4 (s09, workload and dense runs). The worst shapes are
       a write with its data in the last beat, full or partial. Spaced
       full-line writes give 2, and four reads in the last beat give 3. The
       probe agrees on all 50 measured flits.
   * - Message and cycle models
     - No violation, no deadlock
     - No error, liveness proved (``make model``, figures in the document
       Hazard protocol models)
   * - Sign-off
     - SIGNOFF PASS in both modes at both corners
     - SIGNOFF PASS, 28 checks, with the die-area goal (s09)
