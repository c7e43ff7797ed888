`timescale 1ns/1ps

module tideway_hog_tb;

  import hog_model_pkg::*;

  localparam logic [5:0] NODE = 6'd1;
  localparam real RING_HALF_PERIOD = 20.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 3.3;
  localparam real SETTLE_NS = 2000.0;
  localparam int RING_SLOTS = 4096;
  localparam real NEVER_NS = 1.0e18;

  // a status read shows busy as the core had it up to about 9 ring cycles and 2 clk cycles earlier
  localparam real STATUS_AGE_NS = 12 * RING_PERIOD;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // clocks and resets
  real   period_ns;
  string test;
  logic  clk;
  logic  ring_clk;
  logic  rst_n;
  logic  ring_rst_n;

  logic [31:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tuser;
  logic         pix_tlast;
  logic [143:0] hist_tdata;
  logic [15:0]  hist_tuser;
  logic         hist_tlast;
  logic         hist_tvalid;
  logic         hist_tready;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tideway_hog dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .hist_tdata     (hist_tdata),
    .hist_tuser     (hist_tuser),
    .hist_tlast     (hist_tlast),
    .hist_tvalid    (hist_tvalid),
    .hist_tready    (hist_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock is not phase-locked to clk
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // bench state
  int errors;
  int cycle;
  int watchdog_cycles;
  hog_stream_model model;
  hog_register_model registers;

  typedef struct packed {
    logic        idle;
    logic [31:0] data;
    logic        user;
    logic        last;
    logic        enable;
    logic [7:0]  width;
    logic [7:0]  height;
    logic        pause;
    logic [7:0]  phase;
  } source_entry_t;

  source_entry_t source_queue [$];
  source_entry_t presented_entry;
  bit            presented;
  bit            source_hold;
  bit            source_abort;
  int            beats_accepted;
  int            frames_started;
  int            frame_beats_taken;
  int            first_accept_cycle;
  int            last_accept_cycle;
  int            stall_count;
  int            stall_cycle [8];
  int            stall_beat [8];
  int            crossing_round;
  int            abandonments_placed;

  hist_beat_t    received [$];
  hist_beat_t    captured [$];
  pix_beat_t     captured_pixels [$];
  bit            capture;
  int            matched;
  int            hist_beats;
  int            last_hist_cycle;
  bit            hist_stalled;
  logic [160:0]  hist_stalled_beat;

  int            ready_mode;
  int            ready_percent;
  int            burst_left;
  bit            burst_state;
  int            burst_max;

  bit            core_enable;

  // ring agent
  typedef struct packed {
    logic [31:0] flit;
    int          id;
  } ring_request_t;

  ring_request_t ring_queue [$];
  bit            ring_sampled [RING_SLOTS];
  int            ring_sampled_cycle [RING_SLOTS];
  bit            ring_done [RING_SLOTS];
  logic [15:0]   ring_value [RING_SLOTS];
  int            ring_next_id;
  int            ring_background;

  bit            ring_drive_valid;
  logic [31:0]   ring_drive_flit;
  int            ring_drive_id;
  bit            ring_drive_poll;
  bit            ring_pending;
  bit            ring_pending_reset;
  bit            ring_pending_valid;
  bit            ring_pending_read;
  logic [31:0]   ring_pending_expected;
  logic [31:0]   ring_pending_mask;
  logic [31:0]   ring_pending_flit;
  int            ring_pending_id;
  bit            ring_pending_poll;
  real           ring_pending_time;

  // status read in every free ring cycle, busy checked inside the window
  bit            busy_poll;
  bit            busy_expected;
  int            busy_first_beat;
  int            busy_last_beat;
  real           busy_from_ns;
  real           busy_until_ns;
  int            busy_reads;
  string         busy_where;

  // reset synchronizer copies, two flops and a distribution flop
  bit core_sync1;
  bit core_sync2;
  bit core_rst_q;
  bit core_reset_now;
  bit core_reset_previous;
  int core_edges;
  bit core_known;

  bit ring_sync1;
  bit ring_sync2;
  bit ring_rst_q;
  bit ring_reset_now;
  bit ring_reset_previous;
  int ring_edges;
  int ring_cycle;
  int ring_release_id;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t, cycle %0d)", message, $realtime, cycle);
    $error("%s", message);
  endfunction

  task automatic initialize();
    errors = 0;
    cycle = 0;
    watchdog_cycles = 600000;
    model = new();
    registers = new();
    source_queue.delete();
    presented_entry = '0;
    presented = 1'b0;
    source_hold = 1'b1;
    source_abort = 1'b0;
    beats_accepted = 0;
    frames_started = 0;
    frame_beats_taken = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    stall_count = 0;
    abandonments_placed = 0;
    received.delete();
    captured.delete();
    captured_pixels.delete();
    capture = 1'b0;
    matched = 0;
    hist_beats = 0;
    last_hist_cycle = 0;
    hist_stalled = 1'b0;
    hist_stalled_beat = '0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    burst_left = 0;
    burst_state = 1'b1;
    burst_max = 64;
    core_enable = 1'b0;
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_rst_q = 1'b1;
    core_reset_now = 1'b1;
    core_reset_previous = 1'b1;
    core_edges = 0;
    core_known = 1'b0;
    ring_sync1 = 1'b0;
    ring_sync2 = 1'b0;
    ring_rst_q = 1'b1;
    ring_reset_now = 1'b1;
    ring_reset_previous = 1'b1;
    ring_edges = 0;
    ring_cycle = 0;
    ring_release_id = -1;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    hist_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    ring_queue.delete();
    ring_next_id = 0;
    ring_background = 0;
    ring_drive_valid = 1'b0;
    ring_drive_flit = '0;
    ring_drive_id = -1;
    ring_drive_poll = 1'b0;
    ring_pending = 1'b0;
    ring_pending_reset = 1'b0;
    ring_pending_valid = 1'b0;
    ring_pending_read = 1'b0;
    ring_pending_expected = '0;
    ring_pending_mask = '0;
    ring_pending_flit = '0;
    ring_pending_id = -1;
    ring_pending_poll = 1'b0;
    ring_pending_time = 0.0;
    busy_poll = 1'b0;
    busy_expected = 1'b0;
    busy_first_beat = -1;
    busy_last_beat = -1;
    busy_from_ns = NEVER_NS;
    busy_until_ns = NEVER_NS;
    busy_reads = 0;
    busy_where = "";
    foreach (ring_done[i]) begin
      ring_done[i] = 1'b0;
      ring_sampled[i] = 1'b0;
      ring_sampled_cycle[i] = 0;
      ring_value[i] = '0;
    end
  endtask

  // scoreboard
  function automatic string describe(hist_beat_t beat);
    string text;

    text = $sformatf("cell row %0d column %0d", beat.user[15:8], beat.user[7:0]);
    if (beat.last)
      text = {text, " with tlast"};
    return text;
  endfunction

  function automatic void report_mismatch(hist_beat_t expected, hist_beat_t observed);
    string text;

    text = $sformatf("hist beat %0d: expected %s, observed %s", matched, describe(expected), describe(observed));
    for (int b = 0; b < BINS; b++)
      if (expected.data[16 * b +: 16] != observed.data[16 * b +: 16])
        text = {text, $sformatf("; bin %0d expected %0d observed %0d", b,
                                expected.data[16 * b +: 16], observed.data[16 * b +: 16])};
    fail(text);
  endfunction

  function automatic void match();
    hist_beat_t expected;
    hist_beat_t observed;

    while (model.expected.size() > 0 && received.size() > 0) begin
      expected = model.expected.pop_front();
      observed = received.pop_front();
      if (expected != observed)
        report_mismatch(expected, observed);
      matched++;
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = $urandom_range(burst_max, 1);
        end
        burst_left--;
        return burst_state;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void pixel_taken(source_entry_t entry);
    pix_beat_t beat;

    beat.data = entry.data;
    beat.user = entry.user;
    beat.last = entry.last;
    beats_accepted++;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (entry.user) begin
      frames_started++;
      frame_beats_taken = 0;
    end
    frame_beats_taken++;
    if (busy_poll && beats_accepted == busy_first_beat)
      busy_from_ns = $realtime + STATUS_AGE_NS;
    if (busy_poll && beats_accepted == busy_last_beat)
      busy_until_ns = $realtime;
    if (capture)
      captured_pixels.push_back(beat);
    else
      model.push(beat, entry.enable, entry.width, entry.height);
  endfunction

  // clk side: reset copy, port checks, sink and source
  always @(posedge clk) begin
    hist_beat_t beat;
    source_entry_t entry;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d cells outstanding", cycle, model.expected.size()));
      $finish;
    end

    core_reset_previous = core_reset_now;
    core_reset_now = core_rst_q;
    core_rst_q = ~core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (core_edges < 8)
      core_edges++;
    core_known = core_edges >= 5;

    if (core_known && core_reset_previous) begin
      if (pix_tready !== 1'b0)
        fail("pix_tready high while the core is in reset");
      if (hist_tvalid !== 1'b0)
        fail("hist_tvalid high while the core is in reset");
    end

    if (core_known && hist_stalled && !core_reset_previous && !core_reset_now) begin
      if (hist_tvalid !== 1'b1 || {hist_tdata, hist_tuser, hist_tlast} !== hist_stalled_beat)
        fail("hist beat withdrawn or changed while hist_tready was low");
    end
    hist_stalled = hist_tvalid && !hist_tready;
    hist_stalled_beat = {hist_tdata, hist_tuser, hist_tlast};

    if (core_known && hist_tvalid && hist_tready) begin
      beat = {hist_tdata, hist_tuser, hist_tlast};
      hist_beats++;
      last_hist_cycle = cycle;
      if (capture)
        captured.push_back(beat);
      else
        received.push_back(beat);
    end

    if (presented && !pix_tready && first_accept_cycle >= 0) begin
      if (stall_count < 8) begin
        stall_cycle[stall_count] = cycle;
        stall_beat[stall_count] = beats_accepted;
      end
      stall_count++;
    end
    if (presented && pix_tready) begin
      pixel_taken(presented_entry);
      presented = 1'b0;
    end

    // a core reset loses the frame in progress and the cells in flight
    if (core_known && core_reset_now) begin
      match();
      if (received.size() > 0)
        fail($sformatf("hist beat with no expected cell before the reset: %s", describe(received[0])));
      received.delete();
      model.core_reset();
    end

    if (source_abort) begin
      source_queue.delete();
      presented = 1'b0;
      source_abort = 1'b0;
    end
    if (!presented) begin
      if (source_queue.size() > 0 && source_queue[0].pause && cycle % crossing_round != source_queue[0].phase) begin
        pix_tvalid <= 1'b0;
      end else if (source_queue.size() > 0 && !(source_hold && (core_rst_q || !rst_n))) begin
        entry = source_queue.pop_front();
        if (entry.idle) begin
          pix_tvalid <= 1'b0;
        end else begin
          presented = 1'b1;
          presented_entry = entry;
          pix_tvalid <= 1'b1;
          pix_tdata <= entry.data;
          pix_tuser <= entry.user;
          pix_tlast <= entry.last;
        end
      end else begin
        pix_tvalid <= 1'b0;
      end
    end

    hist_tready <= next_ready();
    match();
  end

  // ring agent, one flit per ring_clk
  function automatic logic [31:0] background_flit();
    logic [1:0]  op;
    logic [5:0]  node;

    op = 2'($urandom_range(3, 0));
    node = 6'($urandom_range(63, 0));
    if (node == NODE && (op == 2'd1 || op == 2'd2))
      node = NODE + 6'd1;
    return {op, node, 8'($urandom_range(255, 0)), 16'($urandom_range(65535, 0))};
  endfunction

  always @(posedge ring_clk) begin
    logic [1:0]  op;
    logic [5:0]  node;
    logic [7:0]  address;
    logic [15:0] data;
    ring_request_t request;
    int slot;

    ring_cycle++;
    ring_reset_previous = ring_reset_now;
    ring_reset_now = ring_rst_q;
    ring_rst_q = ~ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
    if (ring_edges < 8)
      ring_edges++;

    // output of the flit taken at the previous edge
    if (ring_pending) begin
      if (ring_pending_reset || !ring_pending_valid) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid high after %s", ring_pending_reset ? "a flit taken in reset" : "an empty cycle"));
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("flit %h was not passed on", ring_pending_flit));
      end else if ((ring_out_data & ring_pending_mask) !== (ring_pending_expected & ring_pending_mask)) begin
        if (ring_pending_read && ring_out_data[31:16] === ring_pending_expected[31:16])
          fail($sformatf("read of address %h returned %h, expected %h", ring_pending_flit[23:16],
                         ring_out_data[15:0], ring_pending_expected[15:0]));
        else
          fail($sformatf("flit %h left as %h, expected %h", ring_pending_flit, ring_out_data, ring_pending_expected));
      end
      if (ring_pending_id >= 0) begin
        slot = ring_pending_id % RING_SLOTS;
        ring_value[slot] = ring_out_data[15:0];
        ring_done[slot] = 1'b1;
      end
      if (ring_pending_poll && !ring_pending_reset && ring_pending_valid
          && ring_pending_time >= busy_from_ns && ring_pending_time <= busy_until_ns) begin
        busy_reads++;
        if (ring_out_data[0] !== busy_expected)
          fail($sformatf("status read taken at %0.1f ns shows busy %b %s, expected %0d (status %h, %0d starts of frame taken)",
                         ring_pending_time, ring_out_data[0], busy_where, busy_expected, ring_out_data[15:0],
                         frames_started));
      end
    end

    // flit taken at this edge, dropped from the edge at which the synchronized reset rises
    ring_pending = ring_edges >= 4;
    ring_pending_reset = ring_reset_now || ring_rst_q;
    ring_pending_valid = ring_drive_valid;
    ring_pending_read = 1'b0;
    ring_pending_flit = ring_drive_flit;
    ring_pending_id = ring_drive_id;
    ring_pending_poll = ring_drive_poll;
    ring_pending_time = $realtime;
    ring_pending_mask = '1;
    ring_pending_expected = ring_drive_flit;
    if (ring_drive_id >= 0) begin
      slot = ring_drive_id % RING_SLOTS;
      ring_sampled[slot] = 1'b1;
      ring_sampled_cycle[slot] = ring_cycle;
    end
    if (ring_reset_previous && !ring_reset_now)
      ring_release_id = ring_drive_id;
    {op, node, address, data} = ring_drive_flit;
    if (ring_reset_now) begin
      registers.reset();
    end else if (ring_drive_valid && node == NODE && op == 2'd2) begin
      ring_pending_read = 1'b1;
      ring_pending_expected = {2'd3, node, address, registers.read(address)};
      if (address == 8'd3)
        ring_pending_mask = 32'hffff_0002;
      else if (!registers.predicted(address))
        ring_pending_mask = 32'hffff_0000;
    end else if (ring_drive_valid && node == NODE && op == 2'd1) begin
      ring_pending_expected = '0;
      registers.write(address, data);
    end

    // next flit; requests wait until the node is out of reset
    ring_drive_poll = 1'b0;
    if (ring_queue.size() > 0 && !ring_rst_q && ring_edges >= 3) begin
      request = ring_queue.pop_front();
      ring_drive_valid = 1'b1;
      ring_drive_flit = request.flit;
      ring_drive_id = request.id;
    end else if (busy_poll && !ring_rst_q && ring_edges >= 3) begin
      ring_drive_valid = 1'b1;
      ring_drive_flit = {2'd2, NODE, 8'd3, 16'h0000};
      ring_drive_id = -1;
      ring_drive_poll = 1'b1;
    end else if ($urandom_range(99, 0) < ring_background) begin
      ring_drive_valid = 1'b1;
      ring_drive_flit = background_flit();
      ring_drive_id = -1;
    end else begin
      ring_drive_valid = 1'b0;
      ring_drive_flit = background_flit();
      ring_drive_id = -1;
    end
    ring_in_valid <= ring_drive_valid;
    ring_in_data <= ring_drive_flit;
  end

  function automatic int ring_post(logic [1:0] op, logic [7:0] address, logic [15:0] data);
    int id;
    int slot;

    id = ring_next_id;
    ring_next_id++;
    slot = id % RING_SLOTS;
    ring_sampled[slot] = 1'b0;
    ring_done[slot] = 1'b0;
    ring_queue.push_back({{op, NODE, address, data}, id});
    return id;
  endfunction

  task automatic ring_wait(int id);
    while (!ring_done[id % RING_SLOTS])
      @(posedge ring_clk);
  endtask

  task automatic ring_wait_sampled(int id);
    while (!ring_sampled[id % RING_SLOTS])
      @(posedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    int id;

    id = ring_post(2'd1, address, data);
    ring_wait(id);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    int id;

    id = ring_post(2'd2, address, 16'h0000);
    ring_wait(id);
    value = ring_value[id % RING_SLOTS];
  endtask

  task automatic ring_write_read(logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    int write_id;
    int read_id;

    write_id = ring_post(2'd1, address, data);
    read_id = ring_post(2'd2, address, 16'h0000);
    ring_wait(read_id);
    if (ring_sampled_cycle[read_id % RING_SLOTS] != ring_sampled_cycle[write_id % RING_SLOTS] + 1)
      fail($sformatf("read of address %h was not taken in the ring cycle after its write", address));
    value = ring_value[read_id % RING_SLOTS];
  endtask

  // the agent compares every read with the register model, so the model must hold what the test means
  task automatic read_scratch(logic [15:0] expected, string where);
    logic [15:0] value;

    ring_read(8'd5, value);
    if (registers.scratch !== expected)
      fail($sformatf("register model holds scratch %h %s, expected %h", registers.scratch, where, expected));
  endtask

  task automatic check_first_access(int id, string what);
    if (ring_release_id != id)
      fail($sformatf("%s was not taken in the first ring cycle after the ring reset", what));
  endtask

  task automatic check_back_to_back(int first, int last, string what);
    for (int id = first + 1; id <= last; id++)
      if (ring_sampled_cycle[id % RING_SLOTS] != ring_sampled_cycle[(id - 1) % RING_SLOTS] + 1)
        fail($sformatf("%s did not take consecutive ring cycles", what));
  endtask

  task automatic read_lock(bit expected, string where);
    logic [15:0] value;

    ring_read(8'd1, value);
    if (registers.lock !== expected)
      fail($sformatf("register model holds Lock %0d %s, expected %0d", registers.lock, where, expected));
    if (value[1] !== expected)
      fail($sformatf("Lock reads %0d %s, expected %0d", value[1], where, expected));
  endtask

  // Enable is written back unchanged, and the read in the next flit must see Lock
  task automatic set_lock(string where);
    logic [15:0] value;

    ring_write_read(8'd1, {14'd0, 1'b1, registers.enable}, value);
    if (value[1] !== 1'b1)
      fail($sformatf("Lock reads %0d in the flit after it was set %s, expected 1", value[1], where));
  endtask

  // a geometry write while Lock is 1, then the status write that clears the error
  task automatic locked_geometry_write(logic [15:0] data, string where);
    logic [15:0] kept;
    int first;
    int last;

    kept = registers.geometry;
    first = ring_post(2'd1, 8'd2, data);
    void'(ring_post(2'd2, 8'd3, 16'h0000));
    void'(ring_post(2'd2, 8'd2, 16'h0000));
    void'(ring_post(2'd1, 8'd3, 16'h0002));
    last = ring_post(2'd2, 8'd3, 16'h0000);
    ring_wait(last);
    check_back_to_back(first, last, "a locked geometry write and its status accesses");
    if (!registers.lock || registers.geometry !== kept || registers.geometry_error)
      fail($sformatf("register model holds Lock %0d, geometry %h and geometry error %0d after a locked write of %h %s",
                     registers.lock, registers.geometry, registers.geometry_error, data, where));
  endtask

  // pin fall and the write that sets Lock, placed so that the write is taken offset ring cycles after
  // the first edge that samples the falling pin
  task automatic lock_at_ring_reset(int offset);
    int pin_wait;
    int post_wait;
    int fall_cycle;
    int id;

    pin_wait = (offset > 0) ? 0 : 1 - offset;
    post_wait = (offset > 0) ? offset - 1 : 0;
    @(posedge ring_clk);
    fork
      begin
        repeat (pin_wait)
          @(posedge ring_clk);
        #(13.0);
        fall_cycle = ring_cycle;
        ring_rst_n = 1'b0;
        #(4 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (post_wait)
          @(posedge ring_clk);
        #(1.0);
        id = ring_post(2'd1, 8'd1, 16'h0003);
      end
    join
    if (!ring_sampled[id % RING_SLOTS] || ring_sampled_cycle[id % RING_SLOTS] != fall_cycle + 1 + offset)
      fail($sformatf("the write of Lock was not taken %0d ring cycles after the reset pin fell", offset));
  endtask

  // stimulus
  function automatic void push_frame(hog_frame frame, int gap = 0, int gap_random = 0, int truncate = -1,
                                     int early_line = -1, int late_line = -1, int pause_beat = -1, int phase = 0);
    source_entry_t entry;
    int beats_per_line;
    int total;
    int gaps;
    int word;

    beats_per_line = frame.width / 4;
    total = beats_per_line * frame.height;
    if (truncate >= 0)
      total = truncate;
    for (int i = 0; i < total; i++) begin
      if (i == pause_beat)
        push_pause(phase);
      gaps = (gap_random > 0) ? $urandom_range(gap_random, 0) : gap;
      entry = '0;
      entry.idle = 1'b1;
      repeat (gaps)
        source_queue.push_back(entry);
      word = i % beats_per_line;
      entry.idle = 1'b0;
      entry.data = frame.word(word, i / beats_per_line);
      entry.user = (i == 0);
      entry.last = (word == beats_per_line - 1);
      if (i / beats_per_line == early_line && word == 5)
        entry.last = 1'b1;
      if (i / beats_per_line == late_line && word == beats_per_line - 1)
        entry.last = 1'b0;
      entry.enable = core_enable;
      entry.width = 8'(frame.width / 8);
      entry.height = 8'(frame.height / 8);
      source_queue.push_back(entry);
    end
    if (pause_beat == total)
      push_pause(phase);
  endfunction

  function automatic void push_stray(int count);
    source_entry_t entry;

    for (int i = 0; i < count; i++) begin
      entry = '0;
      entry.data = $urandom();
      entry.last = $urandom_range(1, 0);
      source_queue.push_back(entry);
    end
  endfunction

  // the source idles until the cycle count reaches the given phase of a crossing round
  function automatic void push_pause(int phase);
    source_entry_t entry;

    entry = '0;
    entry.idle = 1'b1;
    entry.pause = 1'b1;
    entry.phase = 8'(phase % crossing_round);
    source_queue.push_back(entry);
  endfunction

  function automatic hog_frame image_random(int width, int height);
    hog_frame frame;

    frame = new(width, height);
    foreach (frame.pixel[i])
      frame.pixel[i] = 8'($urandom_range(255, 0));
    return frame;
  endfunction

  function automatic int clamp(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic hog_frame image_scene(int width, int height, int phase);
    hog_frame frame;
    real value;

    frame = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        value = 128.0 + 70.0 * $sin(0.13 * x + 0.7 * phase) + 45.0 * $cos(0.29 * y - 0.05 * x + phase);
        frame.put(x, y, clamp(int'(value) + $urandom_range(30, 0) - 15));
      end
    return frame;
  endfunction

  function automatic hog_frame image_stripes(int width, int height);
    hog_frame frame;

    frame = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        frame.put(x, y, (((x + y) >> 1) & 1) ? 255 : 0);
    return frame;
  endfunction

  // bars of 0 and 255, so that every gradient is 0 or +-255 along one axis
  function automatic hog_frame image_bars(int width, int height, bit vertical, int bar);
    hog_frame frame;
    int position;

    frame = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        position = vertical ? x : y;
        frame.put(x, y, ((position / bar) & 1) ? 255 : 0);
      end
    return frame;
  endfunction

  // a ramp in each cell, the angle stepping through the full circle
  function automatic hog_frame image_ramps(int width, int height);
    hog_frame frame;
    real angle;
    real slope;
    int patch;

    frame = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        patch = (y / 8) * (width / 8) + x / 8;
        angle = 6.283185307 * patch / ((width / 8) * (height / 8));
        slope = 4.0 + (patch % 5) * 3.0;
        frame.put(x, y, clamp(int'(128.0 + slope * ((x % 8 - 3.5) * $cos(angle) + (y % 8 - 3.5) * $sin(angle)))));
      end
    return frame;
  endfunction

  function automatic hog_frame image_kept();
    return image_random(8 * registers.width_cells(), 8 * registers.height_cells());
  endfunction

  // another shape with as many beats, so that a frame taken with it still ends
  function automatic logic [15:0] reshaped_geometry();
    int width_cells;
    int height_cells;

    width_cells = registers.width_cells();
    height_cells = registers.height_cells();
    if (height_cells % 2 == 0 && 2 * width_cells <= 240)
      return {8'(height_cells / 2), 8'(2 * width_cells)};
    return {8'(2 * height_cells), 8'(width_cells / 2)};
  endfunction

  function automatic hog_frame image_flat(int width, int height, int value);
    hog_frame frame;

    frame = new(width, height);
    foreach (frame.pixel[i])
      frame.pixel[i] = 8'(value);
    return frame;
  endfunction

  function automatic hog_frame image_binary(int width, int height);
    hog_frame frame;

    frame = new(width, height);
    foreach (frame.pixel[i])
      frame.pixel[i] = $urandom_range(1, 0) ? 8'd255 : 8'd0;
    return frame;
  endfunction

  // sequencing
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // a start beat can wait in the two-entry skid buffer, and only leaves it for good once beat 2 has been taken
  task automatic wait_frame_running(int frame);
    wait_frame_beats(frame, 3);
  endtask

  task automatic wait_frame_beats(int frame, int beats);
    while (frames_started < frame || (frames_started == frame && frame_beats_taken < beats))
      @(posedge clk);
  endtask

  task automatic wait_source(int timeout);
    int start;

    start = cycle;
    while (source_queue.size() > 0 || presented) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("pixel source stuck for %0d cycles at beat %0d of frame %0d, %0d entries queued, pix_tready %b",
                       timeout, frame_beats_taken, frames_started, source_queue.size(), pix_tready));
        return;
      end
    end
  endtask

  task automatic wait_drain(int timeout = 20000);
    int start;

    wait_source(timeout);
    start = cycle;
    while (model.expected.size() > 0 || received.size() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        if (model.expected.size() > 0)
          fail($sformatf("%0d cells missing after %0d cycles, next expected beat %0d is %s (hist_tvalid %b hist_tready %b)",
                         model.expected.size(), timeout, matched, describe(model.expected[0]), hist_tvalid, hist_tready));
        else
          fail($sformatf("hist beat %0d with no expected cell: %s", matched, describe(received[0])));
        return;
      end
    end
    wait_cycles(64);
    if (received.size() > 0)
      fail($sformatf("hist beat %0d with no expected cell: %s", matched, describe(received[0])));
  endtask

  task automatic core_reset_pulse(real cycles, bit abort = 1'b1);
    @(posedge clk);
    #(0.3 * period_ns);
    if (abort)
      source_abort = 1'b1;
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real cycles);
    @(posedge ring_clk);
    #(13.0);
    ring_rst_n = 1'b0;
    #(cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // both pins fall together, away from the edges of either clock
  task automatic both_reset_pulse(real core_cycles, real ring_cycles);
    @(posedge ring_clk);
    @(posedge clk);
    #(0.3 * period_ns);
    source_abort = 1'b1;
    fork
      begin
        rst_n = 1'b0;
        #(core_cycles * period_ns);
        rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        #(ring_cycles * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic set_config(bit enable, int width_cells, int height_cells);
    logic [15:0] value;

    ring_write(8'd2, {8'(height_cells), 8'(width_cells)});
    ring_write(8'd1, {15'd0, enable});
    ring_read(8'd2, value);
    #(SETTLE_NS);
    core_enable = enable;
  endtask

  task automatic clear_status();
    ring_write(8'd3, 16'h000e);
    model.frame_error = 1'b0;
  endtask

  task automatic check_status(bit idle, string where);
    logic [15:0] status;

    #(SETTLE_NS);
    ring_read(8'd3, status);
    if (status[2])
      fail($sformatf("tag error set %s (status %h)", where, status));
    if (status[3] != model.frame_error)
      fail($sformatf("frame error %0d %s, expected %0d (status %h)", status[3], where, model.frame_error, status));
    if (idle && status[0])
      fail($sformatf("busy set %s with nothing in flight (status %h)", where, status));
  endtask

  // busy must read as expected in every status read from the first of the next beats taken, less the age
  // of a read, to the last
  task automatic watch_busy(bit expected, int beats, string where);
    busy_expected = expected;
    busy_first_beat = beats_accepted + 1;
    busy_last_beat = beats_accepted + beats;
    busy_from_ns = NEVER_NS;
    busy_until_ns = NEVER_NS;
    busy_reads = 0;
    busy_where = where;
    busy_poll = 1'b1;
  endtask

  task automatic watch_idle(int ring_cycles, string where);
    busy_expected = 1'b0;
    busy_first_beat = -1;
    busy_last_beat = -1;
    busy_from_ns = $realtime + STATUS_AGE_NS;
    busy_until_ns = busy_from_ns + ring_cycles * RING_PERIOD;
    busy_reads = 0;
    busy_where = where;
    busy_poll = 1'b1;
    wait_watch();
  endtask

  task automatic wait_watch();
    int span;

    wait_source(20000);
    if (busy_until_ns == NEVER_NS) begin
      fail($sformatf("the status window %s never closed", busy_where));
      busy_poll = 1'b0;
      return;
    end
    while ($realtime < busy_until_ns + 2 * RING_PERIOD)
      @(posedge ring_clk);
    busy_poll = 1'b0;
    span = int'($floor((busy_until_ns - busy_from_ns) / RING_PERIOD));
    if (busy_reads < span)
      fail($sformatf("%0d status reads %s, short of one in each of its %0d ring cycles", busy_reads, busy_where, span));
    $display("%0d status reads %s", busy_reads, busy_where);
  endtask

  task automatic start_up(int width_cells, int height_cells);
    logic [15:0] value;

    if (self_test() != 0)
      fail("reference model disagrees with the specification's known answers");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6)
      @(posedge ring_clk);
    #(13.0);
    ring_rst_n = 1'b1;
    wait_cycles(5);
    #(0.3 * period_ns);
    rst_n = 1'b1;

    ring_read(8'd0, value);
    read_lock(1'b0, "at start-up");
    ring_read(8'd2, value);
    read_scratch(16'h0000, "at start-up");
    set_config(1'b1, width_cells, height_cells);
  endtask

  localparam int FRAMES_FROM_MODEL = -1;
  localparam int FRAMES_UNCHECKED = -2;

  task automatic finish_run(int frames_expected);
    logic [15:0] value;

    wait_drain();
    if (frames_expected == FRAMES_FROM_MODEL)
      frames_expected = model.frames_completed;
    ready_mode = READY_HIGH;
    check_status(1'b1, "at the end of the run");
    if (frames_expected >= 0) begin
      ring_read(8'd4, value);
      if (value != 16'(frames_expected))
        fail($sformatf("frame count %0d, expected %0d", value, frames_expected));
    end
    ring_read(8'd0, value);
    $display("%0d beats taken, %0d cells compared, %0d frames completed, %0d abandoned, %0d dropped",
             beats_accepted, matched, model.frames_completed, model.frames_abandoned, model.frames_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // either of two whole words may govern a frame
  function automatic bit same_beats(hist_beat_t a [$], hist_beat_t b [$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic either_trial(string label, int address, logic [15:0] value, real delay_ns, hog_frame frame,
                              bit old_enable, int old_width, int old_height,
                              bit new_enable, int new_width, int new_height, output bit took_new);
    hog_stream_model old_model;
    hog_stream_model new_model;
    int id;
    int start;

    wait_drain();
    captured.delete();
    captured_pixels.delete();
    capture = 1'b1;
    id = ring_post(2'd1, 8'(address), value);
    ring_wait_sampled(id);
    #(delay_ns);
    push_frame(frame);
    wait_source(20000);
    start = cycle;
    while (cycle - last_hist_cycle < 400 || cycle - start < 400)
      @(posedge clk);
    capture = 1'b0;

    old_model = new();
    new_model = new();
    foreach (captured_pixels[i]) begin
      old_model.push(captured_pixels[i], old_enable, old_width, old_height);
      new_model.push(captured_pixels[i], new_enable, new_width, new_height);
    end
    took_new = same_beats(captured, new_model.expected);
    if (!took_new && !same_beats(captured, old_model.expected)) begin
      fail($sformatf("%s, frame offered %0.1f ns after the write: %0d beats match neither the old word (%0d beats) nor the new one (%0d beats)%s",
                     label, delay_ns, captured.size(), old_model.expected.size(), new_model.expected.size(),
                     captured.size() > 0 ? {", first ", describe(captured[0])} : ""));
      return;
    end
    model.frame_error = took_new ? new_model.frame_error : old_model.frame_error;
    check_status(1'b1, $sformatf("after %s with the %s word", label, took_new ? "new" : "old"));
    clear_status();
  endtask

  // runs
  task automatic run_workload();
    logic [15:0] value;
    int frames;
    longint span;
    longint figure;
    string text;

    frames = 8;
    start_up(16, 4);
    first_accept_cycle = -1;
    stall_count = 0;
    for (int f = 0; f < frames; f++)
      push_frame(image_scene(128, 32, f));
    wait_frame_running(3);
    ring_read(8'd3, value);
    if (!value[0])
      fail($sformatf("busy clear in the middle of a frame (status %h)", value));
    wait_source(100000);
    span = last_accept_cycle - first_accept_cycle + 1;
    figure = (longint'(beats_accepted) * 1000) / span;
    $display("FIGURE beats_per_kcycle %0d", figure);
    if (figure < 1000) begin
      text = $sformatf("%0d beats took %0d cycles, %0d stall cycles", beats_accepted, span, stall_count);
      for (int i = 0; i < 8 && i < stall_count; i++)
        text = {text, $sformatf("; stall at cycle %0d on beat %0d (frame %0d line %0d word %0d)", stall_cycle[i],
                                stall_beat[i], stall_beat[i] / 1024, (stall_beat[i] % 1024) / 32, stall_beat[i] % 32)};
      fail(text);
    end
    finish_run(frames);
  endtask

  task automatic run_widths();
    start_up(8, 2);
    push_frame(image_random(64, 16));
    wait_drain();

    // back to back, each geometry written once the frame before has started
    set_config(1'b1, 240, 2);
    push_frame(image_random(1920, 16));
    push_frame(image_scene(1920, 24, 2));
    push_frame(image_random(960, 16));
    push_frame(image_scene(64, 16, 3));
    push_frame(image_random(136, 24));
    wait_frame_running(2);
    ring_write(8'd2, {8'd3, 8'd240});
    wait_frame_running(3);
    ring_write(8'd2, {8'd2, 8'd120});
    wait_frame_running(4);
    ring_write(8'd2, {8'd2, 8'd8});
    wait_frame_running(5);
    ring_write(8'd2, {8'd3, 8'd17});
    wait_frame_running(6);
    wait_drain(30000);

    // the largest height, where cell rows reach 254
    set_config(1'b1, 8, 255);
    push_frame(image_scene(64, 2040, 4));
    wait_drain(40000);
    finish_run(7);
  endtask

  task automatic run_backpressure();
    int frames;
    int start;
    int base;
    int held;
    int reservations;

    frames = 0;
    start_up(240, 2);

    // no output from gradient row H-4 of the first frame until well into the next
    push_frame(image_scene(1920, 16, 4));
    push_frame(image_random(1920, 16));
    push_frame(image_random(64, 16));
    wait_frame_beats(1, 13 * 480);
    ready_mode = READY_LOW;
    start = cycle;
    wait_frame_running(2);
    ring_write(8'd2, {8'd2, 8'd8});
    while (cycle - start < 2500)
      @(posedge clk);
    ready_mode = READY_HIGH;
    wait_drain(40000);
    frames += 3;

    set_config(1'b1, 16, 4);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    push_frame(image_random(128, 32));
    push_frame(image_scene(128, 32, 5));
    wait_drain(40000);
    ready_mode = READY_BURSTS;
    burst_max = 300;
    push_frame(image_scene(128, 32, 6));
    push_frame(image_random(128, 32));
    wait_drain(40000);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    push_frame(image_binary(128, 32));
    push_frame(image_random(128, 32));
    wait_drain(40000);
    frames += 6;
    ready_mode = READY_HIGH;
    check_status(1'b1, "after the random patterns");

    // the 32 first touches of a 128 x 32 frame fit the 32-entry FIFO, so it is taken whole with no output
    ready_mode = READY_LOW;
    base = frames_started;
    push_frame(image_random(128, 32));
    start = cycle;
    while (!(frames_started == base + 1 && frame_beats_taken == 1024) && cycle - start < 3000)
      @(posedge clk);
    if (frames_started != base + 1 || frame_beats_taken != 1024) begin
      held = frame_beats_taken - 2;
      reservations = 0;
      for (int i = 0; i <= held; i++)
        if ((i / 32 == 13 || i / 32 == 21) && i % 2 == 0)
          reservations++;
      fail($sformatf("with hist_tready low, beat %0d of a 128 x 32 frame (line %0d word %0d, first-touch reservation %0d) was never taken, although 32 reservations fit the 32-entry FIFO (%0d beats accepted, the last two held in the skid buffer)",
                     held, held / 32, held % 32, reservations, frame_beats_taken));
    end
    ready_mode = READY_HIGH;
    frames += 1;
    finish_run(frames);
  endtask

  task automatic run_gaps();
    int frames;
    int base;

    frames = 0;
    start_up(8, 3);
    for (int gap = 1; gap <= 5; gap++)
      push_frame(image_random(64, 24), gap);
    push_frame(image_scene(64, 24, 1), 0, 5);
    wait_drain();
    frames += 6;

    set_config(1'b1, 16, 4);
    push_frame(image_random(128, 32), 0, 5);
    push_frame(image_random(128, 32), 3);
    wait_drain();
    frames += 2;

    // no gap: at an odd height the row-0 slot alternates, and back to back no frame waits for a slot
    set_config(1'b1, 8, 3);
    base = beats_accepted;
    stall_count = 0;
    for (int f = 0; f < 4; f++)
      push_frame(image_random(64, 24));
    wait_source(20000);
    if (stall_count > 0)
      fail($sformatf("%0d stall cycles over four 64 x 24 frames back to back, the first at cycle %0d before beat %0d (frame %0d line %0d word %0d)",
                     stall_count, stall_cycle[0], stall_beat[0] - base, (stall_beat[0] - base) / 384,
                     ((stall_beat[0] - base) % 384) / 16, (stall_beat[0] - base) % 16));
    wait_drain();
    frames += 4;
    finish_run(frames);
  endtask

  task automatic run_geometry();
    logic [15:0] value;
    logic [15:0] frames_before;
    logic [15:0] status_before;
    logic [15:0] invalid [6];
    logic [15:0] locked [5];
    logic [15:0] control [7];
    bit took_new;
    int old_count;
    int new_count;
    int width_cells;
    int height_cells;
    int base;
    int first;
    int last;
    bit enable;

    start_up(8, 4);
    ring_background = 40;

    // beats outside frames are dropped
    push_stray(40);
    push_frame(image_random(64, 32));
    push_stray(25);
    push_frame(image_scene(64, 32, 1));
    push_stray(3);
    wait_drain();
    check_status(1'b1, "after beats outside frames");

    // register file
    ring_read(8'd0, value);
    ring_write(8'd0, 16'h1234);
    ring_read(8'd0, value);
    ring_write(8'd5, 16'hbeef);
    ring_read(8'd5, value);
    ring_read(8'd255, value);
    ring_read(8'd4, frames_before);
    ring_write(8'd4, 16'h0055);
    ring_read(8'd4, value);
    if (value != frames_before)
      fail($sformatf("a write changed the frame count from %0d to %0d", frames_before, value));
    ring_write(8'd2, {8'd2, 8'd8});
    ring_read(8'd2, value);
    ring_write(8'd2, {8'd255, 8'd240});
    ring_read(8'd2, value);
    ring_write(8'd2, {8'd4, 8'd8});

    // scratch walking ones and zeros, each read in the cycle after its write
    ring_write_read(8'd5, 16'h0000, value);
    for (int i = 0; i < 16; i++)
      ring_write_read(8'd5, 16'(1 << i), value);
    ring_write_read(8'd5, 16'hffff, value);
    for (int i = 0; i < 16; i++)
      ring_write_read(8'd5, ~16'(1 << i), value);

    // every other address against scratch, both ways
    ring_read(8'd3, status_before);
    ring_read(8'd4, frames_before);
    for (int address = 0; address < 256; address++) begin
      logic [15:0] pattern;
      logic [15:0] data;
      int read_id;
      int scratch_id;

      if (address == 5)
        continue;
      pattern = 16'(address * 16'h0101) ^ 16'h5a5b;
      case (address)
        1: data = 16'h0001;
        2: data = {8'd4, 8'd8};
        3: data = 16'h000e;
        default: data = ~pattern;
      endcase
      void'(ring_post(2'd1, 8'd5, pattern));
      read_id = ring_post(2'd2, 8'(address), 16'h0000);
      void'(ring_post(2'd1, 8'(address), data));
      scratch_id = ring_post(2'd2, 8'd5, 16'h0000);
      ring_wait(scratch_id);
      value = ring_value[read_id % RING_SLOTS];
      if (address == 3 && value != status_before)
        fail($sformatf("read of address 03 returned %h after a scratch write, expected %h", value, status_before));
      if (address == 4 && value != frames_before)
        fail($sformatf("read of address 04 returned %h after a scratch write, expected %h", value, frames_before));
      if (registers.scratch !== pattern)
        fail($sformatf("register model holds scratch %h after a write to address %h, expected %h",
                       registers.scratch, 8'(address), pattern));
    end

    // out-of-range geometry is refused and flagged
    invalid = '{{8'd4, 8'd7}, {8'd4, 8'd241}, {8'd1, 8'd8}, {8'd0, 8'd8}, {8'd0, 8'd0}, {8'd255, 8'd255}};
    foreach (invalid[i]) begin
      ring_write(8'd2, invalid[i]);
      ring_read(8'd2, value);
      ring_read(8'd3, value);
      if (!value[1])
        fail($sformatf("geometry %h accepted without the geometry error", invalid[i]));
      ring_write(8'd3, 16'h0002);
      ring_read(8'd3, value);
    end
    #(SETTLE_NS);
    push_frame(image_random(64, 32));
    wait_drain();

    // frames with enable 0 are dropped
    set_config(1'b0, 8, 4);
    push_frame(image_random(64, 32));
    push_frame(image_scene(64, 32, 2));
    wait_drain();
    set_config(1'b1, 8, 4);
    push_frame(image_random(64, 32));
    wait_drain();

    // enable cleared while a frame runs: that frame completes and the next is dropped
    base = frames_started;
    push_frame(image_scene(64, 32, 4));
    core_enable = 1'b0;
    push_frame(image_random(64, 32));
    wait_frame_running(base + 1);
    ring_write(8'd1, 16'h0000);
    wait_drain();
    set_config(1'b1, 8, 4);

    // geometry written just before a start of frame: 64 x 32 and 128 x 16 take the same beats
    old_count = 0;
    new_count = 0;
    width_cells = 8;
    height_cells = 4;
    for (int i = 0; i < 14; i++) begin
      int next_width;
      int next_height;

      next_width = (width_cells == 8) ? 16 : 8;
      next_height = (width_cells == 8) ? 2 : 4;
      either_trial("geometry trial", 2, {8'(next_height), 8'(next_width)}, 5.0 + 70.0 * i,
                   image_random(8 * next_width, 8 * next_height),
                   1'b1, width_cells, height_cells, 1'b1, next_width, next_height, took_new);
      if (took_new)
        new_count++;
      else
        old_count++;
      width_cells = next_width;
      height_cells = next_height;
    end
    $display("geometry trials: %0d frames took the old word, %0d the new one", old_count, new_count);

    // enable written just before a start of frame
    old_count = 0;
    new_count = 0;
    enable = 1'b1;
    ring_write(8'd2, {8'd4, 8'd8});
    #(SETTLE_NS);
    for (int i = 0; i < 8; i++) begin
      either_trial("enable trial", 1, {15'd0, !enable}, 5.0 + 110.0 * i, image_random(64, 32),
                   enable, 8, 4, !enable, 8, 4, took_new);
      if (took_new)
        new_count++;
      else
        old_count++;
      enable = !enable;
    end
    $display("enable trials: %0d frames took the old word, %0d the new one", old_count, new_count);

    // Enable and Lock in one write, then a geometry write, a control read and the geometry read back to back
    set_config(1'b1, 8, 4);
    first = ring_post(2'd1, 8'd1, 16'h0003);
    void'(ring_post(2'd1, 8'd2, {8'd2, 8'd16}));
    void'(ring_post(2'd2, 8'd3, 16'h0000));
    void'(ring_post(2'd2, 8'd1, 16'h0000));
    last = ring_post(2'd2, 8'd2, 16'h0000);
    ring_wait(last);
    check_back_to_back(first, last, "the write that sets Lock and the flits after it");
    if (!registers.lock || !registers.enable || !registers.geometry_error || registers.geometry !== {8'd4, 8'd8})
      fail("register model took the geometry write in the flit after the write that sets Lock");
    ring_write(8'd3, 16'h0002);

    // writing 0 to Lock leaves it set, while Enable follows bit 0
    control = '{16'h0000, 16'h0001, 16'h0002, 16'hfffc, 16'hfffd, 16'h0000, 16'h0001};
    foreach (control[i]) begin
      ring_write_read(8'd1, control[i], value);
      if (value[1] !== 1'b1)
        fail($sformatf("Lock reads %0d after a write of %h to control, expected 1", value[1], control[i]));
    end

    // locked geometry writes in range, out of range and equal to the kept value, each flagged
    locked = '{{8'd2, 8'd16}, {8'd255, 8'd240}, {8'd4, 8'd7}, {8'd0, 8'd0}, {8'd4, 8'd8}};
    foreach (locked[i])
      locked_geometry_write(locked[i], "while idle");

    // a clearing write to an address one bit away from status leaves the geometry error set
    void'(ring_post(2'd1, 8'd2, {8'd2, 8'd16}));
    for (int k = 2; k < 8; k++)
      void'(ring_post(2'd1, 8'd3 | 8'(1 << k), 16'h000e));
    ring_read(8'd3, value);
    if (!registers.geometry_error)
      fail("register model cleared the geometry error on a write to another address than status");
    ring_write(8'd3, 16'h0002);

    // a status write in the flit after a locked geometry write clears the error, and the next write sets it again
    first = ring_post(2'd1, 8'd2, {8'd2, 8'd16});
    void'(ring_post(2'd1, 8'd3, 16'h0002));
    void'(ring_post(2'd2, 8'd3, 16'h0000));
    void'(ring_post(2'd1, 8'd2, {8'd4, 8'd8}));
    void'(ring_post(2'd2, 8'd3, 16'h0000));
    void'(ring_post(2'd1, 8'd3, 16'h000d));
    void'(ring_post(2'd2, 8'd3, 16'h0000));
    void'(ring_post(2'd1, 8'd3, 16'h0002));
    last = ring_post(2'd2, 8'd3, 16'h0000);
    ring_wait(last);
    check_back_to_back(first, last, "locked geometry writes and status writes");
    read_lock(1'b1, "after locked geometry writes");

    // frames keep the locked geometry, one running while the write arrives and one after it
    #(SETTLE_NS);
    base = frames_started;
    push_frame(image_kept());
    push_frame(image_kept());
    wait_frame_running(base + 1);
    locked_geometry_write(reshaped_geometry(), "with a frame running");
    wait_drain();

    // Enable cleared while locked with a frame running: it completes and the next one is dropped
    base = frames_started;
    push_frame(image_kept());
    core_enable = 1'b0;
    push_frame(image_kept());
    wait_frame_running(base + 1);
    ring_write_read(8'd1, 16'h0000, value);
    wait_drain();
    read_lock(1'b1, "after Enable was cleared with a frame running");
    ring_write_read(8'd1, 16'h0001, value);
    #(SETTLE_NS);
    core_enable = 1'b1;

    push_frame(image_scene(64, 32, 3));
    wait_drain();
    read_lock(1'b1, "at the end of the run");
    finish_run(FRAMES_UNCHECKED);
  endtask

  task automatic run_orientation();
    int seen [BINS];
    int flat_right;
    int flat_left;
    int folded;
    int rotated;
    int frames;
    int saturated_before;
    hog_frame images [$];
    lane_angle_t angle;
    string missing;

    start_up(8, 4);
    frames = 0;
    images.push_back(image_bars(64, 32, 1'b1, 6));
    images.push_back(image_bars(64, 32, 1'b0, 5));
    images.push_back(image_stripes(64, 32));
    images.push_back(image_flat(64, 32, 0));
    images.push_back(image_binary(64, 32));
    images.push_back(image_random(64, 32));
    foreach (images[i])
      push_frame(images[i]);
    frames += images.size();
    saturated_before = model.saturated_bins;
    wait_drain();
    if (model.saturated_bins == saturated_before)
      fail("no bin saturated, the stripe frame does not reach the limit");

    set_config(1'b1, 16, 4);
    images.push_back(image_ramps(128, 32));
    images.push_back(image_scene(128, 32, 7));
    push_frame(images[images.size() - 2]);
    push_frame(images[images.size() - 1]);
    frames += 2;
    wait_drain();

    // the stimulus must reach every orientation
    foreach (seen[i])
      seen[i] = 0;
    flat_right = 0;
    flat_left = 0;
    folded = 0;
    rotated = 0;
    foreach (images[k])
      for (int y = 0; y < images[k].height; y++)
        for (int x = 0; x < images[k].width; x++) begin
          angle = lane_angle(images[k].gx(x, y), images[k].gy(x, y));
          if (angle.magnitude == 0)
            continue;
          seen[angle.index]++;
          if (images[k].gy(x, y) == 0 && images[k].gx(x, y) > 0)
            flat_right++;
          if (images[k].gy(x, y) == 0 && images[k].gx(x, y) < 0)
            flat_left++;
          folded += angle.folded;
          rotated += angle.rotated;
        end
    missing = "";
    foreach (seen[i])
      if (seen[i] == 0)
        missing = {missing, $sformatf(" bin %0d", i)};
    if (flat_right == 0 || flat_left == 0 || folded == 0 || rotated == 0 || missing != "")
      fail($sformatf("orientation stimulus incomplete:%s flat %0d/%0d folded %0d rotated %0d",
                     missing, flat_right, flat_left, folded, rotated));
    finish_run(frames);
  endtask

  // frames back to back, each cut short by the next start of frame in turn: in line 0 while the whole
  // frame before it runs its end-of-frame line, in line 0 or 1, before any emission, in a row whose
  // emission has begun, and in the last three lines
  task automatic busy_through_abandonments(int width, int height, int count);
    int cuts [$];
    int pauses [$];
    int beats_per_line;
    int total;
    int beats;

    // Each abandonment lies one clk cycle further into the crossing round than the one before. The source
    // waits for that phase inside a frame and never between two frames. For a start of frame in line 0 it
    // waits in the whole frame before, so that the end-of-frame line still runs when the start arrives.
    beats_per_line = width / 4;
    total = beats_per_line * height;
    for (int k = 0; k < count; k++) begin
      case (k % 5)
        0: begin
          cuts.push_back(total);
          pauses.push_back(3 * beats_per_line + beats_per_line / 2);
          cuts.push_back($urandom_range(beats_per_line - 2, 1));
          pauses.push_back(-1);
        end
        1: cuts.push_back($urandom_range(2 * beats_per_line - 1, 2));
        2: cuts.push_back($urandom_range(13 * beats_per_line - 1, 2 * beats_per_line));
        3: cuts.push_back($urandom_range((height - 4) * beats_per_line - 1, 13 * beats_per_line + 3));
        default: cuts.push_back($urandom_range(total - 1, (height - 3) * beats_per_line));
      endcase
      if (k % 5 != 0)
        pauses.push_back(cuts[cuts.size() - 1]);
    end
    cuts.push_back(total);
    pauses.push_back(-1);

    beats = 0;
    foreach (cuts[i])
      beats += cuts[i];
    watch_busy(1'b1, beats, $sformatf("through %0d abandonments at width %0d", count, width));
    foreach (cuts[i]) begin
      push_frame(image_random(width, height), 0, 0, cuts[i], -1, -1, pauses[i], abandonments_placed);
      if (pauses[i] >= 0)
        abandonments_placed++;
    end
    wait_watch();
    wait_drain();
    check_status(1'b1, $sformatf("after %0d abandonments at width %0d", count, width));
    clear_status();
  endtask

  // One single-beat frame after another, each start one clk cycle further into the crossing round than the
  // one before, so that a status load meets the take of a start in every cycle of the round. The window
  // opens as soon as the polling flits are taken, because the engine has been idle for longer than the age
  // of a read.
  task automatic busy_through_dropped_starts(int count);
    busy_expected = 1'b0;
    busy_first_beat = -1;
    busy_last_beat = -1;
    busy_from_ns = $realtime + 2 * RING_PERIOD;
    busy_until_ns = NEVER_NS;
    busy_reads = 0;
    busy_where = $sformatf("through %0d single-beat frames dropped with enable 0", count);
    busy_poll = 1'b1;
    while ($realtime < busy_from_ns)
      @(posedge ring_clk);

    for (int k = 0; k < count; k++) begin
      push_pause(k);
      push_frame(image_random(64, 32), 0, 0, 1);
    end
    wait_source(20000);
    busy_until_ns = $realtime + STATUS_AGE_NS;
    wait_watch();
  endtask

  task automatic run_malformed();
    int base;
    int start;

    start_up(8, 4);

    // early and late tlast change nothing but the frame error
    push_frame(image_random(64, 32), 0, 0, -1, 3, -1);
    wait_drain();
    check_status(1'b1, "after an early tlast");
    clear_status();
    check_status(1'b1, "after clearing the frame error");
    push_frame(image_scene(64, 32, 1), 0, 0, -1, -1, 6);
    wait_drain();
    check_status(1'b1, "after a late tlast");
    clear_status();

    // start of frame in line 2, while the previous frame's last row is swept
    push_frame(image_random(64, 32));
    push_frame(image_random(64, 32), 0, 0, 2 * 16 + 7);
    push_frame(image_scene(64, 32, 2));
    wait_drain();
    check_status(1'b1, "after a start of frame in line 2");
    clear_status();

    // start of frame in line 13, after the first touches of cell row 2 began to emit row 0
    push_frame(image_random(64, 32), 0, 0, 13 * 16 + 8);
    push_frame(image_random(64, 32));
    wait_drain();
    check_status(1'b1, "after a start of frame in line 13");
    clear_status();

    // start of frame once the sweep of row R-2 has begun
    set_config(1'b1, 8, 2);
    push_frame(image_random(64, 16), 0, 0, 14 * 16 + 5);
    push_frame(image_random(64, 16));
    wait_drain();
    check_status(1'b1, "after a start of frame in line 14 of 16");
    clear_status();

    // row 1 is completed under back-pressure
    set_config(1'b1, 16, 4);
    base = frames_started;
    push_frame(image_scene(128, 32, 3), 0, 0, 21 * 32 + 16);
    push_frame(image_random(128, 32));
    wait_frame_beats(base + 1, 21 * 32);
    ready_mode = READY_LOW;
    wait_cycles(400);
    ready_mode = READY_BURSTS;
    burst_max = 40;
    wait_drain();
    ready_mode = READY_HIGH;
    check_status(1'b1, "after a start of frame in line 21 under back-pressure");
    clear_status();

    // start of frame queued behind line 5, which waits for a slot that the stalled output keeps from being swept
    set_config(1'b1, 17, 2);
    ready_mode = READY_LOW;
    base = frames_started;
    push_frame(image_random(136, 16));
    push_frame(image_scene(136, 16, 4), 0, 0, 5 * 34 + 1);
    push_frame(image_random(136, 16));
    wait_frame_beats(base + 2, 20);
    wait_cycles(600);
    if (pix_tready)
      fail("line 5 was taken while the slot of cell row 1 still held a row that was not swept");
    ready_mode = READY_HIGH;
    wait_drain();
    check_status(1'b1, "after a start of frame queued behind line 5");
    clear_status();

    // abandoned with the FIFO full: the slots are cleared without emission, so the next frame's
    // lines 0 to 12, which reserve no entry, must be taken while hist_tready stays low
    set_config(1'b1, 16, 6);
    ready_mode = READY_LOW;
    base = frames_started;
    push_frame(image_random(128, 48), 0, 0, 29 * 32);
    push_frame(image_scene(128, 48, 5));
    wait_frame_beats(base + 1, 29 * 32);
    start = cycle;
    while (!(frames_started == base + 2 && frame_beats_taken >= 13 * 32) && cycle - start < 3000)
      @(posedge clk);
    if (frames_started != base + 2 || frame_beats_taken < 13 * 32)
      fail($sformatf("with hist_tready low and the FIFO full of the abandoned frame's rows 0 and 1, the next frame took %0d beats in %0d cycles, short of its lines 0 to 12 (%0d beats), which reserve no entry",
                     frames_started == base + 2 ? frame_beats_taken : 0, cycle - start, 13 * 32));
    ready_mode = READY_HIGH;
    wait_drain();
    check_status(1'b1, "after a start of frame in line 29 with the FIFO full");
    clear_status();

    // row 0 begun at width 256 is finished to column 31
    set_config(1'b1, 32, 3);
    push_frame(image_random(256, 24), 0, 0, 13 * 64 + 20);
    push_frame(image_random(256, 24));
    wait_drain();
    check_status(1'b1, "after a start of frame in line 13 at width 256");
    clear_status();

    // rows 2 and 3 begun and finished, in both slots
    set_config(1'b1, 8, 6);
    push_frame(image_random(64, 48), 0, 0, 29 * 16 + 8);
    push_frame(image_random(64, 48), 0, 0, 37 * 16 + 8);
    push_frame(image_random(64, 48), 0, 0, 29 * 16 + 8);
    push_frame(image_scene(64, 48, 6));
    wait_drain();
    check_status(1'b1, "after starts of frame in lines 29 and 37");
    clear_status();

    // busy through abandonments, status read in every ring cycle
    set_config(1'b1, 8, 4);
    busy_through_abandonments(64, 32, 25);
    set_config(1'b1, 9, 3);
    busy_through_abandonments(72, 24, 25);
    set_config(1'b1, 16, 4);
    ready_mode = READY_BURSTS;
    burst_max = 40;
    busy_through_abandonments(128, 32, 10);
    ready_mode = READY_HIGH;

    // busy clear when idle and in frames dropped with enable 0, the second cut short by a start of frame
    watch_idle(50, "while idle");
    set_config(1'b0, 8, 4);
    watch_busy(1'b0, 512 + 100 + 512, "in frames dropped with enable 0");
    push_frame(image_random(64, 32));
    push_frame(image_random(64, 32), 0, 0, 100);
    push_frame(image_random(64, 32));
    wait_watch();
    wait_drain();

    // busy clear through dropped starts in every cycle of the crossing round, twice over
    busy_through_dropped_starts(2 * crossing_round);
    wait_drain();
    finish_run(FRAMES_FROM_MODEL);
  endtask

  task automatic run_reset_core();
    logic [15:0] value;
    int id;
    int base;

    start_up(16, 4);
    ring_background = 30;

    // Lock is set for the whole run, and the refused geometry takes as many beats as the kept one
    set_lock("before the core resets");
    locked_geometry_write(reshaped_geometry(), "before the core resets");

    // mid-frame, with a ring read while the core is in reset
    push_frame(image_scene(128, 32, 1));
    push_frame(image_random(128, 32));
    wait_frame_running(1);
    ring_write_read(8'd5, 16'h3cc3, value);
    wait_frame_beats(2, 300);
    fork
      core_reset_pulse(8);
      begin
        wait_cycles(4);
        read_lock(1'b1, "just after a core reset in mid-frame");
        read_scratch(16'h3cc3, "just after a core reset in mid-frame");
        locked_geometry_write(reshaped_geometry(), "just after a core reset in mid-frame");
      end
    join
    push_frame(image_kept());
    wait_drain();
    read_scratch(16'h3cc3, "after a core reset in mid-frame");
    read_lock(1'b1, "after a core reset in mid-frame");

    // FIFO full under back-pressure, the input held by credit
    ready_mode = READY_LOW;
    base = frames_started;
    push_frame(image_scene(128, 32, 2));
    wait_frame_beats(base + 1, 600);
    wait_cycles(300);
    core_reset_pulse(6);
    ready_mode = READY_HIGH;
    push_frame(image_random(128, 32));
    wait_drain();

    // the source goes on offering the rest of its frame through the reset
    source_hold = 1'b0;
    base = frames_started;
    push_frame(image_random(128, 32));
    push_frame(image_scene(128, 32, 3));
    wait_frame_beats(base + 1, 500);
    core_reset_pulse(5, 1'b0);
    wait_drain();
    source_hold = 1'b1;

    // idle core, a frame ready in the first cycle after the reset
    ring_write_read(8'd5, 16'hc33c, value);
    core_reset_pulse(4);
    push_frame(image_random(128, 32));
    wait_drain();
    id = ring_post(2'd2, 8'd2, 16'h0000);
    ring_wait(id);
    read_scratch(16'hc33c, "after a core reset of an idle core");
    read_lock(1'b1, "after a core reset of an idle core");
    finish_run(1);
  endtask

  task automatic run_reset_ring();
    logic [15:0] value;
    int id;
    int base;

    start_up(16, 4);
    ring_background = 50;

    // mid-frame: the core carries on and the ring restarts from its reset values, Lock clear
    push_frame(image_scene(128, 32, 1));
    push_frame(image_random(128, 32));
    wait_frame_running(1);
    ring_write_read(8'd5, 16'ha5a5, value);
    set_lock("before a ring reset in mid-frame");
    wait_frame_beats(2, 200);
    fork
      ring_reset_pulse(6);
      begin
        repeat (2)
          @(posedge ring_clk);
        ring_read(8'd1, value);
        ring_read(8'd2, value);
        ring_read(8'd0, value);
        read_scratch(16'h0000, "after a ring reset in mid-frame");
        read_lock(1'b0, "after a ring reset in mid-frame");
      end
    join
    wait_drain();
    set_config(1'b1, 16, 4);
    push_frame(image_random(128, 32));
    wait_drain();

    // just after a geometry write, with a frame running
    base = frames_started;
    push_frame(image_random(128, 32));
    wait_frame_beats(base + 1, 100);
    ring_write(8'd2, {8'd2, 8'd8});
    ring_reset_pulse(4);
    id = ring_post(2'd2, 8'd0, 16'h0000);
    ring_wait(id);
    wait_drain();
    set_config(1'b1, 16, 4);

    // scratch in the first ring cycle after a reset, a read and then a write, with a frame running
    base = frames_started;
    push_frame(image_random(128, 32));
    wait_frame_beats(base + 1, 100);
    ring_write_read(8'd5, 16'h8001, value);
    ring_reset_pulse(4);
    id = ring_next_id;
    read_scratch(16'h0000, "in the first cycle after a ring reset");
    check_first_access(id, "a read of scratch");
    ring_write_read(8'd5, 16'h7ffe, value);
    ring_reset_pulse(4);
    id = ring_next_id;
    ring_write_read(8'd5, 16'h4bd2, value);
    check_first_access(id, "a write of scratch");
    read_scratch(16'h4bd2, "written in the first cycle after a ring reset");
    wait_drain();
    set_config(1'b1, 16, 4);

    // Lock set with a frame running, and a geometry write in the first ring cycle after the reset is taken
    base = frames_started;
    push_frame(image_random(128, 32));
    wait_frame_beats(base + 1, 100);
    set_lock("with a frame running");
    ring_reset_pulse(4);
    id = ring_next_id;
    ring_write_read(8'd2, {8'd2, 8'd16}, value);
    check_first_access(id, "a geometry write");
    read_lock(1'b0, "after a ring reset with a frame running");
    wait_drain();
    set_config(1'b1, 16, 2);
    push_frame(image_random(128, 16));
    wait_drain();

    // a write that sets Lock in the cycles around the start of a ring reset, with Lock already set: the
    // reset wins, and the first write after it is taken as in an unlocked node
    for (int offset = -2; offset <= 2; offset++) begin
      set_lock("before a ring reset");
      lock_at_ring_reset(offset);
      id = ring_next_id;
      ring_write_read(8'd2, {8'd4, 8'd16}, value);
      check_first_access(id, "a geometry write");
      read_lock(1'b0, $sformatf("after a ring reset that met a write of Lock %0d cycles from its start", offset));
    end

    set_config(1'b1, 16, 4);
    push_frame(image_scene(128, 32, 2));
    finish_run(8);
  endtask

  task automatic run_reset_both();
    logic [15:0] value;
    int base;

    start_up(16, 4);
    ring_background = 30;

    // together mid-frame, the core released first
    push_frame(image_scene(128, 32, 1));
    push_frame(image_random(128, 32));
    wait_frame_running(1);
    ring_write_read(8'd5, 16'h0ff0, value);
    set_lock("before both resets, the core released first");
    wait_frame_beats(2, 400);
    fork
      both_reset_pulse(10, 5);
      begin
        ring_read(8'd0, value);
        ring_write(8'd2, {8'd4, 8'd16});
        ring_write(8'd1, 16'h0001);
      end
      begin
        wait (rst_n == 1'b0);
        wait_cycles(2);
        push_frame(image_random(128, 32));
      end
    join
    wait_drain();
    read_scratch(16'h0000, "after both resets, the core released first");
    read_lock(1'b0, "after both resets, the core released first");

    // together, the ring released first
    base = frames_started;
    push_frame(image_random(128, 32));
    wait_frame_running(base + 1);
    ring_write_read(8'd5, 16'hf00f, value);
    set_lock("before both resets, the ring released first");
    wait_frame_beats(base + 1, 700);
    fork
      both_reset_pulse(30, 4);
      begin
        ring_read(8'd1, value);
        ring_write(8'd2, {8'd4, 8'd16});
        ring_write(8'd1, 16'h0001);
      end
      begin
        wait (rst_n == 1'b0);
        wait_cycles(2);
        push_frame(image_scene(128, 32, 2));
      end
    join
    wait_drain();
    read_scratch(16'h0000, "after both resets, the ring released first");
    read_lock(1'b0, "after both resets, the ring released first");
    push_frame(image_random(128, 32));
    finish_run(2);
  endtask

  task automatic run_reset_min();
    int width_cells;
    int height_cells;
    int next_width;
    int next_height;
    int id;
    int frames;
    int base;
    logic [15:0] scratch;
    logic [15:0] value;

    start_up(8, 2);
    width_cells = 8;
    height_cells = 2;

    // core reset in every cycle of a crossing round after a geometry write
    for (int i = 0; i < 48; i++) begin
      next_width = (width_cells == 8) ? 9 : 8;
      next_height = (width_cells == 8) ? 3 : 2;
      ready_mode = (i % 3 == 0) ? READY_RANDOM : READY_HIGH;
      ready_percent = 60;
      base = frames_started;
      push_frame(image_random(8 * width_cells, 8 * height_cells));
      wait_frame_beats(base + 1, $urandom_range(150, 16));
      scratch = 16'($urandom_range(65535, 1));
      void'(ring_post(2'd1, 8'd5, scratch));
      id = ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)});
      ring_wait_sampled(id);
      wait_cycles(i);
      core_reset_pulse(4);
      width_cells = next_width;
      height_cells = next_height;
      push_frame(image_random(8 * width_cells, 8 * height_cells));
      wait_drain();
      read_scratch(scratch, "after a minimum core reset");
    end
    ready_mode = READY_HIGH;
    frames = 1;

    // core reset alone at its minimum with Lock set, in each cycle of a round after a refused geometry write;
    // a minimum ring reset then clears Lock for the runs below
    set_config(1'b1, 16, 4);
    set_lock("before the minimum core resets");
    for (int i = 0; i < 8; i++) begin
      base = frames_started;
      push_frame(image_kept());
      wait_frame_beats(base + 1, $urandom_range(100, 16));
      id = ring_post(2'd1, 8'd2, reshaped_geometry());
      void'(ring_post(2'd1, 8'd3, 16'h0002));
      ring_wait_sampled(id);
      wait_cycles(3 * i);
      core_reset_pulse(4);
      push_frame(image_kept());
      wait_drain();
      read_lock(1'b1, "after a minimum core reset");
    end
    ring_reset_pulse(4);
    read_lock(1'b0, "after a minimum ring reset");
    set_config(1'b1, width_cells, height_cells);

    // ring reset alone, and both together, in every ring cycle of a round
    for (int both = 0; both < 2; both++)
      for (int j = 0; j < 12; j++) begin
        next_width = (width_cells == 8) ? 9 : 8;
        next_height = (width_cells == 8) ? 3 : 2;
        base = frames_started;
        push_frame(image_random(8 * width_cells, 8 * height_cells));
        wait_frame_beats(base + 1, $urandom_range(100, 16));
        void'(ring_post(2'd1, 8'd5, 16'($urandom_range(65535, 1))));
        void'(ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)}));
        id = ring_post(2'd1, 8'd1, 16'h0003);
        ring_wait_sampled(id);
        repeat (j)
          @(posedge ring_clk);
        if (both)
          both_reset_pulse(4, 4);
        else
          ring_reset_pulse(4);

        // scratch is cleared, and taken in the first ring cycle after the reset
        id = ring_next_id;
        if (j % 2 == 0) begin
          read_scratch(16'h0000, "after a minimum ring reset");
          check_first_access(id, "a read of scratch");
        end else begin
          scratch = 16'($urandom_range(65535, 1));
          ring_write_read(8'd5, scratch, value);
          check_first_access(id, "a write of scratch");
          read_scratch(scratch, "written in the first cycle after a minimum ring reset");
        end
        read_lock(1'b0, both ? "after both resets at their minimum" : "after a minimum ring reset");
        wait_drain();
        if (both)
          frames = 0;
        else
          frames++;

        // the core must follow the ring's words again, first with enable 0
        width_cells = next_width;
        height_cells = next_height;
        set_config(1'b0, width_cells, height_cells);
        push_frame(image_random(8 * width_cells, 8 * height_cells));
        wait_drain();
        set_config(1'b1, width_cells, height_cells);
        push_frame(image_random(8 * width_cells, 8 * height_cells));
        wait_drain();
        frames++;
      end
    finish_run(frames);
  endtask

  function automatic hog_frame image_any(int width, int height);
    case ($urandom_range(6, 0))
      0: return image_scene(width, height, $urandom_range(9, 0));
      1: return image_binary(width, height);
      2: return image_stripes(width, height);
      3: return image_bars(width, height, $urandom_range(1, 0), $urandom_range(9, 2));
      4: return image_ramps(width, height);
      5: return image_flat(width, height, $urandom_range(255, 0));
      default: return image_random(width, height);
    endcase
  endfunction

  task automatic run_random();
    int widths [6];
    int width_cells;
    int height_cells;
    int beats_per_line;
    int kind;
    int base;
    int truncate;
    int early_line;
    int late_line;

    widths = '{8, 9, 16, 17, 24, 32};
    start_up(8, 2);
    width_cells = 8;
    height_cells = 2;
    ring_background = 20;
    for (int f = 0; f < 40; f++) begin
      case ($urandom_range(3, 0))
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = $urandom_range(95, 40);
        end
        1: begin
          ready_mode = READY_BURSTS;
          burst_max = $urandom_range(200, 20);
        end
        default: ready_mode = READY_HIGH;
      endcase

      // one frame in ten each: stray beats before it, abandoned, early tlast, late tlast
      kind = $urandom_range(9, 0);
      beats_per_line = 2 * width_cells;
      truncate = -1;
      early_line = -1;
      late_line = -1;
      if (kind == 0)
        push_stray($urandom_range(20, 1));
      if (kind == 1)
        truncate = $urandom_range(8 * height_cells - 2, 1) * beats_per_line + $urandom_range(beats_per_line - 4, 4);
      if (kind == 2)
        early_line = $urandom_range(8 * height_cells - 1, 0);
      if (kind == 3)
        late_line = $urandom_range(8 * height_cells - 1, 0);
      base = frames_started;
      push_frame(image_any(8 * width_cells, 8 * height_cells), $urandom_range(1, 0) ? 0 : $urandom_range(5, 1),
                 $urandom_range(3, 0) == 0 ? 5 : 0, truncate, early_line, late_line);
      wait_frame_running(base + 1);

      // a new geometry for the next frame, once this one has started and will run long enough
      if (kind != 1 && $urandom_range(1, 0)) begin
        width_cells = widths[$urandom_range(5, 0)];
        height_cells = $urandom_range(6, 2);
        ring_write(8'd2, {8'(height_cells), 8'(width_cells)});
      end
    end

    // a truncated last frame would leave the input busy
    push_frame(image_random(8 * width_cells, 8 * height_cells));
    wait_drain(60000);
    ready_mode = READY_HIGH;
    finish_run(FRAMES_FROM_MODEL);
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    crossing_round = (period_ns < 6.0 * RING_PERIOD) ? int'(6.0 * RING_PERIOD / period_ns) : 1;
    $display("test %s, clk period %0.2f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "widths": run_widths();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "geometry": run_geometry();
      "orientation": run_orientation();
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "reset_min": run_reset_min();
      "random": run_random();
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
  end

endmodule
