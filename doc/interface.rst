Damavand-FUP interface
======================

Damavand-FUP takes 256-byte request flits from the CXL link layer on lclk and
sends one DDR5 command per mclk cycle to the memory controller. This document
specifies what you see at the ports and registers. It gives every rule that a
testbench needs, including the outcome, or the freedom left, wherever two
requests meet on one line or one resource. The internal structure is in the
design plan.

This document describes release 2.0 with three fixes at the ports: at the
link port after lrst_n, in the MERGES counter, and in the room that the lookup
needs before it holds a request back. Its base layers carry the
read-modify-write command (RMW) and its enable, CTRL bit RMW_EN, which release
1.2 added to release 1.1 in metal alone. Section Revisions gives what the
earlier releases do differently.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - lclk
     - in
     - Link clock, 1.0625 GHz (941 ps), north edge
   * - lrst_n
     - in
     - Link reset, active low, asynchronous to lclk, north edge
   * - mclk
     - in
     - Memory clock, 800 MHz (1250 ps), asynchronous to lclk, south edge
   * - mrst_n
     - in
     - Memory reset, active low, asynchronous to mclk, south edge
   * - hclk
     - in
     - Fabric clock, 250 MHz (4000 ps), asynchronous to both, west edge
   * - ahb_hresetn
     - in
     - AHB-Lite reset, active low, asserted and released synchronously to hclk

Every clock must run while a reset is asserted and until both request paths
have left reset. lclk and mclk must not stop. hclk may stop while the AHB-Lite
bus is idle and SNAP reads BUSY low. lrst_n and mrst_n take full effect at any phase of the clocks,
down to the shortest pulse that section Resets gives. ahb_hresetn takes full
effect when it is low at one rising edge of hclk.

Link layer port (lk\_, lclk)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - lk_flit_valid
     - 1
     - in
     - A beat is offered
   * - lk_flit_ready
     - 1
     - out
     - The block takes the offered beat
   * - lk_flit_data
     - 512
     - in
     - Beat data
   * - lk_flit_last
     - 1
     - in
     - Marks the fourth beat of a flit
   * - lk_credit_return
     - 1
     - out
     - One-cycle pulse that returns one flit credit

A beat transfers in each lclk cycle in which lk_flit_valid and lk_flit_ready
are both high. A flit is four beats in order. Beat b carries slots 4b to 4b+3,
and slot s lies in bits ``128*(s mod 4) + 127`` down to ``128*(s mod 4)`` of
its beat, so slot 0 is in the low bytes of beat 0.

The block keeps its own beat count, so lk_flit_last is checked and not used
for framing. A transfer whose lk_flit_last differs from "this is the fourth
beat" adds one to the FRAMING counter, and the flit is processed as counted.

lk_flit_ready is high in every cycle in which the lclk request path is out of
reset, except after a fall of lrst_n (see Credits). It is low while that path
is in reset and rises in the first cycle after the reset ends. The block never lowers lk_flit_ready for lack of space,
because credits already bound the number of flits in the store.

Credits
~~~~~~~

The link layer starts with 32 credits after lrst_n and spends one for each
flit at its first beat. It must not start a flit with no credit left. The
block returns a credit with one lk_credit_return pulse for each flit, at most
one pulse per cycle:

* in normal operation, after the extractor has taken every slot of the flit
  out of the store (a malformed flit included),
* after a datapath reset that lrst_n did not cause (see Resets), for every
  flit that the block had started to receive and not yet returned.

A credit is never returned for a flit that the block still holds, so the
store (32 flits) never overflows.

The link layer is reset by lrst_n together with the block, also by a pulse
that holds no lclk edge. The block's link logic takes lrst_n at the first lclk
edge after the fall, or at the second if the fall comes too close to the first
(see Resets). lk_flit_ready and lk_credit_return fall at the edge that takes
it. At the first lclk edge after the fall, and at the second when the fall is
taken there, lk_flit_ready can therefore still be high and a credit pulse can
still come, for a flit that lrst_n writes off. From the third lclk edge after
the fall lk_flit_ready is low until the request path leaves reset, at least 8
lclk cycles later and no earlier than the 13th lclk edge after lrst_n rises,
and no credit pulse comes until the block has received a flit again.

