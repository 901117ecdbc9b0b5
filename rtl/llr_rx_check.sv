module llr_rx_check #(
  parameter int NUM_VC = 8
) (
  input  logic              link_clock,
  input  logic              link_reset,

  input  logic [511:0]      mac_rx_tdata,
  input  logic [46:0]       mac_rx_tuser,
  input  logic              mac_rx_tlast,
  input  logic              mac_rx_tvalid,
  output logic              mac_rx_tready,

  input  logic              link_running,
  input  logic              link_flush,
  input  logic [15:0]       nak_repeat,

  input  logic [6:0]        free_slot,
  input  logic              free_slot_valid,
  input  logic [NUM_VC-1:0] credit_available,
  output logic              slot_allocate,

  output logic [1:0]        write_enable,
  output logic [6:0]        write_address,
  output logic [511:0]      write_data,

  output logic              accept_valid,
  output logic [6:0]        accept_slot,
  output logic [2:0]        accept_vc,
  output logic              release_valid,
  output logic [6:0]        release_slot,
  output logic              init_discard,

  output logic [11:0]       expected_sequence,
  output logic              receiver_waiting,
  output logic              ack_request,
  output logic              nak_request,
  output logic              frame_crc_error,
  output logic              sequence_error,
  output logic              credit_error,
  output logic              queue_full_drop
);

  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] SECOND = 2'd1;
  localparam logic [1:0] LATER = 2'd2;

  assign mac_rx_tready = !link_reset;

  // input registers
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [46:0]  beat_user;
  logic         beat_last;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_rx_tvalid;
    end
  end

  always_ff @(posedge link_clock) begin
    beat_data <= mac_rx_tdata;
    beat_user <= mac_rx_tuser;
    beat_last <= mac_rx_tlast;
  end

  // framing
  logic [1:0]  beat_position;
  logic        beat_first;
  logic        beat_second;
  logic [11:0] beat_sequence;
  logic [2:0]  beat_vc;

  assign beat_first = beat_valid && beat_position == FIRST;
  assign beat_second = beat_valid && beat_position == SECOND;
  assign beat_sequence = beat_user[43:32];
  assign beat_vc = beat_user[46:44];

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      beat_position <= FIRST;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_position <= FIRST;
      end else if (beat_position == FIRST) begin
        beat_position <= SECOND;
      end else begin
        beat_position <= LATER;
      end
    end
  end

  // slot allocation at beat 0
  logic        running_now;
  logic [6:0]  frame_slot;
  logic        frame_has_slot;
  logic        frame_in_run;
  logic [11:0] frame_sequence;
  logic [2:0]  frame_vc;

  // a one-beat frame is bad and takes no slot, so allocations are at least two cycles apart
  assign running_now = link_running && !link_flush;
  assign slot_allocate = beat_first && !beat_last && running_now && free_slot_valid;

  always_ff @(posedge link_clock) begin
    if (beat_first) begin
      frame_slot <= free_slot;
      frame_has_slot <= slot_allocate;
      frame_sequence <= beat_sequence;
      frame_vc <= beat_vc;
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      frame_in_run <= 1'b0;
    end else if (beat_first) begin
      frame_in_run <= running_now;
    end else if (link_flush) begin
      frame_in_run <= 1'b0;
    end
  end

  // queue memory write
  assign write_enable[0] = slot_allocate;
  assign write_enable[1] = beat_second && frame_has_slot;
  assign write_address = beat_position == FIRST ? free_slot : frame_slot;
  assign write_data = beat_data;

  // crc stage 1
  logic         stage_valid;
  logic         stage_last;
  logic         stage_first;
  logic         stage_framed;
  logic [127:0] stage_partials;
  logic [31:0]  stage_header_state;
  logic [31:0]  stage_crc;
  logic [11:0]  stage_sequence;
  logic [2:0]   stage_vc;
  logic [6:0]   stage_slot;
  logic         stage_has_slot;
  logic         stage_in_run;

  logic [31:0]  header_state;
  logic [127:0] data_partials;
  logic [31:0]  crc_state_in;
  logic [31:0]  crc_next_state;

  llr_crc32_512 u_crc (
    .header        ({1'b0, beat_vc, beat_sequence}),
    .header_state  (header_state),
    .data          (beat_data),
    .data_partials (data_partials),
    .partials      (stage_partials),
    .state         (crc_state_in),
    .next_state    (crc_next_state)
  );

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  // a one-beat frame holds no slot, and only its run state decides its verdict
  always_ff @(posedge link_clock) begin
    stage_last <= beat_last;
    stage_first <= beat_position == FIRST;
    stage_framed <= beat_position == SECOND && beat_sequence == frame_sequence && beat_vc == frame_vc;
    stage_partials <= data_partials;
    stage_header_state <= header_state;
    stage_crc <= beat_user[31:0];
    stage_sequence <= frame_sequence;
    stage_vc <= frame_vc;
    stage_slot <= frame_slot;
    stage_has_slot <= beat_position != FIRST && frame_has_slot;
    if (beat_position == FIRST) begin
      stage_in_run <= running_now;
    end else begin
      stage_in_run <= frame_in_run && !link_flush;
    end
  end

  // crc stage 2 and sequence compare
  logic [31:0] crc_state;
  logic [11:0] sequence_distance;

  assign crc_state_in = stage_first ? stage_header_state : crc_state;
  assign sequence_distance = expected_sequence - stage_sequence;

  always_ff @(posedge link_clock) begin
    if (stage_valid && stage_first) begin
      crc_state <= crc_next_state;
    end
  end

  logic        judge_valid;
  logic        judge_good;
  logic        judge_current;
  logic        judge_old;
  logic [2:0]  judge_vc;
  logic [6:0]  judge_slot;
  logic        judge_has_slot;
  logic        judge_in_run;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge link_clock) begin
    judge_good <= stage_framed && (crc_next_state ^ 32'hFFFFFFFF) == stage_crc;
    judge_current <= sequence_distance == 12'd0;
    judge_old <= sequence_distance != 12'd0 && !sequence_distance[11];
    judge_vc <= stage_vc;
    judge_slot <= stage_slot;
    judge_has_slot <= stage_has_slot;
    judge_in_run <= stage_in_run && !link_flush;
  end

  // verdict
  logic judge_credit;
  logic judge_running;
  logic accept_now;
  logic duplicate_now;
  logic refuse_now;
  logic nak_now;
  logic waiting_next;
  logic repeat_due;
  logic nak_request_next;
  logic [15:0] nak_timer;

  always_comb begin
    judge_credit = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (judge_vc == 3'(v)) begin
        judge_credit = credit_available[v];
      end
    end
  end

  assign judge_running = judge_valid && judge_in_run && !link_flush;
  assign accept_now = judge_running && judge_good && judge_current && judge_has_slot && judge_credit;
  assign duplicate_now = judge_running && judge_good && judge_old;
  assign refuse_now = judge_running && !accept_now && !duplicate_now;
  assign nak_now = refuse_now && !receiver_waiting;
  assign waiting_next = !link_flush && !accept_now && (receiver_waiting || refuse_now);
  assign repeat_due = 17'(nak_timer) + 17'd1 >= 17'(nak_repeat);
  assign nak_request_next = waiting_next && (nak_now || repeat_due);

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      expected_sequence <= 12'd0;
      receiver_waiting <= 1'b0;
    end else begin
      receiver_waiting <= waiting_next;
      if (link_flush) begin
        expected_sequence <= 12'd0;
      end else if (accept_now) begin
        expected_sequence <= expected_sequence + 12'd1;
      end
    end
  end

  // the timer runs free and restarts at every nak, so only its value after a nak matters
  always_ff @(posedge link_clock) begin
    if (nak_request_next) begin
      nak_timer <= 16'd0;
    end else begin
      nak_timer <= nak_timer + 16'd1;
    end
  end

  // verdict outputs
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      accept_valid <= 1'b0;
      release_valid <= 1'b0;
      init_discard <= 1'b0;
      ack_request <= 1'b0;
      nak_request <= 1'b0;
      frame_crc_error <= 1'b0;
      sequence_error <= 1'b0;
      credit_error <= 1'b0;
      queue_full_drop <= 1'b0;
    end else begin
      accept_valid <= accept_now;
      release_valid <= judge_running && judge_has_slot && !accept_now;
      init_discard <= judge_valid && !judge_running;
      ack_request <= accept_now || duplicate_now;
      nak_request <= nak_request_next;
      frame_crc_error <= judge_running && !judge_good;
      sequence_error <= judge_running && judge_good && !judge_current && !judge_old && !receiver_waiting;
      credit_error <= judge_running && judge_good && judge_current && judge_has_slot && !judge_credit;
      queue_full_drop <= judge_running && judge_good && judge_current && !judge_has_slot;
    end
  end

  always_ff @(posedge link_clock) begin
    accept_slot <= judge_slot;
    accept_vc <= judge_vc;
  end

  assign release_slot = accept_slot;

endmodule
