module llr_tx_launch (
  input  logic        link_clock,
  input  logic        link_reset,
  input  logic        config_reset,
  input  logic        config_edge_next,

  input  logic        reinit,
  input  logic [15:0] replay_timeout,
  input  logic [7:0]  init_quiet,
  input  logic [15:0] init_repeat,

  input  logic        received_ack,
  input  logic        received_nak,
  input  logic        received_init,
  input  logic [11:0] received_sequence,
  input  logic [3:0]  received_epoch,
  input  logic [3:0]  received_echo,
  input  logic        received_echo_valid,
  input  logic        received_done,

  input  logic        frame_available,
  input  logic        egress_room,
  input  logic        frame_beat_sent,
  input  logic        replay_first_sent,
  input  logic        init_busy,
  input  logic        init_sent,
  input  logic        epoch_sent,

  output logic        link_running,
  output logic        link_flush,
  output logic        replay_active,
  output logic        replay_start,
  output logic        nak_replay_done,
  output logic [15:0] nak_replay_cycles,
  output logic [11:0] nak_replay_sequence,

  output logic        init_request,
  output logic        init_allowed,
  output logic [3:0]  local_epoch,
  output logic [3:0]  partner_epoch,
  output logic        partner_epoch_valid,

  output logic        launch_new,
  output logic        launch_replay,
  output logic        launch_first_replay,
  output logic [11:0] launch_sequence,
  output logic        launch_second,
  output logic        launch_squash,
  output logic        gearbox_release
);

  logic        running;
  logic [7:0]  quiet_count;
  logic        quiet_done;
  logic [15:0] repeat_count;
  logic [11:0] next_sequence;
  logic [11:0] base_sequence;
  logic [11:0] replay_pointer;
  logic        first_replay;
  logic        replay_waiting;
  logic [11:0] replay_from;
  logic [15:0] timer_count;
  logic        timer_expired;
  logic        reset_last;
  logic        epoch_announced;
  logic        measuring;
  logic [15:0] measure_count;
  logic [11:0] measure_sequence;

  logic [11:0] from_base;
  logic [11:0] from_next;
  logic        in_window;
  logic        at_next;
  logic        window_empty;
  logic        window_full;
  logic        ack_valid;
  logic        nak_valid;
  logic        nak_replay;
  logic        timer_fire;
  logic        reinit_now;
  logic        partner_restart;
  logic        enter_init;
  logic        enter_run;
  logic        repeat_fire;
  logic        quiet_clear;
  logic        window_open;
  logic        launch_hold;
  logic        timer_clear;

  // acknowledgements against the window
  // The window holds at most 128 frames, so a sequence number lies in [base, next) exactly when it is
  // less than 2048 ahead of base and behind next. Two subtractions side by side replace a subtraction
  // followed by a compare.
  assign from_base = received_sequence - base_sequence;
  assign from_next = received_sequence - next_sequence;
  assign in_window = ($signed(from_base) >= 0) && ($signed(from_next) < 0);
  assign at_next = (received_sequence == next_sequence);

  assign ack_valid = received_ack && in_window;
  assign nak_valid = received_nak && (in_window || at_next);
  // A replay that has not yet transferred its first beat is left alone by a repeated NAK for the frame it
  // starts from and by the timer, since a restart would withhold that beat again and both can come sooner
  // than the first beat.
  assign nak_replay = received_nak && in_window && !(replay_waiting && (received_sequence == replay_from));
  assign timer_fire = running && !window_empty && timer_expired && !replay_waiting && !ack_valid && !nak_valid;

  assign replay_start = nak_replay || timer_fire;

  // window occupancy, next - base, is 0 to 128
  assign window_empty = (next_sequence == base_sequence);
  assign window_full = (next_sequence[6:0] == base_sequence[6:0]) && (next_sequence[7] != base_sequence[7]);

  // link initialization
  assign reinit_now = reinit && config_edge_next;
  assign partner_restart = received_init && running && (!received_echo_valid || (received_epoch != partner_epoch) || (received_echo != local_epoch));
  assign enter_init = reinit_now || partner_restart;
  assign enter_run = received_init && !running && epoch_announced && received_echo_valid && (received_echo == local_epoch) && !reinit_now;
  // An INIT leaves os_tx three cycles after its request, so the repeat is requested three cycles early to
  // keep INIT_REPEAT between transfers. It is held off while an INIT is on its way, so that one expiry asks
  // for one INIT.
  assign repeat_fire = !running && !init_busy && (17'(repeat_count) + 17'd3 >= 17'(init_repeat));

  assign init_request = enter_init || repeat_fire || (received_init && !(received_done && (running || enter_run)));
  assign init_allowed = quiet_done;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      running <= 1'b0;
      partner_epoch <= 4'd0;
      partner_epoch_valid <= 1'b0;
      link_flush <= 1'b0;
    end else begin
      link_flush <= enter_init;
      if (enter_init) begin
        running <= 1'b0;
      end else if (enter_run) begin
        running <= 1'b1;
      end
      if (received_init) begin
        partner_epoch <= received_epoch;
        partner_epoch_valid <= 1'b1;
      end else if (reinit_now) begin
        partner_epoch_valid <= 1'b0;
      end
    end
  end

  assign link_running = running;

  // own epoch
  // A link reset keeps the epoch and steps it once, as it starts, so that a partner INIT still echoing the
  // previous epoch can never complete the new handshake.
  always_ff @(posedge link_clock) begin
    reset_last <= link_reset;
  end

  always_ff @(posedge link_clock) begin
    if (config_reset) begin
      local_epoch <= 4'd0;
    end else if (enter_init || (link_reset && !reset_last)) begin
      local_epoch <= local_epoch + 4'd1;
    end
  end

  // an echo counts only once an INIT of this epoch has gone out
  always_ff @(posedge link_clock) begin
    if (link_reset || enter_init) begin
      epoch_announced <= 1'b0;
    end else if (epoch_sent) begin
      epoch_announced <= 1'b1;
    end
  end

  // quiet and repeat timers
  // quiet_done is quiet_count >= init_quiet, compared a cycle ahead like the replay timer
  assign quiet_clear = link_reset || enter_init || enter_run || (running ? init_sent : frame_beat_sent);

  always_ff @(posedge link_clock) begin
    if (quiet_clear) begin
      quiet_count <= 8'd0;
      quiet_done <= (init_quiet == 8'd0);
    end else begin
      if (quiet_count != 8'hFF) begin
        quiet_count <= quiet_count + 8'd1;
      end
      quiet_done <= (9'(quiet_count) + 9'd1 >= 9'(init_quiet));
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset || running || enter_init || init_busy) begin
      repeat_count <= 16'd0;
    end else if (repeat_count != 16'hFFFF) begin
      repeat_count <= repeat_count + 16'd1;
    end
  end

  // launch grant
  assign window_open = !window_full || ack_valid || nak_valid;
  assign launch_hold = !running || launch_second || replay_start || !egress_room;

  assign launch_replay = !launch_hold && replay_active;
  assign launch_new = !launch_hold && !replay_active && quiet_done && !init_busy && frame_available && window_open;
  assign launch_first_replay = first_replay;
  assign launch_sequence = replay_active ? replay_pointer : next_sequence;
  assign launch_squash = replay_start || link_flush;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      launch_second <= 1'b0;
      gearbox_release <= 1'b0;
    end else begin
      launch_second <= launch_new || launch_replay;
      gearbox_release <= launch_new;
    end
  end

  // window and replay
  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      next_sequence <= 12'd0;
      base_sequence <= 12'd0;
    end else begin
      if (launch_new) begin
        next_sequence <= next_sequence + 12'd1;
      end
      if (ack_valid) begin
        base_sequence <= received_sequence + 12'd1;
      end else if (nak_valid) begin
        base_sequence <= received_sequence;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      replay_active <= 1'b0;
      first_replay <= 1'b0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      first_replay <= 1'b1;
    end else if (launch_replay) begin
      replay_active <= (replay_pointer + 12'd1 != next_sequence);
      first_replay <= 1'b0;
    end
  end

  // a replay waits from its start until its first beat is transferred at mac_tx
  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      replay_waiting <= 1'b0;
    end else if (replay_start) begin
      replay_waiting <= 1'b1;
    end else if (replay_first_sent) begin
      replay_waiting <= 1'b0;
    end
  end

  always_ff @(posedge link_clock) begin
    if (nak_replay) begin
      replay_from <= received_sequence;
    end else if (timer_fire) begin
      replay_from <= base_sequence;
    end
  end

  always_ff @(posedge link_clock) begin
    if (nak_replay) begin
      replay_pointer <= received_sequence;
    end else if (timer_fire) begin
      replay_pointer <= base_sequence;
    end else if (launch_replay) begin
      replay_pointer <= replay_pointer + 12'd1;
    end
  end

  // replay timer
  // The compare with the setting is registered a cycle ahead, so a new REPLAY_TIMEOUT takes effect one
  // cycle late. The count stays at 0 while a replay waits for its first beat.
  assign timer_clear = link_reset || link_flush || window_empty || ack_valid || nak_valid || timer_fire || replay_waiting;

  always_ff @(posedge link_clock) begin
    if (timer_clear) begin
      timer_count <= 16'd0;
      timer_expired <= (replay_timeout == 16'd0);
    end else begin
      timer_count <= timer_count + 16'd1;
      timer_expired <= (timer_count + 16'd1 >= replay_timeout);
    end
  end

  // NAK to first replayed beat
  // the count starts at 2 because the NAK was sampled one edge before it is acted on
  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush || timer_fire) begin
      measuring <= 1'b0;
    end else if (nak_replay) begin
      measuring <= 1'b1;
    end else if (replay_first_sent) begin
      measuring <= 1'b0;
    end
  end

  always_ff @(posedge link_clock) begin
    if (nak_replay) begin
      measure_count <= 16'd2;
      measure_sequence <= received_sequence;
    end else if (measuring && (measure_count != 16'hFFFF)) begin
      measure_count <= measure_count + 16'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      nak_replay_done <= 1'b0;
    end else begin
      nak_replay_done <= measuring && replay_first_sent;
    end
  end

  always_ff @(posedge link_clock) begin
    if (measuring && replay_first_sent) begin
      nak_replay_cycles <= measure_count;
      nak_replay_sequence <= measure_sequence;
    end
  end

endmodule
