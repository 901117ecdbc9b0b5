module llr_clocks (
  input  logic clk_link,
  input  logic div_sync,
  input  logic rst_link_n,
  input  logic rst_fab_n,
  input  logic rst_cfg_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  output logic link_clock,
  output logic fabric_clock,
  output logic config_clock,
  output logic fabric_edge_next,
  output logic config_edge_next,
  output logic link_block,
  output logic link_reset,
  output logic fabric_block,
  output logic fabric_reset,
  output logic config_reset
);

  logic       root_clock;
  logic [1:0] phase;
  logic       fabric_enable;
  logic       config_enable;

  // root clock and gates
  llr_clock_mux u_mux (
    .functional_clock (clk_link),
    .test_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (root_clock)
  );

  llr_clock_gate u_gate_link (
    .clock       (root_clock),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (link_clock)
  );

  llr_clock_gate u_gate_fabric (
    .clock       (root_clock),
    .enable      (fabric_enable),
    .test_enable (scan_en),
    .gated_clock (fabric_clock)
  );

  llr_clock_gate u_gate_config (
    .clock       (root_clock),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  // the phase has no reset, so a link reset never moves the divided clocks
  always_ff @(posedge link_clock) begin
    if (div_sync) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign fabric_enable = phase[0];
  assign config_enable = &phase;
  assign fabric_edge_next = fabric_enable;
  assign config_edge_next = config_enable;

  // reset synchronizers
  logic link_reset_n;
  logic fabric_reset_n;
  logic config_reset_n;

  llr_sync u_sync_link (
    .clock    (link_clock),
    .data_in  (rst_link_n),
    .data_out (link_reset_n)
  );

  llr_sync u_sync_fabric (
    .clock    (fabric_clock),
    .data_in  (rst_fab_n),
    .data_out (fabric_reset_n)
  );

  llr_sync u_sync_config (
    .clock    (config_clock),
    .data_in  (rst_cfg_n),
    .data_out (config_reset_n)
  );

  assign fabric_block = !fabric_reset_n;
  assign config_reset = !config_reset_n;

  // the router handshakes close two link cycles before the link state clears, so a
  // transfer granted before the reset still lands ahead of the clear
  logic [1:0] link_reset_delay;

  always_ff @(posedge link_clock) begin
    link_reset_delay <= {link_reset_delay[0], !link_reset_n};
  end

  assign link_block = !link_reset_n || (|link_reset_delay);
  assign link_reset = link_reset_delay[1];

  // the boundary registers clear one fabric cycle after the handshakes are blocked
  always_ff @(posedge fabric_clock) begin
    fabric_reset <= fabric_block;
  end

endmodule
