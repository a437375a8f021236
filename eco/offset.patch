diff --git a/design.json b/design.json
index 10fad90..1246c8c 100644
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
     "plusargs": [
       "+test=normal",
       "+test=workload",
-      "+test=seams",
+      "+test=seams_offset",
       "+test=slopes",
       "+test=skew",
       "+test=rows",
diff --git a/model/README.rst b/model/README.rst
index 559f441..aafd3b5 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -9,6 +9,12 @@ feather and pairing into beats) and the register map with its reset values,
 access rules and status codes. The model steps one column at a time. The RTL
 may take two columns in one step, which gives the same result.
 
+Release 1.1 adds the dark-level offset. The model takes each pixel's offset
+from the set-up of the pixel's segment, so a case changes ``OFFSET`` only
+between segments and never while a row that a line uses is in progress. The
+cases ``offset`` and ``workload_offset`` come from this model, and
+``make eco-cases`` checks them against the files in the repository.
+
 ``generate.py`` builds the stimulus of each bench run from it and writes the
 run's files to ``tests/cases/<run>/``. Every file starts with the command that
 made it. After ``TAPS`` changes, the cases are made again with::
diff --git a/model/generate.py b/model/generate.py
index fcb37fa..744012c 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -146,6 +146,8 @@ class Case:
         old, new = self.written, self.config
         if new.stagger != old.stagger or any(a.word() != b.word() for a, b in zip(new.seams, old.seams)):
             self.writes.append((index, 0x0003, [new.stagger] + [seam.word() for seam in new.seams]))
+        if new.offsets != old.offsets:
+            self.writes.append((index, 0x000B, [model.offset_word(new.offsets)]))
         if new.maps != old.maps:
             self.writes.append((index, 0x0010, [value for state in new.maps for value in state]))
         for lane in range(2):
@@ -245,8 +247,8 @@ def scan_rows(scan_line, stagger):
 
 def case_normal(taps):
     case = Case("normal", taps)
-    for address, (_, _, _, value) in sorted(model.register_map().items()):
-        if value is not None:
+    for address, (name, _, _, value) in sorted(model.register_map().items()):
+        if value is not None and name != "OFFSET":      # read by the offset run
             case.access(0, False, address)
     case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
     segment = case.segment()
@@ -266,11 +268,13 @@ def case_normal(taps):
 
 def case_workload(taps):
     rng = random.Random(2080)
-    case = Case("workload", taps)
+    case = Case("workload_offset", taps)
     case.config.tables = [random_table(taps, rng), random_table(taps, rng)]
     firsts = model.first_columns(case.config)
     lasts = model.last_columns(case.config)
     case.config.maps = [smooth_map(rng, firsts[s], lasts[s]) for s in range(4)]
+    # Offsets below a quarter of the range keep most pixels live and still switch the clamp.
+    case.config.offsets = [0x2AB, 0x1D4, 0x3C9, 0x136]
     segment = case.segment()
     for p in range(12):
         period(segment, p * PERIOD, [noise(rng) for _ in range(4)])
@@ -556,7 +560,107 @@ def case_bist(taps):
     return case
 
 
