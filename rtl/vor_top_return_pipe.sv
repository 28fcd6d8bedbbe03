// Return pipeline register beside one slice
module vor_top_return_pipe import vor_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rb_valid,
  input  logic                   rb_beat,
  input  logic [BEAT_W-1:0]      rb_data,
  input  logic                   st_credit,
  input  logic [ERROR_KINDS-1:0] st_error,
  output logic                   beat_valid,
  output logic                   beat_number,
  output logic [BEAT_W-1:0]      beat_data,
  output logic                   credit,
  output logic [ERROR_KINDS-1:0] error
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_number <= 1'b0;
      credit <= 1'b0;
      error <= '0;
    end else begin
      beat_valid <= rb_valid;
      beat_number <= rb_beat;
      credit <= st_credit;
      error <= st_error;
    end
  end

  vor_clock_gate u_data_gate (
    .clk(clk),
    .enable(rb_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    beat_data <= rb_data;

endmodule
