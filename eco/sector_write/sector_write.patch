diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -95,18 +95,23 @@
 ~~~~~~~
 
 A beat is an own-sector beat when its sector equals ``SECTOR``. The loader
-counts the own-sector beats of a load from 0 to 47 and writes each beat to
-the vector store. A load boundary is recognized in three ways: after the
-48th beat, when the user field changes, and when 64 cycles pass without an
-own-sector beat. A captured load that ends at a boundary before its 48th
-beat is a framing error. It increments ``FRAMING`` and leaves that user
-unloaded. A load that is being dropped (below) is not counted when it ends
-early, and neither is a load cut by a ``SECTOR`` write, which is discarded.
+judges a beat in the cycle after it enters, so a beat that enters in the last
+cycle of a core reset is judged. The loader counts the own-sector beats of a
+load from 0 to 47 and writes each beat to the vector store. A load boundary is
+recognized in three ways: after the 48th beat, when the user field changes,
+and when 64 cycles pass without an own-sector beat. A captured load that ends
+at a boundary before its 48th beat is a framing error. It increments
+``FRAMING`` and leaves that user unloaded. A load that is being dropped
+(below) is not counted when it ends early, and neither is a load cut by a
+``SECTOR`` write, which is discarded. A captured load that is open when a pass
+starts and gets no further beat of its own counts as a framing error when it
+ends.
 
 The first beat of a captured load clears the user's bit in ``LOADED``. The
 48th beat sets it, once the beat's vector write and the subband's norm write
 have completed. A user's flag is therefore only set by a complete, aligned
-load of 48 beats.
+load of 48 beats. For a beat that enters in cycle t the flag changes at the
+end of cycle t + 5, and COMPLETE is 0 from cycle t + 2 until then.
 
 Own-sector beats are not captured, and are counted in ``DROPPED``, in these
 cases:
@@ -115,16 +120,22 @@
   load then stays uncaptured to its end, even if the pass ends in the middle
   of it);
 * before ``SECTOR`` has been written after a core reset;
-* after a ``SECTOR`` write, until the loader sees the next load boundary
-  (a user change, or the idle gap counted from the write), so that a load cut
-  by the write is never taken as a new one. A source therefore leaves 64
-  cycles between a ``SECTOR`` write and the first load that must be
-  captured.
+* after a ``SECTOR`` write, until the loader sees the next load boundary (a
+  change from the user of the first own-sector beat after the write, or the
+  idle gap counted from the write), so that a load cut by the write is never
+  taken as a new one. A beat judged in the write's clearing cycle (Counter
+  clear) still meets the old ``SECTOR`` and the old load, and the idle gap is
+  counted from that cycle as from an own-sector beat judged in it. A source
+  therefore leaves 64 cycles between a ``SECTOR`` write and the first load
+  that must be captured.
 
 The set is complete when ``LOADED`` holds every user below ``USERS`` and no
-vector or norm write is pending. At the end of every pass all ``LOADED``
-flags are cleared, so each pass runs on a fresh frame of all its users. A
-``SECTOR`` write also clears all ``LOADED`` flags.
+vector or norm write is pending. At the end of every pass all ``LOADED`` flags
+are cleared, so each pass runs on a fresh frame of all its users. A ``SECTOR``
+write also clears all ``LOADED`` flags at the end of its clearing cycle, a
+flag that a load sets at the same edge included, and no load captured before
+then sets its flag later. A pass therefore runs either on a frame complete
+before the write, which then ends with ERROR, or on a frame captured after it.
 
 Result chain
 ------------
@@ -319,9 +330,11 @@
 Writing CTRL with bit 1 set arms a pass. START reads back as 1 while it is
 armed, and clears when the pass starts. Writing bit 1 as 0 does not disarm
 it. A pass starts in the first cycle in
