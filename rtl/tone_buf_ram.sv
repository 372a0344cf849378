// ============================================================================
// tone_buf_ram.sv  Tone buffer RAM wrapper with hold replay
// ============================================================================

module tone_buf_ram (
  input  logic         clk,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata
);

  logic        last_ce;
  logic [10:0] last_addr;

  always_ff @(posedge clk) begin
    if (!hold) begin
      last_ce   <= ce;
      last_addr <= addr;
    end
  end

  // During a hold the macro repeats the previous edge's access as a read, so
  // its output keeps the word that the held read register still has to take.
  // The new access waits in the caller's input registers until release.
  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (hold ? last_ce : ce),
    .we_in   (we & ~hold),
    .addr_in (hold ? last_addr : addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
