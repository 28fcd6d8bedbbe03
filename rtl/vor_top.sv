// Caorle-VOR repacker top: descriptor queue, reuse filter, gather arbiter,
// beat merger and APB registers around four slices. Requests to a slice and
// beats from it pass one pipeline register beside that slice, and the merger
// drives the setup port from its output register.
module vor_top import vor_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sm0_wr_valid,
  output logic                   sm0_wr_ready,
  input  logic [LANES*DWORD-1:0] sm0_wr_data,
  input  logic [LANES-1:0]       sm0_wr_mask,
  input  logic [4:0]             sm0_wr_comp,
  input  logic [SLOT_W-1:0]      sm0_wr_slot,
  output logic                   sm0_grp_valid,
  input  logic                   sm0_grp_ready,
  output logic [SLOT_W-1:0]      sm0_grp_slot,
  input  logic                   sm1_wr_valid,
  output logic                   sm1_wr_ready,
  input  logic [LANES*DWORD-1:0] sm1_wr_data,
  input  logic [LANES-1:0]       sm1_wr_mask,
  input  logic [4:0]             sm1_wr_comp,
  input  logic [SLOT_W-1:0]      sm1_wr_slot,
  output logic                   sm1_grp_valid,
  input  logic                   sm1_grp_ready,
  output logic [SLOT_W-1:0]      sm1_grp_slot,
  input  logic                   sm2_wr_valid,
  output logic                   sm2_wr_ready,
  input  logic [LANES*DWORD-1:0] sm2_wr_data,
  input  logic [LANES-1:0]       sm2_wr_mask,
  input  logic [4:0]             sm2_wr_comp,
  input  logic [SLOT_W-1:0]      sm2_wr_slot,
  output logic                   sm2_grp_valid,
  input  logic                   sm2_grp_ready,
  output logic [SLOT_W-1:0]      sm2_grp_slot,
  input  logic                   sm3_wr_valid,
  output logic                   sm3_wr_ready,
  input  logic [LANES*DWORD-1:0] sm3_wr_data,
  input  logic [LANES-1:0]       sm3_wr_mask,
  input  logic [4:0]             sm3_wr_comp,
  input  logic [SLOT_W-1:0]      sm3_wr_slot,
  output logic                   sm3_grp_valid,
  input  logic                   sm3_grp_ready,
  output logic [SLOT_W-1:0]      sm3_grp_slot,
  input  logic                   pd_valid,
  output logic                   pd_ready,
  input  logic [DESC_W-1:0]      pd_desc,
  output logic                   su_valid,
  input  logic                   su_ready,
  output logic                   su_rec,
  output logic [RECORD_W-1:0]    su_data,
  output logic [2:0]             su_pos,
  output logic [5:0]             su_src,
  output logic                   su_last,
  input  logic [SLICES*FT_W-1:0] so_in,
  output logic [SLICES*FT_W-1:0] so_out,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,
  input  logic                   scan_en,
  // the top's own chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]  scan_out
);

  localparam int ORDER_DEPTH = 16;

  // resets
  logic [SLICES-1:0] slice_rst_n;
  logic              core_rst_n;
  logic              apb_rst_n;
  logic              apb_active;

  vor_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .slice_rst_n(slice_rst_n),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_active(apb_active)
  );

  // descriptor queue
  logic              desc_valid;
  logic [DESC_W-1:0] desc;
  logic              desc_take;
  logic              desc_accepted;

  vor_top_desc_queue u_desc_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_desc(pd_desc),
    .out_valid(desc_valid),
    .out_desc(desc),
    .out_take(desc_take),
    .accepted(desc_accepted)
  );

  // reuse filter
  logic               item_space;
  logic               item_push;
  logic [SLICES-1:0]  item_credit;
  logic [SLICES-1:0]  item_read;
  logic [SLICES-1:0]  item_release;
  logic [SLOT_W-1:0]  item_slot;
  logic [GROUP_W-1:0] item_group;
  logic [2:0]         item_pos;
  logic               item_last;
  logic [5:0]         item_src;

  vor_top_reuse_filter u_reuse_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(desc_valid),
    .in_desc(desc),
    .in_take(desc_take),
    .item_space(item_space),
    .item_push(item_push),
    .item_credit(item_credit),
    .item_read(item_read),
    .item_release(item_release),
    .item_slot(item_slot),
    .item_group(item_group),
    .item_pos(item_pos),
    .item_last(item_last),
    .item_src(item_src)
  );

  // gather arbiter
  logic [SLICES-1:0]  credit_return;
  logic [SLICES-1:0]  record_freed;
  logic               order_popped;
  logic [SLICES-1:0]  request_valid;
  logic [SLICES-1:0]  request_read;
  logic [SLICES-1:0]  request_release;
  logic [SLOT_W-1:0]  request_slot;
  logic [GROUP_W-1:0] request_group;
  logic               order_valid;
  logic               order_rec;
  logic [1:0]         order_slice;
  logic [$clog2(MERGE_RECORDS)-1:0] order_index;
  logic [2:0]         order_pos;
  logic               order_last;
  logic [5:0]         order_src;

  vor_top_arbiter #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .item_push(item_push),
    .item_credit(item_credit),
    .item_read(item_read),
    .item_release(item_release),
    .item_slot(item_slot),
    .item_group(item_group),
    .item_pos(item_pos),
    .item_last(item_last),
    .item_src(item_src),
    .item_space(item_space),
    .credit_return(credit_return),
    .record_freed(record_freed),
    .order_popped(order_popped),
    .request_valid(request_valid),
    .request_read(request_read),
    .request_release(request_release),
    .request_slot(request_slot),
    .request_group(request_group),
    .order_valid(order_valid),
    .order_rec(order_rec),
    .order_slice(order_slice),
    .order_index(order_index),
    .order_pos(order_pos),
    .order_last(order_last),
    .order_src(order_src)
  );

  // slice ports
  logic [SLICES-1:0]                  rq_valid;
  logic [SLICES-1:0]                  rq_read;
  logic [SLICES-1:0][SLOT_W-1:0]      rq_slot;
  logic [SLICES-1:0]                  rq_rel;
  logic [SLICES-1:0][GROUP_W-1:0]     rq_rel_group;
  logic [SLICES-1:0]                  rb_valid;
  logic [SLICES-1:0]                  rb_beat;
  logic [SLICES-1:0][BEAT_W-1:0]      rb_data;
  logic [SLICES-1:0]                  st_credit;
  logic [SLICES-1:0][ERROR_KINDS-1:0] st_error;
  logic [SLICES-1:0][FT_W-1:0]        ft_out;

  // pipeline registers and so_out flops beside each slice
  logic [SLICES-1:0]                  beat_valid;
  logic [SLICES-1:0]                  beat_number;
  logic [SLICES-1:0][BEAT_W-1:0]      beat_data;
  logic [SLICES-1:0][ERROR_KINDS-1:0] slice_error;

  for (genvar n = 0; n < SLICES; n++) begin : side
    vor_top_request_pipe u_request_pipe (
      .clk(clk),
      .rst_n(slice_rst_n[n]),
      .scan_en(scan_en),
      .grant_valid(request_valid[n]),
      .grant_read(request_read[n]),
      .grant_release(request_release[n]),
      .grant_slot(request_slot),
      .grant_group(request_group),
      .rq_valid(rq_valid[n]),
      .rq_read(rq_read[n]),
      .rq_slot(rq_slot[n]),
      .rq_rel(rq_rel[n]),
      .rq_rel_group(rq_rel_group[n])
    );

    vor_top_return_pipe u_return_pipe (
      .clk(clk),
      .rst_n(slice_rst_n[n]),
      .scan_en(scan_en),
      .rb_valid(rb_valid[n]),
      .rb_beat(rb_beat[n]),
      .rb_data(rb_data[n]),
      .st_credit(st_credit[n]),
      .st_error(st_error[n]),
      .beat_valid(beat_valid[n]),
      .beat_number(beat_number[n]),
      .beat_data(beat_data[n]),
      .credit(credit_return[n]),
      .error(slice_error[n])
    );

    vor_top_feedthrough u_feedthrough (
      .clk(clk),
      .ft_in(ft_out[n]),
      .so_out(so_out[FT_W*n +: FT_W])
    );
  end

  vor_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .sm_wr_valid(sm0_wr_valid),
    .sm_wr_ready(sm0_wr_ready),
    .sm_wr_data(sm0_wr_data),
    .sm_wr_mask(sm0_wr_mask),
    .sm_wr_comp(sm0_wr_comp),
    .sm_wr_slot(sm0_wr_slot),
    .sm_grp_valid(sm0_grp_valid),
    .sm_grp_ready(sm0_grp_ready),
    .sm_grp_slot(sm0_grp_slot),
    .ft_in(so_in[FT_W*0 +: FT_W]),
    .ft_out(ft_out[0]),
    .rq_valid(rq_valid[0]),
    .rq_read(rq_read[0]),
    .rq_slot(rq_slot[0]),
    .rq_rel(rq_rel[0]),
    .rq_rel_group(rq_rel_group[0]),
    .rb_valid(rb_valid[0]),
    .rb_beat(rb_beat[0]),
    .rb_data(rb_data[0]),
    .st_credit(st_credit[0]),
    .st_error(st_error[0])
  );

  vor_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .sm_wr_valid(sm1_wr_valid),
    .sm_wr_ready(sm1_wr_ready),
    .sm_wr_data(sm1_wr_data),
    .sm_wr_mask(sm1_wr_mask),
    .sm_wr_comp(sm1_wr_comp),
    .sm_wr_slot(sm1_wr_slot),
    .sm_grp_valid(sm1_grp_valid),
    .sm_grp_ready(sm1_grp_ready),
    .sm_grp_slot(sm1_grp_slot),
    .ft_in(so_in[FT_W*1 +: FT_W]),
    .ft_out(ft_out[1]),
    .rq_valid(rq_valid[1]),
    .rq_read(rq_read[1]),
    .rq_slot(rq_slot[1]),
    .rq_rel(rq_rel[1]),
    .rq_rel_group(rq_rel_group[1]),
    .rb_valid(rb_valid[1]),
    .rb_beat(rb_beat[1]),
    .rb_data(rb_data[1]),
    .st_credit(st_credit[1]),
    .st_error(st_error[1])
  );

  vor_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .sm_wr_valid(sm2_wr_valid),
    .sm_wr_ready(sm2_wr_ready),
    .sm_wr_data(sm2_wr_data),
    .sm_wr_mask(sm2_wr_mask),
    .sm_wr_comp(sm2_wr_comp),
    .sm_wr_slot(sm2_wr_slot),
    .sm_grp_valid(sm2_grp_valid),
    .sm_grp_ready(sm2_grp_ready),
    .sm_grp_slot(sm2_grp_slot),
    .ft_in(so_in[FT_W*2 +: FT_W]),
    .ft_out(ft_out[2]),
    .rq_valid(rq_valid[2]),
    .rq_read(rq_read[2]),
    .rq_slot(rq_slot[2]),
    .rq_rel(rq_rel[2]),
    .rq_rel_group(rq_rel_group[2]),
    .rb_valid(rb_valid[2]),
    .rb_beat(rb_beat[2]),
    .rb_data(rb_data[2]),
    .st_credit(st_credit[2]),
    .st_error(st_error[2])
  );

  vor_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .sm_wr_valid(sm3_wr_valid),
    .sm_wr_ready(sm3_wr_ready),
    .sm_wr_data(sm3_wr_data),
    .sm_wr_mask(sm3_wr_mask),
    .sm_wr_comp(sm3_wr_comp),
    .sm_wr_slot(sm3_wr_slot),
    .sm_grp_valid(sm3_grp_valid),
    .sm_grp_ready(sm3_grp_ready),
    .sm_grp_slot(sm3_grp_slot),
    .ft_in(so_in[FT_W*3 +: FT_W]),
    .ft_out(ft_out[3]),
    .rq_valid(rq_valid[3]),
    .rq_read(rq_read[3]),
    .rq_slot(rq_slot[3]),
    .rq_rel(rq_rel[3]),
    .rq_rel_group(rq_rel_group[3]),
    .rb_valid(rb_valid[3]),
    .rb_beat(rb_beat[3]),
    .rb_data(rb_data[3]),
    .st_credit(st_credit[3]),
    .st_error(st_error[3])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // beat merger
  logic record_taken;

  vor_top_merger #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_merger (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .order_valid(order_valid),
    .order_rec(order_rec),
    .order_slice(order_slice),
    .order_index(order_index),
    .order_pos(order_pos),
    .order_last(order_last),
    .order_src(order_src),
    .su_valid(su_valid),
    .su_ready(su_ready),
    .su_rec(su_rec),
    .su_data(su_data),
    .su_pos(su_pos),
    .su_src(su_src),
    .su_last(su_last),
    .record_freed(record_freed),
    .order_popped(order_popped),
    .record_taken(record_taken)
  );

  // APB
  logic        access_request;
  logic [3:0]  access_index;
  logic        access_write;
  logic [SLICES*ERROR_KINDS-1:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  vor_top_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .access_request(access_request),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  vor_top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .descriptor_accepted(desc_accepted),
    .record_taken(record_taken),
    .slice_error(slice_error),
    .apb_active(apb_active),
    .access_request(access_request),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

  // A record granted without contention is on the setup port within 10
  // cycles of its grant (Caorle-VOR interface, section Setup beats). Without
  // contention means that nothing is outstanding and every request credit is
  // home at the grant, the setup port holds no beat then, and no write that
  // names the record's group is accepted at its slice's SM port from 8 cycles
  // before the grant until the record is due. A read waits in its slice while
  // such a write is on its way, and one accepted earlier is in the SRAM
  // before the read arrives. A core reset in the window loses the record and
  // ends the window.
  `define VOR_GROUP_WRITES \
    {{16{sm3_wr_valid && sm3_wr_ready}} & (16'(1) << sm3_wr_slot[SLOT_W-1:5]), \
     {16{sm2_wr_valid && sm2_wr_ready}} & (16'(1) << sm2_wr_slot[SLOT_W-1:5]), \
     {16{sm1_wr_valid && sm1_wr_ready}} & (16'(1) << sm1_wr_slot[SLOT_W-1:5]), \
     {16{sm0_wr_valid && sm0_wr_ready}} & (16'(1) << sm0_wr_slot[SLOT_W-1:5])}

  record_bound: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(u_arbiter.grant
      && u_arbiter.head_read != '0
      && u_arbiter.outstanding == '0
      && u_arbiter.credit[0] == '1
      && u_arbiter.credit[1] == '1
      && u_arbiter.credit[2] == '1
      && u_arbiter.credit[3] == '1
      && !su_valid, 10) |->
      (su_valid && su_rec)
      || $past(su_valid && su_rec, 1)
      || $past(su_valid && su_rec, 2)
      || $past(su_valid && su_rec, 3)
      || $past(su_valid && su_rec, 4)
      || $past(su_valid && su_rec, 5)
      || $past(su_valid && su_rec, 6)
      || $past(su_valid && su_rec, 7)
      || $past(su_valid && su_rec, 8)
      || $past(su_valid && su_rec, 9)
      || $past(core_rst_n !== 1'b1, 1)
      || $past(core_rst_n !== 1'b1, 2)
      || $past(core_rst_n !== 1'b1, 3)
      || $past(core_rst_n !== 1'b1, 4)
      || $past(core_rst_n !== 1'b1, 5)
      || $past(core_rst_n !== 1'b1, 6)
      || $past(core_rst_n !== 1'b1, 7)
      || $past(core_rst_n !== 1'b1, 8)
      || $past(core_rst_n !== 1'b1, 9)
      || |(($past(`VOR_GROUP_WRITES, 1)
           | $past(`VOR_GROUP_WRITES, 2)
           | $past(`VOR_GROUP_WRITES, 3)
           | $past(`VOR_GROUP_WRITES, 4)
           | $past(`VOR_GROUP_WRITES, 5)
           | $past(`VOR_GROUP_WRITES, 6)
           | $past(`VOR_GROUP_WRITES, 7)
           | $past(`VOR_GROUP_WRITES, 8)
           | $past(`VOR_GROUP_WRITES, 9)
           | $past(`VOR_GROUP_WRITES, 10)
           | $past(`VOR_GROUP_WRITES, 11)
           | $past(`VOR_GROUP_WRITES, 12)
           | $past(`VOR_GROUP_WRITES, 13)
           | $past(`VOR_GROUP_WRITES, 14)
           | $past(`VOR_GROUP_WRITES, 15)
           | $past(`VOR_GROUP_WRITES, 16)
           | $past(`VOR_GROUP_WRITES, 17)
           | $past(`VOR_GROUP_WRITES, 18))
           & $past({{16{u_arbiter.head_read[3]}}, {16{u_arbiter.head_read[2]}},
                    {16{u_arbiter.head_read[1]}}, {16{u_arbiter.head_read[0]}}}
                   & {4{16'(1) << u_arbiter.head_slot[SLOT_W-1:5]}}, 10)))
    else $error("vor_top: record not on the setup port within 10 cycles of its grant");

  `undef VOR_GROUP_WRITES

endmodule
