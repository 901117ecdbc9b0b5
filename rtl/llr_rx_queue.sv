module llr_rx_queue #(
  parameter int NUM_VC = 8
) (
  input  logic                link_clock,
  input  logic                link_reset,
  input  logic                fabric_edge_next,
  input  logic                link_flush,

  input  logic                slot_allocate,
  input  logic                accept_valid,
  input  logic [6:0]          accept_slot,
  input  logic [2:0]          accept_vc,
  input  logic                release_valid,
  input  logic [6:0]          release_slot,
  input  logic                init_discard,
  output logic [6:0]          free_slot,
  output logic                free_slot_valid,
  output logic [NUM_VC-1:0]   credit_available,

  output logic                read_enable,
  output logic [6:0]          read_address,
  output logic                read_valid,
  output logic [2:0]          read_vc,
  output logic [6:0]          read_slot,
  output logic                read_generation,

  input  logic [NUM_VC-1:0]   ready_seen,
  input  logic [NUM_VC-1:0]   delivery_generation,
  input  logic                present_live,
  input  logic                outcome_valid,
  input  logic                outcome_taken,
  input  logic [2:0]          outcome_vc,
  input  logic [6:0]          outcome_slot,

  output logic [7*NUM_VC-1:0] delivered_count,
  output logic [7:0]          rx_init_drops
);

  localparam int SHARED = 128 - NUM_VC;

  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [127:0] found;
    logic [6:0]   index [128];
    for (int i = 0; i < 128; i++) begin
      found[i] = bits[i];
      index[i] = 7'(i);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    lowest_set = {found[0], index[0]};
  endfunction

  logic clear;

  assign clear = link_reset || link_flush;

  // router outcome, acted on in the link cycle after the fabric edge
  logic outcome_now;
  logic outcome_stale;
  logic take;
  logic refuse;
  logic stale_refused;

  assign outcome_now = outcome_valid && !fabric_edge_next;
  assign take = outcome_now && outcome_taken && !outcome_stale;
  assign refuse = outcome_now && !outcome_taken && !outcome_stale;
  assign stale_refused = outcome_now && !outcome_taken && outcome_stale;

  // the frame on the router port at a flush is resolved after it and counted then
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      outcome_stale <= 1'b0;
    end else if (link_flush) begin
      outcome_stale <= present_live;
    end else if (outcome_now) begin
      outcome_stale <= 1'b0;
    end
  end

  // free slot map
  // the next head is searched without the allocation of this cycle. allocations are at least two
  // cycles apart, so the stale head of the following cycle is never used
  logic [127:0] free_map;
  logic [127:0] returned_map;
  logic [7:0]   lowest_free;

  always_comb begin
    returned_map = free_map;
    if (release_valid) begin
      returned_map[release_slot] = 1'b1;
    end
    if (take) begin
      returned_map[outcome_slot] = 1'b1;
    end
  end

  assign lowest_free = lowest_set(returned_map);

  always_ff @(posedge link_clock) begin
    if (clear) begin
      free_map <= '1;
      free_slot <= 7'd0;
      free_slot_valid <= 1'b1;
    end else begin
      free_map <= returned_map;
      if (slot_allocate) begin
        free_map[free_slot] <= 1'b0;
      end
      free_slot <= lowest_free[6:0];
      free_slot_valid <= lowest_free[7];
    end
  end

  // per-vc events
  logic [NUM_VC-1:0] append_hit;
  logic [NUM_VC-1:0] take_hit;
  logic [NUM_VC-1:0] refuse_hit;
  logic [NUM_VC-1:0] issue_hit;
  logic [NUM_VC-1:0] advance_hit;
  logic [NUM_VC-1:0] occupied;
  logic [NUM_VC-1:0] several;
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] above_last;
  logic [NUM_VC-1:0] candidates;

  logic [7:0] occupancy [NUM_VC];
  logic [7:0] occupancy_next [NUM_VC];
  logic [7:0] waiting [NUM_VC];
  logic [7:0] waiting_next [NUM_VC];
  logic [6:0] cursor [NUM_VC];
  logic [6:0] cursor_next [NUM_VC];
  logic [6:0] tail [NUM_VC];
  logic [6:0] delivered [NUM_VC];
  logic [6:0] next_slot [128];

  logic       issue_valid;
  logic [2:0] issue_vc;
  logic [6:0] issue_slot;
  logic       issue_generation;
  logic [6:0] advance_slot;
  logic [2:0] last_grant;
  logic [2:0] pick;
  logic [2:0] grant;
  logic       grant_valid;
  logic       issue_now;
  logic [6:0] append_tail;
  logic [6:0] grant_cursor;
  logic       grant_generation;

  assign advance_slot = next_slot[issue_slot];

  always_comb begin
    append_tail = 7'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      append_hit[v] = accept_valid && accept_vc == 3'(v);
      take_hit[v] = take && outcome_vc == 3'(v);
      refuse_hit[v] = refuse && outcome_vc == 3'(v);
      advance_hit[v] = !fabric_edge_next && issue_valid && issue_vc == 3'(v);
      occupied[v] = occupancy[v] != 8'd0;
      several[v] = occupancy[v] > 8'd1;
      eligible[v] = waiting[v] != 8'd0 && ready_seen[v];
      above_last[v] = 3'(v) > last_grant;
      if (append_hit[v]) begin
        append_tail = tail[v];
      end
    end
  end

  // round robin over vcs with a frame not yet presented and a ready router
  // the pick is registered a link cycle ahead of the fabric edge that issues it, to keep the
  // arbiter off the cursor path. waiting counts only grow in that cycle, so the pick stays valid
  assign candidates = (eligible & above_last) != '0 ? eligible & above_last : eligible;

  always_comb begin
    pick = 3'd0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (candidates[v]) begin
        pick = 3'(v);
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      grant_valid <= 1'b0;
    end else if (!fabric_edge_next) begin
      grant_valid <= eligible != '0;
    end
  end

  always_ff @(posedge link_clock) begin
    if (!fabric_edge_next) begin
      grant <= pick;
    end
  end

  assign issue_now = fabric_edge_next && grant_valid;

  always_comb begin
    grant_cursor = 7'd0;
    grant_generation = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      issue_hit[v] = issue_now && grant == 3'(v);
      if (grant == 3'(v)) begin
        grant_cursor = cursor[v];
        grant_generation = delivery_generation[v];
      end
    end
  end

  // list and count updates
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      occupancy_next[v] = occupancy[v] + 8'(append_hit[v]) - 8'(take_hit[v]);
      if (refuse_hit[v]) begin
        waiting_next[v] = occupancy[v] + 8'(append_hit[v]);
      end else begin
        waiting_next[v] = waiting[v] + 8'(append_hit[v]) - 8'(issue_hit[v]);
      end
      if (refuse_hit[v]) begin
        cursor_next[v] = outcome_slot;
      end else if (append_hit[v] && waiting[v] == 8'(issue_hit[v])) begin
        cursor_next[v] = accept_slot;
      end else if (advance_hit[v]) begin
        cursor_next[v] = advance_slot;
      end else begin
        cursor_next[v] = cursor[v];
      end
    end
  end

  always_ff @(posedge link_clock) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (clear) begin
        occupancy[v] <= 8'd0;
        waiting[v] <= 8'd0;
        delivered[v] <= 7'd0;
      end else begin
        occupancy[v] <= occupancy_next[v];
        waiting[v] <= waiting_next[v];
        delivered[v] <= delivered[v] + 7'(take_hit[v]);
      end
      cursor[v] <= cursor_next[v];
      if (append_hit[v]) begin
        tail[v] <= accept_slot;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if ((append_hit & occupied) != '0) begin
      next_slot[append_tail] <= accept_slot;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : count_out
    assign delivered_count[7*v +: 7] = delivered[v];
  end

  // credit check state
  logic [7:0]        total;
  logic [7:0]        shared;
  logic              append_shared;
  logic              take_shared;
  logic              shared_up;
  logic              shared_down;
  logic              shared_room_next;
  logic [NUM_VC-1:0] empty_next;

  assign append_shared = (append_hit & occupied) != '0;
  assign take_shared = (take_hit & several) != '0;
  assign shared_up = append_shared && !take_shared && (append_hit & take_hit) == '0;
  assign shared_down = take_shared && !append_shared && (append_hit & take_hit) == '0;
  assign shared_room_next = shared < 8'(SHARED - 1) || (shared == 8'(SHARED - 1) && !shared_up) || (shared == 8'(SHARED) && shared_down);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      empty_next[v] = !append_hit[v] && (!occupied[v] || (!several[v] && take_hit[v]));
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      total <= 8'd0;
      shared <= 8'd0;
      credit_available <= '1;
    end else begin
      total <= total + 8'(accept_valid) - 8'(take);
      if (shared_up) begin
        shared <= shared + 8'd1;
      end else if (shared_down) begin
        shared <= shared - 8'd1;
      end
      credit_available <= empty_next | {NUM_VC{shared_room_next}};
    end
  end

  // delivery pipeline: issue, then the macro read
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      last_grant <= 3'd0;
    end else if (issue_now) begin
      last_grant <= grant;
    end
  end

  always_ff @(posedge link_clock) begin
    if (clear) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (fabric_edge_next) begin
      issue_valid <= issue_now;
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge link_clock) begin
    if (fabric_edge_next) begin
      issue_vc <= grant;
      issue_slot <= grant_cursor;
      issue_generation <= grant_generation;
      read_vc <= issue_vc;
      read_slot <= issue_slot;
      read_generation <= issue_generation;
    end
  end

  assign read_enable = issue_valid;
  assign read_address = issue_slot;

  // frames dropped at initialization
  logic [7:0] flush_drops;

  assign flush_drops = link_flush ? total + 8'(accept_valid) - 8'(take) - 8'(present_live) : 8'd0;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      rx_init_drops <= 8'd0;
    end else begin
      rx_init_drops <= flush_drops + 8'(init_discard) + 8'(stale_refused);
    end
  end

endmodule
