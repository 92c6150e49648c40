// Four-state register file model for Icarus

`ifndef BENCH_TOP
`define BENCH_TOP xcheck_tb
`endif

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  integer word;
  reg noted = 1'b0;
  reg reported = 1'b0;

  // Return X for a read of the word written at the same edge
  always @(posedge rclk) begin
    if (ren_in === 1'bx || ren_in === 1'bz) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Spoil what an unknown write may have changed. Before the synchronized
  // reset has acted this is expected, because the macros are cleared after
  // reset, so only a later one is an error.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && wen_in !== 1'b1) begin
      if (`BENCH_TOP.checking && !reported) begin
        $display("xcheck: ERROR %m write enable unknown at %0t ps", $time);
        reported = 1'b1;
      end else if (!`BENCH_TOP.checking && !noted) begin
        $display("xcheck: note %m write enable unknown at %0t ps, before the check starts", $time);
        noted = 1'b1;
      end
      for (word = 0; word < 64; word = word + 1) begin
        if (^waddr_in === 1'bx || waddr_in == word) begin
          memory[word] <= memory[word] ^ (wmask_in & {64{1'bx}});
        end
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
