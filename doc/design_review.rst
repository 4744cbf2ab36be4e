Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. R1 to R10
are the findings of the first review, which were fixed in the plan before design work started.
S1 to S6 are the cases of a second review of the plan, fixed in the specification and the RTL.
S7 was found by the testbench. O1 to O4 come from a later review of the own-result queue of S7,
made by reading the requirements and the specification. D1 was found at the ports. A first fix
for it was reviewed by working cases through a cycle model of one tile, and the fix that
replaced it was reviewed again as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three credits, no contention. The credit for the first token reached the sender at edge 3
       and was registered after the grant for edge 3 was decided, so the fourth token left at
       edge 4. Every link ran three tokens in four cycles, 3 tokens per cycle into the array.
     - misses a target
     - The grant counts an arriving credit before it is registered (about 410 ps at SS), so the
       loop closes in three cycles.
     - RTL assertions (credit back within 3 cycles, one token per cycle with credits in hand),
       the credit-link Murphi model, and run ``test=credits``, which streams a feeder at one token
       per cycle and checks the arrival rate
   * - R2
     - A feeder at one token per cycle into an FMA whose other operand loops back. The first
       eight tokens filled the table, the returning operand found no entry, and the links backed
       up. At depth 16 the tag of iteration 16 merged over iteration 0, and in a memory unit
       iteration 16 overwrote an unissued load of iteration 0 while ARREADY was low.
     - breaks function
     - Iteration window in the top (k-loop bounding). Feeders issue only admitted iterations,
       programs retire an iteration with a token to endpoint 3, and W x two-input slots of a PE
       is at most ``MT_DEPTH`` - 1. A token never overwrites a present operand, and a request for
       a busy reorder-buffer entry is flagged.
     - Runs ``test=window`` and ``test=memory``: a feeder far ahead of a loop-carried operand, more than 16 iterations
       (tag wrap) and ARREADY low for 20 cycles or more, and the matching and memory Murphi
       models
   * - R3
     - Slot 2 takes A over the pod bypass and B through the switch. Both arrived in the same
       cycle, neither found an entry, and each allocated its own. Neither entry became ready,
       and the PE stopped after ``MT_DEPTH``/2 iterations.
     - breaks function
     - The table compares the two incoming tokens with each other and writes a matching pair into
       one entry, ready at once. When two allocations meet one free entry, the switch port waits.
     - RTL assertion (no two valid entries with the same slot and tag), and the matching-table
       run with both halves in the same cycle and random arrival skew
   * - R4
     - A load of a[i] followed by a store to a[i] in the same iteration. AR and AW left one cycle
       apart, and the controller was free to write first. Separately, a store under a STEER sent
       nothing when steered away, and the unit waited on its sequence number forever.
     - breaks function
     - A store waits for the read data of every earlier load of its unit. A skip request kind
       finishes a sequence number without a transfer.
     - The memory Murphi models, and run ``test=memory`` against an AXI slave that reorders reads
       against writes, with store-after-load and load-after-store on one address and a loop whose
       store is skipped in some iterations
   * - R5
     - ``rst_n`` fell while an AW was accepted and its W was still waiting for WREADY. After
       reset the first store's data was taken for the old address, every later store paired with
       the previous address, and a read beat from before reset was taken as new load data.
     - breaks function
     - ``rst_n`` is the AXI interface reset (ARESETn), and the memory controller's port is reset
       with it. The integration notes state this.
     - Runs ``test=reset_core`` and ``test=reset_reg``: each reset alone in mid-traffic, AXI transactions outstanding, and an
       access in the first cycle after the reset ends (the AXI slave resets with ``rst_n``)
   * - R6
     - A host write of the low half of a word wrote all 64 bits with a zero upper half, and the
       following high-half write cleared the low half. A collector with an odd count held its last
       result forever.
     - breaks function
     - Host writes go through a staging register, and the high-half write commits the word.
       Collectors flush held halves when the run stops.
     - Run ``test=regport`` writing and reading bank halves in both orders, and run ``test=collector`` with
       an odd result count
   * - R7
     - About 5,400 flops and 18,600 gates give 3,435 um\ :sup:`2` with DFFHQNx1, a 77 um side at
       58%. The scan swap adds 394 um\ :sup:`2` and shift hold repair about 109 um\ :sup:`2`, so
       the placed tile sat at 66%. A swap by cell name would also miss DFFHQx4 and leave the chains
       empty.
     - misses a target
     - 58% is counted with scan flops at global placement (side about 82 um, pitch about 92 um).
       Flops are swapped by Liberty function, and DFFHQx4 is kept out of synthesis.
     - The CI floorplan and scan check (utilization after the swap, chain count and length), and
       the scan shift simulation through every chain
   * - R8
     - With unrotated 42 um banks the strip was about 69 um tall, only a third of it used, and the
       die came to about 360 x 245 um (1.47:1).
     - misses a target
     - Banks rotated by 90 degrees with pins facing north, strip about 30 um, die about
       370 x 225 um (1.65:1). A pin-access trial on one rotated bank is part of the first
       floorplan.
     - The first top floorplan run with the trial bank routed, and the CI floorplan check (macro
       orientation)
   * - R9
     - At SS, E3 is about 485 ps, while E5 with a serial leading-zero count, select buffering and
       a 6-level shift is about 889 ps. The worst slacks differ by about 420 ps against a 160 ps
       window.
     - misses a target
     - Leading-zero anticipation in E4 beside the adder, so E5 only shifts
     - The stage-slack script on the placed tile and after routing
   * - R10
     - The four edge ports bring at most 4 tokens per cycle. An FMA with a TAGINC loop fires
       twice per fed token, at most 8 fires per cycle.
     - misses a target
     - The specification names the workload and derives it. Chains of 14 one-input slots fire
       14 times per fed token with W = 16.
     - The workload run (``+test=workload``), which prints ``FIGURE fires_per_cycle``, held by
       the sign-off goal of at least 10
   * - S1
     - Iteration ``i`` retired on its retire token while its store still waited for AWREADY.
       Iteration ``i`` + 16 reused the tag, and its request took the entry of the pending store,
       which was lost.
     - breaks function
     - An iteration retires only when its retire token has arrived, every enabled collector has
       written its word and every enabled memory unit has finished all its sequence numbers.
     - Run ``test=memory`` (phase ``memory_wrap``) with AWREADY low for 200 cycles while iterations retire, and the memory
       Murphi model
   * - S2
     - A loop that advances its tag with TAGINC makes new iterations without a feeder, so the
       window never held it back. It ran more than 16 iterations ahead, its tags aliased and the
       array hung.
     - breaks function
     - The tiles receive ``iter_oldest`` and ``iter_window``, and a TAGINC is picked only when its
       new iteration is admitted.
     - Run ``test=window``, a TAGINC loop against a long-latency load, and the matching-table
       Murphi model
   * - S3
     - The bound W x two-input slots <= ``MT_DEPTH`` left no room for tokens of one-input slots.
       With the table full of half-pairs, the one-input token that would complete them found no
       entry and the PE stopped.
     - breaks function
     - The last free entry is reserved for one-input tokens, and programs keep W x two-input
       slots <= ``MT_DEPTH`` - 1.
     - Run ``test=matching``, a one-input chain through the reserved entry, and the
       matching-table Murphi model
   * - S4
     - Clock gates opened only on activity, and the activity terms were themselves in reset, so
       flops behind a closed gate saw no edge during the synchronous reset and left it with old
       values.
     - breaks function
     - Every functional gate is forced open while its domain's reset is active, and the core
       reset is stretched to 32 ``clk`` cycles.
     - Gate-level runs of the testbench from random and all-ones starts (sign-off ``gatesim``),
       and the reset runs. A four-state RTL simulation cannot show it, because a gated clock
       going from 0 to X loads the reset value.
   * - S5
     - With several iterations in flight, results reached a collector out of iteration order and
       were written in arrival order, which swapped words between iterations.
     - breaks function
     - Collectors place a result by the iteration its tag selects, at (BASE + ``i``) mod 256, and
       hold a half until every expected half of the iteration has arrived.
     - Run ``test=collector``, with results arriving out of iteration order
   * - S6
     - ``rst_n`` fell after the core side had done a register write but before the acknowledge
       crossed back. After reset the core side still saw the request level high and wrote again.
     - breaks function
     - A core reset ends the access with ``reg_ack`` and ``reg_rdata`` = 0. After its own reset
       the core side ignores the request level until it has seen it low.
     - Run ``test=reset_core``, with a register write in flight and an access in the first cycle
       after reset
   * - S7
     - One slot sends both results into its own PE's table while its feeder floods the PE
       (W = 16, one-input slots only). The table fills with fresh tokens, the output queue fills
       with results that wait for a table entry, and no entry can be picked because the queue
       is full. RETIRED stays at 0.
     - breaks function
     - Own results leave through an own queue. While one is pending, switch and partner tokens
       leave one table entry free, and a slot whose two results return to its own PE holds a
       second entry from allocation. An entry held from the pick for every own token was also
       sound for the PE alone, but it limits the sustained workload to 8.2 fires per cycle at
       depth 4. Either rule without the own queue hangs run ``test=collector``, because own
       tokens queued behind partner tokens keep room from the partner's results.
     - Runs ``test=credits`` (phase ``credits_fanout``) and ``test=bypass``, the matching-table
       Murphi model (program ``FANOUT`` hangs without the held entry, ``CHAIN_PEER`` without
       the kept one)
   * - O1
     - An own token of a slot whose two results both return to its PE (two-own slot) needed an
       entry for itself and one to hold, while the kept entry guarantees only one. At
       ``MT_DEPTH`` 4 and W = 2 with one two-input slot: slot 0 (FMUL) takes x from feeder 0
       and sends to own slot 1, slot 1 (shift by immediate) sends to own slot 2 B and own slot
       3, slot 2 (FADD) takes A = y from feeder 1 and sends to the collector, and slot 3 sends
       the retire token. The token of slot 1 for tag 1 found one entry and waited at the
       own-queue head, with the results of tag 0 that would free entries behind it. RETIRED
       stayed at 0 and STATUS[1] never set.
     - breaks function
     - Fixed in the RTL for this case. An own token of a two-own slot needs one entry, and
       its pick frees that entry and holds it in the same edge until the second own token takes
       it. Switch and partner tokens of such a slot still take the held entry when they are
       allocated, because a table filled with them would otherwise hold every entry at their
       picks (program ``FANOUT`` of the matching-table Murphi model). The first result of such
       a pick could still wait in two cases: when the held entry took the room of one-input
       tokens in a PE with two-input slots, and when the picks of an own chain into a two-own
       slot held every entry. The program rule now counts two-own slots with the two-input
       slots in both kinds of PE (specification, section Matching table). With W set by hand one
       above the rule, cases ``own_pair`` and ``own_chain`` stop with RETIRED at 0 (W = 2 and
       W = 4 on the RTL of commit 1be7054), and at the rule they complete. The case above is one above
       the rule and still completes.
     - RTL assertions (the held count never wraps, a held entry taken at a pick comes from a
       two-own pick, a second own token always finds one), run ``test=own`` (cases
       ``own_two``, ``own_pair`` and ``own_chain``), programs ``TWO_OWN``, ``DEST_DROP_PAIR`` and
       ``OWN_CHAIN`` of the matching-table Murphi model, the last two as runs that must
       deadlock one above the rule, and the generator's refusal of a W past it
   * - O2
     - A TAGINC entry that waits for admission took the entry reserved for one-input tokens. At
       W = 3 with one two-input slot: slot 0 (FADD) takes A = x from feeder 0 and B from a load,
       slot 1 (TAGINC) sends to own slot 2, and slot 2 (add immediate) sends to own slot 1 and
       to the load address of unit 0. With E3 and E4 waiting for loads, the TAGINC for tag 5
       took the last entry and waited for iteration 6. x5 then found no room at the
       input-buffer head, and load data 3 queued behind it. RETIRED stopped at 3.
     - breaks function
     - Fixed in the program rule, which now keeps W x two-input slots + TAGINC slots at
       ``MT_DEPTH`` - 1 or below on every PE, in both specifications. The case generator
       derives W from it and refuses a program that cannot meet it, so runs ``test=window``
       and its late-retire case now use W = 2. The case ``matching_peer`` stays one above the
       rule on purpose and completes because its B halves come over the bypass. The RTL was
       not changed, because a TAGINC kept out of the table waits at its queue head instead and
       blocks the own tokens behind it.
     - The case generator's rule check and its unit test, and run ``test=own`` (case
       ``own_taginc`` at the W that the rule allows). Program ``TAGINC_LOAD`` of the
       matching-table Murphi model passes at W = 1, the bound of the rule at its three entries,
       and must deadlock at W = 2, past the rule.
   * - O3
     - DEST written while a firing was in flight. The held entry was decided at allocation,
       the own-queue place at the pick, and the split and the second flag when the result
       returned, each from DEST as it then was. Both results own at allocation and one at the
       result left the held count at 1 until a core reset, and the one-input case of S3 hung
       again. The reverse took the 3-bit held count from 0 to 7, and a token was then accepted
       into a full table and written nowhere. ``ext`` at the pick and own at the result wrote
       the own queue without a reserved place.
     - breaks function
     - Fixed in the RTL. DEST is read once for each firing, at the pick, and travels through
       execute with the operation, and STEER is taken from the opcode that executes. The
       own-queue place, the held entry, the split and the second flag all follow it. A DEST
       write reaches the slot one cycle after the own bits, because the operand register reads
       DEST one cycle after the pick. An entry that took a held entry at allocation gives it
       back at the pick if DEST has changed since, or takes one there. The slot register that
       selected the DEST read drove 160 sinks on tile-r8, which failed the register sinks
       check; ten copies of it passed that check but took the tile over its utilization bound.
       The read is now an AND-OR over the slot decoded behind the register, in a module of its
       own (``anvil_dest_read``), and tile-r9 passes the check with a worst of 16 sinks at
       59.0% utilization at global placement.
     - RTL assertions (the held count never wraps, an own result always has its own-queue
       place, the own bits of a result match the DEST it carries), run ``test=own``
       (cases ``own_dest_a``, ``own_dest_b`` and ``own_dest_c``) and programs ``DEST_ADD``,
       ``DEST_DROP`` and ``DEST_DROP_PAIR`` of the matching-table Murphi model, which fail
       when DEST is read as the result returns.
   * - O4
     - At W = 16 the TAGINC rule admitted every new iteration, because ((``t`` + 1 - oldest)
       mod 16) < 16 always holds. A TAGINC loop with a load, and ARREADY held low for 300
       cycles, reached tag 15 before iteration 0 retired. Its TAGINC started iteration 16 on
       tag 0, the load found reorder-buffer entry {0, 0} busy (ERRORS[1]) and RETIRED stopped
       at 16.
     - breaks function
     - Fixed in the RTL. A TAGINC is admitted only while the distance is below min(W, 15), and
       the feeders still admit 16 iterations. A TAGINC that takes a token of the sixteenth fed
       iteration still aliases at W = 16, so such programs keep W at 15 or below (interface
       specification, section Iteration window).
     - Run ``test=own`` (cases ``own_loop15`` and ``own_loop16``) and program ``LOOP_WRAP`` of
       the matching-table Murphi model. Runs at W = 16 now reach the capped branch of the
       admission, whose coverage exclusion was removed.
   * - D1
     - Programs inside the program rule hang when PEs wait on each other's tables, at W = 16 with
       one-input slots only. Two tiles exchanging four chains through the switch stop with
       RETIRED at 0 of 100 (they complete at W = 9), partner PEs exchanging over the bypass stop
       at 6 of 120 (complete at W = 5), and two PEs of tile 5 fed through one south input buffer,
       with no cycle between PEs, stop at 0 of 120. A pick needs a place in the output queue, the
       queue drains into another PE's table, and a token that finds no entry holds the input
       buffers behind it, so when these waits close a loop every table in it is full of ready
       entries. Random programs without a cycle between PEs hang in 16 of 120 cases at W = 12 and
       14.
     - breaks function
     - Fixed in the RTL (Oldest iteration in the specification). A first fix (tokens of the
       oldest iteration keep priority, one reserved place in each buffer) was broken by its
       review: tokens that outlive their iteration pile up in the reserved places, a loop
       deadlocks with one priority token in each element, a two-input token of the oldest
       iteration needs two entries, and holding back a credit cuts ordinary links to two thirds
       of their rate. The fix as built gives the oldest iteration storage that always accepts:
       an iteration retires only once the array holds none of its tokens, each PE keeps one place
       for each operand of each slot for it, the queues keep two places for its results, and
       links, input buffers and edge ports get an entry and a credit of their own for it, with
       its tokens presented first.
     - Run ``test=exchange`` (cases A, B and C, and six random programs, three of which hung
       before the fix), which completes every case, Murphi model ``array_escape``, which
       deadlocks on the three loops without the fix and on the first proposed fix, and Murphi
       model ``array_oldest`` of the fix as built, which passes on the same loops where they
       deadlock without it and fails a check with any one part removed. It runs at W of 2 to 4
       with buffers of 1 or 2 entries and leaves out data, two-input slots, loads and cycle
       timing.
   * - D2
     - Worked by hand on the fix of D1, not reached in simulation. Three TAGINC slots in one PE
       take tokens of iteration R - 1 into the operand store while every ordinary queue place is
       held, so none fires before R - 1 retires. Two of them then fire into the two places kept
       for R, and the own queue's first token of R is for the third TAGINC's slot, which still
       holds the retired iteration's tag. The store refuses it, the queue keeps R's tokens in
       order, and the third TAGINC never gets a place.
     - breaks function
     - Fixed in the RTL. A TAGINC whose iteration has retired moves out of its store place into a
       pending register of its slot, its operand kept in the slot's unused operand B, and fires
       from there ahead of the places. A token of the new oldest iteration then waits for at most
       the cycle of the move.
     - Run ``test=exchange`` passes with the reviewer's program (three TAGINC slots, W = 2 to 15)
       in place of case B, before and after the fix, so no bench run shows the failure. Program
       ``THREE_TAGINC`` of Murphi model ``array_oldest`` adds a second feeder whose own results
       hold the ordinary own-queue places. Without the pending register a token of R is refused
       by its store place, and with that check left out the model hangs as described at W = 2.
       With the register it passes at W = 2.
   * - D3
     - A run started while tokens of a stopped run are still in the array: feeder 0 one word
       ahead of feeder 1 leaves operand A of tag 4 in a two-input slot's entry. The new run's A(4)
       waits behind it, its B(4) pairs with the stale A, and its own A(4) then waits in the store
       for a B that was used, so RETIRED stops at 4 where it used to reach the count with one
       wrong sum.
     - documented
     - No RTL change, because a token carries no run. The interface specification (Run control)
       states that leftover tokens count for their iteration and can stop the window, and that a
       clean start waits for STATUS[1] = 0 or follows a core reset.
     - Not covered by a run

Two further points were noted without being faults. Match and pick at ``MT_DEPTH`` 16 is about
1.19 ns in RVT at SS, so depths above 8 need LVT on that loop. The reviewers also checked token
and destination widths, reorder-buffer capacity, bank port load, XY routing with entry only at the
bottom row, tile pin counts, channel setup timing, AXI bandwidth, port budgets, idle power and the
IR split, and found them sound. The review of the own-result queue found these sound too: the
cycle in which the own-pending flag rises, a same-cycle join of an own half and a switch half,
second tokens that merge or go to NOP slots, the STEER exception, the room arithmetic, the
own-queue latency and the workload derivation. A two-PE wait over the pod bypass looked
possible, but no short failing case was found, so it is not listed.
