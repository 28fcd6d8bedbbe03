diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,8 +27,11 @@
 
 ``design.json`` lists the twelve runs. Each run is a ``+test=`` plusarg, with
 ``+seed=`` for the random runs, and sign-off adds ``+period_ns=0.6667`` last.
-The SRAM models in ``models/`` stand in for the macros. A run ends with the
-line ``BENCH PASS``, or ``BENCH FAIL`` after the failed checks. For example::
+A run may name a second test with ``+then=``, which starts where the first
+one ended, without a reset of its own. Only ``core_reset`` and ``apb_reset``
+share a run in this way. The SRAM models in ``models/`` stand in for the
+macros. A run ends with the line ``BENCH PASS``, or ``BENCH FAIL`` after the
+failed checks. For example::
 
     verilator --binary --timing -Wno-fatal -j 4 --top-module vor_tb \
         --timescale 1ns/1ps <design files> \
@@ -37,8 +40,9 @@
 
 Sign-off lets Verilator's warnings pass, and a build by hand needs
 ``-Wno-fatal`` for the same, since the delays that the bench computes from
-``period_ns`` draw warnings. All twelve runs take about 16 s together in
-Verilator, against the 40 s that sign-off allows.
+``period_ns`` draw warnings. All twelve runs take about 21 s together in
+Verilator, against the 40 s that sign-off allows, and ``errors`` and
+``presets`` take about 2.3 s each.
 
 Checks in every run
 -------------------
@@ -52,8 +56,8 @@
 * ``so_out`` equals ``so_in`` of two cycles before, in every cycle.
 * The ports are closed during a core reset, ``apb_ready`` is low during an
   APB reset, and no handshake output is unknown.
-* A watchdog of 20,000 cycles (40,000 in the errors run), and at most 3,000
-  cycles without a beat while one is due.
+* A watchdog of 20,000 cycles for each test (40,000 in ``errors`` and 60,000
+  in ``presets``), and at most 3,000 cycles without a beat while one is due.
 
 Runs
 ----
@@ -82,27 +86,35 @@
    * - ``errors``
      - 30,450
      - Each error kind on each slice under random traffic, with
-       ``ERR_STATUS`` and the count read after each, then W1C and clears.
+       ``ERR_STATUS`` and the count read after each, then W1C and loads of
+       the counts.
        Then every SM writes an unheld group in every cycle until
        ``ERR_COUNT0`` reads exactly 65,530 and then 65,540, on both sides of
        the carry into its byte 2, and random traffic goes on.
-   * - ``core_reset``
-     - 4,410
+   * - ``core_reset`` then ``apb_reset``
+     - 7,400
      - ``rst_n`` alone in mid-strip, away from a ``clk`` edge. The ports
        close, an APB access waits for the core, every port transfers in its
        first open cycle, and the counts clear. Then nine short resets, each
        in the window of an isolated read of slice 3, which must lose the
-       record (below), and a strip runs again.
-   * - ``apb_reset``
-     - 3,180
-     - ``presetn`` alone in the access phase of a read. The next access
+       record (below), and a strip runs again. Then ``presetn`` alone in the
+       access phase of a read. The next access
        starts in the first ``pclk`` cycle after it, and the core's counts
        run on.
    * - ``apb``
      - 6,580
      - ``ID`` and ``CONFIG`` with byte offsets, writes to read-only and
        unmapped addresses, counts under traffic and exactly, W1C of
-       ``ERR_STATUS`` and clears of the counts.
+       ``ERR_STATUS`` and loads of the counts.
+   * - ``presets``
+     - 37,100
+     - ``ID``, then every count loaded with distinct values, all ones and
+       zero and read back. Each error count loaded just below the carries
+       into bytes 1 to 3, below a byte that is not full and below all ones,
+       and given an exact number of errors of its kind, to saturation and
+       past it, then loaded below a carry again. ``TRI_COUNT`` and
+       ``REC_COUNT`` the same, and through all ones. Each count loaded in
+       the cycle of events (below), and a core reset after a write.
    * - ``setup_stall``
      - 5,310
      - A strip with ``su_ready`` dropped for 1 to 20 cycles at a time, and
@@ -258,6 +270,46 @@
 triangle, while the bench's own checks all passed. The target takes about
 4 s, 2 s for each run.
 
+Loads beside events
+~~~~~~~~~~~~~~~~~~~
+
+A write to a count wins over the events of its own core cycle, and the
+bench can check this exactly only if it knows that cycle. The request of an
+access rises on a ``pclk`` edge and is sampled by ``clk``. When that edge
+falls in the middle half of a ``clk`` period, the core takes the access up a
+fixed number of ``clk`` edges later, the same for a read and a write. The
+bench therefore times these accesses from the last ``clk`` edge before the
+request (the anchor), which it knows 30 edges ahead, and places the events
+at the ports by that edge.
+
+For each count, a search first finds the last edge whose events an aligned
+read includes. Each probe is a read with one cycle of events at a chosen
+edge between 24 before and 11 after the anchor, and the value read (with or
+without those events) halves the range, so six probes are enough. The
+bench measures the edge in every run rather than assuming it, because it
+depends on the handshake and the event paths, which the interface leaves
+open. In this design it is 2 edges before the anchor for the write errors,
+11 before for the read and release errors, and 2 after for the triangle and
+record counts.
+
+The count is then loaded with ``0x00FF_FFFF`` (error counts) or all ones,
+and an aligned write meets events at that edge, which carry into every
+upper byte. Those events must be lost, and later events must carry through
+the loaded bytes. The events are four writes with errors (kinds 0 and 1),
+one read of a free group (kind 2), the release of an unheld group after a
+read of the same slot (kind 3), a triangle that keeps all its references
+(``TRI_COUNT``), and ``su_ready`` raised for one cycle over queued record
+beats (``REC_COUNT``).
+
+On a copy of the RTL in which an upper byte steps instead of loading when a
+carry meets the load, every count failed here, for example with
+"ERR_COUNT0 at 0x010 reads 01000101 slverr 0, want 13000001 slverr 0". With
+the low byte keeping its events instead of the load, the run failed with
+"ERR_COUNT0 at 0x010 reads 12ffff0b slverr 0, want 13000001 slverr 0". No
+other run catches either fault. Without the saturation line of the counter,
+every error count failed at its saturation check, the first with "ERR_COUNT0
+at 0x010 reads ffffff24 slverr 0, want ffffffff slverr 0".
+
 Mutants
 -------
 
@@ -267,7 +319,10 @@
 unchanged RTL there. The slice's figures come from the whole sign-off run
 of the slice on 2026-12-23 (*Record bound and the landing checks*), and the
 top's from CI's run of the checks lock, design, bench, mutants and coverage
-at commit ``3935857`` on the same day, both with this bench.
+on the patched RTL at commit ``3935857`` on the same day, both with this
+bench. The top's draw differs from release 1.0's because the RTL changed.
+Release 1.0's top keeps 18 of its 20 control mutants, with survivors 100
+and 105.
 
 .. list-table::
    :header-rows: 1
@@ -282,8 +337,8 @@
      - none
    * - Top
      - 30 of 30, mutants 5 and 10 proved equivalent, 3 set aside
-     - 18 of 20
-     - 100 and 105
+     - 17 of 20
+     - 98, 103 and 109
 
 The whole sign-off run of the slice's layout of run slice-e1 on 2026-12-21
 had left four faults of the write queue's wait counter:
@@ -304,7 +359,8 @@
 ----------------------------------
 
 **Age of a waiting write at the top** (``vor_slice_write_queue.sv``, bit 2
-of ``age`` in ``u_slice1``, fault 105 of the top's draw). The fault moves
+of ``age`` inverted in entry 0 of ``u_slice1``, fault 103 of the top's draw,
+and bit 1 stuck at 1 in entry 2 of ``u_slice0``, fault 109). The fault moves
 the write's priority from 16 to 20 cycles of waiting. Behind the top a
 write waits 16 cycles only if reads take its set in about 14 of those
 cycles, and a slice's reads are limited by its four merger records, each
