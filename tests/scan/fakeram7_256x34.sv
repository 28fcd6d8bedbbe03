// Model of the descriptor SRAM. A read returns the word as it was before the
// edge, and the output is unknown after an edge without an access. A write
// under an unknown enable or address spoils the whole array.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= $isunknown({ce_in, addr_in}) ? 'x : memory[addr_in];
      if (we_in !== 1'b0) begin
        if ($isunknown({ce_in, we_in, addr_in})) begin
          for (int word = 0; word < 256; word++)
            memory[word] <= 'x;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
