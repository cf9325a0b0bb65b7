=========================
Kinnow-QDRC specification
=========================

The design
==========

Kinnow-QDRC is the packet processor's controller for eight x36 QDR-IV XP SRAM
devices, which hold flow state and counters. It runs on ASAP7 at 1,000 MHz,
1:1 with the device clock and below the devices' rating of 1,066 MHz to leave
board margin.

Each device is served by one channel partition, ``qdrc_channel``, which is
hardened once and placed eight times (``u_channel0`` to ``u_channel7``). A
device has two DDR ports, a and b, and each port takes one random read or write
of a 72-bit burst every cycle. The top level, ``kinnow_qdrc``, holds sixteen
client ports with their 32 SRAMs, an error log for each channel and the
AXI4-Lite registers.

Client p is wired to channel p/2, to port a when p is even and to port b when
p is odd. The 21-bit client address is the device address A[20:0], so there is
no crossbar between clients and devices.

For each device port the channel holds a read FIFO and a write FIFO, a pick
queue whose oldest-ready scheduler keeps the two ports off one bank, address
inversion and parity, SEC-DED (72,64) and data bus inversion (DBI) toward the
PHY, and a capture FIFO on the port's read clock. A replay unit in each channel
keeps every access issued within the parity-error window. When the device
reports an address parity error, the unit stops the channel, clears the
device's error flag and reissues those accesses.

