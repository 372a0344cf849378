// ============================================================================
// secded_decode.sv  Hsiao (39,32) SECDED decoder
// ============================================================================

module secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        single,
  output logic        double
);

  // Same parity rows as the encoder
  localparam logic [31:0] ROW [7] = '{
    32'h0000_1FFF,
    32'h007F_E00F,
    32'h1F81_E0F0,
    32'h638E_2711,
    32'hACB2_5922,
    32'hD554_8A44,
    32'hFA69_1488
  };

  // Syndrome
  logic [6:0] syndrome;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      syndrome[r] = codeword[32 + r] ^ ^(codeword[31:0] & ROW[r]);
    end
  end

  // Error location
  logic [31:0] flip;
  logic [6:0]  column;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int r = 0; r < 7; r++) begin
        column[r] = ROW[r][i];
      end
      flip[i] = (syndrome == column);
    end
  end

  // Classification
  logic check_error;

  assign check_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data        = codeword[31:0] ^ flip;
  assign single      = (|flip) || check_error;
  assign double      = (syndrome != 7'd0) && !single;

endmodule
