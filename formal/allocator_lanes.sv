// Allocator lane limit proof

module allocator_lanes
  import wetzlar_pkg::*;
(
  input logic                            clk,
  input logic                            beat_valid,
  input logic [63:0]                     beat_data,
  input logic [1:0]                      segment_start,
  input logic                            run_enable,
  input logic                            replay_enable,
  input logic [4:0]                      live_room,
  input logic [4:0]                      free_room,
  input logic [4:0]                      departing,
  input logic [3:0]                      tail_at,
  input logic                            replay_ready,
  input logic [3:0][13:0]                replay_word,
  input logic [CHANNELS-1:0][1:0]        credit_return
);

  localparam int QUEUE_DEPTH = 10;

  logic                                     started = 1'b0;
  logic                                     rst_n;

  logic [3:0]                               segment_photons;
  logic [4:0]                               photons_are;
  logic [CHANNELS-1:0][4:1]                 demand_ge;
  logic                                     segment_marker;
  logic                                     segment_last;
  logic [1:0]                               next_start;
  logic [4:1][CHANNELS-1:0][4:1]            replay_ge;

  logic                                     beat_done;
  logic                                     segment_grant;
  logic [4:0]                               photon_is;
  logic [4:0]                               evict_is;
  logic                                     replay_grant;
  logic [4:0]                               replay_count_is;
  logic [REQUEST_LANES-1:0]                 lane_valid;
  logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [CHANNELS-1:0]                      alloc_hit_next;
  logic [2:0]                               dropped_increment;
  logic [2:0]                               ring_parity_errors;

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // Decode the segment as the input stage does
  segment_decode u_decode (
    .beat_data  (beat_data),
    .start      (segment_start),
    .photons    (segment_photons),
    .count_is   (photons_are),
    .demand_ge  (demand_ge),
    .marker     (segment_marker),
    .last       (segment_last),
    .next_start (next_start)
  );

  // Count the replay entries per channel from the tail on, as the replay does
  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int named;
        named = 0;
        for (int o = 0; o < 4; o++) begin
          for (int j = 0; j < n; j++) begin
            if (tail_at[o] && o + j < 4 && replay_word[(o + j < 4) ? o + j : 3][12:10] == 3'(c)) begin
              named++;
            end
          end
        end
        for (int v = 1; v <= 4; v++) begin
          replay_ge[n][c][v] = named >= v;
        end
      end
    end
  end

  allocator #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_allocator (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .segment_photons    (segment_photons),
    .photons_are        (photons_are),
    .demand_ge          (demand_ge),
    .segment_last       (segment_last),
    .beat_done          (beat_done),
    .run_enable         (run_enable),
    .replay_enable      (replay_enable),
    .live_room          (live_room),
    .free_room          (free_room),
    .departing          (departing),
    .tail_at            (tail_at),
    .replay_ready       (replay_ready),
    .replay_word        (replay_word),
    .replay_ge          (replay_ge),
    .segment_grant      (segment_grant),
    .photon_is          (photon_is),
    .evict_is           (evict_is),
    .replay_grant       (replay_grant),
    .replay_count_is    (replay_count_is),
    .credit_return      (credit_return),
    .lane_valid         (lane_valid),
    .lane_entry         (lane_entry),
    .alloc_hit_next     (alloc_hit_next),
    .dropped_increment  (dropped_increment),
    .ring_parity_errors (ring_parity_errors)
  );

  // Hold the ring state one-hot, as its registers are
  always_comb begin
    assume ($countones(live_room) == 1);
    assume ($countones(free_room) == 1);
    assume ($countones(departing) == 1);
    assume ($countones(tail_at) == 1);
  end

  // Check that no channel finds more than four lanes in the allocation register
  always_ff @(posedge clk) begin
    if (started) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int hits;
        hits = 0;
        for (int lane = 0; lane < REQUEST_LANES; lane++) begin
          if (lane_valid[lane] && lane_entry[lane][ENTRY_BITS-1:BIN_BITS] == CHAN_BITS'(c)) begin
            hits++;
          end
        end
        assert (hits <= 4);
      end
    end
  end

endmodule
