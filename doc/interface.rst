================================
Kinnow-QDRC ports and registers
================================

Kinnow-QDRC connects sixteen client ports to eight QDR-IV devices, one channel
partition for each device, and has an AXI4-Lite slave for its registers. The
clients are on the north edge, the PHY on the south edge, AXI4-Lite on the east
edge and scan on the west edge. Every port is synchronous to ``ck_core``
except the AXI4-Lite ports, which are on ``aclk``, the read data inputs, which
are on their own rclk, and ``phyC_pe_n``, which is asynchronous. The rules
behind the behaviour at the ports (pipeline, order, replay, encoding, PHY
contract and resets) are given in the specification.


Top-level ports
===============

Clients
-------

There are sixteen client ports, p = 0 to 15, on ``ck_core``. Client p is
served by channel p/2, on device port a when p is even and port b when p is
odd.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Direction
     - Width
     - Description
   * - ``clP_req_valid``
     - in
     - 1
     - A request is presented.
   * - ``clP_req_ready``
     - out
     - 1
     - A request of either type is accepted in this cycle. Driven by a
       register, independent of the request.
   * - ``clP_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``clP_req_addr``
     - in
     - 21
     - Device address A[20:0]
   * - ``clP_req_wdata``
     - in
     - 64
     - Write data
   * - ``clP_req_tag``
     - in
     - 6
     - Tag, returned with the read's response
   * - ``clP_rsp_valid``
     - out
     - 1
     - A read response is presented.
   * - ``clP_rsp_ready``
     - in
     - 1
     - The client takes the response.
   * - ``clP_rsp_rdata``
     - out
     - 64
     - Read data
   * - ``clP_rsp_tag``
     - out
     - 6
     - The read's tag
   * - ``clP_rsp_status``
     - out
     - 2
     - Status of the read (see `Status codes`_)

PHY
---

Each channel c = 0 to 7 has two device ports x = a and b, and two pins of its
own.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 14 44

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``phyC_x_ld``
     - out
     - 1
     - ``ck_core``
     - A command is issued in this cycle.
   * - ``phyC_x_write``
     - out
     - 1
     - ``ck_core``
     - 1 for a write, 0 for a read
   * - ``phyC_x_addr``
     - out
     - 21
     - ``ck_core``
     - Address as driven, inverted when ``ainv`` is 1
   * - ``phyC_x_ainv``
     - out
     - 1
     - ``ck_core``
     - Address inversion
   * - ``phyC_x_ap``
     - out
     - 1
     - ``ck_core``
     - Address parity as driven
   * - ``phyC_x_wdata``
     - out
     - 72
     - ``ck_core``
     - Write word after SEC-DED and DBI, exactly 5 cycles after its command.
       It has no meaning in other cycles.
   * - ``phyC_x_wdinv``
     - out
     - 4
     - ``ck_core``
     - DINV bits of the write word
   * - ``phyC_x_rclk``
     - in
     - 1
     - 
     - Read clock of the port
   * - ``phyC_x_qvld``
     - in
     - 1
     - rclk
     - A read word is on ``rdata`` and ``rdinv``.
   * - ``phyC_x_rdata``
     - in
     - 72
     - rclk
     - Read word as received
   * - ``phyC_x_rdinv``
     - in
     - 4
     - rclk
     - DINV bits of the read word
   * - ``phyC_cfg``
     - out
     - 1
     - ``ck_core``
     - Port a's command in this cycle is a configuration write.
   * - ``phyC_pe_n``
     - in
     - 1
     - none
     - Address parity error from the device, active low

AXI4-Lite
---------

