// ----------------------------------------------------------------------------
// acq_engine_tb.sv
// Self-checking top-level testbench of the acquisition engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module acq_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Frame and fixed latencies
  localparam int FRAME_BEATS     = 2048;
  localparam int WRAP_BEATS      = 128;
  localparam int CHUNKS          = 16;
  localparam int START_LATENCY   = 40;
  localparam int HANDOFF_LATENCY = 8;
  localparam int CHUNK_CYCLES    = 1024;

  // Ring response limit in clk_ring cycles
  localparam int RESPONSE_LIMIT  = 16;

  // Minimum reset lengths
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime TRK_RESET_NS  = 8.0;
  localparam realtime RING_RESET_NS = 40.0;

  // Register map
  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_RES_DELAY0 = 8'h04;
  localparam logic [7:0] ADDR_RES_DELAY1 = 8'h05;
  localparam logic [7:0] ADDR_RES_BIN    = 8'h06;
  localparam logic [7:0] ADDR_RES_PEAK0  = 8'h07;
  localparam logic [7:0] ADDR_RES_PEAK1  = 8'h08;
  localparam logic [7:0] ADDR_RES_MEAN0  = 8'h09;
  localparam logic [7:0] ADDR_RES_MEAN1  = 8'h0A;
  localparam logic [7:0] ADDR_RES_RE0    = 8'h0B;
  localparam logic [7:0] ADDR_RES_RE1    = 8'h0C;
  localparam logic [7:0] ADDR_RES_RE2    = 8'h0D;
  localparam logic [7:0] ADDR_RES_IM0    = 8'h0E;
  localparam logic [7:0] ADDR_RES_IM1    = 8'h0F;
  localparam logic [7:0] ADDR_RES_IM2    = 8'h10;
  localparam logic [7:0] ADDR_UW         = 8'h40;

  localparam logic [7:0] CTRL_START  = 8'h01;
  localparam logic [7:0] CTRL_STOP   = 8'h02;
  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_DONE = 8'h02;

  // Packet header bits
  localparam logic [7:0] HEADER_WRITE    = 8'h08;
  localparam logic [7:0] HEADER_DONE     = 8'h04;
  localparam logic [7:0] HEADER_ERROR    = 8'h02;
  localparam logic [7:0] HEADER_RESERVED = 8'h01;

  // Ring request outcomes and expectations
  localparam int SERVED   = 0;
  localparam int REJECTED = 1;
  localparam int SILENT   = 2;
  localparam int EITHER   = 3;
  localparam int LENIENT  = 4;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core       = 1'b0;
  logic        clk_trk        = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        clk_scan       = 1'b0;
  logic        rst_core_n     = 1'b0;
  logic        rst_trk_n      = 1'b0;
  logic        rst_ring_n     = 1'b0;

  logic [63:0] smp_data       = '0;
  logic        smp_valid      = 1'b0;
  logic        smp_start      = 1'b0;

  logic        hof_valid;
  logic [12:0] hof_delay;
  logic [3:0]  hof_bin;
  logic [17:0] hof_re;
  logic [17:0] hof_im;
  logic [15:0] hof_peak;
  logic [15:0] hof_mean;
  logic        hof_lost       = 1'b0;

  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  // In the scan_clock run the ring clock is moved to clk_scan and the
  // functional clocks stop high, so a clock mux that lets its functional
  // input through in test mode leaves the register it feeds without edges
  bit          scan_clocking  = 1'b0;
  wire         clk_ring_pin   = scan_clocking ? 1'b1 : clk_ring;
  wire         clk_scan_pin   = scan_clocking ? clk_ring : clk_scan;

  acq_engine dut (
    .clk_core       (clk_core),
    .clk_trk        (clk_trk),
    .clk_ring       (clk_ring_pin),
    .clk_scan       (clk_scan_pin),
    .rst_core_n     (rst_core_n),
    .rst_trk_n      (rst_trk_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .hof_valid      (hof_valid),
    .hof_delay      (hof_delay),
    .hof_bin        (hof_bin),
    .hof_re         (hof_re),
    .hof_im         (hof_im),
    .hof_peak       (hof_peak),
    .hof_mean       (hof_mean),
    .hof_lost       (hof_lost),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle = 0;
  longint ring_cycle = 0;

  // clk_trk is toggled in the clk_core process, so it rises on every odd
  // clk_core edge and never drifts against it
  initial begin
    real period_ns;
    realtime half;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    #(half);
    while (!scan_clocking) begin
      core_cycle = core_cycle + 1;
      clk_trk    = ~clk_trk;
      clk_core   = 1'b1;
      #(half);
      clk_core   = 1'b0;
      #(half);
    end
    clk_core = 1'b1;
    clk_trk  = 1'b1;
  end

  // clk_ring edges fall at 0.141 ns past the clk_core grid, never on an edge
  // of clk_core, a reset or a sample
  initial begin
    #3.141;
    forever begin
      ring_cycle = ring_cycle + 1;
      clk_ring   = 1'b1;
      #5.0;
      clk_ring   = 1'b0;
      #5.0;
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_scan = ~clk_scan;
      #5.0;
    end
  end

  function automatic bit trk_edge(input longint edge_index);
    return edge_index[0];
  endfunction

  // First clk_trk edge after the present time, between clk_core edges
  function automatic longint next_trk_edge();
    return core_cycle[0] ? core_cycle + 2 : core_cycle + 1;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_core_edge(input longint edge_index);
    while (core_cycle < edge_index) @(posedge clk_core);
  endtask

  task automatic wait_ring_edge(input longint edge_index);
    while (ring_cycle < edge_index) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Check reporting
  // ==========================================================================

  int    errors     = 0;
  int    max_errors = 1;
  string test_name  = "workload";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in +test=%s)", errors, test_name);
      $error("%0d failed checks", errors);
    end
    $finish;
  endtask

  bit stop_requested = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns, clk_core edge %0d, clk_ring edge %0d: %s", $realtime, core_cycle, ring_cycle, message);
    if (errors >= max_errors) begin
      stop_requested = 1'b1;
    end
  endtask

  initial begin
    wait (stop_requested);
    finish_bench();
  end

  task automatic note(input string message);
    $display("%0.3f ns  %s", $realtime, message);
  endtask

  realtime watchdog_ns = 100000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: +test=%s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  logic [63:0] frame_data [FRAME_BEATS];
  int          stream_beat      = 0;
  int          frame_serial     = -1;
  longint      beat0_edge       [int];
  longint      window_end_edge  [int];
  bit          stream_on        = 1'b0;
  int          gap_percent      = 0;
  int          gap_pending      = 0;
  int          extra_start_frame = -1;

  // One beat or gap per clk_core cycle, driven half a cycle ahead of its edge
  always @(negedge clk_core) begin
    bit send;
    send = stream_on;
    if (gap_pending > 0) begin
      send        = 1'b0;
      gap_pending = gap_pending - 1;
    end else if (send && gap_percent > 0 && random_below(100) < gap_percent) begin
      send = 1'b0;
      if (random_below(16) == 0) begin
        gap_pending = random_below(24);
      end
    end

    if (send) begin
      if (stream_beat == 0) begin
        frame_serial             = frame_serial + 1;
        beat0_edge[frame_serial] = core_cycle + 1;
      end
      if (stream_beat == WRAP_BEATS - 1) begin
        window_end_edge[frame_serial] = core_cycle + 1;
      end
      smp_valid = 1'b1;
      smp_data  = frame_data[stream_beat];
      smp_start = (stream_beat == 0) || (frame_serial == extra_start_frame && stream_beat == 1000);
      stream_beat = (stream_beat + 1) % FRAME_BEATS;
    end else begin
      smp_valid = 1'b0;
      smp_data  = {random_next(), random_next()};
      smp_start = (gap_percent > 0) ? random_next() % 2 == 1 : 1'b0;
    end
  end

  // Returns on the clk_core edge that samples the next beat 0
  task automatic sync_to_frame(output int serial);
    int current;
    current = frame_serial;
    while (frame_serial == current) @(posedge clk_core);
    serial = frame_serial;
  endtask

  task automatic wait_frame(input int serial);
    while (frame_serial < serial) @(posedge clk_core);
  endtask

  // Flips the clk_trk phase of every later beat with one gap cycle
  task automatic shift_stream();
    @(posedge clk_core);
    gap_pending = gap_pending + 1;
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [7:0] reg_model [256];
  logic [7:0] reg_other [256];
  bit         reg_known [256];

  task automatic model_reset();
    for (int a = 0; a < 256; a++) begin
      reg_model[a] = 8'h00;
      reg_other[a] = 8'h00;
      reg_known[a] = 1'b1;
    end
  endtask

  function automatic bit writable(input logic [7:0] address);
    return address == ADDR_CONFIG || address >= ADDR_UW && address < ADDR_UW + 8'h40;
  endfunction

  function automatic logic [7:0] write_mask(input logic [7:0] address);
    if (address == ADDR_CONFIG) begin
      return 8'h07;
    end
    return 8'hFF;
  endfunction

  string register_names [256];

  initial begin
    for (int a = 0; a < 256; a++) begin
      register_names[a] = $sformatf("0x%02h", a);
    end
    for (int i = 0; i < 64; i++) begin
      register_names[ADDR_UW + i] = $sformatf("UW%0d", i);
    end
    register_names[ADDR_CTRL]       = "CTRL";
    register_names[ADDR_CONFIG]     = "CONFIG";
    register_names[ADDR_STATUS]     = "STATUS";
    register_names[ADDR_RES_DELAY0] = "RES_DELAY0";
    register_names[ADDR_RES_DELAY1] = "RES_DELAY1";
    register_names[ADDR_RES_BIN]    = "RES_BIN";
    register_names[ADDR_RES_PEAK0]  = "RES_PEAK0";
    register_names[ADDR_RES_PEAK1]  = "RES_PEAK1";
    register_names[ADDR_RES_MEAN0]  = "RES_MEAN0";
    register_names[ADDR_RES_MEAN1]  = "RES_MEAN1";
    register_names[ADDR_RES_RE0]    = "RES_RE0";
    register_names[ADDR_RES_RE1]    = "RES_RE1";
    register_names[ADDR_RES_RE2]    = "RES_RE2";
    register_names[ADDR_RES_IM0]    = "RES_IM0";
    register_names[ADDR_RES_IM1]    = "RES_IM1";
    register_names[ADDR_RES_IM2]    = "RES_IM2";
  end

  task automatic model_results(input logic [31:0] values [7]);
    reg_model[ADDR_RES_DELAY0] = values[1][7:0];
    reg_model[ADDR_RES_DELAY1] = {3'b000, values[1][12:8]};
    reg_model[ADDR_RES_BIN]    = {4'h0, values[2][3:0]};
    reg_model[ADDR_RES_RE0]    = values[3][7:0];
    reg_model[ADDR_RES_RE1]    = values[3][15:8];
    reg_model[ADDR_RES_RE2]    = {6'b000000, values[3][17:16]};
    reg_model[ADDR_RES_IM0]    = values[4][7:0];
    reg_model[ADDR_RES_IM1]    = values[4][15:8];
    reg_model[ADDR_RES_IM2]    = {6'b000000, values[4][17:16]};
    reg_model[ADDR_RES_PEAK0]  = values[5][7:0];
    reg_model[ADDR_RES_PEAK1]  = values[5][15:8];
    reg_model[ADDR_RES_MEAN0]  = values[6][7:0];
    reg_model[ADDR_RES_MEAN1]  = values[6][15:8];
  endtask

  // ==========================================================================
  // Handoff monitor
  // ==========================================================================

  bit          handoff_armed        = 1'b0;
  bit          handoff_timed        = 1'b0;
  int          handoff_first_serial = 0;
  int          handoff_final_serial = 0;
  logic [31:0] handoff_values [7];
  int          handoff_count        = 0;
  longint      handoff_edge         = -1;
  longint      handoff_window_edge  = -1;
  int          handoff_figure       = 0;
  bit          handoff_watch        = 1'b0;

  // clk_trk reset windows, in clk_core edge numbers of clk_trk edges
  longint      trk_clear_from       = 0;
  longint      trk_zero_from        = NEVER;
  longint      trk_zero_to          = -1;

  logic [84:0] hof_last_data        = '0;
  logic        hof_last_valid       = 1'b0;
  logic [84:0] hof_half_data        = '0;
  logic        hof_half_valid       = 1'b0;

  function automatic logic [84:0] hof_data();
    return {hof_delay, hof_bin, hof_re, hof_im, hof_peak, hof_mean};
  endfunction

  function automatic logic [84:0] expected_data(input logic [31:0] values [7]);
    return {values[1][12:0], values[2][3:0], values[3][17:0], values[4][17:0], values[5][15:0], values[6][15:0]};
  endfunction

  function automatic string hof_text(input logic [84:0] data);
    return $sformatf("delay %0d bin %0d re 0x%05h im 0x%05h peak %0d mean %0d",
                     data[84:72], data[71:68], data[67:50], data[49:32], data[31:16], data[15:0]);
  endfunction

  // clk_trk edge at which hof_valid must rise, from the clk_core edge that
  // sampled the last beat of the final window
  function automatic longint expected_valid_edge(input longint window_edge);
    longint loaded;
    loaded = window_edge + START_LATENCY + CHUNK_CYCLES - 1 + HANDOFF_LATENCY;
    return trk_edge(loaded + 1) ? loaded + 1 : loaded + 2;
  endfunction

  function automatic longint predicted_valid_edge();
    if (!window_end_edge.exists(handoff_final_serial)) begin
      return -1;
    end
    return expected_valid_edge(window_end_edge[handoff_final_serial]);
  endfunction

  task automatic arm_handoff(input int first_serial, input logic [31:0] values [7], input bit timed);
    handoff_first_serial = first_serial;
    handoff_final_serial = first_serial + CHUNKS * (values[0] + 1);
    handoff_values       = values;
    handoff_timed        = timed;
    handoff_armed        = 1'b1;
  endtask

  // Outputs sampled half a clk_core cycle after each edge
  always @(negedge clk_core) begin
    logic [84:0] data;
    longint      now;
    longint      tb;
    longint      tv;
    data = hof_data();
    now  = core_cycle;

    if (!handoff_watch) begin
      hof_last_data  = data;
      hof_last_valid = hof_valid;
    end else if (!trk_edge(now)) begin
      if (data !== hof_half_data || hof_valid !== hof_half_valid) begin
        fail("hof outputs changed between clk_trk edges");
      end
    end else if (now >= trk_zero_from && now <= trk_zero_to) begin
      if (hof_valid !== 1'b0 || data !== '0) begin
        fail($sformatf("hof outputs not 0 during rst_trk_n: valid %b, %s", hof_valid, hof_text(data)));
      end
    end else if (hof_valid === 1'b1) begin
      handoff_count = handoff_count + 1;
      handoff_edge  = now;
      if (hof_last_valid === 1'b1) begin
        fail("hof_valid high for more than one clk_trk cycle");
      end
      if (!handoff_armed) begin
        fail($sformatf("hof_valid with no acquisition due: %s", hof_text(data)));
      end else begin
        if (data !== expected_data(handoff_values)) begin
          fail($sformatf("handoff data\n    expected %s\n    observed %s",
                         hof_text(expected_data(handoff_values)), hof_text(data)));
        end
        handoff_window_edge = window_end_edge.exists(handoff_final_serial) ? window_end_edge[handoff_final_serial] : -1;
        if (handoff_window_edge < 0) begin
          fail($sformatf("hof_valid before the final window of frame %0d was sent", handoff_final_serial));
        end else if (handoff_timed) begin
          tb = handoff_window_edge;
          tv = expected_valid_edge(tb);
          handoff_figure = int'(now - tb - START_LATENCY - HANDOFF_LATENCY);
          if (now != tv) begin
            fail($sformatf("hof_valid at edge %0d, expected %0d (last beat at %0d, tv - tb - 48 = %0d)",
                           now, tv, tb, handoff_figure));
          end
        end
        model_results(handoff_values);
        handoff_armed = 1'b0;
      end
    end else if (data !== hof_last_data && !(now >= trk_clear_from && now <= trk_zero_to + 2 && data === '0)) begin
      fail($sformatf("hof data changed without hof_valid\n    was %s\n    now %s", hof_text(hof_last_data), hof_text(data)));
    end

    if (trk_edge(now)) begin
      hof_last_data  = data;
      hof_last_valid = hof_valid;
    end
    hof_half_data  = data;
    hof_half_valid = hof_valid;
  end

  // ==========================================================================
  // Register ring controller
  // ==========================================================================

  typedef struct {
    longint     edge_index;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t ring_out_queue [$];
  longint     ring_sent_edge [3];
  longint     ring_quiet_from   = NEVER;
  longint     ring_quiet_to     = -1;
  bit         ring_watch        = 1'b0;
  int         ring_latency      = 0;

  // A byte seen here left on the edge numbered ring_cycle
  always @(negedge clk_ring) begin
    if (ring_watch && ring_out_valid === 1'b1) begin
      if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_to) begin
        fail($sformatf("ring_out_valid during rst_ring_n, data 0x%02h", ring_out_data));
      end
      ring_out_queue.push_back('{edge_index: ring_cycle, data: ring_out_data});
    end
  end

  task automatic ring_send(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2, input bit release_bus);
    logic [7:0] bytes [3];
    bytes = '{byte0, byte1, byte2};
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_ring);
      ring_in_valid     = 1'b1;
      ring_in_data      = bytes[i];
      ring_sent_edge[i] = ring_cycle + 1;
    end
    if (release_bus) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = random_next();
    end
  endtask

  task automatic ring_check_quiet(input string where);
    while (ring_out_queue.size() > 0) begin
      fail($sformatf("stray ring byte 0x%02h at ring edge %0d (%s)", ring_out_queue[0].data, ring_out_queue[0].edge_index, where));
      void'(ring_out_queue.pop_front());
    end
  endtask

  // Sends one request to HOP 0 and takes its response. A response must start
  // within RESPONSE_LIMIT cycles of byte 2 and carry the request with DONE set.
  // One process serves every request, which keeps the simulation model small.
  logic [7:0] request_bytes [3];
  int         request_expect;
  int         request_serial   = 0;
  int         response_serial  = 0;
  int         response_outcome;
  logic [7:0] response_reply;

  task automatic ring_request(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                              input int expect_outcome, output int outcome, output logic [7:0] reply);
    request_bytes  = '{byte0, byte1, byte2};
    request_expect = expect_outcome;
    request_serial = request_serial + 1;
    wait (response_serial == request_serial);
    outcome = response_outcome;
    reply   = response_reply;
  endtask

  initial begin
    longint     deadline;
    logic [7:0] served_header;
    logic [7:0] rejected_header;
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] reply;
    int         outcome;
    int         expect_outcome;
    bit         is_write;
    string      label;

    forever begin
      wait (request_serial != response_serial);
      byte0          = request_bytes[0];
      byte1          = request_bytes[1];
      byte2          = request_bytes[2];
      expect_outcome = request_expect;
      ring_check_quiet("before a request");
      is_write = byte0[3];
      label    = $sformatf("%s %s (0x%02h 0x%02h 0x%02h)", is_write ? "write" : "read", register_names[byte1], byte0, byte1, byte2);
      ring_send(byte0, byte1, byte2, 1'b1);
      deadline = ring_sent_edge[2] + RESPONSE_LIMIT - 1;

      while (ring_out_queue.size() < 3 && ring_cycle <= deadline + 3) @(posedge clk_ring);
      outcome         = SILENT;
      reply           = 8'h00;
      served_header   = byte0 | HEADER_DONE;
      rejected_header = byte0 | HEADER_DONE | HEADER_ERROR;
      if (ring_out_queue.size() == 0) begin
        if (expect_outcome != LENIENT) begin
          fail($sformatf("no response to %s within %0d clk_ring cycles", label, RESPONSE_LIMIT));
        end
      end else if (ring_out_queue.size() < 3) begin
        if (expect_outcome != LENIENT) begin
          fail($sformatf("response to %s has %0d bytes", label, ring_out_queue.size()));
        end
        ring_out_queue.delete();
      end else begin
        reply   = ring_out_queue[2].data;
        outcome = (ring_out_queue[0].data === rejected_header) ? REJECTED : SERVED;
        if (expect_outcome != LENIENT) begin
          ring_latency = int'(ring_out_queue[0].edge_index - ring_sent_edge[2]);
          if (ring_out_queue[0].edge_index > deadline) begin
            fail($sformatf("response to %s starts %0d cycles after byte 2", label, ring_latency + 1));
          end
          if (ring_out_queue[1].edge_index != ring_out_queue[0].edge_index + 1 ||
              ring_out_queue[2].edge_index != ring_out_queue[0].edge_index + 2) begin
            fail($sformatf("response to %s not on consecutive cycles", label));
          end
          if (ring_out_queue[0].data !== served_header && ring_out_queue[0].data !== rejected_header) begin
            fail($sformatf("response header 0x%02h to %s, expected 0x%02h or 0x%02h",
                           ring_out_queue[0].data, label, served_header, rejected_header));
          end
          if (ring_out_queue[1].data !== byte1) begin
            fail($sformatf("response address 0x%02h to %s", ring_out_queue[1].data, label));
          end
          if ((is_write || outcome == REJECTED) && reply !== byte2) begin
            fail($sformatf("response data 0x%02h to %s, expected 0x%02h", reply, label, byte2));
          end
          if (expect_outcome == SERVED && outcome != SERVED) begin
            fail($sformatf("%s rejected with ERROR", label));
          end
          if (expect_outcome == REJECTED && outcome != REJECTED) begin
            fail($sformatf("%s served while the core side is in reset", label));
          end
        end
        if (expect_outcome == LENIENT) begin
          ring_out_queue.delete();
        end else begin
          for (int i = 0; i < 3; i++) begin
            void'(ring_out_queue.pop_front());
          end
        end
      end

      response_outcome = outcome;
      response_reply   = reply;
      response_serial  = request_serial;
    end
  end

  function automatic logic [7:0] request_header(input bit is_write);
    return {4'h0, is_write, 2'b00, random_below(2) == 1};
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [7:0] value);
    int         outcome;
    logic [7:0] reply;
    ring_request(request_header(1'b1), address, value, SERVED, outcome, reply);
    if (outcome == SERVED && writable(address)) begin
      reg_model[address] = value & write_mask(address);
      reg_known[address] = 1'b1;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] value);
    int outcome;
    ring_request(request_header(1'b0), address, random_next(), SERVED, outcome, value);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%02h, expected 0x%02h", register_names[address], value, expected));
    end
  endtask

  // Reads a register against the model. A value left open by a cut write is
  // settled by this read.
  task automatic check_model(input logic [7:0] address);
    logic [7:0] value;
    reg_read(address, value);
    if (reg_known[address]) begin
      if (value !== reg_model[address]) begin
        fail($sformatf("%s reads 0x%02h, expected 0x%02h", register_names[address], value, reg_model[address]));
      end
    end else if (value !== reg_model[address] && value !== reg_other[address]) begin
      fail($sformatf("%s reads 0x%02h, expected 0x%02h or 0x%02h after a cut write",
                     register_names[address], value, reg_model[address], reg_other[address]));
    end else begin
      reg_model[address] = value;
      reg_known[address] = 1'b1;
    end
  endtask

  task automatic check_results();
    for (int a = ADDR_RES_DELAY0; a <= ADDR_RES_IM2; a++) begin
      check_model(a);
    end
  endtask

  task automatic check_all_registers();
    logic [7:0] unused [6];
    unused = '{8'h03, 8'h11, 8'h3F, 8'h80, 8'hC1, 8'hFF};
    check_register(ADDR_CTRL, 8'h00);
    check_model(ADDR_CONFIG);
    check_results();
    for (int i = 0; i < 64; i++) begin
      check_model(ADDR_UW + i);
    end
    foreach (unused[i]) begin
      check_register(unused[i], 8'h00);
    end
  endtask

  // Forwarded bytes leave one cycle after they arrive, byte 0 with HOP less
  // one unless DONE is set
  task automatic ring_forward(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    logic [7:0] expected [3];
    ring_check_quiet("before a forwarded packet");
    expected[0] = byte0[2] ? byte0 : {byte0[7:4] - 4'd1, byte0[3:0]};
    expected[1] = byte1;
    expected[2] = byte2;
    ring_send(byte0, byte1, byte2, 1'b1);
    wait_ring_edge(ring_sent_edge[2] + 4);
    for (int i = 0; i < 3; i++) begin
      if (ring_out_queue.size() == 0) begin
        fail($sformatf("forwarded packet 0x%02h 0x%02h 0x%02h lost byte %0d", byte0, byte1, byte2, i));
        break;
      end
      if (ring_out_queue[0].data !== expected[i] || ring_out_queue[0].edge_index != ring_sent_edge[i]) begin
        fail($sformatf("forwarded byte %0d of 0x%02h 0x%02h 0x%02h: 0x%02h at edge %0d, expected 0x%02h at edge %0d",
                       i, byte0, byte1, byte2, ring_out_queue[0].data, ring_out_queue[0].edge_index,
                       expected[i], ring_sent_edge[i]));
      end
      void'(ring_out_queue.pop_front());
    end
    ring_check_quiet("after a forwarded packet");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint core_ready_edge     = 0;
  longint core_ring_ready     = 0;
  longint trk_ready_edge      = 0;
  longint ring_ready_edge     = 0;

  task automatic core_reset_assert();
    rst_core_n    = 1'b0;
    handoff_armed = 1'b0;
    model_reset();
  endtask

  // The reset ends two or three cycles after release, so the first cycle
  // that may carry a transfer is sampled on the third edge
  task automatic core_reset_release();
    rst_core_n      = 1'b1;
    core_ready_edge = core_cycle + 3;
    core_ring_ready = ring_cycle + 3;
  endtask

  task automatic trk_reset_assert();
    rst_trk_n      = 1'b0;
    trk_clear_from = next_trk_edge();
    trk_zero_from  = trk_clear_from + 4;
    trk_zero_to    = NEVER;
  endtask

  task automatic trk_reset_release();
    rst_trk_n      = 1'b1;
    trk_zero_to    = next_trk_edge();
    trk_ready_edge = trk_zero_to + 4;
  endtask

  task automatic ring_reset_assert();
    rst_ring_n      = 1'b0;
    ring_quiet_from = ring_cycle + 3;
    ring_quiet_to   = NEVER;
  endtask

  task automatic ring_reset_release();
    rst_ring_n      = 1'b1;
    ring_quiet_to   = ring_cycle + 1;
    ring_ready_edge = ring_cycle + 3;
  endtask

  task automatic core_reset_pulse(input realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic trk_reset_pulse(input realtime length);
    trk_reset_assert();
    #(length);
    trk_reset_release();
  endtask

  task automatic ring_reset_pulse(input realtime length);
    ring_reset_assert();
    #(length);
    ring_reset_release();
  endtask

  task automatic wait_resets_over();
    wait_core_edge(core_ready_edge);
    wait_core_edge(trk_ready_edge);
    wait_ring_edge(core_ring_ready);
    wait_ring_edge(ring_ready_edge);
  endtask

  task automatic power_on();
    model_reset();
    trk_clear_from = 0;
    trk_zero_from  = NEVER;
    stream_on      = 1'b1;
    #100;
    @(negedge clk_core);
    core_reset_release();
    trk_reset_release();
    ring_reset_release();
    handoff_watch  = 1'b1;
    hof_last_data  = hof_data();
    hof_half_data  = hof_data();
    hof_last_valid = hof_valid;
    hof_half_valid = hof_valid;
    ring_out_queue.delete();
    ring_watch     = 1'b1;
    wait_resets_over();
    wait_core(4);
    if (hof_valid !== 1'b0 || hof_data() !== '0) begin
      fail($sformatf("hof outputs after reset: valid %b, %s", hof_valid, hof_text(hof_data())));
    end
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string       case_dir = "tests/cases";
  string       case_name;
  logic [7:0]  case_uw     [64];
  logic [31:0] case_expect [7];

  task automatic read_case(input string name);
    string path;
    int    file;
    case_name = name;
    foreach (case_expect[i]) begin
      case_expect[i] = 32'hFFFF_FFFF;
    end
    foreach (case_uw[i]) begin
      case_uw[i] = 8'hxx;
    end
    path = {case_dir, "/", name, "/expect.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
    $fclose(file);
    $readmemh({case_dir, "/", name, "/frame.hex"}, frame_data);
    $readmemh({case_dir, "/", name, "/uw.hex"}, case_uw);
    $readmemh(path, case_expect);
    if (case_expect[0] > 7 || case_expect[1] > 8191 || case_expect[2] > 15 || case_expect[3] > 18'h3FFFF ||
        case_expect[4] > 18'h3FFFF || case_expect[5] > 16'hFFFF || case_expect[6] > 16'hFFFF) begin
      fail($sformatf("%s has a value out of range or is short", path));
    end
    note($sformatf("case %s: N %0d, expected %s", name, case_expect[0] + 1, hof_text(expected_data(case_expect))));
  endtask

  // UW and CONFIG are written only where the model differs
  task automatic load_registers();
    for (int i = 0; i < 64; i++) begin
      if (!reg_known[ADDR_UW + i] || reg_model[ADDR_UW + i] !== case_uw[i]) begin
        reg_write(ADDR_UW + i, case_uw[i]);
      end
    end
    if (!reg_known[ADDR_CONFIG] || reg_model[ADDR_CONFIG] !== case_expect[0][7:0]) begin
      reg_write(ADDR_CONFIG, case_expect[0][7:0]);
    end
  endtask

  // ==========================================================================
  // Acquisition steps
  // ==========================================================================

  // START is written right after a beat 0, so frame 0 is the next one
  task automatic start_by_ring();
    int serial;
    sync_to_frame(serial);
    reg_write(ADDR_CTRL, CTRL_START);
    check_register(ADDR_STATUS, STATUS_BUSY);
    if (frame_serial != serial) begin
      fail("START took longer than one frame");
    end
    arm_handoff(serial + 1, case_expect, 1'b1);
  endtask

  // hof_lost high for one clk_trk cycle, sampled by the clk_trk edge given
  task automatic pulse_lost_at(input longint edge_index);
    if (!trk_edge(edge_index) || core_cycle > edge_index - 2) begin
      fail($sformatf("hof_lost pulse for edge %0d cannot be placed", edge_index));
      return;
    end
    wait_core_edge(edge_index - 2);
    @(negedge clk_core);
    hof_lost = 1'b1;
    wait_core_edge(edge_index);
    @(negedge clk_core);
    hof_lost = 1'b0;
  endtask

  task automatic start_by_lost(input bit check_busy);
    int serial;
    sync_to_frame(serial);
    pulse_lost_at(next_trk_edge() + 2);
    if (check_busy) begin
      check_register(ADDR_STATUS, STATUS_BUSY);
    end
    if (frame_serial != serial) begin
      fail("hof_lost start took longer than one frame");
    end
    arm_handoff(serial + 1, case_expect, 1'b1);
  endtask

  // hof_lost sampled lead clk_core edges ahead of the next beat 0, which
  // opens frame serial + 1
  task automatic pulse_lost_before_frame(input int lead, output int serial);
    longint beat0;
    sync_to_frame(serial);
    beat0 = beat0_edge[serial] + FRAME_BEATS;
    if (!trk_edge(beat0 - lead)) begin
      shift_stream();
      beat0 = beat0 + 1;
    end
    pulse_lost_at(beat0 - lead);
    wait_frame(serial + 1);
    if (beat0_edge[serial + 1] != beat0) begin
      fail($sformatf("beat 0 at edge %0d, placed for edge %0d", beat0_edge[serial + 1], beat0));
    end
  endtask

  // Waits for the last beat of the final window and predicts hof_valid
  task automatic predict_handoff(output longint tv);
    while (!window_end_edge.exists(handoff_final_serial)) @(posedge clk_core);
    tv = predicted_valid_edge();
  endtask

  task automatic wait_handoff(input logic [7:0] status);
    while (handoff_armed && frame_serial <= handoff_final_serial + 1) @(posedge clk_core);
    if (handoff_armed) begin
      fail($sformatf("no hof_valid for case %s, frames %0d to %0d", case_name, handoff_first_serial, handoff_final_serial));
      handoff_armed = 1'b0;
      return;
    end
    note($sformatf("handoff %s at clk_core edge %0d, tv - tb - 48 = %0d", case_name, handoff_edge, handoff_figure));
    wait_core(8);
    check_register(ADDR_STATUS, status);
    check_results();
  endtask

  task automatic run_case(input string name);
    read_case(name);
    load_registers();
    start_by_ring();
    wait_handoff(STATUS_DONE);
  endtask

  task automatic stop_engine();
    reg_write(ADDR_CTRL, CTRL_STOP);
    handoff_armed = 1'b0;
    check_register(ADDR_STATUS, 8'h00);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     figure [2];
    longint window_edge [2];
    int     serial;

    // First acquisition, forward group
    read_case("fwd");
    load_registers();
    start_by_ring();
    wait_handoff(STATUS_DONE);
    figure[0]      = handoff_figure;
    window_edge[0] = handoff_window_edge;

    // Second acquisition, reversed group, other clk_trk phase
    read_case("rev0");
    load_registers();
    start_by_ring();
    if ((beat0_edge[frame_serial] + FRAME_BEATS * (1 + CHUNKS * (case_expect[0] + 1)) + WRAP_BEATS - 1) % 2 == window_edge[0] % 2) begin
      shift_stream();
    end

    // Full-load stretch of whole frames
    wait_frame(handoff_first_serial + 4);
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    wait_frame(handoff_first_serial + 12);
    $display("FIGURE busy_end_ns %0d", longint'($realtime));

    wait_handoff(STATUS_DONE);
    figure[1]      = handoff_figure;
    window_edge[1] = handoff_window_edge;
    if (window_edge[0] % 2 == window_edge[1] % 2) begin
      fail("both acquisitions ended on the same clk_trk phase");
    end

    // Parked interval with the sample bus still running
    sync_to_frame(serial);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(4 * FRAME_BEATS);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_register(ADDR_STATUS, STATUS_DONE);

    $display("FIGURE chunk_cycles %0d", figure[0] < figure[1] ? figure[0] : figure[1]);
  endtask

  // ==========================================================================
  // Runs: cases, ties, n8
  // ==========================================================================

  task automatic run_cases();
    string names [7];
    names       = '{"rev1", "rev2", "edge_pos", "edge_neg", "wrap", "lane4", "lane6"};
    gap_percent = 4;
    foreach (names[i]) begin
      read_case(names[i]);
      load_registers();
      start_by_ring();
      if (i == 0) begin
        extra_start_frame = handoff_first_serial + 3;
      end
      wait_handoff(STATUS_DONE);
    end
    gap_percent = 0;
  endtask

  task automatic run_ties();
    string names [3];
    names = '{"tie_bin", "tie_delay", "tie_group"};
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  task automatic run_n8();
    run_case("n8");
  endtask

  // ==========================================================================
  // Run: lost
  // ==========================================================================

  task automatic run_lost();
    longint tv;
    int     serial;

    read_case("fwd");
    load_registers();

    // Requests while running are dropped, START restarts
    start_by_ring();
    wait_frame(handoff_first_serial + 2);
    wait_core(300);
    pulse_lost_at(next_trk_edge() + 2);
    wait_frame(handoff_first_serial + 4);
    start_by_ring();
    note($sformatf("restarted by START, frame 0 is %0d", handoff_first_serial));

    // Sampled three clk_trk edges before hof_valid: dropped
    predict_handoff(tv);
    pulse_lost_at(tv - 6);
    wait_handoff(STATUS_DONE);
    wait_core(2 * FRAME_BEATS);
    check_register(ADDR_STATUS, STATUS_DONE);

    // A pulse while parked starts exactly one acquisition
    read_case("rev1");
    load_registers();
    start_by_lost(1'b1);

    // Sampled on the edge at which hof_valid rises: starts a new acquisition
    predict_handoff(tv);
    pulse_lost_at(tv);
    wait_handoff(STATUS_BUSY);
    if (handoff_edge != tv) begin
      fail("hof_valid not on the predicted edge, so the request was misplaced");
    end
    sync_to_frame(serial);
    wait_core(200);
    check_register(ADDR_STATUS, STATUS_BUSY);
    stop_engine();

    // A held level is one request, even across the handoff
    sync_to_frame(serial);
    @(negedge clk_core);
    hof_lost = 1'b1;
    wait_core(40);
    check_register(ADDR_STATUS, STATUS_BUSY);
    if (frame_serial != serial) begin
      fail("hof_lost level start took longer than one frame");
    end
    arm_handoff(serial + 1, case_expect, 1'b1);
    wait_handoff(STATUS_DONE);
    wait_core(400);
    @(negedge clk_core);
    hof_lost = 1'b0;
    wait_core(2 * FRAME_BEATS);
    check_register(ADDR_STATUS, STATUS_DONE);

    // A level raised while running is dropped, and is still the same request
    // after STOP parks the engine
    start_by_ring();
    wait_frame(handoff_first_serial + 1);
    @(negedge clk_core);
    hof_lost = 1'b1;
    wait_core(200);
    stop_engine();
    wait_core(FRAME_BEATS);
    check_register(ADDR_STATUS, 8'h00);
    @(negedge clk_core);
    hof_lost = 1'b0;
    wait_core(20);
    check_register(ADDR_STATUS, 8'h00);

    // A level that started an acquisition is still the same request after
    // rst_core_n abandons it
    sync_to_frame(serial);
    @(negedge clk_core);
    hof_lost = 1'b1;
    wait_core(40);
    check_register(ADDR_STATUS, STATUS_BUSY);
    @(negedge clk_core);
    core_reset_pulse(CORE_RESET_NS);
    wait_ring_edge(core_ring_ready - 1);
    wait_core(600);
    check_register(ADDR_STATUS, 8'h00);
    load_registers();
    check_register(ADDR_STATUS, 8'h00);
    @(negedge clk_core);
    hof_lost = 1'b0;

    // Once the level has fallen, a pulse is a request again
    start_by_lost(1'b1);
    stop_engine();

    // Restart latency, last ignored beat 0
    pulse_lost_before_frame(6, serial);
    arm_handoff(serial + 2, case_expect, 1'b1);
    note($sformatf("request 6 edges ahead of frame %0d, frame 0 is %0d", serial + 1, handoff_first_serial));
    wait_handoff(STATUS_DONE);

    // Restart latency, first beat 0 taken
    pulse_lost_before_frame(7, serial);
    arm_handoff(serial + 1, case_expect, 1'b1);
    note($sformatf("request 7 edges ahead of frame %0d, frame 0 is %0d", serial + 1, handoff_first_serial));
    wait_handoff(STATUS_DONE);
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic run_ring();
    int         outcome;
    logic [7:0] reply;
    logic [7:0] unused [6];
    unused = '{8'h03, 8'h11, 8'h3F, 8'h80, 8'hC1, 8'hFF};

    // Reset values
    check_all_registers();
    check_register(ADDR_STATUS, 8'h00);

    // Read and write
    reg_write(ADDR_CONFIG, 8'hFF);
    check_model(ADDR_CONFIG);
    reg_write(ADDR_CONFIG, 8'h05);
    check_model(ADDR_CONFIG);
    for (int i = 0; i < 64; i++) begin
      reg_write(ADDR_UW + i, random_next());
    end
    for (int i = 0; i < 64; i++) begin
      check_model(ADDR_UW + i);
    end

    // Read-only and unused addresses ignore writes
    foreach (unused[i]) begin
      reg_write(unused[i], 8'hA5);
    end
    for (int a = ADDR_STATUS; a <= ADDR_RES_IM2; a++) begin
      reg_write(a, 8'h5A);
    end
    check_all_registers();
    check_register(ADDR_STATUS, 8'h00);

    // START, STOP, and both together acting as START
    reg_write(ADDR_CTRL, CTRL_START);
    check_register(ADDR_STATUS, STATUS_BUSY);
    check_register(ADDR_CTRL, 8'h00);
    stop_engine();
    reg_write(ADDR_CTRL, CTRL_START | CTRL_STOP);
    check_register(ADDR_STATUS, STATUS_BUSY);
    stop_engine();

    // Forwarding by HOP, and DONE packets unchanged
    for (int hop = 1; hop < 16; hop++) begin
      ring_forward({hop[3:0], 1'b1, 2'b00, 1'b0}, ADDR_CONFIG, 8'h02);
      ring_forward({hop[3:0], 1'b0, 2'b00, 1'b1}, random_next(), random_next());
    end
    for (int i = 0; i < 8; i++) begin
      ring_forward({4'(random_below(16)), 1'b1, 1'b1, random_below(2) == 1, random_below(2) == 1}, ADDR_CONFIG, 8'h03);
    end
    ring_forward({4'h0, 1'b1, 1'b1, 1'b0, 1'b0}, ADDR_UW, 8'h00);
    check_model(ADDR_CONFIG);
    check_model(ADDR_UW);

    // Broken packets are discarded
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'h0, 1'b1, 3'b000};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'h0, 1'b1, 3'b000};
    @(negedge clk_ring);
    ring_in_data  = ADDR_CONFIG;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h06;
    wait_ring_edge(ring_cycle + RESPONSE_LIMIT + 4);
    ring_check_quiet("after broken packets");
    check_model(ADDR_CONFIG);

    // Bytes during a held request are discarded
    ring_check_quiet("before a held request");
    ring_send({4'h0, 1'b0, 3'b000}, ADDR_CONFIG, 8'h00, 1'b0);
    ring_send({4'h0, 1'b1, 3'b000}, ADDR_CONFIG, 8'h01, 1'b0);
    ring_send({4'h2, 1'b1, 3'b000}, ADDR_UW, 8'h11, 1'b1);
    wait_ring_edge(ring_cycle + RESPONSE_LIMIT + 8);
    if (ring_out_queue.size() != 3) begin
      fail($sformatf("%0d bytes left the node for one held read", ring_out_queue.size()));
    end else if (ring_out_queue[0].data !== 8'h04 || ring_out_queue[1].data !== ADDR_CONFIG ||
                 ring_out_queue[2].data !== reg_model[ADDR_CONFIG]) begin
      fail($sformatf("held read answered 0x%02h 0x%02h 0x%02h", ring_out_queue[0].data,
                     ring_out_queue[1].data, ring_out_queue[2].data));
    end
    ring_out_queue.delete();
    check_model(ADDR_CONFIG);

    // Rejected while the core side is in reset
    @(negedge clk_core);
    core_reset_assert();
    wait_ring_edge(ring_cycle + 4);
    ring_request({4'h0, 1'b1, 3'b001}, ADDR_CONFIG, 8'h03, REJECTED, outcome, reply);
    ring_request({4'h0, 1'b0, 3'b000}, ADDR_UW + 8'd5, 8'hC3, REJECTED, outcome, reply);
    ring_forward({4'h3, 1'b0, 3'b000}, ADDR_STATUS, 8'h00);
    core_reset_release();
    wait_resets_over();
    check_all_registers();
    check_register(ADDR_STATUS, 8'h00);
  endtask

  // ==========================================================================
  // Run: rst_ring
  // ==========================================================================

  // Cuts one access with rst_ring_n at the given cycle of the access, then
  // accesses the node in the first cycle after the reset ends
  task automatic ring_reset_trial(input bit is_write, input int offset, input logic [7:0] address, input logic [7:0] spare);
    logic [7:0] old_value;
    logic [7:0] new_value;
    longint     start;
    longint     assert_edge;

    old_value = reg_model[address];
    new_value = old_value ^ (8'h01 << (offset % 8)) ^ 8'h80;
    ring_check_quiet("before a cut access");
    start = ring_cycle;
    fork
      ring_send({4'h0, is_write, 3'b000}, address, is_write ? new_value : 8'h00, 1'b1);
      begin
        wait_ring_edge(start + offset);
        @(negedge clk_ring);
        assert_edge = ring_cycle;
        ring_reset_pulse(RING_RESET_NS);
      end
    join

    // Cut write: applied once or not at all if byte 2 came before the reset
    if (is_write) begin
      if (ring_sent_edge[2] <= assert_edge + 2) begin
        reg_other[address] = new_value;
        reg_known[address] = 1'b0;
      end
    end

    wait_ring_edge(ring_ready_edge - 1);
    ring_out_queue.delete();
    check_model(address);
    reg_write(spare, reg_model[spare] ^ 8'h3C);
    check_model(spare);
    check_register(ADDR_STATUS, 8'h00);
  endtask

  // STATUS read cut by rst_ring_n while the engine runs
  task automatic ring_reset_read(input int offset);
    int         outcome;
    logic [7:0] reply;
    longint     start;
    ring_check_quiet("before a cut read");
    start = ring_cycle;
    fork
      ring_request({4'h0, 1'b0, 3'b000}, ADDR_STATUS, 8'h00, LENIENT, outcome, reply);
      begin
        wait_ring_edge(start + offset);
        @(negedge clk_ring);
        ring_reset_pulse(RING_RESET_NS);
      end
    join
    wait_ring_edge(ring_ready_edge - 1);
    ring_out_queue.delete();
    check_register(ADDR_STATUS, STATUS_BUSY);
  endtask

  task automatic measure_latency();
    check_register(ADDR_STATUS, 8'h00);
    note($sformatf("ring response starts %0d cycles after byte 2", ring_latency + 1));
  endtask

  task automatic run_rst_ring();
    int span;

    // Known contents to catch a write to the wrong place
    for (int i = 0; i < 64; i++) begin
      reg_write(ADDR_UW + i, random_next());
    end
    reg_write(ADDR_CONFIG, 8'h03);
    measure_latency();
    span = 3 + ring_latency + 4;

    for (int offset = 0; offset < span; offset++) begin
      ring_reset_trial(1'b1, offset, ADDR_UW + offset, ADDR_UW + 8'd40 + offset[7:0]);
    end
    for (int offset = 0; offset < span; offset++) begin
      ring_reset_trial(1'b0, offset, ADDR_CONFIG, ADDR_UW + 8'd40 + offset[7:0]);
    end
    check_all_registers();

    // The acquisition goes on through ring resets that cut a read
    read_case("edge_pos");
    load_registers();
    start_by_ring();
    wait_frame(handoff_first_serial + 5);
    ring_reset_read(3);
    wait_frame(handoff_first_serial + 9);
    ring_reset_read(9);
    wait_handoff(STATUS_DONE);
  endtask

  // ==========================================================================
  // Run: rst_core
  // ==========================================================================

  // Cuts one access with rst_core_n. The access is completed or rejected,
  // every register returns to reset, and the node serves an access in the
  // first cycle after the reset ends.
  task automatic core_reset_trial(input bit is_write, input int offset, input logic [7:0] address);
    int         outcome;
    logic [7:0] reply;
    logic [7:0] value;
    logic [7:0] held;
    longint     start;

    reg_write(ADDR_CONFIG, 8'h05);
    reg_write(ADDR_UW + 8'd63, 8'h81);
    check_model(ADDR_UW + 8'd63);
    held  = reg_model[address];
    value = held ^ 8'h5A;
    start = ring_cycle;
    fork
      ring_request({4'h0, is_write, 3'b000}, address, value, EITHER, outcome, reply);
      begin
        wait_ring_edge(start + offset);
        @(negedge clk_ring);
        core_reset_pulse(CORE_RESET_NS);
      end
    join
    if (is_write && outcome == SERVED) begin
      reg_other[address] = value;
      reg_known[address] = 1'b0;
    end

    // The read before this one returned 0x81, so a response sent ahead of
    // the core access shows here
    if (!is_write && outcome == SERVED && reply !== held) begin
      fail($sformatf("read of %s cut by rst_core_n served with 0x%02h, expected 0x%02h",
                     register_names[address], reply, held));
    end

    wait_ring_edge(core_ring_ready - 1);
    ring_check_quiet("after a cut access");
    check_model(ADDR_CONFIG);
    check_model(address);
    check_model(ADDR_UW + 8'd63);
  endtask

  task automatic run_rst_core();
    int         span;
    int         outcome;
    int         serial;
    logic [7:0] reply;

    measure_latency();
    span = 3 + ring_latency + 4;
    for (int offset = 0; offset < span; offset++) begin
      core_reset_trial(1'b1, offset, ADDR_UW + offset[7:0]);
    end
    for (int offset = 0; offset < span; offset++) begin
      core_reset_trial(1'b0, offset, ADDR_CONFIG);
    end

    // Long reset: requests rejected, forwarding goes on
    reg_write(ADDR_CONFIG, 8'h02);
    @(negedge clk_ring);
    core_reset_assert();
    wait_ring_edge(ring_cycle + 4);
    ring_request({4'h0, 1'b1, 3'b000}, ADDR_CONFIG, 8'h06, REJECTED, outcome, reply);
    ring_request({4'h0, 1'b0, 3'b001}, ADDR_STATUS, 8'h77, REJECTED, outcome, reply);
    ring_forward({4'h1, 1'b1, 3'b000}, ADDR_CONFIG, 8'h01);
    @(negedge clk_ring);
    core_reset_release();
    wait_ring_edge(core_ring_ready - 1);
    check_model(ADDR_CONFIG);

    // Reset in mid acquisition: parks, registers clear, a request inside
    // the reset is dropped
    read_case("edge_neg");
    load_registers();
    start_by_ring();
    wait_frame(handoff_first_serial + 3);
    sync_to_frame(serial);
    wait_core(500);
    @(negedge clk_core);
    core_reset_assert();
    pulse_lost_at(next_trk_edge() + 10);
    wait_core(34);
    @(negedge clk_core);
    core_reset_release();
    wait_ring_edge(core_ring_ready - 1);
    check_register(ADDR_STATUS, 8'h00);
    check_all_registers();
    wait_core(FRAME_BEATS);
    check_register(ADDR_STATUS, 8'h00);

    // A request in the first clk_trk cycle after the reset ends is taken
    sync_to_frame(serial);
    @(negedge clk_core);
    core_reset_pulse(CORE_RESET_NS);
    pulse_lost_at(core_ready_edge[0] ? core_ready_edge : core_ready_edge + 1);
    wait_ring_edge(core_ring_ready - 1);
    check_register(ADDR_STATUS, STATUS_BUSY);
    stop_engine();

    // The engine works after the resets
    load_registers();
    start_by_ring();
    wait_handoff(STATUS_DONE);
  endtask

  // ==========================================================================
  // Run: rst_trk
  // ==========================================================================

  task automatic run_rst_trk();
    longint     tv;
    longint     release_edge;
    longint     first_edge;
    int         offset;
    int         serial;
    int         count;

    read_case("fwd");
    load_registers();
    start_by_ring();

    // The acquisition goes on through rst_trk_n
    wait_frame(handoff_first_serial + 5);
    @(negedge clk_core);
    trk_reset_pulse(TRK_RESET_NS);

    for (int trial = 0; trial < 8; trial++) begin
      offset   = trial - 7;
      count    = handoff_count;
      handoff_timed = 1'b0;
      predict_handoff(tv);

      // Reset asserted just ahead of clk_trk edge tv + 2 offset
      wait_core_edge(tv + 2 * offset - 1);
      @(negedge clk_core);
      first_edge = next_trk_edge();
      trk_reset_assert();
      #(TRK_RESET_NS);
      trk_reset_release();
      release_edge = trk_zero_to;

      wait_core_edge(tv + 40);
      if (handoff_count != count + 1) begin
        fail($sformatf("%0d hof_valid pulses for rst_trk_n at offset %0d", handoff_count - count, offset));
      end else if (tv < first_edge || tv > release_edge + 4) begin
        if (handoff_edge != tv) begin
          fail($sformatf("hof_valid at %0d, expected %0d, reset clear of it", handoff_edge, tv));
        end
      end else if (handoff_edge != tv && (handoff_edge < release_edge + 2 || handoff_edge > release_edge + 8)) begin
        fail($sformatf("hof_valid at %0d, expected %0d or just after the reset ends at %0d", handoff_edge, tv, release_edge));
      end
      note($sformatf("rst_trk_n offset %0d: reset edges %0d to %0d, tv %0d, hof_valid at %0d",
                     offset, first_edge, release_edge, tv, handoff_edge));
      check_register(ADDR_STATUS, STATUS_DONE);
      check_results();

      // Restart, once through a reset that ignores hof_lost and a request in
      // the first clk_trk cycle after it
      if (trial == 7) begin
        break;
      end
      if (trial == 2) begin
        sync_to_frame(serial);
        @(negedge clk_core);
        fork
          trk_reset_pulse(TRK_RESET_NS);
          pulse_lost_at(next_trk_edge() + 4);
        join
        wait_core(20);
        check_register(ADDR_STATUS, STATUS_DONE);
        sync_to_frame(serial);
        @(negedge clk_core);
        trk_reset_pulse(TRK_RESET_NS);
        pulse_lost_at(trk_ready_edge);
        check_register(ADDR_STATUS, STATUS_BUSY);
        arm_handoff(serial + 1, case_expect, 1'b0);
      end else begin
        start_by_lost(1'b0);
        handoff_timed = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Run: rst_min
  // ==========================================================================

  task automatic random_traffic(input int count);
    int         pick;
    logic [7:0] reply;
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      pick    = random_below(10);
      address = random_below(2) == 0 ? ADDR_UW + random_below(64) : random_next();
      if (pick < 4) begin
        reg_write(address, random_next());
      end else if (pick < 7) begin
        if (address == ADDR_STATUS || address >= ADDR_RES_DELAY0 && address <= ADDR_RES_IM2) begin
          reg_read(address, reply);
        end else begin
          check_model(address);
        end
      end else if (pick == 7) begin
        ring_forward({4'(1 + random_below(15)), random_next() % 2 == 1, 3'b000}, random_next(), random_next());
      end else if (pick == 8) begin
        reg_write(ADDR_CTRL, random_below(2) == 0 ? CTRL_START : CTRL_STOP);
      end else begin
        pulse_lost_at(next_trk_edge() + 2 * (1 + random_below(4)));
      end
    end
  endtask

  // One reset at its minimum length, asserted in a random cycle of a random
  // access
  task automatic random_reset(input int which);
    int         outcome;
    logic [7:0] reply;
    logic [7:0] address;
    logic [7:0] value;
    logic [7:0] held;
    logic [7:0] other;
    bit         is_write;
    longint     start;
    int         delay;

    address  = random_below(2) == 0 ? ADDR_UW + random_below(64) : ADDR_CONFIG;
    value    = random_next();
    is_write = random_below(2) == 0;
    delay    = random_below(24);
    held     = reg_model[address];
    other    = reg_known[address] ? held : reg_other[address];
    start    = ring_cycle;
    fork
      ring_request({4'h0, is_write, 3'b000}, address, value, LENIENT, outcome, reply);
      begin
        wait_ring_edge(start + delay);
        #(random_below(9000) / 1000.0);
        if (which == 0 || which == 3) begin
          core_reset_assert();
        end
        if (which == 1 || which == 3) begin
          trk_reset_assert();
        end
        if (which == 2 || which == 3) begin
          ring_reset_assert();
        end
        fork
          if (which == 0 || which == 3) begin
            #(CORE_RESET_NS);
            core_reset_release();
          end
          if (which == 1 || which == 3) begin
            #(TRK_RESET_NS);
            trk_reset_release();
          end
          if (which == 2 || which == 3) begin
            #(RING_RESET_NS);
            ring_reset_release();
          end
        join
      end
    join
    // A served read returns the value before the reset, or 0 after a core reset
    if (!is_write && outcome == SERVED && reply !== held && reply !== other &&
        !((which == 0 || which == 3) && reply === 8'h00)) begin
      fail($sformatf("read of %s cut by a reset served with 0x%02h, expected 0x%02h", register_names[address], reply, held));
    end

    // A write cut by a reset is applied once or not at all
    if (is_write && writable(address) && outcome != REJECTED) begin
      if (which == 1 && outcome == SERVED) begin
        reg_model[address] = value & write_mask(address);
        reg_known[address] = 1'b1;
      end else begin
        reg_other[address] = value & write_mask(address);
        reg_known[address] = 1'b0;
      end
    end

    wait_ring_edge(ring_ready_edge - 1);
    wait_ring_edge(core_ring_ready - 1);
    wait_core_edge(trk_ready_edge);
    ring_out_queue.delete();
    check_model(address);
  endtask

  task automatic run_rst_min();
    int order [3];
    int swap;
    int pick;

    read_case("noise");
    gap_percent = 3;
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      pick        = random_below(i + 1);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end

    random_traffic(12);
    foreach (order[i]) begin
      random_reset(order[i]);
      random_traffic(8);
    end
    random_reset(3);

    // The engine is parked with every register at reset
    wait_core(100);
    check_register(ADDR_STATUS, 8'h00);
    check_all_registers();
    gap_percent = 0;
    load_registers();
    start_by_ring();
    wait_handoff(STATUS_DONE);
  endtask

  // ==========================================================================
  // Run: scan_clock
  // ==========================================================================

  task automatic run_scan_clock();
    logic [7:0] values [16];

    // Reset values
    check_register(ADDR_STATUS, 8'h00);
    check_model(ADDR_CONFIG);
    check_model(ADDR_UW + 8'd7);

    // Back-to-back reads of distinct values
    for (int i = 0; i < 16; i++) begin
      values[i] = 8'(8'h11 * i + 8'h0F);
      reg_write(ADDR_UW + 8'(i), values[i]);
    end
    reg_write(ADDR_CONFIG, 8'h06);
    for (int i = 0; i < 16; i++) begin
      check_model(ADDR_UW + 8'(i));
      check_model(ADDR_CONFIG);
    end

    // The second packet arrives while the core, now on clk_scan, may still
    // be serving the first, and must be discarded
    ring_check_quiet("before a held request");
    ring_send({4'h0, 1'b0, 3'b000}, ADDR_UW + 8'd3, 8'h00, 1'b0);
    ring_send({4'h0, 1'b1, 3'b000}, ADDR_UW + 8'd9, 8'hE7, 1'b1);
    wait_ring_edge(ring_cycle + 2 * RESPONSE_LIMIT);
    if (ring_out_queue.size() != 3) begin
      fail($sformatf("%0d bytes left the node for one held read", ring_out_queue.size()));
    end else if (ring_out_queue[1].data !== ADDR_UW + 8'd3 || ring_out_queue[2].data !== values[3]) begin
      fail($sformatf("held read of UW3 answered 0x%02h 0x%02h 0x%02h", ring_out_queue[0].data,
                     ring_out_queue[1].data, ring_out_queue[2].data));
    end
    ring_out_queue.delete();
    check_model(ADDR_UW + 8'd9);

    // Forwarding
    ring_forward({4'h2, 1'b1, 3'b000}, ADDR_CONFIG, 8'h01);
    ring_forward({4'h5, 1'b0, 3'b100}, ADDR_STATUS, 8'h3C);

    // START, STOP and a hof_lost request
    reg_write(ADDR_CTRL, CTRL_START);
    check_register(ADDR_STATUS, STATUS_BUSY);
    reg_write(ADDR_CTRL, CTRL_STOP);
    check_register(ADDR_STATUS, 8'h00);
    @(negedge clk_ring);
    hof_lost = 1'b1;
    @(negedge clk_ring);
    hof_lost = 1'b0;
    check_register(ADDR_STATUS, STATUS_BUSY);
    reg_write(ADDR_CTRL, CTRL_STOP);
    check_register(ADDR_STATUS, 8'h00);
    check_all_registers();
  endtask

  // Resets are released on clk_scan alone
  task automatic scan_power_on();
    model_reset();
    #100;
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_trk_n  = 1'b1;
    rst_ring_n = 1'b1;
    ring_out_queue.delete();
    ring_watch = 1'b1;
    wait_ring_edge(ring_cycle + 4);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    scan_clocking = test_name == "scan_clock";
    test_mode     = scan_clocking;

    case (test_name)
      "workload":   watchdog_ns = 150000.0;
      "cases":      watchdog_ns = 460000.0;
      "ties":       watchdog_ns = 150000.0;
      "n8":         watchdog_ns = 340000.0;
      "lost":       watchdog_ns = 330000.0;
      "ring":       watchdog_ns = 60000.0;
      "rst_ring":   watchdog_ns = 120000.0;
      "rst_core":   watchdog_ns = 150000.0;
      "rst_trk":    watchdog_ns = 400000.0;
      "rst_min":    watchdog_ns = 120000.0;
      "scan_clock": watchdog_ns = 60000.0;
      default:      watchdog_ns = 1000.0;
    endcase

    foreach (frame_data[i]) begin
      frame_data[i] = '0;
    end
    if (scan_clocking) begin
      scan_power_on();
    end else begin
      power_on();
    end
    note($sformatf("+test=%s started", test_name));

    case (test_name)
      "workload":   run_workload();
      "cases":      run_cases();
      "ties":       run_ties();
      "n8":         run_n8();
      "lost":       run_lost();
      "ring":       run_ring();
      "rst_ring":   run_rst_ring();
      "rst_core":   run_rst_core();
      "rst_trk":    run_rst_trk();
      "rst_min":    run_rst_min();
      "scan_clock": run_scan_clock();
      default:      fail($sformatf("unknown +test=%s", test_name));
    endcase

    if (scan_clocking) begin
      wait_ring_edge(ring_cycle + 8);
    end else begin
      wait_core(64);
    end
    if (handoff_armed) begin
      fail("an expected handoff never came");
    end
    ring_check_quiet("at the end");
    note($sformatf("+test=%s finished, %0d handoffs", test_name, handoff_count));
    finish_bench();
  end

endmodule
