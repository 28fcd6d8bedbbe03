// Set scheduler: one access per set and cycle, for a read beat or a write.
// A record read takes its set for two cycles, beat 0 then beat 1, and goes
// ahead of a write to that set, so a write can use the other set meanwhile.
// A read waits while its group has an accepted write that has not left the
// write queue. A write that has waited 16 cycles holds back the next read of
// its set for one cycle.
module vor_slice_scheduler
  import vor_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // write accepted on the SM port
  input  logic                           sm_wr_valid,
  input  logic                           sm_wr_ready,
  input  logic [GROUP_W-1:0]             sm_wr_group,

  // write dropped by the group check
  input  logic                           drop_valid,
  input  logic [GROUP_W-1:0]             drop_group,

  input  logic                           head_valid,
  input  logic                           head_read,
  input  logic [SLOT_W-1:0]              head_slot,
  output logic                           request_pop,

  input  logic                           queue_valid,
  input  logic [4:0]                     queue_comp,
  input  logic [GROUP_W-1:0]             queue_group,
  input  logic                           queue_waited,
  output logic                           write_go,

  output logic [NUM_SETS-1:0]            read_on,
  output logic [NUM_SETS-1:0]            write_on,
  output logic [BANKS-1:0][7:0]          read_address,
  output logic [7:0]                     write_address,

  output logic                           finish_valid,
  output logic [GROUP_W-1:0]             finish_group,

  output logic                           capture_valid,
  output logic                           capture_beat,
  output logic [2*NUM_SETS-1:0]          capture_select,
  output logic [3:0]                     capture_rotate
);

  localparam int PENDING_W = 3;

  logic                               arrival_valid;
  logic [GROUP_W-1:0]                 arrival_group;
  logic [GROUPS-1:0][PENDING_W-1:0]   pending;
  logic [2**GROUP_W-1:0]              pending_lookup;
  logic [GROUP_W-1:0]                 head_group;
  logic [3:0]                         head_pair;
  logic                               read_set;
  logic                               queue_set;
  logic                               interlock;
  logic                               starved;
  logic                               start;
  logic                               second_beat;
  logic                               read_active;

  logic                               issue_valid;
  logic                               issue_beat;
  logic [2*NUM_SETS-1:0]              issue_select;
  logic [3:0]                         issue_rotate;

  assign head_group = head_slot[SLOT_W-1:5];
  assign head_pair = head_slot[4:1];

  if (NUM_SETS > 1) begin : g_two_sets
    assign read_set = head_slot[SLOT_W-1];
    assign queue_set = queue_group[GROUP_W-1];
  end else begin : g_one_set
    assign read_set = 1'b0;
    assign queue_set = 1'b0;
  end

  // writes accepted last cycle, before they are counted below
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= sm_wr_valid & sm_wr_ready;
  end

  always_ff @(posedge clk)
    arrival_group <= sm_wr_group;

  // writes per group between acceptance and the bank flops
  for (genvar g = 0; g < GROUPS; g++) begin : g_pending
    logic arrived;
    logic written;
    logic dropped;

    assign arrived = arrival_valid & (arrival_group == GROUP_W'(g));
    assign written = write_go & (queue_group == GROUP_W'(g));
    assign dropped = drop_valid & (drop_group == GROUP_W'(g));

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[g] <= '0;
      else
        pending[g] <= pending[g] + PENDING_W'(arrived) - PENDING_W'(written) - PENDING_W'(dropped);
    end

    a_pending_no_overflow: assert property (
      @(posedge clk) disable iff (!rst_n) !(arrived && (pending[g] == '1))
    );

    a_pending_no_underflow: assert property (
      @(posedge clk) disable iff (!rst_n)
        (PENDING_W'(written) + PENDING_W'(dropped)) <= pending[g] + PENDING_W'(arrived)
    );
  end

  always_comb begin
    pending_lookup = '0;
    for (int g = 0; g < GROUPS; g++)
      pending_lookup[g] = pending[g] != '0;
  end

  assign interlock = pending_lookup[head_group] | (arrival_valid & (arrival_group == head_group));

  // read beats
  assign starved = queue_valid & queue_waited & (queue_set == read_set);
  assign start = head_valid & head_read & ~second_beat & ~interlock & ~starved;
  assign read_active = start | second_beat;
  assign request_pop = second_beat | (head_valid & ~head_read);

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_beat <= 1'b0;
    else
      second_beat <= start;
  end

  assign finish_valid = second_beat;
  assign finish_group = head_group;

  // set use
  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    assign read_on[s] = read_active & (read_set == 1'(s));
    assign write_on[s] = write_go & (queue_set == 1'(s));
  end

  assign write_go = queue_valid & ~(read_active & (read_set == queue_set));

  // bank addresses: bank b reads component (b - k) mod 16 of the beat
  for (genvar b = 0; b < BANKS; b++) begin : g_address
    assign read_address[b] = {head_group[2:0], second_beat, 4'(b) - head_pair};
  end

  assign write_address = {queue_group[2:0], queue_comp};

  // beat information, beside the bank flops and then the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_beat <= 1'b0;
      capture_valid <= 1'b0;
      capture_beat <= 1'b0;
    end else begin
      issue_valid <= read_active;
      issue_beat <= second_beat;
      capture_valid <= issue_valid;
      capture_beat <= issue_beat;
    end
  end

  // set and half as a one-hot select of the macro half-words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * NUM_SETS; i++)
      issue_select[i] <= {read_set, head_slot[0]} == 2'(i);
    issue_rotate <= head_pair;
    capture_select <= issue_select;
    capture_rotate <= issue_rotate;
  end

  // cross-check of the write counts against the queue head
  a_no_read_past_write: assert property (
    @(posedge clk) disable iff (!rst_n) start |-> !(queue_valid && (queue_group == head_group))
  );

  a_beat1_follows: assert property (
    @(posedge clk) disable iff (!rst_n) second_beat |-> head_valid && head_read
  );

endmodule
