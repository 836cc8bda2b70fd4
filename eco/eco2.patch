diff --git a/formal/clear_proof.sby b/formal/clear_proof.sby
index 2527140..a26326e 100644
--- a/formal/clear_proof.sby
+++ b/formal/clear_proof.sby
@@ -38,13 +38,16 @@ pointer_line_run_bounded pointer
 pointer_host_run_bounded pointer
 
 [options]
+# The time-out of every task counts from the start of the run, also while
+# the task waits for a job slot, so the pointer tasks take the same limit as
+# the handshake tasks.
 handshake: mode prove
-handshake: timeout 900
+handshake: timeout 600
 short_reset: mode prove
-short_reset: timeout 900
+short_reset: timeout 600
 pointer: mode prove
 pointer: depth 1
-pointer: timeout 300
+pointer: timeout 600
 multiclock on
 
 [engines]
diff --git a/formal/clock_domains.py b/formal/clock_domains.py
new file mode 100644
index 0000000..45ec929
--- /dev/null
+++ b/formal/clock_domains.py
@@ -0,0 +1,94 @@
+#!/usr/bin/env python3
+# =============================================================================
+# clock_domains.py : register clocks of two releases compared
+# =============================================================================
+
+import argparse
+import json
+import sys
+
+
+def bit_names(module):
+    names = {}
+    for name, net in module["netnames"].items():
+        if net.get("hide_name"):
+            continue
+        bits = net["bits"]
+        offset = net.get("offset", 0)
+        for index, bit in enumerate(bits):
+            if not isinstance(bit, int):
+                continue
+            position = offset + (len(bits) - 1 - index if net.get("upto") else index)
+            names.setdefault(bit, set()).add(name if len(bits) == 1 else f"{name}[{position}]")
+    return names
+
+
+# Each register bit with its public names, clock names and clock edge
+def registers(path, top):
+    module = json.load(open(path))["modules"][top]
+    names = bit_names(module)
+    found = []
+    unnamed = 0
+    for cell in module["cells"].values():
+        if not cell["type"].startswith("$") or "CLK" not in cell["connections"]:
+            continue
+        clock = cell["connections"]["CLK"][0]
+        clocks = names.get(clock, set()) if isinstance(clock, int) else {f"constant {clock}"}
+        edge = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2)
+        for bit in cell["connections"]["Q"]:
+            if not isinstance(bit, int) or not names.get(bit):
+                unnamed += 1
+                continue
+            found.append((names[bit], clocks, edge))
+    return found, unnamed
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("reference")
+    parser.add_argument("revised")
+    parser.add_argument("--top", required=True)
+    arguments = parser.parse_args()
+
+    reference, reference_unnamed = registers(arguments.reference, arguments.top)
+    revised, revised_unnamed = registers(arguments.revised, arguments.top)
+    errors = []
+    if reference_unnamed or revised_unnamed:
+        errors.append(f"register bits without a name: {reference_unnamed} in the reference, {revised_unnamed} in the revision")
+
+    # A register bit matches the one that shares a name with it
+    by_name = {}
+    for index, (register_names, _, _) in enumerate(revised):
+        for name in register_names:
+            by_name[name] = index
+    matched = set()
+    for register_names, clocks, edge in reference:
+        label = min(register_names)
+        partners = {by_name[name] for name in register_names if name in by_name}
+        if len(partners) != 1:
+            errors.append(f"{label}: {len(partners)} registers of that name in the revision")
+            continue
+        partner = partners.pop()
+        if partner in matched:
+            errors.append(f"{label}: shares its register in the revision with another bit")
+        matched.add(partner)
+        _, revised_clocks, revised_edge = revised[partner]
+        if not clocks & revised_clocks:
+            errors.append(f"{label}: clocked by {min(clocks, default='nothing')} in the reference "
+                          f"and by {min(revised_clocks, default='nothing')} in the revision")
+        elif edge != revised_edge:
+            errors.append(f"{label}: clocked on the other edge in the revision")
+    for index, (register_names, _, _) in enumerate(revised):
+        if index not in matched:
+            errors.append(f"{min(register_names)}: no register of that name in the reference")
+
+    for error in errors[:20]:
+        print(f"clock_domains: {error}")
+    if errors:
+        print(f"clock_domains: FAIL, {len(errors)} differences in {len(reference)} register bits")
+        sys.exit(1)
+    print(f"clock_domains: PASS, {len(reference)} register bits on the same clocks and edges")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/formal/lunette_dsk_clear_harness.sv b/formal/lunette_dsk_clear_harness.sv
index 20e4572..84684b8 100644
--- a/formal/lunette_dsk_clear_harness.sv
+++ b/formal/lunette_dsk_clear_harness.sv
@@ -80,11 +80,13 @@ module lunette_dsk_clear_harness
     .read_data          (read_data)
   );
 
