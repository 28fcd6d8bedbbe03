// SM write port, group check and first rotator stage.
// A write is captured with a snapshot of the hold bits of its own cycle, so
// the check gives one answer however long the input register is held, and a
// write that fails it is dropped and reported. sm_wr_ready falls early enough
// that every accepted write fits in the stages and the write queue.
module vor_slice_write_path
  import vor_pkg::*;
#(
  parameter int CAPACITY = 6,
  parameter int COUNT_W = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             sm_wr_valid,
  output logic                             sm_wr_ready,
  input  logic [LANES*DWORD-1:0]           sm_wr_data,
  input  logic [LANES-1:0]                 sm_wr_mask,
  input  logic [4:0]                       sm_wr_comp,
  input  logic [SLOT_W-1:0]                sm_wr_slot,

  input  logic [GROUPS-1:0]                hold,
  input  logic                             stage2_valid,
  input  logic                             stage2_hold,
  input  logic [COUNT_W-1:0]               queue_count,

  output logic                             stage1_valid,
  output logic [BANKS-1:0]                 stage1_enable,
  output logic [4:0]                       stage1_comp,
  output logic [3:0]                       stage1_rotate,
  output logic [GROUP_W-1:0]               stage1_group,
  output logic [BANKS-1:0][2*DWORD-1:0]    stage1_data,

  output logic                             error_unheld,
  output logic                             error_misaligned,
  output logic [GROUP_W-1:0]               drop_group
);

  localparam int WORD_W = 2 * DWORD;
  localparam int OCCUPANCY_W = $clog2(CAPACITY + 2);

  logic                           accept;
  logic                           input_valid;
  logic [BANKS-1:0][WORD_W-1:0]   input_data;
  logic [LANES-1:0]               input_mask;
  logic [4:0]                     input_comp;
  logic [SLOT_W-1:0]              input_slot;
  logic [GROUPS-1:0]              input_held;
  logic [GROUP_W-1:0]             input_group;
  logic [2**GROUP_W-1:0]          held_lookup;
  logic [BANKS-1:0]               pair_enable;
  logic                           misaligned;
  logic                           keep;
  logic                           drop;
  logic                           stage1_hold;
  logic                           input_stall;
  logic                           advance;
  logic [BANKS-1:0]               rotated_enable;
  logic [BANKS-1:0][WORD_W-1:0]   rotated_data;
  logic                           control_clk;
  logic                           stage1_control_clk;
  logic [OCCUPANCY_W-1:0]         occupancy;

  assign accept = sm_wr_valid & sm_wr_ready;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept | input_stall;
  end

  vor_clock_gate u_control_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    input_mask <= sm_wr_mask;
    input_comp <= sm_wr_comp;
    input_slot <= sm_wr_slot;
    input_held <= hold;
  end

  for (genvar w = 0; w < BANKS; w++) begin : g_input_word
    logic             word_clk;
    logic [WORD_W-1:0] word;

    vor_clock_gate u_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk)
      word <= sm_wr_data[WORD_W*w +: WORD_W];

    assign input_data[w] = word;
    assign pair_enable[w] = input_mask[2*w] | input_mask[2*w+1];
  end

  // group check
  assign input_group = input_slot[SLOT_W-1:5];

  always_comb begin
    held_lookup = '0;
    held_lookup[GROUPS-1:0] = input_held;
  end

  assign misaligned = |input_slot[4:0];
  assign keep = ~misaligned & held_lookup[input_group];
  assign drop = input_valid & ~keep;

  // a held stage 1 also holds the input register
  assign stage1_hold = stage1_valid & stage2_hold;
  assign input_stall = input_valid & keep & stage1_hold;
  assign advance = input_valid & keep & ~stage1_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_unheld <= 1'b0;
      error_misaligned <= 1'b0;
    end else begin
      error_unheld <= drop & ~misaligned;
      error_misaligned <= drop & misaligned;
    end
  end

  always_ff @(posedge clk)
    drop_group <= input_group;

  // rotate by comp[1:0]
  for (genvar j = 0; j < BANKS; j++) begin : g_rotate
    always_comb begin
      case (input_comp[1:0])
        2'd0: rotated_data[j] = input_data[j];
        2'd1: rotated_data[j] = input_data[(j + BANKS - 1) % BANKS];
        2'd2: rotated_data[j] = input_data[(j + BANKS - 2) % BANKS];
        default: rotated_data[j] = input_data[(j + BANKS - 3) % BANKS];
      endcase
    end

    always_comb begin
      case (input_comp[1:0])
        2'd0: rotated_enable[j] = pair_enable[j];
        2'd1: rotated_enable[j] = pair_enable[(j + BANKS - 1) % BANKS];
        2'd2: rotated_enable[j] = pair_enable[(j + BANKS - 2) % BANKS];
        default: rotated_enable[j] = pair_enable[(j + BANKS - 3) % BANKS];
      endcase
    end
  end

  // stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= advance | stage1_hold;
  end

  vor_clock_gate u_stage1_control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage1_control_clk)
  );

  // comp[3:2] goes on one-hot, because it selects across all 1,024 bits of
  // the second stage
  always_ff @(posedge stage1_control_clk) begin
    stage1_enable <= rotated_enable;
    stage1_comp <= input_comp;
    stage1_group <= input_group;
    for (int r = 0; r < 4; r++)
      stage1_rotate[r] <= input_comp[3:2] == 2'(r);
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_stage1_word
    logic              word_clk;
    logic [WORD_W-1:0] word;

    vor_clock_gate u_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk)
      word <= rotated_data[j];

    assign stage1_data[j] = word;
  end

  // ready for the next cycle leaves room for a write accepted in this one
  assign occupancy = OCCUPANCY_W'(input_valid)
                   + OCCUPANCY_W'(stage1_valid)
                   + OCCUPANCY_W'(stage2_valid)
                   + OCCUPANCY_W'(queue_count);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sm_wr_ready <= 1'b0;
    else
      sm_wr_ready <= occupancy + OCCUPANCY_W'(sm_wr_ready) <= OCCUPANCY_W'(CAPACITY - 1);
  end

  a_no_accept_into_stall: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(accept && input_stall)
  );

  a_occupancy_in_capacity: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) occupancy <= OCCUPANCY_W'(CAPACITY)
  );

endmodule
