module mvpbs_body_taps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_low,
  input  logic         write_high,
  input  logic [255:0] write_data,
  input  logic         frame_done,
  input  logic         set_release,

  input  logic [2:0]   read_word,
  output logic [63:0]  read_data,
  output logic         full_next,
  output logic         full_after_done
);

  localparam int SETS = mvpbs_pkg::TAP_SETS;
  localparam int COUNT_W = $clog2(SETS + 1);

  // sets holding a complete accumulator whose body terms are not yet formed
  logic [COUNT_W-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= pending + COUNT_W'(frame_done) - COUNT_W'(set_release);
  end

  assign full_next = pending == COUNT_W'(SETS) & !set_release;
  assign full_after_done = pending == COUNT_W'(SETS - 1) & !set_release;

  // tap sets, beat 0 in words 0 to 3 and beat 1 in words 4 to 7
  logic [SETS-1:0]            write_select;
  logic [SETS-1:0][7:0][63:0] taps;
  logic [7:0][63:0]           read_taps;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_taps;
    logic [255:0] high_taps;

    mvpbs_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_low & write_select[s]),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    mvpbs_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_high & write_select[s]),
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

  // set pointers, written in arrival order and read oldest first
  logic write_set;
  logic read_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_set <= 1'b0;
      read_set <= 1'b0;
    end else begin
      write_set <= write_set ^ frame_done;
      read_set <= read_set ^ set_release;
    end
  end

  assign write_select = {write_set, !write_set};
  assign read_taps = taps[read_set];

  assign read_data = read_taps[read_word];

endmodule
