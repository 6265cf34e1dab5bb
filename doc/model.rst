Hazard protocol models
======================

The pending-line protocol of the hazard tracker (fup_hazard) is checked with
two Murphi models, which follow its rules as built except at the two points
under Open points. The message model
(model/fup_messages.m) treats every unit as an independent agent that
exchanges messages, so it explores every order in which lookups, staging,
releases, commands and drains can happen. The cycle model
(model/fup_lookup.m) follows the lclk lookup pipeline cycle by cycle, with
the request window, the stalls, the registered drain and the same-cycle
bypasses of the design plan (sections Hazard tracking, Commands, and Pipeline
and latency). Both check the
outcomes that the interface specification requires (sections Line writes and
merges, and Ordering).

Running the models
------------------

You need Rumur (Debian package ``rumur``). Run::

   make model

The target is defined in mk/model.mk. It generates each verifier with
``rumur --threads 4 --deadlock-detection stuttering``, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it in build/model/, where the full output
of each run is kept as NAME.log. A model fails when the verifier reports an
error or runs past 300 seconds (MODEL_TIME_LIMIT). The target is not part of
CI.

Message model
-------------

A request is looked up as one atomic step, in request order. Its kind (read
or write), line, flit boundary and the mark of the flit's last write are
chosen freely within the flit limits below. The model holds the pending-line
table, the wait queue, the issue list, an in-order queue of data still to be
staged, the command FIFO, the drain FIFO and a memory that applies each line
write. Staging, issue-list release, wait-queue release, command sending and
drains are separate rules, so each can lag behind the lookup. Staging can
fall up to two writes behind, which is more than the design allows.

A message that its receiver does not expect stops the model with an error:

* a drain for an entry that is not ISSUED,
* a line write sent for an entry that is not ISSUED,
* data staged into a row whose entry is not OPEN, or is OPEN for another line
  write,
* a line write released for an entry that it does not own,
* a merge into an entry of an earlier flit.

The lookup applies the plan's rules one request at a time. A write stalls
while a read of its line waits in the queue, and a request stalls when it
needs a free entry, a queue place or an issue-list place that is not there.

Cycle model
-----------

Each firing of an lclk rule is one lclk cycle. In that cycle the two request
registers are looked up against every entry and against each other, with
merge or allocation, the free-entry pick from registered state, closing by a
read or by the flit's last write, the issue-list release, the wait-queue
release (which has priority for the single command FIFO write), staging of
the data registered in the previous cycle, the pending-data counter and the
drain register. The lclk rules differ only in the headers that enter the next
window. The memory side (command sending and the drain push) is a separate
rule, so it runs at any rate against lclk, and the drain FIFO can be popped in
any lclk cycle.

The model has the stalls and bypasses of the design and no others, except
the room test of the address list (see Open points):

* A window is looked up only with at least one FREE entry, two free wait-queue
  places and two free issue-list places, all from registered counts. This
  holds for a single header and for a write that would merge.
* A write whose line has a read in the registered wait queue is not taken. It
  is looked up again in the cycle after that read entered the command FIFO.
* A write behind a read of its own line in one pair is not taken, whether or
  not the read waits. In the next cycle a read that waits stalls it as
  above.
* The second request is never taken without the first (partial take). The
  data of the first request and the data carried from the previous window
  are still staged, and the next window starts at the second header.
* Drains are registered. An entry popped in cycle c no longer hits a lookup
  in c+1, is freed at the end of c+1 and can be allocated from c+2.
* A waiting read is released from its registered mask, where the design
  holds the index of one entry (see Open points). When the pop in cycle c
  empties its mask, it leaves the queue in c+2.

Windows follow the slot layout of the interface specification. A write
header and its four data slots never fit into one beat, so the last data slot
of every write lies in a later window, which carries it. That window is
either a data-only window or one that also holds the next headers, and the
carried data is staged one cycle after that window is taken. A window holds
at most one write header, always as its last header, so the model presents
only a single header, two reads, or a read followed by a write. The beats can
pause between any two windows.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Cycle model
     - Design
   * - Lines
     - 2
     - 2
     - any
   * - Pending-line entries
     - 3
     - 3
     - 40 to 64
   * - Wait queue places
     - 2
     - 3
     - 16
   * - Issue list places
     - 4
     - 4
     - PENDING_LINES - 15 records (25 to 49), and 16 places in the address
       list for reads and CMPs
   * - Command FIFO, drain FIFO
     - 2, 2
     - 2, 2
     - 16, 16
   * - Drain register
     - none
     - one entry
     - one entry
   * - Staging queue
     - 2
     - one register
     - one register
   * - Requests in one run
     - 6
     - 5
     - unbounded
   * - Requests, writes per flit
     - 3, 2
     - 3, 2
     - 15, 3

