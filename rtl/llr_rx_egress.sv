module llr_rx_egress #(
  parameter int NUM_VC = 8
) (
  input  logic              fabric_clock,
  input  logic              link_reset,
  input  logic              fabric_block,
  input  logic              fabric_reset,
  input  logic              link_flush,

  input  logic [NUM_VC-1:0] fab_rx_ready,
  output logic [1023:0]     fab_rx_data,
  output logic [2:0]        fab_rx_vc,
  output logic              fab_rx_valid,

  input  logic [1023:0]     read_data,
  input  logic              read_valid,
  input  logic [2:0]        read_vc,
  input  logic [6:0]        read_slot,
  input  logic              read_generation,

  output logic [NUM_VC-1:0] ready_seen,
  output logic [NUM_VC-1:0] delivery_generation,
  output logic              present_live,
  output logic              outcome_valid,
  output logic              outcome_taken,
  output logic [2:0]        outcome_vc,
  output logic [6:0]        outcome_slot
);

  logic [6:0]        present_slot;
  logic              present_ready;
  logic              read_generation_now;
  logic              taken;
  logic              refused;
  logic              read_current;
  logic [NUM_VC-1:0] refused_hit;

  always_comb begin
    present_ready = 1'b0;
    read_generation_now = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (fab_rx_vc == 3'(v)) begin
        present_ready = fab_rx_ready[v];
      end
      if (read_vc == 3'(v)) begin
        read_generation_now = delivery_generation[v];
      end
    end
  end

  // a refused frame makes every later frame of its vc already in flight stale
  assign taken = fab_rx_valid && present_ready;
  assign refused = present_live && !taken;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      refused_hit[v] = refused && fab_rx_vc == 3'(v);
    end
  end

  assign read_current = read_valid && !link_flush && read_generation == read_generation_now && !(refused && fab_rx_vc == read_vc);

  // router outputs
  always_ff @(posedge fabric_clock) begin
    fab_rx_data <= read_data;
    fab_rx_vc <= read_vc;
    present_slot <= read_slot;
  end

  // a blocked frame stays live, so it is refused and presented again later
  always_ff @(posedge fabric_clock) begin
    if (link_reset || fabric_block || fabric_reset) begin
      fab_rx_valid <= 1'b0;
    end else begin
      fab_rx_valid <= read_current;
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (link_reset) begin
      present_live <= 1'b0;
      outcome_valid <= 1'b0;
      delivery_generation <= '0;
    end else begin
      present_live <= read_current;
      outcome_valid <= present_live;
      delivery_generation <= delivery_generation ^ refused_hit;
    end
  end

  always_ff @(posedge fabric_clock) begin
    outcome_taken <= taken;
    outcome_vc <= fab_rx_vc;
    outcome_slot <= present_slot;
  end

  always_ff @(posedge fabric_clock) begin
    if (fabric_reset) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= fab_rx_ready;
    end
  end

endmodule
