module llr_os_tx #(
  parameter int NUM_VC = 8
) (
  input  logic                link_clock,
  input  logic                link_reset,
  input  logic                link_flush,
  input  logic                link_running,

  input  logic                init_request,
  input  logic                init_allowed,
  input  logic [3:0]          local_epoch,
  input  logic [3:0]          partner_epoch,
  input  logic                partner_epoch_valid,

  input  logic [11:0]         expected_sequence,
  input  logic                receiver_waiting,
  input  logic                ack_request,
  input  logic                nak_request,
  input  logic [7*NUM_VC-1:0] delivered_count,

  output logic [63:0]         os_tx_data,
  output logic                os_tx_valid,
  input  logic                os_tx_ready,

  output logic                init_busy,
  output logic                init_sent
);

  localparam int GROUPS = (NUM_VC > 4) ? 2 : 1;

  function automatic logic [7:0] crc8(input logic [55:0] message);
    logic [7:0] remainder;
    remainder = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      if (remainder[7] ^ message[i]) begin
        remainder = {remainder[6:0], 1'b0} ^ 8'h07;
      end else begin
        remainder = {remainder[6:0], 1'b0};
      end
    end
    crc8 = remainder ^ 8'h55;
  endfunction

  logic                init_pending;
  logic                nak_pending;
  logic                ack_pending;
  logic [7*NUM_VC-1:0] sent_count;
  logic                last_group;
  logic                out_valid;
  logic                out_init;
  logic [63:0]         out_data;

  logic [1:0]   group_pending;
  logic         send_init;
  logic         send_nak;
  logic         send_ack;
  logic         load;
  logic         group;
  logic [27:0]  group_counts;
  logic [55:0]  body;

  // credit groups with counts not yet sent
  always_comb begin
    group_pending = 2'b00;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < NUM_VC) begin
          if (delivered_count[7*(4*g+k) +: 7] != sent_count[7*(4*g+k) +: 7]) begin
            group_pending[g] = 1'b1;
          end
        end
      end
    end
  end

  assign group = group_pending[1] && (!group_pending[0] || !last_group);

  always_comb begin
    group_counts = 28'd0;
    for (int k = 0; k < 4; k++) begin
      if (!group && (k < NUM_VC)) begin
        group_counts[7*k +: 7] = delivered_count[7*k +: 7];
      end
      if (group && (k + 4 < NUM_VC)) begin
        group_counts[7*k +: 7] = delivered_count[7*(k+4) +: 7];
      end
    end
  end

  // choice by priority
  assign send_init = init_pending && (link_running || init_allowed);
  assign send_nak = link_running && nak_pending;
  assign send_ack = link_running && (ack_pending || (group_pending != 2'b00));
  assign load = (send_init || send_nak || send_ack) && (!out_valid || os_tx_ready);

  always_comb begin
    if (send_init) begin
      body = {2'b10, 12'd0, 1'b0, 28'd0, 3'b000, link_running, partner_epoch_valid, partner_epoch, local_epoch};
    end else if (send_nak) begin
      body = {2'b01, expected_sequence, group, group_counts, 13'd0};
    end else begin
      body = {2'b00, expected_sequence - 12'd1, group, group_counts, 13'd0};
    end
  end

  // output register
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (os_tx_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clock) begin
    if (load) begin
      out_data <= {body, crc8(body)};
      out_init <= send_init;
    end
  end

  assign os_tx_data = out_data;
  assign os_tx_valid = out_valid;
  assign init_sent = out_valid && os_tx_ready && out_init;
  assign init_busy = init_pending || (out_valid && out_init);

  // pending requests
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      init_pending <= 1'b1;
    end else begin
      init_pending <= init_request || (init_pending && !(load && send_init));
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush || !link_running) begin
      nak_pending <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      nak_pending <= nak_request || (nak_pending && receiver_waiting && !(load && !send_init && send_nak));
      ack_pending <= ack_request || (ack_pending && !(load && !send_init));
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      sent_count <= '0;
      last_group <= 1'b0;
    end else if (load && !send_init) begin
      last_group <= group;
      if (group) begin
        for (int k = 4; k < NUM_VC; k++) begin
          sent_count[7*k +: 7] <= delivered_count[7*k +: 7];
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          sent_count[7*k +: 7] <= delivered_count[7*k +: 7];
        end
      end
    end
  end

endmodule
