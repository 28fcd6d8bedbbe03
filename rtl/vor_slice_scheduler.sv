// Set scheduler: one access per set and cycle, a read beat or a write.
// A record read holds its set for two cycles and goes ahead of a write to
// that set, while a write to the other set goes alongside. A read waits while
// its group has an accepted write that is not yet in its SRAM, and a write
// that has waited 16 cycles holds back the next read of its set for a cycle.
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
  input  logic [2**GROUP_W-1:0]          head_group,
  output logic                           request_pop,

  input  logic                           queue_valid,
  input  logic [4:0]                     queue_comp,
  input  logic [GROUP_W-1:0]             queue_group,
  input  logic                           queue_waited,
  output logic                           write_go,

  output logic [NUM_SETS-1:0]            read_on,
  output logic [NUM_SETS-1:0]            write_on,
  output logic [NUM_SETS-1:0]            read_candidate,
  output logic [NUM_SETS-1:0]            write_candidate,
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

  logic [2**GROUP_W-1:0]              arrival;
  logic                               written_valid;
  logic [GROUP_W-1:0]                 written_group;
  logic [GROUPS-1:0][PENDING_W-1:0]   pending;
  logic [2**GROUP_W-1:0]              busy;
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

  assign head_pair = head_slot[4:1];

  if (NUM_SETS > 1) begin : g_two_sets
    assign read_set = head_slot[SLOT_W-1];
    assign queue_set = queue_group[GROUP_W-1];
  end else begin : g_one_set
    assign read_set = 1'b0;
    assign queue_set = 1'b0;
  end

  // write accepted last cycle, one-hot by group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      for (int g = 0; g < 2**GROUP_W; g++)
        arrival[g] <= sm_wr_valid & sm_wr_ready & (sm_wr_group == GROUP_W'(g));
    end
  end

  // The count of a write drops one cycle after it leaves the queue, while it
  // stands in the bank flops. This keeps the write queue's pop out of the
  // count update.
  always_ff @(posedge clk) begin
    if (!rst_n)
      written_valid <= 1'b0;
    else
      written_valid <= write_go;
  end

  always_ff @(posedge clk)
    written_group <= queue_group;

  // writes per group between acceptance and the SRAM
  for (genvar g = 0; g < GROUPS; g++) begin : g_pending
    logic written;
    logic dropped;

    assign written = written_valid & (written_group == GROUP_W'(g));
    assign dropped = drop_valid & (drop_group == GROUP_W'(g));

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[g] <= '0;
      else
        pending[g] <= pending[g] + PENDING_W'(arrival[g]) - PENDING_W'(written) - PENDING_W'(dropped);
    end

    a_pending_no_overflow: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1) !(arrival[g] && (pending[g] == '1))
    );

    a_pending_no_underflow: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
        (PENDING_W'(written) + PENDING_W'(dropped)) <= pending[g] + PENDING_W'(arrival[g])
    );
  end

  always_comb begin
    busy = arrival;
    for (int g = 0; g < GROUPS; g++)
      busy[g] = busy[g] | (pending[g] != '0);
  end

  assign interlock = |(head_group & busy);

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
  assign finish_group = head_slot[SLOT_W-1:5];

  // set use
  assign write_go = queue_valid & ~(read_active & (read_set == queue_set));

  // The candidates come straight from registers and cover every access of
  // the cycle, so they can open the clock gates of the bank flops early.
  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    assign read_on[s] = read_active & (read_set == 1'(s));
    assign write_on[s] = write_go & (queue_set == 1'(s));
    assign read_candidate[s] = head_valid & head_read & (read_set == 1'(s));
    assign write_candidate[s] = queue_valid & (queue_set == 1'(s));
  end

  // bank addresses: bank b reads component (b - k) mod 16 of the beat
  for (genvar b = 0; b < BANKS; b++) begin : g_address
    assign read_address[b] = {head_slot[7:5], second_beat, 4'(b) - head_pair};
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
    @(posedge clk) disable iff (rst_n !== 1'b1)
      start |-> !(queue_valid && (queue_group == head_slot[SLOT_W-1:5]))
  );

  a_head_group_one_hot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> $onehot(head_group)
  );

  a_beat1_follows: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) second_beat |-> head_valid && head_read
  );

endmodule