After lrst_n the link layer must therefore ignore lk_flit_ready and
lk_credit_return at the first two lclk edges after the fall. It starts its
first flit only once it has seen lk_flit_ready high at the third edge or
later. It may offer that first beat while lk_flit_ready is still low, and the
beat transfers at the first edge at which lk_flit_ready is high.

Flit format
-----------

Slot 0 is the flit header. Slots 1 to 15 are generic slots, each of one kind
that the header gives.

.. list-table:: Flit header (slot 0)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - format
     - 4'h1 for a request flit
   * - 4s+3:4s
     - kind[s]
     - Kind of slot s, for s = 1 to 15 (bits 63:4)
   * - 127:64
     - reserved
     - Ignored

.. list-table:: Slot kinds
   :header-rows: 1

   * - Code
     - Kind
     - Contents
   * - 0
     - EMPTY
     - Ignored
   * - 1
     - REQ
     - Read header
   * - 2
     - RWD
     - Full-line write header, followed by four DATA slots
   * - 3
     - RWDP
     - Partial write header, followed by one BE slot and four DATA slots
   * - 4
     - BE
     - Byte-enable field of the RWDP before it
   * - 5
     - DATA
     - 16 bytes of write data
   * - 6 to 15
     - reserved
     - Makes the flit malformed

.. list-table:: Header slot (REQ, RWD, RWDP)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - addr
     - Line address, host address bits 51:6
   * - 61:46
     - tag
     - Request tag, returned with the command
   * - 127:62
     - reserved
     - Ignored

A BE slot carries the 64 byte enables of its line in bits 63:0 (bit i enables
byte i). Bits 127:64 are ignored. An RWD enables all 64 bytes.

The j-th DATA slot of a write (j = 0 to 3) carries line bytes 16j to 16j+15,
with byte 16j+i in bits 8i+7:8i of the slot.

Well-formed flits
~~~~~~~~~~~~~~~~~

A flit is well formed when its header meets every rule below. The rules read
slot 0 alone, so the block decides before it issues any request of the flit.

1. format is 4'h1.
2. No slot has a reserved kind.
3. An RWD in slot s has DATA in slots s+1 to s+4, so s is at most 11.
4. An RWDP in slot s has BE in slot s+1 and DATA in slots s+2 to s+5, so s is
   at most 10.
5. Every BE and DATA slot belongs to a write by rules 3 and 4.

A malformed flit is discarded whole. It issues no command, its credit is
returned as for any other flit, and the MALFORMED counter adds one. A flit
carries at most 15 requests and at most three writes.

Requests are taken in slot order, and slot order across flits is the order in
which the flits arrived. The rest of this document calls this request order.

Memory controller port (mc\_, mclk)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - mc_cmd_valid
     - 1
     - out
     - A command is offered
   * - mc_cmd_ready
     - 1
     - in
     - The memory controller takes the command
   * - mc_cmd_kind
     - 3
     - out
     - Command kind
   * - mc_cmd_addr
     - 46
     - out
     - Line address
   * - mc_cmd_tag
     - 16
     - out
     - Request tag
   * - mc_wdata
     - 512
     - out
     - Line data, byte i in bits 8i+7:8i
   * - mc_wmask
     - 64
     - out
     - Byte i is written when bit i is set

A command transfers in each mclk cycle in which mc_cmd_valid and mc_cmd_ready
are both high. While mc_cmd_valid is high and mc_cmd_ready is low, every mc\_
output holds its value. The block can send one command in every mclk cycle.