@@ -312,23 +368,16 @@
 load of one set in the bench (``set_busy``) gives 0.34 records per cycle and
 a longest gap of 9 cycles between writes (the bench allows 48), so no write
 behind the top ever reaches its priority, and the fault changes nothing at
-the top's ports. The
-same fault in every slice, on a copy of the RTL, fails the write-priority
-part of ``set_busy`` on ``lone``.
+the top's ports. Fault 109 moves the same priority by a few cycles, so the
+same argument holds. In release 1.0's draw, fault 105 (bit 2 of ``age`` in
+``u_slice1``) put in every slice on a copy of the RTL failed the
+write-priority part of ``set_busy`` on ``lone``. Faults 103 and 109 were not
+tried there.
 
 **Reset of the accepted flag** (``vor_top_desc_queue.sv``, ``accepted``,
-fault 100 of the top's draw). ``accepted`` is the descriptor handshake one
+fault 98 of the top's draw, 100 in release 1.0's). ``accepted`` is the descriptor handshake one
 cycle late, and only ``TRI_COUNT`` uses it. Without its reset it can be high
 in the first cycle of a core reset, but ``TRI_COUNT`` is held clear in that
 cycle, and from the second cycle ``pd_ready`` is low, so ``accepted`` has
 fallen before the count leaves reset. Only an internal reset of one cycle
 would show it, and ``rst_n`` must stay low for at least 8 cycles.
-
-**Carry into byte 3 of a count** (``vor_top_counter.sv``, ``carry[3]`` of
-``ERR_COUNT0``). Byte 3 steps only when a count passes 16,777,215, and the
-fastest count, ``ERR_COUNT0`` at four errors a cycle, needs 4.2 million
-cycles to get there, about six minutes in Verilator against 40 s for all
-runs. A write can only clear a count, so no run can start one near the
-carry. A preload of the count from the bench would reach inside the design,
-and on a scratch copy of the bench with such a force sign-off's design check
-failed ``bench/inside``. The fault is not in either level's current draw.
diff -ruN a/tb/vor_tb.sv b/tb/vor_tb.sv
--- a/tb/vor_tb.sv
+++ b/tb/vor_tb.sv
@@ -179,9 +179,15 @@
 
   // the run
   string       test_name = "workload";
+  string       next_test = "";
+  string       run_name;
+  longint      test_start = 0;
+  longint      descriptors_before = 0;
   int unsigned seed = 1;
   real         period_ns = 0.6667;
   real         tick_ns = 0.08;
+  real         clk_period = 0.667;
+  realtime     clk_rise_time = 0;
   longint      cycle = 0;
   longint      pcycle = 0;
   longint      cycle_limit = 20000;
@@ -203,6 +209,7 @@
     tick_ns = period_ns / 8.0;
     high_ps = int'(period_ns * 500.0);
     low_ps = int'(period_ns * 1000.0) - high_ps;
+    clk_period = real'(high_ps + low_ps) / 1000.0;
     forever begin
       #(high_ps * 1ps);
       clk = 1'b1;
@@ -443,6 +450,7 @@
   int     beat_latency = 0;
   int     quiet_latency = 0;
   int     slice0_records = 0;
+  longint last_record_cycle = -1;
   bit     latency_check = 0;
   longint last_progress = 0;
 
@@ -457,10 +465,16 @@
   bit random_on = 0;
   int fresh_tag = -1;
 
+  // a load of the model due at a known edge, for a write aligned to clk
+  longint    load_edge = -1;
+  bit [11:0] load_address;
+  bit [31:0] load_data;
+
   // Every check and every update of the model happens here, on the values
   // that the edge samples.
   always @(posedge clk) begin
     cycle++;
+    clk_rise_time = $realtime;
 
     // feedthrough: so_out in the cycle before this edge is so_in of three edges back
     phase++;
