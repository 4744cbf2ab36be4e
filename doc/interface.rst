Anvil-CGRA interface
====================

This note gives what is seen at the ports and registers of the top level ``anvil`` and of the
tile partition ``anvil_tile``. Every register is 32 bits wide and is addressed by word.
Unused register bits read as zero, writes to unmapped addresses are ignored, and reads of
unmapped addresses return zero. Every register resets to zero, so every slot starts as a NOP.
The one exception is STATUS[2] of run control, which reads 1 while no feeder is enabled.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 937.5 MHz (1066.6 ps). Every port except the register port is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is also the reset (ARESETn) of the
       AXI interface.
   * - ``reg_clk``
     - in
     - Register-port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asynchronous at the pin.

Each reset is synchronized in its own domain by two flops and is synchronous inside. The
core domain is held in reset for 32 ``clk`` cycles after the synchronized ``rst_n`` rises.
Counted from the first rising ``clk`` edge at which ``rst_n`` is high, the core leaves reset at
edge 34, and ``m_axi_bready`` and ``m_axi_rready`` rise at edge 35. Every clock gate of a
domain is open while that domain's reset is active, so every flop sees clock edges during
reset.

Reset of the core domain alone (``rst_n`` low, ``reg_rst_n`` high):

- All core registers, including configuration, take their reset values. Scratchpad
  contents are kept.
- ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and
  ``m_axi_rready`` are low from the second ``clk`` edge after ``rst_n`` falls until the core
  has left reset, and the two ready signals one edge longer. The memory controller's port
  must be reset by ``rst_n`` as well, because transactions that were outstanding are
  forgotten.
- A register access that is in progress ends with ``reg_ack``. ``reg_rdata`` is 0, or the data
  read if the core had finished the read before its reset. A write may or may not have taken
  effect, and it is never carried out twice.
- A new register access is not acknowledged until the core has left reset. It is then
  carried out normally.

Reset of the register domain alone (``reg_rst_n`` low, ``rst_n`` high):

- ``reg_ack`` is held low while ``reg_rst_n`` is low and until the synchronized reset has
  released, at the second rising ``reg_clk`` edge at which ``reg_rst_n`` is high.
- An access that was in progress may or may not take effect, and never takes effect twice.
  Its acknowledge is lost.
- The core keeps running. The first access after the reset is served once the core side
  has finished any access that was in progress.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase with ``reg_ack``
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high

All register-port signals are sampled and driven on the rising edge of ``reg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them
until ``reg_ack`` is high. It then lowers ``reg_req``, and the bridge lowers ``reg_ack``.
A new request may start once ``reg_ack`` is low. ``reg_clk`` may stop while no access is in
progress. An access takes a few ``reg_clk`` cycles, because it crosses to the core domain and
back through synchronizers.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``reg_addr``
     - Region
   * - ``0x0000``-``0x0fff``
     - Tile registers. ``reg_addr[11:9]`` selects the tile, ``reg_addr[8:0]`` the register.
   * - ``0x1000``-``0x10ff``
     - Run control and iteration window
   * - ``0x1100``-``0x113f``
     - Feeders 0 to 3, sixteen words each
   * - ``0x1180``-``0x11bf``
     - Collectors 0 to 3, sixteen words each
   * - ``0x1200``-``0x121f``
     - Memory units 0 and 1, sixteen words each
   * - ``0x4000``-``0x4fff``
     - Scratchpad banks. ``reg_addr[11:10]`` is the bank, ``reg_addr[8:1]`` the word and
       ``reg_addr[0]`` the half (0 for bits 31:0). Addresses with ``reg_addr[9]`` set are
       unmapped.

Tile ``t`` sits at column ``t[1:0]`` and row ``t[2]``. Row 0 is next to the south strip.

