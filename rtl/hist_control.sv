// Shot sequencing and drain barrier

module hist_control
  import wetzlar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     segment_grant,
  input  logic                     segment_marker,
  input  logic [WINDOW_BITS-1:0]   beat_window,
  input  logic [REQUEST_LANES-1:0] lane_valid,
  input  logic [CHANNELS-1:0]      busy,
  input  logic                     replay_idle,
  input  logic                     sweep_done,
  output logic                     run_enable,
  output logic                     replay_enable,
  output logic                     depart,
  output logic                     rule,
  output logic                     shots_soon,
  output logic [WINDOW_BITS-1:0]   lookup_window,
  output logic                     sweep_start
);

  // One flop per state, so each state's decode is a flop output
  logic                   state_run;
  logic                   state_depart;
  logic                   state_drain;
  logic                   state_sweep;
  logic [WINDOW_BITS-1:0] shot_window;
  logic [WINDOW_BITS-1:0] window_clamped;
  logic [WINDOW_BITS-1:0] offer_window;
  logic                   marker_granted;

  // Clamp the window sampled with the marker's beat
  always_comb begin
    if (beat_window < WINDOW_BITS'(WINDOW_MIN)) begin
      window_clamped = WINDOW_BITS'(WINDOW_MIN);
    end else if (beat_window > WINDOW_BITS'(WINDOW_MAX)) begin
      window_clamped = WINDOW_BITS'(WINDOW_MAX);
    end else begin
      window_clamped = beat_window;
    end
  end

  // Look up the marker's window while a segment waits, else the shot's window
  assign lookup_window = state_run ? window_clamped : shot_window;

  // Start the sweep once every earlier update and decrement is written
  assign sweep_start = state_drain && lane_valid == '0 && busy == '0 && replay_idle;

  assign run_enable = state_run;
  assign replay_enable = !state_sweep;
  assign depart = state_depart;
  assign rule = state_sweep && sweep_done;
  assign marker_granted = state_run && segment_grant && segment_marker;

  // A depart can come at the next edge only after a marker's grant, and a
  // rule only from drain or sweep, so the shot table's gate opens for these
  assign shots_soon = marker_granted || state_drain || state_sweep;

  // Run, move live for the window, drain, sweep, then run again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_run <= 1'b1;
      state_depart <= 1'b0;
      state_drain <= 1'b0;
      state_sweep <= 1'b0;
    end else begin
      state_run <= (state_run && !marker_granted) || rule;
      state_depart <= marker_granted;
      state_drain <= state_depart || (state_drain && !sweep_start);
      state_sweep <= (state_drain && sweep_start) || (state_sweep && !sweep_done);
    end
  end

  // Keep the marker's window one cycle after its grant. The lookup in the
  // depart cycle still reads the old value, but no move follows in drain.
  always_ff @(posedge clk) begin
    offer_window <= window_clamped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shot_window <= WINDOW_BITS'(WINDOW_DEFAULT);
    end else if (state_depart) begin
      shot_window <= offer_window;
    end
  end

endmodule
