module mvpbs_factor_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         acc_begin,
  input  logic         acc_begin_bank,
  input  logic [31:0]  table_select,
  output logic [255:0] staged_factors,

  input  logic         factor_req,
  input  logic         factor_write,
  input  logic [7:0]   factor_index,
  input  logic [31:0]  factor_wdata,
  input  logic [3:0]   factor_wstrb,
  output logic         factor_done,
  output logic [31:0]  factor_rdata
);

  logic        fetch_busy;
  logic [1:0]  fetch_table;
  logic        fetch_bank;
  logic [23:0] fetch_queue;

  logic        issue_fetch;
  logic [1:0]  issue_table;
  logic        issue_bank;
  logic        issue_half;
  logic        issue_access;
  logic        read_fetch;
  logic [1:0]  read_table;
  logic        read_bank;
  logic        read_half;
  logic        read_access;

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wd;
  logic [63:0] ram_rd;

  logic        port_fetch;
  logic        port_write;
  logic        port_read;
  logic        in_flight;
  logic [7:0]  fetch_index;
  logic [63:0] merged;
  logic [31:0] fetched;

  // factor fetch, tables 0 to 3 on consecutive cycles from acc_begin
  assign port_fetch = acc_begin || fetch_busy;
  assign fetch_index = acc_begin ? table_select[7:0] : fetch_queue[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_table <= 2'd0;
    end else if (acc_begin) begin
      fetch_busy <= 1'b1;
      fetch_table <= 2'd1;
    end else if (fetch_busy) begin
      fetch_busy <= fetch_table != 2'd3;
      fetch_table <= fetch_table + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_begin) begin
      fetch_bank <= acc_begin_bank;
      fetch_queue <= table_select[31:8];
    end else begin
      fetch_queue <= fetch_queue >> 8;
    end
  end

  // the fetch goes first at the sram port, and a register-port write that
  // loses the port starts again from its read
  assign in_flight = issue_access || read_access || factor_done;
  assign port_write = read_access && factor_write && !port_fetch;
  assign port_read = factor_req && !in_flight && !port_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      issue_fetch <= 1'b0;
      issue_access <= 1'b0;
      read_fetch <= 1'b0;
      read_access <= 1'b0;
      factor_done <= 1'b0;
    end else begin
      ram_ce <= port_fetch || port_write || port_read;
      ram_we <= port_write;
      issue_fetch <= port_fetch;
      issue_access <= port_read;
      read_fetch <= issue_fetch;
      read_access <= issue_access;
      factor_done <= (read_access && !factor_write) || port_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= port_fetch ? fetch_index[7:1] : factor_index[7:1];
    issue_table <= acc_begin ? 2'd0 : fetch_table;
    issue_bank <= acc_begin ? acc_begin_bank : fetch_bank;
    issue_half <= fetch_index[0];
    read_table <= issue_table;
    read_bank <= issue_bank;
    read_half <= issue_half;
  end

  mvpbs_sram_128x64 u_sram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // write row with the strobed bytes merged into the addressed half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int b = 0; b < 4; b++) begin
        if (factor_index[0] == 1'(half) && factor_wstrb[b]) begin
          merged[32*half + 8*b +: 8] = factor_wdata[8*b +: 8];
        end else begin
          merged[32*half + 8*b +: 8] = ram_rd[32*half + 8*b +: 8];
        end
      end
    end
  end

  // free-running, only the value loaded in the data cycle of an access is used
  always_ff @(posedge clk) begin
    ram_wd <= merged;
    factor_rdata <= factor_index[0] ? ram_rd[63:32] : ram_rd[31:0];
  end

  // staged factors, bank b table t in word 4b+t
  assign fetched = read_half ? ram_rd[63:32] : ram_rd[31:0];

  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic        stage_clk;
    logic        stage_load;
    logic [31:0] stage_word;

    assign stage_load = read_fetch && {read_bank, read_table} == 3'(word);

    mvpbs_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= fetched;
    end

    assign staged_factors[32*word +: 32] = stage_word;
  end

endmodule
