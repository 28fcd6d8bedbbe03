// One bank: its macro in each set, their pin flops and the capture register.
// Each macro's clock runs only in the cycle in which its flops present an
// access. The write data flops serve both sets, because a slice writes at
// most one word of a bank a cycle, and the capture register takes the
// selected set and half.
module vor_slice_bank
  import vor_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [NUM_SETS-1:0]   read_on,
  input  logic [NUM_SETS-1:0]   write_on,
  input  logic [NUM_SETS-1:0]   read_candidate,
  input  logic [NUM_SETS-1:0]   write_candidate,
  input  logic                  write_bank,
  input  logic [7:0]            read_address,
  input  logic [7:0]            write_address,
  input  logic [2*DWORD-1:0]    write_data,

  input  logic                  capture_valid,
  input  logic [2*NUM_SETS-1:0] capture_select,
  output logic [DWORD-1:0]      capture_data
);

  localparam int WORD_W = 2 * DWORD;

  logic                            data_clk;
  logic [WORD_W-1:0]               ram_data;
  logic [NUM_SETS-1:0][WORD_W-1:0] read_word;
  logic [DWORD-1:0]                selected;
  logic                            capture_clk;

  // Write data, shared by the sets. The head of the write queue is loaded
  // whether or not it goes, which is harmless and keeps the gate early.
  vor_clock_gate u_data_gate (
    .clk(clk),
    .enable((|write_candidate) & write_bank),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    ram_data <= write_data;

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    logic       write;
    logic       access;
    logic       ram_enable;
    logic       ram_write;
    logic [7:0] ram_address;
    logic       address_clk;
    logic       ram_clk;

    assign write = write_on[s] & write_bank;
    assign access = read_on[s] | write;

    // pin flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
      end else begin
        ram_enable <= access;
        ram_write <= write;
      end
    end

    // Opened for any access that may be granted this cycle, which keeps the
    // scheduler's decision off the gate. An address loaded without an access
    // is never used.
    vor_clock_gate u_address_gate (
      .clk(clk),
      .enable(read_candidate[s] | (write_candidate[s] & write_bank)),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk)
      ram_address <= read_on[s] ? read_address : write_address;

    // the macro sees a clock edge only when it is accessed
    vor_clock_gate u_ram_gate (
      .clk(clk),
      .enable(ram_enable),
      .test_enable(scan_en),
      .gated_clk(ram_clk)
    );

    vor_sram_256x64 u_ram (
      .clk(ram_clk),
      .enable(ram_enable),
      .write(ram_write),
      .addr(ram_address),
      .wdata(ram_data),
      .rdata(read_word[s])
    );
  end

  // set and half select ahead of the capture register
  always_comb begin
    selected = '0;
    for (int s = 0; s < NUM_SETS; s++) begin
      selected = selected | (read_word[s][DWORD-1:0] & {DWORD{capture_select[2*s]}});
      selected = selected | (read_word[s][WORD_W-1:DWORD] & {DWORD{capture_select[2*s+1]}});
    end
  end

  vor_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk)
    capture_data <= selected;

endmodule
