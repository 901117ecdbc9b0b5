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
  output logic                init_sent,
  output logic                epoch_sent
);

  localparam int GROUPS = (NUM_VC > 4) ? 2 : 1;
  localparam int CREDIT_REFRESH = 256;

  localparam logic [7:0] POLYNOMIAL = 8'h07;
  localparam logic [7:0] FINAL_XOR = 8'h55;

  // message bit j enters with j bits still to follow, so its column is the
  // polynomial shifted j more times
  function automatic logic [55:0] check_mask(input logic [2:0] check_bit);
    logic [7:0] column;
    column = POLYNOMIAL;
    for (int j = 0; j < 56; j++) begin
      check_mask[j] = column[check_bit];
      column = {column[6:0], 1'b0} ^ (column[7] ? POLYNOMIAL : 8'h00);
    end
  endfunction

  logic                init_pending;
  logic                nak_pending;
  logic                ack_pending;
  logic [7*NUM_VC-1:0] sent_count;
  logic                last_group;
  logic [8:0]          group_age [2];
  logic                out_valid;
  logic                out_init;
  logic [63:0]         out_data;

  logic [1:0]   group_pending;
  logic         send_init;
  logic         send_nak;
  logic         send_ack;
  logic         load;
  logic         group;
  logic [55:0]  credit_body [2];
  logic [7:0]   credit_check [2];
  logic [55:0]  head;
  logic [7:0]   head_check;
  logic [55:0]  body;
  logic [7:0]   body_check;

  // credit groups with counts not yet sent, or not sent for CREDIT_REFRESH cycles
  // The refresh resends counts whose ordered set was lost, which nothing else would repeat.
  always_comb begin
    group_pending = 2'b00;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_age[g] >= 9'(CREDIT_REFRESH)) begin
        group_pending[g] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < NUM_VC) begin
          if (delivered_count[7*(4*g+k) +: 7] != sent_count[7*(4*g+k) +: 7]) begin
            group_pending[g] = 1'b1;
          end
        end
      end
    end
  end

  // groups alternate when both or neither are pending
  assign group = (GROUPS > 1) && ((group_pending[0] == group_pending[1]) ? !last_group : group_pending[1]);

  // credit fields of either group, ahead of the group choice
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      credit_body[g] = '0;
      credit_body[g][41] = 1'(g);
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < NUM_VC) begin
          credit_body[g][13+7*k +: 7] = delivered_count[7*(4*g+k) +: 7];
        end
      end
    end
  end

  // choice by priority
  assign send_init = init_pending && (link_running || init_allowed);
  // a NAK is sent only while the receiver waits, since it names the frame that the receiver waits for
  assign send_nak = link_running && nak_pending && receiver_waiting;
  assign send_ack = link_running && (ack_pending || (group_pending != 2'b00));
  assign load = (send_init || send_nak || send_ack) && (!out_valid || os_tx_ready);

  always_comb begin
    if (send_init) begin
      head = {2'b10, 12'd0, 1'b0, 28'd0, 3'b000, link_running, partner_epoch_valid, partner_epoch, local_epoch};
    end else if (send_nak) begin
      head = {2'b01, expected_sequence, 42'd0};
    end else begin
      head = {2'b00, expected_sequence - 12'd1, 42'd0};
    end
  end

  assign body = send_init ? head : (head | credit_body[group]);

  // CRC-8 as one parity tree per bit
  // The check is linear, so the credit fields are checked for both groups at once and the group choice
  // only selects between two finished parities.
  for (genvar b = 0; b < 8; b++) begin : check
    localparam logic [55:0] MASK = check_mask(3'(b));

    assign head_check[b] = ^{head & MASK, FINAL_XOR[b]};
    assign credit_check[0][b] = ^(credit_body[0] & MASK);
    assign credit_check[1][b] = ^(credit_body[1] & MASK);
  end

  assign body_check = send_init ? head_check : (head_check ^ credit_check[group]);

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
      out_data <= {body, body_check};
      out_init <= send_init;
    end
  end

  assign os_tx_data = out_data;
  assign os_tx_valid = out_valid;
  assign init_sent = out_valid && os_tx_ready && out_init;
  assign epoch_sent = init_sent && (out_data[11:8] == local_epoch);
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

  for (genvar g = 0; g < 2; g++) begin : refresh
    always_ff @(posedge link_clock) begin
      if (link_reset || !link_running || (load && !send_init && (group == 1'(g)))) begin
        group_age[g] <= 9'd0;
      end else if (group_age[g] < 9'(CREDIT_REFRESH)) begin
        group_age[g] <= group_age[g] + 9'd1;
      end
    end
  end

endmodule
