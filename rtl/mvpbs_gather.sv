module mvpbs_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         slot_valid,
  input  logic         slot_body,
  input  logic [1:0]   slot_pass,
  input  logic         slot_bank,
  input  logic         slot_zero,
  input  logic         slot_last,

  input  logic [511:0] lane_rd_data,

  output logic [511:0] bc_data,
  output logic         bc_valid,
  output logic         bc_bank,
  output logic [1:0]   bc_pass,

  output logic         result_valid,
  output logic         result_body,
  output logic         result_zero,
  output logic         result_last,
  output logic         result_bank,
  output logic [1:0]   result_pass
);

  // stage i is loaded at edge I + i + 1, so GATHER is E2 and RESULT is E6
  localparam int GATHER = 3;
  localparam int RESULT = 7;

  logic [RESULT:0]       valid_stage;
  logic [RESULT:0]       body_stage;
  logic [RESULT:0]       zero_stage;
  logic [RESULT:0]       last_stage;
  logic [RESULT:0]       bank_stage;
  logic [RESULT:0][1:0]  pass_stage;

  // slot descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      body_stage <= '0;
      zero_stage <= '0;
      last_stage <= '0;
      bank_stage <= '0;
      pass_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[RESULT-1:0], slot_valid};
      body_stage <= {body_stage[RESULT-1:0], slot_body};
      zero_stage <= {zero_stage[RESULT-1:0], slot_zero};
      last_stage <= {last_stage[RESULT-1:0], slot_last};
      bank_stage <= {bank_stage[RESULT-1:0], slot_bank};
      pass_stage <= {pass_stage[RESULT-1:0], slot_pass};
    end
  end

  assign bc_valid = valid_stage[GATHER];
  assign bc_bank = bank_stage[GATHER];
  assign bc_pass = pass_stage[GATHER];

  assign result_valid = valid_stage[RESULT];
  assign result_body = body_stage[RESULT];
  assign result_zero = zero_stage[RESULT];
  assign result_last = last_stage[RESULT];
  assign result_bank = bank_stage[RESULT];
  assign result_pass = pass_stage[RESULT];

  // gather register, the beat of a slot that reads nothing is replaced at extraction
  logic gather_clk;

  mvpbs_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (valid_stage[GATHER-1]),
    .test_mode (test_mode),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    bc_data <= lane_rd_data;
  end

endmodule