+  // Functional mode only
   lunette_dsk_fifo_clear u_clear (
     .line_clk           (line_clk),
     .host_clk           (host_clk),
     .line_rst_n         (line_rst_n),
     .host_rst_n         (host_rst_n),
+    .test_mode          (1'b0),
     .overflow_pulse     ({other_overflow, overflow_pulse}),
     .restart_pulse      (restart_pulse),
     .clear_busy         (clear_busy),
diff --git a/formal/rtl_equivalence.tcl b/formal/rtl_equivalence.tcl
new file mode 100644
index 0000000..34fea3f
--- /dev/null
+++ b/formal/rtl_equivalence.tcl
@@ -0,0 +1,80 @@
+# =============================================================================
+# rtl_equivalence.tcl : release 1.2 RTL against release 1.1
+# =============================================================================
+
+package require json
+
+set reference $::env(EQUIVALENCE_REFERENCE)
+set revised   $::env(EQUIVALENCE_REVISED)
+set library   $::env(PLATFORM_DIR)/lib/NLDM
+set top       lunette_dsk
+
+# -----------------------------------------------------------------------------
+# One release, flattened
+# -----------------------------------------------------------------------------
+
+proc read_release {root name} {
+    global library top
+    yosys design -reset
+
+    # Kit cells
+    foreach group {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz SEQ_SLVT_SS_nldm_220123.lib} {
+        yosys read_liberty -lib $library/asap7sc7p5t_$group
+    }
+
+    # A copy's description may name the files where the copy was made, so
+    # only the name is taken and the file is read from this release's rtl
+    set handle [open $root/design.json]
+    set files  {}
+    foreach file [dict get [json::json2dict [read $handle]] files] {
+        if {[file tail [file dirname $file]] ne "rtl"} {
+            error "$file: not in an rtl folder"
+        }
+        lappend files [file join $root rtl [file tail $file]]
+    }
+    close $handle
+    yosys read_slang --top $top --blackboxed-module fakeregfile_128x64 {*}$files $root/macros/fakeregfile_128x64.sv
+    yosys hierarchy -check -top $top
+    yosys proc
+    yosys flatten
+    yosys memory
+
+    # Functional mode
+    yosys delete -port $top/test_mode $top/scan_en
+    yosys cd $top
+    yosys connect -set test_mode 1'b0
+    yosys connect -set scan_en 1'b0
+    yosys cd ..
+    yosys opt_clean
+    yosys write_json $name.json
+
+    # Each kit cell and register file instance becomes ports of the top,
+    # matched by instance name: its outputs are inputs shared by both
+    # releases and its inputs are outputs that must agree.
+    yosys expose -evert $top/t:*_ASAP7_75t_SL $top/t:fakeregfile_128x64
+    yosys select -assert-none $top/c:* $top/t:$* %d
+    yosys design -stash $name
+}
+
+read_release $reference reference
+read_release $revised revised
+
+# -----------------------------------------------------------------------------
+# Register clocks
+# -----------------------------------------------------------------------------
+
+# The proof below steps every register at once and ignores clock pins, so
+# it holds only for registers that keep their clock. That is checked here.
+exec python3 [file join [file dirname [info script]] clock_domains.py] reference.json revised.json --top $top >@ stdout 2>@ stderr
+
+# -----------------------------------------------------------------------------
+# Equivalence
+# -----------------------------------------------------------------------------
+
+yosys design -copy-from reference -as reference $top
+yosys design -copy-from revised -as revised $top
+yosys equiv_make reference revised equivalence
+yosys hierarchy -top equivalence
+yosys async2sync
+yosys equiv_simple
+yosys equiv_status -assert
diff --git a/rtl/lunette_dsk.sv b/rtl/lunette_dsk.sv
index 5dbcbb6..56e9ae5 100644
--- a/rtl/lunette_dsk.sv
+++ b/rtl/lunette_dsk.sv
@@ -265,6 +265,7 @@ module lunette_dsk
     .host_clk           (host_core_clk),
     .line_rst_n         (line_rst_n),
     .host_rst_n         (host_rst_n),
+    .test_mode          (test_mode),
     .overflow_pulse     (overflow_pulse),
     .restart_pulse      (restart_pulse),
     .clear_busy         (clear_busy),
diff --git a/rtl/lunette_dsk_fifo_clear.sv b/rtl/lunette_dsk_fifo_clear.sv
index 3801ffb..3f8c101 100644
--- a/rtl/lunette_dsk_fifo_clear.sv
+++ b/rtl/lunette_dsk_fifo_clear.sv
@@ -9,6 +9,7 @@ module lunette_dsk_fifo_clear
   input  logic             host_clk,
   input  logic             line_rst_n,
   input  logic             host_rst_n,
+  input  logic             test_mode,
 
   // Line side
   input  logic [LANES-1:0] overflow_pulse,
@@ -38,6 +39,7 @@ module lunette_dsk_fifo_clear
   // A reset of either side resets both halves of the handshake at once, with
   // their synchronizers, so no step from before it is still on its way. Each
   // half leaves the reset two edges of its own clock after both resets rise.
+  // In test mode both halves follow the ports' AND directly.
   logic either_reset_n;
   logic line_reset_n;
   logic host_reset_n;
@@ -45,15 +47,17 @@ module lunette_dsk_fifo_clear
   assign either_reset_n = line_rst_n & host_rst_n;
 
   lunette_dsk_reset_sync u_line_reset_sync (
-    .clk     (line_clk),
-    .rst_n   (either_reset_n),
-    .reset_n (line_reset_n)
+    .clk       (line_clk),
+    .rst_n     (either_reset_n),
+    .test_mode (test_mode),
+    .reset_n   (line_reset_n)
   );
 
   lunette_dsk_reset_sync u_host_reset_sync (
-    .clk     (host_clk),
-    .rst_n   (either_reset_n),
-    .reset_n (host_reset_n)
+    .clk       (host_clk),
+    .rst_n     (either_reset_n),
+    .test_mode (test_mode),
+    .reset_n   (host_reset_n)
   );
 
   // ===========================================================================
diff --git a/rtl/lunette_dsk_reset_sync.sv b/rtl/lunette_dsk_reset_sync.sv
index 5de112a..04fb460 100644
--- a/rtl/lunette_dsk_reset_sync.sv
+++ b/rtl/lunette_dsk_reset_sync.sv
@@ -5,6 +5,7 @@
 module lunette_dsk_reset_sync (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_mode,
   output logic reset_n
 );
 
@@ -21,6 +22,8 @@ module lunette_dsk_reset_sync (
     end
   end
 
-  assign reset_n = stage2_q;
+  // In test mode the reset input passes straight through, so that a scan
+  // pattern sets the reset pins behind the synchronizer from the ports
+  assign reset_n = test_mode ? rst_n : stage2_q;
 
 endmodule
diff --git a/tb/lunette_dsk_clear_tb.sv b/tb/lunette_dsk_clear_tb.sv
index b8334d4..ab51e06 100644
--- a/tb/lunette_dsk_clear_tb.sv
+++ b/tb/lunette_dsk_clear_tb.sv
@@ -80,6 +80,7 @@ module lunette_dsk_clear_tb;
     .host_clk           (host_clk),
     .line_rst_n         (line_rst_n),
     .host_rst_n         (host_rst_n),
+    .test_mode          (1'b0),
     .overflow_pulse     ({{(LANES-1){1'b0}}, overflow_pulse}),
     .restart_pulse      (restart_pulse),
     .clear_busy         (clear_busy),
diff --git a/tb/lunette_dsk_tb.sv b/tb/lunette_dsk_tb.sv
index 34b15ce..2fab69b 100644
--- a/tb/lunette_dsk_tb.sv
+++ b/tb/lunette_dsk_tb.sv
@@ -489,6 +489,10 @@ module lunette_dsk_tb;
   longint       probe_host_edges    = 0;
   int           probe_latency       = -1;
 
+  // Time at which the word at watch_word is driven
+  longint       watch_word          = -1;
+  realtime      watch_time          = -1.0;
+
   // Lanes that miss one valid cycle at hold_word, against the demapper rule, and so fall one word behind
   logic [7:0]   hold_lanes          = '0;
   longint       hold_word           = -1;
@@ -608,6 +612,8 @@ module lunette_dsk_tb;
         end
       if (line_words == hold_word)
         hold_word = -1;
+      if (line_words == watch_word)
+        watch_time = $realtime;
       line_words++;
     end else begin
       for (int p = 0; p < LANES; p++)
@@ -645,6 +651,7 @@ module lunette_dsk_tb;
   longint       host_cycle             = 0;
   int           host_reset_left        = 0;
   int           host_reset_cycles      = 0;
+  realtime      host_release_time      = 0.0;
 
   // Accepted crossbar mappings
   int           map_source [4][LANES];
@@ -656,6 +663,7 @@ module lunette_dsk_tb;
   logic [511:0] pending_word [2];
   longint       expect_index           = 0;
   longint       first_marker           = -1;
+  longint       start_marker           = -1;
   int           starts                 = 0;
   bit           restart_allowed        = 1'b0;
   bit           restart_repeat         = 1'b0;
@@ -793,6 +801,7 @@ module lunette_dsk_tb;
     end
     map_current  = slot;
     expect_index = index + 3;
+    start_marker = index / stream_period;
     if (first_marker < 0) begin
       first_marker = index / stream_period;
       if (case_word[32] != 32'hFFFF_FFFF && longint'(case_word[32]) != first_marker)
@@ -924,6 +933,7 @@ module lunette_dsk_tb;
       end else if (!host_rst_n) begin
         host_rst_n             = 1'b1;
         host_words_since_reset = 0;
+        host_release_time      = $realtime;
       end
     end
 
@@ -1426,7 +1436,9 @@ module lunette_dsk_tb;
     for (int i = 0; i < 64; i++)
       case_word[i] = 32'h0;
     if (!$value$plusargs("case=%s", case_path))
-      case_path = {"tests/cases/", (test_name == "clear_stall" || test_name == "reset_full") ? "resets" : test_name,
+      case_path = {"tests/cases/",
+                   (test_name == "clear_stall" || test_name == "reset_full" || test_name == "clear_write") ? "resets"
+                                                                                                         : test_name,
                    ".hex"};
     $readmemh(case_path, case_word);
     if (case_word[0] !== CASE_MAGIC) begin
@@ -3168,96 +3180,191 @@ module lunette_dsk_tb;
   endtask
 
   // ===========================================================================
-  // Test: reset_full
+  // Test: reset_full and clear_write
   // ===========================================================================
 
-  // A host reset is applied with host_clk stopped and the earliest lane's FIFO
-  // full. The line is held so that the next cluster's first common word raises
-  // its marker flag at the third line edge after the release, one edge after
-  // the clear's line half leaves its reset. The clear must keep the arm down
-  // from the release, so that word must be neither written nor counted as an
-  // overflow.
-  task automatic test_reset_full();
-    longint      fill_end;
+  // Offsets of the earliest lane's common word from the release of a host
+  // reset, counted in rising line edges. At offset 1 the first rising edge
+  // after the release samples the word, and offsets of 0 or less fall inside
+  // the reset.
+  localparam int SWEEP_FIRST  = -8;
+  localparam int SWEEP_LAST   = 32;
+  localparam int SWEEP_STEPS  = SWEEP_LAST - SWEEP_FIRST + 1;
+
+  // Bounds on the clear that a host reset starts. Its halves leave their
+  // reset two edges after the release, and the handshake then makes two round
+  // trips through two-flop synchronizers, with a phase register on the host
+  // side. It ends no earlier than 7 line and 4 host cycles after the release
+  // (11.5 line cycles), and no later than 21 line cycles with every crossing
+  // at its worst phase, or 25 if each bit also arrives one cycle late. A
+  // common word is written four line edges after the edge that samples it,
+  // so one sampled up to offset 7 always meets the clear, and one sampled from
+  // offset 28 on always finds it finished.
+  localparam int SWEEP_INSIDE = 7;
+  localparam int SWEEP_AFTER  = 28;
+
+  // One host reset of the sweep. The line stops before the earliest lane's
+  // next common word and resumes so that the word is driven near the given
+  // offset, with the release at the given fraction of a line cycle. The
+  // offset actually seen is returned, with the marker instance that the
+  // next run starts on.
+  task automatic sweep_reset(input int offset, input real phase, input bit fill, input logic [7:0] earliest,
+                             input string what, output int seen_offset, output bit written);
     longint      marker;
-    logic [7:0]  earliest;
+    longint      fill_end;
+    realtime     line_rise;
+    realtime     release_plan;
+    realtime     sample_plan;
     logic [31:0] data;
     int          polls;
-    real         reset_span;
-    realtime     release_time;
-
-    watchdog_ns = 40000.0;
-    configure_case();
-    bring_up("reset full");
-    wait_words(300, "reset full");
-    earliest = '0;
-    for (int p = 0; p < LANES; p++)
-      if (lane_skew[p] == min_skew())
-        earliest[p] = 1'b1;
+    string       step;
 
     // Host stop until the earliest lane overflows
-    host_hold = 1'b1;
-    wait_ns(2.0 * HOST_PERIOD);
-    fill_end = line_words + 160;
-    while (line_words < fill_end)
-      @(posedge line_clk);
+    if (fill) begin
+      host_hold = 1'b1;
+      wait_ns(2.0 * HOST_PERIOD);
+      fill_end = line_words + 160;
+      while (line_words < fill_end)
+        @(posedge line_clk);
 
-    // The line half captures and clears the fill's overflow flags now, and
-    // the host half answers after its reset
-    ring_write(ADDR_SNAPSHOT, 32'h1);
-    wait_line_cycles(40);
+      // The line half captures and clears the fill's overflow flags now, and
+      // the host half answers after its reset
+      ring_write(ADDR_SNAPSHOT, 32'h1);
+      wait_line_cycles(40);
+    end
 
     // Line held before the earliest lane's next common word
     marker = (line_words - min_skew()) / stream_period + 1;
     while (line_words < marker * stream_period + min_skew())
       @(posedge line_clk);
     line_frozen = 1'b1;
+    watch_word  = marker * stream_period + min_skew();
+    watch_time  = -1.0;
+    if (!fill) begin
+      host_hold = 1'b1;
+      wait_ns(2.0 * HOST_PERIOD);
+    end
 
     // Host reset asserted while host_clk is stopped
     checker_fresh();
     host_rst_n      = 1'b0;
     host_reset_left = HOST_RESET_MIN;
 
-    // host_clk restarts 0.25 ns after the hold ends, and the reset is released
-    // at its 17th falling edge. The restart is placed so that the release comes
-    // 0.2 line cycles after a rising line edge.
-    reset_span = 0.25 + (real'(HOST_RESET_MIN) + 0.5) * HOST_PERIOD;
+    // host_clk restarts 0.25 ns after the hold ends, and the reset is
+    // released at its 17th falling edge
     @(posedge line_clk);
-    release_time = $realtime + real'(int'(reset_span / line_period) + 2) * line_period + 0.2 * line_period;
-    wait_ns(release_time - reset_span - $realtime);
-    host_hold = 1'b0;
-
-    // The common word is driven at the next falling line edge, so that its
-    // marker flag rises at the third line edge after the release
-    @(posedge host_rst_n);
+    line_rise = $realtime;
+    wait_ns(phase * line_period);
+    host_hold    = 1'b0;
+    release_plan = $realtime + 0.25 + (real'(HOST_RESET_MIN) + 0.5) * HOST_PERIOD;
+
+    // The word is driven at the falling edge before the planned rising edge.
+    // The offset is measured again from the release actually seen.
+    sample_plan = line_rise + real'($floor((release_plan - line_rise) / line_period) + offset) * line_period;
+    wait_ns(sample_plan - 0.5 * line_period - 0.001 - $realtime);
     valid_script.push_back(8);
     line_frozen = 1'b0;
-    if (line_clk !== 1'b1 || $realtime - release_time > 0.01 || release_time - $realtime > 0.01)
-      fail($sformatf("reset full: host reset released at %0.3f ns, planned for %0.3f ns", $realtime, release_time));
-    note($sformatf("reset full: host reset released at %0.3f ns, marker %0d driven next", $realtime, marker));
+    while (watch_time < 0.0 || !host_rst_n)
+      @(negedge line_clk);
+    seen_offset = int'($ceil((watch_time + 0.5 * line_period - host_release_time) / line_period));
+    step        = $sformatf("%s, marker %0d at offset %0d", what, marker, seen_offset);
+
+    // Next run on this marker instance or the next
+    wait_started(starts + 1, 8000.0, step);
+    written = start_marker == marker;
+    if (start_marker != marker && start_marker != marker + 1)
+      fail($sformatf("%s: run starts at marker %0d", step, start_marker));
+    else if (written && seen_offset <= SWEEP_INSIDE)
+      fail($sformatf("%s: the word was written although the clear of the reset was still running", step));
+    else if (!written && seen_offset >= SWEEP_AFTER)
+      fail($sformatf("%s: the word was not written although the clear of the reset had finished", step));
+    else
+      note($sformatf("%s: %s", step,
+                     written ? "written, the run starts on it" : "dropped, the run starts one marker later"));
 
     // Snapshot of the fill, answered after the reset
-    wait_started(starts + 1, 8000.0, "reset full after the host reset");
-    wait_words(300, "reset full after the host reset");
-    data  = 32'h1;
-    polls = 0;
-    while (data[0] && polls < 100) begin
-      ring_read(ADDR_SNAPSHOT, data);
-      polls++;
+    if (fill) begin
+      data  = 32'h1;
+      polls = 0;
+      while (data[0] && polls < 100) begin
+        ring_read(ADDR_SNAPSHOT, data);
+        polls++;
+      end
+      ring_read(ADDR_SNAP_OVERFLOW, data);
+      if ((data[7:0] & earliest) != earliest)
+        fail($sformatf("%s: SNAP_OVERFLOW %02h after the fill, lanes %02h must be set", step, data[7:0], earliest));
     end
-    ring_read(ADDR_SNAP_OVERFLOW, data);
-    if ((data[7:0] & earliest) != earliest)
-      fail($sformatf("reset full: SNAP_OVERFLOW %02h after the fill, lanes %02h must be set", data[7:0], earliest));
 
-    // No overflow from the release on
-    take_snapshot("reset full");
-    check_snapshot_map("reset full");
+    // One clear, started by the reset, and no overflow from the release on
+    take_snapshot(step);
     if (snap_overflow[7:0] != 8'h00)
-      fail($sformatf("reset full: SNAP_OVERFLOW %02h, a word was offered to a full FIFO after the host reset",
-                     snap_overflow[7:0]));
-    drain_and_check("reset full");
-    if (starts != 2)
-      fail($sformatf("reset full: %0d runs, expected two", starts));
+      fail($sformatf("%s: SNAP_OVERFLOW %02h, a word was offered to a full FIFO after the host reset",
+                     step, snap_overflow[7:0]));
+    if (snap_events[15:0] != 16'h0)
+      fail($sformatf("%s: %0d restarts counted after the host reset", step, snap_events[15:0]));
+    wait_words(100, step);
+  endtask
+
+  // The release is stepped through eight phases of the line cycle while the
+  // offset runs through the window, so no single line edge decides the run.
+  task automatic reset_sweep(input bit fill, input string what);
+    logic [7:0] earliest;
+    bit         covered [SWEEP_STEPS];
+    int         seen_offset;
+    bit         written;
+    int         first_written;
+    int         last_skipped;
+    int         starts_before;
+
+    watchdog_ns = 200000.0;
+    configure_case();
+    bring_up(what);
+    wait_words(300, what);
+    earliest = '0;
+    for (int p = 0; p < LANES; p++)
+      if (lane_skew[p] == min_skew())
+        earliest[p] = 1'b1;
+
+    starts_before = starts;
+    first_written = SWEEP_LAST + 1;
+    last_skipped  = SWEEP_FIRST - 1;
+    foreach (covered[i])
+      covered[i] = 1'b0;
+    for (int i = 0; i < SWEEP_STEPS && failures < ERROR_LIMIT; i++) begin
+      sweep_reset(SWEEP_FIRST + i, (real'((5 * i) % 8) + 0.5) / 8.0, fill, earliest, what, seen_offset, written);
+      if (seen_offset >= SWEEP_FIRST && seen_offset <= SWEEP_LAST)
+        covered[seen_offset - SWEEP_FIRST] = 1'b1;
+      if (written && seen_offset < first_written)
+        first_written = seen_offset;
+      if (!written && seen_offset > last_skipped)
+        last_skipped = seen_offset;
+    end
+
+    // Every offset of the window reached
+    foreach (covered[i])
+      if (!covered[i])
+        fail($sformatf("%s: no step drove the common word at offset %0d", what, SWEEP_FIRST + i));
+    note($sformatf("%s: %0d host resets, common word written from offset %0d, dropped up to offset %0d",
+                   what, SWEEP_STEPS, first_written, last_skipped));
+
+    check_snapshot_map(what);
+    drain_and_check(what);
+    if (starts != starts_before + SWEEP_STEPS)
+      fail($sformatf("%s: %0d runs after %0d host resets", what, starts - starts_before, SWEEP_STEPS));
+  endtask
+
+  // A host reset with host_clk stopped and the earliest lane's FIFO full. The
+  // clear keeps the arm down from the reset on, so no word offered around
+  // the release may count as an overflow.
+  task automatic test_reset_full();
+    reset_sweep(1'b1, "reset full");
+  endtask
+
+  // The same sweep with no FIFO full. A common word that meets the clear is
+  // dropped with the FIFO contents and never delivered, and the next run
+  // starts on the following marker instance.
+  task automatic test_clear_write();
+    reset_sweep(1'b0, "clear write");
   endtask
 
   // ===========================================================================
@@ -3287,6 +3394,7 @@ module lunette_dsk_tb;
         "skew_split":    test_skew_split();
         "clear_stall":   test_clear_stall();
         "reset_full":    test_reset_full();
+        "clear_write":   test_clear_write();
         default:     fail($sformatf("unknown test %s", test_name));
       endcase
     wait_host_cycles(4);
diff --git a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
index fb9ca2d..5c003ac 100644
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -34,13 +34,15 @@ module scan_shift_tb;
   logic [CHAINS-1:0] scan_in   = '0;
   wire  [CHAINS-1:0] scan_out;
 
+  // The tester holds both resets high through every shift, since in test
+  // mode they drive the reset pins of the FIFO clear's registers
   lunette_dsk dut (
     .line_clk       (line_clk),
     .host_clk       (host_clk),
     .ring_clk       (ring_clk),
     .scan_clk       (scan_clk),
-    .line_rst_n     (1'b0),
-    .host_rst_n     (1'b0),
+    .line_rst_n     (1'b1),
+    .host_rst_n     (1'b1),
     .ring_rst_n     (1'b0),
     .line_data      ({LINE_BITS{1'b0}}),
     .line_valid     (8'h00),
