-- Channel update pipeline

const
  WORDS: 2;
  BYTES: 2;
  COUNT_RANGE: 4;
  QUEUE_DEPTH: 2;
  LANES: 2;
  BARRIER_BOUND: 7;

type
  word_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  count_t: 0..COUNT_RANGE-1;
  delta_t: -2..2;
  sign_t: 1..1;
  lanes_t: 0..LANES;
  depth_t: 0..QUEUE_DEPTH;
  source_t: enum { MEMORY, FROM_NEW, FROM_WRITTEN, FROM_OLDER };
  phase_t: enum { RUN, BARRIER, SWEEP };

  bytes_t: array [byte_t] of count_t;

  update_t: record
    word: word_t;
    byte: byte_t;
    sign: sign_t;
  end;

  merged_t: record
    valid: boolean;
    word: word_t;
    delta: array [byte_t] of delta_t;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
    delta: array [byte_t] of delta_t;
    poison: boolean;
    data: bytes_t;
    source: source_t;
  end;

  written_t: record
    valid: boolean;
    word: word_t;
    data: bytes_t;
  end;

  readout_t: record
    valid: boolean;
    word: word_t;
  end;

var
  allocation_count: lanes_t;
  allocation: array [1..LANES] of update_t;
  crossbar_count: lanes_t;
  crossbar: array [1..LANES] of update_t;
  queue_count: depth_t;
  queue: array [1..QUEUE_DEPTH] of update_t;
  merge: merged_t;
  read_stage: read_t;
  read_data: read_t;
  new_word: written_t;
  written: written_t;
  written_older: written_t;
  memory: array [word_t] of bytes_t;

  credit: depth_t;
  credit_return: 0..2;
  busy: boolean;

  phase: phase_t;
  barrier_cycles: 0..BARRIER_BOUND;
  readout_read: readout_t;
  readout_next: word_t;

  -- Reference counts of every granted update
  applied: array [word_t] of bytes_t;

function wrap(value: -16..16): count_t;
begin
  return ((value % COUNT_RANGE) + COUNT_RANGE) % COUNT_RANGE;
end;

function step(sign: sign_t): delta_t;
begin
  if sign = 1 then return 1; else return -1; end;
end;

function latest(word: word_t; byte: byte_t): count_t;
begin
  if new_word.valid & new_word.word = word then
    return new_word.data[byte];
  else
    return memory[word][byte];
  end;
end;

