// ============================================================================
// apb_slave.sv  APB slave and request side of the handshake
// ============================================================================

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        reset_seen,
  output logic        reset_echo
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        reset;
  logic        acknowledge_sync;
  logic        reset_seen_sync;
  logic [9:0]  word;
  logic        mapped;
  logic        setup;

  assign reset = ~presetn;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Both restart from 0 with presetn. A request launched on that 0 is safe,
  // because the core drops the acknowledge of a withdrawn request within six
  // clk cycles, well inside one pclk cycle, and a reset-seen level that is
  // still set fails the access in BUSY.
  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .rst (reset),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_reset_seen_sync (
    .clk (pclk),
    .rst (reset),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  // The echo is taken on the edge at which the state machine acts on the
  // level, so a request failed for a core reset has fallen when it rises.
  always_ff @(posedge pclk) begin
    if (reset) begin
      reset_echo <= 1'b0;
    end else begin
      reset_echo <= reset_seen_sync;
    end
  end

  // ==========================================================================
  // Address map
  // ==========================================================================

  assign word   = apb_paddr[11:2];
  assign mapped = (apb_paddr[1:0] == 2'b00)
               && ((word <= 10'd12) || ((word >= 10'd16) && (word <= 10'd27)));

  // ==========================================================================
  // Transfer state machine
  // ==========================================================================

  assign setup = apb_psel && !apb_penable;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (!mapped || reset_seen_sync) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state       <= DONE;
            end else if (!acknowledge_sync) begin
              request <= 1'b1;
              state   <= BUSY;
            end else begin
              state <= START;
            end
          end
        end

        START: begin
          if (reset_seen_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= BUSY;
          end
        end

        BUSY: begin
          if (reset_seen_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end else if (acknowledge_sync) begin
            request    <= 1'b0;
            apb_pready <= 1'b1;
            state      <= DONE;
          end
        end

        DONE: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Held request and read data
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if ((state == IDLE) && setup) begin
      request_index <= apb_paddr[6:2];
      request_write <= apb_pwrite;
      request_data  <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if ((state == BUSY) && acknowledge_sync) begin
      apb_prdata <= read_data;
    end
  end

endmodule