The AXI4-Lite slave is on ``aclk`` and has a 12-bit byte address and 32-bit
data.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Direction
     - Width
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - Ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte strobes (see `Registers`_)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - Always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - Read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - Ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - Always OKAY

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Direction
     - Width
     - Description
   * - ``ck_core``
     - in
     - 1
     - Core clock, 1,000 MHz, south edge centre
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin, south edge centre
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, 500 MHz, synchronous 2:1 with ``ck_core``, east edge
   * - ``aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin, east edge
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 256
     - Scan chain inputs. Chain 28c + k is chain k of channel c, and chains
       224 to 255 are the top's own, chain 255 shifting on ``aclk``.
   * - ``scan_out``
     - out
     - 256
     - Scan chain outputs, tied low until the chains are stitched

Every control output is 0 or 1 from the end of the core reset on. Four data
outputs can be unknown until their first use, because they come from storage
that nothing has written yet: ``clP_rsp_rdata`` and ``clP_rsp_tag`` (valid
only with ``clP_rsp_valid``), ``s_axi_rdata`` (valid only with
``s_axi_rvalid``) and ``phyC_x_wdata`` (meaningful only 5 cycles after a write
command). The known-output check (``make check-known-outputs``) holds every
other output to this.


Client ports
============

Requests
--------

A request is transferred at a rising edge of ``ck_core`` at which
``clP_req_valid`` and ``clP_req_ready`` are both high. Ready is high only when
the port holds at least three read credits and three write credits, three
free staging slots and three free reorder slots, and the core is out of
reset. It needs all of them whatever the type of the request, so you can see
ready low while a slot of the type you need is free. A request may be changed
or withdrawn until it is transferred.

Writes are posted and have no response. A read gets exactly one response.
Within one client port, accesses to one address take effect in request order
wherever one of them is a write, so a read returns the data of the latest
earlier write of that client to its address, or of another client as
described in `Where requests meet`_.

Responses and status codes
--------------------------

Each client receives the responses to its reads in the order of its reads,
each with the tag of its request. A response is transferred at an edge at
which ``clP_rsp_valid`` and ``clP_rsp_ready`` are both high, and it stays on
the port until then. No response comes before its access has left the replay
window, 25 cycles after its pick.

Status codes
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning and data
   * - 0
     - ok
     - No error. The data is as stored.
   * - 1
     - corrected
     - One bit was in error and has been corrected.
   * - 2
     - uncorrectable
     - The syndrome matched no single bit, as for two bits in error, a
       flipped DINV line or a poisoned codeword. The data is the received data
       bits [63:0] after DBI is undone.
   * - 3
     - failed
     - The channel is fatal. The data is 0.


PHY ports
=========