The sizes are set in the package ``rtl/qdrc_pkg.sv``, which both levels import.
The partition is instantiated with no parameter override, so you change a size
in the package and both levels follow.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Parameter
     - Value
     - Meaning
   * - ``QUEUE_DEPTH``
     - 8
     - Pick-queue entries of each port. Any value from 8 to 24 is accepted,
       and 8 is chosen because its partition comes nearest the estimate of
       26,000 cells (30,037 cells against 36,419 at 16 in run
       ``first-synthesis``, recorded in "First synthesis and the choice of
       depth").
   * - ``FIFO_DEPTH``
     - 32
     - Entries of each type FIFO, and credits of each type that the top holds
   * - ``WINDOW``
     - 24
     - Issue cycles held in the replay window
   * - ``STARVE_LIMIT``
     - 128
     - Cycles a port may keep its direction while the other type waits
   * - ``RESET_STRETCH``
     - 24
     - Cycles the internal core reset is held after the synchronized release
   * - ``CLEAR_WAIT``
     - 10
     - Cycles in which the command pipeline and the PHY port must stay idle
       before the clear is sent. The clear leaves the PHY port 13 cycles after
       the later of the stop and the last access, or later while reads are
       outstanding.
   * - ``CLEAR_TIMEOUT``
     - 64
     - Cycles a clear may take to bring PE# high, counted from the decision
       to send it, 2 cycles before it leaves the PHY port, and tested on the
       synchronized PE#
   * - ``RETURN_TIMEOUT``
     - 64
     - Cycles a replay may wait for the read data of the stopped accesses
   * - ``FATAL_CLEARS``
     - 4
     - Failed clears in a row that make a channel fatal
   * - ``FATAL_REPLAYS``
     - 4
     - Replays with no pair retired between them that make a channel fatal
   * - ``CHANNEL_SCAN_CHAINS``
     - 28
     - Scan chains of each partition
   * - ``TOP_OWN_SCAN_CHAINS``
     - 32
     - Scan chains of the top's own flops
   * - ``TOP_SCAN_CHAINS``
     - 256
     - Scan chains at the top, the partitions' included

The RTL of both levels is frozen at commit ``57094e5``, with the parameters
above. After it, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in a run record in ``runs/``.


Normal operation
================

Requests and credits
--------------------

A client transfer is registered at the top. A write takes a slot from the
port's 64-entry staging free list, and its data is written into the staging
SRAM at that slot in the next cycle, from a data register behind the client
pins and the command registers, which hold the write flag and slot. A read
takes the next slot of the port's 64-entry reorder ring, and its tag is kept
in a 64 x 6 register array indexed by that slot. The top then sends the
command (write, address, slot) to the channel.

The staging write is registered because the SRAMs are clocked early and their
view asks for 50 ps of hold, so client data pins wired straight to the write
port took hold cells at FF that cost setup at SS. The extra cycle is not seen
at the ports. A write taken at edge T is in the SRAM at T+1. Its command is
registered in the channel at T+1, enters its type FIFO at T+2 and the pick
queue at T+3, so it is picked at the earliest in the cycle that ends at T+4,
and the SRAM captures its staging read at T+5, the start of P+2. The write
could come up to 3 cycles later and still precede the read. The slot belongs
to the write from the transfer on, so the free list offers it to no other
write while the data waits in the register, and it is freed only after the
last replay that can read it. An assertion in the client port fails when a
staging read names a slot whose write has been taken and is not yet in the
SRAM.

The channel registers each command at its edge and puts it into the FIFO of
its type. The top sends a command only against a credit of that type. It holds
32 read credits and 32 write credits for each port, and the channel returns
one, as a pulse on ``cmd_x_rd_credit`` or ``cmd_x_wr_credit``, each time an
entry of that type leaves its FIFO. The command register has no reset. The top
holds ``cmd_x_valid`` low in reset and the partition leaves reset one cycle
after the top, so a command that arrives in the first cycle after the reset is
kept.

The client's ready is a register and does not depend on the request in front
of it. It is high when the port holds at least three read credits and three
write credits, three free staging slots and three free reorder slots, and the
internal core reset is released. Ready needs all four whatever the type of the
next request, because a ready that followed ``clP_req_write`` in the same cycle
would leave 1000 - 515 - 515 - 30 = -60 ps for the path. It asks for three of
each because the counters see a request one cycle after it is taken, so two
requests can be on their way when ready is computed.

Each cycle at most one entry moves from a FIFO head into a free entry of the
pick queue. It comes from the FIFO of the port's current direction when that
FIFO's head may move, and otherwise from the other FIFO.

Order
-----

Within one client port, accesses to one address take effect in request order
wherever one of them is a write, so read after write, write after read and
write after write are all kept. Two reads of one address may be reordered,
because neither changes the device. Three mechanisms keep that order.

Across the two type FIFOs a fence keeps it. When a command enters its FIFO while
the other type's FIFO holds an entry with the same address, the command records
the position of that FIFO's youngest entry. It may not move into the pick queue
until that entry has left its FIFO. The fence is cleared by the event of that
entry leaving (its FIFO pops the recorded position), and stays clear, so a later
entry at the same position can't hold it again. An entry that leaves in the
same cycle is not compared. The fence acts whenever the older entry of the
other type still waits in its FIFO, which happens with the pick queue full (a
replay stop) and also during a long run of one type, when the other type's
FIFO fills.

Inside the pick queue each entry has a dependency vector, written when the
entry moves in. It marks every queued entry with the same address where the
new entry or the queued one is a write. The compare is made in the cycle of
the move against the pick queue as it stands, and the entry that moved in the
cycle before is already a queue entry and is compared as one. An entry picked
in the cycle of the compare stays in the vector and is dropped from every
vector one cycle after its pick, before its queue entry can be reused, so a
vector never names a free entry. An entry is not ready while it depends on a
queued entry, and a dependent entry becomes ready two cycles after the pick
that it waited on.

A write must also wait until every older read of the same address from its own
port has left the replay window, not only the queue. Otherwise a replay would
reissue the read after the write had taken effect in the device, and the read
would return the later write's value. Each pick-queue entry has a hold counter
for this, which is loaded with ``WINDOW``:

* when a read that the write depends on is picked,
* when the write enters the pick queue while a read of the same address from
  its port is in the replay window or in the issue register,
* when the write enters the pick queue in the cycle in which a read of the
  same address is picked. The write then depends on that read, and the first
  case loads the counter in the next cycle.

Without the last case the write could issue one cycle after the read, and a
replay would then return the write's data to the read. The counter counts down
only in cycles in which the window shifts, so it stops while the window is
frozen, and the write is ready only at zero.

Between the two ports of one device the order is free. The ports never use one
bank in the same cycle, so they never access one address in the same cycle,
but which of two accesses to one address reaches the device first depends on
the state of each port's queue.

Pick
----

In cycle P each port picks at most one entry, and both picks, the dequeue and
the update of ages and ready bits complete within that cycle. An entry is ready
when it depends on no queued entry and its hold counter is zero. Ready is a
register, computed from the queue state and this cycle's picks, so it is not
part of the loop. Picks halt while the replay unit stops the channel or
reissues.

Port priority alternates every cycle. The port with priority takes its oldest
ready entry of its direction. The other port takes its oldest ready entry of
its direction outside that entry's bank (A[2:0]), so the two ports never use
one bank in the same cycle. A configuration write counts as port a using no
bank, and port b is idle in that cycle.

Each device port has one bidirectional data bus. Read data is on it 8 cycles
after the command reaches the device, and write data 5 cycles after. On one
port, therefore, no write is issued 2, 3 or 4 cycles after a read, because its
burst would overlap the read's or abut it with no cycle for the bus to turn.
Every other order is allowed, a write 1 cycle after a read included. The
history is taken from the issue register, so reissued reads count too.

Each port has a direction, read or write, and keeps it while an entry of that
type is ready. It turns as soon as only the other type has ready entries, even
inside the turnaround shadow, so that reads arriving in the shadow do not
stretch it. A turn from reads to writes leaves exactly 4 slots idle when reads
were issued in both of the last two cycles, so turns must be rare (see `Queue
and FIFO depth`_).

Keeping the direction could starve the other type. Each port therefore counts
the cycles in which it keeps its direction while the other type waits in its
FIFO or in the pick queue. The count clears when the port turns or when
nothing of the other type waits, and when it reaches ``STARVE_LIMIT`` = 128
the direction changes. After such a forced turn the port keeps the new
direction until it has picked an entry of the new type. It still picks the old
type while the new type has no ready entry, so that an entry held by a fence
or a dependency on the old type cannot deadlock the port.

Pipeline
--------

Timing is counted from the pick in cycle P. A reissued access enters at P+1,
where the issue register loads it from the window in place of a pick.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Where
     - What happens
   * - P
     - Partition
     - Both ports pick, dequeue and update the queue.
   * - P+1
     - Partition
     - The issue register loads and the access enters the replay window. A
       write sends its staging read request (``stg_x_rd_valid``,
       ``stg_x_rd_slot``) to the top.
   * - P+2
     - Partition, top
     - The command is on the PHY port, with the AINV and AP bits stored in its
       queue entry. The staging SRAM captures the read address.
   * - P+3
     - Partition
     - The staging data is registered at the partition's north edge.
   * - P+4
     - Partition
     - SEC-DED encode register
   * - P+5
     - Partition
     - DBI register
   * - P+6
     - Partition
     - Spare register, for wire or encoder pipelining
   * - P+7
     - Partition
     - Write data output register, which is the PHY port, 5 cycles after the
       command

Read return
-----------

Read data returns on the port's rclk in issue order and is written into the
capture FIFO on rclk. The FIFO is read on ``ck_core`` through Gray pointers and
two-flop synchronizers. DBI is then undone, and SEC-DED corrects one bit and
detects two. The decoded word waits in a hold store until its access leaves the
replay window, and then goes to the top with its slot and status. The top
writes it into the reorder SRAM and returns the responses of each client in
request order, with the client's tag.

The capture FIFO and the hold store have 8 entries each. The device cannot be
held off, so the capture FIFO has no full flag. Its ``ck_core`` side takes one
word each cycle, about four cycles after it was written. A decoded word is
ready at least two cycles before its access leaves the window, so at the
shortest return latency of 10 cycles at most seven reads of a port wait in the
hold store at once, whatever the rclk phase.

A read with status corrected or uncorrectable is reported to the channel's
error log when its access leaves the window, not when it is decoded, so a read
that a replay repeats is logged once.

Writes are posted and have no response. A write frees its staging slot when it
leaves the window, through a free notice (``stg_x_free_valid``,
``stg_x_free_slot``). The slot is held until then because a replay reads the
staging SRAM again.

Address inversion and parity
----------------------------

AP makes the number of ones in A[20:0] and AP even, counted over the true
address, as the EDN article on QDR-IV data bus inversion and address parity
describes under "Address parity". AINV is set when more than 11 of the 22 bits
A[20:0] and AP are 0, and then A[20:0] and AP are both driven inverted. The
article gives no rule for AINV, so this rule is the project's reading. The
device checks parity after it has undone the inversion.

AP and AINV are computed when an entry enters the pick queue and are stored
with it. For example, the address 21'h000103 has three ones, so AP = 1. Its 22
bits then hold 18 zeros, so AINV = 1 and the PHY port shows 21'h1FFEFC with
AP = 0.

Data bus inversion
------------------

The 72-bit PHY word is two 36-bit beats, beat 0 in bits [35:0] and beat 1 in
bits [71:36]. Each DINV bit covers one 18-bit group. ``wdinv[0]`` covers
[17:0], ``wdinv[1]`` covers [35:18], ``wdinv[2]`` covers [53:36] and
``wdinv[3]`` covers [71:54], and ``rdinv`` alike. A group is inverted when more
than 9 of its 18 bits are 0, so at most 9 zeros are driven in a group. This
follows the article's table "Data bus inversion conditions" and its example
"With data bus inversion". On the write path ECC comes first and DBI second.
On the read path DBI is undone first and the word is then decoded.

SEC-DED
-------

The code is a (72,64) SEC-DED code with a fixed H matrix of 8 rows. The
column of data bit j is the j-th 8-bit value of weight 3 in increasing numeric
order for j = 0 to 55 (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...), and the (j-56)-th
value of weight 5 in increasing numeric order for j = 56 to 63 (0x1F, 0x2F,
0x37, ...). Check bit k is bit 64+k of the PHY word and its column is 1<<k.
Check bit k is the XOR of the data bits whose column has bit k set. Before DBI
the PHY word holds the data in bits [63:0] and the check bits in [71:64].

The decoder's syndrome is the received check bits XOR the check bits
recomputed from the received data. A syndrome of 0 gives status ok. A syndrome
equal to one column flips that bit and gives status corrected. Any other
syndrome gives status uncorrectable, and the data is passed on as received.

With this order the XOR of the 18 columns of DBI groups 0 to 3 is 0x0C, 0xF0,
0x33 and 0xE8. Each is non-zero and of even weight, so it equals no column,
and a flipped DINV line reads as uncorrectable instead of as silent or
miscorrected data.

PHY contract
------------

The PHY sits between the partition's PHY port and the device. These are the
facts that the design and the testbench's device model rely on:

* A command and its write data each take exactly 2 cycles from the PHY port to
  the device pins. The device takes write data 5 cycles after the command at
  its pins, so write data is on the PHY port exactly 5 cycles after its
  command.
* Read data returns on ``phyC_x_rclk``, with ``qvld`` high and ``rdata[71:0]``
  and ``rdinv[3:0]``, in issue order, 10 to 14 ``ck_core`` cycles after the
  command left the PHY port. The testbench sets the latency of each channel
  for the run (``+latency`` sets one for all). rclk has the frequency of
  ``ck_core`` and an arbitrary phase that may drift.
* ``phyC_pe_n`` is asynchronous and active low. The device drives PE# low
  within 8 cycles of capturing an address with bad parity and keeps it low
  until it is cleared, and the PHY adds 2 cycles. The device ignores a write
  whose address parity is wrong, and a read with a bad address returns the
  data of the wrong address ("Address parity").
* A configuration write uses port a's command slot with ``phyC_cfg`` = 1,
  ``ld`` = 1 and ``write`` = 1. Address bits [7:0] hold the register number 3
  and bits [15:8] hold the data 8'h01, and the other address bits are 0. AP
  and AINV are computed over that address as for any command (the example
  above), no write data follows, and port b is idle in that cycle. The article
  says only that writing 1 to the address parity error clear bit of
  configuration register 3 clears the flag, so this encoding, with the clear
  bit as bit 0, is the project's reading.
* A read returns the data of the latest write to its address in command order
  at the device pins, on either port, even when the write's data has not yet
  reached the device. The article does not say what the device returns for a
  read that reaches it fewer than 6 cycles after a write to the same address,
  so this is the project's reading, and the PHY or the device must provide it.
  The testbench's device model behaves this way.


Sizes and margins
=================

Replay window
-------------

The window must still hold an access when the parity error that it caused
stops the picks. Counted in issue cycles from the issue register, the chain is
1 cycle to the PHY port, 2 through the PHY to the device, up to 8 for the
device to drive PE# low, 2 back through the PHY, 3 for the two-flop
synchronizer with a cycle of margin for the asynchronous edge, 1 for the stop
register and 1 for the pick that completes as the stop loads. The window
therefore needs W = 1 + 2 + 8 + 2 + 3 + 1 + 1 = 18 issue cycles.

A read's data must also be decoded before its access leaves the window,
because the data is released only then. The command is on the PHY port at P+2
and its data reaches the port up to 14 cycles later, at P+16. It is written
into the capture FIFO at P+17, passes the two-flop pointer synchronizer, is
read at P+20 and, after the DBI and SEC-DED stages, is ready by P+23. The
access entered the window at P+1, so the window needs 23 issue cycles.

``WINDOW`` = 24 covers both with one cycle to spare, and an access leaves the
window at P+25. The window also sets how long a write holds its staging slot
and how long the hold counter of a later write to its address runs.

Credits and type FIFOs
----------------------

The top holds as many credits of each type as the FIFO has entries, so a FIFO
never overflows. A credit is seen by the client's ready about 3 cycles after
its entry leaves the FIFO, and the next command reaches the FIFO about 3 cycles
after its transfer. The loop of about 6 cycles is far below 32 credits, so
credits do not slow a port.

Queue and FIFO depth
--------------------

A turn from reads to writes costs 4 slots. If a port issues runs of L accesses
of each type between turns, its busy share is 2L / (2L + 4), so 97% needs runs
of about 65 accesses of each type. A single pick queue gives far shorter runs
and stays below the floor even at a depth of 24. With type FIFOs, the waiting
type builds up in its own FIFO while the port works through the other type,
and the clients go on adding to both until one of them is full, so the runs
grow long enough. The throughput model gives the figures for each depth (see
`Throughput`_).

Slot pools
----------

Each port has 64 staging slots and 64 reorder slots. A write holds its staging
slot from the client transfer until its free notice reaches the top, about 3
cycles after its access leaves the window at P+25. A read holds its reorder
slot until its response is loaded into the port's output register, 4 cycles
after its access leaves the window at the earliest, and the top's counter sees
the slot free a cycle later. A response that the client holds waits in that
register and in the reorder SRAM's read latch, which no other read changes
until the client takes it, and the responses behind it keep their slots.

A stream of one type at one access per cycle holds about 28 slots from the
pick to their release (30 for reads), which leaves more than 30 for the FIFO
and the pick queue ahead, so 64 slots keep such a stream at full rate. With
mixed traffic at saturation a pool can still fill for a few cycles at the start
of a long run of one type, because up to 32 entries of that type wait in its
FIFO and up to 8 in the pick queue while the window fills. Ready is then low
until a slot is freed, as when a credit runs out. The throughput model returns
slots and credits to the counters in the cycles in which the design does, gives
ready as the registered ready with its margin of three, counts these stalls
and reports each pool's peak use (see
`Throughput`_).

