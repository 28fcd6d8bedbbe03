// Reset synchronizers. The core reset is pipelined with equal depth to the
// slices and to the top's own logic, so the whole core leaves reset on one edge.
// The APB reset is also synchronized into the core clock, where it holds off
// APB accesses while the APB side may not yet have been reset.
module vor_top_reset import vor_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_rst_n,
  output logic              apb_rst_n,
  output logic              apb_active
);

  logic core_sync_n;
  logic core_stage_n;

  // core: two synchronizer stages, then two pipeline stages
  vor_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    slice_rst_n <= {SLICES{core_stage_n}};
    core_rst_n <= core_stage_n;
  end

  // APB
  vor_sync u_apb_sync (
    .clk(pclk),
    .async_in(presetn),
    .sync_out(apb_rst_n)
  );

  vor_sync u_apb_core_sync (
    .clk(clk),
    .async_in(presetn),
    .sync_out(apb_active)
  );

endmodule
