// Event input, allocator, event ring and control

module event_frontend
  import wetzlar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     ev_valid,
  input  logic [63:0]                              ev_data,
  output logic                                     ev_ready,
  input  logic [WINDOW_BITS-1:0]                   window,
  output logic [REQUEST_LANES-1:0]                 lane_valid,
  output logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry,
  output logic [CHANNELS-1:0]                      alloc_hit_next,
  input  logic [CHANNELS-1:0][1:0]                 credit_return,
  input  logic [CHANNELS-1:0]                      busy,
  input  logic [CHANNELS-1:0]                      clear_done,
  output logic                                     sweep_start,
  input  logic                                     sweep_done,
  output logic [2:0]                               dropped_increment,
  output logic [2:0]                               ring_parity_errors
);

  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic [WINDOW_BITS-1:0] beat_window;
  logic                   beat_done;
  logic                   beat_soon;
  logic [3:0]             segment_photons;
  logic [4:0]             photons_are;
  logic [CHANNELS-1:0][4:1] demand_ge;
  logic                   segment_marker;
  logic                   segment_last;

  logic                   run_enable;
  logic                   replay_enable;
  logic                   depart;
  logic                   rule;
  logic                   shots_soon;
  logic [WINDOW_BITS-1:0] lookup_window;

  logic [4:0]             live_room;
  logic [4:0]             free_room;
  logic [4:0]             departing;
  logic [3:0]             tail_at;
  logic                   replay_ready;
  logic [3:0][13:0]       replay_word;
  logic [4:1][CHANNELS-1:0][4:1] replay_ge;
  logic                   replay_idle;

  logic                   segment_grant;
  logic [4:0]             photon_is;
  logic [4:0]             evict_is;
  logic                   replay_grant;
  logic [4:0]             replay_count_is;

  // Port register and FIFO
  event_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .ev_data     (ev_data),
    .ev_ready    (ev_ready),
    .window      (window),
    .clear_done      (clear_done),
    .segment_grant   (segment_grant),
    .beat_done       (beat_done),
    .redecode        (!run_enable),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_window     (beat_window),
    .segment_photons (segment_photons),
    .photons_are     (photons_are),
    .demand_ge       (demand_ge),
    .segment_marker  (segment_marker),
    .segment_last    (segment_last),
    .beat_soon       (beat_soon)
  );

  // Allocator and allocation register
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
    .replay_ge         (replay_ge),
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

  // Ring writer, replay and shot table
  event_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .segment_grant   (segment_grant),
    .photon_is       (photon_is),
    .evict_is        (evict_is),
    .replay_grant    (replay_grant),
    .replay_count_is (replay_count_is),
    .lane_photons    (lane_valid[3:0]),
    .lane_entry      (lane_entry[3:0]),
    .depart          (depart),
    .rule            (rule),
    .shots_soon      (shots_soon),
    .lookup_window   (lookup_window),
    .beat_soon       (beat_soon),
    .live_room       (live_room),
    .free_room       (free_room),
    .departing       (departing),
    .tail_at         (tail_at),
    .replay_ready    (replay_ready),
    .replay_word     (replay_word),
    .replay_ge      (replay_ge),
    .replay_idle     (replay_idle)
  );

  // Shot sequencing and barrier
  hist_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .segment_grant  (segment_grant),
    .segment_marker (segment_marker),
    .beat_window    (beat_window),
    .lane_valid     (lane_valid),
    .busy           (busy),
    .replay_idle    (replay_idle),
    .sweep_done     (sweep_done),
    .run_enable     (run_enable),
    .replay_enable  (replay_enable),
    .depart         (depart),
    .rule           (rule),
    .shots_soon     (shots_soon),
    .lookup_window  (lookup_window),
    .sweep_start    (sweep_start)
  );

endmodule
