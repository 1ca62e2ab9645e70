Sculpin-MCE interface
=====================

Sculpin-MCE is the egress mirror copy engine of one egress pipe. This page
specifies what you see at its ports and registers, with every number that a
testbench needs. The architecture and its derivations are in
:doc:`plan`.

All traffic ports are sampled and driven on the rising edge of ``clk``
(1111 ps). Fields of the four lanes or banks are packed, with lane or bank
``n`` in slice ``n`` (for example ``lane_ptr[15*n +: 15]``). Every traffic
input and output is registered at the pin, except ``desc_ready`` (see
Descriptors). Cycle numbers below count rising edges of ``clk``. "At the pins
in cycle t" means the value that the engine samples at the end of cycle t, or
drives during cycle t.

Pointers
--------

A buffer pointer is 15 bits. Bits [14:13] select the bank and bits [12:0]
the cell in the bank. Within a bank, bits [1:0] select the counter sub-bank,
bits [12:6] the 64-bit counter word and bits [5:2] the 4-bit counter in the
word. Ports that belong to one bank (``enq_*``, ``slot_valid``, ``copy_*``,
``ret_*``) carry the 13-bit in-bank pointer; the bank is the slice.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``lane_valid[3:0]``
     - in
     - clk
     - lane n carries a dequeued cell
   * - ``lane_ptr[59:0]``
     - in
     - clk
     - 15-bit buffer pointer of the cell
   * - ``lane_port[11:0]``
     - in
     - clk
     - 3-bit source port, 0 to 5
   * - ``lane_cell[31:0]``
     - in
     - clk
     - 8-bit cell index in its packet, 0 is the first cell
   * - ``lane_last[3:0]``
     - in
     - clk
     - the cell is the last of its packet
   * - ``lane_mirror[3:0]``
     - in
     - clk
     - the packet asks for a mirror copy (read on the first cell only)
   * - ``lane_session[23:0]``
     - in
     - clk
     - 6-bit mirror session (read on the first cell only)
   * - ``lane_hold``
     - out
     - clk
     - lanes must stop (see Flow control)
   * - ``slot_valid[3:0]``
     - in
     - clk
     - bank n offers an idle read slot
   * - ``enq_valid[3:0]``
     - in
     - clk
     - enqueue update for bank n
   * - ``enq_ptr[51:0]``
     - in
     - clk
     - 13-bit in-bank pointer of the enqueued cell
   * - ``enq_refs[15:0]``
     - in
     - clk
     - 4-bit initial reference count, 1 to 15
   * - ``enq_hold``
     - out
     - clk
     - enqueue updates must stop
   * - ``copy_valid[3:0]``
     - out
     - clk
     - copy read for bank n
   * - ``copy_ptr[51:0]``
     - out
     - clk
     - 13-bit in-bank pointer to read
   * - ``copy_num[47:0]``
     - out
     - clk
     - 12-bit copy number of the read
   * - ``copy_cell[31:0]``
     - out
     - clk
     - 8-bit cell index of the read within its copy
   * - ``ret_valid[3:0]``
     - out
     - clk
     - bank n returns a freed pointer
   * - ``ret_ptr[51:0]``
     - out
     - clk
     - 13-bit in-bank pointer returned
   * - ``desc_valid[1:0]``
     - out
     - clk
     - descriptor 0 and 1 of the beat are valid
   * - ``desc_data[63:0]``
     - out
     - clk
     - descriptor 0 in [31:0], descriptor 1 in [63:32]
   * - ``desc_ready``
     - in
     - clk
     - egress rewrite takes the beat
   * - ``reg_clk``
     - in
     - 
     - register port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - reg_clk
     - access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - reg_clk
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - 32-bit word address
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - reg_clk
     - access ends, high for one cycle
   * - ``reg_err``
     - out
     - reg_clk
     - with ``reg_ack``: the access failed and had no effect
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - with ``reg_ack``: read data, 0 for a write or an error
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - IEEE 1149.1 test access port; ``trst_n`` acts asynchronously
   * - ``tdo``
     - out
     - tck
     - launched on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - static
     - 1 in scan shift
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - clk
     - scan chain ends

