module mvpbs_carry_save (
  input  logic [63:0] x,
  input  logic [63:0] y,
  input  logic [63:0] z,
  output logic [63:0] sum,
  output logic [63:0] carry
);

  assign sum = x ^ y ^ z;
  assign carry[0] = 1'b0;
  assign carry[63:1] = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);

endmodule
