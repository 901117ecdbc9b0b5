`timescale 1ns / 1ps

module llr_xprop_tb;

  localparam int  NUM_VC = 8;
  localparam real PERIOD = 0.941176;
  localparam int  CHECK_CYCLES = 400;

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

  int unsigned failures = 0;

  // Each output is judged on its own, because $isunknown on a long concatenation misreports in Icarus.
  task automatic expect_known(input string name, input logic [63:0] value);
    if ((^value) === 1'bx) begin
      if (failures < 20) begin
        $display("XPROP FAIL at %0t: %s is unknown", $realtime, name);
      end
      failures++;
    end
  endtask

  task automatic check_outputs();
    for (int chain = 0; chain < 16; chain++) begin
      expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    expect_known("mac_tx_tlast", mac_tx_tlast);
    expect_known("mac_tx_tvalid", mac_tx_tvalid);
    expect_known("mac_rx_tready", mac_rx_tready);
    expect_known("os_tx_valid", os_tx_valid);
    for (int vc = 0; vc < NUM_VC; vc++) begin
      expect_known($sformatf("fab_tx_ready[%0d]", vc), fab_tx_ready[vc]);
    end
    expect_known("fab_rx_vc", fab_rx_vc);
    expect_known("fab_rx_valid", fab_rx_valid);
    expect_known("cfg_awready", cfg_awready);
    expect_known("cfg_wready", cfg_wready);
    expect_known("cfg_bresp", cfg_bresp);
    expect_known("cfg_bvalid", cfg_bvalid);
    expect_known("cfg_arready", cfg_arready);
    expect_known("cfg_rresp", cfg_rresp);
    expect_known("cfg_rvalid", cfg_rvalid);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) begin
      @(negedge clk_link);
    end
  endtask

  // register reads keep the read path and its response live
  initial begin
    wait (rst_cfg_n);
    link_cycles(40);
    for (int address = 0; address < 64; address += 4) begin
      cfg_araddr = address[11:0];
      cfg_arvalid = 1'b1;
      @(negedge clk_link);
      while (cfg_rvalid !== 1'b1) begin
        @(negedge clk_link);
      end
      cfg_arvalid = 1'b0;
      link_cycles(8);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // all resets from time 0, divider loaded at link edge 2
    link_cycles(1);
    div_sync = 1'b1;
    link_cycles(1);
    div_sync = 1'b0;

    // minimum lengths: 8 link, 4 fabric and 4 configuration cycles after the divider starts
    link_cycles(6);
    rst_link_n = 1'b1;
    link_cycles(2);
    rst_fab_n = 1'b1;
    link_cycles(8);
    rst_cfg_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk_link);
      check_outputs();
      @(posedge clk_link);
      #(PERIOD / 4);
      check_outputs();
    end

    if (failures == 0) begin
      $display("XPROP PASS: %0d control outputs known for %0d link cycles after reset", 16 + 4 + NUM_VC + 9, CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