Port timing
-----------

Budgets count from the mean clock arrival at the registers. An input budget
is the time after the clock edge by which the chip's driver has settled the
pin (the latest input delay); an output budget is the time before the next
edge that the chip's receiver needs (the latest output delay). Every earliest
delay is 0. The SDC of each mode (``constraints/sculpin_mce_MODE.sdc``) states
them; every port is driven by a BUFx4 and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - func, capture, mbist
     - shift
     - reason
   * - ``lane_*``, ``slot_*``, ``enq_*``, ``desc_ready``, in
     - clk
     - 500 ps
     - 4 ns
     - traffic manager's flops across the channel
   * - ``copy_*``, ``ret_*``, ``lane_hold``, ``enq_hold``, out
     - clk
     - 445 ps
     - 4 ns
     - the buffer manager's capture
   * - ``desc_valid``, ``desc_data``, out
     - clk
     - 555 ps
     - 4 ns
     - the egress queue's capture
   * - ``scan_in``, in
     - clk
     - 500 ps
     - 4 ns
     - the tester or a chip-level test register
   * - ``scan_out``, out
     - clk
     - 100 ps
     - 4 ns
     - see below
   * - ``reg_*``, in and out
     - reg_clk
     - 2 ns
     - 4 ns
     - half of the 4 ns register clock
   * - ``tms``, ``tdi`` in, ``tdo`` out
     - tck
     - 10 ns
     - 10 ns
     - half of the 20 ns TCK period; ``tdo`` counts from the falling edge

``scan_out`` outside shift. In func, capture and mbist each ``scan_out`` shows
the last register of its chain through the chain's exit lockup latch, which
opens in the low phase of ``clk``. It carries no function, and no result of
the engine may be read from it. The chip can rely on it only in this way: it
is settled 100 ps before each rising edge of ``clk``, so that a test register
of the chip next to the pin, clocked by ``clk``, samples it without a timing
fault (for example to observe a capture cycle at speed). Anything further
away must treat it as asynchronous. In shift it carries the chain at the
tester's 100 MHz with a 4 ns budget.

Dequeue lanes
-------------

Each valid lane carries one dequeued cell. The traffic manager promises the
following, and the engine counts a violation of the first two in
``ERRORS`` (the cell is then handled as stated):

* The valid lanes of one cycle carry pointers of different banks. Where two
  valid lanes name one bank, the lower lane is served and the higher lane's
  cell is dropped (no release, no copy).
* A bank that carries a lane cell offers no slot in the same cycle. Where it
  does, the slot is declined.
* The cells of one port arrive in order, each packet from cell 0 up to a cell
  with ``lane_last`` set, and a port is on at most one lane in a cycle.

``ERRORS`` counts each dropped lane cell, each slot declined for a lane cell
and each enqueue update with a count of 0 once, and counts at most seven
from one cycle at the pins.

Each lane cell releases one reference of its pointer, unless the cell is
copied (see Copies). The release of a cell whose count reaches zero returns
the pointer on ``ret_*`` of its bank.

Mirror copies
-------------

A packet is copied when its first cell (``lane_cell`` = 0) has
``lane_mirror`` set, its session is enabled, its session's bucket has a
token, the descriptor store has room, and the cell's bank has copy credit.
The lanes of one cycle are decided in lane order, so an earlier lane takes
tokens, descriptor room and copy numbers first. Otherwise the copy is
dropped, and the original is served as always.

An admitted copy takes one token from its bucket and the next 12-bit copy
number (0 after reset, wrapping at 4096, in lane order within a cycle). Its
cells are the packet's cells with index below the session's truncation limit.
A copy keeps the destination and limit that its first cell read, even when
its session is written while the copy is open.
A cell of the copy is copied when its bank has copy credit; the first cell of
a later packet of the port, or a cell that finds no credit, ends the copy.