.. list-table:: Command kinds (mc_cmd_kind)
   :header-rows: 1

   * - Code
     - Name
     - Sent for
     - mc_cmd_tag
     - mc_wdata, mc_wmask
   * - 1
     - RD
     - A read
     - The read's
     - Zero
   * - 2
     - WR
     - A line write with all 64 enables set (BL16)
     - Tag of the write that allocated the line write
     - Line data, all ones
   * - 3
     - WRC_LO
     - A line write whose bytes 0 to 31 are all enabled and 32 to 63 none
       (burst chop), when CTRL.BC8_EN is 1
     - As WR
     - Line data, enables
   * - 4
     - WRC_HI
     - As WRC_LO, for bytes 32 to 63
     - As WR
     - Line data, enables
   * - 5
     - WRM
     - Any other line write (masked write), when CTRL.RMW_EN is 0
     - As WR
     - Line data, enables
   * - 6
     - CMP
     - A write merged into an earlier write's line write
     - The merged write's
     - Zero
   * - 7
     - RMW
     - A line write that would go out as WRM, when CTRL.RMW_EN is 1. The
       memory controller reads the line, merges the enabled bytes and
       writes the line back whole.
     - As WR
     - Line data, enables

Code 0 is never sent, and release 1.1 never sends code 7 either, because it
has no RMW_EN. RMW_EN changes only the code. An RMW carries the tag, address,
data and enables that the same line write would carry as WRM, and every other
kind is sent as with RMW_EN at 0. mc_wdata carries all 64 bytes of
the line for every line write. Bytes whose enable is clear carry no defined
value.

The kind of a command is fixed when the burst builder classifies it, ahead of
the mc\_ output registers. A command held at the port with
mc_cmd_ready low therefore keeps its code when CTRL changes. At most two
classified commands wait behind the mc\_ output registers.

Line writes and merges
~~~~~~~~~~~~~~~~~~~~~~

Writes of one flit to one line, with no read to that line between them in
request order, are merged into one line write. The first of them gives the
line write's tag. Its enables are the OR of all their enables, and each
enabled byte carries the data of the last write in request order that
enables it. Every later write of the group is sent as CMP with its own tag,
after the line write. Writes to one line in different flits are never merged.

A read between two writes of one flit to one line ends the group, so the
second write starts a line write of its own.

Ordering
~~~~~~~~

For requests to one line, the commands keep request order with these
outcomes:

* A RD is sent after the line write of every earlier write to its line, and
  before the line write of every later write to its line. Memory therefore
  returns exactly the data of the writes ahead of the read.
* Line writes to one line are sent in request order.
* A CMP is sent after its line write. It is otherwise free against later
  commands of its line.

The order between two reads of one line with no write between them is free.
The order between commands for different lines is free. Every request gives
exactly one command: a RD for a read, a line write or a CMP for a write.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

When no earlier flit is still being worked on, the first command of a flit
(its first line, for a flit that starts with a write) enters the crossing to
mclk at most 8 lclk cycles after the flit's last beat transfers. The count
runs from the lclk edge at which the last beat transfers to the lclk edge that
writes the command into the crossing's command FIFO. The command then appears
at mc\_ at most 6 mclk cycles after that write.

Verification also needs the depth of the crossing. From an idle crossing (no
earlier command in it and mc_cmd_valid low), the mc\_ output registers load a
command at the third mclk edge after the edge that captures its write pointer,
which is the first mclk edge after the write. The testbench takes this depth
as ``+crossing_edges=3``.

With full-line writes in every flit (three per flit) and mc_cmd_ready held
high, the block takes one beat in every lclk cycle, and sends one line in
every mclk cycle while lines are queued for mclk.

Pass-through port (rr\_, mclk)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - rr_in_data
     - 544
     - in
     - Read-return bus from the memory controller, south edge
   * - rr_out_data
     - 544
     - out
     - The same bus, two mclk cycles later, north edge

rr_out_data equals rr_in_data delayed by exactly two mclk cycles. The two
stages have no reset, so the bus passes through during and after every reset,
including in the first mclk cycle after mrst_n ends.

Scan port (scan\_)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - scan_en
     - 1
     - in
     - Shift enable, 0 in functional use
   * - scan_in
     - 16
     - in
     - Chain inputs
   * - scan_out
     - 16
     - out
     - Chain outputs

