diff --git a/design.json b/design.json
index ff3c294..7244e14 100644
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/tdec_boundary_store.sv",
     "rtl/tdec_control.sv",
     "rtl/tdec_output.sv",
+    "rtl/tdec_frame_status.sv",
     "rtl/tdec.sv"
   ],
   "inc": [],
@@ -54,7 +55,11 @@
       "+test=framing",
       "+test=overrun",
       "+test=drain",
-      "+test=backtoback"
+      "+test=backtoback",
+      "+test=discard",
+      "+test=saturate",
+      "+test=restart",
+      "+test=hold"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/README.md b/model/README.md
index 4b7dcf8..138adea 100644
--- a/model/README.md
+++ b/model/README.md
@@ -48,6 +48,17 @@ These points are not spelled out by the specification, and the model settles the
 - The tail steps 2,518 and 2,519 are decoded like the others. Their decisions are not output, and their
   extrinsics are written back as usual.
 - An iteration count of 0 in a control word is decoded as 1.
+- A frame's status counts the discards from the cycle after the previous frame became full (or after
+  reset) up to the cycle in which it becomes full. A first symbol that is discarded itself and a loading
+  frame lost to a new first symbol or to an overrun each count one. Ignored symbols count nothing.
+
+## Frame status
+
+`FrameCounter` follows the frame events of one copy (first symbols, symbols, control words, overruns
+and resets) and returns the iteration count and discard count that a frame carries in bits 31:22 of
+word 78 when it becomes full. Whether a buffer is free and whether a loading frame meets undrained
+decisions depend on decode and drain times, so the caller states them. `last_word` builds the whole
+38-bit word 78 from the decoded bits and the status.
 
 ## Faulty variants
 
@@ -71,6 +82,12 @@ seeds upwards from a base of 1000 + 100 x index until the property holds at both
 the chosen seeds are deterministic. The generator then checks the whole set again and fails if a
 property is lost.
 
+It also writes `status_RUN.hex` for every testbench run: the frames that become full in that run, in
+order, each with its status (frame << 12 | bits 31:22), from the run's frame events driven through
+`FrameCounter`. `status.txt` lists the same in readable form. The events of each run are written out in
+`gen_cases.py` and must follow the run in `tb/tdec_tb.sv`, which fails when a full frame differs from
+the list.
+
 Each line of `cases.txt` gives the seed, ns, nb, iterations, table, the bit errors at each P, whether
 the P = 1 and P = 2 words differ, and at which P each faulty variant changes the words. The missing
 reset column compares the frame decoded after the frame before it with its normal decode.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6749721..a3e38d1 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,7 +20,7 @@ import tdec_model as model  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
-FILES = ("frames.hex", "frame_cfg.hex", "expect_p1.hex", "expect_p2.hex", "cases.txt")
+CASE_FILES = ("frames.hex", "frame_cfg.hex", "expect_p1.hex", "expect_p2.hex", "cases.txt")
 PROCESSES = 4
 SEEDS_PER_TASK = 4
 MAX_ATTEMPTS = 64
@@ -79,6 +79,132 @@ def base_seed(index):
     return 1000 + 100 * index
 
 
