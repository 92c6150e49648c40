// Clock-gate lockstep compare

// Open and closed edges of every gate in the design as written
package gate_activity_pkg;

  string  names[$];
  longint open_edges[$];
  longint closed_edges[$];
  longint openings[$];

  function automatic int register_gate(string name);
    names.push_back(name);
    open_edges.push_back(0);
    closed_edges.push_back(0);
    openings.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module gate_activity (
  input logic clk,
  input logic enable
);

  int id;
  bit was_open = 1'b1;

  initial id = gate_activity_pkg::register_gate($sformatf("%m"));

  // Count at the negedge, where the enable is the one the next edge sees
  always @(negedge clk) begin
    if (enable) begin
      gate_activity_pkg::open_edges[id]++;
      if (!was_open)
        gate_activity_pkg::openings[id]++;
    end else begin
      gate_activity_pkg::closed_edges[id]++;
    end
    was_open = enable;
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clk    (clk),
  .enable (enable)
);

module gate_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 22;
  localparam longint STALL_LIMIT = 20000;
  localparam longint END_RESERVE = 6000;
  localparam longint QUIET_CYCLES = 1500;

  // Register offsets
  localparam logic [7:0] WINDOW = 8'h00;
  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] DROPPED = 8'h0C;
  localparam logic [7:0] PARITY_ERRORS = 8'h10;

  // Random streams
  localparam int EVENTS = 0;
  localparam int AXI_WRITES = 1;
  localparam int AXI_READS = 2;
  localparam int READY = 3;
  localparam int RESETS = 4;

  typedef struct packed {
    logic                   ev_ready;
    logic                   ro_valid;
    logic                   ro_last;
    logic [511:0]           ro_data;
    logic                   awready;
    logic                   wready;
    logic [1:0]             bresp;
    logic                   bvalid;
    logic                   arready;
    logic [31:0]            rdata;
    logic [1:0]             rresp;
    logic                   rvalid;
    logic                   irq;
    logic [SCAN_CHAINS-1:0] scan_out;
  } outputs_t;

  // Shared inputs
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        ro_ready = 1'b0;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;

  outputs_t    gated;
  outputs_t    open;

  // Design as written
  wetzlar_hist u_gated (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (gated.ev_ready),
    .ro_valid      (gated.ro_valid),
    .ro_last       (gated.ro_last),
    .ro_data       (gated.ro_data),
    .ro_ready      (ro_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (gated.awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (gated.wready),
    .s_axi_bresp   (gated.bresp),
    .s_axi_bvalid  (gated.bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (gated.arready),
    .s_axi_rdata   (gated.rdata),
    .s_axi_rresp   (gated.rresp),
    .s_axi_rvalid  (gated.rvalid),
    .s_axi_rready  (rready),
    .irq           (gated.irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (gated.scan_out)
  );

  // Same design with every clock gate open
  open_wetzlar_hist u_open (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (open.ev_ready),
    .ro_valid      (open.ro_valid),
    .ro_last       (open.ro_last),
    .ro_data       (open.ro_data),
    .ro_ready      (ro_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (open.awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (open.wready),
    .s_axi_bresp   (open.bresp),
    .s_axi_bvalid  (open.bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (open.arready),
    .s_axi_rdata   (open.rdata),
    .s_axi_rresp   (open.rresp),
    .s_axi_rvalid  (open.rvalid),
    .s_axi_rready  (rready),
    .irq           (open.irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (open.scan_out)
  );

  // Run state
  int     seed = 1;
  longint cycle_limit = 200000;
  int     progress_every = 25000;
  bit     resets_on = 1'b1;
  longint cycle = 0;
  bit     compare_on = 1'b0;
  bit     finished = 1'b0;
  string  phase_name = "reset";
  longint beats = 0;
  longint photons = 0;
  longint markers = 0;
  longint words = 0;
  longint readouts = 0;
  longint readout_word = 0;
  longint axi_writes = 0;
  longint axi_reads = 0;
  longint core_resets = 0;
  longint config_resets = 0;

  // Background controls
  bit     axi_on = 1'b0;
  bit     axi_write_busy = 1'b0;
  bit     axi_read_busy = 1'b0;
  bit     window_locked = 1'b0;
  bit     window_force = 1'b0;
  bit     ready_forced = 1'b0;

  // Generator of each stream (xorshift64), so every stream is fixed by the seed alone
  longint unsigned random_state[5];

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned next_random(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(next_random(stream) % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return pick(stream, 0, 99) < percent;
  endfunction

  function automatic string result_head();
    return $sformatf("seed %0d cycle %0d", seed, cycle);
  endfunction

  // One line per gate: edges with the gate open and closed, and the openings
  function automatic void report_gates();
    for (int g = 0; g < gate_activity_pkg::names.size(); g++) begin
      string name;
      name = gate_activity_pkg::names[g];
      for (int i = 0; i + 8 <= name.len(); i++)
        if (name.substr(i, i + 7) == "u_gated.") begin
          name = name.substr(i + 8, name.len() - 1);
          break;
        end
      if (name.len() > 11 && name.substr(name.len() - 11, name.len() - 1) == ".u_activity")
        name = name.substr(0, name.len() - 12);
      $display("gate %s: open %0d, closed %0d, opened %0d times", name, gate_activity_pkg::open_edges[g],
               gate_activity_pkg::closed_edges[g], gate_activity_pkg::openings[g]);
    end
  endfunction

  function automatic void finish_run(bit passed, string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: seed %0d, %0d cycles, %0d beats, %0d photons, %0d shot ends, %0d read-outs, %0d words, %0d AXI writes, %0d AXI reads, %0d core resets, %0d config resets",
             seed, cycle, beats, photons, markers, readouts, words, axi_writes, axi_reads, core_resets, config_resets);
    report_gates();
    if (passed)
      $display("GATE COMPARE PASS %s", result_head());
    else
      $display("GATE COMPARE FAIL %s: %s", result_head(), reason);
    $finish;
  endfunction

  // Clocks: cfg_clk rises at every other rising edge of clk
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drain the register file log, which this bench does not read
  always @(posedge clk) begin
    sram_log_pkg::write_times.delete();
    sram_log_pkg::write_time_ids.delete();
  end

  // Compare the outputs between edges, where both copies have settled
  function automatic string differences();
    string names;
    names = "";
    if (gated.ev_ready !== open.ev_ready) names = {names, " ev_ready"};
    if (gated.ro_valid !== open.ro_valid) names = {names, " ro_valid"};
    if (gated.ro_valid && gated.ro_last !== open.ro_last) names = {names, " ro_last"};
    if (gated.ro_valid && gated.ro_data !== open.ro_data) names = {names, " ro_data"};
    if (gated.awready !== open.awready) names = {names, " s_axi_awready"};
    if (gated.wready !== open.wready) names = {names, " s_axi_wready"};
    if (gated.bvalid !== open.bvalid) names = {names, " s_axi_bvalid"};
    if (gated.bvalid && gated.bresp !== open.bresp) names = {names, " s_axi_bresp"};
    if (gated.arready !== open.arready) names = {names, " s_axi_arready"};
    if (gated.rvalid !== open.rvalid) names = {names, " s_axi_rvalid"};
    if (gated.rvalid && gated.rdata !== open.rdata) names = {names, " s_axi_rdata"};
    if (gated.rvalid && gated.rresp !== open.rresp) names = {names, " s_axi_rresp"};
    if (gated.irq !== open.irq) names = {names, " irq"};
    if (gated.scan_out !== open.scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  function automatic void report_difference(string names);
    $display("DIFF %s (outputs after rising edge %0d), phase %s, outputs:%s", result_head(), cycle, phase_name, names);
    $display("  ev_ready %0d/%0d ro_valid %0d/%0d ro_last %0d/%0d irq %0d/%0d (gated/open)",
             gated.ev_ready, open.ev_ready, gated.ro_valid, open.ro_valid, gated.ro_last, open.ro_last,
             gated.irq, open.irq);
    $display("  AXI awready %0d/%0d bvalid %0d/%0d bresp %0d/%0d arready %0d/%0d rvalid %0d/%0d rdata %h/%h rresp %0d/%0d",
             gated.awready, open.awready, gated.bvalid, open.bvalid, gated.bresp, open.bresp,
             gated.arready, open.arready, gated.rvalid, open.rvalid, gated.rdata, open.rdata,
             gated.rresp, open.rresp);
    if (gated.ro_valid && gated.ro_data !== open.ro_data) begin
      $display("  read-out %0d (from 0 after the last core reset), word %0d", readouts, readout_word);
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < 8; k++) begin
          logic [7:0] gated_byte;
          logic [7:0] open_byte;
          gated_byte = gated.ro_data[64 * c + 8 * k +: 8];
          open_byte = open.ro_data[64 * c + 8 * k +: 8];
          if (gated_byte !== open_byte)
            $display("  channel %0d bin %0d: count %0d gated, %0d open (bytes %h/%h)", c,
                     8 * readout_word + k, gated_byte[6:0], open_byte[6:0], gated_byte, open_byte);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    string names;
    if (compare_on && !finished) begin
      names = differences();
      if (names != "") begin
        report_difference(names);
        finish_run(1'b0, {"outputs differ:", names});
      end
    end
  end

  // Count read-out transfers, with the values the next edge samples
  always @(negedge clk) begin
    if (!rst_n) begin
      readouts <= 0;
      readout_word <= 0;
    end else if (gated.ro_valid && ro_ready) begin
      words <= words + 1;
      if (gated.ro_last) begin
        readouts <= readouts + 1;
        readout_word <= 0;
      end else begin
        readout_word <= readout_word + 1;
      end
    end
  end

  // Progress and limits
  always @(posedge clk) begin
    if (progress_every > 0 && cycle % progress_every == 0 && cycle > 0)
      $display("progress %s: phase %s, %0d beats, %0d photons, %0d read-outs", result_head(), phase_name,
               beats, photons, readouts);
    if (!finished && cycle > cycle_limit + 4 * STALL_LIMIT)
      finish_run(1'b0, "time-out: the run did not end within its cycle limit");
  end

  // Event source

  function automatic logic [15:0] lane(bit photon, bit shot_end, int channel, int bin);
    return {photon, shot_end, 1'(next_random(EVENTS)), 3'(channel), 10'(bin)};
  endfunction

  task automatic idle(longint count);
    ev_valid = 1'b0;
    for (longint i = 0; i < count; i++) begin
      ev_data = next_random(EVENTS);
      @(negedge clk);
    end
  endtask

  // Offer a beat from this negedge on and hold it until an edge takes it
  task automatic send_beat(logic [63:0] data);
    bit     ready_seen;
    longint waited;
    waited = 0;
    ev_valid = 1'b1;
    ev_data = data;
    do begin
      ready_seen = gated.ev_ready;
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        finish_run(1'b0, "stall: no beat taken for 20000 cycles");
        wait (0);
      end
    end while (!ready_seen);
    ev_valid = 1'b0;
    ev_data = next_random(EVENTS);
    beats++;
    for (int l = 0; l < 4; l++) begin
      photons += longint'(data[16 * l + 15]);
      markers += longint'(data[16 * l + 14]);
    end
  endtask

  // Channel and bin choice of a phase
  int bin_mode;
  int bin_base;
  int channel_mode;
  int channel_base;

  function automatic void choose_spread();
    bin_mode = pick(EVENTS, 0, 3);
    bin_base = pick(EVENTS, 0, 1023);
    channel_mode = pick(EVENTS, 0, 2);
    channel_base = pick(EVENTS, 0, 7);
  endfunction

  function automatic int next_bin();
    case (bin_mode)
      0: return pick(EVENTS, 0, 1023);
      1: return (bin_base & ~7) + pick(EVENTS, 0, 7);
      2: return (bin_base + 8 * pick(EVENTS, 0, 3)) % 1024;
      default: return chance(EVENTS, 50) ? bin_base : pick(EVENTS, 0, 1023);
    endcase
  endfunction

  function automatic int next_channel();
    case (channel_mode)
      0: return pick(EVENTS, 0, 7);
      1: return channel_base;
      default: return (channel_base + pick(EVENTS, 0, 1)) % 8;
    endcase
  endfunction

  // Beat of a given number of photons in random lanes, with a shot end on
  // one random lane when asked
  function automatic logic [63:0] make_beat(int count, bit shot_end);
    logic [3:0]  used;
    logic [63:0] data;
    int          marker_lane;
    used = '0;
    while ($countones(used) < count)
      used[pick(EVENTS, 0, 3)] = 1'b1;
    marker_lane = shot_end ? pick(EVENTS, 0, 3) : -1;
    for (int l = 0; l < 4; l++)
      data[16 * l +: 16] = lane(used[l], l == marker_lane, used[l] ? next_channel() : pick(EVENTS, 0, 7),
                                used[l] ? next_bin() : pick(EVENTS, 0, 1023));
    // Add a second shot end now and then, so one beat ends two shots
    if (shot_end && chance(EVENTS, 10))
      data[16 * pick(EVENTS, 0, 3) + 14] = 1'b1;
    return data;
  endfunction

  function automatic bit budget_left();
    return !finished && cycle < cycle_limit - END_RESERVE;
  endfunction

  // Phase a: past 1,024 photons in one shot at WINDOW 64, then sparse small beats
  task automatic phase_fill();
    int total;
    int tail_beats;
    int marker_percent;
    phase_name = "fill";
    choose_spread();
    window_locked = 1'b1;
    window_force = 1'b1;
    wait (!window_force || finished);
    idle(4);
    total = pick(EVENTS, 1100, 2600);
    for (int p = 0; p < total && budget_left(); p += 4) begin
      send_beat(make_beat(4, 1'b0));
      if (chance(EVENTS, 5))
        idle(pick(EVENTS, 1, 3));
    end
    phase_name = "fill, sparse";
    tail_beats = pick(EVENTS, 200, 1200);
    marker_percent = pick(EVENTS, 0, 4);
    for (int b = 0; b < tail_beats && budget_left(); b++) begin
      int count;
      idle(pick(EVENTS, 0, 80));
      count = chance(EVENTS, 70) ? 1 : pick(EVENTS, 0, 3);
      if (chance(EVENTS, 20))
        choose_spread();
      send_beat(make_beat(count, chance(EVENTS, marker_percent)));
    end
    window_locked = 1'b0;
  endtask

  // Phase b: dense traffic of 0 to 4 photons a beat with shot ends
  task automatic phase_dense();
    int count;
    int marker_percent;
    phase_name = "dense";
    choose_spread();
    count = pick(EVENTS, 1000, 6000);
    case (pick(EVENTS, 0, 2))
      0: marker_percent = 1;
      1: marker_percent = 4;
      default: marker_percent = 12;
    endcase
    for (int b = 0; b < count && budget_left(); b++) begin
      if (chance(EVENTS, 3))
        choose_spread();
      send_beat(make_beat(pick(EVENTS, 0, 4), chance(EVENTS, marker_percent)));
      if (chance(EVENTS, 15))
        idle(pick(EVENTS, 1, 4));
    end
  endtask

  // Phase c: short bursts between gaps of every length
  task automatic phase_bursts();
    int bursts;
    phase_name = "bursts";
    bursts = pick(EVENTS, 5, 40);
    for (int b = 0; b < bursts && budget_left(); b++) begin
      choose_spread();
      for (int n = pick(EVENTS, 1, 20); n > 0 && budget_left(); n--) begin
        send_beat(make_beat(pick(EVENTS, 0, 4), chance(EVENTS, 10)));
        if (chance(EVENTS, 30))
          idle(pick(EVENTS, 1, 12));
      end
      idle(chance(EVENTS, 50) ? pick(EVENTS, 0, 40) : pick(EVENTS, 40, 700));
    end
  endtask

  // Wait until the core has cleared its histograms
  task automatic wait_ready();
    longint waited;
    waited = 0;
    while (!gated.ev_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        finish_run(1'b0, "ev_ready did not rise after reset");
        wait (0);
      end
    end
  endtask

  // Let a transfer that starts in this step become visible before waiting for it
  task automatic pause_axi();
    axi_on = 1'b0;
    config_step();
    config_step();
    wait ((!axi_write_busy && !axi_read_busy) || finished);
  endtask

  // Reset between phases, in both copies at once
  task automatic reset_between_phases();
    int kind;
    int cycles;
    kind = pick(RESETS, 1, 3);
    cycles = 2 * pick(RESETS, 4, 12);
    phase_name = kind == 1 ? "core reset" : kind == 2 ? "config reset" : "both resets";
    if (kind != 1)
      pause_axi();
    if (kind != 2) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if (kind != 1) begin
      cfg_rst_n = 1'b0;
      config_resets++;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready();
    axi_on = 1'b1;
  endtask

  // Core reset at a random cycle in the middle of traffic
  longint mid_reset_at = -1;

  initial begin
    @(negedge clk);
    wait (compare_on);
    if (mid_reset_at >= 0) begin
      wait (cycle >= mid_reset_at);
      @(negedge clk);
      if (!finished && budget_left()) begin
        $display("note %s: core reset in phase %s", result_head(), phase_name);
        rst_n = 1'b0;
        core_resets++;
        repeat (pick(RESETS, 4, 30)) @(negedge clk);
        rst_n = 1'b1;
      end
    end
  end

  // Main sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("progress=%d", progress_every));
    if ($test$plusargs("no_resets"))
      resets_on = 1'b0;
    for (int s = 0; s < 5; s++)
      random_state[s] = mix(mix(longint'(seed)) + longint'(s)) | 64'h1;
    if (resets_on && cycle_limit > 40000 && chance(RESETS, 40))
      mid_reset_at = longint'(pick(RESETS, 10000, int'(cycle_limit) - 20000));
    $display("start seed %0d: %0d cycles, resets %0s", seed, cycle_limit, resets_on ? "on" : "off");

    // Start both domains in reset and release them in random order
    @(negedge clk);
    @(negedge clk);
    compare_on = 1'b1;
    repeat (pick(RESETS, 8, 20)) @(negedge clk);
    if (chance(RESETS, 50)) begin
      cfg_rst_n = 1'b1;
      repeat (pick(RESETS, 0, 6)) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      repeat (pick(RESETS, 0, 6)) @(negedge clk);
      cfg_rst_n = 1'b1;
    end
    wait_ready();
    axi_on = 1'b1;

    // Phases with idle gaps between them
    while (budget_left()) begin
      int choice;
      choice = pick(EVENTS, 0, 9);
      if (choice < 4)
        phase_fill();
      else if (choice < 7)
        phase_dense();
      else
        phase_bursts();
      if (!budget_left())
        break;
      phase_name = "idle";
      if (chance(EVENTS, 50))
        pause_axi();
      idle(pick(EVENTS, 100, 900));
      axi_on = 1'b1;
      if (resets_on && chance(RESETS, 12))
        reset_between_phases();
    end

    // End the shot, so that a last read-out shows the histograms, then drain
    phase_name = "drain";
    ready_forced = 1'b1;
    pause_axi();
    idle(pick(EVENTS, 0, 200));
    send_beat(make_beat(0, 1'b1));
    begin
      longint quiet;
      quiet = 0;
      while (quiet < QUIET_CYCLES && !finished) begin
        idle(1);
        quiet = (gated.ro_valid || !gated.ev_ready) ? 0 : quiet + 1;
      end
    end
    phase_name = "final reads";
    for (int r = 0; r < 6; r++)
      axi_read(8'(4 * r), 1'b1);
    idle(20);
    finish_run(1'b1, "");
  end

  // Read-out sink

  int ready_mode = 0;
  int ready_percent = 100;

  initial begin
    forever begin
      int length;
      ready_mode = pick(READY, 0, 3);
      ready_percent = pick(READY, 10, 95);
      length = ready_mode == 3 ? pick(READY, 100, 3000) : pick(READY, 500, 8000);
      for (int i = 0; i < length; i++) begin
        @(negedge clk);
        if (ready_forced)
          ro_ready = 1'b1;
        else if (ready_mode == 0)
          ro_ready = 1'b1;
        else if (ready_mode == 3)
          ro_ready = 1'b0;
        else
          ro_ready = chance(READY, ready_percent);
      end
    end
  end

  // AXI master, stepping at the negedge after each cfg_clk rising edge

  task automatic config_step();
    do
      @(negedge clk);
    while (!cfg_clk);
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, bit ready_always);
    int  address_delay;
    int  data_delay;
    bit  taken;
    axi_write_busy = 1'b1;
    address_delay = chance(AXI_WRITES, 60) ? 0 : pick(AXI_WRITES, 0, 3);
    data_delay = chance(AXI_WRITES, 60) ? 0 : pick(AXI_WRITES, 0, 3);
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    taken = 1'b0;
    for (int step = 0; !taken; step++) begin
      bit ready_seen;
      if (step >= address_delay)
        awvalid = 1'b1;
      if (step >= data_delay)
        wvalid = 1'b1;
      ready_seen = gated.awready && awvalid && wvalid;
      bready = ready_always || chance(AXI_WRITES, 50);
      config_step();
      taken = ready_seen;
      if (step > 2000) begin
        finish_run(1'b0, "AXI write not taken");
        wait (0);
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 8'(next_random(AXI_WRITES));
    wdata = 32'(next_random(AXI_WRITES));
    forever begin
      bit response_seen;
      response_seen = gated.bvalid && bready;
      config_step();
      if (response_seen)
        break;
      bready = ready_always || chance(AXI_WRITES, 50);
    end
    bready = 1'b0;
    axi_writes++;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, bit ready_always);
    bit taken;
    axi_read_busy = 1'b1;
    araddr = address;
    arvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      bit ready_seen;
      ready_seen = gated.arready;
      rready = ready_always || chance(AXI_READS, 50);
      config_step();
      taken = ready_seen;
    end
    arvalid = 1'b0;
    araddr = 8'(next_random(AXI_READS));
    forever begin
      bit response_seen;
      response_seen = gated.rvalid && rready;
      config_step();
      if (response_seen)
        break;
      rready = ready_always || chance(AXI_READS, 50);
    end
    rready = 1'b0;
    axi_reads++;
    axi_read_busy = 1'b0;
  endtask

  function automatic logic [7:0] random_address(int stream);
    logic [7:0] address;
    address = chance(stream, 85) ? 8'(4 * pick(stream, 0, 4)) : 8'(4 * pick(stream, 5, 63));
    return address | 8'(pick(stream, 0, 3));
  endfunction

  // Writes: WINDOW, IRQ_ENABLE, count clears and the odd bad offset
  initial begin
    forever begin
      logic [7:0]  address;
      logic [31:0] data;
      logic [3:0]  strobes;
      int          gap;
      config_step();
      if (window_force && !finished) begin
        axi_write(WINDOW, 32'd64, 4'hF, 1'b1);
        window_force = 1'b0;
        continue;
      end
      if (!axi_on)
        continue;
      gap = chance(AXI_WRITES, 70) ? pick(AXI_WRITES, 0, 40) : pick(AXI_WRITES, 40, 600);
      for (int i = 0; i < gap && axi_on && !window_force; i++)
        config_step();
      if (!axi_on || window_force)
        continue;
      address = random_address(AXI_WRITES);
      data = 32'(next_random(AXI_WRITES));
      if (address[7:2] == 6'd0)
        data[7:0] = chance(AXI_WRITES, 75) ? 8'(pick(AXI_WRITES, 2, 64)) : 8'(pick(AXI_WRITES, 0, 255));
      if (address[7:2] == 6'd0 && window_locked)
        data[7:0] = 8'd64;
      strobes = chance(AXI_WRITES, 80) ? 4'hF : 4'(pick(AXI_WRITES, 0, 15));
      axi_write(address, data, strobes, chance(AXI_WRITES, 50));
    end
  end

  // Reads of every register and the odd bad offset
  initial begin
    forever begin
      int gap;
      config_step();
      if (!axi_on)
        continue;
      gap = chance(AXI_READS, 70) ? pick(AXI_READS, 0, 40) : pick(AXI_READS, 40, 600);
      for (int i = 0; i < gap && axi_on; i++)
        config_step();
      if (!axi_on)
        continue;
      axi_read(random_address(AXI_READS), chance(AXI_READS, 50));
    end
  end

  // Trace from a given cycle on, for a look inside both copies
  initial begin
    longint dump_from;
    string  dump_file;
    if ($value$plusargs("trace=%s", dump_file)) begin
      if (!$value$plusargs("dump_from=%d", dump_from))
        dump_from = 0;
      wait (cycle >= dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, gate_compare_tb);
    end
  end

endmodule
