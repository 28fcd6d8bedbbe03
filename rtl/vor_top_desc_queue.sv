// Primitive descriptor queue. Entry n is stored in the even or the odd SRAM by
// n[0], so each cycle one macro can be read while the other is written.
// Accepted descriptors wait in a two-entry write buffer, which also holds a
// write that falls on the macro being read. Reads run ahead into a prefetch
// FIFO of flops that feeds the reuse filter.
module vor_top_desc_queue import vor_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pd_valid,
  output logic              pd_ready,
  input  logic [DESC_W-1:0] pd_desc,
  output logic              out_valid,
  output logic [DESC_W-1:0] out_desc,
  input  logic              out_take,
  output logic              accepted
);

  localparam int ENTRIES = 512;
  localparam int PREFETCH = 4;
  localparam int PTR_W = $clog2(ENTRIES);
  localparam int COUNT_W = PTR_W + 1;

  logic accept;
  logic write_go;
  logic read_go;

  assign accept = pd_valid && pd_ready;

  // write buffer
  logic [DESC_W-1:0] buffer_head;
  logic [1:0]        buffer_count;

  vor_top_fifo #(
    .WIDTH(DESC_W),
    .DEPTH(2)
  ) u_write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(accept),
    .push_data(pd_desc),
    .pop(write_go),
    .head(buffer_head),
    .count(buffer_count)
  );

  // entry numbers, and the count of entries in the SRAMs not yet read
  logic [PTR_W-1:0]   commit_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic               readable;

  // access choice: a read goes first, and a write on the same macro waits
  logic       in_flight;
  logic       flight_odd;
  logic [2:0] prefetch_count;
  logic       prefetch_room;

  assign prefetch_room = {1'b0, prefetch_count} + 4'(in_flight) < 4'(PREFETCH);
  assign read_go = readable && prefetch_room;
  assign write_go = buffer_count != '0 && !(read_go && read_ptr[0] == commit_ptr[0]);

  // SRAMs
  logic [1:0]        read_here;
  logic [1:0]        write_here;
  logic [DESC_W-1:0] even_rdata;
  logic [DESC_W-1:0] odd_rdata;

  for (genvar m = 0; m < 2; m++) begin : macro_select
    assign read_here[m] = read_go && read_ptr[0] == 1'(m);
    assign write_here[m] = write_go && commit_ptr[0] == 1'(m);
  end

  vor_sram_256x34 u_sram_even (
    .clk(clk),
    .enable(read_here[0] || write_here[0]),
    .write(write_here[0]),
    .addr(write_here[0] ? commit_ptr[8:1] : read_ptr[8:1]),
    .wdata(buffer_head),
    .rdata(even_rdata)
  );

  vor_sram_256x34 u_sram_odd (
    .clk(clk),
    .enable(read_here[1] || write_here[1]),
    .write(write_here[1]),
    .addr(write_here[1] ? commit_ptr[8:1] : read_ptr[8:1]),
    .wdata(buffer_head),
    .rdata(odd_rdata)
  );

  // prefetch FIFO, filled the cycle after the SRAM samples the read
  vor_top_fifo #(
    .WIDTH(DESC_W),
    .DEPTH(PREFETCH)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(in_flight),
    .push_data(flight_odd ? odd_rdata : even_rdata),
    .pop(out_take),
    .head(out_desc),
    .count(prefetch_count)
  );

  assign out_valid = prefetch_count != '0;

  // Ready is registered, so it assumes that a ready cycle accepts and that the
  // next cycle writes nothing. The buffer then never holds more than two, and
  // a limit of ENTRIES - 4 on the stored count leaves every accepted entry a
  // place in the SRAMs. The read and write choices come late, so they only
  // pick among values formed from flops.
  logic [2:0]         buffer_after;
  logic [COUNT_W-1:0] stored_up;
  logic [COUNT_W-1:0] stored_down;
  logic               stored_single;
  logic [PTR_W-1:0]   commit_next;
  logic [PTR_W-1:0]   read_next;

  assign buffer_after = {1'b0, buffer_count} + 3'(pd_ready) - 3'(write_go);
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;
  assign stored_single = stored == COUNT_W'(1);
  assign commit_next = commit_ptr + 1'b1;
  assign read_next = read_ptr + 1'b1;

  // pointers and the stored count
  logic commit_clk;
  logic read_clk;
  logic stored_clk;

  vor_clock_gate u_commit_gate (
    .clk(clk),
    .enable(write_go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n)
      commit_ptr <= '0;
    else
      commit_ptr <= commit_next;
  end

  vor_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      read_ptr <= '0;
    else
      read_ptr <= read_next;
  end

  vor_clock_gate u_stored_gate (
    .clk(clk),
    .enable(write_go != read_go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (!rst_n) begin
      stored <= '0;
      readable <= 1'b0;
    end else if (write_go) begin
      stored <= stored_up;
      readable <= 1'b1;
    end else begin
      stored <= stored_down;
      readable <= !stored_single;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      flight_odd <= 1'b0;
      pd_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      in_flight <= read_go;
      flight_odd <= read_ptr[0];
      pd_ready <= stored <= COUNT_W'(ENTRIES - 4) && buffer_after <= 3'd1;
      accepted <= accept;
    end
  end

endmodule
