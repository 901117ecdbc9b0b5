module llr_tx_credit #(
  parameter int NUM_VC = 8
) (
  input  logic              link_clock,
  input  logic              link_reset,
  input  logic              link_flush,

  input  logic              admitted,
  input  logic [2:0]        admitted_vc,

  input  logic              received_credit,
  input  logic              received_group,
  input  logic [27:0]       received_counts,

  output logic [NUM_VC-1:0] vc_empty,
  output logic              pool_room_one,
  output logic              pool_room_two
);

  localparam int SHARED = 128 - NUM_VC;

  logic [6:0] used [NUM_VC];
  logic [6:0] last_count [NUM_VC];
  logic [6:0] shared_used;

  logic [6:0]        field [NUM_VC];
  logic [6:0]        returned [NUM_VC];
  logic [6:0]        shared_returned [NUM_VC];
  logic [NUM_VC-1:0] member;
  logic [NUM_VC-1:0] all_returned;
  logic [6:0]        group_returned [4];
  logic [8:0]        pool_returned;
  logic              room_one_returned;
  logic              room_two_returned;
  logic [NUM_VC-1:0] credit_taken;
  logic              admitted_shared;

  // returns of the registered ordered set, per VC
  // every VC is evaluated as if the set were valid and received_credit selects
  // at the end, which keeps the CRC-8 check off the arithmetic path
  for (genvar v = 0; v < NUM_VC; v++) begin : per_vc
    localparam int FIELD = v % 4;
    localparam logic GROUP = (v >= 4);

    assign field[v] = received_counts[7*FIELD +: 7];
    assign member[v] = (received_group == GROUP);
    assign returned[v] = field[v] - last_count[v];
    assign all_returned[v] = (field[v] == last_count[v] + used[v]);
    assign shared_returned[v] = returned[v] - 7'((all_returned[v] && (used[v] != 7'd0)) ? 1 : 0);
    assign vc_empty[v] = (used[v] == 7'd0) || (received_credit && member[v] && all_returned[v]);
  end

  // shared credits freed by the group
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_returned[k] = 7'd0;
      if (!received_group && (k < NUM_VC)) begin
        group_returned[k] = shared_returned[k];
      end
      if (received_group && (k + 4 < NUM_VC)) begin
        group_returned[k] = shared_returned[k+4];
      end
    end
  end

  assign pool_returned = 9'(group_returned[0]) + 9'(group_returned[1]) + 9'(group_returned[2]) + 9'(group_returned[3]);

  assign room_one_returned = (10'(pool_returned) + 10'(SHARED)) > 10'(shared_used);
  assign room_two_returned = (10'(pool_returned) + 10'(SHARED - 1)) > 10'(shared_used);

  assign pool_room_one = received_credit ? room_one_returned : (shared_used < 7'(SHARED));
  assign pool_room_two = received_credit ? room_two_returned : (shared_used < 7'(SHARED - 1));

  // counters
  assign admitted_shared = |(credit_taken & ~vc_empty);

  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      shared_used <= 7'd0;
    end else if (received_credit) begin
      shared_used <= shared_used - 7'(pool_returned) + 7'(admitted_shared);
    end else begin
      shared_used <= shared_used + 7'(admitted_shared);
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : counters
    logic credit_back;

    assign credit_back = received_credit && member[v];
    assign credit_taken[v] = admitted && (admitted_vc == 3'(v));

    always_ff @(posedge link_clock) begin
      if (link_reset || link_flush) begin
        used[v] <= 7'd0;
        last_count[v] <= 7'd0;
      end else if (credit_back) begin
        used[v] <= used[v] - returned[v] + 7'(credit_taken[v]);
        last_count[v] <= field[v];
      end else begin
        used[v] <= used[v] + 7'(credit_taken[v]);
      end
    end
  end

endmodule