+# TESTBENCH RUNS
+# Frame events of each testbench run, in the order the run drives them. The
+# frames named here must be those of the run in tb/tdec_tb.sv, which checks them.
+
+def configured(frame):
+    return [("control", FRAMES[frame].iterations), ("frame", frame)]
+
+
+def first_reset_frame():
+    return next(f for f, slot in enumerate(FRAMES) if slot.iterations == 12 and slot.table == "reset")
+
+
+def bench_runs():
+    runs = {}
+    runs["workload"] = [("reset",)] + [e for f in (1, 3, 4, 16, 17) for e in configured(f)]
+    runs["short"] = [("reset",)] + [e for f in (5, 13, 11, 9, 15, 8) for e in configured(f)]
+    runs["backtoback"] = [("reset",)] + [e for f in (18, 19, 20, 21) for e in configured(f)]
+
+    # control word for the second frame during the first, 0 taken as 1, a control word just after a first symbol
+    runs["config"] = [
+        ("reset",), ("control", FRAMES[6].iterations), ("frame", 6, FRAMES[22].iterations), ("frame", 22),
+        ("control", 0), ("frame", 9),
+        ("control", FRAMES[10].iterations), ("frame", 10, 15 - FRAMES[10].iterations),
+    ]
+
+    runs["reset"] = [
+        ("reset",), *configured(7)[:1], ("partial", 700), ("reset",), ("stray", 560),
+        *configured(12), *configured(23)[:1], ("partial", 400), ("reset",),
+        *configured(22), ("reset",),
+        ("frame", first_reset_frame()), *configured(9), ("reset",), *configured(17),
+    ]
+
+    runs["framing"] = [
+        ("reset",), ("stray", 100), *configured(12)[:1], ("partial", 500), *configured(15), ("stray", 40),
+        *configured(23)[:1], ("partial", model.SYMBOLS - 1), *configured(21),
+    ]
+    runs["overrun"] = [
+        ("reset",), *configured(18), *configured(7),
+        *configured(12)[:1], ("blocked",), *configured(23)[:1], ("blocked",), *configured(19),
+    ]
+    runs["drain"] = [
+        ("reset",), *configured(5), *configured(7), *configured(9), *configured(20)[:1], ("overrun",),
+        *configured(22),
+    ]
+
+    # one discard of each kind
+    runs["discard"] = [
+        ("reset",), *configured(7)[:1], ("partial", 300), ("frame", 7),
+        *configured(20), ("blocked",), *configured(22), ("overrun",), *configured(5),
+    ]
+
+    # the count saturates, then starts again from 0
+    runs["saturate"] = [("reset",), *configured(17)[:1]] + [("partial", 1)] * 70 + [
+        ("frame", 17), *configured(9)[:1], ("partial", 1), ("partial", 1), ("frame", 9),
+    ]
+
+    # discards before and after a frame abandoned in its decode, then first symbols in the first two
+    # cycles after reset
+    runs["restart"] = [("reset",), *configured(7)[:1]] + [("partial", 50)] * 3 + [("frame", 7)] + [
+        ("partial", 50)] * 3 + [("reset",), ("partial", 1), ("frame", first_reset_frame())]
+
+    # the west holds word 78 of the first frame while its buffer is refilled at another iteration count
+    runs["hold"] = [
+        ("reset",), *configured(5)[:1], ("partial", 100), ("frame", 5), *configured(13),
+        *configured(21)[:1], ("partial", 100), ("partial", 100), ("frame", 21),
+    ]
+    return runs
+
+
+def run_statuses(events):
+    """(frame, status field) of every frame that becomes full, in order."""
+    counter = model.FrameCounter()
+    full = []
+
+    def symbols(count, frame=None):
+        for _ in range(count):
+            status = counter.symbol()
+            if status is not None:
+                if frame is None:
+                    raise RuntimeError("a partial frame became full")
+                full.append((frame, model.status_field(*status)))
+
+    for event in events:
+        kind = event[0]
+        if kind == "reset":
+            counter.reset()
+        elif kind == "control":
+            counter.control(event[1])
+        elif kind == "frame":
+            counter.first_symbol()
+            if len(event) > 2:
+                counter.control(event[2])
+            symbols(model.SYMBOLS - 1, event[1])
+        elif kind == "partial":
+            counter.first_symbol()
+            symbols(event[1] - 1)
+        elif kind == "stray":
+            symbols(event[1])
+        elif kind == "blocked":
+            counter.first_symbol(buffer_free=False)
+            symbols(model.SYMBOLS - 1)
+        elif kind == "overrun":
+            counter.first_symbol()
+            symbols(model.overrun_symbol(1) - 1)
+            counter.overrun(1)
+            symbols(model.SYMBOLS - 1 - model.overrun_symbol(1))
+        else:
+            raise ValueError(f"unknown event {event}")
+    return full
+
+
+def write_statuses(folder):
+    lines = ["Word 78 status of every frame that becomes full in a testbench run, in order"
+             " (status_RUN.hex holds frame << 12 | bits 31:22)."]
+    for run, events in bench_runs().items():
+        full = run_statuses(events)
+        (folder / f"status_{run}.hex").write_text("".join(f"{f:02x}{status:03x}\n" for f, status in full))
+        frames = " ".join(f"{f}:{status & 0xF}/{status >> 4}" for f, status in full)
+        lines.append(f"run={run} frames(frame:iterations/discarded)={frames}")
+    (folder / "status.txt").write_text("\n".join(lines) + "\n")
+
+
+def output_files():
+    return CASE_FILES + ("status.txt",) + tuple(f"status_{run}.hex" for run in bench_runs())
+
+
 # DECODING
 
 def decode_words(result):
@@ -290,6 +416,7 @@ def generate(folder, processes):
         tasks = [(p, variant, seeds) for p in (1, 2) for variant in ("normal", "boundary")]
         results = {(p, variant): (words, errors) for p, variant, words, errors in pool.map(final_task, tasks)}
     summary = write_cases(folder, seeds, results)
+    write_statuses(Path(folder))
     return check_summary(summary)
 
 
@@ -305,7 +432,7 @@ def main():
         with tempfile.TemporaryDirectory() as scratch:
             problems = generate(scratch, args.processes)
             differ = []
-            for name in FILES:
+            for name in output_files():
                 mine = Path(args.out) / name
                 if not mine.exists() or not filecmp.cmp(mine, Path(scratch) / name, shallow=False):
                     differ.append(name)
diff --git a/model/tdec_model.py b/model/tdec_model.py
index 6925756..2aa446d 100755
--- a/model/tdec_model.py
+++ b/model/tdec_model.py
@@ -27,6 +27,12 @@ KNOWN_STATE_OFFSET = 128
 
 # RESET VALUES
 RESET_TABLE = tuple(4 * k for k in range(8))
+RESET_ITERATIONS = 12
+
+# WORD 78 STATUS
+STATUS_SHIFT = 22
+DISCARD_LIMIT = 63
+LAST_DATA_BITS = INFO_BITS - 32 * (OUT_WORDS - 1)
 
 
 class MetricWidthError(AssertionError):
@@ -653,6 +659,78 @@ def word_table(word):
     return [int(to_signed((word >> (6 * k)) & 0x3F, LLR_W)) for k in range(8)]
 
 
