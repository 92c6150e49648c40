// Scan shift through every chain

`timescale 1ps/1ps

module scan_shift_tb;

  parameter int CHAINS = 21;
  parameter int MAX_LENGTH = 1024;
  localparam int PERIOD = 10000;
  localparam int EXTRA = 96;
  localparam int MIN_COMPARES = 64;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic ev_ready;
  logic ro_valid;
  logic ro_last;
  logic [511:0] ro_data;
  logic ro_ready = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wetzlar_hist dut (.*);

  // Shift on clk and hold cfg_clk, because test_mode puts clk on the configuration domain
  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int compares [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + EXTRA];
  int longest = 0;

  // The macros' enables come from flops that hold the shifted pattern, so
  // unknown writes are expected and only noted by the macro model
  bit checking = 1'b0;
  int errors = 0;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count = 0;
    string line;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan_shift: ERROR no +lengths= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) != 3 || chain < 0 || chain >= CHAINS
          || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("scan_shift: ERROR cannot read '%s' in %s", line, path);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("scan_shift: ERROR %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
      $finish;
    end
  endtask

  initial begin
    int cycles;
    logic expected;

    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B);
    end
    cycles = longest + EXTRA;

    // Draw one random pattern a chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        pattern[chain][cycle] = state[chain][0];
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles with test_mode and scan_en high",
             CHAINS, longest, cycles);

    // Before the edge of each cycle, compare what left every chain and drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compares[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1)
              $display("scan_shift: chain %0d: scan_out is %b after %0d shifts, expected %b", chain,
                       scan_out[chain], cycle, expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 128 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", compares[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compares[chain] < MIN_COMPARES) begin
        errors++;
        $display("scan_shift: ERROR chain %0d does not shift its pattern through in exactly %0d cycles", chain,
                 length[chain]);
      end
    end
    if (errors == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule
