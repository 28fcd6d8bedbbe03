// Self-checking testbench of vor_top
module vor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vor_pkg::*;
  import vor_tb_model::*;

  // ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                pclk = 1'b0;
  logic                presetn = 1'b0;

  logic                sm_wr_valid [SLICES] = '{default: 1'b0};
  logic                sm_wr_ready [SLICES];
  logic [RECORD_W-1:0] sm_wr_data [SLICES] = '{default: '0};
  logic [LANES-1:0]    sm_wr_mask [SLICES] = '{default: '0};
  logic [4:0]          sm_wr_comp [SLICES] = '{default: '0};
  logic [SLOT_W-1:0]   sm_wr_slot [SLICES] = '{default: '0};
  logic                sm_grp_valid [SLICES];
  logic                sm_grp_ready [SLICES] = '{default: 1'b0};
  logic [SLOT_W-1:0]   sm_grp_slot [SLICES];

  logic                pd_valid = 1'b0;
  logic                pd_ready;
  logic [DESC_W-1:0]   pd_desc = '0;

  logic                su_valid;
  logic                su_ready = 1'b0;
  logic                su_rec;
  logic [RECORD_W-1:0] su_data;
  logic [2:0]          su_pos;
  logic [5:0]          su_src;
  logic                su_last;

  logic [4*FT_W-1:0]   so_in = '0;
  logic [4*FT_W-1:0]   so_out;

  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;

  logic                scan_en = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  vor_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sm0_wr_valid (sm_wr_valid[0]),
    .sm0_wr_ready (sm_wr_ready[0]),
    .sm0_wr_data  (sm_wr_data[0]),
    .sm0_wr_mask  (sm_wr_mask[0]),
    .sm0_wr_comp  (sm_wr_comp[0]),
    .sm0_wr_slot  (sm_wr_slot[0]),
    .sm0_grp_valid(sm_grp_valid[0]),
    .sm0_grp_ready(sm_grp_ready[0]),
    .sm0_grp_slot (sm_grp_slot[0]),
    .sm1_wr_valid (sm_wr_valid[1]),
    .sm1_wr_ready (sm_wr_ready[1]),
    .sm1_wr_data  (sm_wr_data[1]),
    .sm1_wr_mask  (sm_wr_mask[1]),
    .sm1_wr_comp  (sm_wr_comp[1]),
    .sm1_wr_slot  (sm_wr_slot[1]),
    .sm1_grp_valid(sm_grp_valid[1]),
    .sm1_grp_ready(sm_grp_ready[1]),
    .sm1_grp_slot (sm_grp_slot[1]),
    .sm2_wr_valid (sm_wr_valid[2]),
    .sm2_wr_ready (sm_wr_ready[2]),
    .sm2_wr_data  (sm_wr_data[2]),
    .sm2_wr_mask  (sm_wr_mask[2]),
    .sm2_wr_comp  (sm_wr_comp[2]),
    .sm2_wr_slot  (sm_wr_slot[2]),
    .sm2_grp_valid(sm_grp_valid[2]),
    .sm2_grp_ready(sm_grp_ready[2]),
    .sm2_grp_slot (sm_grp_slot[2]),
    .sm3_wr_valid (sm_wr_valid[3]),
    .sm3_wr_ready (sm_wr_ready[3]),
    .sm3_wr_data  (sm_wr_data[3]),
    .sm3_wr_mask  (sm_wr_mask[3]),
    .sm3_wr_comp  (sm_wr_comp[3]),
    .sm3_wr_slot  (sm_wr_slot[3]),
    .sm3_grp_valid(sm_grp_valid[3]),
    .sm3_grp_ready(sm_grp_ready[3]),
    .sm3_grp_slot (sm_grp_slot[3]),
    .pd_valid     (pd_valid),
    .pd_ready     (pd_ready),
    .pd_desc      (pd_desc),
    .su_valid     (su_valid),
    .su_ready     (su_ready),
    .su_rec       (su_rec),
    .su_data      (su_data),
    .su_pos       (su_pos),
    .su_src       (su_src),
    .su_last      (su_last),
    .so_in        (so_in),
    .so_out       (so_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A second slice, driven at its own ports. Through the top, the merger's
  // four records hold a slice to about one read in three cycles, so only
  // here can requests follow the credits at full rate and keep a set busy.
  logic                    lone_rst_n = 1'b0;
  logic                    lone_wr_valid = 1'b0;
  logic                    lone_wr_ready;
  logic [RECORD_W-1:0]     lone_wr_data = '0;
  logic [LANES-1:0]        lone_wr_mask = '0;
  logic [4:0]              lone_wr_comp = '0;
  logic [SLOT_W-1:0]       lone_wr_slot = '0;
  logic                    lone_grp_valid;
  logic                    lone_grp_ready = 1'b0;
  logic [SLOT_W-1:0]       lone_grp_slot;
  logic [FT_W-1:0]         lone_ft_out;
  logic                    lone_rq_valid = 1'b0;
  logic                    lone_rq_read = 1'b0;
  logic [SLOT_W-1:0]       lone_rq_slot = '0;
  logic                    lone_rb_valid;
  logic                    lone_rb_beat;
  logic [BEAT_W-1:0]       lone_rb_data;
  logic                    lone_st_credit;
  logic [ERROR_KINDS-1:0]  lone_st_error;
  logic [SLICE_CHAINS-1:0] lone_scan_out;

  vor_slice lone (
    .clk          (clk),
    .rst_n        (lone_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (lone_scan_out),
    .sm_wr_valid  (lone_wr_valid),
    .sm_wr_ready  (lone_wr_ready),
    .sm_wr_data   (lone_wr_data),
    .sm_wr_mask   (lone_wr_mask),
    .sm_wr_comp   (lone_wr_comp),
    .sm_wr_slot   (lone_wr_slot),
    .sm_grp_valid (lone_grp_valid),
    .sm_grp_ready (lone_grp_ready),
    .sm_grp_slot  (lone_grp_slot),
    .ft_in        ('0),
    .ft_out       (lone_ft_out),
    .rq_valid     (lone_rq_valid),
    .rq_read      (lone_rq_read),
    .rq_slot      (lone_rq_slot),
    .rq_rel       (1'b0),
    .rq_rel_group ('0),
    .rb_valid     (lone_rb_valid),
    .rb_beat      (lone_rb_beat),
    .rb_data      (lone_rb_data),
    .st_credit    (lone_st_credit),
    .st_error     (lone_st_error)
  );

  // Descriptor to setup beat, in clk edges, for a record read without
  // contention: 10 from the grant (the interface's bound) and 10 for the way
  // to the grant, which is the pd port register, the queue macro's write, its
  // read edge and capture, the prefetch FIFO, the reuse filter and the
  // arbiter, with three to spare. The interface gives no figure of its own.
  localparam int LATENCY_BOUND = 20;

  // the run
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.6667;
  real         tick_ns = 0.08;
  longint      cycle = 0;
  longint      pcycle = 0;
  longint      cycle_limit = 20000;
  bit          checking = 0;
  int          failures = 0;
  repacker_model model = new();

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    tick_ns = period_ns / 8.0;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps);
      clk = 1'b1;
      #(low_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk at 10 ns, started at an odd offset from clk
  initial begin : apb_clock
    #3.137ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  task automatic step();
    @(posedge clk);
    #(tick_ns * 1ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  // bench bookkeeping of groups

  localparam int OWNER_TEST = 0;
  localparam int OWNER_STRIP = 1;
  localparam int OWNER_RANDOM = 2;

  typedef struct {
    int slice;
    bit [SLOT_W-1:0] base;
    int owner;
    int writes_left;
    int uses;
    bit released;
  } group_t;

  typedef struct {
    bit [SLOT_W-1:0] slot;
    bit [4:0] comp;
    bit [LANES-1:0] mask;
    bit [RECORD_W-1:0] data;
    int tag;
  } write_t;

  group_t      groups [$];
  int          group_tag [SLICES][GROUPS];
  write_t      wr_queue [SLICES][$];
  bit          wr_taken [SLICES];
  int          grp_want [SLICES];
  int          taken [SLICES][$];
  longint      writes_accepted [SLICES];
  longint      write_stalls [SLICES];
  longint      last_write_cycle [SLICES];
  longint      longest_write_gap [SLICES];
  bit [DESC_W-1:0] pd_queue [$];
  bit          pd_taken = 0;
  int          pd_gap = 0;
  int          wr_gap = 0;
  bit [DESC_W-1:0] last_accepted = '0;
  bit [2:0][REF_W-1:0] last_sent;
  bit          have_last_sent = 0;
  longint      descriptors_accepted = 0;
  longint      descriptor_cycle = -1;

  function automatic bit [REF_W-1:0] ref_of(int tag, int lane);
    return {2'(groups[tag].slice), groups[tag].base | SLOT_W'(lane)};
  endfunction

  function automatic void push_write(int s, bit [SLOT_W-1:0] slot, int comp, bit [LANES-1:0] mask,
                                     bit [RECORD_W-1:0] data, int tag);
    write_t w;
    w.slot = slot;
    w.comp = 5'(comp);
    w.mask = mask;
    w.data = data;
    w.tag = tag;
    wr_queue[s].push_back(w);
    if (tag >= 0)
      groups[tag].writes_left++;
  endfunction

  function automatic void send(bit [DESC_W-1:0] desc);
    pd_queue.push_back(desc);
    last_sent = desc[32:0];
    have_last_sent = 1;
  endfunction

  function automatic void fill_group(int tag);
    for (int c = 0; c < COMPONENTS; c++)
      push_write(groups[tag].slice, groups[tag].base, c, '1, rand_record(), tag);
  endfunction

  // setup port

  localparam int SU_ALWAYS = 0;
  localparam int SU_RANDOM = 1;
  localparam int SU_BURSTS = 2;
  localparam int SU_LOW = 3;

  int su_mode = SU_ALWAYS;
  int su_percent = 70;
  int su_run = 0;

  // feedthrough history, by the edge after which each value was driven
  bit [4*FT_W-1:0] so_history [4];
  bit [1:0]        phase = 2'd0;

  // Drive every input half a cycle ahead of the edge that samples it.
  always @(negedge clk) begin
    bit [4*FT_W-1:0] value;
    for (int i = 0; i < 4 * FT_W / 32; i++)
      value[32*i +: 32] = rand32();
    so_in = value;
    so_history[phase] = value;

    for (int s = 0; s < SLICES; s++) begin
      sm_grp_ready[s] = grp_want[s] > 0;
      if (!(sm_wr_valid[s] && !wr_taken[s])) begin
        if (wr_queue[s].size() > 0 && !chance(wr_gap)) begin
          sm_wr_valid[s] = 1'b1;
          sm_wr_slot[s] = wr_queue[s][0].slot;
          sm_wr_comp[s] = wr_queue[s][0].comp;
          sm_wr_mask[s] = wr_queue[s][0].mask;
          sm_wr_data[s] = wr_queue[s][0].data;
        end else begin
          sm_wr_valid[s] = 1'b0;
        end
      end
      wr_taken[s] = 0;
    end

    if (!(pd_valid && !pd_taken)) begin
      if (pd_queue.size() > 0 && !chance(pd_gap)) begin
        pd_valid = 1'b1;
        pd_desc = pd_queue[0];
      end else begin
        pd_valid = 1'b0;
      end
    end
    pd_taken = 0;

    case (su_mode)
      SU_ALWAYS: su_ready = 1'b1;
      SU_RANDOM: su_ready = chance(su_percent);
      SU_BURSTS: begin
        if (su_run > 0) begin
          su_run--;
        end else if (su_ready) begin
          su_ready = 1'b0;
          su_run = below(20);
        end else begin
          su_ready = 1'b1;
          su_run = below(40);
        end
      end
      default: su_ready = 1'b0;
    endcase

    drive_lone();
  end

  // lone slice: its traffic, and the data it must give back
  write_t            lone_writes [$];
  bit                lone_wr_taken = 0;
  int                lone_grp_want = 0;
  bit [SLOT_W-1:0]   lone_held [$];
  bit [SLOT_W-1:0]   lone_reads [$];
  bit [SLOT_W-1:0]   lone_pending [$];
  int                lone_credits = REQUEST_QUEUE;
  bit                lone_beat = 0;
  bit [RECORD_W-1:0] lone_stored [int];
  longint            lone_accepted = -1;
  bit [1:0]          lone_seen [64];

  function automatic int lone_key(bit [SLOT_W-1:0] slot, int comp);
    return int'(slot[SLOT_W-1:5]) * COMPONENTS + comp;
  endfunction

  // A request goes only while a credit is held, as the top would send it.
  function automatic void drive_lone();
    lone_grp_ready = lone_grp_want > 0;
    if (!(lone_wr_valid && !lone_wr_taken)) begin
      if (lone_writes.size() > 0) begin
        lone_wr_valid = 1'b1;
        lone_wr_slot = lone_writes[0].slot;
        lone_wr_comp = lone_writes[0].comp;
        lone_wr_mask = lone_writes[0].mask;
        lone_wr_data = lone_writes[0].data;
      end else begin
        lone_wr_valid = 1'b0;
      end
    end
    lone_wr_taken = 0;

    lone_rq_valid = lone_reads.size() > 0 && lone_credits > 0;
    lone_rq_read = lone_rq_valid;
    if (lone_rq_valid)
      lone_rq_slot = lone_reads[0];
  endfunction

  // core reset as seen at the ports: edges where rst_n was first sampled low and high
  longint reset_fall = -100;
  longint reset_rise = -50;
  realtime reset_rise_time = 0;
  bit      rst_sampled = 0;

  // The internal reset acts four edges after rst_n is sampled. Ports are
  // checked closed from two edges later, to allow one edge either way.
  function automatic bit ports_closed_now();
    if (reset_fall < reset_rise)
      return cycle >= reset_fall + 6 && cycle <= reset_rise + 3;
    return cycle >= reset_fall + 6;
  endfunction

  function automatic bit core_reset_near();
    return reset_fall > reset_rise || cycle <= reset_rise + 8;
  endfunction

  // first transfers after a core reset
  longint closed_from = -1;
  localparam int FIRST_PORTS = 1 + 2 * SLICES;
  longint first_open [FIRST_PORTS];
  longint first_transfer [FIRST_PORTS];

  // throughput and latency
  longint accept_edges [$];
  longint last_edges [$];
  int     beat_in_triangle = 0;
  int     latency_worst = 0;
  int     beat_latency = 0;
  int     quiet_latency = 0;
  int     slice0_records = 0;
  bit     latency_check = 0;
  longint last_progress = 0;

  // stalls held on the setup and hand-out ports
  bit                  su_stalled = 0;
  logic [RECORD_W-1:0] su_held_data;
  logic [11:0]         su_held_side;
  bit                  grp_stalled [SLICES] = '{default: 1'b0};
  logic [SLOT_W-1:0]   grp_held_slot [SLICES];

  bit strip_on = 0;
  bit random_on = 0;
  int fresh_tag = -1;

  // Every check and every update of the model happens here, on the values
  // that the edge samples.
  always @(posedge clk) begin
    cycle++;

    // feedthrough: so_out in the cycle before this edge is so_in of three edges back
    phase++;
    if (cycle >= 4 && so_out !== so_history[phase - 2'd3])
      fail($sformatf("so_out is %h, want %h", so_out, so_history[phase - 2'd3]));

    if (rst_n !== rst_sampled) begin
      if (!rst_n) begin
        reset_fall = cycle;
      end else begin
        reset_rise = cycle;
        reset_rise_time = $realtime;
        for (int i = 0; i < FIRST_PORTS; i++) begin
          first_open[i] = -1;
          first_transfer[i] = -1;
        end
      end
      rst_sampled = rst_n;
    end
    if (checking && cycle == reset_fall + 6) begin
      model.core_reset();
      accept_edges.delete();
      beat_in_triangle = 0;
    end

    if (checking) begin
      monitor();
      lone_monitor();
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  function automatic void monitor();
    bit all_closed;
    all_closed = pd_ready === 1'b0 && su_valid === 1'b0;
    for (int s = 0; s < SLICES; s++)
      all_closed &= sm_wr_ready[s] === 1'b0 && sm_grp_valid[s] === 1'b0;
    if (reset_fall > reset_rise && all_closed && closed_from < reset_fall)
      closed_from = cycle;
    check_known();
    if (ports_closed_now())
      check_closed();
    else if (reset_rise > reset_fall && cycle > reset_rise)
      note_first_transfers();
    check_stalls();

    // writes before hand-outs: a write in the cycle of its group's hand-out is not held
    for (int s = 0; s < SLICES; s++)
      if (sm_wr_valid[s] && sm_wr_ready[s] === 1'b1)
        on_write(s);
      else if (sm_wr_valid[s])
        write_stalls[s]++;
    for (int s = 0; s < SLICES; s++)
      if (sm_grp_ready[s] && sm_grp_valid[s] === 1'b1)
        on_hand_out(s, sm_grp_slot[s]);
    if (pd_valid && pd_ready === 1'b1)
      on_descriptor();
    if (su_ready && su_valid === 1'b1)
      on_beat();

    if (model.expected.size() == 0)
      last_progress = cycle;
    else if (cycle - last_progress > 3000)
      fail("no setup beat for 3000 cycles while beats are expected");
  endfunction

  // Only full-mask writes go to the lone slice, so a component is stored whole.
  function automatic void lone_monitor();
    if ($isunknown({lone_wr_ready, lone_grp_valid, lone_rb_valid, lone_st_credit, lone_st_error}))
      fail("a handshake or status output of the lone slice is unknown");
    lone_seen[cycle % 64] = {lone_rb_valid === 1'b1, lone_rb_beat === 1'b1};

    if (lone_wr_valid && lone_wr_ready === 1'b1) begin
      lone_stored[lone_key(lone_wr_slot, int'(lone_wr_comp))] = lone_wr_data;
      void'(lone_writes.pop_front());
      lone_wr_taken = 1;
      lone_accepted = cycle;
    end
    if (lone_grp_ready && lone_grp_valid === 1'b1) begin
      lone_held.push_back(lone_grp_slot);
      lone_grp_want--;
    end
    if (lone_rq_valid) begin
      lone_pending.push_back(lone_rq_slot);
      void'(lone_reads.pop_front());
      lone_credits--;
    end
    if (lone_st_credit === 1'b1)
      lone_credits++;
    if (lone_credits > REQUEST_QUEUE)
      fail($sformatf("the lone slice returned %0d credits with four requests at most", lone_credits));
    if (lone_st_error !== '0)
      fail($sformatf("the lone slice reported errors %b", lone_st_error));
    if (lone_rb_valid === 1'b1)
      lone_check_beat();
  endfunction

  function automatic void lone_check_beat();
    bit [SLOT_W-1:0] slot;
    int key;
    int wrong;
    bit [RECORD_W-1:0] written;
    if (lone_pending.size() == 0) begin
      fail("the lone slice gave a beat with no read pending");
      return;
    end
    slot = lone_pending[0];
    if (lone_rb_beat !== lone_beat)
      fail($sformatf("the lone slice gave beat %b of slot 0x%03x, want beat %0d", lone_rb_beat, slot, lone_beat));
    wrong = 0;
    // Test for the key in a statement of its own, before the entry is read.
    // The simulator may evaluate both sides of an && ahead of the test, and
    // a read of a missing key adds it as zero, which would check an
    // unwritten component against zero.
    for (int k = 0; k < 16; k++) begin
      key = lone_key(slot, 16 * int'(lone_beat) + k);
      if (!lone_stored.exists(key))
        continue;
      written = lone_stored[key];
      if (lone_rb_data[32*k +: 32] !== written[32*slot[4:0] +: 32])
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("beat %0d of slot 0x%03x of the lone slice has %0d wrong components", lone_beat, slot, wrong));
    if (lone_beat)
      void'(lone_pending.pop_front());
    lone_beat = !lone_beat;
  endfunction

  function automatic void check_known();
    for (int s = 0; s < SLICES; s++) begin
      if ($isunknown({sm_wr_ready[s], sm_grp_valid[s]}))
        fail($sformatf("slice %0d ready or hand-out valid is unknown", s));
      if (sm_grp_valid[s] === 1'b1 && $isunknown(sm_grp_slot[s]))
        fail($sformatf("smN_grp_slot of slice %0d is unknown", s));
    end
    if ($isunknown({pd_ready, su_valid}))
      fail("pd_ready or su_valid is unknown");
    if (su_valid === 1'b1 && $isunknown({su_rec, su_pos, su_last}))
      fail("setup beat has unknown control bits");
  endfunction

  function automatic void check_closed();
    for (int s = 0; s < SLICES; s++)
      if (sm_wr_ready[s] !== 1'b0 || sm_grp_valid[s] !== 1'b0)
        fail($sformatf("slice %0d write or hand-out port open during core reset", s));
    if (pd_ready !== 1'b0 || su_valid !== 1'b0)
      fail("descriptor or setup port open during core reset");
  endfunction

  // port 0 is pd, then the write and hand-out ports of each SM
  function automatic void note_first_transfers();
    bit [FIRST_PORTS-1:0] open;
    bit [FIRST_PORTS-1:0] moved;
    open[0] = pd_ready === 1'b1;
    moved[0] = open[0] && pd_valid;
    for (int s = 0; s < SLICES; s++) begin
      open[1 + 2*s] = sm_wr_ready[s] === 1'b1;
      moved[1 + 2*s] = open[1 + 2*s] && sm_wr_valid[s];
      open[2 + 2*s] = sm_grp_valid[s] === 1'b1;
      moved[2 + 2*s] = open[2 + 2*s] && sm_grp_ready[s];
    end
    for (int i = 0; i < FIRST_PORTS; i++) begin
      if (open[i] && first_open[i] < 0)
        first_open[i] = cycle;
      if (moved[i] && first_transfer[i] < 0)
        first_transfer[i] = cycle;
    end
  endfunction

  function automatic void check_stalls();
    logic [11:0] side;
    side = {su_rec, su_pos, su_last, su_last ? su_src : 6'b0, 1'b0};
    if (su_stalled && !core_reset_near()) begin
      if (su_valid !== 1'b1 || side !== su_held_side)
        fail($sformatf("setup beat withdrawn or changed while su_ready was low (valid %b, rec pos last src %b, was %b)",
                       su_valid, side, su_held_side));
      else if (su_held_side[11] && su_data !== su_held_data)
        for (int c = 0; c < COMPONENTS; c++)
          if (su_data[32*c +: 32] !== su_held_data[32*c +: 32])
            fail($sformatf("setup beat changed component %0d from %h to %h while su_ready was low", c,
                           su_held_data[32*c +: 32], su_data[32*c +: 32]));
    end
    su_stalled = su_valid === 1'b1 && !su_ready;
    su_held_side = side;
    su_held_data = su_data;

    for (int s = 0; s < SLICES; s++) begin
      if (grp_stalled[s] && !core_reset_near())
        if (sm_grp_valid[s] !== 1'b1 || sm_grp_slot[s] !== grp_held_slot[s])
          fail($sformatf("hand-out of slice %0d changed or withdrawn before it was taken", s));
      grp_stalled[s] = sm_grp_valid[s] === 1'b1 && !sm_grp_ready[s];
      grp_held_slot[s] = sm_grp_slot[s];
    end
  endfunction

  function automatic void on_write(int s);
    write_t w;
    longint gap;
    if (wr_queue[s].size() == 0) begin
      fail($sformatf("slice %0d took a write that the bench did not offer", s));
      return;
    end
    w = wr_queue[s].pop_front();
    wr_taken[s] = 1;
    void'(model.write(s, w.slot, w.comp, w.mask, w.data));
    if (w.tag >= 0) begin
      groups[w.tag].writes_left--;
      if (groups[w.tag].writes_left == 0)
        fresh_tag = w.tag;
    end
    gap = cycle - last_write_cycle[s];
    if (writes_accepted[s] > 0 && gap > longest_write_gap[s])
      longest_write_gap[s] = gap;
    writes_accepted[s]++;
    last_write_cycle[s] = cycle;
  endfunction

  function automatic void on_hand_out(int s, bit [SLOT_W-1:0] slot);
    string problem;
    group_t g;
    int tag;
    problem = model.hand_out(s, slot);
    if (problem != "")
      fail(problem);
    g.slice = s;
    g.base = slot & 9'h1E0;
    g.owner = strip_on ? OWNER_STRIP : random_on ? OWNER_RANDOM : OWNER_TEST;
    g.writes_left = 0;
    g.uses = 0;
    g.released = 0;
    groups.push_back(g);
    tag = groups.size() - 1;
    group_tag[s][slot[8:5]] = tag;
    if (grp_want[s] > 0)
      grp_want[s]--;
    taken[s].push_back(tag);
    if (g.owner == OWNER_STRIP)
      strip_group(s, tag);
    else if (g.owner == OWNER_RANDOM)
      random_group(s, tag);
  endfunction

  function automatic void on_descriptor();
    if (pd_queue.size() == 0) begin
      fail("the descriptor port took a descriptor that the bench did not offer");
      return;
    end
    void'(pd_queue.pop_front());
    pd_taken = 1;
    model.descriptor(pd_desc);
    last_accepted = pd_desc;
    descriptors_accepted++;
    descriptor_cycle = cycle;
    accept_edges.push_back(cycle);
  endfunction

  function automatic void on_beat();
    beat_t want;
    int latency;
    last_progress = cycle;
    if (model.expected.size() == 0) begin
      fail("setup beat with no triangle outstanding");
      return;
    end
    want = model.expected.pop_front();
    if (su_rec !== want.rec || su_pos !== want.pos || su_last !== want.last) begin
      fail($sformatf("beat rec %b pos %b last %b, want rec %b pos %b last %b (record 0x%03x)",
                     su_rec, su_pos, su_last, want.rec, want.pos, want.last, want.record_ref));
    end else begin
      if (want.last)
        for (int p = 0; p < 3; p++)
          if ($isunknown(su_src[2*p +: 2]) || !want.src_allowed[p][su_src[2*p +: 2]])
            fail($sformatf("su_src %b: position %0d may not come from %0d", su_src, p, su_src[2*p +: 2]));
      if (want.rec && want.known)
        for (int c = 0; c < COMPONENTS; c++)
          if (want.defined[c] && su_data[32*c +: 32] !== want.data[32*c +: 32])
            fail($sformatf("record 0x%03x component %0d is %h, want %h",
                           want.record_ref, c, su_data[32*c +: 32], want.data[32*c +: 32]));
    end
    model.beat_taken(want.rec);
    if (want.rec && want.record_ref[10:9] == 0)
      slice0_records++;

    if (accept_edges.size() > 0) begin
      latency = int'(cycle - 1 - accept_edges[0]);
      beat_latency = latency - beat_in_triangle;
      if (want.rec && latency - beat_in_triangle > latency_worst)
        latency_worst = latency - beat_in_triangle;
      if (latency_check && want.rec && latency > LATENCY_BOUND + beat_in_triangle)
        fail($sformatf("beat %0d of an isolated triangle came %0d edges after its descriptor, bound %0d",
                       beat_in_triangle, latency, LATENCY_BOUND + beat_in_triangle));
    end
    beat_in_triangle++;
    if (want.last) begin
      beat_in_triangle = 0;
      if (accept_edges.size() > 0)
        void'(accept_edges.pop_front());
      last_edges.push_back(cycle);
    end
  endfunction

  // APB side
  longint apb_fall = -100;
  longint apb_rise = -50;
  bit     presetn_sampled = 0;

  always @(posedge pclk) begin
    pcycle++;
    if (presetn !== presetn_sampled) begin
      if (!presetn)
        apb_fall = pcycle;
      else
        apb_rise = pcycle;
      presetn_sampled = presetn;
    end
    if (checking) begin
      if ($isunknown(apb_ready))
        fail("apb_ready is unknown");
      if (apb_ready !== 1'b0 && pcycle >= apb_fall + 4 && (apb_fall > apb_rise || pcycle <= apb_rise))
        fail("apb_ready high during the APB reset");
    end
  end

  task automatic apb_start(bit write, bit [11:0] addr, bit [31:0] wdata);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
  endtask

  task automatic apb_finish(output bit [31:0] rdata, output bit slverr);
    int waited;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03x never completed", apb_addr));
        finish_run();
      end
    end while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr);
    @(negedge pclk);
    apb_start(write, addr, wdata);
    apb_finish(rdata, slverr);
  endtask

  // a register read against the model, at a quiet moment
  task automatic check_register(bit [11:0] addr, string name);
    bit [31:0] value;
    bit [31:0] want;
    bit slverr;
    bit want_slverr;
    apb_access(0, addr, '0, value, slverr);
    want = model.register(addr, want_slverr);
    if (value !== want || slverr !== want_slverr)
      fail($sformatf("%s at 0x%03x reads %h slverr %b, want %h slverr %b", name, addr, value, slverr, want,
                     want_slverr));
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] wdata, string name);
    bit [31:0] value;
    bit slverr;
    bit want_slverr;
    apb_access(1, addr, wdata, value, slverr);
    want_slverr = model.register_write(addr, wdata);
    if (slverr !== want_slverr)
      fail($sformatf("write of %s at 0x%03x gives slverr %b, want %b", name, addr, slverr, want_slverr));
  endtask

  // a count read while traffic runs lies between the counts at the start and the end
  task automatic check_count_live(bit [11:0] addr, string name);
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit slverr;
    bit ignored;
    low = model.register(addr, ignored);
    apb_access(0, addr, '0, value, slverr);
    high = model.register(addr, ignored);
    if (slverr !== 1'b0 || value < low || value > high)
      fail($sformatf("%s reads %0d under traffic, want %0d to %0d", name, value, low, high));
  endtask

  task automatic check_counts();
    check_register(ADDR_TRI_COUNT, "TRI_COUNT");
    check_register(ADDR_REC_COUNT, "REC_COUNT");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
  endtask

  task automatic check_errors();
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    for (int k = 0; k < ERROR_KINDS; k++)
      check_register(ADDR_ERR_COUNT0 + 12'(4 * k), $sformatf("ERR_COUNT%0d", k));
  endtask

  // strip traffic: vertex v goes to an SM round-robin or in pairs, one
  // component-write per vertex, and the triangle whose ref0 is a group's last
  // vertex releases the group
  bit strip_pairs = 0;
  bit strip_stop = 0;
  int strip_limit = 3;
  int strip_groups [SLICES][$];
  int strip_owned [SLICES];

  function automatic void strip_group(int s, int tag);
    strip_groups[s].push_back(tag);
    strip_owned[s]++;
    fill_group(tag);
  endfunction

  function automatic bit strip_vertex(int v, output bit [REF_W-1:0] vertex_ref, output int tag,
                                      output bit group_last);
    int s;
    int index;
    int k;
    if (strip_pairs) begin
      s = (v / 2) % SLICES;
      index = (v / (2 * SLICES)) * 2 + v % 2;
    end else begin
      s = v % SLICES;
      index = v / SLICES;
    end
    k = index / LANES;
    group_last = index % LANES == LANES - 1;
    if (strip_groups[s].size() <= k)
      return 0;
    tag = strip_groups[s][k];
    if (groups[tag].writes_left != 0)
      return 0;
    vertex_ref = ref_of(tag, index % LANES);
    return 1;
  endfunction

  function automatic bit strip_triangle(int i);
    bit [2:0][REF_W-1:0] refs;
    int tags [3];
    bit group_last [3];
    int order [3];
    order = (i % 2 == 0) ? '{0, 1, 2} : '{0, 2, 1};
    for (int p = 0; p < 3; p++)
      if (!strip_vertex(i + order[p], refs[p], tags[p], group_last[p]))
        return 0;
    if (group_last[0]) begin
      groups[tags[0]].released = 1;
      strip_owned[groups[tags[0]].slice]--;
    end
    send(make_desc(refs[0], refs[1], refs[2], group_last[0]));
    return 1;
  endfunction

  task automatic run_strip(int triangles);
    int i;
    for (int s = 0; s < SLICES; s++) begin
      strip_groups[s].delete();
      strip_owned[s] = 0;
    end
    strip_stop = 0;
    strip_on = 1;
    i = 0;
    while (i < triangles && !strip_stop) begin
      for (int s = 0; s < SLICES; s++)
        if (strip_owned[s] + grp_want[s] < strip_limit)
          grp_want[s]++;
      while (i < triangles && pd_queue.size() < 8 && strip_triangle(i))
        i++;
      step();
    end
    strip_on = 0;
    for (int s = 0; s < SLICES; s++)
      grp_want[s] = 0;
  endtask

  // random traffic
  bit random_stop = 0;
  bit paused = 0;
  int random_limit = 5;
  int reuse_percent = 45;
  int random_owned [SLICES];

  function automatic bit [LANES-1:0] random_mask();
    int roll;
    bit [LANES-1:0] mask;
    roll = below(100);
    if (roll < 40)
      return '1;
    if (roll < 75)
      return rand32();
    if (roll < 88)
      return 32'b1 << below(LANES);
    if (roll < 95) begin
      mask = '0;
      for (int pair = 0; pair < LANES / 2; pair++)
        if (chance(50))
          mask[2*pair +: 2] = 2'b11;
      return mask;
    end
    return '0;
  endfunction

  function automatic void random_group(int s, int tag);
    int comps [$];
    int other;
    int swap;
    random_owned[s]++;
    for (int c = 0; c < COMPONENTS; c++)
      if (chance(70))
        comps.push_back(c);
    for (int i = comps.size() - 1; i > 0; i--) begin
      other = below(i + 1);
      swap = comps[i];
      comps[i] = comps[other];
      comps[other] = swap;
    end
    foreach (comps[i]) begin
      push_write(s, groups[tag].base, comps[i], random_mask(), rand_record(), tag);
      if (chance(8))
        push_write(s, groups[tag].base, comps[i], random_mask(), rand_record(), tag);
    end
  endfunction

  function automatic int readable_tag(bit [REF_W-1:0] record_ref);
    int tag;
    tag = group_tag[record_ref[10:9]][record_ref[8:5]];
    if (tag < 0 || groups[tag].writes_left != 0 || groups[tag].released || groups[tag].owner == OWNER_TEST)
      return -1;
    if (groups[tag].base != (record_ref[8:0] & 9'h1E0))
      return -1;
    return tag;
  endfunction

  function automatic bit random_triangle();
    int pool [$];
    bit [2:0][REF_W-1:0] refs;
    int roll;
    int tag;
    bit rel;
    foreach (groups[t])
      if (groups[t].owner == OWNER_RANDOM && groups[t].writes_left == 0 && !groups[t].released)
        pool.push_back(t);
    if (pool.size() == 0)
      return 0;
    // A group whose last write was just accepted is named at once, so that
    // the descriptor can follow that write by one cycle.
    for (int p = 0; p < 3; p++) begin
      roll = below(100);
      if (roll < reuse_percent && have_last_sent) begin
        refs[p] = last_sent[below(3)];
        if (readable_tag(refs[p]) >= 0)
          continue;
      end
      if (roll >= reuse_percent && roll < reuse_percent + 12 && p > 0) begin
        refs[p] = refs[below(p)];
        continue;
      end
      tag = pool[below(pool.size())];
      if (fresh_tag >= 0 && readable_tag(ref_of(fresh_tag, 0)) == fresh_tag && chance(50)) begin
        tag = fresh_tag;
        fresh_tag = -1;
      end
      refs[p] = ref_of(tag, below(LANES));
    end
    for (int p = 0; p < 3; p++)
      groups[readable_tag(refs[p])].uses++;
    tag = readable_tag(refs[0]);
    rel = chance(10) && groups[tag].uses >= 4;
    if (rel) begin
      groups[tag].released = 1;
      random_owned[groups[tag].slice]--;
    end
    send(make_desc(refs[0], refs[1], refs[2], rel));
    return 1;
  endfunction

  task automatic run_random(int triangles);
    int i;
    random_stop = 0;
    random_on = 1;
    i = 0;
    while (i < triangles && !random_stop) begin
      if (!paused) begin
        for (int s = 0; s < SLICES; s++)
          if (random_owned[s] + grp_want[s] < random_limit && chance(10))
            grp_want[s]++;
        if (pd_queue.size() < 2 && random_triangle())
          i++;
      end
      step();
    end
    random_on = 0;
    for (int s = 0; s < SLICES; s++)
      grp_want[s] = 0;
  endtask

  // Wait until every write, descriptor and beat has gone, then let counts settle.
  task automatic drain();
    int waited;
    bit busy;
    paused = 1;
    for (int s = 0; s < SLICES; s++)
      if (strip_on || random_on)
        grp_want[s] = 0;
    waited = 0;
    do begin
      step();
      waited++;
      busy = pd_queue.size() > 0 || model.expected.size() > 0;
      for (int s = 0; s < SLICES; s++)
        busy |= wr_queue[s].size() > 0;
      if (waited > 5000) begin
        fail("traffic did not drain");
        finish_run();
      end
    end while (busy);
    wait_cycles(40);

    // with no read left, every group without a hold is free and must be offered
    for (int s = 0; s < SLICES; s++) begin
      bit any_free;
      any_free = 0;
      for (int g = 0; g < GROUPS; g++)
        any_free |= !model.hold[s][g];
      if (grp_want[s] == 0 && any_free != (sm_grp_valid[s] === 1'b1))
        fail($sformatf("slice %0d hand-out valid is %b with %0s free group", s, sm_grp_valid[s],
                       any_free ? "a" : "no"));
      if (grp_want[s] == 0 && sm_grp_valid[s] === 1'b1 &&
          (sm_grp_slot[s][4:0] != 0 || model.hold[s][sm_grp_slot[s][8:5]]))
        fail($sformatf("slice %0d offers slot 0x%03x, which is not a free group", s, sm_grp_slot[s]));
    end
  endtask

  task automatic take_groups(int s, int count);
    int want;
    int waited;
    want = taken[s].size() + count;
    grp_want[s] += count;
    waited = 0;
    while (taken[s].size() < want) begin
      step();
      if (++waited > 2000) begin
        fail($sformatf("slice %0d handed out no group for 2000 cycles", s));
        finish_run();
      end
    end
  endtask

  // Hand-outs at a quiet moment. A hand-out may follow one from the same set
  // only when the other set has no free group.
  task automatic take_alternating(int s, int count);
    int free [2];
    int first;
    int set;
    int previous;
    free = '{0, 0};
    for (int g = 0; g < GROUPS; g++)
      if (!model.hold[s][g])
        free[g / (GROUPS / NUM_SETS)]++;
    first = taken[s].size();
    take_groups(s, count);
    for (int i = first; i < first + count; i++) begin
      set = int'(groups[taken[s][i]].base[8]);
      if (i > first && set == previous && free[1 - set] > 0)
        fail($sformatf("slice %0d handed out two groups of set %0d in a row while set %0d had a free group",
                       s, set, 1 - set));
      free[set]--;
      previous = set;
    end
  endtask

  task automatic wait_written(int tag);
    int waited;
    waited = 0;
    while (groups[tag].writes_left != 0) begin
      step();
      if (++waited > 5000) begin
        fail($sformatf("writes of group 0x%03x in slice %0d not accepted", groups[tag].base,
                       groups[tag].slice));
        finish_run();
      end
    end
  endtask

  task automatic wait_triangles(longint count);
    while (descriptors_accepted < count)
      step();
  endtask

  // a strip of isolated triangles over every slot of a group, three new records each
  task automatic read_group(int tag);
    for (int lane = 0; lane < LANES; lane += 3)
      send(make_desc(ref_of(tag, lane), ref_of(tag, (lane + 1) % LANES), ref_of(tag, (lane + 2) % LANES), 0));
  endtask

  function automatic real strip_rate(int from, int to);
    if (last_edges.size() <= to)
      return 0.0;
    return real'(to - from) / real'(last_edges[to] - last_edges[from]);
  endfunction

  // tests

  task automatic test_strip(bit pairs);
    real rate;
    strip_pairs = pairs;
    su_mode = SU_ALWAYS;
    run_strip(3000);
    drain();

    // 2,200 triangles after the first 600
    rate = strip_rate(600, 2800);
    if (pairs) begin
      $display("FIGURE pair_strip_triangles_per_cycle %.3f", rate);
      if (rate < 0.99)
        fail($sformatf("strip with vertices dealt in pairs ran at %.3f triangles per cycle, below 0.99", rate));
    end else begin
      $display("FIGURE strip_triangles_per_cycle %.3f", rate);
    end
    check_counts();
  endtask

  // Setup drops su_ready for 1 to 20 cycles at a time. Once in the run it
  // stays low until the descriptor queue fills and pd_ready falls.
  task automatic test_setup_stall();
    longint accepted_before;
    su_mode = SU_BURSTS;
    fork
      run_strip(2500);
    join_none
    wait_triangles(800);
    su_mode = SU_LOW;
    accepted_before = descriptors_accepted;
    wait_cycles(900);
    $display("the descriptor port took %0d descriptors while setup was stopped for 900 cycles (bench queue %0d, pd_valid %b)",
             descriptors_accepted - accepted_before, pd_queue.size(), pd_valid);
    if (pd_ready !== 1'b0)
      fail("pd_ready still high after 900 cycles without a setup beat taken");
    su_mode = SU_BURSTS;
    wait_triangles(2500);
    drain();
    check_counts();
  endtask

  task automatic test_random();
    su_mode = SU_RANDOM;
    su_percent = chance(30) ? 100 : 50 + below(45);
    wr_gap = chance(50) ? 0 : below(40);
    pd_gap = chance(50) ? 0 : below(40);
    reuse_percent = 15 + below(45);
    random_limit = 3 + below(4);
    $display("random traffic: su_ready %0d%%, write gaps %0d%%, descriptor gaps %0d%%, reuse %0d%%, %0d groups per SM",
             su_percent, wr_gap, pd_gap, reuse_percent, random_limit);
    run_random(1500);
    su_mode = SU_ALWAYS;
    drain();
    check_counts();
    check_errors();
  endtask

  // error injection at a quiet moment
  function automatic int unheld_group(int s);
    for (int g = GROUPS - 1; g >= 0; g--)
      if (!model.hold[s][g])
        return g;
    return -1;
  endfunction

  function automatic int readable_in_slice(int s);
    foreach (groups[t])
      if (groups[t].slice == s && groups[t].owner == OWNER_RANDOM && groups[t].writes_left == 0 &&
          !groups[t].released)
        return t;
    return -1;
  endfunction

  function automatic bit [REF_W-1:0] any_readable_ref();
    foreach (groups[t])
      if (groups[t].owner == OWNER_RANDOM && groups[t].writes_left == 0 && !groups[t].released)
        return ref_of(t, below(LANES));
    return '0;
  endfunction

  task automatic inject_unheld_write(int s);
    int g;
    g = unheld_group(s);
    push_write(s, SLOT_W'(g * LANES), below(COMPONENTS), '1, rand_record(), -1);
  endtask

  task automatic inject_misaligned_write(int s);
    int tag;
    int lane;
    int comp;
    tag = readable_in_slice(s);
    if (tag < 0) begin
      take_groups(s, 1);
      tag = taken[s][$];
      wait_written(tag);
    end
    lane = 1 + below(LANES - 3);
    comp = below(COMPONENTS);
    push_write(s, groups[tag].base | SLOT_W'(lane), comp, '1, rand_record(), -1);
    drain();

    // the dropped write must not show in the slots around it
    send(make_desc(ref_of(tag, lane), ref_of(tag, lane + 1), ref_of(tag, lane + 2), 0));
  endtask

  // (x, a, b) reads x from a free group. The same triangle again with rel
  // keeps x and releases its group, which is not held.
  task automatic inject_free_read(int s, output bit [DESC_W-1:0] desc);
    int g;
    bit [REF_W-1:0] first;
    bit [REF_W-1:0] second;
    g = unheld_group(s);
    first = any_readable_ref();
    second = any_readable_ref();
    desc = make_desc({2'(s), 4'(g), 5'(below(LANES))}, first, second, 0);
    send(desc);
  endtask

  // Every SM writes an unheld group in every cycle until ERR_COUNT0 reaches
  // each target in turn, about target / 4 cycles in all, and the count is
  // read at each.
  task automatic count_unheld_writes(longint targets [$]);
    int group [SLICES];
    longint queued;
    drain();
    for (int s = 0; s < SLICES; s++)
      group[s] = unheld_group(s);
    foreach (targets[i]) begin
      forever begin
        queued = 0;
        for (int s = 0; s < SLICES; s++)
          queued += wr_queue[s].size();
        if (longint'(model.err_count[ERR_WRITE_UNHELD]) + queued >= targets[i])
          break;
        for (int s = 0; s < SLICES; s++)
          if (wr_queue[s].size() < 2 && longint'(model.err_count[ERR_WRITE_UNHELD]) + queued < targets[i]) begin
            push_write(s, SLOT_W'(group[s] * LANES), below(COMPONENTS), rand32(), rand_record(), -1);
            queued++;
          end
        step();
      end
      drain();
      check_register(ADDR_ERR_COUNT0, "ERR_COUNT0");
    end
  endtask

  task automatic test_errors();
    bit [DESC_W-1:0] desc;
    cycle_limit = 40000;
    su_mode = SU_RANDOM;
    su_percent = 80;
    wr_gap = 20;
    pd_gap = 40;
    fork
      run_random(100000);
    join_none
    wait_cycles(300);

    for (int kind = 0; kind < ERROR_KINDS; kind++)
      for (int s = 0; s < SLICES; s++) begin
        drain();
        case (kind)
          ERR_WRITE_UNHELD: inject_unheld_write(s);
          ERR_WRITE_MISALIGNED: inject_misaligned_write(s);
          ERR_READ_FREE: inject_free_read(s, desc);
          default: begin
            inject_free_read(s, desc);
            drain();
            send(desc | (DESC_W'(1) << 33));
          end
        endcase
        drain();
        check_register(ADDR_ERR_STATUS, "ERR_STATUS");
        check_register(ADDR_ERR_COUNT0 + 12'(4 * kind), $sformatf("ERR_COUNT%0d", kind));
        paused = 0;
        wait_cycles(60);
      end

    // W1C of some bits, then of all, and counts cleared by any write
    drain();
    write_register(ADDR_ERR_STATUS, 32'h0000_5a5a, "ERR_STATUS");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    write_register(ADDR_ERR_STATUS, 32'hffff_ffff, "ERR_STATUS");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    write_register(ADDR_ERR_COUNT0, 32'h0, "ERR_COUNT0");
    write_register(ADDR_ERR_COUNT0 + 4, 32'hffff_ffff, "ERR_COUNT1");
    write_register(ADDR_ERR_COUNT0 + 8, 32'h1234_5678, "ERR_COUNT2");
    write_register(ADDR_ERR_COUNT0 + 12, 32'h1, "ERR_COUNT3");
    check_errors();

    // and a fresh error after the clears
    inject_unheld_write(2);
    paused = 0;
    wait_cycles(200);

    // ERR_COUNT0 on both sides of the carry out of its byte 1
    count_unheld_writes('{65530, 65540});
    paused = 0;
    wait_cycles(400);
    random_stop = 1;
    drain();
    check_errors();
    check_counts();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit slverr;
    realtime done_time;
    bit done;
    int last_tag [SLICES];
    longint fall;

    su_mode = SU_ALWAYS;
    fork
      run_strip(100000);
    join_none
    wait_triangles(500);

    // an error that the reset must clear
    push_write(3, groups[strip_groups[3][$]].base | 9'd5, 0, '1, rand_record(), -1);
    wait_cycles(100);
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    check_register(ADDR_ERR_COUNT0 + 4, "ERR_COUNT1");
    wait_triangles(1000);

    // rst_n alone, away from any clk edge
    @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b0;
    strip_stop = 1;
    strip_on = 0;
    su_mode = SU_LOW;
    for (int s = 0; s < SLICES; s++) begin
      last_tag[s] = strip_groups[s][$];
      wr_queue[s].delete();
      sm_wr_valid[s] = 1'b0;
      grp_want[s] = 0;
    end
    pd_queue.delete();
    pd_valid = 1'b0;
    fall = cycle;
    while (cycle < fall + 8)
      step();

    // first transfers, waiting at the closed ports: a write to a group held
    // before the reset, a hand-out, and the last triangle again, whose groups are free now
    pd_queue.delete();
    for (int s = 0; s < SLICES; s++) begin
      wr_queue[s].delete();
      push_write(s, groups[last_tag[s]].base, 1, '1, rand_record(), -1);
      grp_want[s] = 1;
    end
    send(last_accepted & ~(DESC_W'(1) << 33));

    // an APB access that reaches the core during its reset
    wait_cycles(4);
    done = 0;
    fork
      begin
        apb_access(0, ADDR_REC_COUNT, '0, value, slverr);
        done_time = $realtime;
        done = 1;
      end
    join_none
    while (cycle < fall + 90)
      step();
    #(period_ns * 0.41 * 1ns);
    rst_n = 1'b1;

    while (!done)
      step();
    if (done_time < reset_rise_time + 3 * period_ns * 1ns)
      fail("APB access completed while the core was in reset");
    if (value !== 32'h0 || slverr !== 1'b0)
      fail($sformatf("REC_COUNT reads %h slverr %b after the core reset, want 0", value, slverr));
    su_mode = SU_ALWAYS;
    drain();
    $display("ports closed %0d edges after rst_n was sampled low; pd_ready, sm0_wr_ready and sm0_grp_valid rose %0d, %0d and %0d edges after it was sampled high",
             closed_from - reset_fall, first_open[0] - reset_rise, first_open[1] - reset_rise,
             first_open[2] - reset_rise);

    for (int i = 0; i < FIRST_PORTS; i++)
      if (first_transfer[i] != first_open[i] || first_transfer[i] < 0)
        fail($sformatf("%s did not transfer in the first cycle that it was open",
                       i == 0 ? "pd" : $sformatf("sm%0d_%s", (i - 1) / 2, i % 2 ? "wr" : "grp")));
    check_errors();
    check_counts();

    // resets in the window of an isolated read
    for (int length = 8; length <= 10; length++)
      for (int offset = 4; offset <= 6; offset++)
        reset_under_read(offset, length);
    check_counts();

    // traffic again
    paused = 0;
    run_strip(800);
    drain();
    check_counts();
  endtask

  // A read of a written group of slice 3 is accepted at edge D, and rst_n is
  // first sampled low at edge D + offset and held low for `length` edges. The
  // internal reset acts from D + offset + 4, ahead of the record's beat, so
  // the record is lost and no beat may follow.
  task automatic reset_under_read(int offset, int length);
    int tag;
    longint previous_count;
    longint accepted;
    take_groups(3, 1);
    tag = taken[3][$];
    fill_group(tag);
    wait_written(tag);
    wait_cycles(8);

    previous_count = descriptors_accepted;
    send(make_desc(ref_of(tag, offset), ref_of(tag, offset), ref_of(tag, offset), 0));
    while (descriptors_accepted == previous_count)
      step();
    accepted = descriptor_cycle;
    while (cycle < accepted + offset - 1)
      step();
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    while (cycle < accepted + offset + length - 1)
      step();
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    step();
    if (reset_fall != accepted + offset || reset_rise != accepted + offset + length)
      fail($sformatf("rst_n was sampled low from edge %0d to %0d after a descriptor at edge %0d, want %0d to %0d",
                     reset_fall, reset_rise - 1, accepted, accepted + offset, accepted + offset + length - 1));
    drain();
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit slverr;
    su_mode = SU_ALWAYS;
    fork
      run_strip(2200);
    join_none
    wait_triangles(300);

    push_write(1, groups[strip_groups[1][$]].base | 9'd3, 2, '1, rand_record(), -1);
    wait_cycles(100);
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    check_count_live(ADDR_TRI_COUNT, "TRI_COUNT");

    // presetn alone, in the access phase of a read
    @(negedge pclk);
    apb_start(0, ADDR_TRI_COUNT, '0);
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    #3.3ns;
    presetn = 1'b0;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (10)
      @(negedge pclk);

    // the next access starts in the first pclk cycle after the reset
    presetn = 1'b1;
    apb_start(0, ADDR_CONFIG, '0);
    apb_finish(value, slverr);
    if (value !== CONFIG_VALUE || slverr !== 1'b0)
      fail($sformatf("CONFIG reads %h slverr %b right after the APB reset", value, slverr));
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    check_register(ADDR_ID, "ID");
    check_count_live(ADDR_TRI_COUNT, "TRI_COUNT");
    check_count_live(ADDR_REC_COUNT, "REC_COUNT");
    write_register(ADDR_ERR_STATUS, 32'h0000_0020, "ERR_STATUS");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");

    wait_triangles(2200);
    drain();
    check_counts();
    check_errors();
  endtask

  task automatic test_apb();
    bit [11:0] unmapped [] = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

    // constants, with the byte offset bits ignored
    check_register(12'h000, "ID");
    check_register(12'h003, "ID");
    check_register(12'h004, "CONFIG");
    check_register(12'h006, "CONFIG");
    write_register(ADDR_ID, 32'h0, "ID");
    write_register(ADDR_CONFIG, 32'hffff_ffff, "CONFIG");
    check_register(ADDR_ID, "ID");
    check_register(ADDR_CONFIG, "CONFIG");
    foreach (unmapped[i]) begin
      check_register(unmapped[i], "unmapped");
      write_register(unmapped[i], 32'hffff_ffff, "unmapped");
    end
    check_errors();
    check_counts();

    // counts under traffic, then exactly
    su_mode = SU_RANDOM;
    su_percent = 90;
    fork
      run_strip(1000);
    join_none
    wait_triangles(100);
    repeat (3) begin
      check_count_live(ADDR_TRI_COUNT, "TRI_COUNT");
      check_count_live(ADDR_REC_COUNT, "REC_COUNT");
    end
    wait_triangles(1000);
    drain();
    check_counts();
    write_register(ADDR_TRI_COUNT, 32'h0, "TRI_COUNT");
    write_register(ADDR_REC_COUNT, 32'h8000_0001, "REC_COUNT");
    check_counts();

    // error bits and counts
    for (int s = 0; s < SLICES; s++)
      inject_unheld_write(s);
    push_write(1, groups[strip_groups[1][$]].base | 9'd17, 4, '1, rand_record(), -1);
    drain();
    check_errors();
    write_register(ADDR_ERR_STATUS, 32'h0000_0011, "ERR_STATUS");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    write_register(ADDR_ERR_STATUS, 32'h0, "ERR_STATUS");
    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
    write_register(ADDR_ERR_COUNT0, 32'hdead_beef, "ERR_COUNT0");
    write_register(ADDR_ERR_STATUS, 32'hffff, "ERR_STATUS");
    check_errors();

    // more traffic after the clears
    paused = 0;
    su_mode = SU_ALWAYS;
    run_strip(300);
    drain();
    check_counts();
    check_errors();
  endtask

  task automatic test_latency();
    int tag [SLICES];
    su_mode = SU_ALWAYS;
    for (int s = 0; s < SLICES; s++) begin
      take_groups(s, 1);
      tag[s] = taken[s][0];
      fill_group(tag[s]);
    end
    for (int s = 0; s < SLICES; s++)
      wait_written(tag[s]);
    wait_cycles(40);

    latency_check = 1;
    for (int i = 0; i < 24; i++) begin
      int lane;
      lane = 3 * i % LANES;
      case (i % 3)
        0: send(make_desc(ref_of(tag[i % 4], lane), ref_of(tag[(i + 1) % 4], lane), ref_of(tag[(i + 2) % 4], lane), 0));
        1: send(make_desc(last_sent[1], last_sent[2], ref_of(tag[(i + 3) % 4], (lane + 1) % LANES), 0));
        default: send(make_desc(ref_of(tag[i % 4], (lane + 2) % LANES), ref_of(tag[i % 4], (lane + 2) % LANES),
                                ref_of(tag[i % 4], (lane + 2) % LANES), 0));
      endcase
      drain();
    end
    latency_check = 0;
    $display("FIGURE descriptor_to_setup_cycles %0d", latency_worst);
    check_counts();

    // reads beside writes of their set
    for (int s = 0; s < SLICES; s++)
      read_beside_writes(tag[s]);
    check_counts();

    // reads held at the write interlock
    read_behind_own_writes();
    read_beside_dropped_write(tag[2]);
    read_behind_queued_write(tag[0], 0);
    read_behind_queued_write(tag[0], 4);
    check_errors();
    check_counts();
  endtask

  // A read's beat pair goes first on its set, and only a write that has
  // waited 16 cycles may hold it back. So a single read must come as early
  // while its SM writes another group of the same set in every cycle as it
  // does with no writes.
  task automatic read_beside_writes(int tag);
    int s;
    int other;
    int quiet;
    int lane;
    s = groups[tag].slice;
    other = -1;
    while (other < 0) begin
      take_groups(s, 1);
      if (groups[taken[s][$]].base[8] == groups[tag].base[8])
        other = taken[s][$];
    end

    quiet = 0;
    for (int i = 0; i < 4; i++) begin
      send(make_desc(ref_of(tag, i), ref_of(tag, i), ref_of(tag, i), 0));
      drain();
      if (beat_latency > quiet)
        quiet = beat_latency;
    end
    if (quiet > quiet_latency)
      quiet_latency = quiet;

    lane = 4;
    for (int i = 0; i < 16; i++) begin
      repeat (8 + below(4)) begin
        if (wr_queue[s].size() < 3)
          push_write(s, groups[other].base, below(COMPONENTS), '1, rand_record(), other);
        step();
      end
      send(make_desc(ref_of(tag, lane), ref_of(tag, lane), ref_of(tag, lane), 0));
      while (pd_queue.size() > 0 || model.expected.size() > 0) begin
        if (wr_queue[s].size() < 3)
          push_write(s, groups[other].base, below(COMPONENTS), '1, rand_record(), other);
        step();
      end
      if (beat_latency > quiet)
        fail($sformatf("slice %0d record 0x%03x came %0d edges after its descriptor beside writes of its set, %0d without",
                       s, ref_of(tag, lane), beat_latency, quiet));
      lane = (lane + 1) % LANES;
    end
    while (wr_queue[s].size() > 0)
      step();
    read_group(other);
    drain();
  endtask

  // Interlock cases. A read waits while any write of its group is on its
  // way to the SRAM, whatever slots the write fills, so each of these reads
  // comes late, and the top's record_bound must let it.

  // sm1 takes group g, writes components 0 to 15 under a full mask and then
  // 16 to 31 without pair 0. The read of slot 0 is accepted the cycle after
  // the 16th write, while the other 16 still arrive back to back.
  task automatic read_behind_own_writes();
    int tag;
    longint handed;
    take_groups(1, 1);
    tag = taken[1][$];
    handed = cycle;
    for (int c = 0; c < COMPONENTS; c++)
      push_write(1, groups[tag].base, c, c < 16 ? '1 : 32'hFFFF_FFFC, rand_record(), tag);
    while (groups[tag].writes_left > 16)
      step();
    send(make_desc(ref_of(tag, 0), ref_of(tag, 0), ref_of(tag, 0), 0));
    drain();
    if (last_write_cycle[1] != handed + 32 || descriptor_cycle != handed + 17)
      fail($sformatf("writes of group 0x%03x ended %0d edges and its read was accepted %0d edges after the hand-out, want 32 and 17",
                     groups[tag].base, last_write_cycle[1] - handed, descriptor_cycle - handed));
    $display("slice 1 record 0x%03x, read under the writes of its own group, came %0d edges after its descriptor",
             ref_of(tag, 0), beat_latency);
    if (beat_latency <= quiet_latency)
      fail($sformatf("the read under the writes of its own group came %0d edges after its descriptor, no later than the %0d of a read alone, so it never waited at the interlock",
                     beat_latency, quiet_latency));
  endtask

  // A misaligned write that names the read's group is dropped, but until the
  // drop it counts as a write on its way. It is accepted 5 to 12 edges after
  // the read's descriptor, which covers the cycles in which the read reaches
  // the slice.
  task automatic read_beside_dropped_write(int tag);
    int s;
    longint previous_count;
    longint accepted;
    string edges;
    int late;
    s = groups[tag].slice;
    edges = "";
    late = 0;
    for (int offset = 5; offset <= 12; offset++) begin
      previous_count = descriptors_accepted;
      send(make_desc(ref_of(tag, offset), ref_of(tag, offset), ref_of(tag, offset), 0));
      while (descriptors_accepted == previous_count)
        step();
      accepted = descriptor_cycle;
      while (cycle < accepted + offset - 1)
        step();
      push_write(s, groups[tag].base | SLOT_W'(offset), below(COMPONENTS), '1, rand_record(), -1);
      drain();
      if (last_write_cycle[s] != accepted + offset)
        fail($sformatf("the misaligned write was accepted %0d edges after the descriptor, want %0d",
                       last_write_cycle[s] - accepted, offset));
      edges = {edges, $sformatf(" %0d", beat_latency)};
      if (beat_latency > quiet_latency)
        late++;
    end
    if (late == 0)
      fail($sformatf("no read beside a misaligned write of its group came later than the %0d edges of a read alone, so none waited at the interlock",
                     quiet_latency));
    $display("slice %0d reads beside a misaligned write of their group, 5 to 12 edges after the descriptor, came%s edges after it",
             s, edges);
  endtask

  // Reads of h hold their set while SM s writes group g of the same set, so
  // the write queue fills and sm_wr_ready falls. The reads of h stop when
  // `left` writes of g remain, and the read of g is accepted the cycle after
  // its last write. At most two triangles of h are in flight, because a full
  // descriptor queue would hold the read of g back behind them.
  task automatic read_behind_queued_write(int h, int left);
    int s;
    int g;
    int lane;
    longint stalls;
    longint last_write;
    s = groups[h].slice;
    g = -1;
    while (g < 0) begin
      take_groups(s, 1);
      if (groups[taken[s][$]].base[8] == groups[h].base[8])
        g = taken[s][$];
    end

    lane = 0;
    stalls = write_stalls[s];
    fill_group(g);
    while (groups[g].writes_left > 0) begin
      if (groups[g].writes_left > left + 1 && pd_queue.size() == 0 && model.expected.size() < 6) begin
        send(make_desc(ref_of(h, lane), ref_of(h, (lane + 1) % LANES), ref_of(h, (lane + 2) % LANES), 0));
        lane = (lane + 3) % LANES;
      end
      step();
    end
    last_write = last_write_cycle[s];
    send(make_desc(ref_of(g, 7), ref_of(g, 7), ref_of(g, 7), 0));
    drain();
    if (descriptor_cycle != last_write + 1)
      fail($sformatf("the read of group 0x%03x was accepted %0d edges after its last write, want 1", groups[g].base,
                     descriptor_cycle - last_write));
    if (write_stalls[s] == stalls)
      fail($sformatf("writes of group 0x%03x in slice %0d never found the write port stalled", groups[g].base, s));
    $display("slice %0d record 0x%03x, read behind its last write in a full write queue, came %0d edges after its descriptor",
             s, ref_of(g, 7), beat_latency);
    if (left == 0 && beat_latency <= quiet_latency)
      fail($sformatf("the read behind its last write in a full write queue came %0d edges after its descriptor, no later than the %0d of a read alone, so it never waited at the interlock",
                     beat_latency, quiet_latency));
  endtask

  task automatic test_overwrite();
    int tag;
    int other;
    bit [RECORD_W-1:0] first;
    bit [RECORD_W-1:0] second;
    bit [RECORD_W-1:0] full_write;
    bit [RECORD_W-1:0] override;
    bit [LANES-1:0] masks [5][2] = '{'{32'hffff_ffff, 32'h0000_0001}, '{32'hffff_0000, 32'h0000_ffff},
                                     '{32'haaaa_aaaa, 32'h5555_5555}, '{32'h0000_0002, 32'h0},
                                     '{32'h0000_000c, 32'h0000_0004}};
    int comps [5] = '{3, 5, 7, 9, 11};
    su_mode = SU_ALWAYS;

    // every group of slice 0, alternating sets, and then no offer
    take_alternating(0, GROUPS);
    wait_cycles(10);
    if (sm_grp_valid[0] !== 1'b0)
      fail("slice 0 offers a group while all of its groups are held");
    take_groups(2, 1);

    // a component twice under two masks: the last write wins for each pair it enables
    for (int i = 0; i < 2; i++) begin
      tag = i == 0 ? taken[0][0] : taken[2][0];
      for (int c = 0; c < COMPONENTS; c++)
        if (!(c inside {comps}))
          push_write(groups[tag].slice, groups[tag].base, c, '1, rand_record(), tag);
      foreach (comps[j]) begin
        first = rand_record();
        second = rand_record();
        push_write(groups[tag].slice, groups[tag].base, comps[j], masks[j][0], first, tag);
        if (masks[j][1] != 0)
          push_write(groups[tag].slice, groups[tag].base, comps[j], masks[j][1], second, tag);
        if (j == 0) begin
          full_write = first;
          override = second;
        end
      end
      wait_written(tag);

      // the model itself must give lanes 0 and 1 the override and the rest the full write
      for (int lane = 0; lane < LANES; lane++)
        if (model.store[i == 0 ? 0 : 2][int'(groups[tag].base) + lane][3] !=
            (lane < 2 ? override[32*lane +: 32] : full_write[32*lane +: 32]))
          fail($sformatf("model: lane %0d of component 3 breaks the pair rule", lane));
      read_group(tag);
      drain();
    end

    // Lifecycle: release the group, hand it out again and rewrite it. The
    // next triangle repeats the releasing one, so all three records must be
    // read again, with the new data.
    tag = taken[0][0];
    send(make_desc(ref_of(tag, 0), ref_of(tag, 1), ref_of(tag, 2), 1));
    drain();
    take_groups(0, 1);
    other = taken[0][$];
    if (groups[other].base != groups[tag].base)
      fail($sformatf("slice 0 handed out 0x%03x, but 0x%03x is its only free group", groups[other].base,
                     groups[tag].base));
    fill_group(other);
    wait_written(other);
    send(make_desc(ref_of(other, 0), ref_of(other, 1), ref_of(other, 2), 0));
    send(make_desc(ref_of(other, 1), ref_of(other, 2), ref_of(other, 0), 0));
    send(make_desc(ref_of(other, 5), ref_of(other, 6), ref_of(other, 7), 0));
    drain();

    // release every other group of slice 0 with a degenerate triangle, then take them again
    for (int i = 1; i < GROUPS; i++) begin
      tag = taken[0][i];
      send(make_desc(ref_of(tag, 0), ref_of(tag, 0), ref_of(tag, 0), 1));
    end
    drain();
    take_alternating(0, GROUPS - 1);
    drain();
    check_errors();
    check_counts();
  endtask

  // lone slice: keep at least two reads of group x waiting to be sent
  function automatic void lone_top_up(bit [SLOT_W-1:0] x, ref int lane);
    while (lone_reads.size() < 2) begin
      lone_reads.push_back(x | SLOT_W'(lane));
      lane = (lane + 1) % LANES;
    end
  endfunction

  function automatic bit lone_steady(int edges);
    for (int i = 0; i < edges; i++)
      if (!lone_seen[(cycle - i) % 64][1])
        return 0;
    return 1;
  endfunction

  // Reads of x hold set 0 with one beat pair after another while single
  // writes of y, in the same set, wait for it. A write accepted at edge A
  // enters the write queue at A + 3 (the input register and two rotator
  // stages) and has waited 16 cycles there at A + 19, so its set cycle ends
  // at the first pair boundary from A + 20. A beat is sampled on rb_* four
  // edges after its set cycle (five edges from request to beat 0, less the
  // request register), so the stream must miss exactly one beat 0, at the
  // first pair boundary from A + 24, and no beat before it.
  task automatic write_priority();
    localparam int WRITES = 6;
    bit [SLOT_W-1:0] in_set0 [$];
    bit [SLOT_W-1:0] x;
    bit [SLOT_W-1:0] y;
    int lane;
    int waited;
    int comp;
    longint accepted;
    longint gap;
    write_t w;

    lone_grp_want = 3;
    waited = 0;
    while (lone_held.size() < 3 && waited < 100) begin
      step();
      waited++;
    end
    foreach (lone_held[i])
      if (lone_held[i][SLOT_W-1] == 1'b0)
        in_set0.push_back(lone_held[i]);
    if (in_set0.size() < 2) begin
      fail("the lone slice handed out fewer than two groups of set 0 in three");
      return;
    end
    x = in_set0[0];
    y = in_set0[1];

    for (int c = 0; c < COMPONENTS; c++) begin
      w.slot = x;
      w.comp = 5'(c);
      w.mask = '1;
      w.data = rand_record();
      w.tag = -1;
      lone_writes.push_back(w);
    end
    while (lone_writes.size() > 0)
      step();
    wait_cycles(8);

    // Write i is offered after a beat (i + 1) % 2, so that it is accepted
    // beside beat i % 2, and the writes cover both phases and each queue
    // entry twice.
    lane = 0;
    for (int i = 0; i < WRITES; i++) begin
      waited = 0;
      do begin
        lone_top_up(x, lane);
        step();
        waited++;
      end while (!(lone_steady(8) && lone_seen[cycle % 64][0] == 1'((i + 1) % 2)) && waited < 200);
      if (waited >= 200) begin
        fail("reads of the lone slice never held their set without a break");
        break;
      end

      comp = 5 * i % COMPONENTS;
      w.slot = y;
      w.comp = 5'(comp);
      w.mask = '1;
      w.data = rand_record();
      w.tag = -1;
      lone_writes.push_back(w);
      accepted = lone_accepted;
      waited = 0;
      while (lone_accepted == accepted && waited < 20) begin
        lone_top_up(x, lane);
        step();
        waited++;
      end
      if (lone_accepted == accepted) begin
        fail($sformatf("the lone slice did not accept component %0d of group 0x%03x", comp, y));
        break;
      end
      accepted = lone_accepted;
      gap = accepted + 24 + longint'(lone_seen[accepted % 64][0]);

      while (cycle < gap + 1) begin
        lone_top_up(x, lane);
        step();
      end
      for (longint e = accepted - 7; e < gap; e++)
        if (!lone_seen[e % 64][1])
          fail($sformatf("the reads of the lone slice missed a beat at edge %0d, before the write accepted at edge %0d had waited 16 cycles",
                         e, accepted));
      if (lone_seen[gap % 64][1])
        fail($sformatf("a write accepted at edge %0d had not taken set 0 from the reads by the pair boundary of edge %0d",
                       accepted, gap));
      if (lone_seen[(gap + 1) % 64] != 2'b10)
        fail($sformatf("the reads of the lone slice did not go on with beat 0 at edge %0d", gap + 1));
    end

    // every written component of y read back, in lanes 0 and 31
    waited = 0;
    while ((lone_reads.size() > 0 || lone_pending.size() > 0) && waited < 100) begin
      step();
      waited++;
    end
    lone_reads.push_back(y);
    lone_reads.push_back(y | SLOT_W'(LANES - 1));
    waited = 0;
    while ((lone_reads.size() > 0 || lone_pending.size() > 0 || lone_writes.size() > 0) && waited < 200) begin
      step();
      waited++;
    end
    if (waited >= 200)
      fail("reads of the lone slice did not finish");
  endtask

  task automatic test_set_busy();
    int in_set [2][$];
    int busy;
    int a;
    int b;
    int c;
    int d;
    int lane;
    int sent;
    longint start_cycle;
    su_mode = SU_ALWAYS;

    write_priority();

    take_groups(0, 6);
    for (int i = 0; i < 6; i++)
      in_set[groups[taken[0][i]].base[8]].push_back(taken[0][i]);
    busy = in_set[0].size() >= 3 ? 0 : 1;
    if (NUM_SETS == 1)
      in_set[1].push_back(in_set[0][3]);
    if (in_set[busy].size() < 3 || in_set[1 - busy].size() < 1) begin
      fail("six hand-outs of slice 0 did not cover both sets");
      return;
    end
    a = in_set[busy][0];
    b = in_set[busy][1];
    c = in_set[busy][2];
    d = in_set[1 - busy][0];
    fill_group(a);
    fill_group(b);
    wait_written(a);
    wait_written(b);
    wait_cycles(20);

    // reads of a and b hold the busy set while the SM writes d in the other set, then c
    lane = 0;
    sent = 0;
    start_cycle = -1;
    longest_write_gap[0] = 0;
    slice0_records = 0;
    while (sent < 40 || groups[c].writes_left != 0 || wr_queue[0].size() != 0) begin
      while (pd_queue.size() < 6) begin
        send(make_desc(ref_of(lane < 32 ? a : b, lane % 32), ref_of(lane < 32 ? a : b, (lane + 1) % 32),
                       ref_of(lane < 32 ? a : b, (lane + 2) % 32), 0));
        lane = (lane + 3) % 64;
        sent++;
      end
      if (sent >= 12 && start_cycle < 0) begin
        start_cycle = cycle;
        slice0_records = 0;
        last_write_cycle[0] = cycle;
        longest_write_gap[0] = 0;
        fill_group(d);
        fill_group(c);
      end
      step();
      if (sent > 2000) begin
        fail("writes into the busy set made no progress");
        break;
      end
    end
    $display("slice 0 took 64 writes in %0d cycles while giving %.2f records per cycle, longest gap %0d cycles",
             cycle - start_cycle, real'(slice0_records) / real'(cycle - start_cycle), longest_write_gap[0]);
    if (longest_write_gap[0] > 48)
      fail($sformatf("a write waited %0d cycles for a set held by reads", longest_write_gap[0]));
    drain();

    // every accepted write read back
    read_group(d);
    read_group(c);
    drain();
    check_counts();

    // request queues full, with setup ready and then stalling
    for (int stalled = 0; stalled < 2; stalled++)
      for (int s = 0; s < SLICES; s++)
        fill_request_queue(s, stalled, 6);
    check_counts();
  endtask

  // The group's own records again, so that a read gives the same data
  // whether or not it sees these writes.
  function automatic void rewrite_group(int tag, int count);
    for (int i = 0; i < count; i++)
      push_write(groups[tag].slice, groups[tag].base, i % COMPONENTS, '1,
                 model.component(groups[tag].slice, groups[tag].base, 5'(i % COMPONENTS)), -1);
  endfunction

  // Reads of a wait while SM s keeps writing a, so requests pile up in the
  // slice's queue. (b, y, x) with rel after (b, x, y) keeps all three
  // references, so its release goes as a request of its own, with a credit
  // but no merger record, and the next reads find the queue full while a
  // record is free. The release goes a cycle later in each round, to move its
  // grant across the return of the credit of b.
  task automatic fill_request_queue(int s, bit stalled, int rounds);
    int a;
    int b;
    int lane;
    longint accepted_before;
    bit [REF_W-1:0] first;
    bit [REF_W-1:0] x;
    bit [REF_W-1:0] y;
    a = -1;
    lane = 0;
    for (int round = 0; round < rounds; round++) begin
      take_groups(s, a < 0 ? 2 : 1);
      if (a < 0)
        a = taken[s][taken[s].size() - 2];
      b = taken[s][$];
      for (int i = round == 0 ? 0 : 1; i < 2; i++)
        fill_group(i == 0 ? a : b);
      wait_written(b);
      wait_cycles(8);

      su_mode = stalled ? SU_RANDOM : SU_ALWAYS;
      su_percent = 35;
      rewrite_group(a, 80);
      wait_cycles(6);
      first = ref_of(b, below(LANES));
      x = ref_of(a, lane);
      y = ref_of(a, (lane + 1) % LANES);
      accepted_before = descriptors_accepted;
      send(make_desc(first, x, y, 0));
      while (descriptors_accepted == accepted_before)
        step();
      wait_cycles(2 + round % 6);
      send(make_desc(first, y, x, 1));
      groups[b].released = 1;
      lane = (lane + 2) % LANES;
      for (int i = 0; i < 2; i++) begin
        send(make_desc(ref_of(a, lane), ref_of(a, (lane + 1) % LANES), ref_of(a, (lane + 2) % LANES), 0));
        lane = (lane + 3) % LANES;
      end

      while (wr_queue[s].size() > 0)
        step();
      if (round == rounds - 1) begin
        send(make_desc(ref_of(a, 0), ref_of(a, 0), ref_of(a, 0), 1));
        groups[a].released = 1;
      end
      drain();
      su_mode = SU_ALWAYS;
    end
  endtask

  task automatic finish_run();
    $display("test %s: %0d cycles, %0d descriptors, %0d triangles completed, %0d writes", test_name, cycle,
             descriptors_accepted, last_edges.size(),
             writes_accepted[0] + writes_accepted[1] + writes_accepted[2] + writes_accepted[3]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    foreach (group_tag[s, g])
      group_tag[s][g] = -1;
    for (int s = 0; s < SLICES; s++) begin
      grp_want[s] = 0;
      writes_accepted[s] = 0;
      write_stalls[s] = 0;
      last_write_cycle[s] = 0;
      longest_write_gap[s] = 0;
      strip_owned[s] = 0;
      random_owned[s] = 0;
    end
    for (int i = 0; i < FIRST_PORTS; i++) begin
      first_open[i] = -1;
      first_transfer[i] = -1;
    end

    // Both resets for 150 clk cycles, which is 10 of pclk. Until a reset
    // has passed its synchronizer, the registers hold their power-up values
    // and the design's internal resets may read high, so its assertions are
    // switched on only after 120 edges of clk (8 of pclk), where each
    // synchronizer needs four of its own clock.
    $assertoff(0, dut);
    repeat (120)
      @(posedge clk);
    $asserton(0, dut);
    repeat (30)
      @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    lone_rst_n = 1'b1;
    repeat (12)
      @(posedge clk);
    checking = 1;
    wait_cycles(4);

    case (test_name)
      "workload": test_strip(0);
      "pairs": test_strip(1);
      "random": test_random();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "setup_stall": test_setup_stall();
      "latency": test_latency();
      "overwrite": test_overwrite();
      "set_busy": test_set_busy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
