module mvpbs_product_tree (
  input  logic [7:0][63:0] times1,
  input  logic [7:0][63:0] times3,
  input  logic [7:0][63:0] times5,
  input  logic [7:0][63:0] times7,
  input  logic [7:0][7:0]  tap_select,
  input  logic [7:0]       tap_negate,
  input  logic [3:0]       negative_count,
  output logic [63:0]      sum,
  output logic [63:0]      carry
);

  logic [8:0][63:0] rows;

  // tap select and sign
  for (genvar source = 0; source < 8; source++) begin : g_term
    logic [7:0][63:0] choices;
    logic [63:0]      magnitude;

    assign choices[0] = times1[source];
    assign choices[1] = {times1[source][62:0], 1'b0};
    assign choices[2] = {times1[source][61:0], 2'b00};
    assign choices[3] = {times1[source][60:0], 3'b000};
    assign choices[4] = times3[source];
    assign choices[5] = {times3[source][62:0], 1'b0};
    assign choices[6] = times5[source];
    assign choices[7] = times7[source];

    always_comb begin
      magnitude = 64'd0;
      for (int choice = 0; choice < 8; choice++) begin
        magnitude = magnitude | (choices[choice] & {64{tap_select[source][choice]}});
      end
    end

    // a negative term is the one's complement, its +1 comes in on the count row
    assign rows[source] = magnitude ^ {64{tap_negate[source]}};
  end

  assign rows[8] = {60'd0, negative_count};

  // nine rows to two in four levels
  logic [63:0] sum_1a;
  logic [63:0] carry_1a;
  logic [63:0] sum_1b;
  logic [63:0] carry_1b;
  logic [63:0] sum_1c;
  logic [63:0] carry_1c;
  logic [63:0] sum_2a;
  logic [63:0] carry_2a;
  logic [63:0] sum_2b;
  logic [63:0] carry_2b;
  logic [63:0] sum_3;
  logic [63:0] carry_3;

  mvpbs_carry_save u_level1a (
    .x     (rows[0]),
    .y     (rows[1]),
    .z     (rows[2]),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  mvpbs_carry_save u_level1b (
    .x     (rows[3]),
    .y     (rows[4]),
    .z     (rows[5]),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  mvpbs_carry_save u_level1c (
    .x     (rows[6]),
    .y     (rows[7]),
    .z     (rows[8]),
    .sum   (sum_1c),
    .carry (carry_1c)
  );

  mvpbs_carry_save u_level2a (
    .x     (sum_1a),
    .y     (carry_1a),
    .z     (sum_1b),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  mvpbs_carry_save u_level2b (
    .x     (carry_1b),
    .y     (sum_1c),
    .z     (carry_1c),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  mvpbs_carry_save u_level3 (
    .x     (sum_2a),
    .y     (carry_2a),
    .z     (sum_2b),
    .sum   (sum_3),
    .carry (carry_3)
  );

  mvpbs_carry_save u_level4 (
    .x     (sum_3),
    .y     (carry_3),
    .z     (carry_2b),
    .sum   (sum),
    .carry (carry)
  );

endmodule