A copy ends at the first of these:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event (on the port's cell that is being decided)
     - cells copied
     - truncated
   * - the cell is copied and has ``lane_last``
     - index + 1
     - 0
   * - the cell is copied and index + 1 equals the limit
     - index + 1 (the limit)
     - 1
   * - the cell is not the first and its bank has no copy credit
     - index (cells before it)
     - 1
   * - a first cell arrives while the copy is open (protocol error)
     - cells so far
     - 1

A first cell with ``lane_last`` and limit 1 or more gives a one-cell copy at
once. A limit of 0 never admits a copy, and neither does a port number of 6
or 7. A copy dropped for want of a token counts as a token drop even when
room or credit was missing too.

Copy credit. Each bank can hold 128 copy cells. A copied cell takes a credit
of its bank when it is decided, and gives it back when its copy read leaves
on ``copy_*``. A credit given back by a copy read at the pins in cycle r can
be taken by a lane cell at the pins in cycle r-1 or later.

Reference counts. A copied cell's release and its copy reference cancel, so
its count is unchanged when it is dequeued. The count is decremented when the
copy read is issued on ``copy_*``. A cell that is not copied is decremented
when dequeued.

Copy reads
----------

A bank that offers a slot (``slot_valid[n]`` in cycle t) gets a copy read on
``copy_*[n]`` in cycle t+4 when its copy queue holds a cell that became
eligible in time, and nothing in that cycle otherwise. A copied cell is
eligible for slots offered 8 or more cycles after its lane cell was at the
pins. The copy reads of one bank leave in the order in which their cells were
dequeued. A copy read carries the in-bank pointer, the copy number and the
cell's index within the copy (its index in the packet).

A bank declines slots (no copy read) while its request queue is past its
mark (``lane_hold`` from that bank), while the counts are being cleared, and
once MBIST has been requested.

Pointer returns
---------------

A freed pointer leaves on ``ret_*[n]`` of its bank, at most one a cycle per
bank. Without contention, a lane cell at the pins in cycle t whose count
reaches zero is returned in cycle t+7. There is no contention when no other
request to the same sub-bank was at the pins in the previous 3 cycles and,
when the cell reaches its bank, no earlier request of the bank is still
waiting, no enqueue update waits in that sub-bank, and no other pointer of
the bank is freed in the same cycle or waits to be returned. A copy read
whose decrement frees its cell is returned in cycle t+7 after the slot offer
in cycle t that it answered, under the same condition. Under contention
returns can come later. None is lost and none is returned twice.

Enqueue updates
---------------

``enq_valid[n]`` writes the initial reference count ``enq_refs`` of a cell in
bank n. A count of 0 is a protocol error (counted), and is written as given.
The traffic manager dequeues a cell only after its enqueue update, at least
one cycle later at the pins, and enqueues a pointer only after it was
returned.

Flow control
------------

``lane_hold`` and ``enq_hold`` are registered outputs. When ``lane_hold`` is
high at the pins in cycle t, the traffic manager sends no valid lane from
cycle t+2 on, and may send again in the first cycle in which ``lane_hold`` is
low at the pins. ``enq_hold`` does the same for ``enq_valid``. The engine
must accept every cell and update sent in cycles t and t+1. Slot offers are
not held.

``lane_hold`` is high while:

* the core is in reset, and through the counter clear after it,
* any bank's request queue is past its mark,
* a session table write or read is waiting for the lanes to drain, or is
  being done,
* MBIST has been requested (until the next core reset).

``enq_hold`` is high in reset, through the clear, while any sub-bank holds
seven or more waiting enqueue updates, and once MBIST has been requested.

Both rise within two cycles of ``rst_n`` falling at the pin, and stay high
until the clear ends. The clear takes 128 cycles after the internal reset
ends.

Descriptors
-----------

When a copy ends, its 32-bit descriptor is queued. Descriptors leave in the
order in which their copies ended (lane order within a cycle), one or two a
beat. Descriptor 0 of a beat is in ``desc_data[31:0]`` and is always valid
when ``desc_valid`` is non-zero; descriptor 1 is in ``desc_data[63:32]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:20]
     - copy number
   * - [19:12]
     - destination (from the session)
   * - [11:4]
     - cells copied, 1 to 255
   * - [3:1]
     - source port
   * - [0]
     - truncated