Write data timing
-----------------

Write data may reach the PHY port up to the specification's 9 cycles after
its pick. It is there at P+7, 5 cycles after its command as the PHY contract
requires, 2 cycles inside that limit.

Reset stretch
-------------

A read issued just before a core reset returns up to 14 cycles after its
command left the PHY port, and the rclk side of the capture FIFO sees the reset
only through a two-flop synchronizer. The internal core reset is held for
``RESET_STRETCH`` = 24 cycles after the synchronized release, and the rclk
domains synchronize the stretched reset, so such data lands while the write
side is still in reset. Were it let in, the read side would pair it with the
first read after the reset, and every later read of that port would return the
data of an earlier one with status ok.

Replay waits
------------

``CLEAR_WAIT`` = 10 cycles is 2 cycles through the PHY and up to 8 for the
device to flag the error, so every error of the window is latched in the
device before the clear. It is margin rather than a condition of correctness,
because the replay model passes with a clear wait of 0 or 1 cycle (see `Model
checking`_). The wait for the outstanding reads is needed, because the read
path, 22 cycles from the issue register to the decoder output, is longer than
the clear's path of about 19 cycles. Without it, data of a stopped read could
arrive during the reissue and be taken for the reissued read's data.

``CLEAR_TIMEOUT`` and ``RETURN_TIMEOUT`` of 64 cycles lie far above the
longest legal waits, which are under 10 cycles for PE# to rise after a clear
and 21 cycles from the PHY port for the last read's data to be decoded.

Pick loop
---------

The pick loop launches and captures on the same queue registers, so no skew
offset can move time into it. Its chain is one oldest-ready selection, one 8:1
choice of the other port's candidate by bank, and the update. At depth 16 it
was estimated at about 790 ps at SS in LVT, against about 905 ps left after
uncertainty and OCV. At depth 8 the selection covers half as many entries, so
the loop is shorter. Synthesis takes RVT cells first and LVT or SLVT only
where a path needs them, which puts most of the pick cone in the faster
flavours. Ready is a register outside the loop, and AP and AINV are stored with each entry, because a count
over 22 bits in the issue path would take about 640 ps.

The placed partition's worst path is the pick payload into the issue
register, at +49.9 ps with ideal clocks (run ``placement-depth8``). This path
branches off the loop, so it can still take the issue registers' late offset
(see `Insertion and skew schedule`_).


Special cases
=============

Replay
------

The replay unit keeps the last ``WINDOW`` issue cycles of both ports as pairs
in issue order. For each port a pair holds either an access (write, address,
slot, AINV and AP) or an idle slot.

Each port counts its outstanding reads. The count goes up when a read is on
the PHY port and down when a read word leaves the decoder.

When the synchronized PE# goes low, the unit replays the window:

#. It stops both ports' picks and freezes the window. The window shifts once
   more in the first stop cycle to take in the last pick, and then nothing
   shifts out, no read data of the window is released and no staging slot is
   freed until the replay ends. The stop takes effect 2 cycles after the
   first ``ck_core`` edge that samples PE# low.
