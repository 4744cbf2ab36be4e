Anvil-CGRA specification
========================

Anvil-CGRA is a tagged-token dataflow array of 16 processing elements (PEs) for the ML and
analytics test chip, built on ASAP7 at 937.5 MHz. Eight identical tiles, each with two PEs and a
five-port token switch, sit in a 4x2 array above a south strip. The strip holds four 256x64
scratchpad banks with their feeders and collectors, two memory units with 64x64 reorder buffers,
an AXI4 master and the register-port bridge. The tile is hardened once as ``anvil_tile`` and
placed eight times in the top ``anvil``.

What is seen at the ports and registers is given in the interface specification ("Anvil-CGRA
interface"). This note describes how the design meets it and derives the sizes and margins. The
PE pipeline and the pod bypass follow "The WaveScalar Architecture" (Sections 3.2 and 3.3.1), and
memory ordering follows its wave-ordered memory (Sections 2.2.5 and 3.4). Where the reference
rejects a token and retries, we use credits.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
   * - Tile partition
     - ``anvil_tile``
     - 8, hardened once
     - 24,000
   * - Top
     - ``anvil``
     - 1
     - 15,000 own, 207,000 in all

The matching-table depth ``MT_DEPTH`` moves the tile size most. It was set within 4 to 16 after
trial synthesis, to come nearest 24,000 cells per tile, and is 4: the tile synthesized to 28,840,
34,383 and 54,126 generic cells at depths 4, 8 and 16. It is changed in the package only, because
a hardened block is instantiated without parameter overrides.


Tokens and links
----------------

A token has 44 bits: data[31:0], an iteration tag[3:0] and a destination dst[7:0]. Every one of
the 256 dst codes names a PE operand, so each link also carries an ``ext`` bit. A token with
``ext`` set leaves the array through the south strip to a collector, a memory unit or the
iteration window.

Every tile edge has one link in each direction. The sender drives ``vld``, ``ext`` and ``tok``
from flops, and the receiver returns one ``crd`` pulse, also from a flop, each time an entry
leaves its three-entry input buffer. A token launched at edge 0 is written into the receiver's
buffer at edge 1. The switch moves it to an output register at edge 2 and launches the credit at
the same edge. The credit crosses the channel in cycle 2, and the sender's grant for edge 3 counts
it before it is registered. The loop therefore closes in three cycles, and three credits keep a
link at one token per cycle. The credit path (credit flop, channel and grant) is about 410 ps at
SS. A registered credit input would close the loop in four cycles and hold every link to 75%.

Routing is dimension ordered, column first and then row. An ``ext`` token goes to its column and
then south through the row-0 tile. Tokens enter the array only at the south links of row 0.


Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Switch
     - Ports N, E, S, W and L, three-entry input buffers on N, E, S and W with one more entry
       for the oldest iteration, round-robin output arbitration, one output register per port,
       credit counters. The L output ejects to PE 0 or PE 1, with a credit counter for each PE's
       input buffer.
   * - PE (two)
     - Eight instruction slots, an input buffer from the switch, the matching table with its
       ready tracker, the operand store of the oldest iteration, the execute pipeline, the output
       queue and the own queue
   * - Pod bypass
     - A result for either PE of the same tile goes straight into that PE's matching table
   * - Control
     - Configuration decode, fire and stall counters, status, busy flag

The switch is placed in the middle of the tile, PE 0 in the west half and PE 1 in the east half.
Each matching table sits next to the switch and each execute pipeline outboard. Link flops sit
at their pins.

PE pipeline
~~~~~~~~~~~

The PE keeps the reference's INPUT, MATCH, DISPATCH, EXECUTE and OUTPUT stages, with MATCH and
DISPATCH merged into one cycle.

- INPUT. Tokens from the switch wait in a three-entry buffer, with one more entry for the oldest
  iteration. The PE returns a credit of the entry's kind to the switch for every entry that
  leaves it.
- MATCH and pick. In one cycle the table compares slot and tag of the two incoming tokens (one
  from the input buffer, one from the pod bypass) with every entry and with each other, merges
  or allocates, updates the ready bits, picks the oldest ready entry, issues it and clears it.
- EXECUTE. The operands are registered at issue and pass six stages, E1 to E6. A result is valid
  seven cycles after its pick for every operation, so results never collide.
- OUTPUT. The result and its slot's destinations enter the output queue, which sends one token
  per cycle.

The stage split keeps the worst slacks of the six stages within 160 ps (15% of the period) of
each other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E1
     - Unpack, 8x8 mantissa product
   * - E2
     - Product, exponent compare
   * - E3
     - Alignment shift
   * - E4
     - Add, with leading-zero anticipation beside the adder
   * - E5
     - Normalize shift
   * - E6
     - Round, pack, result select

The leading-zero anticipator in E4 predicts the normalize distance from the adder's operands,
so E5 only shifts. A serial leading-zero count followed by the normalize shift would take about
890 ps at SS in one stage against about 490 ps for E3, far outside the 160 ps window. Integer
operations are carried in the same stages. Mux-select and shift controls are registered in
copies of at most 16 sinks each, because they fan out across the datapath. The DEST read of the
operand register's slot is an AND-OR over the eight slots, selected by the slot decoded behind the
register, so the three slot flops drive only the decoder and the pick path in front of the
register carries no decode.

Floating point is IEEE 754 binary32 with round to nearest even, subnormal inputs read as zero and
results below 2\ :sup:`-126` after rounding written as zero. The exact rules are in the interface
specification, section "Operations". FMA rounds bf16 x bf16 + fp32 once. A bf16 product has at
most 16 significant bits, so FMUL rounds only by overflow or flush. FMA keeps the product exact
over its full exponent range, so a product below 2\ :sup:`-126` still counts in the sum.

Matching table
~~~~~~~~~~~~~~

Each PE has ``MT_DEPTH`` entries. An entry holds the slot, the tag, operands A and B with their
present bits, and a ready bit. The rules are:

- Two halves of one pair arriving in the same cycle (one through the switch and one through the
  bypass) go into one entry, which is ready at once.
- When both incoming tokens need a new entry and only one is free, the switch token waits.
- A token whose operand is already present in its entry waits. It never overwrites. The sticky
  flag STATUS[3] and an assertion report it.
- A token for a one-input slot (FMUL, TAGINC or ``use_imm``) still takes an entry and is ready
  when written. A token for a NOP slot is dropped.
- A cleared entry can be allocated in the next cycle.
- The last free entry is reserved for tokens of one-input slots. A token of a two-input slot
  that comes from the switch or the partner and needs a new entry waits while fewer than two
  entries are free.
- A TAGINC entry taken from tag ``t`` is picked only when its new iteration is admitted, that
  is when ((``t`` + 1 - ``iter_oldest``) mod 16) < min(W, 15). Until then it stays in the table
  and other ready entries are picked around it. Note that the new iteration is measured, not
  the old one: a loop whose retire token leaves before its TAGINC fires would otherwise wait
  forever once its own iteration had retired.

A token that cannot get an entry waits at the head of the input buffer, and its credit is held
back. The reserved entry keeps one-input paths moving when half-pairs fill the rest of the table,
because a loop often closes through a one-input slot. The TAGINC rule extends the iteration
window to loops that make their own iterations, which would otherwise run ahead of the feeders
and alias their 4-bit tags.

The TAGINC bound stops at 15 because the distance is taken mod 16. At W = 16 every distance
would be below W, and a TAGINC loop would start iteration ``iter_oldest`` + 16 on the tag of the
oldest one (design review, O4). A TAGINC loop therefore keeps at most 15 iterations in flight,
while the feeders still admit 16. At W = 16 a TAGINC that takes a token of the sixteenth fed
iteration still aliases, so a program whose TAGINC slots take tokens of fed iterations must keep
W at 15 or below.

The program rule bounds W by what each PE holds per iteration. A PE counts if it has a
two-input slot, or a two-own slot (defined below) that takes tokens from a slot of the same PE.
In every such PE a program must keep W x (two-input slots + two-own slots) + TAGINC slots at
``MT_DEPTH`` - 1 or below. In every other PE the TAGINC slots alone must stay at ``MT_DEPTH`` - 1
or below.

Each admitted iteration can then hold at most one half-pair per two-input slot and one held
entry per two-own slot, and each TAGINC slot at most one entry that waits for admission (the one
from the newest admitted iteration), which together never exceed the unreserved entries. A
waiting TAGINC entry and a held entry are neither half-pairs nor pickable. Without the TAGINC
term a waiting TAGINC entry can take the reserved entry, and a half-pair of an admitted
iteration then waits at the input-buffer head in front of the token that would let the oldest
iteration retire (design review, O2). A held entry left out of the rule does the same (design
review, O1). Each PE counts the cycles in which a token waited for an entry, and STATUS shows a
table that stayed full for 1,024 cycles.

Results that return to their own PE (own results) need rules of their own. A PE whose queue
waits for its own table cannot pick, so it cannot free the entry it waits for. The table and
the queue then stop each other once the switch or the partner has filled the table (design
review, S7). The rules are:

- Own results leave through an own queue, so they never wait behind a token for the switch or
  the partner.
- While an own result is in execute or in the own queue, a token from the switch or the
  partner that needs a new entry leaves one entry free. Own tokens may take the last entry,
  whatever their slot.
- A slot whose two results both return to its own PE (a two-own slot, STEER excepted) holds a
  second entry until the second of those results reaches the table, and that token takes it.
  A token from the switch or the partner takes the held entry when it is allocated, so it
  needs two entries. An own token needs one, and its pick holds the entry that it frees,
  because the kept entry is all that an own token can count on (design review, O1).
- DEST is read once for each firing, at the pick, and travels with the operation. The
  own-queue place, the held entry, the split between the two queues and the flag of the second
  own token all follow that one reading (design review, O3).

Each own token therefore needs one entry, whatever its slot, and finds it without waiting for a
pick. The token that takes the last free entry gives back its queue place, and the pick that
this allows frees an entry for the next own token before any other token can take it. The held
entry covers the pick that sends two tokens back. A held entry taken at allocation is given back
at the pick if DEST no longer sends both results to the PE, and one is taken at the pick if DEST
has come to send both there.

The pick of an own token of a two-own slot frees no entry, so when that token took the last
free entry, its first result finds none and waits for another pick. A held entry taken at
allocation also stays out of the room of the other tokens. The two-own term of the program rule
bounds both:

- In a PE with two-input slots, the held entries come out of the room that the rule leaves for
  one-input tokens, as waiting TAGINC entries do, so the rule counts them with the half-pairs.
- When the tokens of a two-own slot are own tokens, every pick of it holds an entry. Without the
  bound, W such picks can hold every entry that switch tokens leave, while each first result
  waits at the own-queue head. A one-input chain fed at W = 16 into a two-own slot stops this
  way.

A two-own slot fed only from the switch or the partner, in a PE of one-input slots, needs no
term. Its tokens take the held entry at allocation, and they wait for two entries like any
other switch token.

Output queue and pod bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output queue holds ten results. A pick is allowed only while the held places (stored
results plus operations in flight) are fewer than eight, or fewer than ten for a result of the
oldest iteration, so the execute pipeline never stalls. The output register is a copy of a
stored result's next token, and a result leaves the queue when its last token is taken. Each entry sends
dest0 and then dest1, one token per cycle (STEER sends only the selected one). A token for the
partner PE goes over the pod bypass (reference, Section 3.3.1) straight into the partner's
table. Every other token, including every ``ext`` token, goes to the switch's L input.

Tokens for the PE's own table go to the own queue instead, which has the same places and pick
rule. A pick of a slot with an own destination needs a place in both queues, and its
result is split between them by the own bits carried from the pick. The bypass port of a table
takes the own queue and the partner's output queue in round-robin order.

The operand register reads the picked slot's DEST one cycle after the pick and carries it
through execute. A DEST write reaches the slot one cycle after the own bits that the pick
reads, so both readings see the same DEST, and every result goes where DEST pointed at its
pick. A result is never sent back to its own PE through the switch, because the switch feeds
the input buffer, whose head may be waiting for picks that a full output queue holds up.


Oldest iteration
~~~~~~~~~~~~~~~~

The window and the program rule bound what each table must hold, but not the tokens in flight
between PEs. A pick needs a queue place, the queue drains into the switch or the partner's
table, and a token that finds no entry waits at the head of its input buffer and holds the
buffers behind it. When these waits close a loop, every table in it is full of ready entries
that cannot be picked, with one-input slots only: two tiles passing four chains to each other
stopped at W = 10, partner PEs at W = 6, and two PEs fed through one switch input buffer, with
no cycle between PEs, at W = 16 (design review, D1). Larger buffers only move the W at which
this happens, so we give the oldest unretired iteration R a way through that never waits on a
younger one:

- No token outlives its iteration. Every buffer, table, store, execute stage and queue reports
  the tags that it holds (a TAGINC under the tag that it starts), each tile registers the OR on
  ``holds[15:0]``, and the top ORs the tiles and the edge ports once more. The window takes its
  other conditions two cycles late as well and retires R only when the array held none of its
  tokens then. Once R's retire token, collector words, memory operations and feeder words are
  in, a token of R can only come from another token of R, which the OR would have seen. Tags are
  therefore never shared between a live token and a newer iteration, and "of R" is a compare of
  the tag with ``iter_oldest``, carried by no extra bit.
- R always has a place at its PE. Each PE has an operand store with one place for each operand
  of each slot (8 x 2 x 32 bits and a tag per slot). A token of R that completes a pair already
  allocated in the table merges there, and any other token of R goes into the store, because an
  iteration sends at most one token to each operand. A ready slot held in the store is picked
  ahead of the table. A token of R that completes its slot can be picked in the cycle in which it
  arrives, as a token allocated in the table can, and ranks with the fresh entries of its port.
  A TAGINC there starts R + 1, so it takes an ordinary queue place, and one with
  two own results waits until R + 1 is the oldest, because the store holds no table entry for
  its second token.
- R never waits behind a younger iteration. The output and own queues keep two of their ten
  places for results of R and send them first, and an untaken ordinary token in the output
  register is replaced by one of R. Every link input, the PE input buffers and the edge ports
  have a fourth entry for R with a credit and a lane bit of their own (tile ports ``*_old`` and
  ``*_old_crd``), and their token of R is presented first. Ordinary streams keep their three
  credits, so links stay at one token per cycle.

With these, a token of R is accepted by its PE without condition, its pick needs only a place
of R, those places drain over R's entries, which only tokens of R take, along dimension-ordered
routes into PEs or strip sinks that always accept. So every token of R arrives in bounded time,
R retires, and R + 1 becomes the oldest. The tiles classify tokens against ``iter_oldest``
registered once more, to keep the broadcast off the grant path. A feeder creates a token of
R + 16 only once it sees R + 1, and the tiles see R + 1 before that token reaches them, so no
token is taken for R that is not.

The second own token of a firing that held a table entry carries a flag through execute and the
own queue, so the held count is given back exactly once, whether the token goes to the table or,
once its tag is the oldest, to the store.

The cost is about 1,200 flops per tile for the stores, 360 for the two queues' extra places and
order, and the fourth entries with their credit counters. The sustained workload reads 11.919
fires per cycle against 12.235 before (bench runs bench-e1 and bench-e0), because a queue place
is now held until the result's last token is taken.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Register bridge
     - ``reg_clk`` side of the four-phase port, synchronizers both ways, access in the core domain
   * - Configuration bus
     - Registered broadcast to the eight tiles and the strip units, with a register stage where it
       crosses the die. Read data returns on OR-ed buses.
   * - Edge ports (four)
     - One under the south link of each row-0 tile. Input buffer and credits, and a merge of feeder
       and load-data tokens into the array.
   * - Feeders (four)
     - Stream 64-bit words from their bank as two tokens, at most one token per cycle
   * - Collectors (four)
     - Place results into their bank by iteration
   * - Memory units (two)
     - Reorder buffer, ordered issue to AXI, load-data return. Placed near the middle of the strip,
       next to the AXI pins.
   * - AXI master
     - 128-bit AXI4, one-beat narrow transfers, round-robin between the units (ID 0 and 1)
   * - Iteration window
     - Oldest unretired iteration, W, retire tokens, issue permission
   * - Run control
     - Run and stop, cycle counter, errors, counter enable to the tiles

Iteration window
~~~~~~~~~~~~~~~~

The window bounds the iterations in flight, as the reference's k-loop bounding does
("The WaveScalar Architecture", Section 3.6). It admits iterations RETIRED to RETIRED + W - 1, and
a feeder issues the tokens of iteration ``i`` only when ``i`` is admitted. The bound does two jobs.
It keeps free-running feeders from filling every table with half-pairs, which deadlocks the
array, and it keeps the 16 tags unique among the iterations in flight.

Iteration RETIRED retires in the cycle after all of these hold:

- its retire token (endpoint 3) has arrived
- every enabled collector has written its word for it
- every enabled memory unit has finished every sequence number of it
- every enabled feeder that is still running has issued its word of it
- no token of it is left in the array (Oldest iteration, below)

At most one iteration retires per cycle. The tiles receive the tag of the oldest unretired
iteration (``iter_oldest``) and W (``iter_window``) for the TAGINC rule. Because retirement waits
for the stores and the collector writes, a tag is never reused while work of its earlier
iteration is still pending.

Memory ordering
~~~~~~~~~~~~~~~

A request token carries its iteration tag, and its info field carries a kind and a sequence
number. Every request has its own reorder-buffer entry {tag, sequence}, so 16 tags and 4 sequence
numbers fill exactly the 64 entries. A unit therefore always sinks a request, which keeps the
network free of request-response deadlock, and the window keeps a tag from coming back before its
iteration has retired.

A unit issues in program order, iteration by iteration and then by sequence number, as the
reference's store buffer does (Sections 2.2.5 and 3.4). AXI does not order the read channel
against the write channel, so the unit orders them itself:

- A load starts only when every earlier store of the unit has its write response.
- A store starts only when every earlier load of the unit has its read data.
- A skip finishes at its turn without a transfer. It stands for a memory operation that a STEER
  routed away, like the reference's MEMORY-NOP.

A store needs both its address and its data, which can arrive in either order. Load data waits in
its entry and then returns into the array as a token, in program order. The two units serve
disjoint address ranges, so no order is kept between them. The credit protocol and this order
are model-checked (Murphi) at the smallest size at which requests collide.

Feeders, collectors and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A feeder sends word ``i`` of a run as two tokens, low half first, tagged ``i`` mod 16. A
collector places a result by iteration, not by arrival. The result's tag selects the one admitted
iteration ``i`` with that tag, info[0] selects the half, and the word goes to (BASE + ``i``) mod 256
once every expected half of that iteration has arrived. Results of different iterations can
therefore arrive in any order. When a run stops, held halves are written with zero in the other
half.

A bank has one 64-bit port and no write mask. Its arbiter serves the host first and then the
collector and the feeder in turn. A host write of the low half goes to a 32-bit staging register
shared by all banks, and the write of the high half commits {high, staging} to the word.

Register bridge
~~~~~~~~~~~~~~~

The ``reg_clk`` side captures the request and passes a request level through a two-flop
synchronizer to the core side. The core side decodes the address, performs the access and returns
an acknowledge level with the read data held stable, so the data crosses qualified by the
synchronized level. The core's reset state is synchronized into the ``reg_clk`` domain as well.

- A core reset alone ends an access in progress with ``reg_ack``. ``reg_rdata`` is 0, or the
  data read if the core had finished the read before its reset, because an acknowledge already
  crossing reaches the ``reg_clk`` side before the reset state does. No new access is
  acknowledged until the core has left reset.
- After its own reset the core side ignores a request level until it has seen it low, so a stale
  request is never carried out twice.
- A register-domain reset alone clears the ``reg_clk`` side. An access already in the core
  completes, and its acknowledge is lost. ``reg_ack`` is gated by the ``reg_rst_n`` pin and by
  the synchronized reset, so it falls with the pin and stays low until the synchronized reset
  has released, even if an acknowledge crossed while the pin was low.


Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 1066.6 ps (937.5 MHz, rounded down)
     - 10 ns
     - Every port except the register port
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``

Uncertainty is 32 ps for setup and 10 ps for hold. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, and in ``func`` mode both are 0. The crossings between the two clocks go only
through the synchronizer wrapper and the bridge's held data, and are constrained by maximum delay,
not cut.

In ``shift`` the tester drives both clocks from one source, so they are timed as related clocks
at 10 ns. The scan chains cross only at the lockup latch in front of the ``reg_clk`` segment,
which changes on the falling edge of ``clk`` and so leaves the ``reg_clk`` flop behind it half a
shift period of hold. The segment ends chain 0, so ``scan_out[0]`` is timed against ``reg_clk``
and the other scan outputs against ``clk``. Hold from ``reg_clk`` to ``clk`` is cut in this mode,
because those paths end only on the data inputs of the bridge's core side, which scan deselects.

The clock root is at the south centre of the top. From there the clock splits into two branches:

- The tile trunk is a buffered H-tree in the channels. A source buffer above the strip drives a
  centre node in the middle column channel, which drives one node in each row channel. Each of
  those drives a node in the column channel between two tiles, and that node drives the two
  tiles' clock pins in the middle of their south edges. Every pin sees the same wire and five
  buffers.
- The strip's tree is built by the flow's tree builder, with the tile and SRAM clock pins held
  off it. Each SRAM then gets a clock buffer of its own, fed beside the nearest register leaf.
  Leaves that come more than 40 ps before the latest get delay buffers, and a delay chain ahead
  of the strip's tree brings its registers level with the tiles' registers, which sit at the
  tile pin plus the tile's own insertion.

A chain of buffers at the root would then bring the mean to its target, if the two branches
came in short of it.

The tree is built on placement estimates, so the routed top's ECO measures it again on the
extracted wires, with the late derate taken off. It cuts the strip's delay chain so that the
strip's registers meet the tiles' mean once its leaves are balanced, balances the leaves at the
chain buffer's extracted delay, gives every register that stands more than 40 um from its leaf a
buffer of its own, and adds root buffers if the mean falls more than 12 ps short of 595 ps. After
the route, strip leaves more than 30 ps from the tiles' mean are trimmed by swapping their buffers
to SLVT or RVT, which changes no wire. The targets are measured flat across both levels:

- insertion delay 595 ps mean at SS, within 30 ps, to match the memory controller
- skew at most 100 ps at every corner

The links set a tighter local limit: skew between neighbouring tiles must stay within 60 ps at
every corner, which the link budgets cover (Port and link budgets).

Clock gates are ICG cells behind the wrapper, with the test enable tied to ``test_mode``. There is
a root gate per PE (opened by any token, table entry, operation in flight, queued result, or an
arriving link or bypass token), per-stage gates in the execute pipeline, per-port gates in the
switch, and gates on configuration registers, feeders, collectors and memory units. Link input
flops stay ungated. Every gate is forced open while its domain's synchronous reset is active, so
every flop sees clock edges in reset.


Reset
-----

Each reset is asynchronous at its pin, synchronized by two flops in its own domain and synchronous
inside, because the ASAP7 scan flops have no asynchronous reset. The core reset is stretched to
32 ``clk`` cycles after the synchronized ``rst_n`` rises. The stretch makes sure that every flop
sees clock edges with its reset asserted and its gate open, even where the reset reaches it a few
cycles late. ``rst_n`` is also the AXI interface reset (ARESETn).

The behaviour of each domain's reset alone is the contract of the interface specification,
section "Clocks and resets". In short, no port accepts a transfer while the logic behind it is in
reset:

- During a core reset the AXI valids and readies are low, and the tiles and the strip are held
  in reset together, so no link carries a token. The scratchpad keeps its contents, and the
  register bridge ends or holds register accesses as described above. The memory controller's
  port must be reset with ``rst_n``, because the transactions that were outstanding are
  forgotten.
- During a register-domain reset ``reg_ack`` stays low, the core keeps running and a core access
  in flight completes.


Sustained workload
------------------

The array must sustain 10 fires per cycle. Three limits apply:

- The four edge ports bring at most 4 tokens per cycle into the array.
- Each PE fires at most once per cycle, 16 fires per cycle in all.
- The window holds at most W iterations in flight. With L cycles from admission to retirement,
  iterations complete at no more than W / L per cycle (Little's law).

A feed-forward FMA with a TAGINC loop fires only twice per fed token, so the feed limit alone
would hold it to 8 fires per cycle. Any two-input slot also limits W to 3 with ``MT_DEPTH`` 4.
We therefore use a workload of one-input slots only, which allows W = 16, and give every fed token
a long chain.

Each 32-bit half that a feeder sends holds a bf16 pair {x, w}. It runs through a chain of 14
slots, a first layer ``y = x * w + b1`` and four further layers ``y = s * bf16(y) + b``, where
``bf16()`` keeps the upper 16 bits.

.. list-table::
   :header-rows: 1

   * - Ops
     - Operation
     - Immediate
   * - 1
     - FMUL
     -
   * - 2
     - FADD
     - b1 = 0.5
   * - 3, 6, 9, 12
     - SHR
     - 16
   * - 4, 7, 10, 13
     - OR
     - s << 16, with s = 0.75, 1.25, -0.5, 1.5 (bf16)
   * - 5, 8, 11, 14
     - FMA
     - b = -1, 0.25, 2, -0.125

In column ``c`` the low half runs on PE 0 and the high half on PE 1. Ops 1 to 7 use slots 0 to 6
of the row-0 tile and ops 8 to 14 the same slots of the row-1 tile. Op 14 sends its result to
collector ``c``, with info[0] = 0 for the low half and 1 for the high half. The high chain of
column 0 also sends its result to endpoint 3 as the retire token. Feeder ``c`` targets slot 0 of
the two PEs of the row-0 tile, every collector expects both halves, and W = 16. The reference
model builds this configuration and the expected words.

The workload fires 14 times per fed token and 112 times per iteration (four words). The latency
of one step, from a pick to the next pick in the chain through the PE's own bypass, is
h = 7 (pick to result) + 2 (output queue and its output register) = 9 cycles, because a bypass
token can be picked in the cycle it arrives. Waiting behind other picks of the same PE can add a
cycle, which gives h = 10. The other contributions to L are estimates:

.. list-table::
   :header-rows: 1

   * - Part of the iteration latency L
     - Cycles
   * - Admission, bank read, feeder, edge port, link and switch into the row-0 PE
     - 9
   * - High half one token behind the low half
     - 1
   * - 14 steps of h
     - 126 to 140
   * - Row 0 to row 1 through two switches and a link
     - 5
   * - Row 1 to the collector through two switches and the edge port
     - 6
   * - Collector write and retirement
     - 3
   * - Total
     - 150 to 164

The window limit is then 16 x 112 / L, which is 11.9 fires per cycle at h = 9 and 10.9 at h = 10.
The target holds as long as h is 11 or less (L up to 179). The other limits are far away. Each PE
fires 7 times per iteration, about 0.75 fires per cycle, and each feeder sends about 0.2 tokens
per cycle. These figures are estimates until the testbench run measures them.

The testbench reports ``FIGURE fires_per_cycle`` as the increase of the sixteen FIRES counters
divided by the increase of CYCLES between two snapshots taken while the window is full, so fill
and drain are left out. The same run gives the activity for the power figures.


Sizes and margins
-----------------

The figures below are derived from cell areas and the plan's counts. They are estimates until the
flow measures them.

Tile size
~~~~~~~~~

The tile is square, and its side is set for 58% utilization at global placement with the scan
flops counted, before timing repair and the clock tree. About 5,400 flops and 18,600 gates are
expected.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - 5,400 flops as DFFHQNx1 (0.2916 each)
     - 1,575
   * - 18,600 gates (0.100 each on average, assumed)
     - 1,860
   * - Tile with plain flops
     - 3,435
   * - Scan swap to SDFHx1 (0.3645 each, 0.0729 more per flop)
     - 394
   * - Tile with scan flops
     - 3,829

At 58% the core needs 3,829 / 0.58 = 6,602 um\ :sup:`2`, a side of 81.3 um, which is rounded up on
the row and track grid to about 82 um. Sizing on plain flops would give 77 um, and the swap and the
shift hold repair (about 109 um\ :sup:`2`) would then leave the placed tile at about 66%. DFFHQx4
has no scan twin and is kept out of synthesis.

As built at ``MT_DEPTH`` 4, the tile synthesizes to 48,096 cells with 5,993 um\ :sup:`2` of cells
once the scan flops are counted (run tile-r9). The output queue with both destinations per entry,
the copies of the execute controls, the deeper matching table and the own-result queue were not
in the estimate above. The 58% target gives a side of 105.84 um on that netlist, but the side was
kept at 103.68 um, because it sets the array's pitch at the top. The size script reports the
utilization that the configured side gives (59.6% on tile-r9's netlist, with a warning), and the
floorplan check holds the measured utilization to 58% within 1.5 points at global placement
(59.0% on tile-r9).

The oldest iteration's storage (Oldest iteration) takes the tile to 9,257 flops and 8,952.4
um\ :sup:`2` of cells with scan flops (run place-t1, the size step of this RTL).
At 103.68 um that would be 87% of the core, so the side is now 127.44 um, which the 58% target
gives on that netlist. The operand stores are 1,511.6 um\ :sup:`2` of it (synthesis, before the scan
swap), and the queues' extra places and order about 700 um\ :sup:`2`. The larger side breaks the
outline that the array's pitch set at RTL freeze (below).

Pins are on the edge that faces their neighbour, east and west links on M4 and north and south
links on M5. Each output sits at the same offset as the opposite edge's input, so neighbours
connect with straight wires across the channel. Clock, reset, configuration, count, iteration and
scan pins are on the south edge, with ``clk`` in the middle. The tile routes to M6, and its supply
pins are M6 straps.

Top outline
~~~~~~~~~~~

The tiles are placed in two rows of four above the strip, with channels of at most 10 um between
neighbours. The channels carry the links, the clock trunk and the configuration repeaters. Every
offset stays on the grid that the tile's pins use, 2.16 um in y (rows and M4 tracks) and 0.432 um
in x (sites and M5 tracks), so each link output meets its neighbour's input on one track. The
widest channels on that grid are four rows (8.64 um) in y and 23 sites (9.936 um) in x. Each
channel is one link cycle, and 10 um of wire costs a few picoseconds against the 10 ps that the
link budgets allow for it (Port and link budgets).

The six SRAMs stand upright along the south edge with their pins facing west, because a rotated
bank had no pin access (its pins lie inside its own M4 obstruction). Banks 0 to 3 stand under tile
columns 0 to 3, and the two reorder buffers in the middle beside the memory units and the AXI
pins. An upright bank is 42 um tall, so the strip is 49.68 um (23 rows), which includes the
height that the narrower channels free within the outline.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value (um)
   * - Width
     - 4 tiles x 127.44 + 3 channels x 9.936 + 2 margins x 5.184
     - 549.936
   * - Height
     - strip 49.68 + 2 tiles x 127.44 + 2 channels x 8.64 + north margin 6.48
     - 328.32

With 127.44 um tiles the die is 549.936 x 328.32 um (180,555 um\ :sup:`2`, 1.67:1), against the
128,100 um\ :sup:`2` goal at RTL freeze, which it misses. The top was placed and routed at this
size (build clean-14), but is not finished. With the 103.68 um tiles of the previous RTL the die was 454.896 x 280.8 um (127,735
um\ :sup:`2`, 1.62:1, top-r11). The plan's estimate was about
370 x 226 um with 82 um tiles, 10 um channels and rotated banks in a 30 um strip. With 10.8 um
channels and a 47.52 um strip (top-r6) the die was 457.488 x 282.96 um (129,451 um\ :sup:`2`). The
top synthesizes to 35,644 cells of its own besides the eight tiles and six SRAMs (top-r9, as sign-off counts them).

Power
~~~~~

M1 and M2 carry the rails, M5 and M6 the tile straps, and M7, M8 and M9 the top grid. M8 and M9
carry power only. The grid is fed at flip-chip bumps on M9, one per rail every 50 um. The 2% static
drop per rail is shared between the levels, because their drops add: 0.5% inside the tile and 1.5%
from the bumps to the tile pins. IR analysis uses 3.5 mW per bank and 2.5 mW per reorder buffer.
The SRAMs have typical views only, so figures near them are estimates.

Port and link budgets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
   * - Register port
     - ``reg_*``
     - West
     - 5 ns input and output delay on ``reg_clk`` (half the period)
   * - Memory
     - ``m_axi_*``
     - South
     - 430 ps input and output delay on ``clk``
   * - Every port in ``shift``
     -
     -
     - 5 ns input and output delay on either clock

The 430 ps AXI budget leaves about 600 ps of the cycle for the path between a pin and its flop,
after uncertainty. Every AXI output is therefore driven from a flop, and every input reaches a
flop through little logic. Between tiles, a token or credit gets one cycle to cross a channel.
Link outputs are driven from flops and token inputs go straight into the input buffer. The only
combinational path through a tile port is the credit input, which feeds the grant (about 410 ps
at SS for credit flop, channel and grant).

Each tile counts its link budgets from its own mean clock
arrival, so a token or credit that crosses a channel sees the skew between the two tiles as well
as the wire. Setup is at risk when the sender is clocked later than the receiver, and hold when
the receiver is the later one. The channels are at most 10 um across and the link pins face each
other, so we allow 10 ps for the wire. The wire only delays the data, so hold takes no credit for
it.

The budgets are given below in ps from each tile's own mean arrival. For setup, the sender's
figure is the latest time at which its output is stable, and the receiver's the latest arrival
that it is closed for. For hold, they are the earliest time at which the output may change and
the earliest change that the receiver is closed for.

.. list-table::
   :header-rows: 1

   * - Check
     - Sender (ps)
     - Receiver (ps)
     - Skew and wire (ps)
     - Skew covered (ps)
   * - Token setup
     - 280
     - 360
     - 80
     - 70
   * - Credit setup
     - 150
     - 230
     - 80
     - 70
   * - Hold, tokens and credits
     - 20
     - -45
     - 65
     - 65

The credit has the smallest sender share because it feeds the grant at the far end. In the
tile's SDC the link outputs have output delays of 786.6 ps (credits 916.6 ps) and -20 ps, and the
link inputs have input delays of 360 ps (credits 230 ps) and -45 ps. The hold figures are the
same in ``shift``, where setup gets half the shift period.

Neighbour skew must stay within 60 ps at every corner, which leaves 10 ps of margin for setup and
5 ps for hold. The table leaves out the uncertainty that each tile subtracts at its own pins
(32 ps for setup, 10 ps for hold). A path across a channel needs it only once, so the sender's
share is further margin.

Configuration, counter enable, reset and the iteration window (``iter_oldest``, ``iter_window``)
reach the tiles from the strip's flops over up to 250 um of repeated wire. Each tile closes its
side against an input delay counted from its own mean clock arrival, and the top is timed against
the tile's Liberty view. The view takes an ideal edge at the pin and the tile's own clock tree, so
the top's sign-off cannot see what the broadcast costs inside a tile in the array. We measured
that cost on top-r6 and tile-r6 at SS as the slack that each input loses between the tile timed
alone and both levels timed flat. It is largest at tile 7, the farthest from the strip:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Tile alone (ps)
     - Flat (ps)
     - Lost (ps)
     - Budget (ps)
   * - ``iter_oldest[0]``
     - +42.9
     - -8.8
     - 51.7
     - 580
   * - ``iter_window[4]``
     - +22.1
     - +20.7
     - 1.4
     - 580
   * - ``cfg_wdata[7]``
     - +134.6
     - +31.7
     - 102.9
     - 620
   * - ``rst_n``
     - +158.5
     - +92.0
     - 66.5
     - 620
   * - ``count_en``
     - +155.2
     - +238.6
     - -83.4
     - 620

On the ``iter_oldest[0]`` path to ``u_pe1/admit_q[15]`` the 55 ps that the flat run loses come
from three places:

- The broadcast reaches the tile's first buffer 24.7 ps later against the tile's mean clock than
  a 500 ps budget assumes.
- Its edge there is 66 ps against 16 ps in the tile alone, which costs 16.4 ps in that buffer.
- In the array the capture flop is clocked 13.4 ps earlier against the tile's mean than in the
  tile alone.

The top's own sign-off reads +37.0 ps at that pin, so only the flat run shows the loss. Each
budget is 500 ps plus the largest loss of its group and at least 15 ps of margin, rounded up to
20 ps: 580 ps for the window and 620 ps for configuration, counter enable and reset. The hold
budget stays at -30 ps, since flat hold passes at SS and FF.

Scan
~~~~

The flow swaps each flop for SDFHx1 by its Liberty function, not by name, and stitches chains by
location after global placement. SDFH has only QN, so the chains invert. A tile has 4 chains, and
the top has 8, each through one tile's chains and a share of the top's own flops. The ``reg_clk``
flops get their own segment with a lockup latch. ``scan_out`` is gated by ``scan_en``.


Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup
     - Met at SS (0.63 V, 100 C) with 5% OCV and 32 ps uncertainty
   * - Hold
     - Met at SS and FF
   * - Execute latency
     - Fixed, at most 7 cycles for every operation
   * - Stage balance
     - Worst slacks of E1 to E6 within 160 ps of each other
   * - Pipeline register fanout
     - At most 16 sinks after routing
   * - Match and pick
     - One cycle
   * - Credit return
     - Within 3 cycles without contention
   * - Throughput
     - At least 10 fires per cycle on the sustained workload
   * - Tile utilization
     - 58% at global placement, scan flops counted
   * - Outline
     - About 370 x 225 um
   * - Clock
     - Insertion 595 ps mean at SS within 30 ps, skew at most 100 ps at every corner
   * - SLVT
     - At most 25% of cells in each level
   * - Idle power
     - At most 15% of the workload's standard-cell power (configured, no tokens)
   * - Static IR drop
     - 2% per rail, 0.5% in the tile and 1.5% at the top
   * - Routing layers
     - Tile to M6, top to M7


Verification
------------

The reference model in ``model/`` is bit-exact for every operation and runs small token programs,
including the sustained workload. The self-checking top testbench is written from this
specification and the interface specification, independently of the RTL, and checks
results at the ports and registers against values generated with the model. RTL assertions cover
what the ports cannot show: credit return within 3 cycles, one token per cycle on a link with
credits in hand, one-cycle match and pick, no two valid entries with the same slot and tag, fixed
execute latency, no output-queue overflow, no own result without its own-queue place, a held
entry count that never wraps and no request for a busy reorder-buffer entry.

Model checking
~~~~~~~~~~~~~~

The credit protocol, the matching table and the memory ordering were model-checked in Murphi
(``murphi/``, run by ``make model`` outside CI) before their RTL was written or, for the table,
before it was frozen. Each model runs at the smallest size at which requests collide. The runs
are listed in ``murphi/runs`` with the constants that each one sets. A run that removes one of
the rules, or sets W past the program rule, must end on the error named there, and any other
outcome counts as a failure.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Left out
   * - ``credit_link.m``
     - Two senders into one output, three-entry buffer, eight sequence numbers
     - 16,523
     - Token contents, routing, the L-port eject and its two PE credits, five-way arbitration,
       reset, clock gating
   * - ``matching_table.m``
     - One PE, three entries, queues of three, two cycles from pick to queue, one program per
       run
     - 14 to 19,580 per program
     - Data values, the switch and links, STEER, NOP, configuration writes other than one DEST
       write, the cycle by which that write reaches the addresses after the own bits, collectors
       and memory units in retirement
   * - ``memory_order.m``
     - Messages of one unit, 2 tags, 2 sequence numbers, 2 addresses, window 2, 3 iterations
     - 746,356
     - A second unit, master arbitration, collectors, byte lanes, reset and run start, error
       responses
   * - ``memory_pipeline.m``
     - The unit cycle by cycle at the same size, read limit 2
     - 2,418,292
     - The same, and requests are offered one per cycle instead of through four columns
   * - ``array_escape.m``
     - Chains of one-input slots between two tiles, between partner PEs and through a shared
       input buffer, places of 2 (some runs 3 or 4), up to 11 tokens of one iteration
     - up to about 17 million
     - Data, two-input and two-own slots, TAGINC, STEER, loads and the edge-port input,
       collectors, cycle timing and arbitration order, and the operand store, drain and lanes
       of the RTL
   * - ``array_oldest.m``
     - The same loops and a PE with three TAGINC slots, buffers of 1 or 2 entries and the
       fourth, tables of 2 (4 with TAGINC), queues of 3 or 4 places with 2 kept for R, W of 2
       to 4
     - up to about 3.9 million
     - Data, two-input and two-own slots, STEER, loads, collectors other than as sinks, the
       switch output registers and arbitration order, execute latency, the cycles by which the
       tiles see a new oldest tag and the window sees the held tags, W above 4

``array_escape.m`` models the waits between PEs of design review D1, not the fix as built. With
``ESCAPE`` = 0 it deadlocks on all three loops at W = 16 (two tiles, partner PEs, a shared input
buffer) and passes at the W at which the bench completes. With ``ESCAPE`` = 1 it models the first
fix that was proposed, a priority class for the oldest iteration with one reserved place per
element. That passes at small widths but deadlocks once one iteration has as many tokens on a
cycle as the cycle has reserved places (four between partner PEs), and whenever tokens that the
retirement does not wait for keep their priority. These are the reasons why the RTL gives the
oldest iteration an operand store that always accepts and drains each iteration before it
retires.

``array_oldest.m`` models the fix as built: the drain, the operand store with the pending
TAGINC registers of design review D2, the queue places kept for R and the fourth entries with
their credits, with R offered first everywhere. Retirement is a move of its own, so any move may
come between the drain and the retirement. We check for deadlock and for two invariants: a token
of R offered to a PE always finds its store place, and some token of R can always move. An
assertion checks that no iteration retires while a token of it is held. Each run that removes
one part must fail:

- Without any of it (``OLDEST`` = 0) the two-tile, partner, shared-input and partner-own loops
  deadlock at the size at which they pass with it. The own loop passes without it, as in
  ``array_escape.m``.
- Without the store, a token of R finds no table entry.
- Without the fourth entries, or with the kept queue places made ordinary, R waits on a younger
  iteration.
- Without the drain, an iteration with a token in a chain that retirement does not count
  retires under that token.
- Without the pending register, a token of R of program ``THREE_TAGINC`` is refused by a store
  place that a TAGINC of the retired iteration still holds.

With the invariants switched off (``INVARIANTS`` = 0) three of these runs go on to deadlock: the
two-tile loop without the fourth entries, the partner loop without the store, and
``THREE_TAGINC`` without the pending register at W = 2. The last ends as design review D2
describes, with the own queue full, its first token of R waiting for the place of the retired
TAGINC, and that TAGINC waiting for a queue place.

The passes hold only at the sizes run. W = 16 and the design's depths are far out of reach, and
runs over the five minutes of ``make model`` are left out, so deadlock freedom at the design's
size still rests on the argument under Oldest iteration.

The matching-table model follows the own-result queue rules of the RTL. DEST is read at the pick
and travels through execute with the operation. A held entry taken at allocation is given back
at the pick when DEST no longer sends both results to the PE, and one is taken there when DEST
has come to send both. Its programs are given below with the figures of ``make model`` at commit
7afb19a (two verifier threads).

.. list-table::
   :header-rows: 1

   * - Program
     - Shape
     - W
     - Result
     - States
   * - ``PAIR``
     - Two-input slot with B from a one-input slot
     - 2
     - Pass
     - 189
   * - ``PAIR_PEER``
     - ``PAIR`` with B fed through the partner, one above the program rule
     - 3
     - Pass
     - 534
   * - ``CHAIN``
     - Two one-input slots over the bypass, switch side held back
     - 9
     - Pass
     - 1,010
   * - ``CHAIN_PEER``
     - ``CHAIN`` fed through the partner
     - 9
     - Pass
     - 731
   * - ``LOOP``
     - TAGINC loop started once
     - 1
     - Pass
     - 14
   * - ``LOOP_RETIRE_FIRST``
     - ``LOOP`` with the retire token sent first
     - 1
     - Pass
     - 14
   * - ``LOOP_FANOUT``
     - Two-own slot into a two-input slot, closed by a TAGINC, past the program rule at every W
     - 2
     - Pass
     - 48
   * - ``FANOUT``
     - Two-own one-input slot fed from the switch
     - 9
     - Pass
     - 190
   * - ``FANOUT_PEER``
     - ``FANOUT`` fed through the partner
     - 9
     - Pass
     - 118
   * - ``FANOUT_PAIR``
     - Two-own slot into both halves of a two-input slot
     - 1
     - Pass
     - 19
   * - ``FANOUT_PAIR``
     - The same, one above the program rule
     - 2
     - Pass
     - 66
   * - ``TWO_OWN``
     - Own token into a two-own slot (design review, O1)
     - 1
     - Pass
     - 62
   * - ``TWO_OWN``
     - The same, one above the program rule
     - 2
     - Pass
     - 682
   * - ``OWN_CHAIN``
     - ``TWO_OWN`` with one-input slots only
     - 2
     - Pass
     - 107
   * - ``TAGINC_LOAD``
     - TAGINC loop with a load into a two-input slot (design review, O2)
     - 1
     - Pass
     - 49
   * - ``LOOP_WRAP``
     - TAGINC loop with a load at the full tag range (design review, O4)
     - 16
     - Pass
     - 19,580
   * - ``DEST_ADD``
     - One DEST write makes a slot two-own (design review, O3)
     - 2
     - Pass
     - 266
   * - ``DEST_DROP``
     - One DEST write sends one result of a two-own slot to the switch
     - 2
     - Pass
     - 243
   * - ``DEST_DROP_PAIR``
     - ``DEST_DROP`` with a two-input slot, so a held entry waits in the table across the write
     - 1
     - Pass
     - 74

Each of the following runs must fail, and each ended on the listed error in the same run. Their
state counts depend on how the verifier threads race to the error, so they are not given.

.. list-table::
   :header-rows: 1

   * - Program
     - Change
     - Error
   * - ``TAGINC_LOAD``
     - W = 2, past the program rule
     - Deadlock
   * - ``FANOUT``
     - No held entry (``HOLD_ENTRY`` = 0)
     - Deadlock
   * - ``CHAIN_PEER``
     - No kept entry (``KEEP_ENTRY`` = 0)
     - Liveness, the oldest iteration retires
   * - ``DEST_ADD``
     - DEST read when the result returns (``DEST_AT_PICK`` = 0)
     - Assertion, own token without a reserved entry
   * - ``DEST_DROP``
     - DEST read when the result returns
     - Invariant, every held entry waits for an operation
   * - ``DEST_DROP_PAIR``
     - DEST read when the result returns
     - Invariant, every held entry waits for an operation
   * - ``DEST_DROP_PAIR``
     - W = 2, past the program rule
     - Deadlock
   * - ``OWN_CHAIN``
     - W = 3, past the program rule
     - Deadlock

``DEST_DROP_PAIR`` is the only program that reaches the give-back at the pick. Without it the
program breaks the held-entry invariant. Its two-input slot is also a two-own slot, so the
program rule allows W = 1, and at W = 2 the model stops before any DEST write. The stored
half-pair of iteration 0 and its held entry leave one entry free, and the A half of iteration 1
waits at the input-buffer head for three, in front of the B half that would complete the stored
one. ``OWN_CHAIN`` stops at W = 3 with all three entries held by picks of slot 1, while the first
result of each waits at the own-queue head.

The models settled these points, which the RTL follows:

- The credit flop is set by the pop, at the edge at which the token moves to the output
  register. A push into a full buffer is an error even when an entry leaves at the same edge.
  Back-pressure acts on the grant, and the round-robin pointer moves only on a grant. A head
  never loses arbitration twice in a row.
- TAGINC admission is measured from the new tag. Measured from the old one, a loop whose retire
  token leaves before its TAGINC waits forever once its own iteration has retired.
- The reserved entry helps only above the window bound. With W x two-input slots at most
  ``MT_DEPTH`` - 1 the table never fills with half-pairs, and the bound is what prevents the
  hang.
- A one-input chain deadlocked in the model when the output queue had no more places than the
  cycles from pick to queue. The design has eight ordinary places against seven cycles, and the
  queue must keep at least one place more than that latency. A place is held from the pick until
  the result's last token is taken, so a PE whose tokens all leave at once picks at most eight
  times in ten cycles.
- A memory unit finishes an iteration through a store or a skip only when no load token of it
  is still on its way out, so ``finished`` counts iterations in order.

Each counterexample found before the RTL was written became a testbench case (runs
``credits``, ``matching``, ``memory``, ``window`` and ``workload``). Run ``own`` holds the two
programs of the program rule's two-own term at the W that the rule gives. Case ``own_pair`` is
``DEST_DROP_PAIR`` without the DEST write, at W = 1, and case ``own_chain`` is ``OWN_CHAIN``
with switch tokens flooding the same table, at W = 3.
