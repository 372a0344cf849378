// ============================================================================
// reenc_in.sv  Re-encoded point skid, framing and level mapping
// ============================================================================

module reenc_in
  import giewont_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    hold,
  input  logic                    accept_enable,

  input  logic [39:0]             s_reenc_tdata,
  input  logic                    s_reenc_tvalid,
  output logic                    s_reenc_tready,
  input  logic                    s_reenc_tlast,
  input  logic                    s_reenc_tuser,

  input  packet_config_t          packet_config,
  input  logic [10:0]             data_bins,
  input  logic                    take,
  input  logic                    take_first,
  input  logic                    drop_valid,
  input  logic [1:0]              drop_count,
  input  logic                    drop_first,
  input  logic                    load_phase,
  output logic                    point_valid,
  output logic                    point_empty,
  output logic [LANES-1:0][5:0]   level_i,
  output logic [LANES-1:0][5:0]   level_q,
  output logic                    reenc_frame
);

  // --------------------------------------------------------------------------
  // Input skid
  // --------------------------------------------------------------------------

  logic [41:0] entry0;
  logic [41:0] entry1;
  logic        valid0;
  logic        valid1;
  logic        ready;
  logic        push;
  logic        pop;
  logic        valid1_next;

  assign push = s_reenc_tvalid && ready;

  always_comb begin
    if (pop) begin
      valid1_next = valid1 && push;
    end else if (push) begin
      valid1_next = valid0;
    end else begin
      valid1_next = valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid1_next;
      if (pop) begin
        valid0 <= valid1 || push;
      end else if (push) begin
        valid0 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= valid1 ? entry1 : {s_reenc_tuser, s_reenc_tlast, s_reenc_tdata};
    end else if (push && !valid0) begin
      entry0 <= {s_reenc_tuser, s_reenc_tlast, s_reenc_tdata};
    end
    if (push && (valid1 || (valid0 && !pop))) begin
      entry1 <= {s_reenc_tuser, s_reenc_tlast, s_reenc_tdata};
    end
  end

  always_ff @(posedge clk) begin
    ready <= accept_enable && !valid1_next;
  end

  assign s_reenc_tready = ready;

  logic [39:0] head_point;
  logic        head_last;
  logic        head_user;

  assign head_point = entry0[39:0];
  assign head_last  = entry0[40];
  assign head_user  = entry0[41];

  // --------------------------------------------------------------------------
  // Framing and discards
  // --------------------------------------------------------------------------

  // Points of dropped updates are discarded whole symbols at a time, with
  // the data-bin count of the packet they belong to.
  logic        seeking;
  logic [10:0] position;
  logic [7:0]  discard_symbols;
  logic [10:0] discard_length;
  logic        discard_first;
  logic        discarding;
  logic        seek_drop;
  logic        discard_pop;
  logic [1:0]  discard_added;
  logic        discard_done;
  logic [10:0] length;
  logic        expect_last;
  logic        expect_user;

  assign discarding  = !seeking && discard_symbols != 8'd0;
  assign seek_drop   = valid0 && seeking && !head_user && !hold;
  assign discard_pop = valid0 && discarding && !hold;
  assign pop         = seek_drop || discard_pop || take;
  assign point_valid = valid0 && !seeking && !discarding;
  assign point_empty = !valid0;

  assign discard_added = (drop_valid && data_bins != 11'd0) ? drop_count : 2'd0;
  assign discard_done  = discard_pop && expect_last;

  assign length      = discarding ? discard_length : data_bins;
  assign expect_last = position == length - 11'd1;
  assign expect_user = position == 11'd0 && (discarding ? discard_first : take_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      seeking         <= 1'b1;
      position        <= 11'd0;
      discard_symbols <= 8'd0;
      discard_length  <= 11'd0;
      discard_first   <= 1'b0;
    end else begin
      if (valid0 && seeking && head_user && !hold) begin
        seeking <= 1'b0;
      end

      if (discard_pop || take) begin
        if (expect_last) begin
          position <= 11'd0;
        end else begin
          position <= position + 11'd1;
        end
      end

      discard_symbols <= discard_symbols + 8'(discard_added) - 8'(discard_done);
      if (discard_added != 2'd0) begin
        discard_length <= data_bins;
      end
      if (discard_added != 2'd0 && !discarding) begin
        discard_first <= drop_first;
      end else if (discard_done) begin
        discard_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reenc_frame <= 1'b0;
    end else begin
      reenc_frame <= (discard_pop || take) && (head_last != expect_last || head_user != expect_user);
    end
  end

  // --------------------------------------------------------------------------
  // Levels
  // --------------------------------------------------------------------------

  logic [2:0] ltf_count;
  logic [2:0] stream_count;

  always_comb begin
    case (packet_config.nltf)
      2'd0:    ltf_count = 3'd1;
      2'd1:    ltf_count = 3'd2;
      default: ltf_count = 3'd4;
    endcase
    stream_count = 3'(packet_config.nss_minus1) + 3'd1;
    if (ltf_count < stream_count) begin
      stream_count = ltf_count;
    end
  end

  function automatic logic [5:0] axis_level(input logic [4:0] index, input logic [2:0] width);
    logic [5:0] mask;
    mask = (6'd1 << width) - 6'd1;
    if (width == 3'd0) begin
      axis_level = 6'd0;
    end else begin
      axis_level = {1'b0, index & mask[4:0]} + {1'b0, index & mask[4:0]} - mask;
    end
  endfunction

  logic [39:0]                  point;
  logic [STREAMS-1:0][2:0]      width_i;
  logic [STREAMS-1:0][2:0]      width_q;
  logic [STREAMS-1:0][5:0]      mapped_i;
  logic [STREAMS-1:0][5:0]      mapped_q;
  logic [1:0][STREAMS-1:0][5:0] delay_i;
  logic [1:0][STREAMS-1:0][5:0] delay_q;
  logic [LANES-1:0][5:0]        phase_i;
  logic [LANES-1:0][5:0]        phase_q;

  // Index bits per axis; codes 6 and 7 act as 1024-QAM, BPSK has no Q bits
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      width_q[s] = packet_config.modulation[s] > 3'd5 ? 3'd5 : packet_config.modulation[s];
      width_i[s] = width_q[s] == 3'd0 ? 3'd1 : width_q[s];
    end
  end

  // Inactive streams get zero levels
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (3'(s) < stream_count) begin
        mapped_i[s] = axis_level(point[10 * s +: 5], width_i[s]);
        mapped_q[s] = axis_level(point[10 * s + 5 +: 5], width_q[s]);
      end else begin
        mapped_i[s] = 6'd0;
        mapped_q[s] = 6'd0;
      end
    end
  end

  // Streams of the lanes' next phase: the second phase takes the upper ones
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      phase_i[i] = load_phase ? delay_i[1][STREAMS - LANES + i] : delay_i[1][i];
      phase_q[i] = load_phase ? delay_q[1][STREAMS - LANES + i] : delay_q[1][i];
    end
  end

  // The point is taken on the bin's read edge; the lanes want its levels
  // from four cycles later, for each phase of antenna 0 and antenna 1.
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (take) begin
        point <= head_point;
      end
      delay_i[0] <= mapped_i;
      delay_q[0] <= mapped_q;
      delay_i[1] <= delay_i[0];
      delay_q[1] <= delay_q[0];
      level_i    <= phase_i;
      level_q    <= phase_q;
    end
  end

endmodule