#. The accesses already in the command pipeline leave the PHY port.
#. It waits until ``CLEAR_WAIT`` cycles have passed since the later of the
   stop and the last access on the PHY port, and until every read issued
   before the stop has returned (the outstanding-read count of each port is
   zero). The data of every read in the window is discarded.
#. It sends the configuration write that clears the device's parity-error flag
   and waits for PE# to go high. A clear that has not brought PE# high within
   ``CLEAR_TIMEOUT`` cycles has failed. The failure is counted and the clear is
   sent again.
#. It reissues all ``WINDOW`` pairs in their original order and pairing, one
   pair a cycle, idle pairs included, and rewrites each pair in place. The
   reissued sequence has the original spacing, so it breaks neither the bank
   rule nor the turnaround rule. A reissued write reads its data from the
   staging SRAM again.
#. When the last pair has been reissued, picks resume and the window shifts
   again. Each pair then sends its read data or its staging free notice once,
   when it leaves the window.

If PE# goes low during the reissue, the unit stops reissuing and goes through
steps 2 to 4 again. The window finishes its turn while the channel drains, at
most 23 cycles, so the reissue restarts at the first pair. Each stop caused by
PE#, a restart included, counts as a replay. A pair that leaves the window
while the channel runs counts as progress. A pair that leaves in the first
stop cycle was issued long before the error, so it does not count.

The article asks the controller to stop, clear the flag and rewrite the data
of writes that the device ignored ("Address parity"). Reissuing the whole
window does that, and it also repeats the reads that returned the data of a
wrong address.

Fatal channel
-------------

A channel goes fatal in any of these cases:

* PE# starts the ``FATAL_REPLAYS`` = 4th replay with no pair retired since
  the replay before,
* the ``FATAL_CLEARS`` = 4th clear in a row fails (a clear that succeeds
  resets the count),
* reads are still outstanding ``RETURN_TIMEOUT`` cycles after the later of the
  stop and the last command on the PHY port.

A fatal channel sends no more commands to the PHY and ignores read data from
it. Picks go on and drain the FIFOs and pick queues, and the window shifts.
Every read that leaves the window is answered with status failed and data 0,
even one whose data had already returned, every write frees its staging slot,
and credits return, so the clients of a fatal channel never hang. The channel
stays fatal until ``core_rst_n``.

Core reset
----------

``core_rst_n`` is synchronized to ``ck_core`` by two flops. The internal
core reset, stretched from it, starts two cycles after the synchronized reset
and is held for ``RESET_STRETCH`` = 24 cycles after the synchronized release.
With the fall between edges E0 and E1, the synchronized reset falls after E2
and the internal core reset after E4. Each partition receives this stretched
reset on its ``core_rst_n`` pin, registers it once and synchronizes it into
each rclk domain. Every flop has a synchronous reset, so the clocks run during
reset.

While the internal core reset is active:

* every type FIFO, pick queue, window, capture FIFO and slot pool is emptied,
  and every register takes its reset value,
* client ready and response valid are 0 from E3 on, because the synchronized
  and the stretched reset both gate them at the pins,
* the AXI4-Lite ``awready``, ``wready`` and ``arready`` close at the first
  ``aclk`` edge after the synchronized reset, so the last edge at which one
  can be high is E4, before any register is in reset,
* PHY ``ld`` and ``phyC_cfg`` are 0 from E7 on, two cycles after the internal
  core reset starts, because each partition registers the reset once,
* no response is sent, and the responses to requests accepted before the
  reset are dropped,
* the write-data stages drive a poisoned codeword.

The AXI4-Lite readies are ``aclk`` registers and are not gated at the pins
like client ready. The synchronized reset can fall at a ``ck_core`` edge
between two ``aclk`` edges, and a path from there to the pin would have 60 ps
after the 940 ps that the AXI4-Lite budget keeps for the master. The first
``aclk`` edge after the synchronized reset can come two ``ck_core`` cycles
later, so the stretched reset starts two cycles after the synchronized one.

The poisoned codeword is data 0 with check bits 8'h03, which are the check bits
of 0 with bits 0 and 1 flipped. Its syndrome 0x03 equals no column, so it reads
as uncorrectable. After DBI every group is inverted, so the stages after DBI
reset to ``wdata`` = 72'hFC_FFFF_FFFF_FFFF_FFFF and ``wdinv`` = 4'hF. A write
whose command left before the reset but whose data stages were reset is stored
as this word and reads back as uncorrectable, not as a valid 0.

A write accepted before the reset has thus taken effect, has not taken effect,
or has been stored poisoned. An AXI4-Lite transaction that was already accepted
when the reset started completes with OKAY, but a write's effect may be lost
to the reset and a read may return 0. A parity error that the device reported
before the reset is handled after it like any other. Once the reset has ended, the
first transfer that a ready accepts, on a client port or on AXI4-Lite, is
served normally.

AXI reset
---------

``aresetn`` is synchronized to ``aclk`` and resets only the AXI4-Lite engine.
It ends the transaction in progress without a response, holds ``awready``,
``wready`` and ``arready`` low while it is active, and changes no register. A
write whose address and data were both accepted before ``aresetn`` fell takes
effect. The clients and channels are not affected. The first AXI4-Lite
transfer after the reset ends is served normally.


Clocks, modes and timing
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 22 22

   * - Clock
     - Period
     - Source
     - Sinks
     - Insertion and skew
   * - ``ck_core``
     - 1.000 ns
     - PHY PLL, pin at the south edge centre
     - Partitions, SRAMs and the top's registers
     - At most 600 ps to any flop or SRAM, skew 100 ps outside scheduled
       groups
   * - ``aclk``
     - 2.000 ns
     - East edge, synchronous 2:1 with ``ck_core``, edges aligned at the pins
     - AXI4-Lite engine
     - Balanced to the top's ``ck_core`` sinks at 430 ps
   * - ``phyC_x_rclk`` (16), ``phy_x_rclk`` in the partition
     - 1.000 ns
     - PHY echo-clock deskew, each partition's south edge, asynchronous to
       ``ck_core``
     - Write side of the capture FIFO
     - At most 350 ps, skew 80 ps

Every clock has an uncertainty of 30 ps for setup and 10 ps for hold. Setup is
signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and at FF.

All registers, the error logs included, are in the ``ck_core`` domain. The
``aclk`` domain holds only the AXI4-Lite engine, which reads and writes the
registers over timed synchronous paths, and its write strobes are
edge-detected in ``ck_core``. The ``aclk`` tree is therefore balanced to the
top's ``ck_core`` sinks. The rclk-to-``ck_core`` crossings and the PE# input
pass through two-flop synchronizers, and each is bounded to one period of the
faster clock, the specification's 1.0 ns.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As in the clock table
   * - ``shift``
     - 1
     - 1
     - Every clock port at 100 MHz (10 ns)

Insertion and skew schedule
---------------------------

``ck_core`` may take at most 600 ps from the top's pin to any flop or SRAM. It
takes 230 ps from the pin to each partition's clock pin and 200 ps inside the
partition, and the top's own sinks are balanced to the same 430 ps. A late
group of up to 150 ps, with its 20 ps tolerance, then stays within
430 + 150 + 20 = 600 ps. Early offsets are taken from taps nearer the root.

The pick loop's registers take no offset. The candidate groups are the issue
registers (late, for the payload multiplexer that branches off the loop), the
staging SRAMs' read clock pins (early) and the partition's staging-data
registers (the SRAM read path). A buffer's delay at FF is about half its delay
at SS, so the skew schedule gives each offset's planned value at SS and at FF,
the paths it serves, and its value after routing at each corner. Each must lie
within 20 ps of its plan, and none may exceed 150 ps. A port register that
carries an offset is declared as such in its level's sign-off configuration,
because port budgets count from the mean register arrival.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the port's
clock. The outside share is the external delay in the SDC, and the inside share
is what remains of the period after the 30 ps setup uncertainty. Every minimum
external delay is 0.

