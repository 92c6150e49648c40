// Channel update queue

module channel_queue
  import wetzlar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       push_count,
  input  logic [LANES-1:0][BIN_BITS:0]     push_entry,
  input  logic [1:0]                       pop_count,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] count,
  output logic [BIN_BITS:0]                head,
  output logic [BIN_BITS:0]                second
);

  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH + LANES + 2);

  logic [QUEUE_DEPTH-1:0][BIN_BITS:0] entry;
  logic [QUEUE_DEPTH-1:0][BIN_BITS:0] next_entry;
  logic [OCCUPANCY_BITS-1:0]          remaining;

  // Keep the entries packed from index 0, so the merge stage reads fixed positions
  assign head = entry[0];
  assign second = entry[1];
  assign remaining = count - OCCUPANCY_BITS'(pop_count);

  // Shift out the popped entries and append the pushed ones behind the rest
  always_comb begin
    next_entry = entry;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (INDEX_BITS'(index) < INDEX_BITS'(remaining)) begin
        if (pop_count[1]) begin
          next_entry[index] = (index + 2 < QUEUE_DEPTH) ? entry[(index+2) % QUEUE_DEPTH] : entry[index];
        end else if (pop_count[0]) begin
          next_entry[index] = (index + 1 < QUEUE_DEPTH) ? entry[(index+1) % QUEUE_DEPTH] : entry[index];
        end
      end else begin
        for (int slot = 0; slot < LANES; slot++) begin
          if (INDEX_BITS'(index) == INDEX_BITS'(remaining) + INDEX_BITS'(slot)) begin
            next_entry[index] = push_entry[slot];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= remaining + OCCUPANCY_BITS'(push_count);
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

endmodule
