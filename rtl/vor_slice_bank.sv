// One bank: its macro in each set, their pin flops and the capture register.
// The flops stand in the column pair's pin channel. Each macro's clock runs
// only in the cycle in which its flops present an access. The write data
// flops serve the macros of both sets, because a slice writes at most one
// bank word a cycle. The capture register takes the selected set and half.
module vor_slice_bank
  import vor_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [NUM_SETS-1:0] read_on,
  input  logic [NUM_SETS-1:0] write_on,
  input  logic                write_enable,
  input  logic [7:0]          read_address,
  input  logic [7:0]          write_address,
  input  logic [2*DWORD-1:0]  write_data,

  input  logic                capture_valid,
  input  logic [2*NUM_SETS-1:0] capture_select,
  output logic [DWORD-1:0]    capture_data
);

  localparam int WORD_W = 2 * DWORD;

  logic                           data_clk;
  logic [WORD_W-1:0]              data;
  logic [NUM_SETS-1:0][WORD_W-1:0] read_word;
  logic [DWORD-1:0]               selected;
  logic                           capture_clk;

  // write data, shared by the sets
  vor_clock_gate u_data_gate (
    .clk(clk),
    .enable((|write_on) & write_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    data <= write_data;

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    logic       access;
    logic       write;
    logic       enable;
    logic       write_pin;
    logic [7:0] address;
    logic       address_clk;
    logic       ram_clk;

    assign write = write_on[s] & write_enable;
    assign access = read_on[s] | write;

    // pin flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write_pin <= 1'b0;
      end else begin
        enable <= access;
        write_pin <= write;
      end
    end

    vor_clock_gate u_address_gate (
      .clk(clk),
      .enable(access),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk)
      address <= read_on[s] ? read_address : write_address;

    // the macro sees a clock edge only when it is accessed
    vor_clock_gate u_ram_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(ram_clk)
    );

    vor_sram_256x64 u_ram (
      .clk(ram_clk),
      .enable(enable),
      .write(write_pin),
      .addr(address),
      .wdata(data),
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
