// 32-bit event count, kept in bytes. The low byte adds the events. Each upper
// byte steps on the carry into it and keeps a flag that it is all ones, so
// that carry is an AND of the flags below, and the count is exact in every
// cycle. A clear wins over that cycle's events.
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
  logic             overflow;

  assign restart = !rst_n || clear;

  // Low byte. The events go into its ADD_W low bits, and the rest of the
  // byte steps on their carry, so the carry out of the byte is an AND and not
  // an adder's chain.
  logic [ADD_W:0] small_sum;
  logic [7:0]     low_sum;
  logic           low_clk;
  logic [7:0]     low;

  assign small_sum = {1'b0, low[ADD_W-1:0]} + (ADD_W + 1)'(add);
  assign low_sum = {low[7:ADD_W] + (8 - ADD_W)'(small_sum[ADD_W]), small_sum[ADD_W-1:0]};
  assign carry[1] = small_sum[ADD_W] && low[7:ADD_W] == '1;

  vor_clock_gate u_low_gate (
    .clk(clk),
    .enable(restart || add != '0),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (restart)
      low <= '0;
    else if (SATURATE && overflow)
      low <= '1;
    else
      low <= low_sum;
  end

  assign count[7:0] = low;

  // upper bytes; a saturated count holds them at all ones
  for (genvar b = 1; b < BYTES; b++) begin : upper
    logic       step;
    logic       byte_clk;
    logic [7:0] value;

    assign step = carry[b] && !restart && !(SATURATE && overflow);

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

    // all-ones flag, below the top byte
    if (b < BYTES - 1) begin : flag
      logic all_ones;

      always_ff @(posedge byte_clk)
        all_ones <= step && value == 8'hfe;

      assign carry[b+1] = carry[b] && all_ones;
    end

    assign count[8*b +: 8] = value;
  end

  assign overflow = carry[BYTES-1] && count[31:24] == '1;

endmodule
