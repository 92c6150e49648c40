// Register file model log and fault injection

package sram_log_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Instance kinds
  localparam int KIND_OTHER = 0;
  localparam int KIND_HISTOGRAM = 1;
  localparam int KIND_RING = 2;

  typedef struct {
    longint  time_ps;
    int      instance_id;
    int      address;
    logic [63:0] data;
    logic [63:0] old_data;
  } write_record_t;

  // Instance registry, filled by each model at time 0
  string instance_name[$];
  int    instance_kind[$];
  int    instance_channel[$];
  int    instance_bank[$];

  // Write log, kept only while enabled
  bit            log_enable;
  write_record_t writes[$];

  // Time and instance of every write, which the bench checks against its clock
  longint write_times[$];
  int     write_time_ids[$];

  // Reads sampled at the edge of a write to the same address
  int collisions;

  // Flip requests, served by every model whose name contains the pattern
  event  flip_request;
  string flip_pattern[$];
  int    flip_address[$];
  int    flip_bit[$];
  int    flip_hits[$];

  function automatic int find_text(string text, string pattern, int start = 0);
    for (int i = start; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int number_after(string text, string prefix);
    int position;
    int value;
    position = find_text(text, prefix);
    if (position < 0)
      return -1;
    value = 0;
    for (int i = position + prefix.len(); i < text.len(); i++) begin
      if (text[i] < 8'd48 || text[i] > 8'd57)
        break;
      value = value * 10 + (int'(text[i]) - 48);
    end
    return value;
  endfunction

  function automatic int register_instance(string name);
    int kind;
    int channel;
    int bank;
    channel = number_after(name, "g_chan[");
    bank = number_after(name, "u_bank");
    kind = KIND_OTHER;
    if (channel >= 0 && bank >= 0) begin
      kind = KIND_HISTOGRAM;
    end else if (number_after(name, "u_ring_mem") >= 0) begin
      kind = KIND_RING;
      bank = number_after(name, "u_ring_mem");
    end
    instance_name.push_back(name);
    instance_kind.push_back(kind);
    instance_channel.push_back(channel);
    instance_bank.push_back(bank);
    return instance_name.size() - 1;
  endfunction

  function automatic void log_write(int id, int address, logic [63:0] old_data, logic [63:0] data);
    write_record_t record;
    write_times.push_back($time);
    write_time_ids.push_back(id);
    if (!log_enable)
      return;
    record.time_ps = $time;
    record.instance_id = id;
    record.address = address;
    record.data = data;
    record.old_data = old_data;
    writes.push_back(record);
  endfunction

  // Queue a flip; the caller triggers flip_request afterwards
  function automatic int add_flip(string pattern, int address, int bit_index);
    flip_pattern.push_back(pattern);
    flip_address.push_back(address);
    flip_bit.push_back(bit_index);
    flip_hits.push_back(0);
    return flip_pattern.size() - 1;
  endfunction

endpackage