-which PASS is 0, COMPLETE is 1 and START or AUTO is 1. PASS is set from the
-start of the pass until the last ranked record of the pass is queued. At that
-point ``LOADED`` is cleared. COMPLETE is as described under Capture.
+which PASS is 0, COMPLETE is 1 and START or AUTO is 1. That cycle counts as
+PASS for the ERROR rules, and a pass uses every write taken before it. PASS
+is 1 from the cycle after the one in which the pass starts until the last
+ranked record of the pass is queued. At that point ``LOADED`` is cleared.
+COMPLETE is as described under Capture.
 SECTOR_SET is 1 once ``SECTOR`` has been written after a core reset.
 SATURATED is 1 while ``FRAMING`` or ``DROPPED`` holds 0xFFFF, and 0
 otherwise.
@@ -335,8 +348,8 @@
 cycle t + 65, where t is the cycle of the load's last own-sector beat at the
 west edge.
 
-An accepted write to either counter takes effect at the end of one ``clk``
-cycle, the clearing cycle. Let H be the rising ``hclk`` edge that ends the
+An accepted write takes effect at the end of one ``clk`` cycle, the clearing
+cycle. Let H be the rising ``hclk`` edge that ends the
 first cycle of the write's data phase. The fabric raises its request to the core at H whenever
 the previous access ended with ``hreadyout`` high at least four ``hclk``
 cycles before H, and the clearing cycle then ends with the fourth rising edge
@@ -387,7 +400,8 @@
 ``hrdata`` carries the read data in the cycle in which ``hreadyout`` is high
 and a read ends with OKAY, and is 0 in every other cycle, writes included. ``hresp`` is 1 only
 during an ERROR response. After ``hresetn``, ``hreadyout`` is 1 and
-``hresp`` 0.
+``hresp`` 0. ``hreadyout`` is 1 in every cycle in which no transfer to the
+block is in its data phase.
 
 The wait from the address phase to the end of an accepted transfer is not
 fixed, because it crosses between unrelated clocks. It is at most 16 ``hclk``
@@ -413,7 +427,8 @@
 ==========================  ==========================  =====================
 Reset                       clk                         hclk
 ==========================  ==========================  =====================
-``rst_n`` alone             11 cycles                   4 edges (10.4 ns)
+``rst_n`` alone             11 cycles, 13 in the        4 edges (10.0 ns)
+                            1.2 GHz grade (833 ps)
 ``hresetn`` alone           6 cycles                    2 cycles (5 ns)
 power-up, whole row         24 cycles of ``rst_n``,     2 cycles of
                             with the row's west         ``hresetn`` within
diff --git a/rtl/esm.sv b/rtl/esm.sv
--- a/rtl/esm.sv
+++ b/rtl/esm.sv
@@ -63,6 +63,7 @@
   logic [31:0] cfg_table_select;
   logic [16*32-1:0] cfg_noise;
   logic [32*5-1:0] cfg_base;
+  logic sector_accept;
   logic sector_write;
   logic mcs_cfg_access;
   logic mcs_cfg_write;
@@ -180,6 +181,7 @@
     .beat_data(beat_data),
     .cfg_sector(cfg_sector),
     .cfg_sector_set(cfg_sector_set),
+    .sector_accept(sector_accept),
     .sector_write(sector_write),
     .cfg_users(cfg_users),
     .pass_active(pass_active),
@@ -406,6 +408,7 @@
     .cfg_table_select(cfg_table_select),
     .cfg_noise(cfg_noise),
     .cfg_base(cfg_base),
+    .sector_accept(sector_accept),
     .sector_write(sector_write),
     .pass_active(pass_active),
     .set_complete(set_complete),
diff --git a/rtl/esm_cfg_regs.sv b/rtl/esm_cfg_regs.sv
--- a/rtl/esm_cfg_regs.sv
+++ b/rtl/esm_cfg_regs.sv
@@ -18,6 +18,7 @@
   output logic [31:0]      cfg_table_select,
   output logic [16*32-1:0] cfg_noise,
   output logic [32*5-1:0]  cfg_base,
+  output logic             sector_accept,
   output logic             sector_write,
   input  logic             pass_active,
   input  logic             set_complete,
@@ -132,9 +133,11 @@
   assign access_error = (busy && (core_write || is_mcs)) || (core_write && value_error);
   assign accept_write = access_valid && core_write && !access_error;
 
-  // write strobes
+  // Write strobes, each high in the clearing cycle of its write. SECTOR
+  // takes its value at the end of that cycle, and the loader acts on
+  // sector_accept in the same cycle; sector_write follows it one cycle later
+  // and cancels the loads still in the norm pipeline.
   logic                   ctrl_write;
