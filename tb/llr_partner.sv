`timescale 1ns/1ps

module llr_partner
  import llr_tb_pkg::*;
(
  input  logic          clk,
  input  logic          tick,

  input  logic [511:0]  mac_tx_tdata,
  input  logic [47:0]   mac_tx_tuser,
  input  logic          mac_tx_tlast,
  input  logic          mac_tx_tvalid,
  output logic          mac_tx_tready,

  output logic [511:0]  mac_rx_tdata,
  output logic [47:0]   mac_rx_tuser,
  output logic          mac_rx_tlast,
  output logic          mac_rx_tvalid,
  input  logic          mac_rx_tready,

  input  logic [63:0]   os_tx_data,
  input  logic          os_tx_valid,
  output logic          os_tx_ready,

  output logic [63:0]   os_rx_data,
  output logic          os_rx_valid
);

  localparam int LINE = 1024;
  localparam bit MODE_INIT = 0;
  localparam bit MODE_RUN = 1;

  // wires and the MAC
  int      delay_in = 20;
  int      delay_out = 20;
  int      mac_skew = 0;
  int      ready_mode = 0;
  int      ready_percent = 75;
  int      pace_count = 0;
  longint  os_ready_low_from = -1;
  longint  os_ready_low_until = -1;
  longint  tready_low_from = -1;
  longint  tready_low_until = -1;
  int      os_ready_percent = 100;

  // protocol timers of the partner
  int      replay_timeout = 1024;
  int      nak_repeat = 512;
  int      init_quiet = 32;
  int      init_repeat = 1024;

  // what the partner knows of the block's settings
  int      block_init_quiet = 32;

  // traffic and faults
  bit      send_enable = 0;
  int      send_budget [NUM_VC];
  int      send_gap_percent = 0;
  int      corrupt_percent = 0;
  int      framing_percent = 0;
  int      loss_percent = 0;
  int      duplicate_percent = 0;
  int      os_loss_percent = 0;
  int      os_corrupt_percent = 0;
  int      os_corrupt_run = 0;
  int      os_reserved_count = 0;
  int      os_gap = 0;
  int      in_os_loss_percent = 0;
  int      in_frame_corrupt_percent = 0;
  bit      in_loss_armed = 0;
  logic [11:0] in_loss_seq = '0;
  bit      in_losing = 0;
  int      in_lost_frames = 0;
  logic [NUM_VC-1:0] hold_delivery = '0;
  int      delivery_delay = 4;
  bit      ack_enable = 1;
  bit      replay_enable = 1;
  bit      check_credit = 1;
  bit      stale_armed = 0;
  longint  force_nak_edge = -1;
  longint  force_replay_edge = -1;
  logic [11:0] force_replay_seq = '0;
  bit      restart_request = 0;
  bit      vector_mode = 0;
  int      extra_done_percent = 0;
  int      ack_repeat = 0;
  int      delivery_percent = 100;

  bit      active = 0;
  bit      verbose = 0;
  logic [11:0] force_nak_seq = '0;
  bit      force_nak_explicit = 0;
  bit      ack_hold = 0;
  logic [11:0] ack_hold_seq = '0;
  credit_release_t releases [$];
  bit      release_group = 0;
  longint  watch_from = -1;
  longint  watch_result = -1;
  logic [63:0] block_os_log [$];
  longint  block_os_edges [$];
  bit      log_block_os = 0;
  longint  first_seen_edge [4096];

  // measurement
  longint  measure_from = -1;
  longint  measure_to = -1;
  int      measured_cycles = 0;
  int      measured_tx_beats = 0;
  int      measured_rx_beats = 0;
  bit      check_no_stall = 0;
  int      stall_cycles = 0;

  // counts for the expected statistics
  int      sent_bad_frames = 0;
  int      sent_os_errors = 0;
  logic [NUM_VC*7-1:0] block_counts = '0;

  // link initialization
  bit          mode = MODE_INIT;
  logic [3:0]  epoch = 4'd0;
  logic [3:0]  partner_epoch = 4'd0;
  bit          partner_epoch_valid = 0;
  longint      last_beat_edge = -1000;
  longint      last_init_edge = -1000000;
  bit          init_sent_once = 0;
  bit          init_reply = 0;
  bit          done_pending = 0;
  longint      run_edge = -1;
  int          handshakes = 0;

  // transmitter toward the block
  logic [11:0] base_seq = '0;
  logic [11:0] next_seq = '0;
  bit          replay_active = 0;
  logic [11:0] replay_seq = '0;
  int          replay_timer = 0;
  int          replays = 0;
  logic [31:0] history_tag [4096];
  bit          history_valid [4096];
  int          used [NUM_VC];
  logic [6:0]  last_seen [NUM_VC];
  int          next_index [NUM_VC];
  int          vc_pointer = 0;

  // frame being sent, one beat per cycle
  int          out_beats_left = 0;
  logic [1023:0] out_data = '0;
  logic [11:0] out_seq = '0;
  logic [2:0]  out_vc = '0;
  logic [31:0] out_crc = '0;
  int          out_defect = 0;
  int          out_beat = 0;

  // receiver of the block's frames
  logic [11:0] expected_seq = '0;
  bit          waiting = 0;
  int          nak_timer = 0;
  bit          ack_pending = 0;
  bit          nak_pending = 0;
  int          receive_beat = 0;
  logic [511:0] receive_first = '0;
  logic [47:0] receive_user = '0;
  longint      receive_first_edge = 0;
  bit          receive_bad = 0;
  int          occupancy [NUM_VC];
  logic [6:0]  delivered [NUM_VC];
  logic [6:0]  sent_count [NUM_VC];
  bit          last_group = 1;
  int          accepted_frames = 0;
  int          os_since_last = 0;
  typedef struct {
    int     vc;
    longint ready_edge;
    longint admit_edge;
  } queued_t;
  typedef struct {
    logic [6:0] count;
    longint     admit_edge;
  } report_t;
  report_t     unreported [NUM_VC][$];
  longint      loop_sum = 0;
  int          loop_count = 0;
  int          loop_max = 0;
  queued_t     queue [$];

  // monitor of the block's output
  int          monitor_beat = 0;
  logic [511:0] monitor_first = '0;
  logic [47:0] monitor_user = '0;
  logic [11:0] monitor_next = '0;
  logic [31:0] monitor_tag [4096];
  bit          monitor_tag_valid [4096];
  longint      monitor_last_beat = -1000;
  longint      block_run_edge = -1;
  bit          block_init_seen = 0;
  logic [3:0]  block_epoch = '0;
  longint      nak_check_edge = -1;
  logic [11:0] nak_check_seq = '0;
  bit          nak_check_hard = 0;
  int          nak_latency_last = -1;

  // delay lines
  logic         in_beat_valid [LINE];
  logic [511:0] in_beat_data [LINE];
  logic [47:0]  in_beat_user [LINE];
  logic         in_beat_last [LINE];
  logic         in_beat_bad [LINE];
  logic         in_os_valid [LINE];
  logic [63:0]  in_os_data [LINE];
  logic         in_os_wire_error [LINE];
  logic         out_beat_valid [LINE];
  logic [511:0] out_beat_data [LINE];
  logic [47:0]  out_beat_user [LINE];
  logic         out_beat_last [LINE];
  logic         out_os_valid [LINE];
  logic [63:0]  out_os_data [LINE];

  // directed receive scenario, driven in place of the partner's transmitter
  vector_beat_t vector_beats [$];

  initial begin
    clear_tables();
  end

  function automatic void clear_tables();
    mac_tx_tready = 0;
    os_tx_ready = 0;
    mac_rx_tdata = '0;
    mac_rx_tuser = '0;
    mac_rx_tlast = 0;
    mac_rx_tvalid = 0;
    os_rx_data = '0;
    os_rx_valid = 0;
    for (int i = 0; i < LINE; i++) begin
      in_beat_valid[i] = 0;
      in_beat_data[i] = '0;
      in_beat_user[i] = '0;
      in_beat_last[i] = 0;
      in_beat_bad[i] = 0;
      in_os_valid[i] = 0;
      in_os_data[i] = '0;
      in_os_wire_error[i] = 0;
      out_beat_valid[i] = 0;
      out_beat_data[i] = '0;
      out_beat_user[i] = '0;
      out_beat_last[i] = 0;
      out_os_valid[i] = 0;
      out_os_data[i] = '0;
    end
    for (int i = 0; i < 4096; i++) begin
      history_tag[i] = '0;
      history_valid[i] = 0;
      monitor_tag[i] = '0;
      monitor_tag_valid[i] = 0;
      first_seen_edge[i] = -1;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      send_budget[v] = 0;
      used[v] = 0;
      last_seen[v] = '0;
      next_index[v] = 0;
      occupancy[v] = 0;
      delivered[v] = '0;
      sent_count[v] = '0;
    end
  endfunction

  // back to the state at time 0, for the next test of a run
  function automatic void clear();
    delay_in = 20;
    delay_out = 20;
    mac_skew = 0;
    ready_mode = 0;
    ready_percent = 75;
    pace_count = 0;
    os_ready_low_from = -1;
    os_ready_low_until = -1;
    tready_low_from = -1;
    tready_low_until = -1;
    os_ready_percent = 100;
    replay_timeout = 1024;
    nak_repeat = 512;
    init_quiet = 32;
    init_repeat = 1024;
    block_init_quiet = 32;
    send_enable = 0;
    send_gap_percent = 0;
    corrupt_percent = 0;
    framing_percent = 0;
    loss_percent = 0;
    duplicate_percent = 0;
    os_loss_percent = 0;
    os_corrupt_percent = 0;
    os_corrupt_run = 0;
    os_reserved_count = 0;
    os_gap = 0;
    in_os_loss_percent = 0;
    in_frame_corrupt_percent = 0;
    in_loss_armed = 0;
    in_loss_seq = '0;
    in_losing = 0;
    in_lost_frames = 0;
    hold_delivery = '0;
    delivery_delay = 4;
    ack_enable = 1;
    replay_enable = 1;
    check_credit = 1;
    stale_armed = 0;
    force_nak_edge = -1;
    force_replay_edge = -1;
    force_replay_seq = '0;
    restart_request = 0;
    vector_mode = 0;
    extra_done_percent = 0;
    ack_repeat = 0;
    delivery_percent = 100;
    active = 0;
    force_nak_seq = '0;
    force_nak_explicit = 0;
    ack_hold = 0;
    ack_hold_seq = '0;
    release_group = 0;
    watch_from = -1;
    watch_result = -1;
    log_block_os = 0;
    measure_from = -1;
    measure_to = -1;
    measured_cycles = 0;
    measured_tx_beats = 0;
    measured_rx_beats = 0;
    check_no_stall = 0;
    stall_cycles = 0;
    sent_bad_frames = 0;
    sent_os_errors = 0;
    block_counts = '0;
    mode = MODE_INIT;
    epoch = 4'd0;
    partner_epoch = 4'd0;
    partner_epoch_valid = 0;
    last_beat_edge = -1000;
    last_init_edge = -1000000;
    init_sent_once = 0;
    init_reply = 0;
    done_pending = 0;
    run_edge = -1;
    handshakes = 0;
    base_seq = '0;
    next_seq = '0;
    replay_active = 0;
    replay_seq = '0;
    replay_timer = 0;
    replays = 0;
    vc_pointer = 0;
    out_beats_left = 0;
    out_data = '0;
    out_seq = '0;
    out_vc = '0;
    out_crc = '0;
    out_defect = 0;
    out_beat = 0;
    expected_seq = '0;
    waiting = 0;
    nak_timer = 0;
    ack_pending = 0;
    nak_pending = 0;
    receive_beat = 0;
    receive_first = '0;
    receive_user = '0;
    receive_first_edge = 0;
    receive_bad = 0;
    last_group = 1;
    accepted_frames = 0;
    os_since_last = 0;
    loop_sum = 0;
    loop_count = 0;
    loop_max = 0;
    monitor_beat = 0;
    monitor_first = '0;
    monitor_user = '0;
    monitor_next = '0;
    monitor_last_beat = -1000;
    block_run_edge = -1;
    block_init_seen = 0;
    block_epoch = '0;
    nak_check_edge = -1;
    nak_check_seq = '0;
    nak_check_hard = 0;
    nak_latency_last = -1;
    releases.delete();
    block_os_log.delete();
    block_os_edges.delete();
    queue.delete();
    vector_beats.delete();
    for (int v = 0; v < NUM_VC; v++) begin
      unreported[v].delete();
    end
    clear_tables();
  endfunction

  function automatic int slot(longint edge_number);
    return int'(edge_number % LINE);
  endfunction

  function automatic int shared_occupancy();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (occupancy[v] > 1) begin
        total += occupancy[v] - 1;
      end
    end
    return total;
  endfunction

  function automatic int shared_used();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (used[v] > 1) begin
        total += used[v] - 1;
      end
    end
    return total;
  endfunction

  function automatic bit has_credit(int v);
    return used[v] == 0 || shared_used() < SHARED;
  endfunction

  function automatic int total_used();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      total += used[v];
    end
    return total;
  endfunction

  function automatic bit idle();
    return base_seq == next_seq && out_beats_left == 0 && queue.size() == 0;
  endfunction

  function automatic void set_budget_all(int frames);
    for (int v = 0; v < NUM_VC; v++) begin
      send_budget[v] = frames;
    end
  endfunction

  function automatic int frames_waiting();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (send_budget[v] > 0) begin
        total += send_budget[v];
      end
    end
    return total;
  endfunction

  // link initialization
  function automatic void enter_init(longint edge_number);
    if (verbose) begin
      $display("partner @%0d: enters INIT, epoch %0d", edge_number, epoch + 4'd1);
    end
    mode = MODE_INIT;
    epoch = epoch + 4'd1;
    partner_epoch_valid = 0;
    init_sent_once = 0;
    init_reply = 0;
    done_pending = 0;
    run_edge = -1;
    base_seq = '0;
    next_seq = '0;
    replay_active = 0;
    replay_timer = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      used[v] = 0;
      last_seen[v] = '0;
      occupancy[v] = 0;
      delivered[v] = '0;
      sent_count[v] = '0;
    end
    for (int i = 0; i < 4096; i++) begin
      history_valid[i] = 0;
    end
    expected_seq = '0;
    waiting = 0;
    receive_beat = 0;
    ack_pending = 0;
    nak_pending = 0;
    queue.delete();
    for (int v = 0; v < NUM_VC; v++) begin
      unreported[v].delete();
    end
    allow_rx_loss(edge_number);
  endfunction

  // the block was reset: its next INIT starts a new epoch whatever its number
  function automatic void block_reset();
    monitor_beat = 0;
    block_init_seen = 0;
    block_run_edge = -1;
  endfunction

  function automatic void enter_run(longint edge_number);
    if (verbose) begin
      $display("partner @%0d: enters RUN", edge_number);
    end
    mode = MODE_RUN;
    run_edge = edge_number;
    handshakes++;
  endfunction

  // ordered sets from the block
  function automatic void receive_os(logic [63:0] word, longint edge_number);
    logic [1:0] kind;
    logic [11:0] seq;
    kind = word[63:62];
    seq = word[61:50];
    if (kind == KIND_INIT) begin
      logic [3:0] their_epoch;
      logic [3:0] echo;
      logic echo_valid;
      logic done;
      their_epoch = word[11:8];
      echo = word[15:12];
      echo_valid = word[16];
      done = word[17];
      if (mode == MODE_INIT) begin
        partner_epoch = their_epoch;
        partner_epoch_valid = 1;
        if (echo_valid && echo == epoch) begin
          enter_run(edge_number);
          if (!done) begin
            done_pending = 1;
          end
        end else begin
          init_reply = 1;
        end
      end else begin
        if (!echo_valid || their_epoch != partner_epoch || echo != epoch) begin
          enter_init(edge_number);
          partner_epoch = their_epoch;
          partner_epoch_valid = 1;
        end else if (!done) begin
          done_pending = 1;
        end
      end
      return;
    end

    if (mode != MODE_RUN) begin
      return;
    end

    if (kind == KIND_ACK) begin
      if (seq_distance(base_seq, seq) < seq_distance(base_seq, next_seq)) begin
        base_seq = seq + 12'd1;
        replay_timer = 0;
      end else if (!vector_mode && seq_distance(seq, base_seq) > 128) begin
        bench_error($sformatf("partner: ACK %0d outside the window %0d..%0d", seq, base_seq, next_seq));
      end
    end else begin
      if (seq_distance(base_seq, seq) <= seq_distance(base_seq, next_seq)) begin
        if (seq_distance(base_seq, seq) > 0) begin
          replay_timer = 0;
        end
        base_seq = seq;
        if (seq != next_seq && replay_enable) begin
          replay_active = 1;
          replay_seq = seq;
          replay_timer = 0;
          replays++;
        end
      end else if (!vector_mode && seq_distance(seq, base_seq) > 128) begin
        bench_error($sformatf("partner: NAK %0d outside the window %0d..%0d", seq, base_seq, next_seq));
      end
    end

    // credit returns
    for (int i = 0; i < 4; i++) begin
      int v;
      logic [6:0] count;
      logic [6:0] returned;
      v = 4 * int'(word[49]) + i;
      count = word[21 + 7*i +: 7];
      if (v < NUM_VC) begin
        block_counts[7*v +: 7] = count;
        returned = count - last_seen[v];
        if (vector_mode) begin
          used[v] = 0;
        end else if (int'(returned) > used[v]) begin
          bench_error($sformatf("partner: block returned %0d credits on VC %0d with %0d in use", returned, v, used[v]));
          used[v] = 0;
        end else begin
          used[v] -= int'(returned);
        end
        last_seen[v] = count;
      end
    end
  endfunction

  // frames from the block
  function automatic void receive_frame(logic [1023:0] data, logic [47:0] user, bit bad, longint first_edge);
    logic [11:0] seq;
    logic [2:0] vc;
    int v;
    seq = user[43:32];
    vc = user[46:44];
    v = int'(vc);
    if (mode != MODE_RUN || first_edge <= run_edge) begin
      return;
    end
    if (bad) begin
      if (!waiting) begin
        nak_pending = 1;
        waiting = 1;
        nak_timer = 0;
      end
      return;
    end
    if (seq == expected_seq) begin
      if (check_credit && occupancy[v] >= 1 && shared_occupancy() >= SHARED) begin
        bench_error($sformatf("partner: block sent frame %0d on VC %0d without a credit", seq, v));
      end
      begin
        queued_t entry;
        entry.vc = v;
        entry.ready_edge = first_edge + delivery_delay;
        entry.admit_edge = -1;
        foreach (tx_flight[v][i]) begin
          if (entry.admit_edge < 0 && tx_flight[v][i].tag == data[31:0]) begin
            entry.admit_edge = tx_flight[v][i].start_edge;
          end
        end
        queue.push_back(entry);
      end
      occupancy[v]++;
      expected_seq++;
      waiting = 0;
      ack_pending = 1;
      accepted_frames++;
      flight_arrive(0, data[31:0], vc, "partner");
    end else if (seq_distance(seq, expected_seq) >= 1 && seq_distance(seq, expected_seq) <= 2047) begin
      ack_pending = 1;
    end else if (!waiting) begin
      nak_pending = 1;
      waiting = 1;
      nak_timer = 0;
    end
  endfunction

  // the block's output, checked before any wire fault
  function automatic void monitor_beat_in(longint edge_number);
    if (monitor_beat == 0) begin
      monitor_first = mac_tx_tdata;
      monitor_user = mac_tx_tuser;
      if (mac_tx_tuser[31:0] != 32'h0 || mac_tx_tuser[47]) begin
        bench_error($sformatf("monitor: beat 0 tuser %012h has CRC or reserved bits set", mac_tx_tuser));
      end
      if (mac_tx_tlast) begin
        bench_error("monitor: block sent a one-beat frame");
      end
      if (block_run_edge < 0) begin
        bench_error("monitor: block sent a frame while initializing");
      end else if (edge_number < block_run_edge + block_init_quiet) begin
        bench_error($sformatf("monitor: first frame %0d cycles after the link came up, INIT_QUIET is %0d",
                              edge_number - block_run_edge, block_init_quiet));
      end
      if (watch_from >= 0 && watch_result < 0 && edge_number > watch_from) begin
        watch_result = edge_number;
      end
      if (nak_check_edge >= 0 && mac_tx_tuser[43:32] == nak_check_seq && edge_number > nak_check_edge) begin
        nak_latency_last = int'(edge_number - nak_check_edge);
        if (nak_check_hard && nak_latency_last > 8) begin
          bench_error($sformatf("monitor: replay of %0d started %0d cycles after the NAK", nak_check_seq,
                                nak_latency_last));
        end
        nak_check_edge = -1;
      end
      monitor_beat = 1;
    end else begin
      logic [1023:0] frame;
      logic [11:0] seq;
      logic [2:0] vc;
      frame = {mac_tx_tdata, monitor_first};
      seq = monitor_user[43:32];
      vc = monitor_user[46:44];
      monitor_beat = 0;
      if (!mac_tx_tlast) begin
        bench_error("monitor: beat 1 without tlast");
      end
      if (mac_tx_tuser[47:32] != monitor_user[47:32]) begin
        bench_error($sformatf("monitor: beat 1 tuser %04h differs from beat 0 %04h", mac_tx_tuser[47:32],
                              monitor_user[47:32]));
      end
      if (mac_tx_tuser[31:0] != frame_crc(vc, seq, frame)) begin
        bench_error($sformatf("monitor: frame %0d VC %0d has CRC %08h, expected %08h", seq, vc, mac_tx_tuser[31:0],
                              frame_crc(vc, seq, frame)));
      end
      if (!payload_intact(frame) || frame[TAG_FROM_PARTNER] || tag_vc(frame[31:0]) != vc) begin
        bench_error($sformatf("monitor: frame %0d VC %0d payload is not the router's frame (tag %08h)", seq, vc,
                              frame[31:0]));
      end
      if (seq == monitor_next) begin
        first_seen_edge[seq] = edge_number - 1;
        monitor_tag[seq] = frame[31:0];
        monitor_tag_valid[seq] = 1;
        monitor_tag_valid[seq + 12'd2048] = 0;
        monitor_next = monitor_next + 12'd1;
      end else if (seq_distance(seq, monitor_next) >= 1 && seq_distance(seq, monitor_next) <= WINDOW) begin
        if (!monitor_tag_valid[seq] || monitor_tag[seq] != frame[31:0]) begin
          bench_error($sformatf("monitor: replayed frame %0d carries tag %08h, first sent as %08h", seq,
                                frame[31:0], monitor_tag[seq]));
        end
      end else begin
        bench_error($sformatf("monitor: frame %0d out of sequence, next new frame is %0d", seq, monitor_next));
      end
    end
    monitor_last_beat = edge_number;
  endfunction

  function automatic void monitor_os_in(logic [63:0] word, longint edge_number);
    if (log_block_os) begin
      block_os_log.push_back(word);
      block_os_edges.push_back(edge_number);
    end
    if (verbose && word[63:62] != KIND_ACK) begin
      $display("monitor @%0d: block sends %016h kind %0d seq %0d init %04h", edge_number, word, word[63:62], word[61:50],
               word[20:8]);
    end
    if (word[7:0] != os_crc(word)) begin
      bench_error($sformatf("monitor: block sent ordered set %016h with a bad CRC-8", word));
      return;
    end
    if (word[63:62] == KIND_RESERVED) begin
      bench_error($sformatf("monitor: block sent reserved ordered set %016h", word));
      return;
    end
    if (word[63:62] == KIND_INIT) begin
      if (word[61:21] != '0 || word[20:18] != '0) begin
        bench_error($sformatf("monitor: INIT %016h has nonzero fields", word));
      end
      if (!block_init_seen || word[11:8] != block_epoch) begin
        if (block_init_seen && word[11:8] != block_epoch + 4'd1 && word[11:8] != 4'd0) begin
          bench_error($sformatf("monitor: block epoch went from %0d to %0d", block_epoch, word[11:8]));
        end
        if (edge_number - monitor_last_beat < block_init_quiet) begin
          bench_error($sformatf("monitor: first INIT %0d cycles after the last frame beat", edge_number - monitor_last_beat));
        end
        block_init_seen = 1;
        block_epoch = word[11:8];
        block_run_edge = -1;
        monitor_next = '0;
        for (int i = 0; i < 4096; i++) begin
          monitor_tag_valid[i] = 0;
        end
        if (monitor_beat != 0) begin
          bench_error("monitor: INIT while a frame was half sent");
        end
      end
    end else begin
      if (word[20:8] != '0) begin
        bench_error($sformatf("monitor: ACK or NAK %016h carries INIT fields", word));
      end
      if (NUM_VC <= 4 && word[49]) begin
        bench_error($sformatf("monitor: ACK or NAK %016h carries group 1 with %0d VCs", word, NUM_VC));
      end
    end
  endfunction

  // outgoing frames
  function automatic void start_frame(logic [11:0] seq, logic [2:0] vc, logic [31:0] tag);
    out_seq = seq;
    out_vc = vc;
    out_data = make_payload(tag);
    out_crc = frame_crc(vc, seq, out_data);
    out_defect = 0;
    out_beat = 0;
    out_beats_left = 2;
    if (chance(corrupt_percent)) begin
      out_defect = 1;
    end else if (chance(framing_percent)) begin
      out_defect = 2 + random_below(3);
    end else if (chance(loss_percent)) begin
      out_defect = 5;
      out_beats_left = 0;
    end
    if (out_defect == 2) begin
      out_beats_left = 1;
    end else if (out_defect == 3) begin
      out_beats_left = 3;
    end
    if (out_defect >= 1 && out_defect <= 4) begin
      sent_bad_frames++;
    end
  endfunction

  function automatic void emit_beat(longint edge_number);
    longint target;
    int index;
    logic [47:0] user;
    logic last;
    logic [511:0] data;
    target = edge_number + delay_out + mac_skew;
    index = slot(target);
    user = {1'b0, out_vc, out_seq, 32'h0};
    last = (out_beats_left == 1);
    data = (out_beat == 0) ? out_data[511:0] : out_data[1023:512];
    if (last) begin
      user[31:0] = (out_defect == 1) ? ~out_crc : out_crc;
    end
    if (out_defect == 4 && out_beat == 1) begin
      user[43:32] = out_seq ^ 12'h001;
    end
    if (out_beat >= 2) begin
      data = {16{next_random()}};
    end
    if (out_beat_valid[index]) begin
      bench_error("partner: outgoing beat slot collision");
    end
    out_beat_valid[index] = 1;
    out_beat_data[index] = data;
    out_beat_user[index] = user;
    out_beat_last[index] = last;
    out_beat++;
    out_beats_left--;
    last_beat_edge = edge_number;
  endfunction

  function automatic void emit_os(logic [63:0] word, longint edge_number);
    longint target;
    int index;
    target = edge_number + delay_out;
    index = slot(target);
    if (verbose && word[63:62] == KIND_INIT) begin
      $display("partner @%0d: INIT %04h arrives at edge %0d", edge_number, word[20:8], target);
    end
    if (chance(os_loss_percent)) begin
      return;
    end
    if (os_corrupt_run > 0 || chance(os_corrupt_percent)) begin
      int position;
      position = random_below(64);
      word[position] = ~word[position];
      if (os_corrupt_run > 0) begin
        os_corrupt_run--;
      end
      sent_os_errors++;
    end else if (os_reserved_count > 0) begin
      word[63:62] = KIND_RESERVED;
      word[7:0] = os_crc(word);
      os_reserved_count--;
      sent_os_errors++;
    end
    if (out_os_valid[index]) begin
      bench_error("partner: outgoing ordered-set slot collision");
    end
    out_os_valid[index] = 1;
    out_os_data[index] = word;
    if (word[63] == 1'b0 && word[7:0] == os_crc(word)) begin
      note_credit_loop(word, target);
    end
    if (word[63:62] == KIND_INIT && !word[16] && word[7:0] == os_crc(word)) begin
      allow_tx_loss(target + 8);
    end
    if (word[63:62] == KIND_INIT && word[16] && word[15:12] == block_epoch && block_init_seen && block_run_edge < 0 &&
        word[7:0] == os_crc(word)) begin
      block_run_edge = target;
    end
  endfunction

  // credit loop: router admission to the ordered set that returns the credit
  function automatic void note_credit_loop(logic [63:0] word, longint target);
    for (int i = 0; i < 4; i++) begin
      int v;
      logic [6:0] count;
      v = 4 * int'(word[49]) + i;
      count = word[21 + 7*i +: 7];
      while (v < NUM_VC && unreported[v].size() > 0 && 7'(count - unreported[v][0].count) < 7'd64) begin
        report_t report;
        report = unreported[v].pop_front();
        if (report.admit_edge >= 0 && target >= measure_from && target < measure_to) begin
          loop_sum += target - report.admit_edge;
          loop_count++;
          if (target - report.admit_edge > loop_max) begin
            loop_max = int'(target - report.admit_edge);
          end
        end
      end
    end
  endfunction

  function automatic logic [27:0] group_counts(bit group);
    logic [27:0] counts;
    counts = '0;
    for (int i = 0; i < 4; i++) begin
      int v;
      v = 4 * int'(group) + i;
      if (v < NUM_VC) begin
        counts[7*i +: 7] = delivered[v];
      end
    end
    return counts;
  endfunction

  function automatic bit group_pending(bit group);
    for (int i = 0; i < 4; i++) begin
      int v;
      v = 4 * int'(group) + i;
      if (v < NUM_VC && delivered[v] != sent_count[v]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit choose_group();
    bit pending0;
    bit pending1;
    pending0 = group_pending(0);
    pending1 = NUM_VC > 4 && group_pending(1);
    if (pending0 && pending1) begin
      return !last_group;
    end
    if (pending1) begin
      return 1;
    end
    if (pending0) begin
      return 0;
    end
    return NUM_VC > 4 ? !last_group : 0;
  endfunction

  function automatic void note_group_sent(bit group);
    last_group = group;
    for (int i = 0; i < 4; i++) begin
      int v;
      v = 4 * int'(group) + i;
      if (v < NUM_VC) begin
        sent_count[v] = delivered[v];
      end
    end
  endfunction

  function automatic void build_os(longint edge_number);
    bit group;
    bit quiet;
    longint target;
    target = edge_number + delay_out;
    quiet = edge_number - last_beat_edge >= init_quiet;

    if (force_nak_edge == target && mode == MODE_RUN) begin
      group = choose_group();
      if (force_nak_explicit) begin
        emit_os(make_os(KIND_NAK, force_nak_seq, group, group_counts(group), '0), edge_number);
      end else begin
        emit_os(make_os(KIND_NAK, expected_seq, group, group_counts(group), '0), edge_number);
        waiting = 1;
        nak_pending = 0;
        nak_timer = 0;
      end
      note_group_sent(group);
      os_since_last = 0;
      return;
    end
    // frames released on request, all reported in one ordered set of one group
    if (releases.size() > 0 && releases[0].edge_number == target && mode == MODE_RUN) begin
      credit_release_t request;
      request = releases.pop_front();
      group = release_group;
      for (int v = 0; v < NUM_VC; v++) begin
        int count;
        count = int'(request.counts[8*v +: 8]);
        if (count > 0) begin
          group = v >= 4;
        end
        for (int i = 0; i < queue.size() && count > 0; i++) begin
          if (queue[i].vc == v) begin
            queue.delete(i);
            i--;
            occupancy[v]--;
            delivered[v] = delivered[v] + 7'd1;
            count--;
          end
        end
        if (count != 0) begin
          bench_error($sformatf("partner: too few frames of VC %0d held to release", v));
        end
      end
      emit_os(make_os(KIND_ACK, ack_hold ? ack_hold_seq : expected_seq - 12'd1, group, group_counts(group), '0),
              edge_number);
      note_group_sent(group);
      ack_pending = 0;
      os_since_last = 0;
      return;
    end
    os_since_last++;
    if (os_since_last <= os_gap) begin
      return;
    end

    if (mode == MODE_INIT) begin
      if (quiet && (!init_sent_once || init_reply || edge_number - last_init_edge >= init_repeat)) begin
        emit_os(make_os(KIND_INIT, '0, 0, '0, init_fields(epoch, partner_epoch, partner_epoch_valid, 0)), edge_number);
        init_sent_once = 1;
        init_reply = 0;
        last_init_edge = edge_number;
        os_since_last = 0;
      end
      return;
    end

    // a done INIT repeated in RUN must be ignored, credits included
    if (done_pending || (extra_done_percent > 0 && chance(extra_done_percent))) begin
      emit_os(make_os(KIND_INIT, '0, 0, '0, init_fields(epoch, partner_epoch, 1, 1)), edge_number);
      done_pending = 0;
      os_since_last = 0;
      return;
    end

    if (waiting) begin
      nak_timer++;
      if (nak_timer >= nak_repeat) begin
        nak_pending = 1;
      end
    end

    if (nak_pending) begin
      group = choose_group();
      emit_os(make_os(KIND_NAK, expected_seq, group, group_counts(group), '0), edge_number);
      note_group_sent(group);
      nak_pending = 0;
      nak_timer = 0;
      os_since_last = 0;
    end else if (ack_enable && (ack_pending || group_pending(0) || (NUM_VC > 4 && group_pending(1)) ||
                                (ack_repeat > 0 && os_since_last > ack_repeat))) begin
      group = choose_group();
      emit_os(make_os(KIND_ACK, ack_hold ? ack_hold_seq : expected_seq - 12'd1, group, group_counts(group), '0),
              edge_number);
      note_group_sent(group);
      ack_pending = 0;
      os_since_last = 0;
    end
  endfunction

  function automatic void send_step(longint edge_number);
    bit launch_ok;
    if (vector_mode) begin
      if (vector_beats.size() > 0) begin
        vector_beat_t entry;
        longint target;
        entry = vector_beats.pop_front();
        target = edge_number + delay_out + mac_skew;
        if (entry.valid) begin
          out_beat_valid[slot(target)] = 1;
          out_beat_data[slot(target)] = entry.data;
          out_beat_user[slot(target)] = entry.user;
          out_beat_last[slot(target)] = entry.last;
        end
      end
      return;
    end

    if (out_beats_left > 0) begin
      if (!chance(send_gap_percent)) begin
        emit_beat(edge_number);
      end
      return;
    end

    // old frame 0 just before the partner restarts
    if (stale_armed && in_os_valid[slot(edge_number + 1)] && in_os_data[slot(edge_number + 1)][63:62] == KIND_INIT &&
        !in_os_data[slot(edge_number + 1)][16] && mode == MODE_RUN) begin
      logic [31:0] tag;
      tag = make_tag(1, 3'd0, 0);
      tag[TAG_STALE] = 1;
      start_frame(12'd0, 3'd0, tag);
      out_defect = 0;
      out_beats_left = 2;
      stale_armed = 0;
      if (verbose) begin
        $display("partner @%0d: old frame 0 goes out, arriving at edge %0d", edge_number,
                 edge_number + delay_out + mac_skew);
      end
      emit_beat(edge_number);
      return;
    end

    launch_ok = mode == MODE_RUN && !done_pending && run_edge >= 0 && edge_number >= run_edge + init_quiet;
    if (!launch_ok || chance(send_gap_percent)) begin
      return;
    end

    if (replay_active) begin
      start_frame(replay_seq, 3'(tag_vc(history_tag[replay_seq])), history_tag[replay_seq]);
      replay_seq++;
      if (replay_seq == next_seq) begin
        replay_active = 0;
      end
    end else if (duplicate_percent > 0 && history_valid[base_seq - 12'd1] && chance(duplicate_percent)) begin
      logic [11:0] old_seq;
      old_seq = base_seq - 12'd1 - 12'(random_below(8));
      if (!history_valid[old_seq]) begin
        old_seq = base_seq - 12'd1;
      end
      start_frame(old_seq, 3'(tag_vc(history_tag[old_seq])), history_tag[old_seq]);
    end else if (send_enable && seq_distance(base_seq, next_seq) < WINDOW) begin
      int chosen;
      chosen = -1;
      for (int i = 0; i < NUM_VC; i++) begin
        int v;
        v = (vc_pointer + i) % NUM_VC;
        if (chosen < 0 && send_budget[v] != 0 && has_credit(v)) begin
          chosen = v;
        end
      end
      if (chosen >= 0) begin
        logic [31:0] tag;
        flight_t entry;
        vc_pointer = (chosen + 1) % NUM_VC;
        tag = make_tag(1, 3'(chosen), next_index[chosen]);
        next_index[chosen]++;
        if (send_budget[chosen] > 0) begin
          send_budget[chosen]--;
        end
        used[chosen]++;
        history_tag[next_seq] = tag;
        history_valid[next_seq] = 1;
        history_valid[next_seq + 12'd2048] = 0;
        entry.tag = tag;
        entry.start_edge = edge_number;
        rx_flight[chosen].push_back(entry);
        start_frame(next_seq, 3'(chosen), tag);
        next_seq++;
      end
    end
    if (out_beats_left > 0) begin
      emit_beat(edge_number);
    end
  endfunction

  function automatic void deliver_step(longint edge_number);
    // one frame per fabric cycle at most
    if (edge_number % 2 != 0 || !chance(delivery_percent)) begin
      return;
    end
    for (int i = 0; i < queue.size(); i++) begin
      int v;
      v = queue[i].vc;
      if (queue[i].ready_edge <= edge_number && !hold_delivery[v]) begin
        bit older;
        older = 0;
        for (int j = 0; j < i; j++) begin
          if (queue[j].vc == v) begin
            older = 1;
          end
        end
        if (!older) begin
          report_t report;
          report.admit_edge = queue[i].admit_edge;
          queue.delete(i);
          occupancy[v]--;
          delivered[v] = delivered[v] + 7'd1;
          report.count = delivered[v];
          unreported[v].push_back(report);
          return;
        end
      end
    end
  endfunction

  // observe transfers at the coming edge and advance the model
  always @(posedge tick) begin
    if (active) begin
      advance(now_edge + 1);
    end
  end

  function automatic void advance(longint edge_number);
    int index;

    if (mac_tx_tvalid && mac_tx_tready) begin
      index = slot(edge_number + delay_in);
      monitor_beat_in(edge_number);

      // one chosen frame vanishes on the wire, both beats
      if (monitor_beat == 1) begin
        in_losing = in_loss_armed && mac_tx_tuser[43:32] == in_loss_seq;
        if (in_losing) begin
          in_loss_armed = 0;
          in_lost_frames++;
        end
      end
      if (!in_losing) begin
        in_beat_valid[index] = 1;
        in_beat_data[index] = mac_tx_tdata;
        in_beat_user[index] = mac_tx_tuser;
        in_beat_last[index] = mac_tx_tlast;
        in_beat_bad[index] = chance(in_frame_corrupt_percent);
      end
    end
    if (os_tx_valid && os_tx_ready) begin
      index = slot(edge_number + delay_in);
      monitor_os_in(os_tx_data, edge_number);
      if (!chance(in_os_loss_percent)) begin
        in_os_valid[index] = 1;
        in_os_data[index] = os_tx_data;
      end
    end

    if (check_no_stall && mac_tx_tready && !mac_tx_tvalid) begin
      stall_cycles++;
      if (stall_cycles <= 5) begin
        bench_error($sformatf("partner: mac_tx_tready high with no beat offered"));
      end
    end
    if (edge_number >= measure_from && edge_number < measure_to) begin
      measured_cycles++;
      if (mac_tx_tvalid && mac_tx_tready) begin
        measured_tx_beats++;
      end
      if (mac_rx_tvalid && mac_rx_tready) begin
        measured_rx_beats++;
      end
    end

    // arrivals
    index = slot(edge_number);
    if (in_os_valid[index]) begin
      if (in_os_data[index][7:0] == os_crc(in_os_data[index])) begin
        receive_os(in_os_data[index], edge_number);
      end
      in_os_valid[index] = 0;
    end
    if (in_beat_valid[index]) begin
      if (receive_beat == 0) begin
        receive_first = in_beat_data[index];
        receive_user = in_beat_user[index];
        receive_first_edge = edge_number;
        receive_bad = in_beat_bad[index];
        receive_beat = 1;
      end else begin
        logic [1023:0] frame;
        frame = {in_beat_data[index], receive_first};
        receive_bad = receive_bad || in_beat_bad[index] ||
                      in_beat_user[index][31:0] != frame_crc(receive_user[46:44], receive_user[43:32], frame);
        receive_beat = 0;
        receive_frame(frame, receive_user, receive_bad, receive_first_edge);
      end
      in_beat_valid[index] = 0;
    end

    if (restart_request) begin
      restart_request = 0;
      enter_init(edge_number);
    end

    if (mode == MODE_RUN && base_seq != next_seq && !replay_active) begin
      replay_timer++;
      if (replay_timer >= replay_timeout && replay_enable) begin
        replay_active = 1;
        replay_seq = base_seq;
        replay_timer = 0;
        replays++;
      end
    end else if (base_seq == next_seq) begin
      replay_timer = 0;
    end

    // replay on request, for tests that run with replay_enable low
    if (force_replay_edge == edge_number && mode == MODE_RUN) begin
      replay_active = 1;
      replay_seq = force_replay_seq;
      replays++;
    end

    send_step(edge_number);
    build_os(edge_number);
    deliver_step(edge_number);
  endfunction

  // drive the block's inputs after each edge
  always @(negedge clk) begin
    if (active) begin
      drive();
    end else begin
      mac_tx_tready = 0;
      os_tx_ready = 0;
      mac_rx_tvalid = 0;
      os_rx_valid = 0;
    end
  end

  function automatic void drive();
    int index;
    index = slot(now_edge + 1);

    case (ready_mode)
      0: mac_tx_tready = 1;
      1: begin
        // 400 of 544 Gb/s, 25 of every 34 cycles
        pace_count += 25;
        if (pace_count >= 34) begin
          pace_count -= 34;
          mac_tx_tready = 1;
        end else begin
          mac_tx_tready = 0;
        end
      end
      2: mac_tx_tready = chance(ready_percent);
      default: mac_tx_tready = 0;
    endcase
    if (now_edge + 1 >= tready_low_from && now_edge + 1 < tready_low_until) begin
      mac_tx_tready = 0;
    end
    os_tx_ready = !(now_edge + 1 >= os_ready_low_from && now_edge + 1 < os_ready_low_until) && chance(os_ready_percent);

    mac_rx_tvalid = out_beat_valid[index];
    mac_rx_tdata = out_beat_valid[index] ? out_beat_data[index] : {16{next_random()}};
    mac_rx_tuser = out_beat_valid[index] ? out_beat_user[index] : 48'(next_random());
    mac_rx_tlast = out_beat_valid[index] ? out_beat_last[index] : 1'(next_random());
    out_beat_valid[index] = 0;
    os_rx_valid = out_os_valid[index];
    os_rx_data = out_os_valid[index] ? out_os_data[index] : {2{next_random()}};
    out_os_valid[index] = 0;
  endfunction

endmodule
