// Reference model of the prefetcher at its ports
package spf_ref_model_pkg;
  import spf_pkg::*;

  // counter numbers
  localparam int C_STORES = 0;
  localparam int C_TRAINED = 1;
  localparam int C_EMITTED = 2;
  localparam int C_DROP_FULL = 3;
  localparam int C_DROP_DUPLICATE = 4;
  localparam int C_DROP_MATCH = 5;
  localparam int C_DROP_NO_WAY = 6;
  localparam int C_REQUESTS = 7;
  localparam int C_GRANTS = 8;
  localparam int C_STRAY = 9;
  localparam int C_MADE_PENDING = 10;
  localparam int C_NOT_PENDING = 11;
  localparam int C_CONSUMED = 12;
  localparam int C_WRITTEN = 13;
  localparam int C_SNOOPS = 14;
  localparam int C_RELEASED = 15;
  localparam int C_IN_FLIGHT = 16;
  localparam int C_AGED = 17;
  localparam int C_THROTTLE = 18;
  localparam int C_MBIST = 19;

  // three-valued flags
  localparam int FLAG_NO = 0;
  localparam int FLAG_YES = 1;
  localparam int FLAG_MAYBE = 2;

  typedef struct {
    longint line;
    int     stream;
    longint source_cycle;
    bit     before_strict;
  } candidate_t;

  typedef struct {
    longint line;
    int     stream;
    longint request_id;
    longint request_cycle;
    longint source_cycle;
    int     written;
    bit     snooped;
    int     open_snoops;
  } inflight_t;

  typedef struct {
    int     state;
    bit     aging;
    bit     aging_from_certain;
    longint request_cycle;
    longint source_cycle;
  } pending_t;

  typedef struct {
    int     tag;
    longint line;
    longint cycle;
    bit     may_miss;
    bit     may_released;
    bit     may_in_flight;
    bit     aging;
    bit     aging_from_certain;
    int     uncertain_id;
  } answer_t;

  // A snoop that met a line whose request may have been allocated but not yet seen
  typedef struct {
    longint line;
    longint cycle;
    longint request_id;
  } uncertain_t;

  // A snoop answered "in flight" before its request was seen
  typedef struct {
    longint line;
    longint cycle;
  } expectation_t;

  function automatic string counter_name(int index);
    string names[20] = '{"stores accepted", "stores trained", "candidates emitted", "dropped full",
                         "dropped duplicate", "dropped match", "dropped no way", "requests",
                         "grants", "stray grants", "lines made pending", "grants not made pending",
                         "lines consumed", "written flags set", "snoops", "snoops released",
                         "snoops in flight", "lines aged out", "throttle wait cycles", "MBIST runs"};
    return names[index];
  endfunction

  // One content of the stream table that the stores so far allow, with the candidates that it
  // emitted and its own range of the emission counters
  class spf_streams;
    bit          switched;
    int          switch_store;
    bit          valid [256];
    logic [26:0] tag   [256];
    int          last  [256];
    int          stride[256];
    int          conf  [256];
    int          front [256];
    bit          done  [256];
    bit          age   [256];
    candidate_t  candidates[$];
    longint      emitted;
    longint      full_lo;
    longint      full_hi;
    longint      duplicate_lo;
    longint      duplicate_hi;
    longint      over_held;

    function new();
      switched = 1'b1;
      switch_store = -1;
      for (int i = 0; i < 256; i++) begin
        valid[i] = 1'b0;
        age[i] = 1'b0;
      end
      emitted = 0;
      full_lo = 0;
      full_hi = 0;
      duplicate_lo = 0;
      duplicate_hi = 0;
      over_held = 0;
    endfunction

    function spf_streams copy();
      spf_streams t = new();
      t.switched = switched;
      t.switch_store = switch_store;
      t.valid = valid;
      t.tag = tag;
      t.last = last;
      t.stride = stride;
      t.conf = conf;
      t.front = front;
      t.done = done;
      t.age = age;
      t.candidates = candidates;
      t.emitted = emitted;
      t.full_lo = full_lo;
      t.full_hi = full_hi;
      t.duplicate_lo = duplicate_lo;
      t.duplicate_hi = duplicate_hi;
      t.over_held = over_held;
      return t;
    endfunction

    // Equal in all that decides later training, requests and counters
    function bit same(spf_streams other);
      if (switched != other.switched || emitted != other.emitted || full_lo != other.full_lo ||
          full_hi != other.full_hi || duplicate_lo != other.duplicate_lo ||
          duplicate_hi != other.duplicate_hi || candidates.size() != other.candidates.size())
        return 1'b0;
      foreach (candidates[i])
        if (candidates[i].line != other.candidates[i].line || candidates[i].stream != other.candidates[i].stream ||
            candidates[i].source_cycle != other.candidates[i].source_cycle)
          return 1'b0;
      for (int i = 0; i < 256; i++) begin
        if (valid[i] != other.valid[i])
          return 1'b0;
        if (valid[i] && (tag[i] != other.tag[i] || last[i] != other.last[i] || stride[i] != other.stride[i] ||
                         conf[i] != other.conf[i] || front[i] != other.front[i] || done[i] != other.done[i] ||
                         age[i] != other.age[i]))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit fits(longint value[20]);
      return value[C_EMITTED] == emitted && value[C_DROP_FULL] >= full_lo && value[C_DROP_FULL] <= full_hi &&
             value[C_DROP_DUPLICATE] >= duplicate_lo && value[C_DROP_DUPLICATE] <= duplicate_hi;
    endfunction
  endclass

  class spf_ref_model;

    // Configuration as the core holds it once every change has crossed, and the one before a
    // change that is still crossing
    spf_cfg_t cfg;
    bit       seq_only;
    spf_cfg_t cfg_before;
    bit       seq_only_before;
    bit       crossing;
    int       crossing_stores;
    longint   crossing_cycles[$];
    bit       strict_sequence;
    longint   sweep_cycles;
    longint   now;
    int       errors;
    string    first_error;
    longint   first_error_cycle;

    // Stream tables that the stores allow, each with its candidates not yet matched by a request,
    // oldest first. There is more than one only after a store that a configuration change may or
    // may not have reached.
    spf_streams  streams[$];
    longint      train_cycle;

    // lines that the model knows of
    inflight_t    inflight[int];
    int           tag_of_line[longint];
    int           tag_of_request[longint];
    pending_t     pending[longint];
    answer_t      answers[$];
    uncertain_t   uncertain[int];
    int           uncertain_next;
    expectation_t expected_requests[$];
    longint       store_history[longint][$];
    int           held_keys[int];
    longint       freed_at[int];
    longint       request_next;

    // expected counters as ranges
    longint lo[20];
    longint hi[20];
    longint candidates_discarded;
    longint cleared_lo;
    longint cleared_hi;

    function new();
      cfg = CFG_DEFAULT;
      seq_only = 1'b0;
      crossing = 1'b0;
      sweep_cycles = 512;
      errors = 0;
      first_error = "";
      reset_all();
    endfunction

    function void error(string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
        first_error_cycle = now;
      end
      if (errors <= 20)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void reset_all();
      spf_streams fresh = new();
      fresh.switched = !crossing;
      streams.delete();
      streams.push_back(fresh);
      train_cycle = -1;
      inflight.delete();
      tag_of_line.delete();
      tag_of_request.delete();
      pending.delete();
      answers.delete();
      uncertain.delete();
      expected_requests.delete();
      store_history.delete();
      held_keys.delete();
      freed_at.delete();
      for (int i = 0; i < 20; i++) begin
        lo[i] = 0;
        hi[i] = 0;
      end
      candidates_discarded = 0;
      cleared_lo = 0;
      cleared_hi = 0;
    endfunction

    // A core reset cancels everything in flight and clears the counters
    function void core_reset(longint cycle);
      now = cycle;
      reset_all();
    endfunction

    function void count(int index, longint low, longint high);
      lo[index] += low;
      hi[index] += high;
    endfunction

    function automatic int key_of(longint line);
      return int'(line & 64'h7ff);
    endfunction

    function void hold(longint line);
      int key = key_of(line);
      if (held_keys.exists(key))
        held_keys[key]++;
      else
        held_keys[key] = 1;
    endfunction

    function void unhold(longint line);
      int key = key_of(line);
      if (held_keys.exists(key)) begin
        held_keys[key]--;
        if (held_keys[key] == 0)
          held_keys.delete(key);
      end
      freed_at[key] = now;
    endfunction

    function void remove_pending(longint line);
      pending.delete(line);
      unhold(line);
    endfunction

    function bit candidate_possible(longint line, longint cycle);
      foreach (streams[h])
        foreach (streams[h].candidates[i])
          if (streams[h].candidates[i].line == line && streams[h].candidates[i].source_cycle < cycle)
            return 1'b1;
      return 1'b0;
    endfunction

    // Whether a lookup of this line may hit the pending filter, judged conservatively
    function bit maybe_filter_hit(longint line);
      int key = key_of(line);
      if (held_keys.exists(key))
        return 1'b1;
      if (freed_at.exists(key))
        if (now - freed_at[key] < 32)
          return 1'b1;
      foreach (streams[h])
        foreach (streams[h].candidates[i])
          if (key_of(streams[h].candidates[i].line) == key)
            return 1'b1;
      return 1'b0;
    endfunction

    // Candidates that no request has matched yet, in the stream table that has fewest
    function int unrequested();
      int fewest = -1;
      foreach (streams[h]) begin
        int waiting = 0;
        foreach (streams[h].candidates[i])
          if (!streams[h].candidates[i].before_strict)
            waiting++;
        if (fewest < 0 || waiting < fewest)
          fewest = waiting;
      end
      return fewest;
    endfunction

    // Requests keep the candidates' order from here on. Candidates already waiting may still have
    // been dropped by the block (a partial-tag match or no free way), so a request may pass them.
    function void start_strict();
      foreach (streams[h])
        foreach (streams[h].candidates[i])
          streams[h].candidates[i].before_strict = 1'b1;
      strict_sequence = 1'b1;
    endfunction

    // Whether a request for candidate at passes one that strict order keeps
    function bit passes_strict(spf_streams t, int at);
      for (int i = 0; i < at; i++)
        if (!t.candidates[i].before_strict)
          return 1'b1;
      return 1'b0;
    endfunction

    // configuration changes

    // The core may take the new values at any store from now on, and once a store has trained
    // under them every later one does. The model follows one change at a time, so a second change
    // while stores meet the first is reported rather than judged.
    function void change_config(spf_cfg_t c, bit value);
      if (crossing) begin
        if (crossing_stores > 0)
          error("a configuration change came while another was crossing with stores accepted, which the model can't follow");
        settle();
      end
      cfg_before = cfg;
      seq_only_before = seq_only;
      cfg = c;
      seq_only = value;
      crossing = 1'b1;
      crossing_stores = 0;
      crossing_cycles.delete();
      foreach (streams[h]) begin
        streams[h].switched = 1'b0;
        streams[h].switch_store = -1;
      end
    endfunction

    // Every later store trains under the new values. A table that met only the old ones in the
    // crossing switches after its last store.
    function void settle();
      if (!crossing)
        return;
      crossing = 1'b0;
      foreach (streams[h])
        if (!streams[h].switched) begin
          streams[h].switched = 1'b1;
          streams[h].switch_store = crossing_stores;
        end
      merge_streams(1);
    endfunction

    // Drops every stream table from the given one on that equals an earlier one
    function void merge_streams(int from);
      for (int h = streams.size() - 1; h >= from && h > 0; h--)
        for (int k = 0; k < h; k++)
          if (streams[h].same(streams[k])) begin
            streams.delete(h);
            break;
          end
    endfunction

    // Stream tables whose emission counters match the block's. Returns 0 when none does.
    function bit keep_fitting(longint value[20]);
      int fitting = 0;
      foreach (streams[h])
        if (streams[h].fits(value))
          fitting++;
      if (fitting == 0)
        return 1'b0;
      for (int h = streams.size() - 1; h >= 0; h--)
        if (!streams[h].fits(value))
          streams.delete(h);
      return 1'b1;
    endfunction

    function void show_emission(spf_streams t);
      lo[C_EMITTED] = t.emitted;
      hi[C_EMITTED] = t.emitted;
      lo[C_DROP_FULL] = t.full_lo;
      hi[C_DROP_FULL] = t.full_hi;
      lo[C_DROP_DUPLICATE] = t.duplicate_lo;
      hi[C_DROP_DUPLICATE] = t.duplicate_hi;
    endfunction

    // The emission counters mid-test, which also tell which stream tables were right
    function void check_emission(longint value[20], string what);
      if (!keep_fitting(value)) begin
        show_emission(streams[0]);
        error($sformatf("%s: %0d candidates emitted, %0d dropped full and %0d dropped as duplicates; no stream table that the stores allow gives that (%0d tables, the first %0d, %0d to %0d and %0d to %0d)",
                        what, value[C_EMITTED], value[C_DROP_FULL], value[C_DROP_DUPLICATE], streams.size(),
                        streams[0].emitted, streams[0].full_lo, streams[0].full_hi, streams[0].duplicate_lo,
                        streams[0].duplicate_hi));
      end
    endfunction

    // training

    function automatic bit outside(int position);
      return position < 0 || position > 63;
    endfunction

    function void move_frontier(spf_streams t, int index, int position);
      t.front[index] = position & 63;
      t.done[index] = outside(position);
    endfunction

    function bit frontier_ahead(spf_streams t, int index, int x);
      if (t.done[index])
        return 1'b1;
      if (t.stride[index] < 0)
        return t.front[index] < x;
      return t.front[index] > x;
    endfunction

    // A candidate equal to an earlier one of its pair reaches the queue in the same cycle and is
    // a duplicate, so no request can match it. One equal to a candidate not yet passed by a
    // request may still find it queued. The queue can only be full when the unmatched candidates,
    // this cycle's included, fill it.
    function void emit(spf_streams t, longint line, int stream, longint cycle);
      candidate_t c;
      bit same_cycle = 1'b0;
      bit queued = 1'b0;
      t.emitted++;
      if (held_certain(line))
        t.over_held++;
      foreach (t.candidates[i])
        if (t.candidates[i].line == line) begin
          queued = 1'b1;
          if (t.candidates[i].source_cycle == cycle)
            same_cycle = 1'b1;
        end
      if (same_cycle) begin
        t.duplicate_lo++;
        t.duplicate_hi++;
        return;
      end
      if (queued)
        t.duplicate_hi++;
      if (t.candidates.size() >= 8)
        t.full_hi++;
      c.line = line;
      c.stream = stream;
      c.source_cycle = cycle;
      c.before_strict = 1'b0;
      t.candidates.push_back(c);
    endfunction

    function bit held_certain(longint line);
      foreach (inflight[tag])
        if (key_of(inflight[tag].line) == key_of(line))
          return 1'b1;
      foreach (pending[held])
        if (pending[held].state == FLAG_YES && key_of(held) == key_of(line))
          return 1'b1;
      return 1'b0;
    endfunction

    // Inside a crossing each store may be the first under the new values, except the second store
    // of a pair, which the lanes accepted in the same cycle and so with the same values
    function void train_all(longint line, longint cycle);
      bit second = cycle == train_cycle;
      int earlier = streams.size();
      train_cycle = cycle;
      if (crossing && !second) begin
        for (int h = 0; h < earlier; h++)
          if (!streams[h].switched) begin
            spf_streams t = streams[h].copy();
            t.switched = 1'b1;
            t.switch_store = crossing_stores;
            streams.push_back(t);
          end
        crossing_stores++;
        crossing_cycles.push_back(cycle);
      end
      foreach (streams[h])
        if (streams[h].switched)
          train(streams[h], line, cycle, cfg, seq_only);
        else
          train(streams[h], line, cycle, cfg_before, seq_only_before);
      if (streams.size() > earlier)
        merge_streams(earlier);
      if (streams.size() > 2000)
        error($sformatf("%0d stream tables to follow, more than the model takes", streams.size()));
    endfunction

    function void train(spf_streams t, longint line, longint cycle, spf_cfg_t c, bit restart_far);
      int half = int'((line >> 6) & 1);
      int set = int'((line >> 7) & 63);
      logic [26:0] tag = 27'(line >> 13);
      int x = int'(line & 63);
      int base = half * 128 + set * 2;
      int way = -1;
      int index;
      int stride;
      int delta;
      int steps;
      int stream;
      longint page = line >> 6;

      for (int w = 0; w < 2; w++)
        if (t.valid[base + w] && t.tag[base + w] == tag)
          way = w;

      if (way < 0) begin
        if (!t.valid[base])
          way = 0;
        else if (!t.valid[base + 1])
          way = 1;
        else if (t.age[base])
          way = 0;
        else if (t.age[base + 1])
          way = 1;
        else
          way = 0;
        index = base + way;
        t.valid[index] = 1'b1;
        t.tag[index] = tag;
        t.last[index] = x;
        t.stride[index] = 1;
        t.conf[index] = 0;
        move_frontier(t, index, x + 1);
      end else begin
        index = base + way;
        stride = t.stride[index];
        delta = x - t.last[index];
        // Under seq_only a step of one line trains as usual, and a repeated line on a stream of
        // stride one line changes nothing but the age. Every other hit restarts.
        if (restart_far && delta != 1 && delta != -1 && !(delta == 0 && (stride == 1 || stride == -1))) begin
          // far access at x with a one-line stride in the stream's direction
          t.stride[index] = stride < 0 ? -1 : 1;
          t.conf[index] = 0;
          move_frontier(t, index, x + t.stride[index]);
          t.last[index] = x;
        end else if (x != t.last[index]) begin
          if (delta == stride) begin
            if (t.conf[index] < 7)
              t.conf[index]++;
            if (!frontier_ahead(t, index, x))
              move_frontier(t, index, x + stride);
          end else begin
            t.conf[index] = 0;
            if (delta <= 15 && delta >= -15)
              t.stride[index] = delta;
            move_frontier(t, index, x + t.stride[index]);
          end
          t.last[index] = x;
        end
      end
      t.age[index] = 1'b0;
      t.age[base + 1 - way] = 1'b1;

      // candidates
      stream = half * 128 + set * 2 + way;
      if (!c.enable || t.conf[index] < int'(c.threshold))
        return;
      stride = t.stride[index];
      for (int k = 0; k < (c.degree2 ? 2 : 1); k++) begin
        if (t.done[index])
          break;
        steps = (t.front[index] - x) / stride;
        if (steps > int'(c.distance))
          break;
        emit(t, (page << 6) | longint'(t.front[index]), stream, cycle);
        move_frontier(t, index, t.front[index] + stride);
      end
    endfunction

    // Port transfers, fed in acceptance order within a cycle: request, lane 0, lane 1, snoop, grant, answer

    function void store(logic [59:0] data, longint cycle);
      longint line = longint'(data[39:0]);
      now = cycle;
      count(C_STORES, 1, 1);
      if (!data[ST_CACHEABLE])
        return;

      // consume check
      if (tag_of_line.exists(line)) begin
        inflight[tag_of_line[line]].written = FLAG_YES;
        count(C_WRITTEN, 1, 1);
      end else if (pending.exists(line)) begin
        if (pending[line].state == FLAG_YES) begin
          count(C_CONSUMED, 1, 1);
        end else begin
          count(C_CONSUMED, 0, 1);
          store_history[line].push_back(cycle);
        end
        remove_pending(line);
      end else begin
        store_history[line].push_back(cycle);
      end

      if (!data[ST_NON_TEMPORAL]) begin
        count(C_TRAINED, 1, 1);
        train_all(line, cycle);
      end
    endfunction

    function void request(int tag, int stream, longint line, longint cycle);
      int found = -1;
      int same_set = 0;
      int key = key_of(line);
      longint source;
      longint id;
      longint stale[$];
      inflight_t entry;

      now = cycle;
      count(C_REQUESTS, 1, 1);
      if (inflight.exists(tag)) begin
        error($sformatf("request with tag %0d while that tag is still in flight (line %h)", tag, inflight[tag].line));
        return;
      end
      if (tag_of_line.exists(line))
        error($sformatf("second request in flight for line %h (tags %0d and %0d)", line, tag_of_line[line], tag));
      if (is_pending(line))
        error($sformatf("request for line %h, which is pending", line));

      // one line never in two ways, and four ways a set
      foreach (inflight[t]) begin
        if (key_of(inflight[t].line) == key)
          error($sformatf("request for line %h while line %h with the same set and partial tag is in flight", line, inflight[t].line));
        if ((inflight[t].line & 127) == (line & 127))
          same_set++;
      end
      foreach (pending[held])
        if (pending[held].state == FLAG_YES) begin
          if (key_of(held) == key)
            error($sformatf("request for line %h while line %h with the same set and partial tag is pending", line, held));
          if ((held & 127) == (line & 127))
            same_set++;
        end
      if (same_set >= 4)
        error($sformatf("request for line %h while its pending set has no free way", line));

      // An ordered subsequence of the candidates of some stream table. Those that the request
      // rules out are dropped.
      begin
        int at[$];
        int kept = 0;
        foreach (streams[h]) begin
          at.push_back(-1);
          foreach (streams[h].candidates[i])
            if (streams[h].candidates[i].line == line && streams[h].candidates[i].stream == stream) begin
              at[h] = i;
              break;
            end
          if (at[h] >= 0 && !(strict_sequence && passes_strict(streams[h], at[h])))
            kept++;
        end
        found = at[0];
        if (kept == 0) begin
          candidate_t first[$] = streams[0].candidates;
          if (found < 0)
            error($sformatf("request for line %h stream %0d is not a later candidate (%0d waiting%s%s)", line, stream,
                            first.size(),
                            first.size() > 0 ? $sformatf(", next %h stream %0d", first[0].line, first[0].stream) : "",
                            streams.size() > 1 ? $sformatf(", in any of %0d stream tables", streams.size()) : ""));
          else
            error($sformatf("request for line %h skipped %0d candidates, first %h stream %0d", line, found,
                            first[0].line, first[0].stream));
        end else begin
          for (int h = streams.size() - 1; h >= 0; h--)
            if (at[h] < 0 || (strict_sequence && passes_strict(streams[h], at[h]))) begin
              streams.delete(h);
              at.delete(h);
            end
        end
        // the earliest store that may have emitted it
        source = cycle - 1;
        found = 0;
        foreach (streams[h])
          if (at[h] >= 0) begin
            if (found == 0 || streams[h].candidates[at[h]].source_cycle < source)
              source = streams[h].candidates[at[h]].source_cycle;
            found++;
            for (int i = 0; i <= at[h]; i++)
              void'(streams[h].candidates.pop_front());
          end
      end

      // a line that may still have been pending must have been free inside
      foreach (pending[held])
        if (pending[held].state == FLAG_MAYBE && key_of(held) == key)
          stale.push_back(held);
      foreach (stale[i]) begin
        if (pending[stale[i]].aging && pending[stale[i]].aging_from_certain && stale[i] == line)
          lo[C_AGED]++;
        remove_pending(stale[i]);
      end

      id = request_next++;
      entry.line = line;
      entry.stream = stream;
      entry.request_id = id;
      entry.request_cycle = cycle;
      entry.source_cycle = source;
      entry.written = FLAG_NO;
      entry.snooped = 1'b0;
      entry.open_snoops = 0;

      // stores and snoops that may have met the request before it was seen
      if (store_history.exists(line)) begin
        int window = 0;
        longint history[$] = store_history[line];
        foreach (history[i])
          if (history[i] > source)
            window++;
        if (window > 0) begin
          entry.written = FLAG_MAYBE;
          count(C_WRITTEN, 0, window);
        end
        store_history.delete(line);
      end
      foreach (uncertain[u])
        if (uncertain[u].line == line && uncertain[u].cycle > source && uncertain[u].request_id < 0) begin
          uncertain[u].request_id = id;
          entry.open_snoops++;
        end
      for (int i = expected_requests.size() - 1; i >= 0; i--)
        if (expected_requests[i].line == line && expected_requests[i].cycle > source) begin
          entry.snooped = 1'b1;
          expected_requests.delete(i);
        end

      inflight[tag] = entry;
      tag_of_line[line] = tag;
      tag_of_request[id] = tag;
      hold(line);

      foreach (expected_requests[i])
        if (!candidate_possible(expected_requests[i].line, expected_requests[i].cycle))
          error($sformatf("snoop at cycle %0d answered in flight for line %h, and no request for it can follow",
                          expected_requests[i].cycle, expected_requests[i].line));
    endfunction

    function void snoop(int tag, longint line, longint cycle);
      answer_t a;
      now = cycle;
      count(C_SNOOPS, 1, 1);
      a.tag = tag;
      a.line = line;
      a.cycle = cycle;
      a.may_miss = 1'b0;
      a.may_released = 1'b0;
      a.may_in_flight = 1'b0;
      a.aging = 1'b0;
      a.aging_from_certain = 1'b0;
      a.uncertain_id = -1;
      if (tag_of_line.exists(line)) begin
        a.may_in_flight = 1'b1;
        inflight[tag_of_line[line]].snooped = 1'b1;
      end else begin
        bit certain = 1'b0;
        if (pending.exists(line)) begin
          a.may_released = 1'b1;
          if (pending[line].state == FLAG_YES)
            certain = 1'b1;
          else begin
            a.may_miss = 1'b1;
            a.aging = pending[line].aging;
            a.aging_from_certain = pending[line].aging_from_certain;
          end
          remove_pending(line);
        end else begin
          a.may_miss = 1'b1;
        end
        if (!certain && candidate_possible(line, cycle)) begin
          uncertain_t u;
          u.line = line;
          u.cycle = cycle;
          u.request_id = -1;
          a.may_in_flight = 1'b1;
          a.uncertain_id = uncertain_next;
          uncertain[uncertain_next++] = u;
        end
      end
      answers.push_back(a);
    endfunction

    function void grant(int tag, longint line, int status, longint cycle);
      inflight_t entry;
      pending_t p;
      int snooped;
      now = cycle;
      count(C_GRANTS, 1, 1);
      if (!inflight.exists(tag)) begin
        count(C_STRAY, 1, 1);
        return;
      end
      entry = inflight[tag];
      if (entry.line != line) begin
        count(C_STRAY, 1, 1);
        return;
      end
      inflight.delete(tag);
      tag_of_line.delete(line);
      tag_of_request.delete(entry.request_id);
      snooped = entry.snooped ? FLAG_YES : entry.open_snoops > 0 ? FLAG_MAYBE : FLAG_NO;
      p.aging = 1'b0;
      p.aging_from_certain = 1'b0;
      p.request_cycle = entry.request_cycle;
      p.source_cycle = entry.source_cycle;
      if (status != 0 || entry.written == FLAG_YES || snooped == FLAG_YES) begin
        count(C_NOT_PENDING, 1, 1);
        unhold(line);
      end else if (entry.written == FLAG_NO && snooped == FLAG_NO) begin
        count(C_MADE_PENDING, 1, 1);
        p.state = FLAG_YES;
        pending[line] = p;
      end else begin
        count(C_MADE_PENDING, 0, 1);
        count(C_NOT_PENDING, 0, 1);
        p.state = FLAG_MAYBE;
        pending[line] = p;
      end
    endfunction

    // Returns the cycle at which the answered snoop was accepted, or -1
    function longint answer(int tag, int result, longint cycle);
      answer_t a;
      bit allowed;
      now = cycle;
      if (answers.size() == 0) begin
        error($sformatf("snoop answer with tag %h and no snoop waiting", tag));
        return -1;
      end
      a = answers.pop_front();
      if (a.tag != tag)
        error($sformatf("snoop answer with tag %h, expected tag %h (answers out of order)", tag, a.tag));
      allowed = (result == 0 && a.may_miss) || (result == 1 && a.may_released) || (result == 2 && a.may_in_flight);
      if (!allowed)
        error($sformatf("snoop tag %h line %h accepted at %0d answered %0d, expected%s%s%s", tag, a.line, a.cycle, result,
                        a.may_miss ? " miss" : "", a.may_released ? " released" : "", a.may_in_flight ? " in-flight" : ""));
      if (result == 1)
        count(C_RELEASED, 1, 1);
      if (result == 2)
        count(C_IN_FLIGHT, 1, 1);
      if (a.aging) begin
        if (result == 0 && a.aging_from_certain)
          lo[C_AGED]++;
        else if (result == 1)
          hi[C_AGED]--;
      end
      if (a.uncertain_id >= 0)
        resolve(a.uncertain_id, result == 2);
      return a.cycle;
    endfunction

    function void resolve(int id, bit in_flight);
      uncertain_t u = uncertain[id];
      uncertain.delete(id);
      if (u.request_id >= 0) begin
        if (tag_of_request.exists(u.request_id)) begin
          int tag = tag_of_request[u.request_id];
          inflight[tag].open_snoops--;
          if (in_flight)
            inflight[tag].snooped = 1'b1;
        end
      end else if (in_flight) begin
        expectation_t e;
        if (!candidate_possible(u.line, u.cycle))
          error($sformatf("snoop at cycle %0d answered in flight for line %h, and no request for it can follow", u.cycle, u.line));
        e.line = u.line;
        e.cycle = u.cycle;
        expected_requests.push_back(e);
      end
    endfunction

    // Pending lines that the sweep may have dropped become uncertain, and certain later
    function void age(longint cycle);
      longint epoch;
      longint gone[$];
      now = cycle;
      if (cfg.max_age == 0)
        return;
      epoch = longint'(64) << cfg.epoch_shift;
      foreach (pending[line]) begin
        if (cycle - pending[line].source_cycle < longint'(cfg.max_age) * epoch)
          continue;
        if (!pending[line].aging) begin
          pending[line].aging = 1'b1;
          pending[line].aging_from_certain = pending[line].state == FLAG_YES;
          pending[line].state = FLAG_MAYBE;
          hi[C_AGED]++;
        end
        if (cycle - pending[line].request_cycle >= longint'(cfg.max_age + 1) * epoch + sweep_cycles) begin
          if (pending[line].aging_from_certain)
            lo[C_AGED]++;
          gone.push_back(line);
        end
      end
      foreach (gone[i])
        remove_pending(gone[i]);
    endfunction

    // The test clears the tracker, the filter, the stream valid bits and the queue
    function void mbist_clear(longint cycle);
      now = cycle;
      if (inflight.size() != 0)
        error($sformatf("memory BIST ran with %0d requests in flight", inflight.size()));
      if (answers.size() != 0)
        error($sformatf("memory BIST ran with %0d snoops unanswered", answers.size()));
      if (expected_requests.size() != 0)
        error("memory BIST ran while a snoop answered in flight still waits for its request");
      begin
        int most = 0;
        foreach (streams[h]) begin
          if (streams[h].candidates.size() > most)
            most = streams[h].candidates.size();
          for (int i = 0; i < 256; i++)
            streams[h].valid[i] = 1'b0;
          streams[h].candidates.delete();
        end
        candidates_discarded += most < 16 ? most : 16;
      end
      foreach (pending[line]) begin
        if (pending[line].state == FLAG_YES)
          cleared_lo++;
        cleared_hi++;
      end
      pending.delete();
      held_keys.delete();
      uncertain.delete();
      store_history.delete();
      count(C_MBIST, 1, 1);
    endfunction

    // What remains at the end of a drained test
    function void check_drained();
      if (inflight.size() != 0)
        error($sformatf("%0d requests still in flight at the end", inflight.size()));
      if (answers.size() != 0)
        error($sformatf("%0d snoops still unanswered at the end", answers.size()));
      foreach (expected_requests[i])
        error($sformatf("snoop at cycle %0d answered in flight for line %h, and its request never came",
                        expected_requests[i].cycle, expected_requests[i].line));
    endfunction

    function void check_counter(int index, longint value);
      if (value < lo[index] || value > hi[index])
        error($sformatf("counter %0d (%s) reads %0d, expected %0d%s", index, counter_name(index), value, lo[index],
                        hi[index] != lo[index] ? $sformatf(" to %0d", hi[index]) : ""));
    endfunction

    // Counters after a drained test. Throttle waits must be 0 when the interval stayed 0 since the core reset.
    function void check_counters(longint value[20], bit throttle_free);
      longint left;
      longint pending_yes = 0;
      longint pending_all = 0;

      // emission counters of the first stream table that matches them, if any does
      void'(keep_fitting(value));
      show_emission(streams[0]);
      for (int i = 0; i < 20; i++)
        if (i != C_DROP_MATCH && i != C_DROP_NO_WAY &&
            i != C_NOT_PENDING && i != C_THROTTLE)
          check_counter(i, value[i]);

      // every candidate is issued or dropped once
      left = value[C_EMITTED] - value[C_DROP_FULL] - value[C_DROP_DUPLICATE] - value[C_DROP_MATCH]
           - value[C_DROP_NO_WAY] - value[C_REQUESTS];
      if (left < 0 || left > candidates_discarded)
        error($sformatf("candidates emitted %0d, issued and dropped add up to %0d (%0d discarded by memory BIST at most)",
                        value[C_EMITTED], value[C_EMITTED] - left, candidates_discarded));

      // every accepted grant is stray, made pending or not
      if (value[C_GRANTS] != value[C_STRAY] + value[C_MADE_PENDING] + value[C_NOT_PENDING])
        error($sformatf("grants %0d differ from stray %0d + made pending %0d + not made pending %0d",
                        value[C_GRANTS], value[C_STRAY], value[C_MADE_PENDING], value[C_NOT_PENDING]));

      // every line made pending is consumed, released, aged, cleared or still pending
      foreach (pending[line]) begin
        if (pending[line].state == FLAG_YES)
          pending_yes++;
        pending_all++;
      end
      left = value[C_MADE_PENDING] - value[C_CONSUMED] - value[C_RELEASED] - value[C_AGED];
      if (left < pending_yes + cleared_lo || left > pending_all + cleared_hi)
        error($sformatf("made pending - consumed - released - aged is %0d, expected %0d to %0d still pending or cleared",
                        left, pending_yes + cleared_lo, pending_all + cleared_hi));

      if (throttle_free && value[C_THROTTLE] != 0)
        error($sformatf("throttle wait cycles %0d with an interval of 0", value[C_THROTTLE]));
    endfunction

    // pickers for the snoop source

    function longint pick_inflight(int choice);
      int n = 0;
      if (inflight.size() == 0)
        return -1;
      foreach (inflight[tag]) begin
        if (n == choice % inflight.size())
          return inflight[tag].line;
        n++;
      end
      return -1;
    endfunction

    function longint pick_pending(int choice);
      int n = 0;
      if (pending.size() == 0)
        return -1;
      foreach (pending[line]) begin
        if (n == choice % pending.size())
          return line;
        n++;
      end
      return -1;
    endfunction

    function longint pick_candidate(int choice);
      candidate_t waiting[$] = streams[0].candidates;
      if (waiting.size() == 0)
        return -1;
      return waiting[choice % waiting.size()].line;
    endfunction

    function bit is_pending(longint line);
      if (!pending.exists(line))
        return 1'b0;
      return pending[line].state == FLAG_YES;
    endfunction

    function bit is_inflight(longint line);
      return tag_of_line.exists(line);
    endfunction

  endclass

endpackage
