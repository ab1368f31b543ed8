module mvpbs_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // design configuration under test
  localparam int TABLES_PER_PASS = 1;

  localparam int TREES = 2 * TABLES_PER_PASS;
  localparam int PASSES = 4 / TABLES_PER_PASS;
  localparam int OFFSETS = 256;
  localparam int WRITES = 2 * OFFSETS;
  localparam int RES_W = 64 * TREES;

  typedef logic [63:0] word_t;

  typedef struct {
    longint sample_edge;
    bit body;
    bit bank;
    logic [1:0] pass;
    logic [127:0] read_words;
  } slot_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [1:0] lane_id = '0;
  logic wr_en = 1'b0;
  logic wr_bank = 1'b0;
  logic wr_seg = 1'b0;
  logic [7:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic rd_en = 1'b0;
  logic rd_bank = 1'b0;
  logic [7:0] rd_addr = '0;
  logic [127:0] rd_data;
  logic fac_en = 1'b0;
  logic fac_bank = 1'b0;
  logic [127:0] fac_data = '0;
  logic [511:0] bc_data = '0;
  logic bc_valid = 1'b0;
  logic bc_bank = 1'b0;
  logic [1:0] bc_pass = '0;
  logic [RES_W-1:0] res_data;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  mvpbs_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_id   (lane_id),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_seg    (wr_seg),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .fac_en    (fac_en),
    .fac_bank  (fac_bank),
    .fac_data  (fac_data),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_bank   (bc_bank),
    .bc_pass   (bc_pass),
    .res_data  (res_data),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  string test_name = "schedule";
  int seed = 1;
  longint edges = 0;
  longint watchdog = 30000;
  int errors = 0;
  bit finished = 1'b0;

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void finish_fail();
    if (!finished) $display("BENCH FAIL test=%s seed=%0d edge=%0d errors=%0d", test_name, seed, edges, errors);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("[%0d] ERROR %s", edges, message);
    if (errors >= 4) finish_fail();
  endfunction

  function automatic word_t weight(logic [31:0] factor, int j);
    logic signed [3:0] code;
    code = factor[4*j +: 4];
    return word_t'(64'(code));
  endfunction

  // C of one segment: source x takes w_((s - x) mod 8), negated for x > s
  function automatic word_t coefficient(logic [511:0] words, logic [31:0] factor, int segment);
    word_t sum;
    word_t term;
    sum = '0;
    for (int x = 0; x < 8; x++) begin
      term = words[64*x +: 64] * weight(factor, (segment - x + 8) % 8);
      if (x <= segment) sum = sum + term;
      else sum = sum - term;
    end
    return sum;
  endfunction

  function automatic logic [511:0] random_bits512();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++) bits[32*i +: 32] = $urandom();
    return bits;
  endfunction

  function automatic logic [127:0] random_bits128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // lane model, advanced at every rising edge from the inputs that the lane samples
  bit reset_q = 1'b0;
  int reset_edges = 0;
  longint last_reset_edge = 0;
  bit write_valid = 1'b0;
  bit write_bank = 1'b0;
  bit write_segment = 1'b0;
  logic [7:0] write_address = '0;
  word_t write_data = '0;
  bit read_valid = 1'b0;
  bit read_bank = 1'b0;
  logic [7:0] read_address = '0;
  bit read_valid_e0 = 1'b0;
  bit read_known_e0 = 1'b0;
  bit read_bank_e0 = 1'b0;
  logic [7:0] read_address_e0 = '0;
  logic [127:0] read_e0 = '0;
  word_t memory[2][2][OFFSETS];
  bit written[2][2][OFFSETS];
  logic [127:0] factor_model[2];
  bit factor_known[2];
  bit valid_e3 = 1'b0;
  logic [511:0] broadcast_e3 = '0;
  bit bank_e3 = 1'b0;
  logic [1:0] pass_e3 = '0;
  bit valid_e4 = 1'b0;
  bit known_e4 = 1'b0;
  logic [RES_W-1:0] result_e4 = '0;
  bit valid_e5 = 1'b0;
  bit known_e5 = 1'b0;
  logic [RES_W-1:0] result_e5 = '0;

  // output registers as the lane must hold them
  logic [127:0] rd_model = '0;
  bit rd_known = 1'b0;
  bit rd_loaded = 1'b0;
  bit rd_bank_model = 1'b0;
  logic [7:0] rd_address_model = '0;
  logic [RES_W-1:0] res_model = '0;
  bit res_known = 1'b0;
  bit res_loaded = 1'b0;
  bit judge = 1'b0;
  int rd_loads = 0;
  int res_loads = 0;

  initial begin
    for (int s = 0; s < 2; s++) begin
      factor_model[s] = '0;
      factor_known[s] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int o = 0; o < OFFSETS; o++) begin
          memory[s][b][o] = '0;
          written[s][b][o] = 1'b0;
        end
      end
    end
  end

  function automatic void model_edge();
    edges++;

    // output registers
    rd_loaded = read_valid_e0;
    if (read_valid_e0) begin
      rd_model = read_e0;
      rd_known = read_known_e0;
      rd_bank_model = read_bank_e0;
      rd_address_model = read_address_e0;
      rd_loads++;
    end
    res_loaded = valid_e5;
    if (valid_e5) begin
      res_model = result_e5;
      res_known = known_e5;
      res_loads++;
    end

    // e5 and e4
    if (valid_e4) begin
      result_e5 = result_e4;
      known_e5 = known_e4;
    end
    valid_e5 = !reset_q && valid_e4;
    if (valid_e3) begin
      for (int tree = 0; tree < TREES; tree++) begin
        int table_index;
        table_index = TABLES_PER_PASS * int'(pass_e3) + tree / 2;
        result_e4[64*tree +: 64] = coefficient(broadcast_e3, factor_model[bank_e3][32*table_index +: 32],
                                               2 * int'(lane_id) + tree % 2);
      end
      known_e4 = factor_known[bank_e3];
    end
    valid_e4 = !reset_q && valid_e3;

    // e3 broadcast and factor registers
    if (bc_valid) begin
      broadcast_e3 = bc_data;
      bank_e3 = bc_bank;
      pass_e3 = bc_pass;
    end
    valid_e3 = !reset_q && bc_valid;
    if (fac_en) begin
      factor_model[fac_bank] = fac_data;
      factor_known[fac_bank] = 1'b1;
    end

    // segment SRAMs: the read samples the array before a write of the same edge
    if (read_valid) begin
      read_e0 = {memory[1][read_bank][read_address], memory[0][read_bank][read_address]};
      read_known_e0 = written[0][read_bank][read_address] && written[1][read_bank][read_address];
      read_bank_e0 = read_bank;
      read_address_e0 = read_address;
    end
    read_valid_e0 = !reset_q && read_valid;
    if (write_valid) begin
      memory[write_segment][write_bank][write_address] = write_data;
      written[write_segment][write_bank][write_address] = 1'b1;
    end

    // request registers
    read_valid = !reset_q && rd_en;
    read_bank = rd_bank;
    read_address = rd_addr;
    write_valid = !reset_q && wr_en;
    write_bank = wr_bank;
    write_segment = wr_seg;
    write_address = wr_addr;
    write_data = wr_data;
    reset_q = !rst_n;
    reset_edges = reset_q ? reset_edges + 1 : 0;
    if (reset_q) last_reset_edge = edges;
  endfunction

  always @(posedge clk) model_edge();

  // the output registers are not reset, so their values are taken once the reset has cleared every valid bit
  function automatic void check_outputs();
    string when;
    if (!judge) begin
      if (reset_edges < 2) return;
      judge = 1'b1;
      rd_model = rd_data;
      res_model = res_data;
      rd_known = 1'b1;
      res_known = 1'b1;
      return;
    end
    if (reset_q) when = " while the lane is in reset";
    else if (edges - last_reset_edge <= 3) when = " after a reset";
    else when = "";
    if (rd_known && rd_data !== rd_model) begin
      if (rd_loaded)
        fail($sformatf("rd_data at E1 of the read of bank %0d offset %0d: expected %032h seen %032h",
                       rd_bank_model, rd_address_model, rd_model, rd_data));
      else
        fail($sformatf("rd_data loaded with no read at its E1%s: held %032h seen %032h", when, rd_model, rd_data));
      rd_model = rd_data;
    end
    if (res_known && res_data !== res_model) begin
      if (res_loaded)
        fail($sformatf("res_data at E6 of a slot: expected %032h seen %032h", res_model, res_data));
      else
        fail($sformatf("res_data loaded with no slot at its E6%s: held %032h seen %032h", when, res_model, res_data));
      res_model = res_data;
    end
  endfunction

  // sequencer and hub, as they drive one lane
  int accumulators = 4;
  int write_gap = 10;
  int read_gap = 15;
  int pause_percent = 50;
  bit next_load_bank = 1'b0;
  bit loading = 1'b0;
  bit load_bank = 1'b0;
  int load_step = 0;
  bit loaded[2] = '{1'b0, 1'b0};

  // a bank changes hands a cycle after its last access, so no SRAM is read and written at one edge
  longint bank_turned[2] = '{0, 0};
  int loads_started = 0;
  bit next_compute_bank = 1'b0;
  bit computing = 1'b0;
  bit compute_bank = 1'b0;
  int compute_pass = 0;
  int compute_offset = 0;
  bit compute_body = 1'b0;
  int computed = 0;
  int pause_left = 0;
  slot_t slots[$];
  int slots_issued = 0;
  int writes_issued = 0;
  int factor_loads = 0;

  // +extra_read adds a read to each accumulator, a bad input for the count of SRAM accesses
  bit extra_read = 1'b0;

  // rst_n is driven low for reset_left cycles, and traffic waits one cycle more
  int reset_left = 4;
  int quiet_left = 5;
  bit junk = 1'b0;
  int resets_left = 0;
  longint next_reset = 0;
  int resets_done = 0;

  function automatic void restart_traffic();
    loads_started = computed;
    next_load_bank = 1'b0;
    loading = 1'b0;
    loaded[0] = 1'b0;
    loaded[1] = 1'b0;
    next_compute_bank = 1'b0;
    computing = 1'b0;
    pause_left = 0;
    slots.delete();
  endfunction

  function automatic void randomize_idle_inputs();
    wr_en = 1'b0;
    wr_bank = 1'($urandom());
    wr_seg = 1'($urandom());
    wr_addr = 8'($urandom());
    wr_data = {$urandom(), $urandom()};
    rd_en = 1'b0;
    rd_bank = 1'($urandom());
    rd_addr = 8'($urandom());
    fac_en = 1'b0;
    fac_bank = 1'($urandom());
    fac_data = random_bits128();
    bc_valid = 1'b0;
    bc_bank = 1'($urandom());
    bc_pass = 2'($urandom());
    bc_data = random_bits512();
  endfunction

  function automatic void drive_broadcast();
    logic [511:0] words;
    foreach (slots[i])
      if (slots[i].sample_edge + 2 == edges) slots[i].read_words = rd_data;
    if (slots.size() == 0 || slots[0].sample_edge + 3 != edges) return;
    words = random_bits512();
    if (!slots[0].body) words[128*lane_id +: 128] = slots[0].read_words;
    bc_valid = 1'b1;
    bc_data = words;
    bc_bank = slots[0].bank;
    bc_pass = slots[0].pass;
    void'(slots.pop_front());
  endfunction

  function automatic void drive_load();
    if (!loading) begin
      if (pause_left > 0 || loads_started == accumulators) return;
      if (loaded[next_load_bank] || (computing && compute_bank == next_load_bank)) return;
      if (bank_turned[next_load_bank] == edges) return;
      loading = 1'b1;
      load_bank = next_load_bank;
      load_step = 0;
      loads_started++;
    end
    if ($urandom_range(99) < write_gap) return;
    wr_en = 1'b1;
    wr_bank = load_bank;
    wr_seg = 1'(load_step % 2);
    wr_addr = 8'(load_step / 2);
    writes_issued++;
    load_step++;
    if (load_step == WRITES) begin
      loading = 1'b0;
      loaded[load_bank] = 1'b1;
      bank_turned[load_bank] = edges;
      next_load_bank = !load_bank;
    end
  endfunction

  function automatic void drive_compute();
    if (!computing) begin
      if (pause_left > 0 || !loaded[next_compute_bank] || bank_turned[next_compute_bank] == edges) return;
      computing = 1'b1;
      compute_bank = next_compute_bank;
      compute_pass = 0;
      compute_offset = 0;
      compute_body = 1'b0;
      fac_en = 1'b1;
      fac_bank = compute_bank;
      factor_loads++;
      if (extra_read) begin
        rd_en = 1'b1;
        rd_bank = compute_bank;
        return;
      end
      if ($urandom_range(1) == 0) return;
    end
    if ($urandom_range(99) < read_gap) return;
    if (!compute_body) begin
      rd_en = 1'b1;
      rd_bank = compute_bank;
      rd_addr = 8'(compute_offset);
    end
    slots.push_back('{edges + 1, compute_body, compute_bank, 2'(compute_pass), '0});
    slots_issued++;

    // a body slot closes each pass at two tables a pass
    if (compute_offset < OFFSETS - 1) begin
      compute_offset++;
    end else if (TABLES_PER_PASS == 2 && !compute_body) begin
      compute_body = 1'b1;
    end else begin
      compute_offset = 0;
      compute_body = 1'b0;
      compute_pass++;
    end
    if (compute_pass == PASSES) begin
      computing = 1'b0;
      loaded[compute_bank] = 1'b0;
      bank_turned[compute_bank] = edges;
      next_compute_bank = !compute_bank;
      computed++;
      if ($urandom_range(99) < pause_percent) pause_left = 24;
    end
  endfunction

  // a pause waits for the pipeline to drain, then loads factors into either bank while no slot needs them
  function automatic void drive_pause();
    if (pause_left == 0 || loading || computing || slots.size() != 0) return;
    pause_left--;
    if (pause_left >= 12 && pause_left < 16 && $urandom_range(1) == 1) begin
      fac_en = 1'b1;
      factor_loads++;
    end
  endfunction

  // a reset in mid-traffic drives random requests, which the lane must drop from the edge after rst_n is
  // sampled low to the edge after it is sampled high
  function automatic void drive_reset();
    if (reset_left == 0 && quiet_left == 0 && resets_left > 0 && edges >= next_reset) begin
      reset_left = 1 + $urandom_range(2);
      quiet_left = reset_left + 1;
      junk = 1'b1;
      resets_left--;
      resets_done++;
      next_reset = edges + 1500 + $urandom_range(1200);
      restart_traffic();
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) reset_left--;
  endfunction

  function automatic void drive_junk();
    quiet_left--;
    if (!junk) return;
    wr_en = 1'($urandom());
    rd_en = 1'($urandom());
    bc_valid = 1'($urandom());
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      check_outputs();
      randomize_idle_inputs();
      drive_reset();
      if (quiet_left > 0) begin
        drive_junk();
      end else begin
        drive_broadcast();
        drive_load();
        drive_compute();
        drive_pause();
      end
      if (edges > watchdog) begin
        $display("watchdog: test %s still running at edge %0d", test_name, edges);
        finish_fail();
      end
    end
  end

  task automatic finish_test();
    while (!(computed >= accumulators && resets_left == 0 && quiet_left == 0 && slots.size() == 0 && !computing))
      @(negedge clk);
    repeat (12) @(negedge clk);
    if (!judge) fail("bench: outputs never judged");
    if (resets_done == 0 && rd_loads != computed * PASSES * OFFSETS)
      fail($sformatf("bench: %0d rd_data loads for %0d accumulators", rd_loads, computed));
    if (errors != 0 || finished) begin
      finish_fail();
      return;
    end
    $display("%s: lane %0d, %0d accumulators computed, %0d writes, %0d slots, %0d factor loads, %0d resets",
             test_name, lane_id, computed, writes_issued, slots_issued, factor_loads, resets_done);
    $display("%s: rd_data loaded %0d times, res_data %0d times", test_name, rd_loads, res_loads);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    extra_read = $test$plusargs("extra_read");
    void'($urandom(seed));
    lane_id = 2'($urandom_range(3));
    $display("test %s seed %0d lane %0d TABLES_PER_PASS %0d", test_name, seed, lane_id, TABLES_PER_PASS);
    case (test_name)
      "schedule": begin
        accumulators = 5;
      end
      "reset": begin
        accumulators = 8;
        resets_left = 3;
        next_reset = 1200 + $urandom_range(600);
      end
      default: begin
        $display("unknown test %s", test_name);
        finish_fail();
      end
    endcase
    finish_test();
  end

endmodule
