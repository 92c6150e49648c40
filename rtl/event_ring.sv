// Event ring

module event_ring
  import wetzlar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Grants
  input  logic                   segment_grant,
  input  logic [4:0]             photon_is,
  input  logic [4:0]             evict_is,
  input  logic                   replay_grant,
  input  logic [4:0]             replay_count_is,

  // Allocation register, written into the ring one cycle after the grant
  input  logic [3:0]             lane_photons,
  input  logic [3:0][ENTRY_BITS-1:0] lane_entry,

  // Window rule
  input  logic                   depart,
  input  logic                   rule,
  input  logic                   shots_soon,
  input  logic [WINDOW_BITS-1:0] lookup_window,
  input  logic                   beat_soon,

  // State for the allocator and control
  output logic [4:0]             live_room,
  output logic [4:0]             free_room,
  output logic [4:0]             departing,
  output logic [3:0]             tail_at,
  output logic                   replay_ready,
  output logic [3:0][13:0]       replay_word,
  output logic [4:1][CHANNELS-1:0][4:1] replay_ge,
  output logic                   replay_idle
);

  localparam int STEP_MAX = 4;

  logic [RING_PTR_BITS-1:0] head;
  logic [RING_PTR_BITS-1:0] write_base;
  logic [RING_PTR_BITS-1:0] tail;
  logic                     move;
  logic [RING_PTR_BITS-1:0] target;
  logic [RING_PTR_BITS-1:0] head_added;
  logic [RING_PTR_BITS-1:0] live_free;
  logic [RING_PTR_BITS-1:0] ring_free;
  logic [RING_PTR_BITS-1:0] departing_count;
  logic [RING_PTR_BITS-1:0] live_free_moved;
  logic [RING_PTR_BITS-1:0] departing_moved;
  logic [2*STEP_MAX:0][RING_PTR_BITS-1:0] ring_free_sum;
  logic [2*STEP_MAX:0][RING_PTR_BITS-1:0] live_free_sum;
  logic [2*STEP_MAX:0][RING_PTR_BITS-1:0] departing_sum;
  logic [4:0][RING_PTR_BITS-1:0] departing_moved_sum;
  logic [2*STEP_MAX:0]      ring_free_step;
  logic [2*STEP_MAX:0]      live_free_step;
  logic [2*STEP_MAX:0]      departing_step;
  logic [4:0]               moved_step;
  logic [RING_PTR_BITS-1:0] ring_free_next;
  logic [RING_PTR_BITS-1:0] live_free_next;
  logic [RING_PTR_BITS-1:0] departing_next;
  logic [4:0]               free_room_next;
  logic [4:0]               live_room_next;
  logic [4:0]               departing_room_next;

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

  // Change of a distance, plus less minus, both one-hot, as a one-hot offset
  // from -STEP_MAX
  function automatic logic [2*STEP_MAX:0] step(logic [4:0] plus, logic [4:0] minus);
    logic [2*STEP_MAX:0] offset;
    offset = '0;
    for (int a = 0; a <= 4; a++) begin
      for (int b = 0; b <= 4; b++) begin
        offset[a - b + STEP_MAX] = offset[a - b + STEP_MAX] || (plus[a] && minus[b]);
      end
    end
    return offset;
  endfunction

  // Room of up to four entries, one-hot
  function automatic logic [4:0] up_to_four(logic [RING_PTR_BITS-1:0] distance);
    logic [4:0] room;
    room = '0;
    if (distance[RING_PTR_BITS-1:2] != '0) begin
      room[4] = 1'b1;
    end else begin
      room[{1'b0, distance[1:0]}] = 1'b1;
    end
    return room;
  endfunction

  // Ring clock gate, open one cycle ahead of any ring work
  assign activity = beat_soon || (|lane_photons) || !replay_idle || depart || rule;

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
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .photons        (lane_photons),
    .photon_entry   (lane_entry),
    .base           (write_base),
    .head_word      (head_word),
    .pending_a      (pending_a),
    .pending_b      (pending_b),
    .pending_a_word (pending_a_word),
    .pending_b_word (pending_b_word),
    .pending_a_data (pending_a_data),
    .pending_b_data (pending_b_data),
    .mem_wr_en      (mem_wr_en),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data)
  );

  // The replay follows the writer's head, so the head word, the pending
  // writes and the head it compares with always belong together
  ring_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .gate_open    (gate_enable),
    .activity     (activity),
    .replay_grant (replay_grant),
    .replay_count_is (replay_count_is),
    .head         (write_base),
    .head_word      (head_word),
    .pending_a      (pending_a),
    .pending_b      (pending_b),
    .pending_a_word (pending_a_word),
    .pending_b_word (pending_b_word),
    .pending_a_data (pending_a_data),
    .pending_b_data (pending_b_data),
    .tail           (tail),
    .tail_at        (tail_at),
    .replay_ready (replay_ready),
    .replay_word    (replay_word),
    .replay_ge     (replay_ge),
    .fetch_busy   (fetch_busy),
    .mem_rd_en    (mem_rd_en),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_data  (mem_rd_data)
  );

  shot_table u_shots (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head        (head),
    .evict_is    (evict_is),
    .depart      (depart),
    .rule        (rule),
    .shots_soon  (shots_soon),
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

  // Advance the head at the grant. The writer follows one cycle later from
  // the allocation register, so its base is the head of the last cycle.
  always_comb begin
    head_added = {RING_PTR_BITS{photon_is[0]}} & head;
    for (int p = 1; p <= 4; p++) begin
      head_added = head_added | ({RING_PTR_BITS{photon_is[p]}} & (head + RING_PTR_BITS'(p)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      write_base <= '0;
    end else begin
      if (segment_grant) begin
        head <= head_added;
      end
      write_base <= head;
    end
  end

  // Keep the distances between the pointers in registers, so the allocator
  // sees the room left without a subtraction. Each distance changes by at
  // most four either way in a cycle, so every sum is formed ahead of the
  // grant, and the grant only picks one with AND-OR terms.
  always_comb begin
    for (int k = 0; k <= 2 * STEP_MAX; k++) begin
      ring_free_sum[k] = ring_free + RING_PTR_BITS'(k) - RING_PTR_BITS'(STEP_MAX);
      live_free_sum[k] = live_free + RING_PTR_BITS'(k) - RING_PTR_BITS'(STEP_MAX);
      departing_sum[k] = departing_count + RING_PTR_BITS'(k) - RING_PTR_BITS'(STEP_MAX);
    end
    live_free_moved = RING_PTR_BITS'(RING_ENTRIES) - head + target;
    departing_moved = target - tail;
    for (int n = 0; n <= 4; n++) begin
      departing_moved_sum[n] = departing_moved - RING_PTR_BITS'(n);
    end
  end

  // Select the change of each distance for every grant outcome
  always_comb begin
    ring_free_step = ({2*STEP_MAX+1{segment_grant && replay_grant}} & step(replay_count_is, photon_is))
                     | ({2*STEP_MAX+1{segment_grant && !replay_grant}} & step(5'b00001, photon_is))
                     | ({2*STEP_MAX+1{!segment_grant && replay_grant}} & step(replay_count_is, 5'b00001))
                     | ({2*STEP_MAX+1{!segment_grant && !replay_grant}} & step(5'b00001, 5'b00001));
    live_free_step = ({2*STEP_MAX+1{segment_grant}} & step(evict_is, photon_is))
                     | ({2*STEP_MAX+1{!segment_grant}} & step(evict_is, 5'b00001));
    departing_step = ({2*STEP_MAX+1{replay_grant}} & step(evict_is, replay_count_is))
                     | ({2*STEP_MAX+1{!replay_grant}} & step(evict_is, 5'b00001));
    moved_step = replay_grant ? replay_count_is : 5'b00001;
  end

  always_comb begin
    ring_free_next = '0;
    live_free_next = '0;
    departing_next = '0;
    free_room_next = '0;
    live_room_next = '0;
    departing_room_next = '0;
    for (int k = 0; k <= 2 * STEP_MAX; k++) begin
      ring_free_next = ring_free_next | ({RING_PTR_BITS{ring_free_step[k]}} & ring_free_sum[k]);
      free_room_next = free_room_next | ({5{ring_free_step[k]}} & up_to_four(ring_free_sum[k]));
      live_free_next = live_free_next | ({RING_PTR_BITS{!move && live_free_step[k]}} & live_free_sum[k]);
      live_room_next = live_room_next | ({5{!move && live_free_step[k]}} & up_to_four(live_free_sum[k]));
      departing_next = departing_next | ({RING_PTR_BITS{!move && departing_step[k]}} & departing_sum[k]);
      departing_room_next = departing_room_next
                            | ({5{!move && departing_step[k]}} & up_to_four(departing_sum[k]));
    end
    live_free_next = live_free_next | ({RING_PTR_BITS{move}} & live_free_moved);
    live_room_next = live_room_next | ({5{move}} & up_to_four(live_free_moved));
    for (int n = 0; n <= 4; n++) begin
      departing_next = departing_next | ({RING_PTR_BITS{move && moved_step[n]}} & departing_moved_sum[n]);
      departing_room_next = departing_room_next
                            | ({5{move && moved_step[n]}} & up_to_four(departing_moved_sum[n]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_free <= RING_PTR_BITS'(RING_ENTRIES);
      ring_free <= RING_PTR_BITS'(RING_ENTRIES);
      departing_count <= '0;
      live_room <= 5'b10000;
      free_room <= 5'b10000;
      departing <= 5'b00001;
    end else begin
      ring_free <= ring_free_next;
      live_free <= live_free_next;
      departing_count <= departing_next;
      free_room <= free_room_next;
      live_room <= live_room_next;
      departing <= departing_room_next;
    end
  end

  // Entries still to replay
  assign replay_idle = departing_count == '0;

endmodule
