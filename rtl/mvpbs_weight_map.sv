module mvpbs_weight_map
  import mvpbs_pkg::*;
(
  input  logic [1:0][127:0]                       factors,
  input  logic                                    bank,
  input  logic [1:0]                              pass,
  input  logic [1:0]                              lane_id,
  output logic [2*TABLES_PER_PASS-1:0][7:0][7:0]  tap_select,
  output logic [2*TABLES_PER_PASS-1:0][7:0]       tap_negate,
  output logic [2*TABLES_PER_PASS-1:0][3:0]       negative_count
);

  localparam int TREES = 2 * TABLES_PER_PASS;

  // one-hot choice: A, 2A, 4A, 8A, 3A, 6A, 5A, 7A
  function automatic logic [7:0] select_for(input logic [3:0] magnitude);
    case (magnitude)
      4'd1: select_for = 8'b0000_0001;
      4'd2: select_for = 8'b0000_0010;
      4'd4: select_for = 8'b0000_0100;
      4'd8: select_for = 8'b0000_1000;
      4'd3: select_for = 8'b0001_0000;
      4'd6: select_for = 8'b0010_0000;
      4'd5: select_for = 8'b0100_0000;
      4'd7: select_for = 8'b1000_0000;
      default: select_for = 8'b0000_0000;
    endcase
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = 4'd0;
    for (int index = 0; index < 8; index++) begin
      count_ones = count_ones + 4'(bits[index]);
    end
  endfunction

  logic [127:0] bank_factors;

  assign bank_factors = factors[bank];

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    logic [1:0]  table_index;
    logic [2:0]  segment;
    logic [31:0] weights;

    // tree 2u+v takes table TPP*pass+u for local segment v
    assign table_index = 2'(TABLES_PER_PASS * pass + tree / 2);
    assign segment = {lane_id, 1'(tree % 2)};
    assign weights = bank_factors[32*table_index +: 32];

    for (genvar source = 0; source < 8; source++) begin : g_source
      logic       wrap;
      logic [2:0] tap;
      logic [3:0] weight;
      logic [3:0] magnitude;

      // source x takes tap (s - x) mod 8, negated when the subtraction wraps (x > s)
      assign {wrap, tap} = {1'b0, segment} - 4'(source);
      assign weight = weights[4*tap +: 4];
      assign magnitude = weight[3] ? -weight : weight;
      assign tap_select[tree][source] = select_for(magnitude);
      assign tap_negate[tree][source] = (weight != 4'd0) & (weight[3] ^ wrap);
    end

    assign negative_count[tree] = count_ones(tap_negate[tree]);
  end

endmodule
