// ============================================================================
// chan_store.sv  Channel banks, bank schedule, despread and pilot reads
// ============================================================================

module chan_store
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       hold,

  input  logic                       beat_valid,
  input  logic                       beat_data,
  input  logic [9:0]                 beat_bin,
  input  logic                       beat_antenna,
  input  logic [23:0]                beat_tone,
  input  logic [1:0]                 beat_ltf_index,
  input  logic                       beat_ltf_last,
  input  logic                       beat_preamble,

  input  logic                       fetch_valid,
  input  logic [9:0]                 fetch_bin,
  input  logic                       fetch_negate,
  input  logic                       fetch_last,
  output logic                       fetch_ready,
  input  logic                       pilot_flush,

  output logic                       acc_valid,
  output logic                       acc_antenna,
  output logic                       acc_negate,
  output logic [23:0]                acc_tone,
  output logic [127:0]               acc_channel,
  output logic                       solve_start,
  output logic                       solve_flush,

  output logic [1:0]                 despread_symbol,
  output logic [23:0]                despread_tone,
  output logic [127:0]               despread_partial,
  input  logic [127:0]               despread_result,

  output logic                       group_start,
  output logic                       group_preamble,
  output logic                       grid_valid,
  output logic [255:0]               grid_new,
  output logic [255:0]               grid_old,
  output logic                       group_end,

  input  logic                       o_read_valid,
  input  logic [9:0]                 o_read_bin,
  input  logic                       o_select_high,
  output logic [127:0]               o_channel,

  input  logic                       u_read_valid,
  input  logic [9:0]                 u_read_bin,
  output logic [LANES-1:0][31:0]     u_channel,
  input  logic [LANES-1:0][31:0]     channel_new,
  input  logic                       u_write_valid,
  input  logic [9:0]                 u_write_bin,

  output logic [3:0]                 bank_ce,
  output logic [3:0]                 bank_we,
  output logic [3:0][7:0]            bank_address,
  output logic [255:0]               bank_wdata,
  input  logic [3:0][255:0]          bank_rdata,

  output logic                       grid_ce,
  output logic                       grid_we,
  output logic [5:0]                 grid_address,
  input  logic [255:0]               grid_rdata
);

  // Despread result stage, counted from the taken beat
  localparam int RESULT = 3 + LAT_DESPREAD;

  // The lanes take a bin's word in CHUNKS chunks of LANES streams, one a
  // cycle, antenna 0 first, and return the updated chunks in the same order.
  localparam int CHUNKS = 2 * STREAMS / LANES;
  localparam int CHUNK  = 32 * LANES;

  // The update pass writes a word back WRITE_TAP cycles after its last chunk
  // returns, at the pass's write stage.
  localparam int WRITE_TAP = 4 - STREAMS / LANES;

  // ==========================================================================
  // Read words
  // ==========================================================================

  // Every bank read lands in a register beside its macro, two edges after
  // the request register; the word stays until the bank's next read.
  logic [3:0]        read_pending;
  logic [3:0][255:0] bank_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 4'd0;
    end else if (!hold) begin
      read_pending <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int b = 0; b < 4; b++) begin
        if (read_pending[b]) begin
          bank_word[b] <= bank_rdata[b];
        end
      end
    end
  end

  // ==========================================================================
  // Despread pass
  // ==========================================================================

  logic       d_read;
  logic       g_read;
  logic       d_write;
  logic       g_write;

  logic [RESULT:1]       d_valid;
  logic [RESULT:1]       d_antenna;
  logic [RESULT:1][9:0]  d_bin;
  logic [RESULT:1]       d_last;
  logic [RESULT:1]       d_preamble;
  logic [3:1][23:0]      d_tone;
  logic [3:1][1:0]       d_index;

  assign d_read = beat_valid && !beat_data && !beat_antenna && beat_ltf_index != 2'd0;
  assign g_read = beat_valid && !beat_data && !beat_antenna && beat_ltf_last && !beat_preamble &&
                  beat_bin[3:0] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= '0;
    end else if (!hold) begin
      d_valid <= {d_valid[RESULT-1:1], beat_valid && !beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      d_antenna  <= {d_antenna[RESULT-1:1], beat_antenna};
      d_bin      <= {d_bin[RESULT-1:1], beat_bin};
      d_last     <= {d_last[RESULT-1:1], beat_ltf_last};
      d_preamble <= {d_preamble[RESULT-1:1], beat_preamble};
      d_tone     <= {d_tone[2:1], beat_tone};
      d_index    <= {d_index[2:1], beat_ltf_index};
    end
  end

  // Despread input: antenna 0 takes its partial sums straight from the read
  // word, antenna 1 from a copy made on antenna 0's cycle
  logic [127:0] partial_high;
  logic [255:0] d_word;

  assign d_word = bank_word[d_bin[3][1:0]];

  always_ff @(posedge clk) begin
    if (!hold && d_valid[3] && !d_antenna[3]) begin
      partial_high <= d_word[255:128];
    end
  end

  assign despread_symbol = d_index[3];
  assign despread_tone   = d_tone[3];

  always_comb begin
    if (d_index[3] == 2'd0) begin
      despread_partial = 128'd0;
    end else if (d_antenna[3]) begin
      despread_partial = partial_high;
    end else begin
      despread_partial = d_word[127:0];
    end
  end

  // Write back on antenna 1's result
  logic [127:0] result_low;
  logic [255:0] d_wdata;

  always_ff @(posedge clk) begin
    if (!hold && d_valid[RESULT] && !d_antenna[RESULT]) begin
      result_low <= despread_result;
    end
  end

  assign d_wdata = {despread_result, result_low};
  assign d_write = d_valid[RESULT] && d_antenna[RESULT];
  assign g_write = d_write && d_last[RESULT] && d_bin[RESULT][3:0] == 4'd0;

  // --------------------------------------------------------------------------
  // Grid memory
  // --------------------------------------------------------------------------

  logic [2:1]   g_pending;
  logic [255:0] grid_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_ce   <= 1'b0;
      grid_we   <= 1'b0;
      g_pending <= '0;
    end else if (!hold) begin
      grid_ce   <= g_read || g_write;
      grid_we   <= g_write;
      g_pending <= {g_pending[1], g_read};
    end
  end

  // A grid word is written on the same edge as its bank word, so the grid
  // memory shares the bank write data register.
  always_ff @(posedge clk) begin
    if (!hold) begin
      grid_address <= g_write ? d_bin[RESULT][9:4] : beat_bin[9:4];
      if (g_pending[2]) begin
        grid_word <= grid_rdata;
      end
    end
  end

  // Doppler feed. The preamble has no previous grid and reads none.
  assign grid_valid = g_write;
  assign grid_new   = d_wdata;
  assign grid_old   = d_preamble[RESULT] ? 256'd0 : grid_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_start    <= 1'b0;
      group_end      <= 1'b0;
      group_preamble <= 1'b0;
    end else if (!hold) begin
      group_start <= d_valid[3] && !d_antenna[3] && d_last[3] && d_bin[3] == 10'd0;
      group_end   <= d_write && d_last[RESULT] && d_bin[RESULT] == 10'd1023;
      if (d_valid[3] && !d_antenna[3] && d_last[3] && d_bin[3] == 10'd0) begin
        group_preamble <= d_preamble[3];
      end
    end
  end

  // ==========================================================================
  // Output and update reads
  // ==========================================================================

  logic [3:1]      o_valid;
  logic [3:1][1:0] o_bank;
  logic [3:1]      u_valid;
  logic [3:1][1:0] u_bank;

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
      o_bank <= {o_bank[2:1], o_read_bin[1:0]};
      u_bank <= {u_bank[2:1], u_read_bin[1:0]};
    end
  end

  // Output channel: the word is kept for both antennas of its bin
  logic [255:0] o_word;

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (o_valid[3]) begin
        o_word <= bank_word[o_bank[3]];
      end
      o_channel <= o_select_high ? o_word[255:128] : o_word[127:0];
    end
  end

  // Update channel, chunk by chunk; bins without a read feed zero
  logic [CHUNKS-1:1][CHUNK-1:0] u_rest;
  logic [CHUNKS-1:1]            u_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_due <= '0;
    end else if (!hold) begin
      u_due[1] <= u_valid[3];
      for (int k = 2; k < CHUNKS; k++) begin
        u_due[k] <= u_due[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (u_valid[3]) begin
        u_channel <= bank_word[u_bank[3]][CHUNK-1:0];
        u_rest    <= bank_word[u_bank[3]][255:CHUNK];
      end else begin
        u_channel <= '0;
        for (int k = 1; k < CHUNKS; k++) begin
          if (u_due[k]) begin
            u_channel <= u_rest[k];
          end
        end
      end
    end
  end

  // Update write-back from the returned chunks, the last one newest
  logic [WRITE_TAP+CHUNKS-1:1][CHUNK-1:0] u_new;
  logic [255:0]                           u_word;

  always_ff @(posedge clk) begin
    if (!hold) begin
      u_new <= {u_new[WRITE_TAP+CHUNKS-2:1], channel_new};
    end
  end

  always_comb begin
    for (int j = 0; j < CHUNKS; j++) begin
      u_word[CHUNK * j +: CHUNK] = u_new[WRITE_TAP + CHUNKS - 1 - j];
    end
  end

  // ==========================================================================
  // Pilot reads
  // ==========================================================================

  logic                  entry_head;
  logic [1:0]            entry_count;
  logic [1:0]            entry_valid;
  logic [1:0][9:0]       entry_bin;
  logic [1:0]            entry_negate;
  logic [1:0]            entry_last;
  logic [1:0]            entry_fetched;
  logic [1:0]            entry_word_valid;
  logic [1:0]            entry_emitted;
  logic [1:0][1:0]       entry_tone_valid;
  logic [1:0][1:0][23:0] entry_tone;
  logic [1:0][255:0]     entry_word;

  logic       entry_tail;
  logic       candidate_valid;
  logic       candidate;
  logic [1:0] candidate_bank;
  logic       grant;
  logic [3:0] bank_busy;

  assign fetch_ready = entry_count != 2'd2;
  assign entry_tail  = entry_count == 2'd0 ? entry_head : !entry_head;

  // Reads go out in entry order
  always_comb begin
    candidate_valid = 1'b0;
    candidate       = entry_head;
    if (entry_valid[entry_head] && !entry_fetched[entry_head]) begin
      candidate_valid = 1'b1;
    end else if (entry_valid[!entry_head] && !entry_fetched[!entry_head]) begin
      candidate_valid = 1'b1;
      candidate       = !entry_head;
    end
  end

  assign candidate_bank = entry_bin[candidate][1:0];
  assign grant          = candidate_valid && !bank_busy[candidate_bank] && !hold && !pilot_flush;

  // Returning words
  logic [3:1]      p_valid;
  logic [3:1]      p_entry;
  logic [3:1][1:0] p_bank;

  always_ff @(posedge clk) begin
    if (rst || pilot_flush) begin
      p_valid <= '0;
    end else if (!hold) begin
      p_valid <= {p_valid[2:1], grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      p_entry <= {p_entry[2:1], candidate};
      p_bank  <= {p_bank[2:1], candidate_bank};
    end
  end

  // Tones of the taken beat
  logic [1:0] tone_match;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      tone_match[i] = entry_valid[i] && beat_valid && beat_data && beat_bin == entry_bin[i];
    end
  end

  // Accumulate from the oldest entry, antenna 0 first. A solve must be
  // followed by 32 cycles without accumulation, so the next symbol's pilots
  // wait in the entries when the last pilot of a symbol sits near its end.
  logic [5:0]  since_solve;
  logic        pending_acc;
  logic        word_ready;
  logic        tone0_here;
  logic        tone1_here;
  logic        emit0;
  logic        emit1;
  logic        flush_solve;
  logic [23:0] emit_tone;

  assign word_ready = entry_valid[entry_head] && entry_word_valid[entry_head] && since_solve == 6'd32 && !solve_start;
  assign tone0_here = entry_tone_valid[entry_head][0] || (tone_match[entry_head] && !beat_antenna);
  assign tone1_here = entry_tone_valid[entry_head][1] || (tone_match[entry_head] && beat_antenna);
  assign emit0      = !hold && !pilot_flush && word_ready && !entry_emitted[entry_head] && tone0_here;
  assign emit1      = !hold && !pilot_flush && word_ready && entry_emitted[entry_head] && tone1_here;
  assign flush_solve = pilot_flush && pending_acc;

  always_comb begin
    if (emit0) begin
      emit_tone = entry_tone_valid[entry_head][0] ? entry_tone[entry_head][0] : beat_tone;
    end else begin
      emit_tone = entry_tone_valid[entry_head][1] ? entry_tone[entry_head][1] : beat_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid   <= 1'b0;
      solve_start <= 1'b0;
      solve_flush <= 1'b0;
    end else if (!hold) begin
      acc_valid   <= emit0 || emit1;
      solve_start <= (emit1 && entry_last[entry_head]) || flush_solve;
      solve_flush <= flush_solve;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && (emit0 || emit1)) begin
      acc_antenna <= emit1;
      acc_negate  <= entry_negate[entry_head];
      acc_tone    <= emit_tone;
      acc_channel <= emit1 ? entry_word[entry_head][255:128] : entry_word[entry_head][127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_solve <= 6'd32;
      pending_acc <= 1'b0;
    end else if (!hold) begin
      if (solve_start) begin
        since_solve <= 6'd1;
      end else if (since_solve != 6'd32) begin
        since_solve <= since_solve + 6'd1;
      end
      if ((emit1 && entry_last[entry_head]) || flush_solve) begin
        pending_acc <= 1'b0;
      end else if (emit0 || emit1) begin
        pending_acc <= 1'b1;
      end
    end
  end

  // Entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst || pilot_flush) begin
      entry_head    <= 1'b0;
      entry_count   <= 2'd0;
      entry_valid   <= 2'd0;
    end else if (!hold) begin
      if (emit1) begin
        entry_valid[entry_head] <= 1'b0;
        entry_head              <= !entry_head;
      end
      if (fetch_valid) begin
        entry_valid[entry_tail] <= 1'b1;
      end
      entry_count <= entry_count + 2'(fetch_valid) - 2'(emit1);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int i = 0; i < 2; i++) begin
        if (fetch_valid && entry_tail == 1'(i)) begin
          entry_bin[i]        <= fetch_bin;
          entry_negate[i]     <= fetch_negate;
          entry_last[i]       <= fetch_last;
          entry_fetched[i]    <= 1'b0;
          entry_word_valid[i] <= 1'b0;
          entry_emitted[i]    <= 1'b0;
          entry_tone_valid[i] <= 2'd0;
        end else begin
          if (grant && candidate == 1'(i)) begin
            entry_fetched[i] <= 1'b1;
          end
          if (p_valid[3] && p_entry[3] == 1'(i)) begin
            entry_word_valid[i] <= 1'b1;
            entry_word[i]       <= bank_word[p_bank[3]];
          end
          if (tone_match[i]) begin
            entry_tone_valid[i][beat_antenna] <= 1'b1;
            entry_tone[i][beat_antenna]       <= beat_tone;
          end
          if (emit0 && entry_head == 1'(i)) begin
            entry_emitted[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank schedule
  // ==========================================================================

  // Output reads fall on even cycles and update reads and writes on odd
  // ones, and the despread runs alone, so these never meet in one bank.
  // Pilot reads take a bank that none of them uses in the cycle.
  logic [3:0] take_o;
  logic [3:0] take_ur;
  logic [3:0] take_uw;
  logic [3:0] take_dr;
  logic [3:0] take_dw;
  logic [3:0] take_p;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take_o[b]    = o_read_valid  && o_read_bin[1:0]          == 2'(b);
      take_ur[b]   = u_read_valid  && u_read_bin[1:0]          == 2'(b);
      take_uw[b]   = u_write_valid && u_write_bin[1:0]         == 2'(b);
      take_dr[b]   = d_read        && beat_bin[1:0]            == 2'(b);
      take_dw[b]   = d_write       && d_bin[RESULT][1:0]       == 2'(b);
      bank_busy[b] = take_o[b] || take_ur[b] || take_uw[b] || take_dr[b] || take_dw[b];
      take_p[b]    = grant && candidate_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
    end else if (!hold) begin
      bank_ce <= bank_busy | take_p;
      bank_we <= take_uw | take_dw;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int b = 0; b < 4; b++) begin
        if (take_o[b]) begin
          bank_address[b] <= o_read_bin[9:2];
        end else if (take_ur[b]) begin
          bank_address[b] <= u_read_bin[9:2];
        end else if (take_uw[b]) begin
          bank_address[b] <= u_write_bin[9:2];
        end else if (take_dr[b]) begin
          bank_address[b] <= beat_bin[9:2];
        end else if (take_dw[b]) begin
          bank_address[b] <= d_bin[RESULT][9:2];
        end else begin
          bank_address[b] <= entry_bin[candidate][9:2];
        end
      end
      if (u_write_valid) begin
        bank_wdata <= u_word;
      end else if (d_write) begin
        bank_wdata <= d_wdata;
      end
    end
  end

  // Port conflicts
  always_ff @(posedge clk) begin
    if (!rst && !hold) begin
      for (int b = 0; b < 4; b++) begin
        assert (32'(take_o[b]) + 32'(take_ur[b]) + 32'(take_uw[b]) + 32'(take_dr[b]) + 32'(take_dw[b]) <= 1)
          else $error("bank %0d requested twice", b);
      end
    end
  end

endmodule
