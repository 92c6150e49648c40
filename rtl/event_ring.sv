// Event ring

module event_ring
  import wetzlar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Grants
  input  logic                   segment_grant,
  input  logic [3:0]             segment_photons,
  input  logic [2:0]             photon_count,
  input  logic [63:0]            beat_data,
  input  logic [2:0]             evict_count,
  input  logic                   replay_grant,
  input  logic [2:0]             replay_count,

  // Window rule
  input  logic                   depart,
  input  logic                   rule,
  input  logic [WINDOW_BITS-1:0] lookup_window,
  input  logic                   beat_soon,

  // State for the allocator and control
  output logic [2:0]             live_room,
  output logic [2:0]             free_room,
  output logic [2:0]             departing,
  output logic [1:0]             tail_offset,
  output logic                   replay_ready,
  output logic [3:0][13:0]       replay_word,
  output logic [3:0][CHANNELS-1:0] replay_channel,
  output logic                   replay_idle
);

  logic [RING_PTR_BITS-1:0] head;
  logic [RING_PTR_BITS-1:0] tail;
  logic                     move;
  logic [RING_PTR_BITS-1:0] target;
  logic [RING_PTR_BITS-1:0] live_free;
  logic [RING_PTR_BITS-1:0] ring_free;
  logic [RING_PTR_BITS-1:0] departing_count;
  logic [RING_PTR_BITS-1:0] photons;
  logic [RING_PTR_BITS-1:0] evicted;
  logic [RING_PTR_BITS-1:0] replayed;
  logic [RING_PTR_BITS-1:0] ring_free_added;
  logic [RING_PTR_BITS-1:0] ring_free_replayed;
  logic [RING_PTR_BITS-1:0] ring_free_both;
  logic [RING_PTR_BITS-1:0] live_free_evicted;
  logic [RING_PTR_BITS-1:0] live_free_added;
  logic [RING_PTR_BITS-1:0] departing_evicted;
  logic [RING_PTR_BITS-1:0] departing_replayed;
  logic [RING_PTR_BITS-1:0] live_free_moved;
  logic [RING_PTR_BITS-1:0] departing_moved;
  logic [RING_PTR_BITS-1:0] departing_moved_replayed;

  logic [3:0][13:0]         head_word;
  logic                     pending_a;
  logic                     pending_b;
  logic [8:0]               pending_a_word;
  logic [8:0]               pending_b_word;
  logic [3:0][13:0]         pending_a_data;
  logic [3:0][13:0]         pending_b_data;
  logic                     fetch_busy;
  logic                     activity;
  logic                     gate_enable;
  logic                     ring_clk;

  logic [3:0]               mem_wr_en;
  logic [3:0][5:0]          mem_wr_addr;
  logic [3:0][63:0]         mem_wr_data;
  logic [3:0]               mem_rd_en;
  logic [3:0][5:0]          mem_rd_addr;
  logic [3:0][63:0]         mem_rd_data;

  // Ring clock gate, open one cycle ahead of any ring work
  assign activity = beat_soon || !replay_idle || depart || rule;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= activity || fetch_busy;
    end
  end

  clock_gate u_ring_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Writer, replay and shot table
  ring_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .segment_grant   (segment_grant),
    .segment_photons (segment_photons),
    .photon_count    (photon_count),
    .beat_data       (beat_data),
    .head            (head),
    .head_word       (head_word),
    .pending_a       (pending_a),
    .pending_b       (pending_b),
    .pending_a_word  (pending_a_word),
    .pending_b_word  (pending_b_word),
    .pending_a_data  (pending_a_data),
    .pending_b_data  (pending_b_data),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data)
  );

  ring_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .gate_open    (gate_enable),
    .activity     (activity),
    .replay_grant (replay_grant),
    .replay_count (replay_count),
    .head         (head),
    .head_word      (head_word),
    .pending_a      (pending_a),
    .pending_b      (pending_b),
    .pending_a_word (pending_a_word),
    .pending_b_word (pending_b_word),
    .pending_a_data (pending_a_data),
    .pending_b_data (pending_b_data),
    .tail           (tail),
    .replay_ready (replay_ready),
    .replay_word    (replay_word),
    .replay_channel (replay_channel),
    .fetch_busy   (fetch_busy),
    .mem_rd_en    (mem_rd_en),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_data  (mem_rd_data)
  );

  shot_table u_shots (
    .clk         (clk),
    .rst_n       (rst_n),
    .head        (head),
    .evict_count (evict_count),
    .depart      (depart),
    .rule        (rule),
    .lookup_window (lookup_window),
    .move        (move),
    .target      (target)
  );

  // Ring memory, word a in macro a[1:0] at address a[7:2]
  hist_sram_64x64 u_ring_mem0 (
    .clk     (ring_clk),
    .rd_en   (mem_rd_en[0]),
    .rd_addr (mem_rd_addr[0]),
    .rd_data (mem_rd_data[0]),
    .wr_en   (mem_wr_en[0]),
    .wr_addr (mem_wr_addr[0]),
    .wr_data (mem_wr_data[0])
  );

  hist_sram_64x64 u_ring_mem1 (
    .clk     (ring_clk),
    .rd_en   (mem_rd_en[1]),
    .rd_addr (mem_rd_addr[1]),
    .rd_data (mem_rd_data[1]),
    .wr_en   (mem_wr_en[1]),
    .wr_addr (mem_wr_addr[1]),
    .wr_data (mem_wr_data[1])
  );

  hist_sram_64x64 u_ring_mem2 (
    .clk     (ring_clk),
    .rd_en   (mem_rd_en[2]),
    .rd_addr (mem_rd_addr[2]),
    .rd_data (mem_rd_data[2]),
    .wr_en   (mem_wr_en[2]),
    .wr_addr (mem_wr_addr[2]),
    .wr_data (mem_wr_data[2])
  );

  hist_sram_64x64 u_ring_mem3 (
    .clk     (ring_clk),
    .rd_en   (mem_rd_en[3]),
    .rd_addr (mem_rd_addr[3]),
    .rd_data (mem_rd_data[3]),
    .wr_en   (mem_wr_en[3]),
    .wr_addr (mem_wr_addr[3]),
    .wr_data (mem_wr_data[3])
  );

  // Keep the distances between the pointers in registers, so the allocator
  // sees the room left without a subtraction
  assign photons = RING_PTR_BITS'(photon_count);
  assign evicted = RING_PTR_BITS'(evict_count);
  assign replayed = RING_PTR_BITS'(replay_count);
  assign ring_free_added = ring_free - photons;
  assign ring_free_replayed = ring_free + replayed;
  assign ring_free_both = ring_free + replayed - photons;
  assign live_free_evicted = live_free + evicted;
  assign live_free_added = live_free + evicted - photons;
  assign departing_evicted = departing_count + evicted;
  assign departing_replayed = departing_count + evicted - replayed;
  assign live_free_moved = RING_PTR_BITS'(RING_ENTRIES) - head + target;
  assign departing_moved = target - tail;
  assign departing_moved_replayed = target - tail - replayed;

  // Form each sum for every grant outcome and select with AND-OR terms. A
  // multiplexer here lets synthesis share one adder behind the late grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_free <= RING_PTR_BITS'(RING_ENTRIES);
      ring_free <= RING_PTR_BITS'(RING_ENTRIES);
      departing_count <= '0;
    end else begin
      ring_free <= ({RING_PTR_BITS{!segment_grant && !replay_grant}} & ring_free)
                   | ({RING_PTR_BITS{segment_grant && !replay_grant}} & ring_free_added)
                   | ({RING_PTR_BITS{!segment_grant && replay_grant}} & ring_free_replayed)
                   | ({RING_PTR_BITS{segment_grant && replay_grant}} & ring_free_both);
      live_free <= ({RING_PTR_BITS{move}} & live_free_moved)
                   | ({RING_PTR_BITS{!move && segment_grant}} & live_free_added)
                   | ({RING_PTR_BITS{!move && !segment_grant}} & live_free_evicted);
      departing_count <= ({RING_PTR_BITS{move && replay_grant}} & departing_moved_replayed)
                         | ({RING_PTR_BITS{move && !replay_grant}} & departing_moved)
                         | ({RING_PTR_BITS{!move && replay_grant}} & departing_replayed)
                         | ({RING_PTR_BITS{!move && !replay_grant}} & departing_evicted);
    end
  end

  // Room left in the window and in the ring, and entries still to replay
  assign live_room = (live_free[RING_PTR_BITS-1:2] != '0) ? 3'd4 : {1'b0, live_free[1:0]};
  assign free_room = (ring_free[RING_PTR_BITS-1:2] != '0) ? 3'd4 : {1'b0, ring_free[1:0]};
  assign departing = (departing_count[RING_PTR_BITS-1:2] != '0) ? 3'd4 : {1'b0, departing_count[1:0]};
  assign tail_offset = tail[1:0];
  assign replay_idle = departing_count == '0;

endmodule
