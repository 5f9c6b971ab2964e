diff -ruN a/rtl/top/txbf_registers.sv b/rtl/top/txbf_registers.sv
--- a/rtl/top/txbf_registers.sv
+++ b/rtl/top/txbf_registers.sv
@@ -16,6 +16,7 @@
   input  logic             active_table,
   input  logic [1:0]       event_index,
   input  logic [15:0]      missed,
+  input  logic             overrun,
   input  logic             swap_taken,
   output logic             missed_clear,
   output logic             enable,
@@ -155,7 +156,7 @@
       6'd10: read_data = {18'd0, level[2]};
       6'd11: read_data = {18'd0, level[3]};
       6'd12: read_data = {18'd0, level[4]};
-      STATUS_INDEX: read_data = {missed, 6'd0, event_index, 4'd0, active_table, busy, firing, armed};
+      STATUS_INDEX: read_data = {missed, 6'd0, event_index, 3'd0, overrun, active_table, busy, firing, armed};
       ELEMENT_MASK_INDEX: read_data = {16'd0, element_mask};
       default: read_data = '0;
     endcase
diff -ruN a/rtl/top/txbf_sequencer.sv b/rtl/top/txbf_sequencer.sv
--- a/rtl/top/txbf_sequencer.sv
+++ b/rtl/top/txbf_sequencer.sv
@@ -23,7 +23,8 @@
   output logic        stop_item,
   output logic        active_table,
   output logic [1:0]  event_index,
-  output logic [15:0] missed
+  output logic [15:0] missed,
+  output logic        overrun
 );
 
   // Setup ends after the second preload item, and the drain leaves 27 idle bus cycles
@@ -45,6 +46,7 @@
   logic        fire_pulse;
   logic        missed_pulse_q;
   logic [15:0] missed_next_q;
+  logic        overrun_pulse_q;
   logic        rewind_q;
   logic        start_pending_q;
   logic [18:0] remaining_q;
@@ -96,6 +98,26 @@
     end
   end
 
+  // Overrun (release 1.5 on)
+  // A pulse in the FIRING or DRAIN state, whatever ENABLE is, is registered beside the missed
+  // pulse, so the flag reads set from the cycle in which MISSED counts it. The flag holds until
+  // a STATUS write, which clears it with MISSED's priority, or a core reset.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      overrun_pulse_q <= 1'b0;
+    end else begin
+      overrun_pulse_q <= fire_pulse && (firing || drain);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || missed_clear) begin
+      overrun <= 1'b0;
+    end else if (overrun_pulse_q) begin
+      overrun <= 1'b1;
+    end
+  end
+
   // Setup copy of the fire length
   assign setup_copy = setup && setup_cycle == 8'd0;
 
diff -ruN a/rtl/top/txbf_top.sv b/rtl/top/txbf_top.sv
--- a/rtl/top/txbf_top.sv
+++ b/rtl/top/txbf_top.sv
@@ -75,6 +75,7 @@
   logic             active_table;
   logic [1:0]       event_index;
   logic [15:0]      missed;
+  logic             overrun;
   logic             stream_phase;
   logic [3:0]       feeder_template_read;
   logic [3:0][7:0]  feeder_template_address;
@@ -207,6 +208,7 @@
     .active_table (active_table),
     .event_index  (event_index),
     .missed       (missed),
+    .overrun      (overrun),
     .swap_taken   (swap_taken),
     .missed_clear (missed_clear),
     .enable       (enable),
@@ -244,7 +246,8 @@
     .stop_item    (stop_item),
     .active_table (active_table),
     .event_index  (event_index),
-    .missed       (missed)
+    .missed       (missed),
+    .overrun      (overrun)
   );
 
   // Feeder
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,11 +2,13 @@
 import pathlib
 import sys
 
+import pytest
+
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from txbf_model import (BEAM, CONTROL, DWELL, ELEMENT_MASK, EVENTS, FIRE_LENGTH, IDLE_CODE_WORD,
-                        LEVEL, STATUS, Beamformer, apodize, beam_sum, fire_codes, interpolate,
-                        mask_word, quantizer_step, sat14, table_fields)
+                        LEVEL, STATUS, Beamformer, ModelError, apodize, beam_sum, fire_codes,
+                        interpolate, mask_word, quantizer_step, sat14, table_fields)
 
 LEVELS = [-6000, -3000, 0, 3000, 6000]
 
