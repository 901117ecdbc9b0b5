`timescale 1ns / 1ps

module llr_scan_tb;

  localparam int  NUM_VC = 8;
  localparam int  CHAINS = 16;
  localparam int  EXTRA_CYCLES = 64;
  localparam int  MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 10.0;

  logic                clk_link = 1'b0;
  logic                div_sync = 1'b0;
  logic                rst_link_n = 1'b1;
  logic                rst_fab_n = 1'b1;
  logic                rst_cfg_n = 1'b1;
  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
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

  llr dut (.*);

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  int          length [CHAINS];
  int          inverting [CHAINS];
  int          reached [CHAINS];
  int          registers;
  bit          stream [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  int unsigned failures = 0;

  task automatic fail(input string text);
    if (failures < 40) begin
      $display("SCAN FAIL: %s", text);
    end
    failures++;
  endtask

  // chain lengths and inversions as traced in the database
  task automatic read_chains();
    string path;
    int    file;
    int    index;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/checks/scan/chains.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $finish;
    end
    if ($fscanf(file, "registers %d\n", registers) != 1) begin
      $display("SCAN FAIL: no register count in %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "chain %d %d %d %d\n", index, length[chain], inverting[chain], reached[chain]) != 4 ||
          index != chain) begin
        $display("SCAN FAIL: line of chain %0d unreadable in %s", chain, path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  initial begin
    int cycles;
    int total;
    int errors;
    bit [31:0] state;

    read_chains();

    cycles = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      if (!reached[chain]) begin
        fail($sformatf("chain %0d does not lead back to scan_in[%0d]", chain, chain));
      end
    end
    if (total != registers) begin
      fail($sformatf("chains hold %0d of %0d scan registers", total, registers));
    end
    cycles += EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // a pseudo-random stream for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
    end

    // Inputs change and outputs are sampled on the falling edge, so that sample n follows n rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // each bit leaves its chain after as many cycles as the chain has registers
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (stream[chain][cycle - length[chain]] ^ inverting[chain][0])) begin
          errors++;
        end
      end
      if (length[chain] == 0 || errors != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d cycles", chain, errors,
                       cycles - length[chain], length[chain]));
      end else begin
        $display("chain %2d: %0d registers, %0d bits shifted through, %s", chain, length[chain],
                 cycles - length[chain], inverting[chain] ? "inverting" : "not inverting");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d registers, %0d shift cycles", CHAINS, total, cycles);
    end else begin
      $display("SCAN FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