-  logic                   sector_accept;
   logic                   users_write;
   logic                   table_write;
   logic [NOISE_WORDS-1:0] noise_write;
diff --git a/rtl/esm_ingest.sv b/rtl/esm_ingest.sv
--- a/rtl/esm_ingest.sv
+++ b/rtl/esm_ingest.sv
@@ -7,6 +7,9 @@
   input  logic [127:0] beat_data,
   input  logic [2:0] cfg_sector,
   input  logic cfg_sector_set,
+  // sector_accept: the clearing cycle of an accepted SECTOR write;
+  // sector_write: the cycle after it
+  input  logic sector_accept,
   input  logic sector_write,
   input  logic [5:0] cfg_users,
   input  logic pass_active,
@@ -79,8 +82,12 @@
   end
 
   assign continues = own & !gap_expired & same_load;
-  assign capture = own & !sector_write & !blocked & ((state == CAPTURE) | !continues);
-  assign framing_error = (state == CAPTURE) & !sector_write & (gap_expired | (own & !continues));
+  // A beat judged in the clearing cycle of a SECTOR write meets the old
+  // SECTOR and the old load; from the next cycle on the loader holds, with
+  // the gap timer restarted, so a beat judged then is never captured and
+  // ends no load.
+  assign capture = own & !blocked & ((state == CAPTURE) | !continues);
+  assign framing_error = (state == CAPTURE) & (gap_expired | (own & !continues));
 
   // load tracking
   always_ff @(posedge clk) begin
@@ -90,7 +97,7 @@
       user_known <= 1'b0;
       subband <= '0;
       phase <= '0;
-    end else if (sector_write) begin
+    end else if (sector_accept) begin
       state <= HOLD;
       user_known <= 1'b0;
     end else if (continues) begin
@@ -124,7 +131,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       gap_timer <= 6'd63;
-    end else if (own | sector_write) begin
+    end else if (own | sector_accept) begin
       gap_timer <= 6'd0;
     end else if (!gap_expired) begin
       gap_timer <= gap_timer + 6'd1;
@@ -204,9 +211,12 @@
     .busy(norm_busy)
   );
 
-  // loaded flags
+  // Loaded flags. A SECTOR write clears them at the end of its clearing
+  // cycle, before any flag of a load captured up to then could complete the
+  // set; the flag that such a load sets in the next cycle is cleared again,
+  // and the later ones are cancelled in the norm pipeline.
   always_ff @(posedge clk) begin
-    if (rst | sector_write | pass_end) begin
+    if (rst | sector_accept | sector_write | pass_end) begin
       loaded <= '0;
     end else begin
       if (load_clear) begin
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -119,7 +119,8 @@
 auto_frames         AUTO starts the pass on the last beat of a frame; one user of
                     the next frame starts nothing, the whole frame does; a third
                     pass whose ranked records wait behind a full result chain, with
-                    the next frame sent as soon as PASS reads 0
+                    the next frame sent as soon as PASS reads 0; then SECTOR writes
+                    around the completion of a frame of case users2 (below)
 core_reset          ``rst_n`` in the middle of a load, and in a pass whose record
                     queue a busy result chain has filled, with traffic on; the
                     chain is idle from that fall on, and the oldest queued record
@@ -133,9 +134,10 @@
                     pass, each followed by an access in the first ``hclk`` cycle
                     after release; a transfer presented during ``hresetn`` is never
                     taken; the pass completes
-handshake_resets    ``rst_n`` alone (11 ``clk`` cycles) and ``hresetn`` alone (2
-                    ``hclk`` cycles) at 14 ``hclk`` offsets from the address phase of
-                    a write or read of MCS and NOISE
+handshake_resets    ``rst_n`` alone (its minimum, 11 ``clk`` cycles at 943 ps and 13
+                    at 833 ps) and ``hresetn`` alone (2 ``hclk`` cycles) at 14
+                    ``hclk`` offsets from the address phase of a write or read of MCS
+                    and NOISE
 resets_together     both resets together at 16 offsets, then a pass of case users2
 ahb_errors          reset values and read-back of every register, a clear of each
                     counter, every ERROR case of the specification, IDLE and BUSY