@@ -489,9 +503,11 @@
     if (checking) begin
       monitor();
       lone_monitor();
+      if (cycle == load_edge)
+        void'(model.register_write(load_address, load_data));
     end
 
-    if (cycle > cycle_limit) begin
+    if (cycle - test_start > cycle_limit) begin
       fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
       finish_run();
     end
@@ -746,6 +762,8 @@
                            want.record_ref, c, su_data[32*c +: 32], want.data[32*c +: 32]));
     end
     model.beat_taken(want.rec);
+    if (want.rec)
+      last_record_cycle = cycle;
     if (want.rec && want.record_ref[10:9] == 0)
       slice0_records++;
 
@@ -862,6 +880,42 @@
       fail($sformatf("%s reads %0d under traffic, want %0d to %0d", name, value, low, high));
   endtask
 
+  // An access whose request rises in the middle half of a clk period is
+  // taken up by the core a fixed number of edges after that pclk edge, the
+  // same for a read and a write, so the bench can place events in the core
+  // cycle of the access. The anchor is the last clk edge before the request
+  // rises, and it is known 20 ns (30 edges) ahead.
+  longint access_anchor = -1;
+
+  task automatic apb_aligned(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
+                             output bit slverr);
+    realtime request_time;
+    real periods;
+    real fraction;
+    int waited;
+    access_anchor = -1;
+
+    // the last handshake must have returned to zero
+    repeat (6)
+      @(negedge pclk);
+    waited = 0;
+    do begin
+      @(posedge pclk);
+      request_time = $realtime + 20.0;
+      periods = (request_time - clk_rise_time) / clk_period;
+      fraction = periods - $floor(periods);
+      if (++waited > 400) begin
+        fail("no pclk edge fell in the middle of a clk period");
+        finish_run();
+      end
+    end while (fraction < 0.25 || fraction > 0.75);
+    access_anchor = cycle + longint'($floor(periods));
+    @(posedge pclk);
+    @(negedge pclk);
+    apb_start(write, addr, wdata);
+    apb_finish(rdata, slverr);
+  endtask
+
   task automatic check_counts();
     check_register(ADDR_TRI_COUNT, "TRI_COUNT");
     check_register(ADDR_REC_COUNT, "REC_COUNT");
@@ -1160,8 +1214,9 @@
     end
   endtask
 
+  // count from the start of the test
   task automatic wait_triangles(longint count);
-    while (descriptors_accepted < count)
+    while (descriptors_accepted - descriptors_before < count)
       step();
   endtask
 
@@ -1622,6 +1677,328 @@
     check_errors();
   endtask
 
