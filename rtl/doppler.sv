// ============================================================================
// doppler.sv  Grid correlation and forgetting factor selection
// ============================================================================

module doppler
  import giewont_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        hold,
  input  logic                        group_start,
  input  logic                        preamble,
  input  logic                        grid_valid,
  input  logic [255:0]                grid_new,
  input  logic [255:0]                grid_old,
  input  logic                        group_end,
  input  logic [7:0]                  ff_init,
  input  logic [FF_ENTRIES-1:0][7:0]  ff_table,
  output logic [7:0]                  lambda,
  output logic [3:0]                  index,
  output logic                        done,
  output logic                        zero_energy
);

  // Sums are sized for GRID_BINS words: A and B below total at most 2^42
  localparam int PARTS     = 16;
  localparam int SUM_WIDTH = 43;

  // ==========================================================================
  // Serial walk over the two words
  // ==========================================================================

  logic [255:0] word_new;
  logic [255:0] word_old;
  logic         walk_active;
  logic [3:0]   walk_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_count  <= '0;
    end else if (!hold) begin
      if (grid_valid) begin
        walk_active <= 1'b1;
        walk_count  <= '0;
      end else if (walk_active) begin
        walk_active <= walk_count != 4'(PARTS - 1);
        walk_count  <= walk_count + 4'd1;
      end
    end
  end

  // One 16-bit part a cycle, I and Q alternating
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (grid_valid) begin
        word_new <= grid_new;
        word_old <= grid_old;
      end else if (walk_active) begin
        word_new <= {16'd0, word_new[255:16]};
        word_old <= {16'd0, word_old[255:16]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum and difference of one part
  // --------------------------------------------------------------------------

  // C and W follow from A = sum |N + O|^2 and B = sum |N - O|^2:
  // W = (A + B) / 2 and C = (A - B) / 4.
  logic               pair_valid;
  logic signed [16:0] pair_sum;
  logic signed [16:0] pair_difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pair_sum        <= 17'(signed'(word_new[15:0])) + 17'(signed'(word_old[15:0]));
      pair_difference <= 17'(signed'(word_new[15:0])) - 17'(signed'(word_old[15:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  logic        square_valid;
  logic [32:0] square_sum;
  logic [32:0] square_difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else if (!hold) begin
      square_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      square_sum        <= 33'(pair_sum * pair_sum);
      square_difference <= 33'(pair_difference * pair_difference);
    end
  end

  // ==========================================================================
  // Sequence after the last word has drained
  // ==========================================================================

  logic       end_pending;
  logic       busy;
  logic       ratio_start;
  logic       ratio_active;
  logic [2:0] ratio_count;
  logic       ratio_step;
  logic       ratio_last;
  logic       done_pending;

  assign busy        = walk_active || pair_valid || square_valid;
  assign ratio_start = end_pending && !busy;
  assign ratio_step  = ratio_active && !ratio_last;
  assign ratio_last  = ratio_active && ratio_count == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending  <= 1'b0;
      ratio_active <= 1'b0;
      ratio_count  <= '0;
      done_pending <= 1'b0;
    end else if (!hold) begin
      done_pending <= ratio_last;

      if (group_end) begin
        end_pending <= 1'b1;
      end else if (ratio_start) begin
        end_pending <= 1'b0;
      end

      if (ratio_start) begin
        ratio_active <= 1'b1;
        ratio_count  <= '0;
      end else if (ratio_active) begin
        ratio_active <= !ratio_last;
        ratio_count  <= ratio_count + 3'd1;
      end
    end
  end

  // A group_end without a group_start after reset takes the initial factor
  logic group_preamble;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_preamble <= 1'b1;
    end else if (!hold && group_start) begin
      group_preamble <= preamble;
    end
  end

  // ==========================================================================
  // Accumulation and ratio
  // ==========================================================================

  // The accumulators of A and B take the remainder A - B and the total A + B
  // at ratio_start, and four restoring steps then give floor(16 (A - B) / (A + B)).
  logic [SUM_WIDTH-1:0] power_sum;
  logic [SUM_WIDTH-1:0] power_difference;
  logic [SUM_WIDTH:0]   excess;
  logic [SUM_WIDTH:0]   trial;
  logic [SUM_WIDTH+1:0] step;
  logic [3:0]           ratio_quotient;
  logic                 ratio_zero;
  logic                 ratio_nonpositive;
  logic                 ratio_full;

  assign excess = {1'b0, power_sum} - {1'b0, power_difference};
  assign trial  = {power_sum, 1'b0};
  assign step   = {1'b0, trial} - {2'b0, power_difference};

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (group_start) begin
        power_sum        <= '0;
        power_difference <= '0;
      end else if (square_valid) begin
        power_sum        <= power_sum + SUM_WIDTH'(square_sum);
        power_difference <= power_difference + SUM_WIDTH'(square_difference);
      end else if (ratio_start) begin
        power_sum         <= excess[SUM_WIDTH-1:0];
        power_difference  <= power_sum + power_difference;
        ratio_quotient    <= '0;
        ratio_zero        <= power_sum == '0 && power_difference == '0;
        ratio_nonpositive <= excess[SUM_WIDTH] || excess == '0;
        ratio_full        <= power_difference == '0;
      end else if (ratio_step) begin
        power_sum      <= step[SUM_WIDTH+1] ? trial[SUM_WIDTH-1:0] : step[SUM_WIDTH-1:0];
        ratio_quotient <= {ratio_quotient[2:0], !step[SUM_WIDTH+1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table index and forgetting factor
  // --------------------------------------------------------------------------

  logic [3:0] ratio_index;
  logic       zero_pending;

  assign ratio_index = ratio_nonpositive ? 4'd0 : ratio_full ? 4'd15 : ratio_quotient;

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda       <= '0;
      index        <= '0;
      zero_pending <= 1'b0;
    end else if (!hold) begin
      zero_pending <= ratio_last && !group_preamble && ratio_zero;
      if (ratio_last) begin
        lambda <= group_preamble ? ff_init : ff_table[ratio_index];
        index  <= group_preamble ? 4'd0 : ratio_index;
      end
    end
  end

  assign done        = done_pending & ~hold;
  assign zero_energy = zero_pending & ~hold;

endmodule
