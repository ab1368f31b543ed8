module mvpbs_result_stream (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [mvpbs_pkg::RES_W-1:0] data,
  input  logic                        valid,
  input  logic                        last,
  input  logic                        credit_live,

  output logic [255:0]                res_data,
  output logic                        res_valid,
  output logic                        res_last,
  output logic                        res_up,
  input  logic                        res_credit,
  output logic                        credit_pulse
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_up <= 1'b0;
      credit_pulse <= 1'b0;
    end else begin
      res_valid <= valid;
      res_last <= valid & last;
      res_up <= credit_live;
      credit_pulse <= res_credit & res_up;
    end
  end

  // e8 output register, words 2 and 3 tied low at one table a pass
  logic                        data_clk;
  logic [mvpbs_pkg::RES_W-1:0] beat_data;

  mvpbs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= data;
  end

  assign res_data = 256'(beat_data);

endmodule
