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
  localparam logic [1:0] KIND_RESERVED = 2'b11;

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

  logic [63:0] set_data;
  logic        set_valid;
  logic        set_good;
  logic        set_bad;
  logic [1:0]  kind;

  // input register
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= os_rx_valid;
    end
  end

  always_ff @(posedge link_clock) begin
    set_data <= os_rx_data;
  end

  // check and decode
  assign kind = set_data[63:62];
  assign set_good = set_valid && (crc8(set_data[63:8]) == set_data[7:0]) && (kind != KIND_RESERVED);
  assign set_bad = set_valid && !set_good;

  assign received_ack = set_good && link_running && (kind == KIND_ACK);
  assign received_nak = set_good && link_running && (kind == KIND_NAK);
  assign received_credit = set_good && link_running && ((kind == KIND_ACK) || (kind == KIND_NAK));
  assign received_init = set_good && (kind == KIND_INIT);

  assign received_sequence = set_data[61:50];
  assign received_group = set_data[49];
  assign received_counts = set_data[48:21];
  assign received_epoch = set_data[11:8];
  assign received_echo = set_data[15:12];
  assign received_echo_valid = set_data[16];
  assign received_done = set_data[17];

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      ordered_set_error <= 1'b0;
    end else begin
      ordered_set_error <= set_bad;
    end
  end

endmodule