A command is issued by ``phyC_x_ld`` = 1 with ``write``, ``addr``, ``ainv``
and ``ap``. Its write word follows on ``wdata`` and ``wdinv`` exactly 5 cycles
later. Read words return on ``phyC_x_rclk`` with ``qvld`` high, in issue
order, 10 to 14 cycles after the command. A configuration write is a command
on port a with ``phyC_cfg`` = 1 and no write word. The specification gives the
encoding of each field, the configuration write, and the rules that the
commands keep (one bank for the two ports, the turnaround of each port's data
bus and the PHY's contract).


Registers
=========

The registers are 32 bits wide at byte addresses, and address bits [1:0] are
ignored. Every response is OKAY. A read of an unmapped address returns 0, and a
write to a read-only or unmapped address is ignored. The address and data of a
write may arrive in either order. The read and write channels work
independently. A write to SCRATCH changes only the bytes whose strobe is set,
and a write to CLEAR acts only when the strobe of byte 0 is set.

Each channel c = 0 to 7 has a block of registers at 0x100 + 0x20 x c, so
channel 3's PARITY register is at 0x168. Every register is reset by the core
reset, and ``aresetn`` changes none.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 10 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4B510001
     - Fixed value 32'h4B51_0001
   * - 0x004
     - FATAL
     - RO
     - 0
     - Bit c is 1 while channel c is fatal.
   * - 0x008
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect
   * - block + 0x00
     - CORRECTED
     - RO
     - 0
     - Reads of both ports with status corrected, 16 bits
   * - block + 0x04
     - UNCORRECTABLE
     - RO
     - 0
     - Reads of both ports with status uncorrectable, 16 bits
   * - block + 0x08
     - PARITY
     - RO
     - 0
     - Replays started by PE#, restarts included, and the PE# that makes the
       channel fatal, 16 bits
   * - block + 0x0C
     - CLEAR_FAIL
     - RO
     - 0
     - Failed clears, 8 bits
   * - block + 0x10
     - LAST_ECC
     - RO
     - 0
     - The last read with status corrected or uncorrectable. [20:0] address,
       [24] port (0 a, 1 b), [25] 1 when uncorrectable, [31] valid
   * - block + 0x14
     - STATUS
     - RO
     - 0
     - [0] fatal, [1] a replay is in progress
   * - block + 0x18
     - CLEAR
     - WO
     - 
     - Writing 1 to bit 0 clears the channel's CORRECTED, UNCORRECTABLE,
       PARITY, CLEAR_FAIL and LAST_ECC. Reads return 0.

The counters saturate at their largest value (0xFFFF, or 0xFF for
CLEAR_FAIL), and their unused upper bits read 0, as do the unused bits of
FATAL, LAST_ECC and STATUS. LAST_ECC holds the true address of the read, and
its valid bit is set by the first event after a reset or a clear. The five
log registers are read-only, and only CLEAR sets them back to 0. STATUS[1] is
1 from the start of a replay until it completes or the channel goes fatal.
CLEAR changes neither FATAL nor STATUS.

Each register shows its event a fixed number of ``ck_core`` cycles after it,
as the table gives. The AXI4-Lite read adds its own latency to these.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Event
     - Registers
     - Cycles after the event
   * - A read with status corrected or uncorrectable leaves the replay window
     - CORRECTED, UNCORRECTABLE, LAST_ECC
     - 3
   * - PE# falls at the pin
     - PARITY, STATUS[1]
     - 4 after the first edge that samples it low
   * - A clear times out
     - CLEAR_FAIL
     - 3
   * - The channel becomes fatal (a fourth failed clear or replay, or
       ``RETURN_TIMEOUT`` running out)
     - FATAL, STATUS[0]
     - 2, and STATUS[1] falls 1 or 2 cycles later


Partition ports
===============

The channel partition ``qdrc_channel`` has the ports below, in the order of its
module. Port b has the same ports as port a, with ``_b_`` in place of ``_a_``,
and the table writes them with x. Every top-side signal is registered on both
sides of the boundary, except ``stg_x_rd_data``, which the staging SRAM drives
straight from its read pins, so that the SRAM's own input latch is the
top-side register. At the top, channel c's PHY pins connect to
``phyC_a_*``, ``phyC_b_*``, ``phyC_cfg`` and ``phyC_pe_n``, its rclk pins to
``phyC_a_rclk`` and ``phyC_b_rclk``, and its scan chains to top chains 28c to
28c + 27.

The partition's PHY pins take 395 ps outside, 20 ps more than the top's PHY
pins, for the wire in the south strip between the partition's pins and the
top's. The top-side pins take 300 ps outside and ``stg_x_rd_data`` takes
370 ps. The specification derives each budget under "Port budgets".

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 14 44

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``ck_core``
     - in
     - 1
     - 
     - Core clock, north edge centre
   * - ``core_rst_n``
     - in
     - 1
     - ``ck_core``
     - The top's stretched core reset, active low and synchronous. It is
       registered once inside and synchronized into each rclk domain.
   * - ``phy_a_rclk``, ``phy_b_rclk``
     - in
     - 1
     - 
     - Read clocks
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - 
     - Chains 0 to 23 on ``ck_core``, 24 and 25 on ``phy_a_rclk``, 26 and 27
       on ``phy_b_rclk``. Outputs tied low until stitched.
   * - ``cmd_x_valid``
     - in
     - 1
     - ``ck_core``
     - A command from the top. The top sends one only against a credit of
       its type.
   * - ``cmd_x_write``
     - in
     - 1
     - ``ck_core``
     - 1 for a write, 0 for a read
   * - ``cmd_x_addr``
     - in
     - 21
     - ``ck_core``
     - True address
   * - ``cmd_x_slot``
     - in
     - 6
     - ``ck_core``
     - Staging slot of a write, or reorder slot of a read
   * - ``cmd_x_rd_credit``, ``cmd_x_wr_credit``
     - out
     - 1, 1
     - ``ck_core``
     - One pulse returns one credit, each time an entry of that type leaves
       its FIFO. The top starts with 32 of each.
   * - ``stg_x_rd_valid``, ``stg_x_rd_slot``
     - out
     - 1, 6
     - ``ck_core``
     - Staging read request in P+1 of every issued or reissued write. It
       drives the SRAM's read enable and address directly.
   * - ``stg_x_rd_data``
     - in
     - 64
     - ``ck_core``
     - Staging word of that slot, valid late in P+2 and registered at the
       edge that starts P+3
   * - ``stg_x_free_valid``, ``stg_x_free_slot``
     - out
     - 1, 6
     - ``ck_core``
     - A write has left the window, and its staging slot is free.
   * - ``rsp_x_valid``, ``rsp_x_slot``
     - out
     - 1, 6
     - ``ck_core``
     - A read has left the window, with its reorder slot.
   * - ``rsp_x_data``, ``rsp_x_status``
     - out
     - 64, 2
     - ``ck_core``
     - Its data and status code
   * - ``log_x_ecc_valid``
     - out
     - 1
     - ``ck_core``
     - One pulse for each read response with status corrected or
       uncorrectable
   * - ``log_x_ecc_double``
     - out
     - 1
     - ``ck_core``
     - 1 when that status is uncorrectable
   * - ``log_x_ecc_addr``
     - out
     - 21
     - ``ck_core``
     - True address of that read
   * - ``log_parity``
     - out
     - 1
     - ``ck_core``
     - One pulse for each replay started by PE#, restarts included
   * - ``log_clear_fail``
     - out
     - 1
     - ``ck_core``
     - One pulse for each clear that timed out
   * - ``log_replay_done``
     - out
     - 1
     - ``ck_core``
     - One pulse for each completed replay
   * - ``log_fatal``
     - out
     - 1
     - ``ck_core``
     - High from the moment the channel is fatal until core reset
   * - ``phy_x_ld``, ``phy_x_write``, ``phy_x_addr``, ``phy_x_ainv``,
       ``phy_x_ap``, ``phy_x_wdata``, ``phy_x_wdinv``
     - out
     - 1, 1, 21, 1, 1, 72, 4
     - ``ck_core``
     - As ``phyC_x_*`` at the top
   * - ``phy_x_qvld``, ``phy_x_rdata``, ``phy_x_rdinv``
     - in
     - 1, 72, 4
     - ``phy_x_rclk``
     - As ``phyC_x_*`` at the top
   * - ``phy_cfg``
     - out
     - 1
     - ``ck_core``
     - As ``phyC_cfg``
   * - ``phy_pe_n``
     - in
     - 1
     - none
     - As ``phyC_pe_n``


Where requests meet
===================

One address in one client port
------------------------------

Accesses of one client port to one address take effect in request order
whenever one of them is a write, so read after write, write after read and
write after write are all kept. A read never returns the data of a later
write of its own port, and of two writes the later one is left in the device.
This holds however the FIFOs and the pick queue reorder other accesses, and
during a replay too, because a write is not issued while an older read of its
address is still in the replay window. Two reads of one address may reach the
device in either order. Their responses still come back in request order.

One address from both ports of a device
---------------------------------------

The order between the two ports of one device is free. Suppose client 2
(channel 1, port a) writes X to address 21'h00010 and client 3 (channel 1,
port b) reads that address a few cycles later. The read may return the old
value or X, and either is correct. Each access is a whole 64-bit word, so the
read never returns a mix of the two. If both ports write one address, the word
left in the device is one of the two. Clients of different channels use
different devices and never meet.

