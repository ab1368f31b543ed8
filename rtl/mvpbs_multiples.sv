module mvpbs_multiples (
  input  logic [63:0] value,
  output logic [63:0] times3,
  output logic [63:0] times5,
  output logic [63:0] times7
);

  mvpbs_adder u_times3 (
    .a        (value),
    .b        ({value[62:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (times3)
  );

  mvpbs_adder u_times5 (
    .a        (value),
    .b        ({value[61:0], 2'b00}),
    .carry_in (1'b0),
    .sum      (times5)
  );

  // 8A - A as 8A + ~A + 1
  mvpbs_adder u_times7 (
    .a        ({value[60:0], 3'b000}),
    .b        (~value),
    .carry_in (1'b1),
    .sum      (times7)
  );

endmodule
