// Allocator and crossbar broadcast

module allocator
  import wetzlar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Segment at the head of the input, decoded
  input  logic                                     beat_valid,
  input  logic [63:0]                              beat_data,
  input  logic [3:0]                               segment_photons,
  input  logic [4:0]                               photons_are,
  input  logic [CHANNELS-1:0][4:1]                 demand_ge,
  input  logic                                     segment_last,
  output logic                                     beat_done,

  // Control
  input  logic                                     run_enable,
  input  logic                                     replay_enable,

  // Ring state, all registered and one-hot
  input  logic [4:0]                               live_room,
  input  logic [4:0]                               free_room,
  input  logic [4:0]                               departing,
  input  logic [3:0]                               tail_at,
  input  logic                                     replay_ready,
  input  logic [3:0][13:0]                         replay_word,
  input  logic [4:1][CHANNELS-1:0][4:1]            replay_ge,

  // Grants
  output logic                                     segment_grant,
  output logic [4:0]                               photon_is,
  output logic [4:0]                               evict_is,
  output logic                                     replay_grant,
  output logic [4:0]                               replay_count_is,

  // Channels
  input  logic [CHANNELS-1:0][1:0]                 credit_return,
  output logic [REQUEST_LANES-1:0]                 lane_valid,
  output logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry,
  output logic [CHANNELS-1:0]                      alloc_hit_next,

  // Counts
  output logic [2:0]                               dropped_increment,
  output logic [2:0]                               ring_parity_errors
);

  localparam int TAKEN_MAX = 8;

  // The decision reads registers only, apart from the credits returned at the
  // last edge, which come late from the channels and only pick among results
  // formed for each returned count. Everything that follows from the grant
  // is formed ahead of it for each outcome, so the grant only selects.

  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       credit_ge;
  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       returned_ge;
  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       credit_none;
  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       credit_segment;
  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       credit_replay;
  logic [CHANNELS-1:0][QUEUE_DEPTH:1]       credit_both;

  logic [4:0][3:0]                          replay_take;
  logic [4:0][CHANNELS-1:0][4:0]            replay_at_least;
  logic [4:0][CHANNELS-1:0][4:0]            replay_is;
  logic [CHANNELS-1:0][4:0]                 segment_is;
  logic [4:0]                               replay_fits;
  logic [4:0]                               segment_fits;

  logic [8:0]                               total_is;
  logic                                     ring_alone_chosen;
  logic                                     ring_with_chosen;
  logic                                     replay_open;

  logic                                     evict_allowed;
  logic [4:0]                               evict_for_segment;
  logic [2:0]                               evict_count;
  logic [CHANNELS-1:0][4:0]                 replay_chosen_is;
  logic [CHANNELS-1:0][TAKEN_MAX:0]         both_taken_is;
  logic [3:0]                               replay_bad;
  logic [REQUEST_LANES-1:0]                 lane_valid_next;

  // Read a credit threshold, which holds for any count of zero or less
  function automatic logic credit_at(logic [QUEUE_DEPTH:1] ge, int count);
    if (count <= 0) begin
      return 1'b1;
    end else if (count > QUEUE_DEPTH) begin
      return 1'b0;
    end else begin
      return ge[count];
    end
  endfunction

  // Shift the credit thresholds by the credits returned at the last edge
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 1; k <= QUEUE_DEPTH; k++) begin
        returned_ge[c][k] = (credit_return[c] == 2'd0) ? credit_at(credit_ge[c], k)
                          : (credit_return[c] == 2'd1) ? credit_at(credit_ge[c], k - 1)
                          : credit_at(credit_ge[c], k - 2);
      end
    end
  end

  // Take the replay entries from the tail on, and their counts per channel
  always_comb begin
    for (int n = 0; n <= 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        replay_take[n][j] = 1'b0;
        for (int o = 0; o <= j; o++) begin
          if (j - o < n) begin
            replay_take[n][j] = replay_take[n][j] || tail_at[o];
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        replay_at_least[n][c][0] = 1'b1;
        for (int v = 1; v <= 4; v++) begin
          replay_at_least[n][c][v] = (n > 0) ? replay_ge[(n > 0) ? n : 1][c][v] : 1'b0;
        end
        for (int v = 0; v <= 4; v++) begin
          replay_is[n][c][v] = replay_at_least[n][c][v]
                               && (v == 4 || !replay_at_least[n][c][(v < 4) ? v + 1 : v]);
        end
      end
    end
  end

  // Check the credits for the replay alone, and for the segment beside it,
  // per channel for each count of credits that can come back at this edge.
  // The returned count arrives late from the channels, so it only picks.
  always_comb begin
    for (int n = 0; n <= 4; n++) begin
      replay_fits[n] = 1'b1;
      segment_fits[n] = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [2:0] replay_ok;
        logic [2:0] segment_ok;
        for (int r = 0; r <= 2; r++) begin
          replay_ok[r] = 1'b1;
          segment_ok[r] = 1'b1;
          for (int v = 1; v <= 4; v++) begin
            logic slack_ge;
            slack_ge = 1'b0;
            for (int b = 0; b + v <= 4; b++) begin
              slack_ge = slack_ge || (replay_is[n][c][b] && credit_at(credit_ge[c], b + v - r));
            end
            replay_ok[r] = replay_ok[r] && (!replay_at_least[n][c][v] || credit_at(credit_ge[c], v - r));
            segment_ok[r] = segment_ok[r] && (!demand_ge[c][v] || slack_ge);
          end
        end
        replay_fits[n] = replay_fits[n] && ((credit_return[c] == 2'd0) ? replay_ok[0]
                                          : (credit_return[c] == 2'd1) ? replay_ok[1] : replay_ok[2]);
        segment_fits[n] = segment_fits[n] && ((credit_return[c] == 2'd0) ? segment_ok[0]
                                            : (credit_return[c] == 2'd1) ? segment_ok[1] : segment_ok[2]);
      end
    end
  end

  // Evict once per segment, because a second look at the segment finds no excess
  assign evict_allowed = run_enable && beat_valid;

  // Work out the eviction, the replay count and the ring space, all one-hot,
  // from the segment's photon count, the room of the window, the departing
  // entries and the tail's place in its word. Without a segment to run,
  // nothing is evicted.
  always_comb begin
    evict_for_segment = '0;
    for (int p = 0; p <= 4; p++) begin
      for (int l = 0; l <= 4; l++) begin
        for (int e = 0; e <= 4; e++) begin
          if (e == ((p > l) ? p - l : 0)) begin
            evict_for_segment[e] = evict_for_segment[e] || (photons_are[p] && live_room[l]);
          end
        end
      end
    end
    evict_is = evict_allowed ? evict_for_segment : 5'b00001;
    total_is = '0;
    for (int d = 0; d <= 4; d++) begin
      for (int e = 0; e <= 4; e++) begin
        total_is[d+e] = total_is[d+e] || (departing[d] && evict_is[e]);
      end
    end
    replay_count_is = '0;
    for (int o = 0; o < 4; o++) begin
      for (int t = 0; t <= 8; t++) begin
        replay_count_is[(t < 4 - o) ? t : 4 - o] = replay_count_is[(t < 4 - o) ? t : 4 - o]
                                                   || (tail_at[o] && total_is[t]);
      end
    end
    ring_alone_chosen = 1'b0;
    ring_with_chosen = 1'b0;
    for (int p = 0; p <= 4; p++) begin
      for (int f = 0; f <= 4; f++) begin
        if (f >= p) begin
          ring_alone_chosen = ring_alone_chosen || (photons_are[p] && free_room[f]);
        end
        for (int n = 0; n <= 4; n++) begin
          if (f + n >= p) begin
            ring_with_chosen = ring_with_chosen || (photons_are[p] && free_room[f] && replay_count_is[n]);
          end
        end
      end
    end
  end

  // Grant the replay word first, and the segment with what is left
  assign replay_open = replay_enable && replay_ready;

  always_comb begin
    replay_grant = 1'b0;
    segment_grant = 1'b0;
    for (int n = 0; n <= 4; n++) begin
      logic replay_here;
      replay_here = n > 0 && replay_open && replay_fits[n];
      replay_grant = replay_grant || (replay_count_is[n] && replay_here);
      segment_grant = segment_grant
                      || (replay_count_is[n] && replay_here && ring_with_chosen && segment_fits[n])
                      || (replay_count_is[n] && !replay_here && ring_alone_chosen && segment_fits[0]);
    end
    segment_grant = segment_grant && evict_allowed;
  end

  assign beat_done = segment_grant && segment_last;
  assign photon_is = photons_are;

  always_comb begin
    evict_count = '0;
    for (int e = 1; e <= 4; e++) begin
      evict_count = evict_count | (evict_is[e] ? 3'(e) : 3'd0);
    end
  end

  // Take the granted updates off the credits, with the thresholds for each
  // grant outcome formed ahead of the grant
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int v = 0; v <= 4; v++) begin
        segment_is[c][v] = (v == 0 || demand_ge[c][(v > 0) ? v : 1])
                           && (v == 4 || !demand_ge[c][(v < 4) ? v + 1 : 4]);
      end
      replay_chosen_is[c] = '0;
      for (int n = 0; n <= 4; n++) begin
        replay_chosen_is[c] = replay_chosen_is[c] | (replay_count_is[n] ? replay_is[n][c] : 5'd0);
      end
      for (int j = 0; j <= TAKEN_MAX; j++) begin
        both_taken_is[c][j] = 1'b0;
        for (int a = 0; a <= 4; a++) begin
          if (j - a >= 0 && j - a <= 4) begin
            both_taken_is[c][j] = both_taken_is[c][j]
                                  || (segment_is[c][a] && replay_chosen_is[c][(j >= a) ? j - a : 0]);
          end
        end
      end
      for (int k = 1; k <= QUEUE_DEPTH; k++) begin
        credit_none[c][k] = returned_ge[c][k];
        credit_segment[c][k] = 1'b0;
        credit_replay[c][k] = 1'b0;
        credit_both[c][k] = 1'b0;
        for (int j = 0; j <= TAKEN_MAX; j++) begin
          logic left;
          left = credit_at(returned_ge[c], k + j);
          if (j <= 4) begin
            credit_segment[c][k] = credit_segment[c][k] || (segment_is[c][(j <= 4) ? j : 0] && left);
            credit_replay[c][k] = credit_replay[c][k] || (replay_chosen_is[c][(j <= 4) ? j : 0] && left);
          end
          credit_both[c][k] = credit_both[c][k] || (both_taken_is[c][j] && left);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        credit_ge[c] <= '1;
      end else begin
        credit_ge[c] <= ({QUEUE_DEPTH{segment_grant && replay_grant}} & credit_both[c])
                        | ({QUEUE_DEPTH{segment_grant && !replay_grant}} & credit_segment[c])
                        | ({QUEUE_DEPTH{!segment_grant && replay_grant}} & credit_replay[c])
                        | ({QUEUE_DEPTH{!segment_grant && !replay_grant}} & credit_none[c]);
      end
    end
  end

  // Load the allocation register
  always_comb begin
    lane_valid_next[7:4] = '0;
    for (int n = 0; n <= 4; n++) begin
      lane_valid_next[7:4] = lane_valid_next[7:4] | (replay_count_is[n] ? replay_take[n] : 4'd0);
    end
    lane_valid_next[7:4] = lane_valid_next[7:4] & {4{replay_grant}};
    lane_valid_next[3:0] = segment_photons & {4{segment_grant}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Load the lane entries at every edge. Only the lanes named in the
  // allocation register are used, and the sources change only with new work.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lane_entry[i] <= beat_data[16*i +: ENTRY_BITS];
      lane_entry[4+i] <= replay_word[i][ENTRY_BITS-1:0];
    end
  end

  // Name the channels that the allocation register holds after the edge
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      alloc_hit_next[c] = (segment_grant && demand_ge[c][1])
                          || (replay_grant && !replay_chosen_is[c][0]);
    end
  end

  // Count evictions, and the ring parity errors of the lanes in the
  // allocation register. The parity is kept beside each replay lane entry.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      replay_bad[j] <= ^replay_word[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_increment <= '0;
      ring_parity_errors <= '0;
    end else begin
      dropped_increment <= evict_count;
      ring_parity_errors <= 3'(lane_valid[4] && replay_bad[0])
                            + 3'(lane_valid[5] && replay_bad[1])
                            + 3'(lane_valid[6] && replay_bad[2])
                            + 3'(lane_valid[7] && replay_bad[3]);
    end
  end

endmodule
