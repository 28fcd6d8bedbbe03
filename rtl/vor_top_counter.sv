// 32-bit event count, kept in bytes. The events go into the low bits of the
// low byte. Every other part of the count steps on the carry into it and
// keeps a flag that it is all ones, so each carry is an AND of flags and the
// count is exact in every cycle. A clear wins over that cycle's events.
module vor_top_counter #(
  parameter int ADD_W = 1,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [ADD_W-1:0] add,
  output logic [31:0]      count
);

  localparam int BYTES = 4;

  logic             restart;
  logic [BYTES-1:1] carry;
  logic [BYTES-1:1] full;
  logic             saturated;
  logic             overflow;

  assign restart = !rst_n || clear;

  // A count that saturates holds its upper bytes once they are all ones,
  // and the low byte then stops at all ones.
  assign saturated = SATURATE && full == '1;
  assign overflow = carry[1] && saturated;

  // low byte: the events, and the rest of the byte above them
  logic [ADD_W:0] small_sum;
  logic [7:0]     low_next;
  logic           low_clk;
  logic [7:0]     low;
  logic           rest_full;

  assign small_sum = {1'b0, low[ADD_W-1:0]} + (ADD_W + 1)'(add);
  assign carry[1] = small_sum[ADD_W] && rest_full;

  always_comb begin
    if (restart)
      low_next = '0;
    else if (overflow)
      low_next = '1;
    else
      low_next = {low[7:ADD_W] + (8 - ADD_W)'(small_sum[ADD_W]), small_sum[ADD_W-1:0]};
  end

  vor_clock_gate u_low_gate (
    .clk(clk),
    .enable(restart || add != '0),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= low_next;
    rest_full <= low_next[7:ADD_W] == '1;
  end

  assign count[7:0] = low;

  // upper bytes
  for (genvar b = 1; b < BYTES; b++) begin : upper
    logic       step;
    logic       byte_clk;
    logic [7:0] value;

    assign step = carry[b] && !restart && !saturated;

    if (b < BYTES - 1) begin : next
      assign carry[b+1] = carry[b] && full[b];
    end

    vor_clock_gate u_gate (
      .clk(clk),
      .enable(restart || step),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    // The gate opens without a step only for a reset or a clear, which loads
    // zero. Keeping the clear out of each flop's input keeps its fan-out low.
    always_ff @(posedge byte_clk) begin
      if (step)
        value <= value + 1'b1;
      else
        value <= '0;
    end

    // the top byte of a wrapping count needs no flag
    if (b < BYTES - 1 || SATURATE) begin : flag
      logic all_ones;

      always_ff @(posedge byte_clk)
        all_ones <= step && value == 8'hfe;

      assign full[b] = all_ones;
    end else begin : no_flag
      assign full[b] = 1'b0;
    end

    assign count[8*b +: 8] = value;
  end

endmodule