-- Sum of the deltas of one byte still ahead of the new word register
function pending(word: word_t; byte: byte_t): -12..12;
var sum: -12..12;
begin
  sum := 0;
  for i: 1..LANES do
    if i <= allocation_count then
      if allocation[i].word = word & allocation[i].byte = byte then sum := sum + step(allocation[i].sign); end;
    end;
    if i <= crossbar_count then
      if crossbar[i].word = word & crossbar[i].byte = byte then sum := sum + step(crossbar[i].sign); end;
    end;
  end;
  for i: 1..QUEUE_DEPTH do
    if i <= queue_count then
      if queue[i].word = word & queue[i].byte = byte then sum := sum + step(queue[i].sign); end;
    end;
  end;
  if merge.valid & merge.word = word then sum := sum + merge.delta[byte]; end;
  if read_stage.valid & read_stage.word = word then sum := sum + read_stage.delta[byte]; end;
  if read_data.valid & read_data.word = word then sum := sum + read_data.delta[byte]; end;
  return sum;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_written(var stage: written_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  allocation_count := 0;
  undefine allocation;
  crossbar_count := 0;
  undefine crossbar;
  queue_count := 0;
  undefine queue;
  undefine merge;
  merge.valid := false;
  clear_read(read_stage);
  clear_read(read_data);
  clear_written(new_word);
  clear_written(written);
  clear_written(written_older);
  for w: word_t do
    for b: byte_t do
      memory[w][b] := 0;
      applied[w][b] := 0;
    end;
  end;
  credit := QUEUE_DEPTH;
  credit_return := 0;
  busy := false;
  phase := RUN;
  barrier_cycles := 0;
  undefine readout_read;
  readout_read.valid := false;
  readout_next := 0;
end;

ruleset grants: lanes_t;
        word1: word_t; byte1: byte_t; sign1: sign_t;
        word2: word_t; byte2: byte_t; sign2: sign_t;
        shot_end: boolean; stall: boolean do
  rule "clock edge"
    (grants = 0 | phase = RUN)
    & grants <= credit
    & (grants >= 1 | (word1 = 0 & byte1 = 0 & sign1 = 1))
    & (grants >= 2 | (word2 = 0 & byte2 = 0 & sign2 = 1))
    & (phase = RUN | !shot_end)
    & (phase = SWEEP | !stall)
  ==>
  var
    write_enable: boolean;
    write_word: word_t;
    write_data: bytes_t;
    sample: read_t;
    readout_sample: readout_t;
    sampled_data: bytes_t;
    sampled_poison: boolean;
    base: bytes_t;
    next_new: written_t;
    source: source_t;
    popped: 0..2;
    sweep_start: boolean;
    grant: array [1..LANES] of update_t;
  begin
    -- Latch the macro ports of this edge
    write_enable := new_word.valid;
    if write_enable then
      write_word := new_word.word;
      write_data := new_word.data;
    end;
    readout_sample := readout_read;
    assert !(merge.valid & readout_sample.valid) "update read and read-out read meet at the read port";

    -- Sample the read port, undefined when the word is written at this edge
    if merge.valid | readout_sample.valid then
      if merge.valid then
        sampled_poison := write_enable & write_word = merge.word;
        sampled_data := memory[merge.word];
      else
        sampled_poison := write_enable & write_word = readout_sample.word;
        sampled_data := memory[readout_sample.word];
      end;
    end;

    -- Check the read-out word
    if readout_sample.valid then
      assert !sampled_poison "read-out sampled a word at its write edge";
      assert sampled_data = applied[readout_sample.word] "read-out differs from the applied updates";
    end;

    -- Compute the new word from the registered select
    clear_written(next_new);
    if read_data.valid then
      switch read_data.source
        case MEMORY:
          assert !read_data.poison "undefined read data used";
          base := read_data.data;
        case FROM_NEW:
          assert new_word.valid & new_word.word = read_data.word "select names a stale new word";
          base := new_word.data;
        case FROM_WRITTEN:
          assert written.valid & written.word = read_data.word "select names a stale written word";
          base := written.data;
        case FROM_OLDER:
          assert written_older.valid & written_older.word = read_data.word "select names a stale older word";
          base := written_older.data;
      end;
      next_new.valid := true;
      next_new.word := read_data.word;
      for b: byte_t do
        next_new.data[b] := wrap(base[b] + read_data.delta[b]);
      end;
    end;

    -- Select the forwarding source one cycle ahead, youngest first
    if read_stage.valid then
      if read_data.valid & read_data.word = read_stage.word then
        source := FROM_NEW;
      elsif new_word.valid & new_word.word = read_stage.word then
        source := FROM_WRITTEN;
      elsif written.valid & written.word = read_stage.word then
        source := FROM_OLDER;
      else
        source := MEMORY;
      end;
    end;

    -- Write the macro and shift the forwarding registers
    if write_enable then
      memory[write_word] := write_data;
    end;
    written_older := written;
    written := new_word;
    new_word := next_new;

    -- Move the read stages
    if read_stage.valid then
      read_data := read_stage;
      read_data.source := source;
      if source != MEMORY then
        undefine read_data.data;
        undefine read_data.poison;
      end;
    else
      clear_read(read_data);
    end;
    if merge.valid then
      read_stage.valid := true;
      read_stage.word := merge.word;
      read_stage.delta := merge.delta;
      read_stage.poison := sampled_poison;
      if sampled_poison then
        undefine read_stage.data;
      else
        read_stage.data := sampled_data;
      end;
      undefine read_stage.source;
    else
      clear_read(read_stage);
    end;

    -- Merge the queue head with the entry behind it on the same word
    popped := 0;
    if queue_count >= 1 then
      merge.valid := true;
      merge.word := queue[1].word;
      for b: byte_t do merge.delta[b] := 0; end;
      merge.delta[queue[1].byte] := step(queue[1].sign);
      popped := 1;
      if queue_count >= 2 then
        if queue[2].word = queue[1].word then
          merge.delta[queue[2].byte] := merge.delta[queue[2].byte] + step(queue[2].sign);
          popped := 2;
        end;
      end;
    else
      undefine merge;
      merge.valid := false;
    end;
    for i: 1..QUEUE_DEPTH do
      if i + popped <= queue_count then
        queue[i] := queue[i + popped];
      end;
    end;
    queue_count := queue_count - popped;

    -- Enter the crossbar register into the queue
    for i: 1..LANES do
      if i <= crossbar_count then
        assert queue_count < QUEUE_DEPTH "queue overflow";
        queue_count := queue_count + 1;
        queue[queue_count] := crossbar[i];
      end;
    end;
    for i: 1..QUEUE_DEPTH do
      if i > queue_count then undefine queue[i]; end;
    end;
    crossbar := allocation;
    crossbar_count := allocation_count;

    -- Barrier and read-out sweep
    sweep_start := phase = BARRIER & allocation_count = 0 & !busy;
    undefine readout_read;
    readout_read.valid := false;
    if sweep_start then
      phase := SWEEP;
      barrier_cycles := 0;
      readout_read.valid := true;
      readout_read.word := 0;
      readout_next := 1;
    elsif phase = BARRIER then
      assert barrier_cycles < BARRIER_BOUND "barrier not met within the bound";
      barrier_cycles := barrier_cycles + 1;
    elsif phase = SWEEP & !stall then
      if readout_next = 0 then
        phase := RUN;
      else
        readout_read.valid := true;
        readout_read.word := readout_next;
        readout_next := (readout_next + 1) % WORDS;
      end;
    end;

    -- Grant new updates into the allocation register
    undefine grant;
    if grants >= 1 then
      grant[1].word := word1; grant[1].byte := byte1; grant[1].sign := sign1;
    end;
    if grants >= 2 then
      grant[2].word := word2; grant[2].byte := byte2; grant[2].sign := sign2;
    end;
    allocation := grant;
    allocation_count := grants;
    for i: 1..LANES do
      if i <= grants then
        applied[grant[i].word][grant[i].byte] :=
          wrap(applied[grant[i].word][grant[i].byte] + step(grant[i].sign));
      end;
    end;
    if shot_end then
      phase := BARRIER;
      barrier_cycles := 0;
    end;

    -- Return credits one edge after the pop
    credit := credit - grants + credit_return;
    credit_return := popped;
    busy := crossbar_count > 0 | queue_count > 0 | merge.valid | read_stage.valid | read_data.valid;
  end;
end;

-- Conservation
invariant "memory and pipeline hold every applied update"
  forall w: word_t do
    forall b: byte_t do
      wrap(latest(w, b) + pending(w, b)) = applied[w][b]
    end
  end;

invariant "credits account for every queue entry"
  credit + allocation_count + crossbar_count + queue_count + credit_return = QUEUE_DEPTH;

invariant "no undefined data in a written word"
  (!new_word.valid | !isundefined(new_word.data[0]))
  & (!read_data.valid | read_data.source != MEMORY | !read_data.poison);
