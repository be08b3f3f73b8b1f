`timescale 1ns/1fs

module murcia_lbs_tb;

  localparam int  RING = 1024;               // scoreboard places per flow
  localparam real RATE_MIN = 126.7;          // Gb/s at 128 Gb/s offered
  localparam int  BEATS_PAST_FIFO = 20;      // beats after which a cell has left u_ingress
  localparam real LONE_LATENCY_NS = 40.0;    // rx beat 0 to tx beat 0, lone cell, i to i
  localparam real LIGHT_LATENCY_NS = 94.0;   // rx beat 3 to tx beat 0, light load
  localparam real RESET_RX_NS = 12.0;        // core reset to rx_ready low
  localparam real PORT_RESET_NS = 6.0;       // port reset to rx_ready and tx_valid low
  localparam real RESET_ACK_NS = 8.0;        // core reset to reg_ack low
  localparam int  ACK_CYCLES = 20;           // synchronizer and 16-cycle access
  localparam int  ACK_FALL_CYCLES = 8;
  localparam int  MAX_ERRORS = 30;
  localparam int  ACK_TIMEOUT_CYCLES = 64;   // reg_ack wait before the access counts as hung
  localparam int  TX_FLUSH_CELLS = 7;        // 3 buffer slots, 12 FIFO beats and the tx register
  localparam int  HOLD_LONG_CYCLES = 500;
  localparam real LATIN_WARMUP_NS = 4000.0;  // steady window for the Latin pattern
  localparam real LATIN_WINDOW_NS = 8000.0;
  localparam int  SEQ_WRAPS_MIN = 32;
  localparam real SCAN_PERIOD = 10.0;        // 100 MHz shift clock
  localparam int  TEST_RESET_CYCLES = 16;    // twice the minimum reset length
  localparam int  TEST_READY_CYCLES = 16;    // reset release to rx_ready on scan_clk
  localparam int  TEST_CELLS = 32;           // cells offered per port in test mode
  localparam int  HOT_PCT = 50;              // share of every source's cells for the hot output
  localparam real HOT_WARMUP_NS = 400.0;
  localparam real HOT_WINDOW_NS = 1500.0;
  localparam real HOT_HOLD_NS = 1000.0;
  localparam real HOT_QUIET_NS = 400.0;      // end of the hold-off without an rx beat
  localparam real REUSE_NS = 5000.0;
  localparam int  PULSE_ON_MAX = 12;         // tx_ready pulses, port cycles
  localparam int  PULSE_OFF_MAX = 8;
  localparam int  DISCARD_CELLS = 22;        // cells parked in one pool before its port reset
  localparam int  DISCARD_CYCLES = 12;       // core cycles of that reset
  localparam int  FLUSH_CYCLES = 80;         // long enough to discard a full pool
  localparam int  DRAIN_HOLDS = 12;          // hold-offs of the queue that drains while it fills
  localparam int  PARK_CELLS = 36;           // enough to fill a queue and back up the ingress
  localparam int  LATER_CELLS = 16;          // cells queued behind the lone partial frame
  localparam int  LATER_PASS_MAX = 8;        // later cells that may leave before it
  localparam real LEND_WARMUP_NS = 1000.0;   // three sources load the output, plus 0 to 500 ns
  localparam real LEND_SETTLE_NS = 400.0;
  localparam real LEND_WINDOW_NS = 1000.0;
  localparam real LEND_PAUSE_NS = 300.0;
  localparam real LEND_SURPLUS_MAX = 8.0;    // cells the late source may hold beyond the fewest

  localparam int SRC_IDLE = 0;
  localparam int SRC_FULL = 1;
  localparam int SRC_LIGHT = 2;
  localparam int SRC_COUNT = 3;

  localparam int DEST_FIXED = 0;
  localparam int DEST_LATIN4 = 1;
  localparam int DEST_LATIN3 = 2;
  localparam int DEST_RANDOM = 3;
  localparam int DEST_MIX = 4;
  localparam int DEST_HOT = 5;
  localparam int DEST_SCRIPT = 6;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_OFF = 2;
  localparam int SINK_PULSE = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h001;
  localparam logic [11:0] ADDR_SLOT = 12'h002;
  localparam logic [31:0] ID_VALUE = 32'h4C42_5301;

  // RUN CONTROL
  string  test_list;                 // +test: names separated by commas, run in turn
  string  test_name;
  int     seed;
  real    core_period;
  logic [63:0] run_salt;
  int     errors = 0;
  string  first_error = "";
  bit     judge;
  real    watchdog_ns;
  real    watchdog_end = 30001.0;
  real    warmup_ns;
  real    window_ns;
  real    port_override;
  string  inject;                    // bench self-test: the bad input to apply
  bit     test_clocking = 1'b0;      // shift-mode clocking: scan_clk on the core tree
  bit     scan_steps = 1'b0;         // ports worked on scan_clk
  logic   test_mode_pin = 1'b0;
  int     skip_flow;                 // flow that +inject=skip breaks, or -1 for every flow of port 2

  // CLOCKS AND RESETS
  logic core_clk;
  logic scan_clk;
  logic port_clk [4];
  real  port_half [4];               // port cycle of the bench
  real  port_clock_half [4];         // port clock pins
  longint port_clock_cycles [4] = '{default: 0};
  logic core_rst_n;
  logic port_rst_n [4];
  real  core_ta;
  real  core_td;
  real  port_ta [4];
  real  port_td [4];

  // PINS
  logic         rx_valid [4];
  logic [127:0] rx_data [4];
  logic [11:0]  rx_side [4];
  logic         tx_ready [4];
  wire  [3:0]   rx_ready_w;
  wire  [3:0]   tx_valid_w;
  wire  [127:0] tx_data_w [4];
  wire  [11:0]  tx_side_w [4];
  wire  [75:0]  scan_out;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // SAMPLED DUT OUTPUTS
  logic         rx_ready_seen [4];
  logic         tx_valid_seen [4];
  logic [127:0] tx_data_seen [4];
  logic [11:0]  tx_side_seen [4];

  // SOURCES
  int          src_mode [4];
  int          dest_mode [4];
  int          dest_fixed [4];
  int          dest_minor [4];
  int          dest_script [4][$];       // destinations of the next cells, in order
  int          pause_pct [4];
  int          gap_min [4];
  int          gap_max [4];
  int          gap_left [4];
  int          one_shot [4];
  int          hold_after [4];
  bit          holding [4];
  bit          src_stop;
  bit          cell_open [4];
  int          cell_beat [4];
  logic [1:0]  cell_dest [4];
  logic [31:0] cell_seq [4];
  logic [9:0]  cell_tag [4];
  longint      pattern_count [4];
  logic [31:0] next_seq [16];
  logic [63:0] rng [5];

  // SINKS
  int          sink_mode [4];
  int          sink_pct [4];
  int          hold_at [4];
  bit          sink_holding [4];
  bit          sink_open [4];
  int          sink_beat [4];
  logic [1:0]  sink_src [4];
  logic [31:0] sink_seq [4];
  logic [9:0]  sink_tag [4];
  bit          pulse_on [4] = '{default: 1'b0};
  int          pulse_left [4] = '{default: 0};

  // SCOREBOARD
  logic [31:0] flow_head [16];
  logic [31:0] flow_tail [16];
  logic [9:0]  sb_tag [16][RING];
  bit          sb_whole [16][RING];
  bit          sb_lose [16][RING];
  bit          sb_cut [16][RING];
  real         sb_t0 [16][RING];
  real         sb_t3 [16][RING];
  longint      sb_mark [16][RING];
  longint      sb_rank [16][RING];

  // COUNTS
  // Values that other processes change are initialised at their declarations. Verilator
  // folds a value assigned in the main block across that block's own timing controls.
  longint rx_beats [4];
  longint tx_beats [4];
  longint rx_low_cycles [4];
  longint tx_cell_starts [4];
  longint cells_from [4][4];
  longint cnt_in [4];
  longint cnt_out [4];
  longint cnt_cut [4];
  longint cnt_to [4];
  longint cells_lost = 0;
  longint cells_delivered = 0;
  longint cells_sent = 0;
  longint cnt_cut_total = 0;
  real    last_lat0 [4];
  bit     lat_check;
  real    lat_max = 0.0;
  longint flow_sent [16];
  bit     first_seen [16];
  real    first_lat0 [16];
  longint rx_blocked [4] = '{default: 0};    // port cycles with a beat offered and rx_ready low
  longint ready_cycles [4] = '{default: 0};  // port cycles with tx_ready high
  longint arrivals [4] = '{default: 0};      // cells taken whole for each output
  longint newest [4] = '{default: -1};       // highest arrival rank delivered
  longint overtake_max [4] = '{default: 0};
  longint reset_edges [4] = '{default: 0};   // core_clk edges seen while the port reset is low

  // RATE WINDOW
  real    win_t0;
  real    win_t1;
  longint win_tx [4];
  longint win_rx [4];
  longint win_low [4];
  longint win_blocked [4];
  longint win_ready [4];
  longint win_from [4][4];
  real    rate_tx [4];
  real    rate_rx [4];
  real    rate_to [4];
  longint win_to [4];

  // REGISTER MASTER
  longint mark_clear = 0;
  int     master_phase;
  real    req_rise_t;
  real    req_fall_t;
  logic   ack_seen;
  logic [31:0] rdata_seen;

  murcia_lbs dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode_pin),
    .scan_en     (1'b0),
    .scan_in     (76'd0),
    .scan_out    (scan_out),
    .port_clk0   (port_clk[0]),
    .port_rst_n0 (port_rst_n[0]),
    .p0_rx_valid (rx_valid[0]),
    .p0_rx_data  (rx_data[0]),
    .p0_rx_side  (rx_side[0]),
    .p0_rx_ready (rx_ready_w[0]),
    .p0_tx_valid (tx_valid_w[0]),
    .p0_tx_data  (tx_data_w[0]),
    .p0_tx_side  (tx_side_w[0]),
    .p0_tx_ready (tx_ready[0]),
    .port_clk1   (port_clk[1]),
    .port_rst_n1 (port_rst_n[1]),
    .p1_rx_valid (rx_valid[1]),
    .p1_rx_data  (rx_data[1]),
    .p1_rx_side  (rx_side[1]),
    .p1_rx_ready (rx_ready_w[1]),
    .p1_tx_valid (tx_valid_w[1]),
    .p1_tx_data  (tx_data_w[1]),
    .p1_tx_side  (tx_side_w[1]),
    .p1_tx_ready (tx_ready[1]),
    .port_clk2   (port_clk[2]),
    .port_rst_n2 (port_rst_n[2]),
    .p2_rx_valid (rx_valid[2]),
    .p2_rx_data  (rx_data[2]),
    .p2_rx_side  (rx_side[2]),
    .p2_rx_ready (rx_ready_w[2]),
    .p2_tx_valid (tx_valid_w[2]),
    .p2_tx_data  (tx_data_w[2]),
    .p2_tx_side  (tx_side_w[2]),
    .p2_tx_ready (tx_ready[2]),
    .port_clk3   (port_clk[3]),
    .port_rst_n3 (port_rst_n[3]),
    .p3_rx_valid (rx_valid[3]),
    .p3_rx_data  (rx_data[3]),
    .p3_rx_side  (rx_side[3]),
    .p3_rx_ready (rx_ready_w[3]),
    .p3_tx_valid (tx_valid_w[3]),
    .p3_tx_data  (tx_data_w[3]),
    .p3_tx_side  (tx_side_w[3]),
    .p3_tx_ready (tx_ready[3]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // ERRORS AND END OF RUN
  task automatic error(input string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s (and %0d more errors)", first_error, errors - 1);
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    error($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s", first_error);
    $finish;
  end

  // Optional trace of delivered rates, one line per period
  initial begin : rate_trace
    real    period;
    longint last [4];
    #1.0;
    if ($value$plusargs("trace_ns=%f", period)) begin
      for (int p = 0; p < 4; p++)
        last[p] = tx_beats[p];
      forever begin
        #(period);
        $display("TRACE %0.0f ns: egress %0.2f %0.2f %0.2f %0.2f Gb/s", $realtime,
                 real'(tx_beats[0] - last[0]) * 128.0 / period, real'(tx_beats[1] - last[1]) * 128.0 / period,
                 real'(tx_beats[2] - last[2]) * 128.0 / period, real'(tx_beats[3] - last[3]) * 128.0 / period);
        for (int p = 0; p < 4; p++)
          last[p] = tx_beats[p];
      end
    end
  end

  // RANDOM NUMBERS AND CELL CONTENT
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] draw(input int stream);
    rng[stream] = rng[stream] + 64'h9E37_79B9_7F4A_7C15;
    return mix64(rng[stream]);
  endfunction

  function automatic int percent(input int stream);
    logic [63:0] value;
    value = draw(stream);
    return int'(value[31:0] % 100);
  endfunction

  function automatic logic [127:0] make_beat(input logic [1:0] src, input logic [1:0] dest,
                                             input logic [31:0] seq, input logic [1:0] beat,
                                             input logic [9:0] tag);
    logic [47:0]  head;
    logic [63:0]  hash;
    logic [111:0] body;
    logic [15:0]  check;
    head = {src, dest, beat, tag, seq};
    hash = mix64({16'h1B5A, head} ^ run_salt);
    body = {8'h5A, head, hash[55:0]};
    check = 16'hA5C3;
    for (int k = 0; k < 7; k++)
      check = check ^ body[16 * k +: 16];
    return {body, check};
  endfunction

  function automatic string describe(input logic [127:0] data);
    return $sformatf("{src %0d, dest %0d, seq %0d, beat %0d, tag %0h}", data[119:118], data[117:116],
                     data[103:72], data[115:114], data[113:104]);
  endfunction

  function automatic int permutation(input longint round, input int size, input int position);
    int order [4];
    logic [63:0] hash;
    int pick;
    int swap;
    hash = mix64(64'(round) ^ 64'h5C1E_0A77_D3B9_4F21 ^ run_salt ^ 64'(size));
    for (int k = 0; k < 4; k++)
      order[k] = k;
    for (int k = size - 1; k > 0; k--) begin
      pick = int'(hash % 64'(k + 1));
      hash = hash / 64'(k + 1);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    return order[position];
  endfunction

  function automatic int pick_dest(input int p);
    longint count;
    logic [63:0] hash;
    int dest;
    count = pattern_count[p];
    pattern_count[p] = count + 1;
    case (dest_mode[p])
      DEST_LATIN4:
        dest = permutation(count / 16, 4, (p + int'((count / 4) % 4)) % 4);
      DEST_LATIN3:
        dest = permutation(count / 12, 3, (p + int'((count / 4) % 3)) % 3);
      DEST_RANDOM: begin
        hash = draw(p);
        dest = int'(hash[1:0]);
      end
      DEST_MIX: begin
        hash = mix64(64'((count / 16) * 4 + p) ^ run_salt);
        dest = (int'(count % 16) == int'(hash[3:0])) ? dest_minor[p] : dest_fixed[p];
      end
      DEST_SCRIPT:
        dest = dest_script[p].pop_front();
      DEST_HOT: begin
        if (percent(p) < HOT_PCT)
          dest = dest_fixed[p];
        else
          dest = (dest_fixed[p] + 1 + int'(draw(p) % 64'd3)) % 4;
      end
      default:
        dest = dest_fixed[p];
    endcase
    return dest;
  endfunction

  // SCOREBOARD TASKS
  function automatic int place(input logic [31:0] seq);
    return int'(seq[9:0]);
  endfunction

  task automatic mark_core_reset();
    logic [31:0] seq;
    for (int f = 0; f < 16; f++)
      for (seq = flow_head[f]; seq != flow_tail[f]; seq++)
        sb_lose[f][place(seq)] = 1'b1;
  endtask

  // Cells of a port under reset may be lost. A whole cell from it that BEATS_PAST_FIFO later
  // beats have followed has left the pin register and the deepest FIFO, so it sits in its VOQ
  // and must still be delivered.
  task automatic mark_port_reset(input int p);
    logic [31:0] seq;
    int i;
    for (int f = 0; f < 16; f++) begin
      if ((f / 4) == p || (f % 4) == p) begin
        for (seq = flow_head[f]; seq != flow_tail[f]; seq++) begin
          i = place(seq);
          if ((f % 4) == p || !sb_whole[f][i] || (rx_beats[p] - sb_mark[f][i]) < longint'(BEATS_PAST_FIFO))
            sb_lose[f][i] = 1'b1;
        end
      end
    end
  endtask

  function automatic int outstanding();
    logic [31:0] seq;
    int count;
    count = 0;
    for (int f = 0; f < 16; f++)
      for (seq = flow_head[f]; seq != flow_tail[f]; seq++)
        if (!sb_lose[f][place(seq)] && !sb_cut[f][place(seq)])
          count++;
    return count;
  endfunction

  function automatic logic [31:0] in_flight(input int f);
    return flow_tail[f] - flow_head[f];
  endfunction

  // RX SIDE
  task automatic cut_open_cell(input int p);
    int f;
    f = p * 4 + int'(cell_dest[p]);
    if (cell_beat[p] > 0) begin
      sb_cut[f][place(cell_seq[p])] = 1'b1;
      cnt_cut[p]++;
      cnt_cut_total++;
    end else begin
      next_seq[f] = cell_seq[p];
    end
    cell_open[p] = 1'b0;
  endtask

  task automatic rx_accept(input int p, input real edge_t);
    int f;
    int i;
    int b;
    f = p * 4 + int'(cell_dest[p]);
    i = place(cell_seq[p]);
    b = cell_beat[p];
    rx_beats[p]++;
    if (b == 0) begin
      if (cell_seq[p] != flow_tail[f])
        error($sformatf("bench: flow %0d->%0d registers seq %0d, expected %0d", p, cell_dest[p],
                        cell_seq[p], flow_tail[f]));
      flow_tail[f] = cell_seq[p] + 1;
      if (flow_tail[f] - flow_head[f] >= RING)
        error($sformatf("flow %0d->%0d has %0d cells outstanding", p, cell_dest[p],
                        flow_tail[f] - flow_head[f]));
      sb_tag[f][i] = cell_tag[p];
      sb_whole[f][i] = 1'b0;
      sb_cut[f][i] = 1'b0;
      sb_lose[f][i] = !port_rst_n[cell_dest[p]];
      sb_t0[f][i] = edge_t;
    end else if (core_td > sb_t0[f][i]) begin
      // a core reset between two beats cuts the cell
      if (sb_t0[f][i] < core_ta)
        sb_cut[f][i] = 1'b1;
      else
        sb_lose[f][i] = 1'b1;
    end
    if (!core_rst_n || !port_rst_n[p])
      sb_lose[f][i] = 1'b1;
    if (b == 3) begin
      sb_whole[f][i] = 1'b1;
      sb_t3[f][i] = edge_t;
      sb_mark[f][i] = rx_beats[p];
      sb_rank[f][i] = arrivals[cell_dest[p]];
      arrivals[cell_dest[p]]++;
      cells_sent++;
      flow_sent[f]++;
      if (sb_cut[f][i]) begin
        cnt_cut[p]++;
        cnt_cut_total++;
      end else begin
        cnt_in[p]++;
        cnt_to[cell_dest[p]]++;
      end
    end
    cell_beat[p] = b + 1;
    if (cell_beat[p] == 4)
      cell_open[p] = 1'b0;
  endtask

  function automatic bit want_cell(input int p);
    if (src_stop || (dest_mode[p] == DEST_SCRIPT && dest_script[p].size() == 0))
      return 1'b0;
    case (src_mode[p])
      SRC_FULL:
        return 1'b1;
      SRC_LIGHT: begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
          return 1'b0;
        end
        gap_left[p] = gap_min[p] + int'(draw(p) % 64'(unsigned'(gap_max[p] - gap_min[p] + 1)));
        return 1'b1;
      end
      SRC_COUNT: begin
        if (one_shot[p] == 0)
          return 1'b0;
        one_shot[p]--;
        return 1'b1;
      end
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic present_beat(input int p);
    bit marked;
    marked = p == 1 && cell_seq[p] == 32'd50;
    rx_valid[p] = 1'b1;
    rx_data[p] = make_beat(2'(p), cell_dest[p], cell_seq[p], 2'(cell_beat[p]), cell_tag[p]);
    rx_side[p] = (cell_beat[p] == 0) ? {cell_tag[p], cell_dest[p]} : 12'(draw(p));
    if (marked && inject == "data" && cell_beat[p] == 2)
      rx_data[p][40] = ~rx_data[p][40];
    if (marked && inject == "side" && cell_beat[p] == 0)
      rx_side[p][1:0] = cell_dest[p] + 2'd1;
    if (marked && inject == "tag" && cell_beat[p] == 0)
      rx_side[p][11:2] = ~cell_tag[p];
  endtask

  task automatic source_drive(input int p, input bit taken);
    int f;
    logic [63:0] value;
    if (!judge || !port_rst_n[p]) begin
      if (cell_open[p])
        cut_open_cell(p);
      rx_valid[p] = 1'b0;
      return;
    end
    if (rx_valid[p] && !taken)
      return;
    if (cell_open[p]) begin
      if (hold_after[p] >= 0 && cell_beat[p] == hold_after[p] + 1) begin
        holding[p] = 1'b1;
        rx_valid[p] = 1'b0;
      end else if (pause_pct[p] > 0 && percent(p) < pause_pct[p]) begin
        rx_valid[p] = 1'b0;
      end else begin
        present_beat(p);
      end
      return;
    end
    if (hold_after[p] == 3) begin
      holding[p] = 1'b1;
      rx_valid[p] = 1'b0;
      return;
    end
    if (!want_cell(p)) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = {draw(p), draw(p)};
      return;
    end
    cell_dest[p] = 2'(pick_dest(p));
    f = p * 4 + int'(cell_dest[p]);
    if (inject == "skip" && (skip_flow < 0 ? p == 2 : f == skip_flow) && next_seq[f] == 32'd40) begin
      flow_tail[f] = flow_tail[f] + 1;
      sb_whole[f][place(next_seq[f])] = 1'b1;
      sb_lose[f][place(next_seq[f])] = 1'b0;
      sb_cut[f][place(next_seq[f])] = 1'b0;
      next_seq[f] = next_seq[f] + 1;
    end
    cell_seq[p] = next_seq[f];
    next_seq[f] = next_seq[f] + 1;
    value = draw(p);
    cell_tag[p] = value[9:0];
    cell_beat[p] = 0;
    cell_open[p] = 1'b1;
    present_beat(p);
  endtask

  // TX SIDE
  task automatic tx_accept(input int d, input logic [127:0] data, input logic [11:0] side,
                           input real edge_t);
    logic [1:0]  src;
    logic [31:0] seq;
    logic [9:0]  tag;
    logic [31:0] step;
    int f;
    int i;
    real latency;
    tx_beats[d]++;
    if (sink_open[d]) begin
      if (data !== make_beat(sink_src[d], 2'(d), sink_seq[d], 2'(sink_beat[d]), sink_tag[d]))
        error($sformatf("port %0d tx beat %0d of cell %0d->%0d seq %0d: seen %s", d, sink_beat[d],
                        sink_src[d], d, sink_seq[d], describe(data)));
      else if (side !== {sink_tag[d], sink_src[d]})
        error($sformatf("port %0d tx_side %h on beat %0d, expected %h", d, side, sink_beat[d],
                        {sink_tag[d], sink_src[d]}));
      sink_beat[d]++;
      if (sink_beat[d] == 4) begin
        sink_open[d] = 1'b0;
        cnt_out[d]++;
        cells_delivered++;
      end
      return;
    end
    src = data[119:118];
    tag = data[113:104];
    seq = data[103:72];
    if (data !== make_beat(src, data[117:116], seq, data[115:114], tag)) begin
      error($sformatf("port %0d tx beat is not a bench beat: %h", d, data));
      return;
    end
    if (data[115:114] != 2'd0) begin
      error($sformatf("port %0d tx beat without a cell: %s", d, describe(data)));
      return;
    end
    if (data[117:116] != 2'(d)) begin
      error($sformatf("port %0d delivered a cell for port %0d: %s", d, data[117:116], describe(data)));
      return;
    end
    if (side !== {tag, src})
      error($sformatf("port %0d tx_side %h, expected {tag %h, src %0d}", d, side, tag, src));
    f = int'(src) * 4 + d;
    i = place(seq);
    step = seq - flow_head[f];
    if (step >= flow_tail[f] - flow_head[f]) begin
      if (seq - flow_head[f] > 32'h8000_0000)
        error($sformatf("port %0d cell %0d->%0d seq %0d again or out of order (next %0d)", d, src, d,
                        seq, flow_head[f]));
      else
        error($sformatf("port %0d cell %0d->%0d seq %0d was never sent", d, src, d, seq));
    end else begin
      for (logic [31:0] gone = flow_head[f]; gone != seq; gone++) begin
        if (!sb_lose[f][place(gone)] && !sb_cut[f][place(gone)])
          error($sformatf("port %0d cell %0d->%0d seq %0d missing, seq %0d delivered", d, src, d,
                          gone, seq));
        cells_lost++;
      end
      flow_head[f] = seq + 1;
      if (sb_cut[f][i])
        error($sformatf("port %0d delivered cut cell %0d->%0d seq %0d", d, src, d, seq));
      else if (!sb_whole[f][i])
        error($sformatf("port %0d delivered cell %0d->%0d seq %0d before its beat 3 arrived", d, src,
                        d, seq));
      if (tag != sb_tag[f][i])
        error($sformatf("port %0d cell %0d->%0d seq %0d tag %h, sent %h", d, src, d, seq, tag,
                        sb_tag[f][i]));
      latency = edge_t - sb_t3[f][i];
      last_lat0[d] = edge_t - sb_t0[f][i];
      if (lat_check) begin
        if (latency > lat_max)
          lat_max = latency;
        if (latency > LIGHT_LATENCY_NS)
          error($sformatf("port %0d cell %0d->%0d seq %0d took %0.2f ns from rx beat 3", d, src, d,
                          seq, latency));
      end
      if (!first_seen[f]) begin
        first_seen[f] = 1'b1;
        first_lat0[f] = edge_t - sb_t0[f][i];
      end
      if (sb_rank[f][i] > newest[d])
        newest[d] = sb_rank[f][i];
      else if (newest[d] - sb_rank[f][i] > overtake_max[d])
        overtake_max[d] = newest[d] - sb_rank[f][i];
    end
    tx_cell_starts[d]++;
    cells_from[d][src]++;
    sink_open[d] = 1'b1;
    sink_beat[d] = 1;
    sink_src[d] = src;
    sink_seq[d] = seq;
    sink_tag[d] = tag;
  endtask

  task automatic sink_drive(input int d);
    if (!judge || !port_rst_n[d]) begin
      if (sink_open[d]) begin
        sink_open[d] = 1'b0;
        cells_lost++;
      end
      tx_ready[d] = 1'b0;
      return;
    end
    if (hold_at[d] >= 0 && tx_valid_seen[d] &&
        ((hold_at[d] == 0 && !sink_open[d]) || (sink_open[d] && sink_beat[d] == hold_at[d]))) begin
      sink_holding[d] = 1'b1;
      tx_ready[d] = 1'b0;
      return;
    end
    if (sink_holding[d]) begin
      tx_ready[d] = 1'b0;
      return;
    end
    case (sink_mode[d])
      SINK_RANDOM:
        tx_ready[d] = percent(4) < sink_pct[d];
      SINK_OFF:
        tx_ready[d] = 1'b0;
      SINK_PULSE: begin
        if (pulse_left[d] == 0) begin
          pulse_on[d] = !pulse_on[d];
          pulse_left[d] = 1 + int'(draw(4) % 64'(pulse_on[d] ? PULSE_ON_MAX : PULSE_OFF_MAX));
        end
        pulse_left[d]--;
        tx_ready[d] = pulse_on[d];
      end
      default:
        tx_ready[d] = 1'b1;
    endcase
  endtask

  // PIN RULES
  task automatic pin_checks(input int p, input bit tx_taken, input real now);
    if (tx_valid_seen[p] && !tx_taken && port_rst_n[p] && port_td[p] < now - 2.0 * port_half[p]) begin
      if (!tx_valid_w[p])
        error($sformatf("port %0d tx_valid fell before the beat was taken", p));
      else if (tx_data_w[p] !== tx_data_seen[p] || tx_side_w[p] !== tx_side_seen[p])
        error($sformatf("port %0d tx beat changed while tx_valid waited for tx_ready", p));
    end
    if (!port_rst_n[p] && now - port_ta[p] > PORT_RESET_NS) begin
      if (rx_ready_w[p])
        error($sformatf("port %0d rx_ready high %0.2f ns into its port reset", p, now - port_ta[p]));
      if (tx_valid_w[p])
        error($sformatf("port %0d tx_valid high %0.2f ns into its port reset", p, now - port_ta[p]));
    end
    if (!core_rst_n && now - core_ta > RESET_RX_NS && rx_ready_w[p])
      error($sformatf("port %0d rx_ready high %0.2f ns into a core reset", p, now - core_ta));
  endtask

  task automatic port_step(input int p);
    bit  rx_taken;
    bit  tx_taken;
    real now;
    now = $realtime;
    rx_taken = judge && rx_valid[p] && rx_ready_seen[p];
    tx_taken = judge && tx_valid_seen[p] && tx_ready[p];
    if (rx_taken)
      rx_accept(p, now - port_half[p]);
    if (tx_taken)
      tx_accept(p, tx_data_seen[p], tx_side_seen[p], now - port_half[p]);
    if (judge) begin
      pin_checks(p, tx_taken, now);
      if (!rx_ready_w[p])
        rx_low_cycles[p]++;
      if (rx_valid[p] && !rx_ready_seen[p])
        rx_blocked[p]++;
      if (tx_ready[p])
        ready_cycles[p]++;
    end
    rx_ready_seen[p] = rx_ready_w[p];
    tx_valid_seen[p] = tx_valid_w[p];
    tx_data_seen[p] = tx_data_w[p];
    tx_side_seen[p] = tx_side_w[p];
    source_drive(p, rx_taken);
    sink_drive(p);
  endtask

  // Inputs change and outputs are sampled on the falling edge, half a cycle from every
  // rising edge, so no input races the DUT's flops in RTL or in a zero-delay netlist.
  // In shift-mode clocking every port works on the falling edge of scan_clk while the
  // port clocks keep running, so a port tree that still takes port_clk is seen.
  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      port_clk[p] = 1'b0;
      #(0.05 + 0.23 * p);
      forever begin
        #(port_clock_half[p]);
        port_clk[p] = ~port_clk[p];
      end
    end

    always @(posedge port_clk[p])
      port_clock_cycles[p]++;

    always @(negedge port_clk[p])
      if (!scan_steps)
        port_step(p);

    always @(negedge scan_clk)
      if (scan_steps)
        port_step(p);
  end

  // core_clk is held low in shift-mode clocking, and scan_clk at other times.
  initial begin : core_clock
    core_clk = 1'b0;
    #0.02;
    forever begin
      #(core_period / 2.0);
      core_clk = test_clocking ? 1'b0 : ~core_clk;
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    #0.07;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = test_clocking ? ~scan_clk : 1'b0;
    end
  end

  // REGISTER PORT RULES
  task automatic register_rules();
    if (judge) begin
      if (ack_seen && reg_ack && reg_rdata !== rdata_seen)
        error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_seen, reg_rdata));
      if (!core_rst_n && $realtime - core_ta > RESET_ACK_NS && reg_ack && !ack_seen)
        error("reg_ack rose during a core reset");
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  endtask

  // An acknowledge with no request up is taken by the master's next access as its own.
  always @(posedge reg_ack)
    if (judge && reg_req !== 1'b1)
      error($sformatf("reg_ack rose while reg_req was low (fell %0.1f ns before)", $realtime - req_fall_t));

  always @(negedge core_clk)
    register_rules();

  always @(negedge scan_clk)
    if (test_clocking)
      register_rules();

  // RESETS
  for (genvar p = 0; p < 4; p++) begin : g_reset_edges
    always @(posedge core_clk)
      if (!port_rst_n[p])
        reset_edges[p]++;
  end

  function automatic real min_reset_ns();
    real longest;
    longest = 0.0;
    for (int p = 0; p < 4; p++)
      if (2.0 * port_half[p] > longest)
        longest = 2.0 * port_half[p];
    return 8.0 * longest + 0.001;
  endfunction

  task automatic core_reset(input real length);
    core_rst_n = 1'b0;
    core_ta = $realtime;
    mark_core_reset();
    #(length);
    core_rst_n = 1'b1;
    core_td = $realtime;
  endtask

  task automatic port_reset(input int p, input real length);
    port_rst_n[p] = 1'b0;
    port_ta[p] = $realtime;
    mark_port_reset(p);
    #(length);
    port_rst_n[p] = 1'b1;
    port_td[p] = $realtime;
  endtask

  task automatic all_reset(input real length);
    core_rst_n = 1'b0;
    core_ta = $realtime;
    for (int p = 0; p < 4; p++) begin
      port_rst_n[p] = 1'b0;
      port_ta[p] = $realtime;
    end
    mark_core_reset();
    #(length);
    core_rst_n = 1'b1;
    core_td = $realtime;
    for (int p = 0; p < 4; p++) begin
      port_rst_n[p] = 1'b1;
      port_td[p] = $realtime;
    end
  endtask

  // The bench starts judging once the initial reset has acted on every flop.
  task automatic start(input real length, input bit hold_port3);
    watchdog_end = $realtime + 1.0 + watchdog_ns;
    #(length + 1.0);
    core_rst_n = 1'b1;
    core_td = $realtime;
    for (int p = 0; p < 4; p++) begin
      if (!(hold_port3 && p == 3)) begin
        port_rst_n[p] = 1'b1;
        port_td[p] = $realtime;
      end
    end
    #20.0;
    judge = 1'b1;
  endtask

  // TRAFFIC CONTROL
  task automatic traffic(input int p, input int mode, input int dests, input int fixed);
    src_mode[p] = mode;
    dest_mode[p] = dests;
    dest_fixed[p] = fixed;
    pattern_count[p] = 0;
  endtask

  task automatic all_traffic(input int mode, input int dests);
    for (int p = 0; p < 4; p++)
      traffic(p, mode, dests, p);
  endtask

  task automatic sinks(input int mode, input int pct);
    for (int d = 0; d < 4; d++) begin
      sink_mode[d] = mode;
      sink_pct[d] = pct;
    end
  endtask

  task automatic wait_ns(input real length);
    #(length);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk or posedge scan_clk);
  endtask

  function automatic bit quiet();
    for (int p = 0; p < 4; p++)
      if (cell_open[p] || sink_open[p])
        return 1'b0;
    return outstanding() == 0;
  endfunction

  // Sources finish their open cells and stop, every sink takes all, and every cell that may
  // not be lost must arrive. Late cells that resets allow to be lost are waited for too.
  task automatic drain(input real limit);
    real deadline;
    src_stop = 1'b1;
    for (int p = 0; p < 4; p++) begin
      hold_after[p] = -1;
      holding[p] = 1'b0;
      hold_at[p] = -1;
      sink_holding[p] = 1'b0;
    end
    sinks(SINK_ALWAYS, 100);
    deadline = $realtime + limit;
    while (!quiet() && $realtime < deadline)
      #20.0;
    if (!quiet())
      error($sformatf("drain: %0d cells still expected after %0.0f ns", outstanding(), limit));
    #300.0;
  endtask

  task automatic final_check();
    logic [31:0] seq;
    int shown;
    shown = 0;
    for (int f = 0; f < 16; f++) begin
      for (seq = flow_head[f]; seq != flow_tail[f]; seq++) begin
        if (!sb_lose[f][place(seq)] && !sb_cut[f][place(seq)]) begin
          if (shown < 4)
            error($sformatf("cell %0d->%0d seq %0d never delivered", f / 4, f % 4, seq));
          shown++;
        end else begin
          cells_lost++;
        end
      end
      flow_head[f] = flow_tail[f];
    end
    for (int d = 0; d < 4; d++)
      if (sink_open[d])
        error($sformatf("port %0d stopped inside a cell at beat %0d", d, sink_beat[d]));
  endtask

  task automatic resume();
    src_stop = 1'b0;
  endtask

  task automatic idle_all();
    for (int p = 0; p < 4; p++)
      traffic(p, SRC_IDLE, DEST_FIXED, p);
  endtask

  // RATE WINDOW
  task automatic window_open();
    win_t0 = $realtime;
    for (int p = 0; p < 4; p++) begin
      win_tx[p] = tx_beats[p];
      win_rx[p] = rx_beats[p];
      win_low[p] = rx_low_cycles[p];
      win_blocked[p] = rx_blocked[p];
      win_ready[p] = ready_cycles[p];
      win_to[p] = cnt_to[p];
      for (int s = 0; s < 4; s++)
        win_from[p][s] = cells_from[p][s];
    end
  endtask

  task automatic window_close();
    win_t1 = $realtime;
    for (int p = 0; p < 4; p++) begin
      rate_tx[p] = real'(tx_beats[p] - win_tx[p]) * 128.0 / (win_t1 - win_t0);
      rate_rx[p] = real'(rx_beats[p] - win_rx[p]) * 128.0 / (win_t1 - win_t0);
      rate_to[p] = real'(cnt_to[p] - win_to[p]) * 512.0 / (win_t1 - win_t0);
      win_low[p] = rx_low_cycles[p] - win_low[p];
      win_blocked[p] = rx_blocked[p] - win_blocked[p];
      win_ready[p] = ready_cycles[p] - win_ready[p];
      for (int s = 0; s < 4; s++)
        win_from[p][s] = cells_from[p][s] - win_from[p][s];
    end
    $display("INFO window %0.0f to %0.0f ns: egress %0.2f %0.2f %0.2f %0.2f Gb/s, ingress %0.2f %0.2f %0.2f %0.2f Gb/s",
             win_t0, win_t1, rate_tx[0], rate_tx[1], rate_tx[2], rate_tx[3], rate_rx[0], rate_rx[1],
             rate_rx[2], rate_rx[3]);
  endtask

  task automatic check_rate(input string what, input int p, input real rate, input real floor);
    if (rate < floor)
      error($sformatf("%s of port %0d is %0.2f Gb/s, below %0.2f", what, p, rate, floor));
  endtask

  function automatic real lowest_egress(input logic [3:0] mask);
    real lowest;
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++)
      if (mask[p] && rate_tx[p] < lowest)
        lowest = rate_tx[p];
    return lowest;
  endfunction

  // REGISTER MASTER
  task automatic wait_ack(input logic level);
    real limit;
    real began;
    began = $realtime;
    limit = $realtime + real'(ACK_TIMEOUT_CYCLES) * core_period;
    while (reg_ack !== level) begin
      #0.173;
      if (!core_rst_n || $realtime - core_td < 40.0)
        limit = $realtime + real'(ACK_TIMEOUT_CYCLES) * core_period;
      if ($realtime > limit) begin
        error($sformatf("reg_ack stayed %0b for %0.1f ns", !level, $realtime - began));
        return;
      end
    end
    if (core_ta < began - 20.0 && core_rst_n) begin
      if (level && $realtime - req_rise_t > ACK_CYCLES * core_period + 0.5)
        error($sformatf("register access took %0.1f ns from reg_req to reg_ack", $realtime - req_rise_t));
      if (!level && $realtime - req_fall_t > ACK_FALL_CYCLES * core_period + 0.5)
        error($sformatf("reg_ack fell %0.1f ns after reg_req", $realtime - req_fall_t));
    end
  endtask

  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input real hold);
    master_phase = 0;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    #0.37;
    reg_req = 1'b1;
    req_rise_t = $realtime;
    master_phase = 1;
    wait_ack(1'b1);
    rdata = reg_rdata;
    master_phase = 2;
    #(hold);
    reg_req = 1'b0;
    req_fall_t = $realtime;
    master_phase = 3;
    wait_ack(1'b0);
    master_phase = 4;
    #0.53;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    if (inject == "reg" && addr == ADDR_SCRATCH)
      wdata[0] = ~wdata[0];
    reg_access(1'b1, addr, wdata, unused, 1.1);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata, 1.1);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      error($sformatf("%s: register %03h reads %h, expected %h", what, addr, value, expected));
  endtask

  // The master sees reg_ack of a SCRATCH access, a core reset of minimum length follows, and
  // reg_req is lowered release_ns after the reset ends. rdata is taken just before that.
  task automatic scratch_across_reset(input logic we, input logic [31:0] wdata, input real release_ns,
                                      output logic [31:0] rdata, output bit ack_kept);
    master_phase = 0;
    reg_we = we;
    reg_addr = ADDR_SCRATCH;
    reg_wdata = wdata;
    #0.37;
    reg_req = 1'b1;
    req_rise_t = $realtime;
    master_phase = 1;
    wait_ack(1'b1);
    master_phase = 2;
    #0.5;
    core_reset(min_reset_ns());
    #(release_ns);
    rdata = reg_rdata;
    ack_kept = reg_ack === 1'b1;
    reg_req = 1'b0;
    req_fall_t = $realtime;
    master_phase = 3;
    wait_ack(1'b0);
    master_phase = 4;
    #0.53;
  endtask

  function automatic logic [11:0] counter_addr(input int p, input int which);
    return 12'h010 + 12'(4 * p + which);
  endfunction

  task automatic expect_counters(input int p, input longint cells_in, input longint cells_out,
                                 input longint dropped, input string what);
    reg_expect(counter_addr(p, 0), 32'(cells_in), $sformatf("%s IN_%0d", what, p));
    reg_expect(counter_addr(p, 1), 32'(cells_out), $sformatf("%s OUT_%0d", what, p));
    reg_expect(counter_addr(p, 2), 32'(dropped), $sformatf("%s DROP_%0d", what, p));
  endtask

  task automatic clear_counts();
    for (int p = 0; p < 4; p++) begin
      cnt_in[p] = 0;
      cnt_out[p] = 0;
      cnt_cut[p] = 0;
      cnt_to[p] = 0;
    end
  endtask

  // RUNS
  task automatic run_workload();
    real lowest;
    start(16.0, 1'b0);
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(warmup_ns);
    window_open();
    wait_ns(window_ns);
    window_close();
    lowest = lowest_egress(4'hF);
    $display("FIGURE egress_gbps %0.2f", lowest);
    for (int p = 0; p < 4; p++)
      check_rate("workload egress", p, rate_tx[p], RATE_MIN);
    drain(2000.0);
    final_check();
  endtask

  task automatic run_perm();
    int offsets [4];
    real lowest;
    offsets = '{1, 2, 3, 0};
    lowest = 1.0e9;
    start(16.0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++)
        traffic(p, SRC_FULL, DEST_FIXED, (p - offsets[k] + 4) % 4);
      wait_ns(500.0);
      window_open();
      wait_ns(1200.0);
      window_close();
      $display("INFO offset %0d: lowest egress %0.2f Gb/s", offsets[k], lowest_egress(4'hF));
      for (int p = 0; p < 4; p++)
        check_rate($sformatf("offset %0d egress", offsets[k]), p, rate_tx[p], RATE_MIN);
      if (lowest_egress(4'hF) < lowest)
        lowest = lowest_egress(4'hF);
    end
    $display("FIGURE perm_gbps %0.2f", lowest);
    drain(2000.0);
    final_check();
  endtask

  task automatic run_identity();
    real worst;
    longint started;
    start(16.0, 1'b0);
    for (int p = 0; p < 4; p++)
      traffic(p, SRC_FULL, DEST_FIXED, p);
    if (inject == "rate")
      sinks(SINK_RANDOM, 97);
    wait_ns(500.0);
    window_open();
    wait_ns(1500.0);
    window_close();
    for (int p = 0; p < 4; p++)
      check_rate("identity egress", p, rate_tx[p], RATE_MIN);
    $display("FIGURE identity_gbps %0.2f", lowest_egress(4'hF));
    drain(2000.0);
    final_check();
    idle_all();
    resume();
    worst = 0.0;
    for (int p = 0; p < 4; p++) begin
      started = tx_cell_starts[p];
      traffic(p, SRC_COUNT, DEST_FIXED, p);
      one_shot[p] = 1;
      while (tx_cell_starts[p] == started && $realtime < win_t1 + 3000.0 * (p + 1))
        #5.0;
      wait_ns(150.0);
      if (tx_cell_starts[p] == started)
        error($sformatf("lone cell %0d->%0d never left", p, p));
      $display("INFO lone cell %0d->%0d: %0.2f ns from rx beat 0 to tx beat 0", p, p, last_lat0[p]);
      if (last_lat0[p] > LONE_LATENCY_NS)
        error($sformatf("lone cell %0d->%0d took %0.2f ns, bound %0.1f", p, p, last_lat0[p],
                        LONE_LATENCY_NS));
      if (last_lat0[p] > worst)
        worst = last_lat0[p];
    end
    $display("FIGURE latency_ns %0.2f", worst);
    drain(1000.0);
    final_check();
  endtask

  task automatic run_hot();
    longint total;
    start(16.0, 1'b0);
    for (int p = 0; p < 4; p++)
      traffic(p, SRC_FULL, DEST_FIXED, 2);
    wait_ns(500.0);
    window_open();
    wait_ns(1500.0);
    window_close();
    $display("FIGURE hot_gbps %0.2f", rate_tx[2]);
    check_rate("hot output egress", 2, rate_tx[2], RATE_MIN);
    total = 0;
    for (int s = 0; s < 4; s++)
      total += win_from[2][s];
    for (int s = 0; s < 4; s++) begin
      $display("INFO hot output: source %0d has %0d of %0d cells, rx_ready low %0d cycles", s,
               win_from[2][s], total, win_low[s]);
      if (win_from[2][s] * 8 < total)
        error($sformatf("hot output: source %0d got %0d of %0d cells", s, win_from[2][s], total));
      if (win_low[s] == 0)
        error($sformatf("hot output: rx_ready of port %0d never fell at 4:1 overload", s));
    end
    drain(3000.0);
    final_check();
  endtask

  task automatic run_order();
    longint total;
    start(16.0, 1'b0);
    traffic(1, SRC_FULL, DEST_FIXED, 0);
    traffic(3, SRC_FULL, DEST_MIX, 0);
    dest_minor[3] = 2;
    pause_pct[3] = 10;
    wait_ns(400.0);
    window_open();
    wait_ns(1500.0);
    window_close();
    check_rate("two-source output egress", 0, rate_tx[0], RATE_MIN);
    total = win_from[0][1] + win_from[0][3];
    $display("INFO output 0: source 1 has %0d, source 3 has %0d cells", win_from[0][1], win_from[0][3]);
    if (win_from[0][1] * 4 < total || win_from[0][3] * 4 < total)
      error($sformatf("output 0 shares %0d and %0d cells between two ready sources", win_from[0][1],
                      win_from[0][3]));
    $display("FIGURE order_gbps %0.2f", rate_tx[0]);
    drain(2000.0);
    final_check();
  endtask

  task automatic run_backpressure();
    longint accepted [4];
    start(16.0, 1'b0);
    all_traffic(SRC_FULL, DEST_RANDOM);
    sinks(SINK_RANDOM, 90);
    wait_ns(300.0);
    sink_mode[0] = SINK_OFF;
    wait_ns(800.0);
    for (int p = 0; p < 4; p++)
      accepted[p] = rx_beats[p];
    wait_ns(400.0);
    for (int p = 0; p < 4; p++) begin
      $display("INFO port 0 held off: port %0d took %0d beats in the last 400 ns", p,
               rx_beats[p] - accepted[p]);
      if (rx_beats[p] != accepted[p])
        error($sformatf("port 0 held off: port %0d still took %0d beats", p, rx_beats[p] - accepted[p]));
      if (rx_ready_w[p])
        error($sformatf("port 0 held off: rx_ready of port %0d is high", p));
    end
    sink_mode[0] = SINK_RANDOM;
    wait_ns(600.0);
    window_open();
    wait_ns(400.0);
    window_close();
    for (int p = 0; p < 4; p++)
      if (rate_rx[p] < 32.0)
        error($sformatf("port %0d ingress did not recover after the hold-off (%0.2f Gb/s)", p, rate_rx[p]));
    drain(3000.0);
    final_check();
  endtask

  task automatic run_light();
    start(16.0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      traffic(p, SRC_LIGHT, DEST_RANDOM, p);
      gap_min[p] = 48;
      gap_max[p] = 160;
      gap_left[p] = p * 11;
      pause_pct[p] = 30;
    end
    lat_check = 1'b1;
    wait_ns(3000.0);
    drain(1000.0);
    final_check();
    $display("INFO light load: %0d cells, worst %0.2f ns from rx beat 3 to tx beat 0 (bound %0.1f)",
             cells_delivered, lat_max, LIGHT_LATENCY_NS);
    $display("FIGURE light_latency_ns %0.2f", lat_max);
    if (cells_delivered < 40)
      error($sformatf("light load delivered only %0d cells", cells_delivered));
  endtask

  task automatic run_mix();
    int major [4];
    int minor [4];
    major = '{2, 3, 1, 0};
    minor = '{0, 2, 3, 1};
    start(16.0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      traffic(p, SRC_FULL, DEST_MIX, major[p]);
      dest_minor[p] = minor[p];
      void'($value$plusargs("pause_pct=%d", pause_pct[p]));
    end
    wait_ns(warmup_ns);
    window_open();
    wait_ns(window_ns);
    window_close();
    for (int d = 0; d < 4; d++)
      $display("INFO mix output %0d: cells from sources 0 to 3: %0d %0d %0d %0d, rx_ready of port %0d low %0d cycles",
               d, win_from[d][0], win_from[d][1], win_from[d][2], win_from[d][3], d, win_low[d]);
    $display("FIGURE mix_gbps %0.2f", rate_tx[0]);
    for (int p = 0; p < 4; p++)
      check_rate("mix egress", p, rate_tx[p], RATE_MIN);
    drain(2000.0);
    final_check();
  endtask

  task automatic run_resets();
    real shortest;
    longint mark;
    shortest = min_reset_ns();
    start(16.0, 1'b0);
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(300.0);

    // each reset alone
    core_reset(24.0);
    wait_ns(250.0);
    for (int p = 0; p < 4; p++) begin
      port_reset(p, 24.0);
      wait_ns(250.0);
    end

    // core reset after each beat of an rx cell
    for (int k = 0; k < 4; k++) begin
      hold_after[1] = k;
      while (!holding[1])
        #1.0;
      wait_ns(60.0);
      core_reset(shortest);
      wait_ns(30.0);
      hold_after[1] = -1;
      holding[1] = 1'b0;
      wait_ns(200.0);
    end

    // core reset while each beat of a tx cell waits
    for (int k = 0; k < 4; k++) begin
      hold_at[2] = k;
      while (!sink_holding[2])
        #1.0;
      wait_ns(5.0);
      core_reset(shortest);
      wait_ns(30.0);
      hold_at[2] = -1;
      sink_holding[2] = 1'b0;
      wait_ns(200.0);
    end

    // core reset swept over 16 core cycles from a tx cell's first beat
    for (int k = 0; k < 16; k++) begin
      mark = tx_cell_starts[0];
      while (tx_cell_starts[0] == mark)
        @(posedge core_clk);
      wait_core(k);
      core_reset(shortest);
      wait_ns(200.0);
    end
    drain(2000.0);
    final_check();
  endtask

  task automatic run_hold();
    logic [31:0] value;
    start(16.0, 1'b1);
    for (int p = 0; p < 3; p++)
      traffic(p, SRC_FULL, DEST_LATIN4, p);
    wait_ns(400.0);
    window_open();
    wait_ns(4000.0);
    window_close();
    for (int p = 0; p < 3; p++) begin
      check_rate("ingress with port 3 held in reset", p, rate_rx[p], RATE_MIN);
      check_rate("egress against its offered share with port 3 held in reset", p, rate_tx[p],
                 rate_to[p] * RATE_MIN / 128.0);
    end
    for (int p = 0; p < 3; p++)
      traffic(p, SRC_FULL, DEST_LATIN3, p);
    wait_ns(warmup_ns);
    window_open();
    wait_ns(window_ns);
    window_close();
    for (int p = 0; p < 3; p++)
      check_rate("egress among ports 0 to 2", p, rate_tx[p], RATE_MIN);
    $display("FIGURE hold_gbps %0.2f", lowest_egress(4'h7));
    drain(2000.0);
    final_check();
    reg_read(counter_addr(3, 2), value);
    $display("INFO DROP_3 %0d, cells sent to port 3 %0d", value, cnt_to[3]);
    if (value !== 32'(cnt_to[3]))
      error($sformatf("DROP_3 reads %0d, %0d cells were sent to the port in reset", value, cnt_to[3]));
    for (int p = 0; p < 4; p++) begin
      reg_expect(counter_addr(p, 0), 32'(cnt_in[p]), $sformatf("IN_%0d", p));
      reg_expect(counter_addr(p, 1), 32'(cnt_out[p]), $sformatf("OUT_%0d", p));
    end
  endtask

  task automatic run_reset_all();
    real shortest;
    longint mark;
    shortest = min_reset_ns();
    start(shortest, 1'b0);
    all_traffic(SRC_FULL, DEST_RANDOM);
    sinks(SINK_RANDOM, 85);
    for (int k = 0; k < 3; k++) begin
      wait_ns(k == 0 ? 800.0 : 400.0);
      all_reset(shortest);
      wait_ns(100.0);
    end
    wait_ns(300.0);

    // port reset at each cycle offset of a crossing transfer
    sinks(SINK_ALWAYS, 100);
    all_traffic(SRC_FULL, DEST_LATIN4);
    for (int k = 0; k < 8; k++) begin
      mark = tx_cell_starts[1];
      while (tx_cell_starts[1] == mark)
        #0.1;
      wait_ns(k * 2.0 * port_half[1] + k * 0.117);
      port_reset(1, 8.0 * 2.0 * port_half[1] + 0.001);
      wait_ns(150.0);
    end
    drain(2000.0);
    final_check();
  endtask

  // The master holds reg_req through a core reset that follows its reg_ack and lowers it 0 to
  // 20 ns after the release. That access must not be served again.
  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] pattern;
    int ack_dropped;
    int writes_lost;
    int writes_kept;
    int data_lost;
    start(16.0, 1'b0);
    ack_dropped = 0;
    writes_lost = 0;
    writes_kept = 0;
    data_lost = 0;

    // write, core reset, second write and two reads at each delay
    for (int k = 0; k < 40; k++) begin
      real release_ns;
      bit  ack_kept;
      bit  lost;
      bit  kept;
      logic [31:0] first;
      logic [31:0] second;
      release_ns = 0.13 + 0.5 * k;
      first = 32'(draw(4));
      second = ~first;
      scratch_across_reset(1'b1, first, release_ns, value, ack_kept);
      if (!ack_kept)
        ack_dropped++;
      reg_write(ADDR_SCRATCH, second);
      lost = 1'b0;
      kept = 1'b0;
      for (int r = 0; r < 2; r++) begin
        reg_read(ADDR_SCRATCH, value);
        if (value !== second) begin
          $display("INFO reg_req lowered %0.2f ns after the reset: read %0d of SCRATCH gives %h, written %h after %h",
                   release_ns, r + 1, value, second, first);
          lost = 1'b1;
          kept |= value === first;
        end
      end
      writes_lost += int'(lost);
      writes_kept += int'(kept);

      // read acknowledged before the reset
      if (k % 4 == 1) begin
        pattern = 32'(draw(4));
        reg_write(ADDR_SCRATCH, pattern);
        scratch_across_reset(1'b0, 32'h0, release_ns, value, ack_kept);
        if (!ack_kept)
          ack_dropped++;
        if (value !== pattern) begin
          $display("INFO reg_req lowered %0.2f ns after the reset: reg_rdata %h, SCRATCH %h when read",
                   release_ns, value, pattern);
          data_lost++;
        end
        reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after a core reset that met an acknowledged read");
      end
    end
    $display("INFO core reset after reg_ack, 40 release delays and 10 reads: reg_ack dropped %0d, writes lost %0d (first write kept %0d), read data lost %0d",
             ack_dropped, writes_lost, writes_kept, data_lost);
    if (ack_dropped != 0)
      error($sformatf("reg_ack of an access acknowledged before a core reset was low before reg_req fell in %0d of 50 accesses",
                      ack_dropped));
    if (writes_lost != 0)
      error($sformatf("SCRATCH did not read back the write after a core reset at %0d of 40 delays (%0d kept the write before it)",
                      writes_lost, writes_kept));
    if (data_lost != 0)
      error($sformatf("reg_rdata of a read acknowledged before a core reset changed before reg_req fell in %0d of 10 reads",
                      data_lost));
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] slot_values [16];
    int distinct;
    int phase_hits [5];
    longint before_clear;
    real shortest;
    shortest = min_reset_ns();

    // access waiting when the initial reset ends
    fork
      begin
        #(16.0 - 3.0);
        reg_read(ADDR_ID, value);
      end
      start(16.0, 1'b0);
    join
    if (value !== ID_VALUE)
      error($sformatf("ID read across the end of reset gives %h", value));

    // map
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    for (int k = 0; k < 6; k++) begin
      pattern = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'h0 : (k == 2) ? 32'hA5A5_5A5A : 32'(draw(4));
      reg_write(ADDR_SCRATCH, pattern);
      reg_expect(ADDR_SCRATCH, pattern, "SCRATCH");
    end
    reg_write(ADDR_SLOT, 32'hFFFF_FFFF);
    for (int k = 0; k < 16; k++) begin
      reg_read(ADDR_SLOT, slot_values[k]);
      if (slot_values[k][31:4] != 28'h0)
        error($sformatf("SLOT reads %h", slot_values[k]));
      wait_ns(0.31 * k);
    end
    distinct = 0;
    for (int k = 0; k < 16; k++) begin
      bit repeated;
      repeated = 1'b0;
      for (int j = 0; j < k; j++)
        if (slot_values[j] == slot_values[k])
          repeated = 1'b1;
      if (!repeated)
        distinct++;
    end
    $display("INFO SLOT gave %0d distinct values in 16 reads", distinct);
    if (distinct < 4)
      error($sformatf("SLOT gave only %0d distinct values in 16 reads", distinct));
    pattern = 32'h1234_5678;
    reg_write(ADDR_SCRATCH, pattern);
    foreach (slot_values[k]) begin
      logic [11:0] addr;
      addr = (k == 0) ? 12'h003 : (k == 1) ? 12'h00F : (k == 2) ? 12'h013 : (k == 3) ? 12'h017 :
             (k == 4) ? 12'h01B : (k == 5) ? 12'h01F : (k == 6) ? 12'h020 : (k == 7) ? 12'h0FF :
             (k == 8) ? 12'h401 : (k == 9) ? 12'h801 : (k == 10) ? 12'hFFF : (k == 11) ? 12'h411 :
             (k == 12) ? 12'h100 : (k == 13) ? 12'h021 : (k == 14) ? 12'h00C : 12'hC12;
      reg_write(addr, 32'hDEAD_BEEF);
      reg_expect(addr, 32'h0, "unmapped address");
    end
    reg_expect(ADDR_SCRATCH, pattern, "SCRATCH after writes to unmapped addresses");

    // counters against the scoreboard
    clear_counts();
    all_traffic(SRC_FULL, DEST_RANDOM);
    sinks(SINK_RANDOM, 80);
    wait_ns(600.0);
    drain(2000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      expect_counters(p, cnt_in[p], cnt_out[p], 0, "after traffic");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++) begin
        reg_write(counter_addr(p, c), 32'h0);
        reg_expect(counter_addr(p, c), 32'h0, "counter after clear");
      end
    clear_counts();

    // clear of IN_0 under traffic
    resume();
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(300.0);
    before_clear = cnt_in[0];
    wait_ns(20.0);
    fork
      reg_write(counter_addr(0, 0), 32'h0);
      begin
        while (master_phase != 2)
          #0.1;
        mark_clear = cnt_in[0];
      end
    join
    drain(2000.0);
    final_check();
    reg_read(counter_addr(0, 0), value);
    if (value > 32'(cnt_in[0] - before_clear) || value < 32'(cnt_in[0] - mark_clear))
      error($sformatf("IN_0 cleared under traffic reads %0d, expected %0d to %0d", value,
                      cnt_in[0] - mark_clear, cnt_in[0] - before_clear));
    for (int p = 1; p < 4; p++)
      expect_counters(p, cnt_in[p], cnt_out[p], 0, "after the clear of IN_0");

    // port reset with a cut cell and discards, accesses during it and at its end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        reg_write(counter_addr(p, c), 32'h0);
    clear_counts();
    idle_all();
    resume();
    traffic(1, SRC_FULL, DEST_FIXED, 2);
    hold_after[1] = 1;
    while (!holding[1])
      #1.0;
    wait_ns(60.0);
    fork
      port_reset(1, 600.0);
      begin
        wait_ns(30.0);
        for (int p = 0; p < 4; p++)
          if (p != 1) begin
            traffic(p, SRC_COUNT, DEST_FIXED, 1);
            one_shot[p] = 5;
          end
        wait_ns(200.0);
        reg_expect(counter_addr(1, 0), 32'(cnt_in[1]), "IN_1 during its port reset");
        while (port_rst_n[1] == 1'b0)
          #0.05;
        reg_expect(counter_addr(1, 2), 32'd16, "DROP_1 just after its port reset");
      end
    join
    hold_after[1] = -1;
    holding[1] = 1'b0;
    drain(2000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      expect_counters(p, cnt_in[p], cnt_out[p], (p == 1) ? 16 : 0, "after port reset 1");

    // core reset in the middle of an rx cell, fabric otherwise idle
    idle_all();
    resume();
    traffic(2, SRC_COUNT, DEST_FIXED, 0);
    one_shot[2] = 3;
    hold_after[2] = 1;
    while (!holding[2])
      #1.0;
    wait_ns(60.0);
    core_reset(shortest);
    clear_counts();
    wait_ns(30.0);
    hold_after[2] = -1;
    holding[2] = 1'b0;
    drain(2000.0);
    final_check();
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after core reset");
    for (int p = 0; p < 4; p++)
      expect_counters(p, cnt_in[p], cnt_out[p], (p == 2) ? 1 : 0, "after a core reset in an rx cell");

    // core reset in each phase of the handshake, then the access is repeated
    foreach (phase_hits[k])
      phase_hits[k] = 0;
    for (int k = 0; k < 16; k++) begin
      logic [11:0] addr;
      int hit;
      addr = (k % 2 == 0) ? ADDR_SCRATCH : ADDR_ID;
      pattern = 32'(draw(4));
      fork
        reg_access(k % 2 == 0, addr, pattern, value, 9.0);
        begin
          wait_ns(0.9 + 1.9 * k);
          hit = master_phase;
          core_reset(shortest);
        end
      join
      phase_hits[hit]++;
      wait_ns(40.0);
      if (k % 2 == 0) begin
        reg_write(ADDR_SCRATCH, pattern);
        reg_expect(ADDR_SCRATCH, pattern, $sformatf("SCRATCH after a reset in phase %0d", hit));
      end else begin
        if (hit == 1 && value !== ID_VALUE)
          error($sformatf("ID read held across a reset gives %h", value));
        reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID after a reset in phase %0d", hit));
      end
    end
    $display("INFO core reset met the handshake in phases 1 to 4: %0d %0d %0d %0d", phase_hits[1],
             phase_hits[2], phase_hits[3], phase_hits[4]);
    for (int k = 1; k < 5; k++)
      if (phase_hits[k] == 0)
        error($sformatf("the reset sweep never met handshake phase %0d", k));

    // write raised during a core reset is served when it ends
    fork
      core_reset(4.0 * shortest);
      begin
        wait_ns(shortest);
        reg_write(ADDR_SCRATCH, 32'h0BAD_F00D);
      end
    join
    reg_expect(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH written across the end of a core reset");
    final_check();
  endtask

  // Three sources overload one output and stop, and the lent credits they still hold stay
  // with them. A lone flow from the fourth source must then start on its reserved credits
  // and borrow enough of what is left to cover its loop.
  task automatic stranded_round(input int dest, input int late, output real rate);
    real bound;
    int  f;
    f = late * 4 + dest;
    for (int p = 0; p < 4; p++)
      if (p != late)
        traffic(p, SRC_FULL, DEST_FIXED, dest);
    wait_ns(300.0);
    window_open();
    wait_ns(1000.0 + real'(draw(4) % 64'd500));
    window_close();
    $display("INFO burst to port %0d: cells from sources 0 to 3: %0d %0d %0d %0d", dest,
             win_from[dest][0], win_from[dest][1], win_from[dest][2], win_from[dest][3]);
    for (int p = 0; p < 4; p++)
      if (p != late && win_from[dest][p] == 0)
        error($sformatf("burst to port %0d: source %0d delivered nothing", dest, p));
    drain(2000.0);
    final_check();
    idle_all();
    resume();

    // lone flow on an empty fabric
    first_seen[f] = 1'b0;
    traffic(late, SRC_FULL, DEST_FIXED, dest);
    if (inject == "late")
      sink_mode[dest] = SINK_OFF;
    window_open();
    while (!first_seen[f] && $realtime < win_t0 + 1000.0) begin
      #1.0;
      if ($realtime > win_t0 + 40.0)
        sink_mode[dest] = SINK_ALWAYS;
    end
    bound = LONE_LATENCY_NS + 4.0 * real'((late - dest + 4) % 4) * core_period;
    if (!first_seen[f]) begin
      error($sformatf("first cell %0d->%0d never left", late, dest));
    end else begin
      $display("INFO first cell %0d->%0d after the burst: %0.2f ns from rx beat 0 to tx beat 0 (bound %0.1f)",
               late, dest, first_lat0[f], bound);
      if (first_lat0[f] > bound)
        error($sformatf("first cell %0d->%0d took %0.2f ns from rx beat 0 to tx beat 0, bound %0.1f",
                        late, dest, first_lat0[f], bound));
    end
    if (inject == "rate") begin
      sink_mode[dest] = SINK_RANDOM;
      sink_pct[dest] = 97;
    end
    if ($realtime < win_t0 + 300.0)
      wait_ns(win_t0 + 300.0 - $realtime);
    window_open();
    wait_ns(1500.0);
    window_close();
    rate = rate_tx[dest];
    check_rate($sformatf("lone flow %0d->%0d after the burst, egress", late, dest), dest, rate, RATE_MIN);
    drain(2000.0);
    final_check();
    idle_all();
    resume();
  endtask

  task automatic run_stranded();
    real rate;
    real lowest;
    start(16.0, 1'b0);

    // port 0 to itself, then port 0 to port 1 at offset 3 (the longest empty loop)
    stranded_round(0, 0, rate);
    lowest = rate;
    stranded_round(1, 0, rate);
    if (rate < lowest)
      lowest = rate;
    $display("FIGURE stranded_gbps %0.2f", lowest);
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Port 0 sends to port 1 at offset 3 while ports 2 and 3 put one cell in 16 into the same
  // output queues at offsets 1 and 2, so that some of the flow's cells wait a bank round and
  // reach the pool out of order. Output 1 is offered 144 Gb/s, so the flow keeps its cap of
  // 16 credits in flight. Hold-offs last 150 to 300 cycles because ports 2 and 3 then stay
  // within their reserved credits for port 1 and leave the flow every lendable credit.
  task automatic run_seqwrap();
    int  flow;
    int  hold;
    longint held;
    longint held_least;
    flow = 0 * 4 + 1;
    skip_flow = flow;
    held_least = 1 << 30;
    start(16.0, 1'b0);
    traffic(0, SRC_FULL, DEST_FIXED, 1);
    traffic(1, SRC_FULL, DEST_FIXED, 0);
    traffic(2, SRC_FULL, DEST_MIX, 3);
    traffic(3, SRC_FULL, DEST_MIX, 2);
    dest_minor[2] = 1;
    dest_minor[3] = 1;
    wait_ns(500.0);
    for (int k = 0; k < 8; k++) begin
      hold = 150 + int'(draw(4) % 64'd151);
      sink_mode[1] = SINK_OFF;
      wait_core(hold);
      held = longint'(in_flight(flow));
      if (held < held_least)
        held_least = held;
      $display("INFO hold-off %0d of port 1 for %0d cycles: %0d cells of 0->1 taken and not delivered",
               k, hold, held);
      sink_mode[1] = SINK_ALWAYS;
      wait_ns(300.0 + real'(draw(4) % 64'd300));
    end
    drain(3000.0);
    final_check();
    $display("INFO flow 0->1: %0d cells sent, %0d delivered, %0d sequence wraps, at least %0d held in each hold-off",
             flow_sent[flow], cells_from[1][0], flow_sent[flow] / 16, held_least);
    $display("INFO output 1: cells from sources 0 to 3: %0d %0d %0d %0d", cells_from[1][0],
             cells_from[1][1], cells_from[1][2], cells_from[1][3]);
    $display("FIGURE seqwrap_wraps %0d", flow_sent[flow] / 16);
    if (cells_from[1][0] != flow_sent[flow])
      error($sformatf("flow 0->1 sent %0d cells and delivered %0d", flow_sent[flow], cells_from[1][0]));
    if (flow_sent[flow] / 16 < SEQ_WRAPS_MIN)
      error($sformatf("flow 0->1 wrapped its sequence only %0d times", flow_sent[flow] / 16));
    if (cells_from[1][2] == 0 || cells_from[1][3] == 0)
      error("ports 2 and 3 sent no cells to port 1");
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Port 2 is held in reset for 500 core cycles while ports 0, 1 and 3 keep sending to every
  // output, then it must come back to its full rate. Its own source is idle and its flows
  // empty when the reset starts, so nothing is cut or flushed at its ingress. Every counter
  // then has one exact value except OUT_2 and DROP_2, whose sum is exact, because OUT_2 also
  // counts the cells that the reset flushes from the egress buffer and FIFO.
  task automatic run_hold_long();
    localparam int HELD = 2;
    localparam int LONE = 1;                 // offset 3 to port 2
    logic [31:0] value [4][3];
    longint total_in;
    longint total_out;
    longint total_drop;
    longint flushed;
    real    rate_before;
    real    lowest;
    real    deadline;
    start(16.0, 1'b0);
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(400.0);
    window_open();
    wait_ns(1000.0);
    window_close();
    rate_before = rate_tx[HELD];

    // empty the held port's own flows, then reset it under load
    traffic(HELD, SRC_IDLE, DEST_FIXED, HELD);
    deadline = $realtime + 1000.0;
    while ((cell_open[HELD] || in_flight(HELD * 4) != 0 || in_flight(HELD * 4 + 1) != 0 ||
            in_flight(HELD * 4 + 2) != 0 || in_flight(HELD * 4 + 3) != 0) && $realtime < deadline)
      #5.0;
    if ($realtime >= deadline)
      error($sformatf("cells from port %0d not delivered within 1000 ns", HELD));
    port_reset(HELD, real'(HOLD_LONG_CYCLES) * core_period);

    // all four again, steady window as in test=workload
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(LATIN_WARMUP_NS);
    window_open();
    wait_ns(LATIN_WINDOW_NS);
    window_close();
    for (int p = 0; p < 4; p++)
      check_rate("egress after the long port reset", p, rate_tx[p], RATE_MIN);
    check_rate("ingress after its long port reset", HELD, rate_rx[HELD], RATE_MIN);
    lowest = rate_tx[HELD];

    // a lone flow into the port needs the credits that the discards returned
    idle_all();
    traffic(LONE, SRC_FULL, DEST_FIXED, HELD);
    if (inject == "rate")
      sinks(SINK_RANDOM, 97);
    wait_ns(400.0);
    window_open();
    wait_ns(1500.0);
    window_close();
    check_rate($sformatf("lone flow %0d->%0d after the long port reset, egress", LONE, HELD), HELD,
               rate_tx[HELD], RATE_MIN);
    if (rate_tx[HELD] < lowest)
      lowest = rate_tx[HELD];
    $display("INFO port %0d egress %0.2f Gb/s before its reset, lowest %0.2f after", HELD, rate_before, lowest);
    $display("FIGURE hold_long_gbps %0.2f", lowest);
    drain(2000.0);
    final_check();

    // counters
    if (inject == "clear")
      reg_write(counter_addr(HELD, 2), 32'h0);
    total_in = 0;
    total_out = 0;
    total_drop = 0;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        reg_read(counter_addr(p, c), value[p][c]);
    for (int p = 0; p < 4; p++) begin
      $display("INFO port %0d: IN %0d OUT %0d DROP %0d, bench: taken %0d, taken for it %0d, delivered %0d",
               p, value[p][0], value[p][1], value[p][2], cnt_in[p], cnt_to[p], cnt_out[p]);
      total_in += value[p][0];
      total_out += value[p][1];
      total_drop += value[p][2];
      if (value[p][0] !== 32'(cnt_in[p]))
        error($sformatf("IN_%0d reads %0d, %0d cells were taken", p, value[p][0], cnt_in[p]));
      if (64'(value[p][1]) + 64'(value[p][2]) != 64'(cnt_to[p]))
        error($sformatf("port %0d: OUT %0d + DROP %0d, but %0d cells were taken for it", p,
                        value[p][1], value[p][2], cnt_to[p]));
      if (p != HELD) begin
        if (value[p][1] !== 32'(cnt_out[p]))
          error($sformatf("OUT_%0d reads %0d, %0d cells were delivered", p, value[p][1], cnt_out[p]));
        if (value[p][2] !== 32'd0)
          error($sformatf("DROP_%0d reads %0d without a reset of the port", p, value[p][2]));
      end
    end
    flushed = longint'(value[HELD][1]) - cnt_out[HELD];
    $display("INFO port %0d: %0d cells discarded in its reset, %0d flushed from its egress", HELD,
             value[HELD][2], flushed);
    if (flushed < 0 || flushed > TX_FLUSH_CELLS)
      error($sformatf("OUT_%0d reads %0d with %0d cells delivered, at most %0d may be flushed", HELD,
                      value[HELD][1], cnt_out[HELD], TX_FLUSH_CELLS));
    if (value[HELD][2] == 32'd0)
      error($sformatf("DROP_%0d reads 0 after %0d cycles of reset under load", HELD, HOLD_LONG_CYCLES));
    if (total_in != total_out + total_drop)
      error($sformatf("counters: IN %0d, OUT %0d, DROP %0d over the four ports", total_in, total_out,
                      total_drop));
    if (cnt_cut_total != 0)
      error($sformatf("bench: %0d cells cut although port %0d was idle at its reset", cnt_cut_total, HELD));
  endtask

  // Shift-mode clocking with scan_en low. The top's mux puts scan_clk on the core tree and
  // each partition's mux puts its core_clk pin on the port tree, so every flop runs on
  // scan_clk and the block works as a synchronous design. core_clk is held low and the port
  // clocks run at their own periods. A port mux that fails to switch, or that lets port_clk
  // through as well, clocks the port side on port_clk and corrupts its beats.
  task automatic run_testclock();
    localparam logic [31:0] PATTERN = 32'h5A3C_96E1;
    real    released;
    real    ready_at;
    bit     all_ready;
    logic [31:0] value;
    longint expected;
    start(real'(TEST_RESET_CYCLES) * SCAN_PERIOD, 1'b0);
    released = $realtime - 20.0;

    // rx_ready after the resets
    all_ready = 1'b0;
    while (!all_ready && $realtime < released + real'(TEST_READY_CYCLES) * SCAN_PERIOD) begin
      @(negedge scan_clk);
      all_ready = rx_ready_seen[0] && rx_ready_seen[1] && rx_ready_seen[2] && rx_ready_seen[3];
    end
    ready_at = $realtime;
    for (int p = 0; p < 4; p++)
      if (!rx_ready_seen[p])
        error($sformatf("port %0d rx_ready still low %0d scan_clk cycles after the resets", p,
                        TEST_READY_CYCLES));
    if (!all_ready)
      return;
    $display("INFO every rx_ready high %0.0f scan_clk cycles after the resets", (ready_at - released) / SCAN_PERIOD);
    $display("FIGURE testclock_ready_cycles %0.0f", (ready_at - released) / SCAN_PERIOD);

    // every flow, a few cells each
    all_traffic(SRC_FULL, DEST_LATIN4);
    wait_ns(real'(TEST_CELLS * 4) * SCAN_PERIOD);
    drain(200.0 * SCAN_PERIOD);
    final_check();
    for (int d = 0; d < 4; d++) begin
      $display("INFO test mode output %0d: cells from sources 0 to 3: %0d %0d %0d %0d", d,
               cells_from[d][0], cells_from[d][1], cells_from[d][2], cells_from[d][3]);
      for (int s = 0; s < 4; s++)
        if (cells_from[d][s] == 0)
          error($sformatf("test mode: no cell of flow %0d->%0d delivered", s, d));
    end
    $display("FIGURE testclock_cells %0d", cells_delivered);

    // register port on the scan_clk tree
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("test mode: ID reads %h", value));
    reg_write(ADDR_SCRATCH, PATTERN);
    reg_read(ADDR_SCRATCH, value);
    if (value !== PATTERN)
      error($sformatf("test mode: SCRATCH reads %h after a write of %h", value, PATTERN));
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_addr(p, 0), value);
      if (value !== 32'(cnt_in[p]))
        error($sformatf("test mode: IN_%0d reads %0d, %0d cells were taken", p, value, cnt_in[p]));
      reg_read(counter_addr(p, 1), value);
      if (value !== 32'(cnt_out[p]))
        error($sformatf("test mode: OUT_%0d reads %0d, %0d cells were delivered", p, value, cnt_out[p]));
      reg_read(counter_addr(p, 2), value);
      if (value !== 32'd0)
        error($sformatf("test mode: DROP_%0d reads %0d", p, value));
    end
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));

    // port clocks ran throughout
    for (int p = 0; p < 4; p++) begin
      expected = longint'(($realtime - 0.05 - 0.23 * p) / (2.0 * port_clock_half[p]));
      $display("INFO port_clk%0d: %0d cycles at %0.5f ns", p, port_clock_cycles[p], 2.0 * port_clock_half[p]);
      if (port_clock_cycles[p] < expected - 1 || port_clock_cycles[p] > expected + 1)
        error($sformatf("test mode: port_clk%0d ran %0d cycles, expected %0d", p, port_clock_cycles[p],
                        expected));
    end
  endtask

  function automatic longint cells_elsewhere(input int hot, input int s);
    return cells_from[(hot + 1) % 4][s] + cells_from[(hot + 2) % 4][s] + cells_from[(hot + 3) % 4][s];
  endfunction

  // A cell for another output that has left u_ingress sits in its VOQ or beyond, so it must
  // be delivered while the hot output is held off.
  task automatic check_passed_over(input int hot, input longint delivered [4]);
    logic [31:0] seq;
    longint moved;
    int f;
    int shown;
    shown = 0;
    moved = 0;
    for (int s = 0; s < 4; s++)
      moved += cells_elsewhere(hot, s) - delivered[s];
    $display("INFO hold-off of port %0d: sources 0 to 3 delivered %0d %0d %0d %0d cells to the other outputs",
             hot, cells_elsewhere(hot, 0) - delivered[0], cells_elsewhere(hot, 1) - delivered[1],
             cells_elsewhere(hot, 2) - delivered[2], cells_elsewhere(hot, 3) - delivered[3]);
    if (moved == 0)
      error($sformatf("hold-off of port %0d: no cell for the other outputs was delivered", hot));
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (k == hot)
          continue;
        f = s * 4 + k;
        for (seq = flow_head[f]; seq != flow_tail[f]; seq++) begin
          if (sb_whole[f][place(seq)] && rx_beats[s] - sb_mark[f][place(seq)] >= longint'(BEATS_PAST_FIFO)) begin
            if (shown < 4)
              error($sformatf("hold-off of port %0d: cell %0d->%0d seq %0d left u_ingress and is not delivered",
                              hot, s, k, seq));
            shown++;
          end
        end
      end
    end
  endtask

  // Each output in turn takes half of every source's cells, so every source keeps a full VOQ
  // and full frames for it while its other cells go to the other three outputs. The hot
  // output is then held off, and every cell for the other outputs that has reached its VOQ
  // must still leave, because the assembler passes over the frame that can't send.
  task automatic run_hot_all();
    longint total;
    longint accepted [4];
    longint delivered [4];
    real    cycles;
    real    lowest;
    lowest = 1.0e9;
    start(16.0, 1'b0);
    for (int hot = 0; hot < 4; hot++) begin
      for (int p = 0; p < 4; p++)
        traffic(p, SRC_FULL, DEST_HOT, hot);
      if (inject == "rate") begin
        sink_mode[hot] = SINK_RANDOM;
        sink_pct[hot] = 97;
      end
      wait_ns(HOT_WARMUP_NS);
      window_open();
      wait_ns(HOT_WINDOW_NS);
      window_close();
      sink_mode[hot] = SINK_ALWAYS;
      check_rate("hot output egress", hot, rate_tx[hot], RATE_MIN);
      if (rate_tx[hot] < lowest)
        lowest = rate_tx[hot];
      total = 0;
      for (int s = 0; s < 4; s++)
        total += win_from[hot][s];
      for (int s = 0; s < 4; s++) begin
        cycles = HOT_WINDOW_NS / (2.0 * port_half[s]);
        $display("INFO hot port %0d: source %0d has %0d of %0d cells, %0d %0d %0d to ports %0d %0d %0d, rx_ready low %0d of %0.0f cycles",
                 hot, s, win_from[hot][s], total, win_from[(hot + 1) % 4][s], win_from[(hot + 2) % 4][s],
                 win_from[(hot + 3) % 4][s], (hot + 1) % 4, (hot + 2) % 4, (hot + 3) % 4, win_blocked[s], cycles);
        // Shares are uneven at this load (about 16% of the hot port at offset 3 and 31% at
        // offsets 1 and 2), so the floor only guards against starvation.
        if (win_from[hot][s] * 16 < total)
          error($sformatf("hot port %0d: source %0d got %0d of %0d cells", hot, s, win_from[hot][s], total));
        if (real'(win_blocked[s]) < cycles / 10.0)
          error($sformatf("hot port %0d: rx_ready of port %0d low only %0d cycles, its VOQ did not fill", hot,
                          s, win_blocked[s]));
        for (int k = 0; k < 4; k++)
          if (k != hot && win_from[k][s] == 0)
            error($sformatf("hot port %0d: source %0d delivered nothing to port %0d", hot, s, k));
        if ((win_from[(hot + 1) % 4][s] + win_from[(hot + 2) % 4][s] + win_from[(hot + 3) % 4][s]) * 4 <
            win_from[hot][s])
          error($sformatf("hot port %0d: source %0d delivered %0d cells to the hot port and %0d to the others",
                          hot, s, win_from[hot][s], win_from[(hot + 1) % 4][s] + win_from[(hot + 2) % 4][s] +
                          win_from[(hot + 3) % 4][s]));
      end

      // hold-off of the hot output
      for (int s = 0; s < 4; s++)
        delivered[s] = cells_elsewhere(hot, s);
      sink_mode[hot] = SINK_OFF;
      if (inject == "stall")
        sink_mode[(hot + 1) % 4] = SINK_OFF;
      wait_ns(HOT_HOLD_NS - HOT_QUIET_NS);
      for (int p = 0; p < 4; p++)
        accepted[p] = rx_beats[p];
      wait_ns(HOT_QUIET_NS);
      for (int p = 0; p < 4; p++)
        if (rx_beats[p] != accepted[p])
          error($sformatf("hold-off of port %0d: port %0d still took %0d beats", hot, p, rx_beats[p] - accepted[p]));
      check_passed_over(hot, delivered);
      sinks(SINK_ALWAYS, 100);
    end
    drain(3000.0);
    final_check();
    $display("FIGURE hot_all_gbps %0.2f", lowest);
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Busy flows and minor sources share an output whose tx_ready is pulsed, so the pool stays
  // deep for thousands of cycles. The minor cells pass through it quickly while the busy
  // flows wait, and busy cells that a minor cell delayed in a bank queue arrive after later
  // ones, so entries are freed in an order far from the order of arrival. The first round
  // has one busy flow (15/16 of port 3 to port 0) and the second two (ports 1 and 3 to port
  // 2), which can hold every lendable credit. Every other output is offered at most 128 Gb/s.
  task automatic run_reuse();
    int  major [4];
    int  minor [4];
    int  target;
    real lowest;
    real share;
    longint held;
    longint held_sum;
    longint held_peak;
    lowest = 1.0;
    start(16.0, 1'b0);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        target = 0;
        major = '{2, 3, 1, 0};
        minor = '{0, 0, 0, 1};
      end else begin
        target = 2;
        major = '{1, 2, 3, 2};
        minor = '{2, 3, 2, 1};
      end
      for (int p = 0; p < 4; p++) begin
        traffic(p, SRC_FULL, DEST_MIX, major[p]);
        dest_minor[p] = minor[p];
      end
      skip_flow = 3 * 4 + target;
      newest[target] = arrivals[target] - 1;
      overtake_max[target] = 0;
      sink_mode[target] = SINK_PULSE;
      wait_ns(300.0);
      window_open();
      held_sum = 0;
      held_peak = 0;
      for (int k = 0; k < int'(REUSE_NS / 20.0); k++) begin
        wait_ns(20.0);
        held = 0;
        for (int s = 0; s < 4; s++)
          held += longint'(in_flight(s * 4 + target));
        held_sum += held;
        if (held > held_peak)
          held_peak = held;
      end
      window_close();
      share = real'(tx_beats[target] - win_tx[target]) / real'(win_ready[target]);
      $display("INFO pulsed port %0d: tx_ready high %0d cycles, %0.3f of them carry a beat, cells from sources 0 to 3: %0d %0d %0d %0d",
               target, win_ready[target], share, win_from[target][0], win_from[target][1],
               win_from[target][2], win_from[target][3]);
      $display("INFO pulsed port %0d: cells taken and not delivered %0.1f on average, %0d at most", target,
               real'(held_sum) / (REUSE_NS / 20.0), held_peak);
      $display("INFO pulsed port %0d: a cell was delivered after %0d cells taken later than it", target,
               overtake_max[target]);
      if (share < lowest)
        lowest = share;
      if (share < RATE_MIN / 128.0)
        error($sformatf("pulsed port %0d carries a beat in %0.3f of its tx_ready cycles", target, share));
      for (int s = 0; s < 4; s++)
        if (win_from[target][s] == 0)
          error($sformatf("pulsed port %0d: source %0d delivered nothing", target, s));
      drain(3000.0);
      final_check();
      sinks(SINK_ALWAYS, 100);
      resume();
    end
    $display("FIGURE reuse_share %0.3f", lowest);
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  task automatic send_script(input int p, input int dest, input int cells);
    repeat (cells)
      dest_script[p].push_back(dest);
    if (dest_mode[p] != DEST_SCRIPT || src_mode[p] != SRC_FULL)
      traffic(p, SRC_FULL, DEST_SCRIPT, dest);
  endtask

  task automatic wait_script(input int p, input real limit);
    real deadline;
    deadline = $realtime + limit;
    while ((dest_script[p].size() != 0 || cell_open[p]) && $realtime < deadline)
      #5.0;
    if (dest_script[p].size() != 0 || cell_open[p])
      error($sformatf("scripted cells of port %0d not taken at rx within %0.0f ns", p, limit));
  endtask

  task automatic wait_scripts(input real limit);
    for (int p = 0; p < 4; p++)
      wait_script(p, limit);
  endtask

  // Port resets that start and end half a core cycle from a rising edge, so the core domain
  // sees the reset for exactly the edges that the bench counts.
  task automatic core_port_reset(input int p, input int cycles, output longint edges);
    @(negedge core_clk);
    #0.1;
    edges = reset_edges[p];
    port_reset(p, real'(cycles) * core_period);
    edges = reset_edges[p] - edges;
  endtask

  // One source parks DISCARD_CELLS cells at an output that is held off. The pool then holds
  // a run of 16 cells of that flow in order, so the reset must discard one in each of its
  // core cycles, and DROP rises by exactly that count.
  task automatic discard_round(input int dest, input int from);
    logic [31:0] drop_start;
    logic [31:0] drop_end;
    longint edges;
    reg_read(counter_addr(dest, 2), drop_start);
    sink_mode[dest] = SINK_OFF;
    send_script(from, dest, DISCARD_CELLS);
    wait_scripts(1000.0);
    wait_ns(1000.0);
    core_port_reset(dest, DISCARD_CYCLES, edges);
    wait_ns(50.0);
    reg_read(counter_addr(dest, 2), drop_end);
    $display("INFO cells %0d->%0d parked, reset of port %0d for %0d core cycles: DROP_%0d rose by %0d",
             from, dest, dest, edges, dest, drop_end - drop_start);
    if (edges != DISCARD_CYCLES)
      error($sformatf("bench: reset of port %0d lasted %0d core edges, not %0d", dest, edges, DISCARD_CYCLES));
    if (drop_end - drop_start != 32'(edges))
      error($sformatf("reset of port %0d for %0d core cycles with %0d->%0d cells parked: DROP_%0d rose by %0d",
                      dest, edges, from, dest, dest, drop_end - drop_start));
    sink_mode[dest] = SINK_ALWAYS;
    drain(2000.0);
    final_check();
    idle_all();
    resume();
  endtask

  // The late source first fills the egress buffer and FIFO. The other three then park 14
  // cells in the lower pool entries, one of them borrowing, and the late source borrows up
  // to its cap of 16, so it owns the top of a pool that is nearly full and holds the most
  // cells in it. A long reset empties the pool, and every flow to the port must then start
  // again in order.
  task automatic flush_round(input int dest, input int late);
    longint edges;
    int     parked;
    sink_mode[dest] = SINK_OFF;
    send_script(late, dest, 6);
    wait_scripts(1000.0);
    wait_ns(300.0);
    parked = 0;
    for (int p = 0; p < 4; p++) begin
      if (p != late) begin
        send_script(p, dest, (parked == 0) ? 6 : 4);
        parked++;
      end
    end
    wait_scripts(1000.0);
    wait_ns(500.0);
    send_script(late, dest, 24);
    wait_ns(1500.0);
    core_port_reset(dest, FLUSH_CYCLES, edges);
    wait_ns(100.0);
    sink_mode[dest] = SINK_ALWAYS;
    wait_scripts(1000.0);

    // every flow again, after the pool was emptied
    for (int p = 0; p < 4; p++)
      send_script(p, dest, 16);
    wait_scripts(2000.0);
    drain(2000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      if (cells_from[dest][p] < 16)
        error($sformatf("flush of port %0d: flow %0d->%0d delivered %0d cells", dest, p, dest, cells_from[dest][p]));
    idle_all();
    resume();
  endtask

  task automatic run_discard();
    logic [31:0] value [3];
    start(16.0, 1'b0);

    // one parked flow, short resets
    discard_round(1, 0);
    discard_round(2, 3);
    discard_round(0, 2);

    // a full pool, and the flows after it
    flush_round(3, 1);

    // counters over all rounds
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++)
        reg_read(counter_addr(p, c), value[c]);
      $display("INFO port %0d: IN %0d OUT %0d DROP %0d, bench: taken %0d, taken for it %0d, delivered %0d",
               p, value[0], value[1], value[2], cnt_in[p], cnt_to[p], cnt_out[p]);
      if (value[0] !== 32'(cnt_in[p]))
        error($sformatf("IN_%0d reads %0d, %0d cells were taken", p, value[0], cnt_in[p]));
      if (64'(value[1]) + 64'(value[2]) != 64'(cnt_to[p]))
        error($sformatf("port %0d: OUT %0d + DROP %0d, but %0d cells were taken for it", p, value[1], value[2],
                        cnt_to[p]));
    end
  endtask

  // Ports 1 to 3 load every output while all four are held off, until the outputs have lent
  // every credit and port 0 holds only its reserved four for each. Port 0 then parks cells so
  // that its frame order list holds, from the oldest, two full frames for output 2, two for
  // output 3, one for output 0 and two for output 1. Output 1 alone is let go, and every cell
  // of 0->1 must leave although the five older frames can't send.
  task automatic run_frames();
    localparam int ORDER [4] = '{2, 3, 0, 1};
    localparam int PARKED [4] = '{12, 12, 8, 12};
    int f;
    start(16.0, 1'b0);

    // every output held off and loaded by ports 1 to 3
    sinks(SINK_OFF, 0);
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < 64; k++)
        send_script(p, k % 4, 1);
    wait_ns(3000.0);

    // the frames of port 0
    for (int k = 0; k < 4; k++)
      send_script(0, ORDER[k], PARKED[k]);
    wait_script(0, 1000.0);
    wait_ns(500.0);

    // output 1 alone, then all
    sink_mode[1] = SINK_ALWAYS;
    wait_ns(2000.0);
    f = 0 * 4 + 1;
    $display("INFO output 1 alone: %0d of %0d cells of 0->1 delivered", cells_from[1][0], flow_sent[f]);
    if (in_flight(f) != 0)
      error($sformatf("output 1 alone: %0d cells of 0->1 not delivered behind frames that can't send", in_flight(f)));
    drain(4000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      dest_script[p].delete();
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Port 0 sends 15/16 of its cells to port 3 and the rest to port 1, and output 3 is held
  // off DRAIN_HOLDS times for 150 to 300 core cycles. The queue for port 3 fills in each
  // hold-off and then drains while cells keep arriving, so frames keep ending as the queue
  // empties, some of them in a cycle where a cell is written. Then ports 1 to 3 load every
  // output while all four are held off, and port 0 parks 12 cells for each in turn, so its
  // four queues hold two full frames each and all eight places of the order list are used.
  task automatic run_order_full();
    localparam int ORDER [4] = '{3, 2, 0, 1};
    longint left;
    start(16.0, 1'b0);

    // a queue that empties while cells arrive
    traffic(0, SRC_FULL, DEST_MIX, 3);
    dest_minor[0] = 1;
    wait_ns(300.0);
    for (int k = 0; k < DRAIN_HOLDS; k++) begin
      sink_mode[3] = SINK_OFF;
      wait_core(150 + int'(draw(4) % 64'd151));
      sink_mode[3] = SINK_ALWAYS;
      wait_ns(700.0);
    end
    drain(3000.0);
    final_check();
    idle_all();
    resume();

    // eight full frames at port 0
    sinks(SINK_OFF, 0);
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < 64; k++)
        send_script(p, k % 4, 1);
    wait_ns(3000.0);
    for (int k = 0; k < 4; k++)
      send_script(0, ORDER[k], 12);
    wait_script(0, 1000.0);
    wait_ns(500.0);

    // every output let go
    sinks(SINK_ALWAYS, 100);
    if (inject == "stall")
      sink_mode[1] = SINK_OFF;
    wait_ns(2000.0);
    left = 0;
    for (int k = 0; k < 4; k++)
      left += longint'(in_flight(k));
    $display("INFO eight full frames at port 0: %0d of its cells not delivered 2 us after the outputs were let go", left);
    if (left != 0)
      error($sformatf("eight full frames at port 0: %0d of its cells not delivered 2 us after the outputs were let go",
                      left));
    drain(4000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      dest_script[p].delete();
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Port 0 parks PARK_CELLS cells for port 1 while output 1 is held off, so its queue for port
  // 1 fills and its ingress backs up behind them. One cell for port 3 and then LATER_CELLS cells
  // that alternate between ports 0 and 2 wait in line. Once output 1 is let go, the queues for
  // 0, 2 and 3 hold partial frames together, and the lone cell for port 3 must get its turn
  // before most of the later cells have left.
  task automatic run_partial_turn();
    localparam int LONE = 0 * 4 + 3;
    longint passed;
    real    released;
    start(16.0, 1'b0);

    // the ingress of port 0 backed up behind port 1
    sink_mode[1] = SINK_OFF;
    send_script(0, 1, PARK_CELLS);
    wait_ns(1500.0);
    send_script(0, 3, 1);
    for (int k = 0; k < LATER_CELLS; k++)
      send_script(0, 2 * (k % 2), 1);
    wait_ns(200.0);

    // output 1 let go
    if (inject == "late")
      sink_mode[3] = SINK_OFF;
    sink_mode[1] = SINK_ALWAYS;
    released = $realtime;
    while (!first_seen[LONE] && $realtime < released + 2000.0) begin
      #0.5;
      if (inject == "late" && $realtime > released + 300.0)
        sink_mode[3] = SINK_ALWAYS;
    end
    passed = cells_from[0][0] + cells_from[2][0];
    if (!first_seen[LONE]) begin
      error("lone cell 0->3 never left");
    end else begin
      $display("INFO lone cell 0->3: %0.2f ns from rx beat 0 to tx beat 0, %0d of the %0d later cells left before it",
               first_lat0[LONE], passed, LATER_CELLS);
      if (passed > LATER_PASS_MAX)
        error($sformatf("lone cell 0->3 left after %0d of the %0d later cells for ports 0 and 2, at most %0d may pass it",
                        passed, LATER_CELLS, LATER_PASS_MAX));
    end
    wait_scripts(3000.0);
    drain(3000.0);
    final_check();
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // Three sources load one output at full rate and share its lendable credits. The fourth
  // joins later. Every loading source keeps its ingress FIFO and its VOQ full, so the cells
  // that it has taken and not delivered differ from the others' by the credits it holds.
  // Round-robin lending gives the late source one loan in four while the resequencer takes
  // one cell in four from it, so it stays near its reserve. A fixed order instead lends
  // every free credit to the first source in it until that source holds 16.
  task automatic run_lend_turn();
    int  dest;
    int  late;
    int  samples;
    real held [4];
    real fewest;
    real surplus;
    real largest;
    largest = -1.0e9;
    watchdog_ns = 80000.0;
    start(16.0, 1'b0);
    for (int round = 0; round < 16; round++) begin
      dest = round % 4;
      late = (dest + round / 4) % 4;
      for (int p = 0; p < 4; p++)
        if (p != late)
          traffic(p, SRC_FULL, DEST_FIXED, dest);
      wait_ns(LEND_WARMUP_NS + real'(draw(4) % 64'd500));

      // late source joins
      traffic(late, SRC_FULL, DEST_FIXED, dest);
      if (inject == "pause") begin
        for (int p = 0; p < 4; p++)
          if (p != late)
            src_mode[p] = SRC_IDLE;
        wait_ns(LEND_PAUSE_NS);
        for (int p = 0; p < 4; p++)
          src_mode[p] = SRC_FULL;
        wait_ns(LEND_SETTLE_NS - LEND_PAUSE_NS);
      end else begin
        wait_ns(LEND_SETTLE_NS);
      end

      // cells held per source
      for (int s = 0; s < 4; s++)
        held[s] = 0.0;
      samples = 0;
      window_open();
      while ($realtime < win_t0 + LEND_WINDOW_NS) begin
        wait_ns(10.0);
        samples++;
        for (int s = 0; s < 4; s++)
          held[s] += real'(in_flight(s * 4 + dest));
      end
      window_close();
      fewest = 1.0e9;
      for (int s = 0; s < 4; s++) begin
        held[s] = held[s] / real'(samples);
        if (s != late && held[s] < fewest)
          fewest = held[s];
      end
      surplus = held[late] - fewest;
      if (surplus > largest)
        largest = surplus;
      $display("INFO port %0d, source %0d late: cells held by sources 0 to 3 %0.1f %0.1f %0.1f %0.1f, delivered %0d %0d %0d %0d",
               dest, late, held[0], held[1], held[2], held[3], win_from[dest][0], win_from[dest][1],
               win_from[dest][2], win_from[dest][3]);
      if (surplus > LEND_SURPLUS_MAX)
        error($sformatf("port %0d: late source %0d holds %0.1f cells, %0.1f more than the fewest of the others",
                        dest, late, held[late], surplus));
      for (int s = 0; s < 4; s++)
        if (win_from[dest][s] == 0)
          error($sformatf("port %0d: source %0d delivered nothing in the window", dest, s));
      drain(2000.0);
      final_check();
      idle_all();
      resume();
    end
    $display("FIGURE lend_turn_surplus %0.1f", largest);
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask


  // Port 0 sends to port 3 with gaps of 0 to 2 port cycles between cells, and output 3 is held
  // off 24 times for 20 to 60 core cycles. The queue for port 3 backs up in short runs and
  // empties again while cells arrive, so many of its frames end in a cycle where the next cell
  // is written. Port 0 then parks 12 cells for each output, as in order_full, and every place
  // of its order list is needed.
  task automatic run_frame_end();
    localparam int ORDER [4] = '{3, 2, 0, 1};
    localparam int HOLDS = 24;
    longint left;
    start(16.0, 1'b0);

    // a queue that keeps emptying
    traffic(0, SRC_LIGHT, DEST_FIXED, 3);
    gap_min[0] = 0;
    gap_max[0] = 2;
    wait_ns(300.0);
    for (int k = 0; k < HOLDS; k++) begin
      sink_mode[3] = SINK_OFF;
      wait_core(20 + int'(draw(4) % 64'd41));
      sink_mode[3] = SINK_ALWAYS;
      wait_ns(150.0);
    end
    drain(3000.0);
    final_check();
    $display("INFO frame_end: %0d cells of 0->3 delivered through %0d hold-offs", cells_from[3][0], HOLDS);
    idle_all();
    resume();

    // eight full frames at port 0
    sinks(SINK_OFF, 0);
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < 64; k++)
        send_script(p, k % 4, 1);
    wait_ns(3000.0);
    for (int k = 0; k < 4; k++)
      send_script(0, ORDER[k], 12);
    wait_script(0, 1000.0);
    wait_ns(500.0);

    // every output let go
    sinks(SINK_ALWAYS, 100);
    if (inject == "stall")
      sink_mode[3] = SINK_OFF;
    wait_ns(2000.0);
    left = 0;
    for (int k = 0; k < 4; k++)
      left += longint'(in_flight(k));
    $display("INFO frame_end: %0d cells of port 0 not delivered 2 us after the outputs were let go", left);
    if (left != 0)
      error($sformatf("frame_end: %0d cells of port 0 not delivered 2 us after the outputs were let go", left));
    drain(4000.0);
    final_check();
    for (int p = 0; p < 4; p++)
      dest_script[p].delete();
    if (cells_lost != 0)
      error($sformatf("%0d cells lost without a reset", cells_lost));
  endtask

  // TEST SEQUENCE
  // Each test starts as a run does at time zero: every reset low, the bench's state cleared
  // and its random streams drawn again from the seed. The port clock counts stay, because
  // testclock checks them against the time since zero.
  task automatic clear_bench();
    judge = 1'b0;
    core_rst_n = 1'b0;
    core_ta = $realtime;
    core_td = -1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    master_phase = 0;
    req_rise_t = 0.0;
    req_fall_t = 0.0;
    ack_seen = 1'b0;
    rdata_seen = 32'h0;
    src_stop = 1'b0;
    lat_check = 1'b0;
    lat_max = 0.0;
    watchdog_ns = 30000.0;
    skip_flow = -1;
    mark_clear = 0;
    cells_lost = 0;
    cells_delivered = 0;
    cells_sent = 0;
    cnt_cut_total = 0;
    for (int s = 0; s < 5; s++)
      rng[s] = mix64(run_salt + 64'(s));
    for (int p = 0; p < 4; p++) begin
      port_rst_n[p] = 1'b0;
      port_ta[p] = $realtime;
      port_td[p] = -1.0;
      rx_valid[p] = 1'b0;
      rx_data[p] = 128'h0;
      rx_side[p] = 12'h0;
      tx_ready[p] = 1'b0;
      rx_ready_seen[p] = 1'b0;
      tx_valid_seen[p] = 1'b0;
      tx_data_seen[p] = 128'h0;
      tx_side_seen[p] = 12'h0;
      src_mode[p] = SRC_IDLE;
      dest_mode[p] = DEST_FIXED;
      dest_fixed[p] = p;
      dest_minor[p] = p;
      dest_script[p].delete();
      pause_pct[p] = 0;
      gap_min[p] = 0;
      gap_max[p] = 0;
      gap_left[p] = 0;
      one_shot[p] = 0;
      hold_after[p] = -1;
      holding[p] = 1'b0;
      cell_open[p] = 1'b0;
      cell_beat[p] = 0;
      cell_dest[p] = 2'd0;
      cell_seq[p] = 32'd0;
      cell_tag[p] = 10'd0;
      pattern_count[p] = 0;
      sink_mode[p] = SINK_ALWAYS;
      sink_pct[p] = 100;
      hold_at[p] = -1;
      sink_holding[p] = 1'b0;
      sink_open[p] = 1'b0;
      sink_beat[p] = 0;
      sink_src[p] = 2'd0;
      sink_seq[p] = 32'd0;
      sink_tag[p] = 10'd0;
      pulse_on[p] = 1'b0;
      pulse_left[p] = 0;
      rx_beats[p] = 0;
      tx_beats[p] = 0;
      rx_low_cycles[p] = 0;
      rx_blocked[p] = 0;
      ready_cycles[p] = 0;
      tx_cell_starts[p] = 0;
      arrivals[p] = 0;
      newest[p] = -1;
      overtake_max[p] = 0;
      reset_edges[p] = 0;
      last_lat0[p] = 0.0;
      rate_tx[p] = 0.0;
      rate_rx[p] = 0.0;
      for (int s = 0; s < 4; s++)
        cells_from[p][s] = 0;
    end
    clear_counts();
    for (int f = 0; f < 16; f++) begin
      flow_head[f] = 32'd0;
      flow_tail[f] = 32'd0;
      next_seq[f] = 32'd0;
      flow_sent[f] = 0;
      first_seen[f] = 1'b0;
      first_lat0[f] = 0.0;
    end
  endtask

  // testclock runs every flop on scan_clk and works the ports on it. The clocks switch while
  // every reset is low, with core_clk and scan_clk both stopped low.
  task automatic set_clocking(input real normal_period);
    test_clocking = test_name == "testclock";
    test_mode_pin = test_clocking && inject != "mux";
    scan_steps = test_clocking && inject != "edge";
    core_period = test_clocking ? SCAN_PERIOD : normal_period;
    for (int p = 0; p < 4; p++)
      port_half[p] = test_clocking ? SCAN_PERIOD / 2.0 : port_clock_half[p];
    if (test_clocking)
      $display("INFO test %s, seed %0d, test_mode %0b, scan_clk %0.1f ns, core_clk held low, port periods %0.5f %0.5f %0.5f %0.5f ns",
               test_name, seed, test_mode_pin, SCAN_PERIOD, 2.0 * port_clock_half[0],
               2.0 * port_clock_half[1], 2.0 * port_clock_half[2], 2.0 * port_clock_half[3]);
    else
      $display("INFO test %s, seed %0d, core period %0.4f ns, port periods %0.5f %0.5f %0.5f %0.5f ns",
               test_name, seed, core_period, 2.0 * port_half[0], 2.0 * port_half[1],
               2.0 * port_half[2], 2.0 * port_half[3]);
  endtask

  // A later test starts once the pins have been idle for 20 ns, so that no cell is open.
  task automatic restart();
    judge = 1'b0;
    watchdog_end = $realtime + 1.0 + watchdog_ns;
    wait_ns(20.0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "perm":         run_perm();
      "identity":     run_identity();
      "hot":          run_hot();
      "order":        run_order();
      "backpressure": run_backpressure();
      "light":        run_light();
      "mix":          run_mix();
      "resets":       run_resets();
      "hold":         run_hold();
      "reset_all":    run_reset_all();
      "regs":         run_regs();
      "stranded":     run_stranded();
      "seqwrap":      run_seqwrap();
      "hold_long":    run_hold_long();
      "testclock":    run_testclock();
      "hot_all":      run_hot_all();
      "reuse":        run_reuse();
      "discard":      run_discard();
      "frames":       run_frames();
      "order_full":   run_order_full();
      "partial_turn": run_partial_turn();
      "lend_turn":    run_lend_turn();
      "frame_end":    run_frame_end();
      "reg_reset":    run_reg_reset();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO %s: cells sent %0d, delivered %0d, lost at resets %0d, cut %0d", test_name,
             cells_sent, cells_delivered, cells_lost, cnt_cut_total);
  endtask

  // MAIN
  initial begin : main
    string tests [$];
    real   normal_period;
    int    from;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("warmup_ns=%f", warmup_ns))
      warmup_ns = 4000.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 8000.0;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", normal_period))
      normal_period = 0.941;
    run_salt = mix64(64'(seed) * 64'h2545_F491_4F6C_DD1D);
    port_clock_half[0] = 0.99990 / 2.0;
    port_clock_half[1] = 1.00007 / 2.0;
    port_clock_half[2] = 0.99996 / 2.0;
    port_clock_half[3] = 1.00010 / 2.0;
    if ($value$plusargs("port_ns=%f", port_override))
      for (int p = 0; p < 4; p++)
        port_clock_half[p] = port_override / 2.0;
    from = 0;
    for (int k = 0; k <= test_list.len(); k++)
      if (k == test_list.len() || test_list.getc(k) == ",") begin
        tests.push_back(test_list.substr(from, k - 1));
        from = k + 1;
      end
    foreach (tests[k]) begin
      test_name = tests[k];
      if (k > 0)
        restart();
      clear_bench();
      set_clocking(normal_period);
      run_test();
    end
    finish_run();
  end

endmodule
