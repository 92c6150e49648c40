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
  input  logic [1:0]                               next_start,
  output logic [1:0]                               segment_start,
  output logic                                     beat_done,

  // Control
  input  logic                                     run_enable,
  input  logic                                     replay_enable,

  // Ring state, all registered
  input  logic [2:0]                               live_room,
  input  logic [2:0]                               free_room,
  input  logic [2:0]                               departing,
  input  logic [1:0]                               tail_offset,
  input  logic                                     replay_ready,
  input  logic [3:0][13:0]                         replay_word,
  input  logic [3:0][CHANNELS-1:0]                 replay_channel,

  // Grants
  output logic                                     segment_grant,
  output logic [2:0]                               photon_count,
  output logic [2:0]                               evict_count,
  output logic                                     replay_grant,
  output logic [2:0]                               replay_count,

  // Channels
  input  logic [CHANNELS-1:0][1:0]                 credit_return,
  output logic [REQUEST_LANES-1:0]                 lane_valid,
  output logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry,
  output logic [CHANNELS-1:0]                      alloc_hit_next,

  // Counts
  output logic [2:0]                               dropped_increment,
  output logic [2:0]                               ring_parity_errors
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // The decision is split in two. Everything that depends only on registers
  // is worked out for each photon count a segment can have (0 to 4), and the
  // segment's own one-hot count picks the result at the end.

  logic [CHANNELS-1:0][CREDIT_BITS-1:0] credit;
  logic [CHANNELS-1:0][3:0]             taken;
  logic [CHANNELS-1:0][CREDIT_BITS-1:0] base;
  logic [CHANNELS-1:0][2:0]             segment_demand;
  logic [CHANNELS-1:0][2:0]             replay_chosen;
  logic [CHANNELS-1:0][3:0]             taken_both;
  logic [CHANNELS-1:0][4:1]             room_ge;

  logic [CHANNELS-1:0][4:0]             base_ge;
  logic [4:0][3:0]                      replay_take;
  logic [4:0][CHANNELS-1:0][2:0]        replay_demand;
  logic [4:0][CHANNELS-1:0][4:1]        replay_ge;
  logic [4:0][CHANNELS-1:0][4:0]        replay_is;
  logic [4:0][CHANNELS-1:0][4:1]        slack_ge;
  logic [4:0]                           replay_fits;
  logic [4:0]                           segment_fits;

  logic [4:0][2:0]                      evict_for;
  logic [4:0][2:0]                      count_for;
  logic [4:0]                           replay_for;
  logic [4:0]                           ring_alone;
  logic [4:0]                           ring_with;
  logic [4:0]                           segment_for;

  logic [2:0]                           word_room;
  logic                                 evict_allowed;
  logic [4:0]                           replay_select;
  logic [3:0]                           replay_bad;
  logic [REQUEST_LANES-1:0]             lane_valid_next;

  // Find the room per channel, at most four. The last cycle's grants are taken
  // off here rather than behind the grant, and the credits returned at the last
  // edge come from the channels late, so they only pick among thresholds.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      base[c] = credit[c] - CREDIT_BITS'(taken[c]);
      for (int u = 0; u <= 4; u++) begin
        base_ge[c][u] = base[c] >= CREDIT_BITS'(u);
      end
      for (int v = 1; v <= 4; v++) begin
        if (v == 1) begin
          room_ge[c][v] = base_ge[c][1] || credit_return[c] != 2'd0;
        end else begin
          room_ge[c][v] = (credit_return[c] == 2'd0) ? base_ge[c][v]
                        : (credit_return[c] == 2'd1) ? base_ge[c][v-1] : base_ge[c][v-2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        credit[c] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit[c] <= base[c] + CREDIT_BITS'(credit_return[c]);
      end
    end
  end

  // Count replay entries per channel for each entry count, from the tail on
  always_comb begin
    for (int n = 0; n <= 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        replay_take[n][j] = (2'(j) >= tail_offset) && (3'(j) - 3'(tail_offset) < 3'(n));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        replay_demand[n][c] = '0;
        for (int j = 0; j < 4; j++) begin
          replay_demand[n][c] = replay_demand[n][c] + 3'(replay_take[n][j] && replay_channel[j][c]);
        end
        for (int v = 0; v <= 4; v++) begin
          replay_is[n][c][v] = replay_demand[n][c] == 3'(v);
        end
        for (int v = 1; v <= 4; v++) begin
          replay_ge[n][c][v] = replay_demand[n][c] >= 3'(v);
        end
      end
    end
  end

  // Check the credits for the replay alone, and for the segment beside it
  always_comb begin
    for (int n = 0; n <= 4; n++) begin
      replay_fits[n] = 1'b1;
      segment_fits[n] = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int v = 1; v <= 4; v++) begin
          slack_ge[n][c][v] = 1'b0;
          for (int b = 0; b + v <= 4; b++) begin
            slack_ge[n][c][v] = slack_ge[n][c][v] || (replay_is[n][c][b] && room_ge[c][b+v]);
          end
          replay_fits[n] = replay_fits[n] && (!replay_ge[n][c][v] || room_ge[c][v]);
          segment_fits[n] = segment_fits[n] && (!demand_ge[c][v] || slack_ge[n][c][v]);
        end
      end
    end
  end

  // Evict once per segment, because a second look at the segment finds no excess
  assign evict_allowed = run_enable && beat_valid;
  assign word_room = 3'd4 - {1'b0, tail_offset};

  // Work out the replay and the ring space for each photon count
  always_comb begin
    for (int p = 0; p <= 4; p++) begin
      logic [3:0] total;
      evict_for[p] = (3'(p) > live_room) ? 3'(p) - live_room : 3'd0;
      total = {1'b0, departing} + {1'b0, evict_for[p]};
      count_for[p] = (total > {1'b0, word_room}) ? word_room : total[2:0];
      replay_for[p] = replay_enable && replay_ready && count_for[p] != 3'd0 && replay_fits[count_for[p]];
      ring_alone[p] = free_room >= 3'(p);
      ring_with[p] = {1'b0, free_room} + {1'b0, count_for[p]} >= 4'(p);
      segment_for[p] = replay_for[p] ? ring_with[p] && segment_fits[count_for[p]]
                                     : ring_alone[p] && segment_fits[0];
    end
  end

  // Pick by the segment's photon count, the replay word first. Without a
  // segment to run, the replay takes the results for a count of zero.
  assign replay_select = evict_allowed ? photons_are : 5'b00001;

  always_comb begin
    replay_grant = 1'b0;
    segment_grant = 1'b0;
    replay_count = '0;
    evict_count = '0;
    photon_count = '0;
    for (int p = 0; p <= 4; p++) begin
      replay_grant = replay_grant || (replay_select[p] && replay_for[p]);
      segment_grant = segment_grant || (photons_are[p] && segment_for[p]);
      replay_count = replay_count | (replay_select[p] ? count_for[p] : 3'd0);
      evict_count = evict_count | (replay_select[p] ? evict_for[p] : 3'd0);
      photon_count = photon_count | (photons_are[p] ? 3'(p) : 3'd0);
    end
    segment_grant = segment_grant && evict_allowed;
  end

  assign beat_done = segment_grant && segment_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_start <= '0;
    end else if (segment_grant) begin
      segment_start <= segment_last ? 2'd0 : next_start;
    end
  end

  // Remember what the grants take, for the next cycle's credits
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      segment_demand[c] = 3'(demand_ge[c][1]) + 3'(demand_ge[c][2]) + 3'(demand_ge[c][3]) + 3'(demand_ge[c][4]);
      replay_chosen[c] = replay_demand[replay_count][c];
      taken_both[c] = {1'b0, segment_demand[c]} + {1'b0, replay_chosen[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        taken[c] <= '0;
      end else begin
        taken[c] <= ({4{segment_grant && replay_grant}} & taken_both[c])
                    | ({4{segment_grant && !replay_grant}} & {1'b0, segment_demand[c]})
                    | ({4{!segment_grant && replay_grant}} & {1'b0, replay_chosen[c]});
      end
    end
  end

  // Load the allocation register
  assign lane_valid_next = {replay_take[replay_count] & {4{replay_grant}}, segment_photons & {4{segment_grant}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Load the lane entries whenever there is something to offer
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (beat_valid) begin
        lane_entry[i] <= beat_data[16*i +: ENTRY_BITS];
      end
      if (replay_ready) begin
        lane_entry[4+i] <= replay_word[i][ENTRY_BITS-1:0];
      end
    end
  end

  // Name the channels that the allocation register holds after the edge
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      alloc_hit_next[c] = (segment_grant && demand_ge[c][1])
                          || (replay_grant && replay_demand[replay_count][c] != 3'd0);
    end
  end

  // Count evictions and ring parity errors
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      replay_bad[j] = ^replay_word[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_increment <= '0;
      ring_parity_errors <= '0;
    end else begin
      dropped_increment <= evict_count;
      ring_parity_errors <= 3'(lane_valid_next[4] && replay_bad[0])
                            + 3'(lane_valid_next[5] && replay_bad[1])
                            + 3'(lane_valid_next[6] && replay_bad[2])
                            + 3'(lane_valid_next[7] && replay_bad[3]);
    end
  end

endmodule
