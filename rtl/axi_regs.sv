// AXI4-Lite slave and configuration registers

module axi_regs
  import wetzlar_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  // Only byte 0 of the data and bits 7:2 of the addresses are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,
  output logic [WINDOW_BITS-1:0] window,
  output logic                   dropped_clear_toggle,
  output logic                   parity_clear_toggle,
  input  logic [COUNT_BITS-1:0]  dropped_count,
  input  logic [COUNT_BITS-1:0]  parity_count
);

  localparam logic [5:0] WINDOW_INDEX = 6'h00;
  localparam logic [5:0] IRQ_ENABLE_INDEX = 6'h01;
  localparam logic [5:0] IRQ_STATUS_INDEX = 6'h02;
  localparam logic [5:0] DROPPED_INDEX = 6'h03;
  localparam logic [5:0] PARITY_ERRORS_INDEX = 6'h04;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                   write_accept;
  logic                   write_handshake;
  logic                   write_commit;
  logic                   write_response;
  logic                   write_idle;
  logic                   write_taken;
  logic [5:0]             write_index;
  logic [7:0]             write_byte;
  logic                   write_strobe;
  logic                   write_error;

  logic                   read_accept;
  logic                   read_handshake;
  logic                   read_commit;
  logic                   read_response;
  logic                   read_idle;
  logic                   read_taken;
  logic [5:0]             read_index;
  logic [31:0]            read_value;
  logic                   read_error;

  logic [1:0]             irq_enable;
  logic [1:0]             irq_status;
  logic [WINDOW_BITS-1:0] window_clamped;

  // Write channel. A master reset with this interface drops its valids
  // while the readies are still high, so the handshake checks them again.
  assign write_idle = !(write_accept | write_commit | write_response);
  assign write_handshake = write_accept & s_axi_awvalid & s_axi_wvalid;
  assign write_taken = write_handshake & cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_accept <= 1'b0;
      write_commit <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_accept <= write_idle & s_axi_awvalid & s_axi_wvalid;
      write_commit <= write_handshake;
      write_response <= write_commit | (write_response & !s_axi_bready);
    end
  end

  // Sample address and data while idle. The master holds them until the
  // handshake, so the copy taken when both valids are seen is the one
  // written.
  always_ff @(posedge cfg_clk) begin
    if (write_idle) begin
      write_index <= s_axi_awaddr[7:2];
      write_byte <= s_axi_wdata[7:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_taken) begin
      write_error <= write_index > PARITY_ERRORS_INDEX;
    end
  end

  assign s_axi_awready = write_accept & cfg_rst_n;
  assign s_axi_wready = write_accept & cfg_rst_n;
  assign s_axi_bvalid = write_response & cfg_rst_n;
  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  // Clamp the window to 2..64
  always_comb begin
    if (write_byte < 8'(WINDOW_MIN)) begin
      window_clamped = WINDOW_BITS'(WINDOW_MIN);
    end else if (write_byte > 8'(WINDOW_MAX)) begin
      window_clamped = WINDOW_BITS'(WINDOW_MAX);
    end else begin
      window_clamped = write_byte[WINDOW_BITS-1:0];
    end
  end

  // Write the registers at the handshake edge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      window <= WINDOW_BITS'(WINDOW_DEFAULT);
      irq_enable <= '0;
    end else if (write_handshake & write_strobe) begin
      if (write_index == WINDOW_INDEX) begin
        window <= window_clamped;
      end
      if (write_index == IRQ_ENABLE_INDEX) begin
        irq_enable <= write_byte[1:0];
      end
    end
  end

  // Flip the clear toggles. The core ignores them while this domain is in
  // reset, so their reset clears no count.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      dropped_clear_toggle <= 1'b0;
      parity_clear_toggle <= 1'b0;
    end else begin
      if (write_taken & (write_index == DROPPED_INDEX)) begin
        dropped_clear_toggle <= !dropped_clear_toggle;
      end
      if (write_taken & (write_index == PARITY_ERRORS_INDEX)) begin
        parity_clear_toggle <= !parity_clear_toggle;
      end
    end
  end

  // Read channel
  assign read_idle = !(read_accept | read_commit | read_response);
  assign read_handshake = read_accept & s_axi_arvalid;
  assign read_taken = read_handshake & cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_accept <= 1'b0;
      read_commit <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_accept <= read_idle & s_axi_arvalid;
      read_commit <= read_handshake;
      read_response <= read_commit | (read_response & !s_axi_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_idle) begin
      read_index <= s_axi_araddr[7:2];
    end
  end

  // Select the register to read
  assign irq_status = {parity_count != '0, dropped_count != '0};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_index)
      WINDOW_INDEX: read_value = 32'(window);
      IRQ_ENABLE_INDEX: read_value = 32'(irq_enable);
      IRQ_STATUS_INDEX: read_value = 32'(irq_status);
      DROPPED_INDEX: read_value = dropped_count;
      PARITY_ERRORS_INDEX: read_value = parity_count;
      default: read_error = 1'b1;
    endcase
  end

  // Sample the register at the handshake edge. A write at the same edge
  // is not seen yet.
  always_ff @(posedge cfg_clk) begin
    if (read_taken) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_axi_arready = read_accept & cfg_rst_n;
  assign s_axi_rvalid = read_response & cfg_rst_n;

  // Interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
