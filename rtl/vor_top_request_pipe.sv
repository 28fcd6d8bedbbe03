// Request pipeline register beside one slice
module vor_top_request_pipe import vor_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               grant_valid,
  input  logic               grant_read,
  input  logic               grant_release,
  input  logic [SLOT_W-1:0]  grant_slot,
  input  logic [GROUP_W-1:0] grant_group,
  output logic               rq_valid,
  output logic               rq_read,
  output logic [SLOT_W-1:0]  rq_slot,
  output logic               rq_rel,
  output logic [GROUP_W-1:0] rq_rel_group
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_read <= 1'b0;
      rq_rel <= 1'b0;
    end else begin
      rq_valid <= grant_valid;
      rq_read <= grant_read;
      rq_rel <= grant_release;
    end
  end

  vor_clock_gate u_data_gate (
    .clk(clk),
    .enable(grant_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rq_slot <= grant_slot;
    rq_rel_group <= grant_group;
  end

endmodule
