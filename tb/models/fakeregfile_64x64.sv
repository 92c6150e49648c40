// Two-port 64x64 register file, simulation model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ps;
  timeprecision 1ps;

  // A two-state simulator has no X, so undefined data is a pattern with bad parity in
  // every byte and in every 16-bit ring entry, which no checked read accepts.
`ifdef VERILATOR
  localparam logic [63:0] UNDEFINED = 64'h8301_8301_8301_8301;
`else
  localparam logic [63:0] UNDEFINED = {64{1'bx}};
`endif

  logic [63:0] memory [64];
  int          id;

  longint      read_time = -1;
  logic [5:0]  read_address;
  longint      write_time = -1;
  logic [5:0]  write_address;

  // Register with the log and start undefined
  initial begin
    id = sram_log_pkg::register_instance($sformatf("%m"));
    for (int a = 0; a < 64; a++)
      memory[a] = UNDEFINED;
  end

  // Read port: old data, undefined on a write to the same address at this edge
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $time;
      read_address = raddr_in;
      if (write_time == $time && write_address == raddr_in) begin
        rdata_out <= UNDEFINED;
        sram_log_pkg::collisions++;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port under the bit mask
  always @(posedge wclk) begin
    logic [63:0] written;
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      sram_log_pkg::log_write(id, int'(waddr_in), memory[waddr_in], written);
      memory[waddr_in] <= written;
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address == waddr_in) begin
        rdata_out <= UNDEFINED;
        sram_log_pkg::collisions++;
      end
    end
  end

  // Serve flip requests that name this instance
  int flips_seen = 0;

  always @(sram_log_pkg::flip_request) begin
    for (int i = flips_seen; i < sram_log_pkg::flip_pattern.size(); i++) begin
      if (sram_log_pkg::find_text(sram_log_pkg::instance_name[id], sram_log_pkg::flip_pattern[i]) >= 0) begin
        memory[sram_log_pkg::flip_address[i]][sram_log_pkg::flip_bit[i]] <=
          ~memory[sram_log_pkg::flip_address[i]][sram_log_pkg::flip_bit[i]];
        sram_log_pkg::flip_hits[i]++;
      end
    end
    flips_seen = sram_log_pkg::flip_pattern.size();
  end

endmodule
