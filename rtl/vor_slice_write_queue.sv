// Write queue between the rotator and the bank flops.
// Writes leave in arrival order, at most one a cycle, when the set scheduler
// gives the head its set. Each word of an entry is stored beside the bank
// that it will write, and each entry counts its cycles in the queue up to
// WAIT_LIMIT for the scheduler's write priority.
module vor_slice_write_queue
  import vor_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int COUNT_W = 2,
  parameter int WAIT_LIMIT = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          stage2_valid,
  input  logic [BANKS-1:0]              stage2_enable,
  input  logic [4:0]                    stage2_comp,
  input  logic [GROUP_W-1:0]            stage2_group,
  input  logic [BANKS-1:0][2*DWORD-1:0] stage2_data,

  input  logic                          pop,

  output logic [COUNT_W-1:0]            count,
  output logic                          full,
  output logic                          head_valid,
  output logic [BANKS-1:0]              head_enable,
  output logic [4:0]                    head_comp,
  output logic [GROUP_W-1:0]            head_group,
  output logic                          head_waited,
  output logic [BANKS-1:0][2*DWORD-1:0] head_data
);

  localparam int WORD_W = 2 * DWORD;
  localparam int WAIT_W = $clog2(WAIT_LIMIT + 1);

  logic                         push;
  logic [COUNT_W-1:0]           count_next;
  logic [DEPTH-1:0]             write_pointer;
  logic [DEPTH-1:0]             read_pointer;
  logic [DEPTH-1:0][BANKS-1:0]  entry_enable;
  logic [DEPTH-1:0][4:0]        entry_comp;
  logic [DEPTH-1:0][GROUP_W-1:0] entry_group;
  logic [DEPTH-1:0]              entry_waited;

  assign head_valid = count != '0;
  assign push = stage2_valid & ~full;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  // The full flag is a register of its own because it holds the rotator
  // stages, which stand across the slice in the channels and the north band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      count <= count_next;
      full <= count_next == COUNT_W'(DEPTH);
      if (push)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (pop)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               control_clk;
    logic [BANKS-1:0]   enable;
    logic [4:0]         comp;
    logic [GROUP_W-1:0] group;

    vor_clock_gate u_control_gate (
      .clk(clk),
      .enable(push & write_pointer[e]),
      .test_enable(scan_en),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
      enable <= stage2_enable;
      comp <= stage2_comp;
      group <= stage2_group;
    end

    assign entry_enable[e] = enable;
    assign entry_comp[e] = comp;
    assign entry_group[e] = group;

    // cycles since arrival
    logic [WAIT_W-1:0] age;

    always_ff @(posedge clk) begin
      if (!rst_n)
        age <= '0;
      else if (push && write_pointer[e])
        age <= '0;
      else if (age != WAIT_W'(WAIT_LIMIT))
        age <= age + 1'b1;
    end

    assign entry_waited[e] = age == WAIT_W'(WAIT_LIMIT);
  end

  // The data of an entry is held per bank word, next to the bank. Each bank
  // keeps its own copy of the read pointer, so that the wide head select
  // stays local and off the pointer that the control fields use.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [DEPTH-1:0][WORD_W-1:0] word;
    logic [DEPTH-1:0]             word_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n)
        word_pointer <= DEPTH'(1);
      else if (pop)
        word_pointer <= {word_pointer[DEPTH-2:0], word_pointer[DEPTH-1]};
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic              word_clk;
      logic [WORD_W-1:0] stored;

      vor_clock_gate u_gate (
        .clk(clk),
        .enable(push & write_pointer[e] & stage2_enable[b]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk)
        stored <= stage2_data[b];

      assign word[e] = stored;
    end

    always_comb begin
      head_data[b] = '0;
      for (int e = 0; e < DEPTH; e++)
        head_data[b] = head_data[b] | (word[e] & {WORD_W{word_pointer[e]}});
    end
  end

  // head
  always_comb begin
    head_enable = '0;
    head_comp = '0;
    head_group = '0;
    head_waited = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_enable = head_enable | (entry_enable[e] & {BANKS{read_pointer[e]}});
      head_comp = head_comp | (entry_comp[e] & {5{read_pointer[e]}});
      head_group = head_group | (entry_group[e] & {GROUP_W{read_pointer[e]}});
      head_waited = head_waited | (entry_waited[e] & read_pointer[e]);
    end
  end

  a_no_pop_when_empty: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid)
  );

endmodule
