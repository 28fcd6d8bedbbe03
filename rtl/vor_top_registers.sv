// Core-domain APB registers. An access arrives as a request level from the
// APB domain with its index, write flag and data held stable. It takes effect
// in one cycle, the read value is captured a cycle later, after that cycle's
// events, and the acknowledge rises with it and falls after the request does.
// Requests are ignored while the APB domain is in reset.
module vor_top_registers import vor_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               descriptor_accepted,
  input  logic                               record_taken,
  input  logic [SLICES-1:0][ERROR_KINDS-1:0] slice_error,
  input  logic                               apb_active,
  input  logic                               access_request,
  input  logic [3:0]                         access_index,
  input  logic                               access_write,
  input  logic [SLICES*ERROR_KINDS-1:0]      access_wdata,
  output logic                               access_ack,
  output logic [31:0]                        access_rdata
);

  localparam logic [31:0] CONFIG = {20'd0, 4'(MERGE_RECORDS), 4'(NUM_SETS), 4'(SLICES)};
  localparam int STATUS_W = SLICES * ERROR_KINDS;

  // handshake
  logic request_seen;
  logic access;
  logic capture;
  logic write_now;

  vor_sync u_request_sync (
    .clk(clk),
    .async_in(access_request),
    .sync_out(request_seen)
  );

  assign access = request_seen && apb_active && !access_ack && !capture;
  assign write_now = access && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      capture <= access;
      access_ack <= capture || (access_ack && request_seen);
    end
  end

  // error status, sticky, write one to clear
  logic [STATUS_W-1:0] err_status;
  logic [STATUS_W-1:0] status_set;
  logic [STATUS_W-1:0] status_clear;
  logic                status_clk;

  assign status_set = slice_error;
  assign status_clear = (write_now && access_index == 4'd2) ? access_wdata : '0;

  vor_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_set != '0 || status_clear != '0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n)
      err_status <= '0;
    else
      err_status <= (err_status & ~status_clear) | status_set;
  end

  // error counts: this cycle's events of each kind over all slices
  logic [2:0]  error_sum [ERROR_KINDS];
  logic [31:0] err_count [ERROR_KINDS];

  for (genvar k = 0; k < ERROR_KINDS; k++) begin : kind
    always_ff @(posedge clk) begin
      if (!rst_n)
        error_sum[k] <= '0;
      else
        error_sum[k] <= 3'(slice_error[0][k]) + 3'(slice_error[1][k]) + 3'(slice_error[2][k]) + 3'(slice_error[3][k]);
    end

    vor_top_counter #(
      .ADD_W(3),
      .SATURATE(1'b1)
    ) u_count (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(write_now && access_index == 4'(4 + k)),
      .add(error_sum[k]),
      .count(err_count[k])
    );
  end

  // triangle and record counts
  logic [31:0] tri_count;
  logic [31:0] rec_count;

  vor_top_counter u_tri_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(write_now && access_index == 4'd8),
    .add(descriptor_accepted),
    .count(tri_count)
  );

  vor_top_counter u_rec_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(write_now && access_index == 4'd9),
    .add(record_taken),
    .count(rec_count)
  );

  // read value, held while the acknowledge is high
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_index)
      4'd1: read_value = CONFIG;
      4'd2: read_value = 32'(err_status);
      4'd4: read_value = err_count[0];
      4'd5: read_value = err_count[1];
      4'd6: read_value = err_count[2];
      4'd7: read_value = err_count[3];
      4'd8: read_value = tri_count;
      4'd9: read_value = rec_count;
      default: read_value = '0;
    endcase
  end

  vor_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk)
    access_rdata <= read_value;

endmodule
