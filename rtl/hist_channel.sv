// Histogram channel pipeline

module hist_channel
  import wetzlar_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [REQUEST_LANES-1:0]                 lane_valid,
  input  logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry,
  input  logic                                     alloc_hit_next,
  output logic [1:0]                               credit_return,
  output logic                                     busy,
  output logic                                     clear_done,
  input  logic                                     ro_read,
  input  logic [WORD_BITS-1:0]                     ro_addr,
  input  logic                                     ro_active_next,
  output logic [63:0]                              ro_word,
  output logic [3:0]                               parity_errors
);

  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                          gate_enable;
  logic                          gated_clk;

  logic                          lane_hit;
  logic [2:0]                    slot_count;
  logic [LANES-1:0][BIN_BITS:0]  slot_entry;

  logic [QUEUE_COUNT_BITS-1:0]   queue_count;
  logic [BIN_BITS:0]             queue_head;
  logic [BIN_BITS:0]             queue_second;
  logic [1:0]                    pop_count;

  logic                          merge_valid;
  logic [WORD_BITS-1:0]          merge_addr;
  logic [7:0][2:0]               merge_delta;

  logic                          sample_valid;
  logic                          update_active;
  logic                          next_busy;
  logic                          work_next;

  logic [1:0]                    bank_rd_en;
  logic [5:0]                    bank_rd_addr;
  logic [1:0][63:0]              bank_rd_data;
  logic [1:0]                    bank_wr_en;
  logic [5:0]                    bank_wr_addr;
  logic [63:0]                   bank_wr_data;

  // Crossbar register
  channel_crossbar #(
    .CHANNEL (CHANNEL)
  ) u_crossbar (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_entry (lane_entry),
    .lane_hit   (lane_hit),
    .slot_count (slot_count),
    .slot_entry (slot_entry)
  );

  // Queue and merge stage
  channel_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push_count (slot_count),
    .push_entry (slot_entry),
    .pop_count  (pop_count),
    .count      (queue_count),
    .head       (queue_head),
    .second     (queue_second)
  );

  channel_merge #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_merge (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .count         (queue_count),
    .head          (queue_head),
    .second        (queue_second),
    .pop_count     (pop_count),
    .merge_valid   (merge_valid),
    .merge_addr    (merge_addr),
    .merge_delta   (merge_delta),
    .credit_return (credit_return)
  );

  // Read-modify-write loop, clear sweep and read-out path
  channel_update u_update (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .merge_valid   (merge_valid),
    .merge_addr    (merge_addr),
    .merge_delta   (merge_delta),
    .ro_read       (ro_read),
    .ro_addr       (ro_addr),
    .ro_word       (ro_word),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .parity_errors (parity_errors),
    .clear_done    (clear_done),
    .sample_valid  (sample_valid),
    .active        (update_active)
  );

  // Histogram macros, bank b for word addresses with bit 6 = b
  hist_sram_64x64 u_bank0 (
    .clk     (gated_clk),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data)
  );

  hist_sram_64x64 u_bank1 (
    .clk     (gated_clk),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data)
  );

  // Report updates ahead of the new word register
  assign next_busy = lane_hit || (slot_count != 3'd0) || (queue_count != '0) || merge_valid || sample_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= next_busy;
    end
  end

  // Open the gate for the next edge whenever work can reach the channel
  assign work_next = alloc_hit_next || next_busy || update_active || ro_read || ro_active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= work_next;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
