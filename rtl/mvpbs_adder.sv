module mvpbs_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        carry_in,
  output logic [63:0] sum
);

  localparam int LEVELS = 6;

  logic [63:0] half_sum;
  logic [63:0] g [LEVELS+1];
  logic [63:0] p [LEVELS];

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign p[0] = half_sum;
  assign g[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign g[0][63:1] = a[63:1] & b[63:1];

  // sklansky prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar low = 0; low < 64; low += 2 * SPAN) begin : g_block
      localparam int HIGH = low + SPAN;

      assign g[level][low +: SPAN] = g[level-1][low +: SPAN];
      assign g[level][HIGH +: SPAN] = g[level-1][HIGH +: SPAN] | (p[level-1][HIGH +: SPAN] & {SPAN{g[level-1][HIGH-1]}});

      if (level < LEVELS) begin : g_propagate
        assign p[level][low +: SPAN] = p[level-1][low +: SPAN];
        assign p[level][HIGH +: SPAN] = p[level-1][HIGH +: SPAN] & {SPAN{p[level-1][HIGH-1]}};
      end
    end
  end

  // g[LEVELS][i] is the carry out of bit i
  assign sum[0] = half_sum[0] ^ carry_in;
  assign sum[63:1] = half_sum[63:1] ^ g[LEVELS][62:0];

endmodule