+# FRAME STATUS
+
+def status_field(iterations, discarded):
+    """Bits 31:22 of word 78, right-aligned."""
+    if not 1 <= iterations <= 15 or not 0 <= discarded <= DISCARD_LIMIT:
+        raise ValueError(f"status out of range: {iterations} iterations, {discarded} discarded")
+    return (discarded << 4) | iterations
+
+
+def last_word(data, iterations, discarded, channel):
+    """The whole 38-bit word 78 of a frame, from its decoded word and its status."""
+    if data >> LAST_DATA_BITS:
+        raise ValueError(f"word 78 data {data:08x} has bits above {LAST_DATA_BITS - 1}")
+    return ((1 << 37) | (1 << 36) | ((channel & 0xF) << 32)
+            | (status_field(iterations, discarded) << STATUS_SHIFT) | data)
+
+
+class FrameCounter:
+    """Frame events of one copy and the status each frame takes when it becomes full. Whether a buffer is
+    free and whether a loading frame meets undrained decisions depend on decode and drain times, so the
+    caller states them."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.control_iterations = RESET_ITERATIONS
+        self.discarded = 0
+        self.loading = None            # iterations of the loading frame
+        self.taken = 0
+
+    def control(self, value):
+        self.control_iterations = value & 0xF
+
+    def _discard(self):
+        self.discarded = min(self.discarded + 1, DISCARD_LIMIT)
+
+    def first_symbol(self, buffer_free=True):
+        """Returns True when a frame starts loading."""
+        if self.loading is None and not buffer_free:
+            self._discard()
+            return False
+        if self.loading is not None:
+            self._discard()
+        self.loading = max(self.control_iterations, 1)
+        self.taken = 1
+        return True
+
+    def symbol(self):
+        """Returns (iterations, discarded) when this symbol makes the frame full, else None."""
+        if self.loading is None:
+            return None
+        self.taken += 1
+        if self.taken < SYMBOLS:
+            return None
+        status = (self.loading, self.discarded)
+        self.loading = None
+        self.discarded = 0
+        return status
+
+    def overrun(self, subblocks=1):
+        """Takes symbol 5(256 - 20/P) + 4 while that buffer's last decision read is still to be granted."""
+        if self.loading is None or self.taken != overrun_symbol(subblocks):
+            raise ValueError(f"no frame at symbol {overrun_symbol(subblocks)} to lose to an overrun")
+        self.loading = None
+        self._discard()
+
+
+def overrun_symbol(subblocks):
+    return 5 * (256 - 20 // subblocks) + 4
+
+
 # CASE FILES
 
 def read_hex(path):
diff --git a/model/test_model.py b/model/test_model.py
index 1918def..a819c70 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -295,6 +295,107 @@ def test_hex_fields():
     assert model.payload_counts(model.symbol_payload(row)) == row
 
 
+def _full_frame(counter):
+    status = None
+    for _ in range(model.SYMBOLS - 1):
+        assert status is None
+        status = counter.symbol()
+    return status
+
+
+def test_status_word_layout():
+    word = model.last_word(1 << 21, 15, 63, 5)
+    assert word >> 36 == 3 and (word >> 32) & 0xF == 5
+    assert (word >> 26) & 0x3F == 63 and (word >> 22) & 0xF == 15 and word & 0x3FFFFF == 1 << 21
+    assert model.last_word(1, 1, 0, 0) == (3 << 36) | (1 << 22) | 1
+    for bad in ((0, 0), (16, 0), (1, 64)):
+        try:
+            model.status_field(*bad)
+        except ValueError:
+            continue
+        raise AssertionError(f"status {bad} accepted")
+
+
+def test_status_without_discards():
+    counter = model.FrameCounter()
+    assert counter.first_symbol()
+    assert _full_frame(counter) == (model.RESET_ITERATIONS, 0)
+    counter.control(0)
+    counter.first_symbol()
+    counter.control(7)
+    assert _full_frame(counter) == (1, 0)
+    assert counter.symbol() is None
+
+
+def test_status_discard_while_loading():
+    counter = model.FrameCounter()
+    counter.control(2)
+    counter.first_symbol()
+    for _ in range(500):
+        counter.symbol()
+    counter.control(1)
+    counter.first_symbol()
+    assert _full_frame(counter) == (1, 1)
+
+
+def test_status_discard_without_buffer():
+    counter = model.FrameCounter()
+    counter.control(1)
+    counter.first_symbol()
+    assert _full_frame(counter) == (1, 0)
+    assert not counter.first_symbol(buffer_free=False)
+    for _ in range(2000):
+        assert counter.symbol() is None
+    assert not counter.first_symbol(buffer_free=False)
+    assert counter.first_symbol()
+    assert _full_frame(counter) == (1, 2)
+
+
+def test_status_discard_on_overrun():
+    for subblocks, symbol in ((1, 1184), (2, 1234)):
+        assert model.overrun_symbol(subblocks) == symbol
+        counter = model.FrameCounter()
+        counter.first_symbol()
+        for _ in range(symbol - 1):
+            counter.symbol()
+        counter.overrun(subblocks)
+        for _ in range(model.SYMBOLS):
+            assert counter.symbol() is None
+        counter.first_symbol()
+        assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)
+    try:
+        counter.overrun(1)
+    except ValueError:
+        return
+    raise AssertionError("overrun accepted at symbol 1")
+
+
+def test_status_saturates():
+    counter = model.FrameCounter()
+    for _ in range(70):
+        counter.first_symbol()
+    assert _full_frame(counter) == (model.RESET_ITERATIONS, 63)
+    for _ in range(64):
+        counter.first_symbol(buffer_free=False)
+    counter.first_symbol()
+    assert _full_frame(counter) == (model.RESET_ITERATIONS, 63)
+    counter.first_symbol()
+    counter.first_symbol()
+    assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)
+
+
+def test_status_reset():
+    counter = model.FrameCounter()
+    counter.control(3)
+    for _ in range(5):
+        counter.first_symbol()
+    counter.reset()
+    assert counter.symbol() is None
+    counter.first_symbol()
+    counter.first_symbol()
+    assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)
+
+
 def main():
     tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
     failed = 0
diff --git a/rtl/tdec.sv b/rtl/tdec.sv
index 795898f..be473aa 100644
--- a/rtl/tdec.sv
+++ b/rtl/tdec.sv
@@ -73,7 +73,10 @@ module tdec
   logic [7:0]   dec_addr;
   logic [255:0] dec_wr_data;
   logic [255:0] dec_rd_data;
+  logic         frame_discard;
+  logic [1:0]   frame_full;
   logic         readback_start;
+  logic         readback_buffer;
   logic         readback_req;
   logic [7:0]   readback_addr;
   logic         readback_last;
