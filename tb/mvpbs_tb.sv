module mvpbs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // design configuration under test
  localparam int TABLES_PER_PASS = 1;
  localparam bit ROUNDING = 1'b0;

  localparam int N = 2048;
  localparam int SEGMENT = 256;
  localparam int BEATS = 514;
  localparam int PASSES = 4 / TABLES_PER_PASS;
  localparam int PASS_SLOTS = (TABLES_PER_PASS == 2) ? SEGMENT + 1 : SEGMENT;
  localparam int SLOTS = PASSES * PASS_SLOTS;
  localparam int LATENCY = 12;
  localparam int FETCH_WINDOW = 8;
  localparam int MAX_CANDIDATES = 4;
  localparam logic [31:0] TABLE_SELECT_RESET = 32'h0302_0100;

  typedef logic [63:0] word_t;

  function automatic word_t weight(logic [31:0] factor, int j);
    logic signed [3:0] code;
    code = factor[4*j +: 4];
    return word_t'(64'(code));
  endfunction

  function automatic word_t round_top(word_t x);
    return (x + 64'h0000_8000_0000_0000) & 64'hFFFF_0000_0000_0000;
  endfunction

  class accumulator;
    int id;
    word_t a[N];
    word_t b[8];

    // ingress framing, engine side
    int length;
    bit has_first;
    int last_at;
    int gap_percent;
    int stall_after[int];
    longint start_at;
    bit hold_last;

    // monitor side
    longint first_edge;
    longint last_edge;
    bit idle_start;
    bit resolved;
    logic [31:0] candidates[4][MAX_CANDIDATES];
    int candidate_count[4];

    function new(int id);
      this.id = id;
      length = BEATS;
      has_first = 1'b1;
      last_at = BEATS - 1;
      gap_percent = 0;
      start_at = 0;
      hold_last = 1'b0;
      first_edge = 0;
      last_edge = 0;
      idle_start = 1'b0;
      resolved = 1'b0;
      foreach (b[j]) b[j] = '0;
      foreach (a[i]) a[i] = '0;
    endfunction

    function void randomize_data();
      foreach (a[i]) a[i] = {$urandom(), $urandom()};
      foreach (b[j]) b[j] = {$urandom(), $urandom()};
    endfunction

    function logic [255:0] beat(int n);
      logic [255:0] data;
      int m;
      for (int k = 0; k < 4; k++) begin
        if (n < 2) begin
          data[64*k +: 64] = b[4*n + k];
        end else begin
          m = n - 2;
          data[64*k +: 64] = a[SEGMENT * (2*k + m % 2) + m / 2];
        end
      end
      return data;
    endfunction

    function void store(int n, logic [255:0] data);
      int m;
      for (int k = 0; k < 4; k++) begin
        if (n < 2) begin
          b[4*n + k] = data[64*k +: 64];
        end else begin
          m = n - 2;
          a[SEGMENT * (2*k + m % 2) + m / 2] = data[64*k +: 64];
        end
      end
    endfunction

    function word_t coefficient(logic [31:0] factor, int p);
      int s;
      int o;
      word_t sum;
      word_t term;
      s = p / SEGMENT;
      o = p % SEGMENT;
      sum = '0;
      for (int j = 0; j < 8; j++) begin
        term = a[SEGMENT * ((s - j + 8) % 8) + o] * weight(factor, j);
        if (j <= s) sum = sum + term;
        else sum = sum - term;
      end
      return sum;
    endfunction

    function word_t mask_value(logic [31:0] factor, int p);
      word_t c;
      word_t x;
      c = coefficient(factor, p);
      x = (p == 0) ? c : -c;
      return ROUNDING ? round_top(x) : x;
    endfunction

    function word_t body_value(logic [31:0] factor);
      word_t sum;
      sum = b[0] * weight(factor, 0);
      for (int j = 1; j < 8; j++) sum = sum - b[8 - j] * weight(factor, j);
      return sum;
    endfunction

    // the words that table u of the pass gives in stream k at slot q
    function logic [255:0] table_beat(logic [31:0] factor, int u, int k, int q);
      int o;
      logic [255:0] data;
      o = q % PASS_SLOTS;
      data = '0;
      if (o == SEGMENT) begin
        if (k == 0) data[128*u +: 64] = body_value(factor);
      end else begin
        data[128*u +: 64] = mask_value(factor, SEGMENT * (2*k) + o);
        data[128*u + 64 +: 64] = mask_value(factor, SEGMENT * (2*k + 1) + o);
        if (TABLES_PER_PASS == 1 && k == 0 && o == SEGMENT - 1) data[191:128] = body_value(factor);
      end
      return data;
    endfunction
  endclass

  typedef struct {
    logic [31:0] value;
    longint accept;
    longint resp;
    bit maybe;
  } change_t;

  typedef struct {
    int acc;
    int stream;
    int slot;
    int word;
    word_t value;
    string name;
  } probe_t;

  localparam int AXI_DONE = 0;
  localparam int AXI_LOST = 1;
  localparam int AXI_DROPPED = 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic [255:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic in_ready;

  logic [3:0][255:0] res_data;
  logic [3:0] res_valid;
  logic [3:0] res_last;
  logic [3:0] res_up;
  logic [3:0] res_credit = '0;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  mvpbs dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .res0_data     (res_data[0]),
    .res0_valid    (res_valid[0]),
    .res0_last     (res_last[0]),
    .res0_up       (res_up[0]),
    .res0_credit   (res_credit[0]),
    .res1_data     (res_data[1]),
    .res1_valid    (res_valid[1]),
    .res1_last     (res_last[1]),
    .res1_up       (res_up[1]),
    .res1_credit   (res_credit[1]),
    .res2_data     (res_data[2]),
    .res2_valid    (res_valid[2]),
    .res2_last     (res_last[2]),
    .res2_up       (res_up[2]),
    .res2_credit   (res_credit[2]),
    .res3_data     (res_data[3]),
    .res3_valid    (res_valid[3]),
    .res3_last     (res_last[3]),
    .res3_up       (res_up[3]),
    .res3_credit   (res_credit[3]),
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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog = 40000 * (3 - TABLES_PER_PASS);
  int errors = 0;

  // clocks: axi_clk is clk divided by two, rising together
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reset history as sampled by the design, bit 0 newest
  logic [2:0] rst_history = 3'b111;
  logic [1:0] axi_history = 2'b11;
  longint last_low_edge = -100;
  bit axi_judge = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_history <= {rst_history[1:0], rst_n};
    if (!rst_n) last_low_edge <= cycle + 1;
  end

  always @(posedge axi_clk) begin
    axi_history <= {axi_history[0], axi_rst_n};
    if (!axi_rst_n) axi_judge <= 1'b1;
  end

  // reset driver
  longint core_reset_at = -1;
  int core_reset_cycles = 1;
  int core_reset_left = 0;
  longint axi_reset_at = -1;
  int axi_reset_cycles = 1;
  int axi_reset_left = 0;

  always @(negedge clk) begin
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) rst_n <= 1'b1;
    end
    if (core_reset_at == cycle) begin
      rst_n <= 1'b0;
      core_reset_left = core_reset_cycles;
    end
    if (axi_clk == 1'b0) begin
      if (axi_reset_left > 0) begin
        axi_reset_left--;
        if (axi_reset_left == 0) axi_rst_n <= 1'b1;
      end
      if (axi_reset_at >= 0 && axi_reset_at <= cycle) begin
        axi_rst_n <= 1'b0;
        axi_reset_left = axi_reset_cycles;
        axi_reset_at = -1;
      end
    end
  end

  bit finished = 1'b0;

  function automatic void finish_fail();
    if (!finished) $display("BENCH FAIL test=%s seed=%0d cycle=%0d errors=%0d", test_name, seed, cycle, errors);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 4) finish_fail();
  endfunction

  // register model and configuration history
  bit enable_model = 1'b0;
  logic [31:0] ts_model = TABLE_SELECT_RESET;
  logic [31:0] factor_model[256];
  bit factor_known[256];
  change_t ts_changes[$];
  change_t factor_changes[256][$];
  int acc_count_model = 0;
  int frame_error_model = 0;

  function automatic bit mapped(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word <= 12'h010 || (word >= 12'h400 && word <= 12'h7FC);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                      longint accept, longint resp, bit maybe);
    logic [11:0] word;
    int index;
    word = {addr[11:2], 2'b00};
    if (word == 12'h000) begin
      if (strb[0]) begin
        enable_model = data[0];
        if (data[1]) begin
          acc_count_model = 0;
          frame_error_model = 0;
        end
      end
    end else if (word == 12'h004) begin
      ts_model = merge(ts_model, data, strb);
      ts_changes.push_back('{ts_model, accept, resp, maybe});
    end else if (word >= 12'h400 && word <= 12'h7FC) begin
      index = (word - 12'h400) >> 2;
      factor_model[index] = merge(factor_model[index], data, strb);
      if (strb == 4'hF) factor_known[index] = 1'b1;
      factor_changes[index].push_back('{factor_model[index], accept, resp, maybe});
    end
  endfunction

  // values a fetch at edge first may see: every change whose response came
  // before it, and either side of one that was accepted within the window
  function automatic void config_values(change_t changes[$], longint first, int window,
                                        ref logic [31:0] values[$]);
    values.delete();
    foreach (changes[i]) begin
      if (!changes[i].maybe && changes[i].resp < first) begin
        values.delete();
        values.push_back(changes[i].value);
      end else if (changes[i].accept > first + window) begin
        break;
      end else if (!(changes[i].value inside {values})) begin
        values.push_back(changes[i].value);
      end
    end
  endfunction

  function automatic void resolve(accumulator acc);
    logic [31:0] selects[$];
    logic [31:0] values[$];
    int index;
    config_values(ts_changes, acc.first_edge, 0, selects);
    if (selects.size() == 0) fail("bench: no TABLE_SELECT value known");
    for (int t = 0; t < 4; t++) begin
      acc.candidate_count[t] = 0;
      foreach (selects[s]) begin
        index = selects[s][8*t +: 8];
        if (!factor_known[index]) fail($sformatf("bench: factor %0d used but never written", index));
        config_values(factor_changes[index], acc.first_edge, FETCH_WINDOW, values);
        foreach (values[v]) begin
          bit seen;
          seen = 1'b0;
          for (int c = 0; c < acc.candidate_count[t]; c++)
            if (acc.candidates[t][c] == values[v]) seen = 1'b1;
          if (!seen) begin
            if (acc.candidate_count[t] == MAX_CANDIDATES) begin
              fail("bench: too many factor candidates");
            end else begin
              acc.candidates[t][acc.candidate_count[t]] = values[v];
              acc.candidate_count[t]++;
            end
          end
        end
      end
    end
    acc.resolved = 1'b1;
  endfunction

  // engine
  accumulator send_queue[$];
  accumulator sending = null;
  int send_beat = 0;
  int stall_left = 0;
  int good_frames = 0;
  int frame_ids = 0;
  int wait_cycles = 0;
  bit ready_before = 1'b0;

  // monitor and scoreboard
  bit judge = 1'b0;
  accumulator loading = null;
  int load_beat = 0;
  longint beat0_edge = -1;
  accumulator expected[4][$];
  int position[4];
  int completed = 0;
  int delivered[4];
  int discarded = 0;
  longint done_edges[$];
  longint last_delivery = -1000;
  int latency_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  probe_t probes[$];
  int probes_hit = 0;
  longint core_out_edge = -100;
  bit was_in_reset = 1'b0;
  int core_resets_seen = 0;
  int up_delay_min = 1 << 30;
  int up_delay_max = 0;

  // receivers
  int slots[4];
  int credit_delay[4];
  bit hold[4];
  bit junk[4];
  int outstanding[4];
  int owed[4];
  int held[4];
  int partial[4];
  int absorb[4];
  longint frees[4][$];
  logic [3:0] up_before = '0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      slots[k] = 16;
      credit_delay[k] = 0;
      hold[k] = 1'b0;
      junk[k] = 1'b0;
      outstanding[k] = 0;
      owed[k] = 0;
      held[k] = 0;
      partial[k] = 0;
      absorb[k] = 0;
      position[k] = 0;
      delivered[k] = 0;
    end
    foreach (factor_model[i]) begin
      factor_model[i] = '0;
      factor_known[i] = 1'b0;
    end
  end

  function automatic bit lanes_idle();
    for (int k = 0; k < 4; k++)
      if (expected[k].size() != 0 || outstanding[k] == 0 || !res_up[k]) return 1'b0;
    return cycle - last_delivery >= 20;
  endfunction

  function automatic void monitor_beat(bit first, bit last, logic [255:0] data);
    bit mid_accumulator;
    if (rst_history != 3'b111) begin
      loading = null;
      return;
    end
    if (first) begin
      mid_accumulator = loading != null;
      if (last || mid_accumulator) frame_error_model++;
      if (last || (mid_accumulator && !enable_model)) begin
        loading = null;
        return;
      end
      loading = new(completed);
      loading.first_edge = cycle;
      beat0_edge = cycle;
      loading.store(0, data);
      load_beat = 1;
      return;
    end
    if (loading == null) return;
    if (last != (load_beat == BEATS - 1)) begin
      frame_error_model++;
      loading = null;
      return;
    end
    loading.store(load_beat, data);
    if (load_beat < BEATS - 1) begin
      load_beat++;
      return;
    end
    loading.id = completed;
    loading.last_edge = cycle;
    loading.idle_start = lanes_idle();
    for (int k = 0; k < 4; k++) expected[k].push_back(loading);
    completed++;
    loading = null;
  endfunction

  function automatic logic [255:0] table_bits(int u);
    if (TABLES_PER_PASS == 1) return '1;
    return {{128{u == 1}}, {128{u == 0}}};
  endfunction

  function automatic string hex_words(logic [255:0] beat);
    return $sformatf("%016h %016h %016h %016h", beat[255:192], beat[191:128], beat[127:64], beat[63:0]);
  endfunction

  function automatic void check_beat(int k);
    accumulator acc;
    int q;
    int pass;
    int table_index;
    int kept;
    logic [255:0] beat;
    logic [255:0] bits;
    logic [255:0] want;
    logic [31:0] survivors[MAX_CANDIDATES];

    if (expected[k].size() == 0) begin
      fail($sformatf("stream %0d: beat with no accumulator pending, data %s last %0b",
                     k, hex_words(res_data[k]), res_last[k]));
      return;
    end
    acc = expected[k][0];
    q = position[k];
    beat = res_data[k];
    pass = q / PASS_SLOTS;
    if (!acc.resolved) resolve(acc);

    if (q == 0 && k == 0) begin
      int latency;
      latency = int'(cycle - acc.last_edge);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (acc.idle_start) begin
        latency_checked++;
        if (latency != LATENCY)
          fail($sformatf("accumulator %0d: beat 513 taken at edge %0d, first result from edge %0d: latency %0d, expected %0d",
                         acc.id, acc.last_edge, cycle, latency, LATENCY));
      end else if (latency < LATENCY) begin
        fail($sformatf("accumulator %0d: first result %0d cycles after beat 513", acc.id, latency));
      end
    end

    for (int u = 0; u < TABLES_PER_PASS; u++) begin
      table_index = TABLES_PER_PASS * pass + u;
      bits = table_bits(u);
      kept = 0;
      for (int c = 0; c < acc.candidate_count[table_index]; c++) begin
        if (acc.table_beat(acc.candidates[table_index][c], u, k, q) == (beat & bits)) begin
          survivors[kept] = acc.candidates[table_index][c];
          kept++;
        end
      end
      if (kept == 0) begin
        string slot_kind;
        slot_kind = (q % PASS_SLOTS == SEGMENT) ? "body slot" : $sformatf("offset %0d", q % PASS_SLOTS);
        want = acc.table_beat(acc.candidates[table_index][0], u, k, q);
        fail($sformatf("stream %0d accumulator %0d slot %0d (pass %0d, %s) table %0d factor %08h: expected %s seen %s",
                       k, acc.id, q, pass, slot_kind, table_index, acc.candidates[table_index][0],
                       hex_words(want), hex_words(beat & bits)));
      end else begin
        if (kept == 1 && acc.candidate_count[table_index] > 1)
          $display("accumulator %0d (beat 0 at edge %0d) table %0d: the %s of %0d allowed factor values used",
                   acc.id, acc.first_edge, table_index,
                   survivors[0] == acc.candidates[table_index][0] ? "earliest" : "latest",
                   acc.candidate_count[table_index]);
        for (int c = 0; c < kept; c++) acc.candidates[table_index][c] = survivors[c];
        acc.candidate_count[table_index] = kept;
      end
    end
    if (res_last[k] != (q == SLOTS - 1))
      fail($sformatf("stream %0d accumulator %0d slot %0d: last %0b", k, acc.id, q, res_last[k]));

    foreach (probes[i]) begin
      if (probes[i].acc == acc.id && probes[i].stream == k && probes[i].slot == q) begin
        probes_hit++;
        if (beat[64*probes[i].word +: 64] != probes[i].value)
          fail($sformatf("%s: stream %0d slot %0d word %0d expected %016h seen %016h", probes[i].name,
                         k, q, probes[i].word, probes[i].value, beat[64*probes[i].word +: 64]));
      end
    end

    position[k]++;
    if (position[k] == SLOTS || res_last[k]) begin
      void'(expected[k].pop_front());
      position[k] = 0;
      delivered[k]++;
      if (k == 0) begin
        done_edges.push_back(cycle);
        last_delivery = cycle;
        if (rst_history == 3'b111) acc_count_model++;
      end
    end
  endfunction

  function automatic void receive(int k);
    if (res_credit[k] && up_before[k]) outstanding[k]++;

    if (up_before[k] && !res_up[k]) begin
      outstanding[k] = 0;
      owed[k] = 0;
      absorb[k] = 0;
      frees[k].delete();
      held[k] = (held[k] > partial[k]) ? held[k] - partial[k] : 0;
      partial[k] = 0;
    end
    if (!res_up[k] && expected[k].size() != 0) begin
      if (k == 0) discarded += expected[k].size();
      expected[k].delete();
      position[k] = 0;
    end
    if (!up_before[k] && res_up[k]) owed[k] = slots[k] - held[k];

    if (res_valid[k]) begin
      if (!res_up[k]) fail($sformatf("stream %0d: beat while up is low", k));
      if (outstanding[k] == 0) fail($sformatf("stream %0d: beat sent without a credit", k));
      else outstanding[k]--;
      check_beat(k);
      held[k]++;
      partial[k]++;
      if (res_last[k]) partial[k] = 0;
    end

    if (!hold[k]) begin
      while (held[k] > 0) begin
        held[k]--;
        frees[k].push_back(cycle + credit_delay[k]);
      end
    end
    while (frees[k].size() != 0 && frees[k][0] <= cycle) begin
      void'(frees[k].pop_front());
      if (absorb[k] > 0) absorb[k]--;
      else owed[k]++;
    end

    if (res_up[k] && owed[k] > 0) begin
      res_credit[k] = 1'b1;
      owed[k]--;
    end else begin
      res_credit[k] = junk[k] && !res_up[k];
    end

    if (res_up[k] && up_before[k] &&
        outstanding[k] + owed[k] + held[k] + frees[k].size() + int'(res_credit[k]) != slots[k] + absorb[k])
      fail($sformatf("bench: stream %0d credit count lost", k));
  endfunction

  function automatic void check_outputs();
    if (!rst_history[2]) begin
      if (in_ready) fail("in_ready high during core reset");
      if (res_valid != '0) fail("result valid during core reset");
      if (res_up != '0) fail("result up during core reset");
      loading = null;
    end
    if (rst_history != 3'b111) begin
      acc_count_model = 0;
      frame_error_model = 0;
    end
    if (!rst_history[2] && !was_in_reset) begin
      ts_model = TABLE_SELECT_RESET;
      enable_model = 1'b0;
      ts_changes.push_back('{TABLE_SELECT_RESET, cycle, cycle, 1'b0});
      core_resets_seen++;
    end
    if (rst_history[2] && was_in_reset) core_out_edge = cycle;
    was_in_reset = !rst_history[2];
    if (res_up[0] && !up_before[0] && last_low_edge == core_out_edge - 3) begin
      if (cycle - last_low_edge - 1 < up_delay_min) up_delay_min = int'(cycle - last_low_edge - 1);
      if (cycle - last_low_edge - 1 > up_delay_max) up_delay_max = int'(cycle - last_low_edge - 1);
    end
    if (cycle == core_out_edge && res_up != '0) fail("result up before the core left reset");
    if (!rst_history[2] && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("register port ready during core reset: awready %0b wready %0b arready %0b",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    if (cycle == core_out_edge + 3 && last_low_edge == core_out_edge - 3 && res_up != 4'hF)
      fail($sformatf("result up %b three cycles after the core left reset", res_up));
    if (res_valid != {4{res_valid[0]}})
      fail($sformatf("streams out of step: valid %b", res_valid));
    else if (res_valid[0] && res_last != {4{res_last[0]}})
      fail($sformatf("streams out of step: last %b", res_last));
  endfunction

  function automatic void drive_engine(bit taken);
    if (taken) begin
      if (sending.stall_after.exists(send_beat)) stall_left = sending.stall_after[send_beat];
      send_beat++;
      if (send_beat == sending.length) sending = null;
      in_valid = 1'b0;
    end
    if (in_valid && !in_ready) wait_cycles++;
    else wait_cycles = 0;
    if (in_valid || !judge) return;
    if (stall_left > 0) begin
      stall_left--;
      return;
    end
    if (sending == null) begin
      if (send_queue.size() == 0) return;
      sending = send_queue.pop_front();
      send_beat = 0;
    end
    if (send_beat == 0 && cycle < sending.start_at) return;
    if (sending.hold_last && send_beat == BEATS - 1 && !lanes_idle()) return;
    if (sending.gap_percent > 0 && $urandom_range(99) < sending.gap_percent) return;
    in_valid = 1'b1;
    in_data = sending.beat(send_beat);
    in_first = sending.has_first && send_beat == 0;
    in_last = send_beat == sending.last_at;
  endfunction

  always @(negedge clk) begin
    bit taken;
    if (!rst_history[2]) judge = 1'b1;
    taken = judge && in_valid && ready_before;
    if (taken) monitor_beat(in_first, in_last, in_data);
    if (judge) begin
      check_outputs();
      for (int k = 0; k < 4; k++) receive(k);
    end
    drive_engine(taken);
    ready_before = in_ready;
    up_before = res_up;
    if (cycle > watchdog) begin
      $display("watchdog: test %s still running at cycle %0d", test_name, cycle);
      finish_fail();
    end
  end

  // register port master: inputs change in the middle of an axi_clk
  // period and are sampled just before its rising edge
  int aw_lag = 0;
  int w_lag = 0;
  int b_lag = 0;
  int r_lag = 0;
  longint accept_edge = 0;
  longint resp_edge = 0;
  bit wait_b = 1'b0;
  bit wait_r = 1'b0;

  task automatic axi_mid();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_end();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int status, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int t;
    aw_done = 1'b0;
    w_done = 1'b0;
    t = 0;
    resp = 2'bxx;
    resp_edge = -1;
    axi_mid();
    while (!axi_rst_n) axi_mid();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    forever begin
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        status = AXI_LOST;
        return;
      end
      s_axi_awvalid = !aw_done && t >= aw_lag;
      s_axi_wvalid = !w_done && t >= w_lag;
      axi_end();
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (aw_done && w_done) break;
      if (++t > 3000) begin
        fail($sformatf("write to %03h not accepted", addr));
        finish_fail();
      end
      axi_mid();
    end
    accept_edge = cycle + 1;
    wait_b = 1'b1;
    t = 0;
    forever begin
      axi_mid();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (!axi_rst_n) begin
        s_axi_bready = 1'b0;
        wait_b = 1'b0;
        status = AXI_DROPPED;
        return;
      end
      s_axi_bready = t >= b_lag;
      axi_end();
      if (s_axi_bvalid && resp_edge < 0) resp_edge = cycle;
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      if (++t > 3000) begin
        fail($sformatf("no write response for %03h", addr));
        finish_fail();
      end
    end
    axi_mid();
    s_axi_bready = 1'b0;
    wait_b = 1'b0;
    status = AXI_DONE;
  endtask

  task automatic axi_read(input logic [11:0] addr, output int status, output logic [31:0] data,
                          output logic [1:0] resp);
    int t;
    t = 0;
    resp = 2'bxx;
    data = 'x;
    axi_mid();
    while (!axi_rst_n) axi_mid();
    s_axi_araddr = addr;
    forever begin
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        status = AXI_LOST;
        return;
      end
      s_axi_arvalid = 1'b1;
      axi_end();
      if (s_axi_arready) break;
      if (++t > 3000) begin
        fail($sformatf("read of %03h not accepted", addr));
        finish_fail();
      end
      axi_mid();
    end
    accept_edge = cycle + 1;
    wait_r = 1'b1;
    t = 0;
    forever begin
      axi_mid();
      s_axi_arvalid = 1'b0;
      if (!axi_rst_n) begin
        s_axi_rready = 1'b0;
        wait_r = 1'b0;
        status = AXI_DROPPED;
        return;
      end
      s_axi_rready = t >= r_lag;
      axi_end();
      if (s_axi_rvalid && s_axi_rready) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        resp_edge = cycle;
        break;
      end
      if (++t > 3000) begin
        fail($sformatf("no read response for %03h", addr));
        finish_fail();
      end
    end
    axi_mid();
    s_axi_rready = 1'b0;
    wait_r = 1'b0;
    status = AXI_DONE;
  endtask

  // responses only for a transaction in flight, none while the port is in reset
  always @(negedge clk) begin
    if (axi_clk == 1'b0 && axi_judge) begin
      if (!axi_history[1]) begin
        if (s_axi_bvalid || s_axi_rvalid) fail("register port responds during its reset");
      end else if (axi_history[0]) begin
        if (s_axi_bvalid && !wait_b) fail("write response with no write in flight");
        if (s_axi_rvalid && !wait_r) fail("read response with no read in flight");
      end
    end
  end

  // The core is held in reset from the second edge after rst_n is sampled low, and the
  // register port takes no transfer in that time. Only the first of those edges may see one.
  always @(negedge clk) begin
    if (axi_clk == 1'b0 && judge && !rst_history[1] && !rst_history[2]) begin
      if (s_axi_awvalid && s_axi_awready) fail($sformatf("write address taken at edge %0d with the core in reset", cycle + 1));
      if (s_axi_wvalid && s_axi_wready) fail($sformatf("write data taken at edge %0d with the core in reset", cycle + 1));
      if (s_axi_arvalid && s_axi_arready) fail($sformatf("read address taken at edge %0d with the core in reset", cycle + 1));
    end
  end

  // in_ready held at a value while a test expects no change of configuration
  bit ready_watch = 1'b0;
  bit ready_expected = 1'b0;
  string ready_reason = "";

  always @(negedge clk) begin
    if (ready_watch && in_ready !== ready_expected) begin
      fail($sformatf("in_ready %0b %s, expected %0b", in_ready, ready_reason, ready_expected));
      ready_watch = 1'b0;
    end
  end

  function automatic logic [1:0] resp_for(logic [11:0] addr);
    return mapped(addr) ? OKAY : SLVERR;
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int status;
    logic [1:0] resp;
    axi_write(addr, data, strb, status, resp);
    if (status != AXI_DONE) begin
      fail($sformatf("write to %03h lost to a register-port reset", addr));
      return;
    end
    if (resp != resp_for(addr)) fail($sformatf("write to %03h: response %0d, expected %0d", addr, resp, resp_for(addr)));
    if (mapped(addr)) apply_write(addr, data, strb, accept_edge, resp_edge, 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    logic [1:0] resp;
    axi_read(addr, status, data, resp);
    if (status != AXI_DONE) fail($sformatf("read of %03h lost to a register-port reset", addr));
    if (resp != resp_for(addr)) fail($sformatf("read of %03h: response %0d, expected %0d", addr, resp, resp_for(addr)));
    if (!mapped(addr) && data != '0) fail($sformatf("read of unmapped %03h returned %08h", addr, data));
  endtask

  function automatic logic [31:0] model_value(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    case (word)
      12'h000: return {31'b0, enable_model};
      12'h004: return ts_model;
      12'h00C: return acc_count_model;
      12'h010: return frame_error_model;
      default: return (word >= 12'h400) ? factor_model[(word - 12'h400) >> 2] : '0;
    endcase
  endfunction

  task automatic reg_check(input logic [11:0] addr, input string name = "");
    logic [31:0] data;
    reg_read(addr, data);
    if (data != model_value(addr))
      fail($sformatf("register %03h %s reads %08h, expected %08h", addr, name, data, model_value(addr)));
  endtask

  task automatic status_check(input logic [31:0] value, input logic [31:0] care, input string when);
    logic [31:0] data;
    reg_read(12'h008, data);
    if ((data & care) != (value & care))
      fail($sformatf("STATUS reads %08h %s, expected %08h under mask %08h", data, when, value, care));
  endtask

  // sequencing helpers
  task automatic clocks(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_for(input string what, input int limit);
    longint start;
    start = cycle;
    while (!condition_met(what)) begin
      @(negedge clk);
      if (cycle - start > limit * (3 - TABLES_PER_PASS)) begin
        fail($sformatf("timeout waiting for %s", what));
        finish_fail();
      end
    end
  endtask

  int wanted = 0;
  int wanted_stream = 0;

  // handle comparisons are kept out of && and || because Verilator 5.046
  // evaluates a null comparison on their right-hand side wrongly
  function automatic bit condition_met(string what);
    bit engine_idle;
    bit monitor_idle;
    engine_idle = sending == null;
    monitor_idle = loading == null;
    case (what)
      "delivered": return delivered[0] >= wanted;
      "completed": return completed >= wanted;
      "position": return expected[wanted_stream].size() != 0 && position[wanted_stream] >= wanted;
      "sent": return send_queue.size() == 0 && engine_idle;
      "beat": return !engine_idle && send_beat >= wanted;
      "waiting": return wait_cycles >= wanted;
      "ready": return in_ready;
      "not ready": return !in_ready;
      "core reset": return rst_n && core_reset_left == 0 && core_reset_at < cycle;
      "axi reset": return axi_rst_n && axi_reset_left == 0 && axi_reset_at < 0;
      "up": return res_up == 4'hF;
      "idle": return send_queue.size() == 0 && engine_idle && monitor_idle &&
                     expected[0].size() == 0 && expected[1].size() == 0 &&
                     expected[2].size() == 0 && expected[3].size() == 0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic core_reset(int length, int delay = 1);
    core_reset_cycles = length;
    core_reset_at = cycle + delay;
    wait_for("core reset", 1000 + delay + length);
  endtask

  task automatic axi_reset(int length, int delay = 1);
    axi_reset_cycles = length;
    axi_reset_at = cycle + delay;
    wait_for("axi reset", 1000 + delay + 2 * length);
  endtask

  task automatic set_slots(int k, int count);
    int take;
    if (count >= slots[k]) begin
      if (res_up[k]) owed[k] += count - slots[k];
    end else begin
      take = (owed[k] < slots[k] - count) ? owed[k] : slots[k] - count;
      owed[k] -= take;
      absorb[k] += slots[k] - count - take;
    end
    slots[k] = count;
  endtask

  task automatic set_receivers(int count, int delay);
    for (int k = 0; k < 4; k++) begin
      set_slots(k, count);
      credit_delay[k] = delay;
    end
  endtask

  function automatic accumulator new_frame(int gap = 0);
    accumulator frame;
    frame = new(frame_ids++);
    frame.randomize_data();
    frame.gap_percent = gap;
    return frame;
  endfunction

  function automatic void send(accumulator frame, bit counted = 1'b1);
    if (counted && frame.length == BEATS && frame.has_first && frame.last_at == BEATS - 1) good_frames++;
    send_queue.push_back(frame);
  endfunction

  function automatic accumulator bad_frame(int length, bit has_first, int last_at);
    accumulator frame;
    frame = new_frame();
    frame.length = length;
    frame.has_first = has_first;
    frame.last_at = last_at;
    return frame;
  endfunction

  function automatic logic [31:0] random_select(int count);
    logic [31:0] select;
    for (int t = 0; t < 4; t++) select[8*t +: 8] = 8'($urandom_range(count - 1));
    return select;
  endfunction

  task automatic program_factors(int count);
    logic [31:0] value;
    bit repeated;
    for (int i = 0; i < count; i++) begin
      do begin
        value = $urandom();
        repeated = 1'b0;
        for (int j = 0; j < i; j++)
          if (factor_model[j] == value) repeated = 1'b1;
      end while (repeated);
      reg_write(12'h400 + 12'(4 * i), value);
    end
  endtask

  // a select that changes the factor of every table
  function automatic logic [31:0] other_select(logic [31:0] previous, int count);
    logic [31:0] select;
    for (int t = 0; t < 4; t++) select[8*t +: 8] = 8'((previous[8*t +: 8] + 1 + $urandom_range(count - 2)) % count);
    return select;
  endfunction

  task automatic power_up(int core_length, int axi_length);
    clocks(2);
    core_reset_cycles = core_length;
    axi_reset_cycles = axi_length;
    while (axi_clk != 1'b0) @(negedge clk);
    core_reset_at = cycle + 2;
    axi_reset_at = cycle + 2;
    wait_for("core reset", 100);
    wait_for("axi reset", 100);
  endtask

  task automatic start();
    power_up(4, 2);
    program_factors(16);
    reg_write(12'h004, random_select(16));
    reg_write(12'h000, 32'h1);
    wait_for("up", 100);
  endtask

  function automatic int steady_rate(int from, int upto);
    int rate;
    rate = int'((done_edges[upto] - done_edges[from]) / (upto - from));
    for (int i = from + 1; i <= upto; i++)
      if (done_edges[i] - done_edges[i - 1] != SLOTS)
        fail($sformatf("accumulator %0d completed %0d cycles after the one before, expected %0d",
                       i, done_edges[i] - done_edges[i - 1], SLOTS));
    return rate;
  endfunction

  task automatic finish_test();
    wait_for("sent", 20000);
    wait_for("idle", 20000);
    clocks(20);
    if (loading != null) fail("accumulator left partly loaded");
    for (int k = 1; k < 4; k++)
      if (delivered[k] != delivered[0]) fail($sformatf("stream %0d delivered %0d, stream 0 %0d", k, delivered[k], delivered[0]));
    if (completed != delivered[0] + discarded)
      fail($sformatf("%0d accumulators completed, %0d delivered, %0d discarded", completed, delivered[0], discarded));
    if (core_resets_seen == 1 && completed != good_frames)
      fail($sformatf("%0d accumulators completed, %0d sent with good framing", completed, good_frames));
    if (probes_hit != probes.size()) fail($sformatf("%0d of %0d probes reached", probes_hit, probes.size()));
    reg_check(12'h00C, "ACC_COUNT");
    reg_check(12'h010, "FRAME_ERRORS");
    status_check(32'h0, 32'hFFFF_FFFF, "when idle");
    if (errors != 0 || finished) begin
      finish_fail();
      return;
    end
    $display("%s: %0d accumulators delivered, %0d discarded, %0d framing errors counted, %0d core resets",
             test_name, delivered[0], discarded, frame_error_model, core_resets_seen);
    $display("%s: latency %0d to %0d cycles, %0d checked at idle", test_name, latency_min, latency_max, latency_checked);
    $display("%s: result up rose %0d to %0d cycles after rst_n was sampled high", test_name, up_delay_min, up_delay_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // tests
  task automatic test_workload();
    accumulator batch[8];
    int rate;
    int frames;
    start();
    frames = (TABLES_PER_PASS == 2) ? 8 : 6;
    for (int i = 0; i < frames; i++) begin
      batch[i] = new_frame();
      send(batch[i]);
    end

    // other tables for each accumulator, written once the one before has taken beat 0
    for (int i = 0; i < frames - 1; i++) begin
      while (sending != batch[i]) @(negedge clk);
      while (send_beat == 0) @(negedge clk);
      reg_write(12'h004, other_select(ts_model, 16));
    end
    $display("workload: TABLE_SELECT changed between each of %0d accumulators", frames);
    wanted = frames;
    wait_for("delivered", 8000);
    rate = steady_rate(2, frames - 1);
    $display("workload: accumulators completed at edges %0d to %0d", done_edges[2], done_edges[frames - 1]);
    $display("FIGURE cycles_per_acc %0d", rate);
  endtask

  task automatic test_credits();
    int rate;
    longint held_from;
    start();

    // 13 credits close the loop at full rate
    set_receivers(13, 0);
    for (int i = 0; i < 2; i++) send(new_frame());
    wanted = 2;
    wait_for("delivered", 6000);
    rate = steady_rate(0, 1);
    $display("credits: 13 credits returned at once: %0d cycles per accumulator", rate);

    // three cycles late with three more credits
    set_receivers(16, 3);
    for (int i = 0; i < 2; i++) send(new_frame());
    wanted = 4;
    wait_for("delivered", 6000);
    rate = steady_rate(2, 3);
    $display("credits: 16 credits returned 3 cycles late: %0d cycles per accumulator", rate);

    // starvation while later accumulators load
    set_receivers(16, 0);
    for (int k = 0; k < 4; k++) set_slots(k, 6 + $urandom_range(10));
    for (int i = 0; i < 3; i++) send(new_frame(10));
    wanted_stream = 2;
    wanted = 100;
    wait_for("position", 4000);
    hold[2] = 1'b1;
    held_from = cycle;
    wanted = 40;
    wait_for("waiting", 2000);
    if (send_beat != 2) fail($sformatf("ingress waits at beat %0d while the banks are busy", send_beat));
    status_check(32'h5, 32'hFFFF_FFFF, "while ingress waits");
    $display("credits: ingress waits at beat %0d", send_beat);
    while (cycle < held_from + 700) @(negedge clk);
    hold[2] = 1'b0;
    $display("credits: stream 2 held its credits for %0d cycles", cycle - held_from);
    for (int k = 0; k < 4; k++) begin
      if (k == 2) continue;
      wanted_stream = k;
      wanted = 60 * k + 40;
      wait_for("position", 4000);
      hold[k] = 1'b1;
      clocks(150);
      hold[k] = 1'b0;
    end

    // few credits returned late
    send(new_frame());
    wanted = 7;
    wait_for("delivered", 8000);
    wanted_stream = 0;
    wanted = 20;
    wait_for("position", 2000);
    for (int k = 0; k < 4; k++) begin
      set_slots(k, 3 + $urandom_range(3));
      credit_delay[k] = 4 + $urandom_range(4);
    end
    rate = position[0];
    clocks(800);
    $display("credits: %0d beats in 800 cycles with 3 to 5 credits returned 4 to 7 cycles late", position[0] - rate);
    set_receivers(16, 0);
    wanted = 8;
    wait_for("delivered", 4000);
  endtask

  task automatic frame_errors_check();
    wait_for("sent", 4000);
    clocks(4);
    reg_check(12'h010, "FRAME_ERRORS");
  endtask

  task automatic test_ingress();
    accumulator frame;
    accumulator dropped;
    logic [31:0] count;
    start();

    send(new_frame(30));
    send(new_frame(50));
    frame = new_frame();
    frame.stall_after[511] = 300;
    frame.stall_after[513] = 300;
    send(frame);

    // in_last early, then beats without in_first
    begin
      int cut;
      cut = 2 + $urandom_range(500);
      send(bad_frame(cut + 1, 1'b1, cut));
    end
    send(bad_frame(7, 1'b0, -1));
    frame_errors_check();
    send(new_frame(10));

    // in_last missing
    send(bad_frame(BEATS, 1'b1, -1));
    send(bad_frame(3, 1'b0, -1));
    frame_errors_check();
    send(new_frame());

    // in_first mid-accumulator starts a new one, also in place of beat 513
    send(bad_frame(100, 1'b1, -1));
    send(new_frame());
    frame_errors_check();
    send(bad_frame(BEATS - 1, 1'b1, -1));
    send(new_frame());
    frame_errors_check();

    // with ENABLE low it is dropped, and ingress then holds until ENABLE is set
    send(bad_frame(3 + $urandom_range(500), 1'b1, -1));
    wait_for("sent", 4000);
    reg_write(12'h000, 32'h0);
    dropped = new_frame();
    send(dropped, 1'b0);
    while (sending != dropped) @(negedge clk);
    while (send_beat == 0) @(negedge clk);
    clocks(100);
    if (sending != dropped)
      fail("ENABLE low: every beat taken after in_first in mid-accumulator");
    else if (send_beat != 1 || in_ready)
      fail($sformatf("ENABLE low: %0d beats taken from the one with in_first in mid-accumulator, expected 1", send_beat));
    reg_check(12'h010, "FRAME_ERRORS with ENABLE low");
    reg_write(12'h000, 32'h1);
    send(new_frame());
    frame_errors_check();

    // in_first and in_last together
    send(bad_frame(1, 1'b1, 0));
    frame_errors_check();
    send(new_frame());
    wait_for("sent", 20000);
    wait_for("idle", 4000);
    reg_read(12'h010, count);
    $display("ingress: FRAME_ERRORS %0d, %0d expected", count, frame_error_model);
    if (count != 6 || frame_error_model != 6) fail($sformatf("FRAME_ERRORS %0d, bench counted %0d, 6 sent", count, frame_error_model));
  endtask

  task automatic test_latency();
    accumulator frame;
    start();
    for (int i = 0; i < 4; i++) begin
      frame = new_frame();
      frame.hold_last = 1'b1;
      send(frame);
    end
    wanted = 4;
    wait_for("delivered", 8000);
    if (latency_checked != 4) fail($sformatf("latency checked on %0d accumulators, 4 sent at idle", latency_checked));
  endtask

  function automatic void probe(int acc, int stream, int slot, int word, word_t value, string name);
    probes.push_back('{acc, stream, slot, word, value, name});
  endfunction

  // X of table t at coefficient p, as sent on the lane that holds segment p / 256
  function automatic void probe_mask(int acc, int t, int p, word_t value, string name);
    probe(acc, p / (2 * SEGMENT), (t / TABLES_PER_PASS) * PASS_SLOTS + p % SEGMENT,
          2 * (t % TABLES_PER_PASS) + (p / SEGMENT) % 2, ROUNDING ? round_top(value) : value, name);
  endfunction

  // the body rides in word 2 of the last mask beat of the pass with one table a pass
  function automatic void probe_body(int acc, int stream, int t, word_t value, string name);
    if (TABLES_PER_PASS == 1) probe(acc, stream, t * PASS_SLOTS + SEGMENT - 1, 2, value, name);
    else probe(acc, stream, (t / 2) * PASS_SLOTS + SEGMENT, 2 * (t % 2), value, name);
  endfunction

  task automatic send_with_select(accumulator frame, logic [31:0] select);
    wait_for("sent", 4000);
    reg_write(12'h004, select);
    send(frame);
  endtask

  task automatic test_weights();
    accumulator frame;
    word_t tie;
    word_t extremes[4] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0001};
    int codes[$];
    start();
    reg_write(12'h400, 32'h0000_0010);
    reg_write(12'h404, 32'h0000_0001);
    reg_write(12'h408, 32'h8888_8888);
    reg_write(12'h40C, 32'h9999_9999);
    reg_write(12'h410, 32'h0000_00F2);
    reg_write(12'h414, 32'h7777_7777);
    reg_write(12'h418, 32'h79F8_1E87);
    reg_write(12'h41C, 32'h8097_F10E);

    // a'[0] is C[0], never negated
    frame = new_frame();
    foreach (frame.a[i]) frame.a[i] = '0;
    foreach (frame.b[j]) frame.b[j] = '0;
    frame.a[1792] = 64'd1;
    probe_mask(0, 0, 0, 64'hFFFF_FFFF_FFFF_FFFF, "a'[0] from A[1792] with w_1 = 1");
    probe_mask(0, 1, 1792, 64'hFFFF_FFFF_FFFF_FFFF, "a'[256] from A[1792] with w_0 = 1");
    probe_mask(0, 1, 0, 64'd0, "a'[0] with w_0 = 1");
    send_with_select(frame, 32'h0302_0100);

    // every other value is negated
    frame = new_frame();
    foreach (frame.a[i]) frame.a[i] = '0;
    frame.a[0] = 64'd5;
    frame.a[256] = 64'd7;
    frame.a[512] = 64'd9;
    frame.a[1] = 64'd3;
    probe_mask(1, 1, 0, 64'd5, "a'[0] from A[0] with w_0 = 1");
    probe_mask(1, 1, 256, -64'd7, "a'[1792] from A[256] with w_0 = 1");
    probe_mask(1, 1, 512, -64'd9, "a'[1536] from A[512] with w_0 = 1");
    probe_mask(1, 1, 1, -64'd3, "a'[2047] from A[1] with w_0 = 1");
    probe_mask(1, 0, 256, -64'd5, "a'[1792] from A[0] with w_1 = 1");
    probe_mask(1, 0, 512, -64'd7, "a'[1536] from A[256] with w_1 = 1");
    probe_mask(1, 0, 257, -64'd3, "a'[1791] from A[1] with w_1 = 1");
    send_with_select(frame, 32'h0504_0100);

    // half-way values, rounded only in the rounding revision
    frame = new_frame();
    foreach (frame.a[i]) frame.a[i] = '0;
    frame.a[0] = 64'h0000_8000_0000_0000;
    frame.a[1792] = 64'h0000_8000_0000_0000;
    frame.a[1] = 64'h0000_8000_0000_0001;
    tie = ROUNDING ? 64'h0 : 64'hFFFF_8000_0000_0000;
    probe_mask(2, 0, 256, tie, "a'[1792] = -2^47 from A[0] = 2^47 with w_1 = 1");
    probe_mask(2, 0, 0, tie, "a'[0] = -2^47 from A[1792] = 2^47 with w_1 = 1");
    probe_mask(2, 0, 257, ROUNDING ? 64'hFFFF_0000_0000_0000 : 64'hFFFF_7FFF_FFFF_FFFF,
               "a'[1791] from A[1] = 2^47 + 1 with w_1 = 1");
    send_with_select(frame, 32'h0706_0500);

    // body taps
    frame = new_frame();
    frame.b[0] = 64'd5;
    frame.b[7] = 64'd3;
    probe_body(3, 0, 0, 64'd13, "b' = 2 B[0] + B[1792]");
    probe_body(3, 1, 0, 64'd0, "body word on stream 1");
    send_with_select(frame, 32'h0302_0104);

    // extreme and mixed weights on random data
    send_with_select(new_frame(), 32'h0706_0503);
    frame = new_frame();
    foreach (frame.a[i]) frame.a[i] = (i % 3 == 0) ? 64'hFFFF_FFFF_FFFF_FFFF : {1'b1, 63'($urandom())};
    send_with_select(frame, 32'h0203_0507);

    // body terms from random taps, with every weight in every accumulator
    for (int n = 0; n < 4; n++) begin
      logic [31:0] select;
      frame = new_frame();
      if (n == 3) foreach (frame.b[x]) frame.b[x] = extremes[x % 4];
      for (int t = 0; t < 4; t++) begin
        logic [31:0] factor;
        word_t body;
        word_t term;
        int index;
        if (t % 2 == 0) begin
          codes.delete();
          for (int v = -8; v < 8; v++) codes.push_back(v);
          codes.shuffle();
        end
        for (int j = 0; j < 8; j++) begin
          factor[4*j +: 4] = 4'(codes[8 * (t % 2) + j]);
          term = frame.b[(8 - j) % 8] * word_t'(longint'(codes[8 * (t % 2) + j]));
          body = (j == 0) ? term : body - term;
        end
        index = 16 + 4 * n + t;
        reg_write(12'h400 + 12'(4 * index), factor);
        select[8*t +: 8] = 8'(index);
        probe_body(6 + n, 0, t, body, $sformatf("b'_%0d with factor %08h", t, factor));
      end
      send_with_select(frame, select);
    end
    wanted = 10;
    wait_for("delivered", 8000);
  endtask

  task automatic test_regs();
    accumulator frame;
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] addr;
    logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hFFC, 12'hA02};
    int leads[7] = '{-14, -6, -3, 0, 3, 6, 12};
    bit reads[7] = '{0, 0, 1, 0, 1, 0, 0};
    int status;
    logic [1:0] resp;
    longint write_accept;
    longint write_resp;
    power_up(4, 2);

    // reset values
    reg_check(12'h000, "CTRL");
    reg_check(12'h004, "TABLE_SELECT");
    reg_check(12'h00C, "ACC_COUNT");
    reg_check(12'h010, "FRAME_ERRORS");
    status_check(32'h0, 32'hFFFF_FFFF, "after reset");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_check(12'h000, "CTRL");
    reg_check(12'h004, "TABLE_SELECT");

    // read-only registers
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_check(12'h00C, "ACC_COUNT");
    reg_check(12'h010, "FRAME_ERRORS");
    status_check(32'h0, 32'hFFFF_FFFF, "after a write");

    // CTRL
    reg_write(12'h000, 32'hFFFF_FFFE);
    reg_check(12'h000, "CTRL");
    reg_write(12'h000, 32'h0000_0001, 4'b1110);
    reg_check(12'h000, "CTRL");
    reg_write(12'h000, 32'hFFFF_FFFF);
    reg_check(12'h000, "CTRL");
    reg_write(12'h000, 32'h0);
    reg_check(12'h000, "CTRL");

    // TABLE_SELECT and its strobes
    reg_write(12'h004, 32'hA5C3_5A3C);
    reg_check(12'h004, "TABLE_SELECT");
    for (int s = 0; s < 16; s++) begin
      reg_write(12'h004, $urandom(), 4'(s));
      reg_check(12'h004, "TABLE_SELECT");
    end
    reg_write(12'h006, 32'h1122_3344, 4'b0110);
    reg_check(12'h005, "TABLE_SELECT");

    // factors, strobes, unaligned addresses, partner in the same row
    program_factors(16);
    for (int i = 0; i < 8; i++) begin
      addr = 12'h400 + 12'(4 * $urandom_range(15)) + 12'($urandom_range(3));
      reg_write(addr, $urandom(), 4'($urandom_range(15)));
      reg_check(addr, "FACTOR");
      reg_check(addr ^ 12'h004, "FACTOR partner");
    end
    reg_read(12'h7F8, data);
    factor_model[254] = data;
    factor_known[254] = 1'b1;
    reg_write(12'h7FC, 32'h1357_9BDF);
    reg_check(12'h7FC, "FACTOR[255]");
    reg_check(12'h7F8, "FACTOR[254]");

    // channel order and response delays
    for (int i = 0; i < 6; i++) begin
      aw_lag = $urandom_range(4);
      w_lag = $urandom_range(4);
      b_lag = $urandom_range(5);
      r_lag = $urandom_range(5);
      addr = 12'h400 + 12'(4 * $urandom_range(15));
      reg_write(addr, $urandom());
      reg_check(addr, "FACTOR");
    end
    aw_lag = 0;
    w_lag = 0;
    b_lag = 0;
    r_lag = 0;

    // write and read presented together: the write is taken first
    value = $urandom();
    axi_write_read(12'h004, value, 12'h004, data);
    if (data != value) fail($sformatf("read beside a write returned %08h, written %08h", data, value));

    // traffic with counters, then CLEAR
    reg_write(12'h004, random_select(16));
    reg_write(12'h000, 32'h1);
    wait_for("up", 100);
    send(new_frame());
    send(bad_frame(40, 1'b1, 39));
    send(new_frame());
    wait_for("sent", 4000);
    wait_for("idle", 4000);
    reg_check(12'h00C, "ACC_COUNT");
    reg_check(12'h010, "FRAME_ERRORS");
    reg_write(12'h000, 32'h3);
    reg_check(12'h000, "CTRL");
    reg_check(12'h00C, "ACC_COUNT after CLEAR");
    reg_check(12'h010, "FRAME_ERRORS after CLEAR");

    // factor writes and reads racing the fetch at beat 0
    foreach (leads[r]) begin
      int index;
      string access;
      wait_for("sent", 4000);
      frame = new_frame();
      frame.start_at = cycle + 100000;
      send(frame);
      wait_for("ready", 2000);
      index = ts_model[8 * (r % 4) +: 8];
      addr = 12'h400 + 12'(4 * index);
      value = $urandom();
      if (leads[r] < 0) begin
        frame.start_at = cycle;
        clocks(-leads[r]);
      end else begin
        frame.start_at = cycle + leads[r];
      end
      access = reads[r] ? "read" : "write";
      if (reads[r]) begin
        axi_read(addr, status, data, resp);
        if (status != AXI_DONE || resp != OKAY || data != factor_model[index])
          fail($sformatf("factor read beside a fetch returned %08h, expected %08h", data, factor_model[index]));
      end else begin
        axi_write(addr, value, 4'hF, status, resp);
        if (status != AXI_DONE || resp != OKAY) fail("factor write beside a fetch failed");
        apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
      end
      write_accept = accept_edge;
      write_resp = resp_edge;
      wanted = 1;
      wait_for("beat", 200);
      $display("regs: factor %0d %s accepted %0d cycles after beat 0, answered %0d cycles after it",
               index, access, write_accept - beat0_edge, write_resp - beat0_edge);
    end

    // TABLE_SELECT and factors rewritten while accumulators load and run
    send(new_frame());
    send(new_frame());
    wanted = 10;
    wait_for("beat", 2000);
    reg_write(12'h004, random_select(16));
    for (int i = 0; i < 4; i++) reg_write(12'h400 + 12'(4 * ts_model[8*i +: 8]), $urandom());
    wait_for("sent", 4000);
    wanted_stream = 0;
    wanted = 200;
    wait_for("position", 2000);
    reg_write(12'h004, random_select(16));
    for (int i = 0; i < 16; i++) reg_write(12'h400 + 12'(4 * i), $urandom());

    // ENABLE cleared mid-accumulator
    wait_for("idle", 4000);
    send(new_frame());
    send(new_frame());
    wanted = 200;
    wait_for("beat", 2000);
    reg_write(12'h000, 32'h0);
    wanted = completed + 1;
    wait_for("completed", 2000);
    clocks(300);
    if (completed != wanted) fail("accumulator completed with ENABLE low");
    if (loading != null) fail("accumulator started with ENABLE low");
    status_check(32'h0, 32'h3, "while ENABLE is low");
    reg_write(12'h000, 32'h1);
  endtask

  task automatic axi_write_read(input logic [11:0] waddr, input logic [31:0] wdata,
                                input logic [11:0] raddr, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    longint b_edge;
    longint r_edge;
    logic [1:0] bresp;
    int t;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    t = 0;
    axi_mid();
    s_axi_awaddr = waddr;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = raddr;
    while (!(b_done && r_done)) begin
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_arvalid = !ar_done;
      s_axi_bready = aw_done && w_done && !b_done;
      s_axi_rready = ar_done && !r_done;
      axi_end();
      if (s_axi_bready && s_axi_bvalid) begin
        b_done = 1;
        bresp = s_axi_bresp;
        b_edge = cycle;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        r_done = 1;
        rdata = s_axi_rdata;
        r_edge = cycle;
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1;
      if (aw_done && w_done && !b_done) wait_b = 1'b1;
      if (ar_done && !r_done) wait_r = 1'b1;
      if (++t > 3000) begin
        fail("write and read together: no progress");
        finish_fail();
      end
      axi_mid();
      if (b_done) wait_b = 1'b0;
      if (r_done) wait_r = 1'b0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    if (bresp != OKAY) fail("write beside a read: error response");
    if (r_edge < b_edge) fail("read beside a write answered before the write");
    apply_write(waddr, wdata, 4'hF, b_edge, b_edge, 1'b0);
  endtask

  // a write that a register-port reset cut off: settled by reading it back
  task automatic settle_write(input logic [11:0] addr, input logic [31:0] old, input logic [31:0] value,
                              input int status, input longint accepted, output string result);
    logic [31:0] data;
    int index;
    index = (addr - 12'h400) >> 2;
    if (status == AXI_DROPPED) begin
      factor_changes[index].push_back('{value, accepted, 64'h7FFF_FFFF_FFFF_FFFF, 1'b1});
    end
    wait_for("axi reset", 200);
    reg_read(addr, data);
    result = (data == value) ? "factor written" : "factor unchanged";
    if (status == AXI_LOST && data != old)
      fail($sformatf("factor %0d changed by a write that was never accepted", index));
    if (status == AXI_DROPPED) begin
      void'(factor_changes[index].pop_back());
      if (data == value) begin
        factor_changes[index].push_back('{value, accepted, accept_edge, 1'b0});
        factor_model[index] = value;
      end else if (data != old) begin
        fail($sformatf("factor %0d reads %08h after a cut-off write: neither old %08h nor new %08h",
                       index, data, old, value));
      end
    end
    reg_check(addr ^ 12'h004, "FACTOR partner");
  endtask

  function automatic string outcome(int status);
    case (status)
      AXI_DONE: return "completed";
      AXI_LOST: return "not accepted";
      default: return "response dropped";
    endcase
  endfunction

  task automatic restart_traffic();
    reg_check(12'h000, "CTRL after core reset");
    reg_check(12'h004, "TABLE_SELECT after core reset");
    reg_write(12'h004, random_select(16));
    reg_write(12'h000, 32'h1);
  endtask

  // A core reset of 12 cycles, with rst_n sampled low at reset_edge on a rising axi_clk edge or
  // between two, and a transfer presented after it. The transfer is held out until the core
  // has left reset and is then carried out.
  task automatic access_in_core_reset(input bit write, input bit on_axi_edge, input int delay,
                                      input logic [11:0] addr, input logic [31:0] value);
    longint reset_edge;
    longint out_edge;
    logic [31:0] old;
    logic [31:0] data;
    logic [1:0] resp;
    bit aw_done;
    bit w_done;
    bit ar_done;
    int t;
    string kind;
    string phase;
    kind = "read";
    if (write) kind = "write";
    old = model_value(addr);
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;

    // rst_n falls at the next negative edge, so it is sampled low two edges from here
    do @(negedge clk); while (axi_clk !== on_axi_edge);
    core_reset_cycles = 12;
    core_reset_at = cycle + 1;
    reset_edge = cycle + 2;
    out_edge = reset_edge + 14;
    while (cycle < reset_edge) @(negedge clk);
    repeat (2 * delay) @(negedge clk);

    // presented at once, in either half of the axi_clk period
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    if (axi_clk !== 1'b0) axi_end();
    t = 0;
    forever begin
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (write ? aw_done && w_done : ar_done) break;
      if (++t > 200) begin
        fail($sformatf("%s presented in a core reset not accepted", kind));
        finish_fail();
      end
      axi_mid();
      s_axi_awvalid = write && !aw_done;
      s_axi_wvalid = write && !w_done;
      axi_end();
    end
    accept_edge = cycle + 1;
    wait_b = write;
    wait_r = !write;

    // response
    axi_mid();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = write;
    s_axi_rready = !write;
    t = 0;
    forever begin
      axi_end();
      if (write ? s_axi_bvalid : s_axi_rvalid) break;
      if (++t > 200) begin
        fail($sformatf("no response to a %s presented in a core reset", kind));
        finish_fail();
      end
    end
    resp = write ? s_axi_bresp : s_axi_rresp;
    data = s_axi_rdata;
    resp_edge = cycle + 1;
    axi_mid();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_b = 1'b0;
    wait_r = 1'b0;
    wait_for("core reset", 100);

    phase = "between axi_clk edges";
    if (on_axi_edge) phase = "on an axi_clk edge";
    $display("reset_core: %s of %03h presented %0d axi_clk cycles after rst_n was sampled low %s: taken %0d cycles after that edge, answered %0d",
             kind, addr, delay, phase, accept_edge - reset_edge, resp_edge - reset_edge);
    if (resp != OKAY) fail($sformatf("%s of %03h presented in a core reset: response %0d", kind, addr, resp));
    if (resp_edge <= out_edge)
      fail($sformatf("%s of %03h presented in a core reset answered at edge %0d, the core leaves reset at edge %0d",
                     kind, addr, resp_edge, out_edge));
    if (write) begin
      apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
      reg_check(addr, "written in a core reset");
    end else if (data != model_value(addr) && !(accept_edge < reset_edge + 2 && data == old)) begin
      fail($sformatf("read of %03h presented in a core reset returned %08h, expected %08h", addr, data, model_value(addr)));
    end
  endtask

  task automatic test_reset_core();
    string kinds[2] = '{"write", "read"};
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    int status;
    int base;
    int frames;
    longint first_accept;
    start();
    program_factors(48);
    for (int i = 0; i < 3; i++) send(new_frame());

    // reset in mid-traffic with a factor write in flight and the end of one
    // accumulator kept by stream 1
    wanted_stream = 1;
    wanted = SLOTS - 6;
    wait_for("position", 4000);
    hold[1] = 1'b1;
    for (int k = 0; k < 4; k++) junk[k] = 1'b1;
    clocks(40);
    addr = 12'h400 + 12'(4 * 20);
    value = $urandom();
    fork
      axi_write(addr, value, 4'hF, status, resp);
      begin
        wait (wait_b);
        core_reset(1, 2);
      end
    join
    if (status != AXI_DONE || resp != OKAY) fail("factor write across a core reset did not complete");
    apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
    clocks(8);
    $display("reset_core: stream 1 keeps %0d beats across the reset", held[1]);
    reg_check(addr, "FACTOR written across a core reset");
    for (int k = 0; k < 4; k++) junk[k] = 1'b0;
    restart_traffic();
    base = done_edges.size();
    frames = (TABLES_PER_PASS == 2) ? 6 : 4;
    for (int i = 0; i < frames; i++) send(new_frame());
    wanted_stream = 1;
    wanted = 10;
    wait_for("position", 2000);
    clocks(50);
    hold[1] = 1'b0;
    wanted = base + frames;
    wait_for("delivered", 6000);
    $display("reset_core: %0d cycles per accumulator after the reset", steady_rate(base + 2, base + frames - 1));

    // core reset at every clk cycle of a register-port transfer
    for (int offset = 0; offset < 12; offset++) begin
      addr = 12'h400 + 12'(4 * (24 + offset % 8));
      value = $urandom();
      fork
        axi_write(addr, value, 4'hF, status, resp);
        begin
          wait (wait_b);
          core_reset(1, 1 + offset);
        end
      join
      if (status != AXI_DONE || resp != OKAY) fail($sformatf("factor write with a core reset %0d cycles after it did not complete", offset));
      apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
      fork
        axi_read(addr, status, data, resp);
        begin
          wait (wait_r);
          core_reset(1, 1 + offset);
        end
      join
      if (status != AXI_DONE || resp != OKAY || data != factor_model[(addr - 12'h400) >> 2])
        fail($sformatf("factor read with a core reset %0d cycles after it returned %08h", offset, data));
    end

    // write, then read, presented while a long core reset holds the register port
    for (int access = 0; access < 2; access++) begin
      addr = 12'h400 + 12'(4 * (40 + $urandom_range(7)));
      value = $urandom();
      reg_write(12'h004, $urandom());
      fork
        core_reset(40);
        begin
          wait (!rst_history[2]);
          clocks($urandom_range(3));
          if (access == 0) axi_write(addr, value, 4'hF, status, resp);
          else axi_read(12'h004, status, data, resp);
        end
      join
      $display("reset_core: %s presented in a core reset, accepted %0d cycles after the core left it",
               kinds[access], accept_edge - core_out_edge);
      if (accept_edge < core_out_edge) fail("register port took a transaction during a core reset");
      if (access == 0) begin
        if (status != AXI_DONE || resp != OKAY) fail("factor write presented in a core reset did not complete");
        apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
        reg_check(addr, "FACTOR written in a core reset");
      end else if (status != AXI_DONE || resp != OKAY || data != TABLE_SELECT_RESET) begin
        fail($sformatf("TABLE_SELECT read in a core reset returned %08h, expected %08h", data, TABLE_SELECT_RESET));
      end
    end

    // an access in the first cycle after the reset, at both clk phases
    for (int phase = 0; phase < 4; phase++) begin
      core_reset(1, 1 + phase);
      if (phase % 2 == 0) begin
        reg_check(12'h004, "TABLE_SELECT right after core reset");
        first_accept = accept_edge;
      end else begin
        reg_write(12'h004, $urandom());
        first_accept = accept_edge;
        reg_check(12'h004, "TABLE_SELECT written right after core reset");
      end
      $display("reset_core: access presented right after reset accepted %0d cycles after the core left it",
               first_accept - core_out_edge);
    end

    // a transfer presented right after rst_n is sampled low, on an axi_clk edge and between two
    for (int delay = 0; delay < 3; delay++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int access = 0; access < 2; access++) begin
          if ((delay + phase) % 2 == 0) addr = 12'h004;
          else addr = 12'h400 + 12'(4 * (40 + (4 * delay + 2 * phase + access) % 8));
          reg_write(12'h004, other_select(ts_model, 16));
          access_in_core_reset(access == 0, phase == 0, delay, addr, $urandom());
        end
      end
    end

    core_reset(1);
    restart_traffic();
    send(new_frame());
  endtask

  // A write presented for one edge, after which the master is put in reset and drops its valid
  // bits. The port may raise its ready bits at the next edge, but without a handshake the
  // register keeps its value. The address is held after the valid bits fall, so a write taken
  // without a handshake would land on the register under test.
  task automatic write_cut_before_handshake(input logic [11:0] addr, input logic [31:0] value,
                                            input bit scramble, input string name);
    logic [31:0] old;
    logic [31:0] data;
    bit aw_first;
    bit w_first;
    bit aw_next;
    bit w_next;
    longint first_edge;
    string result;
    old = model_value(addr);
    wait_for("axi reset", 200);
    while (wait_b || wait_r || s_axi_bvalid || s_axi_rvalid) @(negedge clk);
    if (enable_model) wait_for("ready", 100);
    else wait_for("not ready", 100);
    ready_expected = enable_model;
    ready_reason = $sformatf("around a %s write with no handshake", name);
    ready_watch = 1'b1;

    // presented after edge a0, sampled at a1
    axi_mid();
    s_axi_awaddr = addr;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_end();
    first_edge = cycle + 1;
    aw_first = s_axi_awready;
    w_first = s_axi_wready;

    // axi_rst_n sampled low at a2 only, with the valid bits low from a2 on
    axi_mid();
    axi_reset_cycles = 1;
    axi_reset_at = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (scramble) begin
      do s_axi_wdata = $urandom(); while (s_axi_wdata == old);
    end
    axi_end();
    aw_next = s_axi_awready;
    w_next = s_axi_wready;
    axi_mid();
    if (axi_history != 2'b10) fail("bench: axi_rst_n not sampled low at the edge after the write was presented");

    // read back once the port is out of reset
    wait_for("axi reset", 200);
    reg_read(addr, data);
    if (aw_first && w_first) begin
      result = "taken at the first edge";
      ready_watch = 1'b0;
      if (data == value) apply_write(addr, value, 4'hF, first_edge, cycle, 1'b0);
      else if (data != old)
        fail($sformatf("%s reads %08h after a write cut by a register-port reset: neither old %08h nor new %08h",
                       name, data, old, value));
    end else begin
      result = "no handshake";
      if (data != old)
        fail($sformatf("%s reads %08h after a write with no handshake, expected %08h (presented %08h)",
                       name, data, old, value));
    end
    if (addr >= 12'h400) reg_check(addr ^ 12'h004, "FACTOR partner");
    clocks(20);
    ready_watch = 1'b0;
    $display("reset_axi: %s write presented for one edge: ready %0b/%0b at it, %0b/%0b at the next with valid low, %s",
             name, aw_first, w_first, aw_next, w_next, result);
  endtask

  task automatic test_reset_axi();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    logic [1:0] resp;
    int status;
    longint accepted;
    string result;
    start();
    program_factors(48);
    for (int i = 0; i < 5; i++) send(new_frame());
    wanted_stream = 0;
    wanted = 100;
    wait_for("position", 2000);

    // factor writes cut off at every point, with the response held back
    for (int offset = 0; offset < 12; offset++) begin
      addr = 12'h400 + 12'(4 * ((offset % 3 == 0) ? ts_model[8 * (offset % 4) +: 8] : 32 + offset));
      old = factor_model[(addr - 12'h400) >> 2];
      value = $urandom();
      b_lag = offset % 3;
      axi_reset_cycles = 1;
      axi_reset_at = cycle + 2 + 2 * offset;
      axi_write(addr, value, 4'hF, status, resp);
      accepted = accept_edge;
      result = "factor written";
      if (status == AXI_DONE) begin
        if (resp != OKAY) fail("factor write: error response");
        apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
        wait_for("axi reset", 200);
        reg_check(addr, "FACTOR");
        reg_check(addr ^ 12'h004, "FACTOR partner");
      end else begin
        settle_write(addr, old, value, status, accepted, result);
      end
      $display("reset_axi: write cut %0d axi cycles after it started: %s, %s", offset, outcome(status), result);
    end
    b_lag = 0;

    // reads cut off, with the response held back
    for (int offset = 0; offset < 6; offset++) begin
      addr = 12'h400 + 12'(4 * (32 + offset));
      r_lag = 3;
      axi_reset_cycles = 1;
      axi_reset_at = cycle + 2 + 2 * offset;
      axi_read(addr, status, data, resp);
      wait_for("axi reset", 200);
      if (status == AXI_DONE && data != factor_model[32 + offset]) fail("factor read before a register-port reset returned a wrong value");
      reg_check(addr, "FACTOR after a cut-off read");
    end
    r_lag = 0;

    // the core keeps its configuration
    axi_reset(3);
    reg_check(12'h000, "CTRL after register-port reset");
    reg_check(12'h004, "TABLE_SELECT after register-port reset");
    reg_check(12'h010, "FRAME_ERRORS after register-port reset");

    // writes dropped by a master put in reset, with the port idle and ENABLE switched both ways
    wait_for("sent", 4000);
    wait_for("idle", 4000);
    write_cut_before_handshake(12'h400 + 12'(4 * 44), ~factor_model[44], 1'b0, "FACTOR[44]");
    write_cut_before_handshake(12'h400 + 12'(4 * 47), ~factor_model[47], 1'b1, "FACTOR[47]");
    write_cut_before_handshake(12'h004, other_select(ts_model, 16), 1'b0, "TABLE_SELECT");
    write_cut_before_handshake(12'h004, other_select(ts_model, 16), 1'b1, "TABLE_SELECT");
    write_cut_before_handshake(12'h000, 32'h0, 1'b0, "CTRL");
    reg_write(12'h000, 32'h0);
    write_cut_before_handshake(12'h000, 32'h1, 1'b0, "CTRL");
    reg_write(12'h000, 32'h1);
  endtask

  task automatic test_reset_both();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old;
    logic [1:0] resp;
    int status;
    longint accepted;
    string result;

    // minimum lengths together from the power-on state
    power_up(1, 1);
    reg_check(12'h004, "TABLE_SELECT after power-up");
    reg_check(12'h000, "CTRL after power-up");
    reg_check(12'h00C, "ACC_COUNT after power-up");
    reg_check(12'h010, "FRAME_ERRORS after power-up");
    status_check(32'h0, 32'hFFFF_FFFF, "after power-up");
    program_factors(48);
    reg_write(12'h004, random_select(16));
    reg_write(12'h000, 32'h1);
    for (int i = 0; i < 3; i++) send(new_frame());

    for (int offset = 0; offset < 10; offset++) begin
      wanted_stream = 0;
      wanted = (offset == 0) ? 150 : 0;
      if (offset == 0) wait_for("position", 4000);
      addr = 12'h400 + 12'(4 * (32 + offset));
      old = factor_model[32 + offset];
      value = $urandom();
      fork
        axi_write(addr, value, 4'hF, status, resp);
        begin
          wait (wait_b);
          core_reset_cycles = 1;
          axi_reset_cycles = 1;
          core_reset_at = cycle + 1 + offset;
          axi_reset_at = cycle + 1 + offset;
          wait_for("core reset", 200);
        end
      join
      accepted = accept_edge;
      result = "factor written";
      if (status == AXI_DONE) begin
        apply_write(addr, value, 4'hF, accept_edge, resp_edge, 1'b0);
        wait_for("axi reset", 200);
        reg_check(addr, "FACTOR");
      end else begin
        settle_write(addr, old, value, status, accepted, result);
      end
      $display("reset_both: resets %0d cycles after a write was accepted: %s, %s", offset, outcome(status), result);
    end
    restart_traffic();
    for (int i = 0; i < 3; i++) send(new_frame());
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d TABLES_PER_PASS %0d", test_name, seed, TABLES_PER_PASS);
    case (test_name)
      "workload": test_workload();
      "credits": test_credits();
      "ingress": test_ingress();
      "latency": test_latency();
      "weights": test_weights();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      default: begin
        $display("unknown test %s", test_name);
        finish_fail();
      end
    endcase
    finish_test();
  end

endmodule