.. list-table:: Top level
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``phy*`` commands, write data, ``phyC_cfg``
     - ``ck_core``
     - 375
     - 595
   * - ``phyC_x_qvld``, ``phyC_x_rdata``, ``phyC_x_rdinv``
     - its own rclk
     - 375
     - 595
   * - ``cl*``
     - ``ck_core``
     - 515
     - 455
   * - ``s_axi_*``
     - ``aclk``
     - 940
     - 1,030

The partition's budgets are derived from what lies outside each pin:

* Every top-side pin is registered on both sides. The top's share is its
  register's clock-to-output at SS, its output buffer and about 35 um of wire
  with one repeater across the gap, budgeted at 300 ps. The partition keeps
  670 ps for its buffer and wire to or from its edge register.
* ``stg_x_rd_data`` comes straight from the staging SRAM's read pins. The
  SRAM's clock-to-data is 218 ps in the kit's typical-only view and 240 ps with
  the 10% derate for such a view, and about 60 um of wire with one repeater
  from the SRAM band adds about 130 ps. The top therefore takes 370 ps and the
  partition keeps 600 ps. These figures rest on a typical-only SRAM model and
  are estimates.
* The PHY pins take the top's 375 ps plus 20 ps for the wire in the south
  strip between the partition's pins and the top's PHY pins, so 395 ps lie
  outside and the partition keeps 575 ps, 20 ps less than the top has.

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 16 22 22

   * - Pins
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``cmd_x_*``, ``core_rst_n``, and every top-side output
     - ``ck_core``
     - 300
     - 670
   * - ``stg_x_rd_data``
     - ``ck_core``
     - 370
     - 600
   * - ``phy_x_*`` outputs, ``phy_cfg``
     - ``ck_core``
     - 395
     - 575
   * - ``phy_x_qvld``, ``phy_x_rdata``, ``phy_x_rdinv``
     - its own rclk
     - 395
     - 575
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 400
     - 570

``phy_pe_n`` has no budget. It enters a synchronizer and is bounded like the
crossings above. In ``func`` the top holds its scan inputs low and leaves its
scan outputs unread, so its scan ports are timed in ``shift`` alone. In
``shift`` every port keeps 40% of the 10 ns period outside.

Hold buffers and threshold voltages
-----------------------------------

Hold buffers must stay under the specification's 8% of the cell area in each
partition and 10% at the top. Their main users are the inputs of the 32 SRAMs,
whose view asks for 50 ps of hold, and the paths around scheduled offsets at
FF. SLVT cells may be at most the specification's 28% of the cells of each
level. Synthesis takes RVT cells first and a faster flavour only where a path
needs it.


Scan
====

Shift runs with ``scan_en`` = 1, ``test_mode`` = 1 and every clock port at
100 MHz. The clock gates take ``scan_en`` as their test enable, so they pass
the clock in shift.

Chains stay inside one clock domain, so they need no lockup latches. A chain
holds at most 600 flops, never ends on a synchronizer's first stage, and is
stitched by location after a first global placement.

Each partition has ``CHANNEL_SCAN_CHAINS`` = 28 chains (``scan_in[27:0]``,
``scan_out[27:0]``). Chains 0 to 23 shift on ``ck_core``, chains 24 and 25 on
``phy_a_rclk`` and chains 26 and 27 on ``phy_b_rclk``. Each read clock takes
two chains because the capture FIFO of one port alone holds about 608 rclk
flops, more than one chain may hold. The first synthesis at depth 8 has
10,951 flops (see `Die and partition outline`_). Less about 1,220 rclk flops,
that is (10,951 - 1,220) / 24, or about 405 flops for each ``ck_core`` chain.
After stitching, the longest chain holds 405 flops on ``ck_core`` and 309 on
each read clock (run ``placement-depth8``).

The top has ``TOP_OWN_SCAN_CHAINS`` = 32 chains of its own, 31 on ``ck_core``
and the last on ``aclk``, so ``TOP_SCAN_CHAINS`` = 8 x 28 + 32 = 256
(``scan_in[255:0]``, ``scan_out[255:0]``). Chain k of ``u_channelc`` is top
chain 28c + k, and the top's own chains are 224 to 255. They hold at most 438
flops (run ``placement-depth8``). The scan outputs are tied low in the RTL
until the chains are stitched. The RTL and the flow take these counts from
the package, so they never appear as literals.


Size
====

The first estimates were 26,000 cells for each partition and 17,000 for the
top, about 225,000 placed instances in all. The routed design holds about
390,000 instances without fill, and its planned size is corrected here from
the counts of ``make size-census`` on the databases of run ``release``
(release 1.0, commit ``e4ea1a7``), which equal those of run
``margin-signoff``; the partition's equal those of run
``channel-resized``. A gate is counted with the unit of the registers that
it feeds.

.. list-table:: Cells after synthesis, by unit
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Note
   * - Partition: scheduler with its pick queues
     - 17,682
     - two ports at ``QUEUE_DEPTH`` 8
   * - Partition: replay unit
     - 3,177
     -
   * - Partition: read return
     - 2,065
     -
   * - Partition: capture FIFOs, encoders and decoders
     - 3,974
     - both ports
   * - Partition: gates that drive its ports, and its own registers
     - 3,139
     -
   * - Partition, total
     - 30,037
     -
   * - Top: 16 client ports
     - 34,579
     - 2,161 each, with 64 staging and reorder slots and the write data
       register
   * - Top: 8 error logs
     - 4,221
     -
   * - Top: AXI4-Lite registers, resets and port gates
     - 2,479
     - 40 macros (8 partitions, 32 SRAMs) included
   * - Top, total
     - 41,279
     - 41,239 cells and 40 macros

.. list-table:: Placed instances after routing, by kind, without fill
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Partition
     - Top
   * - Logic and registers (resized cells included)
     - 29,855
     - 39,327
   * - Hold cells
     - 1,783
     - 11,627
   * - Repair buffers
     - 1,625
     - 20,113
   * - Port buffers
     - 829
     - 5,659
   * - Clock tree and clock gates
     - 642
     - 2,507
   * - Tie cells
     - 1
     - 2,113
   * - Well taps
     - 1,805
     - 18,469
   * - Macros
     -
     - 40
   * - Total
     - 36,540
     - 99,855

The corrected plan is 30,000 cells synthesized and 36,500 placed instances
for each partition (taps included), and 41,000 cells synthesized and 100,000
placed instances at the top, so 392,000 placed instances in all with the
eight partitions. The top's own logic is 2.4 times its first estimate, since
each client port keeps the tag, status and done mark of 64 slots in
registers, and registers its write data ahead of the staging SRAM. Its placed count is 2.5 times its synthesized count, because the
top also holds the port buffers of every pin, the repair buffers of the long
wires between the north strip, the SRAM band and the partitions, the hold
cells of the client pins and the PHY inputs, and the well taps of a die that is
mostly rows between the macros. The write data registers added 2,095 cells
to the top (run ``closure``: 39,144 synthesized, 98,433 placed).

Floorplan
=========

Die and partition outline
-------------------------

