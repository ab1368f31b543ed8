// Bound into the lane by tests/enables/lane_bench.py on the RTL only. It names the wrappers' pins inside the
// lane, which a netlist does not keep and sign-off's benches may not reach, so neither ever compiles it.
module mvpbs_lane_enables #(
  parameter int TABLES_PER_PASS = 1
) (
  input logic            clk,
  input logic            rst_n,
  input logic            test_mode,
  input logic            wr_en,
  input logic            wr_bank,
  input logic            wr_seg,
  input logic [7:0]      wr_addr,
  input logic            rd_en,
  input logic            rd_bank,
  input logic            fac_en,
  input logic            fac_bank,
  input logic            bc_valid,
  input logic [1:0][1:0] chip_enable,
  input logic [1:0][1:0] write_enable,
  input logic [1:0]      factor_enable,
  input logic            enable_e1,
  input logic            enable_e3,
  input logic            enable_e4,
  input logic            enable_e5,
  input logic            enable_e6
);

  localparam int WRITES = 256;
  localparam int READS = 4 * 256 / TABLES_PER_PASS;

  // the schedule from the lane's inputs
  bit reset_q = 1'b0;
  int reset_edges = 0;
  bit judge = 1'b0;
  bit write_valid = 1'b0;
  bit write_bank = 1'b0;
  bit write_segment = 1'b0;
  bit write_first = 1'b0;
  bit read_valid = 1'b0;
  bit read_bank = 1'b0;
  bit read_valid_e0 = 1'b0;
  bit valid_e3 = 1'b0;
  bit valid_e4 = 1'b0;
  bit valid_e5 = 1'b0;

  // accesses counted at the SRAM pins, from the first write of an accumulator to the next one on its bank
  int reads[2][2];
  int writes[2][2];
  bit counting[2] = '{1'b0, 1'b0};
  int accumulators = 0;
  int edges = 0;

  initial begin
    for (int segment = 0; segment < 2; segment++) begin
      for (int bank = 0; bank < 2; bank++) begin
        reads[segment][bank] = 0;
        writes[segment][bank] = 0;
      end
    end
  end

  function automatic string request(int segment, int bank);
    if (write_valid && write_segment == 1'(segment) && write_bank == 1'(bank)) return "a write";
    if (read_valid && read_bank == 1'(bank)) return "a read";
    return "no request";
  endfunction

  function automatic void close_count(int bank);
    if (counting[bank]) begin
      accumulators++;
      for (int segment = 0; segment < 2; segment++)
        assert (writes[segment][bank] == WRITES && reads[segment][bank] == READS)
          else $error("SRAM segment %0d bank %0d: %0d writes and %0d reads in the accumulator before edge %0d, expected %0d and %0d",
                      segment, bank, writes[segment][bank], reads[segment][bank], edges, WRITES, READS);
    end
    counting[bank] = 1'b0;
    for (int segment = 0; segment < 2; segment++) begin
      writes[segment][bank] = 0;
      reads[segment][bank] = 0;
    end
  endfunction

  function automatic void check_enables();
    bit expected;
    for (int segment = 0; segment < 2; segment++) begin
      for (int bank = 0; bank < 2; bank++) begin
        expected = write_valid && write_segment == 1'(segment) && write_bank == 1'(bank);
        assert (write_enable[segment][bank] === expected)
          else $error("SRAM segment %0d bank %0d: write enable %b at edge %0d in a cycle with %s",
                      segment, bank, write_enable[segment][bank], edges, request(segment, bank));
        expected = expected || (read_valid && read_bank == 1'(bank));
        assert (chip_enable[segment][bank] === expected)
          else $error("SRAM segment %0d bank %0d: chip enable %b at edge %0d in a cycle with %s",
                      segment, bank, chip_enable[segment][bank], edges, request(segment, bank));
      end
      assert (factor_enable[segment] === (fac_en && fac_bank == 1'(segment)))
        else $error("factor register %0d: clock gate enable %b at edge %0d with fac_en %b fac_bank %b",
                    segment, factor_enable[segment], edges, fac_en, fac_bank);
    end
    assert (enable_e1 === read_valid_e0) else $error("E1 clock gate enable %b at edge %0d, read at E0 %b", enable_e1, edges, read_valid_e0);
    assert (enable_e3 === bc_valid) else $error("E3 clock gate enable %b at edge %0d, bc_valid %b", enable_e3, edges, bc_valid);
    assert (enable_e4 === valid_e3) else $error("E4 clock gate enable %b at edge %0d, slot in E3 %b", enable_e4, edges, valid_e3);
    assert (enable_e5 === valid_e4) else $error("E5 clock gate enable %b at edge %0d, slot in E4 %b", enable_e5, edges, valid_e4);
    assert (enable_e6 === valid_e5) else $error("E6 clock gate enable %b at edge %0d, slot in E5 %b", enable_e6, edges, valid_e5);
  endfunction

  // enables and requests are read as they stand before the edge
  always @(posedge clk) begin
    edges++;
    if (judge && !test_mode) check_enables();

    // a reset cuts the accumulators in progress, which are not judged
    if (reset_q) begin
      counting[0] = 1'b0;
      counting[1] = 1'b0;
    end else if (write_valid && write_first && !write_segment) begin
      close_count(int'(write_bank));
      counting[write_bank] = 1'b1;
    end
    for (int segment = 0; segment < 2; segment++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (chip_enable[segment][bank] && write_enable[segment][bank]) writes[segment][bank]++;
        else if (chip_enable[segment][bank]) reads[segment][bank]++;
      end
    end

    valid_e5 = !reset_q && valid_e4;
    valid_e4 = !reset_q && valid_e3;
    valid_e3 = !reset_q && bc_valid;
    read_valid_e0 = !reset_q && read_valid;
    read_valid = !reset_q && rd_en;
    read_bank = rd_bank;
    write_valid = !reset_q && wr_en;
    write_bank = wr_bank;
    write_segment = wr_seg;
    write_first = wr_addr == 8'd0;
    reset_q = !rst_n;
    reset_edges = reset_q ? reset_edges + 1 : 0;
    if (reset_edges >= 2) judge = 1'b1;
  end

  final begin
    for (int bank = 0; bank < 2; bank++) close_count(bank);
    $display("enables: SRAM accesses counted in %0d accumulators", accumulators);
    assert (accumulators > 0) else $error("enables: no accumulator counted");
  end

endmodule

bind mvpbs_lane mvpbs_lane_enables #(
  .TABLES_PER_PASS (mvpbs_pkg::TABLES_PER_PASS)
) u_enables (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .wr_en         (wr_en),
  .wr_bank       (wr_bank),
  .wr_seg        (wr_seg),
  .wr_addr       (wr_addr),
  .rd_en         (rd_en),
  .rd_bank       (rd_bank),
  .fac_en        (fac_en),
  .fac_bank      (fac_bank),
  .bc_valid      (bc_valid),
  .chip_enable   ({u_segment_store.g_segment[1].g_bank[1].u_sram.chip_enable,
                   u_segment_store.g_segment[1].g_bank[0].u_sram.chip_enable,
                   u_segment_store.g_segment[0].g_bank[1].u_sram.chip_enable,
                   u_segment_store.g_segment[0].g_bank[0].u_sram.chip_enable}),
  .write_enable  ({u_segment_store.g_segment[1].g_bank[1].u_sram.write_enable,
                   u_segment_store.g_segment[1].g_bank[0].u_sram.write_enable,
                   u_segment_store.g_segment[0].g_bank[1].u_sram.write_enable,
                   u_segment_store.g_segment[0].g_bank[0].u_sram.write_enable}),
  .factor_enable ({g_factor[1].u_gate_factor.enable, g_factor[0].u_gate_factor.enable}),
  .enable_e1     (u_segment_store.u_gate_e1.enable),
  .enable_e3     (u_gate_e3.enable),
  .enable_e4     (u_gate_e4.enable),
  .enable_e5     (u_gate_e5.enable),
  .enable_e6     (u_gate_e6.enable)
);
