// Slot allocator: the hold bit and reference count of every group.
// A read and a release act in the cycle after they arrive on rq_*, the read's
// count first, so a release never frees a group under a read that has reached
// the slice. A group with neither hold nor count is free, and one is offered
// on sm_grp_*, from the other set than the last offer where both have one.
module vor_slice_allocator
  import vor_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rq_valid,
  input  logic               rq_read,
  input  logic [GROUP_W-1:0] rq_group,
  input  logic               rq_rel,
  input  logic [GROUP_W-1:0] rq_rel_group,

  input  logic               finish_valid,
  input  logic [GROUP_W-1:0] finish_group,

  output logic               sm_grp_valid,
  input  logic               sm_grp_ready,
  output logic [SLOT_W-1:0]  sm_grp_slot,

  output logic [GROUPS-1:0]  hold,
  output logic               error_read_free,
  output logic               error_release_unheld
);

  localparam int COUNT_W = $clog2(REQUEST_QUEUE + 1);
  localparam int INDEX_W = $clog2(GROUPS_PER_SET);

  logic                              arrival_read;
  logic [GROUP_W-1:0]                arrival_group;
  logic                              arrival_release;
  logic [GROUP_W-1:0]                arrival_release_group;
  logic [GROUPS-1:0][COUNT_W-1:0]    count;
  logic [GROUPS-1:0]                 idle;
  logic [GROUPS-1:0]                 free;
  logic [2**GROUP_W-1:0]             held_lookup;
  logic [2**GROUP_W-1:0]             idle_lookup;
  logic                              offer_valid;
  logic [GROUP_W-1:0]                offer_group;
  logic                              taken;
  logic                              renew;
  logic [GROUPS-1:0]                 candidate;
  logic [NUM_SETS-1:0]               set_any;
  logic [NUM_SETS-1:0][INDEX_W-1:0]  set_first;
  logic [GROUP_W-1:0]                chosen_group;

  // arrival register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_read <= 1'b0;
      arrival_release <= 1'b0;
    end else begin
      arrival_read <= rq_valid & rq_read;
      arrival_release <= rq_valid & rq_rel;
    end
  end

  always_ff @(posedge clk) begin
    arrival_group <= rq_group;
    arrival_release_group <= rq_rel_group;
  end

  // checks against the state before this cycle's changes
  always_comb begin
    held_lookup = '0;
    held_lookup[GROUPS-1:0] = hold;
    idle_lookup = '1;
    idle_lookup[GROUPS-1:0] = idle;
  end

  assign error_read_free = arrival_read & ~held_lookup[arrival_group] & idle_lookup[arrival_group];
  assign error_release_unheld = arrival_release & ~held_lookup[arrival_release_group];

  assign taken = offer_valid & sm_grp_ready;

  // hold and reference count
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic counted;
    logic finished;
    logic released;
    logic granted;

    assign counted = arrival_read & (arrival_group == GROUP_W'(g));
    assign finished = finish_valid & (finish_group == GROUP_W'(g));
    assign released = arrival_release & (arrival_release_group == GROUP_W'(g));
    assign granted = taken & (offer_group == GROUP_W'(g));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[g] <= '0;
        hold[g] <= 1'b0;
      end else begin
        count[g] <= count[g] + COUNT_W'(counted) - COUNT_W'(finished);
        hold[g] <= (hold[g] & ~released) | granted;
      end
    end

    assign idle[g] = count[g] == '0;
    assign free[g] = ~hold[g] & idle[g];

    a_count_no_overflow: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1) !(counted && !finished && (count[g] == '1))
    );

    a_count_no_underflow: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1) !(finished && !counted && (count[g] == '0))
    );
  end

  // next offer, never the group on offer now
  always_comb begin
    candidate = free;
    if (offer_valid)
      candidate[offer_group[$clog2(GROUPS)-1:0]] = 1'b0;
  end

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    logic [GROUPS_PER_SET-1:0] set_candidate;

    assign set_candidate = candidate[s*GROUPS_PER_SET +: GROUPS_PER_SET];
    assign set_any[s] = |set_candidate;

    always_comb begin
      set_first[s] = '0;
      for (int i = GROUPS_PER_SET - 1; i >= 0; i--)
        if (set_candidate[i])
          set_first[s] = INDEX_W'(i);
    end
  end

  if (NUM_SETS > 1) begin : g_alternate
    logic last_set;
    logic chosen_set;

    assign chosen_set = set_any[~last_set] ? ~last_set : last_set;
    assign chosen_group = {chosen_set, set_first[chosen_set]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        last_set <= 1'b1;
      else if (renew && (|set_any))
        last_set <= chosen_set;
    end
  end else begin : g_single
    assign chosen_group = GROUP_W'(set_first[0]);
  end

  assign renew = ~offer_valid | taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_group <= '0;
    end else if (renew) begin
      offer_valid <= |set_any;
      if (|set_any)
        offer_group <= chosen_group;
    end
  end

  assign sm_grp_valid = offer_valid;
  assign sm_grp_slot = {offer_group, 5'b0};

endmodule