Both outlines were frozen with the RTL, and these are fixed figures:

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Level
     - Die
     - Area
     - Specification's goal
   * - ``qdrc_channel``
     - 81.540 x 141.210 um (core 1,470 sites x 515 rows)
     - 11,514.3 um2
     - 11,400 to 11,630 um2
   * - ``kinnow_qdrc``
     - 755.460 x 237.600 um, 3.18:1
     - 179,497.3 um2
     - 177,700 to 181,300 um2

The partition's settings hold its core as a number of sites and rows, and its
floorplan stops if the synthesized cells with 4% growth would fill that core
outside 54 to 62%, or if the die came out otherwise. The top's floorplan
derives its die from the partition's abstract and the strips below, and stops
if the result is not the frozen outline. The project's floorplan check holds
both dies to these figures, the areas to the goal and the top to about 3:1.
The derivation below is how the outlines were sized.

The die is a rectangle of about 3:1. The eight partitions sit in a row along
the south edge, ``u_channel0`` at the west end, each facing its PHY, with
channels of about 12 um between them. Client ports leave on the north edge,
AXI4-Lite on the east and scan on the west.

Each partition is sized for the specification's 58% utilization, which is
judged on the placed partition as the area of every cell, scan flops and tap
cells included, over the core area. The placed partition must lie between 56
and 60%. Placement adds taps, tie cells and repair buffers, which grew the
synthesized area with scan flops by 3.8% at depth 8 (run ``placement-depth8``).
The floorplan step therefore adds up the synthesized cell area with every flop
counted at the size of its scan flop, adds 4%, divides by 0.58 and keeps the
first plan's shape of 64 x 112 um. The core is then rounded up to whole sites
and rows, and the die adds a 1.08 um margin on each side.

At ``QUEUE_DEPTH`` 8 the cell area with scan flops is 6,147.5 um2, so the core
needs 6,147.5 x 1.04 / 0.58 = 11,023 um2. At 64:112 that is 79.37 um wide,
which rounds to 1,470 sites (79.380 um), and 515 rows (139.050 um) hold the
rest. The partition is therefore 81.540 x 141.210 um. The first floorplan,
without the 4%, gave 80.028 x 138.510 um and 60% after placement, and at depth
16 the partition had 36,419 cells and the same flow made it 86.346 x 149.580 um
(runs ``first-synthesis`` and ``placement-depth16``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Run
   * - Cells after synthesis
     - 30,037
     - ``first-synthesis``, depth 8
   * - Cell area after synthesis
     - 5,349.2 um2
     - ``first-synthesis``, depth 8
   * - Flops
     - 10,951
     - ``first-synthesis``, depth 8
   * - SLVT share of cells
     - 2.4%
     - ``first-synthesis``, depth 8
   * - Cell area with scan flops
     - 6,147.5 um2
     - ``placement-depth8``
   * - Core
     - 79.380 x 139.050 um
     - ``channel-resized``
   * - Partition (die)
     - 81.540 x 141.210 um
     - ``channel-resized``
   * - Utilization after placement, after routing
     - 58%, 60.9%
     - ``channel-resized``

With the partition's width W and height H, the die is 8W + 7 x 12 + 20 um
wide, which leaves 10 um at each end, and about H + 93 um high (the strips,
gap and band below). For W = 81.540 and H = 141.210 this gives about
756 x 234 um. The flow then places the partitions at a pitch that is a
multiple of 0.432 um, the least common multiple of the M5 pitch and the site
width, so the channels are 11.772 um and the ends 10.368 um. It puts the
partitions on a multiple of 2.16 um in y, so that their west pins lie on the
top's M4 tracks, rounds each region up to whole rows and puts a 1.08 um margin
around the SRAM row, so the die is 755.460 x 237.600 um, 3.18:1 (run
``top-routed``).

The regions are stacked from the south edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Region
     - Height (um)
     - At depth 8 (um)
     - Content
   * - South strip
     - 4
     - 0 to 4.32
     - PHY pins on M5, each under its partition's own pin
   * - Partitions
     - H
     - 4.32 to 145.53
     - ``u_channel0`` (west) to ``u_channel7`` (east), orientation R0, port a
       logic in the west half and port b in the east half
   * - Gap
     - 34
     - 145.53 to 179.55
     - The top's registers facing each partition, wires on M7 and M6
   * - SRAM band
     - 28
     - 179.55 to 210.60
     - One macro high, with its margins. Each channel's slice holds staging a
       (MY), port a logic, reorder a (R0), then the same for port b, with the
       SRAM pins facing their port logic. The AXI4-Lite engine and register
       decode sit at the east end, and each slice holds its channel's error
       log.
   * - North strip
     - 27
     - 210.60 to 237.60
     - Client ingress and response registers, client pins on the north edge
       above their channel

``ck_core`` and ``core_rst_n`` enter at the south edge centre, in the channel
between ``u_channel3`` and ``u_channel4``. ``aclk``, ``aresetn`` and the
AXI4-Lite pins are on the east edge, and the scan pins, ``scan_en`` and
``test_mode`` on the west edge above the row of partitions, so that the wires
to the partitions' scan pins run in the gap and down the channels. A partition has its PHY pins on the south edge
and its top-side pins on the north edge, on M5, with ``ck_core`` at the north
edge centre. Its scan pins, ``scan_en`` and ``test_mode`` are on its west edge,
on M4.

M4 and M5 both have a 48 nm pitch, so an edge's track count is its length
divided by 0.048 um. The counts below are for the die and partition at
depth 8.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Edge
     - Pins
     - Tracks
   * - Top north (16 clients x 168)
     - 2,688
     - 755.460 / 0.048 = 15,738 on M5
   * - Top south (8 channels x 360, clock, reset)
     - 2,882
     - 15,738 on M5
   * - Top east (AXI4-Lite, ``aclk``, ``aresetn``)
     - 114
     - 237.600 / 0.048 = 4,950 on M4
   * - Top west (2 x 256 scan, ``scan_en``, ``test_mode``)
     - 514
     - 4,950 on M4
   * - Partition south (PHY)
     - 360
     - 81.540 / 0.048 = 1,698 on M5
   * - Partition north (top side, clock, reset)
     - 416
     - 1,698 on M5
   * - Partition west (2 x 28 scan, ``scan_en``, ``test_mode``)
     - 58
     - 141.210 / 0.048 = 2,941 on M4

Layers and M7 tracks
--------------------

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top
routes on M1 to M7 and has its supply pins on M7 straps. The chip keeps a third
of the M7 tracks over the whole block for its own buses, so the top leaves one
third of each M7 stripe pitch as a routing blockage stripe.

M7 runs north to south at a 64 nm pitch, which suits the wires between the SRAM
band and the partitions. A channel's slice is the partition pitch, W plus one
channel, so 81.540 + 11.772 = 93.312 um in the frozen floorplan. It holds
93.312 / 0.064 = 1,458 M7 tracks, of which 1,458 x 112 / 168 = 972 are left to
the top after the reserved 56 of every 168. The top has 414 wires to each
partition, which are 205 for each port (29 command, 2 credit, 7 staging read,
64 staging data, 7 free notice, 73 response and 23 ECC log) and 4 channel log
lines. They take 414 / 972, about 43% of the top's M7 tracks in the slice,
which leaves the rest for the M7 straps and for detours, and 3,312 wires over
the eight partitions.

Power grid and IR drop
----------------------

The specification's static IR drop is 3% of each rail. The drops of the two
levels add, so a partition may drop 1% from its M6 supply pins and the top 2%
from its own supply pins to every partition pin and SRAM. Each of the 32 SRAMs
counts 2 mW.

The sign-off's static analysis adds the configured 2 mW to each SRAM model's
own power from the bench's activity, so each SRAM counts about 7.5 mW, 0.24 W
of the top's 0.41 W. The grid below is therefore derived for about 7.5 mW an
SRAM, which is stricter than the specification's 2 mW, and stays so. The first routed grid (M5 and M6 straps
every 10.8 um, a pair of M7 straps in every second lane between the reserved
stripes, and 0.12 um M5 straps across each SRAM) dropped 4.25% on VDD and
4.35% on VSS at the band's SRAMs (run ``top-routed``). There the SRAMs'
current ran up to 10 um along 0.288 um M6 straps to the next M7 pair, and the
rails beside each SRAM ended up to 10 um from an M5 strap. The grid as built
has M5 and M6 straps every 5.4 um over the top's rows, a pair of 0.544 um M7
straps in every lane (every 10.752 um), and 0.216 um M5 straps every 2 um
across each SRAM's M4 supply bars. The M7 pairs take about 25 of the 112
tracks of each lane that the top keeps, 23% of the top's M7 tracks in a slice,
which with the 414 wires to each partition (43%) leaves about a third free.


