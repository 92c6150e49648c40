// Wetzlar-HIST testbench

module wetzlar_hist_tb;

  // Times are kept in integer ps, because the clocks are built from ps edge times
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_VARIANTS = 24;
  localparam int SOURCE_DEPTH = 64;
  localparam longint STALL_LIMIT = 20000;
  localparam int MAX_ERRORS = 20;
  localparam logic [63:0] POISON_BEAT = 64'hFFFF_DFFF_C7FF_83FF;

  // Register offsets
  localparam logic [7:0] WINDOW = 8'h00;
  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] DROPPED = 8'h0C;
  localparam logic [7:0] PARITY_ERRORS = 8'h10;

  // Source queue items
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_GAP_RANDOM = 2;
  localparam int ITEM_SYNC = 3;
  localparam int ITEM_RATE_BEGIN = 4;
  localparam int ITEM_RATE_END = 5;
  localparam int ITEM_TIME = 6;

  // Reset kinds and modes
  localparam int RESET_CORE = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BOTH = 3;
  localparam int MODE_IDLE = 0;
  localparam int MODE_MID = 1;
  localparam int MODE_AXI = 2;
  localparam int MODE_PHASE = 3;
  localparam int MODE_CUT = 4;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ev_valid = 1'b0;
  logic [63:0]  ev_data = '0;
  logic         ev_ready;
  logic         ro_valid;
  logic         ro_last;
  logic [511:0] ro_data;
  logic         ro_ready = 1'b0;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;
  logic         test_mode = 1'b0;

  // Clock of the configuration domain as the block should see it: cfg_clk in
  // functional mode, clk in test mode
  logic         config_clk = 1'b0;

  // cfg_clk in test mode: CFG_RUN keeps it running, the others hold it
  localparam int CFG_RUN = 0;
  localparam int CFG_LOW = 1;
  localparam int CFG_HIGH = 2;
  int           cfg_clk_pattern = CFG_RUN;

  wetzlar_hist dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .ro_valid      (ro_valid),
    .ro_last       (ro_last),
    .ro_data       (ro_data),
    .ro_ready      (ro_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Run state
  string  test_name = "";
  string  case_name = "";
  string  then_name = "";
  int     seed = 1;
  real    period_ns = 0.943;
  longint period_fs = 943000;
  longint edge_count = -1;
  longint cycle_limit = 200000;
  longint last_progress = 0;
  int     errors = 0;
  bit     monitors_on = 1'b0;
  bit     finished = 1'b0;

  // Knobs from the case file
  int ev_gap_pct = 0;
  int ro_ready_pct = 100;
  int axi_ready_pct = 100;
  int axi_gap_max = 0;

  // Reset windows, in clk edge numbers
  longint core_quiet_from = NEVER;
  longint core_quiet_to = NEVER;
  longint core_flush_edge = NEVER;
  longint core_zero_from = NEVER;
  longint cfg_quiet_from = NEVER;
  longint cfg_quiet_to = NEVER;
  longint cfg_entry_min = NEVER;
  longint cfg_entry_max = NEVER;
  int     flush_readout = 0;

  // Failure and progress
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0.3f ns, edge %0d] %s", real'($time) / 1000.0, edge_count, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic void progress();
    last_progress = edge_count;
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", edge_count + 1);
    $display("summary: test %s, %0d beats, %0d photons, %0d read-outs, %0d AXI transfers, %0d errors",
             test_name, beats_accepted, photons_accepted, readouts_done, axi_transfers, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Edge times in ps, from the one time base of both clocks
  function automatic longint tick_time_ps(longint tick);
    return (tick * period_fs / 2 + 500) / 1000;
  endfunction

  function automatic longint edge_time_ps(longint edge_number);
    return tick_time_ps(2 * edge_number + 1);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint first_edge_at_or_after(longint time_ps);
    longint n;
    n = (time_ps * 1000 * 2 / period_fs - 1) / 2 - 2;
    if (n < 0)
      n = 0;
    while (edge_time_ps(n) < time_ps)
      n++;
    return n;
  endfunction

  function automatic longint first_edge_after(longint time_ps);
    longint n;
    n = first_edge_at_or_after(time_ps);
    if (edge_time_ps(n) == time_ps)
      n++;
    return n;
  endfunction

  function automatic longint edge_of_time(longint time_ps);
    return longint'(real'(time_ps) * 1000.0 / real'(period_fs) - 0.5);
  endfunction

  task automatic wait_until_ps(longint target_ps);
    longint delay_ps;
    delay_ps = target_ps - now_ps();
    if (delay_ps > 0)
      #(delay_ps);
  endtask

  function automatic longint next_cfg_edge(longint edge_number);
    return (edge_number % 2 == 0) ? edge_number : edge_number + 1;
  endfunction

  function automatic bit in_core_quiet(longint edge_number);
    return edge_number >= core_quiet_from && edge_number <= core_quiet_to;
  endfunction

  function automatic bit in_cfg_quiet(longint edge_number);
    return edge_number >= cfg_quiet_from && edge_number <= cfg_quiet_to;
  endfunction

  // Clocks: clk rises at every odd tick, cfg_clk at every other one of them
  initial begin : clock_source
    longint tick;
    tick = 0;
    forever begin
      tick++;
      wait_until_ps(tick_time_ps(tick));
      case (tick % 4)
        1: begin
          edge_count = edge_count + 1;
          clk = 1'b1;
          cfg_clk = cfg_clk_pattern != CFG_LOW;
          config_clk = 1'b1;
        end
        2: begin
          clk = 1'b0;
          if (test_mode)
            config_clk = 1'b0;
        end
        3: begin
          edge_count = edge_count + 1;
          clk = 1'b1;
          cfg_clk = cfg_clk_pattern == CFG_HIGH;
          config_clk = test_mode;
        end
        default: begin
          clk = 1'b0;
          config_clk = 1'b0;
        end
      endcase
    end
  end

  // Macro writes: each one at a rising edge of clk
  longint writes_checked = 0;

  function automatic void check_write_clocking();
    while (sram_log_pkg::write_times.size() > 0) begin
      longint time_ps;
      int     id;
      time_ps = sram_log_pkg::write_times.pop_front();
      id = sram_log_pkg::write_time_ids.pop_front();
      writes_checked++;
      if (edge_time_ps(first_edge_at_or_after(time_ps)) != time_ps)
        fail($sformatf("%s written at %0.3f ns, which is not a rising edge of clk",
                       sram_log_pkg::instance_name[id], real'(time_ps) / 1000.0));
    end
  endfunction

  always @(posedge clk)
    check_write_clocking();

  // Watchdog
  always @(posedge clk) begin
    if (!finished && edge_count > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_bench();
    end
    if (!finished && edge_count - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
      finish_bench();
    end
  end

  // Event source

  int          source_kind[$];
  logic [63:0] source_data[$];
  longint      source_arg[$];
  longint      source_arg2[$];
  string       source_label[$];

  bit     source_offering = 1'b0;
  bit     poison = 1'b0;
  longint gap_left = -1;
  longint sync_base = -1;
  longint sync_count = 0;
  longint last_accept_edge = 0;
  longint beats_accepted = 0;
  longint photons_accepted = 0;
  longint marker_edges[$];

  // Rate measurements
  string  rate_open_label[$];
  longint rate_open_start[$];
  longint rate_open_photons[$];
  longint rate_open_readouts[$];
  string  rate_closing_label[$];
  longint rate_closing_photons[$];
  longint rate_closing_start[$];
  longint rate_closing_accept[$];
  longint rate_closing_readout[$];
  longint markers_accepted = 0;
  bit     rate_waiting_start = 1'b0;
  string  rate_label[$];
  real    rate_value[$];

  // Latency samples
  bit     latency_on = 1'b0;
  longint last_readout_latency = -1;
  longint reference_latency = -1;
  longint latency_photon_edge[$];
  int     latency_photon_channel[$];
  int     latency_photon_bin[$];
  longint update_latency[$];
  longint readout_latency[$];

  // Window alternatives around a configuration reset
  bit     alt_active = 1'b0;
  int     alt_count = 0;
  longint alt_alive = 0;
  longint alt_marker_edges[$];
  bit     alt_reset_seen = 1'b0;

  function automatic void take_beat(logic [63:0] data);
    bit marker_seen;
    marker_seen = 1'b0;
    beats_accepted++;
    last_accept_edge = edge_count;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] value;
      value = data[16 * lane +: 16];
      if (value[15]) begin
        photons_accepted++;
        foreach (rate_open_photons[i])
          rate_open_photons[i]++;
        if (latency_on && !marker_seen) begin
          latency_photon_edge.push_back(edge_count);
          latency_photon_channel.push_back(int'(value[12:10]));
          latency_photon_bin.push_back(int'(value[9:0]));
        end
      end
      if (value[14]) begin
        marker_seen = 1'b1;
        markers_accepted++;
        marker_edges.push_back(edge_count);
        if (alt_active)
          alt_marker_edges.push_back(edge_count);
      end
    end
    progress();
  endfunction

  function automatic void pop_source();
    void'(source_kind.pop_front());
    void'(source_data.pop_front());
    void'(source_arg.pop_front());
    void'(source_arg2.pop_front());
    void'(source_label.pop_front());
  endfunction

  function automatic void push_source(int kind, logic [63:0] data, longint arg, longint arg2, string label);
    source_kind.push_back(kind);
    source_data.push_back(data);
    source_arg.push_back(arg);
    source_arg2.push_back(arg2);
    source_label.push_back(label);
  endfunction

  function automatic void record_rate(string label, longint photons, longint start, longint stop);
    real value;
    value = real'(photons) * 1000.0 / real'(stop - start + 1);
    rate_label.push_back(label);
    rate_value.push_back(value);
    $display("rate %s: %0d events in %0d cycles, %0.1f per 1000 cycles", label, photons, stop - start + 1, value);
  endfunction

  // Mode 0 stops at the last beat taken, mode 1 at this edge, and mode 2 at
  // the grant of the shot end, taken as 11 edges before word 0 of its read-out.
  function automatic void close_rate(string label, int mode);
    for (int i = 0; i < rate_open_label.size(); i++) begin
      if (rate_open_label[i] == label) begin
        if (mode == 2) begin
          rate_closing_label.push_back(label);
          rate_closing_photons.push_back(rate_open_photons[i]);
          rate_closing_start.push_back(rate_open_start[i]);
          rate_closing_accept.push_back(last_accept_edge);
          rate_closing_readout.push_back(markers_accepted - 1);
        end else begin
          record_rate(label, rate_open_photons[i], rate_open_start[i], mode == 1 ? edge_count : last_accept_edge);
        end
        rate_open_label.delete(i);
        rate_open_start.delete(i);
        rate_open_photons.delete(i);
        rate_open_readouts.delete(i);
        return;
      end
    end
    fail($sformatf("rate measurement %s closed but never opened", label));
  endfunction

  always @(posedge clk) begin : source
    // Check the handshake against the reset windows
    if (monitors_on && in_core_quiet(edge_count) && ev_ready)
      fail("ev_ready is high while the core is in reset or clearing its histograms");

    if (ev_valid && ev_ready && monitors_on) begin
      if (source_offering) begin
        take_beat(source_data[0]);
        pop_source();
        source_offering = 1'b0;
      end else if (poison) begin
        fail("the beat offered during the core reset was accepted");
      end
    end

    // Drop what the core reset throws away
    if (edge_count == core_flush_edge) begin
      while (source_kind.size() > 0)
        pop_source();
      source_offering = 1'b0;
      gap_left = -1;
      poison = 1'b1;
    end

    // Walk the queue to the next beat
    while (!source_offering && source_kind.size() > 0) begin
      int kind;
      kind = source_kind[0];
      if (kind == ITEM_GAP || kind == ITEM_GAP_RANDOM) begin
        if (gap_left < 0)
          gap_left = (kind == ITEM_GAP) ? source_arg[0] : longint'($urandom_range(int'(source_arg2[0]), int'(source_arg[0])));
        if (gap_left == 0) begin
          gap_left = -1;
          pop_source();
        end else begin
          gap_left--;
          progress();
          break;
        end
      end else if (kind == ITEM_SYNC) begin
        // The k-th mark starts k periods after the first, or at once when late
        if (sync_base < 0)
          sync_base = edge_count + 1;
        if (edge_count + 1 >= sync_base + sync_count * source_arg[0]) begin
          sync_count++;
          pop_source();
        end else begin
          progress();
          break;
        end
      end else if (kind == ITEM_RATE_BEGIN) begin
        rate_open_label.push_back(source_label[0]);
        rate_open_start.push_back(edge_count + 1);
        rate_open_photons.push_back(0);
        rate_open_readouts.push_back(markers_accepted);
        rate_waiting_start = 1'b1;
        pop_source();
      end else if (kind == ITEM_RATE_END) begin
        close_rate(source_label[0], int'(source_arg[0]));
        pop_source();
      end else if (kind == ITEM_TIME) begin
        $display("FIGURE %s %0.3f", source_label[0], real'($time) / 1000.0);
        pop_source();
      end else begin
        if (ev_gap_pct > 0 && $urandom_range(99, 0) < ev_gap_pct)
          break;
        source_offering = 1'b1;
        if (rate_waiting_start) begin
          foreach (rate_open_start[i])
            if (rate_open_photons[i] == 0)
              rate_open_start[i] = edge_count + 1;
          rate_waiting_start = 1'b0;
        end
      end
    end

    // Drive the port
    if (source_offering) begin
      ev_valid <= 1'b1;
      ev_data <= source_data[0];
    end else if (poison) begin
      ev_valid <= 1'b1;
      ev_data <= POISON_BEAT;
    end else begin
      ev_valid <= 1'b0;
      ev_data <= {$urandom, $urandom};
    end
  end

  // Read-out sink and expected read-outs

  int          record_first_variant[$];
  int          record_variants[$];
  longint      variant_mask[$];
  int          variant_first_pair[$];
  int          variant_pairs[$];
  int          pair_code[$];
  int          readouts_registered = 0;
  int          readout_next = 0;
  longint      readouts_done = 0;

  bit           in_readout = 1'b0;
  int           current_record = -1;
  int           current_word = 0;
  int           current_variants = 0;
  bit           variant_ok [MAX_VARIANTS];
  int           variant_bad_word [MAX_VARIANTS];
  logic [511:0] variant_bad_data [MAX_VARIANTS];
  logic [511:0] expected_word [MAX_VARIANTS][128];
  int           report_budget = 0;

  bit           hold_previous = 1'b0;
  logic         previous_last;
  logic [511:0] previous_data;
  bit           ro_valid_seen = 1'b0;

  function automatic void start_readout();
    current_record = readout_next;
    current_word = 0;
    in_readout = 1'b1;
    report_budget = 6;
    if (readout_next >= readouts_registered) begin
      fail($sformatf("read-out %0d starts with no shot end pending", readout_next));
      current_variants = 0;
      return;
    end
    current_variants = record_variants[current_record];
    for (int v = 0; v < current_variants; v++) begin
      int variant;
      variant = record_first_variant[current_record] + v;
      variant_ok[v] = current_variants == 1 || (variant_mask[variant] & alt_alive) != 0;
      variant_bad_word[v] = -1;
      for (int w = 0; w < 128; w++)
        expected_word[v][w] = '0;
      for (int p = 0; p < variant_pairs[variant]; p++) begin
        int code;
        int index;
        code = pair_code[variant_first_pair[variant] + p];
        index = code >>> 8;
        expected_word[v][index >>> 6][(index & 63) * 8 +: 8] = code[7:0];
      end
    end
  endfunction

  function automatic void report_word(int word, logic [511:0] expected, logic [511:0] seen);
    for (int b = 0; b < 64 && report_budget > 0; b++) begin
      if (expected[8 * b +: 8] != seen[8 * b +: 8]) begin
        fail($sformatf("read-out %0d word %0d channel %0d bin %0d: expected 0x%02h, seen 0x%02h",
                       current_record, word, b / 8, word * 8 + b % 8, expected[8 * b +: 8], seen[8 * b +: 8]));
        report_budget--;
      end
    end
  endfunction

  function automatic void finish_readout();
    longint matched;
    matched = 0;
    for (int v = 0; v < current_variants; v++)
      if (variant_ok[v])
        matched |= variant_mask[record_first_variant[current_record] + v];
    if (current_variants > 1) begin
      if ((matched & alt_alive) == 0) begin
        fail($sformatf("read-out %0d matches none of the %0d window alternatives", current_record, current_variants));
        for (int v = 0; v < current_variants; v++)
          if (variant_bad_word[v] >= 0 && report_budget > 0)
            report_word(variant_bad_word[v], expected_word[v][variant_bad_word[v]], variant_bad_data[v]);
      end
      alt_alive &= matched;
    end
    in_readout = 1'b0;
    readout_next++;
    readouts_done++;

    // A shot cannot be granted before the read-out ahead of it has ended
    foreach (rate_open_readouts[i])
      if (rate_open_readouts[i] == readouts_done && rate_open_start[i] <= edge_count)
        rate_open_start[i] = edge_count + 1;
    if (readouts_done % 16 == 0)
      $display("progress: %0d read-outs checked at edge %0d", readouts_done, edge_count);
  endfunction

  function automatic void take_word(logic [511:0] data, logic last);
    if (!in_readout) begin
      start_readout();
      if (marker_edges.size() > 0) begin
        longint latency;
        latency = edge_count - marker_edges.pop_front();
        last_readout_latency = latency;
        if (latency_on)
          readout_latency.push_back(latency);
      end else begin
        fail("read-out word 0 taken with no accepted shot end");
      end
      for (int i = 0; i < rate_closing_label.size(); i++) begin
        if (rate_closing_readout[i] == readouts_done) begin
          longint stop;
          stop = edge_count - 11;
          if (stop < rate_closing_accept[i])
            stop = rate_closing_accept[i];
          record_rate(rate_closing_label[i], rate_closing_photons[i], rate_closing_start[i], stop);
          rate_closing_label.delete(i);
          rate_closing_photons.delete(i);
          rate_closing_start.delete(i);
          rate_closing_accept.delete(i);
          rate_closing_readout.delete(i);
          break;
        end
      end
    end
    if (last != (current_word == 127))
      fail($sformatf("read-out %0d word %0d: ro_last is %0b", current_record, current_word, last));
    for (int v = 0; v < current_variants; v++) begin
      if (variant_ok[v] && data != expected_word[v][current_word]) begin
        variant_ok[v] = 1'b0;
        variant_bad_word[v] = current_word;
        variant_bad_data[v] = data;
        if (current_variants == 1)
          report_word(current_word, expected_word[v][current_word], data);
      end
    end
    current_word++;
    progress();
    if (current_word == 128)
      finish_readout();
  endfunction

  always @(posedge clk) begin : sink
    logic         valid;
    logic         last;
    logic [511:0] data;
    logic         ready;
    valid = ro_valid;
    last = ro_last;
    data = ro_data;
    ready = ro_ready;

    if (monitors_on) begin
      if (in_core_quiet(edge_count)) begin
        if (valid)
          fail("ro_valid is high while the core is in reset or clearing its histograms");
      end else begin
        if (hold_previous && (valid !== 1'b1 || last !== previous_last || data !== previous_data))
          fail("the read-out bus changed while ro_valid was high and ro_ready low");
        if (valid && ready)
          take_word(data, last);
        if (valid)
          ro_valid_seen = 1'b1;
      end
    end
    hold_previous = monitors_on && valid && !ready && !in_core_quiet(edge_count);
    previous_last = last;
    previous_data = data;

    // Abandon the read-out that the core reset ends
    if (edge_count == core_flush_edge) begin
      in_readout = 1'b0;
      readout_next = flush_readout;
      marker_edges.delete();
      hold_previous = 1'b0;
    end

    ro_ready <= (ro_ready_pct >= 100) ? 1'b1 : ($urandom_range(99, 0) < ro_ready_pct);
  end

  // AXI4-Lite monitor

  bit          write_outstanding = 1'b0;
  bit          read_outstanding = 1'b0;
  longint      write_taken_edge = -1;
  longint      read_taken_edge = -1;
  bit          b_hold = 1'b0;
  bit          r_hold = 1'b0;
  logic [1:0]  b_previous;
  logic [1:0]  r_previous_resp;
  logic [31:0] r_previous_data;
  longint      axi_transfers = 0;
  bit          read_busy = 1'b0;
  bit          write_busy = 1'b0;
  int          master_resets = 0;
  bit          master_cut = 1'b0;

  // Drop the valids as cfg_rst_n falls, as a master reset with the interface
  // would. The slave may still show its readies for up to two edges.
  always @(negedge cfg_rst_n) begin : master_reset
    master_resets++;
    master_cut = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  always @(posedge config_clk) begin : axi_monitor
    if (monitors_on) begin
      if (in_cfg_quiet(edge_count)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI ready or valid output high in configuration reset (aw %0b w %0b ar %0b b %0b r %0b)",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end else begin
        if (s_axi_awready !== s_axi_wready)
          fail("s_axi_awready and s_axi_wready differ");
        if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid) && !master_cut)
          fail("s_axi_awready raised without both write valids");
        if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_previous))
          fail("write response dropped or changed before s_axi_bready");
        if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_previous_resp || s_axi_rdata !== r_previous_data))
          fail("read response dropped or changed before s_axi_rready");
        if (s_axi_bvalid && !write_outstanding)
          fail("write response with no write taken");
        if (s_axi_rvalid && !read_outstanding)
          fail("read response with no read taken");
        if (s_axi_arready && read_outstanding)
          fail("s_axi_arready high while a read is in progress");
        if (s_axi_bvalid && s_axi_bready)
          write_outstanding = 1'b0;
        if (s_axi_rvalid && s_axi_rready)
          read_outstanding = 1'b0;
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
          if (write_outstanding)
            fail("a second write taken before the first was answered");
          write_outstanding = 1'b1;
          write_taken_edge = edge_count;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          if (read_outstanding)
            fail("a second read taken before the first was answered");
          read_outstanding = 1'b1;
          read_taken_edge = edge_count;
        end
      end
      if (master_cut && cfg_rst_n && edge_count > cfg_quiet_to)
        master_cut = 1'b0;
      b_hold = s_axi_bvalid && !s_axi_bready && !in_cfg_quiet(edge_count);
      r_hold = s_axi_rvalid && !s_axi_rready && !in_cfg_quiet(edge_count);
      b_previous = s_axi_bresp;
      r_previous_resp = s_axi_rresp;
      r_previous_data = s_axi_rdata;

      // A configuration reset drops the transfers in progress
      if (edge_count == cfg_quiet_from) begin
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        b_hold = 1'b0;
        r_hold = 1'b0;
      end
    end
    s_axi_bready <= (axi_ready_pct >= 100) ? 1'b1 : ($urandom_range(99, 0) < axi_ready_pct);
    s_axi_rready <= (axi_ready_pct >= 100) ? 1'b1 : ($urandom_range(99, 0) < axi_ready_pct);
  end

  // Processes that wait on an edge drive the ports a quarter cycle later, so that
  // no flop of the design sees an input change at the edge it samples.
  task automatic drive_point();
    longint delay_ps;
    delay_ps = period_fs / 4000;
    #(delay_ps);
  endtask

  // Configuration edges are every other clk edge, or every clk edge in test mode
  function automatic longint config_step();
    return test_mode ? 1 : 2;
  endfunction

  // Transfer was dropped by a configuration reset that started after it was taken
  function automatic bit dropped_by_reset(longint taken_edge);
    return cfg_quiet_from != NEVER && taken_edge < cfg_quiet_from && edge_count >= cfg_quiet_from;
  endfunction

  // Hold a new request while cfg_rst_n is low, and raise it from the edge after the release
  task automatic wait_master_reset();
    while (!cfg_rst_n) begin
      @(posedge cfg_rst_n);
      @(posedge config_clk);
      drive_point();
    end
  endtask

  // Give up a request that cfg_rst_n cut before its handshake, which was never taken
  function automatic void abandon_transfer(string kind, logic [7:0] address, output longint taken_edge,
                                           output bit dropped);
    taken_edge = -1;
    dropped = 1'b1;
    $display("%s of 0x%02h abandoned at the configuration reset, edge %0d", kind, address, edge_count);
    progress();
  endfunction

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint taken_edge, output bit dropped);
    int gap;
    int resets_seen;
    while (read_busy)
      @(posedge config_clk);
    read_busy = 1'b1;
    @(posedge config_clk);
    gap = (axi_gap_max > 0) ? $urandom_range(axi_gap_max, 0) : 0;
    repeat (gap) @(posedge config_clk);
    drive_point();
    wait_master_reset();
    resets_seen = master_resets;
    s_axi_araddr = address | 8'($urandom_range(3, 0));
    s_axi_arvalid = 1'b1;
    data = 'x;
    resp = 'x;
    forever begin
      @(posedge config_clk);
      if (s_axi_arvalid && s_axi_arready)
        break;
      if (master_resets != resets_seen) begin
        abandon_transfer("read", address, taken_edge, dropped);
        read_busy = 1'b0;
        return;
      end
    end
    taken_edge = edge_count;
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom);
    dropped = 1'b0;
    forever begin
      @(posedge config_clk);
      if (dropped_by_reset(taken_edge)) begin
        dropped = 1'b1;
        break;
      end
      // The response rises at the configuration edge after the one that took the request
      if ((edge_count == taken_edge + config_step() && s_axi_rvalid) ||
          (edge_count == taken_edge + 2 * config_step() && !s_axi_rvalid))
        fail($sformatf("s_axi_rvalid did not rise at the edge after the read of 0x%02h was taken", address));
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
    end
    read_busy = 1'b0;
    axi_transfers++;
    progress();
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output longint taken_edge, output bit dropped);
    int gap;
    int skew;
    int resets_seen;
    while (write_busy)
      @(posedge config_clk);
    write_busy = 1'b1;
    @(posedge config_clk);
    gap = (axi_gap_max > 0) ? $urandom_range(axi_gap_max, 0) : 0;
    skew = (axi_gap_max > 0) ? $urandom_range(4, 0) : 0;
    repeat (gap) @(posedge config_clk);
    drive_point();
    wait_master_reset();
    resets_seen = master_resets;
    s_axi_awaddr = address | 8'($urandom_range(3, 0));
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    resp = 'x;

    // Raise the two valids, possibly some cycles apart
    if (skew == 1 || skew == 2) begin
      s_axi_awvalid = 1'b1;
      repeat (skew) @(posedge config_clk);
      drive_point();
      if (master_resets == resets_seen)
        s_axi_wvalid = 1'b1;
    end else if (skew == 3 || skew == 4) begin
      s_axi_wvalid = 1'b1;
      repeat (skew - 2) @(posedge config_clk);
      drive_point();
      if (master_resets == resets_seen)
        s_axi_awvalid = 1'b1;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    forever begin
      @(posedge config_clk);
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        break;
      if (master_resets != resets_seen) begin
        abandon_transfer("write", address, taken_edge, dropped);
        write_busy = 1'b0;
        return;
      end
    end
    taken_edge = edge_count;
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    dropped = 1'b0;
    forever begin
      @(posedge config_clk);
      if (dropped_by_reset(taken_edge)) begin
        dropped = 1'b1;
        break;
      end
      if ((edge_count == taken_edge + config_step() && s_axi_bvalid) ||
          (edge_count == taken_edge + 2 * config_step() && !s_axi_bvalid))
        fail($sformatf("s_axi_bvalid did not rise at the edge after the write of 0x%02h was taken", address));
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
    end
    write_busy = 1'b0;
    axi_transfers++;
    progress();
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      taken;
    bit          dropped;
    axi_read(address, data, resp, taken, dropped);
    if (dropped)
      fail($sformatf("read of 0x%02h dropped with no reset", address));
    else if (data !== expected || resp !== expected_resp)
      fail($sformatf("read of 0x%02h: expected 0x%08h resp %0d, seen 0x%08h resp %0d",
                     address, expected, expected_resp, data, resp));
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_resp);
    logic [1:0] resp;
    longint     taken;
    bit         dropped;
    axi_write(address, data, strobe, resp, taken, dropped);
    if (dropped)
      fail($sformatf("write of 0x%02h dropped with no reset", address));
    else if (resp !== expected_resp)
      fail($sformatf("write of 0x%02h: expected resp %0d, seen %0d", address, expected_resp, resp));
  endtask

  // Sequencer helpers

  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      progress();
    end
  endtask

  task automatic wait_source_idle();
    while (source_kind.size() > 0 || source_offering)
      @(posedge clk);
  endtask

  task automatic drain(int quiet);
    wait_source_idle();
    while (readout_next < readouts_registered || in_readout)
      @(posedge clk);
    wait_clk(quiet);
  endtask

  task automatic push_beat(logic [63:0] data);
    while (source_kind.size() >= SOURCE_DEPTH)
      @(posedge clk);
    push_source(ITEM_BEAT, data, 0, 0, "");
  endtask

  // Switch test mode while clk and cfg_clk are both low, so that the
  // configuration domain gets no extra edge from the switch
  task automatic set_test_mode(bit enable, int pattern);
    while (read_busy || write_busy || read_outstanding || write_outstanding)
      @(posedge clk);
    do
      @(posedge clk);
    while (edge_count % 2 == 0);
    @(negedge clk);
    drive_point();
    if (enable) begin
      cfg_clk_pattern = pattern;
      test_mode = 1'b1;
    end else begin
      cfg_clk_pattern = CFG_RUN;
      cfg_clk = 1'b0;
      #1ps;
      test_mode = 1'b0;
    end
    if (!test_mode)
      $display("test mode off from edge %0d", edge_count + 1);
    else if (cfg_clk_pattern == CFG_RUN)
      $display("test mode on from edge %0d, cfg_clk running", edge_count + 1);
    else if (cfg_clk_pattern == CFG_LOW)
      $display("test mode on from edge %0d, cfg_clk held low", edge_count + 1);
    else
      $display("test mode on from edge %0d, cfg_clk held high", edge_count + 1);
    progress();
  endtask

  task automatic write_window(int value);
    wait_source_idle();
    check_write(WINDOW, value, 4'b0001, 2'd0);
  endtask

  // Counters, status and the interrupt pin after a drain
  task automatic check_counts(longint dropped_expected, longint parity_expected, int irq_expected);
    logic [31:0] status;
    status = {30'd0, parity_expected != 0, dropped_expected != 0};
    check_read(DROPPED, 32'(dropped_expected), 2'd0);
    check_read(PARITY_ERRORS, 32'(parity_expected), 2'd0);
    check_read(IRQ_STATUS, status, 2'd0);
    repeat (2) @(posedge config_clk);
    if (irq !== 1'(irq_expected))
      fail($sformatf("irq is %0b, expected %0d", irq, irq_expected));
  endtask

  // DROPPED after a clear in traffic: at least the evictions after it, at most all
  task automatic check_dropped_range(longint low, longint high);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      taken;
    bit          dropped;
    axi_read(DROPPED, data, resp, taken, dropped);
    if (dropped || resp !== 2'd0 || data < low || data > high)
      fail($sformatf("DROPPED after a clear in traffic is %0d, expected %0d to %0d", data, low, high));
    else
      $display("DROPPED after a clear in traffic: %0d, expected %0d to %0d", data, low, high);
  endtask

  task automatic flip_bit(string pattern, int address, int bit_index);
    int request;
    wait_until_ps(now_ps() + period_fs / 4000);
    request = sram_log_pkg::add_flip(pattern, address, bit_index);
    ->sram_log_pkg::flip_request;
    #1ps;
    if (sram_log_pkg::flip_hits[request] != 1)
      fail($sformatf("flip of %s address %0d bit %0d reached %0d macros", pattern, address, bit_index,
                     sram_log_pkg::flip_hits[request]));
  endtask

  // Update latency of each photon from the write log
  task automatic collect_update_latency();
    while (latency_photon_edge.size() > 0) begin
      longint accepted;
      int     channel;
      int     bin;
      int     word;
      bit     found;
      accepted = latency_photon_edge.pop_front();
      channel = latency_photon_channel.pop_front();
      bin = latency_photon_bin.pop_front();
      word = bin >> 3;
      found = 1'b0;
      foreach (sram_log_pkg::writes[i]) begin
        sram_log_pkg::write_record_t record;
        int id;
        record = sram_log_pkg::writes[i];
        id = record.instance_id;
        if (sram_log_pkg::instance_kind[id] == sram_log_pkg::KIND_HISTOGRAM &&
            sram_log_pkg::instance_channel[id] == channel &&
            sram_log_pkg::instance_bank[id] == word >> 6 &&
            record.address == (word & 63) &&
            edge_of_time(record.time_ps) > accepted &&
            record.data[8 * (bin & 7) +: 7] != record.old_data[8 * (bin & 7) +: 7]) begin
          update_latency.push_back(edge_of_time(record.time_ps) - accepted);
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("no macro write changed channel %0d bin %0d after its beat at edge %0d", channel, bin, accepted));
    end
    sram_log_pkg::writes.delete();
  endtask

  // Resets

  event reset_fell;
  int   reset_number = 0;

  // Drive one reset: choose the instant, hold it, release it and record the windows
  task automatic drive_reset(int kind, int length, int mode, int phase);
    longint fall_ps;
    longint rise_ps;
    longint domain_ps;
    longint hold_ps;
    longint edge_incl;
    longint edge_strict;

    // A cut starts from the cfg_clk edge that the caller has just seen
    if (mode == MODE_PHASE || mode == MODE_CUT) begin
      longint base;
      if (mode == MODE_PHASE)
        @(posedge cfg_clk);
      base = edge_count;
      if (phase % 4 == 0)
        wait_until_ps(edge_time_ps(base + longint'(phase / 4)));
      else
        wait_until_ps(edge_time_ps(base) + (longint'(phase) * period_fs / 4 + 500) / 1000);
    end else begin
      @(posedge clk);
      wait_until_ps(now_ps() + longint'($urandom_range(85, 15)) * period_fs / 100000);
    end

    if (length <= 0)
      length = $urandom_range(12, 3);
    domain_ps = (kind == RESET_CORE) ? period_fs / 1000 : 2 * period_fs / 1000;
    hold_ps = length * domain_ps;

    fall_ps = now_ps();
    edge_incl = first_edge_at_or_after(fall_ps);
    edge_strict = first_edge_after(fall_ps);
    if (kind != RESET_CONFIG) begin
      flush_readout = readouts_registered;
      core_flush_edge = edge_strict + 1;
      core_quiet_from = edge_strict + 2;
      core_zero_from = edge_strict + 3;
      core_quiet_to = NEVER;
      rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      cfg_entry_min = next_cfg_edge(edge_incl) + 2;
      cfg_entry_max = next_cfg_edge(edge_strict) + 2;
      cfg_quiet_from = cfg_entry_max + 2;
      cfg_quiet_to = NEVER;
      cfg_rst_n = 1'b0;
      if (alt_active)
        alt_reset_seen = 1'b1;
    end
    reset_number++;
    ->reset_fell;
    $display("reset: %s low at %0.3f ns for %0d cycles (mode %0d)",
             kind == RESET_CORE ? "rst_n" : kind == RESET_CONFIG ? "cfg_rst_n" : "rst_n and cfg_rst_n",
             real'($time) / 1000.0, length, mode);

    wait_until_ps(fall_ps + hold_ps);
    rise_ps = now_ps();
    edge_incl = first_edge_at_or_after(rise_ps);
    if (kind != RESET_CONFIG) begin
      core_quiet_to = edge_incl + 1 + 64;
      poison = 1'b0;
      rst_n = 1'b1;
    end
    if (kind != RESET_CORE) begin
      cfg_quiet_to = next_cfg_edge(edge_incl) + 2 + 2;
      cfg_rst_n = 1'b1;
    end
    progress();
  endtask

  // A read held across a reset; its value depends on when it was taken
  task automatic read_across_reset(int kind, int number, logic [7:0] address, longint prior, longint later);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      taken;
    bit          dropped;
    axi_read(address, data, resp, taken, dropped);
    wait (reset_number >= number);
    if (dropped)
      return;
    if (resp !== 2'd0) begin
      fail($sformatf("read of 0x%02h across a reset: resp %0d", address, resp));
    end else if (kind == RESET_CORE) begin
      if (taken >= core_zero_from && data !== 32'(later))
        fail($sformatf("read of 0x%02h taken at edge %0d in core reset: expected %0d, seen %0d",
                       address, taken, later, data));
      else if (taken <= core_flush_edge && prior >= 0 && data !== 32'(prior))
        fail($sformatf("read of 0x%02h taken at edge %0d before core reset: expected %0d, seen %0d",
                       address, taken, prior, data));
    end else begin
      if (taken > cfg_entry_max && data !== 32'(later))
        fail($sformatf("read of 0x%02h taken at edge %0d after configuration reset: expected %0d, seen %0d",
                       address, taken, later, data));
      else if (taken <= cfg_entry_min && prior >= 0 && data !== 32'(prior))
        fail($sformatf("read of 0x%02h taken at edge %0d before configuration reset: expected %0d, seen %0d",
                       address, taken, prior, data));
    end
  endtask

  // Write of IRQ_ENABLE held across a configuration reset, then read back
  task automatic write_across_reset(int kind, int number, logic [31:0] value);
    logic [1:0] resp;
    longint     taken;
    bit         dropped;
    axi_write(IRQ_ENABLE, value, 4'b0001, resp, taken, dropped);
    wait (reset_number >= number);
    if (!dropped && resp !== 2'd0)
      fail($sformatf("write of IRQ_ENABLE across a reset: resp %0d", resp));
    wait (rst_n && cfg_rst_n);
    repeat (3) @(posedge cfg_clk);
    if (kind == RESET_CORE)
      check_read(IRQ_ENABLE, value, 2'd0);
    else if (taken > cfg_entry_max + 2)
      check_read(IRQ_ENABLE, value, 2'd0);
    else
      check_read(IRQ_ENABLE, 32'd0, 2'd0);
  endtask

  task automatic run_reset(int kind, int length, int mode, int arg, longint window, longint irq_enable,
                           longint dropped, longint parity);
    longint window_after;
    int     number;
    number = reset_number + 1;
    window_after = (kind == RESET_CORE) ? window : 64;

    if (mode == MODE_AXI) begin
      // A transfer started before the reset, which falls in its cycle arg % 8
      int offset;
      offset = arg % 8;
      fork
        begin
          if (arg >= 8)
            write_across_reset(kind, number, 32'd3);
          else if (kind == RESET_CONFIG)
            read_across_reset(kind, number, WINDOW, window, window_after);
          else
            read_across_reset(RESET_CORE, number, DROPPED, dropped, 0);
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          drive_reset(kind, length, MODE_AXI, 0);
        end
      join
    end else begin
      fork
        drive_reset(kind, length, mode, arg);
        begin
          @(reset_fell);
          if (kind == RESET_CONFIG)
            read_across_reset(RESET_CONFIG, number, WINDOW, window, window_after);
          else
            read_across_reset(RESET_CORE, number, DROPPED, dropped, 0);
        end
      join
    end

    // Accesses from the first cycle after the reset, beside the new traffic
    fork
      begin
        if (kind != RESET_CORE)
          check_read(WINDOW, 32'd64, 2'd0);
        if (kind != RESET_CONFIG) begin
          check_read(DROPPED, 32'd0, 2'd0);
          check_read(PARITY_ERRORS, 32'd0, 2'd0);
        end
        if (kind != RESET_CORE && !(mode == MODE_AXI && arg >= 8)) begin
          check_read(IRQ_ENABLE, 32'd0, 2'd0);
          if (irq !== 1'b0)
            fail("irq is high after the configuration reset");
        end
      end
    join_none
  endtask

  // Transfer cut by cfg_rst_n between the edge that raises the slave's readies
  // and the next one. The master drops its valids with the reset, so nothing may
  // be taken, and irq may only fall because no register can be written.
  task automatic cut_transfer(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                              int eighth, int length);
    logic [31:0] seen;
    logic [1:0]  resp;
    longint      taken;
    bit          dropped;
    bit          done;
    logic        irq_before;
    longint      cut_edge;

    done = 1'b0;
    cut_edge = -1;
    fork
      begin
        if (write)
          axi_write(address, data, strobe, resp, taken, dropped);
        else
          axi_read(address, seen, resp, taken, dropped);
        if (!dropped || taken >= 0)
          fail($sformatf("%s of 0x%02h cut by cfg_rst_n was taken at edge %0d", write ? "write" : "read",
                         address, taken));
      end
      begin
        // Find the edge E after which the readies are high, and cut in the cycle after it
        do begin
          @(posedge cfg_clk);
          #1ps;
        end while (!(write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1));
        cut_edge = edge_count;
        drive_reset(RESET_CONFIG, length, MODE_CUT, eighth);
        while (edge_count <= cfg_quiet_to + 2)
          @(posedge cfg_clk);
        done = 1'b1;
      end
      begin
        irq_before = irq;
        while (!done) begin
          @(posedge cfg_clk);
          if (irq === 1'b1 && irq_before !== 1'b1)
            fail($sformatf("irq rose at edge %0d, after a %s of 0x%02h cut at edge %0d",
                           edge_count, write ? "write" : "read", address, cut_edge));
          irq_before = irq;
        end
      end
    join
    $display("%s of 0x%02h cut: readies at edge %0d, cfg_rst_n low %0d/8 of a cycle later for %0d cycles",
             write ? "write" : "read", address, cut_edge, eighth, length);
  endtask

  // Window alternatives: check that one consistent switch to 64 explains the read-outs
  task automatic close_alternatives();
    int must_old;
    int may_old;
    bit found;
    if (alt_marker_edges.size() != alt_count - 1)
      fail($sformatf("window alternatives: %0d shot ends accepted, %0d expected", alt_marker_edges.size(), alt_count - 1));
    if (!alt_reset_seen)
      fail("window alternatives with no configuration reset");
    must_old = 0;
    may_old = 0;
    foreach (alt_marker_edges[i]) begin
      if (alt_marker_edges[i] <= cfg_entry_min)
        must_old++;
      if (alt_marker_edges[i] <= cfg_entry_max + 2)
        may_old++;
    end
    found = 1'b0;
    for (int m = must_old; m <= may_old && m < alt_count; m++)
      if (alt_alive[m])
        found = 1'b1;
    if (!found)
      fail($sformatf("window seen by the core: read-outs fit switch points 0x%0h, timing allows %0d to %0d",
                     alt_alive, must_old, may_old));
    else
      $display("window alternatives: read-outs fit 0x%0h, timing allows %0d to %0d", alt_alive, must_old, may_old);
    alt_active = 1'b0;
    alt_alive = '1;
    alt_marker_edges.delete();
    alt_reset_seen = 1'b0;
  endtask

  // Case file

  int case_file = 0;

  function automatic string next_token();
    string token;
    int    count;
    forever begin
      token = "";
      count = $fscanf(case_file, "%s", token);
      if (count != 1)
        return "";
      if (token[0] != "#")
        return token;
      void'($fgets(token, case_file));
    end
  endfunction

  function automatic longint next_number();
    longint value;
    if ($fscanf(case_file, "%d", value) != 1) begin
      fail("case file: number expected");
      return 0;
    end
    return value;
  endfunction

  function automatic logic [63:0] next_hex();
    logic [63:0] value;
    if ($fscanf(case_file, "%h", value) != 1) begin
      fail("case file: hex value expected");
      return 0;
    end
    return value;
  endfunction

  function automatic void read_expected_readout();
    int variants;
    variants = int'(next_number());
    if (variants < 1 || variants > MAX_VARIANTS)
      fail($sformatf("case file: %0d variants in a read-out", variants));
    record_first_variant.push_back(variant_mask.size());
    record_variants.push_back(variants);
    for (int v = 0; v < variants; v++) begin
      int pairs;
      variant_mask.push_back(longint'(next_hex()));
      pairs = int'(next_number());
      variant_first_pair.push_back(pair_code.size());
      variant_pairs.push_back(pairs);
      for (int p = 0; p < pairs; p++)
        pair_code.push_back(int'(next_hex()));
    end
    readouts_registered++;
  endfunction

  function automatic int reset_kind(string name);
    if (name == "core")
      return RESET_CORE;
    if (name == "cfg")
      return RESET_CONFIG;
    if (name == "both")
      return RESET_BOTH;
    fail($sformatf("case file: unknown reset %s", name));
    return RESET_BOTH;
  endfunction

  function automatic int reset_mode(string name);
    if (name == "idle")
      return MODE_IDLE;
    if (name == "mid")
      return MODE_MID;
    if (name == "axi")
      return MODE_AXI;
    if (name == "phase")
      return MODE_PHASE;
    fail($sformatf("case file: unknown reset mode %s", name));
    return MODE_IDLE;
  endfunction

  task automatic print_latency_figures();
    longint worst;
    if (update_latency.size() == 0 || readout_latency.size() == 0) begin
      fail("latency: no samples taken");
      return;
    end
    worst = 0;
    foreach (update_latency[i])
      if (update_latency[i] > worst)
        worst = update_latency[i];
    $display("latency: %0d update samples, %0d read-out samples", update_latency.size(), readout_latency.size());
    // Sign-off also takes the largest value over the runs of every figure as
    // bench_max_NAME, so both names carry the largest uncontended sample.
    $display("FIGURE update_latency_cycles %0d", worst);
    $display("FIGURE max_update_latency_cycles %0d", worst);
    worst = 0;
    foreach (readout_latency[i])
      if (readout_latency[i] > worst)
        worst = readout_latency[i];
    $display("FIGURE readout_latency_cycles %0d", worst);
    $display("FIGURE max_readout_latency_cycles %0d", worst);
  endtask

  function automatic real rate_minimum(string label, output int samples);
    real minimum;
    minimum = 0.0;
    samples = 0;
    foreach (rate_label[i]) begin
      if (rate_label[i] == label) begin
        if (samples == 0 || rate_value[i] < minimum)
          minimum = rate_value[i];
        samples++;
      end
    end
    return minimum;
  endfunction

  function automatic real rate_mean(string label);
    real total;
    int  samples;
    total = 0.0;
    samples = 0;
    foreach (rate_label[i]) begin
      if (rate_label[i] == label) begin
        total += rate_value[i];
        samples++;
      end
    end
    return samples > 0 ? total / samples : 0.0;
  endfunction

  // The run
  initial begin : sequencer
    string  path;
    string  command;
    string  name;
    longint a;
    longint b;
    longint c;
    longint d;
    logic [63:0] value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("then=%s", then_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_fs = longint'(period_ns * 1.0e6);
    void'($urandom(seed));
    alt_alive = '1;
    $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, seed, period_ns, 2 * period_ns);

    case_name = test_name;
    path = {"tests/cases/", case_name, ".txt"};
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end

    forever begin
      command = next_token();
      if (command == "" || command == "END") begin
        // Go on with the case named by +then, in the same run
        if (then_name == "")
          break;
        $fclose(case_file);
        case_name = then_name;
        then_name = "";
        path = {"tests/cases/", case_name, ".txt"};
        case_file = $fopen(path, "r");
        if (case_file == 0) begin
          fail($sformatf("cannot open %s", path));
          break;
        end
        $display("case %s follows at edge %0d", case_name, edge_count);
        continue;
      end
      case (command)
        "TEST": begin
          name = next_token();
          if (name != case_name)
            fail($sformatf("case file is for %s", name));
        end
        "LIMIT": cycle_limit = (edge_count > 0 ? edge_count : 0) + next_number();
        "KNOB": begin
          name = next_token();
          a = next_number();
          case (name)
            "ev_gap": ev_gap_pct = int'(a);
            "ro_ready": ro_ready_pct = int'(a);
            "axi_ready": axi_ready_pct = int'(a);
            "axi_gap": axi_gap_max = int'(a);
            default: fail($sformatf("case file: unknown knob %s", name));
          endcase
        end
        "POWERUP": begin
          // Both resets low from time 0, released after a cfg_clk cycles, at an offset from an edge
          a = next_number();
          b = next_number();
          core_flush_edge = 1;
          core_quiet_from = 2;
          core_zero_from = 3;
          cfg_entry_min = 2;
          cfg_entry_max = 2;
          cfg_quiet_from = 4;
          while (edge_count < 3)
            @(posedge clk);
          monitors_on = 1'b1;
          wait_until_ps(edge_time_ps(2 * a) + b * period_fs / 100000);
          c = first_edge_at_or_after(now_ps());
          core_quiet_to = c + 1 + 64;
          cfg_quiet_to = next_cfg_edge(c) + 4;
          rst_n = 1'b1;
          cfg_rst_n = 1'b1;
          poison = 1'b0;
          $display("power-up: both resets released at %0.3f ns", real'($time) / 1000.0);
        end
        "B": push_beat(next_hex());
        "G": push_source(ITEM_GAP, 0, next_number(), 0, "");
        "GR": begin
          a = next_number();
          b = next_number();
          push_source(ITEM_GAP_RANDOM, 0, b, a, "");
        end
        "P": push_source(ITEM_SYNC, 0, next_number(), 0, "");
        "RB": push_source(ITEM_RATE_BEGIN, 0, 0, 0, next_token());
        "RE": begin
          name = next_token();
          push_source(ITEM_RATE_END, 0, next_number(), 0, name);
        end
        "T": push_source(ITEM_TIME, 0, 0, 0, next_token());
        "TS": $display("FIGURE %s %0.3f", next_token(), real'($time) / 1000.0);
        "RO": read_expected_readout();
        "WIN": write_window(int'(next_number()));
        "AW": begin
          a = next_hex();
          b = next_hex();
          c = next_hex();
          d = next_number();
          check_write(8'(a), 32'(b), 4'(c), 2'(d));
        end
        "AR": begin
          a = next_hex();
          b = next_hex();
          c = next_number();
          check_read(8'(a), 32'(b), 2'(c));
        end
        "AWR": begin
          // Write and read of one register raised in the same cycle
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] seen;
          logic [1:0]  read_resp;
          logic [1:0]  write_resp;
          longint      read_edge;
          longint      write_edge;
          bit          read_dropped;
          bit          write_dropped;
          int          saved_gap;
          a = next_hex();
          b = next_hex();
          c = next_hex();
          old_value = 32'(next_hex());
          new_value = 32'(next_hex());
          wait_source_idle();
          saved_gap = axi_gap_max;
          axi_gap_max = 0;
          fork
            axi_write(8'(a), 32'(b), 4'(c), write_resp, write_edge, write_dropped);
            axi_read(8'(a), seen, read_resp, read_edge, read_dropped);
          join
          axi_gap_max = saved_gap;
          if (read_edge <= write_edge && seen !== old_value)
            fail($sformatf("read of 0x%02h with a write at edge %0d: expected the old 0x%08h, seen 0x%08h",
                           8'(a), write_edge, old_value, seen));
          if (read_edge > write_edge && seen !== new_value)
            fail($sformatf("read of 0x%02h after a write: expected 0x%08h, seen 0x%08h", 8'(a), new_value, seen));
          if (read_edge == write_edge)
            $display("write and read of 0x%02h taken at one edge", 8'(a));
        end
        "D": begin
          a = next_number();
          drain(int'(a));
          if (latency_on)
            collect_update_latency();
        end
        "CNT": begin
          a = next_number();
          b = next_number();
          c = next_number();
          check_counts(a, b, int'(c));
        end
        "CRANGE": begin
          a = next_number();
          b = next_number();
          check_dropped_range(a, b);
        end
        "FH": begin
          a = next_number();
          b = next_number();
          c = next_number();
          flip_bit($sformatf("g_chan[%0d].u_chan.u_bank%0d.u_mem", a, b >> 6), int'(b & 63), int'(c));
        end
        "FR": begin
          a = next_number();
          b = next_number();
          flip_bit($sformatf("u_ring_mem%0d.u_mem", (a >> 2) & 3), int'(a >> 4), int'((a & 3) * 16 + b));
        end
        "ALT": begin
          alt_count = int'(next_number());
          alt_active = 1'b1;
          alt_alive = '1;
          alt_marker_edges.delete();
          alt_reset_seen = 1'b0;
        end
        "ALTEND": close_alternatives();
        "TM": begin
          name = next_token();
          case (name)
            "off": set_test_mode(1'b0, CFG_RUN);
            "run": set_test_mode(1'b1, CFG_RUN);
            "low": set_test_mode(1'b1, CFG_LOW);
            "high": set_test_mode(1'b1, CFG_HIGH);
            default: fail($sformatf("case file: unknown test mode setting %s", name));
          endcase
        end
        "RST": begin
          int kind;
          int mode;
          if (test_mode)
            fail("case file: reset in test mode");
          kind = reset_kind(next_token());
          a = next_number();
          mode = reset_mode(next_token());
          b = next_number();
          value = next_number();
          c = next_number();
          d = next_number();
          run_reset(kind, int'(a), mode, int'(b), longint'(value), c, d, next_number());
        end
        "CW": begin
          a = next_hex();
          b = next_hex();
          c = next_hex();
          d = next_number();
          cut_transfer(1'b1, 8'(a), 32'(b), 4'(c), int'(d), int'(next_number()));
        end
        "CR": begin
          a = next_hex();
          b = next_number();
          cut_transfer(1'b0, 8'(a), 32'd0, 4'd0, int'(b), int'(next_number()));
        end
        "WAITRO": begin
          ro_valid_seen = 1'b0;
          while (!ro_valid_seen)
            @(posedge clk);
        end
        "WAIT": wait_clk(int'(next_number()));
        "LAT": begin
          latency_on = next_number() != 0;
          sram_log_pkg::writes.delete();
          sram_log_pkg::log_enable = latency_on;
        end
        "FIGLAT": print_latency_figures();
        "ROREF": begin
          reference_latency = last_readout_latency;
          if (reference_latency < 0)
            fail("ROREF: no read-out latency taken yet");
          else
            $display("read-out latency reference: %0d cycles", reference_latency);
        end
        "ROSAME": begin
          if (reference_latency < 0 || last_readout_latency != reference_latency)
            fail($sformatf("read-out latency %0d cycles, the reference took %0d", last_readout_latency, reference_latency));
          else
            $display("read-out latency %0d cycles, as the reference", last_readout_latency);
        end
        "FIGRATE": begin
          int samples;
          real minimum;
          name = next_token();
          command = next_token();
          minimum = rate_minimum(name, samples);
          if (samples == 0)
            fail($sformatf("rate %s: no samples", name));
          $display("FIGURE %s %0.1f", command, minimum);
        end
        "FIGMEAN": begin
          name = next_token();
          command = next_token();
          $display("FIGURE %s %0.1f", command, rate_mean(name));
        end
        "REQ": begin
          int samples;
          real minimum;
          name = next_token();
          a = next_number();
          minimum = rate_minimum(name, samples);
          if (samples == 0 || minimum < real'(a))
            fail($sformatf("rate %s: %0.1f events per 1000 cycles, at least %0d required", name, minimum, a));
        end
        default: fail($sformatf("case file: unknown command %s", command));
      endcase
      if (errors >= MAX_ERRORS)
        break;
    end

    // Nothing may be left over
    if (errors < MAX_ERRORS) begin
      drain(20);
      if (rate_open_label.size() != 0 || rate_closing_label.size() != 0)
        fail("rate measurement left open");
      if (alt_active)
        fail("window alternatives left open");
      if (test_mode)
        fail("test mode left on");
    end
    check_write_clocking();
    $display("macro model: %0d writes checked at clk edges, %0d reads at the edge of a write to their address",
             writes_checked, sram_log_pkg::collisions);
    finish_bench();
  end

endmodule
