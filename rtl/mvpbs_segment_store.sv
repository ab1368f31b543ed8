module mvpbs_segment_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic         wr_seg,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic        write_valid;
  logic        write_bank;
  logic        write_segment;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        read_valid;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        read_valid_e0;
  logic        read_bank_e0;

  // request registers next to the macros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      read_valid_e0 <= 1'b0;
    end else begin
      write_valid <= wr_en;
      read_valid <= rd_en;
      read_valid_e0 <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wr_bank;
    write_segment <= wr_seg;
    write_address <= wr_addr;
    write_data <= wr_data;
    read_bank <= rd_bank;
    read_address <= rd_addr;
    read_bank_e0 <= read_bank;
  end

  // macros by local segment and bank
  logic [1:0][1:0][63:0] macro_data;

  for (genvar segment = 0; segment < 2; segment++) begin : g_segment
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic write_hit;
      logic read_hit;

      assign write_hit = write_valid & (write_segment == 1'(segment)) & (write_bank == 1'(bank));
      assign read_hit = read_valid & (read_bank == 1'(bank));

      // a write takes priority, although the ping-pong banks never let it meet a read
      mvpbs_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (write_hit | read_hit),
        .write_enable (write_hit),
        .address      (write_hit ? write_address : read_address),
        .write_data   (write_data),
        .read_data    (macro_data[segment][bank])
      );
    end
  end

  // e1 read data
  logic clk_e1;

  mvpbs_clock_gate u_gate_e1 (
    .clk       (clk),
    .enable    (read_valid_e0),
    .test_mode (test_mode),
    .gated_clk (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    rd_data[63:0] <= macro_data[0][read_bank_e0];
    rd_data[127:64] <= macro_data[1][read_bank_e0];
  end

endmodule
