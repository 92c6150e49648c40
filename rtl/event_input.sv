// Input port, FIFO and offer register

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
  input  logic                     segment_grant,
  input  logic                     beat_done,
  input  logic                     redecode,
  output logic                     beat_valid,
  output logic [63:0]              beat_data,
  output logic [WINDOW_BITS-1:0]   beat_window,
  output logic [3:0]               segment_photons,
  output logic [4:0]               photons_are,
  output logic [CHANNELS-1:0][4:1] demand_ge,
  output logic                     segment_marker,
  output logic                     segment_last,
  output logic                     beat_soon
);

  // Beats waiting behind the offer register, port register included
  localparam int FIFO_DEPTH = 9;
  localparam int WAITING_MAX = FIFO_DEPTH - 1;
  localparam int BEAT_BITS = WINDOW_BITS + 64;
  localparam int FILL_BITS = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic [3:0]               photons;
    logic [4:0]               count_is;
    logic [CHANNELS-1:0][4:1] demand_ge;
    logic                     marker;
    logic                     last;
    logic [1:0]               next_start;
  } segment_t;

  logic                     ready_reg;
  logic                     accept;
  logic                     port_valid;
  logic                     port_taken;
  logic                     port_waiting;
  logic [BEAT_BITS-1:0]     port_beat;
  logic [FILL_BITS-1:0]     fifo_count;
  logic [BEAT_BITS-1:0]     first_beat;
  logic [BEAT_BITS-1:0]     second_beat;
  logic                     pop;
  logic                     stored;
  logic                     queued;
  logic [BEAT_BITS-1:0]     queued_beat;
  logic                     offer_free;
  logic                     offer_loads;
  logic [FILL_BITS-1:0]     waiting;
  logic                     room_kept;
  logic                     room_taken;

  logic [BEAT_BITS-1:0]     offer_beat;
  logic [1:0]               offer_start;
  segment_t                 offer;
  segment_t                 arriving;
  segment_t                 dequeued;
  segment_t                 continued;

  assign ev_ready = ready_reg & rst_n;
  assign accept = ev_valid & ev_ready;

  // Decode the first segment of an arriving beat
  segment_decode u_arriving_decode (
    .beat_data  (ev_data),
    .start      (2'd0),
    .photons    (arriving.photons),
    .count_is   (arriving.count_is),
    .demand_ge  (arriving.demand_ge),
    .marker     (arriving.marker),
    .last       (arriving.last),
    .next_start (arriving.next_start)
  );

  // Port register on the free-running clock. A beat that the offer register
  // takes at the same edge is marked as taken, else it is stored next.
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
    end
  end

  assign port_waiting = port_valid & !port_taken;

  // The FIFO moves one cycle behind the offer register. The pop of a beat
  // taken at the last edge is still pending, so the oldest waiting beat is
  // then the second entry.
  event_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .port_valid  (port_valid),
    .push        (port_waiting),
    .pop         (pop),
    .port_beat   (port_beat),
    .first_beat  (first_beat),
    .second_beat (second_beat),
    .count       (fifo_count)
  );

  // Find the oldest waiting beat
  assign stored = (fifo_count != '0) && !(fifo_count == FILL_BITS'(1) && pop);
  assign queued = stored || port_waiting;
  assign queued_beat = !stored ? port_beat : pop ? second_beat : first_beat;

  segment_decode u_queued_decode (
    .beat_data  (queued_beat[63:0]),
    .start      (2'd0),
    .photons    (dequeued.photons),
    .count_is   (dequeued.count_is),
    .demand_ge  (dequeued.demand_ge),
    .marker     (dequeued.marker),
    .last       (dequeued.last),
    .next_start (dequeued.next_start)
  );

  // Decode the next segment of the offered beat while control waits at its
  // shot end. A segment that does not end the beat ends at a marker, so the
  // allocator grants nothing until this decode is registered.
  segment_decode u_continued_decode (
    .beat_data  (offer_beat[63:0]),
    .start      (offer_start),
    .photons    (continued.photons),
    .count_is   (continued.count_is),
    .demand_ge  (continued.demand_ge),
    .marker     (continued.marker),
    .last       (continued.last),
    .next_start (continued.next_start)
  );

  // Load the offer register with the oldest beat once its beat is done
  assign offer_free = !beat_valid || beat_done;
  assign offer_loads = offer_free && (queued || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      offer_start <= '0;
      pop <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      if (offer_free) begin
        beat_valid <= queued || accept;
        offer_start <= '0;
      end else if (segment_grant) begin
        offer_start <= offer.next_start;
      end
      pop <= offer_free && queued;
      port_taken <= offer_free && !queued && accept;
    end
  end

  // Load the data only with a beat, so that the idle bus does not toggle the
  // offer register and the allocator's lanes behind it. Clear it in reset,
  // since it may otherwise hold its power-up value until the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_beat <= '0;
      offer <= '0;
    end else if (offer_loads) begin
      offer_beat <= queued ? queued_beat : {window, ev_data};
      offer <= queued ? dequeued : arriving;
    end else if (!offer_free && redecode) begin
      offer <= continued;
    end
  end

  assign beat_data = offer_beat[63:0];
  assign beat_window = offer_beat[BEAT_BITS-1:64];
  assign segment_photons = offer.photons;
  assign photons_are = offer.count_is;
  assign demand_ge = offer.demand_ge;
  assign segment_marker = offer.marker;
  assign segment_last = offer.last;

  // Count the waiting beats and keep room for one more accepted at the next
  // edge. A stored beat that is already taken still fills its entry, so one
  // entry is kept for it.
  assign waiting = fifo_count - FILL_BITS'(pop) + FILL_BITS'(port_waiting) + FILL_BITS'(accept);
  assign room_kept = waiting < FILL_BITS'(WAITING_MAX);
  assign room_taken = waiting <= FILL_BITS'(WAITING_MAX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (&clear_done) && (offer_loads ? room_taken : room_kept);
    end
  end

  // Open the ring gate a cycle ahead of any grant. A beat that arrives now
  // can be granted at the edge after next, together with a replay whose tail
  // word and counts sit behind the gate, so it counts as well.
  assign beat_soon = accept | port_valid | beat_valid | (fifo_count != '0);

endmodule