+  // presets of the counts
+
+  localparam int SOURCE_TRIANGLES = ERROR_KINDS;
+  localparam int SOURCE_RECORDS = ERROR_KINDS + 1;
+
+  function automatic string count_name(bit [11:0] addr);
+    if (addr == ADDR_TRI_COUNT)
+      return "TRI_COUNT";
+    if (addr == ADDR_REC_COUNT)
+      return "REC_COUNT";
+    return $sformatf("ERR_COUNT%0d", (addr - ADDR_ERR_COUNT0) / 4);
+  endfunction
+
+  // the error counts, TRI_COUNT and REC_COUNT, each named by its event source
+  function automatic bit [11:0] count_address(int source);
+    if (source == SOURCE_TRIANGLES)
+      return ADDR_TRI_COUNT;
+    if (source == SOURCE_RECORDS)
+      return ADDR_REC_COUNT;
+    return ADDR_ERR_COUNT0 + 12'(4 * source);
+  endfunction
+
+  // a write that the slice drops with an error of kind 0 or 1
+  function automatic void push_error_write(int s, int kind);
+    int g;
+    g = unheld_group(s);
+    if (kind == ERR_WRITE_MISALIGNED)
+      push_write(s, SLOT_W'(g * LANES + 1 + below(LANES - 1)), below(COMPONENTS), '1, rand_record(), -1);
+    else
+      push_write(s, SLOT_W'(g * LANES), below(COMPONENTS), '1, rand_record(), -1);
+  endfunction
+
+  // A slot of a free group. The lane moves on with every triangle, so that
+  // no triangle keeps a reference of the one before.
+  int free_lane = 0;
+
+  function automatic bit [REF_W-1:0] free_ref(int s);
+    return {2'(s), 4'(unheld_group(s)), 5'(free_lane % LANES)};
+  endfunction
+
+  task automatic check_every_count();
+    check_register(ADDR_ERR_STATUS, "ERR_STATUS");
+    for (int source = 0; source < 6; source++)
+      check_register(count_address(source), count_name(count_address(source)));
+  endtask
+
+  task automatic wait_beats();
+    while (pd_queue.size() > 0 || model.expected.size() > 0)
+      step();
+    wait_cycles(4);
+  endtask
+
+  // Exactly count errors of one kind. Writes go four to a cycle. A read of a
+  // free group is finished before the next names that group, since a second
+  // read while the first is in flight is no error. A release of an unheld
+  // group follows a read of the same slot, so it also adds an error of kind 2.
+  task automatic inject_errors(int kind, int count);
+    bit [2:0][REF_W-1:0] refs;
+    int reads;
+    int left;
+    if (kind == ERR_WRITE_UNHELD || kind == ERR_WRITE_MISALIGNED) begin
+      for (int i = 0; i < count; i++)
+        push_error_write(i % SLICES, kind);
+    end else begin
+      left = count;
+      while (left > 0) begin
+        reads = kind == ERR_READ_FREE && left >= 3 ? 3 : 1;
+        for (int p = 0; p < 3; p++)
+          refs[p] = p < reads ? free_ref((free_lane + p) % SLICES) : refs[0];
+        free_lane++;
+        send(make_desc(refs[0], refs[1], refs[2], 0));
+        if (kind == ERR_RELEASE_UNHELD)
+          send(make_desc(refs[0], refs[1], refs[2], 1));
+        wait_beats();
+        left -= kind == ERR_READ_FREE ? reads : 1;
+      end
+    end
+    drain();
+  endtask
+
+  // triangles of three new records each, over the groups in tags
+  int read_lane = 0;
+
+  task automatic read_triangles(int tags [SLICES], int count);
+    for (int i = 0; i < count; i++) begin
+      send(make_desc(ref_of(tags[i % SLICES], read_lane), ref_of(tags[(i + 1) % SLICES], read_lane),
+                     ref_of(tags[(i + 2) % SLICES], read_lane), 0));
+      read_lane = (read_lane + 1) % (LANES - 1);
+    end
+  endtask
+
+  // The descriptor for one cycle of events. A release of an unheld group
+  // must follow a read of the same slot, which is made here.
+  task automatic prepare_events(int source, bit [DESC_W-1:0] kept, output bit [DESC_W-1:0] desc);
+    bit [REF_W-1:0] slot_ref;
+    desc = kept;
+    if (source == ERR_READ_FREE || source == ERR_RELEASE_UNHELD) begin
+      slot_ref = free_ref(free_lane % SLICES);
+      free_lane++;
+      desc = make_desc(slot_ref, slot_ref, slot_ref, 0);
+      if (source == ERR_RELEASE_UNHELD) begin
+        send(desc);
+        wait_beats();
+        desc[33] = 1'b1;
+      end
+    end
+  endtask
+
+  // One cycle of events: a write with an error from every SM, a
+  // descriptor, or su_ready raised over a queue of record beats.
+  function automatic void push_events(int source, bit [DESC_W-1:0] desc);
+    if (source == ERR_WRITE_UNHELD || source == ERR_WRITE_MISALIGNED)
+      for (int s = 0; s < SLICES; s++)
+        push_error_write(s, source);
+    else if (source == SOURCE_RECORDS)
+      su_mode = SU_ALWAYS;
+    else
+      send(desc);
+  endfunction
+
+  // An aligned access to the count of source, with one cycle of its events
+  // at the given edge from the anchor. A write is due in the model after
+  // the events of that edge.
+  task automatic access_beside_events(bit write, int source, bit [31:0] wdata, int offset,
+                                      bit [DESC_W-1:0] desc, output bit [31:0] rdata);
+    bit [11:0] addr;
+    bit slverr;
+    bit arrived;
+    longint at;
+    longint accepted_before;
+    addr = count_address(source);
+    access_anchor = -1;
+    fork
+      apb_aligned(write, addr, wdata, rdata, slverr);
+      begin
+        while (access_anchor < 0)
+          step();
+        at = access_anchor + offset;
+        if (at <= cycle + 1)
+          fail($sformatf("the events beside an access to %s are due at edge %0d, too soon", count_name(addr), at));
+        if (write) begin
+          load_edge = at;
+          load_address = addr;
+          load_data = wdata;
+        end
+        while (cycle < at - 1)
+          step();
+        accepted_before = descriptors_accepted;
+        push_events(source, desc);
+        step();
+        if (source == SOURCE_RECORDS) begin
+          su_mode = SU_LOW;
+          arrived = last_record_cycle == at;
+        end else if (source == ERR_WRITE_UNHELD || source == ERR_WRITE_MISALIGNED) begin
+          arrived = 1;
+          for (int s = 0; s < SLICES; s++)
+            arrived &= last_write_cycle[s] == at;
+        end else begin
+          arrived = descriptors_accepted == accepted_before + 1;
+        end
+        if (!arrived)
+          fail($sformatf("the events beside an access to %s did not come at edge %0d", count_name(addr), at));
+      end
+    join
+    if (slverr !== 1'b0)
+      fail($sformatf("aligned access to %s gives slverr %b", count_name(addr), slverr));
+    wait_cycles(4);
+  endtask
+
+  // The last edge, counted from the anchor, whose events an aligned read of
+  // the count includes. An aligned write loads the count in the core cycle
+  // of these events. Each probe is a read with one cycle of events, and
+  // halves the range.
+  task automatic find_access_edge(int source, bit [DESC_W-1:0] kept, output int offset);
+    bit [31:0] unchanged;
+    bit [31:0] value;
+    bit [DESC_W-1:0] desc;
+    bit ignored;
+    int low;
+    int high;
+    int middle;
+    low = -24;
+    high = 12;
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      prepare_events(source, kept, desc);
+      unchanged = model.register(count_address(source), ignored);
+      access_beside_events(0, source, '0, middle, desc, value);
+      if (value == unchanged) begin
+        high = middle;
+      end else begin
+        low = middle;
+        if (value != model.register(count_address(source), ignored))
+          fail($sformatf("aligned read of %s gives %h, want %h or %h", count_name(count_address(source)), value,
+                         unchanged, model.register(count_address(source), ignored)));
+      end
+    end
+    if (low == -24 || high == 12)
+      fail($sformatf("no edge from -24 to 11 takes the events of an aligned access to %s",
+                     count_name(count_address(source))));
+    offset = low;
+  endtask
+
+  task automatic test_presets();
+    int tag [SLICES];
+    int offset;
+    bit [11:0] addr;
+    bit [31:0] value;
+    bit [31:0] loads [$];
+    int events [$];
+    bit [DESC_W-1:0] kept;
+    bit [DESC_W-1:0] desc;
+    longint fall;
+    cycle_limit = 60000;
+    su_mode = SU_ALWAYS;
+    check_register(ADDR_ID, "ID");
+
+    // every count loaded and read back, upwards and then downwards
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < 6; i++) begin
+        addr = count_address(round % 2 == 0 ? i : 5 - i);
+        value = 32'h1e5a_c387 ^ (32'h1111_1111 * 32'(i));
+        value = round == 0 ? value : round == 1 ? ~value : round == 2 ? 32'hffff_ffff : 32'h0;
+        write_register(addr, value, count_name(addr));
+      end
+      check_every_count();
+    end
+
+    // Error counts from preset values: carries into bytes 1 to 3, a carry
+    // that stops below a byte that is not full, saturation with events
+    // going on, and a count below saturation again. Kinds 2 and 3 come at
+    // most three to a triangle, so they start nearer each boundary.
+    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
+      if (kind == ERR_WRITE_UNHELD || kind == ERR_WRITE_MISALIGNED) begin
+        loads = '{32'h00ff_fff9, 32'hff00_fffa, 32'h00ff_00fc, 32'hffff_fef8, 32'hffff_ffff, 32'h0000_00fd, 32'h0};
+        events = '{12, 9, 6, 300, 8, 5, 3};
+      end else begin
+        loads = '{32'h00ff_fffe, 32'hff00_ffff, 32'h00ff_00ff, 32'hffff_fffc, 32'h0000_00ff, 32'h0};
+        events = '{3, 1, 1, 6, 2, 1};
+      end
+      addr = count_address(kind);
+      foreach (loads[i]) begin
+        write_register(addr, loads[i], count_name(addr));
+        check_register(addr, count_name(addr));
+        inject_errors(kind, events[i]);
+        check_register(addr, count_name(addr));
+      end
+    end
+
+    // groups for the triangle and record counts
+    for (int s = 0; s < SLICES; s++) begin
+      take_groups(s, 1);
+      tag[s] = taken[s][$];
+      fill_group(tag[s]);
+    end
+    for (int s = 0; s < SLICES; s++)
+      wait_written(tag[s]);
+
+    // the same for the triangle and record counts, three records to a triangle
+    loads = '{32'h00ff_fffd, 32'h00ff_fff5, 32'hff00_fffe, 32'hff00_fffa, 32'h00ff_00fe, 32'h00ff_00fb,
+              32'hffff_fffb, 32'hffff_fff4};
+    events = '{5, 4, 4, 8};
+    foreach (events[i]) begin
+      write_register(ADDR_TRI_COUNT, loads[2 * i], "TRI_COUNT");
+      write_register(ADDR_REC_COUNT, loads[2 * i + 1], "REC_COUNT");
+      check_every_count();
+      read_triangles(tag, events[i]);
+      drain();
+      check_every_count();
+    end
+
+    // A load of each count in the cycle of events that carry into every
+    // upper byte, then events that carry through the loaded bytes. Repeats
+    // of kept read nothing, so each only counts a triangle. Record beats
+    // wait for setup, which takes one in the cycle of each access.
+    kept = make_desc(ref_of(tag[0], LANES - 1), ref_of(tag[1], LANES - 1), ref_of(tag[2], LANES - 1), 0);
+    loads = '{32'h12ff_fff9, 32'h56ff_fffa, 32'h9aff_ffff, 32'hbcff_ffff, 32'h34ff_fffe, 32'h78ff_fffe};
+    for (int source = 0; source < 6; source++) begin
+      addr = count_address(source);
+      if (source == SOURCE_TRIANGLES) begin
+        send(kept);
+        drain();
+      end else if (source == SOURCE_RECORDS) begin
+        su_mode = SU_LOW;
+        read_triangles(tag, 3);
+        wait_cycles(40);
+      end
+      find_access_edge(source, kept, offset);
+      $display("an aligned access to %s loads in the cycle of the events of edge %0d from its anchor",
+               count_name(addr), offset);
+      write_register(addr, source < SOURCE_TRIANGLES ? 32'h00ff_ffff : 32'hffff_ffff, count_name(addr));
+      check_register(addr, count_name(addr));
+      prepare_events(source, kept, desc);
+      access_beside_events(1, source, loads[source], offset, desc, value);
+      if (source == ERR_WRITE_UNHELD || source == ERR_WRITE_MISALIGNED)
+        inject_errors(source, 8);
+      else if (source < SOURCE_TRIANGLES)
+        inject_errors(source, 1);
+      else if (source == SOURCE_TRIANGLES)
+        repeat (2)
+          send(kept);
+      su_mode = SU_ALWAYS;
+      drain();
+      check_register(addr, count_name(addr));
+    end
+    check_every_count();
+
+    // A core reset clears every count, while the data of the last write is
+    // still held for the core.
+    write_register(ADDR_ERR_COUNT0, 32'h5a5a_c3c3, "ERR_COUNT0");
+    drain();
+    @(negedge clk);
+    rst_n = 1'b0;
+    fall = cycle;
+    while (cycle < fall + 12)
+      step();
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(12);
+    check_every_count();
+  endtask
+
   task automatic test_latency();
     int tag [SLICES];
     su_mode = SU_ALWAYS;
@@ -2181,19 +2558,21 @@
   endtask
 
   task automatic finish_run();
-    $display("test %s: %0d cycles, %0d descriptors, %0d triangles completed, %0d writes", test_name, cycle,
+    $display("test %s: %0d cycles, %0d descriptors, %0d triangles completed, %0d writes", run_name, cycle,
              descriptors_accepted, last_edges.size(),
              writes_accepted[0] + writes_accepted[1] + writes_accepted[2] + writes_accepted[3]);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
+      $display("BENCH FAIL: %0d checks failed in test %s", failures, run_name);
     end
     $finish;
   endtask
 
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
+    run_name = next_test == "" ? test_name : {test_name, " then ", next_test};
     void'($value$plusargs("seed=%d", seed));
     rng_seed(seed);
     foreach (group_tag[s, g])
@@ -2232,6 +2611,21 @@
     checking = 1;
     wait_cycles(4);
 
+    // A second test goes on from where the first one ended.
+    forever begin
+      run_test();
+      if (next_test == "")
+        break;
+      test_name = next_test;
+      next_test = "";
+      test_start = cycle;
+      descriptors_before = descriptors_accepted;
+      cycle_limit = 20000;
+    end
+    finish_run();
+  end
+
+  task automatic run_test();
     case (test_name)
       "workload": test_strip(0);
       "pairs": test_strip(1);
@@ -2240,13 +2634,13 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "apb": test_apb();
+      "presets": test_presets();
       "setup_stall": test_setup_stall();
       "latency": test_latency();
       "overwrite": test_overwrite();
       "set_busy": test_set_busy();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
diff -ruN a/tb/vor_tb_model.sv b/tb/vor_tb_model.sv
--- a/tb/vor_tb_model.sv
+++ b/tb/vor_tb_model.sv
@@ -8,7 +8,7 @@
 
   localparam int COMPONENTS = 32;
   localparam int SLOTS = 512;
-  localparam bit [31:0] ID_VALUE = 32'h564F_5201;
+  localparam bit [31:0] ID_VALUE = 32'h564F_5202;
   localparam bit [31:0] CONFIG_VALUE = 32'(SLICES) | (32'(NUM_SETS) << 4) | (32'(MERGE_RECORDS) << 8);
 
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -280,16 +280,16 @@
       endcase
     endfunction
 
-    // Returns slverr.
+    // A write to a count loads it. Returns slverr.
     function bit register_write(bit [11:0] addr, bit [31:0] wdata);
       bit [11:0] word;
       word = {addr[11:2], 2'b00};
       case (word)
         ADDR_ERR_STATUS: err_status &= ~wdata[4*SLICES-1:0];
         ADDR_ERR_COUNT0, ADDR_ERR_COUNT0 + 4, ADDR_ERR_COUNT0 + 8, ADDR_ERR_COUNT0 + 12:
-          err_count[(word - ADDR_ERR_COUNT0) / 4] = 0;
-        ADDR_TRI_COUNT: tri_count = 0;
-        ADDR_REC_COUNT: rec_count = 0;
+          err_count[(word - ADDR_ERR_COUNT0) / 4] = wdata;
+        ADDR_TRI_COUNT: tri_count = wdata;
+        ADDR_REC_COUNT: rec_count = wdata;
         default: return 1;
       endcase
       return 0;
