// ============================================================================
// giewont_pkg.sv  Shared types and pipeline latencies
// ============================================================================

package giewont_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int STREAMS       = 4;
  localparam int BINS          = 1024;
  localparam int BEATS         = 2048;
  localparam int PILOTS        = 16;
  localparam int GRID_BINS     = 64;
  localparam int FF_ENTRIES    = 16;

  // --------------------------------------------------------------------------
  // Pipeline latencies, in cycles that the global hold does not stop
  // --------------------------------------------------------------------------

  localparam int LAT_CORRECT      = 3;   // tone_correct: tone in to corrected tone out
  localparam int LAT_LANE_PRODUCT = 3;   // stream_lane: channel and level in to product out
  localparam int LAT_SUM          = 3;   // lane_sum: products in to error out
  localparam int LAT_LANE_UPDATE  = 4;   // stream_lane: error in to updated channel out
  localparam int LAT_DESPREAD     = 2;   // ltf_despread: tone and partial in to result out
  localparam int LAT_SOLVE_MAX    = 23;  // pilot_solve: solve pulse to done pulse, at most
  localparam int LAT_DOPPLER_MAX  = 64;  // doppler: group_end pulse to done pulse, at most

  localparam int LAT_LANE = LAT_LANE_PRODUCT + LAT_SUM + LAT_LANE_UPDATE;

  // --------------------------------------------------------------------------
  // Packet configuration, latched when a preamble starts its despread
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]                    nss_minus1;
    logic [1:0]                    nltf;
    logic [7:0]                    ff_init;
    logic [6:0]                    pilot_seed;
    logic [STREAMS-1:0][2:0]       modulation;
    logic [STREAMS-1:0][2:0]       shift;
    logic [5:0]                    midamble_period;
    logic [9:0]                    dc_limit;
    logic [9:0]                    edge_limit;
    logic [PILOTS-1:0]             pilot_sign;
    logic [PILOTS-1:0][9:0]        pilot_bin;
    logic [FF_ENTRIES-1:0][7:0]    ff_table;
  } packet_config_t;

  // --------------------------------------------------------------------------
  // Sticky status bits
  // --------------------------------------------------------------------------

  localparam int STATUS_BITS           = 10;
  localparam int STATUS_PILOT_ZERO     = 0;
  localparam int STATUS_GRID_ZERO      = 1;
  localparam int STATUS_ECC_SINGLE     = 2;
  localparam int STATUS_ECC_DOUBLE     = 3;
  localparam int STATUS_TAG_ERROR      = 4;
  localparam int STATUS_TONE_FRAME     = 5;
  localparam int STATUS_TONE_CUT       = 6;
  localparam int STATUS_REENC_FRAME    = 7;
  localparam int STATUS_UPDATE_DROPPED = 8;
  localparam int STATUS_HOLD_LONG      = 9;

endpackage
