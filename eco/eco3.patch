ECO 3: the configuration copy after a core reset and the status after a ring reset are transfers started after the receiving side leaves reset, the BIST results are kept through a core reset, and the TAP makes an instruction current on the falling edge of tck in Update-IR; with the bench cases resetcopy, statuscopy, bistreset and updateedge

--- a/rtl/cmap_bist_ctrl.sv
+++ b/rtl/cmap_bist_ctrl.sv
@@ -201,10 +201,9 @@ module cmap_bist_ctrl (
   end
 
   // results
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      result_fail <= 16'h0000;
-    end else if (state == IDLE && start) begin
+  // a core reset leaves them alone, so that they hold until the TAP's copy of done has fallen
+  always_ff @(posedge clk) begin
+    if (state == IDLE && start) begin
       result_fail <= 16'h0000;
     end else if (state == FLUSH && wait_count == SETTLE_CYCLES) begin
       result_fail <= bist_fail;
@@ -212,10 +211,8 @@ module cmap_bist_ctrl (
   end
 
   // a macro that passed reports address and bit 0
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      result_first <= '0;
-    end else if (state == IDLE && start) begin
+  always_ff @(posedge clk) begin
+    if (state == IDLE && start) begin
       result_first <= '0;
     end else if (state == COLLECT && wait_count == SETTLE_CYCLES - 4'd1) begin
       for (int macro = 0; macro < 16; macro++) begin
--- a/rtl/cmap_ring_handshake.sv
+++ b/rtl/cmap_ring_handshake.sv
@@ -15,7 +15,9 @@ module cmap_ring_handshake #(
 
   logic             request;
   logic             request_sync;
+  logic             request_sync_n;
   logic             acknowledge;
+  logic             acknowledge_n;
   logic             acknowledge_sync;
   logic [WIDTH-1:0] transfer;
   logic             armed;
@@ -84,21 +86,26 @@ module cmap_ring_handshake #(
   );
 
   // target side
+  // the synchronized request and the acknowledge are held inverted, so that both read 1 in a
+  // target reset: the source then starts no transfer, and a request still high when the reset
+  // ends is acknowledged without a strobe, so every strobe is of a transfer started afterwards
   cmap_sync #(.WIDTH(1)) u_request_sync (
     .clk      (target_clk),
     .rst_n    (target_rst_n),
-    .async_in (request),
-    .sync_out (request_sync)
+    .async_in (!request),
+    .sync_out (request_sync_n)
   );
 
+  assign request_sync = !request_sync_n;
+  assign acknowledge = !acknowledge_n;
   assign target_strobe = request_sync && !acknowledge;
   assign target_data = transfer;
 
   always_ff @(posedge target_clk or negedge target_rst_n) begin
     if (!target_rst_n) begin
-      acknowledge <= 1'b0;
+      acknowledge_n <= 1'b0;
     end else begin
-      acknowledge <= request_sync;
+      acknowledge_n <= request_sync_n;
     end
   end
 
--- a/rtl/cmap_tap.sv
+++ b/rtl/cmap_tap.sv
@@ -91,5 +91,5 @@ module cmap_tap (
   // look like a new request to the core
-  // the instruction and its outputs change on the rising edge that leaves
-  // Update-IR, half a tck period after the falling edge of the standard
-  always_ff @(posedge tck or negedge trst_n) begin
+  // the instruction and its outputs change on the falling edge in Update-IR
+  // and Test-Logic-Reset, as the standard asks
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -40,6 +40,10 @@ TEST_RESET = 0x1B
 SWEEP_REPEAT = 0x1C
 RING_SEND = 0x1D
 RANDOM_START = 0x1E
+CORE_HOLD = 0x1F
+RING_RELEASE_READ = 0x20
+TAP_HALT = 0x21
+TAP_RESUME = 0x22
 
 # sweep flags
 LATENCY = 1 << 0
@@ -191,17 +195,19 @@ class Case:
             for macro in partition:
                 self.map_words.extend(macro)
 
-    def bist_run(self, timed=False):
-        """A waited run; a timed one starts with no bin beat in flight and must take exactly BIST_CYCLES."""
-        self.command(BIST_RUN, 1 | (timed << 1))
+    def bist_run(self, timed=False, halted=False):
+        """A waited run; a timed one starts with no bin beat in flight and must take exactly BIST_CYCLES.
+        A halted one was made current by TAP_HALT and must start while tck is stopped."""
+        self.command(BIST_RUN, 1 | (timed << 1) | (halted << 2))
         self.clutter.clear_all(self.core)
 
     def fault(self, macro, address, bit, value):
         self.command(FAULT, (1 << 23) | (value << 22) | (bit << 16) | (macro << 12) | address)
 
-    def bist_status(self, faults=(), failures=None):
+    def bist_status(self, faults=(), failures=None, capture_reset=False):
         """Expected BIST_STATUS for stuck-at faults (macro, address, bit, value) present from the start of
-        the run, or for the first failures given as {macro: (address, bit)}."""
+        the run, or for the first failures given as {macro: (address, bit)}. With capture_reset a core reset
+        falls in Capture-DR, after which all zeros are also right."""
         if failures is None:
             failures = {}
             for macro in range(16):
@@ -212,7 +218,9 @@ class Case:
         for macro, (address, bit) in failures.items():
             status |= 1 << (1 + macro)
             status |= ((bit << 9) | address) << (17 + 15 * macro)
-        self.command(BIST_STATUS, 0, *[(status >> (32 * word)) & 0xFFFFFFFF for word in range(BIST_STATUS_WORDS)])
+        self.command(BIST_STATUS, capture_reset << 1, *[(status >> (32 * word)) & 0xFFFFFFFF for word in range(BIST_STATUS_WORDS)])
+        if capture_reset:
+            self.reset_model()
 
     def bist(self, faults=(), timed=False):
         self.bist_run(timed)
@@ -1017,6 +1025,100 @@ def idcode():
     return case
 
 
+def resetcopy():
+    """The core's configuration copy after a core release, with the ring written while rst_n is low."""
+    case = Case("resetcopy", 19)
+
+    # the ring is released and written while rst_n stays low from power-on
+    case.command(CORE_HOLD, 1)
+    case.write(cm.REG_CLEAR_MEAN, 0xF000, settle=False)
+    case.write(cm.REG_CLEAR_DEVIATION, 0x0800, settle=False)
+    case.wait_ring(40)
+    case.command(CORE_HOLD, 0)
+    case.reset_model()
+    case.map_check()
+
+    # a core reset alone, with other cleared values in use until then
+    case.configure(clear_mean=0x1234, clear_deviation=0x0567)
+    case.command(CORE_HOLD, 1)
+    case.write(cm.REG_CLEAR_MEAN, 0xF000, settle=False)
+    case.write(cm.REG_CLEAR_DEVIATION, 0x0800, settle=False)
+    case.wait_ring(40)
+    case.command(CORE_HOLD, 0)
+    case.reset_model()
+    case.map_check()
+
+    # full-scale video over cells at mean 0xF000 and deviation 0x0800
+    case.sweep(cm.Header(0x0000, 0x0000, position(64.5), position(64.5)), [255] * cm.BINS)
+    assert case.expected[-BEATS] == 15, case.expected[-BEATS]
+    case.drain()
+    return case
+
+
+def statuscopy():
+    """The first status read that the ring serves after a ring reset across a header."""
+    case = Case("statuscopy", 22)
+    header = cm.Header(0x0000, 0x0000, position(64.5), position(64.5))
+    first, _ = case.sweep(header, noise_video(case))
+
+    # ring_rst_n low across the next header, which is held after its last header beat
+    case.wait_bin(first, 2000)
+    case.command(RING_HOLD, 1)
+    held = case.dropped_sweep(header, [0] * cm.BINS)
+    case.stop_input(held, 8 // LANES)
+    case.wait_bin(first, cm.BINS - 1)
+    case.wait_clk(100)
+    case.command(RING_RELEASE_READ, cm.REG_SWEEP_COUNT, 0 << 16 | 2)
+    case.ring = cm.Config()
+    case.wait_ring(10)
+    case.read(cm.REG_SWEEP_COUNT, 2)
+
+    # a core reset drops the held header
+    case.reset_model()
+    case.reset(RESET_CORE)
+    return case
+
+
+def bistreset():
+    """A core reset in Capture-DR of BIST_STATUS, after a run that found a stuck-at cell."""
+    case = Case("bistreset", 20)
+    fault = (6, 0x1C3, 52, 0)
+    case.wait_clk(800)
+    case.fault(*fault)
+    case.bist_run()
+    case.bist_status([fault], capture_reset=True)
+    case.command(FAULT, 0)
+    case.command(BIST_STATUS, 0, *[0] * BIST_STATUS_WORDS)
+    return case
+
+
+def updateedge():
+    """BIST_RUN made current by the falling edge of tck in Update-IR, with tck stopped low from that edge."""
+    case = Case("updateedge", 21)
+    case.wait_clk(800)
+    case.command(TAP_HALT, INSTRUCTION_BIST_RUN)
+    case.bist_run(timed=True, halted=True)
+    case.command(TAP_RESUME)
+    case.bist_status()
+
+    # SCAN_MODE loaded the same way raises test_mode, so a core and ring reset pulsed with clk and ring_clk
+    # stopped must act two edges ahead of a functional twin from the same state
+    for test in (False, True):
+        case.command(TWIN)
+        case.wait_clk(640)
+        if test:
+            case.command(TAP_HALT, INSTRUCTION_SCAN_MODE)
+            pulse = PULSE_TEST | 1 << 12
+        else:
+            case.command(TAP_INSTRUCTION, INSTRUCTION_BYPASS)
+            pulse = 1 << 8
+        case.command(TEST_RESET, RESET_CORE | RESET_RING | PULSE_ALIGN | pulse, 1 << 15 | cm.REG_CLEAR_MEAN << 8)
+        case.reset_model(ring=True)
+    case.command(TAP_RESUME)
+    case.command(TAP_INSTRUCTION, INSTRUCTION_BYPASS)
+    return case
+
+
 # commands of the partition bench's stimulus file
 P_END = 0x00
 P_BEAT = 0x01
@@ -1501,7 +1603,8 @@ def main():
         print(f"{case.name}: {len(case.stimulus)} stimulus words, {len(case.expected)} answers, {len(case.map_words) // 512} macro checks")
 
 
-CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset, rounding, idcode]
+CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset, rounding, idcode, resetcopy,
+         statuscopy, bistreset, updateedge]
 
 if __name__ == "__main__":
     main()
--- a/tb/cmap_tb.sv
+++ b/tb/cmap_tb.sv
@@ -15,6 +15,8 @@ module cmap_tb;
   localparam int BIST_LIMIT = 20000;
   localparam int CLEAR_ALL_CYCLES = 512;
   localparam int BIST_CYCLES = 5700;
+  localparam int START_LIMIT = 8;
+  localparam int HALT_LIMIT = 400;
 
   // stimulus commands
   localparam int OP_END = 8'h00;
@@ -44,6 +46,10 @@ module cmap_tb;
   localparam int OP_SWEEP_REPEAT = 8'h1C;
   localparam int OP_RING_SEND = 8'h1D;
   localparam int OP_RANDOM_START = 8'h1E;
+  localparam int OP_CORE_HOLD = 8'h1F;
+  localparam int OP_RING_RELEASE_READ = 8'h20;
+  localparam int OP_TAP_HALT = 8'h21;
+  localparam int OP_TAP_RESUME = 8'h22;
 
   localparam int FLAG_LATENCY = 1;
   localparam int FLAG_INTERVAL = 2;
@@ -52,11 +58,13 @@ module cmap_tb;
 
   logic clk_free = 1'b0;
   logic ring_free = 1'b0;
+  logic tck_free = 1'b0;
   bit   clk_run = 1'b1;
   bit   ring_run = 1'b1;
+  bit   tck_run = 1'b1;
   logic clk;
   logic ring_clk;
-  logic tck = 1'b0;
+  logic tck;
   logic rst_n = 1'b1;
   logic ring_rst_n = 1'b1;
   logic trst_n = 1'b1;
@@ -109,8 +117,9 @@ module cmap_tb;
     .scan_out       (scan_out)
   );
 