Run control
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x1000``
     - CONTROL
     - RW
     - [0] run. Writing 1 starts a run, writing 0 stops it. Writing 1 while running is
       ignored.
   * - ``0x1001``
     - STATUS
     - RO
     - [0] running, [1] array busy, [2] every enabled feeder has issued its count, [3] error
       (any bit of ERRORS)
   * - ``0x1002``
     - CYCLES
     - RO
     - Core cycles while running, wrapping at 2\ :sup:`32`. Cleared when a run starts.
   * - ``0x1003``
     - WINDOW
     - RW
     - [4:0] W, the iterations allowed in flight. 0 acts as 1, and above 16 acts as 16.
       Reads return the value written.
   * - ``0x1004``
     - RETIRED
     - RO
     - [15:0] the oldest unretired iteration, which is the count of retired iterations
   * - ``0x1005``
     - ERRORS
     - RO
     - [0] a retire token for an iteration already marked, or two with one tag in the same
       cycle, [1] a request for a busy reorder-buffer entry or with a sequence number at or
       above OPS, [2] an AXI response other than OKAY, or a read beat without RLAST, [3] a
       token reached an endpoint that is not enabled, or left the array without ``ext``.
       Cleared when a run starts.

STATUS[1] covers the tiles, the edge ports and the memory units. A memory unit is busy while
it holds a request or has a transfer outstanding. The tiles and feeders see RETIRED, W and
the counting enable one cycle after the window and run control change them.

Starting a run clears the iteration window (RETIRED = 0), the feeders' and collectors'
counts, the collectors' held halves and the memory units' pointers. Configuration registers
keep their values. WINDOW may be raised during a run. It is lowered, and feeders, collectors
and memory units are configured, only while no run is active.

Stopping a run stops the feeders at the next word. Each collector then writes every held
half, with zero in the other half. Tokens already in the array go on to their destinations.
FIRES and STALLS stop counting. RETIRED, WRITTEN, LOADS and STORES go on while the array
drains.

A start clears no token in the array. Tokens of a stopped run, and the load data that its
memory units send into the array after the stop, take part in the next run, so a clean start
waits for STATUS[1] = 0. A token left over in this way counts for the iteration of its tag, so it
can keep the window from retiring that iteration (for example a half-pair whose other half the
new run sends again). STATUS[1] then stays set, and only a core reset clears the array.

Iteration window
~~~~~~~~~~~~~~~~

The window admits iterations RETIRED to RETIRED + W - 1. A feeder issues the tokens of
iteration ``i`` only when ``i`` is admitted. The iteration tag is ``i`` modulo 16.

Iteration ``RETIRED`` retires, and RETIRED is incremented, in the cycle after all of these
hold for it:

- a retire token (endpoint 3, any column, any info) with its tag has arrived;
- every enabled collector has written its word for the iteration;
- every enabled memory unit has finished every sequence number of the iteration;
- every enabled feeder has issued its word of the iteration, unless it has issued its count or
  no run is active;
- no token of the iteration is left in the array. A TAGINC counts for the iteration that it
  starts, not for the one whose token it takes.

The conditions are taken two cycles before the retirement, so an iteration retires at the
earliest three cycles after its last token has left the array. At most one iteration retires
per cycle.

Every program inside the program rule below completes, whatever the waits between PEs, links
and shared input buffers. The tokens of the oldest unretired iteration have places of their own
in every buffer, queue and PE and go first, so that iteration always finishes. An iteration
sends at most one token to each operand of each slot. The tiles receive the tag of the oldest unretired
iteration and W. A TAGINC picked from tag ``t`` fires only when its new iteration is
admitted, that is when ((``t`` + 1 - oldest tag) mod 16) < min(W, 15). Until then the entry
stays in the table and other entries may be picked. A TAGINC loop therefore keeps at most 15
iterations in flight, while the feeders admit up to 16. A program whose TAGINC slots take
tokens of iterations that a feeder started must keep W at 15 or below, because at W = 16 a
TAGINC from the sixteenth of them starts a new iteration on the tag of the oldest.

A two-own slot is a slot other than STEER whose two destinations are both slots of its own PE.
In each PE that has a two-input slot, or a two-own slot that a slot of the same PE sends to, a
program must keep W x (two-input slots + two-own slots) + TAGINC slots at ``MT_DEPTH`` - 1 or
below (``MT_DEPTH`` is 4). In every other PE the TAGINC slots must not exceed ``MT_DEPTH`` - 1.
One two-input slot in a PE therefore allows W = 3, and a two-input slot that is also two-own
allows W = 1. The last free table entry of a PE is kept for tokens of one-input slots and for
results of the PE itself.