The cycle model has three queue places because a window needs two free
places. With two places a single waiting read holds the extractor, so no
lookup can meet a waiting read. The cycle model declares the two lines as a
scalarset, so that Rumur's symmetry reduction merges states that differ only
by swapping the lines. Once every
request of a run has given its command and the block is idle, both models
start again from reset, so the state graph has no dead end of its own.

The flit limits keep the model's sizes in the same relation to the flit as
the design's sizes. The rules behind them are derived under Counterexamples.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Every staged write lands in an OPEN entry allocated for its own line
       write. At most one entry per line takes merges, and only writes of the
       current flit merge. An ISSUED entry is closed and has no pending data.
       Every wait mask names only pending entries.
   * - Data
     - Memory holds, per line, the number of the last write applied. A read
       must see exactly the last write before it in request order. A line
       write must carry the data of the last write merged into it.
   * - Order
     - Line writes of one line are sent in request order, and a CMP only
       after its line write. Every request gives exactly one command.
   * - Deadlock
     - Rumur's stuttering deadlock detection (no rule leads to another state)
       and the liveness property that, from every state, a state is
       reachable in which every request of the run has given its command.

Results
-------

Both models pass at the sizes above. The figures come from two runs of
``make model`` on 4 threads, on a shared machine, so the times vary.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - fup_messages
     - 3,006,105
     - 8,342,040
     - 68 to 78 s
     - No error, liveness proved
   * - fup_lookup
     - 355,876
     - 1,763,097
     - 75 to 83 s
     - No error, liveness proved

The cycle model explores its states in about 12 seconds and spends the rest
proving the liveness property, which Rumur does on one thread.

The sizes were probed with copies of the cycle model that differ from the
sizes above only as stated. Each was generated, compiled and run as
``make model`` does.

.. list-table::
   :header-rows: 1

   * - Change
     - States
     - Result
   * - 2 entries
     - 177,365
     - No error, liveness proved
   * - 2 entries, three writes per flit
     - 1,076
     - Deadlock
   * - 3 entries, three writes per flit
     - 392,835
     - No error, liveness proved
   * - 3 issue-list places
     - 792
     - Deadlock
   * - 2 wait-queue places
     - 301,325
     - No error, liveness proved, but no lookup meets a waiting read

Three entries are therefore enough for three writes per flit, and four
issue-list places are the fewest at which the model passes.

To confirm that the properties catch real faults, each of these rules was
weakened in a copy of a model, and the copy failed as expected.

.. list-table::
   :header-rows: 1

   * - Weakened rule
     - Model
     - Reported
   * - No stall of a write behind a waiting read of its line
     - messages, cycle
     - read does not see exactly the writes before it
   * - Line write released without waiting for its pending data
     - messages, cycle
     - invariant "issued entries are complete"
   * - A write taken in one pair with a read of its line
     - cycle
     - read does not see exactly the writes before it

Two further copies relaxed a stall and still passed. In the first, a write
was held behind a read of its line in one pair only when the read waits
(362,365 states). In the second, a write stalled only on waiting reads whose
mask is not yet empty, so that it was looked up in the cycle that the read
left the queue (357,256 states). The waiting read still enters the command
FIFO ahead of every issue-list release, and the line write of the new write
can only follow it. The one-cycle hold of a same-line pair keeps take
independent of the table compares, and the delay behind a waiting read is a
second guard. Neither is needed for the properties.

Counterexamples
---------------

The built rules produced no counterexample at the sizes above. Smaller sizes
and weakened rules gave the traces below. The two deadlocks do not break a
rule of the design at its sizes, but each gives a sizing rule that the
specification must state, because a smaller table or issue list would
deadlock in silicon. Cycle 1 is the cycle that loads the first window.

Issue list too short for one flit
   Cycle model with three issue-list places. One flit carries W1 to line A
   (not its last write), R to line B, and W2 to line B (its last write). W1
   allocates in cycle 2, its data is staged from a data-only window, and R
   goes to the issue list as RD in cycle 4. The list then holds two
   commands, so from cycle 5 on the room rule holds W2. The list head is
   W1's line write, which completes only when its entry is closed, and only
   W2 can close it. The rule that an issue list which cannot take two more
   commands stalls the extractor, together with in-order release, needs an
   issue list of at least two places more than the commands that one flit
   can queue ahead of its last write header. A flit can carry a first write,
   at most five reads and its last write, so the design needs 8 records and
   has at least 25. The address list, which the model does not hold, needs 7
   places for the five reads and has 16.

