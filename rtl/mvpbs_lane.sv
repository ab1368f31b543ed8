module mvpbs_lane
  import mvpbs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       lane_id,
  input  logic             wr_en,
  input  logic             wr_bank,
  input  logic             wr_seg,
  input  logic [7:0]       wr_addr,
  input  logic [63:0]      wr_data,
  input  logic             rd_en,
  input  logic             rd_bank,
  input  logic [7:0]       rd_addr,
  output logic [127:0]     rd_data,
  input  logic             fac_en,
  input  logic             fac_bank,
  input  logic [127:0]     fac_data,
  input  logic [511:0]     bc_data,
  input  logic             bc_valid,
  input  logic             bc_bank,
  input  logic [1:0]       bc_pass,
  output logic [RES_W-1:0] res_data,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out,
  input  logic             scan_en,
  input  logic             test_mode
);

  localparam int TREES = 2 * TABLES_PER_PASS;

  logic       local_rst_n;
  logic [1:0] lane_number;
  logic       valid_e3;
  logic       valid_e4;
  logic       valid_e5;

  // lane_id is static. it is registered to keep its port budget off the weight map path
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    lane_number <= lane_id;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e3 <= bc_valid;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  mvpbs_segment_store u_segment_store (
    .clk       (clk),
    .reset_n   (local_rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_seg    (wr_seg),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // factor registers, one per bank
  logic [1:0][127:0] factors;

  for (genvar bank = 0; bank < 2; bank++) begin : g_factor
    logic         clk_factor;
    logic [127:0] factor_q;

    mvpbs_clock_gate u_gate_factor (
      .clk       (clk),
      .enable    (fac_en & (fac_bank == 1'(bank))),
      .test_mode (test_mode),
      .gated_clk (clk_factor)
    );

    always_ff @(posedge clk_factor) begin
      factor_q <= fac_data;
    end

    assign factors[bank] = factor_q;
  end

  // e3 broadcast
  logic              clk_e3;
  logic [7:0][63:0]  broadcast_e3;
  logic              bank_e3;
  logic [1:0]        pass_e3;

  mvpbs_clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (bc_valid),
    .test_mode (test_mode),
    .gated_clk (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    broadcast_e3 <= bc_data;
    bank_e3 <= bc_bank;
    pass_e3 <= bc_pass;
  end

  // e4 odd multiples and tap selects
  logic                         clk_e4;
  logic [7:0][63:0]             times3;
  logic [7:0][63:0]             times5;
  logic [7:0][63:0]             times7;
  logic [TREES-1:0][7:0][7:0]   tap_select;
  logic [TREES-1:0][7:0]        tap_negate;
  logic [TREES-1:0][3:0]        negative_count;
  logic [7:0][63:0]             times1_e4;
  logic [7:0][63:0]             times3_e4;
  logic [7:0][63:0]             times5_e4;
  logic [7:0][63:0]             times7_e4;
  logic [TREES-1:0][7:0][7:0]   tap_select_e4;
  logic [TREES-1:0][7:0]        tap_negate_e4;
  logic [TREES-1:0][3:0]        negative_count_e4;

  for (genvar source = 0; source < 8; source++) begin : g_multiples
    mvpbs_multiples u_multiples (
      .value  (broadcast_e3[source]),
      .times3 (times3[source]),
      .times5 (times5[source]),
      .times7 (times7[source])
    );
  end

  mvpbs_weight_map u_weight_map (
    .factors        (factors),
    .bank           (bank_e3),
    .pass           (pass_e3),
    .lane_id        (lane_number),
    .tap_select     (tap_select),
    .tap_negate     (tap_negate),
    .negative_count (negative_count)
  );

  mvpbs_clock_gate u_gate_e4 (
    .clk       (clk),
    .enable    (valid_e3),
    .test_mode (test_mode),
    .gated_clk (clk_e4)
  );

  always_ff @(posedge clk_e4) begin
    times1_e4 <= broadcast_e3;
    times3_e4 <= times3;
    times5_e4 <= times5;
    times7_e4 <= times7;
    tap_select_e4 <= tap_select;
    tap_negate_e4 <= tap_negate;
    negative_count_e4 <= negative_count;
  end

  // e5 carry-save reduction, e6 final add
  logic clk_e5;
  logic clk_e6;

  mvpbs_clock_gate u_gate_e5 (
    .clk       (clk),
    .enable    (valid_e4),
    .test_mode (test_mode),
    .gated_clk (clk_e5)
  );

  mvpbs_clock_gate u_gate_e6 (
    .clk       (clk),
    .enable    (valid_e5),
    .test_mode (test_mode),
    .gated_clk (clk_e6)
  );

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    logic [63:0] tree_sum;
    logic [63:0] tree_carry;
    logic [63:0] sum_e5;
    logic [63:0] carry_e5;
    logic [63:0] result;

    mvpbs_product_tree u_product_tree (
      .times1         (times1_e4),
      .times3         (times3_e4),
      .times5         (times5_e4),
      .times7         (times7_e4),
      .tap_select     (tap_select_e4[tree]),
      .tap_negate     (tap_negate_e4[tree]),
      .negative_count (negative_count_e4[tree]),
      .sum            (tree_sum),
      .carry          (tree_carry)
    );

    always_ff @(posedge clk_e5) begin
      sum_e5 <= tree_sum;
      carry_e5 <= tree_carry;
    end

    mvpbs_adder u_final_adder (
      .a        (sum_e5),
      .b        (carry_e5),
      .carry_in (1'b0),
      .sum      (result)
    );

    always_ff @(posedge clk_e6) begin
      res_data[64*tree +: 64] <= result;
    end
  end

endmodule
