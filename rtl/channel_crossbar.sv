// Channel crossbar register

module channel_crossbar
  import wetzlar_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [REQUEST_LANES-1:0]                 lane_valid,
  input  logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry,
  output logic                                     lane_hit,
  output logic [2:0]                               slot_count,
  output logic [LANES-1:0][BIN_BITS:0]             slot_entry
);

  logic [REQUEST_LANES-1:0]        hit;
  logic [REQUEST_LANES-1:0][3:0]   rank;
  logic [3:0]                      hit_count;
  logic [LANES-1:0][BIN_BITS:0]    next_entry;

  // Match the lanes that name this channel
  always_comb begin
    for (int lane = 0; lane < REQUEST_LANES; lane++) begin
      hit[lane] = lane_valid[lane] & (lane_entry[lane][ENTRY_BITS-1:BIN_BITS] == CHAN_BITS'(CHANNEL));
    end
  end

  assign lane_hit = |hit;

  // Rank each hit among the earlier lanes
  always_comb begin
    hit_count = '0;
    for (int lane = 0; lane < REQUEST_LANES; lane++) begin
      rank[lane] = hit_count;
      hit_count = hit_count + {3'b0, hit[lane]};
    end
  end

  // Compact the hits in lane order. Lanes 4 to 7 carry decrements.
  always_comb begin
    next_entry = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < REQUEST_LANES; lane++) begin
        if (hit[lane] && rank[lane] == 4'(slot)) begin
          next_entry[slot] = {lane >= LANES, lane_entry[lane][BIN_BITS-1:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= hit_count[2:0];
    end
  end

  always_ff @(posedge clk) begin
    slot_entry <= next_entry;
  end

endmodule
