// Bhujia-LZP top

module bhujia_lzp #(
  parameter int LANES = 2
) (
  input  logic [63:0]  s_byte_tdata,
  input  logic [7:0]   s_byte_tkeep,
  input  logic         s_byte_tlast,
  input  logic         s_byte_tvalid,
  output logic         s_byte_tready,
  input  logic [127:0] s_cand_data,
  input  logic         s_cand_valid,
  output logic         s_cand_ready,
  output logic [63:0]  m_seq_tdata,
  output logic [7:0]   m_seq_tkeep,
  output logic         m_seq_tlast,
  output logic         m_seq_tvalid,
  input  logic         m_seq_tready,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic [15:0]  scan_in,
  input  logic         scan_bnd_in,
  input  logic         scan_en,
  output logic [15:0]  scan_out,
  output logic         scan_bnd_out,
  input  logic         test_mode,
  input  logic         test_intest,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n
);

  logic         clk_reset_sync;
  logic         clk_released;
  logic         core_rst_n;
  logic         pclk_reset_sync;
  logic         pclk_released;
  logic         apb_rst_n;
  logic         tap_rst_n;

  logic         s_byte_tready_q;
  logic         s_cand_ready_q;
  logic         m_seq_tvalid_q;
  logic         apb_pready_q;

  logic         look_valid;
  logic [127:0] look_data;
  logic [12:0]  look_avail;
  logic         look_last;
  logic         cand_valid;
  logic [127:0] cand_data;
  logic [19:0]  head_fpos;
  logic         head_step;
  logic         jump_req;
  logic [12:0]  jump_len;
  logic         jump_done;
  logic [12:0]  jump_actual;
  logic         frame_start;
  logic [2:0]   err_bad_slot;
  logic [3:0]   byte_count;
  logic [13:0]  head_hist;
  logic         hist_below_head;
  logic [13:0]  probe_floor;
  logic [3:0]   probe_req;
  logic [31:0]  probe_row;
  logic [3:0]   probe_gnt;
  logic [511:0] probe_rdata;

  logic         lit_inc_valid;
  logic [7:0]   lit_inc_byte;
  logic         lit_inc_half;
  logic         lit_inc_ready;
  logic [1:0]   lit_half_free;
  logic [7:0]   lit_price_addr;
  logic         lit_price_rd;
  logic [7:0]   lit_price_data;
  logic [287:0] ll_code_price;
  logic [239:0] ml_price;
  logic [255:0] of_code_price;
  logic         prices_ready;
  logic         block_done;
  logic         block_done_frame;

  logic         bp_valid;
  logic [12:0]  bp_pos;
  logic [38:0]  bp_data;
  logic         bp_ready;
  logic         seg_done;
  logic [12:0]  seg_len;
  logic         seg_block_end;
  logic         seg_frame_end;
  logic         seg_start_ok;
  logic         code_inc_valid;
  logic [6:0]   code_inc_addr;
  logic         code_inc_ready;
  logic         code_hist_ready;
  logic         walk_block_done;
  logic         walk_block_frame;

  logic         err_clipped;
  logic         idle;
  logic         seq_sent;
  logic         frame_sent;
  logic [5:0]   cfg_block_segments;

  logic         bist_start_toggle;
  logic [11:0]  bist_mask;
  logic         bist_done;
  logic [11:0]  bist_fail_flags;
  logic [11:0]  bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic [11:0]  bist_fail;

  // synchronize the resets
  lzp_sync u_clk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_reset_sync)
  );

  lzp_sync u_pclk_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (pclk_reset_sync)
  );

  // Keep the outputs enabled in test mode. The logic takes its reset from the
  // synchronizer in every mode, so that no raw reset reaches a scan flop.
  assign clk_released = clk_reset_sync || test_mode;
  assign core_rst_n = clk_reset_sync;
  assign pclk_released = pclk_reset_sync || test_mode;
  assign apb_rst_n = pclk_reset_sync;

  // Reset the TAP straight from trst_n, as IEEE 1149.1 asks, so that TMS is obeyed from the first tck edge after release.
  assign tap_rst_n = trst_n;

  // gate the handshake outputs until reset is released
  assign s_byte_tready = s_byte_tready_q && clk_released;
  assign s_cand_ready = s_cand_ready_q && clk_released;
  assign m_seq_tvalid = m_seq_tvalid_q && clk_released;
  assign apb_pready = apb_pready_q && pclk_released;

  // Tie the scan outputs low until the layout stitches the chains.
  assign scan_out = 16'd0;
  assign scan_bnd_out = 1'b0;

  lzp_input u_input (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .test_intest        (test_intest),
    .s_byte_tdata       (s_byte_tdata),
    .s_byte_tkeep       (s_byte_tkeep),
    .s_byte_tlast       (s_byte_tlast),
    .s_byte_tvalid      (s_byte_tvalid),
    .s_byte_tready_q    (s_byte_tready_q),
    .s_cand_data        (s_cand_data),
    .s_cand_valid       (s_cand_valid),
    .s_cand_ready_q     (s_cand_ready_q),
    .look_valid         (look_valid),
    .look_data          (look_data),
    .look_avail         (look_avail),
    .look_last          (look_last),
    .cand_valid         (cand_valid),
    .cand_data          (cand_data),
    .head_fpos          (head_fpos),
    .head_step          (head_step),
    .jump_req           (jump_req),
    .jump_len           (jump_len),
    .jump_done          (jump_done),
    .jump_actual        (jump_actual),
    .frame_start        (frame_start),
    .err_bad_slot       (err_bad_slot),
    .byte_count         (byte_count),
    .head_hist          (head_hist),
    .hist_below_head    (hist_below_head),
    .probe_floor        (probe_floor),
    .probe_req          (probe_req),
    .probe_row          (probe_row),
    .probe_gnt          (probe_gnt),
    .probe_rdata        (probe_rdata),
    .lit_inc_valid      (lit_inc_valid),
    .lit_inc_byte       (lit_inc_byte),
    .lit_inc_half       (lit_inc_half),
    .lit_inc_ready      (lit_inc_ready),
    .lit_half_free      (lit_half_free),
    .cfg_block_segments (cfg_block_segments),
    .bist_sel           (bist_sel[5:0]),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_fail          (bist_fail[5:0])
  );

  lzp_parse #(
    .LANES (LANES)
  ) u_parse (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .look_valid         (look_valid),
    .look_data          (look_data),
    .look_avail         (look_avail),
    .look_last          (look_last),
    .cand_valid         (cand_valid),
    .cand_data          (cand_data),
    .head_fpos          (head_fpos),
    .head_step          (head_step),
    .jump_req           (jump_req),
    .jump_len           (jump_len),
    .jump_done          (jump_done),
    .jump_actual        (jump_actual),
    .frame_start        (frame_start),
    .head_hist          (head_hist),
    .hist_below_head    (hist_below_head),
    .probe_floor        (probe_floor),
    .probe_req          (probe_req),
    .probe_row          (probe_row),
    .probe_gnt          (probe_gnt),
    .probe_rdata        (probe_rdata),
    .lit_price_addr     (lit_price_addr),
    .lit_price_rd       (lit_price_rd),
    .lit_price_data     (lit_price_data),
    .ll_code_price      (ll_code_price),
    .ml_price           (ml_price),
    .of_code_price      (of_code_price),
    .prices_ready       (prices_ready),
    .block_done         (block_done),
    .block_done_frame   (block_done_frame),
    .bp_valid           (bp_valid),
    .bp_pos             (bp_pos),
    .bp_data            (bp_data),
    .bp_ready           (bp_ready),
    .seg_done           (seg_done),
    .seg_len            (seg_len),
    .seg_block_end      (seg_block_end),
    .seg_frame_end      (seg_frame_end),
    .seg_start_ok       (seg_start_ok),
    .err_clipped        (err_clipped),
    .idle               (idle),
    .cfg_block_segments (cfg_block_segments),
    .bist_sel           (bist_sel[6]),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_fail          (bist_fail[6])
  );

  lzp_price u_price (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .lit_inc_valid    (lit_inc_valid),
    .lit_inc_byte     (lit_inc_byte),
    .lit_inc_half     (lit_inc_half),
    .lit_inc_ready    (lit_inc_ready),
    .lit_half_free    (lit_half_free),
    .lit_price_addr   (lit_price_addr),
    .lit_price_rd     (lit_price_rd),
    .lit_price_data   (lit_price_data),
    .ll_code_price    (ll_code_price),
    .ml_price         (ml_price),
    .of_code_price    (of_code_price),
    .prices_ready     (prices_ready),
    .block_done       (block_done),
    .block_done_frame (block_done_frame),
    .code_inc_valid   (code_inc_valid),
    .code_inc_addr    (code_inc_addr),
    .code_inc_ready   (code_inc_ready),
    .walk_block_done  (walk_block_done),
    .walk_block_frame (walk_block_frame),
    .code_hist_ready  (code_hist_ready),
    .bist_sel         (bist_sel[9:7]),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_fail        (bist_fail[9:7])
  );

  lzp_trace u_trace (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_intest      (test_intest),
    .m_seq_tdata      (m_seq_tdata),
    .m_seq_tkeep      (m_seq_tkeep),
    .m_seq_tlast      (m_seq_tlast),
    .m_seq_tvalid_q   (m_seq_tvalid_q),
    .m_seq_tready     (m_seq_tready),
    .bp_valid         (bp_valid),
    .bp_pos           (bp_pos),
    .bp_data          (bp_data),
    .bp_ready         (bp_ready),
    .seg_done         (seg_done),
    .seg_len          (seg_len),
    .seg_block_end    (seg_block_end),
    .seg_frame_end    (seg_frame_end),
    .seg_start_ok     (seg_start_ok),
    .code_inc_valid   (code_inc_valid),
    .code_inc_addr    (code_inc_addr),
    .code_inc_ready   (code_inc_ready),
    .code_hist_ready  (code_hist_ready),
    .walk_block_done  (walk_block_done),
    .walk_block_frame (walk_block_frame),
    .seq_sent         (seq_sent),
    .frame_sent       (frame_sent),
    .bist_sel         (bist_sel[11:10]),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_fail        (bist_fail[11:10])
  );

  lzp_apb u_apb (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .test_intest        (test_intest),
    .crossing_rst_n     (pclk_reset_sync),
    .core_crossing_rst_n (clk_reset_sync),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready_q       (apb_pready_q),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .idle               (idle),
    .byte_count         (byte_count),
    .seq_sent           (seq_sent),
    .frame_sent         (frame_sent),
    .bad_slots          (err_bad_slot),
    .clipped            (err_clipped),
    .cfg_block_segments (cfg_block_segments)
  );

  lzp_tap u_tap (
    .tck               (tck),
    .trst_n            (tap_rst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_mask         (bist_mask),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail_flags)
  );

  lzp_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tap_rst_n    (tap_rst_n),
    .start_toggle (bist_start_toggle),
    .mask         (bist_mask),
    .idle         (idle),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail),
    .done         (bist_done),
    .fail         (bist_fail_flags)
  );

  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_bnd_in};

endmodule