@@ -272,3 +274,116 @@
     assert not block.armed
     assert block.read(STATUS) == (True, 0)
     assert block.templates[0][0] == [2000] * 4
+
+
+# Overrun flag
+
+OVERRUN = 1 << 4
+
+
+def fired_block():
+    """Block just after the pulse of a fire of 100 samples (FIRE_LENGTH 99)."""
+    block = stepping_block()
+    block.fire()
+    return block
+
+
+def test_overrun_window_edges():
+    # FIRE_LENGTH 99: pulses from 2 to 122 cycles after the fire's pulse set it
+    for after, flag in ((2, OVERRUN), (61, OVERRUN), (122, OVERRUN), (123, 0), (200, 0)):
+        block = fired_block()
+        block.fire_ignored(after)
+        assert block.read(STATUS) == (True, 0x00010000 | flag)
+
+
+def test_overrun_with_enable_cleared_during_the_fire():
+    block = fired_block()
+    assert block.write(CONTROL, 0)
+    block.fire_ignored(122)
+    assert block.read(STATUS) == (True, 0x00010010)
+    block.fire_ignored(123)
+    assert block.read(STATUS) == (True, 0x00020010)
+
+
+def test_overrun_window_uses_the_setup_copy():
+    block = fired_block()
+    assert block.write(FIRE_LENGTH, 10)
+    block.fire_ignored(122)
+    assert block.read(STATUS)[1] & OVERRUN
+
+
+def test_pulses_outside_a_fire_leave_overrun_clear():
+    block = stepping_block()
+    assert block.write(ELEMENT_MASK, 1)
+    block.fire_ignored()
+    assert block.write(CONTROL, 0)
+    block.fire_ignored()
+    assert block.write(CONTROL, 1)
+    block.wait_armed()
+    block.fire()
+    block.fire_ignored()
+    block.wait_armed()
+    assert block.read(STATUS) == (True, 0x00030001)
+
+
+def test_status_write_clears_overrun_with_missed():
+    block = fired_block()
+    block.fire_ignored(30)
+    block.fire_ignored(32)
+    assert block.read(STATUS) == (True, 0x00020010)
+    assert block.write(STATUS, 0)
+    assert block.read(STATUS) == (True, 0)
+    block.fire_ignored(34)
+    assert block.read(STATUS) == (True, 0x00010010)
+    assert block.write(STATUS, 0xFFFFFFFF)
+    block.fire_ignored(123)
+    assert block.read(STATUS) == (True, 0x00010000)
+
+
+def test_overrun_sets_at_saturated_missed():
+    block = stepping_block()
+    assert block.write(CONTROL, 0)
+    for _ in range(0x10000):
+        block.fire_ignored()
+    assert block.read(STATUS) == (True, 0xFFFF0000)
+    assert block.write(CONTROL, 1)
+    block.wait_armed()
+    block.fire()
+    block.fire_ignored(2)
+    assert block.read(STATUS) == (True, 0xFFFF0010)
+
+
+def test_core_reset_clears_overrun():
+    block = fired_block()
+    block.fire_ignored(5)
+    block.core_reset()
+    assert block.read(STATUS) == (True, 0)
+    with pytest.raises(ModelError):
+        block.fire_ignored(7)
+
+
+def test_setup_ends_the_window_but_keeps_the_flag():
+    block = fired_block()
+    block.fire_ignored(5)
+    block.wait_armed()
+    assert block.read(STATUS) == (True, 0x00010011)
+    assert block.write(ELEMENT_MASK, 0)
+    with pytest.raises(ModelError):
+        block.fire_ignored(7)
+
+
+def test_pulse_too_close_to_the_fire():
+    block = fired_block()
+    with pytest.raises(ModelError):
+        block.fire_ignored(1)
+
+
+def test_memory_reads_at_status_offset_keep_bit_4():
+    block = fired_block()
+    block.fire_ignored(10)
+    for address, data, word in ((0x0040, 0, 0), (0x0040, 0x00100010, 0x00100010),
+                                (0x2040, 0, 0), (0x2040, 0xFFFFFFEF, 0xFFFFFFEF),
+                                (0x2440, 0x00000010, 0x00000010)):
+        assert block.write(address, data)
+        assert block.read(address) == (True, word)
+    assert block.read(STATUS)[1] & OVERRUN
diff -ruN a/model/txbf_model.py b/model/txbf_model.py
--- a/model/txbf_model.py
+++ b/model/txbf_model.py
@@ -18,6 +18,10 @@
 ELEMENT_MASK = 0x3044
 TABLE = 0x2000
 
