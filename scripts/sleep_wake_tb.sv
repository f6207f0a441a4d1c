`timescale 1ns / 1ps

module sleep_wake_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import cangw_model_frame::*;
  import cangw_model::*;
  import cangw_tb_pkg::*;

  localparam longint ClkHalf = 3750;
  localparam longint RingHalf = 10000;
  localparam int FirstChannel = 2;
  localparam int LastChannel = 5;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;
  wire  [15:0] can_rx;
  wire  [15:0] can_tx;
  wire  [63:0] host_in_data;
  wire         host_in_first;
  wire         host_in_last;
  wire         host_in_valid;
  wire         host_in_ready;
  wire  [63:0] host_out_data;
  wire         host_out_first;
  wire         host_out_last;
  wire         host_out_valid;
  wire         host_out_ready;
  wire         pwr_sw_en;
  logic        pwr_good = 0;
  wire         wake_irq;
  wire  [7:0]  ring_in;
  wire         ring_in_frame;
  wire  [7:0]  ring_out;
  wire         ring_out_frame;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic        scan_aon_in = 0;
  wire         scan_aon_out;

  cangw dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .can_rx         (can_rx),
    .can_tx         (can_tx),
    .host_in_data   (host_in_data),
    .host_in_first  (host_in_first),
    .host_in_last   (host_in_last),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_first (host_out_first),
    .host_out_last  (host_out_last),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .pwr_sw_en      (pwr_sw_en),
    .pwr_good       (pwr_good),
    .wake_irq       (wake_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_aon_in    (scan_aon_in),
    .scan_aon_out   (scan_aon_out)
  );

  // written for each netlist: the switched state and the always-on outputs
  sleep_wake_domains u_domains ();

  // buses: wired AND of the block and one outside node per channel
  wire [15:0] node_tx;
  wire [15:0] bus;

  assign bus = node_tx & can_tx;
  assign can_rx = bus;

  for (genvar c = 0; c < 16; c++) begin : lane
    can_line wires (
      .rx (bus[c])
    );

    assign node_tx[c] = wires.tx;

    initial begin
      can_node outside;
      outside = node(c);
      outside.attach(wires);
      fork
        outside.run();
      join_none
    end
  end

  host_source u_source (
    .clk   (clk),
    .data  (host_in_data),
    .first (host_in_first),
    .last  (host_in_last),
    .valid (host_in_valid),
    .ready (host_in_ready)
  );

  host_sink u_sink (
    .clk   (clk),
    .rst_n (core_rst_n),
    .data  (host_out_data),
    .first (host_out_first),
    .last  (host_out_last),
    .valid (host_out_valid),
    .ready (host_out_ready)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame)
  );

  // clocks at their functional periods; ring_clk is offset so that no edges meet
  initial
    forever #(ClkHalf) clk = !clk;

  initial begin
    #3300;
    forever begin
      ring_clk = !ring_clk;
      #(RingHalf);
    end
  end

  // verdict
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("%t FAIL %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic void step(string text);
    $display("%t step %s", $realtime, text);
  endfunction

  // load switch: pwr_good follows pwr_sw_en, 1 us to rise and 2 us to fall
  localparam longint RiseDelay = 1_000_000;
  localparam longint FallDelay = 2_000_000;
  longint switch_on_ps = -1;

  always @(pwr_sw_en) begin
    automatic logic target = pwr_sw_en;
    if (target === 1'b1)
      switch_on_ps = $time;
    if (target === 1'b1 || target === 1'b0) begin
      #(target ? RiseDelay : FallDelay);
      if (pwr_sw_en === target)
        pwr_good = target;
    end
  end

  // switched state unknown while its supply is off, until the switched reset after power-up;
  // the generated cell wrappers read this flag
  logic   switched_off = 0;
  int     power_cycles = 0;
  longint power_lost_ps = -1;
  longint power_back_ps = -1;

  always @(negedge pwr_good) begin
    switched_off = 1;
    power_lost_ps = $time;
  end

  always @(posedge pwr_good)
    if (switched_off) begin
      switched_off = 0;
      power_cycles++;
      power_back_ps = $time;
    end

  // Checked at every edge of clk and ring_clk once both resets have been applied: every
  // output port (can_tx, host_in_ready, host_out_data, host_out_first, host_out_last,
  // host_out_valid, pwr_sw_en, wake_irq, ring_out, ring_out_frame, scan_out, scan_aon_out)
  // and every net that a cell of u_aon drives into the switched domain, as the generated
  // list finds them: isolation, switched reset, stop and quiesce, the ring access request,
  // write, address and data, the copies of can_rx[1:0], test_mode and scan_en, and the
  // clamp outputs toward the port buffers.
  wire [15:0] port_can_tx = can_tx;
  wire [63:0] port_host_out_data = host_out_data;
  wire [7:0]  port_ring_out = ring_out;
  wire [7:0]  port_scan_out = scan_out;
  wire [7:0]  port_controls = {host_in_ready, host_out_first, host_out_last, host_out_valid, pwr_sw_en, wake_irq,
                               ring_out_frame, scan_aon_out};
  bit         judging = 0;
  int         unknown_edges = 0;
  longint     edges_checked = 0;

  function automatic string unknown_ports();
    string text;
    text = "";
    if ($isunknown(can_tx))
      text = {text, $sformatf(" can_tx=%b", can_tx)};
    if ($isunknown(host_in_ready))
      text = {text, " host_in_ready"};
    if ($isunknown(host_out_data))
      text = {text, " host_out_data"};
    if ($isunknown(host_out_first))
      text = {text, " host_out_first"};
    if ($isunknown(host_out_last))
      text = {text, " host_out_last"};
    if ($isunknown(host_out_valid))
      text = {text, " host_out_valid"};
    if ($isunknown(pwr_sw_en))
      text = {text, " pwr_sw_en"};
    if ($isunknown(wake_irq))
      text = {text, " wake_irq"};
    if ($isunknown(ring_out))
      text = {text, " ring_out"};
    if ($isunknown(ring_out_frame))
      text = {text, " ring_out_frame"};
    if ($isunknown(scan_out))
      text = {text, " scan_out"};
    if ($isunknown(scan_aon_out))
      text = {text, " scan_aon_out"};
    return text;
  endfunction

  function automatic string unknown_always_on();
    string text;
    int listed;
    text = "";
    listed = 0;
    for (int i = 0; i < u_domains.AlwaysOnOutputs; i++)
      if ($isunknown(u_domains.outputs[i])) begin
        if (listed < 4)
          text = {text, " ", u_domains.names[i]};
        listed++;
      end
    if (listed > 4)
      text = {text, $sformatf(" and %0d more", listed - 4)};
    return text;
  endfunction

  always @(clk or ring_clk)
    if (judging) begin
      edges_checked++;
      if ($isunknown({port_can_tx, port_host_out_data, port_ring_out, port_scan_out, port_controls}) ||
          $isunknown(u_domains.outputs)) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          fail($sformatf("unknown at a %s edge (%s): ports%s; always-on outputs%s",
                         clk_edge_now() ? "clk" : "ring_clk", switched_off ? "supply off" : "supply on",
                         unknown_ports(), unknown_always_on()));
      end
    end

  longint last_clk_edge_ps = -1;

  always @(clk)
    last_clk_edge_ps = $time;

  function automatic bit clk_edge_now();
    return last_clk_edge_ps == $time;
  endfunction

  // reference model and scoreboard
  cangw_ref  model;
  scoreboard board;

  initial begin
    model = new();
    board = new(model);
  end

  // register ring
  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [7:0] status, output bit [31:0] read_data);
    while (u_ring.requests != u_ring.answered)
      @(posedge ring_clk);
    u_ring.request_write = write;
    u_ring.request_address = address;
    u_ring.request_data = data;
    u_ring.requests++;
    wait (u_ring.answered == u_ring.requests);
    status = u_ring.answer_status;
    read_data = u_ring.answer_data;
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] data);
    bit [7:0] status;
    bit [31:0] read_data;
    ring_access(1, address, data, status, read_data);
    check(status == ST_DONE, $sformatf("ring write %h = %h ended with status %0d", address, data, status));
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] data);
    bit [7:0] status;
    ring_access(0, address, 0, status, data);
    check(status == ST_DONE, $sformatf("ring read %h ended with status %0d", address, status));
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    ring_read(address, data);
    check(data == value, $sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_state(input int state, input int limit_us, input string what);
    bit [7:0] status;
    bit [31:0] word;
    longint start;
    start = $time;
    forever begin
      ring_access(0, SEQ_STATUS, 0, status, word);
      if (status == ST_DONE && int'(word[3:0]) == state && (state != ON || word[4]))
        return;
      if ($time - start > longint'(limit_us) * 1_000_000) begin
        fail($sformatf("%s: sequencer in %0d, not %0d, after %0d us", what, word[3:0], state, limit_us));
        return;
      end
      repeat (10)
        @(posedge ring_clk);
    end
  endtask

  task automatic wait_us(input int n);
    #(longint'(n) * 1_000_000);
  endtask

  // configuration: 4 Mbit/s nominal (profile 3) and 8 Mbit/s data (profile 1)
  task automatic set_profiles();
    ring_write(prof_presc(1), 32'h3201);
    ring_write(prof_seg(1), 32'h01_02_07);
    ring_write(prof_presc(3), 32'h3201);
    ring_write(prof_seg(3), 32'h04_0A_09);
  endtask

  task automatic channel_on(input int c);
    can_node n;
    ring_write(ch_ctrl(c), 32'h1 | (32'd3 << 2) | (32'd1 << 4) | (32'd1 << 6) | (32'd8 << 8));
    model.enabled[c] = 1;
    n = node(c);
    n.nominal_tq_fs = 12_500_000;
    n.nominal_tseg1 = 9;
    n.nominal_tseg2 = 10;
    n.nominal_sjw = 4;
    n.data_tq_fs = 12_500_000;
    n.data_tseg1 = 7;
    n.data_tseg2 = 2;
    n.data_sjw = 2;
    n.enabled = 1;
  endtask

  task automatic table_write(input bit route, input int index, input bit [63:0] word);
    ring_write(TBL_LO, word[31:0]);
    ring_write(TBL_HI, word[63:32]);
    ring_write(TBL_CMD, 32'(index) | (32'(route) << 8) | (32'h1 << 9));
    if (route)
      model.set_route(index, word);
    else
      model.set_filter(index, word);
  endtask

  function automatic bit [16:0] channels(int a, int b = -1);
    bit [16:0] mask;
    mask = 0;
    mask[a] = 1;
    if (b >= 0)
      mask[b] = 1;
    return mask;
  endfunction

  function automatic int next_channel(int c, int step);
    return FirstChannel + (c - FirstChannel + step) % (LastChannel - FirstChannel + 1);
  endfunction

  // standard frames go one channel on (the first also to the host), extended frames two
  // channels on with a new identifier, host frames through the filter to two channels
  task automatic load_tables();
    for (int c = FirstChannel; c <= LastChannel; c++) begin
      table_write(0, c, filter_entry(c, 0, 0, 0));
      table_write(1, c, route_entry(channels(next_channel(c, 1), c == FirstChannel ? HOST : -1), 0, 0, 0));
      table_write(0, 16 + c, filter_entry(c, 1, 0, 0));
      table_write(1, 16 + c, route_entry(channels(next_channel(c, 2)), 1, 0, base_id(11'h100 + 11'(c))));
    end
    table_write(0, 40, filter_entry(HOST, 0, 0, 0));
    table_write(1, 40, route_entry(channels(FirstChannel + 1, LastChannel), 0, 0, 0));
  endtask

  task automatic configure_switched();
    bit [31:0] data;
    set_profiles();
    for (int c = FirstChannel; c <= LastChannel; c++)
      channel_on(c);
    load_tables();
    ring_read(FREE_SLOTS, data);
    check(data[8:0] == 9'(SLOTS), $sformatf("%0d free slots after configuration, expected %0d", data[8:0], SLOTS));
    wait_us(4);
  endtask

  // traffic
  function automatic can_frame make_frame(bit ide, bit [28:0] id, bit fdf, bit [3:0] dlc);
    can_frame frame;
    frame = new();
    frame.ide = ide;
    frame.id = ide ? id : {id[28:18], 18'b0};
    frame.fdf = fdf;
    frame.brs = fdf;
    frame.dlc = dlc;
    for (int i = 0; i < 64; i++)
      frame.data[i] = 8'($urandom);
    return frame;
  endfunction

  task automatic host_send(input can_frame frame, input bit [16:0] dest, input bit direct);
    int number;
    number = u_source.queue_frame(frame, dest, direct);
    host_log.queued_frame[number] = frame;
    host_log.queued_dest[number] = dest;
    host_log.queued_direct[number] = direct;
  endtask

  function automatic bit nodes_idle();
    for (int c = 0; c < 16; c++)
      if (node(c).enabled && !node(c).idle())
        return 0;
    return 1;
  endfunction

  task automatic drain(input int limit_us, input string what);
    longint start;
    start = $time;
    forever begin
      board.score();
      if (nodes_idle() && u_source.idle() && !u_sink.in_frame &&
          model.outstanding() == model.optional_outstanding())
        break;
      if ($time - start > longint'(limit_us) * 1_000_000) begin
        fail($sformatf("%s: traffic did not drain in %0d us", what, limit_us));
        model.report_outstanding();
        break;
      end
      wait_us(2);
    end
    wait_us(5);
    board.score();
  endtask

  int frames_sent = 0;

  task automatic traffic(input string what);
    int start_failures;
    start_failures = model.failures;
    for (int round = 0; round < 2; round++) begin
      for (int c = FirstChannel; c <= LastChannel; c++) begin
        node(c).send(make_frame(1'($urandom_range(1, 0)), 29'($urandom), 1'($urandom_range(1, 0)),
                                4'($urandom_range(8, 0))));
        frames_sent++;
      end
      host_send(make_frame(0, 29'($urandom), 1, 4'($urandom_range(8, 0))), 0, 0);
      host_send(make_frame(1, 29'($urandom), 0, 4'($urandom_range(8, 0))), channels(LastChannel - 1), 1);
      frames_sent += 2;
    end
    drain(600, what);
    check(model.failures == start_failures, $sformatf("%s: %0d mismatches against the model", what,
                                                      model.failures - start_failures));
  endtask

  task automatic expect_counters(input string what);
    bit [31:0] value;
    board.score();
    for (int a = 16'h1002; a <= 16'h100A; a++) begin
      ring_read(16'(a), value);
      check(value[15:0] == model.counter[a], $sformatf("%s: counter %h is %0d, expected %0d", what, a,
                                                       value[15:0], model.counter[a]));
    end
  endtask

  // a classic frame on a wake channel at the wake detector's bit length (13 ring_clk cycles)
  longint wake_frame_start_ps;
  longint wake_frame_end_ps;

  task automatic wake_frame(input int c, input bit [28:0] id);
    can_frame frame;
    can_node n;
    n = node(c);
    n.nominal_tq_fs = 13_000_000;
    n.nominal_tseg1 = 14;
    n.nominal_tseg2 = 5;
    n.nominal_sjw = 4;
    n.ack_enable = 0;
    n.attempt_limit = 1;
    n.enabled = 1;
    wait_us(5);
    frame = make_frame(1, id, 0, 4'd2);
    wake_frame_start_ps = $time;
    n.send(frame);
    while (!n.idle())
      wait_us(1);
    wake_frame_end_ps = $time;
    n.enabled = 0;
    n.ack_enable = 1;
    n.attempt_limit = 0;
  endtask

  // sleep entry cuts a frame in reception and one queued for transmit; what the nodes
  // logged up to then is scored, and the model forgets the switched domain
  task automatic enter_sleep();
    can_frame long_frame;
    can_frame queued_frame;
    can_node destination;
    int errors_before;
    longint asleep_ps;
    bit [31:0] data;
    bit cut;

    long_frame = make_frame(1, 29'h0123_4567, 1, 4'd15);
    errors_before = node(FirstChannel).errors_seen;
    node(FirstChannel).send(long_frame);
    while (!node(FirstChannel).in_frame)
      @(posedge clk);
    wait_us(4);
    queued_frame = make_frame(0, 29'h1555_0000, 1, 4'd15);
    host_send(queued_frame, channels(LastChannel), 1);
    while (!u_source.idle())
      @(posedge clk);
    ring_write(SEQ_CMD, 1);
    wait_state(SLEEP, 400, "sleep entry");
    asleep_ps = $time;

    // The frame is cut when it is still on the bus once the outputs are
    // isolated; its node either saw the missing acknowledge or is still sending.
    cut = node(FirstChannel).in_frame || node(FirstChannel).errors_seen > errors_before;
    check(pwr_sw_en === 1'b0, "pwr_sw_en high in SLEEP");
    check(can_tx === 16'hFFFF && host_in_ready === 1'b0 && host_out_valid === 1'b0,
          "outputs not clamped in SLEEP");
    ring_read(SEQ_STATUS, data);
    check(!data[6], "sleep entry: quiesce timed out");

    // the frame in reception was cut by the isolation, as was the transmission
    for (int c = FirstChannel; c <= LastChannel; c++) begin
      can_node n;
      n = node(c);
      n.tx_queue.delete();
      n.enabled = 0;
    end
    while (!nodes_quiet())
      wait_us(1);
    check(cut, "sleep entry: the frame in reception was not cut, so the sleep came too late for the test");
    destination = node(LastChannel);
    foreach (destination.received[i])
      check(!destination.received[i].frame.same_on_bus(queued_frame),
            "sleep entry: the frame queued for transmit left before the isolation");
    board.score(0, asleep_ps);
    model.reset_switched();
    board.blind_until_ps = $time;
    u_source.abandon_frame();
    if (u_sink.in_frame)
      u_sink.frame_cut = 1;
  endtask

  function automatic bit nodes_quiet();
    for (int c = 0; c < 16; c++)
      if (node(c).in_frame)
        return 0;
    return 1;
  endfunction

  // selective wake: a frame outside the filter, then a matching one
  task automatic sleep_and_wake(input int wake_channel);
    bit [31:0] data;
    longint off_wait;

    step("wait for the supply to fall");
    off_wait = $time;
    while (pwr_good !== 1'b0 && $time - off_wait < 50_000_000)
      wait_us(1);
    check(pwr_good === 1'b0 && switched_off, "the supply never fell in SLEEP");

    step($sformatf("frame outside the wake filter on channel %0d", wake_channel));
    switch_on_ps = -1;
    wake_frame(wake_channel, 29'h0ABC_E000);
    wait_us(10);
    ring_read(SEQ_STATUS, data);
    check(int'(data[3:0]) == SLEEP && switch_on_ps < 0,
          $sformatf("woken by a frame outside the wake filter: sequencer in %0d", data[3:0]));
    expect_register(WAKE_STATUS, 0, "after the frame outside the wake filter");

    step($sformatf("wake frame on channel %0d", wake_channel));
    wake_frame(wake_channel, 29'h0ABC_D456);
    wait_us(10);
    check(switch_on_ps >= wake_frame_start_ps, $sformatf("wake missed: pwr_sw_en %s after the wake frame",
                                                         switch_on_ps < 0 ? "never rose" : "rose before"));
    if (switch_on_ps >= 0)
      $display("%t wake: pwr_sw_en rose %0d ns after the wake frame started, %0d ns before its node gave up",
               $realtime, (switch_on_ps - wake_frame_start_ps) / 1000, (wake_frame_end_ps - switch_on_ps) / 1000);

    step("power-up");
    wait_state(ON, 400, "power-up after the wake");
    check(power_back_ps > switch_on_ps, "pwr_good rose before pwr_sw_en");
    ring_read(WAKE_STATUS, data);
    check(data[2:0] == 3'(2 << wake_channel), $sformatf("WAKE_STATUS %h after a wake on channel %0d", data,
                                                        wake_channel));
    check(wake_irq === 1'b1, "wake_irq low after a wake match");
    ring_write(WAKE_STATUS, 32'h7);
    expect_register(WAKE_ID, (32'h1 << 29) | 32'h0ABC_D000, "wake identifier after sleep");
  endtask

  // watchdog
  initial begin
    #(64'd3_000_000_000);
    fail("watchdog: 3000 us of simulated time");
    finish_run();
  end

  function automatic void finish_run();
    board.score(1);
    if (model.failures > 0)
      fail($sformatf("%0d model mismatches", model.failures));
    if (u_sink.errors > 0)
      fail($sformatf("%0d host_out protocol faults", u_sink.errors));
    if (u_ring.bad_packets > 0)
      fail($sformatf("%0d bad ring packets", u_ring.bad_packets));
    $display("sleep-wake: %0d edges checked, %0d with an unknown output; %0d switched flops and latches and %0d macros forced unknown from %0d to %0d ns; %0d always-on outputs",
             edges_checked, unknown_edges, u_domains.SwitchedFlops, u_domains.SwitchedMacros,
             power_lost_ps / 1000, power_back_ps / 1000, u_domains.AlwaysOnOutputs);
    $display("sleep-wake: %0d frames, %0d failures", frames_sent, failures);
    if (failures == 0) begin
      $display("sleep-wake: PASS");
      $finish;
    end
    $display("sleep-wake: FAIL");
    $fatal(1, "sleep and wake run failed");
  endfunction

  initial begin
    int wake_channel;
    wake_channel = 0;
    void'($value$plusargs("wake_channel=%d", wake_channel));
    void'($urandom(wake_channel + 1));
    $display("sleep and wake on channel %0d", wake_channel);

    step("both resets");
    u_sink.cut_allowed = 1;
    repeat (4)
      @(posedge ring_clk);
    #2000;
    ring_rst_n = 1;
    repeat (5)
      @(posedge clk);
    core_rst_n = 1;
    judging = 1;
    u_ring.check_unknown = 1;
    u_sink.check_unknown = 1;
    wait_state(ON, 200, "power-up after reset");
    u_sink.cut_allowed = 0;

    step("wake filter and tables");
    ring_write(WAKE_CTRL, 32'h3 | (32'd13 << 2) | (32'd10 << 12));
    ring_write(WAKE_ID, (32'h1 << 29) | 32'h0ABC_D000);
    ring_write(WAKE_MASK, 32'h1FFF_F000);
    configure_switched();

    step("traffic before sleep");
    traffic("before sleep");
    expect_counters("before sleep");

    step("sleep entry");
    enter_sleep();
    sleep_and_wake(wake_channel);

    step("tables reloaded");
    configure_switched();

    step("traffic after power-up");
    traffic("after power-up");
    expect_counters("after power-up");
    check(power_cycles == 1, $sformatf("%0d power cycles, expected 1", power_cycles));
    finish_run();
  end

endmodule
