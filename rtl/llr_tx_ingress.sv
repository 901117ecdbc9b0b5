module llr_tx_ingress #(
  parameter int NUM_VC = 8
) (
  input  logic              link_clock,
  input  logic              fabric_clock,
  input  logic              fabric_edge_next,
  input  logic              link_reset,
  input  logic              fabric_block,
  input  logic              fabric_reset,

  input  logic [1023:0]     fab_tx_data,
  input  logic [2:0]        fab_tx_vc,
  input  logic              fab_tx_valid,
  output logic [NUM_VC-1:0] fab_tx_ready,
  input  logic [NUM_VC-1:0] fab_tx_pending,

  input  logic              link_flush,
  input  logic              gearbox_release,

  input  logic [NUM_VC-1:0] vc_empty,
  input  logic              pool_room_one,
  input  logic              pool_room_two,

  output logic              frame_available,
  output logic [511:0]      gearbox_data,
  output logic [2:0]        gearbox_vc,

  output logic              admitted,
  output logic [2:0]        admitted_vc,

  output logic [1:0]        tx_init_drops,
  output logic [NUM_VC-1:0] vc_starved,
  output logic [NUM_VC-1:0] vc_idle
);

  logic [NUM_VC-1:0] transfer_to;
  logic              transfer;
  logic              pool_open;
  logic [NUM_VC-1:0] credit_next;
  logic [1:0]        occupancy;
  logic [1:0]        settled;
  logic              room;

  logic [NUM_VC-1:0] ready;
  logic [NUM_VC-1:0] credit;
  logic [NUM_VC-1:0] pending;
  logic              admit;
  logic [1023:0]     frame_data [2];
  logic [2:0]        frame_vc [2];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        dropped;

  // router transfer at this fabric edge
  for (genvar v = 0; v < NUM_VC; v++) begin : per_vc
    assign transfer_to[v] = fab_tx_valid && (fab_tx_vc == 3'(v)) && ready[v];
  end

  assign transfer = |transfer_to;

  // credit condition after the transfer and the registered returns
  assign pool_open = (|(transfer_to & ~vc_empty)) ? pool_room_two : pool_room_one;
  assign credit_next = (vc_empty & ~transfer_to) | {NUM_VC{pool_open}};

  // gearbox room after the transfer and the frame leaving at this edge
  assign occupancy = write_pointer - read_pointer;
  assign settled = occupancy - 2'(gearbox_release);
  assign room = (settled == 2'd0) || ((settled == 2'd1) && !transfer);

  // fabric boundary registers
  always_ff @(posedge fabric_clock) begin
    if (link_reset || fabric_block) begin
      ready <= '0;
    end else begin
      ready <= credit_next & {NUM_VC{room}};
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (fabric_reset) begin
      credit <= '0;
      pending <= '0;
      admit <= 1'b0;
    end else begin
      credit <= credit_next;
      pending <= fab_tx_pending;
      admit <= transfer;
    end
  end

  always_ff @(posedge fabric_clock) begin
    admitted_vc <= fab_tx_vc;
  end

  assign fab_tx_ready = ready;

  // gearbox storage
  always_ff @(posedge fabric_clock) begin
    if (transfer) begin
      frame_data[write_pointer[0]] <= fab_tx_data;
      frame_vc[write_pointer[0]] <= fab_tx_vc;
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (link_reset) begin
      write_pointer <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 2'(transfer);
    end
  end

  // link side
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      read_pointer <= 2'd0;
    end else if (link_flush) begin
      read_pointer <= write_pointer;
    end else begin
      read_pointer <= read_pointer + 2'(gearbox_release);
    end
  end

  assign frame_available = (write_pointer != read_pointer);
  assign gearbox_data = gearbox_release ? frame_data[read_pointer[0]][1023:512] : frame_data[read_pointer[0]][511:0];
  assign gearbox_vc = frame_vc[read_pointer[0]];

  // a frame admitted at a fabric edge is counted once, in the following link cycle
  assign admitted = admit && !fabric_edge_next;

  // frames dropped by a flush, reported in the cycle after it
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      dropped <= 2'd0;
    end else begin
      dropped <= link_flush ? occupancy : 2'd0;
    end
  end

  assign tx_init_drops = dropped;
  assign vc_starved = pending & ~credit;
  assign vc_idle = credit & ~pending;

endmodule