@@ -144,7 +146,9 @@
 framing             a SECTOR write in the middle of a load, followed at once by the
                     load of another user; loads cut by a user change and by the
                     idle gap, a reload after the gap, then a pass on the frame;
-                    then the counter_clear sequence below
+                    an own-sector beat around the clearing cycle of a SECTOR write,
+                    followed by the load of another user (below); then the
+                    counter_clear sequence below
 counter_clear       the end of framing, or a run of its own: clears of ``FRAMING``
                     and ``DROPPED`` against one event at five offsets from the
                     clearing cycle, and at saturation; clears in
@@ -274,6 +278,53 @@
 saturates each counter, the clear of one and of both saturated counters, and
 the two resets.
 
+SECTOR writes
+-------------
+
+A SECTOR write is placed like a counter clear, and its clearing cycle k is
+derived in the same way. Beats are then placed against k.
+
+auto_frames writes case users2 (sector 6) with AUTO set. Each step loads user
+1 and the first 47 beats of user 0, and sends the last beat in cycle t, so
+the frame is complete at the end of cycle t + 5 and the pass starts in
+t + 6. Over 21 steps the clearing cycle of a write of SECTOR = 7 moves from
+t - 5 to t + 15, one cycle at a time. The local records of a step are
+collected and compared once the pass would have ended:
+
+==================  ========  ================================================
+Clearing cycle      Response  Local records
+==================  ========  ================================================
+t + 5 or earlier    OKAY      none
+t + 6 or later      ERROR     the two of users2, with sector 6
+==================  ========  ================================================
+
+No record may carry sector 7. After each step ``LOADED`` must read 0, STATUS
+0x4, and SECTOR the value that the response gives. A step that follows an
+OKAY write first writes SECTOR back to 6 and waits for the idle gap.
+``FRAMING`` and ``DROPPED`` must not change over the 21 steps, because the
+load that a write cuts is discarded and a last beat judged after the write
+has another sector.
+
+framing sends one beat of tag {2, 12} in a cycle from k - 3 to k + 3 of a
+write of SECTOR = 2, and the 48 beats of user 22 in the cycles from k + 4 on.
+Every offset is taken three times: as the first write after a core reset of
+the minimum length (SECTOR 0 before), with SECTOR already 2, and with SECTOR
+changed from 3. The counters and ``LOADED`` are read over the bus after the load:
+
+==================  ===========  ============  ===========
+Beat of user 12     ``DROPPED``  ``LOADED``    ``FRAMING``
+==================  ===========  ============  ===========
+k - 3 to k - 1      + 48         0             unchanged
+k to k + 3          + 1          bit 22 only   unchanged
+==================  ===========  ============  ===========
+
+A beat that enters in k - 1 or earlier is judged against the old SECTOR. It
+is ignored, or it opens a load that the write discards, and the beats of user
+22 are the first after the write, dropped to the end of their load. A beat
+that enters in k or later is the first own-sector beat after the write and is
+dropped, and the first beat of user 22 is then a user change, so that load is
+captured.
+
 Changes the bench cannot show
 -----------------------------
 
@@ -331,9 +382,6 @@
 ingest capture registers loaded in every       the vector store and the norm unit read
 cycle (``u_ingest.u_capture_gate``)            them only in the cycle after a capture,
                                                whose edge loads them as before
-own-sector beat captured in the very cycle in  it changes ``DROPPED`` by one, and that
-which a SECTOR write takes effect              cycle depends on the clock crossing of the
-                                               write, which the ports do not define
 =============================================  ==========================================
 
 One change that a test can reach is shown only by a pair built for it: the
diff --git a/tb/esm_tb.sv b/tb/esm_tb.sv
--- a/tb/esm_tb.sv
+++ b/tb/esm_tb.sv
@@ -6,7 +6,6 @@
   localparam int LOAD_BEATS = 48;
   localparam int IDLE_GAP = 64;
   localparam int POWER_UP_CYCLES = 24;
