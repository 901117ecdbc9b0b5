`timescale 1ns / 1ps

module llr_reset_clocks_tb;

  localparam int  NUM_VC = 8;
  localparam real PERIOD = 0.941176;

  logic                clk_link = 1'b0;
  logic                div_sync = 1'b0;
  logic                rst_link_n = 1'b0;
  logic                rst_fab_n = 1'b0;
  logic                rst_cfg_n = 1'b0;
  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic [511:0]        mac_tx_tdata;
  logic [47:0]         mac_tx_tuser;
  logic                mac_tx_tlast;
  logic                mac_tx_tvalid;
  logic                mac_tx_tready = 1'b1;
  logic [511:0]        mac_rx_tdata = '0;
  logic [47:0]         mac_rx_tuser = '0;
  logic                mac_rx_tlast = 1'b0;
  logic                mac_rx_tvalid = 1'b0;
  logic                mac_rx_tready;
  logic [63:0]         os_tx_data;
  logic                os_tx_valid;
  logic                os_tx_ready = 1'b1;
  logic [63:0]         os_rx_data = '0;
  logic                os_rx_valid = 1'b0;
  logic [1023:0]       fab_tx_data = '0;
  logic [2:0]          fab_tx_vc = '0;
  logic                fab_tx_valid = 1'b0;
  logic [NUM_VC-1:0]   fab_tx_ready;
  logic [NUM_VC-1:0]   fab_tx_pending = '0;
  logic [1023:0]       fab_rx_data;
  logic [2:0]          fab_rx_vc;
  logic                fab_rx_valid;
  logic [NUM_VC-1:0]   fab_rx_ready = '1;
  logic [11:0]         cfg_awaddr = '0;
  logic                cfg_awvalid = 1'b0;
  logic                cfg_awready;
  logic [31:0]         cfg_wdata = '0;
  logic [3:0]          cfg_wstrb = '0;
  logic                cfg_wvalid = 1'b0;
  logic                cfg_wready;
  logic [1:0]          cfg_bresp;
  logic                cfg_bvalid;
  logic                cfg_bready = 1'b1;
  logic [11:0]         cfg_araddr = '0;
  logic                cfg_arvalid = 1'b0;
  logic                cfg_arready;
  logic [31:0]         cfg_rdata;
  logic [1:0]          cfg_rresp;
  logic                cfg_rvalid;
  logic                cfg_rready = 1'b1;

  llr #(.NUM_VC(NUM_VC)) dut (.*);

  always #(PERIOD / 2) clk_link = !clk_link;

  // the gate outputs inside the design
  wire fabric_clock = dut.u_clocks.fabric_clock;
  wire config_clock = dut.u_clocks.config_clock;

  int unsigned failures = 0;
  int unsigned fabric_rises = 0;
  int unsigned config_rises = 0;
  int          link_edge = 0;
  int          sync_edge = -1;
  logic        judged = 1'b0;
  logic        fabric_expected;
  logic        config_expected;

  task automatic fail(input string text);
    if (failures < 20) begin
      $display("CLOCKS FAIL at %0t (link edge %0d): %s", $realtime, link_edge, text);
    end
    failures++;
  endtask

  // The expected phase follows only the last div_sync that the divider sampled. A divided clock is high
  // in the first half of every second (fabric) or fourth (configuration) link cycle after it.
  always @(posedge clk_link) begin
    link_edge++;
    judged = (sync_edge >= 0);
    fabric_expected = (sync_edge >= 0) && ((link_edge - sync_edge) % 2 == 0);
    config_expected = (sync_edge >= 0) && ((link_edge - sync_edge) % 4 == 0);
    if (div_sync) begin
      sync_edge = link_edge;
    end
  end

  // high half of the link cycle
  always @(posedge clk_link) begin
    #(PERIOD / 4);
    if (judged) begin
      if (fabric_clock !== fabric_expected) begin
        fail($sformatf("fabric clock is %b, expected %b", fabric_clock, fabric_expected));
      end
      if (config_clock !== config_expected) begin
        fail($sformatf("configuration clock is %b, expected %b", config_clock, config_expected));
      end
    end
  end

  // low half of the link cycle
  always @(negedge clk_link) begin
    #(PERIOD / 4);
    if (sync_edge >= 0) begin
      if (fabric_clock !== 1'b0) begin
        fail($sformatf("fabric clock is %b while the link clock is low", fabric_clock));
      end
      if (config_clock !== 1'b0) begin
        fail($sformatf("configuration clock is %b while the link clock is low", config_clock));
      end
    end
  end

  // every divided edge coincides with a link edge of the same direction
  always @(posedge fabric_clock) begin
    fabric_rises++;
    if (sync_edge >= 0 && clk_link !== 1'b1) begin
      fail("fabric clock rises without the link clock");
    end
  end

  always @(negedge fabric_clock) begin
    if (sync_edge >= 0 && clk_link !== 1'b0) begin
      fail("fabric clock falls without the link clock");
    end
  end

  always @(posedge config_clock) begin
    config_rises++;
    if (sync_edge >= 0 && clk_link !== 1'b1) begin
      fail("configuration clock rises without the link clock");
    end
  end

  always @(negedge config_clock) begin
    if (sync_edge >= 0 && clk_link !== 1'b0) begin
      fail("configuration clock falls without the link clock");
    end
  end

  task automatic link_cycles(input int count);
    repeat (count) begin
      @(negedge clk_link);
    end
  endtask

  task automatic pulse_div_sync();
    div_sync = 1'b1;
    link_cycles(1);
    div_sync = 1'b0;
  endtask

  // all three resets at their minimum lengths, with div_sync pulsed after the first link cycles
  task automatic reset_all(input int lead);
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    link_cycles(lead);
    pulse_div_sync();
    link_cycles(8);
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    link_cycles(8);
    rst_cfg_n = 1'b1;
  endtask

  initial begin
    int unsigned fabric_before;
    int unsigned config_before;

    $timeformat(-9, 3, " ns", 0);

    // power-up
    reset_all(3);
    link_cycles(40);

    // link reset alone, started in each phase of the divider
    for (int offset = 0; offset < 4; offset++) begin
      link_cycles(offset + 1);
      fabric_before = fabric_rises;
      config_before = config_rises;
      rst_link_n = 1'b0;
      link_cycles(8);
      rst_link_n = 1'b1;
      link_cycles(16);
      if (fabric_rises - fabric_before != 12 || config_rises - config_before != 6) begin
        fail($sformatf("%0d fabric and %0d configuration edges in 24 link cycles around a link reset",
                       fabric_rises - fabric_before, config_rises - config_before));
      end
    end

    // a second load of the divider in another phase, then a link reset alone once more
    reset_all(6);
    link_cycles(21);
    rst_link_n = 1'b0;
    link_cycles(9);
    rst_link_n = 1'b1;
    link_cycles(30);

    if (sync_edge < 0 || fabric_rises < 100 || config_rises < 50) begin
      fail($sformatf("too few divided edges (%0d fabric, %0d configuration)", fabric_rises, config_rises));
    end
    if (failures == 0) begin
      $display("CLOCKS PASS: %0d fabric and %0d configuration edges in phase with clk_link across %0d link resets",
               fabric_rises, config_rises, 5);
    end else begin
      $display("CLOCKS FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
