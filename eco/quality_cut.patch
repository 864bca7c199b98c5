diff -ruN a/model/ptmodel/top.py b/model/ptmodel/top.py
--- a/model/ptmodel/top.py
+++ b/model/ptmodel/top.py
@@ -18,11 +18,14 @@
 # Edges from the port to the event logic, less the depth
 FEEDER_DELAY = 6
 
-TABLE_ACCESSES = ("depth", "offset", "cal")
+TABLE_ACCESSES = ("depth", "offset", "cal", "qual")
 CONTROL_NAMES = ("run", "clear", "w1c") + TABLE_ACCESSES
 COUNTER_NAMES = ("events", "overruns", "aligns", "overflows")
 FLAG_NAMES = ("align", "overrun", "overflow", "config")
 
+# QUAL_MIN field of each stream
+QUALITY_SHIFTS = (0, 8, 16)
+
 
 @dataclass
 class Event:
@@ -49,6 +52,7 @@
     depths: tuple
     offsets: list
     cal: list
+    qual_min: tuple = (0, 0, 0)
 
 
 def idle():
@@ -84,6 +88,24 @@
     return tracks
 
 
+def quality_word(thresholds):
+    """Return the QUAL_MIN register word of three stream thresholds."""
+    word = 0
+    for threshold, shift in zip(thresholds, QUALITY_SHIFTS):
+        word |= words.unsigned(threshold, 4) << shift
+    return word
+
+
+def quality_fields(word):
+    """Return the three stream thresholds of a word written to QUAL_MIN."""
+    return tuple(word >> shift & 0xF for shift in QUALITY_SHIFTS)
+
+
+def is_cut(word, threshold):
+    """Return True for a segment word whose quality is below the threshold."""
+    return not words.is_separator(word) and words.decode_segment(word).quality < threshold
+
+
 def correct(word, offset):
     """Return the corrected (phi, slope) of a raw segment word."""
     segment = words.decode_segment(word)
@@ -108,14 +130,16 @@
     ``depth``     (stream, word)            DEPTH_IN, DEPTH_MID, DEPTH_OUT
     ``offset``    (stream, address, word)   OFS_IN, OFS_MID, OFS_OUT
     ``cal``       (address, word)           CAL
+    ``qual``      word                      QUAL_MIN
     ``clear``     counter name              write to a counter
     ``w1c``       flag name or names        write one to STATUS bits
     ============  ========================  ==============================
 
-    Streams are numbered 0 (inner), 1 (middle) and 2 (outer). Table and
-    depth accesses follow the access rules of the register map. One held
-    until BUSY falls also holds every later entry, because the port carries
-    one access at a time.
+    Streams are numbered 0 (inner), 1 (middle) and 2 (outer). Table,
+    depth and QUAL_MIN accesses follow the access rules of the register
+    map. One held until BUSY falls also holds every later entry, because
+    the port carries one access at a time. A segment whose quality is below
+    its stream's QUAL_MIN field is taken as an idle edge.
 
     Readings of edge-level details that the interface leaves open:
 
@@ -133,9 +157,14 @@
       at its close.
     * A depth write of 0 sets STATUS.CONFIG although RUN is 0, because the
       rule of that flag names this case.
