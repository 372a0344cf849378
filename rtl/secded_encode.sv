// ============================================================================
// secded_encode.sv  Hsiao (39,32) SECDED encoder
// ============================================================================

module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Check bit r covers the data bits set in row r. Every column holds three
  // ones, so a double error always leaves an even, nonzero syndrome.
  localparam logic [31:0] ROW [7] = '{
    32'h0000_1FFF,
    32'h007F_E00F,
    32'h1F81_E0F0,
    32'h638E_2711,
    32'hACB2_5922,
    32'hD554_8A44,
    32'hFA69_1488
  };

  logic [6:0] check;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      check[r] = ^(data & ROW[r]);
    end
  end

  assign codeword = {check, data};

endmodule
