// Wetzlar-HIST histogram unit

module wetzlar_hist
  import wetzlar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 10,
  parameter int SCAN_CHAINS = 22
) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   ev_valid,
  input  logic [63:0]            ev_data,
  output logic                   ev_ready,

  output logic                   ro_valid,
  output logic                   ro_last,
  output logic [511:0]           ro_data,
  input  logic                   ro_ready,

  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [7:0]             s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                          cfg_domain_clk;
  logic                          core_rst_n;
  logic                          cfg_domain_rst_n;

  logic [WINDOW_BITS-1:0]        window;
  logic [REQUEST_LANES-1:0]      lane_valid;
  logic [REQUEST_LANES-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [CHANNELS-1:0]           alloc_hit_next;
  logic [CHANNELS-1:0][1:0]      credit_return;
  logic [CHANNELS-1:0]           busy;
  logic [CHANNELS-1:0]           clear_done;
  logic                          sweep_start;
  logic                          sweep_done;
  logic [2:0]                    dropped_increment;
  logic [2:0]                    ring_parity_errors;

  logic                          ro_read;
  logic [WORD_BITS-1:0]          ro_addr;
  logic                          ro_active_next;
  logic [CHANNELS-1:0][63:0]     ro_word;
  logic [CHANNELS-1:0][3:0]      channel_parity_errors;

  logic                          dropped_clear_toggle;
  logic                          parity_clear_toggle;
  logic [COUNT_BITS-1:0]         dropped_count;
  logic [COUNT_BITS-1:0]         parity_count;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Clocks and resets
  clock_mux u_clk_mux (
    .func_clk  (cfg_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (cfg_domain_clk)
  );

  reset_sync u_core_rst_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk         (cfg_domain_clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (cfg_domain_rst_n)
  );

  // Event input, ring, allocator and control
  event_frontend #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_frontend (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ev_valid           (ev_valid),
    .ev_data            (ev_data),
    .ev_ready           (ev_ready),
    .window             (window),
    .lane_valid         (lane_valid),
    .lane_entry         (lane_entry),
    .alloc_hit_next     (alloc_hit_next),
    .credit_return      (credit_return),
    .busy               (busy),
    .clear_done         (clear_done),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .dropped_increment  (dropped_increment),
    .ring_parity_errors (ring_parity_errors)
  );

  // Channel pipelines
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    hist_channel #(
      .CHANNEL     (c),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_chan (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .lane_valid     (lane_valid),
      .lane_entry     (lane_entry),
      .alloc_hit_next (alloc_hit_next[c]),
      .credit_return  (credit_return[c]),
      .busy           (busy[c]),
      .clear_done     (clear_done[c]),
      .ro_read        (ro_read),
      .ro_addr        (ro_addr),
      .ro_active_next (ro_active_next),
      .ro_word        (ro_word[c]),
      .parity_errors  (channel_parity_errors[c])
    );
  end

  // East read-out
  readout u_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .ro_read        (ro_read),
    .ro_addr        (ro_addr),
    .ro_active_next (ro_active_next),
    .ro_word        (ro_word),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_data        (ro_data),
    .ro_ready       (ro_ready)
  );

  // Counts
  event_counters u_counters (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .dropped_increment     (dropped_increment),
    .channel_parity_errors (channel_parity_errors),
    .ring_parity_errors    (ring_parity_errors),
    .config_rst_n          (cfg_domain_rst_n),
    .dropped_clear_toggle  (dropped_clear_toggle),
    .parity_clear_toggle   (parity_clear_toggle),
    .dropped_count         (dropped_count),
    .parity_count          (parity_count)
  );

  // Configuration registers
  axi_regs u_axi (
    .cfg_clk              (cfg_domain_clk),
    .cfg_rst_n            (cfg_domain_rst_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .window               (window),
    .dropped_clear_toggle (dropped_clear_toggle),
    .parity_clear_toggle  (parity_clear_toggle),
    .dropped_count        (dropped_count),
    .parity_count         (parity_count)
  );

endmodule
