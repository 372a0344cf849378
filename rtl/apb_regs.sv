// ============================================================================
// apb_regs.sv  Register map, packet shadow and APB handshake
// ============================================================================

module apb_regs
  import giewont_pkg::*;
(
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   clk,
  input  logic                   rst,

  input  logic                   latch,
  output packet_config_t         packet_config,
  input  logic [STATUS_BITS-1:0] status_set,
  input  logic [7:0]             lambda,
  input  logic [3:0]             doppler_index,
  input  logic                   symbol_done,
  input  logic                   update_done,
  input  logic                   update_dropped,
  input  logic                   ecc_corrected,
  output logic [1:0]             ecc_mode,
  output logic [5:0]             ecc_bit0,
  output logic [5:0]             ecc_bit1,
  input  logic                   ecc_applied
);

  // ==========================================================================
  // Map and reset values
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4743_5401;

  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_CONFIG     = 5'd1;
  localparam logic [4:0] WORD_MODULATION = 5'd2;
  localparam logic [4:0] WORD_MIDAMBLE   = 5'd3;
  localparam logic [4:0] WORD_TONE_MAP   = 5'd4;
  localparam logic [4:0] WORD_PILOT_SIGN = 5'd5;
  localparam logic [4:0] WORD_ECC_INJECT = 5'd6;
  localparam logic [4:0] WORD_STATUS     = 5'd7;
  localparam logic [4:0] WORD_TRACK      = 5'd8;
  localparam logic [4:0] WORD_SYMBOLS    = 5'd9;
  localparam logic [4:0] WORD_UPDATES    = 5'd10;
  localparam logic [4:0] WORD_DROPS      = 5'd11;
  localparam logic [4:0] WORD_ECC_COUNT  = 5'd12;

  // PILOT_BIN0 to 7 at words 16 to 23, FF_TABLE0 to 3 at words 24 to 27
  localparam logic [1:0] GROUP_PILOT_BIN = 2'b10;
  localparam logic [2:0] GROUP_FF_TABLE  = 3'b110;

  localparam packet_config_t CONFIG_RESET = '{
    nss_minus1      : 2'd3,
    nltf            : 2'd2,
    ff_init         : 8'hC0,
    pilot_seed      : 7'h7F,
    modulation      : '0,
    shift           : '0,
    midamble_period : 6'd0,
    dc_limit        : 10'd2,
    edge_limit      : 10'd500,
    pilot_sign      : 16'h0000,
    pilot_bin       : {10'd1000, 10'd932, 10'd866, 10'd798,
                       10'd758,  10'd690, 10'd624, 10'd556,
                       10'd468,  10'd400, 10'd334, 10'd266,
                       10'd226,  10'd158, 10'd92,  10'd24},
    ff_table        : {8'd240, 8'd224, 8'd208, 8'd192,
                       8'd176, 8'd160, 8'd144, 8'd128,
                       8'd112, 8'd96,  8'd80,  8'd64,
                       8'd48,  8'd32,  8'd16,  8'd0}
  };

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ACCESS,
    SERVE_ANSWER,
    SERVE_HOLD
  } serve_state_t;

  // Handshake
  logic                   request;
  logic [4:0]             request_index;
  logic                   request_write;
  logic [31:0]            request_data;
  logic                   request_sync;
  logic                   acknowledge;
  logic [31:0]            read_data;
  logic                   reset_seen;
  logic                   reset_pending;
  logic                   reset_echo;
  logic                   reset_echo_sync;
  logic                   armed;
  serve_state_t           serve_state;
  logic                   serve_start;

  // Access
  logic [4:0]             access_index;
  logic                   access_write;
  logic [31:0]            access_data;
  logic                   write_strobe;
  logic [31:0]            read_value;

  // Registers
  packet_config_t         config_live;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_event;
  logic [STATUS_BITS-1:0] status_clear;
  logic [11:0]            track;
  logic                   symbol_event;
  logic                   update_event;
  logic                   drop_event;
  logic                   corrected_event;
  logic [31:0]            symbol_count;
  logic [31:0]            update_count;
  logic [31:0]            drop_count;
  logic [31:0]            corrected_count;

  // ==========================================================================
  // APB slave (pclk)
  // ==========================================================================

  apb_slave u_apb_slave (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .reset_seen    (reset_seen),
    .reset_echo    (reset_echo)
  );

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Kept out of the core reset: a synchronizer cleared by rst would show a
  // fallen request or echo that the slave never sent.
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_reset_echo_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_echo),
    .q   (reset_echo_sync)
  );

  // ==========================================================================
  // Reset-seen level
  // ==========================================================================

  // The level rises only after the echo of the previous one has fallen, so
  // every core reset reaches the slave as a new rising edge. A reset during
  // that fall is kept pending until then. The echo is tested for 1 so that
  // an echo still unknown at power-up raises the level.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_echo_sync) begin
        if (!reset_seen) begin
          reset_pending <= 1'b1;
        end
      end else begin
        reset_seen    <= 1'b1;
        reset_pending <= 1'b0;
      end
    end else if (reset_pending && !reset_echo_sync) begin
      reset_seen    <= 1'b1;
      reset_pending <= 1'b0;
    end else if (reset_seen && reset_echo_sync) begin
      reset_seen <= 1'b0;
    end
  end

  // A request still high when the level clears may be one the slave is
  // failing, so service waits until the request has been seen low after it.
  // Armed is therefore never set while reset_seen or reset_pending is.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!reset_seen && !reset_pending && !request_sync) begin
      armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Service of one request
  // ==========================================================================

  assign serve_start = (serve_state == SERVE_IDLE) && request_sync && armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_state <= SERVE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (serve_start) begin
            serve_state <= SERVE_ACCESS;
          end
        end

        SERVE_ACCESS: begin
          serve_state <= SERVE_ANSWER;
        end

        SERVE_ANSWER: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            serve_state <= SERVE_HOLD;
          end else begin
            serve_state <= SERVE_IDLE;
          end
        end

        SERVE_HOLD: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // Held request taken into the core
  always_ff @(posedge clk) begin
    if (serve_start) begin
      access_index <= request_index;
      access_write <= request_write;
      access_data  <= request_data;
    end
  end

  assign write_strobe = (serve_state == SERVE_ACCESS) && access_write;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'h0000_0000;
    case (access_index)
      WORD_ID: begin
        read_value = ID_VALUE;
      end

      WORD_CONFIG: begin
        read_value[1:0]   = config_live.nss_minus1;
        read_value[3:2]   = config_live.nltf;
        read_value[15:8]  = config_live.ff_init;
        read_value[22:16] = config_live.pilot_seed;
      end

      WORD_MODULATION: begin
        read_value[11:0]  = config_live.modulation;
        read_value[27:16] = config_live.shift;
      end

      WORD_MIDAMBLE: begin
        read_value[5:0] = config_live.midamble_period;
      end

      WORD_TONE_MAP: begin
        read_value[9:0]   = config_live.dc_limit;
        read_value[25:16] = config_live.edge_limit;
      end

      WORD_PILOT_SIGN: begin
        read_value[15:0] = config_live.pilot_sign;
      end

      WORD_ECC_INJECT: begin
        read_value[1:0]   = ecc_mode;
        read_value[13:8]  = ecc_bit0;
        read_value[21:16] = ecc_bit1;
      end

      WORD_STATUS: begin
        read_value[STATUS_BITS-1:0] = status;
      end

      WORD_TRACK: begin
        read_value[11:0] = track;
      end

      WORD_SYMBOLS: begin
        read_value = symbol_count;
      end

      WORD_UPDATES: begin
        read_value = update_count;
      end

      WORD_DROPS: begin
        read_value = drop_count;
      end

      WORD_ECC_COUNT: begin
        read_value = corrected_count;
      end

      default: begin
        if (access_index[4:3] == GROUP_PILOT_BIN) begin
          read_value[9:0]   = config_live.pilot_bin[{access_index[2:0], 1'b0}];
          read_value[25:16] = config_live.pilot_bin[{access_index[2:0], 1'b1}];
        end
        if (access_index[4:2] == GROUP_FF_TABLE) begin
          read_value[7:0]   = config_live.ff_table[{access_index[1:0], 2'b00}];
          read_value[15:8]  = config_live.ff_table[{access_index[1:0], 2'b01}];
          read_value[23:16] = config_live.ff_table[{access_index[1:0], 2'b10}];
          read_value[31:24] = config_live.ff_table[{access_index[1:0], 2'b11}];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((serve_state == SERVE_ACCESS) && !access_write) begin
      read_data <= read_value;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      config_live <= CONFIG_RESET;
    end else if (write_strobe) begin
      case (access_index)
        WORD_CONFIG: begin
          config_live.nss_minus1 <= access_data[1:0];
          config_live.nltf       <= access_data[3:2];
          config_live.ff_init    <= access_data[15:8];
          config_live.pilot_seed <= access_data[22:16];
        end

        WORD_MODULATION: begin
          config_live.modulation <= access_data[11:0];
          config_live.shift      <= access_data[27:16];
        end

        WORD_MIDAMBLE: begin
          config_live.midamble_period <= access_data[5:0];
        end

        WORD_TONE_MAP: begin
          config_live.dc_limit   <= access_data[9:0];
          config_live.edge_limit <= access_data[25:16];
        end

        WORD_PILOT_SIGN: begin
          config_live.pilot_sign <= access_data[15:0];
        end

        default: begin
          if (access_index[4:3] == GROUP_PILOT_BIN) begin
            config_live.pilot_bin[{access_index[2:0], 1'b0}] <= access_data[9:0];
            config_live.pilot_bin[{access_index[2:0], 1'b1}] <= access_data[25:16];
          end
          if (access_index[4:2] == GROUP_FF_TABLE) begin
            config_live.ff_table[{access_index[1:0], 2'b00}] <= access_data[7:0];
            config_live.ff_table[{access_index[1:0], 2'b01}] <= access_data[15:8];
            config_live.ff_table[{access_index[1:0], 2'b10}] <= access_data[23:16];
            config_live.ff_table[{access_index[1:0], 2'b11}] <= access_data[31:24];
          end
        end
      endcase
    end
  end

  // Packet shadow
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_config <= CONFIG_RESET;
    end else if (latch) begin
      packet_config <= config_live;
    end
  end

  // An injection clears on the edge that applies it, unless a write lands there
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_mode <= 2'd0;
      ecc_bit0 <= 6'd0;
      ecc_bit1 <= 6'd0;
    end else if (write_strobe && (access_index == WORD_ECC_INJECT)) begin
      ecc_mode <= access_data[1:0];
      ecc_bit0 <= access_data[13:8];
      ecc_bit1 <= access_data[21:16];
    end else if (ecc_applied) begin
      ecc_mode <= 2'd0;
      ecc_bit0 <= 6'd0;
      ecc_bit1 <= 6'd0;
    end
  end

  // ==========================================================================
  // Status, counters and tracking
  // ==========================================================================

  // Event inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      status_event    <= '0;
      symbol_event    <= 1'b0;
      update_event    <= 1'b0;
      drop_event      <= 1'b0;
      corrected_event <= 1'b0;
    end else begin
      status_event    <= status_set;
      symbol_event    <= symbol_done;
      update_event    <= update_done;
      drop_event      <= update_dropped;
      corrected_event <= ecc_corrected;
    end
  end

  always_ff @(posedge clk) begin
    track <= {doppler_index, lambda};
  end

  // Sticky bits, an event on the clearing edge wins
  assign status_clear = (write_strobe && (access_index == WORD_STATUS)) ? access_data[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // Pass and error counters
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count    <= 32'd0;
      update_count    <= 32'd0;
      drop_count      <= 32'd0;
      corrected_count <= 32'd0;
    end else begin
      if (symbol_event) begin
        symbol_count <= symbol_count + 32'd1;
      end
      if (update_event) begin
        update_count <= update_count + 32'd1;
      end
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
      if (corrected_event) begin
        corrected_count <= corrected_count + 32'd1;
      end
    end
  end

endmodule
