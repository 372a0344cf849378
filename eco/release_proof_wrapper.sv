// ============================================================================
// release_proof_wrapper.sv  ECO 1 units for the proof against release 1.1
// ============================================================================

// Both designs are read with this file, and each module is proved equal at
// its ports from reset, so that ECO 1 differs from release 1.1 only in the
// gain words and in the gain registers behind them.
//
// The register block sends every address whose word index (paddr[6:2]) is 13
// or 14 to word 15, which neither design decodes. This covers words 13 and
// 14 and also their unmapped aliases (45, 46 and so on), which answer with an
// error in both designs but would still load index 13 or 14 into the held
// request. The proof lets the two clocks tick in any order, and a request
// level left in the core's synchronizer by an APB reset could then start a
// read of that index. The new gain inputs are free ports that release 1.1
// leaves unconnected.
//
// The solver block joins pilot_solve and pass_seq as the top level does, with
// the two holds as independent inputs. The gains reset to unity in ECO 1 and
// have no reset in release 1.1, and ECO 1 does not load them for a flush
// solve, so the gains of the two designs are equal whenever a finished solve
// is pending and is not a flush, which is the only case in which pass_seq
// reads them. The proof that runs in sign-off finds that relation itself;
// the earlier proof was given it in a relation file (Implementation tools,
// section 3).

// ============================================================================
// Register block
// ============================================================================

module release_proof_registers
  import giewont_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   latch,
  output packet_config_t         packet_config,
  input  logic [STATUS_BITS-1:0] status_set,
  input  logic [7:0]             lambda,
  input  logic [3:0]             doppler_index,
  input  logic                   symbol_done,
  input  logic                   update_done,
  input  logic                   update_dropped,
  input  logic                   ecc_corrected,
  output logic [1:0]             ecc_mode,
  output logic [5:0]             ecc_bit0,
  output logic [5:0]             ecc_bit1,
  input  logic                   ecc_applied,

  // ECO 1 only
  input  logic [31:0]            gain0,
  input  logic [31:0]            gain1
);

  // --------------------------------------------------------------------------
  // Gain words to word 15
  // --------------------------------------------------------------------------

  localparam logic [4:0] INDEX_GAIN0   = 5'd13;
  localparam logic [4:0] INDEX_GAIN1   = 5'd14;
  localparam logic [9:0] WORD_UNMAPPED = 10'd15;

  logic [11:0] paddr;

  always_comb begin
    paddr = apb_paddr;
    if (apb_paddr[6:2] == INDEX_GAIN0 || apb_paddr[6:2] == INDEX_GAIN1) begin
      paddr[11:2] = WORD_UNMAPPED;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Release 1.1 has no gain ports, so .* joins them in ECO 1 alone
  apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst            (rst),
    .latch          (latch),
    .packet_config  (packet_config),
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
    .ecc_applied    (ecc_applied),
    .*
  );

endmodule

// ============================================================================
// Solver block
// ============================================================================

module release_proof_solver
  import giewont_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   hold_chan,
  input  logic                   acc_valid,
  input  logic                   acc_antenna,
  input  logic                   acc_negate,
  input  logic [23:0]            acc_tone,
  input  logic [127:0]           acc_channel,
  input  logic                   solve_start,
  input  logic                   solve_flush,
  output logic                   solve_done,
  output logic                   solve_zero,

  input  logic                   hold_io,
  input  packet_config_t         packet_config,
  input  logic                   beat_valid,
  input  logic                   beat_data,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   group_waiting,
  input  logic                   group_go,
  input  logic                   group_preamble,
  input  logic                   symbol_cut,
  output logic                   data_start_ok,
  output logic                   group_start_ok,
  output logic [1:0]             arrival_buffer,
  output logic [7:0]             arrival_tag,
  output logic                   o_tone_valid,
  output logic [1:0]             o_tone_buffer,
  output logic [10:0]            o_tone_address,
  output logic [7:0]             o_tone_tag,
  output logic                   o_bank_valid,
  output logic [9:0]             o_bank_bin,
  output logic                   o_select_high,
  output logic [31:0]            o_gain,
  output logic                   out_valid,
  output logic                   out_last,
  output logic                   u_tone_valid,
  output logic [1:0]             u_tone_buffer,
  output logic [10:0]            u_tone_address,
  output logic [7:0]             u_tone_tag,
  output logic                   u_bank_valid,
  output logic [9:0]             u_bank_bin,
  output logic                   u_write_valid,
  output logic [9:0]             u_write_bin,
  output logic [31:0]            u_gain,
  output logic                   lane_run,
  output logic                   load_phase,
  output logic                   lane_phase,
  output logic                   sum_phase,
  input  logic                   point_valid,
  output logic                   point_take,
  output logic                   point_first,
  output logic                   point_need,
  output logic                   drop_valid,
  output logic [1:0]             drop_count,
  output logic                   drop_first,
  output logic [10:0]            data_bins,
  output logic                   pilot_zero,
  output logic                   update_done,
  output logic                   update_dropped,
  output logic                   drop_status
);

  logic [31:0] gain0;
  logic [31:0] gain1;

  // ECO 1 only, joined through .* and left unused by release 1.1
  logic        solve_flushing;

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
    .zero_energy (solve_zero),
    .*
  );

  pass_seq u_pass_seq (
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
    .drop_status    (drop_status),
    .*
  );

endmodule
