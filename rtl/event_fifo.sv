// Input beat FIFO

module event_fifo
  import wetzlar_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ev_valid,
  input  logic                       port_valid,
  input  logic                       push,
  input  logic                       pop,
  input  logic [WINDOW_BITS+63:0]    port_beat,
  input  logic                       redecode,
  input  logic [1:0]                 segment_start,
  output logic [WINDOW_BITS+63:0]    head_beat,
  output logic [3:0]                 head_photons,
  output logic [4:0]                 head_count_is,
  output logic [CHANNELS-1:0][4:1]   head_demand_ge,
  output logic                       head_marker,
  output logic                       head_last,
  output logic [1:0]                 head_next_start,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BEAT_BITS = WINDOW_BITS + 64;
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    gate_enable;
  logic                    gated_clk;
  logic [FILL_BITS-1:0]    count_up;
  logic [FILL_BITS-1:0]    count_down;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic                    head_load;
  logic                    head_arrives;
  logic                    keep_head;
  logic [BEAT_BITS-1:0]    head_next;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry;

  logic [63:0]             decode_beat;
  logic [1:0]              decode_start;
  logic [3:0]              next_photons;
  logic [4:0]              next_count_is;
  logic [CHANNELS-1:0][4:1] next_demand_ge;
  logic                    next_marker;
  logic                    next_last;
  logic [1:0]              next_next_start;

  // Open the gate for every edge that can store or give a beat. A beat stored
  // at the next edge is accepted at this edge, so ev_valid is sampled here like
  // the port register. The port register term covers the first pop after a
  // beat enters an empty FIFO.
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

  // Count beats and move the pointers
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= ({FILL_BITS{push && !pop}} & count_up)
               | ({FILL_BITS{pop && !push}} & count_down)
               | ({FILL_BITS{push == pop}} & count);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Write the port beat at the write pointer whether or not it is kept, so
  // the storage never waits for the allocator's decision
  always_ff @(posedge gated_clk) begin
    if (port_valid) begin
      entry[write_pointer] <= port_beat;
    end
  end

  // Keep a copy of the oldest beat in the head register
  assign second_pointer = read_pointer + 1'b1;
  assign head_arrives = count == '0 && port_valid;
  assign head_load = pop || head_arrives;
  assign head_next = (count > FILL_BITS'(1)) ? entry[second_pointer] : port_beat;

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_beat <= head_next;
    end
  end

  // Decode the head's segment: the first segment of a new head, or the
  // head's next segment while the allocator waits at a shot end. No beat is
  // popped while it waits, so the choice never depends on this cycle's grant.
  assign keep_head = redecode && !head_arrives;
  assign decode_beat = keep_head ? head_beat[63:0] : head_next[63:0];
  assign decode_start = keep_head ? segment_start : 2'd0;

  segment_decode u_decode (
    .beat_data  (decode_beat),
    .start      (decode_start),
    .photons    (next_photons),
    .count_is   (next_count_is),
    .demand_ge  (next_demand_ge),
    .marker     (next_marker),
    .last       (next_last),
    .next_start (next_next_start)
  );

  always_ff @(posedge gated_clk) begin
    if (head_load || redecode) begin
      head_photons <= next_photons;
      head_count_is <= next_count_is;
      head_demand_ge <= next_demand_ge;
      head_marker <= next_marker;
      head_last <= next_last;
      head_next_start <= next_next_start;
    end
  end

endmodule