One bank in one cycle
---------------------

The two ports of a device never use the same bank (A[2:0]) in one cycle. A
configuration write uses no bank, and port b is idle in its cycle.

The data bus of one port
------------------------

On one port no write command is issued 2, 3 or 4 cycles after a read command,
so a read burst and a write burst never overlap or abut on the device's data
bus. Reissued reads count. Every other order is allowed.

A replay
--------

A replay is invisible to the clients except as latency. Responses of reads in
the window are held until the replay ends, and the staging slots of its writes
are freed only then, so a client's ready may fall meanwhile. Data, status and
order are as without the replay. If the replay ends with the channel fatal,
the clients see `A fatal channel`_.

A fatal channel
---------------

Every read that has not left the replay window when the channel becomes fatal,
and every later read, is answered with status failed and data 0. A read that
left the window before keeps its data and status. Writes are
accepted and dropped. Ready keeps following credits and slots, which keep
returning, so no client hangs. This lasts until the core reset.

A full pool or no credit
------------------------

When a port has no read credit, no write credit, no free staging slot or no
free reorder slot, its client's ready is low until one returns. Nothing is
lost or reordered.

Held responses
--------------

A client may hold ``clP_rsp_ready`` low for as long as it likes. The first
response waits on the port, and the ones behind it wait in the reorder SRAM
with their slots in use. Ready falls once the reorder slots run out. Other
clients are not affected.