-CASES = [case_normal, case_workload, case_seams, case_slopes, case_skew, case_rows, case_bist]
+def near_offsets(rng, offsets):
+    """Noise with pixels just below, at and above each sensor's offset, and both ends of the range."""
+    rows = []
+    for offset in offsets:
+        row = noise(rng)
+        for n in range(0, model.ROW_PIXELS, 8):
+            for k, value in enumerate((offset - 2, offset - 1, offset, offset + 1, 0, 4095)):
+                row[n + k] = min(max(value, 0), 4095)
+        rows.append(row)
+    return rows
+
+
+def case_offset(taps):
+    rng = random.Random(0xB)
+    case = Case("offset", taps)
+    case.config.tables = [interpolating_table(taps, 0), interpolating_table(taps, 1)]
+    case.config.stagger = 0
+
+    # reset value
+    case.access(0, False, 0x000B)
+    segment = case.segment()
+    period(segment, 0, [noise(rng) for _ in range(4)])
+
+    # each sensor alone, with a short row on sensor 2
+    for sensor, value in enumerate((0x5A3, 0xA5C, 0x3E7, 0xC18)):
+        case.config.offsets = [0] * 4
+        case.config.offsets[sensor] = value
+        segment = case.segment()
+        rows = near_offsets(rng, case.config.offsets)
+        if sensor == 2:
+            rows[2] = rows[2][:1000]
+        period(segment, 0, rows)
+
+    # both sides of every seam
+    case.config.offsets = [0x0C8, 0x6A4, 0x1F0, 0x93B]
+    segment = case.segment()
+    period(segment, 0, [noise(rng) for _ in range(4)])
+
+    # clamp at zero
+    case.config.offsets = [0x001, 0x7FF, 0x800, 0xFFE]
+    segment = case.segment()
+    period(segment, 0, near_offsets(rng, case.config.offsets))
+
+    # Read-back, then offset 4,095 on every sensor. The all-ones write is the
+    # next segment's set-up, so no set-up write follows it.
+    case.access(1, True, 0x000B, 0x123456789ABCDEF0)
+    case.access(1, False, 0x000B)
+    case.access(1, True, 0x000B, (1 << 64) - 1)
+    case.access(1, False, 0x000B)
+    case.written.offsets = [0xFFF] * 4
+    case.config.offsets = [0xFFF] * 4
+    segment = case.segment()
+    period(segment, 0, near_offsets(rng, [0xFFF, 0xFFE, 0x800, 0x001]))
+
+    # refused while enabled and while a line runs
+    case.config.offsets = [0x0F0, 0x1E1, 0x2D2, 0x3C3]
+    segment = case.segment()
+    period(segment, 0, near_offsets(rng, case.config.offsets))
+    case.access(2, True, 0x0000, 1)
+    case.access(2, False, 0x0001)
+    case.access(2, True, 0x000B, 0xFABCEDEF11235045)
+    case.access(2, False, 0x0002)
+    case.access(2, False, 0x000B)
+    case.access(2, True, 0x0002, model.REFUSED)
+    case.event("line_active", True)
+    case.access(3, True, 0x0000, 0)
+    case.access(3, True, 0x000B, 0)
+    case.access(3, False, 0x0001)
+    case.access(3, False, 0x0002)
+    case.access(3, False, 0x000B)
+    case.event("line_active", False)
+    case.event("clear_flags")
+    case.access(4, False, 0x0001)
+    case.access(4, False, 0x000B)
+
+    # refused while BIST is busy, and kept through it
+    case.access(5, True, 0x0008, 1)
+    case.access(5, True, 0x000B, 0x0FFF0FFF0FFF0FFF)
+    case.access(5, False, 0x000B)
+    case.access(5, False, 0x0002)
+    case.access(5, False, 0x0001)
+    case.event("bist_end")
+    case.access(6, False, 0x0009)
+    case.access(6, False, 0x000B)
+    case.access(6, True, 0x0002, model.REFUSED)
+    case.written.tables = [[0] * 64, [0] * 64]
+    segment = case.segment(invalidate=True)
+    period(segment, 0, near_offsets(rng, case.config.offsets))
+
+    # New offsets between two enable periods. The staggered sensors' rows of
+    # the first line after the change were sampled with the old offsets.
+    case.config.stagger = 0x5
+    for offsets in ([0x210, 0x5A0, 0x0C3, 0x3FF], [0x7C0, 0x015, 0x4E2, 0x900]):
+        case.config.offsets = offsets
+        segment = case.segment()
+        for p in range(2):
+            period(segment, p * PERIOD, [noise(rng) for _ in range(4)])
+    return case
+
+
+CASES = [case_normal, case_workload, case_seams, case_slopes, case_skew, case_rows, case_bist, case_offset]
 
 
 def main():