Model checking
==============

Two Murphi models in ``model/murphi`` check the replay protocol and the path
from the type FIFOs to the read return. You run both with ``make model``,
which generates each verifier with rumur, compiles it with ``-O2 -mcx16`` and
allows each check five minutes. Each model advances one clock cycle per rule
and takes the client requests, port b's bank and the injected faults as free
choices, at the smallest sizes at which requests collide. Every rule of the
design that a model holds can be switched off by a constant, and ``make model``
also checks that each of 13 such runs gives its counterexample. A freedom that
a model allows is made an error in one more run, which must reach it.

Models
------

The replay model (``replay.m``) holds one port's commands to the device with
good or bad address parity, the device's flag and PE#, the stop, the frozen
window, the wait for outstanding reads, the configuration write and its
time-out, the in-place reissue, a second error during a reissue, a persistent
parity error, PE# stuck low and the fatal drain. PE# falls within a bounded
delay and stays low until it is cleared. The device ignores a write with bad
parity and answers a read with bad parity with another address's data. A
message that arrives in a state that does not expect it is an error.

The pipeline model (``pipeline.m``) holds the read and write FIFOs with the
fence, a move register compared one stage ahead, the pick queue with its
dependency vectors, ages and write holds, and the pick with direction keeping,
the age limit, the turnaround and the bank rule against port b. It also holds
the window, read data held until its access leaves the window, the staging
frees, the reorder ring and credits, and one replay at a chosen cycle. Two
accesses to one address depend on each other only where one of them is a
write. The pick may take a younger ready read of the picked read's address in
its place (``READ_PASS``), because the specification leaves the order of two
reads of one address free.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Model
     - Checks
     - Sizes
     - Result
   * - Replay
     - Each read returns the latest earlier write or status failed. A replay
       reissues in request order. Each access is answered exactly once, and
       each staging slot is freed exactly once. Every state can reach the
       state in which every request is answered.
     - 1 port, 1 address, 4 requests, window 5, 3 staging slots, 2 transient
       errors and one fault
     - 124,538 states in 3 s
   * - Pipeline
     - No queue entry, staging slot or reorder slot is held twice. No
       dependency names a free entry. Read data are kept, and no access is
       issued ahead of an older access to its address unless both are reads.
       No cycle with priority leaves the port unchanged while work is
       pending.
     - 2 addresses in 2 banks, 5 requests, FIFOs of 2, pick queue of 2,
       window 3, age limit 5, 3 staging and 3 reorder slots
     - 2,245,568 states in 37 s

The times are for verifiers run on 4 threads. Two larger runs were made by
hand with ``model/murphi/run_model.sh`` and its time limit raised
(``MODEL_TIME_LIMIT``), and passed: the pipeline model with ``QUEUE_DEPTH=3
WINDOW=4`` (7.45 million states in 128 s), and the replay model with
``ADDRESSES=2`` (1.85 million states in 69 s).

The replay model scales the design's delays down as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Delay or limit (cycles)
     - Model
     - Design
   * - Command from the PHY port to the device
     - 1
     - 3
   * - PE# after the device captures a bad address, at most
     - 1
     - 8
   * - PE# back to the stop
     - 1
     - 7
   * - Read path
     - 5
     - 22
   * - Window
     - 5
     - 24
   * - Clear wait
     - 2
     - 10
   * - Clear time-out
     - 3
     - 64
   * - Return time-out
     - 6
     - 64
   * - Failed clears and replays without progress before fatal
     - 2
     - 4

What the models leave out
-------------------------

The replay model leaves out port b, the pick queue and the FIFOs. A request is
taken only in a cycle in which it could be picked, with the write hold as a
guard. It has one address and no ECC or DBI, the device flags an error with no
detection latency, and the configuration write always has good parity. A run
has at most one fault and two transient errors. Reset is not modelled, and
response order is left to the top's reorder ring.

The pipeline model reduces port b to a free bank claim in its priority cycles.
It has one replay per run, with the clear and the waits collapsed into one
stop cycle, so a hold that must stop counting while the window is frozen,
which needs two replays, is not checked. The pick, the issue register and the
window entry are one cycle, so the hold's load value is not checked against
the design's stage count. Credits return at once, an age rank stands in for
the age matrix and ready is computed instead of registered, which is
equivalent. There is no fatal mode, and an adversarial port b is checked for
starvation only by the hang check.

The models also fix some choices of their own. A FIFO head is compared in the
cycle it moves and written in the next. The pick may put a younger read of
an address ahead of an older one, which the design's oldest-ready pick never
does, so the proof also holds for a pick that reorders such reads. The
direction is taken at the start of the cycle, and the age limit counts while
the other type waits and clears when none waits. The pools hold 3 slots,
because 2 throttled the client too early. Failed clears count in a row, and the
count of replays without progress clears when a valid access leaves the window.
Fatal answers every read as failed, even one whose data had returned. The
device accepts a clear only while its PE# is low. Hangs are found by an
assertion in the pipeline model and by rumur's liveness check in the replay
model.

Findings
--------

The models changed or confirmed these points of the design:

#. The write hold must also be loaded when the write enters the pick queue in
   the cycle in which a read of its address is picked (see `Order`_).
#. The fence acted in the model only with the pick queue full. A later review
   showed that it also acts during a long run of one type, with the queue not
   full, so that case is not covered by the model at its sizes.
#. The clear wait is not needed for correctness, since clear waits of 0 and 1
   pass. It is kept as margin.
#. The wait for outstanding reads is needed, because the read path is longer
   than the clear's path.
#. Two reads of one address need no dependency on each other. The proof passes
   with the pick free to take the younger read first. With that free choice
   taken out of a copy of the model and ``READ_ORDER_CHECK=true``, the run
   passes with 2,113,383 states, so the oldest-ready pick keeps two reads of
   one address in order although the specification allows it to reorder them.

Counterexamples
---------------