Register accesses
-----------------

A read that overlaps a write of the same register returns the value before or
after the write. A read of a counter or of LAST_ECC in the cycle in which an
event updates it returns the value before or after the update. An event in the
same cycle as a CLEAR may be counted or lost.
When both ports of a channel report an ECC event in one cycle, both are
counted, and LAST_ECC keeps one of the two, which one being free.


Resets at the ports
===================

Core reset
----------

Number the ``ck_core`` edges from the fall of ``core_rst_n``: E0 is the last
edge before it, and E1, E2 and so on follow. The synchronized reset falls
after E2 and the internal core reset starts after E4. It ends 24 cycles after
the synchronized release. Hold ``core_rst_n`` low for at least two
``ck_core`` cycles. Until the core reset ends:

* every ``clP_req_ready`` and ``clP_rsp_valid`` is 0 at every ``ck_core`` edge
  from E3 on, more than two cycles after ``core_rst_n`` falls,
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` close at the first
  ``aclk`` edge after E2. A ready can be high at E3 or E4 and is 0 at every
  ``aclk`` edge from E5 on, so the readies close before the logic behind them
  is in reset,
* ``phyC_x_ld`` and ``phyC_cfg`` are 0, and each write word is the poisoned
  one (``phyC_x_wdata`` = 72'hFC_FFFF_FFFF_FFFF_FFFF with ``phyC_x_wdinv`` =
  4'hF), at every edge from E7 on, two cycles after the internal core reset
  starts,
* every register takes its reset value.

Requests accepted before the reset get no response, and responses waiting for
the client are dropped. A write accepted before the reset has either taken
effect, not taken effect, or been stored poisoned, so that a later read of its
address returns the old data, the new data or status uncorrectable. Read data
returning from the PHY for commands issued before the reset is discarded. An
AXI4-Lite transaction accepted before the core reset started completes with
OKAY. A write's effect may be lost to the reset, and a read may return 0.
After the reset ends, a request in the first cycle with ready high is accepted
and served normally, and so is an AXI4-Lite access in the first cycle with its
ready high.

AXI reset
---------

``aresetn`` alone ends the AXI4-Lite transaction in progress without a
response. Hold ``aresetn`` low for at least four ``aclk`` cycles. The readies,
BVALID and RVALID fall within three ``aclk`` cycles of ``aresetn`` falling, and
the readies stay low until the synchronized reset ends. It changes no
register. A write whose address and data were both accepted before
``aresetn`` fell takes effect. The client ports and channels are not affected.
After the reset ends, an access in the first cycle with ready high is accepted
and served normally.
