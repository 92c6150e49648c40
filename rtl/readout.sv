// Read-out sweep and east collector

module readout
  import wetzlar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_start,
  output logic                 sweep_done,
  output logic                 ro_read,
  output logic [WORD_BITS-1:0] ro_addr,
  output logic                 ro_active_next,
  input  logic [7:0][63:0]     ro_word,
  output logic                 ro_valid,
  output logic                 ro_last,
  output logic [511:0]         ro_data,
  input  logic                 ro_ready
);

  // Every word read has a slot in the output register or the skid buffer.
  // A slot taken by a read at one edge can be reused by a read five edges
  // later at the earliest, so five slots keep one word a cycle going while
  // ro_ready stays high.
  localparam int SKID_DEPTH = 4;
  localparam int SLOTS = SKID_DEPTH + 1;
  localparam int DATA_BITS = CHANNELS * 64;

  logic                 sweep_active;
  logic [WORD_BITS-1:0] next_addr;
  logic [2:0]           credits;
  logic                 taken;
  logic                 sweeping;
  logic                 launch;
  logic                 launch_last;

  logic                 read_stage1;
  logic                 read_stage2;
  logic                 last_stage1;
  logic                 last_stage2;

  logic [2:0]           write_ptr;
  logic [2:0]           read_ptr;
  logic [2:0]           head_ptr;
  logic                 popped;
  logic                 skid_empty;
  logic                 have_data;
  logic                 advance;
  logic                 output_valid;
  logic                 next_last;
  logic [DATA_BITS-1:0] next_data;

  logic                 gate_enable;
  logic                 gated_clk;

  logic [SKID_DEPTH-1:0][DATA_BITS-1:0] skid_data;
  logic [SKID_DEPTH-1:0]                skid_last;

  // Launch one read a cycle while a slot is free
  assign sweeping = sweep_start | sweep_active;
  assign launch = sweeping & ((credits != 3'd0) | taken);
  assign launch_last = next_addr == WORD_BITS'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      next_addr <= '0;
      ro_read <= 1'b0;
      sweep_done <= 1'b0;
      credits <= 3'(SLOTS);
    end else begin
      sweep_active <= sweeping & !(launch & launch_last);
      ro_read <= launch;
      sweep_done <= launch & launch_last;
      credits <= credits + {2'b0, taken} - {2'b0, launch};
      if (launch) begin
        next_addr <= next_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ro_addr <= next_addr;
    end
  end

  // Keep the channel clocks running for the macro read and the read data register
  assign ro_active_next = sweep_start | sweep_active | ro_read;

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
    end else begin
      read_stage1 <= ro_read;
      read_stage2 <= read_stage1;
      last_stage1 <= sweep_done;
      last_stage2 <= last_stage1;
    end
  end

  // Return a slot one edge after each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= ro_valid & ro_ready;
    end
  end

  // Push every arriving word into the skid buffer. A word that goes
  // straight to the output register is popped at the same edge, so the
  // buffer writes never depend on ro_ready.
  assign skid_empty = write_ptr == head_ptr;
  assign have_data = !skid_empty | read_stage2;
  assign next_last = skid_empty ? last_stage2 : skid_last[head_ptr[1:0]];
  assign next_data = skid_empty ? ro_word : skid_data[head_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (read_stage2) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // Advance the output register on ro_ready. Only the output register and
  // the pop flag see ro_ready. The read pointer takes the pop one edge
  // later, so the pointer logic stays off the port path.
  assign advance = ro_ready | !output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      ro_last <= 1'b0;
    end else if (advance) begin
      output_valid <= have_data;
      ro_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= advance & have_data;
    end
  end

  assign head_ptr = read_ptr + {2'b0, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= head_ptr;
    end
  end

  assign ro_valid = output_valid & rst_n;

  // Open the gate for edges that can store a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= read_stage1 | read_stage2 | !skid_empty;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Store words on the gated clock
  always_ff @(posedge gated_clk) begin
    if (read_stage2) begin
      skid_data[write_ptr[1:0]] <= ro_word;
      skid_last[write_ptr[1:0]] <= last_stage2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      ro_data <= next_data;
    end
  end

endmodule
