// ============================================================================
// hold_ctrl.sv  Core reset, global hold and its regional copies
// ============================================================================

module hold_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic eq_stall,
  input  logic point_need,
  input  logic point_empty,
  output logic rst,
  output logic accept_enable,
  output logic hold_lanes,
  output logic hold_chan,
  output logic hold_tone,
  output logic hold_io,
  output logic hold_long
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic ready_enable;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
    end
  end

  // The port reset enters the tready terms directly, so both tready fall on
  // the edge that first samples rst_n low, one edge before the core resets.
  assign accept_enable = rst_n && ready_enable && !rst;

  // --------------------------------------------------------------------------
  // Hold copies
  // --------------------------------------------------------------------------

  // The equalizer stall and the point starvation are taken straight from
  // their ports and registered once; each floorplan region gets its own copy.
  logic hold_next;

  assign hold_next = eq_stall || (point_need && point_empty);

  (* keep = "true" *) logic hold_lanes_q;
  (* keep = "true" *) logic hold_chan_q;
  (* keep = "true" *) logic hold_tone_q;
  (* keep = "true" *) logic hold_io_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_lanes_q <= 1'b0;
      hold_chan_q  <= 1'b0;
      hold_tone_q  <= 1'b0;
      hold_io_q    <= 1'b0;
    end else begin
      hold_lanes_q <= hold_next;
      hold_chan_q  <= hold_next;
      hold_tone_q  <= hold_next;
      hold_io_q    <= hold_next;
    end
  end

  assign hold_lanes = hold_lanes_q;
  assign hold_chan  = hold_chan_q;
  assign hold_tone  = hold_tone_q;
  assign hold_io    = hold_io_q;

  // --------------------------------------------------------------------------
  // Long hold
  // --------------------------------------------------------------------------

  logic [11:0] hold_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_cycles <= 12'd0;
    end else if (!hold_io_q) begin
      hold_cycles <= 12'd0;
    end else if (hold_cycles != 12'd2048) begin
      hold_cycles <= hold_cycles + 12'd1;
    end
  end

  // Pulses once, in the 2,049th held cycle
  logic hold_long_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_long_seen <= 1'b0;
    end else begin
      hold_long_seen <= hold_io_q && hold_cycles == 12'd2048;
    end
  end

  assign hold_long = hold_io_q && hold_cycles == 12'd2048 && !hold_long_seen;

endmodule