Feeders
~~~~~~~

Feeder ``f`` reads scratchpad bank ``f`` and enters the array at the south input of the
tile in column ``f``, row 0. Base address ``0x1100 + 16f``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - BASE
     - RW
     - [7:0] first word
   * - 1
     - COUNT
     - RW
     - [15:0] words to issue, 0 disables the feeder
   * - 2
     - DEST_LO
     - RW
     - [7:0] destination of the low half, [9] enable
   * - 3
     - DEST_HI
     - RW
     - [7:0] destination of the high half, [9] enable
   * - 4
     - ISSUED
     - RO
     - [15:0] words issued in this run

Word ``i`` of a run is read from address (BASE + ``i``) modulo 256. A feeder reads at most
three words ahead of the word it is sending, whether or not their iterations are admitted. Its low half is sent
first, as a token with data = word[31:0], tag = ``i`` mod 16 and dst = DEST_LO, then its
high half with DEST_HI. A disabled half is not sent. A feeder sends at most one token per
cycle.

Collectors
~~~~~~~~~~

Collector ``c`` receives the tokens that leave the array at column ``c`` with endpoint 0,
and writes bank ``c``. Base address ``0x1180 + 16c``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - BASE
     - RW
     - [7:0] word of iteration 0
   * - 1
     - HALVES
     - RW
     - [0] low half expected, [1] high half expected. 0 disables the collector.
   * - 2
     - WRITTEN
     - RO
     - [15:0] words written in this run

A result token's info[0] selects the half. Its tag gives its iteration ``i``: the one
admitted iteration whose tag it is. The word goes to address (BASE + ``i``) modulo 256 once
every expected half has arrived. A half that is not expected is written as zero. A program
sends at most one token for each expected half of an iteration, and a token for a half that
is not expected is dropped. A token that reaches a collector after the stop's flush is placed
as during the run, and a half still held at the next start is dropped.

Memory units
~~~~~~~~~~~~

Unit ``u`` receives the tokens with endpoint ``u`` + 1 from every column. Base address
``0x1200 + 16u``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - OPS
     - RW
     - [2:0] sequence numbers per iteration, 0 to 4. 0 disables the unit, and 5 to 7 act
       as 4.
   * - 1-4
     - LOAD_DEST0-3
     - RW
     - [7:0] destination of the load data of sequence number 0 to 3
   * - 5
     - LOADS
     - RO
     - loads completed in this run
   * - 6
     - STORES
     - RO
     - stores completed in this run

A request token's info is {kind[1:0], sequence[1:0]} and its data is an address or a
value. Kinds are 0 load address, 1 store address, 2 store data and 3 skip. A store needs
its address and its data, which may arrive in either order. Each request has its own
reorder-buffer entry, {tag, sequence}. A request for an entry that already holds that kind,
or a request of another operation, sets ERRORS[1] and is dropped. Only a store address and
a store data combine in one entry.

A unit takes the operations of iteration ``i`` in sequence order 0 to OPS - 1, and
iteration ``i`` before ``i`` + 1. An operation starts when its entry is complete and:

- a load, when every earlier store of the unit has its write response;
- a store, when every earlier load of the unit has its read data;
- a skip, at once. It finishes without a transfer.

A load finishes when its data has entered the array as a token with the load's tag and
dst = LOAD_DEST of its sequence number. Load data tokens leave in program order. A store
finishes with its write response. An operation whose response is not OKAY, or whose read
beat lacks RLAST, still finishes with the data given. A unit keeps at most eight loads in
flight, counting loads of an earlier run whose responses will be discarded. An iteration
counts as finished for the window only when every operation of it has finished, in order.

