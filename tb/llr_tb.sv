`timescale 1ns/1ps

module llr_tb;

  import llr_tb_pkg::*;

  logic                clk_link = 0;
  logic                tick = 0;
  logic                div_sync = 0;
  logic                rst_link_n = 0;
  logic                rst_fab_n = 0;
  logic                rst_cfg_n = 0;
  logic                scan_clk = 0;
  logic                scan_en = 0;
  logic                scan_mode = 0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  logic [511:0]        mac_tx_tdata;
  logic [47:0]         mac_tx_tuser;
  logic                mac_tx_tlast;
  logic                mac_tx_tvalid;
  logic                mac_tx_tready;
  logic [511:0]        mac_rx_tdata;
  logic [47:0]         mac_rx_tuser;
  logic                mac_rx_tlast;
  logic                mac_rx_tvalid;
  logic                mac_rx_tready;
  logic [63:0]         os_tx_data;
  logic                os_tx_valid;
  logic                os_tx_ready;
  logic [63:0]         os_rx_data;
  logic                os_rx_valid;

  logic [1023:0]       fab_tx_data;
  logic [2:0]          fab_tx_vc;
  logic                fab_tx_valid;
  logic [NUM_VC-1:0]   fab_tx_ready;
  logic [NUM_VC-1:0]   fab_tx_pending;
  logic [1023:0]       fab_rx_data;
  logic [2:0]          fab_rx_vc;
  logic                fab_rx_valid;
  logic [NUM_VC-1:0]   fab_rx_ready;

  logic [11:0]         cfg_awaddr = '0;
  logic                cfg_awvalid = 0;
  logic                cfg_awready;
  logic [31:0]         cfg_wdata = '0;
  logic [3:0]          cfg_wstrb = '0;
  logic                cfg_wvalid = 0;
  logic                cfg_wready;
  logic [1:0]          cfg_bresp;
  logic                cfg_bvalid;
  logic                cfg_bready = 0;
  logic [11:0]         cfg_araddr = '0;
  logic                cfg_arvalid = 0;
  logic                cfg_arready;
  logic [31:0]         cfg_rdata;
  logic [1:0]          cfg_rresp;
  logic                cfg_rvalid;
  logic                cfg_rready = 0;

  // the sign-off bench runs the design as built, and only the four-VC build sets the parameter
`ifdef BENCH_NUM_VC
  llr #(.NUM_VC(NUM_VC)) dut (
