// ============================================================================
// xcheck_tb.sv  No unknown control output after reset
// ============================================================================

// The core period is given by the run, from the configuration's design file.
module xcheck_tb #(
  parameter realtime CLK_PERIOD = 0.943
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PCLK_PERIOD   = 8.0;
  localparam int      RESET_CYCLES  = 4;
  localparam int      SAMPLE_CYCLES = 300;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         s_tone_tready;
  logic         s_reenc_tready;
  logic [151:0] m_eq_tdata;
  logic         m_eq_tvalid;
  logic         m_eq_tlast;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  wire  [15:0]  scan_out;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Streams idle, equalizer ready, scan off
  giewont_cet dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_tone_tdata   ('0),
    .s_tone_tvalid  (1'b0),
    .s_tone_tready  (s_tone_tready),
    .s_tone_tlast   (1'b0),
    .s_tone_tuser   (1'b0),
    .s_reenc_tdata  ('0),
    .s_reenc_tvalid (1'b0),
    .s_reenc_tready (s_reenc_tready),
    .s_reenc_tlast  (1'b0),
    .s_reenc_tuser  (1'b0),
    .m_eq_tdata     (m_eq_tdata),
    .m_eq_tvalid    (m_eq_tvalid),
    .m_eq_tready    (1'b1),
    .m_eq_tlast     (m_eq_tlast),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Reads sweep the map and the unmapped words in and after it, so
  // apb_pready and apb_pslverr both toggle while they are watched.
  int reads  = 0;
  int errors = 0;

  initial begin
    logic [11:0] address;
    address = '0;
    wait (released);
    forever begin
      @(negedge pclk);
      apb_paddr = address;
      apb_psel  = 1'b1;
      @(negedge pclk);
      apb_penable = 1'b1;
      while (apb_pready !== 1'b1) @(negedge pclk);
      reads++;
      errors += int'(apb_pslverr === 1'b1);
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      address     = (address == 12'h070) ? 12'h000 : address + 12'h004;
    end
  end

  // ==========================================================================
  // Watch
  // ==========================================================================

  int core_samples = 0;
  int apb_samples  = 0;
  int unknowns [string];
  realtime first_unknown [string];

  task automatic watch(string name, logic value);
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknowns[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknowns[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      watch("s_tone_tready",  s_tone_tready);
      watch("s_reenc_tready", s_reenc_tready);
      watch("m_eq_tvalid",    m_eq_tvalid);
      watch("m_eq_tlast",     m_eq_tlast);
      core_samples++;
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      watch("apb_pready",  apb_pready);
      watch("apb_pslverr", apb_pslverr);
      apb_samples++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failures;
    wait (released);
    wait (apb_samples == SAMPLE_CYCLES);
    failures = 0;
    $display("        output  unknown samples  first at (ns)");
    foreach (unknowns[name]) begin
      if (unknowns[name] == 0) begin
        $display("%14s  %15d", name, 0);
      end else begin
        $display("%14s  %15d  %13.3f", name, unknowns[name], first_unknown[name]);
        failures++;
      end
    end
    if (unknowns.num() != 6 || core_samples < SAMPLE_CYCLES) begin
      $fatal(1, "reset X check: %0d outputs watched over %0d clk samples", unknowns.num(), core_samples);
    end
    if (failures != 0) begin
      $fatal(1, "reset X check: %0d control outputs unknown after reset", failures);
    end
    $display("reset X check: control outputs known over %0d clk and %0d pclk cycles, %0d reads (%0d unmapped)",
             core_samples, apb_samples, reads, errors);
    $finish;
  end

endmodule