@@ -566,7 +670,7 @@ def main():
     parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
     arguments = parser.parse_args()
 
-    command = f"python3 model/generate.py --taps {arguments.taps}"
+    command = f"python3 model/generate.py --taps {arguments.taps} (release 1.1 model, make eco-cases)"
     stale = []
     for make in CASES:
         case = make(arguments.taps)
diff --git a/model/stw_model.py b/model/stw_model.py
index cdbadd3..203c931 100644
--- a/model/stw_model.py
+++ b/model/stw_model.py
@@ -16,6 +16,8 @@ UNDERRUN = 1 << 1
 LINE_OVERRUN = 1 << 2
 FLAG_MASK = 0xFFFF7
 
+OFFSET_MASK = 0x0FFF0FFF0FFF0FFF
+
 
 def row_overrun(sensor):
     return 1 << (4 + sensor)
@@ -54,6 +56,10 @@ def position(x):
     return signed(x >> 36, 12), (x >> 30) & 63
 
 
+def offset_word(offsets):
+    return sum((value & 0xFFF) << (16 * sensor) for sensor, value in enumerate(offsets))
+
+
 # CONFIGURATION
 
 class Seam:
@@ -78,6 +84,7 @@ class Config:
         self.seams = [Seam(960, 64, 4), Seam(1920, 64, 4), Seam(2880, 64, 4)]
         self.maps = [[0, 1 << 36, 0, 0] for _ in range(4)]
         self.tables = [[0] * 64, [0] * 64]
+        self.offsets = [0] * 4
 
     def copy(self):
         other = Config()
@@ -85,6 +92,7 @@ class Config:
         other.seams = [Seam(s.start, s.width, s.step) for s in self.seams]
         other.maps = [list(m) for m in self.maps]
         other.tables = [list(t) for t in self.tables]
+        other.offsets = list(self.offsets)
         return other
 
     def seam_field(self):
@@ -325,7 +333,8 @@ class Engine:
         if row is None:
             self.flags |= long(sensor)
             return
-        row.pixels[row.count] = value
+        # Cases write OFFSET only between segments, and every pixel of a segment takes its value.
+        row.pixels[row.count] = max(value - self.segment.config.offsets[sensor], 0)
         row.count += 1
         if row.count == ROW_PIXELS:
             self.end_row(sensor, t)
@@ -406,6 +415,7 @@ def register_map():
         0x0008: ("BIST_CONTROL", WO, 0x1, 0),
         0x0009: ("BIST_STATUS", RO, 0x3FFF0003, 0),
         0x000A: ("LINE_COUNT", RO, 0xFFFF, 0),
+        0x000B: ("OFFSET", RW_IDLE, OFFSET_MASK, offset_word(defaults.offsets)),
     }
     for k, seam in enumerate(defaults.seams):
         registers[0x0004 + k] = (f"SEAM{k}", RW_IDLE, 0x1FF007F0FFF, seam.word())
diff --git a/rtl/stw.sv b/rtl/stw.sv
index 04bb034..c1a3e11 100644
--- a/rtl/stw.sv
+++ b/rtl/stw.sv
@@ -115,6 +115,7 @@ module stw #(
   logic [20:0]  seam_width;
   logic [26:0]  seam_step;
   logic [767:0] map_state;
+  logic [47:0]  offset;
   logic         bist_start;
   logic         bist_busy;
   logic         bist_done;
@@ -162,6 +163,7 @@ module stw #(
     .seam_width        (seam_width),
     .seam_step         (seam_step),
     .map_state         (map_state),
+    .offset            (offset),
     .line_start        (line_start),
     .line_active       (line_active),
     .line_done         (line_done),
@@ -232,6 +234,7 @@ module stw #(
     .phase_coefficients (phase_coefficients),
     .enable             (enable),
     .stagger            (stagger),
