// ============================================================================
// counter_wrap_tb.sv  Wrap of the event counters of the register block
// ============================================================================

module counter_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD  = 1.0;
  localparam realtime PCLK_PERIOD = 8.0;
  localparam int      TIMEOUT     = 64;
  localparam int      COUNTERS    = 4;

  localparam logic [31:0] PRESET = 32'hFFFF_FFFE;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [31:0] ID_VALUE   = 32'h4743_5401;

  // Counter order: SYMBOLS, UPDATES, DROPS, ECC_COUNT
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{12'h024, 12'h028, 12'h02C, 12'h030};
  localparam string       COUNTER_NAME    [COUNTERS] = '{"SYMBOLS", "UPDATES", "DROPS", "ECC_COUNT"};

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic                   clk         = 1'b0;
  logic                   pclk        = 1'b0;
  logic                   rst         = 1'b1;
  logic                   presetn     = 1'b0;
  logic [11:0]            apb_paddr   = '0;
  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [31:0]            apb_pwdata  = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [COUNTERS-1:0]    events      = '0;

  giewont_pkg::packet_config_t packet_config;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // The ECC side is reached through ecc_corrected and corrected_count
  // alone. The injection ports stay open, since the counters do not use
  // them.
  apb_regs dut (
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
    .latch          (1'b0),
    .packet_config  (packet_config),
    .status_set     ('0),
    .lambda         (8'd0),
    .doppler_index  (4'd0),
    .symbol_done    (events[0]),
    .update_done    (events[1]),
    .update_dropped (events[2]),
    .ecc_corrected  (events[3])
  );

  // Each counter is set two below its end by a force that is released at
  // once. The block then holds the value until its next event.
  task automatic preset(int counter);
    @(negedge clk);
    case (counter)
      0: force dut.symbol_count    = PRESET;
      1: force dut.update_count    = PRESET;
      2: force dut.drop_count      = PRESET;
      3: force dut.corrected_count = PRESET;
    endcase
    @(negedge clk);
    case (counter)
      0: release dut.symbol_count;
      1: release dut.update_count;
      2: release dut.drop_count;
      3: release dut.corrected_count;
    endcase
  endtask

  // ==========================================================================
  // Access
  // ==========================================================================

  int errors = 0;

  // APB read: setup and access phases driven on the falling edge, pready
  // sampled there and the transfer closed after the next rising edge.
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "read of 0x%03h: no pready after %0d pclk cycles", address, TIMEOUT);
      end
    end while (apb_pready !== 1'b1);
    data  = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, string name, logic [31:0] expected, string step);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      errors++;
      $error("%s read %h (pslverr %b) %s, expected %h", name, data, error, step, expected);
    end else begin
      $display("%s  %h  %s", name, data, step);
    end
  endtask

  task automatic pulse(int counter);
    @(negedge clk);
    events[counter] = 1'b1;
    @(negedge clk);
    events[counter] = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    repeat (4) @(negedge pclk);
    rst     = 1'b0;
    presetn = 1'b1;

    // The core reset must be echoed before the first access is served.
    repeat (16) @(negedge pclk);
    expect_read(ADDRESS_ID, "ID", ID_VALUE, "after reset");

    for (int counter = 0; counter < COUNTERS; counter++) begin
      preset(counter);
      expect_read(COUNTER_ADDRESS[counter], COUNTER_NAME[counter], PRESET, "preset");
      pulse(counter);
      expect_read(COUNTER_ADDRESS[counter], COUNTER_NAME[counter], 32'hFFFF_FFFF, "after 1 event");
      pulse(counter);
      expect_read(COUNTER_ADDRESS[counter], COUNTER_NAME[counter], 32'h0000_0000, "after 2 events");
      pulse(counter);
      expect_read(COUNTER_ADDRESS[counter], COUNTER_NAME[counter], 32'h0000_0001, "after 3 events");
    end

    // Each event input must have moved its own counter alone.
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expect_read(COUNTER_ADDRESS[counter], COUNTER_NAME[counter], 32'h0000_0001, "at the end");
    end

    if (errors != 0) begin
      $fatal(1, "counter wrap: %0d reads differ", errors);
    end
    $display("counter wrap: all %0d counters wrap at 2^32", COUNTERS);
    $finish;
  end

endmodule