-  // run set-up
+  // run set-up, where +test may name several cases separated by commas, run one after another
   string test_name = "workload";
+  string case_names [$];
   real   clk_period = 8.0;
   int    errors = 0;
 
@@ -122,17 +131,22 @@ module cmap_tb;
   string case_folder = "tests/cases";
 
   initial begin
+    int start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_folder));
     if (!$value$plusargs("period_ns=%f", clk_period)) begin
       clk_period = 8.0;
     end
-    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stimulus);
-    $readmemh({case_folder, "/", test_name, ".exp.hex"}, expected);
-    $readmemh({case_folder, "/", test_name, ".map.hex"}, map_expected);
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        case_names.push_back(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
   end
 
-  // clocks, mutually asynchronous; clk and ring_clk stop only while their free clock is low
+  // clocks, mutually asynchronous, each stopped only while its free clock is low
   initial begin
     #1;
     forever #(clk_period / 2.0) clk_free = ~clk_free;
@@ -148,9 +162,11 @@ module cmap_tb;
 
   initial begin
     #7.1;
-    forever #25.0 tck = ~tck;
+    forever #25.0 tck_free = ~tck_free;
   end
 
+  assign tck = tck_free & tck_run;
+
   initial begin
     #(6ms);
     $display("BENCH FAIL watchdog at %0t", $time);
@@ -482,8 +498,11 @@ module cmap_tb;
   endtask
 
   // test access port
+  longint tap_fall_cycle;
+
   task automatic tap_step(input bit mode, input bit data, output bit out);
     @(negedge tck);
+    tap_fall_cycle = cycle;
     tms <= mode;
     tdi <= data;
     @(posedge tck);
@@ -508,10 +527,20 @@ module cmap_tb;
     tap_idle(2);
   endtask
 
+  // the instruction becomes current on the falling edge of tck in Update-IR, which update_cycle holds
   longint update_ir_cycle;
   longint update_cycle;
 
   task automatic tap_instruction(input bit [3:0] code);
+    bit out;
+    tap_scan_ir(code);
+    tap_step(1'b0, 1'b0, out);
+    update_cycle = tap_fall_cycle;
+    tap_idle(2);
+  endtask
+
+  // Run-Test/Idle to Update-IR, returning at the rising edge that enters Update-IR
+  task automatic tap_scan_ir(input bit [3:0] code);
     bit out;
     bit [3:0] captured;
     tap_step(1'b1, 1'b0, out);
@@ -527,16 +556,37 @@ module cmap_tb;
     end
     tap_step(1'b1, 1'b0, out);
     update_ir_cycle = cycle;
-    tap_step(1'b0, 1'b0, out);
+  endtask
+
+  // tck stops low after the falling edge in Update-IR, so the instruction has no later edge to wait for
+  task automatic tap_halt(input bit [3:0] code);
+    tap_scan_ir(code);
+    @(negedge tck);
     update_cycle = cycle;
-    tap_idle(2);
+    tck_run = 1'b0;
+    tms <= 1'b0;
+    tdi <= 1'b0;
+  endtask
+
+  task automatic tap_resume();
+    if (!tck_run) begin
+      @(negedge tck_free);
+      tck_run = 1'b1;
+      tap_idle(2);
+    end
   endtask
 
-  task automatic tap_data(input int length, input bit [511:0] data_in, output bit [511:0] data_out, input int idle_before = 0);
+  task automatic tap_data(input int length, input bit [511:0] data_in, output bit [511:0] data_out, input bit capture_reset = 0);
     bit out;
     data_out = '0;
     tap_step(1'b1, 1'b0, out);
     tap_step(1'b0, 1'b0, out);
+    if (capture_reset) begin
+      #10.0;
+      rst_n = 1'b0;
+      #0.05;
+      check_core_reset("as rst_n fell in Capture-DR");
+    end
     tap_step(1'b0, 1'b0, out);
     for (int index = 0; index < length; index++) begin
       tap_step(index == length - 1, data_in[index], out);
@@ -628,24 +678,55 @@ module cmap_tb;
     tap_check_idcode();
   endtask
 
-  // rising edges of vin_ready, sampled between clock edges
+  // rising edges of vin_ready, sampled between clock edges, and the first after each release of rst_n
   longint ready_rise_cycle = -1;
   logic   ready_sampled = 1'b0;
+  longint core_released = -1;
+
+  always @(posedge rst_n) core_released = cycle;
 
   always @(negedge clk) begin
     if (vin_ready === 1'b1 && ready_sampled !== 1'b1) begin
       ready_rise_cycle = cycle;
+      if (core_released >= 0 && rst_n) begin
+        $display("vin_ready rose at clk edge %0d after the release of rst_n", cycle - core_released);
+        core_released = -1;
+      end
     end
     ready_sampled = vin_ready;
   end
 
-  // BIST through the TAP
-  task automatic bist_run(input bit wait_done, input bit timed);
+  // BIST through the TAP, where a halted run was loaded by tap_halt and must start with tck stopped
+  task automatic bist_run(input bit wait_done, input bit timed, input bit halted = 0);
     longint low_cycles;
     longint high_cycles;
     longint started;
-    tap_instruction(4'b0101);
-    started = update_ir_cycle;
+    longint fell;
+    if (halted) begin
+      started = update_cycle;
+      fell = -1;
+      while (fell < 0 && cycle - started < HALT_LIMIT) begin
+        @(negedge clk);
+        if (vin_ready !== 1'b1) begin
+          fell = cycle - started;
+        end
+      end
+      if (fell < 0) begin
+        fail($sformatf("vin_ready still %b at clk edge %0d after the falling edge of tck in Update-IR of BIST_RUN, expected 0 by edge %0d",
+                       vin_ready, HALT_LIMIT, START_LIMIT));
+        timed = 0;
+        tap_resume();
+      end else begin
+        $display("vin_ready fell at clk edge %0d after the falling edge of tck in Update-IR of BIST_RUN", fell);
+        if (fell > START_LIMIT) begin
+          fail($sformatf("vin_ready fell at clk edge %0d after the falling edge of tck in Update-IR of BIST_RUN, expected by edge %0d",
+                         fell, START_LIMIT));
+        end
+      end
+    end else begin
+      tap_instruction(4'b0101);
+      started = update_ir_cycle;
+    end
     if (!wait_done) begin
       return;
     end
@@ -674,14 +755,22 @@ module cmap_tb;
     end
   endtask
 
-  task automatic bist_status(input int pointer, input bit done_only);
+  // with capture_reset, rst_n falls in Capture-DR and rises after the shift, and the capture may hold
+  // either the last run's result or all zeros
+  task automatic bist_status(input int pointer, input bit done_only, input bit capture_reset = 0);
     bit [511:0] out;
     bit [288:0] want;
     for (int word = 0; word < 9; word++) begin
       want[32 * word +: 32] = stimulus[pointer + word];
     end
     tap_instruction(4'b0110);
-    tap_data(257, '0, out);
+    tap_data(257, '0, out, capture_reset);
+    if (capture_reset) begin
+      core_release();
+      if (out[256:0] === '0) begin
+        return;
+      end
+    end
     if (done_only) begin
       if (out[0] !== want[0]) begin
         fail($sformatf("BIST_STATUS done %b, expected %b", out[0], want[0]));
@@ -776,9 +865,13 @@ module cmap_tb;
 
   // resets, each released at a falling edge of its own clock
   task automatic core_reset(input int length);
-    longint released;
     assert_core_reset();
     #(length * clk_period);
+    core_release();
+  endtask
+
+  task automatic core_release();
+    longint released;
     @(negedge clk);
     rst_n <= 1'b1;
     released = cycle;
@@ -801,6 +894,45 @@ module cmap_tb;
     ring_release();
   endtask
 
+  // a release at a falling edge, then a read whose byte 0 is sampled at the fourth rising edge after it, the
+  // first frame that the node serves, which may answer with the register's value or its reset value
+  task automatic ring_release_read(input bit [6:0] address, input bit [31:0] word);
+    frame_t read;
+    frame_t seen;
+    longint sent;
+    bit     found;
+    read = {8'h00, 8'(address), 8'h00, 8'h00};
+    @(negedge ring_clk);
+    ring_rst_n <= 1'b1;
+    ring_frames.delete();
+    ring_frame_start.delete();
+    repeat (3) @(negedge ring_clk);
+    sent = ring_cycle;
+    foreach (read[index]) begin
+      ring_in_frame <= 1'b1;
+      ring_in_data <= read[index];
+      @(negedge ring_clk);
+    end
+    ring_in_frame <= 1'b0;
+    ring_in_data <= '0;
+    repeat (4) @(negedge ring_clk);
+    found = 0;
+    foreach (ring_frames[index]) begin
+      if (ring_frame_start[index] == sent + 2) begin
+        found = 1;
+        seen = ring_frames[index];
+      end
+    end
+    if (!found) begin
+      fail($sformatf("ring read of register %h at the fourth ring_clk edge after the release was not forwarded", address));
+    end else if (seen.size() != 4 || seen[0] != 8'hFF || seen[1] != read[1]) begin
+      fail($sformatf("ring read %p at the fourth ring_clk edge after the release forwarded as %p", read, seen));
+    end else if ({seen[2], seen[3]} != word[15:0] && {seen[2], seen[3]} != word[31:16]) begin
+      fail($sformatf("ring read of register %h at the fourth ring_clk edge after the release gave %h, expected %h or %h",
+                     address, {seen[2], seen[3]}, word[15:0], word[31:16]));
+    end
+  endtask
+
   task automatic ring_release();
     frame_t probe;
     ring_rst_n <= 1'b1;
@@ -1172,15 +1304,10 @@ module cmap_tb;
     repeat (extra) @(posedge clk);
   endtask
 
-  initial begin
-    int pointer;
-    bit [31:0] word;
-    bit [7:0] code;
-    bit [23:0] argument;
-    bit done;
-
-    // resets fall after time 0 so that every asynchronous reset sees an edge
-    #0.5;
+  // every case starts from all three resets; one that opens with a core hold keeps rst_n low
+  task automatic power_on();
+    bit hold_core;
+    hold_core = stimulus[0] == {8'(OP_CORE_HOLD), 24'h000001};
     if (stimulus[0][31:24] == OP_RANDOM_START) begin
       // clk and ring_clk stay stopped from the random start until a test-mode reset has acted
       clk_run = 1'b0;
@@ -1194,7 +1321,7 @@ module cmap_tb;
       trst_n = 1'b0;
       repeat (6) @(negedge clk);
       fork
-        begin
+        if (!hold_core) begin
           repeat (4) @(negedge clk);
           rst_n <= 1'b1;
         end
@@ -1210,10 +1337,37 @@ module cmap_tb;
       started = 1;
     end
     tap_reset_state();
+  endtask
 
+  task automatic load_case(input string name);
+    stimulus[0] = '0;
+    $readmemh({case_folder, "/", name, ".stim.hex"}, stimulus);
+    $readmemh({case_folder, "/", name, ".exp.hex"}, expected);
+    $readmemh({case_folder, "/", name, ".map.hex"}, map_expected);
     if (stimulus[0] == 32'h0) begin
-      fail({"no stimulus for test ", test_name});
-    end
+      fail({"no stimulus for test ", name});
+    end
+    map_pointer = 0;
+    sweeps_queued = 0;
+    sweeps_answered = 0;
+    held_sweeps.delete();
+    driven_ordinal = -1;
+    driven_beats = 0;
+    discard = 0;
+    vin_mode = 0;
+    vout_mode = 0;
+    stop_ordinal = -1;
+    last_header_ordinal = -1;
+    ready_watch = 0;
+    cmap_tb_pkg::fault_count = 0;
+  endtask
+
+  task automatic run_case();
+    int pointer;
+    bit [31:0] word;
+    bit [7:0] code;
+    bit [23:0] argument;
+    bit done;
     pointer = 0;
     done = 0;
     while (!done) begin
@@ -1249,9 +1403,9 @@ module cmap_tb;
         end
         OP_VOUT_MODE: vout_mode = int'(argument);
         OP_VIN_MODE: vin_mode = int'(argument);
-        OP_BIST_RUN: bist_run(argument[0], argument[1]);
+        OP_BIST_RUN: bist_run(argument[0], argument[1], argument[2]);
         OP_BIST_STATUS: begin
-          bist_status(pointer, argument[0]);
+          bist_status(pointer, argument[0], argument[1]);
           pointer += 9;
         end
         OP_FAULT: begin
@@ -1300,13 +1454,50 @@ module cmap_tb;
             ring_release();
           end
         end
+        OP_CORE_HOLD: begin
+          if (!argument[0]) begin
+            core_release();
+          end else if (rst_n) begin
+            assert_core_reset();
+          end
+        end
+        OP_RING_RELEASE_READ: begin
+          ring_release_read(argument[6:0], stimulus[pointer]);
+          pointer++;
+        end
+        OP_TAP_HALT: tap_halt(argument[3:0]);
+        OP_TAP_RESUME: tap_resume();
         default: begin
           fail($sformatf("unknown command %h at word %0d", word, pointer - 1));
           done = 1;
         end
       endcase
     end
-    wait_drain(200);
+  endtask
+
+  // resets fall after time 0 so that every asynchronous reset sees an edge
+  initial begin
+    int beats_before;
+    #0.5;
+    foreach (case_names[number]) begin
+      if (case_names.size() > 1) begin
+        $display("case %s", case_names[number]);
+      end
+      load_case(case_names[number]);
+      beats_before = beats_checked;
+
+      // a later case asserts its resets clear of every clock edge, as the first does at 0.5 ns
+      if (number > 0) begin
+        @(negedge clk);
+        #1.0;
+      end
+      power_on();
+      run_case();
+      wait_drain(200);
+      if (beats_checked == beats_before && sweeps_queued > 0) begin
+        fail({"no output beat was checked in case ", case_names[number]});
+      end
+    end
 
     if (sweep_interval >= 0) begin
       $display("FIGURE sweep_cycles %0d", sweep_interval);
@@ -1319,9 +1510,6 @@ module cmap_tb;
       end
     end
     $display("%0d output beats checked, %0d cycles with vin_valid high and vin_ready low", beats_checked, stall_cycles);
-    if (beats_checked == 0 && sweeps_queued > 0) begin
-      fail("no output beat was checked");
-    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=depth",
       "+test=testreset +verilator+rand+reset+2 +verilator+seed+11",
       "+test=rounding",
-      "+test=idcode"
+      "+test=idcode,resetcopy,statuscopy,bistreset,updateedge"
     ]
   },
   "spec": "doc/specification.rst",