+    .offset             (offset),
     .bist_start         (bist_start),
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
diff --git a/rtl/stw_memory_side.sv b/rtl/stw_memory_side.sv
index 2db7e33..1ac8fb8 100644
--- a/rtl/stw_memory_side.sv
+++ b/rtl/stw_memory_side.sv
@@ -23,6 +23,7 @@ module stw_memory_side (
   // CONTROL
   input  logic         enable,
   input  logic [3:0]   stagger,
+  input  logic [47:0]  offset,
   input  logic         bist_start,
   output logic         bist_busy,
   output logic         bist_done,
@@ -77,6 +78,7 @@ module stw_memory_side (
     .pixel_in         (sensor_pixel[11:0]),
     .valid_in         (sensor_valid[0]),
     .sol_in           (sensor_sol[0]),
+    .offset           (offset[11:0]),
     .sol_event        (sol_event[0]),
     .sol_period       (sol_period),
     .expire           (expire),
@@ -104,6 +106,7 @@ module stw_memory_side (
     .pixel_in         (sensor_pixel[23:12]),
     .valid_in         (sensor_valid[1]),
     .sol_in           (sensor_sol[1]),
+    .offset           (offset[23:12]),
     .sol_event        (sol_event[1]),
     .sol_period       (sol_period),
     .expire           (expire),
@@ -131,6 +134,7 @@ module stw_memory_side (
     .pixel_in         (sensor_pixel[35:24]),
     .valid_in         (sensor_valid[2]),
     .sol_in           (sensor_sol[2]),
+    .offset           (offset[35:24]),
     .sol_event        (sol_event[2]),
     .sol_period       (sol_period),
     .expire           (expire),
@@ -158,6 +162,7 @@ module stw_memory_side (
     .pixel_in         (sensor_pixel[47:36]),
     .valid_in         (sensor_valid[3]),
     .sol_in           (sensor_sol[3]),
+    .offset           (offset[47:36]),
     .sol_event        (sol_event[3]),
     .sol_period       (sol_period),
     .expire           (expire),
diff --git a/rtl/stw_regs.sv b/rtl/stw_regs.sv
index 89663f6..2341666 100644
--- a/rtl/stw_regs.sv
+++ b/rtl/stw_regs.sv
@@ -20,6 +20,7 @@ module stw_regs (
   output logic [20:0]  seam_width,
   output logic [26:0]  seam_step,
   output logic [767:0] map_state,
+  output logic [47:0]  offset,             // sensor s in [12s+11:12s]
   input  logic         line_start,
   input  logic         line_active,
   input  logic         line_done,
@@ -60,6 +61,7 @@ module stw_regs (
   localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h0008;
   localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0009;
   localparam logic [15:0] ADDRESS_LINE_COUNT = 16'h000A;
+  localparam logic [15:0] ADDRESS_OFFSET = 16'h000B;
   localparam logic [11:0] PAGE_MAP = 12'h001;        // 0x0010 to 0x001F
   localparam logic [9:0]  PAGE_PHASE0 = 10'h004;     // 0x0100 to 0x013F
   localparam logic [9:0]  PAGE_PHASE1 = 10'h008;     // 0x0200 to 0x023F
@@ -97,6 +99,7 @@ module stw_regs (
   logic        hit_bist_control;
   logic        hit_bist_status;
   logic        hit_line_count;
+  logic        hit_offset;
   logic        hit_map;
   logic        hit_phase;
   logic        table_lane;
@@ -109,6 +112,7 @@ module stw_regs (
   assign hit_bist_control = address == ADDRESS_BIST_CONTROL;
   assign hit_bist_status = address == ADDRESS_BIST_STATUS;
   assign hit_line_count = address == ADDRESS_LINE_COUNT;
+  assign hit_offset = address == ADDRESS_OFFSET;
   assign hit_map = address[15:4] == PAGE_MAP;
   assign hit_phase = address[15:6] == PAGE_PHASE0 || address[15:6] == PAGE_PHASE1;
   assign table_lane = address[9];
@@ -134,9 +138,10 @@ module stw_regs (
 
   assign take = state == READY && request;
   assign known = hit_control || hit_status || hit_flags || hit_stagger || |hit_seam
-              || hit_bist_control || hit_bist_status || hit_line_count || hit_map || hit_phase;
+              || hit_bist_control || hit_bist_status || hit_line_count || hit_offset || hit_map
+              || hit_phase;
   assign read_only = hit_status || hit_bist_status || hit_line_count;
-  assign needs_idle = hit_phase || (request_write && (hit_stagger || |hit_seam || hit_map));
+  assign needs_idle = hit_phase || (request_write && (hit_stagger || |hit_seam || hit_offset || hit_map));
   assign engine_free = idle && !bist_busy;
   assign start_bist = request_write && hit_bist_control && request_data[0];
   assign set_enable = request_write && hit_control && request_data[0];
@@ -239,6 +244,11 @@ module stw_regs (
       read_value[29:0] = {bist_fail, 14'd0, bist_done, bist_busy};
     end else if (hit_line_count) begin
       read_value[15:0] = line_count;
+    end else if (hit_offset) begin
+      read_value[11:0] = offset[11:0];
+      read_value[27:16] = offset[23:12];
+      read_value[43:32] = offset[35:24];
+      read_value[59:48] = offset[47:36];
     end else if (hit_map) begin
       read_value[47:0] = map_state[48*address[3:0] +: 48];
     end else if (|hit_seam) begin
@@ -428,4 +438,16 @@ module stw_regs (
     assign map_state[48*word +: 48] = map_word;
   end
 
+  // OFFSETS
+  // The offsets load through an enable on pclk instead of a clock gate of their own, because they
+  // are added to the routed layout on leaves of the existing clock tree.
+
+  always_ff @(posedge pclk or negedge reset_n) begin
+    if (!reset_n) begin
+      offset <= '0;
+    end else if (config_write && hit_offset) begin
+      offset <= {request_data[59:48], request_data[43:32], request_data[27:16], request_data[11:0]};
+    end
+  end
+
 endmodule
diff --git a/rtl/stw_sensor_in.sv b/rtl/stw_sensor_in.sv
index fdeb264..1513a4e 100644
--- a/rtl/stw_sensor_in.sv
+++ b/rtl/stw_sensor_in.sv
@@ -8,6 +8,7 @@ module stw_sensor_in (
   input  logic [11:0] pixel_in,
   input  logic        valid_in,
   input  logic        sol_in,
+  input  logic [11:0] offset,
 
   // ROW ALIGNMENT
   output logic        sol_event,
@@ -40,9 +41,12 @@ module stw_sensor_in (
   logic [11:0] pixel;
   logic        valid;
   logic        sol;
+  logic [12:0] difference;        // borrow in bit 12
+
+  assign difference = {1'b0, pixel_in} - {1'b0, offset};
 
   always_ff @(posedge clock) begin
-    pixel <= pixel_in;
+    pixel <= difference[12] ? 12'd0 : difference[11:0];
   end
 
   always_ff @(posedge clock or negedge reset_n) begin
diff --git a/tb/stw_control_runs.svh b/tb/stw_control_runs.svh
index d22184e..2f59d08 100644
--- a/tb/stw_control_runs.svh
+++ b/tb/stw_control_runs.svh
@@ -139,7 +139,7 @@
     logic [15:0] addresses[$];
 
     addresses = {CONTROL, STATUS, STAGGER, SEAM0, SEAM0 + 16'd1, SEAM0 + 16'd2,
-                 BIST_CONTROL, BIST_STATUS, LINE_COUNT};
+                 BIST_CONTROL, BIST_STATUS, LINE_COUNT, OFFSET};
     for (int i = 0; i < 16; i++)
       if (every_map || i % 5 == 0)
         addresses.push_back(MAP + 16'(i));
@@ -204,7 +204,7 @@
     logic [15:0] unmapped[$];
     int widths[$];
 
-    unmapped = {16'h0007, 16'h000B, 16'h000F, 16'h0020, 16'h00FF, 16'h0140, 16'h01FF,
+    unmapped = {16'h0007, 16'h000C, 16'h000F, 16'h0020, 16'h00FF, 16'h0140, 16'h01FF,
                 16'h0240, 16'h0300, 16'h8000, 16'hFFFF};
     widths = {0, 1, 63, 65, 66, 127};
     host.idle(4);
diff --git a/tb/stw_tb.sv b/tb/stw_tb.sv
index 77b79b6..03705c2 100644
--- a/tb/stw_tb.sv
+++ b/tb/stw_tb.sv
@@ -58,6 +58,7 @@ module stw_tb;
   localparam logic [15:0] BIST_CONTROL = 16'h0008;
   localparam logic [15:0] BIST_STATUS = 16'h0009;
   localparam logic [15:0] LINE_COUNT = 16'h000A;
+  localparam logic [15:0] OFFSET = 16'h000B;
   localparam logic [15:0] MAP = 16'h0010;
   localparam logic [15:0] PHASE0 = 16'h0100;
   localparam logic [15:0] PHASE1 = 16'h0200;
@@ -795,7 +796,7 @@ module stw_tb;
     realtime rows_end;
     int intervals;
 
-    load_case("workload");
+    load_case("workload_offset");
     configure(0);
     set_enable(1'b1, DONE);
     expect_lines(0);
@@ -943,7 +944,70 @@ module stw_tb;
     stream(3);
   endtask
 
-`include "tb/stw_control_runs.svh"
+  // Segments 1 to 6 change the offsets alone. Segment 7 takes the all-ones
+  // read-back as its set-up. Segment 8 is enabled and disabled by the case's
+  // accesses, so that the register model sees the engine busy.
+  task automatic run_offset();
+    load_case("offset");
+    run_accesses(0);
+    configure(0);
+    set_enable(1'b1, DONE);
+    stream(0);
+    for (int segment = 1; segment < 7; segment++) begin
+      reconfigure(segment);
+      stream(segment);
+    end
+
+    // READ-BACK
+    set_enable(1'b0, DONE);
+    run_accesses(1);
+    configure(7);
+    set_enable(1'b1, DONE);
+    stream(7);
+
+    // REFUSED WHILE ENABLED AND IN A LINE
+    set_enable(1'b0, DONE);
+    configure(8);
+    run_accesses(2);
+    expect_lines(8);
+    playing = 1'b1;
+    fork
+      play(8);
+    join_none
+    wait (in_line);
+    run_accesses(3);
+    wait (!playing);
+    wait_lines(4500);
+    check_segment(8);
+    run_accesses(4);
+
+    // REFUSED WHILE BIST IS BUSY
+    run_accesses(5);
+    time_bist();
+    run_accesses(6);
+    configure(9);
+    set_enable(1'b1, DONE);
+    stream(9);
+
+    // CHANGE BETWEEN ENABLE PERIODS
+    reconfigure(10);
+    stream(10);
+    reconfigure(11);
+    stream(11);
+
+    // PCLK RESET
+    set_enable(1'b0, DONE);
+    ring_read(OFFSET, case_word(OFFSET), DONE);
+    prst_n = 1'b0;
+    #200;
+    @(negedge pclk);
+    prst_n = 1'b1;
+    repeat (10) @(negedge rclk);
+    ring_read(OFFSET, '0, DONE);
+    ring_read(STATUS, 64'h1, DONE);
+  endtask
+
+`include "stw_control_runs.svh"
 
   // DISPATCH
   initial begin
@@ -959,6 +1023,12 @@ module stw_tb;
       "skew":     run_skew();
       "rows":     run_rows();
       "bist":     run_bist();
+      "offset":   run_offset();
+      "seams_offset": begin
+        run_seams();
+        reset_both();
+        run_offset();
+      end
       "ring":     run_ring();
       "disable":  run_disable();
       "preset":   run_preset();
