module llr_os_rx (
  input  logic        link_clock,
  input  logic        link_reset,

  input  logic [63:0] os_rx_data,
  input  logic        os_rx_valid,

  input  logic        link_running,

  output logic        received_ack,
  output logic        received_nak,
  output logic        received_init,
  output logic        received_credit,
  output logic [11:0] received_sequence,
  output logic        received_group,
  output logic [27:0] received_counts,
  output logic [3:0]  received_epoch,
  output logic [3:0]  received_echo,
  output logic        received_echo_valid,
  output logic        received_done,
  output logic        ordered_set_error
);

  localparam logic [1:0] KIND_ACK = 2'b00;
  localparam logic [1:0] KIND_NAK = 2'b01;
  localparam logic [1:0] KIND_INIT = 2'b10;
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

  logic [7:0] syndrome;

  logic        set_valid;
  logic        set_ack;
  logic        set_nak;
  logic        set_init;
  logic        set_credit;
  logic [1:0]  set_clean;
  logic [40:0] set_body;
  logic [9:0]  set_handshake;
  logic        set_good;

  // CRC-8 syndrome ahead of the input register
  // Each syndrome bit is a flat parity tree, and its zero test is split in two halves, which fits in the
  // time the port budget leaves. Behind the register a valid ordered set of each kind is then a single
  // gate, so the window, credit and handshake logic start from registers.
  for (genvar b = 0; b < 8; b++) begin : check
    localparam logic [55:0] MASK = check_mask(3'(b));

    assign syndrome[b] = ^{os_rx_data[63:8] & MASK, os_rx_data[b], FINAL_XOR[b]};
  end

  // input register
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      set_valid <= 1'b0;
      set_ack <= 1'b0;
      set_nak <= 1'b0;
      set_init <= 1'b0;
      set_credit <= 1'b0;
    end else begin
      set_valid <= os_rx_valid;
      set_ack <= os_rx_valid && (os_rx_data[63:62] == KIND_ACK);
      set_nak <= os_rx_valid && (os_rx_data[63:62] == KIND_NAK);
      set_init <= os_rx_valid && (os_rx_data[63:62] == KIND_INIT);
      set_credit <= os_rx_valid && !os_rx_data[63];
    end
  end

  always_ff @(posedge link_clock) begin
    set_clean[0] <= (syndrome[3:0] == 4'h0);
    set_clean[1] <= (syndrome[7:4] == 4'h0);
    set_body <= os_rx_data[61:21];
    set_handshake <= os_rx_data[17:8];
  end

  // decode
  assign set_good = (set_ack || set_nak || set_init) && (&set_clean);

  assign received_ack = set_ack && (&set_clean) && link_running;
  assign received_nak = set_nak && (&set_clean) && link_running;
  assign received_credit = set_credit && (&set_clean) && link_running;
  assign received_init = set_init && (&set_clean);

  assign received_sequence = set_body[40:29];
  assign received_group = set_body[28];
  assign received_counts = set_body[27:0];
  assign received_epoch = set_handshake[3:0];
  assign received_echo = set_handshake[7:4];
  assign received_echo_valid = set_handshake[8];
  assign received_done = set_handshake[9];

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      ordered_set_error <= 1'b0;
    end else begin
      ordered_set_error <= set_valid && !set_good;
    end
  end

endmodule
