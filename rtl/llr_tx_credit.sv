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

  // carry-save step on 7-bit counts modulo 128: {carry, sum}
  function automatic logic [13:0] compress(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic [5:0] majority;
    majority = (a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // base + fields + other + full returns + admission, modulo 128
  function automatic logic [6:0] returned_sum(input logic [6:0] base, input logic [27:0] fields, input logic [6:0] other,
                                              input logic [3:0] full, input logic admission);
    logic [13:0] first;
    logic [13:0] second;
    logic [13:0] third;
    logic [13:0] fourth;
    first = compress(base, fields[6:0], fields[13:7]) | {6'd0, admission, 7'd0};
    second = compress(fields[20:14], fields[27:21], other) | {6'd0, full[1], 7'd0};
    third = compress(first[6:0], first[13:7], second[6:0]) | {6'd0, full[2], 7'd0};
    fourth = compress(third[6:0], third[13:7], second[13:7]) | {6'd0, full[3], 7'd0};
    returned_sum = fourth[6:0] + fourth[13:7] + 7'(full[0]);
  endfunction

  logic [6:0] used [NUM_VC];
  logic [6:0] last_count [NUM_VC];
  logic [6:0] admitted_count [NUM_VC];
  logic [6:0] group_admitted_count [2];
  logic [6:0] shared_used;
  logic [6:0] group_shared [2];

  logic [NUM_VC-1:0] member;
  logic [NUM_VC-1:0] credit_back;
  logic [NUM_VC-1:0] credit_taken;
  logic [NUM_VC-1:0] all_returned;
  logic [NUM_VC-1:0] frees_one;
  logic [NUM_VC-1:0] frees_two;
  logic [6:0]        field [NUM_VC];
  logic [6:0]        remaining [NUM_VC];
  logic [3:0]        group_frees_one;
  logic              pool_frees_one;
  logic              pool_frees_two;
  logic              pool_below_full;
  logic              pool_below_last;
  logic [27:0]       returned_field [2];
  logic [3:0]        returned_full [2];
  logic [6:0]        returned_kept [2];
  logic [6:0]        returned_grown [2];
  logic [6:0]        total_kept [2];
  logic [6:0]        total_grown [2];
  logic              admitted_shared;
  logic [1:0]        group_admitted;
  logic [6:0]        group_kept [2];
  logic [6:0]        group_grown [2];
  logic [6:0]        pool_kept;
  logic [6:0]        pool_grown;
  logic [6:0]        used_kept [NUM_VC];

  // returns of the registered ordered set, per VC
  // admitted_count is last_count + used, so a full return is one compare
  for (genvar v = 0; v < NUM_VC; v++) begin : per_vc
    localparam int FIELD = v % 4;
    localparam logic GROUP = (v >= 4);

    assign field[v] = received_counts[7*FIELD +: 7];
    assign member[v] = (received_group == GROUP);
    assign credit_back[v] = received_credit && member[v];
    assign credit_taken[v] = admitted && (admitted_vc == 3'(v));

    assign all_returned[v] = (field[v] == admitted_count[v]);
    assign frees_one[v] = (used[v] >= 7'd2) && (field[v] != last_count[v]);
    assign frees_two[v] = (used[v] >= 7'd3) && (field[v] != last_count[v]) && (field[v] != last_count[v] + 7'd1);

    assign vc_empty[v] = (used[v] == 7'd0) || (credit_back[v] && all_returned[v]);
  end

  // room left in the shared pool
  // Every admission is checked against the pool, so shared_used never exceeds SHARED and the returns only
  // matter when it is within two of the limit. A VC frees shared credits only while it holds two or more
  // frames, which turns the sum of the returns into a few flags.
  always_comb begin
    group_frees_one = 4'd0;
    pool_frees_two = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (credit_back[v]) begin
        group_frees_one[v % 4] = frees_one[v];
        pool_frees_two = pool_frees_two || frees_two[v];
      end
    end
    pool_frees_two = pool_frees_two || (group_frees_one[0] && (|group_frees_one[3:1])) || (group_frees_one[1] && (|group_frees_one[3:2])) || (group_frees_one[2] && group_frees_one[3]);
  end

  assign pool_frees_one = |group_frees_one;
  assign pool_below_full = (shared_used < 7'(SHARED));
  assign pool_below_last = (shared_used < 7'(SHARED - 1));

  assign pool_room_one = pool_below_full || pool_frees_one;
  assign pool_room_two = pool_below_last || (pool_below_full ? pool_frees_one : pool_frees_two);

  // frames a VC keeps after the returns
  for (genvar v = 0; v < NUM_VC; v++) begin : kept
    assign remaining[v] = admitted_count[v] - field[v];
    assign used_kept[v] = credit_back[v] ? remaining[v] : used[v];
  end

  // shared counts by group
  // A VC keeps max(remaining - 1, 0) shared credits, which is admitted_count + ~field + all_returned
  // modulo 128. Summed over a group, this is a carry-save tree over the group's admitted total and the
  // inverted fields, all straight from registers. The full returns arrive late and enter at the free bit 0
  // of the last carry vectors and at the final carry-in, and the constant for a sum with the admission at
  // the first one. Both groups are summed, and the group bit of the ordered set and the admission, which
  // also arrive late, only select. The group not named keeps its count.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        returned_field[g][7*k +: 7] = 7'd0;
        returned_full[g][k] = 1'b0;
        if (4 * g + k < NUM_VC) begin
          returned_field[g][7*k +: 7] = ~field[4*g+k];
          returned_full[g][k] = all_returned[4*g+k];
        end
      end
      returned_kept[g] = returned_sum(group_admitted_count[g], returned_field[g], 7'd0, returned_full[g], 1'b0);
      returned_grown[g] = returned_sum(group_admitted_count[g], returned_field[g], 7'd0, returned_full[g], 1'b1);
      total_kept[g] = returned_sum(group_admitted_count[g], returned_field[g], group_shared[1-g], returned_full[g], 1'b0);
      total_grown[g] = returned_sum(group_admitted_count[g], returned_field[g], group_shared[1-g], returned_full[g], 1'b1);
    end
  end

  assign admitted_shared = |(credit_taken & ~vc_empty);
  assign group_admitted[0] = admitted_shared && !admitted_vc[2];
  assign group_admitted[1] = admitted_shared && admitted_vc[2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      if (received_credit && (received_group == 1'(g))) begin
        group_kept[g] = returned_kept[g];
        group_grown[g] = returned_grown[g];
      end else begin
        group_kept[g] = group_shared[g];
        group_grown[g] = group_shared[g] + 7'd1;
      end
    end
    if (received_credit) begin
      pool_kept = received_group ? total_kept[1] : total_kept[0];
      pool_grown = received_group ? total_grown[1] : total_grown[0];
    end else begin
      pool_kept = shared_used;
      pool_grown = shared_used + 7'd1;
    end
  end

  // counters
  always_ff @(posedge link_clock) begin
    if (link_reset || link_flush) begin
      group_shared[0] <= 7'd0;
      group_shared[1] <= 7'd0;
      shared_used <= 7'd0;
      group_admitted_count[0] <= 7'd0;
      group_admitted_count[1] <= 7'd0;
    end else begin
      group_shared[0] <= group_admitted[0] ? group_grown[0] : group_kept[0];
      group_shared[1] <= group_admitted[1] ? group_grown[1] : group_kept[1];
      shared_used <= admitted_shared ? pool_grown : pool_kept;
      if (admitted && !admitted_vc[2]) begin
        group_admitted_count[0] <= group_admitted_count[0] + 7'd1;
      end
      if (admitted && admitted_vc[2]) begin
        group_admitted_count[1] <= group_admitted_count[1] + 7'd1;
      end
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : counters
    always_ff @(posedge link_clock) begin
      if (link_reset || link_flush) begin
        used[v] <= 7'd0;
        last_count[v] <= 7'd0;
        admitted_count[v] <= 7'd0;
      end else begin
        used[v] <= credit_taken[v] ? used_kept[v] + 7'd1 : used_kept[v];
        if (credit_back[v]) begin
          last_count[v] <= field[v];
        end
        if (credit_taken[v]) begin
          admitted_count[v] <= admitted_count[v] + 7'd1;
        end
      end
    end
  end

endmodule
