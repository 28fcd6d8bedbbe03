// Reuse filter. The first stage holds a triangle's descriptor as the prefetch
// queue gives it. On the way into the second stage, its references are
// compared with those of the previous triangle, which the second stage still
// holds, and the positions it keeps are marked. The second stage sends one
// setup item for each other distinct reference, in the order of first naming,
// or one empty item when the triangle reads nothing. A release rides on the
// triangle's last read of ref0's slice, or else on its last item as a request
// of its own to that slice.
module vor_top_reuse_filter import vor_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [DESC_W-1:0]  in_desc,
  output logic               in_take,
  input  logic               item_space,
  output logic               item_push,
  output logic [SLICES-1:0]  item_credit,
  output logic [SLICES-1:0]  item_read,
  output logic [SLICES-1:0]  item_release,
  output logic [SLOT_W-1:0]  item_slot,
  output logic [GROUP_W-1:0] item_group,
  output logic [2:0]         item_pos,
  output logic               item_last,
  output logic [5:0]         item_src
);

  logic move;
  logic emit;
  logic emit_last;

  // stage 1: the descriptor as it leaves the prefetch queue
  logic              first_valid;
  logic [DESC_W-1:0] first_desc;
  logic              first_clk;

  assign in_take = in_valid && (!first_valid || move);

  vor_clock_gate u_first_gate (
    .clk(clk),
    .enable(in_take),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk)
    first_desc <= in_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= in_take || (first_valid && !move);
  end

  // Compare with the previous triangle in stage 2. The prefetch queue is
  // placed far from here, so the compare starts from stage 1 and not from
  // the queue's output.
  logic               have_prev;
  logic               second_rel;
  logic [3*REF_W-1:0] second_refs;
  logic [REF_W-1:0]   first_ref [3];
  logic [REF_W-1:0]   prev_ref [3];
  logic [2:0]         keep;
  logic [5:0]         src;
  logic [2:0]         dup;
  logic [2:0]         same_slice;

  for (genvar p = 0; p < 3; p++) begin : position
    logic [2:0] match;
    logic       released;

    assign first_ref[p] = first_desc[REF_W*p +: REF_W];
    assign prev_ref[p] = second_refs[REF_W*p +: REF_W];

    for (genvar q = 0; q < 3; q++) begin : previous
      assign match[q] = have_prev && first_ref[p] == prev_ref[q];
    end

    // a reference in the group that the previous triangle released is read again
    assign released = second_rel && first_ref[p][REF_W-1:5] == prev_ref[0][REF_W-1:5];
    assign keep[p] = match != '0 && !released;
    assign src[2*p +: 2] = !keep[p] ? 2'd3 : match[0] ? 2'd0 : match[1] ? 2'd1 : 2'd2;
    assign same_slice[p] = first_ref[p][REF_W-1 -: 2] == first_ref[0][REF_W-1 -: 2];
  end

  assign dup[0] = first_ref[1] == first_ref[0];
  assign dup[1] = first_ref[2] == first_ref[0];
  assign dup[2] = first_ref[2] == first_ref[1];

  // records to read and where the release goes
  logic [2:0] fresh;
  logic [2:0] read_there;
  logic       release_flag;
  logic [2:0] attach;
  logic       alone;
  logic [8:0] pos_all;

  assign fresh[0] = !keep[0];
  assign fresh[1] = !keep[1] && !dup[0];
  assign fresh[2] = !keep[2] && !dup[1] && !dup[2];
  assign read_there = fresh & same_slice;
  assign release_flag = first_desc[DESC_W-1];

  assign attach[2] = release_flag && read_there[2];
  assign attach[1] = release_flag && read_there[1] && !read_there[2];
  assign attach[0] = release_flag && read_there[0] && !read_there[2] && !read_there[1];
  assign alone = release_flag && read_there == '0;

  // positions filled by the record first named at each position
  assign pos_all[2:0] = {dup[1], dup[0], 1'b1};
  assign pos_all[5:3] = {dup[2], 1'b1, dup[0]};
  assign pos_all[8:6] = {1'b1, dup[2], dup[1]};

  // stage 2: one item a cycle
  logic               second_valid;
  logic [2:0]         second_left;
  logic               second_empty;
  logic [8:0]         second_pos;
  logic [2:0]         second_attach;
  logic               second_alone;
  logic [1:0]         second_release_slice;
  logic [GROUP_W-1:0] second_group;
  logic [5:0]         second_src;

  assign move = first_valid && (!second_valid || (emit && emit_last));

  logic second_clk;

  vor_clock_gate u_second_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_empty <= fresh == '0;
    second_refs <= first_desc[3*REF_W-1:0];
    second_rel <= release_flag;
    second_pos <= pos_all;
    second_attach <= attach;
    second_alone <= alone;
    second_release_slice <= first_ref[0][REF_W-1 -: 2];
    second_group <= first_ref[0][5 +: GROUP_W];
    second_src <= src;
  end

  logic [2:0]       pick;
  logic [REF_W-1:0] pick_ref;
  logic [2:0]       pick_pos;
  logic             pick_release;
  logic [SLICES-1:0] release_slices;

  assign pick[0] = second_left[0];
  assign pick[1] = second_left[1] && !second_left[0];
  assign pick[2] = second_left[2] && !second_left[1] && !second_left[0];

  always_comb begin
    pick_ref = '0;
    pick_pos = '0;
    for (int p = 0; p < 3; p++) begin
      pick_ref |= {REF_W{pick[p]}} & second_refs[REF_W*p +: REF_W];
      pick_pos |= {3{pick[p]}} & second_pos[3*p +: 3];
    end
  end

  assign emit = second_valid && item_space;
  assign emit_last = second_empty || (second_left & ~pick) == '0;
  assign pick_release = (pick & second_attach) != '0 || (second_alone && emit_last);
  assign release_slices = SLICES'(1) << second_release_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_prev <= 1'b0;
      second_valid <= 1'b0;
      second_left <= '0;
    end else begin
      have_prev <= have_prev || move;
      second_valid <= move || (second_valid && !(emit && emit_last));
      if (move)
        second_left <= fresh;
      else if (emit)
        second_left <= second_left & ~pick;
    end
  end

  // item
  assign item_push = emit;
  assign item_read = second_empty ? '0 : SLICES'(1) << pick_ref[REF_W-1 -: 2];
  assign item_release = pick_release ? release_slices : '0;
  assign item_credit = item_read | item_release;
  assign item_slot = pick_ref[SLOT_W-1:0];
  assign item_group = second_group;
  assign item_pos = second_empty ? 3'd0 : pick_pos;
  assign item_last = emit_last;
  assign item_src = second_src;

endmodule