+# A pulse up to FIRE_LENGTH + 23 cycles after a fire's pulse reaches the sequencer in its
+# firing or drain state, and sets OVERRUN
+OVERRUN_TAIL = 23
+
 REGISTER_MASKS = {
     CONTROL: 0x00000003,
     FIRE_LENGTH: 0x0003FFFF,
@@ -167,6 +171,7 @@
         """A core reset: registers, copies and sequencer state, not the memories."""
         self.registers = {address: 0 for address in REGISTER_MASKS}
         self.missed = 0
+        self.overrun = False
         self.active_table = 0
         self.event = 0
         self.swap_pending = False
@@ -177,6 +182,9 @@
         self.setup_copy = None
         self.trace = None
 
+        # Last pulse cycle after the fire's pulse that sets OVERRUN, while a fire may run
+        self.overrun_last = None
+
     @property
     def enabled(self):
         return bool(self.registers[CONTROL] & 1)
@@ -217,6 +225,7 @@
             restart = index == self.active_table
         elif address == STATUS:
             self.missed = 0
+            self.overrun = False
             restart = False
         elif address == CONTROL:
             was_enabled = self.enabled
@@ -263,6 +272,7 @@
     def status(self):
         return (self.armed
                 | self.active_table << 3
+                | self.overrun << 4
                 | self.event << 8
                 | self.missed << 16)
 
@@ -289,6 +299,7 @@
                            self.registers[FIRE_LENGTH], self.registers[ELEMENT_MASK])
         self.armed = True
         self.settled = True
+        self.overrun_last = None
 
     def template_samples(self, beam):
         setting = self.registers[BEAM + 4 * beam]
@@ -322,9 +333,22 @@
         self.event = self.event + 1 if self.event < last_event else 0
         self.armed = False
         self.settled = False
+        self.overrun_last = self.setup_copy[4] + OVERRUN_TAIL
         return words
 
-    def fire_ignored(self):
+    def fire_ignored(self, after=None):
+        """A pulse that starts no fire.
+
+        after is the pulse's core cycle less that of the last fire's pulse. Without it the
+        pulse comes while the block is disabled, idle or in setup, outside any fire or drain.
+        """
         if self.armed:
             raise ModelError("ignored fire while armed")
+        if after is not None:
+            if self.overrun_last is None:
+                raise ModelError("pulse timed from a fire, but none since the last setup or reset")
+            if after < 2:
+                raise ModelError("pulse less than two cycles after the fire's pulse")
+            if after <= self.overrun_last:
+                self.overrun = True
         self.missed = min(self.missed + 1, 0xFFFF)
diff -ruN a/tb/txbf_tb.sv b/tb/txbf_tb.sv
--- a/tb/txbf_tb.sv
+++ b/tb/txbf_tb.sv
@@ -18,6 +18,7 @@
   // STATUS fields
   localparam int ARMED = 0;
   localparam int FIRING = 1;
+  localparam int OVERRUN = 4;
 
   localparam logic [47:0] IDLE_CODE = 48'h4924_9249_2492;
   localparam int LATENCY = 17;
@@ -714,8 +715,8 @@
   endtask
 
   function automatic logic [31:0] status_word(input int missed, input bit armed, input int table_number,
-                                              input int event_number);
-    return {16'(missed), 6'd0, 2'(event_number), 4'd0, 1'(table_number), 2'b00, armed};
+                                              input int event_number, input bit overrun = 1'b0);
+    return {16'(missed), 6'd0, 2'(event_number), 3'd0, overrun, 1'(table_number), 2'b00, armed};
   endfunction
 
   task automatic read_walk(input string where);
