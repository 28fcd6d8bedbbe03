// Request queue of the read path.
// Requests are stored in arrival order with the oldest always in entry 0, so
// the scheduler reads the head straight from a register, and the head's
// group is also kept one-hot for the write interlock. Entries move down one
// place when the head leaves, and every departure returns one credit.
module vor_slice_request_queue
  import vor_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  rq_valid,
  input  logic                  rq_read,
  input  logic [SLOT_W-1:0]     rq_slot,

  input  logic                  pop,

  output logic                  head_valid,
  output logic                  head_read,
  output logic [SLOT_W-1:0]     head_slot,
  output logic [2**GROUP_W-1:0] head_group,
  output logic                  st_credit
);

  localparam int ENTRY_W = 1 + SLOT_W;

  logic [REQUEST_QUEUE-1:0]              valid;
  logic [REQUEST_QUEUE-1:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0]                    incoming;

  assign incoming = {rq_read, rq_slot};

  // valid entries form a thermometer code from entry 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else if (rq_valid && !pop)
      valid <= {valid[REQUEST_QUEUE-2:0], 1'b1};
    else if (pop && !rq_valid)
      valid <= {1'b0, valid[REQUEST_QUEUE-1:1]};
  end

  for (genvar i = 0; i < REQUEST_QUEUE; i++) begin : g_entry
    logic               above_valid;
    logic               below_valid;
    logic               load_incoming;
    logic               shift;
    logic [ENTRY_W-1:0] shifted;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    if (i == REQUEST_QUEUE - 1) begin : g_last
      assign above_valid = 1'b0;
      assign shifted = incoming;
    end else begin : g_inner
      assign above_valid = valid[i+1];
      assign shifted = entry[i+1];
    end

    if (i == 0) begin : g_first
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = valid[i-1];
    end

    // an arrival goes to the first free place after the shift
    assign load_incoming = rq_valid & (pop ? (valid[i] & ~above_valid) : (~valid[i] & below_valid));
    assign shift = pop & above_valid;

    vor_clock_gate u_gate (
      .clk(clk),
      .enable(load_incoming | shift),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= load_incoming ? incoming : shifted;

    assign entry[i] = stored;

    if (i == 0) begin : g_head
      logic [GROUP_W-1:0]    next_group;
      logic [2**GROUP_W-1:0] group;

      assign next_group = load_incoming ? rq_slot[SLOT_W-1:5] : shifted[SLOT_W-1:5];

      always_ff @(posedge entry_clk) begin
        for (int g = 0; g < 2**GROUP_W; g++)
          group[g] <= next_group == GROUP_W'(g);
      end

      assign head_group = group;
    end
  end

  assign head_valid = valid[0];
  assign head_read = entry[0][ENTRY_W-1];
  assign head_slot = entry[0][SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      st_credit <= 1'b0;
    else
      st_credit <= pop;
  end

  a_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(rq_valid && !pop && valid[REQUEST_QUEUE-1])
  );

  a_no_pop_when_empty: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !valid[0])
  );

endmodule