In the RTL scan_out is tied low and scan_en and scan_in are unused. The chains
are stitched in the layout. In functional use scan_en must be held at 0.

AHB-Lite port (ahb\_, hclk)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ahb_hresetn
     - 1
     - in
     - Reset of the register block
   * - ahb_hsel
     - 1
     - in
     - Slave select
   * - ahb_haddr
     - 12
     - in
     - Byte address
   * - ahb_htrans
     - 2
     - in
     - IDLE, BUSY, NONSEQ or SEQ
   * - ahb_hwrite
     - 1
     - in
     - Write
   * - ahb_hsize
     - 3
     - in
     - Transfer size
   * - ahb_hwdata
     - 32
     - in
     - Write data, in the data phase
   * - ahb_hready
     - 1
     - in
     - The previous transfer has ended
   * - ahb_hreadyout
     - 1
     - out
     - The slave ends the current data phase
   * - ahb_hresp
     - 1
     - out
     - 1 for ERROR
   * - ahb_hrdata
     - 32
     - out
     - Read data

The slave follows AHB-Lite. It answers every transfer with zero wait states,
so ahb_hreadyout is low only in the first cycle of an ERROR response. A
transfer starts when ahb_hsel, ahb_hready and ahb_htrans (NONSEQ or SEQ) are
high together. IDLE and BUSY transfers get an OKAY response with no effect.

A transfer gets a two-cycle ERROR response, with no effect, when any of these
holds:

* ahb_hsize is not 3'b010 (word), or ahb_haddr[1:0] is not 0,
* the address is not in the register map,
* the register belongs to a clock domain whose request path is in reset
  (the Domain column below).

A write to a read-only register has no effect and gets OKAY. From the first
hclk edge at which ahb_hresetn is low until it is released, ahb_hreadyout is
high and ahb_hresp is low. Because
ahb_hresetn resets the register block directly, a transfer in the first hclk
cycle after its release is served normally.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x46555003
     - Block identifier. Bits 7:0 are the revision, 0x03 in release 2.0
       (section Revisions).
   * - 0x004
     - CTRL
     - RW
     - mclk
     - 0x00000001
     - Bit 0 BC8_EN: send half-line writes as WRC_LO or WRC_HI. Bit 1
       RMW_EN: send line writes that would go out as WRM as RMW. Other bits
       read 0. RMW_EN exists from revision 0x02 on.
   * - 0x008
     - SNAP
     - RW
     - lclk, mclk
     - 0x00000000
     - A write of any value takes a snapshot of every counter. Reads give
       bit 0 BUSY, high until the snapshot is in the counter registers.
   * - 0x00C
     - STATUS
     - RO
     - hclk
     - 0x00000000
     - Bit 0 LCLK_IN_RESET, bit 1 MCLK_IN_RESET (each request path in reset
       now, through a synchronizer), bit 2 SNAP_BUSY
   * - 0x010
     - FLITS
     - RO
     - lclk
     - 0
     - Flits received, malformed ones included. The rest of a flit cut by
       mrst_n is not counted.
   * - 0x014
     - MALFORMED
     - RO
     - lclk
     - 0
     - Malformed flits discarded
   * - 0x018
     - FRAMING
     - RO
     - lclk
     - 0
     - Beats whose lk_flit_last disagreed with the beat count
   * - 0x01C
     - READS
     - RO
     - lclk
     - 0
     - Reads looked up
   * - 0x020
     - WRITES
     - RO
     - lclk
     - 0
     - Writes looked up
   * - 0x024
     - MERGES
     - RO
     - lclk
     - 0
     - Writes merged into a line write
   * - 0x028
     - STALLS
     - RO
     - lclk
     - 0
     - lclk cycles in which a request waited for the lookup
   * - 0x02C
     - CMD_RD
     - RO
     - mclk
     - 0
     - RD commands sent
   * - 0x030
     - CMD_WR
     - RO
     - mclk
     - 0
     - WR commands sent
   * - 0x034
     - CMD_WRC
     - RO
     - mclk
     - 0
     - WRC_LO and WRC_HI commands sent
   * - 0x038
     - CMD_WRM
     - RO
     - mclk
     - 0
     - WRM and RMW commands sent
   * - 0x03C
     - CMD_CMP
     - RO
     - mclk
     - 0
     - CMP commands sent
   * - 0x040
     - READY_STALLS
     - RO
     - mclk
     - 0
     - mclk cycles with mc_cmd_valid high and mc_cmd_ready low