A beat moves when ``desc_ready`` and ``desc_valid`` are high at the pins in
the same cycle. A beat that is not taken stays at the pins unchanged, unless
MBIST or a core reset discards it. ``desc_ready`` is not registered at the
pin: it loads the descriptor output register directly, so the next beat (or
a ``desc_valid`` of 0) is at the pins in the next cycle. The store holds at
least 512 descriptors. While it is full, new copies are dropped for lack of
room, and the egress rewrite may leave ``desc_ready`` low for any time.

Register port
-------------

An access starts when ``reg_req`` is seen high in ``reg_clk`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and ends when
``reg_ack`` is high for one cycle. The requester then lowers ``reg_req`` for
at least one cycle before the next access. ``reg_err`` with ``reg_ack``
means that the access failed and changed nothing. An unmapped address ends
with ``reg_err``. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - function
   * - 0x0000
     - ``ID``
     - RO
     - identifies the register map (see Release identity)
   * - 0x0001
     - ``STATUS``
     - RO
     - [0] ready (clear done), [1] MBIST requested (from when the core takes the request until the next core reset), [2] MBIST done, [3] any MBIST fail
   * - 0x0002
     - ``REFILL_INTERVAL``
     - RW
     - [15:0] cycles between refill ticks; 0 stops refill (reset 0)
   * - 0x0003
     - ``ERRORS``
     - RO, write clears
     - [15:0] protocol violations seen (saturates)
   * - 0x0004
     - ``COPIES``
     - RO, write clears
     - copies admitted
   * - 0x0005
     - ``DROPS_TOKEN``
     - RO, write clears
     - copies dropped for want of a token
   * - 0x0006
     - ``DROPS_ROOM``
     - RO, write clears
     - copies dropped for want of room (before 1.2: for want of room or copy credit)
   * - 0x0007
     - ``TRUNCATED``
     - RO, write clears
     - copies that ended with the truncated flag
   * - 0x0008
     - ``DROPS_CREDIT``
     - RO, write clears
     - copies dropped for want of copy credit (new in 1.2; unmapped before)
   * - 0x0100 + b
     - ``BUCKET[b]``
     - RW
     - [7:0] burst (bucket size), [11:8] tokens added per refill tick; a write also fills the bucket to its burst (reset 0)
   * - 0x0140 + b
     - ``LEVEL[b]``
     - RO
     - [7:0] tokens now in bucket b
   * - 0x0200 + s
     - ``SESSION[s]``
     - RW
     - [27] enable, [26:19] destination, [18:11] truncation limit in cells, [10:5] bucket, [4:0] tag (stored only)
   * - 0x1000 + 0x100 n + k
     - ``BANK[n]``
     - RO, write clears
     - bank n counters, k = 0 decrements, 1 copy cells queued, 2 copy reads, 3 returns, 4 count underflows, 5 enqueue updates

The counters are 32 bits and saturate. Counters, buckets and the refill
interval are in the core (``clk``) domain and are reset by the core reset.
A session write or read waits until no lane cell is in the pipeline
(``lane_hold`` is raised for it) and then accesses all four table copies (a
read returns copy 0).

Drops. A copy is requested by the first cell of a mirrored packet whose
session is enabled with a nonzero limit. Admission takes it only with a
token from its bucket, room and copy credit for its bank. Room is one of 8
staging entries, taken at admission. A copy holds its entry until its
descriptor is written into the store, which writes the oldest one or two
staged descriptors in each cycle in which it holds fewer than 512 words.
When that write comes at the earliest, the entry serves a lane cell at the
pins three cycles after the lane cell that ended the copy. The lanes of one
cycle are judged in order, and a lane needs the room that is left after the
earlier lanes' admissions of that cycle. Room runs out when the store is
full, and also when more copies end in a cycle than the store writes (two a
cycle), for example with four single-cell copies every cycle while
``desc_ready`` stays high. Credit runs out when all 128 copy cells of a bank
wait for idle read slots. A dropped copy is counted once, by the first cause
in this order:

#. no token: ``DROPS_TOKEN``
#. a token but no room, whether or not credit was missing too: ``DROPS_ROOM``
#. a token and room but no credit: ``DROPS_CREDIT``

Until either counter saturates or is cleared, ``DROPS_ROOM`` plus
``DROPS_CREDIT`` equals what ``DROPS_ROOM`` of release 1.1 reads on the same
traffic, and both count a drop as many cycles after the decision as that
register did. ``ID`` did not change in 1.2, so software tells 1.2 from 1.1
by a read of 0x0008, which ends with ``reg_err`` in 1.1 (see Release
identity).

Refill. Every ``REFILL_INTERVAL`` cycles each bucket gets its rate, up to its
burst. The first tick comes ``REFILL_INTERVAL`` cycles after the register is
written, and every write restarts the count, also a write of the value it
holds. A tick due in the cycle in which the write takes effect may or may
not be given. A refill and up to four debits of
one bucket in one cycle all apply: the new level is min(burst, level -
debits + rate), where the debits were granted from the level before the
tick. A ``BUCKET`` write in the same cycle as grants from that bucket wins:
the level becomes the new burst and the grants of that cycle are not
debited.

Writes to read-only registers (``ID``, ``STATUS``, ``LEVEL``) are ignored and
end without an error. ``BANK[n]`` addresses with k of 6 or more are unmapped.

Accesses and resets:

* ``ID`` and ``STATUS`` are answered in ``reg_clk`` and work at any time, so
  you can poll ``STATUS`` for ready during a core reset.
* While the core is in reset or clearing, an access to any other register
  ends with ``reg_err``.
* Once MBIST has been requested, an access to a ``SESSION`` entry ends with
  ``reg_err``; other registers work.
* A reset of ``reg_rst_n`` alone ends any access in flight without
  ``reg_ack``; a write that had reached the core may have taken effect. The
  core runs on.
* A core reset alone discards every count, pending release, copy,
  descriptor, bucket level and core register, and the buffer manager rebuilds
  its free list with it. The session tables keep their contents. The register
  port and TAP run on.
* A TAP reset alone (``trst_n`` low, or five TCK cycles with TMS high)
  returns the TAP to Test-Logic-Reset and clears its MBIST request; it does
  not stop an MBIST run already started in the core.

Test access port
----------------

The TAP is IEEE 1149.1 with a 4-bit instruction register. The instruction
register captures 0b0101. Its reset, by ``trst_n`` or Test-Logic-Reset,
selects ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - DR bits
     - function
   * - 0b0001
     - ``IDCODE``
     - 32
     - captures the IDCODE of the release (see Release identity), with part 0xC0E0 and manufacturer field 0 until assigned
   * - 0b1000
     - ``MBIST_CTRL``
     - 1
     - update with 1 requests MBIST, update with 0 withdraws the request;
       captures the request
   * - 0b1001
     - ``MBIST_STATUS``
     - 28
     - captures [0] done, [1] any fail, [27:2] fail bit per macro
   * - 0b1111
     - ``BYPASS``
     - 1
     - one-bit bypass, captures 0
   * - others
     - ``BYPASS``
     - 1
     - as BYPASS

Macro order in ``MBIST_STATUS`` (bit 2 upwards): session copies 0 to 3,
descriptor macros 0 and 1, then bank 0 sub-banks 0 to 3 and its copy queue,
bank 1 likewise, up to bank 3.

The instruction register and the MBIST request are updated on the falling
edge of TCK. TDO is driven low outside Shift-DR and Shift-IR, since the block
has no output enable. The MBIST request is a level: if it is still set when
the core leaves reset, MBIST starts again, so withdraw it or reset the TAP
before you release the core reset.

An MBIST request waits until the core is quiet. It raises both holds and
declines every slot offered from two cycles before the holds rise for it,
while the slot offered three cycles before is still served. Lane cells sent
up to the last cycle that the hold allows are served as usual. From the cycle
in which the holds rise no descriptor leaves, and those still held are
discarded. The request then waits until every pipeline and queue is empty,
except the copy queues.

Copy cells still waiting in a copy queue are discarded, because March C-
overwrites the queue. These are the cells of every admitted copy whose copy
read had not been issued when slots stopped being served, copies decided after
the request included. Their copy reads do not leave on ``copy_*``, so the
counts of their pointers are not decremented by those reads, and the pointers
are not returned. The next core reset clears every count, and the buffer
manager must rebuild its free list with it, as after any core reset.

The request then runs March C- on all 26 macros at once: up(w0); up(r0,w1);
up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with all-zero and all-one words.
Done rises when every macro has finished, and a fail bit is set by any
miscompare in its macro. The holds stay high until the next core reset, since
March C- overwrites every macro. A run takes about 2,600 cycles of ``clk``.

Release identity
----------------

A release is identified by ``ID``, read through the register port, and by
the IDCODE, read through the TAP. The IDCODE's version field, bits [31:28],
is 0 up to release 1.3, 1 in release 1.4 and 2 in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - release
     - ``ID``
     - IDCODE
     - register map
   * - 1.0 to 1.3
     - 0x5C0E_0001
     - 0x0C0E_0001
     - without ``DROPS_CREDIT``, unless a read of 0x0008 ends without ``reg_err`` (1.2 and 1.3)
   * - 1.4
     - 0x5C0E_0002
     - 0x1C0E_0001
     - with ``DROPS_CREDIT`` at 0x0008
   * - 2.0
     - 0x5C0E_0002
     - 0x2C0E_0001
     - as 1.4

Release 2.0 is the 1.0 GHz speed grade of release 1.4. It is a die of its
own, with its own scan chain map and test program, so the tester tells it
from 1.4 by the IDCODE. Its register map and ``ID`` are those of 1.4.

When ``ID`` reads 0x5C0E_0001, probe 0x0008 before you use
``DROPS_CREDIT``. Releases 1.2 and 1.3 hold the counter, and 1.0 and 1.1
end the read with ``reg_err``. Only this probe tells the two pairs apart.
When ``ID`` reads 0x5C0E_0002, the counter is there and needs no probe.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - session write and a first-cell lookup
     - cannot meet: the write waits until no lane cell is in the pipeline
   * - enqueue update and a decrement of one counter
     - the enqueue is applied first; the traffic manager dequeues only after it enqueues
   * - two decrements of one counter word, or of one counter, in
       consecutive cycles
     - both apply, in arrival order (forwarded)
   * - copy-read decrement and a lane release of one bank in one cycle
     - cannot meet: the copy decrement enters the bank's request queue at the
       lane path's stage, and a bank with a lane cell offers no slot
   * - two frees in one bank in one cycle
     - both are returned, one a cycle, order free
   * - bucket refill and four debits of one bucket
     - all apply (see Refill)
   * - register access during reset, clear or MBIST
     - ``reg_err`` as listed above
   * - ``desc_ready`` and a staging write in one cycle
     - both happen, and the descriptor of a copy whose ending lane cell is at
       the pins in cycle t leaves no earlier than cycle t+7
   * - copies of one session on two lanes in one cycle
     - the lower lane is decided first and takes the first token