Load data enters the array at the south input of the row-0 tile in the column of its
destination, where it shares the link with that column's feeder. The edge port grants the
feeder, unit 0 and unit 1 in turn, starting after the last source granted. A source whose
token waits therefore loses at most two grants to the other sources before it is granted. When
only the credit of the oldest iteration's entry is in hand, a token of that iteration is sent
first.

When a run starts with transactions outstanding, an address already presented stays valid
until it is accepted, as AXI requires. Responses to earlier requests are counted and
discarded, and their writes may still reach memory after the run has started. The two units serve disjoint address ranges, so no order
between them is kept.

Scratchpad banks
~~~~~~~~~~~~~~~~

A read returns the addressed half of the bank word. A write of the low half goes to a
32-bit staging register shared by all banks. A write of the high half writes the word
{``reg_wdata``, staging} to the bank. The bank arbiter serves the host first, then the
collector and the feeder in turn. Host accesses to a word that a collector or feeder uses
in the same run meet in an order that is not specified.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid[3:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``
     - out, in, out...
     - Write address
   * - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``
     - out, in, out...
     - Write data
   * - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``
     - in, out, in, in
     - Write response
   * - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
     - out, in, out...
     - Read address
   * - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in, out, in...
     - Read data

Every transfer is one beat of four bytes: LEN = 0, SIZE = 2, BURST = INCR, WLAST = 1. The
address is the request's address with bits [1:0] cleared. Write data sits in lane
address[3:2] with WSTRB = ``4'hf`` << (4 x address[3:2]). Load data is taken from lane
address[3:2]. Unit ``u`` uses ID ``u``. The master sends a write's AW and W in the same
cycle and holds each until it is accepted. Both units share the channels with round-robin
arbitration. The master is always ready for B and R, except in reset. A response with an
ID other than 0 or 1 is dropped and sets no error. Lock, cache, protection and QoS are not
driven, and the controller ties them to their defaults.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``test_mode``
     - in
     - Test mode. Opens every clock gate through its test enable.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, low unless ``scan_en`` is high

In functional mode ``scan_en`` and ``test_mode`` are held low.

Tile partition
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset (synchronous, active low)
   * - ``tile_id[2:0]``
     - in
     - Strap: {row, column[1:0]}
   * - ``{n,e,s,w}_out_vld``, ``_out_ext``, ``_out_tok[43:0]``
     - out
     - Token link toward each neighbour, driven from flops
   * - ``{n,e,s,w}_out_old``
     - out
     - With ``_out_vld``: the token takes the receiver's entry for the oldest iteration
   * - ``{n,e,s,w}_out_crd``, ``_out_old_crd``
     - out
     - One credit back to that neighbour, for an ordinary entry or the oldest iteration's entry,
       driven from flops
   * - ``{n,e,s,w}_in_vld``, ``_in_ext``, ``_in_tok[43:0]``, ``_in_old``, ``_in_crd``,
       ``_in_old_crd``
     - in
     - The same from the neighbour
   * - ``cfg_vld``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration access, one cycle, registered in the tile before it is decoded
   * - ``cfg_rdata[31:0]``, ``cfg_rvld``
     - out
     - Read data, two cycles after the access; zero when not addressed
   * - ``count_en``
     - in
     - Counters count while high
   * - ``iter_oldest[3:0]``, ``iter_window[4:0]``
     - in
     - Tag of the oldest unretired iteration, and W
   * - ``busy``
     - out
     - Any token in the tile
   * - ``holds[15:0]``
     - out
     - Bit ``t`` set while the tile holds a token, operation or result of tag ``t`` (a TAGINC
       under the tag that it starts), registered
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Scan

Links
~~~~~

A token ``tok`` is {data[31:0], tag[3:0], dst[7:0]}. With ``ext`` = 0, dst is
{row, column[1:0], pe, slot[2:0], operand}, and operand 0 is A. With ``ext`` = 1, dst is
{column[1:0], endpoint[1:0], info[3:0]}, and the token leaves the array at that column.
Endpoints are 0 collector, 1 memory unit 0, 2 memory unit 1 and 3 iteration window.

Each receiver has a three-entry input buffer and one more entry for a token of the oldest
unretired iteration, and each sender starts from reset with three credits and one credit for
that entry. A sender may send while it holds a credit or one arrives in that cycle. A token of
the oldest iteration takes the oldest-iteration credit when it has it, with ``old`` high, and
an ordinary credit otherwise. Any other token takes an ordinary credit. The receiver raises
``crd`` or ``old_crd`` for one cycle each time an entry of that kind leaves its buffer, and it
presents a token of the oldest iteration before the others. Without contention a credit is
back at the sender three cycles after its token was sent. Links at
the array's edges that face no tile are tied off: no token arrives, and no token may be
routed there.

Routing is by dimension, column first and then row. An ``ext`` token travels to its column
and then south, through the row-0 tile into the south strip.

Tile registers
~~~~~~~~~~~~~~

Registers of PE ``p`` and slot ``s`` are at ``cfg_addr[8:0]`` = {0, ``p``, ``s[2:0]``, 00,
word[1:0]}.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Fields
   * - 0
     - INSTR
     - [4:0] opcode, [5] use_imm (operand B is IMM, and the slot has one input)
   * - 1
     - IMM
     - Immediate operand B
   * - 2
     - DEST
     - [7:0] dst0, [8] ext0, [9] en0, [23:16] dst1, [24] ext1, [25] en1

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[8:0]``
     - Name
     - Access
     - Fields
   * - ``0x100``, ``0x101``
     - FIRES0, FIRES1
     - RO
     - Fires of PE 0 and PE 1 while ``count_en`` is high
   * - ``0x102``, ``0x103``
     - STALLS0, STALLS1
     - RO
     - Cycles in which a token of PE 0 or PE 1 waited for a table entry
   * - ``0x104``
     - STATUS
     - RO
     - [0] busy, [1] PE 0 table held full for 1,024 cycles, [2] the same for PE 1, [3] a
       token met a present operand (it waits)
   * - ``0x105``
     - CONTROL
     - W
     - Writing 1 to [0] clears the counters and the flags of STATUS. Reads return zero.

Configuration written while tokens are in flight applies to firings picked after the write.
Which firing of a slot is the first under new contents is not specified. A firing picked
before a DEST write sends its results where DEST pointed at that pick.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Inputs
     - Result
   * - 0
     - NOP
     - none
     - Slot disabled. A token for it is dropped.
   * - 1
     - FMA
     - A, B
     - bf16(A[31:16]) x bf16(A[15:0]) + fp32(B), rounded once
   * - 2
     - FADD
     - A, B
     - fp32(A) + fp32(B)
   * - 3
     - FMUL
     - A
     - bf16(A[31:16]) x bf16(A[15:0]) as fp32
   * - 4, 5
     - ADD, SUB
     - A, B
     - A + B, A - B, modulo 2\ :sup:`32`
   * - 6, 7, 8
     - AND, OR, XOR
     - A, B
     - Bitwise
   * - 9, 10, 11
     - SHL, SHR, SRA
     - A, B
     - A shifted by B[4:0], left, right logical, right arithmetic
   * - 12, 13, 14
     - EQ, LT, LTU
     - A, B
     - 1 if A = B, A < B signed, A < B unsigned, else 0
   * - 15
     - STEER
     - A, B
     - A, to dest 0 if B is nonzero, else to dest 1
   * - 16
     - TAGINC
     - A
     - A, with tag + 1 (mod 16)

With use_imm set, B is IMM and the slot has one input. Opcodes 17 to 31 are reserved. No
token goes to operand B of a one-input slot. Each enabled destination gets a token with the
result. The result's tag is the operands' tag, except for TAGINC. Every operation spends
exactly six cycles in the execute pipeline, so results never collide.

Floating point follows IEEE 754 binary32 with round to nearest even, except that subnormal
inputs are read as zero of their sign and a result whose magnitude, rounded to 24 bits with
an unbounded exponent, is below 2\ :sup:`-126` is written as zero of its sign. FMA rounds
the exact value of x*y + c once. A NaN result is ``0x7fc00000``. An exact zero sum is +0,
unless both addends are -0.
