// Matching table of one PE: operand pairs, ready tracking and the oldest-ready pick.
module anvil_match_table
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  slot_t       slots [SLOTS],
  input  logic [SLOTS-1:0] slot_two,  // decoded kind of each slot
  input  logic [SLOTS-1:0] slot_nop,
  input  logic [SLOTS-1:0] slot_taginc,
  input  logic [SLOTS-1:0] slot_own0,   // dest0 returns to this table
  input  logic [SLOTS-1:0] slot_own1,
  input  logic [SLOTS-1:0] slot_extra,  // both results return to this table

  // switch port, from the input buffer head
  input  logic        sw_vld,
  input  token_t      sw_tok,
  output logic        sw_accept,

  // pod bypass, from the own queue and the partner queue
  input  logic        self_vld,
  input  token_t      self_tok,
  input  logic        self_second,    // second own token of a two-own result
  input  logic        self_held,      // its firing holds a table entry for the second own token
  output logic        self_accept,
  input  logic        peer_vld,
  input  token_t      peer_tok,
  output logic        peer_accept,

  input  logic [15:0] admit,          // TAGINC from this tag may fire
  input  logic [3:0]  oldest,         // tag of the oldest unretired iteration
  input  logic        own_pending,    // an own result is in execute or in the own queue
  input  logic        issue_space,    // both output queues have a free place
  input  logic        issue_space_old, // both have a place for the oldest iteration

  output logic        issue_vld,
  output logic        issue_held,     // the picked firing holds an entry for its second own token
  output logic        issue_own,      // the picked slot sends a result back here
  output logic [1:0]  issue_own_dest, // dest1, dest0 of the picked slot return here
  output logic [4:0]  issue_opcode,
  output logic [31:0] issue_a,
  output logic [31:0] issue_b,
  output logic [3:0]  issue_tag,
  output logic [2:0]  issue_slot,

  output logic        occupied,
  output logic        full,
  output logic        entry_wait,     // a token waited for a free entry
  output logic        present_hit,    // a token met its operand already present
  output logic [15:0] holds           // tags held, TAGINC under its result's tag
);

  // ENTRIES
  logic [MT_DEPTH-1:0] valid_q;
  logic [MT_DEPTH-1:0] a_full_q;
  logic [MT_DEPTH-1:0] b_full_q;
  logic [MT_DEPTH-1:0] held_q;         // second entry held since allocation
  logic [2:0]          slot_q [MT_DEPTH];
  logic [3:0]          tag_q [MT_DEPTH];
  logic [4:0]          opcode_q [MT_DEPTH];
  logic [31:0]         a_q [MT_DEPTH];
  logic [31:0]         b_q [MT_DEPTH];

  // FREE ENTRIES
  // Taken from registered state only, so a cleared entry is reused one cycle later and the
  // allocation targets stay off the compare path.
  localparam int COUNT_W = $clog2(MT_DEPTH + 1);
  localparam int ROOM_MAX = 6;        // two-input, extra, kept entry and a bypass allocation of two

  logic [MT_DEPTH-1:0] free;
  logic [MT_DEPTH-1:0] free_after_first;
  logic [MT_DEPTH-1:0] free_first;
  logic [MT_DEPTH-1:0] free_second;
  logic [COUNT_W-1:0]  free_count;
  logic [COUNT_W-1:0]  reserved_q;     // free entries held for second own tokens
  logic [COUNT_W-1:0]  avail;
  logic [ROOM_MAX:0]   room;           // room[k]: at least k entries neither taken nor held

  assign free = ~valid_q;
  assign free_first = free & (~free + 1'b1);
  assign free_after_first = free & ~free_first;
  assign free_second = free_after_first & (~free_after_first + 1'b1);

  always_comb begin
    free_count = '0;
    for (int i = 0; i < MT_DEPTH; i++) begin
      free_count = free_count + COUNT_W'(free[i]);
    end
  end

  assign avail = free_count - reserved_q;

  always_comb begin
    for (int k = 0; k <= ROOM_MAX; k++) begin
      room[k] = {1'b0, avail} >= (COUNT_W + 1)'(k);
    end
  end

  // POD BYPASS ARBITER
  // Priority turns over on every cycle with a bypass token, so a token that waits for an
  // entry cannot hold off the other input.
  logic   prefer_peer_q;
  logic   take_peer;
  logic   byp_vld;
  token_t byp_tok;
  logic   byp_accept;

  assign take_peer = peer_vld && (!self_vld || prefer_peer_q);
  assign byp_vld = self_vld || peer_vld;
  assign byp_tok = take_peer ? peer_tok : self_tok;
  assign self_accept = byp_accept && !take_peer;
  assign peer_accept = byp_accept && take_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_peer_q <= 1'b0;
    end else if (byp_vld) begin
      prefer_peer_q <= !take_peer;
    end
  end

  // INCOMING TOKENS
  // Both bypass tokens are decoded and compared before the arbiter selects one, to keep the
  // token mux off the compare path. A token for a one-input slot is stored as operand A
  // whatever its operand bit says.
  logic [2:0]  sw_slot;
  logic [2:0]  self_slot;
  logic [2:0]  peer_slot;
  logic [2:0]  byp_slot;
  logic        sw_nop;
  logic        sw_two;
  logic        sw_b;
  logic        byp_nop;
  logic        byp_two;
  logic        byp_b;
  logic [4:0]  sw_opcode;
  logic [4:0]  byp_opcode;
  logic [31:0] sw_imm;
  logic [31:0] byp_imm;
  logic        sw_admitted;
  logic        byp_admitted;
  logic        sw_extra;
  logic        byp_extra;
  logic        byp_second;
  logic        self_same;
  logic        peer_same;
  logic        same_key;

  assign sw_slot = dst_slot(sw_tok.dst);
  assign self_slot = dst_slot(self_tok.dst);
  assign peer_slot = dst_slot(peer_tok.dst);
  assign byp_slot = dst_slot(byp_tok.dst);

  assign sw_nop = slot_nop[sw_slot];
  assign sw_two = slot_two[sw_slot];
  assign sw_b = sw_two && dst_operand(sw_tok.dst);
  assign byp_nop = take_peer ? slot_nop[peer_slot] : slot_nop[self_slot];
  assign byp_two = take_peer ? slot_two[peer_slot] : slot_two[self_slot];
  assign byp_b = byp_two && dst_operand(byp_tok.dst);
  assign sw_extra = slot_extra[sw_slot];
  assign byp_extra = take_peer ? slot_extra[peer_slot] : slot_extra[self_slot];
  assign byp_second = self_second && self_held && !take_peer;

  assign sw_opcode = slots[sw_slot].opcode;
  assign byp_opcode = slots[byp_slot].opcode;
  assign sw_imm = slots[sw_slot].imm;
  assign byp_imm = slots[byp_slot].imm;
  assign sw_admitted = !slot_taginc[sw_slot] || admit[sw_tok.tag];
  assign byp_admitted = !slot_taginc[byp_slot] || admit[byp_tok.tag];

  // A token of the oldest iteration that finds no entry of its own goes to the operand store
  logic sw_old;
  logic byp_old;

  assign sw_old = sw_tok.tag == oldest;
  assign byp_old = byp_tok.tag == oldest;

  assign self_same = self_slot == sw_slot && self_tok.tag == sw_tok.tag;
  assign peer_same = peer_slot == sw_slot && peer_tok.tag == sw_tok.tag;
  assign same_key = byp_vld && !byp_nop && (take_peer ? peer_same : self_same);

  // COMPARE
  logic [MT_DEPTH-1:0] self_hit;
  logic [MT_DEPTH-1:0] peer_hit;
  logic [MT_DEPTH-1:0] byp_hit;
  logic [MT_DEPTH-1:0] sw_hit;
  logic                byp_any_hit;
  logic                sw_any_hit;
  logic                byp_present;
  logic                sw_present;

  always_comb begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      self_hit[i] = valid_q[i] && slot_q[i] == self_slot && tag_q[i] == self_tok.tag;
      peer_hit[i] = valid_q[i] && slot_q[i] == peer_slot && tag_q[i] == peer_tok.tag;
      sw_hit[i] = valid_q[i] && slot_q[i] == sw_slot && tag_q[i] == sw_tok.tag;
    end
  end

  assign byp_hit = take_peer ? peer_hit : self_hit;
  assign byp_any_hit = |byp_hit;
  assign sw_any_hit = |sw_hit;
  assign byp_present = |(byp_hit & (byp_b ? b_full_q : a_full_q));
  assign sw_present = |(sw_hit & (sw_b ? b_full_q : a_full_q));

  // ROOM RULES
  // While own results are pending, switch and partner tokens leave one entry free. Each own
  // token can then take an entry without waiting for a pick, and the pick that its queue place
  // allows frees the entry for the next one. Own tokens may take the last entry. A switch or
  // partner token of a slot whose two results both return here takes a second entry, held
  // until the second of those results arrives, because a pick of that slot frees one entry and
  // needs two. An own token of such a slot needs one entry only, and its pick holds the entry
  // it frees, because the kept entry is all that an own token can count on.
  logic [2:0] keep;
  logic [2:0] byp_need;
  logic [2:0] byp_units;
  logic [2:0] sw_need;
  logic       byp_room;

  assign keep = {2'b00, own_pending};

  always_comb begin
    if (byp_second) begin
      byp_need = 3'd0;
      byp_units = 3'd0;
    end else if (!take_peer) begin
      byp_need = 3'd1;
      byp_units = 3'd1;
    end else begin
      byp_need = 3'd1 + {2'b00, byp_two} + {2'b00, byp_extra} + keep;
      byp_units = 3'd1 + {2'b00, byp_extra};
    end
    sw_need = 3'd1 + {2'b00, sw_two} + {2'b00, sw_extra} + keep;
  end

  assign byp_room = room[byp_need];

  // BYPASS PORT DECISION
  // The bypass port goes first. Its allocation always takes the lowest free entry.
  logic byp_live;
  logic byp_merge;
  logic byp_conflict;
  logic byp_alloc;
  logic byp_alloc_wait;
  logic byp_to_store;
  logic byp_store;
  logic store_byp_room;

  assign byp_live = byp_vld && !byp_nop;
  assign byp_merge = byp_live && byp_any_hit && !byp_present;
  assign byp_conflict = byp_live && byp_any_hit && byp_present;
  assign byp_to_store = byp_live && !byp_any_hit && byp_old;
  assign byp_store = byp_to_store && store_byp_room;
  assign byp_alloc = byp_live && !byp_any_hit && !byp_old && byp_room;
  assign byp_alloc_wait = byp_live && !byp_any_hit && !byp_old && !byp_room;
  assign byp_accept = (byp_vld && byp_nop) || byp_merge || byp_alloc || byp_store;

  // SWITCH PORT DECISION
  // The other half of a pair that the bypass port allocates in this cycle joins that entry.
  // The same operand twice waits, and sees the entry as present in the next cycle.
  logic sw_live;
  logic sw_present_now;
  logic sw_merge;
  logic sw_conflict;
  logic sw_join;
  logic sw_alloc;
  logic sw_alloc_wait;
  logic sw_alloc_room;
  logic sw_to_store;
  logic sw_store;
  logic store_sw_room;

  assign sw_live = sw_vld && !sw_nop;
  assign sw_present_now = sw_present || (same_key && byp_merge && sw_b == byp_b);
  assign sw_merge = sw_live && sw_any_hit && !sw_present_now;
  assign sw_conflict = sw_live && sw_any_hit && sw_present_now;
  assign sw_join = sw_live && !sw_any_hit && same_key && byp_alloc && sw_two && sw_b != byp_b;
  assign sw_alloc_room = byp_alloc ? room[sw_need + byp_units] : room[sw_need];
  assign sw_to_store = sw_live && !sw_any_hit && sw_old;
  assign sw_store = sw_to_store && store_sw_room;
  assign sw_alloc = sw_live && !sw_any_hit && !sw_old && !same_key && sw_alloc_room;
  assign sw_alloc_wait = sw_live && !sw_any_hit && !sw_old &&
                         ((!same_key && !sw_alloc_room) || (same_key && byp_alloc_wait));
  assign sw_accept = (sw_vld && sw_nop) || sw_merge || sw_join || sw_alloc || sw_store;

  // ENTRY WRITES
  // Present bits are set from the per-entry hit alone. A hit on an operand that is already
  // there leaves the bit as it was, so the ready term needs none of the port decisions.
  logic [MT_DEPTH-1:0] sw_target;
  logic [MT_DEPTH-1:0] byp_fresh;
  logic [MT_DEPTH-1:0] sw_fresh;
  logic [MT_DEPTH-1:0] byp_on;
  logic [MT_DEPTH-1:0] sw_on;
  logic [MT_DEPTH-1:0] byp_write_a;
  logic [MT_DEPTH-1:0] byp_write_b;
  logic [MT_DEPTH-1:0] sw_write_a;
  logic [MT_DEPTH-1:0] sw_write_b;
  logic [MT_DEPTH-1:0] a_full_next;
  logic [MT_DEPTH-1:0] b_full_next;
  logic [MT_DEPTH-1:0] stored_eligible;
  logic [2:0]          slot_next [MT_DEPTH];
  logic [3:0]          tag_next [MT_DEPTH];
  logic [4:0]          opcode_next [MT_DEPTH];
  logic [31:0]         a_next [MT_DEPTH];
  logic [31:0]         b_next [MT_DEPTH];

  assign sw_target = byp_alloc ? free_second : free_first;
  assign byp_fresh = byp_alloc ? free_first : '0;
  assign sw_fresh = sw_alloc ? sw_target : '0;
  assign byp_on = byp_live ? byp_hit : '0;
  assign sw_on = sw_live ? sw_hit : '0;

  always_comb begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      byp_write_a[i] = (byp_on[i] && !byp_b && !a_full_q[i]) || (byp_fresh[i] && !byp_b);
      byp_write_b[i] = (byp_on[i] && byp_b && !b_full_q[i]) || (byp_fresh[i] && byp_b);
      sw_write_a[i] = (sw_on[i] && !sw_b && !a_full_q[i] && !byp_write_a[i]) ||
                      ((sw_fresh[i] || (sw_join && free_first[i])) && !sw_b);
      sw_write_b[i] = (sw_on[i] && sw_b && !b_full_q[i] && !byp_write_b[i]) ||
                      ((sw_fresh[i] || (sw_join && free_first[i])) && sw_b);

      a_full_next[i] = a_full_q[i] || byp_write_a[i] || sw_write_a[i];
      b_full_next[i] = b_full_q[i] || byp_write_b[i] || sw_write_b[i] ||
                       (byp_fresh[i] && !byp_two) || (sw_fresh[i] && !sw_two);

      stored_eligible[i] = (a_full_q[i] || (byp_on[i] && !byp_b) || (sw_on[i] && !sw_b)) &&
                           (b_full_q[i] || (byp_on[i] && byp_b) || (sw_on[i] && sw_b)) &&
                           (opcode_q[i] != OP_TAGINC || admit[tag_q[i]]);

      if (byp_fresh[i]) begin
        slot_next[i] = byp_slot;
        tag_next[i] = byp_tok.tag;
        opcode_next[i] = byp_opcode;
      end else if (sw_fresh[i]) begin
        slot_next[i] = sw_slot;
        tag_next[i] = sw_tok.tag;
        opcode_next[i] = sw_opcode;
      end else begin
        slot_next[i] = slot_q[i];
        tag_next[i] = tag_q[i];
        opcode_next[i] = opcode_q[i];
      end

      if (byp_write_a[i]) begin
        a_next[i] = byp_tok.data;
      end else if (sw_write_a[i]) begin
        a_next[i] = sw_tok.data;
      end else begin
        a_next[i] = a_q[i];
      end

      // one-input slots carry IMM as operand B from allocation on
      if (byp_write_b[i]) begin
        b_next[i] = byp_tok.data;
      end else if (sw_write_b[i]) begin
        b_next[i] = sw_tok.data;
      end else if (byp_fresh[i]) begin
        b_next[i] = byp_imm;
      end else if (sw_fresh[i]) begin
        b_next[i] = sw_imm;
      end else begin
        b_next[i] = b_q[i];
      end
    end
  end

  // OPERAND STORE
  logic        store_ready;
  logic        store_byp_fires;
  logic        store_sw_fires;
  logic        store_sw_fires_with_byp;
  logic        pick_byp_store;
  logic        pick_sw_store;
  logic        store_old;
  logic [2:0]  store_slot;
  logic        store_pick;
  logic [3:0]  store_tag;
  logic [31:0] store_a;
  logic [31:0] store_b;
  logic        store_occupied;
  logic        store_conflict;
  logic [15:0] store_holds;

  anvil_oldest_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_two    (slot_two),
    .slot_taginc (slot_taginc),
    .slot_extra  (slot_extra),
    .admit       (admit),
    .oldest      (oldest),
    .space       (issue_space),
    .space_old   (issue_space_old),
    .sw_write    (sw_to_store),
    .sw_slot     (sw_slot),
    .sw_b        (sw_b),
    .sw_tag      (sw_tok.tag),
    .sw_data     (sw_tok.data),
    .sw_room     (store_sw_room),
    .byp_write   (byp_to_store),
    .byp_slot    (byp_slot),
    .byp_b       (byp_b),
    .byp_tag     (byp_tok.tag),
    .byp_data    (byp_tok.data),
    .byp_room    (store_byp_room),
    .ready       (store_ready),
    .ready_slot  (store_slot),
    .ready_old   (store_old),
    .pick        (store_pick),
    .pick_tag    (store_tag),
    .pick_a      (store_a),
    .pick_b      (store_b),
    .byp_fires   (store_byp_fires),
    .sw_fires    (store_sw_fires),
    .sw_fires_with_byp (store_sw_fires_with_byp),
    .byp_pick    (pick_byp_store),
    .sw_pick     (pick_sw_store),
    .occupied    (store_occupied),
    .conflict    (store_conflict),
    .holds       (store_holds)
  );

  // A held slot of the store goes ahead of every table entry
  assign store_pick = store_ready;

  // FRESH ENTRIES
  // An entry allocated in this cycle is younger than every stored one, so it is picked only
  // when no stored entry is eligible. Of two fresh entries the bypass one goes first. A token
  // that completes its slot in the operand store as it is written ranks with the fresh entries
  // of its port.
  logic byp_fresh_eligible;
  logic sw_fresh_eligible;
  logic byp_store_fires;
  logic sw_store_fires;
  logic sw_with_byp;
  // An entry of the oldest iteration may take one of the queue places kept for it
  logic [MT_DEPTH-1:0] entry_old;
  logic [MT_DEPTH-1:0] may_issue;
  logic [MT_DEPTH-1:0] issuable;
  logic                any_stored;

  always_comb begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      entry_old[i] = (opcode_q[i] == OP_TAGINC ? tag_q[i] + 4'd1 : tag_q[i]) == oldest;
      may_issue[i] = !store_pick && (issue_space || (entry_old[i] && issue_space_old));
    end
  end

  assign issuable = stored_eligible & may_issue;
  assign any_stored = |issuable;

  assign byp_fresh_eligible = byp_alloc && (!byp_two || sw_join) && byp_admitted;
  assign sw_fresh_eligible = sw_alloc && !sw_two && sw_admitted;
  assign byp_store_fires = byp_store && store_byp_fires;
  assign sw_with_byp = !store_sw_fires && byp_store;
  assign sw_store_fires = sw_store && (store_sw_fires || (store_sw_fires_with_byp && byp_store));

  // AGE ORDER
  // older[i][j] is set when entry i ranks before entry j. An allocated entry goes behind every
  // other entry, and a picked one keeps its place, which is harmless because free entries are
  // never compared. The order among valid entries is therefore the order of allocation.
  logic [MT_DEPTH-1:0] older [MT_DEPTH];
  logic [MT_DEPTH-1:0] fresh;
  logic [MT_DEPTH-1:0] pick;
  logic [MT_DEPTH-1:0] pick_stored;
  logic                pick_byp_fresh;
  logic                pick_sw_fresh;

  assign fresh = byp_fresh | sw_fresh;

  for (genvar i = 0; i < MT_DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < MT_DEPTH; j++) begin : g_pair
      logic first_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_q <= 1'b1;
        end else if (fresh[i] || fresh[j]) begin
          first_q <= !fresh[i] || (fresh[j] && byp_fresh[i]);
        end
      end

      assign older[i][j] = first_q;
      assign older[j][i] = !first_q;
    end
  end

  // PICK
  always_comb begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      pick_stored[i] = issuable[i];
      for (int j = 0; j < MT_DEPTH; j++) begin
        if (issuable[j] && older[j][i]) begin
          pick_stored[i] = 1'b0;
        end
      end
    end
  end

  assign pick_byp_fresh = issue_space && !store_pick && !any_stored && byp_fresh_eligible;
  assign pick_sw_fresh = issue_space && !store_pick && !any_stored && !byp_fresh_eligible && !byp_store_fires &&
                         sw_fresh_eligible;
  assign pick_byp_store = !store_pick && !any_stored && byp_store_fires;
  assign pick_sw_store = !store_pick && !any_stored && !pick_byp_fresh && !byp_store_fires && sw_store_fires;
  assign pick = pick_stored | (pick_byp_fresh ? free_first : '0) | (pick_sw_fresh ? sw_target : '0);

  logic store_issue;

  assign store_issue = store_pick || pick_byp_store || pick_sw_store;

  // ISSUE
  // One flat AND-OR per operand. A picked stored entry gives its stored operand unless a port
  // writes that operand in this cycle, in which case the port data is taken directly. A token
  // that goes from the store as it is written takes the other operand that the store reads
  // for it, or the bypass token's.
  logic [MT_DEPTH-1:0] keep_a;
  logic [MT_DEPTH-1:0] keep_b;
  logic                take_byp_a;
  logic                take_sw_a;
  logic                take_byp_b;
  logic                take_sw_b;
  logic                take_byp_imm;
  logic                take_sw_imm;
  logic                take_byp_other_a;
  logic                take_byp_other_b;
  logic                take_sw_other_a;
  logic                take_sw_other_b;

  assign keep_a = pick_stored & ~byp_write_a & ~sw_write_a;
  assign keep_b = pick_stored & ~byp_write_b & ~sw_write_b;
  assign take_byp_a = |(pick_stored & byp_write_a) || (pick_byp_fresh && !byp_b) || (pick_byp_store && !byp_b) ||
                      (pick_sw_store && sw_b && sw_with_byp);
  assign take_sw_a = |(pick_stored & sw_write_a) || (pick_byp_fresh && byp_b) || pick_sw_fresh ||
                     (pick_sw_store && !sw_b);
  assign take_byp_b = |(pick_stored & byp_write_b) || (pick_byp_fresh && byp_b) || (pick_byp_store && byp_b) ||
                      (pick_sw_store && !sw_b && sw_with_byp);
  assign take_sw_b = |(pick_stored & sw_write_b) || (pick_byp_fresh && byp_two && !byp_b) ||
                     (pick_sw_store && sw_b);
  assign take_byp_imm = (pick_byp_fresh || pick_byp_store) && !byp_two;
  assign take_sw_imm = pick_sw_fresh || (pick_sw_store && !sw_two);
  assign take_byp_other_a = pick_byp_store && byp_b;
  assign take_byp_other_b = pick_byp_store && byp_two && !byp_b;
  assign take_sw_other_a = pick_sw_store && sw_b && !sw_with_byp;
  assign take_sw_other_b = pick_sw_store && sw_two && !sw_b && !sw_with_byp;

  logic store_two;

  assign store_two = slot_two[store_slot];

  logic byp_goes;
  logic sw_goes;

  assign byp_goes = pick_byp_fresh || pick_byp_store;
  assign sw_goes = pick_sw_fresh || pick_sw_store;

  always_comb begin
    issue_opcode = (byp_goes ? byp_opcode : 5'd0) | (sw_goes ? sw_opcode : 5'd0) |
                   (store_pick ? slots[store_slot].opcode : 5'd0);
    issue_tag = (byp_goes ? byp_tok.tag : 4'd0) | (sw_goes ? sw_tok.tag : 4'd0) |
                (store_pick ? store_tag : 4'd0);
    issue_slot = (byp_goes ? byp_slot : 3'd0) | (sw_goes ? sw_slot : 3'd0) |
                 (store_pick ? store_slot : 3'd0);
    issue_a = (take_byp_a ? byp_tok.data : 32'd0) | (take_sw_a ? sw_tok.data : 32'd0) |
              (store_pick || take_byp_other_a || take_sw_other_a ? store_a : 32'd0);
    issue_b = (take_byp_b ? byp_tok.data : 32'd0) | (take_sw_b ? sw_tok.data : 32'd0) |
              (take_byp_imm ? byp_imm : 32'd0) | (take_sw_imm ? sw_imm : 32'd0) |
              (take_byp_other_b || take_sw_other_b ? store_b : 32'd0) |
              (store_pick && store_two ? store_b : 32'd0) |
              (store_pick && !store_two ? slots[store_slot].imm : 32'd0);
    for (int i = 0; i < MT_DEPTH; i++) begin
      issue_opcode = issue_opcode | (pick_stored[i] ? opcode_q[i] : 5'd0);
      issue_tag = issue_tag | (pick_stored[i] ? tag_q[i] : 4'd0);
      issue_slot = issue_slot | (pick_stored[i] ? slot_q[i] : 3'd0);
      issue_a = issue_a | (keep_a[i] ? a_q[i] : 32'd0);
      issue_b = issue_b | (keep_b[i] ? b_q[i] : 32'd0);
    end
  end

  assign issue_vld = store_pick || any_stored || (issue_space && (byp_fresh_eligible || sw_fresh_eligible)) ||
                     byp_store_fires || sw_store_fires;
  logic issue_old;

  // A token of the store carries the oldest tag, so its result is of the oldest iteration
  // unless its slot is a TAGINC.
  assign issue_old = (store_pick && store_old) || |(pick_stored & entry_old) ||
                     (pick_byp_store && !slot_taginc[byp_slot]) || (pick_sw_store && !slot_taginc[sw_slot]);

  // OWN PICK
  // The own bits of DEST are read only here and travel with the operation, so that a DEST
  // write while it is in flight cannot unbalance the queue places or the held entries. A
  // stored entry takes STEER from its own opcode, which is the one that executes.
  logic [MT_DEPTH-1:0] stored_own0;
  logic [MT_DEPTH-1:0] stored_own1;
  logic [MT_DEPTH-1:0] stored_extra;
  logic                issue_extra;    // the picked firing sends both results here

  always_comb begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      stored_own0[i] = slot_own0[slot_q[i]];
      stored_own1[i] = slot_own1[slot_q[i]];
      stored_extra[i] = stored_own0[i] && stored_own1[i] && opcode_q[i] != OP_STEER;
    end
  end

  assign issue_own_dest[0] = |(pick_stored & stored_own0) || (byp_goes && slot_own0[byp_slot]) ||
                             (sw_goes && slot_own0[sw_slot]) || (store_pick && slot_own0[store_slot]);
  assign issue_own_dest[1] = |(pick_stored & stored_own1) || (byp_goes && slot_own1[byp_slot]) ||
                             (sw_goes && slot_own1[sw_slot]) || (store_pick && slot_own1[store_slot]);
  assign issue_own = |issue_own_dest;
  assign issue_extra = |(pick_stored & stored_extra) || (byp_goes && slot_extra[byp_slot]) ||
                       (sw_goes && slot_extra[sw_slot]) || (store_pick && slot_extra[store_slot]);

  // A held entry taken at allocation is kept only while the pick still sends two own tokens.
  logic picked_held;

  assign picked_held = |(pick_stored & held_q) || (pick_byp_fresh && take_peer && byp_extra) ||
                       (pick_sw_fresh && sw_extra);

  // STATE UPDATE
  // An entry picked without a held entry is freed and held in the same edge, so the count of
  // entries that others may take does not change at that pick.
  logic [COUNT_W-1:0] reserved_next;
  logic               hold_alloc_byp;
  logic               hold_alloc_sw;
  logic               hold_pick;
  logic               drop_pick;

  assign hold_alloc_byp = byp_alloc && take_peer && byp_extra;
  assign hold_alloc_sw = sw_alloc && sw_extra;
  // Own tokens of the oldest iteration go to the store, so its picks hold no entry, and the
  // store starts no other firing with two own results. A second own token gives back the
  // entry that its firing held, wherever it goes.
  logic release_second;

  assign issue_held = issue_extra && !issue_old && !store_issue;
  assign hold_pick = issue_held && !picked_held;
  assign drop_pick = picked_held && !issue_held;
  assign release_second = byp_second && byp_accept;
  assign reserved_next = reserved_q + COUNT_W'(hold_alloc_byp) + COUNT_W'(hold_alloc_sw) + COUNT_W'(hold_pick) -
                         COUNT_W'(drop_pick) - COUNT_W'(release_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      a_full_q <= '0;
      b_full_q <= '0;
      held_q <= '0;
      reserved_q <= '0;
    end else begin
      valid_q <= (valid_q | fresh) & ~pick;
      a_full_q <= a_full_next & ~pick;
      b_full_q <= b_full_next & ~pick;
      held_q <= ((held_q & ~fresh) | (byp_fresh & {MT_DEPTH{hold_alloc_byp}}) |
                 (sw_fresh & {MT_DEPTH{hold_alloc_sw}})) & ~pick;
      reserved_q <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MT_DEPTH; i++) begin
      slot_q[i] <= slot_next[i];
      tag_q[i] <= tag_next[i];
      opcode_q[i] <= opcode_next[i];
      a_q[i] <= a_next[i];
      b_q[i] <= b_next[i];
    end
  end

  // STATUS
  assign occupied = (|valid_q) || store_occupied;
  assign full = &valid_q;
  assign entry_wait = byp_alloc_wait || sw_alloc_wait;
  assign present_hit = byp_conflict || sw_conflict || store_conflict;

  always_comb begin
    holds = store_holds;
    for (int i = 0; i < MT_DEPTH; i++) begin
      if (valid_q[i]) begin
        holds[opcode_q[i] == OP_TAGINC ? tag_q[i] + 4'd1 : tag_q[i]] = 1'b1;
      end
    end
  end

  // ASSERTIONS
  logic key_clash;

  always_comb begin
    key_clash = 1'b0;
    for (int i = 0; i < MT_DEPTH; i++) begin
      for (int j = i + 1; j < MT_DEPTH; j++) begin
        if (valid_q[i] && valid_q[j] && slot_q[i] == slot_q[j] && tag_q[i] == tag_q[j]) begin
          key_clash = 1'b1;
        end
      end
    end
  end

  unique_key: assert property (@(posedge clk) disable iff (!rst_n)
    !key_clash);

  one_pick: assert property (@(posedge clk) disable iff (!rst_n)
    (pick & (pick - 1'b1)) == '0);

  pick_same_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    issue_vld == (pick != '0 || store_issue));

  store_pick_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(store_issue && pick != '0));

  oldest_in_store: assert property (@(posedge clk) disable iff (!rst_n)
    !((sw_store && sw_tok.tag != oldest) || (byp_store && byp_tok.tag != oldest)));

  present_operand: assert property (@(posedge clk) disable iff (!rst_n)
    !present_hit);

  held_entries_free: assert property (@(posedge clk) disable iff (!rst_n)
    reserved_q <= free_count);

  second_has_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(byp_second && self_vld) || reserved_q != '0);

  logic [COUNT_W:0] reserved_sum;

  assign reserved_sum = {1'b0, reserved_q} + (COUNT_W + 1)'(hold_alloc_byp) + (COUNT_W + 1)'(hold_alloc_sw) +
                        (COUNT_W + 1)'(hold_pick) - (COUNT_W + 1)'(drop_pick) -
                        (COUNT_W + 1)'(release_second);

  held_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    reserved_sum <= (COUNT_W + 1)'(MT_DEPTH));

  held_from_own_pick: assert property (@(posedge clk) disable iff (!rst_n)
    !issue_extra || (issue_vld && issue_own_dest == 2'b11));

  held_on_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (held_q & ~valid_q) == '0);

endmodule
