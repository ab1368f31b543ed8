module mvpbs_sequencer
  import mvpbs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         acc_ready,
  input  logic         acc_ready_bank,
  input  logic [3:0]   credit_pulse,
  output logic         credit_live,
  input  logic [255:0] staged_factors,

  output logic         rd_en,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  output logic         slot_valid,
  output logic         slot_body,
  output logic [1:0]   slot_pass,
  output logic         slot_bank,
  output logic         slot_zero,
  output logic         slot_last,
  output logic         bank_release,
  output logic         bank_release_bank,
  output logic         fac_en,
  output logic         fac_bank,
  output logic [127:0] fac_data,
  output logic         acc_done,
  output logic         active
);

  // at two tables a pass, a body slot that reads nothing closes each pass
  localparam bit BODY_SLOT = TABLES_PER_PASS == 2;

  logic [1:0]          full;
  logic                read_bank;
  logic                bank;
  logic [1:0]          pass;
  logic [7:0]          offset;
  logic                body;
  logic [CREDIT_W-1:0] credit [4];

  logic                credit_ok;
  logic                holding;
  logic                slot_bank_next;
  logic                pass_end;
  logic                final_slot;
  logic                last_read;
  logic                issue;
  logic                take;

  // slot in hand, from the held accumulator or a full bank taken this cycle
  assign credit_ok = credit[0] != '0 && credit[1] != '0 && credit[2] != '0 && credit[3] != '0;
  assign holding = active || full[read_bank];
  assign slot_bank_next = active ? bank : read_bank;
  assign pass_end = BODY_SLOT ? body : offset == 8'(OFFSETS - 1);
  assign final_slot = pass_end && pass == 2'(PASSES - 1);
  assign last_read = !body && offset == 8'(OFFSETS - 1) && pass == 2'(PASSES - 1);
  assign issue = holding && credit_ok;
  assign take = full[read_bank] && (!active || (issue && final_slot));

  // bank hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      read_bank <= 1'b0;
      active <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (acc_ready && acc_ready_bank == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (take && read_bank == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end

      if (take) begin
        read_bank <= !read_bank;
        active <= 1'b1;
      end else if (issue && final_slot) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bank <= read_bank;
    end
  end

  // slot position, offsets 0 to 255 of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'd0;
      offset <= 8'd0;
      body <= 1'b0;
    end else if (issue) begin
      if (!body) begin
        offset <= offset + 8'd1;
      end
      if (pass_end) begin
        pass <= final_slot ? 2'd0 : pass + 2'd1;
      end
      body <= BODY_SLOT && !body && offset == 8'(OFFSETS - 1);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_live <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= '0;
      end
    end else begin
      credit_live <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (credit_pulse[k] && !issue) begin
          credit[k] <= credit[k] + 1'b1;
        end else if (!credit_pulse[k] && issue) begin
          credit[k] <= credit[k] - 1'b1;
        end
      end
    end
  end

  // issue register, edge I
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      slot_valid <= 1'b0;
      slot_body <= 1'b0;
      slot_zero <= 1'b0;
      slot_last <= 1'b0;
      bank_release <= 1'b0;
      fac_en <= 1'b0;
    end else begin
      rd_en <= issue && !body;
      slot_valid <= issue;
      slot_body <= issue && pass_end;
      slot_zero <= issue && !body && offset == 8'd0;
      slot_last <= issue && final_slot;
      bank_release <= issue && last_read;
      fac_en <= take;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= slot_bank_next;
    rd_addr <= offset;
    slot_pass <= pass;
    slot_bank <= slot_bank_next;
    bank_release_bank <= slot_bank_next;
    fac_bank <= read_bank;
    fac_data <= staged_factors[128*read_bank +: 128];
  end

  assign acc_done = slot_last;

endmodule
