module mvpbs_body_taps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_low,
  input  logic         write_high,
  input  logic [255:0] write_data,
  input  logic         frame_done,
  input  logic         set_release,

  output logic [511:0] body_data,
  output logic         full,
  output logic         full_next,
  output logic         full_after_done
);

  localparam int SETS = 3;

  logic [SETS-1:0] write_set;
  logic [SETS-1:0] read_set;
  logic [1:0]      pending;

  // set pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_set <= SETS'(1);
      read_set <= SETS'(1);
      pending <= 2'd0;
    end else begin
      if (frame_done)
        write_set <= {write_set[SETS-2:0], write_set[SETS-1]};
      if (set_release)
        read_set <= {read_set[SETS-2:0], read_set[SETS-1]};
      pending <= pending + 2'(frame_done) - 2'(set_release);
    end
  end

  assign full = pending == 2'd3;
  assign full_next = full & !set_release;
  assign full_after_done = pending == 2'd2 & !set_release;

  // tap sets, beat 0 in words 0 to 3 and beat 1 in words 4 to 7
  logic [SETS-1:0][511:0] taps;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_taps;
    logic [255:0] high_taps;

    mvpbs_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_low & write_set[s]),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    mvpbs_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_high & write_set[s]),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_taps <= write_data;
    end

    always_ff @(posedge high_clk) begin
      high_taps <= write_data;
    end

    assign taps[s] = {high_taps, low_taps};
  end

  // oldest pending set
  always_comb begin
    body_data = '0;
    for (int s = 0; s < SETS; s++)
      body_data = body_data | taps[s] & {512{read_set[s]}};
  end

endmodule
