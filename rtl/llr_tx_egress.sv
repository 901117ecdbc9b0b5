module llr_tx_egress (
  input  logic         link_clock,
  input  logic         link_reset,

  input  logic         launch_new,
  input  logic         launch_replay,
  input  logic         launch_first_replay,
  input  logic [11:0]  launch_sequence,
  input  logic         launch_second,
  input  logic         launch_squash,

  input  logic [511:0] gearbox_data,
  input  logic [2:0]   gearbox_vc,

  output logic         beat_enable,
  output logic         beat_write,
  output logic [7:0]   beat_address,
  output logic [511:0] beat_write_data,
  input  logic [511:0] beat_read_data,
  output logic         tag_write,
  output logic [6:0]   tag_write_slot,
  output logic [2:0]   tag_write_vc,
  output logic [6:0]   tag_read_slot,
  input  logic [2:0]   tag_read_vc,

  output logic [511:0] mac_tx_tdata,
  output logic [47:0]  mac_tx_tuser,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,

  output logic         egress_room,
  output logic         frame_beat_sent,
  output logic         replay_first_sent
);

  localparam int SKID = 6;

  // S0: beat from the gearbox, or replay address
  logic         s0_write;
  logic         s0_read;
  logic         s0_output;
  logic         s0_beat;
  logic         s0_first;
  logic [11:0]  s0_sequence;
  logic [2:0]   s0_vc;
  logic [511:0] s0_data;

  // S1: replay buffer access
  logic         s1_output;
  logic         s1_read;
  logic         s1_beat;
  logic         s1_first;
  logic [11:0]  s1_sequence;
  logic [2:0]   s1_vc;
  logic [511:0] s1_data;

  // S2: beat registered beside the macros
  logic         s2_output;
  logic         s2_beat;
  logic         s2_first;
  logic [11:0]  s2_sequence;
  logic [2:0]   s2_vc;
  logic [511:0] s2_data;

  // S3: CRC partial sums
  logic         s3_output;
  logic         s3_beat;
  logic         s3_first;
  logic [11:0]  s3_sequence;
  logic [2:0]   s3_vc;
  logic [511:0] s3_data;
  logic [127:0] s3_partials;
  logic [31:0]  crc_carry;
  logic [31:0]  s3_header_state;

  logic [127:0] data_partials;
  logic [31:0]  header_state;
  logic [31:0]  next_state;
  logic [47:0]  beat_user;

  // output register and skid buffer
  logic         out_valid;
  logic [511:0] out_data;
  logic [47:0]  out_user;
  logic         out_last;
  logic         out_first;
  logic [511:0] skid_data [SKID];
  logic [47:0]  skid_user [SKID];
  logic         skid_last [SKID];
  logic         skid_first [SKID];
  logic [2:0]   skid_head;
  logic [2:0]   skid_count;

  logic         leaving;
  logic         keep_pair;
  logic [2:0]   kept_count;
  logic         incoming;
  logic         take;
  logic         pop;
  logic         direct;
  logic         push;
  logic [3:0]   tail_sum;
  logic [2:0]   skid_tail;
  logic [3:0]   head_sum;
  logic [2:0]   skid_head_next;
  logic [2:0]   in_flight;
  logic [3:0]   committed;

  // S0
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      s0_write <= 1'b0;
      s0_read <= 1'b0;
      s0_output <= 1'b0;
    end else if (launch_second) begin
      s0_output <= s0_output && !launch_squash;
    end else begin
      s0_write <= launch_new;
      s0_read <= launch_replay;
      s0_output <= launch_new || launch_replay;
    end
  end

  always_ff @(posedge link_clock) begin
    if (launch_second) begin
      s0_beat <= 1'b1;
      s0_first <= 1'b0;
    end else begin
      s0_beat <= 1'b0;
      s0_first <= launch_replay && launch_first_replay;
      s0_sequence <= launch_sequence;
    end
  end

  always_ff @(posedge link_clock) begin
    s0_vc <= gearbox_vc;
    s0_data <= gearbox_data;
  end

  assign beat_enable = s0_write || s0_read;
  assign beat_write = s0_write;
  assign beat_address = {s0_sequence[6:0], s0_beat};
  assign beat_write_data = s0_data;
  assign tag_write = s0_write && !s0_beat;
  assign tag_write_slot = s0_sequence[6:0];
  assign tag_write_vc = s0_vc;
  assign tag_read_slot = s0_sequence[6:0];

  // S1
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      s1_output <= 1'b0;
    end else begin
      s1_output <= s0_output && !launch_squash;
    end
  end

  always_ff @(posedge link_clock) begin
    s1_read <= s0_read;
    s1_beat <= s0_beat;
    s1_first <= s0_first;
    s1_sequence <= s0_sequence;
    s1_vc <= s0_read ? tag_read_vc : s0_vc;
    s1_data <= s0_data;
  end

  // S2
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      s2_output <= 1'b0;
    end else begin
      s2_output <= s1_output && !launch_squash;
    end
  end

  always_ff @(posedge link_clock) begin
    s2_beat <= s1_beat;
    s2_first <= s1_first;
    s2_sequence <= s1_sequence;
    s2_vc <= s1_vc;
    s2_data <= s1_read ? beat_read_data : s1_data;
  end

  // S3
  // the header part of the CRC is computed from the S2 fields and registered with the partial sums
  llr_crc32_512 u_crc (
    .header        ({1'b0, s2_vc, s2_sequence}),
    .header_state  (header_state),
    .data          (s2_data),
    .data_partials (data_partials),
    .partials      (s3_partials),
    .state         (s3_beat ? crc_carry : s3_header_state),
    .next_state    (next_state)
  );

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      s3_output <= 1'b0;
    end else begin
      s3_output <= s2_output && !launch_squash;
    end
  end

  always_ff @(posedge link_clock) begin
    s3_beat <= s2_beat;
    s3_first <= s2_first;
    s3_sequence <= s2_sequence;
    s3_vc <= s2_vc;
    s3_data <= s2_data;
    s3_partials <= data_partials;
    s3_header_state <= header_state;
    crc_carry <= next_state;
  end

  assign beat_user = {1'b0, s3_vc, s3_sequence, s3_beat ? ~next_state : 32'h0};

  // skid buffer control
  // a squash keeps the beat at the output and, when that beat opens a frame,
  // the beat that closes it, because the MAC must never see a beat withdrawn or a frame cut
  assign leaving = out_valid && mac_tx_tready;
  assign keep_pair = out_valid && !out_last;
  assign kept_count = !launch_squash ? skid_count : 3'(keep_pair && (skid_count != 3'd0));
  assign incoming = s3_output && (!launch_squash || (keep_pair && (skid_count == 3'd0)));

  assign take = !out_valid || leaving;
  assign pop = take && (kept_count != 3'd0);
  assign direct = take && (kept_count == 3'd0) && incoming;
  assign push = incoming && !direct;

  assign tail_sum = 4'(skid_head) + 4'(skid_count);
  assign skid_tail = (tail_sum >= 4'(SKID)) ? 3'(tail_sum - 4'(SKID)) : tail_sum[2:0];
  assign head_sum = 4'(skid_head) + 4'(pop);
  assign skid_head_next = (head_sum >= 4'(SKID)) ? 3'(head_sum - 4'(SKID)) : head_sum[2:0];

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      skid_head <= 3'd0;
      skid_count <= 3'd0;
    end else begin
      skid_head <= skid_head_next;
      skid_count <= kept_count - 3'(pop) + 3'(push);
    end
  end

  // wide registers
  // Only the valid, count and head registers follow the squash. Every S3 beat is written behind the
  // counted skid entries and the output register loads whenever it may change, so a dropped beat lands
  // only where nothing is counted. This keeps the replay decision and all but one gate of mac_tx_tready
  // off the enables of the 512-bit datapath.
  always_ff @(posedge link_clock) begin
    if (s3_output) begin
      skid_data[skid_tail] <= s3_data;
      skid_user[skid_tail] <= beat_user;
      skid_last[skid_tail] <= s3_beat;
      skid_first[skid_tail] <= s3_first;
    end
  end

  // output register
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop || direct || (out_valid && !leaving);
    end
  end

  always_ff @(posedge link_clock) begin
    if (take) begin
      if (skid_count != 3'd0) begin
        out_data <= skid_data[skid_head];
        out_user <= skid_user[skid_head];
        out_last <= skid_last[skid_head];
      end else begin
        out_data <= s3_data;
        out_user <= beat_user;
        out_last <= s3_beat;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (pop) begin
      out_first <= skid_first[skid_head];
    end else if (direct) begin
      out_first <= s3_first;
    end else if (launch_squash) begin
      out_first <= 1'b0;
    end
  end

  assign mac_tx_tdata = out_data;
  assign mac_tx_tuser = out_user;
  assign mac_tx_tlast = out_last;
  assign mac_tx_tvalid = out_valid;

  // room for both beats of a new launch behind every committed beat
  // The skid holds one entry more than a full pipeline needs, so that the grant does not have to count the
  // beat leaving in this cycle and mac_tx_tready stays out of the launch decision.
  assign in_flight = 3'(s0_output) + 3'(s1_output) + 3'(s2_output) + 3'(s3_output);
  assign committed = 4'(in_flight) + 4'(skid_count) + 4'(out_valid);
  assign egress_room = (committed <= 4'd5);

  assign frame_beat_sent = leaving;
  assign replay_first_sent = leaving && out_first;

endmodule
