// Queue index-8 stuck-at proof

module queue_equiv
  import wetzlar_pkg::*;
(
  input logic                          clk,
  input logic [2:0]                    push_count,
  input logic [LANES-1:0][BIN_BITS:0]  push_entry
);

  localparam int QUEUE_DEPTH = 10;
  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                      started = 1'b0;
  logic                      rst_n;

  logic [OCCUPANCY_BITS-1:0] count_design;
  logic [BIN_BITS:0]         head_design;
  logic [BIN_BITS:0]         second_design;
  logic [1:0]                pop_design;
  logic                      valid_design;
  logic [WORD_BITS-1:0]      addr_design;
  logic [7:0][2:0]           delta_design;
  logic [1:0]                credit_design;

  logic [OCCUPANCY_BITS-1:0] count_stuck;
  logic [BIN_BITS:0]         head_stuck;
  logic [BIN_BITS:0]         second_stuck;
  logic [1:0]                pop_stuck;
  logic                      valid_stuck;
  logic [WORD_BITS-1:0]      addr_stuck;
  logic [7:0][2:0]           delta_stuck;
  logic [1:0]                credit_stuck;

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // Queue and merge stage as in each channel
  channel_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_count (push_count),
    .push_entry (push_entry),
    .pop_count  (pop_design),
    .count      (count_design),
    .head       (head_design),
    .second     (second_design)
  );

  channel_merge #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_design_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .count         (count_design),
    .head          (head_design),
    .second        (second_design),
    .pop_count     (pop_design),
    .merge_valid   (valid_design),
    .merge_addr    (addr_design),
    .merge_delta   (delta_design),
    .credit_return (credit_design)
  );

  // The same pair with the write of index 8 from slot 0 stuck on. That write
  // lands only while entry 8 lies at or beyond the count, and with at most four
  // pushes a cycle the count reaches 8 only through a push that rewrites it, so
  // the condition is redundant and no output changes.
  channel_queue_stuck #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_stuck (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_count (push_count),
    .push_entry (push_entry),
    .pop_count  (pop_stuck),
    .count      (count_stuck),
    .head       (head_stuck),
    .second     (second_stuck)
  );

  channel_merge #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_stuck_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .count         (count_stuck),
    .head          (head_stuck),
    .second        (second_stuck),
    .pop_count     (pop_stuck),
    .merge_valid   (valid_stuck),
    .merge_addr    (addr_stuck),
    .merge_delta   (delta_stuck),
    .credit_return (credit_stuck)
  );

  // Take at most four updates a cycle, as the allocator grants (allocator_lanes.sv)
  always_comb begin
    assume (push_count <= 3'd4);
  end

  // Compare the outputs after the reset: all of them from a start of zeros,
  // and those that the merge stage uses from any start
  always_ff @(posedge clk) begin
    if (started) begin
      assert (count_stuck == count_design);
      assert (pop_stuck == pop_design);
      assert (valid_stuck == valid_design);
      assert (credit_stuck == credit_design);
`ifdef ZERO_START
      assert (head_stuck == head_design);
      assert (second_stuck == second_design);
      assert (addr_stuck == addr_design);
      assert (delta_stuck == delta_design);
`else
      assert (count_design == '0 || head_stuck == head_design);
      assert (count_design < 2 || second_stuck == second_design);
      assert (!valid_design || addr_stuck == addr_design);
      assert (!valid_design || delta_stuck == delta_design);
`endif
    end
  end

endmodule
