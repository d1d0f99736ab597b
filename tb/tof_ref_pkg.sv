// Reference model of the trigger as seen at its pins
`timescale 1ns/1ps

package tof_ref_pkg;

  localparam int LANES = tof_pkg::N_LANES;
  localparam int RES_W = 36 * LANES + 12;
  localparam int LATENCY = 20;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Results whose vertex crossing starts this many cycles before a register
  // request may already use the new value (thresholds are taken at the gather,
  // 17 cycles after the vertex framing).
  localparam int WINDOW_BEFORE = 24;

  localparam bit VETO_PRESENT = 1'b1;

  // bits of the result word
  localparam int DELAYED_BIT = 34;
  localparam int FRAMING_BIT = 36 * LANES + 8;
  localparam int NOT_WRITTEN_BIT = 36 * LANES + 11;

  // Results that leave at most this many cycles after reg_ack of a CTRL[2]
  // change are counted as reaching the edge of the write's window.
  localparam int VETO_EDGE = 6;

  // self-test of the SRAMs
  localparam bit [31:0] BIST_START = 32'h4D42_5401;
  localparam int BIST_CYCLES = 5140;
  localparam int BIST_WAIT = 16;
  localparam int MARCH_ADDRESSES = 512;
  localparam int MARCH_ACCESSES = 5120;
  localparam int BANK_WORDS = 256;
  localparam bit [63:0] BACKGROUND = 64'h5555_5555_5555_5556;
  localparam bit [31:0] BIST_RUNNING = 32'h0000_0001;
  localparam bit [31:0] BIST_PASSED = 32'h0000_0006;

  // Register port timing in clk cycles. The core performs an access no earlier
  // than two clk edges after the cfg_clk edge that accepted it (the request's
  // synchronizer), and reg_ack rises at least 12 cycles after the access (the
  // acknowledge's synchronizer and the pin's flop, two cfg_clk periods).
  localparam int PORT_TO_CORE = 2;
  localparam int CORE_TO_ACK = 12;

  // The core decides a bank write within this many cycles of the pin cycle at
  // which the model writes the crossing.
  localparam int WRITE_SLACK = 4;

  typedef struct packed {
    bit        run;
    bit        scrub;
    bit        veto;
    bit [7:0]  wt;
    bit [7:0]  wz;
    bit [4:0]  shift;
    bit [15:0] thr_chi2;
    bit [13:0] thr_dt;
    bit [7:0]  d;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.run = 1'b0;
    s.scrub = 1'b0;
    s.veto = 1'b0;
    s.wt = 8'd1;
    s.wz = 8'd1;
    s.shift = 5'd0;
    s.thr_chi2 = 16'hffff;
    s.thr_dt = 14'h1fff;
    s.d = 8'd160;
    return s;
  endfunction

  // SECDED (64,57)
  function automatic bit is_check_position(int p);
    return (p & (p - 1)) == 0;
  endfunction

  function automatic bit [63:0] secded_encode(bit [56:0] d);
    bit [63:0] c;
    int j;
    bit x;
    c = '0;
    j = 0;
    for (int p = 1; p < 64; p++) begin
      if (!is_check_position(p)) begin
        c[p] = d[j];
        j++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      x = 1'b0;
      for (int p = 1; p < 64; p++)
        if (!is_check_position(p) && ((p >> k) & 1) == 1)
          x ^= c[p];
      c[1 << k] = x;
    end
    c[0] = ^c[63:1];
    return c;
  endfunction

  // Returns 0 clean, 1 corrected, 2 uncorrectable.
  function automatic int secded_decode(bit [63:0] c, output bit [56:0] d);
    int s;
    int j;
    bit parity;
    int verdict;
    s = 0;
    parity = ^c;
    for (int p = 1; p < 64; p++)
      if (c[p])
        s ^= p;
    if (s == 0 && !parity)
      verdict = 0;
    else if (parity) begin
      verdict = 1;
      c[s] = ~c[s];
    end else
      verdict = 2;
    d = '0;
    j = 0;
    for (int p = 1; p < 64; p++) begin
      if (!is_check_position(p)) begin
        d[j] = c[p];
        j++;
      end
    end
    return verdict;
  endfunction

  function automatic longint sext14(bit [13:0] x);
    return longint'($signed(x));
  endfunction

  function automatic longint isqrt(longint x);
    longint r;
    longint t;
    r = 0;
    for (int b = 15; b >= 0; b--) begin
      t = r | (64'sd1 << b);
      if (t * t <= x)
        r = t;
    end
    return r;
  endfunction

  typedef struct {
    bit     valid;
    longint tcl;
    longint r2;
    longint zcell;
    longint zpnt;
  } photon_t;

  // One hypothesis: dt and chi2 of a photon against a vertex
  function automatic void hypothesis(photon_t p, longint zv, longint tv, settings_t s,
                                     output longint dt, output longint chi2);
    longint dz;
    longint l;
    longint dzp;
    longint sum;
    dz = p.zcell - zv;
    l = isqrt(p.r2 + dz * dz);
    dt = p.tcl - tv - l;
    dzp = p.zpnt - zv;
    sum = longint'(s.wt) * dt * dt + longint'(s.wz) * dzp * dzp;
    sum = sum >>> s.shift;
    chi2 = (sum > 65535) ? 65535 : sum;
  endfunction

  function automatic bit [35:0] invalid_lane();
    return {1'b0, 1'b0, 4'd15, 16'hffff, 14'h2000};
  endfunction

  // delayed veto on framing disagreement
  function automatic bit [RES_W-1:0] vetoed(bit [RES_W-1:0] r, bit veto);
    if (veto && r[FRAMING_BIT])
      for (int l = 0; l < LANES; l++)
        r[36 * l + DELAYED_BIT] = 1'b0;
    return r;
  endfunction

  // Access i of the March (0 to 5119), formed BIST_WAIT + 1 + i cycles after
  // the start. inverse tells ~B from B, for the word written or expected.
  function automatic void march_access(int i, output int step, output bit write, output int address,
                                       output bit inverse);
    int j;
    if (i < MARCH_ADDRESSES) begin
      step = 0;
      write = 1'b1;
      address = i;
      inverse = 1'b0;
    end else if (i >= MARCH_ACCESSES - MARCH_ADDRESSES) begin
      step = 5;
      write = 1'b0;
      address = i - (MARCH_ACCESSES - MARCH_ADDRESSES);
      inverse = 1'b0;
    end else begin
      j = i - MARCH_ADDRESSES;
      step = 1 + j / (2 * MARCH_ADDRESSES);
      j = j % (2 * MARCH_ADDRESSES);
      address = (step <= 2) ? j / 2 : MARCH_ADDRESSES - 1 - j / 2;
      write = j[0];
      inverse = (step % 2 == 1) ? write : !write;
    end
  endfunction

  function automatic bit [63:0] march_word(bit inverse);
    return inverse ? ~BACKGROUND : BACKGROUND;
  endfunction

  // Index of the write of step k (0 to 4) at an address
  function automatic int march_write_index(int k, int address);
    if (k == 0)
      return address;
    if (k <= 2)
      return MARCH_ADDRESSES * (2 * k - 1) + 2 * address + 1;
    return MARCH_ADDRESSES * (2 * k - 1) + 2 * (MARCH_ADDRESSES - 1 - address) + 1;
  endfunction

  // Word at an address once the first n accesses are made: 0 not reached, 1 B, 2 ~B
  function automatic int march_state(int n, int address);
    int state;
    state = 0;
    for (int k = 0; k < 5; k++)
      if (march_write_index(k, address) < n)
        state = (k % 2 == 0) ? 1 : 2;
    return state;
  endfunction

  function automatic int delayed_lanes(bit [RES_W-1:0] r);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count += int'(r[36 * l + DELAYED_BIT]);
    return count;
  endfunction

  // Simple repeatable generator, independent of the simulator's seed
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = (seed == 0) ? 64'h9e37_79b9_7f4a_7c15 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One vertex crossing, from its phase-0 cycle to its result
  class vertex_crossing;
    longint    start;
    longint    due;
    bit [7:0]  cluster_crossing;
    longint    cluster_serial;
    bit        vertex_valid[12];
    bit [13:0] vertex_z[12];
    bit [13:0] vertex_t[12];
    bit        framing;
    bit        forced;
    bit        no_read;
    bit        in_stimulus;
    longint    arrival;
  endclass

  class tof_ref;

    // register history: each write is an epoch with its request and ack cycles
    settings_t epoch_settings[$];
    longint    epoch_request[$];
    longint    epoch_ack[$];
    int        epoch_used;
    bit [7:0]  last_d;
    longint    last_serial;

    // cluster stream
    bit        cl_framed;
    int        cl_phase;
    bit [7:0]  cc;
    longint    cl_serial;
    bit [2:0]  cl_history;
    bit [15:0] merge_energy[$];
    bit [52:0] merge_word[$];
    bit        crossing_live[256];
    bit        crossing_lane_valid[256][LANES];
    bit [52:0] crossing_word[256][LANES];
    longint    serial_phase1[longint];

    // banks and tables
    int        bank_flag[256];
    bit        bank_lane_valid[256][LANES];
    bit [52:0] bank_word[256][LANES];
    bit [63:0] bank_flip[256][LANES];
    bit [63:0] table_word[LANES][512];
    bit        table_known[LANES][512];
    bit [63:0] table_alt[LANES][512];
    bit        table_either[LANES][512];
    longint    bank_cycle[256];

    // Self-tests. The core performed the start in a cycle from start_low to
    // start_high; a core reset in cycle stop cut it short. A test that may or
    // may not have started leaves every result it touches open until resolved.
    longint    test_request[$];
    longint    test_ack[$];
    longint    test_start_low[$];
    longint    test_start_high[$];
    longint    test_stop[$];
    bit        test_maybe[$];
    bit        test_done[$];
    int        test_results[4];

    // vertex stream
    bit        vx_framed;
    int        vx_phase;
    bit [2:0]  vx_history;
    vertex_crossing current;
    vertex_crossing previous;
    vertex_crossing pending[$];

    // observable state
    bit [7:0]  sticky;
    int        corrected_count;
    int        uncorrectable_count;
    int        unknown_cells;
    int        checked;

    // errors by lane: of the last result() call, and of every result matched
    int        result_corrected[LANES];
    int        result_uncorrectable[LANES];
    int        lane_corrected[LANES];
    int        lane_uncorrectable[LANES];

    // delayed veto: CTRL[2] values allowed for the result being checked, and
    // counts of the results that the veto decides, by the value in use
    bit        veto_allowed[2];
    bit        veto_edge;
    int        framing_delayed[2][LANES];
    int        framing_delayed_all[2];
    int        clear_delayed[2];
    int        veto_edges;

    function new();
      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 512; a++) begin
          table_word[l][a] = '0;
          table_known[l][a] = 1'b0;
          table_alt[l][a] = '0;
          table_either[l][a] = 1'b0;
        end
      for (int i = 0; i < 4; i++)
        test_results[i] = 0;
      epoch_settings.push_back(reset_settings());
      epoch_request.push_back(-NEVER);
      epoch_ack.push_back(-NEVER);
      epoch_used = 0;
      last_d = 8'd160;
      cl_serial = 0;
      clear(0);
    endfunction

    // core reset: everything but the tables
    function void clear(longint cycle);
      cl_framed = 1'b0;
      cl_phase = 0;
      cc = 8'd0;
      cl_history = 3'b000;
      merge_energy.delete();
      merge_word.delete();
      vx_framed = 1'b0;
      vx_phase = 0;
      vx_history = 3'b000;
      current = null;
      previous = null;
      for (int a = 0; a < 256; a++) begin
        crossing_live[a] = 1'b0;
        bank_flag[a] = 0;
        bank_cycle[a] = -NEVER;
        for (int l = 0; l < LANES; l++) begin
          crossing_lane_valid[a][l] = 1'b0;
          crossing_word[a][l] = '0;
          bank_lane_valid[a][l] = 1'b0;
          bank_word[a][l] = '0;
          bank_flip[a][l] = '0;
        end
      end
      sticky = 8'h00;
      corrected_count = 0;
      uncorrectable_count = 0;
      last_serial = -10;
    endfunction

    function void core_reset(longint cycle);
      selftest_cut(cycle);
      while (pending.size() > 0 && pending[pending.size() - 1].due > cycle)
        void'(pending.pop_back());
      clear(cycle);
      epoch_settings.push_back(reset_settings());
      epoch_request.push_back(cycle);
      epoch_ack.push_back(cycle);
      epoch_used = epoch_settings.size() - 1;
      last_d = 8'd160;
      cl_serial += 10;
    endfunction

    // settings epochs
    function settings_t latest();
      return epoch_settings[epoch_settings.size() - 1];
    endfunction

    function int push_epoch(settings_t s, longint request);
      epoch_settings.push_back(s);
      epoch_request.push_back(request);
      epoch_ack.push_back(NEVER);
      return epoch_settings.size() - 1;
    endfunction

    function void ack_epoch(int index, longint cycle);
      epoch_ack[index] = cycle;
    endfunction

    // A write cut short that never took effect becomes a copy of the epoch before it.
    function void cancel_epoch(int index, longint cycle);
      epoch_settings[index] = epoch_settings[index - 1];
      epoch_ack[index] = cycle;
    endfunction

    function int epoch_low(longint cycle);
      int index;
      index = 0;
      for (int i = 0; i < epoch_settings.size(); i++)
        if (epoch_ack[i] < cycle)
          index = i;
      return index;
    endfunction

    function int epoch_high(longint cycle);
      int index;
      index = 0;
      for (int i = 0; i < epoch_settings.size(); i++)
        if (epoch_request[i] - WINDOW_BEFORE <= cycle)
          index = i;
      return index;
    endfunction

    // The veto is applied as a result enters the output register, so a result
    // that leaves before the request rose cannot use the epoch.
    function int epoch_high_at_pins(longint cycle);
      int index;
      index = 0;
      for (int i = 0; i < epoch_settings.size(); i++)
        if (epoch_request[i] < cycle)
          index = i;
      return index;
    endfunction

    function void veto_window(longint arrival);
      int low;
      int high;
      low = epoch_low(arrival);
      high = epoch_high_at_pins(arrival);
      if (high < low)
        high = low;
      veto_allowed[0] = 1'b0;
      veto_allowed[1] = 1'b0;
      for (int i = low; i <= high; i++)
        veto_allowed[epoch_settings[i].veto] = 1'b1;
      veto_edge = 1'b0;
      for (int i = 1; i < epoch_settings.size(); i++)
        if (epoch_ack[i] < arrival && arrival - epoch_ack[i] <= VETO_EDGE
            && epoch_settings[i].veto != epoch_settings[i - 1].veto)
          veto_edge = 1'b1;
    endfunction

    // Compares a result with each veto value allowed, one value for all lanes.
    function bit veto_match(bit [RES_W-1:0] plain, bit [RES_W-1:0] seen, output bit [RES_W-1:0] shown);
      bit framing;
      for (int v = 0; v < 2; v++) begin
        if (!veto_allowed[v])
          continue;
        shown = vetoed(plain, v);
        if (shown != seen)
          continue;
        framing = plain[FRAMING_BIT];
        if (framing) begin
          for (int l = 0; l < LANES; l++)
            framing_delayed[v][l] += int'(plain[36 * l + DELAYED_BIT]);
          if (delayed_lanes(plain) == LANES)
            framing_delayed_all[v]++;
        end else if (delayed_lanes(plain) > 0)
          clear_delayed[v]++;
        if (framing && delayed_lanes(plain) > 0 && veto_edge && !(veto_allowed[0] && veto_allowed[1]))
          veto_edges++;
        return 1'b1;
      end
      shown = vetoed(plain, !veto_allowed[0]);
      return 1'b0;
    endfunction

    // tables
    function void table_write(int lane, int address, bit [63:0] codeword);
      table_word[lane][address] = codeword;
      table_known[lane][address] = 1'b1;
      table_either[lane][address] = 1'b0;
    endfunction

    // self-tests
    function int selftest_start(longint request, longint ack, longint start_low, longint start_high,
                                bit maybe);
      test_request.push_back(request);
      test_ack.push_back(ack);
      test_start_low.push_back(start_low);
      test_start_high.push_back(start_high);
      test_stop.push_back(NEVER);
      test_maybe.push_back(maybe);
      test_done.push_back(1'b0);
      return test_request.size() - 1;
    endfunction

    // A test that did not start after all touches nothing.
    function void selftest_cancel(int t);
      test_request[t] = NEVER;
      test_maybe[t] = 1'b0;
      test_done[t] = 1'b1;
    endfunction

    function void selftest_confirm(int t);
      test_maybe[t] = 1'b0;
    endfunction

    // Called every cycle. A test that ran to its end leaves B in every word,
    // and no lookup can come between its earliest end and then.
    function void selftest_step(longint cycle);
      for (int t = 0; t < test_request.size(); t++)
        if (!test_done[t] && !test_maybe[t] && test_stop[t] == NEVER
            && cycle >= test_start_low[t] + BIST_CYCLES - WRITE_SLACK) begin
          test_done[t] = 1'b1;
          for (int l = 0; l < LANES; l++)
            for (int a = 0; a < MARCH_ADDRESSES; a++)
              table_write(l, a, BACKGROUND);
        end
    endfunction

    // A core reset in cycle X cuts a running test short. Accesses formed up to
    // cycle X-1 are made, so from X - S - 18 to X - S - 16 of them with the
    // start S in its window, and a word in reach of that spread may hold
    // either of two values.
    function void selftest_cut(longint cycle);
      int low;
      int high;
      int state;
      int other;
      bit [63:0] old;
      for (int t = 0; t < test_request.size(); t++) begin
        if (test_stop[t] != NEVER || test_request[t] == NEVER
            || cycle >= test_start_high[t] + BIST_CYCLES + 1 + WRITE_SLACK)
          continue;
        test_stop[t] = cycle;
        if (test_done[t] || test_maybe[t]) begin
          test_done[t] = 1'b1;
          continue;
        end
        test_done[t] = 1'b1;
        low = int'(cycle - test_start_high[t]) - BIST_WAIT - 2;
        high = int'(cycle - test_start_low[t]) - BIST_WAIT;
        low = (low < 0) ? 0 : (low > MARCH_ACCESSES) ? MARCH_ACCESSES : low;
        high = (high < 0) ? 0 : (high > MARCH_ACCESSES) ? MARCH_ACCESSES : high;
        for (int a = 0; a < MARCH_ADDRESSES; a++) begin
          state = march_state(low, a);
          other = state;
          for (int k = 0; k < 5; k++)
            if (march_write_index(k, a) >= low && march_write_index(k, a) < high
                && ((k % 2 == 0) ? 1 : 2) != state)
              other = (k % 2 == 0) ? 1 : 2;
          for (int l = 0; l < LANES; l++) begin
            old = table_word[l][a];
            if (state != 0)
              table_word[l][a] = march_word(state == 2);
            table_either[l][a] = (other != state);
            table_alt[l][a] = (other == 0) ? old : march_word(other == 2);
            if (state != 0 && other != 0)
              table_known[l][a] = 1'b1;
          end
        end
      end
    endfunction

    // Written flag of the crossing at a bank address as a result reads it,
    // self-tests included: 0 not written, 1 written, 2 either. seen_by_test
    // sorts the result for the run's counts: 1 not written by a test, 2 either,
    // 3 written after a test.
    function int written_flag(vertex_crossing r, bit [7:0] address, output int seen_by_test);
      int flag;
      int by_test;
      longint end_low;
      longint end_high;
      flag = bank_flag[address];
      by_test = 1;
      seen_by_test = 0;
      for (int t = 0; t < test_request.size(); t++) begin
        if (test_request[t] == NEVER)
          continue;
        if (r.start < test_request[t] - WINDOW_BEFORE)
          continue;
        if (test_stop[t] != NEVER) begin
          end_low = test_stop[t];
          end_high = test_stop[t];
        end else begin
          end_low = test_start_low[t] + BIST_CYCLES + 1 - WRITE_SLACK;
          end_high = test_start_high[t] + BIST_CYCLES + 1 + WRITE_SLACK;
        end
        if (bank_cycle[address] >= end_high) begin
          if (seen_by_test == 0)
            seen_by_test = 3;
          continue;
        end
        if (bank_cycle[address] >= end_low || r.start <= test_ack[t] || test_maybe[t]) begin
          if (by_test != 0)
            by_test = 2;
        end else
          by_test = 0;
        seen_by_test = (by_test == 0) ? 1 : 2;
      end
      if (flag == 0 || by_test == 0)
        return 0;
      return (flag == 2 || by_test == 2) ? 2 : 1;
    endfunction

    // cluster stream, one pin cycle
    function bit cluster_step(longint cycle, bit first, bit [2:0] valid, bit [191:0] data);
      bit start;
      bit disagree;
      bit realign;
      bit [7:0] old;
      start = 1'b0;
      disagree = 1'b0;
      realign = 1'b0;
      if (!cl_framed) begin
        if (first) begin
          cl_framed = 1'b1;
          cl_phase = 0;
          cc = 8'd0;
          start = 1'b1;
        end
      end else begin
        cl_phase = (cl_phase == 2) ? 0 : cl_phase + 1;
        if (first && cl_phase != 0) begin
          disagree = 1'b1;
          realign = cl_history[2];
        end else if (!first && cl_phase == 0)
          disagree = 1'b1;
        if (realign) begin
          old = cc;
          crossing_live[old] = 1'b0;
          crossing_live[old - 8'd1] = 1'b0;
          bank_flag[old] = 0;
          bank_flag[old - 8'd1] = 0;
          sticky[2] = 1'b1;
          cl_phase = 0;
          cc = cc + 8'd1;
          start = 1'b1;
        end else if (cl_phase == 0) begin
          finish_crossing();
          cc = cc + 8'd1;
          start = 1'b1;
        end
      end
      cl_history = {cl_history[1:0], first};
      if (disagree)
        sticky[0] = 1'b1;

      if (start) begin
        bank_write(cycle, cc - 8'd2);
        merge_energy.delete();
        merge_word.delete();
        cl_serial++;
      end
      if (cl_framed && cl_phase == 1)
        serial_phase1[cl_serial] = cycle;
      if (cl_framed)
        for (int w = 0; w < 3; w++)
          if (valid[w]) begin
            merge_energy.push_back(data[64 * w +: 16]);
            merge_word.push_back(data[64 * w +: 53]);
          end
      return disagree;
    endfunction

    // three most energetic, ties to the earlier word
    function void finish_crossing();
      bit used[$];
      int best;
      for (int i = 0; i < merge_energy.size(); i++)
        used.push_back(1'b0);
      for (int l = 0; l < LANES; l++) begin
        best = -1;
        for (int i = 0; i < merge_energy.size(); i++)
          if (!used[i] && (best < 0 || merge_energy[i] > merge_energy[best]))
            best = i;
        if (best >= 0) begin
          used[best] = 1'b1;
          crossing_lane_valid[cc][l] = 1'b1;
          crossing_word[cc][l] = merge_word[best];
        end else begin
          crossing_lane_valid[cc][l] = 1'b0;
          crossing_word[cc][l] = '0;
        end
      end
      crossing_live[cc] = 1'b1;
    endfunction

    function void bank_write(longint cycle, bit [7:0] crossing);
      int low;
      int high;
      bit any_on;
      bit any_off;
      if (!crossing_live[crossing])
        return;
      crossing_live[crossing] = 1'b0;
      low = epoch_low(cycle);
      high = epoch_high(cycle);
      any_on = 1'b0;
      any_off = 1'b0;
      for (int i = low; i <= high; i++)
        if (epoch_settings[i].run)
          any_on = 1'b1;
        else
          any_off = 1'b1;
      // with the run enable off the crossing reads as not written, whatever
      // the address held 256 crossings before
      if (!any_on) begin
        bank_flag[crossing] = 0;
        return;
      end
      bank_flag[crossing] = any_off ? 2 : 1;
      bank_cycle[crossing] = cycle;
      for (int l = 0; l < LANES; l++) begin
        bank_lane_valid[crossing][l] = crossing_lane_valid[crossing][l];
        bank_word[crossing][l] = crossing_word[crossing][l];
        bank_flip[crossing][l] = '0;
      end
    endfunction

    // vertex stream, one pin cycle, after the cluster stream of the same cycle
    function void vertex_step(longint cycle, bit first, bit [3:0] valid, bit [127:0] data,
                              bit cluster_disagree, bit in_stimulus);
      bit start;
      bit disagree;
      bit realign;
      int slot;
      start = 1'b0;
      disagree = 1'b0;
      realign = 1'b0;
      if (!vx_framed) begin
        if (first) begin
          vx_framed = 1'b1;
          vx_phase = 0;
          start = 1'b1;
        end
      end else begin
        vx_phase = (vx_phase == 2) ? 0 : vx_phase + 1;
        if (first && vx_phase != 0) begin
          disagree = 1'b1;
          realign = vx_history[2];
        end else if (!first && vx_phase == 0)
          disagree = 1'b1;
        if (realign) begin
          current.forced = 1'b1;
          if (previous != null)
            previous.forced = 1'b1;
          sticky[3] = 1'b1;
          vx_phase = 0;
          start = 1'b1;
        end else if (vx_phase == 0)
          start = 1'b1;
      end
      vx_history = {vx_history[1:0], first};
      if (disagree)
        sticky[1] = 1'b1;

      if (start) begin
        previous = current;
        current = new();
        current.start = cycle;
        current.due = cycle + LATENCY;
        current.cluster_crossing = cc;
        current.cluster_serial = cl_serial;
        current.framing = 1'b0;
        current.forced = 1'b0;
        current.in_stimulus = in_stimulus;
        // the photons of the bank read made in phase 1 of crossing n-3 reach
        // the broadcast 8 cycles later, so a crossing started earlier has none
        current.no_read = !serial_phase1.exists(cl_serial - 3)
                          || (cycle - serial_phase1[cl_serial - 3] < 8);
        for (int v = 0; v < 12; v++) begin
          current.vertex_valid[v] = 1'b0;
          current.vertex_z[v] = '0;
          current.vertex_t[v] = '0;
        end
        pending.push_back(current);
      end
      if (vx_framed) begin
        slot = vx_phase;
        for (int w = 0; w < 4; w++) begin
          current.vertex_valid[4 * slot + w] = valid[w];
          current.vertex_z[4 * slot + w] = data[32 * w +: 14];
          current.vertex_t[4 * slot + w] = data[32 * w + 14 +: 14];
        end
        if (disagree || cluster_disagree)
          current.framing = 1'b1;
      end
    endfunction

    // stored codeword of a bank word
    function bit [63:0] bank_code(bit [7:0] address, int l);
      if (!bank_lane_valid[address][l])
        return secded_encode(57'h0);
      return secded_encode({3'b000, 1'b1, bank_word[address][l]});
    endfunction

    // Result of crossing r under epoch j. written: 0 not written, 1 written.
    function bit [RES_W-1:0] result(vertex_crossing r, int j, bit not_written, bit written,
                                    output int corrected, output int uncorrectable,
                                    output bit unknown);
      settings_t s;
      bit [7:0] address;
      bit [3:0] status;
      bit [35:0] lanes[LANES];
      photon_t p;
      bit [56:0] geometry;
      bit [56:0] alt_geometry;
      bit [52:0] word;
      int verdict;
      int cell_index;
      longint dt;
      longint chi2;
      longint best_chi2;
      int best_index;
      longint residual;
      bit delayed;
      bit [RES_W-1:0] packed_result;

      s = epoch_settings[j];
      address = r.cluster_crossing - s.d;
      status = {3'b000, r.framing};
      corrected = 0;
      uncorrectable = 0;
      unknown = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lanes[l] = invalid_lane();
        result_corrected[l] = 0;
        result_uncorrectable[l] = 0;
      end

      if (r.forced)
        status = 4'b1001;
      else if (r.no_read || not_written || !written)
        status[3] = 1'b1;
      else begin
        for (int l = 0; l < LANES; l++) begin
          // upset bank word, empty lanes included
          if (bank_flip[address][l] != '0) begin
            verdict = secded_decode(bank_code(address, l) ^ bank_flip[address][l], geometry);
            if (verdict == 2) begin
              status[2] = 1'b1;
              uncorrectable++;
              result_uncorrectable[l]++;
              continue;
            end
            if (verdict == 1) begin
              status[1] = 1'b1;
              corrected++;
              result_corrected[l]++;
            end
          end
          if (!bank_lane_valid[address][l])
            continue;
          word = bank_word[address][l];
          cell_index = word[24:16];
          if (!table_known[l][cell_index])
            unknown = 1'b1;
          verdict = secded_decode(table_word[l][cell_index], geometry);
          if (table_either[l][cell_index] && verdict != 2)
            unknown = 1'b1;
          if (table_either[l][cell_index] && secded_decode(table_alt[l][cell_index], alt_geometry) != 2)
            unknown = 1'b1;
          if (verdict == 2) begin
            status[2] = 1'b1;
            uncorrectable++;
            result_uncorrectable[l]++;
            continue;
          end
          if (verdict == 1) begin
            status[1] = 1'b1;
            corrected++;
            result_corrected[l]++;
          end
          p.valid = 1'b1;
          p.tcl = sext14(word[38:25]) - sext14(geometry[51:38]);
          p.r2 = longint'(geometry[23:0]);
          p.zcell = sext14(geometry[37:24]);
          p.zpnt = sext14(word[52:39]);

          best_chi2 = 65535;
          best_index = 15;
          for (int v = 0; v < 12; v++) begin
            if (!r.vertex_valid[v])
              continue;
            hypothesis(p, sext14(r.vertex_z[v]), sext14(r.vertex_t[v]), s, dt, chi2);
            if (best_index == 15 || chi2 < best_chi2) begin
              best_chi2 = chi2;
              best_index = v;
            end
          end
          if (r.vertex_valid[0]) begin
            hypothesis(p, sext14(r.vertex_z[0]), sext14(r.vertex_t[0]), s, dt, chi2);
            residual = (dt > 8191) ? 8191 : (dt < -8191) ? -8191 : dt;
          end else
            residual = -8192;
          delayed = r.vertex_valid[0] && (best_chi2 > longint'(s.thr_chi2))
                    && (residual > sext14(s.thr_dt));
          lanes[l] = {1'b1, delayed, 4'(best_index), 16'(best_chi2), 14'(residual)};
        end
      end
      packed_result = '0;
      for (int l = 0; l < LANES; l++)
        packed_result[36 * l +: 36] = lanes[l];
      packed_result[36 * LANES +: 8] = address;
      packed_result[36 * LANES + 8 +: 4] = status;
      return packed_result;
    endfunction

    // Checks one result against every setting the window allows, and keeps
    // the choice so that later results never go back to an older setting.
    function bit check(vertex_crossing r, bit [RES_W-1:0] seen, output bit [RES_W-1:0] expected);
      int low;
      int high;
      int first_j;
      bit consecutive;
      bit [7:0] d_before;
      bit d_known;
      bit allow_nw;
      bit allow_normal;
      int flag;
      bit [RES_W-1:0] plain;
      bit [RES_W-1:0] candidate;
      int corrected;
      int uncorrectable;
      bit unknown;
      bit found;
      bit have_expected;
      longint read_cycle;
      int by_test;
      int test_kind;

      low = epoch_low(r.start);
      high = epoch_high(r.start);
      test_kind = 0;
      first_j = (low > epoch_used) ? low : epoch_used;
      if (high < first_j)
        high = first_j;
      consecutive = (r.cluster_serial == last_serial + 1);
      read_cycle = r.start - 9;
      found = 1'b0;
      have_expected = 1'b0;
      expected = '0;
      veto_window(r.arrival);

      // With no photons of its own, the result carries the crossing number
      // of the latest read whose photons did arrive, made with the D in use then.
      if (r.no_read) begin
        for (int j = epoch_low(r.start - 12); j <= epoch_high(r.start - 8) && !found; j++) begin
          plain = result(r, j, 1'b1, 1'b0, corrected, uncorrectable, unknown);
          found = veto_match(plain, seen, candidate);
          if (!have_expected || found) begin
            expected = candidate;
            have_expected = 1'b1;
          end
        end
        last_serial = r.cluster_serial;
        checked++;
        return found;
      end

      for (int j = first_j; j <= high && !found; j++) begin
        // D of the read before this one
        d_known = 1'b1;
        if (consecutive)
          d_before = last_d;
        else begin
          d_before = epoch_settings[epoch_low(read_cycle - 3)].d;
          for (int i = epoch_low(read_cycle - 3); i <= epoch_high(read_cycle - 3) && i <= j; i++)
            if (epoch_settings[i].d != d_before)
              d_known = 1'b0;
        end
        allow_nw = !d_known || (d_before != epoch_settings[j].d);
        allow_normal = !d_known || (d_before == epoch_settings[j].d);
        flag = written_flag(r, 8'(r.cluster_crossing - epoch_settings[j].d), by_test);

        for (int variant = 0; variant < 3 && !found; variant++) begin
          if (variant == 0 && !allow_normal)
            continue;
          if (variant == 1 && !(allow_normal && flag == 2))
            continue;
          if (variant == 2 && !allow_nw)
            continue;
          plain = result(r, j, variant == 2, (variant == 0) ? (flag != 0) : 1'b0,
                         corrected, uncorrectable, unknown);
          if (unknown) begin
            unknown_cells++;
            found = 1'b1;
            candidate = plain;
          end else if (veto_match(plain, seen, candidate)) begin
            found = 1'b1;
            corrected_count += corrected;
            uncorrectable_count += uncorrectable;
            for (int l = 0; l < LANES; l++) begin
              lane_corrected[l] += result_corrected[l];
              lane_uncorrectable[l] += result_uncorrectable[l];
            end
            if (corrected > 0)
              sticky[6] = 1'b1;
            if (uncorrectable > 0)
              sticky[7] = 1'b1;
          end
          if (!have_expected || found) begin
            expected = candidate;
            have_expected = 1'b1;
          end
          if (found) begin
            epoch_used = j;
            last_d = epoch_settings[j].d;
            test_kind = by_test;
          end
        end
      end
      last_serial = r.cluster_serial;
      checked++;
      test_results[test_kind]++;
      return found;
    endfunction

  endclass

  function automatic string lane_text(bit [35:0] lane);
    return $sformatf("v%0d d%0d i%0d chi2=%04h res=%0d", lane[35], lane[34], lane[33:30],
                     lane[29:14], $signed(lane[13:0]));
  endfunction

  function automatic string result_text(bit [RES_W-1:0] r);
    string text;
    text = $sformatf("status=%04b xing=%0d", r[36 * LANES + 8 +: 4], r[36 * LANES +: 8]);
    for (int l = 0; l < LANES; l++)
      text = {text, " | ", lane_text(r[36 * l +: 36])};
    return text;
  endfunction

endpackage
