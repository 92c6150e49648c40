// Shot table and live pointer

module shot_table
  import wetzlar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [RING_PTR_BITS-1:0] head,
  input  logic [4:0]               evict_is,
  input  logic                     depart,
  input  logic                     rule,
  input  logic                     shots_soon,
  input  logic [WINDOW_BITS-1:0]   lookup_window,
  output logic                     move,
  output logic [RING_PTR_BITS-1:0] target
);

  // Entry k holds the start of the shot k shots before the current one. The
  // table shifts in the cycle after a marker is granted, so the start of shot
  // n-W+1 is entry W-1 before that shift and the start of n-W+2 is entry W-1
  // after it, and 64 entries cover a window of 64.
  localparam int SHOTS = 64;
  localparam int INDEX_BITS = 6;

  // An entry that live has passed is set to live. The flag at_live stands for
  // that value: live only moves forward, so such an entry is passed again at
  // every later move and keeps reading as live.
  logic [SHOTS-1:0][RING_PTR_BITS-1:0] start;
  logic [SHOTS-1:0]                    at_live;
  logic [RING_PTR_BITS-1:0]            live;
  logic [INDEX_BITS-1:0]               lookup_index;
  logic [INDEX_BITS-1:0]               index;
  logic                                target_at_live;
  logic [RING_PTR_BITS-1:0]            target_ahead;
  logic                                later;
  logic [RING_PTR_BITS-1:0]            passed_from;
  logic [2:0]                          passed_count;
  logic [2:0]                          evict_count;
  logic [RING_PTR_BITS-1:0]            live_evicted;
  logic [RING_PTR_BITS-3:0]            live_word_next;
  logic [SHOTS-1:0]                    passed;
  logic [SHOTS-1:0]                    older;
  logic                                gate_enable;
  logic                                shot_clk;

  // Look up the oldest start that the window keeps one cycle ahead. An
  // eviction at the marker's grant can pass that start; the registered copy
  // then lies behind live and does not count as later, which is the result
  // the clamped entry gives.
  assign lookup_index = INDEX_BITS'(lookup_window - 1'b1);

  always_ff @(posedge clk) begin
    target <= start[lookup_index];
    target_at_live <= at_live[lookup_index];
    index <= lookup_index;
  end

  assign target_ahead = target - live;
  assign later = !target_at_live && target_ahead != '0 && target_ahead <= RING_PTR_BITS'(RING_ENTRIES);
  assign move = (depart || rule) && later;

  // Count the eviction, and form each result ahead of it
  always_comb begin
    evict_count = '0;
    live_evicted = {RING_PTR_BITS{evict_is[0]}} & live;
    for (int e = 1; e <= 4; e++) begin
      evict_count = evict_count | (evict_is[e] ? 3'(e) : 3'd0);
      live_evicted = live_evicted | ({RING_PTR_BITS{evict_is[e]}} & (live + RING_PTR_BITS'(e)));
    end
  end

  // Find the starts that the eviction of the last cycle passed. The flags
  // follow live one cycle late, so the pass is taken from registered copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_count <= '0;
    end else begin
      passed_count <= evict_count;
    end
    passed_from <= live;
  end

  assign live_word_next = passed_from[RING_PTR_BITS-1:2] + 1'b1;

  always_comb begin
    for (int k = 0; k < SHOTS; k++) begin
      logic [1:0] low_ahead;
      logic       borrow;
      logic       near;
      low_ahead = start[k][1:0] - passed_from[1:0];
      borrow = start[k][1:0] < passed_from[1:0];
      near = borrow ? start[k][RING_PTR_BITS-1:2] == live_word_next
                    : start[k][RING_PTR_BITS-1:2] == passed_from[RING_PTR_BITS-1:2];
      passed[k] = near && {1'b0, low_ahead} < passed_count;
      older[k] = 7'(k) >= {1'b0, index};
    end
  end

  // Move live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else if (move) begin
      live <= target;
    end else begin
      live <= live_evicted;
    end
  end

  // Gate the clock of the entries. They change only at a depart, at a rule
  // (which moves live) or when an eviction of the last cycle passed a start
  // (passed_count not zero). The control raises shots_soon one cycle ahead of
  // every depart and rule, and an eviction now gives a count at the next
  // edge, so the registered enable is high at each edge where an entry can
  // change, and held high in reset so that the entries clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= shots_soon || (|evict_is[4:1]);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (shot_clk)
  );

  // Shift in the new shot after a marker, and set the passed starts to live
  always_ff @(posedge shot_clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (depart) begin
      start <= {start[SHOTS-2:0], head};
    end
  end

  always_ff @(posedge shot_clk) begin
    if (!rst_n) begin
      at_live <= '0;
    end else if (depart) begin
      at_live[0] <= 1'b0;
      for (int k = 1; k < SHOTS; k++) begin
        at_live[k] <= at_live[k-1] || (move && older[k-1]) || passed[k-1];
      end
    end else begin
      for (int k = 0; k < SHOTS; k++) begin
        at_live[k] <= at_live[k] || (move && older[k]) || passed[k];
      end
    end
  end

endmodule