-  localparam int CORE_RESET_CYCLES = 11;
   localparam int FABRIC_RESET_CYCLES = 2;
   localparam int AHB_WAIT_LIMIT = 16;
   localparam int AHB_HANG_LIMIT = 400;
@@ -292,6 +291,9 @@
   longint hclk_first_ps = 389;
   longint hclk_period_ps = 2500;
 
+  // the shortest core reset, 10.0 ns in whole clk cycles
+  int core_reset_cycles = 11;
+
   initial begin : clocks
     int period_ps;
     $timeformat(-9, 3, " ns", 12);
@@ -301,6 +303,7 @@
     clk_low = real'(period_ps - period_ps / 2) / 1000.0;
     clk_drive = real'(period_ps / 4) / 1000.0;
     clk_period_ps = period_ps;
+    core_reset_cycles = (10000 + period_ps - 1) / period_ps;
     clk_first_ps = period_ps - period_ps / 2;
     hclk_first_ps = $rtoi(hclk_start * 1000.0 + 0.5);
     hclk_period_ps = $rtoi(hclk_period * 1000.0 + 0.5);
@@ -396,6 +399,10 @@
 
   logic [63:0] expected_records[$];
   string expected_labels[$];
+
+  // local records taken aside while a pass may or may not run
+  bit collect_local = 1'b0;
+  logic [63:0] collected_records[$];
   int records_received = 0;
   int records_discarded = 0;
   longint last_record_cycle = 0;
