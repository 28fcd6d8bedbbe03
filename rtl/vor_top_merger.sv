// Beat merger. Each slice's beats are written straight from its return
// pipeline into that slice's records, which it fills in request order. A queue
// in grant order names the record of each setup beat (the arbiter picks it at
// the grant), or none. A slice sends the two beats of a read in consecutive
// cycles, so once the head's beat 0 is stored, its beat 1 is stored or
// arriving, and both go together into the setup output register.
module vor_top_merger import vor_pkg::*; #(
  parameter int ORDER_DEPTH = 16,
  localparam int INDEX_W = $clog2(MERGE_RECORDS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLICES-1:0]              beat_valid,
  input  logic [SLICES-1:0]              beat_number,
  input  logic [SLICES-1:0][BEAT_W-1:0]  beat_data,
  input  logic                           order_valid,
  input  logic                           order_rec,
  input  logic [1:0]                     order_slice,
  input  logic [INDEX_W-1:0]             order_index,
  input  logic [2:0]                     order_pos,
  input  logic                           order_last,
  input  logic [5:0]                     order_src,
  output logic                           su_valid,
  input  logic                           su_ready,
  output logic                           su_rec,
  output logic [RECORD_W-1:0]            su_data,
  output logic [2:0]                     su_pos,
  output logic [5:0]                     su_src,
  output logic                           su_last,
  output logic [SLICES-1:0]              record_freed,
  output logic                           order_popped,
  output logic                           record_taken
);

  localparam int RECORDS = SLICES * MERGE_RECORDS;
  localparam int ENTRY_W = 1 + 2 + INDEX_W + 3 + 1 + 6;
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);

  // Wide registers are split over several clock gates, so that each gate is
  // placed beside its own flops and the tree reaches it only a little ahead
  // of them. The setup register gets the smaller groups, because its enable
  // comes from su_ready late in the cycle.
  localparam int STORE_GROUP_W = 128;
  localparam int SETUP_GROUP_W = 64;

  // record store
  logic [MERGE_RECORDS-1:0]       fill_record [SLICES];
  logic [RECORDS-1:0]             have_low;
  logic [RECORDS-1:0]             have_high;
  logic [RECORDS-1:0]             write_high;
  logic [RECORDS-1:0]             head_record;
  logic [RECORDS-1:0][BEAT_W-1:0] low_half;
  logic [RECORDS-1:0][BEAT_W-1:0] high_half;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    for (genvar i = 0; i < MERGE_RECORDS; i++) begin : record
      localparam int R = s * MERGE_RECORDS + i;

      logic write_low;
      logic granted;

      assign write_low = beat_valid[s] && !beat_number[s] && fill_record[s][i];
      assign write_high[R] = beat_valid[s] && beat_number[s] && fill_record[s][i];
      assign granted = order_valid && order_rec && order_slice == 2'(s) && order_index == INDEX_W'(i);

      for (genvar g = 0; g < BEAT_W / STORE_GROUP_W; g++) begin : group
        logic                     low_clk;
        logic                     high_clk;
        logic [STORE_GROUP_W-1:0] low_part;
        logic [STORE_GROUP_W-1:0] high_part;

        vor_clock_gate u_low_gate (
          .clk(clk),
          .enable(write_low),
          .test_enable(scan_en),
          .gated_clk(low_clk)
        );

        vor_clock_gate u_high_gate (
          .clk(clk),
          .enable(write_high[R]),
          .test_enable(scan_en),
          .gated_clk(high_clk)
        );

        always_ff @(posedge low_clk)
          low_part <= beat_data[s][STORE_GROUP_W*g +: STORE_GROUP_W];

        always_ff @(posedge high_clk)
          high_part <= beat_data[s][STORE_GROUP_W*g +: STORE_GROUP_W];

        assign low_half[R][STORE_GROUP_W*g +: STORE_GROUP_W] = low_part;
        assign high_half[R][STORE_GROUP_W*g +: STORE_GROUP_W] = high_part;
      end

      // The flags clear when the arbiter grants the record again, long after
      // it left and well before its next beat, so that su_ready stays out of
      // them.
      always_ff @(posedge clk) begin
        if (!rst_n || granted) begin
          have_low[R] <= 1'b0;
          have_high[R] <= 1'b0;
        end else begin
          have_low[R] <= have_low[R] || write_low;
          have_high[R] <= have_high[R] || write_high[R];
        end
      end
    end

    // the record to fill, one-hot
    always_ff @(posedge clk) begin
      if (!rst_n)
        fill_record[s] <= MERGE_RECORDS'(1);
      else if (beat_valid[s] && beat_number[s])
        fill_record[s] <= {fill_record[s][MERGE_RECORDS-2:0], fill_record[s][MERGE_RECORDS-1]};
    end

    beat_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      beat_valid[s] |-> beat_number[s] == ((fill_record[s] & have_low[s*MERGE_RECORDS +: MERGE_RECORDS]) != '0))
      else $error("vor_top_merger: beat out of order from slice %0d", s);

    beat_pair: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      beat_valid[s] && !beat_number[s] |=> beat_valid[s] && beat_number[s])
      else $error("vor_top_merger: beat 1 from slice %0d did not follow its beat 0", s);
  end

  // order queue
  logic [ENTRY_W-1:0]       order_head;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic                     next_load;

  vor_top_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(ORDER_DEPTH)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(order_valid),
    .push_data({order_rec, order_slice, order_index, order_pos, order_last, order_src}),
    .pop(next_load),
    .head(order_head),
    .count(order_count)
  );

  // head of the order, and the entry behind it
  logic               next_valid;
  logic               next_rec;
  logic [RECORDS-1:0] next_record;
  logic [SLICES-1:0]  next_slice;
  logic [2:0]         next_pos;
  logic               next_last;
  logic [5:0]         next_src;
  logic               head_valid;
  logic               head_rec;
  logic [SLICES-1:0]  head_slice;
  logic [2:0]         head_pos;
  logic               head_last;
  logic [5:0]         head_src;
  logic               head_ready;

  assign head_ready = head_valid && (!head_rec || (head_record & have_low) != '0);

  // Every step that su_ready decides is formed for both of its values from
  // flops, and su_ready then picks one, because it arrives late from the port.
  // The two forms are kept as nets, so that synthesis leaves su_ready at the
  // last gate instead of merging them back.
  (* keep *) logic take_if_ready;
  (* keep *) logic take_if_stalled;
  (* keep *) logic head_load_if_ready;
  (* keep *) logic head_load_if_stalled;
  (* keep *) logic next_load_if_ready;
  (* keep *) logic next_load_if_stalled;
  logic            take;
  logic            head_load;

  assign take_if_ready = head_ready;
  assign take_if_stalled = head_ready && !su_valid;
  assign head_load_if_ready = next_valid && (!head_valid || take_if_ready);
  assign head_load_if_stalled = next_valid && (!head_valid || take_if_stalled);
  assign next_load_if_ready = order_count != '0 && (!next_valid || head_load_if_ready);
  assign next_load_if_stalled = order_count != '0 && (!next_valid || head_load_if_stalled);

  assign take = su_ready ? take_if_ready : take_if_stalled;
  assign head_load = su_ready ? head_load_if_ready : head_load_if_stalled;
  assign next_load = su_ready ? next_load_if_ready : next_load_if_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      next_valid <= next_load || (next_valid && !head_load);
      head_valid <= head_load || (head_valid && !take);
    end
  end

  // next entry, decoded, so that the head and its selects load from flops
  logic               entry_rec;
  logic [1:0]         entry_slice;
  logic [INDEX_W-1:0] entry_index;
  logic [2:0]         entry_pos;
  logic               entry_last;
  logic [5:0]         entry_src;
  logic               next_clk;

  assign {entry_rec, entry_slice, entry_index, entry_pos, entry_last, entry_src} = order_head;

  vor_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_rec <= entry_rec;
    next_record <= entry_rec ? RECORDS'(1) << (int'(entry_slice) * MERGE_RECORDS + int'(entry_index)) : '0;
    next_slice <= entry_rec ? SLICES'(1) << entry_slice : '0;
    next_pos <= entry_pos;
    next_last <= entry_last;
    next_src <= entry_src;
  end

  logic head_clk;

  vor_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_rec <= next_rec;
    head_record <= next_record;
    head_slice <= next_slice;
    head_pos <= next_pos;
    head_last <= next_last;
    head_src <= next_src;
  end

  // Where beat 1 of the head comes from is registered, so the 512-bit
  // select fans out straight from flops: the store once beat 1 is in it,
  // else the return pipeline.
  logic [RECORDS-1:0] high_present;
  logic [RECORDS-1:0] stay_stored;
  logic [RECORDS-1:0] load_stored;
  logic [SLICES-1:0]  stay_live;
  logic [SLICES-1:0]  load_live;
  logic [RECORDS-1:0] high_stored;
  logic [SLICES-1:0]  high_live;

  assign high_present = have_high | write_high;
  assign stay_stored = head_record & high_present;
  assign load_stored = next_record & high_present;

  for (genvar s = 0; s < SLICES; s++) begin : live
    assign stay_live[s] = head_slice[s] && stay_stored[s*MERGE_RECORDS +: MERGE_RECORDS] == '0;
    assign load_live[s] = next_slice[s] && load_stored[s*MERGE_RECORDS +: MERGE_RECORDS] == '0;
  end

  always_ff @(posedge clk) begin
    high_stored <= head_load ? load_stored : stay_stored;
    high_live <= head_load ? load_live : stay_live;
  end

  // record select
  logic [BEAT_W-1:0] low_select;
  logic [BEAT_W-1:0] high_select;

  always_comb begin
    low_select = '0;
    high_select = '0;
    for (int r = 0; r < RECORDS; r++) begin
      low_select |= {BEAT_W{head_record[r]}} & low_half[r];
      high_select |= {BEAT_W{high_stored[r]}} & high_half[r];
    end
    for (int s = 0; s < SLICES; s++)
      high_select |= {BEAT_W{high_live[s]}} & beat_data[s];
  end

  // setup output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      su_valid <= 1'b0;
      record_freed <= '0;
      order_popped <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      su_valid <= take || (su_valid && !su_ready);
      record_freed <= {SLICES{take}} & head_slice;
      order_popped <= take;
      record_taken <= su_valid && su_ready && su_rec;
    end
  end

  logic side_clk;

  vor_clock_gate u_side_gate (
    .clk(clk),
    .enable(take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (!rst_n) begin
      su_rec <= 1'b0;
      su_pos <= '0;
      su_last <= 1'b0;
      su_src <= '0;
    end else begin
      su_rec <= head_rec;
      su_pos <= head_pos;
      su_last <= head_last;
      su_src <= head_src;
    end
  end

  logic                data_load;
  logic [RECORD_W-1:0] setup_next;

  assign data_load = take && head_rec;
  assign setup_next = {high_select, low_select};

  for (genvar g = 0; g < RECORD_W / SETUP_GROUP_W; g++) begin : setup_group
    logic                     data_clk;
    logic [SETUP_GROUP_W-1:0] data_part;

    vor_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_load),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk)
      data_part <= setup_next[SETUP_GROUP_W*g +: SETUP_GROUP_W];

    assign su_data[SETUP_GROUP_W*g +: SETUP_GROUP_W] = data_part;
  end

endmodule
