module llr #(
  parameter int NUM_VC = 8
) (
  input  logic                clk_link,
  input  logic                div_sync,
  input  logic                rst_link_n,
  input  logic                rst_fab_n,
  input  logic                rst_cfg_n,
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  output logic [511:0]        mac_tx_tdata,
  output logic [47:0]         mac_tx_tuser,
  output logic                mac_tx_tlast,
  output logic                mac_tx_tvalid,
  input  logic                mac_tx_tready,

  input  logic [511:0]        mac_rx_tdata,
  input  logic [47:0]         mac_rx_tuser,
  input  logic                mac_rx_tlast,
  input  logic                mac_rx_tvalid,
  output logic                mac_rx_tready,

  output logic [63:0]         os_tx_data,
  output logic                os_tx_valid,
  input  logic                os_tx_ready,

  input  logic [63:0]         os_rx_data,
  input  logic                os_rx_valid,

  input  logic [1023:0]       fab_tx_data,
  input  logic [2:0]          fab_tx_vc,
  input  logic                fab_tx_valid,
  output logic [NUM_VC-1:0]   fab_tx_ready,
  input  logic [NUM_VC-1:0]   fab_tx_pending,

  output logic [1023:0]       fab_rx_data,
  output logic [2:0]          fab_rx_vc,
  output logic                fab_rx_valid,
  input  logic [NUM_VC-1:0]   fab_rx_ready,

  input  logic [11:0]         cfg_awaddr,
  input  logic                cfg_awvalid,
  output logic                cfg_awready,
  input  logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_wstrb,
  input  logic                cfg_wvalid,
  output logic                cfg_wready,
  output logic [1:0]          cfg_bresp,
  output logic                cfg_bvalid,
  input  logic                cfg_bready,
  input  logic [11:0]         cfg_araddr,
  input  logic                cfg_arvalid,
  output logic                cfg_arready,
  output logic [31:0]         cfg_rdata,
  output logic [1:0]          cfg_rresp,
  output logic                cfg_rvalid,
  input  logic                cfg_rready
);

  // chains are stitched after placement and replace this tie
  assign scan_out = '0;

  // clocks and resets
  logic link_clock;
  logic fabric_clock;
  logic config_clock;
  logic fabric_edge_next;
  logic config_edge_next;
  logic link_reset;
  logic link_block;
  logic fabric_block;
  logic handshake_block;
  logic fabric_reset;
  logic config_reset;

  llr_clocks u_clocks (
    .clk_link         (clk_link),
    .div_sync         (div_sync),
    .rst_link_n       (rst_link_n),
    .rst_fab_n        (rst_fab_n),
    .rst_cfg_n        (rst_cfg_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .link_clock       (link_clock),
    .fabric_clock     (fabric_clock),
    .config_clock     (config_clock),
    .fabric_edge_next (fabric_edge_next),
    .config_edge_next (config_edge_next),
    .link_block       (link_block),
    .link_reset       (link_reset),
    .fabric_block     (fabric_block),
    .fabric_reset     (fabric_reset),
    .config_reset     (config_reset)
  );

  // router handshakes close for a link or fabric reset
  assign handshake_block = link_block || fabric_block;

  // transmit group status
  logic                link_running;
  logic                link_flush;
  logic                replay_active;
  logic [1:0]          tx_init_drops;
  logic                replay_start;
  logic                nak_replay_done;
  logic [15:0]         nak_replay_cycles;
  logic [11:0]         nak_replay_sequence;
  logic                ordered_set_error;
  logic [NUM_VC-1:0]   vc_starved;
  logic [NUM_VC-1:0]   vc_idle;

  // receive group status
  logic [11:0]         expected_sequence;
  logic                receiver_waiting;
  logic                ack_request;
  logic                nak_request;
  logic [7*NUM_VC-1:0] delivered_count;
  logic                frame_crc_error;
  logic                sequence_error;
  logic                credit_error;
  logic                queue_full_drop;
  logic [7:0]          rx_init_drops;

  // settings
  logic [15:0]         replay_timeout;
  logic [15:0]         nak_repeat;
  logic [7:0]          init_quiet;
  logic [15:0]         init_repeat;
  logic                reinit;
  logic                stats_clear;
  logic [9:0]          read_address;
  logic [31:0]         read_data;

  // ordered-set input
  logic        received_ack;
  logic        received_nak;
  logic        received_init;
  logic        received_credit;
  logic [11:0] received_sequence;
  logic        received_group;
  logic [27:0] received_counts;
  logic [3:0]  received_epoch;
  logic [3:0]  received_echo;
  logic        received_echo_valid;
  logic        received_done;

  llr_os_rx u_os_rx (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .os_rx_data          (os_rx_data),
    .os_rx_valid         (os_rx_valid),
    .link_running        (link_running),
    .received_ack        (received_ack),
    .received_nak        (received_nak),
    .received_init       (received_init),
    .received_credit     (received_credit),
    .received_sequence   (received_sequence),
    .received_group      (received_group),
    .received_counts     (received_counts),
    .received_epoch      (received_epoch),
    .received_echo       (received_echo),
    .received_echo_valid (received_echo_valid),
    .received_done       (received_done),
    .ordered_set_error   (ordered_set_error)
  );

  // admission and credit
  logic              gearbox_release;
  logic [NUM_VC-1:0] vc_empty;
  logic              pool_room_one;
  logic              pool_room_two;
  logic              frame_available;
  logic [511:0]      gearbox_data;
  logic [2:0]        gearbox_vc;
  logic              admitted;
  logic [2:0]        admitted_vc;

  llr_tx_ingress #(
    .NUM_VC (NUM_VC)
  ) u_tx_ingress (
    .link_clock       (link_clock),
    .fabric_clock     (fabric_clock),
    .fabric_edge_next (fabric_edge_next),
    .link_reset       (link_reset),
    .fabric_block     (handshake_block),
    .fabric_reset     (fabric_reset),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_vc        (fab_tx_vc),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_ready     (fab_tx_ready),
    .fab_tx_pending   (fab_tx_pending),
    .link_flush       (link_flush),
    .gearbox_release  (gearbox_release),
    .vc_empty         (vc_empty),
    .pool_room_one    (pool_room_one),
    .pool_room_two    (pool_room_two),
    .frame_available  (frame_available),
    .gearbox_data     (gearbox_data),
    .gearbox_vc       (gearbox_vc),
    .admitted         (admitted),
    .admitted_vc      (admitted_vc),
    .tx_init_drops    (tx_init_drops),
    .vc_starved       (vc_starved),
    .vc_idle          (vc_idle)
  );

  llr_tx_credit #(
    .NUM_VC (NUM_VC)
  ) u_tx_credit (
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .link_flush      (link_flush),
    .admitted        (admitted),
    .admitted_vc     (admitted_vc),
    .received_credit (received_credit),
    .received_group  (received_group),
    .received_counts (received_counts),
    .vc_empty        (vc_empty),
    .pool_room_one   (pool_room_one),
    .pool_room_two   (pool_room_two)
  );

  // launch, egress and replay storage
  logic        egress_room;
  logic        frame_beat_sent;
  logic        replay_first_sent;
  logic        init_busy;
  logic        init_sent;
  logic        epoch_sent;
  logic        init_request;
  logic        init_allowed;
  logic [3:0]  local_epoch;
  logic [3:0]  partner_epoch;
  logic        partner_epoch_valid;
  logic        launch_new;
  logic        launch_replay;
  logic        launch_first_replay;
  logic [11:0] launch_sequence;
  logic        launch_second;
  logic        launch_squash;

  llr_tx_launch u_tx_launch (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .config_reset        (config_reset),
    .config_edge_next    (config_edge_next),
    .reinit              (reinit),
    .replay_timeout      (replay_timeout),
    .init_quiet          (init_quiet),
    .init_repeat         (init_repeat),
    .received_ack        (received_ack),
    .received_nak        (received_nak),
    .received_init       (received_init),
    .received_sequence   (received_sequence),
    .received_epoch      (received_epoch),
    .received_echo       (received_echo),
    .received_echo_valid (received_echo_valid),
    .received_done       (received_done),
    .frame_available     (frame_available),
    .egress_room         (egress_room),
    .frame_beat_sent     (frame_beat_sent),
    .replay_first_sent   (replay_first_sent),
    .init_busy           (init_busy),
    .init_sent           (init_sent),
    .epoch_sent          (epoch_sent),
    .link_running        (link_running),
    .link_flush          (link_flush),
    .replay_active       (replay_active),
    .replay_start        (replay_start),
    .nak_replay_done     (nak_replay_done),
    .nak_replay_cycles   (nak_replay_cycles),
    .nak_replay_sequence (nak_replay_sequence),
    .init_request        (init_request),
    .init_allowed        (init_allowed),
    .local_epoch         (local_epoch),
    .partner_epoch       (partner_epoch),
    .partner_epoch_valid (partner_epoch_valid),
    .launch_new          (launch_new),
    .launch_replay       (launch_replay),
    .launch_first_replay (launch_first_replay),
    .launch_sequence     (launch_sequence),
    .launch_second       (launch_second),
    .launch_squash       (launch_squash),
    .gearbox_release     (gearbox_release)
  );

  logic         beat_enable;
  logic         beat_write;
  logic [7:0]   beat_address;
  logic [511:0] beat_write_data;
  logic [511:0] beat_read_data;
  logic         tag_write;
  logic [6:0]   tag_write_slot;
  logic [2:0]   tag_write_vc;
  logic [6:0]   tag_read_slot;
  logic [2:0]   tag_read_vc;

  llr_tx_egress u_tx_egress (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .launch_new          (launch_new),
    .launch_replay       (launch_replay),
    .launch_first_replay (launch_first_replay),
    .launch_sequence     (launch_sequence),
    .launch_second       (launch_second),
    .launch_squash       (launch_squash),
    .gearbox_data        (gearbox_data),
    .gearbox_vc          (gearbox_vc),
    .beat_enable         (beat_enable),
    .beat_write          (beat_write),
    .beat_address        (beat_address),
    .beat_write_data     (beat_write_data),
    .beat_read_data      (beat_read_data),
    .tag_write           (tag_write),
    .tag_write_slot      (tag_write_slot),
    .tag_write_vc        (tag_write_vc),
    .tag_read_slot       (tag_read_slot),
    .tag_read_vc         (tag_read_vc),
    .mac_tx_tdata        (mac_tx_tdata),
    .mac_tx_tuser        (mac_tx_tuser),
    .mac_tx_tlast        (mac_tx_tlast),
    .mac_tx_tvalid       (mac_tx_tvalid),
    .mac_tx_tready       (mac_tx_tready),
    .egress_room         (egress_room),
    .frame_beat_sent     (frame_beat_sent),
    .replay_first_sent   (replay_first_sent)
  );

  llr_replay_buffer u_replay_buffer (
    .clock           (link_clock),
    .beat_enable     (beat_enable),
    .beat_write      (beat_write),
    .beat_address    (beat_address),
    .beat_write_data (beat_write_data),
    .beat_read_data  (beat_read_data),
    .tag_write       (tag_write),
    .tag_write_slot  (tag_write_slot),
    .tag_write_vc    (tag_write_vc),
    .tag_read_slot   (tag_read_slot),
    .tag_read_vc     (tag_read_vc)
  );

  // ordered-set output
  llr_os_tx #(
    .NUM_VC (NUM_VC)
  ) u_os_tx (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .link_flush          (link_flush),
    .link_running        (link_running),
    .init_request        (init_request),
    .init_allowed        (init_allowed),
    .local_epoch         (local_epoch),
    .partner_epoch       (partner_epoch),
    .partner_epoch_valid (partner_epoch_valid),
    .expected_sequence   (expected_sequence),
    .receiver_waiting    (receiver_waiting),
    .ack_request         (ack_request),
    .nak_request         (nak_request),
    .delivered_count     (delivered_count),
    .os_tx_data          (os_tx_data),
    .os_tx_valid         (os_tx_valid),
    .os_tx_ready         (os_tx_ready),
    .init_busy           (init_busy),
    .init_sent           (init_sent),
    .epoch_sent          (epoch_sent)
  );

  // receive check and queue
  logic [6:0]        free_slot;
  logic              free_slot_valid;
  logic [NUM_VC-1:0] credit_available;
  logic              slot_allocate;
  logic [1:0]        queue_write_enable;
  logic [6:0]        queue_write_address;
  logic [511:0]      queue_write_data;
  logic              accept_valid;
  logic [6:0]        accept_slot;
  logic [2:0]        accept_vc;
  logic              release_valid;
  logic [6:0]        release_slot;
  logic              init_discard;

  llr_rx_check #(
    .NUM_VC (NUM_VC)
  ) u_rx_check (
    .link_clock        (link_clock),
    .link_reset        (link_reset),
    .mac_rx_tdata      (mac_rx_tdata),
    .mac_rx_tuser      (mac_rx_tuser[46:0]),
    .mac_rx_tlast      (mac_rx_tlast),
    .mac_rx_tvalid     (mac_rx_tvalid),
    .mac_rx_tready     (mac_rx_tready),
    .link_running      (link_running),
    .link_flush        (link_flush),
    .nak_repeat        (nak_repeat),
    .free_slot         (free_slot),
    .free_slot_valid   (free_slot_valid),
    .credit_available  (credit_available),
    .slot_allocate     (slot_allocate),
    .write_enable      (queue_write_enable),
    .write_address     (queue_write_address),
    .write_data        (queue_write_data),
    .accept_valid      (accept_valid),
    .accept_slot       (accept_slot),
    .accept_vc         (accept_vc),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .init_discard      (init_discard),
    .expected_sequence (expected_sequence),
    .receiver_waiting  (receiver_waiting),
    .ack_request       (ack_request),
    .nak_request       (nak_request),
    .frame_crc_error   (frame_crc_error),
    .sequence_error    (sequence_error),
    .credit_error      (credit_error),
    .queue_full_drop   (queue_full_drop)
  );

  logic              queue_read_enable;
  logic [6:0]        queue_read_address;
  logic [1023:0]     queue_read_data;
  logic              read_valid;
  logic [2:0]        read_vc;
  logic [6:0]        read_slot;
  logic              read_generation;
  logic [NUM_VC-1:0] ready_seen;
  logic [NUM_VC-1:0] delivery_generation;
  logic              present_live;
  logic              outcome_valid;
  logic              outcome_taken;
  logic [2:0]        outcome_vc;
  logic [6:0]        outcome_slot;

  llr_rx_queue #(
    .NUM_VC (NUM_VC)
  ) u_rx_queue (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .fabric_edge_next    (fabric_edge_next),
    .link_flush          (link_flush),
    .slot_allocate       (slot_allocate),
    .accept_valid        (accept_valid),
    .accept_slot         (accept_slot),
    .accept_vc           (accept_vc),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .init_discard        (init_discard),
    .free_slot           (free_slot),
    .free_slot_valid     (free_slot_valid),
    .credit_available    (credit_available),
    .read_enable         (queue_read_enable),
    .read_address        (queue_read_address),
    .read_valid          (read_valid),
    .read_vc             (read_vc),
    .read_slot           (read_slot),
    .read_generation     (read_generation),
    .ready_seen          (ready_seen),
    .delivery_generation (delivery_generation),
    .present_live        (present_live),
    .outcome_valid       (outcome_valid),
    .outcome_taken       (outcome_taken),
    .outcome_vc          (outcome_vc),
    .outcome_slot        (outcome_slot),
    .delivered_count     (delivered_count),
    .rx_init_drops       (rx_init_drops)
  );

  llr_rx_memory u_rx_memory (
    .write_clock   (link_clock),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_clock    (fabric_clock),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data)
  );

  llr_rx_egress #(
    .NUM_VC (NUM_VC)
  ) u_rx_egress (
    .fabric_clock        (fabric_clock),
    .link_reset          (link_reset),
    .fabric_block        (handshake_block),
    .fabric_reset        (fabric_reset),
    .link_flush          (link_flush),
    .fab_rx_ready        (fab_rx_ready),
    .fab_rx_data         (fab_rx_data),
    .fab_rx_vc           (fab_rx_vc),
    .fab_rx_valid        (fab_rx_valid),
    .read_data           (queue_read_data),
    .read_valid          (read_valid),
    .read_vc             (read_vc),
    .read_slot           (read_slot),
    .read_generation     (read_generation),
    .ready_seen          (ready_seen),
    .delivery_generation (delivery_generation),
    .present_live        (present_live),
    .outcome_valid       (outcome_valid),
    .outcome_taken       (outcome_taken),
    .outcome_vc          (outcome_vc),
    .outcome_slot        (outcome_slot)
  );

  // registers and statistics
  llr_regs #(
    .NUM_VC (NUM_VC)
  ) u_regs (
    .config_clock   (config_clock),
    .config_reset   (config_reset),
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
    .cfg_rready     (cfg_rready),
    .read_address   (read_address),
    .read_data      (read_data),
    .replay_timeout (replay_timeout),
    .nak_repeat     (nak_repeat),
    .init_quiet     (init_quiet),
    .init_repeat    (init_repeat),
    .reinit         (reinit),
    .stats_clear    (stats_clear)
  );

  llr_stats #(
    .NUM_VC (NUM_VC)
  ) u_stats (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .config_edge_next    (config_edge_next),
    .stats_clear         (stats_clear),
    .link_running        (link_running),
    .receiver_waiting    (receiver_waiting),
    .replay_active       (replay_active),
    .replay_start        (replay_start),
    .nak_replay_done     (nak_replay_done),
    .nak_replay_cycles   (nak_replay_cycles),
    .nak_replay_sequence (nak_replay_sequence),
    .frame_crc_error     (frame_crc_error),
    .sequence_error      (sequence_error),
    .ordered_set_error   (ordered_set_error),
    .credit_error        (credit_error),
    .queue_full_drop     (queue_full_drop),
    .tx_init_drops       (tx_init_drops),
    .rx_init_drops       (rx_init_drops),
    .vc_starved          (vc_starved),
    .vc_idle             (vc_idle),
    .read_address        (read_address),
    .read_data           (read_data)
  );

endmodule