Table too small for three writes in one flit
   Cycle model with two entries and three writes per flit. One flit carries
   W1 to line A, W2 to line B and W3 to line A (its last write). W1
   allocates in cycle 2 and W2 in cycle 4, which leaves no FREE entry, so
   the room rule holds W3 from cycle 5 on, although W3 would merge. The two
   OPEN entries close only when W3 is looked up. The table therefore needs
   at least one entry more than the OPEN entries that one flit can hold
   before its last write header (two), so PENDING_LINES must be at least 3.
   The accepted range of 40 to 64 meets it.

Write overtaking a waiting read
   Cycle model without the stall behind a waiting read. Flit 1 carries W1
   to line A, then R to line A and W2 to line B as one pair (W2 is its last
   write). R waits on W1's entry and closes it. In flit 2, W3 to line A finds
   no mergeable entry and allocates a second one. Its line write reaches
   memory before W1's entry drains and R leaves the queue, so R returns W3's
   data. The message model reports the same error.

Read and write to one line in one pair
   Cycle model without the same-line hold. Flit 1 carries two reads of line
   A, flit 2 carries W1 to line A, and then R and W2 to line A as one pair
   (W2 is its last write). R waits on W1's entry and closes it, W2 is looked
   up in the same cycle and allocates a second entry, and its line write
   overtakes R.

Rules the models settled
------------------------

* A window never holds two write headers, and a write header is always the
  last header of its window, because a write and its data slots span two
  beats. One free-entry pick is enough, and a window needs one FREE entry.
* The pending-data counter stays within 0 to 2 only when the increment of a
  lookup and the decrement of the staging writer in the same cycle are added
  together. Applied one after the other, a third merged write would overflow
  a counter of that width for an instant.
* A waiting read is released from registered state, in the cycle after the
  drain of the last entry that it waits on. A copy of the cycle model that
  releases it in the cycle in which that entry is freed, one cycle earlier,
  also passed (353,806 states).
* The write stall compares against the registered wait queue, which still
  holds a read that leaves in the same cycle.

Testbench cases
---------------

The top-level testbench replays these request sequences in its ``cases`` run
(lines A and B, full-line writes). Each must end with exactly one command per
request. The order is checked only where the interface specification fixes
it, that is between commands of one line.

.. list-table::
   :header-rows: 1

   * - Case
     - Flits
     - Expected commands
     - Counterexample
   * - Issue list ahead of the last write
     - One flit: W1 A, five reads to lines with no pending write, W2 A (last
       write)
     - WR A with W2's data, five RD, CMP W2 after the WR
     - Issue list too short for one flit
   * - Three writes in one flit
     - One flit: W1 A, W2 B, W3 A
     - WR A with W3's data, WR B, CMP W3 after WR A
     - Table too small for three writes in one flit
   * - Read then write to a pending line in one window
     - Flit 1: W0 A. Flit 2: R A and W1 A in one beat
     - WR A (W0), RD A, WR A (W1), with the RD returning W0's data
     - Write overtaking a waiting read (W1 meets R in the wait queue in the
       cycle after the same-line hold)
   * - Read between two writes of one flit
     - One flit: W1 A, R A, W2 A, with R and W2 in one window
     - WR A (W1), RD A, WR A (W2)
     - Read and write to one line in one pair

What the models leave out
-------------------------

* Byte enables and partial writes. A row or line holds the number of the
  last write applied, so the merging of enables and the choice among WR,
  WRC_LO, WRC_HI, WRM and RMW are not checked.
* The first data slots of a write, which are staged one cycle after its
  lookup. Only the last data slot, which releases the line write, is
  modelled.
* Resets, credits, malformed flits and the AHB-Lite registers.
* The clock crossings themselves. A command or drain is visible to the other
  side as soon as it is written, and the memory side sends one command per
  step with mc_cmd_ready always high.
* The order between reads released from the wait queue, which is free. The
  design places a read at the lowest free place and releases the lowest
  ready place. The cycle model keeps the queue in arrival order and releases
  the oldest ready read.
* Runs longer than six requests (messages) or five requests (cycle), more
  than two lines, and flits of more than three requests or two writes.

Open points
-----------

The design differs from the models at two points, and the models have not
been changed or run for them. Their argument does not cover the design at
these points:

* The design keeps two lists in the same order. Every command in the issue
  list takes a record, and reads and CMPs also take a place in the address
  list. The room test holds a pair when either list is short of two places.
  The models hold one issue list, which stands for the records. The address
  list's room test and the order between the two lists are not modelled, and
  the argument that the address list cannot deadlock the lookup rests only on
  the slot count in the design plan (section Stalls).
* A waiting read keeps the index of the newest entry of its line and waits
  until that one entry drains. The models keep a mask of every entry that the
  read hit and release it when the mask is empty. The two agree only while
  the entries of one line drain in request order. The models check that line
  writes of one line are sent in request order (property Order), and their
  drain FIFO keeps the order of sending, but no model checks the index
  scheme itself.
