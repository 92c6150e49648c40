// Event ring replay

module ring_replay
  import wetzlar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     gate_open,
  input  logic                     activity,
  input  logic                     replay_grant,
  input  logic [4:0]               replay_count_is,
  input  logic [RING_PTR_BITS-1:0] head,
  input  logic [3:0][13:0]         head_word,
  input  logic                     pending_a,
  input  logic                     pending_b,
  input  logic [8:0]               pending_a_word,
  input  logic [8:0]               pending_b_word,
  input  logic [3:0][13:0]         pending_a_data,
  input  logic [3:0][13:0]         pending_b_data,
  output logic [RING_PTR_BITS-1:0] tail,
  output logic [3:0]               tail_at,
  output logic                     replay_ready,
  output logic [3:0][13:0]         replay_word,
  output logic [4:1][CHANNELS-1:0][4:1] replay_ge,
  output logic                     fetch_busy,
  output logic [3:0]               mem_rd_en,
  output logic [3:0][5:0]          mem_rd_addr,
  input  logic [3:0][63:0]         mem_rd_data
);

  // Slot k holds the word of macro k among the four words from the tail word
  // on. The slot that the tail leaves takes the word four ahead and is filled
  // in the next cycle, from its macro for a complete word, else from the writer.
  logic [3:0]            ready;
  logic [3:0]            ready_next;
  logic [3:0]            stale;
  logic [3:0]            entered;
  logic [3:0]            fill;
  logic [3:0][3:0][13:0] slot;
  logic [3:0][3:0][13:0] slot_next;
  logic [1:0]            following;
  logic [3:0][13:0]      word_next;

  logic [RING_PTR_BITS-1:0] tail_next;
  logic                  ends_word;
  logic [1:0]            moved_offset;
  logic [3:0][CHANNELS-1:0] channel_advanced;
  logic [3:0][3:0][CHANNELS-1:0] channel_from;
  logic [3:0][4:1][CHANNELS-1:0][4:1] counted_from;
  logic [4:1][CHANNELS-1:0][4:1] counted_stayed;
  logic [4:1][CHANNELS-1:0][4:1] counted_moved;
  logic [8:0]            tail_word;
  logic [1:0]            current;
  logic [8:0]            ahead;
  logic [3:0][8:0]       slot_word;
  logic                  advance;
  logic [3:0][1:0]       offset;
  logic [3:0][5:0]       word_address;
  logic [3:0]            complete;
  logic [3:0]            fetch;
  logic [3:0]            copy_head;
  logic [3:0]            snoop_a;
  logic [3:0]            snoop_b;
  logic [3:0]            refreshable;
  logic [3:0]            mark_stale;
  logic [3:0]            refresh;

  assign tail_word = tail[10:2];
  assign current = tail[3:2];
  assign ahead = head[10:2] - tail_word;
  always_comb begin
    ends_word = 1'b0;
    moved_offset = '0;
    tail_next = {RING_PTR_BITS{replay_count_is[0]}} & tail;
    for (int n = 1; n <= 4; n++) begin
      ends_word = ends_word || (replay_count_is[n] && {1'b0, tail[1:0]} + 3'(n) == 3'd4);
      moved_offset = moved_offset | ({2{replay_count_is[n]}} & (tail[1:0] + 2'(n)));
      tail_next = tail_next | ({RING_PTR_BITS{replay_count_is[n]}} & (tail + RING_PTR_BITS'(n)));
    end
  end

  assign advance = replay_grant && ends_word;

  // Place each slot in the window
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset[k] = 2'(k) - current;
      word_address[k] = 6'(({1'b0, tail_word[7:0]} + 9'(offset[k])) >> 2);
      complete[k] = ahead > 9'(offset[k]);
    end
  end

  // Keep the word that each slot holds, so that the writes and the head word
  // are matched to a slot without a subtraction from the tail
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        slot_word[k] <= 9'(k);
      end else if (advance && current == 2'(k)) begin
        slot_word[k] <= slot_word[k] + 9'd4;
      end
    end
  end

  // Fill an entered slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch[k] = entered[k] && complete[k];
      copy_head[k] = entered[k] && head[10:2] == slot_word[k];
      snoop_a[k] = pending_a && pending_a_word == slot_word[k];
      snoop_b[k] = pending_b && pending_b_word == slot_word[k];
    end
  end

  // Read again the words that the macros may have changed while the ring clock
  // was stopped. The tail word is kept when the writer has started the same
  // macro word (full ring), because its free entries are overwritten there.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refreshable[k] = ready[k] && complete[k]
                       && !(offset[k] == 2'd0 && ahead == 9'd256 && head[1:0] != 2'd0);
      mark_stale[k] = !gate_open && refreshable[k];
      refresh[k] = activity && (stale[k] || mark_stale[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ready_next[k] = fill[k] || (entered[k] && !complete[k])
                      || (ready[k] && !mark_stale[k] && !(advance && current == 2'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '1;
      stale <= '0;
      entered <= '0;
      mem_rd_en <= '0;
      fill <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        entered[k] <= advance && current == 2'(k);
        ready[k] <= ready_next[k];
        stale[k] <= (stale[k] || mark_stale[k]) && !activity;
        mem_rd_en[k] <= fetch[k] || refresh[k];
        fill[k] <= mem_rd_en[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (fetch[k] || refresh[k]) begin
        mem_rd_addr[k] <= word_address[k];
      end
    end
  end

  assign fetch_busy = (|entered) || (|mem_rd_en) || (|fill);

  // Load the slots
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (fill[k]) begin
        for (int q = 0; q < 4; q++) begin
          slot_next[k][q] = mem_rd_data[k][16*q +: 14];
        end
      end else if (snoop_a[k]) begin
        slot_next[k] = pending_a_data;
      end else if (snoop_b[k]) begin
        slot_next[k] = pending_b_data;
      end else if (copy_head[k]) begin
        slot_next[k] = head_word;
      end else begin
        slot_next[k] = slot[k];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    slot <= slot_next;
  end

  // Keep the word at the tail in its own register
  assign following = current + 2'd1;

  assign word_next = advance ? slot_next[following] : slot_next[current];

  // Count the entries of each channel among the first n from the tail on,
  // as thresholds, for every n. They are formed ahead of the grant for each
  // place the tail can take in its word, with the channels shifted so that
  // the tail entry comes first.
  function automatic logic [4:1][CHANNELS-1:0][4:1] counted(logic [3:0][CHANNELS-1:0] channel);
    logic [4:1][CHANNELS-1:0][4:1] ge;
    for (int n = 1; n <= 4; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [3:0] named;
        for (int j = 0; j < 4; j++) begin
          named[j] = j < n && channel[j][c];
        end
        ge[n][c][1] = |named;
        ge[n][c][2] = (named[0] && (named[1] || named[2] || named[3]))
                      || (named[1] && (named[2] || named[3])) || (named[2] && named[3]);
        ge[n][c][3] = (named[0] && named[1] && (named[2] || named[3]))
                      || (named[2] && named[3] && (named[0] || named[1]));
        ge[n][c][4] = &named;
      end
    end
    return ge;
  endfunction

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          channel_from[o][i][c] = o + i < 4 && slot_next[current][(o + i < 4) ? o + i : 3][12:10] == 3'(c);
        end
      end
      counted_from[o] = counted(channel_from[o]);
    end
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_advanced[i][c] = slot_next[following][i][12:10] == 3'(c);
      end
    end
    counted_stayed = '0;
    counted_moved = '0;
    for (int o = 0; o < 4; o++) begin
      counted_stayed = counted_stayed | ({16*CHANNELS{tail[1:0] == 2'(o)}} & counted_from[o]);
      counted_moved = counted_moved | ({16*CHANNELS{moved_offset == 2'(o)}} & counted_from[o]);
    end
  end

  always_ff @(posedge ring_clk) begin
    replay_word <= word_next;
    replay_ge <= ({16*CHANNELS{advance}} & counted(channel_advanced))
                 | ({16*CHANNELS{!advance && replay_grant}} & counted_moved)
                 | ({16*CHANNELS{!replay_grant}} & counted_stayed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= 1'b1;
    end else begin
      replay_ready <= advance ? ready_next[following] : ready_next[current];
    end
  end

  // Advance the tail, and keep its place in the word one-hot for the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      tail_at <= 4'b0001;
    end else if (replay_grant) begin
      tail <= tail_next;
      tail_at <= 4'b0001 << tail_next[1:0];
    end
  end

endmodule
