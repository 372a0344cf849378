// ============================================================================
// tone_store.sv  Tone buffer access, SECDED encode and decode
// ============================================================================

module tone_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

  input  logic             write_valid,
  input  logic [1:0]       write_buffer,
  input  logic [10:0]      write_address,
  input  logic [23:0]      write_tone,
  input  logic [7:0]       write_tag,
  input  logic [1:0]       ecc_mode,
  input  logic [5:0]       ecc_bit0,
  input  logic [5:0]       ecc_bit1,
  output logic             ecc_applied,

  input  logic             o_read_valid,
  input  logic [1:0]       o_read_buffer,
  input  logic [10:0]      o_read_address,
  input  logic [7:0]       o_read_tag,
  output logic [23:0]      o_tone,

  input  logic             u_read_valid,
  input  logic [1:0]       u_read_buffer,
  input  logic [10:0]      u_read_address,
  input  logic [7:0]       u_read_tag,
  output logic [23:0]      u_tone,

  output logic             ecc_single,
  output logic             ecc_double,
  output logic             tag_error,
  output logic             ecc_corrected,

  output logic [2:0]       buffer_ce,
  output logic [2:0]       buffer_we,
  output logic [2:0][10:0] buffer_address,
  output logic [38:0]      buffer_wdata,
  input  logic [2:0][38:0] buffer_rdata
);

  // --------------------------------------------------------------------------
  // Write encode and error injection
  // --------------------------------------------------------------------------

  logic [38:0] codeword;
  logic [38:0] flip;
  logic        inject;

  secded_encode u_encode (
    .data     ({write_tag, write_tone}),
    .codeword (codeword)
  );

  // Reported in the cycle of the write, so the register map clears the mode
  // on the edge that takes the flipped word and never applies it twice.
  assign inject      = write_valid && !hold && ecc_mode != 2'd0;
  assign ecc_applied = inject;

  // A bit number above 38 shifts the one out and flips nothing
  always_comb begin
    flip = 39'd0;
    if (inject) begin
      flip = 39'd1 << ecc_bit0;
      if (ecc_mode[1]) begin
        flip = flip ^ (39'd1 << ecc_bit1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_ce <= 3'd0;
      buffer_we <= 3'd0;
    end else if (!hold) begin
      for (int b = 0; b < 3; b++) begin
        buffer_ce[b] <= (write_valid  && write_buffer  == 2'(b)) ||
                        (o_read_valid && o_read_buffer == 2'(b)) ||
                        (u_read_valid && u_read_buffer == 2'(b));
        buffer_we[b] <= write_valid && write_buffer == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int b = 0; b < 3; b++) begin
        if (write_valid && write_buffer == 2'(b)) begin
          buffer_address[b] <= write_address;
        end else if (o_read_valid && o_read_buffer == 2'(b)) begin
          buffer_address[b] <= o_read_address;
        end else begin
          buffer_address[b] <= u_read_address;
        end
      end
      if (write_valid) begin
        buffer_wdata <= codeword ^ flip;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  // Stage 1 holds the request, stage 2 the macro access, stage 3 the
  // registered read word
  logic [3:1]       o_valid;
  logic [3:1][1:0]  o_buffer;
  logic [3:1][7:0]  o_tag;
  logic [3:1]       u_valid;
  logic [3:1][1:0]  u_buffer;
  logic [3:1][7:0]  u_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= '0;
      u_valid <= '0;
    end else if (!hold) begin
      o_valid <= {o_valid[2:1], o_read_valid};
      u_valid <= {u_valid[2:1], u_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      o_buffer <= {o_buffer[2:1], o_read_buffer};
      o_tag    <= {o_tag[2:1], o_read_tag};
      u_buffer <= {u_buffer[2:1], u_read_buffer};
      u_tag    <= {u_tag[2:1], u_read_tag};
    end
  end

  // Read words, registered beside each macro
  logic [2:0][38:0] read_word;

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int b = 0; b < 3; b++) begin
        if ((o_valid[2] && o_buffer[2] == 2'(b)) || (u_valid[2] && u_buffer[2] == 2'(b))) begin
          read_word[b] <= buffer_rdata[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [31:0] o_data;
  logic        o_single;
  logic        o_double;
  logic [31:0] u_data;
  logic        u_single;
  logic        u_double;

  // Buffer selection
  logic [38:0] o_word;
  logic [38:0] u_word;

  always_comb begin
    case (o_buffer[3])
      2'd0:    o_word = read_word[0];
      2'd1:    o_word = read_word[1];
      default: o_word = read_word[2];
    endcase
    case (u_buffer[3])
      2'd0:    u_word = read_word[0];
      2'd1:    u_word = read_word[1];
      default: u_word = read_word[2];
    endcase
  end

  secded_decode u_decode_output (
    .codeword (o_word),
    .data     (o_data),
    .single   (o_single),
    .double   (o_double)
  );

  secded_decode u_decode_update (
    .codeword (u_word),
    .data     (u_data),
    .single   (u_single),
    .double   (u_double)
  );

  always_ff @(posedge clk) begin
    if (!hold) begin
      o_tone <= o_data[23:0];
      u_tone <= u_data[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic o_check;
  logic u_check;

  assign o_check = o_valid[3] && !hold;
  assign u_check = u_valid[3] && !hold;

  // Only the output pass counts a correction, as it reads every word once
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_single    <= 1'b0;
      ecc_double    <= 1'b0;
      tag_error     <= 1'b0;
      ecc_corrected <= 1'b0;
    end else begin
      ecc_single    <= (o_check && o_single) || (u_check && u_single);
      ecc_double    <= (o_check && o_double) || (u_check && u_double);
      tag_error     <= (o_check && o_data[31:24] != o_tag[3]) || (u_check && u_data[31:24] != u_tag[3]);
      ecc_corrected <= o_check && o_single;
    end
  end

endmodule
