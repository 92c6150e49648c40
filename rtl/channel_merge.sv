// Channel merge stage

module channel_merge
  import wetzlar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] count,
  input  logic [BIN_BITS:0]                head,
  input  logic [BIN_BITS:0]                second,
  output logic [1:0]                       pop_count,
  output logic                             merge_valid,
  output logic [WORD_BITS-1:0]             merge_addr,
  output logic [7:0][2:0]                  merge_delta,
  output logic [1:0]                       credit_return
);

  logic                 head_valid;
  logic                 pair;
  logic [7:0][2:0]      next_delta;

  // Take the second entry along when it addresses the same word
  assign head_valid = count != '0;
  assign pair = (count > 1) && (second[BIN_BITS-1:3] == head[BIN_BITS-1:3]);
  assign pop_count = pair ? 2'd2 : {1'b0, head_valid};

  // Sum the steps per byte. Bit 10 of an entry marks a decrement.
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [2:0] head_step;
      logic [2:0] second_step;
      head_step = '0;
      second_step = '0;
      if (head[2:0] == 3'(byte_index)) begin
        head_step = head[BIN_BITS] ? 3'b111 : 3'b001;
      end
      if (pair && second[2:0] == 3'(byte_index)) begin
        second_step = second[BIN_BITS] ? 3'b111 : 3'b001;
      end
      next_delta[byte_index] = head_step + second_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      merge_valid <= head_valid;
      credit_return <= pop_count;
    end
  end

  always_ff @(posedge clk) begin
    merge_addr <= head[BIN_BITS-1:3];
    merge_delta <= next_delta;
  end

endmodule
