// Unrotate stage and the rb register in the south band.
// Bank (j + k) mod 16 holds component j of the beat, so one rotation by k
// puts the captured words in component order.
module vor_slice_read_path
  import vor_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // the beat that the banks capture at the next edge
  input  logic                        capture_valid,
  input  logic                        capture_beat,
  input  logic [3:0]                  capture_rotate,

  // the banks' capture registers
  input  logic [BANKS-1:0][DWORD-1:0] capture_data,

  output logic                        rb_valid,
  output logic                        rb_beat,
  output logic [BEAT_W-1:0]           rb_data
);

  logic                        held_valid;
  logic                        held_beat;
  logic [BANKS-1:0]            held_rotate;
  logic [BANKS-1:0][DWORD-1:0] beat_word;
  logic                        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_beat <= 1'b0;
    end else begin
      held_valid <= capture_valid;
      held_beat <= capture_beat;
    end
  end

  // the rotation is kept one-hot for a flat select
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      held_rotate[b] <= capture_rotate == 4'(b);
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_component
    always_comb begin
      beat_word[j] = '0;
      for (int k = 0; k < BANKS; k++)
        beat_word[j] = beat_word[j] | (capture_data[(j + k) % BANKS] & {DWORD{held_rotate[k]}});
    end
  end

  // rb register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_beat <= 1'b0;
    end else begin
      rb_valid <= held_valid;
      rb_beat <= held_valid & held_beat;
    end
  end

  vor_clock_gate u_data_gate (
    .clk(clk),
    .enable(held_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    rb_data <= beat_word;

endmodule
