`timescale 1ns/1ps

package llr_tb_pkg;

`ifdef BENCH_NUM_VC
  localparam int NUM_VC = `BENCH_NUM_VC;
`else
  localparam int NUM_VC = 8;
`endif
  localparam int SHARED = 128 - NUM_VC;
  localparam int WINDOW = 128;
  localparam int QUEUE_SLOTS = 128;

  localparam logic [1:0] KIND_ACK = 2'b00;
  localparam logic [1:0] KIND_NAK = 2'b01;
  localparam logic [1:0] KIND_INIT = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_NAK_REPEAT = 12'h014;
  localparam logic [11:0] REG_INIT_QUIET = 12'h018;
  localparam logic [11:0] REG_INIT_REPEAT = 12'h01C;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h020;
  localparam logic [11:0] REG_NAK_REPLAY_MAX = 12'h024;
  localparam logic [11:0] REG_NAK_REPLAY_SEQ = 12'h028;
  localparam logic [11:0] REG_ERR_FRAME_CRC = 12'h02C;
  localparam logic [11:0] REG_ERR_SEQUENCE = 12'h030;
  localparam logic [11:0] REG_ERR_ORDERED_SET = 12'h034;
  localparam logic [11:0] REG_ERR_CREDIT = 12'h038;
  localparam logic [11:0] REG_INIT_DROPS = 12'h03C;
  localparam logic [11:0] REG_QUEUE_FULL_DROPS = 12'h040;
  localparam logic [11:0] REG_STARVED = 12'h100;
  localparam logic [11:0] REG_IDLE = 12'h104;

  localparam logic [31:0] ID_VALUE = 32'h4C4C5201;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] PAYLOAD_SALT = 32'h5A17C0DE;

  // tag carried in word 0 of each beat
  localparam int TAG_FROM_PARTNER = 31;
  localparam int TAG_STALE = 27;

  // time, in link edges (edge n is the n-th rising edge of clk_link)
  longint now_edge = 0;
  longint sync_edge = -1;

  int error_count = 0;
  int error_limit = 20;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR @edge %0d: %s", now_edge, message);
  endfunction

  function automatic bit is_fab_edge(longint edge_number);
    return sync_edge >= 0 && edge_number > sync_edge && ((edge_number - sync_edge) % 2) == 0;
  endfunction

  function automatic bit is_cfg_edge(longint edge_number);
    return sync_edge >= 0 && edge_number > sync_edge && ((edge_number - sync_edge) % 4) == 0;
  endfunction

  // random numbers from the run seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // CRC-32/BZIP2
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    /*verilator no_inline_task*/
    logic [31:0] state;
    state = crc ^ {value, 24'h0};
    for (int i = 0; i < 8; i++) begin
      state = state[31] ? ({state[30:0], 1'b0} ^ 32'h04C11DB7) : {state[30:0], 1'b0};
    end
    return state;
  endfunction

  function automatic logic [31:0] frame_crc(logic [2:0] vc, logic [11:0] seq, logic [1023:0] data);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    logic [15:0] header;
    header = {1'b0, vc, seq};
    crc = 32'hFFFF_FFFF;
    crc = crc32_byte(crc, header[15:8]);
    crc = crc32_byte(crc, header[7:0]);
    for (int i = 63; i >= 0; i--) begin
      crc = crc32_byte(crc, data[8*i +: 8]);
    end
    for (int i = 127; i >= 64; i--) begin
      crc = crc32_byte(crc, data[8*i +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] text_crc32(string text);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32_byte(crc, text[i]);
    end
    return ~crc;
  endfunction

  // CRC-8/I-432-1
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] value);
    /*verilator no_inline_task*/
    logic [7:0] state;
    state = crc ^ value;
    for (int i = 0; i < 8; i++) begin
      state = state[7] ? ({state[6:0], 1'b0} ^ 8'h07) : {state[6:0], 1'b0};
    end
    return state;
  endfunction

  function automatic logic [7:0] os_crc(logic [63:0] word);
    /*verilator no_inline_task*/
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 7; i >= 1; i--) begin
      crc = crc8_byte(crc, word[8*i +: 8]);
    end
    return crc ^ 8'h55;
  endfunction

  function automatic logic [7:0] text_crc8(string text);
    /*verilator no_inline_task*/
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc8_byte(crc, text[i]);
    end
    return crc ^ 8'h55;
  endfunction

  function automatic logic [63:0] make_os(logic [1:0] kind, logic [11:0] seq, logic group,
                                          logic [27:0] counts, logic [12:0] init_fields);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word = {kind, seq, group, counts, init_fields, 8'h00};
    word[7:0] = os_crc(word);
    return word;
  endfunction

  function automatic logic [12:0] init_fields(logic [3:0] epoch, logic [3:0] echo, logic echo_valid, logic done);
    /*verilator no_inline_task*/
    return {3'b000, done, echo_valid, echo, epoch};
  endfunction

  // payload words are a hash of the tag, so a frame mixed from two frames is detected even with a good CRC
  function automatic logic [31:0] hash32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [1023:0] make_payload(logic [31:0] tag);
    /*verilator no_inline_task*/
    logic [1023:0] data;
    for (int i = 0; i < 32; i++) begin
      if (i == 0 || i == 16) begin
        data[32*i +: 32] = tag;
      end else begin
        data[32*i +: 32] = hash32(tag ^ (i * 32'h9E37_79B9) ^ PAYLOAD_SALT);
      end
    end
    return data;
  endfunction

  function automatic bit payload_intact(logic [1023:0] data);
    /*verilator no_inline_task*/
    return data == make_payload(data[31:0]);
  endfunction

  function automatic logic [31:0] make_tag(bit from_partner, logic [2:0] vc, int index);
    /*verilator no_inline_task*/
    logic [31:0] tag;
    tag = 32'h0;
    tag[TAG_FROM_PARTNER] = from_partner;
    tag[30:28] = vc;
    tag[23:0] = index[23:0];
    return tag;
  endfunction

  function automatic logic [2:0] tag_vc(logic [31:0] tag);
    /*verilator no_inline_task*/
    return tag[30:28];
  endfunction

  function automatic int tag_index(logic [31:0] tag);
    /*verilator no_inline_task*/
    return int'(tag[23:0]);
  endfunction

  function automatic int seq_distance(logic [11:0] from_seq, logic [11:0] to_seq);
    /*verilator no_inline_task*/
    logic [11:0] difference;
    difference = to_seq - from_seq;
    return int'(difference);
  endfunction

  // frames in flight, per VC and direction, for end-to-end checks
  typedef struct {
    logic [31:0] tag;
    longint      start_edge;
  } flight_t;

  flight_t tx_flight[NUM_VC][$];
  flight_t rx_flight[NUM_VC][$];
  int tx_delivered[NUM_VC];
  int rx_delivered[NUM_VC];
  int tx_lost[NUM_VC];
  int rx_lost[NUM_VC];

  // frames started before these edges may be lost by a link initialization
  longint tx_loss_limit_edge = -1;
  longint rx_loss_limit_edge = -1;

  function automatic void allow_tx_loss(longint edge_number);
    if (edge_number > tx_loss_limit_edge) begin
      tx_loss_limit_edge = edge_number;
    end
  endfunction

  function automatic void allow_rx_loss(longint edge_number);
    if (edge_number > rx_loss_limit_edge) begin
      rx_loss_limit_edge = edge_number;
    end
  endfunction

  function automatic void flight_reset();
    tx_loss_limit_edge = -1;
    rx_loss_limit_edge = -1;
    for (int v = 0; v < NUM_VC; v++) begin
      tx_flight[v].delete();
      rx_flight[v].delete();
      tx_delivered[v] = 0;
      rx_delivered[v] = 0;
      tx_lost[v] = 0;
      rx_lost[v] = 0;
    end
  endfunction

  // match a received tag against the frames sent on its VC
  function automatic void flight_arrive(bit from_partner, logic [31:0] tag, logic [2:0] vc, string where);
    longint limit;
    int v;
    v = int'(vc);
    limit = from_partner ? rx_loss_limit_edge : tx_loss_limit_edge;
    if (tag[TAG_FROM_PARTNER] != from_partner || tag_vc(tag) != vc) begin
      bench_error($sformatf("%s: frame tag %08h does not belong to VC %0d of this direction", where, tag, vc));
      return;
    end
    if (tag[TAG_STALE]) begin
      bench_error($sformatf("%s: a frame sent before the last link initialization was delivered (tag %08h)", where, tag));
      return;
    end
    forever begin
      flight_t head;
      if (from_partner ? rx_flight[v].size() == 0 : tx_flight[v].size() == 0) begin
        bench_error($sformatf("%s: VC %0d frame %08h was never sent, or is a duplicate", where, v, tag));
        return;
      end
      head = from_partner ? rx_flight[v][0] : tx_flight[v][0];
      if (head.tag == tag) begin
        if (from_partner) begin
          void'(rx_flight[v].pop_front());
          rx_delivered[v]++;
        end else begin
          void'(tx_flight[v].pop_front());
          tx_delivered[v]++;
        end
        return;
      end
      if (tag_index(head.tag) > tag_index(tag)) begin
        bench_error($sformatf("%s: VC %0d frame %08h out of order or duplicated (expected %08h)", where, v, tag, head.tag));
        return;
      end
      if (head.start_edge > limit) begin
        bench_error($sformatf("%s: VC %0d frame %08h (sent at edge %0d) lost, next received %08h", where, v, head.tag,
                              head.start_edge, tag));
      end
      if (from_partner) begin
        void'(rx_flight[v].pop_front());
        rx_lost[v]++;
      end else begin
        void'(tx_flight[v].pop_front());
        tx_lost[v]++;
      end
    end
  endfunction

  // drop the frames that a link initialization may have lost
  function automatic void flight_forget(bit from_partner);
    longint limit;
    limit = from_partner ? rx_loss_limit_edge : tx_loss_limit_edge;
    for (int v = 0; v < NUM_VC; v++) begin
      if (from_partner) begin
        while (rx_flight[v].size() > 0 && rx_flight[v][0].start_edge <= limit) begin
          void'(rx_flight[v].pop_front());
          rx_lost[v]++;
        end
      end else begin
        while (tx_flight[v].size() > 0 && tx_flight[v][0].start_edge <= limit) begin
          void'(tx_flight[v].pop_front());
          tx_lost[v]++;
        end
      end
    end
  endfunction

  function automatic int flight_count(bit from_partner);
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      total += from_partner ? rx_flight[v].size() : tx_flight[v].size();
    end
    return total;
  endfunction

  // frames the partner delivers on request, reported in one ordered set
  typedef struct {
    longint              edge_number;
    logic [8*NUM_VC-1:0] counts;
  } credit_release_t;

  // one beat of a directed receive scenario, or an idle cycle
  typedef struct {
    logic         valid;
    logic [511:0] data;
    logic [47:0]  user;
    logic         last;
  } vector_beat_t;

endpackage