Each run below switches one rule off, or sets one size a step too small, and
must end in the counterexample shown. Each counterexample is kept as a
directed case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``make`` target
     - Counterexample
     - Case
   * - ``model-pipeline-no-write-hold``
     - A read returns a later write's value.
     - ``pipeline_write_hold.txt``
   * - ``model-pipeline-no-same-cycle-hold``
     - A read returns a later write's value.
     - ``pipeline_write_hold.txt``
   * - ``model-pipeline-no-bypass``
     - An access is issued ahead of an older access to its address.
     - ``pipeline_bypass_ahead.txt``
   * - ``model-pipeline-no-drop``
     - A dependency names a free entry, and the port then hangs.
     - ``pipeline_stale_dependency.txt``
   * - ``model-pipeline-no-fence``
     - An access is issued ahead of an older access to its address.
     - ``pipeline_type_fence.txt``
   * - ``model-replay-rotating``
     - A replay reissues an access ahead of an older one.
     - ``replay_reissue_order.txt``
   * - ``model-replay-double-free``
     - A staging slot is freed by a write that does not hold it.
     - ``replay_staging_free.txt``
   * - ``model-replay-no-return-wait``
     - Stale read data arrives during the reissue.
     - ``replay_return_wait.txt``
   * - ``model-replay-no-progress-limit``
     - A persistent parity error replays forever.
     - ``replay_persistent_parity.txt``
   * - ``model-replay-fatal-hang``
     - With PE# stuck low the clients hang.
     - ``replay_pe_stuck.txt``
   * - ``model-replay-short-window``
     - A read leaves the window before its data has returned.
     - ``replay_window_length.txt``
   * - ``model-replay-slow-pe``
     - PE# comes too late for the window, and a read returns a later write's
       value.
     - ``replay_window_length.txt``
   * - ``model-replay-short-clear-timeout``
     - A second clear reaches a device whose PE# is already high.
     - ``replay_clear_timeout.txt``

The witness run ``model-pipeline-read-pass`` sets ``READ_ORDER_CHECK=true``,
which makes a read issued ahead of an older read of its address an error. It
must end in that error, and reaches it after 1,558 states, so the pipeline
proof is known to include such passes. It shows a freedom rather than a fault,
so no directed case is kept from it.


Throughput
==========

The specification's floor is 97% of every device port's command slots at
``QUEUE_DEPTH`` 16 and above, falling linearly to 94% at depth 8, on uniformly
random addresses with reads and writes equally likely.

The throughput model (``python3 -m model.qdrc_throughput``) runs one channel
with half reads, uniform banks, both ports under the bank rule, pools of 64
slots and a window of 24. The top's credit and slot counters see each event in
the cycle in which the design's do. A staging slot is counted free at P+28 and
a reorder slot at P+30, 3 and 5 cycles after the access leaves the window, and
client ready is the registered ready with its margin of three.
``tests/test_throughput.py`` checks that a slot is taken again 29 cycles after
its write's pick and 31 after its read's. Each figure below is the mean over
6 seeds of the lower port's busy share, measured over 150,000 cycles after
5,000 cycles of warm-up. The option ``--table`` selects one table.

.. list-table:: Pick queue depth with type FIFOs of 32 (``--table depth``)
   :header-rows: 1
   :widths: 16 14 12 14 14 30

   * - ``QUEUE_DEPTH``
     - Busy (%)
     - Floor (%)
     - Turn idle (%)
     - Bank idle (%)
     - Peak staging / reorder slots
   * - 8
     - 96.69
     - 94.0
     - 3.10
     - 0.20
     - 60 / 60
   * - 12
     - 96.98
     - 95.5
     - 2.81
     - 0.20
     - 64 / 63
   * - 16
     - 97.27
     - 97.0
     - 2.54
     - 0.19
     - 64 / 64
   * - 20
     - 97.48
     - 97.0
     - 2.33
     - 0.18
     - 64 / 64
   * - 24
     - 97.54
     - 97.0
     - 2.28
     - 0.17
     - 64 / 64

At depth 16 a staging or reorder pool holds ready low in 0.02% of the cycles,
and at depth 8 neither pool reaches its 64 slots. The idle slots are almost all
turns, at exactly 4 slots each.

.. list-table:: Type FIFO depth with a pick queue of 16 (``--table fifo``)
   :header-rows: 1
   :widths: 50 50

   * - ``FIFO_DEPTH``
     - Busy (%)
   * - 16
     - 95.41
   * - 24
     - 96.58
   * - 32
     - 97.27
   * - 48
     - 97.54

.. list-table:: Single pick queue without type FIFOs (``--table single``)
   :header-rows: 1
   :widths: 34 33 33

   * - ``QUEUE_DEPTH``
     - Busy (%)
     - Peak staging slots
   * - 8
     - 63.18
     - 26
   * - 16
     - 87.08
     - 35
   * - 24
     - 93.40
     - 42

The write hold costs nothing measurable. With every address of the device in
use a write almost never meets an older read of its address in the window. On
a pool of 1,024 addresses the model counts the writes picked while such a read
was still in the window, which the hold prevents.

.. list-table:: Write hold on and off, depths 16 and 32 (``--table hazard``)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Addresses
     - Write hold
     - Busy (%)
     - Hazards
   * - 2,097,152
     - on
     - 97.27
     - 0
   * - 2,097,152
     - off
     - 97.27
     - 0
   * - 1,024
     - on
     - 96.13
     - 0
   * - 1,024
     - off
     - 96.14
     - 722

A testbench run is far shorter than the model's, and the share starts low
while the FIFOs fill. The model therefore also measures the lowest of the 16
ports of eight channels over runs of testbench length, for three sets of
seeds.

.. list-table:: Lowest of 16 ports over short runs (``--table bench``)
   :header-rows: 1
   :widths: 25 25 50

   * - Measured cycles
     - Warm-up cycles
     - Lowest port (%), per set of seeds
   * - 5,000
     - 0
     - 96.68, 96.60, 96.70
   * - 5,000
     - 2,000
     - 97.08, 97.14, 97.12
   * - 10,000
     - 0
     - 96.93, 96.93, 96.93
   * - 20,000
     - 0
     - 97.08, 97.10, 97.09
   * - 20,000
     - 2,000
     - 97.19, 97.24, 97.22

A measurement that starts at reset can therefore miss the floor although the
design meets it. At depth 16 the workload run would have to let about 2,000
cycles pass before it measures, or measure for about 20,000 cycles from reset,
because 10,000 cycles from reset give 96.93% for the lowest port. At depth 8
the floor is 94% and the model's figure 96.69%, so the run warms up for 400
cycles and measures 4,000, which keeps all twelve runs near the bench's time
budget.

``QUEUE_DEPTH`` 8 and ``FIFO_DEPTH`` 32 are chosen. Depth 8 brings the
partition nearest the estimate of 26,000 cells (see `Die and partition
outline`_), and its floor of 94%
leaves 2.69 points of margin in the model, against 0.27 at depth 16. The long
runs of one type are built in the type FIFOs rather than in the pick queue, so
the FIFO depth matters more than the queue depth. At a pick queue of 16, 32 is
the smallest FIFO depth that meets the floor, and the steps down to 24 and 16
cost 0.69 and then 1.17 points. The FIFO depth was not swept at a pick queue
of 8, so it stays at 32. With FIFOs of 32 at depth 8 the model's peak use of
the 64-slot pools is 60 staging and 60 reorder slots, so the pools do not
limit it.

The workload run (``+test=workload``) saturates every client with uniformly
random addresses and half reads and prints ``FIGURE slot_busy_min_pct``, the
lowest busy share of the 16 device ports, and ``FIGURE queue_depth``. Both
depths meet their floor. A run is lower than the model because it is short and
takes the lowest of 16 ports.

.. list-table:: Workload run
   :header-rows: 1
   :widths: 18 16 18 22 26

   * - ``QUEUE_DEPTH``
     - Floor (%)
     - Model (%)
     - ``slot_busy_min_pct``
     - Run
   * - 8
     - 94.0
     - 96.69
     - 96.55
     - ``bench-depth8``
   * - 16
     - 97.0
     - 97.27
     - 97.1
     - ``bench-depth16``
