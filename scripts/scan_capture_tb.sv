// ============================================================================
// scan_capture_tb.sv  One capture cycle between scan loads of the netlist
// ============================================================================

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS      = 16;
  localparam int      MAX_LENGTH  = 2048;
  localparam int      MAX_SOURCES = 6;
  localparam int      MAX_CHOSEN  = 16384;
  localparam int      ROUNDS      = 32;
  localparam int      SHOWN       = 20;
  localparam realtime PERIOD      = 5.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(PERIOD / 2) clk  = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Functional inputs hold the values that the register set was traced
  // with, given as plusargs and low where none is given.
  logic        rst_n;
  logic        presetn;
  logic [23:0] s_tone_tdata;
  logic        s_tone_tvalid;
  logic        s_tone_tlast;
  logic        s_tone_tuser;
  logic [39:0] s_reenc_tdata;
  logic        s_reenc_tvalid;
  logic        s_reenc_tlast;
  logic        s_reenc_tuser;
  logic        m_eq_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;

  initial begin
    rst_n          = port_value("rst_n");
    presetn        = port_value("presetn");
    s_tone_tdata   = port_value("s_tone_tdata");
    s_tone_tvalid  = port_value("s_tone_tvalid");
    s_tone_tlast   = port_value("s_tone_tlast");
    s_tone_tuser   = port_value("s_tone_tuser");
    s_reenc_tdata  = port_value("s_reenc_tdata");
    s_reenc_tvalid = port_value("s_reenc_tvalid");
    s_reenc_tlast  = port_value("s_reenc_tlast");
    s_reenc_tuser  = port_value("s_reenc_tuser");
    m_eq_tready    = port_value("m_eq_tready");
    apb_paddr      = port_value("apb_paddr");
    apb_psel       = port_value("apb_psel");
    apb_penable    = port_value("apb_penable");
    apb_pwrite     = port_value("apb_pwrite");
    apb_pwdata     = port_value("apb_pwdata");
  end

  function automatic logic [63:0] port_value(string name);
    logic [63:0] value;
    if (!$value$plusargs({name, "=%h"}, value)) begin
      value = '0;
    end
    return value;
  endfunction

  giewont_cet dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_tone_tdata   (s_tone_tdata),
    .s_tone_tvalid  (s_tone_tvalid),
    .s_tone_tready  (),
    .s_tone_tlast   (s_tone_tlast),
    .s_tone_tuser   (s_tone_tuser),
    .s_reenc_tdata  (s_reenc_tdata),
    .s_reenc_tvalid (s_reenc_tvalid),
    .s_reenc_tready (),
    .s_reenc_tlast  (s_reenc_tlast),
    .s_reenc_tuser  (s_reenc_tuser),
    .m_eq_tdata     (),
    .m_eq_tvalid    (),
    .m_eq_tready    (m_eq_tready),
    .m_eq_tlast     (),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Register set
  // ==========================================================================

  typedef struct {
    int          chain;
    int          index;
    int          count;
    int          source_chain [MAX_SOURCES];
    int          source_index [MAX_SOURCES];
    logic [63:0] truth;
    string       name;
  } chosen_t;

  chosen_t chosen [MAX_CHOSEN];
  int      chosen_count;
  int      length [CHAINS];
  int      cycles;

  task automatic read_set();
    string   path;
    int      file;
    int      fields;
    chosen_t entry;

    if (!$value$plusargs("capture_set=%s", path)) begin
      $fatal(1, "no +capture_set given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    chosen_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %s\n",
                       entry.chain, entry.index, entry.count,
                       entry.source_chain[0], entry.source_index[0],
                       entry.source_chain[1], entry.source_index[1],
                       entry.source_chain[2], entry.source_index[2],
                       entry.source_chain[3], entry.source_index[3],
                       entry.source_chain[4], entry.source_index[4],
                       entry.source_chain[5], entry.source_index[5],
                       entry.truth, entry.name);
      if (fields <= 0) begin
        break;
      end
      if (fields != 17) begin
        $fatal(1, "%s: entry %0d has %0d fields", path, chosen_count + 1, fields);
      end
      if (entry.count < 1 || entry.count > MAX_SOURCES || chosen_count == MAX_CHOSEN) begin
        $fatal(1, "%s: entry %0d out of range", path, chosen_count + 1);
      end
      chosen[chosen_count] = entry;
      chosen_count++;
    end
    $fclose(file);
    if (chosen_count == 0) begin
      $fatal(1, "%s holds no registers", path);
    end
  endtask

  task automatic read_lengths();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
  endtask

  // ==========================================================================
  // Load, capture, unload
  // ==========================================================================

  // A register's value is the D that it took. The flops drive QN, so every
  // scan link inverts once.
  logic        pattern  [CHAINS][MAX_LENGTH];
  logic        observed [CHAINS][MAX_LENGTH];
  logic        loaded   [CHAINS][MAX_LENGTH];
  logic [15:0] lfsr     [CHAINS];
  int          failures;
  int          compared;
  bit          moved    [MAX_CHOSEN];

  initial begin
    read_set();
    read_lengths();
    failures = 0;
    compared = 0;

    // Each round loads a new LFSR pattern while it unloads the last capture.
    for (int round = 0; round <= ROUNDS; round++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35) ^ (16'(round) * 16'h3A5B);
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed[chain][cycle] = scan_out[chain];
          pattern[chain][cycle]  = lfsr[chain][0];
          scan_in[chain]         = lfsr[chain][0];
          lfsr[chain]            = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        end
        @(posedge clk);
        @(negedge clk);
      end

      if (round > 0) begin
        judge(round - 1);
      end

      if (round < ROUNDS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int index = 0; index < length[chain]; index++) begin
            loaded[chain][index] = pattern[chain][cycles - 1 - index] ^ logic'(index % 2);
          end
        end

        // Capture: scan_en low for exactly one rising edge of both clocks
        scan_en = 1'b0;
        @(posedge clk);
        @(negedge clk);
        scan_en = 1'b1;
      end
    end

    summary();
    $finish;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  // Unload cycle k shows register L - 1 - k of a chain of L, inverted once
  // for each of the k links it crossed and once by its own QN.
  function automatic logic captured(int chain, int index);
    int cycle;
    cycle = length[chain] - 1 - index;
    return ~(observed[chain][cycle] ^ logic'(cycle % 2));
  endfunction

  task automatic judge(int round);
    int          row;
    logic        expected;
    logic        actual;

    for (int entry = 0; entry < chosen_count; entry++) begin
      row = 0;
      for (int source = 0; source < chosen[entry].count; source++) begin
        row |= int'(loaded[chosen[entry].source_chain[source]][chosen[entry].source_index[source]]) << source;
      end
      expected = chosen[entry].truth[row];
      actual   = captured(chosen[entry].chain, chosen[entry].index);
      compared++;
      if (expected !== loaded[chosen[entry].chain][chosen[entry].index]) begin
        moved[entry] = 1'b1;
      end
      if (actual !== expected) begin
        failures++;
        if (failures <= SHOWN) begin
          $display("MISMATCH round %0d chain %0d index %0d %s: captured %b, expected %b",
                   round, chosen[entry].chain, chosen[entry].index, chosen[entry].name, actual, expected);
        end
      end
    end
  endtask

  task automatic summary();
    int chains_used [CHAINS];
    int moved_count;

    moved_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chains_used[chain] = 0;
    end
    for (int entry = 0; entry < chosen_count; entry++) begin
      chains_used[chosen[entry].chain]++;
      moved_count += int'(moved[entry]);
    end

    $display("chain  registers");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %9d", chain, chains_used[chain]);
    end
    $display("scan capture: %0d registers over %0d rounds, %0d took a new value at least once",
             chosen_count, ROUNDS, moved_count);
    if (failures != 0) begin
      $fatal(1, "scan capture: %0d of %0d captures differ from the traced logic", failures, compared);
    end
    $display("scan capture: all %0d captures match the traced logic", compared);
  endtask

endmodule
