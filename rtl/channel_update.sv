// Channel read-modify-write loop

module channel_update
  import wetzlar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  merge_valid,
  input  logic [WORD_BITS-1:0]  merge_addr,
  input  logic [7:0][2:0]       merge_delta,

  input  logic                  ro_read,
  input  logic [WORD_BITS-1:0]  ro_addr,
  output logic [63:0]           ro_word,

  output logic [1:0]            bank_rd_en,
  output logic [5:0]            bank_rd_addr,
  input  logic [1:0][63:0]      bank_rd_data,
  output logic [1:0]            bank_wr_en,
  output logic [5:0]            bank_wr_addr,
  output logic [63:0]           bank_wr_data,

  output logic [3:0]            parity_errors,
  output logic                  clear_done,
  output logic                  sample_valid,
  output logic                  active
);

  // Read stage (macro sample)
  logic                  suppress;
  logic                  update_read;
  logic [7:0][2:0]       sample_delta;
  logic [WORD_BITS-1:0]  sample_addr;
  logic                  sample_bank;
  logic                  sample_read;
  logic                  sample_readout;

  // Read data register and forwarding select
  logic                  data_valid;
  logic [WORD_BITS-1:0]  data_addr;
  logic [7:0][2:0]       data_delta;
  logic                  data_readout;
  logic                  data_fresh;
  logic [63:0]           read_word;
  logic                  match_new;
  logic                  match_written;
  logic                  match_older;
  logic [3:0]            next_select;
  logic [3:0]            data_select;

  // New word and the words written after it
  logic [63:0]           base_word;
  logic [63:0]           next_word;
  logic                  new_valid;
  logic [WORD_BITS-1:0]  new_addr;
  logic [63:0]           new_data;
  logic [1:0]            write_enable;
  logic                  written_valid;
  logic [WORD_BITS-1:0]  written_addr;
  logic [63:0]           written_data;
  logic [63:0]           older_data;

  // Parity check and clear sweep
  logic                  check;
  logic [7:0]            bad_byte;
  logic [3:0]            bad_count;
  logic                  clear_active;
  logic                  clear_last;
  logic                  clear_next;

  // Drop the read of a word that the macro writes at the same edge, because
  // the macro returns undefined data. The select below forwards that word.
  assign suppress = new_valid && (new_addr == merge_addr);
  assign update_read = merge_valid && !suppress;

  // Drive the read port from the merge register or the read-out
  assign bank_rd_en[0] = (update_read && !merge_addr[6]) || (ro_read && !ro_addr[6]);
  assign bank_rd_en[1] = (update_read && merge_addr[6]) || (ro_read && ro_addr[6]);
  assign bank_rd_addr = merge_valid ? merge_addr[5:0] : ro_addr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_read <= 1'b0;
      sample_readout <= 1'b0;
    end else begin
      sample_valid <= merge_valid;
      sample_read <= update_read || ro_read;
      sample_readout <= ro_read;
    end
  end

  always_ff @(posedge clk) begin
    sample_addr <= merge_addr;
    sample_delta <= merge_delta;
    sample_bank <= merge_valid ? merge_addr[6] : ro_addr[6];
  end

  // Select the youngest copy in flight, one cycle ahead of its use
  assign match_new = data_valid && (data_addr == sample_addr);
  assign match_written = new_valid && (new_addr == sample_addr);
  assign match_older = written_valid && (written_addr == sample_addr);
  assign next_select[1] = match_new;
  assign next_select[2] = !match_new && match_written;
  assign next_select[3] = !match_new && !match_written && match_older;
  assign next_select[0] = !match_new && !match_written && !match_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_readout <= 1'b0;
      data_fresh <= 1'b0;
    end else begin
      data_valid <= sample_valid;
      data_readout <= sample_readout;
      data_fresh <= sample_read;
    end
  end

  always_ff @(posedge clk) begin
    data_addr <= sample_addr;
    data_delta <= sample_delta;
    data_select <= next_select;
  end

  // Register the read data after the bank select
  always_ff @(posedge clk) begin
    if (sample_read) begin
      read_word <= sample_bank ? bank_rd_data[1] : bank_rd_data[0];
    end
  end

  assign ro_word = read_word;

  // Pick the base word
  assign base_word = ({64{data_select[0]}} & read_word)
                   | ({64{data_select[1]}} & new_data)
                   | ({64{data_select[2]}} & written_data)
                   | ({64{data_select[3]}} & older_data);

  // Add the deltas modulo 128 and store even parity in bit 7
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [6:0] count;
      count = base_word[8*byte_index +: 7] + {{4{data_delta[byte_index][2]}}, data_delta[byte_index]};
      next_word[8*byte_index +: 8] = {^count, count};
    end
  end

  // Sweep both macros with zero words after reset
  assign clear_last = clear_active && (new_addr[5:0] == 6'd63);
  assign clear_next = clear_active && !clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_done <= 1'b0;
    end else begin
      clear_active <= clear_next;
      clear_done <= clear_done || clear_last;
    end
  end

  // Load the new word register, which drives the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_addr <= '0;
      write_enable <= 2'b11;
    end else begin
      new_valid <= data_valid;
      new_addr <= clear_active ? new_addr + 1'b1 : data_addr;
      write_enable[0] <= clear_next || (data_valid && !data_addr[6]);
      write_enable[1] <= clear_next || (data_valid && data_addr[6]);
    end
  end

  // Keep the data at zero through the clear sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_data <= '0;
    end else if (data_valid) begin
      new_data <= next_word;
    end
  end

  assign bank_wr_en = write_enable;
  assign bank_wr_addr = new_addr[5:0];
  assign bank_wr_data = new_data;

  // Shift the written words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_addr <= new_addr;
    written_data <= new_data;
    older_data <= written_data;
  end

  // Check parity on read data that is used and on read-out words
  assign check = (data_valid && data_select[0]) || data_readout;

  always_comb begin
    bad_count = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      bad_byte[byte_index] = ^read_word[8*byte_index +: 8];
      bad_count = bad_count + {3'b0, bad_byte[byte_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_errors <= '0;
    end else begin
      parity_errors <= check ? bad_count : 4'd0;
    end
  end

  // Keep the clock for the stages still holding work. The edge after the
  // write also clears written_valid, so that bit needs no term of its own.
  assign active = sample_valid || data_valid || new_valid || clear_active || sample_readout || data_readout;

endmodule
