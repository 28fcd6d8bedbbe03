// Slice of the repacker: slot storage for one SM.
// Writes enter at the north edge, are rotated in two stages and wait in the
// write queue for their set. Requests enter at the south edge, and each
// record read leaves as two unrotated beats on rb_*. The allocator keeps the
// hold and count of every group and offers free groups on sm_grp_*.
module vor_slice
  import vor_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]  scan_out,

  input  logic                     sm_wr_valid,
  output logic                     sm_wr_ready,
  input  logic [LANES*DWORD-1:0]   sm_wr_data,
  input  logic [LANES-1:0]         sm_wr_mask,
  input  logic [4:0]               sm_wr_comp,
  input  logic [SLOT_W-1:0]        sm_wr_slot,

  output logic                     sm_grp_valid,
  input  logic                     sm_grp_ready,
  output logic [SLOT_W-1:0]        sm_grp_slot,

  input  logic [FT_W-1:0]          ft_in,
  output logic [FT_W-1:0]          ft_out,

  input  logic                     rq_valid,
  input  logic                     rq_read,
  input  logic [SLOT_W-1:0]        rq_slot,
  input  logic                     rq_rel,
  input  logic [GROUP_W-1:0]       rq_rel_group,

  output logic                     rb_valid,
  output logic                     rb_beat,
  output logic [BEAT_W-1:0]        rb_data,

  output logic                     st_credit,
  output logic [ERROR_KINDS-1:0]   st_error
);

  localparam int WRITE_QUEUE = 3;
  localparam int WRITE_CAPACITY = WRITE_QUEUE + 3;
  localparam int QUEUE_COUNT_W = $clog2(WRITE_QUEUE + 1);

  // write path
  logic [GROUPS-1:0]               hold;
  logic                            stage1_valid;
  logic [BANKS-1:0]                stage1_enable;
  logic [4:0]                      stage1_comp;
  logic [3:0]                      stage1_rotate;
  logic [GROUP_W-1:0]              stage1_group;
  logic [BANKS-1:0][2*DWORD-1:0]   stage1_data;
  logic                            stage2_valid;
  logic                            stage2_hold;
  logic [BANKS-1:0]                stage2_enable;
  logic [4:0]                      stage2_comp;
  logic [GROUP_W-1:0]              stage2_group;
  logic [BANKS-1:0][2*DWORD-1:0]   stage2_data;
  logic [QUEUE_COUNT_W-1:0]        queue_count;
  logic                            queue_full;
  logic                            queue_valid;
  logic [BANKS-1:0]                queue_enable;
  logic [4:0]                      queue_comp;
  logic [GROUP_W-1:0]              queue_group;
  logic                            queue_waited;
  logic [BANKS-1:0][2*DWORD-1:0]   queue_data;
  logic                            error_unheld;
  logic                            error_misaligned;
  logic [GROUP_W-1:0]              drop_group;

  // read path
  logic                            head_valid;
  logic                            head_read;
  logic [SLOT_W-1:0]               head_slot;
  logic                            request_pop;
  logic                            write_go;
  logic [NUM_SETS-1:0]             read_on;
  logic [NUM_SETS-1:0]             write_on;
  logic [NUM_SETS-1:0]             read_candidate;
  logic [NUM_SETS-1:0]             write_candidate;
  logic [2**GROUP_W-1:0]           head_group;
  logic [BANKS-1:0][7:0]           read_address;
  logic [7:0]                      write_address;
  logic                            finish_valid;
  logic [GROUP_W-1:0]              finish_group;
  logic                            capture_valid;
  logic                            capture_beat;
  logic [2*NUM_SETS-1:0]           capture_select;
  logic [3:0]                      capture_rotate;
  logic [BANKS-1:0][DWORD-1:0]     capture_data;
  logic                            error_read_free;
  logic                            error_release_unheld;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  vor_slice_write_path #(
    .CAPACITY(WRITE_CAPACITY),
    .COUNT_W(QUEUE_COUNT_W)
  ) u_write_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sm_wr_valid(sm_wr_valid),
    .sm_wr_ready(sm_wr_ready),
    .sm_wr_data(sm_wr_data),
    .sm_wr_mask(sm_wr_mask),
    .sm_wr_comp(sm_wr_comp),
    .sm_wr_slot(sm_wr_slot),
    .hold(hold),
    .stage2_valid(stage2_valid),
    .stage2_hold(stage2_hold),
    .queue_count(queue_count),
    .stage1_valid(stage1_valid),
    .stage1_enable(stage1_enable),
    .stage1_comp(stage1_comp),
    .stage1_rotate(stage1_rotate),
    .stage1_group(stage1_group),
    .stage1_data(stage1_data),
    .error_unheld(error_unheld),
    .error_misaligned(error_misaligned),
    .drop_group(drop_group)
  );

  vor_slice_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stage1_valid(stage1_valid),
    .stage1_enable(stage1_enable),
    .stage1_comp(stage1_comp),
    .stage1_rotate(stage1_rotate),
    .stage1_group(stage1_group),
    .stage1_data(stage1_data),
    .queue_full(queue_full),
    .stage2_valid(stage2_valid),
    .stage2_hold(stage2_hold),
    .stage2_enable(stage2_enable),
    .stage2_comp(stage2_comp),
    .stage2_group(stage2_group),
    .stage2_data(stage2_data)
  );

  vor_slice_write_queue #(
    .DEPTH(WRITE_QUEUE),
    .COUNT_W(QUEUE_COUNT_W)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stage2_valid(stage2_valid),
    .stage2_enable(stage2_enable),
    .stage2_comp(stage2_comp),
    .stage2_group(stage2_group),
    .stage2_data(stage2_data),
    .pop(write_go),
    .count(queue_count),
    .full(queue_full),
    .head_valid(queue_valid),
    .head_enable(queue_enable),
    .head_comp(queue_comp),
    .head_group(queue_group),
    .head_waited(queue_waited),
    .head_data(queue_data)
  );

  vor_slice_request_queue u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_read(rq_read),
    .rq_slot(rq_slot),
    .pop(request_pop),
    .head_valid(head_valid),
    .head_read(head_read),
    .head_slot(head_slot),
    .head_group(head_group),
    .st_credit(st_credit)
  );

  vor_slice_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .rq_valid(rq_valid),
    .rq_read(rq_read),
    .rq_group(rq_slot[SLOT_W-1:5]),
    .rq_rel(rq_rel),
    .rq_rel_group(rq_rel_group),
    .finish_valid(finish_valid),
    .finish_group(finish_group),
    .sm_grp_valid(sm_grp_valid),
    .sm_grp_ready(sm_grp_ready),
    .sm_grp_slot(sm_grp_slot),
    .hold(hold),
    .error_read_free(error_read_free),
    .error_release_unheld(error_release_unheld)
  );

  vor_slice_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .sm_wr_valid(sm_wr_valid),
    .sm_wr_ready(sm_wr_ready),
    .sm_wr_group(sm_wr_slot[SLOT_W-1:5]),
    .drop_valid(error_unheld | error_misaligned),
    .drop_group(drop_group),
    .head_valid(head_valid),
    .head_read(head_read),
    .head_slot(head_slot),
    .head_group(head_group),
    .request_pop(request_pop),
    .queue_valid(queue_valid),
    .queue_comp(queue_comp),
    .queue_group(queue_group),
    .queue_waited(queue_waited),
    .write_go(write_go),
    .read_on(read_on),
    .write_on(write_on),
    .read_candidate(read_candidate),
    .write_candidate(write_candidate),
    .read_address(read_address),
    .write_address(write_address),
    .finish_valid(finish_valid),
    .finish_group(finish_group),
    .capture_valid(capture_valid),
    .capture_beat(capture_beat),
    .capture_select(capture_select),
    .capture_rotate(capture_rotate)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vor_slice_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_on(read_on),
      .write_on(write_on),
      .read_candidate(read_candidate),
      .write_candidate(write_candidate),
      .write_bank(queue_enable[b]),
      .read_address(read_address[b]),
      .write_address(write_address),
      .write_data(queue_data[b]),
      .capture_valid(capture_valid),
      .capture_select(capture_select),
      .capture_data(capture_data[b])
    );
  end

  vor_slice_read_path u_read_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture_valid(capture_valid),
    .capture_beat(capture_beat),
    .capture_rotate(capture_rotate),
    .capture_data(capture_data),
    .rb_valid(rb_valid),
    .rb_beat(rb_beat),
    .rb_data(rb_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_error <= '0;
    end else begin
      st_error[ERR_WRITE_UNHELD] <= error_unheld;
      st_error[ERR_WRITE_MISALIGNED] <= error_misaligned;
      st_error[ERR_READ_FREE] <= error_read_free;
      st_error[ERR_RELEASE_UNHELD] <= error_release_unheld;
    end
  end

  // feedthrough
  always_ff @(posedge clk)
    ft_out <= ft_in;

endmodule
