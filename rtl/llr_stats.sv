module llr_stats #(
  parameter int NUM_VC = 8
) (
  input  logic                link_clock,
  input  logic                link_reset,
  input  logic                config_edge_next,
  input  logic                stats_clear,

  input  logic                link_running,
  input  logic                receiver_waiting,
  input  logic                replay_active,

  input  logic                replay_start,
  input  logic                nak_replay_done,
  input  logic [15:0]         nak_replay_cycles,
  input  logic [11:0]         nak_replay_sequence,
  input  logic                frame_crc_error,
  input  logic                sequence_error,
  input  logic                ordered_set_error,
  input  logic                credit_error,
  input  logic                queue_full_drop,
  input  logic [1:0]          tx_init_drops,
  input  logic [7:0]          rx_init_drops,
  input  logic [NUM_VC-1:0]   vc_starved,
  input  logic [NUM_VC-1:0]   vc_idle,

  input  logic [9:0]          read_address,
  output logic [31:0]         read_data
);

  localparam logic [31:0] SATURATED = 32'hFFFFFFFF;

  logic clear;

  assign clear = link_reset || (stats_clear && config_edge_next);

  // event counters
  logic [31:0] replay_count;
  logic [31:0] frame_crc_errors;
  logic [31:0] sequence_errors;
  logic [31:0] ordered_set_errors;
  logic [31:0] credit_errors;
  logic [31:0] queue_full_drops;

  always_ff @(posedge link_clock) begin
    if (clear) begin
      replay_count <= '0;
    end else if (replay_start && replay_count != SATURATED) begin
      replay_count <= replay_count + 32'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      frame_crc_errors <= '0;
    end else if (frame_crc_error && frame_crc_errors != SATURATED) begin
      frame_crc_errors <= frame_crc_errors + 32'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      sequence_errors <= '0;
    end else if (sequence_error && sequence_errors != SATURATED) begin
      sequence_errors <= sequence_errors + 32'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      ordered_set_errors <= '0;
    end else if (ordered_set_error && ordered_set_errors != SATURATED) begin
      ordered_set_errors <= ordered_set_errors + 32'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      credit_errors <= '0;
    end else if (credit_error && credit_errors != SATURATED) begin
      credit_errors <= credit_errors + 32'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      queue_full_drops <= '0;
    end else if (queue_full_drop && queue_full_drops != SATURATED) begin
      queue_full_drops <= queue_full_drops + 32'd1;
    end
  end

  // frames dropped at initialization, added a cycle late to keep the sum short
  logic [31:0] init_drops;
  logic [8:0]  init_drops_added;
  logic [32:0] init_drops_sum;

  always_ff @(posedge link_clock) begin
    init_drops_added <= {1'b0, rx_init_drops} + {7'd0, tx_init_drops};
  end

  assign init_drops_sum = {1'b0, init_drops} + {24'd0, init_drops_added};

  always_ff @(posedge link_clock) begin
    if (clear) begin
      init_drops <= '0;
    end else if (init_drops_sum[32]) begin
      init_drops <= SATURATED;
    end else begin
      init_drops <= init_drops_sum[31:0];
    end
  end

  // worst NAK-to-replay time
  logic [31:0] nak_replay_max;
  logic [11:0] nak_replay_max_sequence;

  always_ff @(posedge link_clock) begin
    if (clear) begin
      nak_replay_max <= '0;
      nak_replay_max_sequence <= '0;
    end else if (nak_replay_done && {16'd0, nak_replay_cycles} > nak_replay_max) begin
      nak_replay_max <= {16'd0, nak_replay_cycles};
      nak_replay_max_sequence <= nak_replay_sequence;
    end
  end

  // per-VC starved and idle cycles
  logic [31:0] starved_cycles [NUM_VC];
  logic [31:0] idle_cycles [NUM_VC];

  for (genvar v = 0; v < NUM_VC; v++) begin : channels
    always_ff @(posedge link_clock) begin
      if (clear) begin
        starved_cycles[v] <= '0;
      end else if (vc_starved[v] && starved_cycles[v] != SATURATED) begin
        starved_cycles[v] <= starved_cycles[v] + 32'd1;
      end
    end

    always_ff @(posedge link_clock) begin
      if (clear) begin
        idle_cycles[v] <= '0;
      end else if (vc_idle[v] && idle_cycles[v] != SATURATED) begin
        idle_cycles[v] <= idle_cycles[v] + 32'd1;
      end
    end
  end

  // read select, registered twice in the link domain: the config domain samples
  // read_data four link cycles after it moves read_address
  logic [9:0]  address;
  logic [31:0] selected;

  always_ff @(posedge link_clock) begin
    address <= read_address;
  end

  always_comb begin
    selected = '0;
    case (address)
      10'd3:   selected = {29'd0, replay_active, receiver_waiting, link_running};
      10'd8:   selected = replay_count;
      10'd9:   selected = nak_replay_max;
      10'd10:  selected = {20'd0, nak_replay_max_sequence};
      10'd11:  selected = frame_crc_errors;
      10'd12:  selected = sequence_errors;
      10'd13:  selected = ordered_set_errors;
      10'd14:  selected = credit_errors;
      10'd15:  selected = init_drops;
      10'd16:  selected = queue_full_drops;
      default: selected = '0;
    endcase
    for (int v = 0; v < NUM_VC; v++) begin
      if (address == 10'(64 + 2 * v)) begin
        selected = starved_cycles[v];
      end
      if (address == 10'(65 + 2 * v)) begin
        selected = idle_cycles[v];
      end
    end
  end

  // a counter read in the config cycle of a clear returns the cleared value, so the write goes first
  always_ff @(posedge link_clock) begin
    if (stats_clear && address != 10'd3) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
