module mvpbs_axi_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_data,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_data,
  input  logic        ack_error,
  input  logic        core_busy
);

  logic write_accept;
  logic read_accept;
  logic response_error;
  logic idle;
  logic take_write;
  logic take_read;
  logic accepted;
  logic finished;

  // ack and core_busy come from clk registers and are read here as timed
  // paths, since both clocks are synchronous
  assign idle = !write_accept && !read_accept && !req && !s_axi_bvalid && !s_axi_rvalid && !ack && !core_busy;
  assign take_write = idle && s_axi_awvalid && s_axi_wvalid;
  assign take_read = idle && s_axi_arvalid && !take_write;
  // a request starts only on a handshake, since a master in reset drops
  // its valid bits while ready is still high
  assign accepted = (write_accept && s_axi_awvalid && s_axi_wvalid) || (read_accept && s_axi_arvalid);
  assign finished = req && ack;

  // handshake and channel control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      req <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      write_accept <= take_write;
      read_accept <= take_read;

      if (accepted) begin
        req <= 1'b1;
      end else if (finished) begin
        req <= 1'b0;
      end

      if (finished && req_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (finished && !req_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (finished) begin
        response_error <= ack_error;
      end
    end
  end

  // request fields, held with req
  always_ff @(posedge clk) begin
    if (accepted) begin
      req_write <= write_accept;
      req_addr <= write_accept ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      req_data <= s_axi_wdata;
      req_strb <= s_axi_wstrb;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (finished) begin
      s_axi_rdata <= ack_data;
    end
  end

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

endmodule