The counters are 32 bits wide and wrap. Each counts in its own domain and is
cleared by that domain's request-path reset. The registers from 0x010 on show
the values of the last snapshot: the lclk counters are copied in one lclk
cycle and the mclk counters in one mclk cycle, so each group is consistent in
itself. ahb_hresetn clears them. A snapshot takes at most 16 hclk cycles. A
write to SNAP while BUSY is high starts no second snapshot.

STALLS adds one for each lclk cycle in which the lookup holds back a request
that reaches it, whether one or both requests of the cycle wait. The requests
of a beat reach the lookup in pairs in slot order, the first and second header
of the beat together, then the third and fourth. A write header is always the
last header of its beat, and slot 0 is not a request. The lookup holds a
request back in these cases only:

* The pair is a read and then a write to the same line. The write waits
  exactly one cycle, also when the read goes on, unless a case below holds it
  longer.
* A write is to a line that has a read waiting behind an earlier line write.
  The write waits until that read has gone to the memory side.
* The block is short of room, because 40 lines are pending, or 24 requests
  wait in the issue list (looked up, given a command and not yet written into
  the crossing's 16-command FIFO), or 15 of those waiting requests are reads
  and CMPs, or 15 reads wait behind pending lines. Both requests then wait.

A line is pending from the arrival of a write to it until shortly after the
burst builder has read its line write's data, which can be up to two commands
before that line write is sent at mc\_. A read to a pending line waits. A
later read is queued behind the line write, so the order is kept. You can
therefore count STALLS from the flits alone over traffic that starts with the
block idle (every credit returned and every command sent), in which no read
goes to a line written since then, fewer than 40 writes arrive, fewer than 24
requests ever lack a command at mc\_, and fewer than 15 of those are reads or
writes sent as CMP. STALLS then adds exactly the number of read-write pairs of
one line. In other traffic the wait depends on the crossing's timing, and
STALLS lies between that number and the number of lclk cycles.

A CTRL write takes effect on the memory side within 8 mclk cycles, for both
bits. Each bit takes effect on its own. A command classified in that window
may use either value. A read of CTRL whose address phase falls in the data
phase of a CTRL write returns the value being written, for bit 1 as for bit 0.

After a request-path reset on the memory side, the memory side takes BC8_EN
from the register block again within 8 mclk cycles of the reset's end, and
uses BC8_EN = 1 until then. A request-path reset does not clear the
memory-side copy of RMW_EN, which follows the register bit at all times. When
RMW_EN is 1, the first partial line write after an lrst_n or mrst_n pulse (one
that would otherwise go out as WRM) therefore goes out as RMW, like every
later one. Only ahb_hresetn clears RMW_EN. It takes the register bit to 0 at
one hclk edge while it is low, and the memory side follows within 8 mclk
cycles of that edge. BC8_EN returns to 1 on the memory side within 8 mclk
cycles of that edge too.

Revisions
~~~~~~~~~

ID bits 31:8 read 0x465550 in every release, and bits 7:0 give the revision.
From release 2.0 on, each revision bit is driven by a tie cell of its own, so
that a later fix made in metal alone can change the revision by moving one
connection per bit.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - CTRL bit 1
     - Codes sent
     - CMD_WRM counts
   * - 1.0 and 1.1
     - 0x46555001
     - Reads 0, and a write to it has no effect
     - 1 to 6
     - WRM
   * - 1.2
     - 0x46555002
     - RMW_EN
     - 1 to 7
     - WRM and RMW
   * - 2.0
     - 0x46555003
     - RMW_EN
     - 1 to 7
     - WRM and RMW

Releases 1.2 and 2.0 behave alike at every port and register but ID. Release
1.2 builds RMW_EN and the RMW code from spare cells on the layout of release
1.1, and release 2.0 builds them into its base layers.

Release 2.0 as first built (commit d117475) differs from this document at three
points, and reads the same ID. After lrst_n its lk_flit_ready and
lk_credit_return can still act on the state before the reset up to the
second lclk edge after the one that takes the fall, one edge later than
section Credits gives, also when lk_flit_ready was already low. A link layer
that ignores only the first two edges can then start a flit into link logic
in reset, or take one credit too many. In a snapshot its MERGES can count a
merged write that WRITES does not count yet. Its lookup holds both requests
back once 15 requests wait in its issue list, whatever their kind, so with
mc_cmd_ready low its table of 40 lines never fills and STALLS counts cycles
that section Registers does not.

RMW_EN exists from revision 0x02 on, and every later revision keeps it.
Software must therefore test for a revision of at least 0x02 before it relies
on RMW_EN, never for 0x02 exactly. A test for 0x02 alone leaves RMW_EN at 0 on
release 2.0, and on a channel without a data mask every partial line then goes
out as WRM.

Resets
------

Each reset alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Request path (lclk and mclk)
     - Link credits
     - Command in mid-handshake at mc\_
     - Register access in flight
   * - lrst_n
     - Reset in both domains: flit store, lookup table, queues and staging
       are emptied, and counters cleared
     - The link layer is reset with the block and starts again with 32
       credits, and no credit is returned for the lost flits
     - mc_cmd_valid falls, and the command is dropped
     - Not affected. An access to a register of a domain whose request path
       is in reset gets ERROR (Registers, Domain column)
   * - mrst_n
     - As for lrst_n
     - Every flit that the block had started to receive and not returned
       is returned, one pulse per cycle, from the first cycle in which the
       lclk request path is out of reset. A train of returns cut by a second
       mrst_n goes on after it, and one pulse of it can come in the first
       lclk cycle of that reset. Beats of a flit that was in transfer when
       the reset came are taken and dropped through its fourth beat, so the
       next flit is framed correctly
     - mc_cmd_valid falls, and the command is dropped
     - As for lrst_n
   * - ahb_hresetn
     - Not affected
     - Not affected
     - Not affected
     - The transfer ends. Registers return to their reset values, and a
       snapshot in progress is abandoned. CTRL returns to its reset value on
       the memory side too, for RMW_EN within 8 mclk cycles
     
A request-path reset lasts at least 8 cycles of each request-path clock,
whatever the width of the pulse. While it lasts, lk_flit_ready and
mc_cmd_valid are low, so no beat or command transfers in any of its cycles.

lrst_n and mrst_n are asynchronous. Each one sets a reset synchronizer in its
own clock domain as soon as it falls, and the synchronizer releases the reset
two rising edges of that clock after the pin rises. A low pulse of at least
100 ps therefore takes full effect, even if it holds no clock edge. A shorter
pulse has no defined effect, so both pins must be free of glitches. The logic
of the domain takes the reset at the first rising edge after the fall, or at
the second if the fall comes too close to the first, and the other domain
takes it through one more synchronizer. The reset reaches the ports as
follows:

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

A beat that transfers before the reset reaches lk_flit_ready is lost with
the rest of the request path, and its flit's credit is returned as the Credits
section says (not after lrst_n, which resets the link layer's credits too). A
command that the memory controller takes before the reset reaches
mc_cmd_valid has been sent, and no command for a request that the reset
dropped appears after the request path leaves reset. Both request paths leave
reset within 16 lclk cycles of each other, and the requests that the block
takes after the reset are served as from a fresh start. After mrst_n alone,
lk_flit_ready rises by the 27th lclk edge after mrst_n rises. rr_out_data
keeps following rr_in_data throughout.

When lrst_n and mrst_n overlap, each keeps its own effect. No credit is
returned for a flit that the block holds when lrst_n falls, and the ports open
once the later reset ends.
