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

  logic [3:0] in_segment;
  logic [3:0] segment_end;
  logic [4:1] count_ge;

  // Thresholds of the number of bits set, without adders
  function automatic logic [4:1] at_least(logic [3:0] bits);
    logic [4:1] ge;
    ge[1] = |bits;
    ge[2] = (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3]))
            || (bits[2] && bits[3]);
    ge[3] = (bits[0] && bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3] && (bits[0] || bits[1]));
    ge[4] = &bits;
    return ge;
  endfunction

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
  assign count_ge = at_least(photons);

  always_comb begin
    count_is[0] = !count_ge[1];
    for (int n = 1; n <= 4; n++) begin
      count_is[n] = count_ge[n] && (n == 4 || !count_ge[(n < 4) ? n + 1 : n]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [3:0] named;
      for (int i = 0; i < 4; i++) begin
        named[i] = photons[i] && beat_data[16*i+10 +: 3] == 3'(c);
      end
      demand_ge[c] = at_least(named);
    end
  end

endmodule