`else
  llr dut (
`endif
    .clk_link       (clk_link),
    .div_sync       (div_sync),
    .rst_link_n     (rst_link_n),
    .rst_fab_n      (rst_fab_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tuser   (mac_tx_tuser),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tuser   (mac_rx_tuser),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .os_tx_data     (os_tx_data),
    .os_tx_valid    (os_tx_valid),
    .os_tx_ready    (os_tx_ready),
    .os_rx_data     (os_rx_data),
    .os_rx_valid    (os_rx_valid),
    .fab_tx_data    (fab_tx_data),
    .fab_tx_vc      (fab_tx_vc),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_ready   (fab_tx_ready),
    .fab_tx_pending (fab_tx_pending),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_vc      (fab_rx_vc),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_ready   (fab_rx_ready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready)
  );

  llr_partner partner (
    .clk           (clk_link),
    .tick          (tick),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tuser  (mac_tx_tuser),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .os_tx_data    (os_tx_data),
    .os_tx_valid   (os_tx_valid),
    .os_tx_ready   (os_tx_ready),
    .os_rx_data    (os_rx_data),
    .os_rx_valid   (os_rx_valid)
  );

  llr_router router (
    .clk            (clk_link),
    .tick           (tick),
    .fab_tx_data    (fab_tx_data),
    .fab_tx_vc      (fab_tx_vc),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_ready   (fab_tx_ready),
    .fab_tx_pending (fab_tx_pending),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_vc      (fab_rx_vc),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_ready   (fab_rx_ready)
  );

  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 0.941176;
  real     half_period = 0.0;
  longint  watchdog_edges = 40000;
  longint  watchdog_from = 0;
  int      div_sync_period = 64;

  // clock, with a sample point just before each rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    #(half_period);
    forever begin
      clk_link = 1;
      now_edge = now_edge + 1;
      #(half_period);
      clk_link = 0;
      #(half_period - 0.020);
      tick = 1;
      #(0.010);
      tick = 0;
      #(0.010);
    end
  end

  // scan clock, 100 MHz, stopped low
  bit      scan_clock_on = 0;
  realtime scan_rise_time = -1.0e9;

  initial begin
    forever begin
      wait (scan_clock_on);
      #5.0;
      if (scan_clock_on) begin
        scan_clk = 1;
        scan_rise_time = $realtime;
        #5.0;
        scan_clk = 0;
      end
    end
  end

  // div_sync is pulsed only at edges where all three clocks rise
  longint first_sync_edge = 4;
  always @(negedge clk_link) begin
    if (now_edge + 1 == first_sync_edge) begin
      div_sync = 1;
      sync_edge = first_sync_edge;
    end else if (sync_edge >= 0 && div_sync_period > 0 && now_edge + 1 > sync_edge &&
                 ((now_edge + 1 - sync_edge) % div_sync_period) == 0) begin
      div_sync = 1;
    end else begin
      div_sync = 0;
    end
  end

  initial begin
    wait (now_edge >= 1);
    forever begin
      @(posedge tick);
      if (now_edge >= watchdog_from + watchdog_edges) begin
        $display("ERROR: watchdog expired at edge %0d in test %s", now_edge, test_name);
        $display("BENCH FAIL");
        $finish;
      end
      if (error_count >= error_limit) begin
        $display("ERROR: too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // port checks while a reset is asserted

  longint link_reset_from = -1;
  longint link_reset_to = -1;
  longint fab_reset_from = -1;
  longint fab_reset_to = -1;
  longint cfg_reset_from = -1;
  longint cfg_reset_to = -1;

  function automatic bit inside_window(longint edge_number, longint from_edge, int slack, longint to_edge);
    return from_edge >= 0 && edge_number >= from_edge + slack && (to_edge < 0 || edge_number <= to_edge);
  endfunction

  // last edge at which the logic behind a port is still in reset: the second synchronizer stage
  // releases one edge of its clock after the first stage samples the release
  function automatic longint held_until(longint release_edge, int divide);
    longint first;
    if (release_edge < 0) begin
      return -1;
    end
    first = release_edge;
    while ((divide == 2 && !is_fab_edge(first)) || (divide == 4 && !is_cfg_edge(first))) begin
      first++;
    end
    return first + divide;
  endfunction

  always @(posedge tick) begin
    longint edge_number;
    edge_number = now_edge + 1;
    if (inside_window(edge_number, link_reset_from, 6, held_until(link_reset_to, 1))) begin
      if (mac_tx_tvalid || os_tx_valid || mac_rx_tready) begin
        bench_error("link reset: mac_tx_tvalid, os_tx_valid or mac_rx_tready high");
      end
    end
    if (is_fab_edge(edge_number) && (inside_window(edge_number, link_reset_from, 7, held_until(link_reset_to, 2)) ||
                                     inside_window(edge_number, fab_reset_from, 7, held_until(fab_reset_to, 2)))) begin
      if (fab_tx_ready != '0 || fab_rx_valid) begin
        bench_error("link or fabric reset: fab_tx_ready or fab_rx_valid high");
      end
    end
    if (is_cfg_edge(edge_number) && inside_window(edge_number, cfg_reset_from, 13, held_until(cfg_reset_to, 4))) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        bench_error("config reset: AXI4-Lite ready or valid high");
      end
    end
  end

  // with scan_clk at the root every output comes from a register on a clock made from scan_clk, so it may
  // change only just after a rising edge of scan_clk, never on clk_link alone
  bit            scan_watch = 0;
  logic [2047:0] scan_outputs = '0;
  realtime       scan_tick_time = 0.0;

  function automatic logic [2047:0] output_state();
    return 2048'({mac_tx_tdata, mac_tx_tuser, mac_tx_tlast, mac_tx_tvalid, mac_rx_tready, os_tx_data, os_tx_valid,
                  fab_tx_ready, fab_rx_data, fab_rx_vc, fab_rx_valid, cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid,
                  cfg_arready, cfg_rdata, cfg_rresp, cfg_rvalid, scan_out});
  endfunction

  always @(posedge tick) begin
    logic [2047:0] state;
    state = output_state();
    if (scan_watch && state != scan_outputs && scan_rise_time < scan_tick_time - 0.05) begin
      bench_error("scan clock: an output changed on clk_link with no scan_clk edge since the last cycle");
    end
    scan_outputs = state;
    scan_tick_time = $realtime;
  end

  // the MAC sees an AXI4-Stream: a beat offered stays until taken, and receive is always ready out of reset
  logic         stream_offered = 0;
  logic [511:0] stream_data = '0;
  logic [48:0]  stream_user = '0;
  bit           stream_checks = 0;
  logic         set_offered = 0;
  logic [63:0]  set_data = '0;

  always @(posedge tick) begin
    longint edge_number;
    edge_number = now_edge + 1;
    if (stream_checks && !inside_window(edge_number, link_reset_from, 0, link_reset_to < 0 ? -1 : link_reset_to + 6)) begin
      if (stream_offered && (!mac_tx_tvalid || mac_tx_tdata != stream_data || {mac_tx_tlast, mac_tx_tuser} != stream_user)) begin
        bench_error("mac_tx: a beat offered with tready low was changed or withdrawn");
      end
      if (!mac_rx_tready) begin
        bench_error($sformatf("mac_rx_tready low outside a link reset (fabric reset %0d..%0d, config reset %0d..%0d)",
                              fab_reset_from, fab_reset_to, cfg_reset_from, cfg_reset_to));
      end
    end
    if (stream_checks && !inside_window(edge_number, link_reset_from, 0, link_reset_to < 0 ? -1 : link_reset_to + 6) &&
        set_offered && (!os_tx_valid || os_tx_data != set_data)) begin
      bench_error("os_tx: an ordered set offered with os_tx_ready low was changed or withdrawn");
    end
    set_offered = os_tx_valid && !os_tx_ready;
    set_data = os_tx_data;
    stream_offered = mac_tx_tvalid && !mac_tx_tready;
    stream_data = mac_tx_tdata;
    stream_user = {mac_tx_tlast, mac_tx_tuser};
  end

  // receiver model of the block, for the expected statistics

  bit          mirror_on = 0;
  logic [11:0] mirror_expected = '0;
  bit          mirror_waiting = 0;
  int          mirror_beats = 0;
  logic [511:0] mirror_first = '0;
  logic [47:0] mirror_user = '0;
  logic [511:0] mirror_second = '0;
  logic [47:0] mirror_second_user = '0;
  int          mirror_crc_errors = 0;
  int          mirror_sequence_errors = 0;
  int          mirror_accepted [NUM_VC];
  int          mirror_duplicates = 0;
  logic [11:0] mirror_naks [$];

  initial begin
    for (int v = 0; v < NUM_VC; v++) begin
      mirror_accepted[v] = 0;
    end
  end

  function automatic void mirror_reset();
    mirror_expected = '0;
    mirror_waiting = 0;
    mirror_beats = 0;
    mirror_crc_errors = 0;
    mirror_sequence_errors = 0;
    mirror_duplicates = 0;
    mirror_naks.delete();
    for (int v = 0; v < NUM_VC; v++) begin
      mirror_accepted[v] = 0;
    end
  endfunction

  function automatic void mirror_nak();
    if (!mirror_waiting) begin
      mirror_waiting = 1;
      mirror_naks.push_back(mirror_expected);
    end
  endfunction

  function automatic void mirror_frame();
    logic [11:0] seq;
    logic [2:0] vc;
    bit bad;
    seq = mirror_user[43:32];
    vc = mirror_user[46:44];
    bad = mirror_beats != 2 || mirror_second_user[46:32] != mirror_user[46:32] ||
          mirror_second_user[31:0] != frame_crc(vc, seq, {mirror_second, mirror_first});
    if (bad) begin
      mirror_crc_errors++;
      mirror_nak();
    end else if (seq == mirror_expected) begin
      mirror_expected++;
      mirror_waiting = 0;
      mirror_accepted[vc]++;
    end else if (seq_distance(seq, mirror_expected) >= 1 && seq_distance(seq, mirror_expected) <= 2047) begin
      mirror_duplicates++;
    end else if (!mirror_waiting) begin
      mirror_sequence_errors++;
      mirror_nak();
    end
  endfunction

  always @(posedge tick) begin
    if (mirror_on && mac_rx_tvalid && mac_rx_tready) begin
      if (mirror_beats == 0) begin
        mirror_first = mac_rx_tdata;
        mirror_user = mac_rx_tuser;
      end else if (mirror_beats == 1) begin
        mirror_second = mac_rx_tdata;
        mirror_second_user = mac_rx_tuser;
      end else if (mac_rx_tlast) begin
        mirror_second_user[31:0] = mac_rx_tuser[31:0];
      end
      mirror_beats++;
      if (mac_rx_tlast) begin
        if (mirror_beats == 1) begin
          mirror_second_user = mac_rx_tuser;
        end
        mirror_frame();
        mirror_beats = 0;
      end
    end
  end

  // delivery keeps flowing on VCs that are ready
  bit     liveness_on = 0;
  int     ready_run [NUM_VC];
  initial begin
    for (int v = 0; v < NUM_VC; v++) begin
      ready_run[v] = 0;
    end
  end

  always @(posedge tick) begin
    if (liveness_on && is_fab_edge(now_edge + 1)) begin
      for (int v = 0; v < NUM_VC; v++) begin
        int queued;
        queued = mirror_accepted[v] - router.taken[v];
        if (fab_rx_ready[v] && queued > 2) begin
          ready_run[v]++;
        end else begin
          ready_run[v] = 0;
        end
        if (ready_run[v] > 40 && now_edge + 1 - router.last_take_edge[v] > 80) begin
          bench_error($sformatf("router: VC %0d ready with %0d frames queued and nothing delivered", v, queued));
          ready_run[v] = 0;
        end
      end
    end
  end

  // credit state of the block from the transfers at fab_tx and the returns at os_rx
  // A return sampled at link edge t counts from the first fabric edge after t, and the ready bits set at a
  // fabric edge count its own transfer, so fab_tx_ready is compared with the state recorded at the previous
  // fabric edge. With credit_exact the router paces its offers, so a VC with credit must be granted.
  // Every test starts the watch when its link first comes up. It stops at whatever flushes the credit state
  // (a link reset, a reinit, a partner in INIT) and at scan mode, and starts again at the next link-up if the
  // router has transferred nothing since, because the block then holds no credit.
  bit          credit_watch = 0;
  bit          credit_exact = 0;
  bit          watch_primed = 0;
  bit          watch_resumable = 0;
  int          watch_stop_admitted = 0;
  int          watch_used [NUM_VC];
  logic [6:0]  watch_last [NUM_VC];
  int          watch_granted [NUM_VC];
  int          watch_returns = 0;
  int          watch_errors = 0;
  int          watch_edges = 0;
  int          watch_full_edges = 0;

  function automatic int shared_in_use(int counts [NUM_VC]);
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (counts[v] > 1) begin
        total += counts[v] - 1;
      end
    end
    return total;
  endfunction

  function automatic int watch_shared();
    return shared_in_use(watch_granted);
  endfunction

  // the block must have received every count the partner has reported
  function automatic void watch_start();
    for (int v = 0; v < NUM_VC; v++) begin
      watch_used[v] = 0;
      watch_last[v] = partner.delivered[v];
    end
    watch_primed = 0;
    watch_resumable = 0;
    credit_watch = 1;
  endfunction

  function automatic void watch_stop(bit resumable);
    if (credit_watch) begin
      credit_watch = 0;
      watch_resumable = resumable;
      watch_stop_admitted = router.admitted_total;
    end
  endfunction

  function automatic void watch_report(string message);
    if (watch_errors < 5) begin
      bench_error(message);
    end
    watch_errors++;
  endfunction

  always @(posedge tick) begin
    longint edge_number;
    edge_number = now_edge + 1;
    if (credit_watch && (!rst_link_n || partner.mode == 0)) begin
      watch_stop(1);
    end
    if (credit_watch && scan_mode) begin
      watch_stop(0);
    end
    if (!credit_watch) begin
      watch_primed = 0;
    end else begin
      if (is_fab_edge(edge_number)) begin
        if (watch_primed) begin
          int shared;
          int shared_now;
          shared = watch_shared();
          shared_now = shared_in_use(watch_used);
          for (int v = 0; v < NUM_VC; v++) begin
            bit credit;
            credit = watch_granted[v] == 0 || shared < SHARED;
            if (fab_tx_ready[v] && !credit) begin
              watch_report($sformatf("credit watch: VC %0d granted at edge %0d with %0d in use and %0d shared", v,
                                     edge_number - 2, watch_granted[v], shared));
            end
            if (credit_exact && !fab_tx_ready[v] && credit) begin
              watch_report($sformatf("credit watch: VC %0d not granted at edge %0d with %0d in use and %0d shared", v,
                                     edge_number - 2, watch_granted[v], shared));
            end
          end

          // A transfer on a VC that still holds a frame takes a shared credit, and must find the pool below its
          // limit as counted at the previous fabric edge, which bounds the block's own count. The block's room
          // for a second shared frame is then never needed with the pool full. The summary counts the edges
          // that had the pool full and two or more shared credits returning.
          watch_edges++;
          if (shared >= SHARED && shared_now <= SHARED - 2) begin
            watch_full_edges++;
          end
          if (fab_tx_valid && int'(fab_tx_vc) < NUM_VC && fab_tx_ready[fab_tx_vc] && watch_used[fab_tx_vc] > 0 &&
              shared >= SHARED) begin
            watch_report($sformatf("credit watch: VC %0d took a shared credit at edge %0d with the pool full", fab_tx_vc,
                                   edge_number));
          end
        end
        if (fab_tx_valid && int'(fab_tx_vc) < NUM_VC && fab_tx_ready[fab_tx_vc]) begin
          watch_used[fab_tx_vc]++;
        end
        watch_granted = watch_used;
        watch_primed = 1;
      end

      // an ACK or NAK with a good CRC-8 returns credit
      if (os_rx_valid && !os_rx_data[63] && os_rx_data[7:0] == os_crc(os_rx_data)) begin
        for (int i = 0; i < 4; i++) begin
          int v;
          logic [6:0] field;
          v = 4 * int'(os_rx_data[49]) + i;
          field = os_rx_data[21 + 7*i +: 7];
          if (v < NUM_VC) begin
            watch_used[v] -= int'(7'(field - watch_last[v]));
            watch_returns += int'(7'(field - watch_last[v]));
            watch_last[v] = field;
            if (watch_used[v] < 0) begin
              watch_report($sformatf("credit watch: VC %0d returned below zero at edge %0d", v, edge_number));
              watch_used[v] = 0;
            end
          end
        end
      end
    end
  end

  // order of the frames presented at mac_tx against the retry rules
  // A NAK sampled at edge t acts from edge t + 1, so a frame loaded into the output register at edge t still
  // completes. A restart without a NAK must be a timer replay. Frames squashed before they are presented can
  // open the window unseen, so the latest allowed timer replay counts from the latest event seen at the ports.
  // An ACK that arrives between the expiry and the first replayed frame does not move the replay, so a timer
  // replay is judged against the state of any of the last nine edges.
  // A NAK replay waits until its first beat is transferred, and a NAK for the frame it started from is ignored
  // until then. The start of a timer replay is not seen at the ports, so a NAK for its first frame during its
  // wait is taken as a restart. The frames that follow are the same, but the block does not measure that NAK.
  bit          order_watch = 0;
  int          order_timeout = 1024;
  bit          order_started = 0;
  logic [11:0] order_last = '0;
  logic [11:0] order_next = '0;
  logic [11:0] order_base = '0;
  bit          order_second = 0;
  bit          order_held = 0;
  longint      order_progress_edge = -1;
  longint      order_active_edge = -1;
  bit          order_nak_pending = 0;
  logic [11:0] order_nak_seq = '0;
  longint      order_nak_edge = -1;
  bit          order_prior_pending = 0;
  logic [11:0] order_prior_seq = '0;
  longint      order_prior_edge = -1;
  bit          order_replay_waiting = 0;
  logic [11:0] order_replay_from = '0;
  bit          order_measuring = 0;
  int          order_ready_edges = 0;
  int          order_ready_most = 0;
  int          order_nak_replays = 0;
  int          order_nak_worst = 0;
  logic [11:0] order_nak_worst_seq = '0;
  int          order_timer_replays = 0;
  logic [11:0] order_timer_seq = '0;
  int          order_quiet_least = 1 << 30;
  int          order_quiet_most = 0;
  typedef struct {
    longint      edge_number;
    logic [11:0] base;
    longint      progress_edge;
    longint      active_edge;
  } order_state_t;
  order_state_t order_history [$];

  function automatic void order_start(int replay_timeout);
    order_timeout = replay_timeout;
    order_started = 0;
    order_second = 0;
    order_held = 0;
    order_nak_pending = 0;
    order_prior_pending = 0;
    order_replay_waiting = 0;
    order_measuring = 0;
    order_nak_replays = 0;
    order_nak_worst = 0;
    order_ready_most = 0;
    order_timer_replays = 0;
    order_quiet_least = 1 << 30;
    order_quiet_most = 0;
    order_base = partner.monitor_next;
    order_next = partner.monitor_next;
    order_last = partner.monitor_next - 12'd1;
    order_progress_edge = now_edge;
    order_active_edge = now_edge;
    order_history.delete();
    order_watch = 1;
  endfunction

  function automatic void order_frame(logic [11:0] seq, longint edge_number);
    int quiet;
    bit pending;
    logic [11:0] nak_seq;
    longint nak_edge;

    // a frame presented by edge t + 1 after a NAK sampled at t still follows the NAK before it
    pending = order_nak_pending;
    nak_seq = order_nak_seq;
    nak_edge = order_nak_edge;
    if (order_nak_pending && edge_number <= order_nak_edge + 1) begin
      pending = order_prior_pending;
      nak_seq = order_prior_seq;
      nak_edge = order_prior_edge;
      if (pending && edge_number > nak_edge + 1) begin
        order_prior_pending = 0;
      end
    end

    if (!order_started || seq == order_last + 12'd1) begin
      if (pending && edge_number > nak_edge + 1 && seq != nak_seq) begin
        bench_error($sformatf("mac_tx order: frame %0d presented at edge %0d after NAK %0d sampled at edge %0d", seq,
                              edge_number, nak_seq, nak_edge));
      end
    end else if (pending) begin
      if (seq != nak_seq || edge_number <= nak_edge + 1) begin
        bench_error($sformatf("mac_tx order: frame %0d follows %0d at edge %0d, NAK %0d sampled at edge %0d", seq,
                              order_last, edge_number, nak_seq, nak_edge));
      end
    end else begin
      int open;
      bit found;
      order_state_t state;
      found = 0;
      for (int i = order_history.size() - 1; i >= 0 && !found; i--) begin
        if (order_history[i].base == seq) begin
          state = order_history[i];
          found = 1;
        end
      end
      order_timer_replays++;
      order_timer_seq = seq;
      if (!found) begin
        bench_error($sformatf("mac_tx order: timer replay at edge %0d starts at %0d, oldest unacknowledged is %0d",
                              edge_number, seq, order_base));
      end else begin
        quiet = int'(edge_number - state.progress_edge);
        open = int'(edge_number - state.active_edge);
        if (open < order_quiet_least) begin
          order_quiet_least = open;
        end
        if (open > order_quiet_most) begin
          order_quiet_most = open;
        end
        // one cycle of compare and at most eight from the start to the first frame, as for a NAK
        if (quiet < order_timeout || open > order_timeout + 9) begin
          bench_error($sformatf("mac_tx order: timer replay at edge %0d, %0d cycles after the last progress and %0d after the window opened, timeout %0d",
                                edge_number, quiet, open, order_timeout));
        end
      end
      order_progress_edge = edge_number - 8;
      order_active_edge = edge_number;
    end
    if (order_nak_pending && edge_number > order_nak_edge + 1) begin
      order_nak_pending = 0;
    end
    if (!order_started || order_base == order_next) begin
      order_active_edge = edge_number;
    end
    if (!order_started || seq_distance(order_next, seq) < WINDOW) begin
      order_next = seq + 12'd1;
    end
    order_started = 1;
    order_last = seq;
  endfunction

  always @(posedge tick) begin
    longint edge_number;
    edge_number = now_edge + 1;
    if (!order_watch) begin
      order_started = 0;
    end else begin
      order_state_t state;
      state.edge_number = edge_number;
      state.base = order_base;
      state.progress_edge = order_progress_edge;
      state.active_edge = order_active_edge;
      order_history.push_back(state);
      while (order_history[0].edge_number < edge_number - 9) begin
        void'(order_history.pop_front());
      end
      if (mac_tx_tvalid && !order_second && !order_held) begin
        order_frame(mac_tx_tuser[43:32], edge_number);
      end

      // the first replayed beat, counted in link cycles and in cycles with tready high
      if (order_measuring && mac_tx_tready) begin
        order_ready_edges++;
        if (mac_tx_tvalid && !order_second && mac_tx_tuser[43:32] == order_nak_seq && !order_nak_pending) begin
          int latency;
          latency = int'(edge_number - order_nak_edge);
          order_measuring = 0;
          order_nak_replays++;
          if (order_ready_edges > order_ready_most) begin
            order_ready_most = order_ready_edges;
          end
          if (order_ready_edges > 8) begin
            bench_error($sformatf("mac_tx order: replay of NAK %0d sampled at edge %0d sent after %0d cycles with tready high",
                                  order_nak_seq, order_nak_edge, order_ready_edges));
          end
          if (latency > order_nak_worst) begin
            order_nak_worst = latency;
            order_nak_worst_seq = order_nak_seq;
          end
        end
      end
      if (order_replay_waiting && mac_tx_tvalid && mac_tx_tready && !order_second && edge_number > order_nak_edge + 1 &&
          mac_tx_tuser[43:32] == order_replay_from) begin
        order_replay_waiting = 0;
      end
      if (mac_tx_tvalid && mac_tx_tready) begin
        order_second = !order_second;
      end
      order_held = mac_tx_tvalid && !mac_tx_tready;

      // acknowledgements as the block must see them
      if (os_rx_valid && os_rx_data[7:0] == os_crc(os_rx_data) && os_rx_data[63:62] == KIND_ACK &&
          seq_distance(order_base, os_rx_data[61:50]) < seq_distance(order_base, order_next)) begin
        order_base = os_rx_data[61:50] + 12'd1;
        order_progress_edge = edge_number;
        order_active_edge = edge_number;
      end
      if (os_rx_valid && os_rx_data[7:0] == os_crc(os_rx_data) && os_rx_data[63:62] == KIND_NAK &&
          seq_distance(order_base, os_rx_data[61:50]) <= seq_distance(order_base, order_next)) begin
        order_base = os_rx_data[61:50];
        order_progress_edge = edge_number;
        order_active_edge = edge_number;
        if (!order_replay_waiting || os_rx_data[61:50] != order_replay_from) begin
          order_prior_pending = order_nak_pending;
          order_prior_seq = order_nak_seq;
          order_prior_edge = order_nak_edge;
          order_nak_pending = 1;
          order_nak_seq = os_rx_data[61:50];
          order_nak_edge = edge_number;
          order_measuring = order_nak_seq != order_next;
          order_ready_edges = 0;
          if (order_nak_seq != order_next) begin
            order_replay_waiting = 1;
            order_replay_from = order_nak_seq;
          end
        end
      end
    end
  end

  // AXI4-Lite master on the config clock

  longint read_handshake_edge = -1;

  task automatic cfg_wait_drive();
    do begin
      @(negedge clk_link);
    end while (!is_cfg_edge(now_edge));
  endtask

  task automatic cfg_wait_sample();
    do begin
      @(posedge tick);
    end while (!is_cfg_edge(now_edge + 1));
  endtask

  task automatic cfg_response_b(output logic [1:0] response);
    int delay;
    int waited;
    bit seen;
    delay = random_below(3);
    waited = 0;
    seen = 0;
    cfg_bready = (delay == 0);
    forever begin
      cfg_wait_sample();
      if (cfg_bvalid && cfg_bready) begin
        response = cfg_bresp;
        break;
      end
      if (seen && !cfg_bvalid) begin
        bench_error("config: bvalid dropped before bready");
      end
      seen = seen || cfg_bvalid;
      waited++;
      if (waited > 64) begin
        bench_error("config: no write response");
        response = 2'bxx;
        break;
      end
      cfg_wait_drive();
      if (waited >= delay) begin
        cfg_bready = 1;
      end
    end
    cfg_wait_drive();
    cfg_bready = 0;
  endtask

  task automatic cfg_response_r(output logic [31:0] data, output logic [1:0] response, input longint handshake);
    int delay;
    int waited;
    bit seen;
    delay = random_below(3);
    waited = 0;
    seen = 0;
    cfg_rready = (delay == 0);
    forever begin
      cfg_wait_sample();
      if (now_edge + 1 == handshake + 4 && cfg_rvalid) begin
        bench_error("config: rvalid in the config cycle of the AR handshake");
      end
      if (now_edge + 1 == handshake + 8 && !cfg_rvalid) begin
        bench_error("config: rvalid not high one config cycle after the AR handshake");
      end
      if (cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        response = cfg_rresp;
        break;
      end
      if (seen && !cfg_rvalid) begin
        bench_error("config: rvalid dropped before rready");
      end
      seen = seen || cfg_rvalid;
      waited++;
      if (waited > 64) begin
        bench_error("config: no read data");
        data = 'x;
        response = 2'bxx;
        break;
      end
      cfg_wait_drive();
      if (waited >= delay) begin
        cfg_rready = 1;
      end
    end
    cfg_wait_drive();
    cfg_rready = 0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response, input int order);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    cfg_wait_drive();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobes;
    cfg_awvalid = (order != 2);
    cfg_wvalid = (order != 1);
    while (!(address_done && data_done)) begin
      cfg_wait_sample();
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1;
      end
      cfg_wait_drive();
      cfg_awvalid = !address_done && (order != 2 || data_done || waited >= 2);
      cfg_wvalid = !data_done && (order != 1 || address_done || waited >= 2);
      waited++;
      if (waited > 64) begin
        bench_error($sformatf("config: write to %03h not accepted", address));
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        response = 2'bxx;
        return;
      end
    end
    cfg_response_b(response);
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    longint handshake;
    waited = 0;
    cfg_wait_drive();
    cfg_araddr = address;
    cfg_arvalid = 1;
    forever begin
      cfg_wait_sample();
      if (cfg_arvalid && cfg_arready) begin
        handshake = now_edge + 1;
        break;
      end
      waited++;
      if (waited > 64) begin
        bench_error($sformatf("config: read of %03h not accepted", address));
        cfg_wait_drive();
        cfg_arvalid = 0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    read_handshake_edge = handshake;
    cfg_wait_drive();
    cfg_arvalid = 0;
    cfg_araddr = 12'(next_random());
    cfg_response_r(data, response, handshake);
  endtask

  task automatic serve_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit read_done;
    longint handshake;
    logic [1:0] response;
    logic [1:0] read_response;
    cfg_wait_drive();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cfg_araddr = address;
    cfg_arvalid = 1;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    handshake = -1;
    for (int waited = 0; waited < 64 && !(address_done && data_done && read_done); waited++) begin
      cfg_wait_sample();
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1;
      end
      if (cfg_arvalid && cfg_arready) begin
        read_done = 1;
        handshake = now_edge + 1;
      end
      cfg_wait_drive();
      cfg_awvalid = !address_done;
      cfg_wvalid = !data_done;
      cfg_arvalid = !read_done;
    end
    if (!(address_done && data_done && read_done)) begin
      bench_error("config: simultaneous write and read not accepted");
      read_data = 'x;
      return;
    end
    fork
      cfg_response_b(response);
      cfg_response_r(read_data, read_response, handshake);
    join
  endtask

  // one config master serves every request, in order
  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_WRITE_READ
  } access_kind_t;

  access_kind_t access_kind = ACCESS_READ;
  logic [11:0]  access_address = '0;
  logic [31:0]  access_data = '0;
  logic [3:0]   access_strobes = '0;
  int           access_order = 0;
  logic [31:0]  access_result = '0;
  logic [1:0]   access_response = '0;
  int           access_requested = 0;
  int           access_served = 0;
  bit           access_busy = 0;

  initial begin
    forever begin
      wait (access_requested != access_served);
      case (access_kind)
        ACCESS_READ: serve_read(access_address, access_result, access_response);
        ACCESS_WRITE: serve_write(access_address, access_data, access_strobes, access_response, access_order);
        default: serve_write_read(access_address, access_data, access_result);
      endcase
      access_served++;
    end
  end

  task automatic cfg_access(input access_kind_t kind, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes, input int order, output logic [31:0] result,
                            output logic [1:0] response);
    wait (!access_busy);
    access_busy = 1;
    if (kind != ACCESS_READ && address[11:2] == REG_CTRL[11:2] && strobes[0] && data[0]) begin
      watch_stop(1);
    end
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_strobes = strobes;
    access_order = order;
    access_requested++;
    wait (access_served == access_requested);
    result = access_result;
    response = access_response;
    access_busy = 0;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int order = 0);
    logic [31:0] unused;
    cfg_access(ACCESS_WRITE, address, data, strobes, order, unused, response);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    cfg_access(ACCESS_READ, address, '0, '0, 0, data, response);
  endtask

  task automatic cfg_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    logic [1:0] response;
    cfg_access(ACCESS_WRITE_READ, address, data, 4'hF, 0, read_data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    cfg_write(address, data, 4'hF, response, random_below(3));
    if (response != RESP_OKAY) begin
      bench_error($sformatf("config: write to %03h answered %0d", address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    cfg_read(address, data, response);
    if (response != RESP_OKAY) begin
      bench_error($sformatf("config: read of %03h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      bench_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // sequencing

  task automatic wait_edges(int count);
    repeat (count) begin
      @(posedge tick);
    end
  endtask

  task automatic wait_fab_sample();
    do begin
      @(posedge tick);
    end while (!is_fab_edge(now_edge + 1));
  endtask

  task automatic set_block_timers(int replay_timeout, int nak_repeat, int init_quiet, int init_repeat);
    write_register(REG_REPLAY_TIMEOUT, replay_timeout);
    write_register(REG_NAK_REPEAT, nak_repeat);
    write_register(REG_INIT_QUIET, init_quiet);
    write_register(REG_INIT_REPEAT, init_repeat);
    partner.block_init_quiet = init_quiet;
  endtask

  task automatic do_wait_link_up(int limit, string what, int handshakes_before = -1);
    longint start;
    start = now_edge;
    while (!(partner.mode == 1 && partner.block_run_edge >= 0 && now_edge > partner.block_run_edge &&
             partner.handshakes > handshakes_before)) begin
      wait_edges(1);
      if (now_edge - start > limit) begin
        bench_error($sformatf("%s: link did not come up within %0d cycles", what, limit));
        return;
      end
    end
    if (watch_resumable && router.admitted_total == watch_stop_admitted) begin
      watch_start();
    end
  endtask

  // a later test of the run finds the resets already asserted by restart
  longint restart_sync_edge = -1;

  task automatic power_up();
    if (restart_sync_edge < 0) begin
      rst_link_n = 0;
      rst_fab_n = 0;
      rst_cfg_n = 0;
      link_reset_from = 0;
      fab_reset_from = first_sync_edge + 2;
      cfg_reset_from = first_sync_edge + 4;
      wait (now_edge >= first_sync_edge + 32);
    end else begin
      wait (now_edge >= restart_sync_edge + 32);
    end
    @(negedge clk_link);
    rst_link_n = 1;
    rst_fab_n = 1;
    rst_cfg_n = 1;
    link_reset_to = now_edge + 1;
    fab_reset_to = now_edge + 1;
    cfg_reset_to = now_edge + 1;
    wait_edges(8);
    partner.active = 1;
    router.check_stability = 1;
    stream_checks = 1;
  endtask

  task automatic bring_up();
    power_up();
    wait_link_up(3000, "power-up");
    watch_start();
  endtask

  // wait until both directions are empty, then account for every frame
  task automatic do_drain(int limit, string what);
    longint start;
    int quiet;
    int last_taken;
    int last_accepted;
    start = now_edge;
    router.send_enable = 0;
    partner.send_enable = 0;
    partner.duplicate_percent = 0;
    partner.hold_delivery = '0;
    quiet = 0;
    last_taken = router.taken_total;
    last_accepted = partner.accepted_frames;
    // quiet for longer than the block's replay timeout, since a lost frame waits for it
    while (quiet < 1200) begin
      wait_edges(1);
      if (router.taken_total != last_taken || partner.accepted_frames != last_accepted || !partner.idle()) begin
        quiet = 0;
        last_taken = router.taken_total;
        last_accepted = partner.accepted_frames;
      end else begin
        quiet++;
      end
      if (now_edge - start > limit) begin
        bench_error($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
        break;
      end
    end
    flight_forget(0);
    flight_forget(1);
    for (int v = 0; v < NUM_VC; v++) begin
      if (tx_flight[v].size() != 0) begin
        bench_error($sformatf("%s: %0d router frames of VC %0d never reached the partner, first %08h", what,
                              tx_flight[v].size(), v, tx_flight[v][0].tag));
        tx_flight[v].delete();
      end
      if (rx_flight[v].size() != 0) begin
        bench_error($sformatf("%s: %0d partner frames of VC %0d never reached the router, first %08h", what,
                              rx_flight[v].size(), v, rx_flight[v][0].tag));
        rx_flight[v].delete();
      end
    end
    if (partner.total_used() != 0) begin
      bench_error($sformatf("%s: %0d credits of the partner were never returned by the block", what,
                            partner.total_used()));
    end
  endtask

  // with the partner holding every frame, the block must admit exactly its credits
  task automatic do_credit_audit(int vc, string what);
    int admitted_before [NUM_VC];
    int last_total;
    int quiet;
    partner.hold_delivery = '1;
    partner.extra_done_percent = 2;
    for (int v = 0; v < NUM_VC; v++) begin
      admitted_before[v] = router.admitted[v];
      router.send_budget[v] = 0;
    end
    router.send_budget[vc] = 1000;
    router.send_enable = 1;
    quiet = 0;
    last_total = router.admitted_total;
    while (quiet < 200) begin
      wait_edges(1);
      if (router.admitted_total != last_total) begin
        quiet = 0;
        last_total = router.admitted_total;
      end else begin
        quiet++;
      end
    end
    if (router.admitted[vc] - admitted_before[vc] != 1 + SHARED) begin
      bench_error($sformatf("%s: VC %0d alone was granted %0d credits, expected %0d", what, vc,
                            router.admitted[vc] - admitted_before[vc], 1 + SHARED));
    end
    router.send_budget[vc] = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (v != vc) begin
        router.send_budget[v] = 3;
      end
    end
    quiet = 0;
    while (quiet < 200) begin
      wait_edges(1);
      if (router.admitted_total != last_total) begin
        quiet = 0;
        last_total = router.admitted_total;
      end else begin
        quiet++;
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      if (v != vc && router.admitted[v] - admitted_before[v] != 1) begin
        bench_error($sformatf("%s: VC %0d was granted %0d credits with the shared pool used up, expected 1", what, v,
                              router.admitted[v] - admitted_before[v]));
      end
      router.send_budget[v] = 0;
    end
    router.send_enable = 0;
    partner.hold_delivery = '0;
    partner.extra_done_percent = 0;
    do_drain(6000, what);
  endtask

  task automatic traffic(int router_budget, int partner_budget);
    router.set_budget_all(router_budget);
    partner.set_budget_all(partner_budget);
    router.send_enable = 1;
    partner.send_enable = 1;
  endtask

  task automatic test_summary();
    if (partner.active) begin
      int tx_lost_total;
      int rx_lost_total;
      tx_lost_total = 0;
      rx_lost_total = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        tx_lost_total += tx_lost[v];
        rx_lost_total += rx_lost[v];
      end
      $display("summary: %0d router frames admitted, %0d partner frames delivered, %0d and %0d lost to initialization",
               router.admitted_total, router.taken_total, tx_lost_total, rx_lost_total);
    end
    if (watch_edges > 0) begin
      $display("credit watch: %0d fabric edges, %0d with the shared pool full and two or more shared credits returning",
               watch_edges, watch_full_edges);
    end
  endtask

  task automatic finish_test();
    test_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // bench CRC functions against the reference vectors

  logic [1071:0] crc32_vectors [0:63];
  logic [79:0]   crc8_vectors [0:79];

  task automatic check_vectors();
    if (text_crc32("123456789") != 32'hFC89_1918) begin
      bench_error("bench CRC-32 check value wrong");
    end
    if (text_crc8("123456789") != 8'hA1) begin
      bench_error("bench CRC-8 check value wrong");
    end
    for (int i = 0; i < 64; i++) begin
      crc32_vectors[i] = 'x;
    end
    for (int i = 0; i < 80; i++) begin
      crc8_vectors[i] = 'x;
    end
    $readmemh("tests/cases/vectors/crc32.hex", crc32_vectors);
    $readmemh("tests/cases/vectors/crc8.hex", crc8_vectors);
    for (int i = 0; i < 64; i++) begin
      logic [1071:0] entry;
      entry = crc32_vectors[i];
      if ($isunknown(entry) || frame_crc(entry[1038:1036], entry[1035:1024], entry[1023:0]) != entry[1071:1040]) begin
        bench_error($sformatf("CRC-32 vector %0d does not match the bench", i));
      end
    end
    for (int i = 0; i < 80; i++) begin
      logic [79:0] entry;
      entry = crc8_vectors[i];
      if ($isunknown(entry) || os_crc(entry[63:0]) != entry[71:64] || (entry[7:0] == entry[71:64]) != entry[72]) begin
        bench_error($sformatf("CRC-8 vector %0d does not match the bench", i));
      end
    end
  endtask

  // directed receive scenarios from the reference model

  logic [1087:0] scenario_frames [0:199];
  logic [31:0]   scenario_expect [0:63];

  task automatic do_run_scenario(string name, bit router_ready);
    int count;
    int delivered_before [NUM_VC];
    logic [11:0] naks_seen [$];
    logic [31:0] value;
    logic [63:0] last_os;
    bit have_os;
    for (int i = 0; i < 200; i++) begin
      scenario_frames[i] = 'x;
    end
    for (int i = 0; i < 64; i++) begin
      scenario_expect[i] = 'x;
    end
    $readmemh({"tests/cases/vectors/rx_frames_", name, ".hex"}, scenario_frames);
    $readmemh({"tests/cases/vectors/rx_expect_", name, ".hex"}, scenario_expect);
    count = int'(scenario_expect[0]);
    if ($isunknown(scenario_expect[0]) || count <= 0 || count > 200) begin
      bench_error($sformatf("scenario %s: vectors missing", name));
      return;
    end

    router.vector_mode = 1;
    router.ready_mode = router_ready ? 0 : 2;
    router.ready_mask = '0;
    partner.vector_mode = 1;
    partner.send_enable = 0;
    partner.log_block_os = 1;
    partner.block_os_log.delete();
    for (int v = 0; v < NUM_VC; v++) begin
      router.vector_expect[v].delete();
      delivered_before[v] = router.taken[v];
    end

    for (int i = 0; i < count; i++) begin
      logic [1087:0] entry;
      vector_beat_t beat;
      int defect;
      int outcome;
      int gap;
      logic [47:0] user;
      entry = scenario_frames[i];
      defect = int'(entry[1075:1072]);
      outcome = int'(entry[1079:1076]);
      gap = int'(entry[1087:1080]);
      user = {1'b0, entry[1038:1036], entry[1035:1024], 32'h0};
      for (int g = 0; g < gap; g++) begin
        beat.valid = 0;
        beat.data = '0;
        beat.user = '0;
        beat.last = 0;
        partner.vector_beats.push_back(beat);
      end
      beat.valid = 1;
      beat.data = entry[511:0];
      beat.user = user;
      beat.last = (defect == 4);
      if (defect == 4) begin
        beat.user[31:0] = entry[1071:1040];
      end
      partner.vector_beats.push_back(beat);
      if (defect != 4) begin
        beat.data = entry[1023:512];
        beat.user = user;
        beat.user[31:0] = entry[1071:1040];
        if (defect == 3) begin
          beat.user[43:32] = user[43:32] ^ 12'h001;
        end
        beat.last = 1;
        partner.vector_beats.push_back(beat);
      end
      if (outcome == 0) begin
        router.vector_expect[int'(entry[1038:1036])].push_back(entry[1023:0]);
      end
    end

    while (partner.vector_beats.size() > 0) begin
      wait_edges(1);
    end
    wait_edges(200);

    expect_register(REG_ERR_FRAME_CRC, scenario_expect[1], {"scenario ", name, " ERR_FRAME_CRC"});
    expect_register(REG_ERR_SEQUENCE, scenario_expect[2], {"scenario ", name, " ERR_SEQUENCE"});
    expect_register(REG_ERR_CREDIT, scenario_expect[3], {"scenario ", name, " ERR_CREDIT"});
    expect_register(REG_QUEUE_FULL_DROPS, scenario_expect[4], {"scenario ", name, " QUEUE_FULL_DROPS"});
    expect_register(REG_INIT_DROPS, scenario_expect[5], {"scenario ", name, " INIT_DROPS"});
    read_register(REG_STATUS, value);
    if (value[1] != scenario_expect[8][0]) begin
      bench_error($sformatf("scenario %s: STATUS waiting %0d, expected %0d", name, value[1], scenario_expect[8][0]));
    end

    // ordered sets sent by the block
    have_os = 0;
    last_os = '0;
    foreach (partner.block_os_log[i]) begin
      logic [63:0] word;
      word = partner.block_os_log[i];
      if (word[63:62] == KIND_NAK) begin
        bit known;
        bit fresh;
        known = 0;
        foreach (scenario_expect[j]) begin
          if (j >= 32 && j < 32 + int'(scenario_expect[9]) && scenario_expect[j][11:0] == word[61:50]) begin
            known = 1;
          end
        end
        if (!known) begin
          bench_error($sformatf("scenario %s: NAK %0d was not expected", name, word[61:50]));
        end
        fresh = 1;
        foreach (naks_seen[j]) begin
          if (naks_seen[j] == word[61:50]) begin
            fresh = 0;
          end
        end
        if (fresh) begin
          naks_seen.push_back(word[61:50]);
        end
      end
      if (word[63:62] == KIND_ACK) begin
        last_os = word;
        have_os = 1;
      end
    end
    if (naks_seen.size() != int'(scenario_expect[9])) begin
      bench_error($sformatf("scenario %s: %0d distinct NAKs, expected %0d", name, naks_seen.size(), scenario_expect[9]));
    end else begin
      foreach (naks_seen[j]) begin
        if (naks_seen[j] != scenario_expect[32 + j][11:0]) begin
          bench_error($sformatf("scenario %s: NAK %0d is %0d, expected %0d", name, j, naks_seen[j],
                                scenario_expect[32 + j][11:0]));
        end
      end
    end
    router.ready_mode = 0;
    wait_edges(600);
    foreach (partner.block_os_log[i]) begin
      if (partner.block_os_log[i][63:62] == KIND_ACK) begin
        last_os = partner.block_os_log[i];
        have_os = 1;
      end
    end
    if (!have_os || last_os[61:50] != scenario_expect[7][11:0]) begin
      bench_error($sformatf("scenario %s: last ACK %0d, expected %0d", name, last_os[61:50], scenario_expect[7][11:0]));
    end
    for (int v = 0; v < NUM_VC; v++) begin
      if (router.taken[v] - delivered_before[v] != int'(scenario_expect[10 + v])) begin
        bench_error($sformatf("scenario %s: VC %0d delivered %0d frames, expected %0d", name, v,
                              router.taken[v] - delivered_before[v], scenario_expect[10 + v]));
      end
      if (router.vector_expect[v].size() != 0) begin
        bench_error($sformatf("scenario %s: VC %0d has %0d accepted frames not delivered", name, v,
                              router.vector_expect[v].size()));
      end
    end
    if (partner.block_counts[0 +: 7] != 7'(scenario_expect[10])) begin
      bench_error($sformatf("scenario %s: VC 0 delivered count %0d in the ordered sets, expected %0d", name,
                            partner.block_counts[0 +: 7], scenario_expect[10][6:0]));
    end
    router.vector_mode = 0;
    partner.vector_mode = 0;
    partner.log_block_os = 0;

    // start again from a fresh link, since the partner did not send these frames
    begin
      int handshakes;
      handshakes = partner.handshakes;
      write_register(REG_CTRL, 32'h1);
      do_wait_link_up(3000, {"scenario ", name, " reinit"}, handshakes);
    end
  endtask

  // tests

  task automatic measure_rates(int warm, int window, bit print_figures);
    wait_edges(warm);
    partner.measure_from = now_edge + 2;
    partner.measure_to = partner.measure_from + window;
    partner.measured_cycles = 0;
    partner.measured_tx_beats = 0;
    partner.measured_rx_beats = 0;
    partner.loop_sum = 0;
    partner.loop_count = 0;
    partner.loop_max = 0;
    wait_edges(window + 4);
    if (partner.loop_count > 0) begin
      $display("credit loop from admission to return: mean %0.1f ns, longest %0.1f ns, %0d frames",
               period_ns * partner.loop_sum / partner.loop_count, period_ns * partner.loop_max, partner.loop_count);
    end
    if (print_figures) begin
      $display("FIGURE tx_beat_rate_pct %0.2f", 100.0 * partner.measured_tx_beats / partner.measured_cycles);
      $display("FIGURE rx_beat_rate_pct %0.2f", 100.0 * partner.measured_rx_beats / partner.measured_cycles);
    end
  endtask

  task automatic read_starved_total(output int total);
    logic [31:0] value;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      read_register(REG_STARVED + 12'(8 * v), value);
      total += int'(value);
    end
  endtask

  // full rate both ways, every VC, loop under 200 ns
  task automatic test_workload();
    int starved;
    partner.delay_in = 95;
    partner.delay_out = 95;
    bring_up();
    traffic(-1, -1);
    measure_rates(800, 3000, 1);
    if (partner.loop_count == 0 || period_ns * partner.loop_max > 200.0) begin
      bench_error($sformatf("workload: credit loop up to %0.1f ns, the run needs at most 200", period_ns * partner.loop_max));
    end
    if (partner.measured_tx_beats != partner.measured_cycles || partner.measured_rx_beats != partner.measured_cycles) begin
      bench_error($sformatf("workload: %0d and %0d beats in %0d cycles", partner.measured_tx_beats,
                            partner.measured_rx_beats, partner.measured_cycles));
    end
    read_starved_total(starved);
    if (starved != 0) begin
      bench_error($sformatf("workload: %0d credit-starved cycles with 8 VCs evenly loaded", starved));
    end
    drain(6000, "workload");
  endtask

  // 300 ns loop, MAC paced to 400 Gb/s, no stall after warm-up
  task automatic test_loop300();
    partner.delay_in = 153;
    partner.delay_out = 153;
    partner.ready_mode = 1;
    bring_up();
    traffic(-1, -1);
    wait_edges(1200);
    partner.stall_cycles = 0;
    partner.check_no_stall = 1;
    measure_rates(0, 3000, 0);
    partner.check_no_stall = 0;
    if (partner.loop_count == 0 || period_ns * partner.loop_sum / partner.loop_count < 300.0) begin
      bench_error("loop300: the credit loop is shorter than 300 ns");
    end
    $display("loop300: %0d tready cycles without a beat, %0d beats in %0d cycles", partner.stall_cycles,
             partner.measured_tx_beats, partner.measured_cycles);
    drain(8000, "loop300");
  endtask

  // lost and corrupted ordered sets both ways, os_tx_ready held low
  task automatic test_ordered_sets();
    partner.delay_in = 12;
    partner.delay_out = 12;
    bring_up();
    watch_start();
    traffic(-1, -1);
    wait_edges(500);
    partner.os_ready_low_from = now_edge + 2;
    partner.os_ready_low_until = now_edge + 302;
    wait_edges(700);
    partner.os_corrupt_run = 6;
    wait_edges(300);
    partner.os_corrupt_run = 12;
    partner.in_os_loss_percent = 30;
    wait_edges(400);
    partner.in_os_loss_percent = 0;
    partner.os_loss_percent = 20;
    partner.os_corrupt_percent = 10;
    partner.os_ready_percent = 60;
    wait_edges(1500);
    partner.os_loss_percent = 0;
    partner.os_corrupt_percent = 0;
    partner.os_ready_percent = 100;
    partner.extra_done_percent = 5;
    wait_edges(1000);
    partner.extra_done_percent = 0;

    // credit-limited: the partner delivers slowly, so every grant waits for a return
    partner.delivery_percent = 20;
    wait_edges(1500);
    partner.delivery_percent = 100;
    partner.os_reserved_count = 3;
    drain(8000, "ordered sets");
    credit_watch = 0;
    expect_register(REG_ERR_ORDERED_SET, partner.sent_os_errors, "ordered sets ERR_ORDERED_SET");
    credit_audit(2, "ordered sets audit");
    credit_audit(6, "ordered sets audit");
  endtask

  // NAK at every offset from the router transfer, replay within 8 cycles
  task automatic test_nak_sweep();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] worst;
    logic [31:0] worst_seq;
    int bench_worst;
    logic [11:0] bench_worst_seq;
    int replays_seen;
    partner.delay_in = 1;
    partner.delay_out = 1;
    partner.nak_repeat = 100000;
    partner.replay_timeout = 100000;
    bring_up();
    bench_worst = 0;
    bench_worst_seq = '0;
    replays_seen = 0;
    for (int offset = 0; offset < 30; offset++) begin
      for (int pair = 1; pair <= 2; pair++) begin
        longint transfer_edge;
        logic [11:0] seq;
        int vc;
        read_register(REG_REPLAY_COUNT, replays_before);
        vc = (offset + pair) % NUM_VC;
        seq = partner.expected_seq;
        partner.ack_enable = 0;
        @(posedge tick);
        while (!is_fab_edge(now_edge + 1)) begin
          @(posedge tick);
        end
        transfer_edge = now_edge + 3;
        router.send_budget[vc] = pair;
        router.send_enable = 1;
        partner.force_nak_explicit = 1;
        partner.force_nak_seq = seq;
        partner.force_nak_edge = transfer_edge + offset;
        partner.nak_check_edge = transfer_edge + offset;
        partner.nak_check_seq = seq;
        partner.nak_check_hard = 0;
        partner.nak_latency_last = -1;
        wait_edges(offset + 40);
        if (router.last_admit_edge != transfer_edge + 2 * (pair - 1)) begin
          bench_error($sformatf("nak sweep: frame admitted at edge %0d, expected %0d", router.last_admit_edge,
                                transfer_edge + 2 * (pair - 1)));
        end
        partner.ack_enable = 1;
        partner.ack_pending = 1;
        wait_edges(40);
        read_register(REG_REPLAY_COUNT, replays_after);
        if (replays_after == replays_before + 1) begin
          replays_seen++;
          if (partner.nak_latency_last < 0 || partner.nak_latency_last > 8) begin
            bench_error($sformatf("nak sweep: offset %0d, replay of %0d came %0d cycles after the NAK", offset, seq,
                                  partner.nak_latency_last));
          end
          if (partner.nak_latency_last > bench_worst) begin
            bench_worst = partner.nak_latency_last;
            bench_worst_seq = seq;
          end
        end else if (replays_after == replays_before) begin
          if (partner.first_seen_edge[seq] >= 0 && partner.first_seen_edge[seq] <= transfer_edge + offset) begin
            bench_error($sformatf("nak sweep: offset %0d, NAK %0d after the frame was sent started no replay", offset,
                                  seq));
          end
        end else begin
          bench_error($sformatf("nak sweep: REPLAY_COUNT went from %0d to %0d on one NAK", replays_before,
                                replays_after));
        end
        partner.nak_check_edge = -1;
        read_register(REG_NAK_REPLAY_MAX, worst);
        read_register(REG_NAK_REPLAY_SEQ, worst_seq);
        if (int'(worst) != bench_worst) begin
          bench_error($sformatf("nak sweep: NAK_REPLAY_MAX %0d, bench measured %0d", worst, bench_worst));
        end else if (bench_worst > 0 && worst_seq[11:0] != bench_worst_seq) begin
          bench_error($sformatf("nak sweep: NAK_REPLAY_SEQ %0d, expected %0d", worst_seq, bench_worst_seq));
        end
      end
    end
    partner.force_nak_explicit = 0;
    if (replays_seen < 20) begin
      bench_error($sformatf("nak sweep: only %0d NAKs started a replay", replays_seen));
    end
    $display("nak sweep: %0d replays, worst NAK to replay %0d cycles", replays_seen, bench_worst);

    // NAKs at random points of full-rate traffic
    partner.delay_in = 1;
    partner.delay_out = 1;
    traffic(-1, -1);
    for (int i = 0; i < 40; i++) begin
      wait_edges(30 + random_below(40));
      partner.force_nak_edge = now_edge + 3;
    end
    drain(6000, "nak traffic");
  endtask

  // queue full with replays and duplicates, and a duplicate in the last free slot
  task automatic test_queue_full();
    logic [31:0] full_before;
    logic [31:0] full_after;
    partner.delay_in = 10;
    partner.delay_out = 10;
    bring_up();
    run_scenario("b", 0);

    // queue full, then duplicates and timer replays while full
    partner.replay_timeout = 300;
    router.ready_mode = 2;
    router.ready_mask = '0;
    partner.set_budget_all(1);
    partner.send_budget[1] = 200;
    partner.send_budget[6] = 200;
    partner.in_os_loss_percent = 100;
    partner.send_enable = 1;
    wait_edges(800);
    if (partner.total_used() != QUEUE_SLOTS) begin
      bench_error($sformatf("queue full: partner holds %0d credits, expected %0d", partner.total_used(), QUEUE_SLOTS));
    end
    partner.in_os_loss_percent = 0;
    partner.ack_pending = 1;
    wait_edges(100);
    partner.duplicate_percent = 30;
    wait_edges(600);
    partner.duplicate_percent = 0;
    if (partner.replays == 0) begin
      bench_error("queue full: the partner never replayed");
    end
    router.ready_mode = 0;
    drain(8000, "queue full");

    // one VC fills the shared pool, then each other VC still has its dedicated slot
    begin
      logic [31:0] credit_before;
      logic [31:0] credit_after;
      int pool_vc;
      pool_vc = random_below(NUM_VC);
      read_register(REG_ERR_CREDIT, credit_before);
      read_register(REG_QUEUE_FULL_DROPS, full_before);
      router.ready_mode = 2;
      router.ready_mask = '0;
      partner.set_budget_all(0);
      partner.send_budget[pool_vc] = 1 + SHARED;
      partner.send_enable = 1;
      while (partner.frames_waiting() > 0 || partner.out_beats_left > 0) begin
        wait_edges(1);
      end
      partner.set_budget_all(1);
      partner.send_budget[pool_vc] = 0;
      wait_edges(300);
      if (partner.total_used() != QUEUE_SLOTS) begin
        bench_error($sformatf("dedicated slots: partner holds %0d credits, expected %0d", partner.total_used(),
                              QUEUE_SLOTS));
      end
      read_register(REG_ERR_CREDIT, credit_after);
      if (credit_after != credit_before) begin
        bench_error($sformatf("dedicated slots: ERR_CREDIT went from %0d to %0d", credit_before, credit_after));
      end
      read_register(REG_QUEUE_FULL_DROPS, full_after);
      if (full_after != full_before) begin
        bench_error($sformatf("dedicated slots: QUEUE_FULL_DROPS went from %0d to %0d", full_before, full_after));
      end
      router.ready_mode = 0;
      drain(8000, "dedicated slots");
    end

    // a duplicate takes the last free slot just ahead of a credited frame
    read_register(REG_QUEUE_FULL_DROPS, full_before);
    router.ready_mode = 2;
    router.ready_mask = '0;
    partner.set_budget_all(1);
    partner.send_budget[4] = SHARED;
    partner.send_enable = 1;
    while (partner.frames_waiting() > 0 || partner.out_beats_left > 0) begin
      wait_edges(1);
    end
    wait_edges(100);
    partner.send_enable = 0;
    partner.send_budget[4] = 1;
    partner.duplicate_percent = 100;
    while (partner.out_beats_left == 0) begin
      wait_edges(1);
    end
    partner.duplicate_percent = 0;
    partner.send_enable = 1;
    wait_edges(300);
    read_register(REG_QUEUE_FULL_DROPS, full_after);
    if (full_after != full_before + 1) begin
      bench_error($sformatf("last slot: QUEUE_FULL_DROPS went from %0d to %0d, expected one drop", full_before,
                            full_after));
    end
    router.ready_mode = 0;
    drain(8000, "last slot");
    credit_audit(7, "queue full audit");
  endtask

  // back-to-back good and bad frames, statistics against the receiver model
  task automatic test_bad_frames();
    partner.delay_in = 8;
    partner.delay_out = 8;
    partner.nak_repeat = 64;
    bring_up();
    run_scenario("a", 1);
    write_register(REG_CTRL, 32'h2);
    wait_edges(20);
    expect_register(REG_ERR_FRAME_CRC, 0, "stats_clear");
    mirror_reset();
    mirror_expected = partner.next_seq;
    mirror_on = 1;
    partner.corrupt_percent = 12;
    partner.framing_percent = 6;
    partner.loss_percent = 4;
    partner.duplicate_percent = 5;
    partner.send_gap_percent = 5;
    traffic(-1, -1);
    wait_edges(5000);
    partner.corrupt_percent = 0;
    partner.framing_percent = 0;
    partner.loss_percent = 0;
    partner.send_gap_percent = 0;
    drain(8000, "bad frames");
    mirror_on = 0;
    expect_register(REG_ERR_FRAME_CRC, mirror_crc_errors, "bad frames ERR_FRAME_CRC");
    expect_register(REG_ERR_SEQUENCE, mirror_sequence_errors, "bad frames ERR_SEQUENCE");

    expect_register(REG_ERR_CREDIT, 0, "bad frames ERR_CREDIT");
    expect_register(REG_QUEUE_FULL_DROPS, 0, "bad frames QUEUE_FULL_DROPS");
    if (mirror_crc_errors != partner.sent_bad_frames) begin
      bench_error($sformatf("bad frames: %0d bad frames sent, %0d seen by the receiver model", partner.sent_bad_frames,
                            mirror_crc_errors));
    end
    $display("bad frames: %0d bad, %0d sequence errors, %0d duplicates", mirror_crc_errors, mirror_sequence_errors,
             mirror_duplicates);

    // a NAK left unanswered is repeated every NAK_REPEAT cycles
    begin
      longint previous;
      int repeats;
      partner.replay_enable = 0;
      partner.log_block_os = 1;
      partner.block_os_log.delete();
      partner.block_os_edges.delete();
      write_register(REG_NAK_REPEAT, 100);
      partner.corrupt_percent = 100;
      partner.set_budget_all(0);
      partner.send_budget[2] = 1;
      partner.send_enable = 1;
      wait_edges(40);
      partner.corrupt_percent = 0;
      wait_edges(120);
      wait_edges(150);
      partner.block_os_log.delete();
      partner.block_os_edges.delete();
      wait_edges(500);
      previous = -1;
      repeats = 0;
      foreach (partner.block_os_log[i]) begin
        if (partner.block_os_log[i][63:62] == KIND_NAK) begin
          if (previous >= 0) begin
            repeats++;
            if (partner.block_os_edges[i] - previous != 100) begin
              bench_error($sformatf("bad frames: NAK repeated after %0d cycles, NAK_REPEAT is 100",
                                    partner.block_os_edges[i] - previous));
            end
          end
          previous = partner.block_os_edges[i];
        end
      end
      if (repeats < 3) begin
        bench_error($sformatf("bad frames: %0d NAK repeats in 500 cycles, NAK_REPEAT is 100", repeats));
      end
      partner.log_block_os = 0;
      partner.replay_enable = 1;
      write_register(REG_NAK_REPEAT, 512);
      drain(8000, "nak repeat");
    end

  endtask

  // each reset alone and all together, at every phase of the divided clocks
  task automatic do_pulse_reset(int kind, int phase, bit with_access);
    longint assert_edge;
    longint link_release;
    longint fab_release;
    longint cfg_release;
    logic [31:0] value;
    logic [1:0] response;

    // align the first sampling edge to the requested phase
    do begin
      @(negedge clk_link);
    end while (((now_edge + 1 - sync_edge) % 4) != phase);
    assert_edge = now_edge + 1;
    link_release = assert_edge + 8;
    fab_release = assert_edge + 8;
    cfg_release = assert_edge + 16;
    if (kind == 0 || kind == 3) begin
      rst_link_n = 0;
      link_reset_from = assert_edge;
      link_reset_to = -1;
      allow_tx_loss(assert_edge + 8);
    end
    if (kind == 1 || kind == 3) begin
      rst_fab_n = 0;
      fab_reset_from = assert_edge;
      fab_reset_to = -1;
    end
    if (kind == 2 || kind == 3) begin
      rst_cfg_n = 0;
      cfg_reset_from = assert_edge;
      cfg_reset_to = -1;
    end
    while (now_edge + 1 < cfg_release) begin
      @(negedge clk_link);
      if (now_edge + 1 == assert_edge + 7 && (kind == 0 || kind == 3)) begin
        partner.block_reset();
      end
      if (now_edge + 1 == link_release && rst_link_n == 0) begin
        rst_link_n = 1;
        link_reset_to = link_release;
      end
      if (now_edge + 1 == fab_release && rst_fab_n == 0) begin
        rst_fab_n = 1;
        fab_reset_to = fab_release;
      end
      if (now_edge + 1 == cfg_release && rst_cfg_n == 0) begin
        rst_cfg_n = 1;
        cfg_reset_to = cfg_release;
      end
    end
    // an access in the first config cycle after the reset
    if (with_access) begin
      cfg_read(REG_ID, value, response);
      if (value != ID_VALUE || response != RESP_OKAY) begin
        bench_error($sformatf("reset %0d: first read after release returned %08h, response %0d", kind, value, response));
      end
    end
  endtask

  task automatic test_resets();
    logic [3:0] epoch_before;
    logic [31:0] value;
    logic [1:0] response;
    int handshakes;
    partner.delay_in = 6;
    partner.delay_out = 6;
    partner.init_repeat = 150;
    bring_up();
    set_block_timers(1024, 512, 32, 150);

    // a re-initialization moves the own epoch away from 0 before the config reset clears it
    epoch_before = partner.block_epoch;
    handshakes = partner.handshakes;
    write_register(REG_CTRL, 32'h1);
    wait_link_up(3000, "resets reinit", handshakes);
    if (partner.block_epoch != epoch_before + 4'd1) begin
      bench_error($sformatf("resets: epoch %0d after a re-initialization from epoch %0d", partner.block_epoch,
                            epoch_before));
    end
    partner.os_reserved_count = 3;
    traffic(-1, -1);
    wait_edges(300);
    expect_register(REG_ERR_ORDERED_SET, 3, "resets before");

    // config reset alone: registers to reset values, statistics kept, and a write address taken without its
    // data is abandoned
    write_register(REG_REPLAY_TIMEOUT, 1500);
    write_register(REG_NAK_REPEAT, 700);
    cfg_wait_drive();
    cfg_awaddr = REG_INIT_QUIET;
    cfg_awvalid = 1;
    cfg_wait_sample();
    if (!cfg_awready) begin
      bench_error("config reset: write address not taken by an idle slave");
    end
    cfg_wait_drive();
    cfg_awvalid = 0;
    pulse_reset(2, random_below(4), 1);
    write_register(REG_INIT_REPEAT, 2000);
    expect_register(REG_INIT_REPEAT, 2000, "config reset, write after the abandoned address");
    expect_register(REG_INIT_QUIET, 32, "config reset INIT_QUIET");
    expect_register(REG_REPLAY_TIMEOUT, 1024, "config reset REPLAY_TIMEOUT");
    expect_register(REG_NAK_REPEAT, 512, "config reset NAK_REPEAT");
    expect_register(REG_CTRL, 0, "config reset CTRL");
    expect_register(REG_ERR_ORDERED_SET, 3, "config reset keeps statistics");
    set_block_timers(1024, 512, 32, 150);

    // fabric reset alone: nothing lost or repeated
    for (int phase = 0; phase < 4; phase++) begin
      wait_edges(50 + random_below(60));
      pulse_reset(1, phase, phase == 0);
    end
    wait_edges(200);

    // link reset alone, with a read in flight and credit returns still arriving while the block initializes
    partner.delivery_delay = 60;
    partner.ack_repeat = 3;
    wait_edges(100 + random_below(50));
    handshakes = partner.handshakes;
    fork
      pulse_reset(0, random_below(4), 0);
      cfg_read(REG_ERR_ORDERED_SET, value, response);
    join
    if (response != RESP_OKAY) begin
      bench_error("link reset: read in flight did not complete");
    end
    wait_link_up(3000, "link reset", handshakes);
    if (partner.block_epoch != 4'd1) begin
      bench_error($sformatf("link reset: epoch %0d after the config reset, expected 1", partner.block_epoch));
    end
    partner.delivery_delay = 4;
    partner.ack_repeat = 0;
    expect_register(REG_ERR_ORDERED_SET, 0, "link reset clears statistics");
    wait_edges(300);

    // a counter read during a link reset returns the cleared value
    partner.os_reserved_count = 2;
    wait_edges(100);
    handshakes = partner.handshakes;
    fork
      pulse_reset(0, random_below(4), 0);
      begin
        wait_edges(5);
        cfg_read(REG_ERR_ORDERED_SET, value, response);
        if (value != 0) begin
          bench_error($sformatf("link reset: counter read during the reset returned %0d", value));
        end
      end
    join
    wait_link_up(3000, "link reset", handshakes);

    // returns of the old link arriving while the block initializes must leave every VC its credits,
    // so with the router idle all IDLE counters advance together
    router.send_enable = 0;
    wait_edges(300);
    partner.ack_repeat = 3;
    handshakes = partner.handshakes;
    pulse_reset(0, random_below(4), 0);
    wait_link_up(3000, "idle link reset", handshakes);
    partner.ack_repeat = 0;
    begin
      logic [31:0] idle_first;
      longint first_edge;
      for (int v = 0; v < NUM_VC; v++) begin
        read_register(REG_IDLE + 12'(8 * v), value);
        if (v == 0) begin
          idle_first = value;
          first_edge = read_handshake_edge;
        end else if (int'(value - idle_first) != int'(read_handshake_edge - first_edge)) begin
          bench_error($sformatf("idle link reset: IDLE[%0d] is %0d, IDLE[0] was %0d %0d cycles earlier", v, value,
                                idle_first, read_handshake_edge - first_edge));
        end
      end
    end
    router.send_enable = 1;

    // every reset at its minimum length, at each phase
    for (int phase = 0; phase < 4; phase++) begin
      for (int kind = 0; kind < 4; kind++) begin
        wait_edges(80 + random_below(150));
        handshakes = partner.handshakes;
        pulse_reset(kind, phase, kind >= 2);
        if (kind == 2 || kind == 3) begin
          set_block_timers(1024, 512, 32, 150);
        end
        if (kind == 0 || kind == 3) begin
          wait_link_up(3000, "reset", handshakes);
        end
      end
    end
    wait_edges(300);
    drain(8000, "resets");

    // after a link reset alone, no phantom credits on VCs 4 to 7
    traffic(-1, -1);
    partner.delivery_delay = 60;
    partner.ack_repeat = 3;
    wait_edges(400);
    handshakes = partner.handshakes;
    pulse_reset(0, random_below(4), 0);
    wait_link_up(3000, "link reset alone", handshakes);
    partner.delivery_delay = 4;
    partner.ack_repeat = 0;
    wait_edges(300);
    drain(8000, "link reset alone");
    credit_audit(5, "link reset audit");
    credit_audit(0, "link reset audit");
  endtask

  // link re-initialization from either end, at any time
  task automatic test_reinit();
    int handshakes;
    partner.delay_in = 10;
    partner.delay_out = 10;
    partner.init_repeat = 200;
    bring_up();
    set_block_timers(1024, 512, 32, 200);
    traffic(-1, -1);
    for (int round = 0; round < 8; round++) begin
      wait_edges(150 + random_below(300));
      handshakes = partner.handshakes;
      case (round % 4)
        0: begin
          logic [31:0] status;
          write_register(REG_CTRL, 32'h1);
          allow_tx_loss(now_edge + 8);
          read_register(REG_STATUS, status);
          if (status[0]) begin
            bench_error("reinit: STATUS still shows the link running just after CTRL.reinit");
          end
        end
        1: partner.restart_request = 1;
        2: begin
          write_register(REG_CTRL, 32'h1);
          allow_tx_loss(now_edge + 8);
          wait_edges(random_below(40));
          partner.restart_request = 1;
        end
        default: begin
          // lost INITs during the handshake, and a reinit while initializing
          partner.os_loss_percent = 40;
          partner.in_os_loss_percent = 40;
          write_register(REG_CTRL, 32'h1);
          allow_tx_loss(now_edge + 8);
          wait_edges(30);
          write_register(REG_CTRL, 32'h1);
          allow_tx_loss(now_edge + 8);
          wait_edges(600);
          partner.os_loss_percent = 0;
          partner.in_os_loss_percent = 0;
        end
      endcase
      wait_link_up(4000, "reinit", handshakes);
      wait_edges(200);
    end
    drain(8000, "reinit");
    begin
      logic [31:0] drops;
      read_register(REG_INIT_DROPS, drops);
      if (drops == 0) begin
        bench_error("reinit: INIT_DROPS stayed 0 through eight initializations in mid-traffic");
      end
    end

    // with the partner silent, the block repeats its INIT every INIT_REPEAT cycles
    begin
      longint previous;
      int repeats;
      partner.os_loss_percent = 100;
      partner.in_os_loss_percent = 100;
      partner.log_block_os = 1;
      partner.block_os_log.delete();
      partner.block_os_edges.delete();
      handshakes = partner.handshakes;
      write_register(REG_CTRL, 32'h1);
      allow_tx_loss(now_edge + 8);
      wait_edges(700);
      previous = -1;
      repeats = 0;
      foreach (partner.block_os_log[i]) begin
        if (partner.block_os_log[i][63:62] == KIND_INIT) begin
          if (previous >= 0) begin
            repeats++;
            if (partner.block_os_edges[i] - previous != 200) begin
              bench_error($sformatf("reinit: INIT repeated after %0d cycles, INIT_REPEAT is 200",
                                    partner.block_os_edges[i] - previous));
            end
          end
          previous = partner.block_os_edges[i];
        end
      end
      if (repeats < 2) begin
        bench_error($sformatf("reinit: %0d INIT repeats in 700 cycles, INIT_REPEAT is 200", repeats));
      end
      partner.log_block_os = 0;
      partner.os_loss_percent = 0;
      partner.in_os_loss_percent = 0;
      wait_link_up(4000, "silent partner", handshakes);
    end

    // an old frame 0 arriving just before the partner's INIT
    partner.mac_skew = 31;
    traffic(-1, -1);
    wait_edges(300);
    partner.send_enable = 0;
    wait_edges(200);
    partner.stale_armed = 1;
    handshakes = partner.handshakes;
    write_register(REG_CTRL, 32'h1);
    allow_tx_loss(now_edge + 8);
    wait_link_up(4000, "old frame", handshakes);
    if (partner.stale_armed) begin
      bench_error("old frame: the old frame was never sent");
    end
    partner.send_enable = 1;
    wait_edges(500);
    drain(8000, "old frame");
    partner.mac_skew = 0;
    credit_audit(3, "reinit audit");
  endtask

  // resets of both rst_cfg_n and rst_link_n, each just after a handshake at epoch 0 that left the partner's
  // done INIT on the wire
  // STATUS is read until the link is up again. Running before an echo that the partner sent after the
  // reset has arrived means that the old done INIT completed the handshake.
  bit partner_restart_armed = 0;

  always @(posedge tick) begin
    if (partner_restart_armed && partner.block_init_seen) begin
      partner.restart_request = 1;
      partner_restart_armed = 0;
    end
  end

  task automatic cold_reset(int link_hold, bit restart_partner, bit expect_stale, string what);
    longint assert_edge;
    longint start;
    longint stale_edge;
    int handshakes;
    logic [31:0] status;
    handshakes = partner.handshakes;
    do begin
      @(negedge clk_link);
    end while (!is_cfg_edge(now_edge + 1));
    assert_edge = now_edge + 1;
    rst_link_n = 0;
    rst_cfg_n = 0;
    link_reset_from = assert_edge;
    link_reset_to = -1;
    cfg_reset_from = assert_edge;
    cfg_reset_to = -1;
    allow_tx_loss(assert_edge + 8);
    while (!rst_link_n || !rst_cfg_n) begin
      @(negedge clk_link);
      if (now_edge + 1 == assert_edge + 7) begin
        partner.block_reset();
      end
      if (now_edge + 1 == assert_edge + 16) begin
        rst_cfg_n = 1;
        cfg_reset_to = now_edge + 1;
      end
      if (now_edge + 1 == assert_edge + link_hold) begin
        rst_link_n = 1;
        link_reset_to = now_edge + 1;
      end
    end

    // the partner restarts as the block's first INIT goes out, so both INITs cross on the wire
    partner_restart_armed = restart_partner;
    wait_edges(24);
    start = now_edge;
    stale_edge = -1;
    while (!(partner.mode == 1 && partner.block_run_edge >= 0 && now_edge > partner.block_run_edge &&
             partner.handshakes > handshakes)) begin
      read_register(REG_STATUS, status);
      if (status[0] && stale_edge < 0 && (partner.block_run_edge < 0 || partner.block_run_edge > now_edge)) begin
        stale_edge = now_edge;
      end
      if (now_edge - start > 4000) begin
        bench_error($sformatf("%s: link did not come up within 4000 cycles", what));
        break;
      end
    end
    wait_link_up(3000, what, handshakes);
    partner_restart_armed = 0;
    if (expect_stale) begin
      if (stale_edge < 0) begin
        bench_error($sformatf("%s: link reset of %0d cycles, expected a stale handshake", what, link_hold));
      end else begin
        $display("%s: link reset of %0d cycles, block running at edge %0d before the partner's new echo, as expected",
                 what, link_hold, stale_edge);
      end
    end else if (stale_edge >= 0) begin
      bench_error($sformatf("%s: link reset of %0d cycles, block running at edge %0d before the partner's new echo", what,
                            link_hold, stale_edge));
    end
    expect_register(REG_STATUS, 32'h1, what);
  endtask

  task automatic test_epoch_reset();
    int hold;
    partner.delay_in = 150;
    partner.delay_out = 150;
    hold = partner.delay_in + partner.delay_out + 16;
    bring_up();

    // with the rule kept the partner restarts first, and traffic flows on the new link
    cold_reset(hold, 0, 0, "epoch reset");
    traffic(-1, -1);
    wait_edges(800);
    drain(8000, "epoch reset");

    // both ends restart together, which leaves the partner's done INIT on the wire again
    cold_reset(hold, 1, 0, "epoch reset with partner restart");

    // minimum lengths: that done INIT takes the block to RUN while the partner still runs
    cold_reset(8, 0, 1, "short epoch reset");
    traffic(-1, -1);
    wait_edges(800);
    drain(8000, "short epoch reset");
  endtask

  // random router back-pressure per VC, random MAC ready with the router at full rate
  task automatic test_backpressure();
    partner.delay_in = 20;
    partner.delay_out = 20;
    bring_up();
    watch_start();
    mirror_reset();
    mirror_on = 1;
    router.ready_mode = 1;
    router.ready_percent = 50;
    traffic(-1, -1);
    wait_edges(3000);
    router.ready_mode = 2;
    router.ready_mask = 8'b1010_0101;
    liveness_on = 1;
    wait_edges(1500);
    liveness_on = 0;
    router.ready_mode = 0;
    partner.ready_mode = 2;
    partner.ready_percent = 60;
    wait_edges(2500);
    partner.ready_percent = 90;
    router.offer_blocked_percent = 50;
    wait_edges(1500);
    partner.ready_mode = 0;
    router.offer_blocked_percent = 0;

    // one VC at a time, so its list runs empty and refills in the same cycles
    for (int v = 0; v < NUM_VC; v++) begin
      partner.set_budget_all(0);
      partner.send_budget[v] = 40 + random_below(40);
      partner.send_gap_percent = 10 * (v % 3);
      router.ready_mode = v % 2;
      router.ready_percent = 70;
      wait_edges(250);
    end
    partner.send_gap_percent = 0;
    router.ready_mode = 0;
    drain(8000, "back-pressure");
    credit_watch = 0;
    mirror_on = 0;
  endtask

  // credit return to fab_tx_ready, exactly one cycle after the ordered set is registered
  task automatic test_bypass();
    logic [31:0] status;
    int group_base;
    int single_vc;
    int held [NUM_VC];
    longint release_at;
    int ack_latency;
    int nak_latency;
    partner.delay_in = 1;
    partner.delay_out = 1;
    bring_up();
    watch_start();

    // the four VCs of one group share the pool, a VC of the other group holds its dedicated credit
    // The partner sends no ACK until the pool is full, so the first ordered set of the group after the
    // initialization returns nothing and must find the credit baselines at zero.
    partner.ack_enable = 0;
    group_base = 4 * random_below(2);
    single_vc = 4 - group_base + random_below(4);
    partner.hold_delivery = '1;
    for (int v = group_base; v < group_base + 4; v++) begin
      router.send_budget[v] = 1 + SHARED / 4;
    end
    router.send_budget[single_vc] = 1;
    router.send_enable = 1;
    wait_edges(400);
    begin
      credit_release_t request;
      request.edge_number = now_edge + 4;
      if (!is_fab_edge(request.edge_number + 1)) begin
        request.edge_number++;
      end
      request.counts = '0;
      partner.release_group = group_base / 4;
      partner.releases.push_back(request);
      wait_edges(10);
      partner.release_group = 0;
    end
    partner.ack_enable = 1;
    partner.ack_repeat = 9;
    wait_edges(400);
    partner.ack_repeat = 0;
    if (fab_tx_ready[group_base +: 4] != '0 || fab_tx_ready[single_vc]) begin
      bench_error($sformatf("bypass: credits not exhausted (ready %02h, %0d admitted)", fab_tx_ready,
                            router.admitted_total));
    end
    router.offer_blocked_percent = 100;

    // a return sampled at os_rx at edge t is granted at the first fabric edge at or after t + 1, and
    // returns that free k credits at once allow exactly k transfers back to back
    for (int v = 0; v < NUM_VC; v++) begin
      held[v] = router.admitted[v];
    end
    for (int step = 0; step < 24; step++) begin
      longint sample_edge;
      longint fabric_edge;
      longint second_edge;
      int vc;
      int grants;
      int pair;
      logic [8*NUM_VC-1:0] counts;
      logic [8*NUM_VC-1:0] second_counts;
      counts = '0;
      second_counts = '0;
      if (step < 6) begin
        // two VCs of the group return one shared credit each
        pair = 0;
        for (int i = 0; i < 4; i++) begin
          for (int j = i + 1; j < 4; j++) begin
            if (pair == step) begin
              vc = group_base + i;
              counts[8*(group_base + i) +: 8] = 1;
              counts[8*(group_base + j) +: 8] = 1;
            end
            pair++;
          end
        end
        grants = 2;
      end else if (step < 18) begin
        // one VC returns one, two or three
        vc = group_base + (step - 6) % 4;
        grants = 1 + (step - 6) / 4;
        counts[8*vc +: 8] = 8'(grants);
      end else if (step < 22) begin
        // a second return counted at the fabric edge of a transfer
        vc = group_base + step - 18;
        grants = 1 + step % 2;
        counts[8*vc +: 8] = 8'(grants);
        second_counts[8*(group_base + (step + 1) % 4) +: 8] = 1;
      end else begin
        vc = single_vc;
        grants = 1;
        counts[8*single_vc +: 8] = 1;
      end
      wait_edges(20 + random_below(4));
      sample_edge = now_edge + 4 + step % 4;
      fabric_edge = sample_edge + 1;
      if (!is_fab_edge(fabric_edge)) begin
        fabric_edge++;
      end
      begin
        credit_release_t request;
        request.edge_number = sample_edge;
        request.counts = counts;
        partner.releases.push_back(request);
        if (second_counts != '0) begin
          second_edge = fabric_edge + step % 2;
          request.edge_number = second_edge;
          request.counts = second_counts;
          partner.releases.push_back(request);
          grants++;
        end
      end
      for (int v = 0; v < NUM_VC; v++) begin
        held[v] -= int'(counts[8*v +: 8]) + int'(second_counts[8*v +: 8]);
      end
      held[vc] += grants;
      router.set_budget_all(0);
      router.send_budget[vc] = grants;
      while (now_edge + 1 < fabric_edge) begin
        @(posedge tick);
      end
      if (fab_tx_ready[vc]) begin
        bench_error($sformatf("bypass: VC %0d return sampled at edge %0d granted before fabric edge %0d", vc,
                              sample_edge, fabric_edge));
      end
      for (int grant = 0; grant <= grants; grant++) begin
        wait_edges(2);
        if (fab_tx_ready[vc] != (grant < grants)) begin
          bench_error($sformatf("bypass: VC %0d grant %0d of %0d after the return sampled at edge %0d is %0d", vc,
                                grant + 1, grants, sample_edge, fab_tx_ready[vc]));
        end
      end
    end
    router.offer_blocked_percent = 0;
    router.set_budget_all(0);
    router.send_enable = 0;
    partner.hold_delivery = '0;
    drain(6000, "bypass");

    // window full, credits returned, frames waiting, then one ACK
    partner.ack_enable = 0;
    router.set_budget_all(16);
    router.send_enable = 1;
    wait_edges(500);
    partner.ack_hold_seq = partner.expected_seq - 12'd129;
    partner.ack_hold = 1;
    partner.ack_enable = 1;
    partner.ack_pending = 1;
    wait_edges(200);
    router.set_budget_all(1);
    wait_edges(200);
    release_at = now_edge + 4;
    partner.watch_from = release_at;
    partner.watch_result = -1;
    partner.ack_hold_seq = partner.expected_seq - 12'd128;
    begin
      credit_release_t request;
      request.edge_number = release_at;
      request.counts = '0;
      partner.releases.push_back(request);
    end
    wait_edges(40);
    ack_latency = partner.watch_result < 0 ? -1 : int'(partner.watch_result - release_at);
    partner.ack_hold = 0;
    partner.ack_pending = 1;
    drain(6000, "ack bypass");

    // the same measurement for a NAK on a full window
    partner.ack_enable = 0;
    router.set_budget_all(17);
    router.send_enable = 1;
    wait_edges(500);
    release_at = now_edge + 4;
    partner.watch_from = release_at;
    partner.watch_result = -1;
    partner.force_nak_explicit = 1;
    partner.force_nak_seq = partner.expected_seq - 12'd128;
    partner.force_nak_edge = release_at;
    wait_edges(12);
    read_register(REG_STATUS, status);
    if (status[2:0] != 3'b101) begin
      bench_error($sformatf("bypass: STATUS %03b during a replay of the whole window, expected 101", status[2:0]));
    end
    wait_edges(10);
    nak_latency = partner.watch_result < 0 ? -1 : int'(partner.watch_result - release_at);
    partner.force_nak_explicit = 0;
    partner.ack_enable = 1;
    partner.ack_pending = 1;
    $display("bypass: first new beat %0d cycles after a window-freeing ACK, first replayed beat %0d after a NAK",
             ack_latency, nak_latency);
    // the ACK frees the window for a launch into S0 at t + 1, S4 loads the output register at t + 5, and the
    // beat is transferred at t + 6
    if (ack_latency != 6) begin
      bench_error($sformatf("bypass: first beat %0d cycles after the window-freeing ACK, expected 6", ack_latency));
    end
    if (nak_latency < 0 || nak_latency > 8) begin
      bench_error($sformatf("bypass: replay %0d cycles after the NAK", nak_latency));
    end
    drain(6000, "nak bypass");
    expect_register(REG_STATUS, 32'h1, "bypass STATUS after the replay");
    credit_watch = 0;
    credit_batches(70);
  endtask

  // random returns of one group at a time against the credit watch, with the shared pool at or near its limit
  task automatic credit_batches(int rounds);
    int handshakes;
    int spacing [5];
    spacing = '{0, 1, 3, 12, 40};

    // after a re-initialization every VC fills the pool before the first ordered set of either group, which
    // returns nothing and must find the credit baselines at zero
    handshakes = partner.handshakes;
    write_register(REG_CTRL, 32'h1);
    wait_link_up(4000, "credit batches", handshakes);
    watch_start();
    partner.hold_delivery = '1;
    partner.ack_enable = 0;
    router.set_budget_all(-1);
    router.send_enable = 1;
    wait_edges(400);
    for (int group = 0; group < 2; group++) begin
      credit_release_t request;
      request.edge_number = now_edge + partner.delay_out + 2;
      if (!is_fab_edge(request.edge_number + 1)) begin
        request.edge_number++;
      end
      request.counts = '0;
      partner.release_group = group;
      partner.releases.push_back(request);
      wait_edges(partner.delay_out + 8);
    end
    partner.release_group = 0;
    partner.ack_enable = 1;

    router.offer_alternate = 1;
    credit_exact = 1;
    for (int v = 0; v < NUM_VC; v++) begin
      router.send_budget[v] = chance(75) ? -1 : 0;
    end
    wait_edges(300);
    for (int round = 0; round < rounds; round++) begin
      int group;
      int total;
      int parts;
      int limit;
      bit paired;
      int held [NUM_VC];
      longint release_edge;
      group = NUM_VC > 4 ? random_below(2) : 0;
      paired = chance(50);
      credit_exact = 0;
      router.offer_alternate = !paired;
      wait_edges(8);
      credit_exact = !paired;

      // In a paired round the router feeds only the group at full rate, and a second small return of the
      // group is sampled at a fabric edge that admits a frame of the first. The next ordered sets are far
      // apart, so the pool fills up again before the other group reports.
      if (paired) begin
        for (int v = 0; v < NUM_VC; v++) begin
          router.send_budget[v] = (v / 4 == group) ? -1 : 0;
        end
        partner.ack_repeat = 0;
        partner.os_gap = 30 + random_below(20);
        parts = 2;
        limit = 6;
      end else begin
        partner.ack_repeat = spacing[random_below(5)];
        partner.os_gap = spacing[random_below(5)];
        parts = 1 + int'(chance(60));
        limit = 24;
      end
      total = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        held[v] = partner.occupancy[v];
      end
      release_edge = now_edge + partner.delay_out + 2;
      for (int part = 0; part < parts; part++) begin
        credit_release_t request;
        request.counts = '0;
        for (int i = 0; i < 4; i++) begin
          int v;
          int count;
          v = 4 * group + i;
          count = 0;
          if (v < NUM_VC && held[v] > 0 && chance(70)) begin
            count = 1 + random_below(held[v] < limit ? held[v] : limit);
          end
          if (v < NUM_VC) begin
            request.counts[8*v +: 8] = 8'(count);
            held[v] -= count;
          end
          total += count;
        end
        request.edge_number = release_edge;
        partner.releases.push_back(request);
        release_edge += paired ? 4 + 2 * random_below(total > 1 ? total : 1) : 2 + random_below(12);
        if (paired && !is_fab_edge(release_edge)) begin
          release_edge++;
        end
      end
      wait_edges(int'(release_edge - now_edge) + 4 + random_below(4 * total + 60));
      if (!paired) begin
        for (int v = 0; v < NUM_VC; v++) begin
          router.send_budget[v] = chance(75) ? -1 : 0;
        end
      end
    end
    router.set_budget_all(0);
    wait_edges(20);
    $display("credit batches: %0d frames admitted, %0d credits returned, %0d shared in use", router.admitted_total,
             watch_returns, watch_shared());
    credit_exact = 0;
    credit_watch = 0;
    router.offer_alternate = 0;
    partner.ack_repeat = 0;
    partner.os_gap = 0;
    drain(8000, "credit batches");
  endtask

  // registers: reset values, access types, SLVERR, wstrb and collisions
  task automatic do_check_register(input logic [11:0] address, input logic [31:0] expected, input bit writable,
                                input logic [31:0] mask);
    logic [31:0] value;
    logic [1:0] response;
    cfg_read(address, value, response);
    if (response != RESP_OKAY || value != expected) begin
      bench_error($sformatf("registers: %03h reads %08h response %0d, reset value %08h", address, value, response,
                            expected));
    end
    cfg_write(address, 32'hFFFF_FFFF, 4'hF, response, random_below(3));
    if (writable) begin
      if (response != RESP_OKAY) begin
        bench_error($sformatf("registers: write to %03h answered %0d", address, response));
      end
      expect_register(address, mask, "registers all ones");
      cfg_write(address, 32'hA5C3_5A3C, 4'b0001, response, 0);
      expect_register(address, mask & 32'hFFFF_FF3C, "registers wstrb 0001");
      cfg_write(address, 32'hA5C3_5A3C, 4'b0010, response, 1);
      expect_register(address, mask & 32'hFFFF_5A3C, "registers wstrb 0010");
      cfg_write(address, 32'h0000_0000, 4'b1100, response, 2);
      expect_register(address, mask & 32'h0000_5A3C, "registers wstrb 1100");
      cfg_write(address, expected, 4'hF, response, 0);
      expect_register(address, expected, "registers restore");
    end else begin
      if (response != RESP_SLVERR) begin
        bench_error($sformatf("registers: write to read-only %03h answered %0d", address, response));
      end
      expect_register(address, expected, "registers read-only after a write");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    partner.delay_in = 4;
    partner.delay_out = 4;
    power_up();
    check_register(REG_ID, ID_VALUE, 0, '0);
    check_register(REG_CONFIG, NUM_VC, 0, '0);
    check_register(REG_REPLAY_TIMEOUT, 1024, 1, 32'h0000_FFFF);
    check_register(REG_NAK_REPEAT, 512, 1, 32'h0000_FFFF);
    check_register(REG_INIT_QUIET, 32, 1, 32'h0000_00FF);
    check_register(REG_INIT_REPEAT, 1024, 1, 32'h0000_FFFF);
    check_register(REG_REPLAY_COUNT, 0, 0, '0);
    check_register(REG_NAK_REPLAY_MAX, 0, 0, '0);
    check_register(REG_NAK_REPLAY_SEQ, 0, 0, '0);
    check_register(REG_ERR_FRAME_CRC, 0, 0, '0);
    check_register(REG_ERR_SEQUENCE, 0, 0, '0);
    check_register(REG_ERR_CREDIT, 0, 0, '0);
    check_register(REG_QUEUE_FULL_DROPS, 0, 0, '0);
    wait_link_up(3000, "registers");
    watch_start();
    check_register(REG_ERR_ORDERED_SET, 0, 0, '0);
    check_register(REG_INIT_DROPS, 0, 0, '0);
    expect_register(REG_STATUS, 32'h1, "registers STATUS");
    begin
      logic [31:0] idle_first;
      longint first_edge;
      for (int v = 0; v < NUM_VC; v++) begin
        read_register(REG_IDLE + 12'(8 * v), value);
        if (v == 0) begin
          idle_first = value;
          first_edge = read_handshake_edge;
        end else if (int'(value - idle_first) != int'(read_handshake_edge - first_edge)) begin
          bench_error($sformatf("registers: IDLE[%0d] is %0d, IDLE[0] was %0d %0d cycles earlier", v, value, idle_first,
                                read_handshake_edge - first_edge));
        end
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      cfg_read(REG_STARVED + 12'(8 * v), value, response);
      if (response != RESP_OKAY || value != 0) begin
        bench_error($sformatf("registers: STARVED[%0d] reads %0d response %0d", v, value, response));
      end
      cfg_write(REG_IDLE + 12'(8 * v), 0, 4'hF, response, 0);
      if (response != RESP_SLVERR) begin
        bench_error($sformatf("registers: write to IDLE[%0d] answered %0d", v, response));
      end
    end

    // CTRL bits read as zero
    expect_register(REG_CTRL, 0, "registers CTRL");
    cfg_write(REG_CTRL, 32'hFFFF_FFFC, 4'hF, response, 0);
    if (response != RESP_OKAY) begin
      bench_error("registers: write to CTRL answered an error");
    end
    expect_register(REG_CTRL, 0, "registers CTRL");

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      logic [11:0] unmapped [6];
      unmapped = '{12'h044, 12'h0FC, 12'h140, 12'h144, 12'h800, 12'hFFC};
      address = unmapped[i];
      cfg_read(address, value, response);
      if (response != RESP_SLVERR || value != 0) begin
        bench_error($sformatf("registers: unmapped %03h reads %08h response %0d", address, value, response));
      end
      cfg_write(address, 32'h1234_5678, 4'hF, response, i % 3);
      if (response != RESP_SLVERR) begin
        bench_error($sformatf("registers: write to unmapped %03h answered %0d", address, response));
      end
    end

    // low address bits are ignored
    write_register(REG_NAK_REPEAT, 32'h0000_0123);
    expect_register(REG_NAK_REPEAT + 12'h3, 32'h0000_0123, "registers byte address");
    write_register(REG_NAK_REPEAT + 12'h2, 32'h0000_0200);
    expect_register(REG_NAK_REPEAT, 32'h0000_0200, "registers byte address");

    // a write and a read in the same cycle: the read returns the new value
    for (int i = 0; i < 3; i++) begin
      logic [31:0] data;
      data = 32'h0000_1000 + i * 32'h111;
      cfg_write_read(REG_REPLAY_TIMEOUT, data, read_value);
      if (read_value != data) begin
        bench_error($sformatf("registers: read beside a write returned %08h, expected the new value %08h", read_value,
                              data));
      end
    end
    write_register(REG_REPLAY_TIMEOUT, 1024);

    // stats_clear while a counter counts every cycle
    partner.os_corrupt_percent = 100;
    partner.os_gap = 0;
    traffic(-1, -1);
    wait_edges(200);
    read_register(REG_ERR_ORDERED_SET, value);
    if (value < 20) begin
      bench_error($sformatf("registers: ERR_ORDERED_SET only %0d under corrupted ordered sets", value));
    end
    write_register(REG_CTRL, 32'h2);
    read_register(REG_ERR_ORDERED_SET, read_value);
    if (read_value >= value) begin
      bench_error($sformatf("registers: stats_clear left ERR_ORDERED_SET at %0d", read_value));
    end
    partner.os_corrupt_percent = 0;
    drain(10000, "registers");
    wait_edges(1200);
    write_register(REG_CTRL, 32'h2);
    wait_edges(20);
    expect_register(REG_ERR_ORDERED_SET, 0, "registers stats_clear");
    expect_register(REG_REPLAY_COUNT, 0, "registers stats_clear");
  endtask

  // STARVED and IDLE, exact counts from fab_tx_pending
  task automatic test_starved_idle();
    int open_vc;
    int heavy_vc;
    int pulse [NUM_VC];
    logic [31:0] starved_before [NUM_VC];
    logic [31:0] idle_before [NUM_VC];
    longint edge_before [NUM_VC];
    logic [31:0] starved_after;
    logic [31:0] idle_after;
    int expected;
    partner.delay_in = 4;
    partner.delay_out = 4;
    bring_up();
    open_vc = random_below(NUM_VC);
    heavy_vc = (open_vc + 1 + random_below(NUM_VC - 1)) % NUM_VC;

    // every VC but one holds a frame and one VC holds the whole shared pool, so only open_vc has a credit
    partner.hold_delivery = '1;
    router.pending_override = 1;
    router.pending_value = '0;
    router.set_budget_all(1);
    router.send_budget[open_vc] = 0;
    router.send_budget[heavy_vc] = 1 + SHARED;
    router.send_enable = 1;
    wait_edges(900);
    router.send_enable = 0;
    if (router.admitted_total != NUM_VC - 1 + SHARED) begin
      bench_error($sformatf("pending counts: %0d frames admitted, expected %0d", router.admitted_total, NUM_VC - 1 + SHARED));
    end
    wait_edges(50);

    for (int round = 0; round < 2; round++) begin
      int longest;
      longest = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        pulse[v] = 3 + random_below(20);
        longest = pulse[v] > longest ? pulse[v] : longest;
        read_register(REG_STARVED + 12'(8 * v), starved_before[v]);
        read_register(REG_IDLE + 12'(8 * v), idle_before[v]);
        edge_before[v] = read_handshake_edge;
      end
      wait_edges(24);
      for (int cycle = 0; cycle <= longest; cycle++) begin
        wait_fab_sample();
        for (int v = 0; v < NUM_VC; v++) begin
          router.pending_value[v] = cycle < pulse[v];
        end
      end
      wait_edges(24);
      for (int v = 0; v < NUM_VC; v++) begin
        read_register(REG_STARVED + 12'(8 * v), starved_after);
        expected = (v == open_vc) ? 0 : 2 * pulse[v];
        if (int'(starved_after - starved_before[v]) != expected) begin
          bench_error($sformatf("pending counts: STARVED[%0d] rose by %0d, expected %0d (pending for %0d fabric cycles)", v,
                                starved_after - starved_before[v], expected, pulse[v]));
        end
        read_register(REG_IDLE + 12'(8 * v), idle_after);
        expected = (v == open_vc) ? int'(read_handshake_edge - edge_before[v]) - 2 * pulse[v] : 0;
        if (int'(idle_after - idle_before[v]) != expected) begin
          bench_error($sformatf("pending counts: IDLE[%0d] rose by %0d, expected %0d", v, idle_after - idle_before[v],
                                expected));
        end
      end
    end

    // credits back: every VC idle again
    partner.hold_delivery = '0;
    wait_edges(600);
    for (int v = 0; v < NUM_VC; v++) begin
      read_register(REG_STARVED + 12'(8 * v), starved_before[v]);
      read_register(REG_IDLE + 12'(8 * v), idle_before[v]);
      edge_before[v] = read_handshake_edge;
    end
    wait_edges(60);
    for (int v = 0; v < NUM_VC; v++) begin
      read_register(REG_STARVED + 12'(8 * v), starved_after);
      if (starved_after != starved_before[v]) begin
        bench_error($sformatf("pending counts: STARVED[%0d] rose with credit and nothing pending", v));
      end
      read_register(REG_IDLE + 12'(8 * v), idle_after);
      if (int'(idle_after - idle_before[v]) != int'(read_handshake_edge - edge_before[v])) begin
        bench_error($sformatf("pending counts: IDLE[%0d] rose by %0d over %0d cycles with credit", v, idle_after - idle_before[v],
                              read_handshake_edge - edge_before[v]));
      end
    end

    // a fabric reset of 20 fabric cycles stops IDLE from fabric edge 4 until at most fabric edge 5 after the
    // release, which is 34 to 42 link cycles, with half the VCs pending throughout
    for (int v = 0; v < NUM_VC; v++) begin
      router.pending_value[v] = v >= NUM_VC / 2;
    end
    wait_edges(40);
    for (int v = 0; v < NUM_VC; v++) begin
      read_register(REG_STARVED + 12'(8 * v), starved_before[v]);
      read_register(REG_IDLE + 12'(8 * v), idle_before[v]);
      edge_before[v] = read_handshake_edge;
    end
    do begin
      @(negedge clk_link);
    end while (!is_fab_edge(now_edge + 1));
    rst_fab_n = 0;
    fab_reset_from = now_edge + 1;
    fab_reset_to = -1;
    repeat (40) begin
      @(negedge clk_link);
    end
    rst_fab_n = 1;
    fab_reset_to = now_edge + 1;
    wait_edges(40);
    for (int v = 0; v < NUM_VC; v++) begin
      int lost;
      read_register(REG_STARVED + 12'(8 * v), starved_after);
      if (starved_after != starved_before[v]) begin
        bench_error($sformatf("fabric reset: STARVED[%0d] rose by %0d", v, starved_after - starved_before[v]));
      end
      read_register(REG_IDLE + 12'(8 * v), idle_after);
      lost = int'(read_handshake_edge - edge_before[v]) - int'(idle_after - idle_before[v]);
      if (router.pending_value[v] ? idle_after != idle_before[v] : (lost < 34 || lost > 42)) begin
        bench_error($sformatf("fabric reset: IDLE[%0d] rose by %0d over %0d cycles, pending %0d", v,
                              idle_after - idle_before[v], read_handshake_edge - edge_before[v], router.pending_value[v]));
      end
    end
    router.pending_override = 0;
    drain(6000, "pending counts");
  endtask

  // replay timer: a lost last frame, withheld ACKs and ACKs that stop short
  task automatic test_replay_timer();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [11:0] first;
    int accepted_before;
    int timer_before;
    int timeout;
    timeout = 160;
    partner.delay_in = 20;
    partner.delay_out = 20;
    bring_up();
    set_block_timers(timeout, 512, 32, 1024);
    order_start(timeout);

    // the last frame of a burst is lost, so no later frame shows the gap and no NAK is sent
    read_register(REG_REPLAY_COUNT, replays_before);
    accepted_before = partner.accepted_frames;
    first = partner.monitor_next;
    partner.in_loss_seq = first + 12'd5;
    partner.in_loss_armed = 1;
    router.set_budget_all(0);
    router.send_budget[2] = 6;
    router.send_enable = 1;
    wait_edges(timeout + 200);
    read_register(REG_REPLAY_COUNT, replays_after);
    if (partner.in_lost_frames != 1 || partner.in_loss_armed) begin
      bench_error("replay timer: the last frame of the burst was not lost on the wire");
    end
    if (order_timer_replays != 1 || order_timer_seq != first + 12'd5) begin
      bench_error($sformatf("replay timer: %0d timer replays, the last from %0d, expected one from %0d after a lost frame",
                            order_timer_replays, order_timer_seq, first + 12'd5));
    end
    if (replays_after != replays_before + 1) begin
      bench_error($sformatf("replay timer: REPLAY_COUNT went from %0d to %0d after one timer replay", replays_before,
                            replays_after));
    end
    if (partner.accepted_frames != accepted_before + 6 || partner.expected_seq != first + 12'd6) begin
      bench_error($sformatf("replay timer: partner accepted %0d of 6 frames after the lost one was replayed",
                            partner.accepted_frames - accepted_before));
    end
    if (order_base != first + 12'd6) begin
      bench_error($sformatf("replay timer: oldest unacknowledged frame is %0d after the replay, expected %0d", order_base,
                            first + 12'd6));
    end

    // ACKs withheld, so the whole window is replayed at every expiry
    read_register(REG_REPLAY_COUNT, replays_before);
    timer_before = order_timer_replays;
    accepted_before = partner.accepted_frames;
    first = partner.monitor_next;
    partner.ack_enable = 0;
    router.send_budget[1] = 9;
    router.send_budget[6] = 9;
    wait_edges(3 * timeout + 60);
    partner.ack_enable = 1;
    partner.ack_pending = 1;
    wait_edges(timeout + 100);
    read_register(REG_REPLAY_COUNT, replays_after);
    if (order_timer_replays - timer_before < 2) begin
      bench_error($sformatf("replay timer: %0d timer replays in %0d cycles without an ACK", order_timer_replays -
                            timer_before, 3 * timeout + 60));
    end
    if (order_timer_seq != first) begin
      bench_error($sformatf("replay timer: replay without ACKs starts at %0d, expected %0d", order_timer_seq, first));
    end
    if (replays_after - replays_before != order_timer_replays - timer_before) begin
      bench_error($sformatf("replay timer: REPLAY_COUNT rose by %0d for %0d timer replays seen at mac_tx",
                            replays_after - replays_before, order_timer_replays - timer_before));
    end
    if (partner.accepted_frames != accepted_before + 18 || order_base != first + 12'd18) begin
      bench_error($sformatf("replay timer: %0d of 18 frames accepted, oldest unacknowledged %0d, expected %0d",
                            partner.accepted_frames - accepted_before, order_base, first + 12'd18));
    end

    // ACKs stop short of the window, so each replay starts behind the first frames of the burst
    read_register(REG_REPLAY_COUNT, replays_before);
    timer_before = order_timer_replays;
    accepted_before = partner.accepted_frames;
    first = partner.monitor_next;
    partner.ack_enable = 0;
    router.send_budget[0] = 5;
    router.send_budget[4] = 5;
    router.send_budget[7] = 2;
    while (partner.monitor_next != first + 12'd12) begin
      wait_edges(1);
    end
    partner.ack_hold_seq = first + 12'd3;
    partner.ack_hold = 1;
    partner.ack_enable = 1;
    partner.ack_pending = 1;
    wait_edges(3 * timeout + 60);
    partner.ack_hold = 0;
    partner.ack_pending = 1;
    wait_edges(timeout + 100);
    read_register(REG_REPLAY_COUNT, replays_after);
    if (order_timer_replays - timer_before < 2 || order_timer_seq != first + 12'd4) begin
      bench_error($sformatf("replay timer: %0d replays with ACKs up to %0d, the last from %0d, expected at least 2 from %0d",
                            order_timer_replays - timer_before, first + 12'd3, order_timer_seq, first + 12'd4));
    end
    if (replays_after - replays_before != order_timer_replays - timer_before) begin
      bench_error($sformatf("replay timer: REPLAY_COUNT rose by %0d for %0d timer replays seen at mac_tx",
                            replays_after - replays_before, order_timer_replays - timer_before));
    end
    if (partner.accepted_frames != accepted_before + 12 || order_base != first + 12'd12) begin
      bench_error($sformatf("replay timer: %0d of 12 frames accepted, oldest unacknowledged %0d, expected %0d",
                            partner.accepted_frames - accepted_before, order_base, first + 12'd12));
    end
    expect_register(REG_NAK_REPLAY_MAX, 0, "replay timer NAK_REPLAY_MAX");
    $display("replay timer: %0d timer replays, first frames %0d to %0d cycles after the window last opened or moved, timeout %0d",
             order_timer_replays, order_quiet_least, order_quiet_most, timeout);

    // the same under full traffic both ways, with ordered sets to the block lost in bursts
    traffic(-1, -1);
    for (int burst = 0; burst < 4; burst++) begin
      wait_edges(150 + random_below(100));
      partner.os_loss_percent = 100;
      wait_edges(timeout + 20 + random_below(timeout));
      partner.os_loss_percent = 0;
    end
    drain(6000, "replay timer");
    order_watch = 0;
    $display("replay timer: %0d timer replays in all", order_timer_replays);
  endtask

  // NAKs while the MAC holds mac_tx_tready low, go-back-N from the NAK's frame
  task automatic test_nak_stall();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] worst;
    logic [31:0] worst_seq;
    int stall_from [14];
    int stall_length [14];
    stall_from = '{-4, -2, 0, 0, 1, 2, 3, 5, 6, 7, -30, -10, 4, 8};
    stall_length = '{3, 6, 1, 4, 10, 20, 40, 2, 12, 30, 31, 60, 1, 5};
    partner.delay_in = 6;
    partner.delay_out = 6;
    bring_up();
    order_start(1024);
    read_register(REG_REPLAY_COUNT, replays_before);
    traffic(-1, -1);
    wait_edges(200);
    for (int i = 0; i < 14 + 16; i++) begin
      longint nak_edge;
      int replays;
      nak_edge = now_edge + 20;
      if (i < 14) begin
        partner.tready_low_from = nak_edge + stall_from[i];
        partner.tready_low_until = nak_edge + stall_from[i] + stall_length[i];
      end else begin
        // random MAC ready around the NAK
        partner.ready_mode = 2;
        partner.ready_percent = 30 + random_below(60);
      end
      replays = order_nak_replays;
      partner.force_nak_edge = nak_edge;
      wait_edges(130);
      partner.ready_mode = 0;
      if (order_nak_replays != replays + 1) begin
        bench_error($sformatf("nak stall: NAK at edge %0d started no replay seen at mac_tx", nak_edge));
      end
    end
    read_register(REG_REPLAY_COUNT, replays_after);
    read_register(REG_NAK_REPLAY_MAX, worst);
    read_register(REG_NAK_REPLAY_SEQ, worst_seq);
    if (replays_after - replays_before != order_nak_replays + order_timer_replays) begin
      bench_error($sformatf("nak stall: REPLAY_COUNT rose by %0d for %0d replays seen at mac_tx",
                            replays_after - replays_before, order_nak_replays + order_timer_replays));
    end
    if (int'(worst) != order_nak_worst || worst_seq[11:0] != order_nak_worst_seq) begin
      bench_error($sformatf("nak stall: NAK_REPLAY_MAX %0d for NAK %0d, bench measured %0d for NAK %0d", worst,
                            worst_seq[11:0], order_nak_worst, order_nak_worst_seq));
    end
    $display("nak stall: %0d NAK replays, longest %0d cycles from NAK %0d with tready low included, at most %0d with tready high",
             order_nak_replays, order_nak_worst, order_nak_worst_seq, order_ready_most);
    drain(6000, "nak stall");
    order_watch = 0;
  endtask

  // frames accepted by the partner in each of four spans of 250 link cycles
  task automatic count_progress(input int least, input string what, output int fewest, output int total);
    fewest = 1 << 30;
    total = 0;
    for (int span = 0; span < 4; span++) begin
      int accepted_before;
      int moved;
      accepted_before = partner.accepted_frames;
      wait_edges(250);
      moved = partner.accepted_frames - accepted_before;
      if (moved < least) begin
        bench_error($sformatf("%s: %0d frames accepted by the partner in 250 link cycles, at least %0d expected", what,
                              moved, least));
      end
      if (moved < fewest) begin
        fewest = moved;
      end
      total += moved;
    end
  endtask

  // REPLAY_TIMEOUT from 0, below the latency of a replay's first beat, up to beyond the round trip, at half load
  // both ways
  task automatic test_short_timeout();
    int timeouts [8];
    timeouts = '{0, 1, 2, 3, 4, 5, 8, 40};
    partner.delay_in = 12;
    partner.delay_out = 12;
    bring_up();
    router.send_percent = 50;
    partner.send_gap_percent = 50;
    foreach (timeouts[i]) begin
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      int fewest;
      int total;
      write_register(REG_REPLAY_TIMEOUT, timeouts[i]);
      order_start(timeouts[i]);
      read_register(REG_REPLAY_COUNT, replays_before);
      traffic(-1, -1);
      wait_edges(200);
      count_progress(5, $sformatf("short timeout %0d", timeouts[i]), fewest, total);
      read_register(REG_REPLAY_COUNT, replays_after);
      $display("short timeout: REPLAY_TIMEOUT %0d, %0d frames accepted in 1000 link cycles, at least %0d in every 250, %0d replays",
               timeouts[i], total, fewest, replays_after - replays_before);
      if (timeouts[i] <= 8 && replays_after == replays_before) begin
        bench_error($sformatf("short timeout %0d: no timer replay with a timeout below the round trip", timeouts[i]));
      end
      order_watch = 0;
      write_register(REG_REPLAY_TIMEOUT, 1024);
      drain(6000, $sformatf("short timeout %0d", timeouts[i]));
    end
  endtask

  // the partner repeats its NAK every 1 to 6 link cycles while it waits, and every 64 for comparison
  task automatic test_nak_repeat_short();
    int repeats [7];
    repeats = '{1, 2, 3, 4, 5, 6, 64};
    partner.delay_in = 12;
    partner.delay_out = 12;
    bring_up();
    order_start(1024);
    router.send_percent = 50;
    partner.send_gap_percent = 50;
    foreach (repeats[i]) begin
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      int fewest;
      int total;
      read_register(REG_REPLAY_COUNT, replays_before);
      partner.nak_repeat = repeats[i];
      partner.in_frame_corrupt_percent = 1;
      traffic(-1, -1);
      wait_edges(200);

      // one frame lost on the wire as well, so that every setting sees the partner wait
      partner.in_loss_seq = partner.monitor_next + 12'd2;
      partner.in_loss_armed = 1;
      count_progress(10, $sformatf("nak repeat short %0d", repeats[i]), fewest, total);
      partner.in_frame_corrupt_percent = 0;
      partner.nak_repeat = 512;
      read_register(REG_REPLAY_COUNT, replays_after);
      $display("nak repeat short: partner NAK_REPEAT %0d, %0d frames accepted in 1000 link cycles, at least %0d in every 250, %0d replays",
               repeats[i], total, fewest, replays_after - replays_before);
      if (replays_after == replays_before) begin
        bench_error($sformatf("nak repeat short %0d: no frame was lost or refused, so no NAK was repeated", repeats[i]));
      end
      partner.in_loss_armed = 0;
      drain(6000, $sformatf("nak repeat short %0d", repeats[i]));
    end
    order_watch = 0;
  endtask

  // a good frame ends the wait at every phase of the NAK repeat
  task automatic test_nak_wait_end();
    bit phase_seen [64];
    int phases;
    partner.delay_in = 8;
    partner.delay_out = 8;
    bring_up();
    write_register(REG_NAK_REPEAT, 64);
    partner.replay_enable = 0;
    partner.set_budget_all(0);
    partner.send_enable = 1;
    partner.log_block_os = 1;
    for (int i = 0; i < 64; i++) begin
      phase_seen[i] = 0;
    end
    for (int offset = 0; offset < 64; offset++) begin
      logic [11:0] seq;
      longint first_nak;
      longint last_nak;
      longint ack_edge;
      longint start;
      seq = partner.next_seq;

      // one bad frame, so the receiver waits for it
      partner.corrupt_percent = 100;
      partner.send_budget[offset % NUM_VC] = 1;
      start = now_edge;
      while (partner.next_seq == seq && now_edge - start < 100) begin
        wait_edges(1);
      end
      partner.corrupt_percent = 0;
      partner.block_os_log.delete();
      partner.block_os_edges.delete();
      first_nak = -1;
      while (first_nak < 0 && now_edge - start < 200) begin
        wait_edges(1);
        foreach (partner.block_os_log[j]) begin
          if (first_nak < 0 && partner.block_os_log[j][63:62] == KIND_NAK) begin
            first_nak = partner.block_os_edges[j];
          end
        end
      end
      if (first_nak < 0) begin
        bench_error($sformatf("nak wait end: no NAK for bad frame %0d", seq));
        break;
      end

      // the same frame good, its beats arriving one cycle later in each round
      partner.force_replay_seq = seq;
      partner.force_replay_edge = first_nak + 20 + offset;
      wait_edges(int'(partner.force_replay_edge - now_edge) + 60);

      ack_edge = -1;
      last_nak = -1;
      foreach (partner.block_os_log[j]) begin
        logic [63:0] word;
        word = partner.block_os_log[j];
        if (word[63:62] == KIND_NAK) begin
          if (word[61:50] != seq) begin
            bench_error($sformatf("nak wait end: offset %0d, NAK %0d at edge %0d, and only frame %0d was refused", offset,
                                  word[61:50], partner.block_os_edges[j], seq));
          end else if (ack_edge >= 0) begin
            bench_error($sformatf("nak wait end: offset %0d, NAK %0d at edge %0d after ACK %0d at edge %0d", offset,
                                  word[61:50], partner.block_os_edges[j], seq, ack_edge));
          end else begin
            last_nak = partner.block_os_edges[j];
          end
        end
        if (word[63:62] == KIND_ACK && word[61:50] == seq && ack_edge < 0) begin
          ack_edge = partner.block_os_edges[j];
        end
      end
      if (ack_edge < 0) begin
        bench_error($sformatf("nak wait end: offset %0d, no ACK %0d after the good frame", offset, seq));
      end else if (last_nak >= 0) begin
        phase_seen[int'((ack_edge - last_nak) % 64)] = 1;
      end
      partner.force_replay_edge = -1;
    end
    phases = 0;
    for (int i = 0; i < 64; i++) begin
      phases += phase_seen[i];
    end
    $display("nak wait end: ACK after the last NAK at %0d of 64 phases of the NAK repeat", phases);
    if (phases != 64) begin
      bench_error($sformatf("nak wait end: the good frame ended the wait at only %0d of 64 phases", phases));
    end
    partner.log_block_os = 0;
    partner.replay_enable = 1;
    write_register(REG_NAK_REPEAT, 512);
    drain(6000, "nak wait end");
  endtask

  // scan mode with scan_clk at rest: clk_link is deselected at the root, so the block holds every output
  // and takes nothing until scan_mode falls
  task automatic test_scan_mode();
    logic [63:0] held_set;
    logic [NUM_VC-1:0] held_ready;
    logic [7:0] held_flags;
    logic [31:0] value;
    partner.delay_in = 8;
    partner.delay_out = 8;
    bring_up();
    wait_edges(300);

    // scan_mode changes only while clk_link is low, and the freeze lasts a whole number of configuration
    // cycles, so the divided clocks keep their phase against the bench
    do begin
      cfg_wait_drive();
    end while (os_tx_valid || mac_tx_tvalid || !partner.idle());
    scan_mode = 1;
    cfg_araddr = REG_ID;
    cfg_arvalid = 1;
    cfg_rready = 1;
    held_set = os_tx_data;
    held_ready = fab_tx_ready;
    held_flags = {os_tx_valid, mac_tx_tvalid, mac_rx_tready, fab_rx_valid, cfg_arready, cfg_awready, cfg_rvalid,
                  cfg_bvalid};
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge tick);
      if (os_tx_data != held_set || fab_tx_ready != held_ready ||
          {os_tx_valid, mac_tx_tvalid, mac_rx_tready, fab_rx_valid, cfg_arready, cfg_awready, cfg_rvalid,
           cfg_bvalid} != held_flags) begin
        bench_error($sformatf("scan mode: outputs moved on clk_link %0d cycles into scan mode", cycle));
        break;
      end
    end
    @(negedge clk_link);
    scan_mode = 0;

    // the read held through scan mode is taken at the next configuration edge
    cfg_wait_sample();
    if (!cfg_arready || cfg_rvalid) begin
      bench_error("scan mode: the read address was not pending when scan_mode fell");
    end
    cfg_wait_drive();
    cfg_arvalid = 0;
    cfg_wait_sample();
    if (cfg_rvalid) begin
      bench_error("scan mode: rvalid in the configuration cycle of the read address handshake");
    end
    cfg_wait_sample();
    if (!cfg_rvalid || cfg_rdata != ID_VALUE || cfg_rresp != RESP_OKAY) begin
      bench_error($sformatf("scan mode: ID read after scan mode gives valid %0d data %08h resp %0d", cfg_rvalid,
                            cfg_rdata, cfg_rresp));
    end
    cfg_wait_drive();
    cfg_rready = 0;

    // traffic both ways afterwards, nothing lost
    read_register(REG_STATUS, value);
    if (value[0] != 1'b1) begin
      bench_error($sformatf("scan mode: STATUS %08h after scan mode, link not running", value));
    end
    traffic(-1, -1);
    wait_edges(1500);
    drain(6000, "scan mode");
    scan_clock();

    // a full reset after scan, then traffic both ways
    restart();
    bring_up();
    traffic(-1, -1);
    wait_edges(1000);
    drain(6000, "after scan");
  endtask

  // scan_clk at the root, first with the dividers running (scan_en low), then in shift (scan_en high)
  // The reads and reset edges below are counted in scan_clk edges. div_sync is held low, since a pulse
  // sampled by scan_clk would move the phase.
  task automatic scan_clock();
    int handshake;
    int scan_edges;
    int reset_edge;
    partner.active = 0;
    router.check_stability = 0;
    router.ready_mode = 2;
    router.ready_mask = '0;
    stream_checks = 0;
    div_sync_period = 0;
    wait_edges(20);
    @(negedge clk_link);
    scan_mode = 1;
    scan_en = 0;
    scan_watch = 1;
    scan_clock_on = 1;
    @(negedge scan_clk);
    if (!cfg_arready || cfg_rvalid || fab_tx_ready != '1 || !mac_rx_tready) begin
      bench_error($sformatf("scan clock: block not idle on scan_clk (arready %0d, rvalid %0d, fab_tx_ready %02h, mac_rx_tready %0d)",
                            cfg_arready, cfg_rvalid, fab_tx_ready, mac_rx_tready));
    end

    // read of ID: the address is taken at a configuration edge, one scan edge in four, and rvalid is high
    // from the next configuration edge until the one at which rready takes it
    cfg_araddr = REG_ID;
    cfg_arvalid = 1;
    cfg_rready = 1;
    handshake = -1;
    scan_edges = 0;
    while (scan_edges < 12) begin
      @(negedge scan_clk);
      scan_edges++;
      if (handshake < 0) begin
        if (!cfg_arready) begin
          handshake = scan_edges;
          cfg_arvalid = 0;
        end else if (scan_edges == 4) begin
          bench_error("scan clock: no read address taken in four scan_clk cycles");
          handshake = 0;
        end
      end else begin
        bit expected;
        expected = scan_edges - handshake >= 4 && scan_edges - handshake < 8;
        if (cfg_rvalid != expected || (cfg_rvalid && (cfg_rdata != ID_VALUE || cfg_rresp != RESP_OKAY))) begin
          bench_error($sformatf("scan clock: %0d scan edges after the read address, rvalid %0d data %08h, expected rvalid %0d",
                                scan_edges - handshake, cfg_rvalid, cfg_rdata, expected));
        end
      end
    end
    cfg_arvalid = 0;
    cfg_rready = 0;

    // all resets at once, sampled first one scan edge after a configuration edge: the router and MAC
    // handshakes close after link edge 4, which is also the second fabric edge, the link outputs after link
    // edge 5 and the AXI4-Lite readies after configuration edge 2
    while ((scan_edges - handshake) % 4 != 0) begin
      @(negedge scan_clk);
      scan_edges++;
    end
    rst_link_n = 0;
    rst_fab_n = 0;
    rst_cfg_n = 0;
    reset_edge = 0;
    repeat (10) begin
      bit open_router;
      bit open_config;
      @(negedge scan_clk);
      reset_edge++;
      open_router = reset_edge < 4;
      open_config = reset_edge < 8;
      if (mac_rx_tready != open_router || (fab_tx_ready != '0) != open_router || fab_rx_valid ||
          (reset_edge >= 5 && (mac_tx_tvalid || os_tx_valid)) || cfg_arready != open_config) begin
        bench_error($sformatf("scan clock: link edge %0d of the reset, mac_rx_tready %0d fab_tx_ready %02h arready %0d",
                              reset_edge, mac_rx_tready, fab_tx_ready, cfg_arready));
      end
    end

    $display("scan clock: read address taken at scan edge %0d, reset edges checked up to link edge %0d", handshake,
             reset_edge);

    // shift
    scan_en = 1;
    repeat (48) begin
      @(negedge scan_clk);
    end
    scan_en = 0;
    repeat (2) begin
      @(negedge scan_clk);
    end
    scan_clock_on = 0;
    @(negedge clk_link);
    scan_mode = 0;
    scan_watch = 0;
    div_sync_period = 64;
  endtask

  // bench monitors as at time 0
  function automatic void bench_clear();
    stream_checks = 0;
    stream_offered = 0;
    set_offered = 0;
    mirror_on = 0;
    mirror_reset();
    liveness_on = 0;
    credit_watch = 0;
    credit_exact = 0;
    watch_primed = 0;
    watch_resumable = 0;
    watch_stop_admitted = 0;
    watch_returns = 0;
    watch_errors = 0;
    watch_edges = 0;
    watch_full_edges = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      ready_run[v] = 0;
      watch_used[v] = 0;
      watch_last[v] = '0;
      watch_granted[v] = 0;
    end
    order_watch = 0;
    order_timeout = 1024;
    order_started = 0;
    order_last = '0;
    order_next = '0;
    order_base = '0;
    order_second = 0;
    order_held = 0;
    order_progress_edge = -1;
    order_active_edge = -1;
    order_nak_pending = 0;
    order_nak_seq = '0;
    order_nak_edge = -1;
    order_prior_pending = 0;
    order_prior_seq = '0;
    order_prior_edge = -1;
    order_replay_waiting = 0;
    order_replay_from = '0;
    order_measuring = 0;
    order_ready_edges = 0;
    order_ready_most = 0;
    order_nak_replays = 0;
    order_nak_worst = 0;
    order_nak_worst_seq = '0;
    order_timer_replays = 0;
    order_timer_seq = '0;
    order_quiet_least = 1 << 30;
    order_quiet_most = 0;
    order_history.delete();
    read_handshake_edge = -1;
    scan_watch = 0;
    partner_restart_armed = 0;
  endfunction

  // The second test of a run starts as from time 0. Every reset is asserted at an edge where all three clocks
  // rise and held past a div_sync pulse, and the partner, the router and the bench monitors are cleared.
  task automatic restart();
    longint assert_edge;
    do begin
      @(negedge clk_link);
    end while (!is_cfg_edge(now_edge + 1));
    assert_edge = now_edge + 1;
    rst_link_n = 0;
    rst_fab_n = 0;
    rst_cfg_n = 0;
    link_reset_from = assert_edge;
    link_reset_to = -1;
    fab_reset_from = assert_edge;
    fab_reset_to = -1;
    cfg_reset_from = assert_edge;
    cfg_reset_to = -1;
    partner.active = 0;
    restart_sync_edge = sync_edge + ((assert_edge - sync_edge) / div_sync_period + 1) * div_sync_period;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_rready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // clear once the block's outputs have settled in reset
    wait_edges(8);
    partner.clear();
    router.clear();
    flight_reset();
    bench_clear();
    watchdog_from = now_edge;

    // reseed, so that the second test does not depend on how many numbers the first one drew
    seed_random();
  endtask

  function automatic void seed_random();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  task automatic run_test();
    $display("test %s, seed %0d, clk_link period %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "loop300": test_loop300();
      "ordered_sets": test_ordered_sets();
      "nak_sweep": test_nak_sweep();
      "queue_full": test_queue_full();
      "bad_frames": test_bad_frames();
      "resets": test_resets();
      "reinit": test_reinit();
      "backpressure": test_backpressure();
      "bypass": test_bypass();
      "registers": test_registers();
      "starved_idle": test_starved_idle();
      "replay_timer": test_replay_timer();
      "nak_stall": test_nak_stall();
      "scan_mode": test_scan_mode();
      "epoch_reset": test_epoch_reset();
      "short_timeout": test_short_timeout();
      "nak_repeat_short": test_nak_repeat_short();
      "nak_wait_end": test_nak_wait_end();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // long sequences run in one process, so that each exists once in the compiled bench
  typedef enum int {
    SERVICE_DRAIN,
    SERVICE_AUDIT,
    SERVICE_RESET,
    SERVICE_SCENARIO,
    SERVICE_CHECK_REGISTER,
    SERVICE_LINK_UP
  } service_kind_t;

  service_kind_t service_kind = SERVICE_DRAIN;
  int         service_argument [4];
  string      service_text = "";
  int         service_requested = 0;
  int         service_served = 0;
  bit         service_busy = 0;

  initial begin
    forever begin
      wait (service_requested != service_served);
      case (service_kind)
        SERVICE_DRAIN: do_drain(service_argument[0], service_text);
        SERVICE_AUDIT: do_credit_audit(service_argument[0], service_text);
        SERVICE_RESET: do_pulse_reset(service_argument[0], service_argument[1], service_argument[2] != 0);
        SERVICE_SCENARIO: do_run_scenario(service_text, service_argument[0] != 0);
        SERVICE_CHECK_REGISTER: do_check_register(12'(service_argument[0]), service_argument[1], service_argument[2] != 0,
                                               service_argument[3]);
        default: do_wait_link_up(service_argument[0], service_text, service_argument[1]);
      endcase
      service_served++;
    end
  end

  task automatic run_service(input service_kind_t kind, input int first, input int second, input int third, input int fourth,
                        input string text);
    wait (!service_busy);
    service_busy = 1;
    service_kind = kind;
    service_argument[0] = first;
    service_argument[1] = second;
    service_argument[2] = third;
    service_argument[3] = fourth;
    service_text = text;
    service_requested++;
    wait (service_served == service_requested);
    service_busy = 0;
  endtask

  task automatic drain(int limit, string what);
    run_service(SERVICE_DRAIN, limit, 0, 0, 0, what);
  endtask

  task automatic credit_audit(int vc, string what);
    run_service(SERVICE_AUDIT, vc, 0, 0, 0, what);
  endtask

  task automatic pulse_reset(int kind, int phase, bit with_access);
    run_service(SERVICE_RESET, kind, phase, with_access, 0, "");
  endtask

  task automatic run_scenario(string name, bit router_ready);
    run_service(SERVICE_SCENARIO, router_ready, 0, 0, 0, name);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input bit writable,
                                input logic [31:0] mask);
    run_service(SERVICE_CHECK_REGISTER, address, expected, writable, mask, "");
  endtask

  task automatic wait_link_up(int limit, string what, int handshakes_before = -1);
    run_service(SERVICE_LINK_UP, limit, handshakes_before, 0, 0, what);
  endtask



  // +then names a second test, run after the first in the same simulation
  string next_test = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    seed_random();
    flight_reset();
    check_vectors();
    watchdog_edges = 30000;
    partner.verbose = $test$plusargs("verbose");
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    run_test();
    if (next_test != "") begin
      test_summary();
      restart();
      test_name = next_test;
      run_test();
    end
    finish_test();
  end

endmodule
