// Input port register and beat select

module event_input
  import wetzlar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     ev_valid,
  input  logic [63:0]              ev_data,
  output logic                     ev_ready,
  input  logic [WINDOW_BITS-1:0]   window,
  input  logic [CHANNELS-1:0]      clear_done,

  // Segment at the allocator
  input  logic                     beat_done,
  input  logic                     redecode,
  input  logic [1:0]               segment_start,
  output logic                     beat_valid,
  output logic [63:0]              beat_data,
  output logic [WINDOW_BITS-1:0]   beat_window,
  output logic [3:0]               segment_photons,
  output logic [4:0]               photons_are,
  output logic [CHANNELS-1:0][4:1] demand_ge,
  output logic                     segment_marker,
  output logic                     segment_last,
  output logic [1:0]               next_start,
  output logic                     beat_soon
);

  localparam int FIFO_DEPTH = 8;
  localparam int BEAT_BITS = WINDOW_BITS + 64;
  localparam int FILL_BITS = $clog2(FIFO_DEPTH + 1);

  logic                     ready_reg;
  logic                     accept;
  logic                     port_valid;
  logic [BEAT_BITS-1:0]     port_beat;
  logic [FILL_BITS-1:0]     fifo_count;
  logic                     from_fifo;
  logic                     push;
  logic                     pop;
  logic [FILL_BITS:0]       count_hold;
  logic [FILL_BITS:0]       count_done;
  logic                     room_hold;
  logic                     room_done;

  logic [3:0]               in_photons;
  logic [4:0]               in_count_is;
  logic [CHANNELS-1:0][4:1] in_demand_ge;
  logic                     in_marker;
  logic                     in_last;
  logic [1:0]               in_next_start;

  logic [3:0]               port_photons;
  logic [4:0]               port_count_is;
  logic [CHANNELS-1:0][4:1] port_demand_ge;
  logic                     port_marker;
  logic                     port_last;
  logic [1:0]               port_next_start;

  logic [BEAT_BITS-1:0]     head_beat;
  logic [3:0]               head_photons;
  logic [4:0]               head_count_is;
  logic [CHANNELS-1:0][4:1] head_demand_ge;
  logic                     head_marker;
  logic                     head_last;
  logic [1:0]               head_next_start;

  assign ev_ready = ready_reg & rst_n;
  assign accept = ev_valid & ev_ready;

  // Decode the first segment on the way in
  segment_decode u_decode (
    .beat_data  (ev_data),
    .start      (2'd0),
    .photons    (in_photons),
    .count_is   (in_count_is),
    .demand_ge  (in_demand_ge),
    .marker     (in_marker),
    .last       (in_last),
    .next_start (in_next_start)
  );

  // Port register on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_beat <= {window, ev_data};
      port_photons <= in_photons;
      port_count_is <= in_count_is;
      port_demand_ge <= in_demand_ge;
      port_marker <= in_marker;
      port_last <= in_last;
      port_next_start <= in_next_start;
    end
  end

  // Store the port beat unless the allocator finishes it straight away
  assign from_fifo = fifo_count != '0;
  assign pop = from_fifo & beat_done;
  assign push = port_valid & (from_fifo | !beat_done);

  event_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ev_valid        (ev_valid),
    .port_valid      (port_valid),
    .push            (push),
    .pop             (pop),
    .port_beat       (port_beat),
    .redecode        (redecode),
    .segment_start   (segment_start),
    .head_beat       (head_beat),
    .head_photons    (head_photons),
    .head_count_is   (head_count_is),
    .head_demand_ge  (head_demand_ge),
    .head_marker     (head_marker),
    .head_last       (head_last),
    .head_next_start (head_next_start),
    .count           (fifo_count)
  );

  // Offer the FIFO head, else the port register
  assign beat_valid = from_fifo | port_valid;
  assign {beat_window, beat_data} = from_fifo ? head_beat : port_beat;
  assign segment_photons = from_fifo ? head_photons : port_photons;
  assign photons_are = from_fifo ? head_count_is : port_count_is;
  assign demand_ge = from_fifo ? head_demand_ge : port_demand_ge;
  assign segment_marker = from_fifo ? head_marker : port_marker;
  assign segment_last = from_fifo ? head_last : port_last;
  assign next_start = from_fifo ? head_next_start : port_next_start;

  // Keep room for the port beat and one more accepted at the next edge
  assign count_hold = {1'b0, fifo_count} + (FILL_BITS + 1)'(port_valid) + (FILL_BITS + 1)'(accept);
  assign count_done = from_fifo ? count_hold - 1'b1 : (FILL_BITS + 1)'(accept);
  assign room_hold = count_hold <= (FILL_BITS + 1)'(FIFO_DEPTH - 1);
  assign room_done = count_done <= (FILL_BITS + 1)'(FIFO_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (&clear_done) & (beat_done ? room_done : room_hold);
    end
  end

  // Tell the ring gate that a beat can reach the allocator
  assign beat_soon = accept | port_valid | from_fifo;

endmodule
