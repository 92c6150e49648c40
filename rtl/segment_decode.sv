// Beat segment decode

module segment_decode
  import wetzlar_pkg::*;
(
  input  logic [63:0]               beat_data,
  input  logic [1:0]                start,
  output logic [3:0]                photons,
  output logic [4:0]                count_is,
  output logic [CHANNELS-1:0][4:1]  demand_ge,
  output logic                      marker,
  output logic                      last,
  output logic [1:0]                next_start
);

  logic [3:0]               in_segment;
  logic [3:0]               segment_end;
  logic [2:0]               count;
  logic [CHANNELS-1:0][2:0] demand;

  // Take the lanes from start up to the first shot end
  always_comb begin
    logic closed;
    closed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      in_segment[i] = (2'(i) >= start) && !closed;
      segment_end[i] = in_segment[i] && beat_data[16*i+14];
      closed = closed || segment_end[i];
      photons[i] = in_segment[i] && beat_data[16*i+15];
    end
  end

  assign marker = |segment_end;
  assign last = !(|segment_end[2:0]);
  assign next_start = segment_end[0] ? 2'd1 : segment_end[1] ? 2'd2 : 2'd3;

  // Count photons, one-hot, and per channel as a thermometer
  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      count = count + 3'(photons[i]);
    end
    for (int n = 0; n <= 4; n++) begin
      count_is[n] = count == 3'(n);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      demand[c] = '0;
      for (int i = 0; i < 4; i++) begin
        demand[c] = demand[c] + 3'(photons[i] && beat_data[16*i+10 +: 3] == 3'(c));
      end
      for (int v = 1; v <= 4; v++) begin
        demand_ge[c][v] = demand[c] >= 3'(v);
      end
    end
  end

endmodule
