// Dropped event and parity error counters

module event_counters
  import wetzlar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            dropped_increment,
  input  logic [7:0][3:0]       channel_parity_errors,
  input  logic [2:0]            ring_parity_errors,
  input  logic                  config_rst_n,
  input  logic                  dropped_clear_toggle,
  input  logic                  parity_clear_toggle,
  output logic [COUNT_BITS-1:0] dropped_count,
  output logic [COUNT_BITS-1:0] parity_count
);

  logic [3:0][4:0]  pair_sum;
  logic [1:0][5:0]  quad_sum;
  logic [6:0]       channel_sum;
  logic [6:0]       parity_sum;

  logic [2:0]       dropped_step;
  logic [6:0]       parity_step;

  logic             dropped_toggle_seen;
  logic             parity_toggle_seen;
  logic             dropped_clear;
  logic             parity_clear;

  logic [COUNT_BITS:0]   dropped_total;
  logic [COUNT_BITS:0]   parity_total;
  logic [COUNT_BITS-1:0] dropped_next;
  logic [COUNT_BITS-1:0] parity_next;

  // Add the bad byte counts in a tree
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = {1'b0, channel_parity_errors[2 * pair]} + {1'b0, channel_parity_errors[2 * pair + 1]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] = {1'b0, pair_sum[2 * quad]} + {1'b0, pair_sum[2 * quad + 1]};
    end
  end

  assign channel_sum = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  assign parity_sum = channel_sum + {4'b0, ring_parity_errors};

  // Register the increments beside the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_step <= '0;
      parity_step <= '0;
    end else begin
      dropped_step <= dropped_increment;
      parity_step <= parity_sum;
    end
  end

  // Turn each clear toggle into a pulse. The seen copies follow the
  // toggles in and out of reset, and a configuration reset returns the
  // toggles to 0, so the pulses are ignored while that reset is low.
  always_ff @(posedge clk) begin
    dropped_toggle_seen <= dropped_clear_toggle;
    parity_toggle_seen <= parity_clear_toggle;
  end

  assign dropped_clear = (dropped_clear_toggle ^ dropped_toggle_seen) & config_rst_n;
  assign parity_clear = (parity_clear_toggle ^ parity_toggle_seen) & config_rst_n;

  // Saturate by ORing the carry out into every bit
  assign dropped_total = {1'b0, dropped_count} + (COUNT_BITS + 1)'(dropped_step);
  assign parity_total = {1'b0, parity_count} + (COUNT_BITS + 1)'(parity_step);
  assign dropped_next = dropped_total[COUNT_BITS-1:0] | {COUNT_BITS{dropped_total[COUNT_BITS]}};
  assign parity_next = parity_total[COUNT_BITS-1:0] | {COUNT_BITS{parity_total[COUNT_BITS]}};

  // Count, and restart from the increment on a clear

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_clear) begin
      dropped_count <= COUNT_BITS'(dropped_step);
    end else begin
      dropped_count <= dropped_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else if (parity_clear) begin
      parity_count <= COUNT_BITS'(parity_step);
    end else begin
      parity_count <= parity_next;
    end
  end

endmodule
