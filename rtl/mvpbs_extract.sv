module mvpbs_extract (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic [4*mvpbs_pkg::RES_W-1:0]  lane_res_data,
  input  logic                           result_valid,
  input  logic                           result_body,
  input  logic                           result_zero,
  input  logic                           result_last,

  output logic [4*mvpbs_pkg::RES_W-1:0]  stream_data,
  output logic                           stream_valid,
  output logic                           stream_last
);

  localparam int RES_W = mvpbs_pkg::RES_W;
  localparam int RES_WORDS = mvpbs_pkg::RES_WORDS;

  // e7 slot descriptor
  logic body;
  logic exact;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
      body <= 1'b0;
      exact <= 1'b0;
    end else begin
      stream_valid <= result_valid;
      stream_last <= result_last;
      body <= result_body;
      exact <= result_zero | result_body;
    end
  end

  // e7 capture, one clock gate a stream
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic             capture_clk;
    logic [RES_W-1:0] captured;

    mvpbs_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (result_valid),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= lane_res_data[k*RES_W +: RES_W];
    end

    // negation, word 2u + v is table u of local segment v
    for (genvar w = 0; w < RES_WORDS; w++) begin : g_word
      logic [63:0] value;
      logic [63:0] negated;

      assign value = captured[64*w +: 64];
      assign negated = ~value + 64'd1;

      // stream 0 sends segment 0 as computed at offset 0 (a'[0]) and in a body slot (b')
      if (k == 0 && w % 2 == 0) begin : g_exact
        assign stream_data[k*RES_W + 64*w +: 64] = exact ? value : negated;
      end else begin : g_negated
        assign stream_data[k*RES_W + 64*w +: 64] = body ? 64'd0 : negated;
      end
    end
  end

endmodule
