// Input beat FIFO

module event_fifo
  import wetzlar_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ev_valid,
  input  logic                       port_valid,
  input  logic                       push,
  input  logic                       pop,
  input  logic [WINDOW_BITS+63:0]    port_beat,
  output logic [WINDOW_BITS+63:0]    first_beat,
  output logic [WINDOW_BITS+63:0]    second_beat,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BEAT_BITS = WINDOW_BITS + 64;
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic                            gate_enable;
  logic                            gated_clk;
  logic [FILL_BITS-1:0]            write_index;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry;

  // Open the gate for every edge that can store or give a beat. A beat pushed
  // at the next edge was accepted at this edge or is in the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= ev_valid | port_valid | (count != '0);
    end
  end

  clock_gate u_fifo_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count the stored beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + FILL_BITS'(push) - FILL_BITS'(pop);
    end
  end

  // Shift towards entry 0 on a pop and write behind the last stored beat.
  // Push and pop are both registered, so no entry waits for the allocator.
  assign write_index = pop ? count - 1'b1 : count;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == FILL_BITS'(i)) begin
        entry[i] <= port_beat;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign first_beat = entry[0];
  assign second_beat = entry[1];

endmodule
