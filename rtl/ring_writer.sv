// Event ring writer

module ring_writer
  import wetzlar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic [3:0]               photons,
  input  logic [3:0][ENTRY_BITS-1:0] photon_entry,
  input  logic [RING_PTR_BITS-1:0] base,
  output logic [3:0][13:0]         head_word,
  output logic                     pending_a,
  output logic                     pending_b,
  output logic [8:0]               pending_a_word,
  output logic [8:0]               pending_b_word,
  output logic [3:0][13:0]         pending_a_data,
  output logic [3:0][13:0]         pending_b_data,
  output logic [3:0]               mem_wr_en,
  output logic [3:0][5:0]          mem_wr_addr,
  output logic [3:0][63:0]         mem_wr_data
);

  logic [3:0][13:0] lane_entry;
  logic [3:0][2:0]  position;
  logic [2:0]       photon_count;
  logic [7:0]       placed;
  logic [7:0][13:0] placed_entry;
  logic [3:0][13:0] word_a;
  logic [3:0][13:0] word_b;
  logic [2:0]       fill_end;
  logic             crossing;
  logic             write_a;
  logic             write_b;
  logic [3:0]       hit_a;
  logic [3:0]       hit_b;

  // Build ring entries with their parity
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_entry[i] = {^photon_entry[i], photon_entry[i]};
    end
  end

  // Pack the granted photons from the base on
  always_comb begin
    logic [2:0] rank;
    rank = {1'b0, base[1:0]};
    for (int i = 0; i < 4; i++) begin
      position[i] = rank;
      rank = rank + 3'(photons[i]);
    end
    photon_count = rank - {1'b0, base[1:0]};
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      placed[q] = 1'b0;
      placed_entry[q] = '0;
      for (int i = 0; i < 4; i++) begin
        if (photons[i] && position[i] == 3'(q)) begin
          placed[q] = 1'b1;
          placed_entry[q] = lane_entry[i];
        end
      end
    end
  end

  // Merge into the head word, and spill into the next word
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word_a[q] = placed[q] ? placed_entry[q] : head_word[q];
      word_b[q] = placed_entry[q+4];
    end
  end

  assign fill_end = {1'b0, base[1:0]} + photon_count;
  assign crossing = fill_end[2];
  assign write_a = photon_count != 3'd0;
  assign write_b = fill_end > 3'd4;

  always_ff @(posedge ring_clk) begin
    if (write_a) begin
      head_word <= crossing ? word_b : word_a;
    end
  end

  // Register the macro writes for the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else begin
      pending_a <= write_a;
      pending_b <= write_b;
    end
  end

  always_ff @(posedge ring_clk) begin
    pending_a_word <= base[10:2];
    pending_b_word <= base[10:2] + 9'd1;
    pending_a_data <= word_a;
    pending_b_data <= word_b;
  end

  // Steer each word to its macro
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_a[k] = pending_a && pending_a_word[1:0] == 2'(k);
      hit_b[k] = pending_b && pending_b_word[1:0] == 2'(k);
      mem_wr_en[k] = hit_a[k] || hit_b[k];
      mem_wr_addr[k] = hit_a[k] ? pending_a_word[7:2] : pending_b_word[7:2];
      for (int q = 0; q < 4; q++) begin
        mem_wr_data[k][16*q +: 16] = {2'b00, hit_a[k] ? pending_a_data[q] : pending_b_data[q]};
      end
    end
  end

endmodule
