// ============================================================================
// model_top.v  Top that places the block's timing model
// ============================================================================

// clk and pclk stand for the neighbours' registers and reach no pin here.
// The block takes its clocks from block_clk and block_pclk.
module giewont_cet_top (
    clk, pclk, block_clk, block_pclk, rst_n, presetn,
    s_tone_tdata, s_tone_tvalid, s_tone_tready, s_tone_tlast, s_tone_tuser,
    s_reenc_tdata, s_reenc_tvalid, s_reenc_tready, s_reenc_tlast, s_reenc_tuser,
    m_eq_tdata, m_eq_tvalid, m_eq_tready, m_eq_tlast,
    apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    scan_en, scan_in, scan_out
);

  // clocks and resets
  input          clk;
  input          pclk;
  input          block_clk;
  input          block_pclk;
  input          rst_n;
  input          presetn;

  // tones from the FFT
  input  [23:0]  s_tone_tdata;
  input          s_tone_tvalid;
  output         s_tone_tready;
  input          s_tone_tlast;
  input          s_tone_tuser;

  // re-encoded points from the decoder
  input  [39:0]  s_reenc_tdata;
  input          s_reenc_tvalid;
  output         s_reenc_tready;
  input          s_reenc_tlast;
  input          s_reenc_tuser;

  // equalizer stream
  output [151:0] m_eq_tdata;
  output         m_eq_tvalid;
  input          m_eq_tready;
  output         m_eq_tlast;

  // APB
  input  [11:0]  apb_paddr;
  input          apb_psel;
  input          apb_penable;
  input          apb_pwrite;
  input  [31:0]  apb_pwdata;
  output [31:0]  apb_prdata;
  output         apb_pready;
  output         apb_pslverr;

  // scan
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  giewont_cet u_block (
    .clk            (block_clk),
    .rst_n          (rst_n),
    .pclk           (block_pclk),
    .presetn        (presetn),
    .s_tone_tdata   (s_tone_tdata),
    .s_tone_tvalid  (s_tone_tvalid),
    .s_tone_tready  (s_tone_tready),
    .s_tone_tlast   (s_tone_tlast),
    .s_tone_tuser   (s_tone_tuser),
    .s_reenc_tdata  (s_reenc_tdata),
    .s_reenc_tvalid (s_reenc_tvalid),
    .s_reenc_tready (s_reenc_tready),
    .s_reenc_tlast  (s_reenc_tlast),
    .s_reenc_tuser  (s_reenc_tuser),
    .m_eq_tdata     (m_eq_tdata),
    .m_eq_tvalid    (m_eq_tvalid),
    .m_eq_tready    (m_eq_tready),
    .m_eq_tlast     (m_eq_tlast),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