@@ -910,7 +911,7 @@
     pulse_fire(1);
     missed++;
     wait_armed();
-    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "armed after the fire");
+    check_status(status_word(missed, 1, 0, 0, 1), 32'hFFFF_FFFF, "armed after the fire");
 
     $display("[cycle %0d] a STATUS write does not restart setup", cycle);
     write_okay(STATUS, 32'hFFFF_FFFF);
@@ -1893,6 +1894,431 @@
     check_registers("after the fabric resets");
   endtask
 
+  // Overrun flag
+
+  // A pulse sets OVERRUN up to FIRE_LENGTH + 23 cycles after the fire's pulse, the end of
+  // the drain, and not in the setup that follows.
+  localparam int OVERRUN_LAST = 23;
+
+  // Pulse delays of the clear and read sweeps, and the fire that holds each sweep
+  localparam int SWEEP_STEPS = 22;
+  localparam int SWEEP_FIRE_LENGTH = 4000;
+
+  // Cycle of a pulse after a fire's pulse in cycle c, for the log
+  function automatic string window_cycle(input int offset, input int fire_length);
+    int beyond;
+    beyond = offset - fire_length;
+    return $sformatf("c + %0d (FIRE_LENGTH %s %0d)", offset, beyond < 0 ? "-" : "+", beyond < 0 ? -beyond : beyond);
+  endfunction
+
+  // Raise fire for one cycle in the given core cycle
+  task automatic pulse_in_cycle(input longint when);
+    if (cycle >= when)
+      fail($sformatf("bench error: pulse for cycle %0d asked for in cycle %0d", when, cycle));
+    while (cycle < when)
+      @(negedge clk);
+    fire = 1'b1;
+    @(negedge clk);
+    fire = 1'b0;
+  endtask
+
+  // Fire with a zero beam sum, and pulse again offset cycles after the fire's pulse
+  task automatic fire_with_pulse(input int offset);
+    plan_zero_input_fire();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        wait (fire === 1'b1);
+        pulse_in_cycle(fire_cycle + offset);
+      end
+    join
+  endtask
+
+  // Check the whole STATUS word, with table 0, event 0 and the given state bits
+  task automatic check_overrun(input int missed, input bit overrun, input logic [31:0] state, input string where);
+    check_status(status_word(missed, 1'b0, 0, 0, overrun) | state, 32'hFFFF_FFFF, where);
+  endtask
+
+  // Wait for a fabric edge 0.2 to 1.6 ns after a core edge. With the 7.27 ns core clock no
+  // fabric edge of the transfer that follows comes within 0.1 ns of a core edge, so the
+  // transfer reaches the core in the same cycle every time and a sweep of pulses against it
+  // moves by exactly one core cycle per step.
+  realtime core_edge_time = 0.0;
+
+  always @(posedge clk)
+    core_edge_time = $realtime;
+
+  task automatic align_to_core_clock();
+    realtime phase;
+    do begin
+      @(posedge ahb_hclk);
+      phase = $realtime - core_edge_time;
+    end while (phase < 0.2 || phase >= 1.6);
+  endtask
+
+  // One fire for each offset, with a pulse offset cycles after the fire's pulse
+  task automatic overrun_window(input int fire_length, input int offsets[$]);
+    logic [31:0] status;
+    logic [31:0] expected;
+    int first_set;
+    int last_set;
+    int first_clear;
+    first_set = -1;
+    last_set = -1;
+    first_clear = -1;
+    configure_zero_input(fire_length, 1);
+    wait_armed();
+    foreach (offsets[i]) begin
+      write_okay(STATUS, 32'h0);
+      fire_with_pulse(offsets[i]);
+      wait_armed();
+      read_status(status);
+      expected = status_word(1, 1'b1, 0, 0, offsets[i] <= fire_length + OVERRUN_LAST);
+      $display("  pulse in cycle %s: MISSED %0d, OVERRUN %0d", window_cycle(offsets[i], fire_length),
+               status[31:16], status[OVERRUN]);
+      if (status !== expected)
+        fail($sformatf("STATUS after a pulse in cycle %s, FIRE_LENGTH %0d: got %08h, expected %08h",
+                       window_cycle(offsets[i], fire_length), fire_length, status, expected));
+      if (status[OVERRUN] === 1'b1) begin
+        if (first_set < 0)
+          first_set = offsets[i];
+        last_set = offsets[i];
+      end else if (first_clear < 0 && last_set >= 0) begin
+        first_clear = offsets[i];
+      end
+    end
+    $display("[cycle %0d] FIRE_LENGTH %0d: pulses tried from %s to %s set OVERRUN, the next one tried, in %s, did not",
+             cycle, fire_length, window_cycle(first_set, fire_length), window_cycle(last_set, fire_length),
+             window_cycle(first_clear, fire_length));
+  endtask
+
+  // With ENABLE cleared at the start of the fire, pulse offset cycles after the fire's pulse
+  task automatic overrun_disabled(input int offset);
+    int fire_length;
+    bit expected;
+    fire_length = int'(register_value(FIRE_LENGTH));
+    expected = offset <= fire_length + OVERRUN_LAST;
+    write_okay(CONTROL, 32'h1);
+    wait_armed();
+    write_okay(STATUS, 32'h0);
+    plan_zero_input_fire();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        wait (fire === 1'b1);
+        write_okay(CONTROL, 32'h0);
+        pulse_in_cycle(fire_cycle + offset);
+      end
+    join
+    check_overrun(1, expected, 32'h0, $sformatf("idle after a fire with ENABLE cleared and a pulse in cycle %s",
+                                                 window_cycle(offset, fire_length)));
+    $display("  ENABLE cleared, pulse in cycle %s: OVERRUN expected %0d", window_cycle(offset, fire_length), expected);
+  endtask
+
+  // Clear by a STATUS write with a pulse delay cycles after the write's address phase. The
+  // pulse is either lost with MISSED or counted after the clear together with OVERRUN.
+  task automatic clear_race(input int delay, output bit counted);
+    logic [31:0] status;
+    pulse_fire(1);
+    read_status(status);
+    if (status[FIRING] !== 1'b1 || status[OVERRUN] !== 1'b1 || status[31:16] == 16'd0)
+      fail($sformatf("STATUS %08h before the clear: expected FIRING, OVERRUN and a MISSED count", status));
+    align_to_core_clock();
+    fork
+      write_okay(STATUS, 32'h0);
+      begin
+        @(u_master.address_phase);
+        core_cycles(delay);
+        pulse_fire(1);
+      end
+    join
+    read_status(status);
+    counted = status[31:16] == 16'd1;
+    if (status[FIRING] !== 1'b1)
+      fail("the fire ended before the clear sweep did");
+    if (status[31:16] > 16'd1 || status[OVERRUN] !== counted)
+      fail($sformatf("pulse %0d cycles after the address phase of a STATUS write: MISSED %0d with OVERRUN %0d",
+                     delay, status[31:16], status[OVERRUN]));
+  endtask
+
+  // STATUS read with a pulse delay cycles after its address phase, both fields from one cycle
+  task automatic read_race(input int delay, output bit seen);
+    logic [31:0] status;
+    write_okay(STATUS, 32'h0);
+    align_to_core_clock();
+    fork
+      read_status(status);
+      begin
+        @(u_master.address_phase);
+        core_cycles(delay);
+        pulse_fire(1);
+      end
+    join
+    seen = status[31:16] != 16'd0;
+    if (status[FIRING] !== 1'b1)
+      fail("the fire ended before the read sweep did");
+    if (status[31:16] > 16'd1 || status[OVERRUN] !== seen)
+      fail($sformatf("STATUS read with a pulse %0d cycles after its address phase: MISSED %0d with OVERRUN %0d",
+                     delay, status[31:16], status[OVERRUN]));
+    check_overrun(1, 1'b1, 32'h2, $sformatf("after the read with a pulse %0d cycles after its address phase", delay));
+  endtask
+
+  // Check that a sweep crossed its transfer once, and give the step where it did
+  task automatic sweep_result(input bit outcomes[$], input string what, input string early, input string late);
+    int changes;
+    int last_before;
+    changes = 0;
+    last_before = -1;
+    foreach (outcomes[d]) begin
+      if (d > 0 && outcomes[d] != outcomes[d - 1])
+        changes++;
+      if (outcomes[d] == outcomes[0])
+        last_before = d;
+    end
+    if (changes != 1)
+      fail($sformatf("%s: the outcome changed %0d times across the sweep, expected once", what, changes));
+    else
+      $display("[cycle %0d] %s: pulses up to %0d cycles after the address phase %s, from %0d on %s",
+               cycle, what, last_before, early, last_before + 1, late);
+  endtask
+
+  task automatic test_overrun();
+    int offsets[$];
+    bit outcomes[$];
+    bit outcome;
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    logic [15:0] flag_addresses[4];
+    logic [31:0] bit_set[4] = '{32'h0A5A_0010, 32'h0123_0FFF, 32'h3F07_0010, 32'hFFFF_FFFF};
+    logic [31:0] bit_clear[4] = '{32'h05A5_07EF, 32'h0800_0FEF, 32'h3F07_000F, 32'hFFFF_FFEF};
+
+    initialize_events(0, 1);
+    configure_zero_input(40, 1);
+    write_okay(CONTROL, 32'h1);
+    wait_armed();
+    check_overrun(0, 1'b0, 32'h1, "armed after reset");
+
+    $display("[cycle %0d] pulses in setup and a fire alone leave OVERRUN clear", cycle);
+    write_okay(CONTROL, 32'h1);
+    pulse_fire(1);
+    wait_armed();
+    check_overrun(1, 1'b0, 32'h1, "after a pulse in setup");
+    fire_zero_input();
+    wait_armed();
+    check_overrun(1, 1'b0, 32'h1, "after a fire without a second pulse");
+    write_okay(STATUS, 32'h0);
+
+    // The first pulse that can follow a fire's pulse in cycle c is in c + 2
+    $display("[cycle %0d] window of a fire of 1 sample", cycle);
+    offsets = '{2, 3, 4, 10, 16, 20, 21, 22, 23, 24, 25, 26};
+    overrun_window(0, offsets);
+
+    $display("[cycle %0d] window of a fire of 41 samples, its start, its last samples and its end", cycle);
+    offsets = '{2, 3, 20, 42, 43, 44, 45, 62, 63, 64, 65};
+    overrun_window(40, offsets);
+
+    $display("[cycle %0d] end of the window of a fire of 301 samples", cycle);
+    offsets = '{323, 324};
+    overrun_window(300, offsets);
+
+    $display("[cycle %0d] pulses during a fire with ENABLE cleared", cycle);
+    configure_zero_input(100, 1);
+    overrun_disabled(60);
+    overrun_disabled(110);
+    overrun_disabled(123);
+    overrun_disabled(124);
+    pulse_fire(1);
+    check_overrun(2, 1'b0, 32'h0, "after one more pulse while disabled");
+
+    $display("[cycle %0d] template and table reads at 0040, 0840, 2040 and 2440 while OVERRUN is set", cycle);
+    flag_addresses[0] = template_address(0, 8, 0);
+    flag_addresses[1] = template_address(1, 8, 0);
+    flag_addresses[2] = table_address(0, 16);
+    flag_addresses[3] = table_address(1, 16);
+    write_okay(CONTROL, 32'h1);
+    wait_armed();
+    write_okay(STATUS, 32'h0);
+    fire_with_pulse(30);
+    wait_armed();
+    check_overrun(1, 1'b1, 32'h1, "before the memory reads");
+    for (int i = 0; i < 4; i++) begin
+      write_okay(flag_addresses[i], bit_set[i]);
+      read_shadow(flag_addresses[i]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      write_okay(flag_addresses[i], bit_clear[i]);
+      read_shadow(flag_addresses[i]);
+    end
+    wait_armed();
+    for (int i = 0; i < 4; i++)
+      read_shadow(flag_addresses[i]);
+    check_overrun(1, 1'b1, 32'h1, "after the memory reads");
+    $display("[cycle %0d] table reads at 2040 and 2440 during a fire that set OVERRUN", cycle);
+    write_okay(table_address(0, 16), bit_set[2]);
+    write_okay(table_address(1, 16), bit_clear[3]);
+    write_okay(STATUS, 32'h0);
+    wait_armed();
+    plan_zero_input_fire();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        core_cycles(10);
+        pulse_fire(1);
+        core_cycles(4);
+        read_shadow(table_address(0, 16));
+        read_shadow(table_address(1, 16));
+        check_overrun(1, 1'b1, 32'h2, "after table reads during the fire");
+      end
+    join
+    wait_armed();
+    write_okay(STATUS, 32'h0);
+    for (int i = 0; i < 4; i++) begin
+      write_okay(flag_addresses[i], bit_set[i]);
+      read_shadow(flag_addresses[i]);
+    end
+    check_overrun(0, 1'b0, 32'h1, "after the memory reads with OVERRUN clear");
+    write_okay(STATUS, 32'h0);
+
+    $display("[cycle %0d] clear by a STATUS write swept across a pulse during a fire", cycle);
+    configure_zero_input(SWEEP_FIRE_LENGTH, 1);
+    wait_armed();
+    plan_zero_input_fire();
+    outcomes.delete();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        core_cycles(10);
+        for (int delay = 0; delay < SWEEP_STEPS; delay++) begin
+          clear_race(delay, outcome);
+          outcomes.push_back(outcome);
+          $display("  pulse %2d cycles after the address phase of the write: %0s", delay,
+                   outcome ? "counted after the clear, OVERRUN set" : "cleared with MISSED");
+        end
+      end
+    join
+    sweep_result(outcomes, "clear race", "were cleared with MISSED", "set OVERRUN with MISSED 1");
+    wait_armed();
+    write_okay(STATUS, 32'h0);
+
+    $display("[cycle %0d] STATUS read swept across a pulse during a fire", cycle);
+    plan_zero_input_fire();
+    outcomes.delete();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        core_cycles(10);
+        for (int delay = 0; delay < SWEEP_STEPS; delay++) begin
+          read_race(delay, outcome);
+          outcomes.push_back(outcome);
+          $display("  pulse %2d cycles after the address phase of the read: %0s", delay,
+                   outcome ? "MISSED 1 and OVERRUN read" : "neither read");
+        end
+      end
+    join
+    sweep_result(outcomes, "read race", "were read in both fields", "in neither");
+    wait_armed();
+
+    $display("[cycle %0d] fabric reset alone, a read in the first cycle after it", cycle);
+    configure_zero_input(200, 1);
+    write_okay(STATUS, 32'h0);
+    wait_armed();
+    fire_with_pulse(50);
+    wait_armed();
+    assert_fabric_reset();
+    fabric_cycles(3);
+    fork
+      release_fabric_reset();
+      check_overrun(1, 1'b1, 32'h1, "in the first cycle after a fabric reset while armed");
+    join
+    $display("[cycle %0d] fabric reset during a fire, with a pulse while it is asserted", cycle);
+    write_okay(STATUS, 32'h0);
+    plan_zero_input_fire();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        core_cycles(20);
+        fork
+          transfer(1'b0, STATUS, 32'h0, 3'd2, error, data, aborted);
+          begin
+            @(u_master.data_phase);
+            #2.0;
+            assert_fabric_reset();
+          end
+        join
+        pulse_fire(1);
+        fabric_cycles(2);
+        fork
+          release_fabric_reset();
+          check_overrun(1, 1'b1, 32'h2, "in the first cycle after a fabric reset during a fire");
+        join
+      end
+    join
+    wait_armed();
+    check_overrun(1, 1'b1, 32'h1, "armed after the fire with a fabric reset");
+
+    $display("[cycle %0d] core reset alone, a read as it ends and once transfers are served", cycle);
+    assert_core_reset();
+    fabric_cycles(4);
+    read_error(STATUS, 3'd2);
+    #(0.41 * period_ns);
+    rst_n = 1'b1;
+    transfer(1'b0, STATUS, 32'h0, 3'd2, error, data, aborted);
+    release_core_reset();
+    if (error)
+      $display("  STATUS read as the core reset ends: ERROR");
+    else
+      $display("  STATUS read as the core reset ends: OKAY %08h", data);
+    if (aborted || (!error && data !== 32'h0))
+      fail($sformatf("STATUS read as the core reset ends: %0s with %08h, expected 0",
+                     aborted ? "aborted" : "OKAY", data));
+    check_overrun(0, 1'b0, 32'h0, "in the first cycle in which transfers are served after a core reset");
+
+    $display("[cycle %0d] core reset during a fire after a pulse set OVERRUN", cycle);
+    initialize_events(0, 1);
+    configure_zero_input(200, 1);
+    write_okay(CONTROL, 32'h1);
+    wait_armed();
+    plan_zero_input_fire();
+    fork
+      fire_and_check(planned_codes);
+      begin
+        core_cycles(10);
+        pulse_fire(1);
+        check_overrun(1, 1'b1, 32'h2, "during the fire before the core reset");
+        assert_core_reset();
+        core_cycles(3);
+        #(0.37 * period_ns);
+        release_core_reset();
+      end
+    join
+    if (!window_aborted)
+      fail("the fire's window was not cut by the core reset");
+    check_overrun(0, 1'b0, 32'h0, "after a core reset during a fire");
+    check_registers("after a core reset during a fire");
+
+    $display("[cycle %0d] MISSED saturated by 65536 pulses while disabled", cycle);
+    initialize_events(0, 1);
+    configure_zero_input(40, 1);
+    @(negedge clk);
+    for (int k = 0; k < 65535; k++) begin
+      fire = 1'b1;
+      @(negedge clk);
+      fire = 1'b0;
+      @(negedge clk);
+    end
+    check_overrun(65535, 1'b0, 32'h0, "after 65535 pulses while disabled");
+    pulse_fire(1);
+    check_overrun(65535, 1'b0, 32'h0, "after one more pulse while disabled");
+    write_okay(CONTROL, 32'h1);
+    wait_armed();
+    fire_with_pulse(20);
+    wait_armed();
+    check_overrun(65535, 1'b1, 32'h1, "after a pulse during a fire with MISSED saturated");
+    write_okay(STATUS, 32'h0);
+    check_overrun(0, 1'b0, 32'h1, "after the clear");
+  endtask
+
   // Watchdog
   real watchdog_us = 1500.0;
 
@@ -1922,33 +2348,55 @@
   endtask
 
   // Main sequence
+  string remaining;
+  string current;
+  int comma;
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_directory));
     $display("test %s, core clock %0.3f ns, fabric clock %0.1f ns", test_name, period_ns, FABRIC_PERIOD);
 
-    // power-on reset of both domains
-    #1;
-    assert_core_reset();
-    assert_fabric_reset();
-    core_cycles(2);
-    code_checks = 1'b1;
-    core_cycles(8);
-    release_fabric_reset();
-    #(0.21 * period_ns);
-    release_core_reset();
+    // One run may name several tests, separated by commas, each after a power-on reset of
+    // both domains. Sign-off takes twelve runs at most.
+    remaining = test_name;
+    while (remaining.len() > 0) begin
+      comma = remaining.len();
+      for (int i = 0; i < remaining.len(); i++) begin
+        if (remaining[i] == ",") begin
+          comma = i;
+          break;
+        end
+      end
+      current = remaining.substr(0, comma - 1);
+      remaining = comma < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
+      if (current != test_name)
+        $display("[cycle %0d] test %s", cycle, current);
 
-    case (test_name)
-      "ahb_access": test_ahb_access();
-      "sequencer": test_sequencer();
-      "fire_access": test_fire_access();
-      "reset_core": test_reset_core();
-      "reset_fabric": test_reset_fabric();
-      "element_mask": test_element_mask();
-      default: play_case(test_name);
-    endcase
+      // power-on reset of both domains
+      #1;
+      assert_core_reset();
+      assert_fabric_reset();
+      core_cycles(2);
+      code_checks = 1'b1;
+      core_cycles(8);
+      release_fabric_reset();
+      #(0.21 * period_ns);
+      release_core_reset();
 
-    core_cycles(40);
+      case (current)
+        "ahb_access": test_ahb_access();
+        "sequencer": test_sequencer();
+        "fire_access": test_fire_access();
+        "reset_core": test_reset_core();
+        "reset_fabric": test_reset_fabric();
+        "element_mask": test_element_mask();
+        "overrun": test_overrun();
+        default: play_case(current);
+      endcase
+
+      core_cycles(40);
+    end
     finish_run();
   end
 
