module mvpbs
  import mvpbs_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  output logic         in_ready,

  output logic [255:0] res0_data,
  output logic         res0_valid,
  output logic         res0_last,
  output logic         res0_up,
  input  logic         res0_credit,

  output logic [255:0] res1_data,
  output logic         res1_valid,
  output logic         res1_last,
  output logic         res1_up,
  input  logic         res1_credit,

  output logic [255:0] res2_data,
  output logic         res2_valid,
  output logic         res2_last,
  output logic         res2_up,
  input  logic         res2_credit,

  output logic [255:0] res3_data,
  output logic         res3_valid,
  output logic         res3_last,
  output logic         res3_up,
  input  logic         res3_credit,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic               partition_rst_n;
  logic               local_rst_n;
  logic               port_rst_n;

  logic               lane_wr_en;
  logic               lane_wr_bank;
  logic               lane_wr_seg;
  logic [7:0]         lane_wr_addr;
  logic [255:0]       lane_wr_data;
  logic [511:0]       lane_rd_data;
  logic [1023:0]      lane_bc_low;
  logic [255:0]       bc_high;
  logic [3:0]         lane_bc_valid;
  logic [3:0]         lane_bc_bank;
  logic [7:0]         lane_bc_pass;
  logic [4*RES_W-1:0] lane_res_data;

  logic               rd_en;
  logic               rd_bank;
  logic [7:0]         rd_addr;
  logic               fac_en;
  logic               fac_bank;
  logic [127:0]       fac_data;
  logic               slot_valid;
  logic               slot_body;
  logic [1:0]         slot_pass;
  logic               slot_bank;
  logic               slot_zero;
  logic               slot_last;
  logic               bank_release;
  logic               bank_release_bank;
  logic               acc_begin;
  logic               acc_begin_bank;
  logic               acc_ready;
  logic               acc_ready_bank;
  logic               frame_error;
  logic               ingress_waiting;
  logic               enable;
  logic [3:0]         credit_pulse;
  logic               credit_live;
  logic               acc_done;
  logic               active;

  logic [31:0]        table_select;
  logic [255:0]       staged_factors;
  logic               factor_req;
  logic               factor_write;
  logic [7:0]         factor_index;
  logic [31:0]        factor_wdata;
  logic [3:0]         factor_wstrb;
  logic               factor_done;
  logic [31:0]        factor_rdata;

  logic               req;
  logic               req_write;
  logic [9:0]         req_addr;
  logic [31:0]        req_data;
  logic [3:0]         req_strb;
  logic               ack;
  logic [31:0]        ack_data;
  logic               ack_error;
  logic               core_busy;
  logic               port_busy;

  // one reset register per domain at the pins, and one more stage for the
  // core logic here, as in every partition, so all core registers reset together
  mvpbs_reset_reg u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (partition_rst_n)
  );

  mvpbs_reset_reg u_rst_local (
    .clk       (clk),
    .rst_n_in  (partition_rst_n),
    .rst_n_out (local_rst_n)
  );

  mvpbs_reset_reg u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (port_rst_n)
  );

  // partitions
  mvpbs_hub u_hub (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_ready          (in_ready),
    .res0_data         (res0_data),
    .res0_valid        (res0_valid),
    .res0_last         (res0_last),
    .res0_up           (res0_up),
    .res0_credit       (res0_credit),
    .res1_data         (res1_data),
    .res1_valid        (res1_valid),
    .res1_last         (res1_last),
    .res1_up           (res1_up),
    .res1_credit       (res1_credit),
    .res2_data         (res2_data),
    .res2_valid        (res2_valid),
    .res2_last         (res2_last),
    .res2_up           (res2_up),
    .res2_credit       (res2_credit),
    .res3_data         (res3_data),
    .res3_valid        (res3_valid),
    .res3_last         (res3_last),
    .res3_up           (res3_up),
    .res3_credit       (res3_credit),
    .lane_wr_en        (lane_wr_en),
    .lane_wr_bank      (lane_wr_bank),
    .lane_wr_seg       (lane_wr_seg),
    .lane_wr_addr      (lane_wr_addr),
    .lane_wr_data      (lane_wr_data),
    .lane_rd_data      (lane_rd_data),
    .lane_bc_low       (lane_bc_low),
    .bc_high           (bc_high),
    .lane_bc_valid     (lane_bc_valid),
    .lane_bc_bank      (lane_bc_bank),
    .lane_bc_pass      (lane_bc_pass),
    .lane_res_data     (lane_res_data),
    .slot_valid        (slot_valid),
    .slot_body         (slot_body),
    .slot_pass         (slot_pass),
    .slot_bank         (slot_bank),
    .slot_zero         (slot_zero),
    .slot_last         (slot_last),
    .fac_en            (fac_en),
    .fac_bank          (fac_bank),
    .fac_data          (fac_data),
    .acc_begin         (acc_begin),
    .acc_begin_bank    (acc_begin_bank),
    .acc_ready         (acc_ready),
    .acc_ready_bank    (acc_ready_bank),
    .frame_error       (frame_error),
    .bank_release      (bank_release),
    .bank_release_bank (bank_release_bank),
    .ingress_waiting   (ingress_waiting),
    .enable            (enable),
    .credit_pulse      (credit_pulse),
    .credit_live       (credit_live),
    .scan_in           (scan_in[10:8]),
    .scan_out          (scan_out[10:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  mvpbs_lane u_lane0 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .lane_id   (2'd0),
    .wr_en     (lane_wr_en),
    .wr_bank   (lane_wr_bank),
    .wr_seg    (lane_wr_seg),
    .wr_addr   (lane_wr_addr),
    .wr_data   (lane_wr_data[63:0]),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (lane_rd_data[127:0]),
    .fac_en    (fac_en),
    .fac_bank  (fac_bank),
    .fac_data  (fac_data),
    .bc_data   ({bc_high, lane_bc_low[256*0 +: 256]}),
    .bc_valid  (lane_bc_valid[0]),
    .bc_bank   (lane_bc_bank[0]),
    .bc_pass   (lane_bc_pass[2*0 +: 2]),
    .res_data  (lane_res_data[RES_W*0 +: RES_W]),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  mvpbs_lane u_lane1 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .lane_id   (2'd1),
    .wr_en     (lane_wr_en),
    .wr_bank   (lane_wr_bank),
    .wr_seg    (lane_wr_seg),
    .wr_addr   (lane_wr_addr),
    .wr_data   (lane_wr_data[127:64]),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (lane_rd_data[255:128]),
    .fac_en    (fac_en),
    .fac_bank  (fac_bank),
    .fac_data  (fac_data),
    .bc_data   ({bc_high, lane_bc_low[256*1 +: 256]}),
    .bc_valid  (lane_bc_valid[1]),
    .bc_bank   (lane_bc_bank[1]),
    .bc_pass   (lane_bc_pass[2*1 +: 2]),
    .res_data  (lane_res_data[RES_W*1 +: RES_W]),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  mvpbs_lane u_lane2 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .lane_id   (2'd2),
    .wr_en     (lane_wr_en),
    .wr_bank   (lane_wr_bank),
    .wr_seg    (lane_wr_seg),
    .wr_addr   (lane_wr_addr),
    .wr_data   (lane_wr_data[191:128]),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (lane_rd_data[383:256]),
    .fac_en    (fac_en),
    .fac_bank  (fac_bank),
    .fac_data  (fac_data),
    .bc_data   ({bc_high, lane_bc_low[256*2 +: 256]}),
    .bc_valid  (lane_bc_valid[2]),
    .bc_bank   (lane_bc_bank[2]),
    .bc_pass   (lane_bc_pass[2*2 +: 2]),
    .res_data  (lane_res_data[RES_W*2 +: RES_W]),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  mvpbs_lane u_lane3 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .lane_id   (2'd3),
    .wr_en     (lane_wr_en),
    .wr_bank   (lane_wr_bank),
    .wr_seg    (lane_wr_seg),
    .wr_addr   (lane_wr_addr),
    .wr_data   (lane_wr_data[255:192]),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (lane_rd_data[511:384]),
    .fac_en    (fac_en),
    .fac_bank  (fac_bank),
    .fac_data  (fac_data),
    .bc_data   ({bc_high, lane_bc_low[256*3 +: 256]}),
    .bc_valid  (lane_bc_valid[3]),
    .bc_bank   (lane_bc_bank[3]),
    .bc_pass   (lane_bc_pass[2*3 +: 2]),
    .res_data  (lane_res_data[RES_W*3 +: RES_W]),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // core logic
  mvpbs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .acc_ready         (acc_ready),
    .acc_ready_bank    (acc_ready_bank),
    .credit_pulse      (credit_pulse),
    .credit_live       (credit_live),
    .staged_factors    (staged_factors),
    .rd_en             (rd_en),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .slot_valid        (slot_valid),
    .slot_body         (slot_body),
    .slot_pass         (slot_pass),
    .slot_bank         (slot_bank),
    .slot_zero         (slot_zero),
    .slot_last         (slot_last),
    .bank_release      (bank_release),
    .bank_release_bank (bank_release_bank),
    .fac_en            (fac_en),
    .fac_bank          (fac_bank),
    .fac_data          (fac_data),
    .acc_done          (acc_done),
    .active            (active)
  );

  mvpbs_factor_store u_factor_store (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_mode      (test_mode),
    .acc_begin      (acc_begin),
    .acc_begin_bank (acc_begin_bank),
    .table_select   (table_select),
    .staged_factors (staged_factors),
    .factor_req     (factor_req),
    .factor_write   (factor_write),
    .factor_index   (factor_index),
    .factor_wdata   (factor_wdata),
    .factor_wstrb   (factor_wstrb),
    .factor_done    (factor_done),
    .factor_rdata   (factor_rdata)
  );

  mvpbs_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_strb        (req_strb),
    .ack             (ack),
    .ack_data        (ack_data),
    .ack_error       (ack_error),
    .busy            (core_busy),
    .enable          (enable),
    .table_select    (table_select),
    .ingress_waiting (ingress_waiting),
    .active          (active),
    .acc_done        (acc_done),
    .frame_error     (frame_error),
    .factor_req      (factor_req),
    .factor_write    (factor_write),
    .factor_index    (factor_index),
    .factor_wdata    (factor_wdata),
    .factor_wstrb    (factor_wstrb),
    .factor_done     (factor_done),
    .factor_rdata    (factor_rdata)
  );

  // register port: the core's busy rises only after its second reset
  // register, so the port also sees the first one to take no transfer
  // while the core is in reset
  assign port_busy = core_busy || !partition_rst_n;

  mvpbs_axi_regs u_axi_regs (
    .clk           (axi_clk),
    .rst_n         (port_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_strb      (req_strb),
    .ack           (ack),
    .ack_data      (ack_data),
    .ack_error     (ack_error),
    .core_busy     (port_busy)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[12:11] = 2'b00;

endmodule