@@ -106,7 +109,10 @@ module tdec
     .dec_addr        (dec_addr),
     .dec_wr_data     (dec_wr_data),
     .dec_rd_data     (dec_rd_data),
+    .frame_discard   (frame_discard),
+    .frame_full      (frame_full),
     .readback_start  (readback_start),
+    .readback_buffer (readback_buffer),
     .readback_req    (readback_req),
     .readback_addr   (readback_addr),
     .readback_last   (readback_last),
@@ -116,6 +122,20 @@ module tdec
     .readback_done   (readback_done)
   );
 
+  // FRAME STATUS
+  logic [9:0] frame_status;
+
+  tdec_frame_status u_frame_status (
+    .clk            (clk),
+    .rst            (rst),
+    .frame_discard  (frame_discard),
+    .frame_full     (frame_full),
+    .copy_iterations(copy_iterations),
+    .readback_start (readback_start),
+    .readback_buffer(readback_buffer),
+    .leaving_status (frame_status)
+  );
+
   // FRAME OUTPUT
   tdec_output #(
     .SUBBLOCKS(SUBBLOCKS)
@@ -134,7 +154,8 @@ module tdec
     .readback_grant(readback_grant),
     .readback_valid(readback_valid),
     .readback_data (readback_data),
-    .readback_done (readback_done)
+    .readback_done (readback_done),
+    .frame_status  (frame_status)
   );
 
   // CONTROL
