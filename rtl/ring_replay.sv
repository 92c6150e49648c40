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
  input  logic [2:0]               replay_count,
  input  logic [RING_PTR_BITS-1:0] head,
  input  logic [3:0][13:0]         head_word,
  input  logic                     pending_a,
  input  logic                     pending_b,
  input  logic [8:0]               pending_a_word,
  input  logic [8:0]               pending_b_word,
  input  logic [3:0][13:0]         pending_a_data,
  input  logic [3:0][13:0]         pending_b_data,
  output logic [RING_PTR_BITS-1:0] tail,
  output logic                     replay_ready,
  output logic [3:0][13:0]         replay_word,
  output logic [3:0][CHANNELS-1:0] replay_channel,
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

  logic [8:0]            tail_word;
  logic [1:0]            current;
  logic [8:0]            ahead;
  logic [8:0]            ahead_a;
  logic [8:0]            ahead_b;
  logic                  advance;
  logic [3:0][1:0]       offset;
  logic [3:0][5:0]       word_address;
  logic [3:0]            complete;
  logic [3:0]            is_head;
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
  assign ahead_a = pending_a_word - tail_word;
  assign ahead_b = pending_b_word - tail_word;
  assign advance = replay_grant && ({1'b0, tail[1:0]} + replay_count == 3'd4);

  // Place each slot in the window
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset[k] = 2'(k) - current;
      word_address[k] = 6'(({1'b0, tail_word[7:0]} + 9'(offset[k])) >> 2);
      complete[k] = ahead > 9'(offset[k]);
      is_head[k] = ahead == 9'(offset[k]);
    end
  end

  // Fill an entered slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch[k] = entered[k] && complete[k];
      copy_head[k] = entered[k] && is_head[k];
      snoop_a[k] = pending_a && ahead_a[8:2] == '0 && ahead_a[1:0] == offset[k];
      snoop_b[k] = pending_b && ahead_b[8:2] == '0 && ahead_b[1:0] == offset[k];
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

  always_ff @(posedge ring_clk) begin
    replay_word <= word_next;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        replay_channel[j][c] <= word_next[j][12:10] == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= 1'b1;
    end else begin
      replay_ready <= advance ? ready_next[following] : ready_next[current];
    end
  end

  // Advance the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (replay_grant) begin
      tail <= tail + RING_PTR_BITS'(replay_count);
    end
  end

endmodule