+    * The cut uses QUAL_MIN as it is at the aligned edge of the word,
+      although the word is cut as it enters the alignment buffer. QUAL_MIN
+      changes only while RUN is 0, and the fill mask covers every word at
+      the port before RUN rises, so no word that the event logic takes can
+      tell the two apart.
     """
 
-    def __init__(self, lanes=2, depths=(1, 1, 1), offsets=None, cal=None):
+    def __init__(self, lanes=2, depths=(1, 1, 1), offsets=None, cal=None, qual_min=(0, 0, 0)):
         self.lanes = lanes
         self.event_cycles = tile.event_cycles(lanes)
         self.tile_latency = self.event_cycles + 14
@@ -152,6 +181,9 @@
             raise ValueError("offsets must be three tables of 256 words")
         if len(self.cal) != 256:
             raise ValueError("cal must be a table of 256 words")
+        self.qual_min = tuple(qual_min)
+        if len(self.qual_min) != 3 or not all(0 <= value <= 15 for value in self.qual_min):
+            raise ValueError(f"qual_min must be three values of 0 to 15, not {qual_min}")
 
     def block_latency(self, depth):
         """Return the edges from a closing separator at the port to the first track word."""
@@ -176,6 +208,7 @@
         self.depths = list(model.depths)
         self.offsets = [list(table) for table in model.offsets]
         self.cal = list(model.cal)
+        self.qual_min = list(model.qual_min)
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.flags = dict.fromkeys(FLAG_NAMES, 0)
         self.events = []
@@ -209,6 +242,7 @@
             depths=tuple(self.depths),
             offsets=self.offsets,
             cal=self.cal,
+            qual_min=tuple(self.qual_min),
         )
 
     @staticmethod
@@ -240,9 +274,9 @@
             if port_edge < 0:
                 continue
             valid, word = self.stim[port_edge][stream]
-            if not valid:
-                continue
             word &= 0xFFFFFFFF
+            if not valid or is_cut(word, self.qual_min[stream]):
+                continue
             separator = words.is_separator(word)
 
             if self.discarding[stream]:
@@ -332,6 +366,8 @@
                 self.flags["config"] = 1
             else:
                 self.depths[stream] = depth
+        elif name == "qual":
+            self.qual_min = list(quality_fields(value))
         elif name == "offset":
             stream, address, word = value
             self.offsets[stream][address] = word & 0xFFFFFFFF
diff -ruN a/model/tests/test_top.py b/model/tests/test_top.py
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -387,3 +387,270 @@
     assert result.counters["events"] == len(accepted)
     dropped = sum(1 for event in result.events if not event.accepted)
     assert result.counters["overruns"] == dropped
+
+
+# Segment quality cut
+
+def graded(stream, sector, quality, j=0):
+    return reference(stream, sector, j) | quality << 25
+
+
+def random_trace(seed, length, depths, quality=True):
+    # Events of near-reference segments in random sectors, closing 28 to 40
+    # aligned edges apart, some with one stream separating early
+    generator = random.Random(seed)
+    trace = Trace(length)
+    close = 60
+    while close + 40 < length - 100:
+        early = generator.choice(ALL) if generator.random() < 0.2 else None
+        following = close + generator.randint(28, 40)
+        for aligned in range(close + 1, following + 1):
+            for stream in ALL:
+                port = aligned - depths[stream] - 6
+                separate = aligned == following or (stream == early and aligned == following - 6)
+                if separate:
+                    separator = words.encode_separator(generator.getrandbits(2)) | generator.getrandbits(29)
+                    trace.word(stream, port, separator)
+                elif generator.random() < 0.3:
+                    phi, slope = REFERENCE[stream]
+                    word = words.encode_segment(
+                        phi + 4096 * (generator.randrange(4) - 2) + generator.randint(-40, 40),
+                        slope + generator.randint(-20, 20), quality=generator.getrandbits(4))
+                    if not quality:
+                        word &= ~(0xF << 25)
+                    trace.word(stream, port, word)
+        close = following
+    return trace.stim()
+
+
+def same_result(first, second):
+    return (first.out == second.out and first.busy == second.busy
+            and first.counters == second.counters and first.flags == second.flags
+            and [(event.close, event.accepted, event.segments) for event in first.events]
+            == [(event.close, event.accepted, event.segments) for event in second.events])
+
+
+def test_qual_min_word_and_fields():
+    assert top.quality_word((15, 15, 15)) == 0x000F0F0F
+    assert top.quality_word((3, 0, 12)) == 0x000C0003
+    assert top.quality_fields(0xFFFFFFFF) == (15, 15, 15)
+    assert top.quality_fields(0x00000A00) == (0, 10, 0)
+    assert top.quality_fields(0xF0F0F0F0) == (0, 0, 0)
+
+
+def test_qual_min_zero_ignores_the_quality_field():
+    # With QUAL_MIN at its reset value the quality bits change nothing
+    depths = (3, 40, 17)
+    stim = random_trace(11, 4000, depths)
+    plain = random_trace(11, 4000, depths, quality=False)
+    model = top.TopModel(2, depths=depths, cal=calibration())
+    control = [(edge, "run", edge // 500 % 2 == 0) for edge in range(100, 4000, 500)]
+    with_quality = model.run(stim, control=control)
+    assert with_quality.qual_min == (0, 0, 0)
+    assert same_result(with_quality, model.run(plain, control=control))
+    assert sum(event.accepted for event in with_quality.events) > 20
+    assert with_quality.counters["aligns"] > 0
+    assert with_quality.counters["overflows"] > 0
+
+
+@pytest.mark.parametrize("thresholds", [(8, 1, 15), (15, 15, 15), (1, 0, 8), (0, 8, 0)])
+def test_a_cut_segment_is_an_idle_edge(thresholds):
+    # The same trace with every cut segment replaced by an idle edge, and no cut
+    depths = (9, 2, 30)
+    stim = random_trace(5, 4000, depths)
+    idle = [tuple((0, word) if valid and top.is_cut(word, thresholds[stream]) else (valid, word)
+                  for stream, (valid, word) in enumerate(entry)) for entry in stim]
+    cut = top.TopModel(2, depths=depths, qual_min=thresholds).run(stim)
+    reference_result = top.TopModel(2, depths=depths).run(idle)
+    assert same_result(cut, reference_result)
+    assert not same_result(cut, top.TopModel(2, depths=depths).run(stim))
+    assert cut.qual_min == thresholds
+
+
+@pytest.mark.parametrize("stream", ALL)
+@pytest.mark.parametrize("threshold", [0, 1, 8, 15])
+def test_every_quality_against_each_threshold(stream, threshold):
+    # Qualities 0 to 15 spread over the sectors, four each, in a random order;
+    # a segment is kept when its quality is at least the threshold
+    generator = random.Random(threshold * 3 + stream)
+    qualities = list(range(16))
+    generator.shuffle(qualities)
+    thresholds = [0, 0, 0]
+    thresholds[stream] = threshold
+    trace = Trace(150)
+    trace.separator(0)
+    expected = [[] for _ in range(4)]
+    for index, quality in enumerate(qualities):
+        sector = index % 4
+        trace.word(stream, 2 + index, graded(stream, sector, quality, j=index))
+        if quality >= threshold:
+            phi, slope = REFERENCE[stream]
+            if stream == MIDDLE:
+                slope += 16 * index
+            expected[sector].append((phi + 4096 * (sector - 2), slope))
+    trace.separator(32)
+    result = top.TopModel(2, qual_min=thresholds).run(trace.stim())
+    assert [result.events[0].segments[sector][stream] for sector in range(4)] == expected
+    assert result.counters == dict(events=1, overruns=0, aligns=0, overflows=0)
+
+
+def test_thresholds_apply_to_their_own_stream():
+    # QUAL_MIN 0x000F0100: middle 1, outer 15; quality 0 inner and 14 outer pass or not
+    trace = Trace(150)
+    trace.separator(0)
+    for stream, quality in zip(ALL, (0, 0, 14)):
+        trace.word(stream, 5, graded(stream, 2, quality))
+    for stream, quality in zip(ALL, (0, 1, 15)):
+        trace.word(stream, 6, graded(stream, 1, quality))
+    trace.separator(32)
+    result = top.TopModel(2, qual_min=top.quality_fields(0x000F0100)).run(trace.stim())
+    segments = result.events[0].segments
+    assert [len(segments[2][stream]) for stream in ALL] == [1, 0, 0]
+    assert [len(segments[1][stream]) for stream in ALL] == [1, 1, 1]
+
+
+def test_separators_are_never_cut():
+    # Threshold 15 everywhere; the separators carry quality 0 and still close
+    trace = Trace(200)
+    for edge in (0, 32, 64):
+        for stream in ALL:
+            trace.word(stream, edge, words.encode_separator(3) & ~(0xF << 25))
+    for stream in ALL:
+        trace.word(stream, 40, graded(stream, 2, 15))
+        trace.word(stream, 41, graded(stream, 2, 14))
+    result = top.TopModel(2, qual_min=(15, 15, 15), cal=calibration()).run(trace.stim())
+    assert [event.close for event in result.events] == [39, 71]
+    assert result.events[1].segments[2] == [[(1100, -1)], [(1000, -3)], [(950, -5)]]
+    assert tracks(result)[8] == (71 + 61, track(0, 2, 0))
+
+
+@pytest.mark.parametrize("quality, aligns", [(7, 0), (8, 1)])
+def test_cut_segment_after_its_separator(quality, aligns):
+    # Inner threshold 8: the inner stream separates at 20 and gets a segment
+    # right after it, and another at the close edge 30
+    trace = Trace(150)
+    trace.separator(0)
+    trace.separator(20, [INNER])
+    trace.word(INNER, 21, graded(INNER, 2, quality))
+    trace.word(INNER, 30, graded(INNER, 1, quality))
+    trace.separator(30, [MIDDLE, OUTER])
+    result = top.TopModel(2, qual_min=(8, 0, 0)).run(trace.stim())
+    assert [event.close for event in result.events] == [37]
+    assert result.counters["aligns"] == 2 * aligns
+    assert result.flags["align"] == aligns
+
+
+def test_fifth_segment_behind_a_cut_one_is_index_3():
+    # Middle threshold 8, sector 2: a cut middle, then four kept ones with
+    # chi 0, 2, 8 and 18; the fifth word is the seed of index 3
+    trace = Trace(200)
+    trace.separator(0)
+    trace.word(INNER, 5, reference(INNER, 2))
+    trace.word(OUTER, 5, reference(OUTER, 2))
+    trace.word(MIDDLE, 4, graded(MIDDLE, 2, 7, j=5))
+    for j in range(4):
+        trace.word(MIDDLE, 5 + j, graded(MIDDLE, 2, 8 + j, j))
+    trace.separator(40)
+    result = top.TopModel(2, qual_min=(0, 8, 0), cal=calibration()).run(trace.stim())
+    assert result.counters["overflows"] == 0
+    assert result.flags["overflow"] == 0
+    assert [data for _, data in tracks(result)][:4] == [track(2 * j * j, 2, j) for j in range(4)]
+
+
+def test_fifth_kept_segment_still_overflows():
+    # Two cut and five kept inners of sector 1: one overflow
+    trace = Trace(150)
+    trace.separator(0)
+    for edge, quality in enumerate((0, 9, 9, 2, 9, 9, 9)):
+        trace.word(INNER, 2 + edge, graded(INNER, 1, quality))
+    trace.separator(32)
+    result = top.TopModel(2, qual_min=(9, 0, 0)).run(trace.stim())
+    assert result.counters["overflows"] == 1
+    assert len(result.events[0].segments[1][INNER]) == 4
+
+
+def test_indices_count_only_segments_that_pass():
+    # Inner threshold 8, sector 0: A (quality 3, slope 300) is cut, B (the
+    # reference, quality 12) arrives second but takes inner index 0
+    trace = Trace(200)
+    trace.separator(0)
+    trace.word(INNER, 5, words.encode_segment(1100 - 8192, 300, quality=3))
+    trace.word(INNER, 6, graded(INNER, 0, 12))
+    trace.word(MIDDLE, 6, reference(MIDDLE, 0, 1))
+    trace.word(OUTER, 6, reference(OUTER, 0))
+    trace.separator(40)
+    result = top.TopModel(2, qual_min=(8, 0, 0), cal=calibration()).run(trace.stim())
+    assert tracks(result)[0][1] == track(2, 0, 0, inner=0)
+    released = top.TopModel(2, cal=calibration()).run(trace.stim())
+    assert tracks(released)[0][1] == track(2, 0, 0, inner=1)
+
+
+def test_event_with_every_segment_cut_is_empty():
+    # Six segments of one sector on every stream, all below the thresholds
+    trace = Trace(200)
+    trace.separator(0)
+    for stream, threshold in zip(ALL, (15, 8, 1)):
+        for edge in range(6):
+            trace.word(stream, 2 + edge, graded(stream, 3, edge % threshold, j=edge))
+    trace.separator(32)
+    result = top.TopModel(2, qual_min=(15, 8, 1)).run(trace.stim())
+    assert result.events[0].segments == [[[], [], []] for _ in range(4)]
+    assert tracks(result) == [(39 + 61 + rank, 0) for rank in range(8)]
+    assert result.counters == dict(events=1, overruns=0, aligns=0, overflows=0)
+
+
+def test_qual_min_access_rules():
+    # Refused with RUN 1; zero and single fields legal; held while BUSY
+    trace = Trace(300)
+    trace.separator(0)
+    trace.separator(40)
+    control = [
+        (10, "qual", 0xFFFFFFFF),
+        (50, "run", 0),
+        (51, "qual", 0x00000000),
+        (52, "qual", 0x00000A00),
+        (53, "depth", (INNER, 3)),
+    ]
+    result = top.TopModel(2).run(trace.stim(), control=control)
+    assert result.flags["config"] == 1
+    assert result.qual_min == (0, 10, 0)
+    assert result.depths == (3, 1, 1)
+
+    # The event closes at 47, so BUSY falls after edge 114 and the QUAL_MIN
+    # write waits, and the start behind it too: a separator at aligned edge
+    # 97 would otherwise be the one that the start discards
+    control = [(50, "run", 0), (51, "qual", 0x000C0003), (52, "run", 1)]
+    trace.separator(90)
+    trace.separator(200)
+    for stream in ALL:
+        trace.word(stream, 210, graded(stream, 2, 2))
+    trace.separator(240)
+    result = top.TopModel(2, cal=calibration()).run(trace.stim(), control=control)
+    assert result.flags["config"] == 0
+    assert result.qual_min == (3, 0, 12)
+    assert result.busy[114] == 1 and result.busy[115] == 0
+    assert [event.close for event in result.events] == [47, 247]
+    assert result.events[1].segments[2] == [[], [(1000, -3)], []]
+
+    # A zero write is legal and sets no flag
+    result = top.TopModel(2, qual_min=(5, 5, 5)).run(
+        [top.idle()] * 10, control=[(2, "qual", 0)], running=False)
+    assert result.qual_min == (0, 0, 0)
+    assert result.flags["config"] == 0
+
+
+def test_qual_min_after_a_restart():
+    # An event with threshold 0, a stop, QUAL_MIN set to 15 on every stream,
+    # a start, then the same segments, now all cut
+    trace = Trace(400)
+    for edge in (0, 40, 200, 240):
+        trace.separator(edge)
+    for close in (40, 240):
+        for stream in ALL:
+            trace.word(stream, close - 5, graded(stream, 2, 14))
+    control = [(60, "run", 0), (61, "qual", 0x000F0F0F), (140, "run", 1)]
+    result = top.TopModel(2, cal=calibration()).run(trace.stim(), control=control)
+    assert [event.close for event in result.events] == [47, 247]
+    assert tracks(result)[0] == (47 + 61, track(0, 2, 0))
+    assert result.events[1].segments == [[[], [], []] for _ in range(4)]
+    assert [data for _, data in tracks(result)[8:]] == [0] * 8
diff -ruN a/rtl/pt_feeder.sv b/rtl/pt_feeder.sv
--- a/rtl/pt_feeder.sv
+++ b/rtl/pt_feeder.sv
@@ -7,6 +7,7 @@
   input  logic        seg_valid,
   input  logic [31:0] seg_data,
   input  logic [7:0]  depth,
+  input  logic [3:0]  quality_min,
   input  logic        run,
   input  logic        fill_open,
   input  logic        table_enable,
@@ -35,6 +36,7 @@
   // Capture the port with no logic in front, because the input budget is short
   logic        in_valid;
   logic        in_segment;
+  logic [3:0]  in_quality;
   logic [23:0] in_data;
 
   always_ff @(posedge clk or negedge rst_leaf_n) begin
@@ -47,6 +49,7 @@
 
   always_ff @(posedge clk) begin
     in_segment <= seg_data[29];
+    in_quality <= seg_data[28:25];
     in_data <= seg_data[23:0];
   end
 
@@ -64,10 +67,14 @@
     end
   end
 
-  // Alignment buffer, with the port valid stored in bit 31 and the unused fields cleared
+  // Store a segment below the quality threshold as an idle cycle
+  logic in_kept;
+  assign in_kept = in_valid & ~(in_segment & (in_quality < quality_min));
+
+  // Alignment buffer, with the kept valid stored in bit 31 and the unused fields cleared
   logic [31:0] buffer_write_data;
   logic [31:0] buffer_read_data;
-  assign buffer_write_data = {in_valid, 1'b0, in_segment, 5'd0, in_data};
+  assign buffer_write_data = {in_kept, 1'b0, in_segment, 5'd0, in_data};
 
   sram_2p_256x32 u_buffer (
     .clk           (clk),
diff -ruN a/rtl/pt_regs.sv b/rtl/pt_regs.sv
--- a/rtl/pt_regs.sv
+++ b/rtl/pt_regs.sv
@@ -15,6 +15,7 @@
   output logic            run_copy1,
   output logic [2:0][7:0] depth,
   output logic [7:0]      depth_max,
+  output logic [2:0][3:0] quality_min,
   input  logic            busy,
   input  logic            events_increment,
   input  logic            overruns_increment,
@@ -142,6 +143,20 @@
   assign table_start = checking & is_table & ~run & ~busy;
   assign depth_zero = register_access & is_depth & command_write & data_zero;
 
+  // QUAL_MIN follows the RUN and BUSY rules of the depths, and takes any value
+  logic select_quality;
+  logic quality_refused;
+  logic quality_held;
+  logic quality_access;
+  logic refused_any;
+  logic held_any;
+  assign select_quality = (command_address == ADDR_QUAL_MIN);
+  assign quality_refused = checking & select_quality & run;
+  assign quality_held = checking & select_quality & ~run & busy;
+  assign quality_access = checking & select_quality & ~run & ~busy;
+  assign refused_any = refused | quality_refused;
+  assign held_any = held | quality_held;
+
   // Step the access, and abandon it when the request drops
   always_ff @(posedge clk or negedge rst_leaf_n[0]) begin
     if (!rst_leaf_n[0]) begin
@@ -163,7 +178,7 @@
         CHECK: begin
           if (table_start) begin
             state <= TABLE_MACRO;
-          end else if (!held) begin
+          end else if (!held_any) begin
             state <= DONE;
             acknowledge <= 1'b1;
           end
@@ -239,6 +254,22 @@
     end
   end
 
+  // QUAL_MIN, one threshold for each layer, each on its own reset leaf to keep the
+  // leaves under the fanout limit
+  logic [2:0][3:0] quality_value;
+
+  for (genvar index = 0; index < 3; index++) begin : gen_quality
+    always_ff @(posedge clk or negedge rst_leaf_n[index + 3]) begin
+      if (!rst_leaf_n[index + 3]) begin
+        quality_value[index] <= 4'd0;
+      end else if (quality_access && command_write) begin
+        quality_value[index] <= command_data[8 * index +: 4];
+      end
+    end
+  end
+
+  assign quality_min = quality_value;
+
   // Count events and errors, a clear at the same edge winning
   logic [3:0]       counter_clear;
   logic [3:0][1:0]  counter_increment;
@@ -277,7 +308,7 @@
   assign flag_set[STATUS_ALIGN] = (aligns_increment != 2'd0);
   assign flag_set[STATUS_OVERRUN] = overruns_increment;
   assign flag_set[STATUS_OVERFLOW] = (overflows_increment != 2'd0);
-  assign flag_set[STATUS_CONFIG] = refused | depth_zero;
+  assign flag_set[STATUS_CONFIG] = refused_any | depth_zero;
   assign flag_clear = (register_access && command_write && select_status) ? command_data[4:1] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_leaf_n[2]) begin
@@ -325,9 +356,13 @@
   logic [31:0] table_value;
   logic        read_register;
   logic        read_table;
+  logic        read_quality;
+  logic [31:0] quality_read_value;
   logic        answer;
   assign read_register = register_access & ~command_write;
   assign read_table = (state == TABLE_READ) & ~command_write;
+  assign read_quality = quality_access & ~command_write;
+  assign quality_read_value = {12'd0, quality_value[2], 4'd0, quality_value[1], 4'd0, quality_value[0]};
   assign answer = register_access | refused | (state == TABLE_READ);
 
   assign table_value[15:0] = ({16{select_table[0]}} & table_read_data[0][15:0])
@@ -341,7 +376,8 @@
 
   always_ff @(posedge clk) begin
     if (answer) begin
-      acknowledge_data <= (read_register ? register_value : 32'd0) | (read_table ? table_value : 32'd0);
+      acknowledge_data <= (read_register ? register_value : 32'd0) | (read_table ? table_value : 32'd0)
+                        | (read_quality ? quality_read_value : 32'd0);
     end
   end
 
diff -ruN a/rtl/pt_top.sv b/rtl/pt_top.sv
--- a/rtl/pt_top.sv
+++ b/rtl/pt_top.sv
@@ -79,6 +79,7 @@
   logic             run_copy1;
   logic [2:0][7:0]  depth;
   logic [7:0]       depth_max;
+  logic [2:0][3:0]  quality_min;
   logic             busy;
   logic             events_increment;
   logic             overruns_increment;
@@ -123,6 +124,7 @@
     .run_copy1           (run_copy1),
     .depth               (depth),
     .depth_max           (depth_max),
+    .quality_min         (quality_min),
     .busy                (busy),
     .events_increment    (events_increment),
     .overruns_increment  (overruns_increment),
@@ -154,6 +156,7 @@
       .seg_valid        (seg_valid[layer]),
       .seg_data         (seg_data[layer]),
       .depth            (depth[layer]),
+      .quality_min      (quality_min[layer]),
       .run              (run),
       .fill_open        (fill_open),
       .table_enable     (table_enable[layer]),
diff -ruN a/rtl/pt_top_pkg.sv b/rtl/pt_top_pkg.sv
--- a/rtl/pt_top_pkg.sv
+++ b/rtl/pt_top_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [15:0] ADDR_DEPTH_IN = 16'h0008;
   localparam logic [15:0] ADDR_DEPTH_MID = 16'h0009;
   localparam logic [15:0] ADDR_DEPTH_OUT = 16'h000A;
+  localparam logic [15:0] ADDR_QUAL_MIN = 16'h000B;
 
   // Table windows, by the upper address byte
   localparam logic [7:0] WINDOW_OFS_IN = 8'h01;
diff -ruN a/tb/pt_top_tb.sv b/tb/pt_top_tb.sv
--- a/tb/pt_top_tb.sv
+++ b/tb/pt_top_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [15:0] AddrDepthIn = 16'h0008;
   localparam logic [15:0] AddrDepthMid = 16'h0009;
   localparam logic [15:0] AddrDepthOut = 16'h000A;
+  localparam logic [15:0] AddrQualMin = 16'h000B;
   localparam logic [15:0] AddrOfsIn = 16'h0100;
   localparam logic [15:0] AddrOfsMid = 16'h0200;
   localparam logic [15:0] AddrOfsOut = 16'h0300;
@@ -315,7 +316,7 @@
   // Vector files
   task automatic load_case(input string name);
     string stem;
-    stem = {"tests/cases/top_", name};
+    stem = {"build/quality_cut/src/tests/cases/top_", name};
     foreach (stimulus[n]) stimulus[n] = '0;
     foreach (expected[n]) expected[n] = '0;
     foreach (config_ops[n]) config_ops[n] = '0;
@@ -462,6 +463,7 @@
     logic [15:0] addr;
     logic [31:0] data;
     logic [31:0] got;
+    int started;
     for (int n = 0; n < ops_length; n++) begin
       kind = timed_ops[n][91:88];
       at = int'(timed_ops[n][87:68]);
@@ -480,6 +482,7 @@
           fail($sformatf("op %0d: access meant for edge %0d started at edge %0d", n, at, play_index));
         end
       end
+      started = play_index;
       if (kind == OpWrite) begin
         reg_write(addr, data);
       end else if (kind == OpRead) begin
@@ -494,6 +497,10 @@
         fail($sformatf("op %0d: access to %h acknowledged at edge %0d, before BUSY fell at edge %0d",
                        n, addr, ack_index, hold));
       end
+      if (hold != 0) begin
+        $display("op %0d: access to %h raised at edge %0d, BUSY falls at edge %0d, acknowledged at edge %0d",
+                 n, addr, started, hold, ack_index);
+      end
     end
   endtask
 
@@ -536,9 +543,28 @@
     end
   endtask
 
+  // Quality cut from its vectors, then QUAL_MIN across each reset alone
+  task automatic test_quality();
+    logic [31:0] kept;
+
+    run_case("quality");
+    reg_read(AddrQualMin, kept);
+    if (kept == 0) begin
+      fail("QUAL_MIN is 0 at the end of the quality case, so the reset checks below show nothing");
+    end
+
+    $display("quality: port reset, then core reset");
+    pulse_reg_reset();
+    repeat (4) @(posedge clk_reg);
+    reg_expect(AddrQualMin, kept, "QUAL_MIN after a port reset");
+    pulse_core_reset();
+    wait_core(10);
+    reg_expect(AddrQualMin, 0, "QUAL_MIN after a core reset");
+  endtask
+
   // Register map
   task automatic test_regmap();
-    logic [15:0] unmapped [15] = '{16'h0003, 16'h000B, 16'h000F, 16'h0010, 16'h0080, 16'h00FF,
+    logic [15:0] unmapped [15] = '{16'h0003, 16'h000C, 16'h000F, 16'h0010, 16'h0080, 16'h00FF,
                                  16'h0500, 16'h0800, 16'h1000, 16'h1001, 16'h1101, 16'h2400,
                                  16'h4002, 16'h8001, 16'hFFFF};
     logic [15:0] tables [4] = '{AddrOfsIn, AddrOfsMid, AddrOfsOut, AddrCal};
@@ -557,6 +583,7 @@
     reg_expect(AddrStatus, 0, "STATUS after reset");
     foreach (counters[k]) reg_expect(counters[k], 0, "counter after reset");
     foreach (depths[k]) reg_expect(depths[k], 1, "DEPTH after reset");
+    reg_expect(AddrQualMin, 0, "QUAL_MIN after reset");
 
     // Check read-only and unused bits
     $display("regmap: ID, CTRL and unmapped addresses");
@@ -574,6 +601,7 @@
     end
     reg_expect(AddrCtrl, 0, "CTRL after writes to unmapped addresses");
     foreach (depths[k]) reg_expect(depths[k], 1, "DEPTH after writes to unmapped addresses");
+    reg_expect(AddrQualMin, 0, "QUAL_MIN after writes to unmapped addresses");
 
     // A master may keep the request up long after the acknowledge
     $display("regmap: slow master");
@@ -592,6 +620,16 @@
     reg_expect(AddrDepthIn, 32'h37, "DEPTH_IN");
     reg_expect(AddrDepthMid, 32'hC8, "DEPTH_MID");
     reg_expect(AddrDepthOut, 32'hFF, "DEPTH_OUT");
+
+    // QUAL_MIN keeps its three fields, and 0 is a legal value
+    $display("regmap: QUAL_MIN");
+    reg_write(AddrQualMin, 32'hFFFF_FFFF);
+    reg_expect(AddrQualMin, 32'h000F_0F0F, "QUAL_MIN after writing ones");
+    reg_write(AddrQualMin, 32'h0000_0000);
+    reg_expect(AddrQualMin, 32'h0, "QUAL_MIN after writing 0");
+    reg_expect(AddrStatus, 0, "STATUS after a QUAL_MIN write of 0");
+    reg_write(AddrQualMin, 32'h5A03_C6A9);
+    reg_expect(AddrQualMin, 32'h0003_0609, "QUAL_MIN fields");
     foreach (patterns[p]) begin
       foreach (tables[t]) begin
         foreach (entries[e]) begin
@@ -644,12 +682,20 @@
       reg_expect(depths[k], 0, "depth read with RUN = 1");
       reg_expect(AddrStatus, FlagConfig, "STATUS.CONFIG after a depth read with RUN = 1");
     end
+    reg_write(AddrStatus, FlagConfig);
+    reg_expect(AddrStatus, 0, "STATUS before a QUAL_MIN write with RUN = 1");
+    reg_write(AddrQualMin, 32'h0);
+    reg_expect(AddrStatus, FlagConfig, "STATUS.CONFIG after a QUAL_MIN write with RUN = 1");
+    reg_write(AddrStatus, FlagConfig);
+    reg_expect(AddrQualMin, 0, "QUAL_MIN read with RUN = 1");
+    reg_expect(AddrStatus, FlagConfig, "STATUS.CONFIG after a QUAL_MIN read with RUN = 1");
     reg_expect(AddrId, IdValue, "ID with RUN = 1");
     reg_write(AddrCtrl, 32'h0);
     reg_expect(AddrCtrl, 32'h0, "CTRL.RUN cleared");
     reg_expect(AddrDepthIn, 32'h37, "DEPTH_IN after writes with RUN = 1");
     reg_expect(AddrDepthMid, 32'hC8, "DEPTH_MID after writes with RUN = 1");
     reg_expect(AddrDepthOut, 32'hFF, "DEPTH_OUT after writes with RUN = 1");
+    reg_expect(AddrQualMin, 32'h0003_0609, "QUAL_MIN after a write with RUN = 1");
     foreach (tables[t]) begin
       reg_expect(tables[t] | 16'h55, patterns[3] ^ {tables[t], 8'h00, 8'h55},
                  "table entry after a write with RUN = 1");
@@ -657,6 +703,9 @@
     reg_expect(AddrStatus, FlagConfig, "STATUS.CONFIG is sticky");
     reg_write(AddrStatus, FlagConfig);
 
+    // Turn the cut off again, because the floods below carry random quality fields
+    reg_write(AddrQualMin, 32'h0);
+
     test_counters();
   endtask
 
@@ -1238,6 +1287,7 @@
       "workload": test_workload();
       "regmap": test_regmap();
       "reset": test_reset();
+      "quality": test_quality();
       "overrun", "align", "fill", "stop", "rank": run_case(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tests/gen_top_cases.py b/tests/gen_top_cases.py
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -33,6 +33,7 @@
 ADDR_STATUS = 0x0002
 ADDR_COUNTERS = {"events": 0x0004, "overruns": 0x0005, "aligns": 0x0006, "overflows": 0x0007}
 ADDR_DEPTH = (0x0008, 0x0009, 0x000A)
+ADDR_QUAL_MIN = 0x000B
 ADDR_OFFSET = (0x0100, 0x0200, 0x0300)
 ADDR_CAL = 0x0400
 STATUS_BITS = {"busy": 0x01, "align": 0x02, "overrun": 0x04, "overflow": 0x08, "config": 0x10}
@@ -43,6 +44,11 @@
 AFTER_PLAYBACK = 0xFFFFF
 
 
+def with_quality(word, quality):
+    """Return a segment word with its quality field replaced."""
+    return word & ~(0xF << 25) | quality << 25
+
+
 def sector_range(sector):
     """Return the raw phi range of one sector."""
     low = -8192 + 4096 * sector
@@ -64,6 +70,7 @@
         self.running = True
         self.load_all = False
         self.offset_rule = None
+        self.qual_min = None
 
     # Words
 
@@ -75,6 +82,9 @@
     def separator(self):
         return self.rng.getrandbits(32) & ~(1 << 29)
 
+    def graded(self, phi, slope, quality):
+        return with_quality(self.segment(phi, slope), quality)
+
     def put(self, stream, edge, word):
         if edge in self.aligned[stream]:
             raise ValueError(f"{self.name}: stream {stream} already has a word at aligned edge {edge}")
@@ -208,7 +218,8 @@
         """Run the model on what the bench will load."""
         offsets = [[word or 0 for word in table] for table in self.offsets]
         cal = [word or 0 for word in self.cal]
-        model = top.TopModel(LANES, depths=self.depths, offsets=offsets, cal=cal)
+        model = top.TopModel(LANES, depths=self.depths, offsets=offsets, cal=cal,
+                             qual_min=self.qual_min or (0, 0, 0))
         self.stim = self.stimulus()
         self.result = model.run(self.stim, control=self.control, running=self.running)
         return self.result
@@ -246,6 +257,8 @@
     def config(self):
         """Set-up writes: depths, then every table entry that is used."""
         lines = [(ADDR_DEPTH[stream], self.depths[stream]) for stream in range(3)]
+        if self.qual_min is not None:
+            lines.append((ADDR_QUAL_MIN, top.quality_word(self.qual_min)))
         for stream in range(3):
             for cell, word in enumerate(self.offsets[stream]):
                 if word is not None:
@@ -590,6 +603,207 @@
     return case
 
 
+def graded_event(case, close):
+    """Add one event of four tracks per sector, each layer carrying every quality value once."""
+    streams = [[] for _ in range(3)]
+    for sector in range(SECTORS):
+        for track in [case.track(sector) for _ in range(4)]:
+            for stream in range(3):
+                streams[stream].append(track[stream])
+    for stream, segments in enumerate(streams):
+        qualities = list(range(16))
+        case.rng.shuffle(qualities)
+        segments = [with_quality(word, quality) for word, quality in zip(segments, qualities)]
+        case.rng.shuffle(segments)
+        case.place(stream, close + 1, close + EVENT_CYCLES - 1, segments)
+    case.separators(close + EVENT_CYCLES)
+    return close + EVENT_CYCLES
+
+
+def restart(case, close, thresholds, previous=None):
+    """Stop after the last close, write QUAL_MIN while that event drains, read it back, start again."""
+    stop_edge = close + 1
+    busy_end = close + LAST_TRACK
+    word = top.quality_word(thresholds)
+    case.timed_write(stop_edge, ADDR_CTRL, 0, ("run", 0))
+
+    # The first access after the stop waits until BUSY falls
+    if previous is not None:
+        case.op(OP_READ, ADDR_QUAL_MIN, top.quality_word(previous), 0, busy_end + 1)
+        case.op(OP_WRITE, ADDR_QUAL_MIN, word, 0)
+    else:
+        case.op(OP_WRITE, ADDR_QUAL_MIN, word, 0, busy_end + 1)
+    case.control.append((stop_edge + ACCESS_DELAY, "qual", word))
+    case.op(OP_READ, ADDR_QUAL_MIN, word, 0)
+
+    # Start after the accesses above; the first separator after the fill mask is discarded
+    start = busy_end + 160
+    case.timed_write(start, ADDR_CTRL, 1, ("run", 1))
+    close = start + ACCESS_WINDOW[1] + max(case.depths) + FEEDER_DELAY + 8
+    case.separators(close)
+    return close
+
+
+def quality(seed):
+    """Segment quality cut against thresholds 0, 1, 8 and 15 on every layer."""
+    case = Case("quality", seed, (6, 13, 4))
+    steps = (0, 1, 8, 15)
+    phases = [(steps[phase], steps[(phase + 3) % 4], steps[(phase + 2) % 4]) for phase in range(4)]
+    case.qual_min = phases[0]
+    marks = {}
+
+    def raw(sector, position, slope, quality):
+        return case.graded(-8192 + 4096 * sector + position, slope, quality)
+
+    def track_words(sector, qualities):
+        return [with_quality(word, quality) for word, quality in zip(case.track(sector), qualities)]
+
+    close = first_edge(case)
+    case.separators(close)
+
+    # Thresholds 0, 15, 8: a fifth middle behind a cut one, and cut middles after their separator
+    close = graded_event(case, close)
+    start = close
+    tracks = [track_words(1, (case.rng.randint(0, 15), 15, case.rng.randint(8, 15))) for _ in range(4)]
+    case.put(1, start + 2, raw(1, 2000, 0, 14))
+    for index, (inner, middle, outer) in enumerate(tracks):
+        case.put(0, start + 4 + 3 * index, inner)
+        case.put(1, start + 3 + 3 * index, middle)
+        case.put(2, start + 5 + 3 * index, outer)
+    case.separators(start + 20, (1,))
+    case.put(1, start + 21, raw(2, 1500, 10, 0))
+    close = start + EVENT_CYCLES
+    case.put(1, close, raw(3, 2500, -10, 14))
+    case.separators(close, (0, 2))
+    marks["fifth middle"] = close
+    close = close_after(case, close, gap=EVENT_CYCLES + 4)
+
+    # Thresholds 1, 0, 15: a refused write with RUN 1, then cut outers and one kept inner after
+    # their separators, the inner an alignment error
+    close = restart(case, close, phases[1])
+    case.timed_write(close + 1, ADDR_QUAL_MIN, 0x000F0F0F, ("qual", 0x000F0F0F))
+    case.op(OP_READ, ADDR_QUAL_MIN, 0, 0)
+    close = graded_event(case, close)
+    start = close
+    case.event(start + 1, start + 18, closes=(0, 2))
+    case.put(0, start + 19, raw(1, 900, 5, 1))
+    case.put(2, start + 19, raw(0, 800, 0, 14))
+    case.put(2, start + 20, raw(3, 700, 0, 0))
+    close = start + EVENT_CYCLES
+    case.separators(close, (1,))
+    close = close_after(case, close, gap=EVENT_CYCLES + 8)
+    close = graded_event(case, close)
+
+    # Thresholds 8, 1, 0: kept inners behind cut ones take indices from 0, and a fifth kept
+    # inner among cut ones overflows
+    close = restart(case, close, phases[2], previous=phases[1])
+    start = close
+    inner, middle, outer = track_words(0, (12, 1, 0))
+    case.put(0, start + 2, raw(0, 1000, 300, 3))
+    case.put(0, start + 3, inner)
+    case.put(1, start + 3, middle)
+    case.put(2, start + 3, outer)
+    tracks = [track_words(2, (8 + index, case.rng.randint(1, 15), case.rng.randint(0, 15)))
+              for index in range(4)]
+    case.put(0, start + 5, raw(2, 2000, 0, 2))
+    for index, (inner, middle, outer) in enumerate(tracks):
+        case.put(0, start + 6 + index, inner)
+        case.put(1, start + 6 + index, middle)
+        case.put(2, start + 6 + index, outer)
+    for index, quality_value in enumerate((2, 9, 9, 3, 9, 9, 15)):
+        case.put(0, start + 12 + index, raw(3, 300 + 400 * index, 0, quality_value))
+    for index, quality_value in enumerate((0, 1, 0, 1, 1, 1)):
+        case.put(1, start + 12 + index, raw(3, 500 + 400 * index, 0, quality_value))
+    close = start + EVENT_CYCLES
+    case.separators(close)
+    marks["inner indices"] = close
+    close = graded_event(case, close)
+    close = close_after(case, close)
+
+    # Thresholds 15, 8, 1: an event with every segment cut, separators with quality 0
+    close = restart(case, close, phases[3])
+    start = close
+    for stream, threshold in enumerate(phases[3]):
+        segments = [case.noise(sector) for sector in (0, 1, 1, 1, 1, 1, 2, 3, 3)]
+        segments = [with_quality(word, case.rng.randrange(threshold)) for word in segments]
+        case.place(stream, start + 1, start + EVENT_CYCLES - 1, segments)
+    close = start + EVENT_CYCLES
+    for stream in range(3):
+        case.put(stream, close, case.separator() & ~(0xF << 25))
+    marks["all cut"] = close
+
+    # Two cut and five kept segments of every sector and layer, so that each of them overflows once
+    start = close
+    for stream, threshold in enumerate(phases[3]):
+        segments = []
+        for sector in range(SECTORS):
+            qualities = [case.rng.randrange(threshold) for _ in range(2)]
+            qualities += [case.rng.randint(threshold, 15) for _ in range(5)]
+            segments += [with_quality(case.noise(sector), quality_value) for quality_value in qualities]
+        case.rng.shuffle(segments)
+        case.place(stream, start + 1, start + EVENT_CYCLES - 1, segments)
+    close = start + EVENT_CYCLES
+    case.separators(close)
+    marks["overflows"] = close
+    close = graded_event(case, close)
+    close = close_after(case, close)
+
+    result = case.build()
+    status = case.read_back(result)
+    check_quality(case, result, marks, phases[3])
+
+    # Clear the flags, then writes of 0 and of single fields with RUN 0
+    case.op(OP_WRITE, ADDR_STATUS, status)
+    case.op(OP_READ, ADDR_STATUS, 0)
+    case.op(OP_WRITE, ADDR_CTRL, 0)
+    case.op(OP_READ, ADDR_QUAL_MIN, top.quality_word(phases[3]))
+    for word, expected in ((0x00000000, 0x00000000), (0x00000900, 0x00000900),
+                           (0x000E0000, 0x000E0000), (0x00000007, 0x00000007),
+                           (0xABC5D6E7, 0x00050607)):
+        case.op(OP_WRITE, ADDR_QUAL_MIN, word)
+        case.op(OP_READ, ADDR_QUAL_MIN, expected)
+        case.op(OP_READ, ADDR_STATUS, 0)
+    return case
+
+
+def check_quality(case, result, marks, thresholds):
+    """Fail unless the case shows what it is meant to show."""
+    events = {event.close: event for event in result.events}
+    if not all(event.accepted for event in result.events):
+        raise ValueError("quality: an event was dropped")
+    if result.counters["aligns"] != 1 or result.counters["overflows"] != 1 + 3 * SECTORS:
+        raise ValueError(f"quality: unexpected counters {result.counters}")
+    if events[marks["overflows"]].overflows != 3 * SECTORS:
+        raise ValueError("quality: not one overflow in every sector and layer")
+    if not result.flags["config"] or result.qual_min != thresholds:
+        raise ValueError("quality: the write with RUN 1 was not refused")
+
+    def tracks_of(close):
+        return [words.decode_track(word) for word in events[close].tracks if word]
+
+    fifth = [track for track in tracks_of(marks["fifth middle"]) if track.sector == 1]
+    if sorted(track.middle for track in fifth) != [0, 1, 2, 3]:
+        raise ValueError(f"quality: sector 1 middles {fifth}")
+    indices = tracks_of(marks["inner indices"])
+    if not any(track.sector == 0 and track.inner == 0 for track in indices):
+        raise ValueError("quality: no sector 0 track behind the cut inner")
+    if not any(track.sector == 2 and track.inner == 3 for track in indices):
+        raise ValueError("quality: no sector 2 track of inner index 3")
+    if events[marks["all cut"]].segments != [[[], [], []] for _ in range(SECTORS)]:
+        raise ValueError("quality: a segment passed in the event that should be empty")
+
+    # The same traffic without a cut must give other track words and more drops
+    plain = top.TopModel(LANES, depths=case.depths,
+                         offsets=[[word or 0 for word in table] for table in case.offsets],
+                         cal=[word or 0 for word in case.cal])
+    control = [entry for entry in case.control if entry[1] != "qual"]
+    released = plain.run(case.stim, control=control, running=case.running)
+    if released.out == result.out:
+        raise ValueError("quality: the cut changes no track word")
+    if released.counters["aligns"] <= 1 or released.counters["overflows"] <= 1:
+        raise ValueError(f"quality: cut words would not have been dropped, {released.counters}")
+
+
 TESTS = {
     "workload": workload,
     "overrun": overrun,
@@ -598,6 +812,7 @@
     "stop": stop,
     "rank": rank,
     "reset": reset,
+    "quality": quality,
 }
 
 