diff --git a/rtl/tdec_frame_status.sv b/rtl/tdec_frame_status.sv
new file mode 100644
index 0000000..91426d0
--- /dev/null
+++ b/rtl/tdec_frame_status.sv
@@ -0,0 +1,60 @@
+// Discard count and iteration count of each frame, carried to its last outbound word.
+module tdec_frame_status (
+  input  logic            clk,
+  input  logic            rst,
+  input  logic            frame_discard,    // pulse, a frame is lost
+  input  logic [1:0]      frame_full,       // pulse, buffer b took its frame's last symbol
+  input  logic [1:0][3:0] copy_iterations,
+  input  logic            readback_start,
+  input  logic            readback_buffer,  // valid with readback_start
+  output logic [9:0]      leaving_status    // discards, iterations of the frame being read
+);
+
+  // These flops take enables on clk rather than a gate of their own, so that the ECO can
+  // hang them on the existing clock tree without adding a gate to it.
+
+  // DISCARD COUNT
+  logic [5:0] discards;   // saturates at 63
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      discards <= 6'd0;
+    end else if (frame_full != 2'b00) begin
+      discards <= 6'd0;
+    end else if (frame_discard && discards != 6'd63) begin
+      discards <= discards + 6'd1;
+    end
+  end
+
+  // BUFFER STATUS
+  // No reset is needed here. A buffer's status is written when its frame becomes full, which
+  // is always after the last reset and before the frame's readback can start.
+  logic [9:0] buffer_status0;
+  logic [9:0] buffer_status1;
+
+  always_ff @(posedge clk) begin
+    if (frame_full[0]) begin
+      buffer_status0 <= {discards, copy_iterations[0]};
+    end
+    if (frame_full[1]) begin
+      buffer_status1 <= {discards, copy_iterations[1]};
+    end
+  end
+
+  // LEAVING FRAME
+  // The buffer is freed when decoding ends and can be refilled before its words have left,
+  // so the status is taken over when readback starts. The loader discards a frame that
+  // reaches the decision words before their last read is granted, so the buffer's status is
+  // never replaced before this point.
+  always_ff @(posedge clk) begin
+    if (readback_start) begin
+      leaving_status <= readback_buffer ? buffer_status1 : buffer_status0;
+    end
+  end
+
+  // CHECKS
+  discard_at_full : assert property (@(posedge clk) disable iff (rst)
+    !(frame_discard && frame_full != 2'b00))
+    else $error("frame status: discard and full frame in one cycle");
+
+endmodule
diff --git a/rtl/tdec_loader.sv b/rtl/tdec_loader.sv
index 91966d4..041c984 100644
--- a/rtl/tdec_loader.sv
+++ b/rtl/tdec_loader.sv
@@ -30,8 +30,13 @@ module tdec_loader #(
   input  logic [255:0]     dec_wr_data,
   output logic [255:0]     dec_rd_data,
 
+  // FRAME STATUS
+  output logic             frame_discard,    // pulse, a loading or new frame is lost
+  output logic [1:0]       frame_full,       // pulse, buffer b took its frame's last symbol
+
   // DECISION READBACK
   output logic             readback_start,   // pulse, a decoded frame is ready to read
+  output logic             readback_buffer,  // buffer being read, valid with readback_start
   input  logic             readback_req,     // held until granted
   input  logic [7:0]       readback_addr,
   input  logic             readback_last,    // last read of the frame
@@ -75,7 +80,6 @@ module tdec_loader #(
   logic       queue_head;
   logic       readback_busy;
   logic       reads_left;
-  logic       readback_buffer;
   logic [1:0] unread;
 
   for (genvar b = 0; b < 2; b++) begin : g_unread
@@ -130,6 +134,15 @@ module tdec_loader #(
     end
   end
 
+  // DISCARD AND FULL EVENTS
+  // A first symbol that finds a frame loading or no buffer free loses one frame, and so
+  // does a collision. Symbols ignored while no frame is loading are not counted.
+  assign frame_discard = (symbol_valid && symbol_first && (loading || free == 2'b00)) || collision;
+
+  for (genvar b = 0; b < 2; b++) begin : g_frame_full
+    assign frame_full[b] = frame_complete && load_buffer == b;
+  end
+
   // PACKING REGISTER
   // One gate per symbol slot, so a symbol clocks only its own 48 flops.
   logic [4:0]   pack_load;
diff --git a/rtl/tdec_output.sv b/rtl/tdec_output.sv
index 73b065b..f8335b9 100644
--- a/rtl/tdec_output.sv
+++ b/rtl/tdec_output.sv
@@ -18,7 +18,10 @@ module tdec_output #(
   input  logic         readback_grant,
   input  logic         readback_valid,
   input  logic [255:0] readback_data,
-  output logic         readback_done
+  output logic         readback_done,
+
+  // FRAME STATUS
+  input  logic [9:0]   frame_status      // discards, iterations of the frame being read
 );
 
   localparam int LANES = 2 * SUBBLOCKS;                            // outer SISOs
@@ -178,7 +181,12 @@ module tdec_output #(
   end
 
   // WORD REGISTER
+  // The status goes into the last word as it is popped. The next frame's readback, which
+  // replaces frame_status, starts only after readback_done, and so after this pop.
   logic word_clk;
+  logic final_pop;
+
+  assign final_pop = chunks_done && count <= 7'd32;
 
   tdec_clock_gate u_word_gate (
     .clk        (clk),
@@ -188,8 +196,8 @@ module tdec_output #(
   );
 
   always_ff @(posedge word_clk) begin
-    word_data <= pending[31:0];
-    word_last <= chunks_done && count <= 7'd32;
+    word_data <= {final_pop ? frame_status : pending[31:22], pending[21:0]};
+    word_last <= final_pop;
   end
 
   always_ff @(posedge clk) begin
diff --git a/tb/run.sh b/tb/run.sh
index 699c9f4..1ac103c 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,7 +9,7 @@ if [ "${1:-}" = "-p" ]; then
 fi
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-  tests=(workload short config reset framing overrun drain backtoback)
+  tests=(workload short config reset framing overrun drain backtoback discard saturate restart hold)
 fi
 
 out=build/bench/p$subblocks
diff --git a/tb/tdec_tb.sv b/tb/tdec_tb.sv
index f6fc8ba..ec0462a 100644
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -61,7 +61,10 @@ module tdec_tb;
   logic [47:0] symbol_mem [MAX_FRAMES * SYMBOLS];
   logic [51:0] config_mem [MAX_FRAMES];
   logic [31:0] expect_mem [MAX_FRAMES * WORDS];
+  logic [19:0] status_mem [MAX_FRAMES];      // frame in 19:12, word 78 bits 31:22 in 9:0
   int frame_count = 0;
+  int status_count = 0;
+  int status_next = 0;
 
   function automatic int iterations_of(int frame);
     int count = int'(config_mem[frame][51:48]);
@@ -120,6 +123,7 @@ module tdec_tb;
     longint max_end;
     longint first_word;
     longint last_word;
+    logic [9:0] status;
   } ticket_t;
 
   ticket_t tickets [$];
@@ -140,6 +144,15 @@ module tdec_tb;
     ticket.max_end = (complete > chain_max ? complete : chain_max) + decode_max(iterations);
     ticket.first_word = 0;
     ticket.last_word = 0;
+    ticket.status = '1;
+    if (status_next >= status_count)
+      fail($sformatf("frame %0d full, but the run's status list ends after %0d frames", frame, status_count));
+    else if (int'(status_mem[status_next][19:12]) != frame)
+      fail($sformatf("full frame %0d of the run is frame %0d, the status list expects frame %0d", status_next,
+                     frame, status_mem[status_next][19:12]));
+    else
+      ticket.status = status_mem[status_next][9:0];
+    status_next++;
     chain_min = ticket.min_end;
     chain_max = ticket.max_end;
     tickets.push_back(ticket);
@@ -168,6 +181,7 @@ module tdec_tb;
     int index;
     int frame;
     logic [31:0] expected;
+    logic [37:0] last;
 
     if (pending.size() == 0) begin
       fail($sformatf("own word %h with no frame due%s", word, dropped_match(0, word[31:0])));
@@ -185,13 +199,22 @@ module tdec_tb;
                        frame, edge_count, tickets[index].min_end));
     end
 
-    if (word[31:0] !== expected)
-      fail($sformatf("frame %0d word %0d: expected %h, got %h%s", frame, word_index, expected, word[31:0],
-                     dropped_match(word_index, word[31:0])));
-    if (word[36] !== (word_index == WORDS - 1))
-      fail($sformatf("frame %0d word %0d: last bit %b", frame, word_index, word[36]));
-    if (word_index == WORDS - 1 && word[31:22] != 0)
-      fail($sformatf("frame %0d word 78: bits 31:22 are %h", frame, word[31:22]));
+    if (word_index < WORDS - 1) begin
+      if (word[31:0] !== expected)
+        fail($sformatf("frame %0d word %0d: expected %h, got %h%s", frame, word_index, expected, word[31:0],
+                       dropped_match(word_index, word[31:0])));
+      if (word[36] !== 1'b0)
+        fail($sformatf("frame %0d word %0d: last bit %b", frame, word_index, word[36]));
+    end
+    else begin
+      last = {1'b1, 1'b1, CHANNEL, tickets[index].status, expected[21:0]};
+      if (expected[31:22] != 0)
+        fail($sformatf("frame %0d word 78 of the case file has bits 31:22 set: %h", frame, expected));
+      if (word !== last)
+        fail($sformatf("frame %0d word 78: expected %h (iterations %0d, discarded %0d), got %h (iterations %0d, discarded %0d)%s",
+                       frame, last, last[25:22], last[31:26], word, word[25:22], word[31:26],
+                       dropped_match(word_index, {10'd0, word[21:0]})));
+    end
 
     word_index++;
     if (word_index == WORDS) begin
@@ -352,6 +375,13 @@ module tdec_tb;
     end
   endtask
 
+  // A frame of random symbols that the copy never completes: a first symbol and count - 1 symbols.
+  task automatic send_partial(int count);
+    bus(transfer(FIRST, CHANNEL, random_payload()));
+    for (int t = 1; t < count; t++)
+      bus(transfer(SYMBOL, CHANNEL, random_payload()));
+  endtask
+
   task automatic send_frame(int frame, int share, output int ticket);
     send_symbols(frame, 0, SYMBOLS - 1, share);
     ticket = expect_frame(frame, sent_edge);
@@ -400,6 +430,14 @@ module tdec_tb;
       fail($sformatf("run does not set up its case: %s", text));
   endfunction
 
+  function automatic int reset_config_frame();
+    for (int f = 0; f < frame_count; f++)
+      if (iterations_of(f) == RESET_ITERATIONS && table_of(f) == RESET_TABLE)
+        return f;
+    fail("test data has no frame at the configuration after reset");
+    return 0;
+  endfunction
+
   // FRAMES FOR EACH RUN
   int workload_frames [] = '{1, 3, 4, 16, 17};
   int short_frames [] = '{5, 13, 11, 9, 15, 8};
@@ -409,6 +447,10 @@ module tdec_tb;
   int framing_frames [] = '{12, 15, 23, 21};
   int overrun_frames [] = '{18, 7, 12, 23, 19};
   int drain_frames [] = '{5, 7, 9, 20, 22};
+  int discard_frames [] = '{7, 20, 22, 5};
+  int saturate_frames [] = '{17, 9};
+  int restart_frames [] = '{7};
+  int hold_frames [] = '{5, 13, 21};
 
   // WORKLOAD
   task automatic run_workload();
@@ -525,7 +567,7 @@ module tdec_tb;
     int late_drain = reset_frames[4];
     int after_drain = reset_frames[5];
     int ticket;
-    int found = -1;
+    int found = reset_config_frame();
 
     need(in_load, 1, 2);
     need(in_decode, 1, 2);
@@ -533,10 +575,6 @@ module tdec_tb;
     need(in_drain, 1, 2);
     need(late_drain, 1, 1);
     need(after_drain, 1, 1);
-    for (int f = 0; f < frame_count && found < 0; f++)
-      if (iterations_of(f) == RESET_ITERATIONS && table_of(f) == RESET_TABLE)
-        found = f;
-    scenario(found >= 0, "a frame at the configuration after reset");
     scenario(table_of(in_drain) != RESET_TABLE, "frame reset in its drain has another table");
     watchdog = 16000 + 2 * decode_max(2) + decode_max(12) + 2 * decode_max(1);
     west_load = 30;
@@ -707,23 +745,170 @@ module tdec_tb;
     wait_all_out();
   endtask
 
+  // ONE DISCARD OF EACH KIND
+  task automatic run_discard();
+    int restarted = discard_frames[0];
+    int second = discard_frames[1];
+    int after_blocked = discard_frames[2];
+    int after_overrun = discard_frames[3];
+    int issued [4];
+
+    foreach (discard_frames[i])
+      need(discard_frames[i], 1, 1);
+    watchdog = 8000 + 5 * decode_max(1);
+    west_load = 10;
+    reset_with_traffic(8, 1'b0);
+
+    // first symbol while a frame is loading
+    send_config(restarted);
+    send_partial(300);
+    send_frame(restarted, 100, issued[0]);
+
+    // first symbol with one frame decoding and the other full
+    send_config(second);
+    send_frame(second, 100, issued[1]);
+    scenario(sent_edge + 1 < tickets[issued[0]].min_end, "first frame decoding at the blocked first symbol");
+    send_partial(200);
+    send_config(after_blocked);
+    idle_until(tickets[issued[0]].max_end);
+    send_symbols(after_blocked, 0, 499, 100);
+
+    // the west holds the second frame's words while the next frame loads into its buffer
+    scenario(tickets[issued[0]].last_word > 0, "first frame out before the west holds the bus");
+    west_load = 100;
+    send_symbols(after_blocked, 500, SYMBOLS - 1, 100);
+    issued[2] = expect_frame(after_blocked, sent_edge);
+    idle_until(tickets[issued[1]].max_end);
+    scenario(tickets[issued[1]].first_word == 0, "second frame held by the west");
+    send_partial(SYMBOLS);
+    scenario(tickets[issued[1]].first_word == 0, "second frame held until the next frame has loaded");
+    idle(100);
+    west_load = 10;
+
+    send_config(after_overrun);
+    idle_until(tickets[issued[2]].max_end);
+    send_frame(after_overrun, 100, issued[3]);
+    wait_all_out();
+  endtask
+
+  // SATURATED DISCARD COUNT
+  task automatic run_saturate();
+    int first = saturate_frames[0];
+    int second = saturate_frames[1];
+    int issued [2];
+
+    need(first, 1, 1);
+    need(second, 1, 1);
+    watchdog = 6000 + 2 * decode_max(1);
+    west_load = 30;
+    reset_with_traffic(8, 1'b0);
+
+    // 70 first symbols on consecutive cycles, each but the first discarding the frame before
+    send_config(first);
+    repeat (70)
+      send_partial(1);
+    send_frame(first, 100, issued[0]);
+
+    // the count starts again from 0
+    send_config(second);
+    send_partial(1);
+    send_partial(1);
+    send_frame(second, 100, issued[1]);
+    wait_all_out();
+  endtask
+
+  // DISCARDS AROUND A RESET
+  task automatic run_restart();
+    int abandoned = restart_frames[0];
+    int after = reset_config_frame();
+    int ticket;
+
+    need(abandoned, 1, 1);
+    watchdog = 8000 + decode_max(1) + decode_max(RESET_ITERATIONS);
+    west_load = 30;
+    reset_with_traffic(8, 1'b0);
+
+    // discards before and after a frame that a reset abandons in its decode
+    send_config(abandoned);
+    repeat (3)
+      send_partial(50);
+    send_frame(abandoned, 100, ticket);
+    repeat (3)
+      send_partial(50);
+    idle_until(tickets[ticket].complete + decode_min(iterations_of(abandoned)) / 2);
+    scenario(pending.size() == 1 && tickets[ticket].first_word == 0, "frame still decoding at reset");
+    reset_with_traffic(6, 1'b1);
+
+    // first symbols in the first two cycles after reset, at the configuration after reset
+    send_partial(1);
+    send_frame(after, 100, ticket);
+    wait_all_out();
+  endtask
+
+  // WORD 78 HELD WHILE ITS BUFFER IS REFILLED
+  task automatic run_hold();
+    int first = hold_frames[0];
+    int next = hold_frames[1];
+    int refill = hold_frames[2];
+    int issued [3];
+
+    need(first, 1, 1);
+    need(next, 2, 2);
+    need(refill, 2, 2);
+    watchdog = 8000 + decode_max(1) + 2 * decode_max(2);
+    west_load = 10;
+    reset_with_traffic(8, 1'b0);
+
+    send_config(first);
+    send_partial(100);
+    send_frame(first, 100, issued[0]);
+    send_config(next);
+    send_frame(next, 100, issued[1]);
+
+    // The hold starts three words before the end, so that no more than two of them slip through slots
+    // already on their way, and after the last decision read of the first frame.
+    send_config(refill);
+    wait_words(issued[0], WORDS - 3);
+    west_load = 100;
+    send_partial(100);
+    send_partial(100);
+    send_frame(refill, 100, issued[2]);
+    scenario(tickets[issued[0]].last_word == 0, "word 78 of the first frame waits until the refill is full");
+    scenario(tickets[issued[1]].first_word == 0, "second frame still decoding when the refill is full");
+    idle(50);
+    west_load = 10;
+    wait_all_out();
+  endtask
+
   // MAIN
   initial begin
     string test;
+    string cases;
 
+    // The case folder moves with the copy that a run is made from.
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
     foreach (config_mem[i])
       config_mem[i] = '1;
-    $readmemh("tests/cases/frames.hex", symbol_mem);
-    $readmemh("tests/cases/frame_cfg.hex", config_mem);
+    $readmemh({cases, "/frames.hex"}, symbol_mem);
+    $readmemh({cases, "/frame_cfg.hex"}, config_mem);
     if (P == 2)
-      $readmemh("tests/cases/expect_p2.hex", expect_mem);
+      $readmemh({cases, "/expect_p2.hex"}, expect_mem);
     else
-      $readmemh("tests/cases/expect_p1.hex", expect_mem);
+      $readmemh({cases, "/expect_p1.hex"}, expect_mem);
     while (frame_count < MAX_FRAMES && config_mem[frame_count] != '1)
       frame_count++;
 
     void'($value$plusargs("test=%s", test));
-    $display("test %s, SUBBLOCKS %0d, period %.3f ns, %0d frames of data", test, P, period_ns, frame_count);
+    foreach (status_mem[i])
+      status_mem[i] = '1;
+    $readmemh($sformatf("%s/status_%s.hex", cases, test), status_mem);
+    while (status_count < MAX_FRAMES && status_mem[status_count] != '1)
+      status_count++;
+    $display("test %s, SUBBLOCKS %0d, period %.3f ns, %0d frames of data, %0d statuses", test, P, period_ns,
+             frame_count, status_count);
+    if (status_count == 0)
+      fail($sformatf("no word 78 status list for run %s", test));
 
     case (test)
       "workload": run_workload();
@@ -734,6 +919,10 @@ module tdec_tb;
       "framing": run_framing();
       "overrun": run_overrun();
       "drain": run_drain();
+      "discard": run_discard();
+      "saturate": run_saturate();
+      "restart": run_restart();
+      "hold": run_hold();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
 
@@ -741,6 +930,8 @@ module tdec_tb;
     idle(DRAIN_SLOTS);
     if (pending.size() > 0)
       fail($sformatf("%0d frames still due at the end", pending.size()));
+    if (status_next < status_count)
+      fail($sformatf("%0d frames of the status list never became full", status_count - status_next));
     finish();
   end
 
diff --git a/tests/cases/status.txt b/tests/cases/status.txt
new file mode 100644
index 0000000..da0a0eb
--- /dev/null
+++ b/tests/cases/status.txt
@@ -0,0 +1,13 @@
+Word 78 status of every frame that becomes full in a testbench run, in order (status_RUN.hex holds frame << 12 | bits 31:22).
+run=workload frames(frame:iterations/discarded)=1:12/0 3:12/0 4:12/0 16:12/0 17:1/0
+run=short frames(frame:iterations/discarded)=5:1/0 13:2/0 11:2/0 9:1/0 15:2/0 8:2/0
+run=backtoback frames(frame:iterations/discarded)=18:2/0 19:2/0 20:1/0 21:2/0
+run=config frames(frame:iterations/discarded)=6:2/0 22:1/0 9:1/0 10:2/0
+run=reset frames(frame:iterations/discarded)=12:2/0 22:1/0 0:12/0 9:1/0 17:1/0
+run=framing frames(frame:iterations/discarded)=15:2/1 21:2/1
+run=overrun frames(frame:iterations/discarded)=18:2/0 7:1/0 19:2/2
+run=drain frames(frame:iterations/discarded)=5:1/0 7:1/0 9:1/0 22:1/1
+run=discard frames(frame:iterations/discarded)=7:1/1 20:1/0 22:1/1 5:1/1
+run=saturate frames(frame:iterations/discarded)=17:1/63 9:1/2
+run=restart frames(frame:iterations/discarded)=7:1/3 0:12/1
+run=hold frames(frame:iterations/discarded)=5:1/1 13:2/0 21:2/2
diff --git a/tests/cases/status_backtoback.hex b/tests/cases/status_backtoback.hex
new file mode 100644
index 0000000..dc1d1fd
--- /dev/null
+++ b/tests/cases/status_backtoback.hex
@@ -0,0 +1,4 @@
+12002
+13002
+14001
+15002
diff --git a/tests/cases/status_config.hex b/tests/cases/status_config.hex
new file mode 100644
index 0000000..9f3d6d5
--- /dev/null
+++ b/tests/cases/status_config.hex
@@ -0,0 +1,4 @@
+06002
+16001
+09001
+0a002
diff --git a/tests/cases/status_discard.hex b/tests/cases/status_discard.hex
new file mode 100644
index 0000000..51f3155
--- /dev/null
+++ b/tests/cases/status_discard.hex
@@ -0,0 +1,4 @@
+07011
+14001
+16011
+05011
diff --git a/tests/cases/status_drain.hex b/tests/cases/status_drain.hex
new file mode 100644
index 0000000..2bb5121
--- /dev/null
+++ b/tests/cases/status_drain.hex
@@ -0,0 +1,4 @@
+05001
+07001
+09001
+16011
diff --git a/tests/cases/status_framing.hex b/tests/cases/status_framing.hex
new file mode 100644
index 0000000..691eabd
--- /dev/null
+++ b/tests/cases/status_framing.hex
@@ -0,0 +1,2 @@
+0f012
+15012
diff --git a/tests/cases/status_hold.hex b/tests/cases/status_hold.hex
new file mode 100644
index 0000000..96853ff
--- /dev/null
+++ b/tests/cases/status_hold.hex
@@ -0,0 +1,3 @@
+05011
+0d002
+15022
diff --git a/tests/cases/status_overrun.hex b/tests/cases/status_overrun.hex
new file mode 100644
index 0000000..b1a995e
--- /dev/null
+++ b/tests/cases/status_overrun.hex
@@ -0,0 +1,3 @@
+12002
+07001
+13022
diff --git a/tests/cases/status_reset.hex b/tests/cases/status_reset.hex
new file mode 100644
index 0000000..38634cb
--- /dev/null
+++ b/tests/cases/status_reset.hex
@@ -0,0 +1,5 @@
+0c002
+16001
+0000c
+09001
+11001
diff --git a/tests/cases/status_restart.hex b/tests/cases/status_restart.hex
new file mode 100644
index 0000000..cfb6b76
--- /dev/null
+++ b/tests/cases/status_restart.hex
@@ -0,0 +1,2 @@
+07031
+0001c
diff --git a/tests/cases/status_saturate.hex b/tests/cases/status_saturate.hex
new file mode 100644
index 0000000..794fda0
--- /dev/null
+++ b/tests/cases/status_saturate.hex
@@ -0,0 +1,2 @@
+113f1
+09021
diff --git a/tests/cases/status_short.hex b/tests/cases/status_short.hex
new file mode 100644
index 0000000..a570abe
--- /dev/null
+++ b/tests/cases/status_short.hex
@@ -0,0 +1,6 @@
+05001
+0d002
+0b002
+09001
+0f002
+08002
diff --git a/tests/cases/status_workload.hex b/tests/cases/status_workload.hex
new file mode 100644
index 0000000..f4801a3
--- /dev/null
+++ b/tests/cases/status_workload.hex
@@ -0,0 +1,5 @@
+0100c
+0300c
+0400c
+1000c
+11001
diff --git a/tests/xprop/tdec_xprop_tb.sv b/tests/xprop/tdec_xprop_tb.sv
index dcb2027..98e1980 100644
--- a/tests/xprop/tdec_xprop_tb.sv
+++ b/tests/xprop/tdec_xprop_tb.sv
@@ -90,6 +90,16 @@ module tdec_xprop_tb;
     end
   end
 
+  // The last word carries the frame status: no discards, and the iteration count of the control
+  // word sent ahead of the frame.
+  function automatic logic [31:0] expected_word(int word);
+    logic [3:0] iterations;
+    iterations = config_mem[FRAME][51:48] == 4'd0 ? 4'd1 : config_mem[FRAME][51:48];
+    expected_word = expect_mem[FRAME * WORDS + word];
+    if (word == WORDS - 1)
+      expected_word[31:22] = {6'd0, iterations};
+  endfunction
+
   // CHECKS
   always @(negedge clk) begin
     if (edges >= RESET_CYCLES + FILL_CYCLES && (^{ib_e, ob_e, scan_out} === 1'bx)) begin
@@ -108,10 +118,9 @@ module tdec_xprop_tb;
     end
 
     if (edges >= RESET_CYCLES + FILL_CYCLES && ob_e[37] === 1'b1 && ob_e[35:32] === CHANNEL) begin
-      if (ob_e[31:0] !== expect_mem[FRAME * WORDS + words] || ob_e[36] !== (words == WORDS - 1)) begin
+      if (ob_e[31:0] !== expected_word(words) || ob_e[36] !== (words == WORDS - 1)) begin
         wrong_words++;
-        $display("cycle %0d: word %0d is %h, expected %h", edges, words, ob_e[31:0],
-                 expect_mem[FRAME * WORDS + words]);
+        $display("cycle %0d: word %0d is %h, expected %h", edges, words, ob_e[31:0], expected_word(words));
       end
       words++;
     end
