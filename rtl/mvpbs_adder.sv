module mvpbs_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        carry_in,
  output logic [63:0] sum
);

  localparam int LEVELS = 6;

  logic [63:0]             half_sum;
  logic [LEVELS:0][63:0]   g;
  logic [LEVELS-1:0][63:0] p;

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign p[0] = half_sum;
  assign g[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign g[0][63:1] = a[63:1] & b[63:1];

  // sklansky prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
      localparam int SOURCE = ((bit_index >> level) << level) + SPAN - 1;

      if ((bit_index & SPAN) != 0) begin : g_merge
        assign g[level][bit_index] = g[level-1][bit_index] | (p[level-1][bit_index] & g[level-1][SOURCE]);
      end else begin : g_pass
        assign g[level][bit_index] = g[level-1][bit_index];
      end

      // the last level needs no group propagate
      if (level < LEVELS) begin : g_propagate
        if ((bit_index & SPAN) != 0) begin : g_merge
          assign p[level][bit_index] = p[level-1][bit_index] & p[level-1][SOURCE];
        end else begin : g_pass
          assign p[level][bit_index] = p[level-1][bit_index];
        end
      end
    end
  end

  // g[LEVELS][i] is the carry out of bit i
  assign sum[0] = half_sum[0] ^ carry_in;
  assign sum[63:1] = half_sum[63:1] ^ g[LEVELS][62:0];

endmodule
