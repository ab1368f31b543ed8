module mvpbs_body_terms (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  fac_en,
  input  logic                  fac_bank,
  input  logic [127:0]          fac_data,

  output logic [2:0]            tap_word,
  input  logic [63:0]           tap_data,
  output logic                  set_release,

  output logic [1:0][3:0][63:0] body_terms
);

  logic       start;
  logic       active;
  logic [6:0] step;
  logic [1:0] table_index;
  logic [2:0] tap;
  logic [1:0] weight_bit;
  logic       last_step;

  // one weight bit a step, table by table and tap by tap
  assign {table_index, tap, weight_bit} = step;
  assign last_step = step == 7'd127;
  assign set_release = active & last_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      active <= 1'b0;
      step <= 7'd0;
      tap_word <= 3'd0;
    end else begin
      start <= fac_en;
      if (start)
        active <= 1'b1;
      else if (last_step)
        active <= 1'b0;
      if (active)
        step <= step + 7'd1;
      // tap j + 1 takes word 8 - (j + 1), which is ~j, and the word is back at 0 when idle
      if (active & weight_bit == 2'd2)
        tap_word <= ~tap;
    end
  end

  // factors and tap, shifted one weight bit a step. fac_en arrives late from the top, so it
  // only loads the factors and the first tap is loaded one cycle later
  logic         factor_clk;
  logic         tap_clk;
  logic         bank;
  logic [127:0] weights;
  logic [63:0]  tap_value;

  mvpbs_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (fac_en | active),
    .test_mode (test_mode),
    .gated_clk (factor_clk)
  );

  mvpbs_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (start | active),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (fac_en) begin
      bank <= fac_bank;
      weights <= fac_data;
    end else begin
      weights <= weights >> 1;
    end
  end

  always_ff @(posedge tap_clk) begin
    if (start | weight_bit == 2'd3)
      tap_value <= tap_data;
    else
      tap_value <= tap_value << 1;
  end

  // tap 0 adds and taps 1 to 7 subtract, and the top weight bit counts -8
  logic        weight;
  logic        negate;
  logic [63:0] total;
  logic [63:0] addend;
  logic [63:0] partial;
  logic [63:0] sum;

  assign weight = weights[0];
  assign negate = weight & ((tap != 3'd0) ^ (weight_bit == 2'd3));
  assign addend = tap_value & {64{weight}} ^ {64{negate}};
  assign partial = step[4:0] == 5'd0 ? 64'd0 : total;

  mvpbs_adder u_adder (
    .a        (partial),
    .b        (addend),
    .carry_in (negate),
    .sum      (sum)
  );

  always_ff @(posedge tap_clk) begin
    total <= sum;
  end

  // b' of each table, one set per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar t = 0; t < 4; t++) begin : g_table
      logic        term_clk;
      logic [63:0] term;

      mvpbs_clock_gate u_term_gate (
        .clk       (clk),
        .enable    (active & step[4:0] == 5'd31 & bank == 1'(b) & table_index == 2'(t)),
        .test_mode (test_mode),
        .gated_clk (term_clk)
      );

      always_ff @(posedge term_clk) begin
        term <= sum;
      end

      assign body_terms[b][t] = term;
    end
  end

endmodule