@@ -429,7 +436,11 @@
           if (res_out_valid !== 1'b1 || res_out_data !== past_res_data[1])
             fail($sformatf("upstream record lost: east %b/%h, west two cycles earlier 1/%h", res_out_valid, res_out_data, past_res_data[1]));
         end else if (res_out_valid === 1'b1) begin
-          if (expected_records.size() == 0) begin
+          if (collect_local) begin
+            collected_records.push_back(res_out_data);
+            records_received++;
+            last_record_cycle = cycle;
+          end else if (expected_records.size() == 0) begin
             fail($sformatf("unexpected local record %s", record_text(res_out_data)));
           end else begin
             if (res_out_data !== expected_records[0])
@@ -687,7 +698,7 @@
 
   task automatic start_resets(logic [1:0] kind);
     if (kind[1]) fabric_pulse_left = FABRIC_RESET_CYCLES;
-    if (kind[0]) core_pulse_request = CORE_RESET_CYCLES;
+    if (kind[0]) core_pulse_request = core_reset_cycles;
   endtask
 
   task automatic ahb_drive();
@@ -1348,6 +1359,101 @@
       wait_records(2 * pass_timeout(pass_case));
       idle(20);
       check_idle_status(1'b1);
+
+      sector_write_sweep();
+    endtask
+
+    static task load_beat_at(longint at, esm_case load_case, int user, int index);
+      if (cycle > at) fail($sformatf("bench: beat for cycle %0d sent in cycle %0d", at, cycle));
+      wait (cycle >= at);
+      send_beat({load_case.sector, 5'(user)}, load_case.beat(user, index));
+      if (last_own_beat_cycle != at) fail($sformatf("bench: beat for cycle %0d sent in cycle %0d", at, last_own_beat_cycle));
+    endtask
+
+    // A frame whose last beat enters in cycle t is complete at the end of
+    // t + 5, and the AUTO pass starts in t + 6. A SECTOR write that clears
+    // in t + 5 or before must end with OKAY and leave no pass, and one that
+    // clears later must end with ERROR and leave the pass on the old frame.
+    static task sector_write_sweep();
+      esm_case pass_case;
+      logic [2:0] new_sector;
+      logic [31:0] framing_base;
+      logic [31:0] dropped_base;
+      logic [31:0] data;
+      longint taken;
+      longint clearing;
+      longint last_beat;
+      longint deadline;
+      bit error;
+      string label;
+      open_case("users2", pass_case);
+      new_sector = pass_case.sector ^ 3'd1;
+      avoid_sectors[new_sector] = 1'b1;
+      configure(pass_case);
+      ahb_check(CTRL, 32'h1);
+      ahb_read(FRAMING, framing_base, error);
+      if (error) fail("read FRAMING ended with ERROR");
+      ahb_read(DROPPED, dropped_base, error);
+      if (error) fail("read DROPPED ended with ERROR");
+      collect_local = 1'b1;
+
+      for (int offset = -10; offset <= 10; offset++) begin
+        if (shadow_sector != pass_case.sector) begin
+          ahb_write(SECTOR, pass_case.sector);
+          sector_write_cycle = cycle;
+        end
+        collected_records.delete();
+        send_load(pass_case, 1);
+        send_load(pass_case, 0, 0, LOAD_BEATS - 2);
+
+        plan_access(20, taken, clearing);
+        last_beat = clearing - 5 - offset;
+        if (last_beat - last_own_beat_cycle >= IDLE_GAP) fail("bench: the last beat of the frame comes after the idle gap");
+        label = $sformatf("SECTOR = %0d cleared in cycle %0d, frame complete at the end of cycle %0d", new_sector, clearing, last_beat + 5);
+        fork
+          clear_at(SECTOR, {29'b0, new_sector}, taken, error);
+          load_beat_at(last_beat, pass_case, 0, LOAD_BEATS - 1);
+        join
+        load_end_cycle[0] = last_beat;
+        $display("[%t] %s: %s", $realtime, label, error ? "ERROR" : "OKAY");
+        if (!error) begin
+          shadow_write(SECTOR, {29'b0, new_sector});
+          sector_write_cycle = cycle;
+        end
+        if (offset <= 0 && error) fail({label, ": ended with ERROR, expected OKAY since the write clears LOADED first"});
+        if (offset > 0 && !error) fail({label, ": ended with OKAY, expected ERROR since the AUTO pass had started"});
+
+        deadline = last_beat + 5 + pass_case.pairs * 16 * 16 / LANES + PASS_OVERHEAD;
+        while (cycle < deadline && collected_records.size() < (error ? pass_case.record_count : 1)) @(posedge clk);
+        idle(50);
+        foreach (collected_records[i])
+          if (collected_records[i][61:59] == new_sector)
+            fail($sformatf("%s: local record %s carries the new sector, expected %s", label, record_text(collected_records[i]),
+                           error ? $sformatf("sector %0d", pass_case.sector) : "no record"));
+        if (error) begin
+          if (collected_records.size() != pass_case.record_count)
+            fail($sformatf("%s: ended with ERROR and %0d local records left, expected the %0d of the pass on the old frame",
+                           label, collected_records.size(), pass_case.record_count));
+          foreach (collected_records[i])
+            if (i < pass_case.record_count && collected_records[i] !== pass_case.records[i])
+              fail($sformatf("%s: record %0d of the pass on the old frame is %s, expected %s", label, i,
+                             record_text(collected_records[i]), record_text(pass_case.records[i])));
+        end else if (collected_records.size() != 0) begin
+          fail($sformatf("%s: ended with OKAY and %0d local records left, first %s, expected none with no frame of sector %0d loaded",
+                         label, collected_records.size(), record_text(collected_records[0]), new_sector));
+        end
+
+        ahb_read(LOADED, data, error);
+        if (error || data !== 32'h0) fail($sformatf("%s: LOADED = %h%s afterwards, expected 0", label, data, error ? " (ERROR)" : ""));
+        ahb_read(STATUS, data, error);
+        if (error || data !== status_word(3'h4))
+          fail($sformatf("%s: STATUS = %h%s afterwards, expected %h", label, data, error ? " (ERROR)" : "", status_word(3'h4)));
+        check_shadow(SECTOR);
+      end
+
+      collect_local = 1'b0;
+      ahb_check(FRAMING, framing_base);
+      ahb_check(DROPPED, dropped_base);
     endtask
 
     static task check_reset_values();
@@ -1363,8 +1469,9 @@
       for (int u = 0; u < 32; u++) ahb_check(BASE + 12'(4 * u), 32'h0);
     endtask
 
-    static task core_reset(int cycles = CORE_RESET_CYCLES);
+    static task core_reset(int cycles = 0);
       longint start;
+      if (cycles == 0) cycles = core_reset_cycles;
       rst_n_next = 1'b0;
       wait (rst_n === 1'b0);
       start = cycle;
@@ -2015,6 +2122,72 @@
       check_idle_status(1'b0);
       ahb_check(FRAMING, framing_base + 2);
       ahb_check(DROPPED, LOAD_BEATS - 20);
+
+      for (int offset = -3; offset <= 3; offset++)
+        for (int kind = 0; kind < 3; kind++) sector_write_trial(kind, offset);
+    endtask
+
+    // One beat of user 12 enters at an offset from the clearing cycle k of a
+    // SECTOR = 2 write, and the load of user 22 follows from k + 4. A beat
+    // judged after k is the first own-sector beat of the write and is
+    // dropped, so user 22 is a user change and its load is captured. A beat
+    // judged in k or earlier belongs to the old SECTOR, and all 48 beats of
+    // user 22 are dropped.
+    static task sector_write_trial(int kind, int offset);
+      string kinds [3] = '{"first SECTOR write after a core reset", "SECTOR written again", "SECTOR changed"};
+      logic [31:0] framing_base;
+      logic [31:0] dropped_base;
+      logic [31:0] data;
+      logic [31:0] loaded_expected;
+      int dropped_expected;
+      longint taken;
+      longint clearing;
+      bit error;
+      string label;
+      avoid_sectors[2] = 1'b1;
+      avoid_sectors[3] = 1'b1;
+      wait (cycle > last_own_beat_cycle + IDLE_GAP + 4);
+      if (kind == 0) begin
+        core_reset();
+        read_settled(DROPPED, data);
+      end else if (kind == 2) begin
+        ahb_write(SECTOR, 32'd3);
+        idle(IDLE_GAP + 8);
+      end
+      ahb_read(FRAMING, framing_base, error);
+      if (error) fail("read FRAMING ended with ERROR");
+      ahb_read(DROPPED, dropped_base, error);
+      if (error) fail("read DROPPED ended with ERROR");
+
+      plan_access(12, taken, clearing);
+      label = $sformatf("%s in cycle %0d, beat of user 12 in cycle %0d", kinds[kind], clearing, clearing + offset);
+      fork
+        clear_at(SECTOR, 32'd2, taken, error);
+        begin
+          beat_at(clearing + offset, {3'd2, 5'd12});
+          for (int n = 0; n < LOAD_BEATS; n++) beat_at(clearing + 4 + n, {3'd2, 5'd22});
+        end
+      join
+      if (error) fail({label, ": the write ended with ERROR"});
+      else shadow_write(SECTOR, 32'd2);
+      sector_write_cycle = clearing;
+      wait (cycle > last_own_beat_cycle + 8);
+
+      dropped_expected = offset >= 0 ? 1 : LOAD_BEATS;
+      loaded_expected = offset >= 0 ? 32'h1 << 22 : 32'h0;
+      ahb_read(DROPPED, data, error);
+      $display("[%t] %s: DROPPED %0d to %0d", $realtime, label, dropped_base, data);
+      if (error) fail({label, ": read DROPPED ended with ERROR"});
+      else if (data - dropped_base !== 32'(dropped_expected))
+        fail($sformatf("%s: DROPPED grew by %0d, expected %0d", label, data - dropped_base, dropped_expected));
+      ahb_read(LOADED, data, error);
+      if (error) fail({label, ": read LOADED ended with ERROR"});
+      else if (data !== loaded_expected)
+        fail($sformatf("%s: LOADED = %h, expected %h (user 22 %s)", label, data, loaded_expected,
+                       offset >= 0 ? "captured after the user change" : "dropped"));
+      ahb_read(FRAMING, data, error);
+      if (error) fail({label, ": read FRAMING ended with ERROR"});
+      else if (data !== framing_base) fail($sformatf("%s: FRAMING = %0d, expected %0d", label, data, framing_base));
     endtask
 
     // counter clear
@@ -2174,7 +2347,7 @@
       string label;
       rst_n_next = 1'b0;
       wait (rst_n === 1'b0);
-      release_cycle = rst_fall_cycle + CORE_RESET_CYCLES;
+      release_cycle = rst_fall_cycle + core_reset_cycles;
       released_ps = clk_edge_ps(release_cycle + 2);
       taken = hclk_cycle_after(released_ps) + offset - 1;
       clearing = clearing_cycle(taken);
