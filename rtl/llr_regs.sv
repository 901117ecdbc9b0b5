module llr_regs #(
  parameter int NUM_VC = 8
) (
  input  logic        config_clock,
  input  logic        config_reset,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic [9:0]  read_address,
  input  logic [31:0] read_data,

  output logic [15:0] replay_timeout,
  output logic [15:0] nak_repeat,
  output logic [7:0]  init_quiet,
  output logic [15:0] init_repeat,
  output logic        reinit,
  output logic        stats_clear
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFIER = 32'h4C4C5201;

  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_CONFIG = 10'd1;
  localparam logic [9:0] ADDRESS_CTRL = 10'd2;
  localparam logic [9:0] ADDRESS_STATUS = 10'd3;
  localparam logic [9:0] ADDRESS_REPLAY_TIMEOUT = 10'd4;
  localparam logic [9:0] ADDRESS_NAK_REPEAT = 10'd5;
  localparam logic [9:0] ADDRESS_INIT_QUIET = 10'd6;
  localparam logic [9:0] ADDRESS_INIT_REPEAT = 10'd7;
  localparam logic [9:0] ADDRESS_FIRST_COUNTER = 10'd8;
  localparam logic [9:0] ADDRESS_LAST_COUNTER = 10'd16;
  localparam logic [9:0] ADDRESS_FIRST_CHANNEL = 10'd64;
  localparam logic [9:0] ADDRESS_LAST_CHANNEL = 10'(64 + 2 * NUM_VC - 1);

  // transaction state
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic        read_pending;
  logic        read_response_valid;
  logic [1:0]  read_response;
  logic [31:0] read_result;

  logic write_open;
  logic read_idle;
  logic address_handshake;
  logic data_handshake;
  logic read_handshake;
  logic write_fire;
  logic read_fire;

  // a write that has begun may always finish, so a read taken beside it waits for it
  assign write_open = write_address_held || write_data_held;
  assign read_idle = !read_pending && !read_response_valid;

  assign cfg_awready = !config_reset && !write_response_valid && !write_address_held && (write_open || read_idle);
  assign cfg_wready = !config_reset && !write_response_valid && !write_data_held && (write_open || read_idle);
  assign cfg_arready = !config_reset && !write_response_valid && !write_open && read_idle;
  assign cfg_bvalid = !config_reset && write_response_valid;
  assign cfg_rvalid = !config_reset && read_response_valid;
  assign cfg_bresp = write_response;
  assign cfg_rresp = read_response;
  assign cfg_rdata = read_result;

  assign address_handshake = cfg_awvalid && cfg_awready;
  assign data_handshake = cfg_wvalid && cfg_wready;
  assign read_handshake = cfg_arvalid && cfg_arready;
  assign write_fire = (write_address_held || address_handshake) && (write_data_held || data_handshake);
  assign read_fire = read_pending && !write_open;

  // write channel capture
  logic [9:0]  write_target;
  logic [31:0] write_value;
  logic [3:0]  write_bytes;

  assign write_target = write_address_held ? write_address : cfg_awaddr[11:2];
  assign write_value = write_data_held ? write_data : cfg_wdata;
  assign write_bytes = write_data_held ? write_strobe : cfg_wstrb;

  always_ff @(posedge config_clock) begin
    if (config_reset || write_fire) begin
      write_address_held <= 1'b0;
    end else if (address_handshake) begin
      write_address_held <= 1'b1;
    end
  end

  always_ff @(posedge config_clock) begin
    if (config_reset || write_fire) begin
      write_data_held <= 1'b0;
    end else if (data_handshake) begin
      write_data_held <= 1'b1;
    end
  end

  always_ff @(posedge config_clock) begin
    if (address_handshake) begin
      write_address <= cfg_awaddr[11:2];
    end
  end

  always_ff @(posedge config_clock) begin
    if (data_handshake) begin
      write_data <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
  end

  // writable registers
  logic write_writable;

  always_comb begin
    case (write_target)
      ADDRESS_CTRL,
      ADDRESS_REPLAY_TIMEOUT,
      ADDRESS_NAK_REPEAT,
      ADDRESS_INIT_QUIET,
      ADDRESS_INIT_REPEAT: write_writable = 1'b1;
      default:             write_writable = 1'b0;
    endcase
  end

  logic [31:0] strobe_mask;
  logic [31:0] write_merged;

  assign strobe_mask = {{8{write_bytes[3]}}, {8{write_bytes[2]}}, {8{write_bytes[1]}}, {8{write_bytes[0]}}};

  always_comb begin
    case (write_target)
      ADDRESS_REPLAY_TIMEOUT: write_merged = {16'd0, replay_timeout};
      ADDRESS_NAK_REPEAT:     write_merged = {16'd0, nak_repeat};
      ADDRESS_INIT_QUIET:     write_merged = {24'd0, init_quiet};
      default:                write_merged = {16'd0, init_repeat};
    endcase
    write_merged = (write_merged & ~strobe_mask) | (write_value & strobe_mask);
  end

  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      replay_timeout <= 16'd1024;
      nak_repeat <= 16'd512;
      init_quiet <= 8'd32;
      init_repeat <= 16'd1024;
    end else if (write_fire) begin
      case (write_target)
        ADDRESS_REPLAY_TIMEOUT: replay_timeout <= write_merged[15:0];
        ADDRESS_NAK_REPEAT:     nak_repeat <= write_merged[15:0];
        ADDRESS_INIT_QUIET:     init_quiet <= write_merged[7:0];
        ADDRESS_INIT_REPEAT:    init_repeat <= write_merged[15:0];
        default: begin
        end
      endcase
    end
  end

  // self-clearing control pulses, one config cycle long
  logic control_write;

  assign control_write = write_fire && write_target == ADDRESS_CTRL && write_bytes[0];

  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      reinit <= 1'b0;
      stats_clear <= 1'b0;
    end else begin
      reinit <= control_write && write_value[0];
      stats_clear <= control_write && write_value[1];
    end
  end

  // write response
  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      write_response_valid <= 1'b0;
    end else if (write_fire) begin
      write_response_valid <= 1'b1;
    end else if (cfg_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      write_response <= OKAY;
    end else if (write_fire) begin
      write_response <= write_writable ? OKAY : SLVERR;
    end
  end

  // read address
  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      read_pending <= 1'b0;
    end else if (read_handshake) begin
      read_pending <= 1'b1;
    end else if (read_fire) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge config_clock) begin
    if (read_handshake) begin
      read_address <= cfg_araddr[11:2];
    end
  end

  // read data
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_ID:             read_value = IDENTIFIER;
      ADDRESS_CONFIG:         read_value = 32'(NUM_VC);
      ADDRESS_CTRL:           read_value = '0;
      ADDRESS_STATUS:         read_value = read_data;
      ADDRESS_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      ADDRESS_NAK_REPEAT:     read_value = {16'd0, nak_repeat};
      ADDRESS_INIT_QUIET:     read_value = {24'd0, init_quiet};
      ADDRESS_INIT_REPEAT:    read_value = {16'd0, init_repeat};
      default: begin
        if ((read_address >= ADDRESS_FIRST_COUNTER && read_address <= ADDRESS_LAST_COUNTER) ||
            (read_address >= ADDRESS_FIRST_CHANNEL && read_address <= ADDRESS_LAST_CHANNEL)) begin
          read_value = read_data;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      read_response_valid <= 1'b0;
    end else if (read_fire) begin
      read_response_valid <= 1'b1;
    end else if (cfg_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge config_clock) begin
    if (config_reset) begin
      read_result <= '0;
      read_response <= OKAY;
    end else if (read_fire) begin
      read_result <= read_value;
      read_response <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
