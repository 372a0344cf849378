// ============================================================================
// out_stage.sv  Equalizer beat assembly and output skid buffer
// ============================================================================

module out_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [23:0]  corrected,
  input  logic [127:0] channel,
  output logic [151:0] m_eq_tdata,
  output logic         m_eq_tvalid,
  input  logic         m_eq_tready,
  output logic         m_eq_tlast,
  output logic         eq_stall,
  output logic         symbol_done
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Entry 0 drives the port. A beat is pushed only in an unheld cycle, and
  // the hold rises one edge after the port stalls, so two entries suffice.
  logic [151:0] entry0;
  logic [151:0] entry1;
  logic         last0;
  logic         last1;
  logic         valid0;
  logic         valid1;
  logic [151:0] incoming;
  logic         push;
  logic         pop;
  logic         load0;
  logic         load1;

  assign incoming = {channel, corrected};
  assign push     = beat_valid && !hold;
  assign pop      = valid0 && m_eq_tready;
  assign load0    = pop || (push && !valid0);
  assign load1    = push && (valid1 || (valid0 && !pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      last0  <= 1'b0;
      last1  <= 1'b0;
    end else begin
      if (pop) begin
        valid0 <= valid1 || push;
        valid1 <= valid1 && push;
      end else if (push) begin
        valid0 <= 1'b1;
        valid1 <= valid0;
      end
      if (load0) begin
        last0 <= valid1 ? last1 : push && beat_last;
      end
      if (load1) begin
        last1 <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      entry0 <= valid1 ? entry1 : incoming;
    end
    if (load1) begin
      entry1 <= incoming;
    end
  end

  assign m_eq_tvalid = valid0;
  assign m_eq_tlast  = last0;
  assign m_eq_tdata  = entry0;

  // --------------------------------------------------------------------------
  // Stall and completion
  // --------------------------------------------------------------------------

  assign eq_stall    = valid0 && !m_eq_tready;
  assign symbol_done = pop && last0;

  // Overflow check
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && valid1 && !pop)) else $error("output skid overflow");
    end
  end

endmodule
