// Gather arbiter. Setup items wait in a short FIFO behind an issue register,
// and the item there is granted when every slice that it sends a request to
// holds a request credit and the slice of its record has a free record in the
// merger. Credits and free records are thermometer counts beside the grant
// that change in the grant's own cycle, so each grant feeds the next decision.
// The grant register drives the request pipelines and the merger's order
// queue, and names the merger record that the grant takes.
module vor_top_arbiter import vor_pkg::*; #(
  parameter int ORDER_DEPTH = 16,
  localparam int INDEX_W = $clog2(MERGE_RECORDS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               item_push,
  input  logic [SLICES-1:0]  item_credit,
  input  logic [SLICES-1:0]  item_read,
  input  logic [SLICES-1:0]  item_release,
  input  logic [SLOT_W-1:0]  item_slot,
  input  logic [GROUP_W-1:0] item_group,
  input  logic [2:0]         item_pos,
  input  logic               item_last,
  input  logic [5:0]         item_src,
  output logic               item_space,
  input  logic [SLICES-1:0]  credit_return,
  input  logic [SLICES-1:0]  record_freed,
  input  logic               order_popped,
  output logic [SLICES-1:0]  request_valid,
  output logic [SLICES-1:0]  request_read,
  output logic [SLICES-1:0]  request_release,
  output logic [SLOT_W-1:0]  request_slot,
  output logic [GROUP_W-1:0] request_group,
  output logic               order_valid,
  output logic               order_rec,
  output logic [1:0]         order_slice,
  output logic [INDEX_W-1:0] order_index,
  output logic [2:0]         order_pos,
  output logic               order_last,
  output logic [5:0]         order_src
);

  localparam int ITEMS = 4;
  localparam int ITEM_W = 3 * SLICES + SLOT_W + GROUP_W + 3 + 1 + 6;
  localparam int OUTSTANDING_W = $clog2(ORDER_DEPTH + 1);

  logic grant;

  // item FIFO and the issue register behind it
  logic [ITEM_W-1:0]  item_head;
  logic [2:0]         item_count;
  logic               issue_load;
  logic               issue_valid;
  logic [SLICES-1:0]  head_credit;
  logic [SLICES-1:0]  head_read;
  logic [SLICES-1:0]  head_release;
  logic [SLOT_W-1:0]  head_slot;
  logic [GROUP_W-1:0] head_group;
  logic [2:0]         head_pos;
  logic               head_last;
  logic [5:0]         head_src;
  logic               issue_clk;

  vor_top_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(ITEMS)
  ) u_items (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(item_push),
    .push_data({item_credit, item_read, item_release, item_slot, item_group, item_pos, item_last, item_src}),
    .pop(issue_load),
    .head(item_head),
    .count(item_count)
  );

  assign issue_load = item_count != '0 && (!issue_valid || grant);

  vor_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk)
    {head_credit, head_read, head_release, head_slot, head_group, head_pos, head_last, head_src} <= item_head;

  // credits and free records
  logic [REQUEST_QUEUE-1:0] credit [SLICES];
  logic [MERGE_RECORDS-1:0] free [SLICES];
  logic [INDEX_W-1:0]       alloc [SLICES];
  logic [SLICES-1:0]        has_credit;
  logic [SLICES-1:0]        has_free;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic credit_take;
    logic free_take;

    assign has_credit[s] = credit[s][0];
    assign has_free[s] = free[s][0];
    assign credit_take = grant && head_credit[s];
    assign free_take = grant && head_read[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '1;
        free[s] <= '1;
        alloc[s] <= '0;
      end else begin
        if (free_take)
          alloc[s] <= (alloc[s] == INDEX_W'(MERGE_RECORDS - 1)) ? '0 : alloc[s] + 1'b1;
        if (credit_take && !credit_return[s])
          credit[s] <= credit[s] >> 1;
        else if (credit_return[s] && !credit_take)
          credit[s] <= {credit[s][REQUEST_QUEUE-2:0], 1'b1};
        if (free_take && !record_freed[s])
          free[s] <= free[s] >> 1;
        else if (record_freed[s] && !free_take)
          free[s] <= {free[s][MERGE_RECORDS-2:0], 1'b1};
      end
    end
  end

  // grant loop
  logic order_space;

  assign grant = issue_valid && order_space && (head_credit & ~has_credit) == '0 && (head_read & ~has_free) == '0;

  // Items between the grant and the setup register. The merger reports a pop
  // a cycle late, and the space flag is taken from the count, not from its
  // next value, to keep the adder out of the grant loop. The flag therefore
  // leaves room for one grant that it has not seen.
  logic [OUTSTANDING_W-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      outstanding <= '0;
      order_space <= 1'b0;
      item_space <= 1'b0;
    end else begin
      issue_valid <= issue_load || (issue_valid && !grant);
      outstanding <= outstanding + OUTSTANDING_W'(grant) - OUTSTANDING_W'(order_popped);
      order_space <= outstanding <= OUTSTANDING_W'(ORDER_DEPTH - 2);
      item_space <= item_count + 3'(item_push) < 3'(ITEMS) || issue_load;
    end
  end

  // grant register, with the merger record that the grant takes
  logic               grant_clk;
  logic [INDEX_W-1:0] head_index;

  always_comb begin
    head_index = '0;
    for (int s = 0; s < SLICES; s++)
      head_index |= {INDEX_W{head_read[s]}} & alloc[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_read <= '0;
      request_release <= '0;
      order_valid <= 1'b0;
    end else begin
      request_valid <= {SLICES{grant}} & head_credit;
      request_read <= {SLICES{grant}} & head_read;
      request_release <= {SLICES{grant}} & head_release;
      order_valid <= grant;
    end
  end

  vor_clock_gate u_grant_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    request_slot <= head_slot;
    request_group <= head_group;
    order_rec <= head_read != '0;
    order_slice <= {head_read[3] || head_read[2], head_read[3] || head_read[1]};
    order_index <= head_index;
    order_pos <= head_pos;
    order_last <= head_last;
    order_src <= head_src;
  end

endmodule
