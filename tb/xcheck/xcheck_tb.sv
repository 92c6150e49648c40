// Four-state check of the control outputs after reset

`timescale 1ps/1ps

module xcheck_tb;

  parameter int CHAINS = 21;
  localparam int PERIOD = 943;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_TIMEOUT = 400;
  localparam int DROP_BEATS = 264;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic ev_ready;
  logic ro_valid;
  logic ro_last;
  logic [511:0] ro_data;
  logic ro_ready = 1'b1;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wetzlar_hist dut (.*);

  // Generate both clocks from one time base, rising edges aligned
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD) cfg_clk = ~cfg_clk;

  // Control outputs, in the order of the report
  localparam int OUTPUTS = 9;
  wire [OUTPUTS-1:0] controls = {irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                                 ro_last, ro_valid, ev_ready};

  function automatic string name_of(int index);
    case (index)
      0: return "ev_ready";
      1: return "ro_valid";
      2: return "ro_last";
      3: return "s_axi_awready";
      4: return "s_axi_wready";
      5: return "s_axi_bvalid";
      6: return "s_axi_arready";
      7: return "s_axi_rvalid";
      default: return "irq";
    endcase
  endfunction
  int readouts = 0;
  int beats = 0;
  int errors = 0;
  int checks = 0;
  int unknown_edges = 0;
  bit checking = 1'b0;
  string phase = "reset";
  longint first_unknown [OUTPUTS];
  longint last_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  int unknown_count [OUTPUTS];

  function automatic void error(string message);
    errors++;
    $display("xcheck: ERROR %s", message);
  endfunction

  // Count completed transfers, so that the run is seen to exercise the outputs
  always @(posedge clk) begin
    if (ro_valid === 1'b1 && ro_ready === 1'b1 && ro_last === 1'b1)
      readouts++;
    if (ev_valid === 1'b1 && ev_ready === 1'b1)
      beats++;
  end

  // Check every control output between core edges
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(controls)) begin
        unknown_edges++;
        for (int i = 0; i < OUTPUTS; i++) begin
          if ($isunknown(controls[i])) begin
            if (unknown_count[i] == 0) begin
              first_unknown[i] = $time;
              first_phase[i] = phase;
              $display("xcheck: %s is %b at %0t ps (%s)", name_of(i), controls[i], $time, phase);
            end
            unknown_count[i]++;
            last_unknown[i] = $time;
          end
        end
      end
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge cfg_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < 20);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (cycles >= 20) begin
      error($sformatf("write of 0x%02h not taken (awready=%b wready=%b)", address, s_axi_awready, s_axi_wready));
      return;
    end
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axi_bvalid !== 1'b1 && cycles < 20);
    if (cycles >= 20)
      error($sformatf("write of 0x%02h got no response (bvalid=%b)", address, s_axi_bvalid));
    else
      $display("xcheck: wrote 0x%08h to 0x%02h at %0t ps, bresp %b", data, address, $time, s_axi_bresp);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int cycles = 0;
    data = 'x;
    @(posedge cfg_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 20);
    s_axi_arvalid <= 1'b0;
    if (cycles >= 20) begin
      error($sformatf("read of 0x%02h not taken (arready=%b)", address, s_axi_arready));
      return;
    end
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < 20);
    if (cycles >= 20) begin
      error($sformatf("read of 0x%02h got no response (rvalid=%b)", address, s_axi_rvalid));
      return;
    end
    data = s_axi_rdata;
    $display("xcheck: read 0x%02h = %b at %0t ps, rresp %b", address, data, $time, s_axi_rresp);
  endtask

  function automatic logic [15:0] photon(int channel, int bin);
    return {3'b100, 3'(channel), 10'(bin)};
  endfunction

  task automatic send_beat(input logic [63:0] data);
    int cycles = 0;
    @(posedge clk);
    ev_valid <= 1'b1;
    ev_data <= data;
    do begin
      @(posedge clk);
      cycles++;
    end while (ev_ready !== 1'b1 && cycles < 200);
    ev_valid <= 1'b0;
    if (cycles >= 200)
      error($sformatf("beat 0x%016h not taken (ev_ready=%b)", data, ev_ready));
  endtask

  task automatic read_status(input string label);
    logic [31:0] value;
    axi_read(8'h08, value);
    $display("xcheck: %s: IRQ_STATUS %b, irq %b", label, value[1:0], irq);
    axi_read(8'h0C, value);
    $display("xcheck: %s: DROPPED %b", label, value);
    axi_read(8'h10, value);
    $display("xcheck: %s: PARITY_ERRORS %b", label, value);
  endtask

  // Report every output that was unknown, and stop
  task automatic finish_run();
    if (checks == 0)
      error("no check was made");
    if (readouts < 4)
      error($sformatf("only %0d read-outs completed, expected 4", readouts));
    $display("xcheck: %0d beats accepted, %0d read-outs completed", beats, readouts);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0)
        error($sformatf("%s unknown at %0d of %0d edges, first at %0t ps (%s), last at %0t ps",
                        name_of(i), unknown_count[i], checks, first_unknown[i], first_phase[i], last_unknown[i]));
    end
    $display("xcheck: %0d edges checked, %0d with an unknown control output", checks, unknown_edges);
    if (errors == 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL");
    $finish;
  endtask

  initial begin
    logic [31:0] value;
    int cycles;

    // Hold both resets for eight configuration cycles, twice the minimum of
    // either, and release them between edges, since they are asynchronous
    $display("xcheck: both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // Start checking once the core synchronizer passes the release, two clk
    // edges later. The configuration synchronizer is slower, and its reset
    // holds the AXI outputs low meanwhile.
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    phase = "after reset";
    $display("xcheck: checking control outputs from %0t ps", $time);

    // Wait for the histogram clear
    phase = "histogram clear";
    cycles = 0;
    while (ev_ready !== 1'b1 && cycles < CLEAR_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (ev_ready !== 1'b1) begin
      error($sformatf("ev_ready is %b %0d cycles after reset", ev_ready, CLEAR_TIMEOUT));
      finish_run();
    end
    $display("xcheck: ev_ready high at %0t ps", $time);

    // Run two shots, with a read-out each
    phase = "events";
    send_beat({16'h0000, 16'h4000, photon(3, 17), photon(0, 5)});
    repeat (200) @(posedge clk);
    read_status("before IRQ_ENABLE");

    // Enable both interrupts with the counts as reset left them
    phase = "after IRQ_ENABLE";
    axi_write(8'h04, 32'h3);
    axi_write(8'h00, 32'd2);
    send_beat({16'h4000, 16'h0000, 16'h0000, photon(7, 1000)});
    repeat (200) @(posedge clk);
    read_status("after IRQ_ENABLE");

    // Overfill the window, so that DROPPED counts and its interrupt is raised
    phase = "dropped events";
    for (int beat = 0; beat < DROP_BEATS; beat++)
      send_beat({photon(beat % 8, beat), photon((beat + 1) % 8, beat + 1), photon((beat + 2) % 8, beat + 2),
                 photon((beat + 3) % 8, beat + 3)});
    send_beat({16'h4000, 16'h0000, 16'h0000, 16'h0000});
    repeat (300) @(posedge clk);
    read_status("after the dropped events");

    // Clear both counts and look again
    phase = "after the count clears";
    axi_write(8'h0C, 32'h0);
    axi_write(8'h10, 32'h0);
    repeat (20) @(posedge clk);
    read_status("after the count clears");
    send_beat({16'h4000, photon(1, 100), photon(2, 200), photon(0, 300)});
    repeat (200) @(posedge clk);

    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * 20000);
    error("watchdog");
    finish_run();
  end

endmodule
