module chan_est (
  input  logic               clk,
  input  logic               rst_n,

  // write stream from the slot writer
  input  logic               wr_valid,
  input  logic [23:0]        wr_re,
  input  logic [2:0]         wr_class,
  input  logic [9:0]         wr_k,
  input  logic [3:0]         wr_symbol,
  input  logic               wr_parity,
  input  logic [1:0]         wr_dmrs_index,
  input  logic [30:0]        wr_dmrs_state,
  input  logic               wr_slot_start,
  input  logic               wr_comb,
  input  logic               wr_dmrs_boost,
  input  logic [13:0]        wr_dmrs_mask,
  input  logic               wr_slot_abort,

  output logic               est_done,
  output logic               est_parity,

  // estimate port to the symbol reader
  input  logic               sym_start,
  input  logic               sym_parity,
  input  logic [3:0]         sym_index,
  output logic               sym_ready,
  output logic               sym_is_dmrs,
  output logic [15:0]        sym_phi,

  input  logic               h_req,
  input  logic [9:0]         h_k,
  input  logic               h_nearest,
  output logic               h_valid,
  output logic signed [17:0] h_re,
  output logic signed [17:0] h_im,

  input  logic [8:0]         ref_m,
  output logic [1:0]         ref_bits,

  input  logic [1:0]         parity_in_use
);

  // even cycles read the store for interpolation, odd ones for the DM-RS phase correlation
  logic tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tick <= 1'b0;
    else        tick <= !tick;
  end

  logic [3:0]  store_we;
  logic [8:0]  store_waddr;
  logic [35:0] store_wdata;
  logic [8:0]  bank_raddr [4];
  logic [35:0] store_rdata [4];
  logic        corr_rd_en_next;
  logic [8:0]  corr_rd_addr_next;

  logic        ref_we;
  logic        ref_parity;
  logic [7:0]  ref_group;
  logic [3:0]  ref_wdata;

  logic [13:0] slot_mask [2];
  logic        slot_comb [2];
  logic [15:0] slot_phi [2][4];
  logic        info_we;
  logic        info_parity;

  est_write u_write (
    .clk, .rst_n,
    .wr_valid, .wr_re, .wr_class, .wr_k, .wr_parity, .wr_dmrs_index, .wr_dmrs_state,
    .wr_slot_start, .wr_comb, .wr_dmrs_boost, .wr_dmrs_mask, .wr_slot_abort,
    .store_we, .store_waddr, .store_wdata,
    .ref_we, .ref_parity, .ref_group, .ref_wdata,
    .tick, .corr_rd_en_next, .corr_rd_addr_next, .corr_rd_data(store_rdata[0]),
    .slot_mask, .slot_comb, .slot_phi, .info_we, .info_parity,
    .est_done, .est_parity);

  // estimate store, one EBR per DM-RS index holding both parities; an odd cycle reads the
  // address of the even cycle before again, except where bank 0 serves the correlation
  for (genvar d = 0; d < 4; d++) begin : g_bank
    est_bank u_bank (
      .clk,
      .we(store_we[d]), .waddr(store_waddr), .wdata(store_wdata),
      .raddr(bank_raddr[d]), .rdata(store_rdata[d]));
  end

  est_read u_read (
    .clk, .rst_n, .tick,
    .slot_mask, .slot_comb, .slot_phi,
    .sym_start, .sym_parity, .sym_index, .sym_ready, .sym_is_dmrs, .sym_phi,
    .h_req, .h_k, .h_nearest, .h_valid, .h_re, .h_im,
    .corr_rd_en_next, .corr_rd_addr_next, .bank_raddr, .store_rdata,
    .ref_we, .ref_parity, .ref_group, .ref_wdata, .ref_m, .ref_bits);

`ifndef SYNTHESIS
  logic phi_we_any;
  logic phi_parity;

  assign phi_we_any = u_write.phi_we;
  assign phi_parity = u_write.job_tag.parity;

  // bank addresses against the reads that each cycle makes, where the read data is used
  logic [8:0] model_held;
  logic       model_issued;

  always_ff @(posedge clk) begin
    if (!tick) model_held <= u_read.issue_raddr;
    model_issued <= !tick && u_read.queue_pop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      for (int d = 0; d < 4; d++) begin
        if (d == 0 && u_write.queue_pop)
          assert (bank_raddr[d] == u_write.corr_rd_addr)
            else $error("bank 0 correlation address %0d, expected %0d", bank_raddr[d], u_write.corr_rd_addr);
        else if (!tick && u_read.queue_pop)
          assert (bank_raddr[d] == u_read.issue_raddr)
            else $error("bank %0d address %0d, expected %0d", d, bank_raddr[d], u_read.issue_raddr);
        else if (tick && model_issued)
          assert (bank_raddr[d] == model_held)
            else $error("bank %0d repeated address %0d, expected %0d", d, bank_raddr[d], model_held);
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(store_we != '0 && parity_in_use[store_waddr[8]]))
      else $error("estimate write to parity %0d, which the reader still uses", store_waddr[8]);
    assert (!(ref_we && parity_in_use[ref_parity]))
      else $error("reference write to parity %0d, which the reader still uses", ref_parity);
    assert (!(info_we && parity_in_use[info_parity]))
      else $error("slot information write to parity %0d, which the reader still uses", info_parity);
    assert (!(phi_we_any && parity_in_use[phi_parity]))
      else $error("DM-RS phase write to parity %0d, which the reader still uses", phi_parity);
    assert (!(wr_valid && wr_class == 3'd2 && !wr_dmrs_mask[wr_symbol]))
      else $error("DM-RS RE on symbol %0d outside the DM-RS mask", wr_symbol);
  end
`endif

endmodule
