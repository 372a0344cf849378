// ============================================================================
// giewont_cet.sv  Giewont-CET channel tracker top level
// ============================================================================

module giewont_cet
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [23:0]  s_tone_tdata,
  input  logic         s_tone_tvalid,
  output logic         s_tone_tready,
  input  logic         s_tone_tlast,
  input  logic         s_tone_tuser,

  input  logic [39:0]  s_reenc_tdata,
  input  logic         s_reenc_tvalid,
  output logic         s_reenc_tready,
  input  logic         s_reenc_tlast,
  input  logic         s_reenc_tuser,

  output logic [151:0] m_eq_tdata,
  output logic         m_eq_tvalid,
  input  logic         m_eq_tready,
  output logic         m_eq_tlast,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Four lanes move a tone-antenna a cycle, two lanes one every two cycles
  if (LANES != 2 && LANES != 4) begin : lanes_unsupported
    $error("giewont_cet: LANES must be 2 or 4");
  end

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset and hold
  // ==========================================================================

  logic rst;
  logic accept_enable;
  logic hold_lanes;
  logic hold_chan;
  logic hold_tone;
  logic hold_io;
  logic hold_long;
  logic eq_stall;
  logic point_need;
  logic point_empty;

  hold_ctrl u_hold_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .eq_stall      (eq_stall),
    .point_need    (point_need),
    .point_empty   (point_empty),
    .rst           (rst),
    .accept_enable (accept_enable),
    .hold_lanes    (hold_lanes),
    .hold_chan     (hold_chan),
    .hold_tone     (hold_tone),
    .hold_io       (hold_io),
    .hold_long     (hold_long)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  packet_config_t         staged_config;
  packet_config_t         packet_config;
  logic                   config_stage;
  logic                   latch;
  logic [STATUS_BITS-1:0] status_set;
  logic [7:0]             lambda;
  logic [3:0]             doppler_index;
  logic                   symbol_done;
  logic                   update_done;
  logic                   update_dropped;
  logic                   ecc_corrected;
  logic [1:0]             ecc_mode;
  logic [5:0]             ecc_bit0;
  logic [5:0]             ecc_bit1;
  logic                   ecc_applied;

  apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst            (rst),
    .latch          (config_stage),
    .packet_config  (staged_config),
    .status_set     (status_set),
    .lambda         (lambda),
    .doppler_index  (doppler_index),
    .symbol_done    (symbol_done),
    .update_done    (update_done),
    .update_dropped (update_dropped),
    .ecc_corrected  (ecc_corrected),
    .ecc_mode       (ecc_mode),
    .ecc_bit0       (ecc_bit0),
    .ecc_bit1       (ecc_bit1),
    .ecc_applied    (ecc_applied)
  );

  // Configuration in force: the shadow takes the register map when a
  // packet's first beat is accepted, and the packet takes the shadow when
  // its preamble's despread starts, after every pass of the previous packet.
  always_ff @(posedge clk) begin
    if (rst || latch) begin
      packet_config <= staged_config;
    end
  end

  // Packet sizes
  logic [2:0] ltf_count;
  logic [2:0] stream_count;
  logic [8:0] omega;

  always_comb begin
    case (packet_config.nltf)
      2'd0:    ltf_count = 3'd1;
      2'd1:    ltf_count = 3'd2;
      default: ltf_count = 3'd4;
    endcase
    stream_count = 3'(packet_config.nss_minus1) + 3'd1;
    if (ltf_count < stream_count) begin
      stream_count = ltf_count;
    end
  end

  assign omega = 9'd256 - 9'(lambda);

  // ==========================================================================
  // Tone input
  // ==========================================================================

  logic        data_start_ok;
  logic        group_start_ok;
  logic        group_waiting;
  logic        group_go;
  logic        group_preamble;
  logic        symbol_cut;
  logic        fetch_valid;
  logic [9:0]  fetch_bin;
  logic        fetch_negate;
  logic        fetch_last;
  logic        fetch_ready;
  logic        pilot_flush;
  logic        beat_valid;
  logic [23:0] beat_tone;
  logic [9:0]  beat_bin;
  logic        beat_antenna;
  logic        beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  beat_ltf_index;
  logic        beat_ltf_last;
  logic        beat_preamble;
  logic        tone_frame;
  logic        tone_cut;

  tone_in u_tone_in (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold_tone),
    .accept_enable  (accept_enable),
    .s_tone_tdata   (s_tone_tdata),
    .s_tone_tvalid  (s_tone_tvalid),
    .s_tone_tready  (s_tone_tready),
    .s_tone_tlast   (s_tone_tlast),
    .s_tone_tuser   (s_tone_tuser),
    .packet_config  (packet_config),
    .data_start_ok  (data_start_ok),
    .group_start_ok (group_start_ok),
    .group_waiting  (group_waiting),
    .group_go       (group_go),
    .group_preamble (group_preamble),
    .symbol_cut     (symbol_cut),
    .config_stage   (config_stage),
    .fetch_valid    (fetch_valid),
    .fetch_bin      (fetch_bin),
    .fetch_negate   (fetch_negate),
    .fetch_last     (fetch_last),
    .fetch_ready    (fetch_ready),
    .pilot_flush    (pilot_flush),
    .beat_valid     (beat_valid),
    .beat_tone      (beat_tone),
    .beat_bin       (beat_bin),
    .beat_antenna   (beat_antenna),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_ltf_index (beat_ltf_index),
    .beat_ltf_last  (beat_ltf_last),
    .beat_preamble  (beat_preamble),
    .tone_frame     (tone_frame),
    .tone_cut       (tone_cut)
  );

  assign latch = group_go && group_preamble;

  // ==========================================================================
  // Re-encoded point input
  // ==========================================================================

  logic                    point_valid;
  logic                    point_take;
  logic                    point_first;
  logic                    drop_valid;
  logic [1:0]              drop_count;
  logic                    drop_first;
  logic [10:0]             data_bins;
  logic                    load_phase;
  logic [LANES-1:0][5:0]   level_i;
  logic [LANES-1:0][5:0]   level_q;
  logic                    reenc_frame;

  reenc_in #(
    .LANES (LANES)
  ) u_reenc_in (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold_io),
    .accept_enable  (accept_enable),
    .s_reenc_tdata  (s_reenc_tdata),
    .s_reenc_tvalid (s_reenc_tvalid),
    .s_reenc_tready (s_reenc_tready),
    .s_reenc_tlast  (s_reenc_tlast),
    .s_reenc_tuser  (s_reenc_tuser),
    .packet_config  (packet_config),
    .data_bins      (data_bins),
    .take           (point_take),
    .take_first     (point_first),
    .drop_valid     (drop_valid),
    .drop_count     (drop_count),
    .drop_first     (drop_first),
    .load_phase     (load_phase),
    .point_valid    (point_valid),
    .point_empty    (point_empty),
    .level_i        (level_i),
    .level_q        (level_q),
    .reenc_frame    (reenc_frame)
  );

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  logic [1:0]  arrival_buffer;
  logic [7:0]  arrival_tag;
  logic        solve_start;
  logic        solve_flush;
  logic        solve_done;
  logic        solve_zero;
  logic [31:0] gain0;
  logic [31:0] gain1;
  logic        o_tone_valid;
  logic [1:0]  o_tone_buffer;
  logic [10:0] o_tone_address;
  logic [7:0]  o_tone_tag;
  logic        o_bank_valid;
  logic [9:0]  o_bank_bin;
  logic        o_select_high;
  logic [31:0] o_gain;
  logic        out_valid;
  logic        out_last;
  logic        u_tone_valid;
  logic [1:0]  u_tone_buffer;
  logic [10:0] u_tone_address;
  logic [7:0]  u_tone_tag;
  logic        u_bank_valid;
  logic [9:0]  u_bank_bin;
  logic        u_write_valid;
  logic [9:0]  u_write_bin;
  logic [31:0] u_gain;
  logic        lane_run;
  logic        lane_phase;
  logic        sum_phase;
  logic        pilot_zero;
  logic        drop_status;

  pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold_io),
    .packet_config  (packet_config),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .group_waiting  (group_waiting),
    .group_go       (group_go),
    .group_preamble (group_preamble),
    .symbol_cut     (symbol_cut),
    .data_start_ok  (data_start_ok),
    .group_start_ok (group_start_ok),
    .arrival_buffer (arrival_buffer),
    .arrival_tag    (arrival_tag),
    .solve_start    (solve_start),
    .solve_flush    (solve_flush),
    .solve_done     (solve_done),
    .solve_zero     (solve_zero),
    .gain0          (gain0),
    .gain1          (gain1),
    .o_tone_valid   (o_tone_valid),
    .o_tone_buffer  (o_tone_buffer),
    .o_tone_address (o_tone_address),
    .o_tone_tag     (o_tone_tag),
    .o_bank_valid   (o_bank_valid),
    .o_bank_bin     (o_bank_bin),
    .o_select_high  (o_select_high),
    .o_gain         (o_gain),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .u_tone_valid   (u_tone_valid),
    .u_tone_buffer  (u_tone_buffer),
    .u_tone_address (u_tone_address),
    .u_tone_tag     (u_tone_tag),
    .u_bank_valid   (u_bank_valid),
    .u_bank_bin     (u_bank_bin),
    .u_write_valid  (u_write_valid),
    .u_write_bin    (u_write_bin),
    .u_gain         (u_gain),
    .lane_run       (lane_run),
    .load_phase     (load_phase),
    .lane_phase     (lane_phase),
    .sum_phase      (sum_phase),
    .point_valid    (point_valid),
    .point_take     (point_take),
    .point_first    (point_first),
    .point_need     (point_need),
    .drop_valid     (drop_valid),
    .drop_count     (drop_count),
    .drop_first     (drop_first),
    .data_bins      (data_bins),
    .pilot_zero     (pilot_zero),
    .update_done    (update_done),
    .update_dropped (update_dropped),
    .drop_status    (drop_status)
  );

  // ==========================================================================
  // Tone buffers
  // ==========================================================================

  logic [23:0]       o_tone;
  logic [23:0]       u_tone;
  logic              ecc_single;
  logic              ecc_double;
  logic              tag_error;
  logic [2:0]        buffer_ce;
  logic [2:0]        buffer_we;
  logic [2:0][10:0]  buffer_address;
  logic [38:0]       buffer_wdata;
  logic [2:0][38:0]  buffer_rdata;

  tone_store u_tone_store (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold_tone),
    .write_valid    (beat_valid && beat_data),
    .write_buffer   (arrival_buffer),
    .write_address  ({beat_bin, beat_antenna}),
    .write_tone     (beat_tone),
    .write_tag      (arrival_tag),
    .ecc_mode       (ecc_mode),
    .ecc_bit0       (ecc_bit0),
    .ecc_bit1       (ecc_bit1),
    .ecc_applied    (ecc_applied),
    .o_read_valid   (o_tone_valid),
    .o_read_buffer  (o_tone_buffer),
    .o_read_address (o_tone_address),
    .o_read_tag     (o_tone_tag),
    .o_tone         (o_tone),
    .u_read_valid   (u_tone_valid),
    .u_read_buffer  (u_tone_buffer),
    .u_read_address (u_tone_address),
    .u_read_tag     (u_tone_tag),
    .u_tone         (u_tone),
    .ecc_single     (ecc_single),
    .ecc_double     (ecc_double),
    .tag_error      (tag_error),
    .ecc_corrected  (ecc_corrected),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_address (buffer_address),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata)
  );

  tone_buf_ram u_tone_buf0 (
    .clk   (clk),
    .hold  (hold_tone),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_address[0]),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata[0])
  );

  tone_buf_ram u_tone_buf1 (
    .clk   (clk),
    .hold  (hold_tone),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_address[1]),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata[1])
  );

  tone_buf_ram u_tone_buf2 (
    .clk   (clk),
    .hold  (hold_tone),
    .ce    (buffer_ce[2]),
    .we    (buffer_we[2]),
    .addr  (buffer_address[2]),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata[2])
  );

  // ==========================================================================
  // Channel banks, despread, Doppler and pilots
  // ==========================================================================

  logic                     acc_valid;
  logic                     acc_antenna;
  logic                     acc_negate;
  logic [23:0]              acc_tone;
  logic [127:0]             acc_channel;
  logic [1:0]               despread_symbol;
  logic [23:0]              despread_tone;
  logic [127:0]             despread_partial;
  logic [127:0]             despread_result;
  logic                     group_start;
  logic                     doppler_preamble;
  logic                     grid_valid;
  logic [255:0]             grid_new;
  logic [255:0]             grid_old;
  logic                     group_end;
  logic                     doppler_done;
  logic                     doppler_zero;
  logic [127:0]             o_channel;
  logic [LANES-1:0][31:0]   u_channel;
  logic [LANES-1:0][31:0]   channel_new;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [3:0][7:0]          bank_address;
  logic [255:0]             bank_wdata;
  logic [3:0][255:0]        bank_rdata;
  logic                     grid_ce;
  logic                     grid_we;
  logic [5:0]               grid_address;
  logic [255:0]             grid_rdata;

  chan_store #(
    .LANES (LANES)
  ) u_chan_store (
    .clk              (clk),
    .rst              (rst),
    .hold             (hold_chan),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_bin         (beat_bin),
    .beat_antenna     (beat_antenna),
    .beat_tone        (beat_tone),
    .beat_ltf_index   (beat_ltf_index),
    .beat_ltf_last    (beat_ltf_last),
    .beat_preamble    (beat_preamble),
    .fetch_valid      (fetch_valid),
    .fetch_bin        (fetch_bin),
    .fetch_negate     (fetch_negate),
    .fetch_last       (fetch_last),
    .fetch_ready      (fetch_ready),
    .pilot_flush      (pilot_flush),
    .acc_valid        (acc_valid),
    .acc_antenna      (acc_antenna),
    .acc_negate       (acc_negate),
    .acc_tone         (acc_tone),
    .acc_channel      (acc_channel),
    .solve_start      (solve_start),
    .solve_flush      (solve_flush),
    .despread_symbol  (despread_symbol),
    .despread_tone    (despread_tone),
    .despread_partial (despread_partial),
    .despread_result  (despread_result),
    .group_start      (group_start),
    .group_preamble   (doppler_preamble),
    .grid_valid       (grid_valid),
    .grid_new         (grid_new),
    .grid_old         (grid_old),
    .group_end        (group_end),
    .o_read_valid     (o_bank_valid),
    .o_read_bin       (o_bank_bin),
    .o_select_high    (o_select_high),
    .o_channel        (o_channel),
    .u_read_valid     (u_bank_valid),
    .u_read_bin       (u_bank_bin),
    .u_channel        (u_channel),
    .channel_new      (channel_new),
    .u_write_valid    (u_write_valid),
    .u_write_bin      (u_write_bin),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_address     (bank_address),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .grid_ce          (grid_ce),
    .grid_we          (grid_we),
    .grid_address     (grid_address),
    .grid_rdata       (grid_rdata)
  );

  chan_bank_ram u_chan_bank0 (
    .clk   (clk),
    .hold  (hold_chan),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  chan_bank_ram u_chan_bank1 (
    .clk   (clk),
    .hold  (hold_chan),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  chan_bank_ram u_chan_bank2 (
    .clk   (clk),
    .hold  (hold_chan),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  chan_bank_ram u_chan_bank3 (
    .clk   (clk),
    .hold  (hold_chan),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  grid_ram u_grid_mem (
    .clk   (clk),
    .hold  (hold_chan),
    .ce    (grid_ce),
    .we    (grid_we),
    .addr  (grid_address),
    .wdata (bank_wdata),
    .rdata (grid_rdata)
  );

  ltf_despread u_ltf_despread (
    .clk     (clk),
    .hold    (hold_chan),
    .symbol  (despread_symbol),
    .nltf    (packet_config.nltf),
    .streams (stream_count),
    .tone    (despread_tone),
    .partial (despread_partial),
    .result  (despread_result)
  );

  doppler u_doppler (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_chan),
    .group_start (group_start),
    .preamble    (doppler_preamble),
    .grid_valid  (grid_valid),
    .grid_new    (grid_new),
    .grid_old    (grid_old),
    .group_end   (group_end),
    .ff_init     (packet_config.ff_init),
    .ff_table    (packet_config.ff_table),
    .lambda      (lambda),
    .index       (doppler_index),
    .done        (doppler_done),
    .zero_energy (doppler_zero)
  );

  pilot_solve u_pilot_solve (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_chan),
    .acc_valid   (acc_valid),
    .acc_antenna (acc_antenna),
    .acc_negate  (acc_negate),
    .acc_tone    (acc_tone),
    .acc_channel (acc_channel),
    .solve_start (solve_start),
    .done        (solve_done),
    .gain0       (gain0),
    .gain1       (gain1),
    .zero_energy (solve_zero)
  );

  // ==========================================================================
  // Correction and stream lanes
  // ==========================================================================

  logic [23:0]               o_corrected;
  logic [23:0]               u_corrected;
  logic [LANES-1:0][33:0]    product_i;
  logic [LANES-1:0][33:0]    product_q;
  logic [31:0]               lane_error;

  tone_correct u_correct_out (
    .clk       (clk),
    .hold      (hold_io),
    .tone      (o_tone),
    .gain      (o_gain),
    .corrected (o_corrected)
  );

  tone_correct u_correct_update (
    .clk       (clk),
    .hold      (hold_lanes),
    .tone      (u_tone),
    .gain      (u_gain),
    .corrected (u_corrected)
  );

  // Lane i serves stream i in the first phase and stream STREAMS - LANES + i
  // in the second; with four lanes both are stream i.
  for (genvar i = 0; i < LANES; i++) begin : lanes
    stream_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .hold        (hold_lanes),
      .run         (lane_run),
      .scan_en     (scan_en),
      .modulation  ({packet_config.modulation[STREAMS - LANES + i], packet_config.modulation[i]}),
      .shift       ({packet_config.shift[STREAMS - LANES + i], packet_config.shift[i]}),
      .omega       (omega),
      .phase       (lane_phase),
      .channel     (u_channel[i]),
      .level_i     (level_i[i]),
      .level_q     (level_q[i]),
      .product_i   (product_i[i]),
      .product_q   (product_q[i]),
      .error       (lane_error),
      .channel_new (channel_new[i])
    );
  end

  lane_sum #(
    .LANES (LANES)
  ) u_lane_sum (
    .clk       (clk),
    .hold      (hold_lanes),
    .phase     (sum_phase),
    .product_i (product_i),
    .product_q (product_q),
    .corrected (u_corrected),
    .error     (lane_error)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  out_stage u_out_stage (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_io),
    .beat_valid  (out_valid),
    .beat_last   (out_last),
    .corrected   (o_corrected),
    .channel     (o_channel),
    .m_eq_tdata  (m_eq_tdata),
    .m_eq_tvalid (m_eq_tvalid),
    .m_eq_tready (m_eq_tready),
    .m_eq_tlast  (m_eq_tlast),
    .eq_stall    (eq_stall),
    .symbol_done (symbol_done)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    status_set                        = '0;
    status_set[STATUS_PILOT_ZERO]     = pilot_zero;
    status_set[STATUS_GRID_ZERO]      = doppler_done && doppler_zero;
    status_set[STATUS_ECC_SINGLE]     = ecc_single;
    status_set[STATUS_ECC_DOUBLE]     = ecc_double;
    status_set[STATUS_TAG_ERROR]      = tag_error;
    status_set[STATUS_TONE_FRAME]     = tone_frame;
    status_set[STATUS_TONE_CUT]       = tone_cut;
    status_set[STATUS_REENC_FRAME]    = reenc_frame;
    status_set[STATUS_UPDATE_DROPPED] = drop_status;
    status_set[STATUS_HOLD_LONG]      = hold_long;
  end

endmodule
