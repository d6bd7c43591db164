module ocm_scheduler
  import ocm_pkg::*;
#(
  parameter int WORK_SETS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic otu4_mode,
  input  logic [CLIENTS-1:0] client_restart,
  input  logic [CLIENTS-1:0][9:0] q_avail,
  input  logic [WORK_SETS-1:0][SWAP_PHASE_BITS-1:0] swap_phase,

  output logic issue_next_valid,
  output logic [CLIENT_BITS-1:0] issue_next_client,
  output logic issue_valid,
  output logic [CLIENT_BITS-1:0] issue_client,
  output logic issue_set,

  output logic swap_start,
  output logic swap_set,
  output logic [SWAP_PHASE_BITS-1:0] swap_first_phase,
  output logic swap_save,
  output logic [CLIENT_BITS-1:0] swap_save_client,
  output logic [CLIENT_BITS-1:0] swap_load_client
);

  localparam int BURST_BITS = $clog2(BURST_WORDS + 1);
  localparam int SKIP_LIMIT = 15;
  localparam int SKIP_HOLDOFF = 3;

  logic [CLIENTS-1:0][9:0] claimed;
  logic [CLIENTS-1:0] full;
  logic [CLIENTS-1:0] pending;
  logic [CLIENTS-1:0][3:0] skipped;
  logic [1:0] skip_holdoff;
  logic [CLIENTS-1:0] eligible;
  logic [CLIENTS-1:0][3:0] short_count;
  logic [CLIENTS-1:0] restart_delayed;
  logic [CLIENT_BITS-1:0] last_pick;

  logic cur_valid;
  logic [CLIENT_BITS-1:0] cur_client;
  logic cur_set;
  logic [BURST_BITS-1:0] cur_left;
  logic cur_load;

  logic next_valid;
  logic [CLIENT_BITS-1:0] next_client;
  logic next_set;
  logic [BURST_BITS-1:0] next_len;
  logic next_load;

  logic [1:0][CLIENT_BITS-1:0] holder;
  logic [1:0] holder_valid;
  logic [1:0][2:0] idle_count;
  logic [1:0][SWAP_PHASE_BITS-1:0] phase;

  // with one working set the second set reads as idle and empty
  always_comb begin
    phase = '0;
    for (int s = 0; s < WORK_SETS; s++) begin
      phase[s] = swap_phase[s];
    end
  end

  // unclaimed words, registered
  // the counts are one cycle old. this is safe because writes only add words
  // and a grant is never followed by another pick in the next cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [9:0] unclaimed;
      unclaimed = q_avail[c] - claimed[c];
      if (rst) begin
        full[c] <= 1'b0;
        pending[c] <= 1'b0;
        eligible[c] <= 1'b0;
        short_count[c] <= '0;
      end else begin
        full[c] <= unclaimed >= 10'(BURST_WORDS);
        pending[c] <= unclaimed != '0;
        eligible[c] <= unclaimed >= 10'(BURST_WORDS) || (unclaimed != '0 && skipped[c] == 4'(SKIP_LIMIT) && skip_holdoff == '0);
        short_count[c] <= unclaimed[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_delayed <= '0;
    end else begin
      restart_delayed <= client_restart;
    end
  end

  // pick mask
  // a client restarted in this cycle is dropped from the grant instead,
  // which keeps client_restart off the head of the pick logic
  logic [CLIENTS-1:0] blocked;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      blocked[c] = restart_delayed[c] || (otu4_mode && c != 0);
    end
  end

  // round robin over eligible clients
  logic [CLIENTS-1:0] candidates;
  logic [CLIENTS-1:0] upper;
  logic [CLIENTS-1:0] ring;
  logic [CLIENTS-1:0] ring_first;

  always_comb begin
    candidates = eligible & ~blocked;
    for (int c = 0; c < CLIENTS; c++) begin
      upper[c] = candidates[c] && CLIENT_BITS'(c) > last_pick;
    end
    ring = upper != '0 ? upper : candidates;
    ring_first = ring & (~ring + 1'b1);
  end

  // fallback: most unclaimed words, lowest number on a tie
  logic [CLIENTS-1:0][3:0] count;
  logic [CLIENTS-1:0] largest;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count[c] = blocked[c] ? 4'd0 : short_count[c];
    end
    for (int c = 0; c < CLIENTS; c++) begin
      largest[c] = count[c] != '0;
      for (int d = 0; d < CLIENTS; d++) begin
        if (d < c) begin
          largest[c] = largest[c] && count[c] > count[d];
        end else if (d > c) begin
          largest[c] = largest[c] && count[c] >= count[d];
        end
      end
    end
  end

  // pick
  // each client's burst length is known ahead of the pick, which lets the
  // claim adders run beside the pick logic and the pick select their sums
  logic [CLIENTS-1:0] pick_onehot;
  logic [CLIENTS-1:0][BURST_BITS-1:0] length_if_picked;
  logic [CLIENT_BITS-1:0] pick_client;
  logic [BURST_BITS-1:0] pick_len;
  logic pick_valid;

  always_comb begin
    pick_onehot = candidates != '0 ? ring_first : largest;
    pick_valid = pick_onehot != '0;
    pick_client = '0;
    pick_len = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      length_if_picked[c] = full[c] ? BURST_BITS'(BURST_WORDS) : BURST_BITS'(count[c]);
      if (pick_onehot[c]) begin
        pick_client = pick_client | CLIENT_BITS'(c);
        pick_len = pick_len | length_if_picked[c];
      end
    end
  end

  // set for the picked burst
  logic [1:0] held_by;
  logic pick_set;
  logic pick_load;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      held_by[s] = holder_valid[s] && holder[s] == pick_client;
    end
    pick_load = held_by == '0;
    if (WORK_SETS == 1) begin
      pick_set = 1'b0;
    end else if (held_by[1]) begin
      pick_set = 1'b1;
    end else if (held_by[0]) begin
      pick_set = 1'b0;
    end else begin
      pick_set = !cur_set;
    end
  end

  // current burst
  // no pick is granted while the current burst waits to start its swap,
  // because that swap can take the set of the client being picked
  logic cur_live;
  logic next_live;
  logic cur_ready;
  logic issue_now;
  logic cur_last;
  logic cur_free;
  logic promote;
  logic pick_open;
  logic grant;

  always_comb begin
    cur_live = cur_valid && !client_restart[cur_client];
    next_live = next_valid && !client_restart[next_client];
    cur_ready = !cur_load && (phase[cur_set] == '0 || phase[cur_set] >= SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1));
    issue_now = cur_live && cur_ready;
    cur_last = issue_now && cur_left == BURST_BITS'(1);
    cur_free = !cur_live || cur_last;
    promote = cur_free && next_live;
    pick_open = !next_live && !(cur_live && cur_load);
    grant = pick_open && pick_valid && (pick_onehot & client_restart) == '0;
  end

  // swap start
  // the start conditions of both sets come from registers only, and the
  // burst that wants a swap selects one of them at the end
  logic [1:0][SWAP_PHASE_BITS-1:0] first_if;
  logic [1:0] free_if;
  logic cur_wants;
  logic next_wants;
  logic target;
  logic [CLIENT_BITS-1:0] target_client;
  logic swap_go;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [SWAP_PHASE_BITS-1:0] other_phase;
      logic [SWAP_PHASE_BITS-1:0] other_limit;

      // beat 0 is written in phase SWAP_SAVE_FIRST, which must not come before
      // stage 6 of the last word on the set, six cycles after its issue
      if (!holder_valid[s]) begin
        first_if[s] = SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1);
      end else if (idle_count[s] >= 3'(SWAP_SAVE_FIRST - 2)) begin
        first_if[s] = SWAP_PHASE_BITS'(SWAP_SAVE_FIRST - 1);
      end else begin
        first_if[s] = SWAP_PHASE_BITS'(idle_count[s]) + 1'b1;
      end

      // the other set must have left the store before this swap reaches it
      other_phase = phase[1 - s];
      if (holder_valid[s]) begin
        other_limit = first_if[s] + SWAP_PHASE_BITS'(SWAP_LOAD_LAST - SWAP_SAVE_FIRST);
      end else begin
        other_limit = first_if[s] + SWAP_PHASE_BITS'(SWAP_LOAD_LAST - SWAP_LOAD_FIRST);
      end
      free_if[s] = phase[s] == '0 && (other_phase == '0 || other_phase >= other_limit);
    end

    cur_wants = cur_live && cur_load;
    next_wants = next_live && next_load && (!cur_live || next_set != cur_set);
    target = cur_wants ? cur_set : next_set;
    target_client = cur_wants ? cur_client : next_client;
    swap_go = cur_wants ? free_if[cur_set] : next_wants && free_if[next_set];
  end

  // a holder restarted in this cycle is dropped from the save by the context
  assign swap_start = swap_go;
  assign swap_set = target;
  assign swap_first_phase = first_if[target];
  assign swap_save = holder_valid[target];
  assign swap_save_client = holder[target];
  assign swap_load_client = target_client;

  // burst registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_set <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (promote) begin
        cur_valid <= 1'b1;
        cur_set <= next_set;
      end else if (cur_free) begin
        cur_valid <= 1'b0;
      end
      if (grant) begin
        next_valid <= 1'b1;
      end else if (promote || !next_live) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      cur_client <= next_client;
      cur_left <= next_len;
      cur_load <= next_load && !(swap_go && !cur_wants);
    end else begin
      if (issue_now) begin
        cur_left <= cur_left - 1'b1;
      end
      if (swap_go && cur_wants) begin
        cur_load <= 1'b0;
      end
    end
    if (grant) begin
      next_client <= pick_client;
      next_set <= pick_set;
      next_len <= pick_len;
      next_load <= pick_load;
    end else if (swap_go && !cur_wants) begin
      next_load <= 1'b0;
    end
  end

  // set holders
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        holder_valid[s] <= 1'b0;
        idle_count[s] <= '1;
      end else begin
        if (swap_go && target == s[0]) begin
          holder_valid[s] <= 1'b1;
        end else if (client_restart[holder[s]]) begin
          holder_valid[s] <= 1'b0;
        end
        if (issue_now && cur_set == s[0]) begin
          idle_count[s] <= '0;
        end else if (idle_count[s] != '1) begin
          idle_count[s] <= idle_count[s] + 1'b1;
        end
      end
      if (swap_go && target == s[0]) begin
        holder[s] <= target_client;
      end
    end
  end

  // round robin pointer
  // the three picks after a burst granted by the skip limit neither take
  // skipped clients nor move the pointer. this spreads their swaps between
  // full bursts and still lets the pointer close in on every skipped client
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_holdoff <= '0;
      last_pick <= CLIENT_BITS'(CLIENTS - 1);
    end else if (grant) begin
      if ((pick_onehot & ~full) != '0 && candidates != '0) begin
        skip_holdoff <= 2'(SKIP_HOLDOFF);
      end else if (skip_holdoff != '0) begin
        skip_holdoff <= skip_holdoff - 2'd1;
      end
      if (skip_holdoff == '0) begin
        last_pick <= pick_client;
      end
    end
  end

  // grants that skip a client with unclaimed words
  // a client skipped SKIP_LIMIT times turns eligible for a short burst, which
  // bounds its wait behind clients that stay full or larger
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst || client_restart[c] || !pending[c] || (grant && pick_onehot[c])) begin
        skipped[c] <= '0;
      end else if (grant && skipped[c] != 4'(SKIP_LIMIT)) begin
        skipped[c] <= skipped[c] + 1'b1;
      end
    end
  end

  // claimed words
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [9:0] kept;
      logic [9:0] granted;
      kept = claimed[c] - 10'(issue_valid && issue_client == CLIENT_BITS'(c));
      granted = kept + 10'(length_if_picked[c]);
      if (rst || client_restart[c]) begin
        claimed[c] <= '0;
      end else if (pick_open && pick_onehot[c]) begin
        claimed[c] <= granted;
      end else begin
        claimed[c] <= kept;
      end
    end
  end

  // next issue, for the queue's read address
  assign issue_next_valid = issue_now;
  assign issue_next_client = cur_client;

  // S0
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
    issue_client <= cur_client;
    issue_set <= cur_set;
  end

  // invariants
  a_sets_distinct: assert property (@(posedge clk) disable iff (rst)
    holder_valid == 2'b11 |-> holder[0] != holder[1]);

  a_load_not_held: assert property (@(posedge clk) disable iff (rst)
    swap_go |-> !(holder_valid[0] && holder[0] == target_client) && !(holder_valid[1] && holder[1] == target_client));

  a_issue_holder: assert property (@(posedge clk) disable iff (rst)
    issue_now |-> holder_valid[cur_set] && holder[cur_set] == cur_client);

  a_one_set: assert property (@(posedge clk) disable iff (rst)
    WORK_SETS == 2 || (holder_valid[1] == 1'b0 && !(issue_now && cur_set)));

  for (genvar c = 0; c < CLIENTS; c++) begin : g_check
    a_claim_within_queue: assert property (@(posedge clk) disable iff (rst)
      claimed[c] <= q_avail[c]);
    a_issue_within_queue: assert property (@(posedge clk) disable iff (rst)
      issue_valid && issue_client == CLIENT_BITS'(c) |-> q_avail[c] != '0);
  end

endmodule
