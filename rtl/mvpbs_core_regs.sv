module mvpbs_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_data,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] ack_data,
  output logic        ack_error,
  output logic        busy,

  output logic        enable,
  output logic [31:0] table_select,
  input  logic        ingress_waiting,
  input  logic        active,
  input  logic        acc_done,
  input  logic        frame_error,

  output logic        factor_req,
  output logic        factor_write,
  output logic [7:0]  factor_index,
  output logic [31:0] factor_wdata,
  output logic [3:0]  factor_wstrb,
  input  logic        factor_done,
  input  logic [31:0] factor_rdata
);

  logic        taken;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic [3:0]  cmd_strb;
  logic [31:0] acc_count;
  logic [31:0] frame_errors;

  logic        take;
  logic        release_req;
  logic        taken_next;
  logic        sel_ctrl;
  logic        sel_table;
  logic        sel_status;
  logic        sel_count;
  logic        sel_errors;
  logic        sel_factor;
  logic        mapped;
  logic        complete;
  logic        write_ctrl;
  logic        write_table;
  logic        clear;
  logic [31:0] read_data;

  // request handshake
  assign take = req && !taken;
  assign release_req = ack && !req;
  assign taken_next = take || (taken && !release_req);

  // busy is held high through reset so that the register port takes no
  // transaction until the core can serve it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b1;
    end else begin
      taken <= taken_next;
      busy <= taken_next;

      if (complete) begin
        ack <= 1'b1;
      end else if (release_req) begin
        ack <= 1'b0;
      end
    end
  end

  // copy of the request, so that a register-port reset cannot disturb it
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_data <= req_data;
      cmd_strb <= req_strb;
    end
  end

  // address decode
  assign sel_ctrl = cmd_addr == 10'h000;
  assign sel_table = cmd_addr == 10'h001;
  assign sel_status = cmd_addr == 10'h002;
  assign sel_count = cmd_addr == 10'h003;
  assign sel_errors = cmd_addr == 10'h004;
  assign sel_factor = cmd_addr[9:8] == 2'b01;
  assign mapped = sel_ctrl || sel_table || sel_status || sel_count || sel_errors || sel_factor;

  assign complete = taken && !ack && (!sel_factor || factor_done);
  assign write_ctrl = complete && cmd_write && sel_ctrl && cmd_strb[0];
  assign write_table = complete && cmd_write && sel_table;
  assign clear = write_ctrl && cmd_data[1];

  // factor window
  assign factor_req = taken && !ack && sel_factor;
  assign factor_write = cmd_write;
  assign factor_index = cmd_addr[7:0];
  assign factor_wdata = cmd_data;
  assign factor_wstrb = cmd_strb;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      table_select <= 32'h0302_0100;
    end else begin
      if (write_ctrl) begin
        enable <= cmd_data[0];
      end

      for (int b = 0; b < 4; b++) begin
        if (write_table && cmd_strb[b]) begin
          table_select[8*b +: 8] <= cmd_data[8*b +: 8];
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_count <= '0;
      frame_errors <= '0;
    end else begin
      if (clear) begin
        acc_count <= '0;
      end else if (acc_done) begin
        acc_count <= acc_count + 32'd1;
      end

      if (clear) begin
        frame_errors <= '0;
      end else if (frame_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[0] = enable;
    end
    if (sel_table) begin
      read_data = table_select;
    end
    if (sel_status) begin
      read_data[0] = ingress_waiting;
      read_data[2] = active;
    end
    if (sel_count) begin
      read_data = acc_count;
    end
    if (sel_errors) begin
      read_data = frame_errors;
    end
    if (sel_factor) begin
      read_data = factor_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      ack_data <= read_data;
      ack_error <= !mapped;
    end
  end

endmodule
