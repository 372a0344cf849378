// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS     = 16;
  localparam int      MAX_LENGTH = 2048;
  localparam int      MARGIN     = 128;
  localparam realtime PERIOD     = 5.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(PERIOD / 2) clk  = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Functional inputs stay quiet, since the scan multiplexers ignore them
  // while scan_en is high.
  giewont_cet dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .s_tone_tdata   ('0),
    .s_tone_tvalid  (1'b0),
    .s_tone_tready  (),
    .s_tone_tlast   (1'b0),
    .s_tone_tuser   (1'b0),
    .s_reenc_tdata  ('0),
    .s_reenc_tvalid (1'b0),
    .s_reenc_tready (),
    .s_reenc_tlast  (1'b0),
    .s_reenc_tuser  (1'b0),
    .m_eq_tdata     (),
    .m_eq_tvalid    (),
    .m_eq_tready    (1'b1),
    .m_eq_tlast     (),
    .apb_paddr      ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  int          expected [CHAINS];
  int          cycles;
  logic        pattern  [CHAINS][MAX_LENGTH + MARGIN];
  logic        observed [CHAINS][MAX_LENGTH + MARGIN];
  logic [15:0] lfsr     [CHAINS];

  initial begin
    int length;

    // Lengths from the plusargs
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length)) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length);
      end
      expected[chain] = length;
      cycles          = (length + MARGIN > cycles) ? length + MARGIN : cycles;
    end

    // Each chain gets its own 16-bit LFSR sequence, so a chain fed from
    // another one fails as well as a short one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end

    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain]        = lfsr[chain][0];
        lfsr[chain]           = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  // After the rising edge of cycle k, a chain of n registers shows the input
  // of cycle k - n + 1, inverted once for every register (QN).
  function automatic bit follows(int chain, int length, int from);
    logic invert;
    invert = logic'(length % 2);
    for (int cycle = from; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The shortest length whose shifted pattern the output follows; 0 for none.
  function automatic int measured_length(int chain);
    for (int length = 1; length <= cycles - MARGIN / 2; length++) begin
      if (follows(chain, length, length - 1)) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic judge();
    int failures;
    int length;
    failures = 0;
    $display("chain  expected  measured  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      if (length == expected[chain] && follows(chain, expected[chain], expected[chain] - 1)) begin
        $display("%5d  %8d  %8d  pass", chain, expected[chain], length);
      end else begin
        $display("%5d  %8d  %8d  FAIL", chain, expected[chain], length);
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failures, CHAINS);
    end
    $display("scan shift: all %0d chains shift over %0d cycles", CHAINS, cycles);
  endtask

endmodule
