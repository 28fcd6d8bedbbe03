// Four-state check that no control output of vor_top is unknown after reset
`timescale 1ps/1ps
module vor_xcheck_tb;

  localparam int SMS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 50;
  localparam int CHAINS = 96;

  // Both clocks run from time 0. pclk starts off the core clock's grid,
  // because the two are asynchronous.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #333 clk = ~clk;

  initial begin
    #1250;
    forever #5000 pclk = ~pclk;
  end

  // inputs, known from time 0
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [SMS-1:0]      sm_wr_valid = '0;
  logic [1023:0]       sm_wr_data = '0;
  logic [31:0]         sm_wr_mask = '0;
  logic [4:0]          sm_wr_comp = '0;
  logic [8:0]          sm_wr_slot = '0;
  logic [SMS-1:0]      sm_grp_ready = '1;
  logic                pd_valid = 1'b0;
  logic [33:0]         pd_desc = '0;
  logic                su_ready = 1'b1;
  logic [511:0]        so_in = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  logic                scan_en = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;

  // outputs
  wire [SMS-1:0]       sm_wr_ready;
  wire [SMS-1:0]       sm_grp_valid;
  wire [8:0]           sm_grp_slot [SMS];
  wire                 pd_ready;
  wire                 su_valid;
  wire                 su_rec;
  wire [1023:0]        su_data;
  wire [2:0]           su_pos;
  wire [5:0]           su_src;
  wire                 su_last;
  wire [511:0]         so_out;
  wire [31:0]          apb_rdata;
  wire                 apb_ready;
  wire                 apb_slverr;
  wire [CHAINS-1:0]    scan_out;

  vor_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sm0_wr_valid(sm_wr_valid[0]),
    .sm0_wr_ready(sm_wr_ready[0]),
    .sm0_wr_data(sm_wr_data),
    .sm0_wr_mask(sm_wr_mask),
    .sm0_wr_comp(sm_wr_comp),
    .sm0_wr_slot(sm_wr_slot),
    .sm0_grp_valid(sm_grp_valid[0]),
    .sm0_grp_ready(sm_grp_ready[0]),
    .sm0_grp_slot(sm_grp_slot[0]),
    .sm1_wr_valid(sm_wr_valid[1]),
    .sm1_wr_ready(sm_wr_ready[1]),
    .sm1_wr_data(sm_wr_data),
    .sm1_wr_mask(sm_wr_mask),
    .sm1_wr_comp(sm_wr_comp),
    .sm1_wr_slot(sm_wr_slot),
    .sm1_grp_valid(sm_grp_valid[1]),
    .sm1_grp_ready(sm_grp_ready[1]),
    .sm1_grp_slot(sm_grp_slot[1]),
    .sm2_wr_valid(sm_wr_valid[2]),
    .sm2_wr_ready(sm_wr_ready[2]),
    .sm2_wr_data(sm_wr_data),
    .sm2_wr_mask(sm_wr_mask),
    .sm2_wr_comp(sm_wr_comp),
    .sm2_wr_slot(sm_wr_slot),
    .sm2_grp_valid(sm_grp_valid[2]),
    .sm2_grp_ready(sm_grp_ready[2]),
    .sm2_grp_slot(sm_grp_slot[2]),
    .sm3_wr_valid(sm_wr_valid[3]),
    .sm3_wr_ready(sm_wr_ready[3]),
    .sm3_wr_data(sm_wr_data),
    .sm3_wr_mask(sm_wr_mask),
    .sm3_wr_comp(sm_wr_comp),
    .sm3_wr_slot(sm_wr_slot),
    .sm3_grp_valid(sm_grp_valid[3]),
    .sm3_grp_ready(sm_grp_ready[3]),
    .sm3_grp_slot(sm_grp_slot[3]),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_desc(pd_desc),
    .su_valid(su_valid),
    .su_ready(su_ready),
    .su_rec(su_rec),
    .su_data(su_data),
    .su_pos(su_pos),
    .su_src(su_src),
    .su_last(su_last),
    .so_in(so_in),
    .so_out(so_out),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each output is named at its first unknown sample, and counted after
  int failures = 0;
  int unknown [string];

  task automatic check(string name, logic [8:0] value, string clock, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("XCHECK: %s unknown in %s cycle %0d after reset", name, clock, cycle);
        unknown[name] = 0;
      end
      unknown[name]++;
      failures++;
    end
  endtask

  // core outputs, sampled mid-cycle
  bit core_done = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int sm = 0; sm < SMS; sm++) begin
        check($sformatf("sm%0d_wr_ready", sm), 9'(sm_wr_ready[sm]), "clk", cycle);
        check($sformatf("sm%0d_grp_valid", sm), 9'(sm_grp_valid[sm]), "clk", cycle);
        check($sformatf("sm%0d_grp_slot", sm), sm_grp_slot[sm], "clk", cycle);
      end
      check("pd_ready", 9'(pd_ready), "clk", cycle);
      check("su_valid", 9'(su_valid), "clk", cycle);
      check("su_last", 9'(su_last), "clk", cycle);
      check("su_rec", 9'(su_rec), "clk", cycle);
    end
    core_done = 1'b1;
  end

  // APB outputs
  bit apb_done = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge pclk);
      check("apb_ready", 9'(apb_ready), "pclk", cycle);
      check("apb_slverr", 9'(apb_slverr), "pclk", cycle);
    end
    apb_done = 1'b1;
  end

  initial begin
    wait (core_done && apb_done);
    if (failures != 0) begin
      foreach (unknown[name])
        $display("XCHECK: %s unknown in %0d cycles", name, unknown[name]);
      $fatal(1, "XCHECK FAIL: %0d outputs, %0d unknown samples", unknown.num(), failures);
    end
    $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
