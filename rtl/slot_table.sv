// Bunch slots of the event buffer, used as a circular queue.
module slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  close_delay,
  input  logic        count_change,
  input  logic [11:0] next_count,
  output logic        lost,
  input  logic        lookup_valid,
  input  logic [11:0] lookup_bunch,
  output logic        found,            // most recent open slot of lookup_bunch, after edge 14
  output logic [5:0]  found_slot,
  output logic [5:0]  found_count,
  output logic        opened,           // a slot opened at the last edge
  output logic [5:0]  opened_slot,
  output logic [11:0] opened_tag,
  output logic        closed,           // a slot closed at the last edge
  output logic [5:0]  closed_slot,
  output logic        closing,          // close_slot closes at the coming edge
  output logic [5:0]  close_slot,
  input  logic        record_open,
  input  logic        overflow_set,
  input  logic [5:0]  accept_slot,
  input  logic [5:0]  accept_count,     // record count of accept_slot after a new record
  output logic        scan_valid,       // a closed slot with records or overflow waits for its frame
  output logic [5:0]  scan_slot,        // the oldest of them
  output logic [11:0] scan_tag,
  output logic [5:0]  scan_count,
  output logic        scan_overflow,
  input  logic        scan_take,
  input  logic        sent_free,
  input  logic [5:0]  sent_slot
);

  logic [63:0]       busy;           // open, or closed and not yet sent
  logic [63:0]       slot_open;
  logic [63:0][11:0] tag;
  logic [63:0][6:0]  stamp;          // tick before the change that opened the slot
  logic [63:0][5:0]  record_count;
  logic [63:0]       overflow;
  logic [5:0]        open_pointer;
  logic [5:0]        close_pointer;
  logic [6:0]        tick;           // counter changes, never reloaded
  logic              open_fire;
  logic [6:0]        age;            // of the oldest open slot, plus one
  logic [63:0]       match;
  logic [63:0]       newer;
  logic [63:0]       candidates;
  logic [1:0]        settle_valid;   // closed, last record still in flight
  logic [1:0][5:0]   settle_slot;
  logic              settled;
  logic [5:0]        settled_slot;
  logic              settled_empty;
  logic              release_empty;
  logic              queue_settled;
  logic [63:0]       waiting;        // closed with records or overflow, not yet taken for a frame
  logic [63:0]       waiting_later;
  logic [63:0]       has_frame;
  logic [5:0]        oldest_waiting;

  // HIGHEST AND LOWEST SET BIT
  // Binary trees, six mux levels deep for the 64 slots.
  function automatic logic [5:0] highest_set(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        index[node] = any[2*node+1] ? (index[2*node+1] | 6'(1 << (level - 1))) : index[2*node];
        any[node] = any[2*node+1] || any[2*node];
      end
    end
    return index[0];
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        index[node] = any[2*node] ? index[2*node] : (index[2*node+1] | 6'(1 << (level - 1)));
        any[node] = any[2*node+1] || any[2*node];
      end
    end
    return index[0];
  endfunction

  // OPEN AND CLOSE
  // The age of a slot counts counter changes, so a close can fall on the edge
  // of a bunch_reset, which arrives late in the cycle. The close test is made
  // for both outcomes and bunch_reset selects between them last.
  assign open_fire = count_change && !busy[open_pointer];
  assign lost = count_change && busy[open_pointer];
  assign age = tick - stamp[close_pointer];
  assign closing = slot_open[close_pointer] && (count_change ? age >= 7'(close_delay) : age > 7'(close_delay));
  assign close_slot = close_pointer;

  // LOOKUP
  // Slots open in pointer order, so among the matches the most recent is
  // the highest index below the open pointer, or failing that the highest
  // index overall.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      match[slot] = slot_open[slot] && tag[slot] == lookup_bunch;
      newer[slot] = 6'(slot) < open_pointer;
    end
    candidates = (|(match & newer)) ? (match & newer) : match;
  end

  // RELEASE AND FRAME QUEUE
  // A closed slot is judged three cycles after its close, once its last
  // record has landed. An empty one is freed then, even behind a backlog of
  // frames, and the others wait for the frame builder.
  // Slots close in pointer order, so the oldest waiting slot is the first
  // one at or above the close pointer, wrapping at 63.
  assign settled = settle_valid[1];
  assign settled_slot = settle_slot[1];
  assign settled_empty = !has_frame[settled_slot];
  assign release_empty = settled && settled_empty;
  assign queue_settled = settled && !settled_empty;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      waiting_later[slot] = waiting[slot] && 6'(slot) >= close_pointer;
      has_frame[slot] = record_count[slot] != 6'd0 || overflow[slot];
    end
    oldest_waiting = lowest_set((|waiting_later) ? waiting_later : waiting);
  end

  assign scan_valid = |waiting || queue_settled;
  assign scan_slot = (|waiting) ? oldest_waiting : settled_slot;

  // READ PORTS
  assign found_count = record_count[found_slot];
  assign scan_tag = tag[scan_slot];
  assign scan_count = record_count[scan_slot];
  assign scan_overflow = overflow[scan_slot];

  // POINTERS AND STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pointer <= '0;
      close_pointer <= '0;
      tick <= '0;
      busy <= '0;
      slot_open <= '0;
      opened <= 1'b0;
      opened_slot <= '0;
      opened_tag <= '0;
      closed <= 1'b0;
      closed_slot <= '0;
      found <= 1'b0;
      found_slot <= '0;
      settle_valid <= '0;
      settle_slot <= '0;
      waiting <= '0;
    end else begin
      if (count_change) begin
        tick <= tick + 7'd1;
      end
      if (open_fire) begin
        open_pointer <= open_pointer + 6'd1;
      end
      if (closing) begin
        close_pointer <= close_pointer + 6'd1;
      end
      for (int slot = 0; slot < 64; slot++) begin
        if (open_fire && open_pointer == 6'(slot)) begin
          busy[slot] <= 1'b1;
        end else if ((release_empty && settled_slot == 6'(slot)) || (sent_free && sent_slot == 6'(slot))) begin
          busy[slot] <= 1'b0;
        end
        if (scan_take && scan_slot == 6'(slot)) begin
          waiting[slot] <= 1'b0;
        end else if (queue_settled && settled_slot == 6'(slot)) begin
          waiting[slot] <= 1'b1;
        end
        if (open_fire && open_pointer == 6'(slot)) begin
          slot_open[slot] <= 1'b1;
        end else if (closing && close_pointer == 6'(slot)) begin
          slot_open[slot] <= 1'b0;
        end
      end
      opened <= open_fire;
      opened_slot <= open_pointer;
      opened_tag <= next_count;
      closed <= closing;
      closed_slot <= close_pointer;
      settle_valid <= {settle_valid[0], closed};
      settle_slot <= {settle_slot[0], closed_slot};
      found <= lookup_valid && |match;
      found_slot <= highest_set(candidates);
    end
  end

  // SLOT CONTENTS
  // Tag and stamp change only when their slot opens, so each slot gets its
  // own clock gate in place of 19 enable multiplexers.
  for (genvar slot = 0; slot < 64; slot++) begin : u_slot
    logic        open_here;
    logic        slot_clk;
    logic [11:0] slot_tag;
    logic [6:0]  slot_stamp;

    assign open_here = open_fire && open_pointer == 6'(slot);
    assign tag[slot] = slot_tag;
    assign stamp[slot] = slot_stamp;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (open_here),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag <= next_count;
      slot_stamp <= tick;
    end

    always_ff @(posedge clk) begin
      if (open_here) begin
        record_count[slot] <= '0;
        overflow[slot] <= 1'b0;
      end else begin
        if (record_open && accept_slot == 6'(slot)) begin
          record_count[slot] <= accept_count;
        end
        if (overflow_set && accept_slot == 6'(slot)) begin
          overflow[slot] <= 1'b1;
        end
      end
    end
  end

endmodule
