module mvpbs_extract (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic [4*mvpbs_pkg::RES_W-1:0]  lane_res_data,
  input  logic                           result_valid,
  input  logic                           result_body,
  input  logic                           result_zero,
  input  logic                           result_last,
  input  logic                           result_bank,
  input  logic [1:0]                     result_pass,
  input  logic [1:0][3:0][63:0]          body_terms,

  output logic [4*mvpbs_pkg::RES_W-1:0]  stream_data,
  output logic [63:0]                    stream_body,
  output logic                           stream_valid,
  output logic                           stream_last
);

  localparam int TPP = mvpbs_pkg::TABLES_PER_PASS;
  localparam int RES_W = mvpbs_pkg::RES_W;
  localparam int RES_WORDS = mvpbs_pkg::RES_WORDS;

  // e7 slot descriptor
  logic       body;
  logic       zero;
  logic       bank;
  logic [1:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
      body <= 1'b0;
      zero <= 1'b0;
    end else begin
      stream_valid <= result_valid;
      stream_last <= result_last;
      body <= result_body;
      zero <= result_zero;
    end
  end

  always_ff @(posedge clk) begin
    bank <= result_bank;
    pass <= result_pass;
  end

  // b' of the pass's tables
  logic [3:0][63:0]     bank_terms;
  logic [TPP-1:0][63:0] body_value;

  assign bank_terms = body_terms[bank];

  for (genvar u = 0; u < TPP; u++) begin : g_body
    assign body_value[u] = bank_terms[2'(TPP * pass + u)];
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
      logic [63:0] mask;

      assign value = captured[64*w +: 64];
      assign negated = ~value + 64'd1;

      // stream 0 sends segment 0 as computed at offset 0 (a'[0])
      if (k == 0 && w % 2 == 0) begin : g_exact
        assign mask = zero ? value : negated;
      end else begin : g_negated
        assign mask = negated;
      end

      // at two tables a pass a body slot sends b' in the even words of stream 0 and zero elsewhere
      if (TPP == 1) begin : g_mask
        assign stream_data[k*RES_W + 64*w +: 64] = mask;
      end else if (k == 0 && w % 2 == 0) begin : g_body_word
        assign stream_data[k*RES_W + 64*w +: 64] = body ? body_value[w / 2] : mask;
      end else begin : g_mask_or_zero
        assign stream_data[k*RES_W + 64*w +: 64] = body ? 64'd0 : mask;
      end
    end
  end

  // at one table a pass b' rides above the mask words in word 2 of stream 0
  if (TPP == 1) begin : g_stream_body
    assign stream_body = body ? body_value[0] : 64'd0;
  end else begin : g_no_stream_body
    assign stream_body = 64'd0;
  end

endmodule
