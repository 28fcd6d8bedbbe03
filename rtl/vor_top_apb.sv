// APB slave in the pclk domain. ID and every access that ends in an error are
// answered here. Every other access is handed to the core domain by a
// four-phase handshake: the request level rises with the index, write flag and
// data held stable, and falls once the acknowledge has been seen, which also
// brings back the read value.
module vor_top_apb import vor_pkg::*; (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // byte address bits and data above the widest register field are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        access_request,
  output logic [3:0]  access_index,
  output logic        access_write,
  output logic [SLICES*ERROR_KINDS-1:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID = 32'h564F_5201;

  logic       ack_seen;
  logic [3:0] index;
  logic       mapped;
  logic       read_only;
  logic       here;
  logic       start;
  logic       answer_here;
  logic       answer_core;

  vor_sync u_ack_sync (
    .clk(pclk),
    .async_in(access_ack),
    .sync_out(ack_seen)
  );

  // decode: 0x000 to 0x024 without 0x00C
  assign index = apb_addr[5:2];
  assign mapped = apb_addr[11:6] == '0 && index != 4'd3 && index <= 4'd9;
  assign read_only = index == 4'd0 || index == 4'd1;
  assign here = !mapped || index == 4'd0 || (apb_write && read_only);

  // A new access waits until the previous handshake has fully returned to zero.
  assign start = apb_sel && !apb_ready && !access_request && !ack_seen;
  assign answer_here = start && here;
  assign answer_core = access_request && ack_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      if (start && !here)
        access_request <= 1'b1;
      else if (answer_core)
        access_request <= 1'b0;
      if (answer_here || answer_core)
        apb_ready <= 1'b1;
      else if (apb_sel && apb_enable)
        apb_ready <= 1'b0;
      if (answer_here || answer_core)
        apb_slverr <= answer_here && (!mapped || (apb_write && read_only));
    end
  end

  // access held for the core domain
  logic hold_clk;

  vor_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(start && !here),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_index <= index;
    access_write <= apb_write;
    access_wdata <= apb_wdata[SLICES*ERROR_KINDS-1:0];
  end

  // read data
  logic rdata_clk;

  vor_clock_gate u_rdata_gate (
    .clk(pclk),
    .enable(answer_here || answer_core || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n)
      apb_rdata <= '0;
    else if (answer_core)
      apb_rdata <= access_rdata;
    else
      apb_rdata <= (mapped && index == 4'd0 && !apb_write) ? ID : '0;
  end

endmodule
