module mvpbs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,

  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  output logic         in_ready,

  output logic         lane_wr_en,
  output logic         lane_wr_bank,
  output logic         lane_wr_seg,
  output logic [7:0]   lane_wr_addr,
  output logic [255:0] lane_wr_data,

  output logic         acc_begin,
  output logic         acc_begin_bank,
  output logic         acc_ready,
  output logic         acc_ready_bank,
  output logic         frame_error,
  output logic         ingress_waiting,

  input  logic         bank_release,
  input  logic         bank_release_bank,

  output logic         frame_done,
  output logic         tap_write_low,
  output logic         tap_write_high,
  input  logic         taps_full_next,
  input  logic         taps_full_after_done
);

  localparam logic [9:0] LAST_BEAT = 10'(mvpbs_pkg::BEATS_PER_ACC - 1);

  logic       hunting;
  logic [9:0] beat;
  logic       bank;
  logic [1:0] bank_free;
  logic       beat_bank;

  // expected beat, held at 0 while hunting
  logic at_first;
  logic at_second;
  logic at_mask_start;
  logic at_last;
  logic in_frame;
  logic mask_beat;

  assign at_first = beat == 10'd0;
  assign at_second = beat == 10'd1;
  assign at_mask_start = beat == 10'd2;
  assign at_last = beat == LAST_BEAT;
  assign in_frame = !at_first;
  assign mask_beat = beat[9:1] != 9'd0;

  // in_valid, in_first and in_last arrive late in the cycle, so in_ready is
  // prepared for every outcome of the beat and the beat only selects one
  logic bank_released;
  logic ready_start;
  logic ready_held;
  logic ready_taken;

  // a release in this cycle opens beat 2 at the next edge, to keep the bank turnaround
  // within one accumulator period
  assign bank_released = bank_free[bank] | bank_release & (bank_release_bank == bank);
  assign ready_start = enable & !taps_full_next;

  always_comb begin
    if (at_first)
      ready_held = ready_start;
    else if (at_mask_start)
      ready_held = bank_released;
    else
      ready_held = 1'b1;
  end

  // outcome of the beat
  logic taken;
  logic start;
  logic complete;
  logic advance;
  logic drop;
  logic error;

  assign taken = in_valid & in_ready;
  // a first beat in mid-accumulator restarts on the same bank and tap set, unless ingress is disabled
  assign start = in_first & !in_last & (at_first | enable);
  assign complete = at_last & in_last & !in_first;
  assign advance = in_frame & !at_last & !in_first & !in_last;
  assign drop = hunting & !in_first;
  assign error = in_first & in_frame | !(start | complete | advance | drop);
  assign frame_done = taken & complete;

  always_comb begin
    if (start)
      ready_taken = 1'b1;
    else if (complete)
      ready_taken = enable & !taps_full_after_done;
    else if (advance)
      ready_taken = !at_second | bank_released;
    else
      ready_taken = ready_start;
  end

  // bank hand-over
  logic [1:0] bank_done;
  logic [1:0] bank_returned;

  assign bank_done = {2{frame_done}} & (bank ? 2'b10 : 2'b01);
  assign bank_returned = {2{bank_release}} & (bank_release_bank ? 2'b10 : 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      beat <= '0;
      in_ready <= 1'b0;
      bank <= 1'b0;
      bank_free <= 2'b11;
      lane_wr_en <= 1'b0;
      acc_begin <= 1'b0;
      acc_ready <= 1'b0;
      frame_error <= 1'b0;
      tap_write_low <= 1'b0;
      tap_write_high <= 1'b0;
      ingress_waiting <= 1'b0;
    end else begin
      if (taken) begin
        hunting <= !(start | complete | advance);
        beat <= start ? 10'd1 : advance ? beat + 10'd1 : 10'd0;
      end
      in_ready <= taken ? ready_taken : ready_held;
      bank <= bank ^ frame_done;
      bank_free <= bank_free & ~bank_done | bank_returned;
      lane_wr_en <= taken & mask_beat;
      acc_begin <= taken & start;
      acc_ready <= frame_done;
      frame_error <= taken & error;
      tap_write_low <= taken & start;
      tap_write_high <= taken & at_second;
      ingress_waiting <= in_valid & at_mask_start & !bank_free[bank];
    end
  end

  // write command, mask beat m + 2 to offset m / 2 of local segment m mod 2
  always_ff @(posedge clk) begin
    beat_bank <= bank;
    {lane_wr_addr, lane_wr_seg} <= beat[8:0] - 9'd2;
  end

  assign lane_wr_bank = beat_bank;
  assign acc_begin_bank = beat_bank;
  assign acc_ready_bank = beat_bank;

  logic data_clk;

  mvpbs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (taken),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_wr_data <= in_data;
  end

endmodule
