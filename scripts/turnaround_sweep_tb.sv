// ============================================================================
// turnaround_sweep_tb.sv  Turnaround and pilot-read drops over pilot maps
// ============================================================================

module turnaround_sweep_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF    = 0.4715;
  localparam realtime PCLK_HALF   = 4.0;
  localparam int      PACKET_LIMIT = 400000;

  // Decoder modes of a map line
  localparam int DECODER_EARLY  = 0;
  localparam int DECODER_OUTPUT = 1;
  localparam int DECODER_LATE   = 2;
  localparam int DECODER_RANDOM = 3;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic [23:0]  s_tone_tdata  = '0;
  logic         s_tone_tvalid = 1'b0;
  logic         s_tone_tlast  = 1'b0;
  logic         s_tone_tuser  = 1'b0;
  logic         s_tone_tready;

  logic [39:0]  s_reenc_tdata  = '0;
  logic         s_reenc_tvalid = 1'b0;
  logic         s_reenc_tlast  = 1'b0;
  logic         s_reenc_tuser  = 1'b0;
  logic         s_reenc_tready;

  logic [151:0] m_eq_tdata;
  logic         m_eq_tvalid;
  logic         m_eq_tready = 1'b1;
  logic         m_eq_tlast;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [15:0]  scan_out;

  giewont_cet #(.LANES(LANES)) dut (.*, .scan_en(1'b0), .scan_in(16'd0));

  initial forever begin
    #CLK_HALF clk = 1'b1;
    #CLK_HALF clk = 1'b0;
  end

  initial begin
    #3.217;
    forever #PCLK_HALF pclk = ~pclk;
  end

  longint cycle = 0;

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_write_once(input logic [11:0] address, input logic [31:0] data, output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 64) begin
        $display("ERROR register write to %h not answered", address);
        $finish;
      end
    end
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A write during a core reset is answered with an error and repeated
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error = 1'b1;
    for (int attempt = 0; attempt < 4 && error; attempt++) apb_write_once(address, data, error);
    if (error) $display("ERROR register write to %h refused", address);
  endtask

  // ==========================================================================
  // Map lines
  // ==========================================================================

  // name nltf midamble data_symbols decoder gap pilot0 .. pilot15 [tail_gap lead pause_beats pause_shift decoder_max]
  typedef struct {
    string name;
    int    nltf;
    int    midamble;
    int    data_symbols;
    int    decoder;
    int    gap;
    int    pilot_bins[16];
    int    tail_gap;
    int    lead;
    int    pause_beats;
    int    pause_shift;
    int    decoder_max;
  } map_t;

  map_t maps[$];

  function automatic int data_bins(map_t map);
    int count = 0;
    for (int k = 0; k < 1024; k++) begin
      bit pilot = 1'b0;
      int magnitude = k < 512 ? k : 1024 - k;
      for (int p = 0; p < 16; p++) if (map.pilot_bins[p] == k) pilot = 1'b1;
      if (!pilot && magnitude > 2 && magnitude <= 500) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Output count and decoder
  // ==========================================================================

  int     outputs_done = 0;
  int     symbols_in   = 0;
  int     pass_beats   = 0;
  int     pass_length  = -1;
  longint output_end[int];
  int     symbol_bins[int];
  bit     symbol_first[int];
  int     symbol_delay[int];
  int     decoder_mode = DECODER_EARLY;
  int     next_points  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_eq_tvalid && m_eq_tready) begin
      if (m_eq_tlast) begin
        if (pass_length < 0) pass_length = pass_beats + 1;
        pass_beats = 0;
        output_end[outputs_done] = cycle;
        outputs_done = outputs_done + 1;
      end else begin
        pass_beats = pass_beats + 1;
      end
    end
  end

  function automatic bit points_due(int symbol);
    if (symbol >= symbols_in) return 1'b0;
    case (decoder_mode)
      DECODER_EARLY:  return 1'b1;
      DECODER_OUTPUT: return output_end.exists(symbol);
      default:        return output_end.exists(symbol) && cycle >= output_end[symbol] + symbol_delay[symbol];
    endcase
  endfunction

  task automatic decoder();
    forever begin
      if (points_due(next_points)) begin
        for (int point = 0; point < symbol_bins[next_points]; point++) begin
          forever begin
            @(negedge clk);
            s_reenc_tdata  = {$urandom, $urandom};
            s_reenc_tlast  = point == symbol_bins[next_points] - 1;
            s_reenc_tuser  = point == 0 && symbol_first[next_points];
            s_reenc_tvalid = 1'b1;
            if (s_reenc_tready === 1'b1) break;
          end
        end
        next_points++;
      end else begin
        @(negedge clk);
        s_reenc_tvalid = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Turnaround
  // ==========================================================================

  // Edge T takes beat 2047 of a data symbol at the port. The line gives the
  // edges from T to the first edge sampling m_eq_tvalid high, whether an
  // earlier output was still pending at T, whether an edge from T on was
  // stopped, the bank accesses of the update and output passes from 12 edges
  // before T, and the edge of the pilot solve's start after T.
  string     map_name;
  bit        measuring     = 1'b0;
  bit        in_data       = 1'b0;
  int        offered_beat  = -1;
  bit        offered_data  = 1'b0;
  int        symbol_count  = 0;
  bit        timing        = 1'b0;
  longint    edge_t;
  int        timed_symbol;
  int        data_symbols_taken = 0;
  bit        pending;
  bit        stopped;
  int        update_accesses;
  int        output_reads;
  int        solve_edge;
  bit [15:0] update_history = '0;
  bit [15:0] output_history = '0;

  always @(posedge clk) begin : turnaround
    bit update_now;
    bit output_now;
    update_now     = dut.u_chan_store.u_read_valid || dut.u_chan_store.u_write_valid;
    output_now     = dut.u_chan_store.o_read_valid;
    update_history = {update_history[14:0], update_now};
    output_history = {output_history[14:0], output_now};

    if (timing) begin
      if (dut.u_tone_in.hold) stopped = 1'b1;
      update_accesses += update_now;
      output_reads    += output_now;
      if (dut.u_chan_store.solve_start && solve_edge < 0) solve_edge = int'(cycle - edge_t);
      if (m_eq_tvalid) begin
        $display("TURN %s symbol=%0d edges=%0d pending=%0d stopped=%0d update=%0d output=%0d solve=%0d",
                 map_name, timed_symbol, cycle - edge_t, pending, stopped, update_accesses, output_reads, solve_edge);
        timing = 1'b0;
      end
    end

    if (measuring && offered_data && s_tone_tvalid && s_tone_tready && offered_beat == 2047) begin
      timing          = 1'b1;
      edge_t          = cycle;
      timed_symbol    = data_symbols_taken;
      pending         = outputs_done < data_symbols_taken || m_eq_tvalid;
      stopped         = 1'b0;
      update_accesses = $countones(update_history[11:0]);
      output_reads    = $countones(output_history[11:0]);
      solve_edge      = -1;
    end
    if (offered_data && s_tone_tvalid && s_tone_tready && offered_beat == 2047) data_symbols_taken++;
  end

  // ==========================================================================
  // Pilot-read drops
  // ==========================================================================

  // An edge at which the head beat of a data symbol waits for the pilot scan
  // charges the following tready-low cycle to the pilot reads. The first beat
  // of a symbol is not counted, because it also waits for the update and
  // buffer conditions.
  bit waiting_on_scan = 1'b0;
  int drop_run        = 0;
  int drop_longest    = 0;
  int drop_total      = 0;

  always @(posedge clk) begin : drops
    if (measuring) begin
      if (s_tone_tready === 1'b0 && waiting_on_scan) begin
        drop_run++;
        drop_total++;
        if (drop_run > drop_longest) drop_longest = drop_run;
      end else begin
        drop_run = 0;
      end
    end

    waiting_on_scan = dut.accept_enable && !dut.u_tone_in.hold && !dut.u_tone_in.pop && dut.u_tone_in.valid0 &&
                      !dut.u_tone_in.seeking && !dut.u_tone_in.head_user && dut.u_tone_in.kind_data &&
                      !dut.u_tone_in.at_start && !dut.u_tone_in.scan_ok;

    if (measuring && dut.u_tone_in.consume && !dut.u_tone_in.hold && dut.u_tone_in.at_end) begin
      if (dut.u_tone_in.kind_data)
        $display("DROP %s symbol=%0d longest=%0d total=%0d", map_name, symbol_count, drop_longest, drop_total);
      symbol_count++;
      drop_longest = 0;
      drop_total   = 0;
    end
  end

  // ==========================================================================
  // Tone stream
  // ==========================================================================

  task automatic tone_beat(input logic [23:0] data, input logic last, input logic user, input int beat,
                           input bit data_symbol);
    forever begin
      @(negedge clk);
      s_tone_tdata  = data;
      s_tone_tlast  = last;
      s_tone_tuser  = user;
      s_tone_tvalid = 1'b1;
      offered_beat  = beat;
      offered_data  = data_symbol;
      if (s_tone_tready === 1'b1) break;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_tone_tvalid = 1'b0;
      offered_beat  = -1;
      offered_data  = 1'b0;
    end
  endtask

  task automatic run_map(map_t map);
    int     kinds[$];
    int     ltf_symbols = map.nltf == 0 ? 1 : map.nltf == 1 ? 2 : 4;
    int     data_index  = 0;
    int     points      = data_bins(map);
    longint start;

    for (int i = 0; i < ltf_symbols; i++) kinds.push_back(0);
    for (int d = 0; d < map.data_symbols; d++) begin
      if (map.midamble != 0 && d != 0 && d % map.midamble == 0)
        for (int i = 0; i < ltf_symbols; i++) kinds.push_back(0);
      kinds.push_back(1);
    end

    // Configuration
    apb_write(12'h004, (32'h7F << 16) | (32'hC0 << 8) | (map.nltf << 2) | 32'd3);
    apb_write(12'h00C, map.midamble);
    apb_write(12'h010, (32'd500 << 16) | 32'd2);
    for (int r = 0; r < 8; r++) apb_write(12'h040 + 4 * r, (map.pilot_bins[2 * r + 1] << 16) | map.pilot_bins[2 * r]);
    idle(100 + map.lead);

    map_name     = map.name;
    decoder_mode = map.decoder;
    symbol_count = 0;
    drop_run     = 0;
    drop_longest = 0;
    drop_total   = 0;
    measuring    = 1'b1;
    start        = cycle;

    foreach (kinds[s]) begin
      int gap = map.gap >= 0 ? map.gap : $urandom_range(0, 7);
      if (s != 0 && gap > 0) idle(gap);
      in_data = kinds[s] == 1;
      for (int beat = 0; beat < 2048; beat++) begin
        if (cycle - start > PACKET_LIMIT) begin
          $display("ERROR %s did not finish its tones", map.name);
          $finish;
        end

        // Hold back the last beats until the earlier output pass is nearly out
        if (in_data && data_index >= 1 && map.pause_beats >= 0 && pass_length > 0 && beat == 2008 - map.pause_shift)
          while (outputs_done < symbols_in &&
                 !(outputs_done == symbols_in - 1 && pass_length - pass_beats <= map.pause_beats)) idle(1);

        if (in_data && beat >= 1968 && map.tail_gap > 0 && $urandom_range(0, 99) < map.tail_gap)
          idle($urandom_range(1, 3));

        tone_beat($urandom, beat == 2047, s == 0 && beat == 0, beat, in_data);
      end

      if (in_data) begin
        symbol_bins[symbols_in]  = points;
        symbol_first[symbols_in] = data_index == 0;
        symbol_delay[symbols_in] = map.decoder == DECODER_RANDOM ? $urandom_range(0, map.decoder_max)
                                                                 : $urandom_range(300, 2500);
        data_index++;
        @(posedge clk);
        symbols_in++;
      end
    end
    idle(1);
    in_data = 1'b0;

    while (outputs_done < symbols_in) begin
      @(negedge clk);
      if (cycle - start > PACKET_LIMIT) begin
        $display("ERROR %s did not finish its output", map.name);
        $finish;
      end
    end
    idle(20);
    measuring = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string file_name;
    string line;
    int    file;
    int    fields;
    map_t  map;

    if (!$value$plusargs("maps=%s", file_name)) begin
      $display("ERROR no +maps file given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", file_name);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2) continue;
      map.tail_gap    = 0;
      map.lead        = 0;
      map.pause_beats = -1;
      map.pause_shift = 0;
      map.decoder_max = 0;
      fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                       map.name, map.nltf, map.midamble, map.data_symbols, map.decoder, map.gap,
                       map.pilot_bins[0], map.pilot_bins[1], map.pilot_bins[2], map.pilot_bins[3], map.pilot_bins[4], map.pilot_bins[5],
                       map.pilot_bins[6], map.pilot_bins[7], map.pilot_bins[8], map.pilot_bins[9], map.pilot_bins[10], map.pilot_bins[11],
                       map.pilot_bins[12], map.pilot_bins[13], map.pilot_bins[14], map.pilot_bins[15],
                       map.tail_gap, map.lead, map.pause_beats, map.pause_shift, map.decoder_max);
      if (fields != 22 && fields != 27) begin
        $display("ERROR unreadable map line: %s", line);
        $finish;
      end
      maps.push_back(map);
    end
    $fclose(file);

    repeat (100) @(negedge clk);
    presetn = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    fork decoder(); join_none
    foreach (maps[i]) run_map(maps[i]);
    $display("DONE maps=%0d cycles=%0d", maps.size(), cycle);
    $finish;
  end

endmodule
