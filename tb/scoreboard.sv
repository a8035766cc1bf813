`timescale 1ns/1ps

module scoreboard (
  input  logic        clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        trigger,
  input  logic        trigger_busy,
  input  logic        trigger_force,
  input  logic        busy,
  input  logic [9:0]  port0_data,
  input  logic [9:0]  port1_data,
  input  logic [9:0]  port2_data,
  input  logic [9:0]  port3_data,
  input  logic        port0_frame,
  input  logic        port1_frame,
  input  logic        port2_frame,
  input  logic        port3_frame,
  input  real         clk_period,
  input  logic [7:0]  lanes,
  input  int          event_count,
  input  logic [63:0] event_words [0:255],
  input  int          event_length,
  input  real         event_header_time,
  input  real         event_summary_time,
  input  int          quiet_cycles,
  input  logic        in_event,
  input  int          write_count,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  real         write_time,
  input  int          read_count,
  input  logic [6:0]  read_address,
  input  logic [15:0] read_data,
  input  real         read_first,
  input  real         read_last,
  input  logic        finish,
  output int          events_low,
  output int          events_high,
  output int          refused_low,
  output int          refused_high,
  output int          flagged_low,
  output int          flagged_high,
  output logic [4:0]  sticky_expected,
  output logic        settled,
  output int          core_reset_count,
  output real         core_reset_time,
  output int          errors,
  output int          latency_cycles,
  output int          matched_count,
  output int          flagged_count
);

  localparam int  HISTORY = 32768;
  localparam int  LATENCY_MAX = 750;
  localparam int  OVERWRITE_AGE = 864;
  localparam int  SETTLE_CYCLES = 300;
  localparam int  CONFIG_SETTLE = 10;

  // classes of a trigger that produced no event
  localparam int  MUST = 0;
  localparam int  REFUSED = 1;
  localparam int  UNCERTAIN = 2;
  localparam int  UNCOUNTED = 3;

  localparam int  HAZARD_CORE = 0;
  localparam int  HAZARD_LINK = 1;
  localparam int  HAZARD_BIST = 2;

  // samples as they arrived, one entry a link cycle
  logic [43:0] history [0:HISTORY-1];
  longint      link_edge;
  real         first_edge_time;
  real         link_period;
  logic        trigger_previous;
  real         trigger_rise;

  // triggers
  longint      trigger_edge [$];
  real         trigger_time [$];
  bit          trigger_compliant [$];
  bit          trigger_done [$];
  bit          trigger_probe [$];
  int          first_open;
  bit          compliant;

  // alignment epochs, each with the candidates that the timing allows
  real         epoch_start [$];
  real         epoch_busy_from [$];
  longint      epoch_frame_low [$];
  longint      epoch_frame_high [$];
  bit          epoch_complete [$];
  bit          epoch_closed [$];
  longint      epoch_bin_first [$];
  longint      epoch_bin_last [$];
  longint      candidate_align [$][$];
  longint      candidate_offset [$][$];
  bit          candidate_alive [$][$];

  // write segments after a BIST
  real         segment_start [$];
  longint      segment_first_low [$];
  longint      segment_first_high [$];

  // configuration versions
  real         version_time [$];
  bit          version_hard [$];
  int          version_latency [$];
  int          version_window [$];
  logic [319:0] version_pedestal [$];
  logic [319:0] version_threshold [$];

  // pedestal and threshold writes are applied in order and never undone
  int          applied_floor;
  real         previous_end;
  bit          uncertain_between;

  // resets and BIST seen through CONTROL
  int          hazard_kind [$];
  real         hazard_time [$];
  real         hazard_until [$];
  bit          bist_pending;
  int          bist_hazard;
  real         bist_active_seen;

  int          matched_since;
  int          refused_since;
  int          uncertain_since;
  int          flagged_since;
  logic [3:0]  frame_sticky;
  bit          config_sticky;
  real         clear_time;


  task automatic fail(string text);
    errors++;
    if (errors <= 60)
      $display("%0.1f ns scoreboard error: %s", $realtime, text);
  endtask

  function automatic longint edge_at(real t);
    if (link_period <= 0.0)
      return 0;
    if (t < first_edge_time)
      return 0;
    return longint'($floor((t - first_edge_time) / link_period + 1e-6)) + 1;
  endfunction

  function automatic longint floor_div8(longint value);
    if (value >= 0)
      return value / 8;
    return -((-value + 7) / 8);
  endfunction

  function automatic int epoch_of(real t);
    int found;
    found = -1;
    for (int k = 0; k < epoch_start.size(); k++)
      if (epoch_start[k] <= t)
        found = k;
    return found;
  endfunction

  function automatic int trigger_epoch(int i);
    return epoch_of(trigger_time[i]);
  endfunction

  function automatic bit counted(int i, int e, int c);
    return trigger_edge[i] >= candidate_align[e][c];
  endfunction

  function automatic int number_of(int i, int e, int c);
    int count;
    count = 0;
    for (int j = 0; j <= i; j++)
      if (trigger_epoch(j) == e && counted(j, e, c))
        count++;
    return (count - 1) & 16'hffff;
  endfunction

  function automatic longint bin_of(longint edge_index, int e, int c);
    return floor_div8(edge_index - candidate_offset[e][c]);
  endfunction

  function automatic int phase_of(longint edge_index, int e, int c);
    return int'(edge_index - candidate_offset[e][c] - 8 * bin_of(edge_index, e, c));
  endfunction

  function automatic int first_alive(int e);
    if (e < 0)
      return -1;
    for (int c = 0; c < candidate_alive[e].size(); c++)
      if (candidate_alive[e][c])
        return c;
    return -1;
  endfunction

  function automatic logic [9:0] sample(longint cycle, int strip);
    logic [43:0] entry;
    entry = history[int'(cycle % HISTORY)];
    return entry[10 * (strip / 8) +: 10];
  endfunction

  // configuration in force
  function automatic int version_before(real t, real settle);
    int found;
    found = 0;
    for (int v = 0; v < version_time.size(); v++)
      if ((version_hard[v] && version_time[v] <= t) || version_time[v] + settle <= t)
        found = v;
    return found;
  endfunction

  function automatic int version_until(real t);
    int found;
    found = 0;
    for (int v = 0; v < version_time.size(); v++)
      if (version_time[v] <= t)
        found = v;
    return found;
  endfunction

  // classify a trigger that will never see its event
  function automatic int classify(int i);
    int e;
    int alive;
    int counted_in;
    real t;
    t = trigger_time[i];
    e = trigger_epoch(i);
    if (e < 0)
      return UNCOUNTED;
    alive = 0;
    counted_in = 0;
    for (int c = 0; c < candidate_alive[e].size(); c++)
      if (candidate_alive[e][c]) begin
        alive++;
        if (counted(i, e, c))
          counted_in++;
      end
    if (!epoch_complete[e] || alive == 0)
      return UNCERTAIN;
    if (counted_in == 0)
      return UNCOUNTED;
    if (counted_in != alive)
      return UNCERTAIN;
    for (int h = 0; h < hazard_kind.size(); h++) begin
      if (hazard_kind[h] == HAZARD_CORE && t < hazard_time[h] + 40.0 * clk_period)
        return UNCERTAIN;
      if (hazard_kind[h] == HAZARD_LINK && t >= hazard_time[h] - 12.0 * clk_period
          && t < hazard_time[h] + 40.0 * clk_period)
        return UNCERTAIN;
      if (hazard_kind[h] == HAZARD_BIST && t >= hazard_time[h] - 12.0 * clk_period
          && t <= hazard_until[h])
        return REFUSED;
    end
    if (trigger_compliant[i])
      return MUST;
    return REFUSED;
  endfunction

  function automatic bit must_refuse(int i);
    real t;
    t = trigger_time[i];
    for (int h = 0; h < hazard_kind.size(); h++)
      if (hazard_kind[h] == HAZARD_BIST && t > hazard_time[h] + 16.0 * clk_period
          && t < hazard_until[h] - 10.0 * clk_period)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic describe(int i, output string text);
    int e;
    int c;
    e = trigger_epoch(i);
    c = first_alive(e);
    if (c < 0)
      text = $sformatf("trigger at %0.1f ns (link edge %0d, no alignment)", trigger_time[i], trigger_edge[i]);
    else
      text = $sformatf("trigger %0d at %0.1f ns (stamp %0d/%0d)", number_of(i, e, c), trigger_time[i],
                       bin_of(trigger_edge[i], e, c) & 1023, phase_of(trigger_edge[i], e, c));
  endtask

  task automatic resolve(int i);
    string text;
    int kind;
    if (trigger_done[i])
      return;
    trigger_done[i] = 1'b1;
    kind = classify(i);
    describe(i, text);
    case (kind)
      MUST:
        fail({"lost accepted ", text});
      REFUSED:
        refused_since++;
      UNCERTAIN: begin
        uncertain_since++;
        uncertain_between = 1'b1;
      end
      default: ;
    endcase
    if (verbose)
      $display("%0.1f ns scoreboard: no event for %s, class %0d", $realtime, text, kind);
    case (kind)
      default: ;
    endcase
  endtask

  task automatic advance_open();
    while (first_open < trigger_done.size() && trigger_done[first_open])
      first_open++;
  endtask

  // expected words after the header
  task automatic build(input int e, input int c, input longint stamp, input int latency, input int window,
                       input int v, output logic [63:0] words [$], output string problem);
    longint start;
    logic [9:0] raw [0:31][0:31];
    bit crosses [0:31];
    bit kept [0:31];
    logic [30:0] record [0:31];
    int kept_count;
    logic [31:0] mask;
    int first_kept;
    logic [63:0] current;
    int position;
    words.delete();
    problem = "";
    start = stamp - latency;
    for (int bin = 0; bin < window; bin++) begin
      longint cycle;
      cycle = candidate_offset[e][c] + 8 * (start + bin);
      if (cycle < 1 || cycle + 7 > link_edge || link_edge - cycle >= HISTORY - 8) begin
        problem = $sformatf("window bin %0d is outside the recorded samples", start + bin);
        return;
      end
      for (int strip = 0; strip < 32; strip++)
        raw[bin][strip] = sample(cycle + strip % 8, strip);
    end
    for (int strip = 0; strip < 32; strip++) begin
      int pedestal;
      int threshold;
      int peak;
      int peak_time;
      int charge;
      pedestal = int'(version_pedestal[v][10 * strip +: 10]);
      threshold = int'(version_threshold[v][10 * strip +: 10]);
      peak = 0;
      peak_time = 0;
      charge = 0;
      crosses[strip] = 1'b0;
      for (int bin = 0; bin < window; bin++) begin
        int corrected;
        corrected = int'(raw[bin][strip]) > pedestal ? int'(raw[bin][strip]) - pedestal : 0;
        if (corrected > threshold)
          crosses[strip] = 1'b1;
        if (corrected > peak) begin
          peak = corrected;
          peak_time = bin;
        end
        charge += corrected;
      end
      record[strip] = {16'(charge), 5'(peak_time), 10'(peak)};
    end
    kept_count = 0;
    first_kept = -1;
    for (int strip = 0; strip < 32; strip++) begin
      kept[strip] = crosses[strip] || (strip > 0 && crosses[strip - 1]) || (strip < 31 && crosses[strip + 1]);
      mask[strip] = kept[strip];
      if (kept[strip]) begin
        kept_count++;
        if (first_kept < 0)
          first_kept = strip;
      end
    end
    words.push_back({1'b0, first_kept >= 0 ? record[first_kept] : 31'h0, mask});
    begin
      int pending;
      pending = 0;
      current = '0;
      for (int strip = first_kept + 1; strip < 32 && first_kept >= 0; strip++) begin
        if (!kept[strip])
          continue;
        if (pending == 0) begin
          current = {1'b0, record[strip], 32'h0};
          pending = 1;
        end else begin
          current[30:0] = record[strip];
          words.push_back(current);
          pending = 0;
        end
      end
      if (pending)
        words.push_back(current);
    end
    current = '0;
    position = 63;
    for (int bin = 0; bin < window && kept_count > 0; bin++)
      for (int strip = 0; strip < 32; strip++) begin
        if (!kept[strip])
          continue;
        for (int b = 9; b >= 0; b--) begin
          current[position] = raw[bin][strip][b];
          position--;
          if (position < 0) begin
            words.push_back(current);
            current = '0;
            position = 63;
          end
        end
      end
    if (position != 63)
      words.push_back(current);
  endtask

  task automatic check_event();
    logic [63:0] header;
    int number;
    int stamp_bin;
    int stamp_phase;
    int window;
    int latency;
    bit overwrite;
    bit unwritten;
    int found;
    int found_epoch;
    int found_candidate;
    bit queue_empty_before;
    string text;
    header = event_words[0];
    number = int'(header[63:48]);
    stamp_bin = int'(header[47:38]);
    stamp_phase = int'(header[37:35]);
    window = int'(header[34:29]);
    latency = int'(header[28:19]);
    overwrite = header[12];
    unwritten = header[11];

    if (int'(header[18:13]) != int'(lanes))
      fail($sformatf("event %0d carries %0d lanes, ID says %0d", number, header[18:13], lanes));

    // the trigger with this number and stamp
    found = -1;
    found_epoch = -1;
    found_candidate = -1;
    for (int i = first_open; i < trigger_edge.size() && found < 0; i++) begin
      int e;
      if (trigger_done[i])
        continue;
      e = trigger_epoch(i);
      if (e < 0)
        continue;
      for (int c = 0; c < candidate_alive[e].size(); c++) begin
        if (!candidate_alive[e][c] || !counted(i, e, c))
          continue;
        if (number_of(i, e, c) == number && (bin_of(trigger_edge[i], e, c) & 1023) == stamp_bin
            && phase_of(trigger_edge[i], e, c) == stamp_phase) begin
          found = i;
          found_epoch = e;
          found_candidate = c;
          break;
        end
      end
    end
    if (found < 0) begin
      if (first_open < trigger_edge.size()) begin
        describe(first_open, text);
        text = {", the oldest open is ", text};
      end else
        text = ", no trigger open";
      fail($sformatf("event %0d with stamp %0d/%0d at %0.1f ns matches no trigger%s", number, stamp_bin,
                     stamp_phase, event_header_time, text));
      return;
    end

    for (int j = first_open; j < found; j++)
      resolve(j);
    for (int c = 0; c < candidate_alive[found_epoch].size(); c++)
      if (candidate_alive[found_epoch][c])
        if (!counted(found, found_epoch, c) || number_of(found, found_epoch, c) != number
            || (bin_of(trigger_edge[found], found_epoch, c) & 1023) != stamp_bin
            || phase_of(trigger_edge[found], found_epoch, c) != stamp_phase)
          candidate_alive[found_epoch][c] = 1'b0;
    trigger_done[found] = 1'b1;
    advance_open();
    matched_count++;
    // the queue is empty from the end of an event to the next trigger, unless an older trigger may have been taken
    queue_empty_before = !uncertain_between && previous_end < trigger_time[found];
    previous_end = $realtime;
    uncertain_between = 1'b0;
    if (verbose)
      $display("%0.1f ns scoreboard: event %0d stamp %0d/%0d window %0d latency %0d flags %b%b, %0d words, trigger at %0.1f ns",
               $realtime, number, stamp_bin, stamp_phase, window, latency, overwrite, unwritten, event_length,
               trigger_time[found]);
    matched_since++;

    if (must_refuse(found))
      fail($sformatf("event %0d for a trigger sent at %0.1f ns during a BIST", number, trigger_time[found]));

    if (trigger_probe[found]) begin
      int cycles;
      cycles = int'($ceil((event_header_time - trigger_time[found]) / clk_period - 1e-6));
      if (cycles > latency_cycles)
        latency_cycles = cycles;
    end

    // window and latency taken at queue entry
    begin
      int low;
      int high;
      bit ok;
      low = version_before(trigger_time[found], 10.0 * clk_period);
      high = version_until(trigger_time[found] + 12.0 * clk_period);
      ok = 1'b0;
      for (int v = low; v <= high; v++)
        if (version_latency[v] == latency && version_window[v] == window)
          ok = 1'b1;
      if (!ok) begin
        fail($sformatf("event %0d carries window %0d latency %0d, expected window %0d latency %0d", number,
                       window, latency, version_window[low], version_latency[low]));
        return;
      end
    end

    // flags
    begin
      longint stamp;
      longint start;
      longint first_low;
      longint first_high;
      longint age;
      int s;
      stamp = bin_of(trigger_edge[found], found_epoch, found_candidate);
      start = stamp - latency;
      first_low = floor_div8(candidate_align[found_epoch][found_candidate]
                             - candidate_offset[found_epoch][found_candidate]);
      first_high = first_low;
      s = -1;
      for (int k = 0; k < segment_start.size(); k++)
        if (segment_start[k] <= trigger_time[found] && segment_start[k] > epoch_start[found_epoch])
          s = k;
      if (s >= 0) begin
        first_low = segment_first_low[s];
        first_high = segment_first_high[s];
      end
      if (start < first_low && !unwritten)
        fail($sformatf("event %0d: window start %0d was never written since reset or BIST (first %0d), no unwritten flag",
                       number, start & 1023, first_low & 1023));
      if (start >= first_high && unwritten)
        fail($sformatf("event %0d: unwritten flag on window start %0d, written from bin %0d", number,
                       start & 1023, first_high & 1023));
      age = bin_of(edge_at(event_header_time), found_epoch, found_candidate) - start + 1;
      if (overwrite && age < OVERWRITE_AGE)
        fail($sformatf("event %0d: overwrite flag with at most %0d bins written since its window start", number,
                       age));
    end

    if (overwrite || unwritten) begin
      flagged_count++;
      flagged_since++;
      return;
    end

    // content against each configuration that may be in force
    begin
      int low;
      int high;
      int used;
      logic [63:0] expected [$];
      logic [63:0] first_expected [$];
      string problem;
      longint stamp;
      stamp = bin_of(trigger_edge[found], found_epoch, found_candidate);

      // with the queue empty before the trigger, every earlier write is in force for its first pass
      low = applied_floor;
      for (int v = 0; v < version_time.size(); v++)
        if (version_hard[v] && version_time[v] <= trigger_time[found] && v > low)
          low = v;
      if (queue_empty_before) begin
        int settled_version;
        settled_version = version_before(trigger_time[found], real'(CONFIG_SETTLE) * clk_period);
        if (settled_version > low)
          low = settled_version;
      end
      // a write after the summary came too late for the first pass
      high = version_until(event_summary_time);
      used = -1;
      for (int v = low; v <= high && used < 0; v++) begin
        bit same;
        build(found_epoch, found_candidate, stamp, latency, window, v, expected, problem);
        if (problem != "") begin
          fail($sformatf("event %0d: %s", number, problem));
          return;
        end
        if (v == version_until(trigger_time[found]) || first_expected.size() == 0)
          first_expected = expected;
        same = expected.size() + 1 == event_length;
        for (int k = 0; k < expected.size() && same; k++)
          if (expected[k] !== event_words[k + 1])
            same = 1'b0;
        if (same)
          used = v;
      end
      if (verbose)
        $display("%0.1f ns scoreboard: event %0d configurations %0d to %0d, matches %0d", $realtime, number, low,
                 high, used);
      if (used >= 0)
        applied_floor = used;
      else begin
        int differing;
        int first_word;
        differing = 0;
        first_word = -1;
        for (int k = 0; k < first_expected.size() && k + 1 < event_length; k++)
          if (first_expected[k] !== event_words[k + 1]) begin
            differing++;
            if (first_word < 0)
              first_word = k + 1;
          end
        if (first_word < 0)
          first_word = first_expected.size() + 1 < event_length ? first_expected.size() + 1 : event_length;
        fail($sformatf("event %0d (stamp %0d/%0d, header at %0.1f ns) matches none of configurations %0d to %0d: %0d words, expected %0d; %0d words differ, first word %0d expected %016h seen %016h",
                       number, stamp_bin, stamp_phase, event_header_time, low, high, event_length,
                       first_expected.size() + 1, differing, first_word,
                       first_word - 1 < first_expected.size() ? first_expected[first_word - 1] : 64'h0,
                       first_word < event_length ? event_words[first_word] : 64'h0));
      end
    end
  endtask

  // every output word of the model case against the reference model's list
  bit          model_mode;
  bit          verbose;
  bit          model_loaded;
  logic [63:0] model_words [$];
  int          model_next;

  task automatic load_model_words();
    int file;
    string line;
    string name;
    int expected_count;
    bit first;
    name = $sformatf("tests/cases/model_case/expected_l%0d.hex", lanes);
    file = $fopen(name, "r");
    model_loaded = 1'b1;
    if (file == 0) begin
      fail({"cannot open ", name});
      return;
    end
    first = 1'b1;
    expected_count = 0;
    while ($fgets(line, file)) begin
      logic [63:0] value;
      if (line.len() < 1 || line.getc(0) == "/")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      if (first)
        expected_count = int'(value);
      else
        model_words.push_back(value);
      first = 1'b0;
    end
    $fclose(file);
    if (expected_count != model_words.size())
      fail($sformatf("%s announces %0d words and holds %0d", name, expected_count, model_words.size()));
  endtask

  task automatic compare_model();
    if (!model_loaded)
      load_model_words();
    for (int k = 0; k < event_length; k++) begin
      if (model_next >= model_words.size())
        fail($sformatf("output word %0d (%016h) beyond the model's %0d words", model_next, event_words[k],
                       model_words.size()));
      else if (event_words[k] !== model_words[model_next])
        fail($sformatf("output word %0d: model %016h, seen %016h", model_next, model_words[model_next],
                       event_words[k]));
      model_next++;
    end
  endtask

  initial
    forever begin
      @(event_count);
      if (event_count > 0) begin
        check_event();
        if (model_mode)
          compare_model();
      end
    end

  // samples and trigger edges at the pads
  initial
    forever begin
      @(posedge trigger);
      trigger_rise = $realtime;
    end

  always @(posedge link_clk) begin
    int e;
    link_edge++;
    if (link_edge == 1)
      first_edge_time = $realtime;
    else if (link_edge == 2)
      link_period = $realtime - first_edge_time;
    history[int'(link_edge % HISTORY)] = {port3_frame, port2_frame, port1_frame, port0_frame,
                                           port3_data, port2_data, port1_data, port0_data};

    // alignment candidates from port 0 frame bits
    e = epoch_start.size() - 1;
    if (e >= 0 && !epoch_complete[e] && !epoch_closed[e] && port0_frame === 1'b1
        && link_edge >= epoch_frame_low[e]) begin
      for (longint b = epoch_bin_first[e]; b <= epoch_bin_last[e]; b++) begin
        candidate_align[e].push_back(link_edge);
        candidate_offset[e].push_back(link_edge - 8 * b);
        candidate_alive[e].push_back(1'b1);
      end
      if (link_edge > epoch_frame_high[e])
        epoch_complete[e] = 1'b1;
      if (verbose)
        $display("%0.1f ns scoreboard: alignment candidate at link edge %0d", $realtime, link_edge);
    end

    // frame bits away from phase 0
    if (e >= 0 && epoch_complete[e] && rst_n === 1'b1) begin
      int c;
      c = first_alive(e);
      if (c >= 0 && link_edge >= candidate_align[e][c] && phase_of(link_edge, e, c) != 0
          && $realtime > clear_time + 10.0 * clk_period) begin
        if (verbose && {port3_frame, port2_frame, port1_frame, port0_frame} & ~frame_sticky)
          $display("%0.1f ns scoreboard: frame bits %b at phase %0d", $realtime,
                   {port3_frame, port2_frame, port1_frame, port0_frame}, phase_of(link_edge, e, c));
        if (port0_frame === 1'b1) frame_sticky[0] = 1'b1;
        if (port1_frame === 1'b1) frame_sticky[1] = 1'b1;
        if (port2_frame === 1'b1) frame_sticky[2] = 1'b1;
        if (port3_frame === 1'b1) frame_sticky[3] = 1'b1;
      end
    end

    if (trigger === 1'b1 && trigger_previous === 1'b0 && rst_n === 1'b1) begin
      trigger_edge.push_back(link_edge);
      trigger_time.push_back(trigger_rise);
      if (trigger_busy && !trigger_force)
        compliant = 1'b0;
      trigger_compliant.push_back(trigger_force || (compliant && !trigger_busy));
      trigger_done.push_back(1'b0);
      trigger_probe.push_back(first_open == trigger_done.size() - 1 && quiet_cycles > 0 && !in_event);
    end
    trigger_previous = trigger;
  end

  // rst_n
  task automatic push_reset_version(real t);
    version_time.push_back(t);
    version_hard.push_back(1'b1);
    version_latency.push_back(100);
    version_window.push_back(32);
    version_pedestal.push_back('0);
    version_threshold.push_back({32{10'd1023}});
  endtask

  always @(negedge rst_n) begin
    for (int i = first_open; i < trigger_done.size(); i++)
      trigger_done[i] = 1'b1;
    advance_open();
    // an alignment still to come from a register reset is void
    for (int k = 0; k < epoch_start.size(); k++) begin
      epoch_closed[k] = 1'b1;
      if (epoch_start[k] > $realtime)
        epoch_start[k] = 1.0e30;
    end
    push_reset_version($realtime);
    previous_end = $realtime;
    uncertain_between = 1'b0;
    matched_since = 0;
    refused_since = 0;
    uncertain_since = 0;
    flagged_since = 0;
    frame_sticky = '0;
    config_sticky = 1'b0;
    compliant = 1'b1;
    if (bist_pending)
      hazard_until[bist_hazard] = $realtime;
    bist_pending = 1'b0;
  end

  task automatic new_epoch(real start, real busy_from, longint frame_low, longint frame_high, longint bin_first,
                           longint bin_last);
    longint none [$];
    bit none_alive [$];
    if (verbose)
      $display("%0.1f ns scoreboard: alignment from a frame bit at link edges %0d to %0d, bins %0d to %0d",
               $realtime, frame_low, frame_high, bin_first, bin_last);
    epoch_start.push_back(start);
    epoch_busy_from.push_back(busy_from);
    epoch_frame_low.push_back(frame_low);
    epoch_frame_high.push_back(frame_high);
    epoch_complete.push_back(1'b0);
    epoch_closed.push_back(1'b0);
    epoch_bin_first.push_back(bin_first);
    epoch_bin_last.push_back(bin_last);
    candidate_align.push_back(none);
    candidate_offset.push_back(none);
    candidate_alive.push_back(none_alive);
  endtask

  // a frame bit within a few link cycles of the release may come before the synchronizer lets go
  always @(posedge rst_n) begin
    longint edge_now;
    edge_now = edge_at($realtime);
    new_epoch($realtime, $realtime + 10.0 * clk_period, edge_now + 1, edge_now + 5, 0, 0);
  end

  // register writes
  initial
    forever begin
      @(write_count);
      if (write_count > 0) begin
        int v;
        int latency;
        int window;
        logic [319:0] pedestal;
        logic [319:0] threshold;
        real t;
        t = write_time;
        v = version_time.size() - 1;
        latency = version_latency[v];
        window = version_window[v];
        pedestal = version_pedestal[v];
        threshold = version_threshold[v];
        case (write_address) inside
          7'h01: begin
            if (write_data[0]) begin
              hazard_kind.push_back(HAZARD_LINK);
              hazard_time.push_back(t);
              hazard_until.push_back(t + 40.0 * clk_period);
            end
            if (write_data[1]) begin
              hazard_kind.push_back(HAZARD_CORE);
              hazard_time.push_back(t);
              hazard_until.push_back(t + 40.0 * clk_period);
            end
            if (write_data[1]) begin
              core_reset_time = t;
              core_reset_count++;
            end
            if (write_data[0])
              link_reset(t);
            if (write_data[2] && !bist_pending) begin
              bist_pending = 1'b1;
              bist_hazard = hazard_kind.size();
              bist_active_seen = t + 16.0 * clk_period;
              hazard_kind.push_back(HAZARD_BIST);
              hazard_time.push_back(t);
              hazard_until.push_back(t + 16.0 * clk_period);
              segment_start.push_back(t);
              segment_first_low.push_back(longint'(1) << 40);
              segment_first_high.push_back(longint'(1) << 40);
            end
            if (write_data[3]) begin
              clear_time = t;
              matched_since = 0;
              refused_since = 0;
              uncertain_since = 0;
              flagged_since = 0;
              frame_sticky = '0;
              config_sticky = 1'b0;
            end
          end
          7'h03: begin
            if (int'(write_data[9:0]) >= window + 2 && int'(write_data[9:0]) <= LATENCY_MAX)
              latency = int'(write_data[9:0]);
            else
              config_sticky = 1'b1;
          end
          7'h04: begin
            if (int'(write_data[5:0]) >= 4 && int'(write_data[5:0]) <= 32 && latency >= int'(write_data[5:0]) + 2)
              window = int'(write_data[5:0]);
            else
              config_sticky = 1'b1;
          end
          [7'h20:7'h3f]:
            pedestal[10 * (write_address - 7'h20) +: 10] = write_data[9:0];
          [7'h40:7'h5f]:
            threshold[10 * (write_address - 7'h40) +: 10] = write_data[9:0];
          default: ;
        endcase
        version_time.push_back(t);
        version_hard.push_back(1'b0);
        version_latency.push_back(latency);
        version_window.push_back(window);
        version_pedestal.push_back(pedestal);
        version_threshold.push_back(threshold);
      end
    end

  // a link reset keeps the bin count, and the bin in progress is assembled again from the next frame bit
  task automatic link_reset(real t);
    int e;
    int c;
    longint low;
    longint high;
    e = epoch_start.size() - 1;
    c = first_alive(e);
    if (c < 0) begin
      // still waiting for the first frame bit, so the count has not moved
      low = e >= 0 ? epoch_bin_first[e] : 0;
      high = e >= 0 ? epoch_bin_last[e] : 0;
    end else begin
      low = bin_of(edge_at(t), e, c);
      high = bin_of(edge_at(t + 9.0 * clk_period) + 1, e, c);
      epoch_closed[e] = 1'b1;
    end
    new_epoch(t + 16.0 * clk_period, t + 12.0 * clk_period, edge_at(t + 16.0 * clk_period),
              edge_at(t + 25.0 * clk_period) + 6, low, high);
  endtask

  // STATUS reads tell when a BIST has ended
  initial
    forever begin
      @(read_count);
      if (read_count > 0 && read_address == 7'h02 && bist_pending && read_first > hazard_time[bist_hazard]
          + 10.0 * clk_period) begin
        if (read_data[1]) begin
          bist_active_seen = read_first;
          hazard_until[bist_hazard] = read_first;
        end else begin
          int e;
          int c;
          int s;
          bist_pending = 1'b0;
          e = epoch_start.size() - 1;
          c = first_alive(e);
          s = segment_start.size() - 1;
          if (c >= 0) begin
            segment_first_low[s] = bin_of(edge_at(bist_active_seen), e, c) - 1;
            segment_first_high[s] = bin_of(edge_at(read_last), e, c) + 1;
          end
          if (verbose)
            $display("%0.1f ns scoreboard: BIST ended between %0.1f and %0.1f ns, first bin written %0d to %0d",
                     $realtime, bist_active_seen, read_last, segment_first_low[s], segment_first_high[s]);
        end
      end
    end

  // busy stays high during resets and a BIST, and until the buffer holds latency + window + 2 bins
  always @(negedge clk) begin
    if (rst_n === 1'b1 && busy === 1'b0 && epoch_start.size() > 0) begin
      int e;
      real now;
      now = $realtime;
      e = epoch_start.size() - 1;
      for (int h = 0; h < hazard_kind.size(); h++)
        if (now > hazard_time[h] + 12.0 * clk_period && now < hazard_time[h] + 16.0 * clk_period)
          fail($sformatf("busy low during the reset or BIST requested at %0.1f ns", hazard_time[h]));
      if (bist_pending && now > hazard_time[bist_hazard] + 12.0 * clk_period)
        fail($sformatf("busy low during the BIST requested at %0.1f ns", hazard_time[bist_hazard]));
      else if (now >= epoch_busy_from[e]) begin
        longint most;
        int need;
        int s;
        most = -1;
        for (int c = 0; c < candidate_alive[e].size(); c++)
          if (candidate_alive[e][c]) begin
            longint written;
            written = bin_of(link_edge, e, c) - floor_div8(candidate_align[e][c] - candidate_offset[e][c]);
            if (written > most)
              most = written;
          end
        s = segment_start.size() - 1;
        if (s >= 0 && segment_start[s] > epoch_start[e] && now > segment_start[s] + 12.0 * clk_period)
          most = current_bin(e) - segment_first_low[s];
        need = 1 << 30;
        for (int v = version_before(now, 20.0 * clk_period); v < version_time.size(); v++)
          if (version_latency[v] + version_window[v] + 2 < need)
            need = version_latency[v] + version_window[v] + 2;
        if (most < -1000000)
          fail("busy low before the BIST has been seen to end");
        else if (most + 1 < longint'(need))
          fail($sformatf("busy low with at most %0d bins written, %0d needed", most + 1, need));
      end
    end
  end

  function automatic longint current_bin(int e);
    int c;
    c = first_alive(e);
    if (c < 0)
      return -(longint'(1) << 40);
    return bin_of(link_edge, e, c);
  endfunction

  // a quiet output with busy low for a while means the queue is empty
  always @(posedge clk) begin
    settled <= quiet_cycles >= SETTLE_CYCLES;
    if (quiet_cycles == SETTLE_CYCLES) begin
      for (int i = first_open; i < trigger_done.size(); i++)
        if (trigger_time[i] < $realtime - real'(SETTLE_CYCLES - 40) * clk_period)
          resolve(i);
      advance_open();
      if (first_open == trigger_done.size()) begin
        compliant = 1'b1;
        previous_end = $realtime;
        uncertain_between = 1'b0;
      end
    end
  end

  // bounds of the counters since rst_n or CLEAR
  always @(negedge clk) begin
    int open;
    open = trigger_done.size() - first_open;
    events_low = matched_since;
    events_high = matched_since + uncertain_since + open;
    refused_low = refused_since;
    refused_high = refused_since + uncertain_since + open;
    flagged_low = flagged_since;
    flagged_high = flagged_since + uncertain_since + open;
    sticky_expected = {frame_sticky, config_sticky};
  end

  always @(posedge finish) begin
    for (int i = first_open; i < trigger_done.size(); i++)
      resolve(i);
    advance_open();
    if (model_mode) begin
      if (!model_loaded)
        load_model_words();
      if (model_next != model_words.size())
        fail($sformatf("%0d output words against the model's %0d", model_next, model_words.size()));
    end
    $display("%0.1f ns scoreboard: %0d events matched, %0d flagged, %0d triggers sent", $realtime, matched_count,
             flagged_count, trigger_edge.size());
  end

  initial begin
    string name;
    model_mode = $value$plusargs("test=%s", name) && name == "model_case";
    model_loaded = 1'b0;
    verbose = $test$plusargs("verbose");
    model_next = 0;
    link_edge = 0;
    first_edge_time = 0.0;
    link_period = 0.0;
    trigger_previous = 1'b0;
    trigger_rise = 0.0;
    first_open = 0;
    compliant = 1'b1;
    bist_pending = 1'b0;
    bist_hazard = 0;
    bist_active_seen = 0.0;
    matched_since = 0;
    refused_since = 0;
    uncertain_since = 0;
    flagged_since = 0;
    frame_sticky = '0;
    config_sticky = 1'b0;
    clear_time = 0.0;
    settled = 1'b0;
    core_reset_count = 0;
    core_reset_time = 0.0;
    errors = 0;
    latency_cycles = 0;
    matched_count = 0;
    flagged_count = 0;
    applied_floor = 0;
    previous_end = 0.0;
    uncertain_between = 1'b0;
    push_reset_version(0.0);
  end

endmodule
