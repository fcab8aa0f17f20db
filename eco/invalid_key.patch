diff --git a/model/check_transcript.py b/model/check_transcript.py
index 97ed8b6..46177ba 100644
--- a/model/check_transcript.py
+++ b/model/check_transcript.py
@@ -57,7 +57,7 @@ class Replay:
         elif kind == "@Y":
             self.model.ready = True
         elif kind == "@P":
-            self.packet(line_number, int(words[2], 16))
+            self.packet(line_number, int(words[1]), int(words[2], 16))
         elif kind in ("@K", "@L", "@I"):
             self.tick(line_number, kind[1])
         elif kind == "@F":
@@ -66,7 +66,7 @@ class Replay:
         elif kind == "@W":
             self.drained(line_number, int(words[2]), int(words[3]), *hex_word(words[4]))
         elif kind == "@Q":
-            self.response(line_number, *hex_word(words[2]))
+            self.response(line_number, int(words[1]), *hex_word(words[2]))
         elif kind == "@D":
             self.model.bist_done()
         elif kind == "@U":
@@ -82,15 +82,16 @@ class Replay:
         else:
             self.report(line_number, f"unknown transcript line {' '.join(words)}")
 
-    def packet(self, line_number, word):
+    def packet(self, line_number, edge, word):
         self.counts["packets"] += 1
+        serial = self.model.invalid_key.count
         try:
-            expected = self.model.packet(word)
+            expected = self.model.packet(word, edge)
         except dls_ref.UndefinedSynapse as error:
             self.report(line_number, f"spike uses an undefined synapse: {error}")
             return
         if expected is not None:
-            self.responses.append(expected)
+            self.responses.append((*expected, serial, edge))
 
     def tick(self, line_number, letter):
         outcome = self.model.tick()
@@ -124,12 +125,25 @@ class Replay:
                     neuron = 128 * lane + 32 * (part // 2) + 2 * expected_word + part % 2
                     self.report(line_number, f"tick {tick} neuron {neuron}: drained {got}, expected {want}")
 
-    def response(self, line_number, data, unknown):
+    def response(self, line_number, edge, data, unknown):
         self.counts["responses"] += 1
         if not self.responses:
             self.report(line_number, f"unexpected return packet {data:010x}")
             return
-        expected, mask = self.responses.popleft()
+        expected, mask, serial, accept_edge = self.responses.popleft()
+
+        # The response was visible after edge - 1 at the latest, which bounds when the read sampled
+        # STATUS and when the clears ahead of it acted. A key table read bounds the spikes ahead too.
+        visible_edge = edge - 1
+        target = dls_ref.field(expected, 34, 2)
+        invalid_key = self.model.invalid_key
+        invalid_key.bound(serial, visible_edge, target == dls_ref.TARGET_KEY)
+        if target == dls_ref.TARGET_REG and dls_ref.field(expected, 24, 8) == dls_ref.REG_STATUS:
+            bit = invalid_key.expected(serial, accept_edge, visible_edge)
+            if bit is not None:
+                expected |= dls_ref.INVALID_KEY * bit
+                mask |= dls_ref.INVALID_KEY
+        invalid_key.compact(self.responses[0][2] if self.responses else invalid_key.count)
         if unknown & mask:
             self.report(line_number, f"return packet {data:010x} has unknown bits {unknown & mask:010x} that it must define")
         elif data & mask != expected & mask:
diff --git a/model/dls_ref.py b/model/dls_ref.py
index 769d1ba..6e05712 100644
--- a/model/dls_ref.py
+++ b/model/dls_ref.py
@@ -6,6 +6,9 @@ LANES = 4
 WORDS = 16
 PENDING_LIMIT = 15
 BIST_PATTERN = 0xAAAA_AAAA_AAAA_AAAA
+INVALID_KEY = 1 << 14
+SET_EDGES = 3
+UNKNOWN_EDGE = -(1 << 62)
 
 OP_NOP = 0x0
 OP_SPIKE = 0x1
@@ -69,6 +72,75 @@ class UndefinedSynapse(Exception):
     pass
 
 
+class InvalidKey:
+    """STATUS.invalid_key, which is not in link order.
+
+    Packets leave the input register in link order, each on or after the edge that accepted it. A
+    translated spike on an invalid entry sets the bit no earlier than three edges after its
+    acceptance and no later than the response of a key table read behind it. A STATUS write
+    clears the bit on the edge after it leaves, so before any later read samples it, and a set on
+    that edge wins. A STATUS read samples the bit between its acceptance and the appearance of
+    its response. A read predicts the bit only where every such timing gives one value.
+
+    Each record is [serial, clear, low, high], with high None while unbounded.
+    """
+
+    def __init__(self):
+        self.count = 0
+        self.records = []
+
+    def spike(self, edge):
+        self.records.append([self.count, False, edge + SET_EDGES, None])
+        self.count += 1
+
+    def clear(self, edge):
+        self.records.append([self.count, True, edge + 1, None])
+        self.count += 1
+
+    def bound(self, serial_limit, edge, key_read):
+        """A response on this edge bounds the clears ahead of its read, and the spikes too for a key table read."""
+        for record in self.records:
+            if record[0] < serial_limit and (record[1] or key_read):
+                record[3] = edge if record[3] is None else min(record[3], edge)
+
+    def expected(self, serial_limit, accept_edge, visible_edge):
+        """Bit of a STATUS read behind the first serial_limit records, or None where it is open."""
+        clears = [record for record in self.records if record[1] and record[0] < serial_limit]
+        last = clears[-1] if clears else None
+        possible = False
+        certain = False
+        for serial, clear, low, high in self.records:
+            if clear or serial >= serial_limit:
+                continue
+            latest = visible_edge if high is None else min(high, visible_edge)
+            known = high is not None and high <= accept_edge
+            if last is None or serial > last[0]:
+                possible = possible or low <= latest
+                certain = certain or known
+            else:
+                clear_latest = visible_edge if last[3] is None else min(last[3], visible_edge)
+                possible = possible or max(low, last[2]) <= latest
+                certain = certain or (known and low >= clear_latest)
+        if certain:
+            return 1
+        return None if possible else 0
+
+    def compact(self, serial_limit):
+        """Drop the records that no read behind the first serial_limit records can tell apart."""
+        clears = [record for record in self.records if record[1] and record[0] < serial_limit]
+        if not clears:
+            return
+        last = clears[-1]
+        kept = []
+        for record in self.records:
+            serial, clear, _, high = record
+            if serial >= serial_limit or serial >= last[0]:
+                kept.append(record)
+            elif not clear and (high is None or high >= last[2]):
+                kept.append(record)
+        self.records = kept
+
+
 class DlsRef:
     """Accumulators, memories and registers in link order.
 
@@ -94,6 +166,7 @@ class DlsRef:
         self.bad_opcode = False
         self.overflow = False
         self.ticks = 0
+        self.invalid_key = InvalidKey()
         self.ready = False
         self.bist_active = False
         self.bist_ticks = 0
@@ -114,28 +187,35 @@ class DlsRef:
         self.bist_active = False
 
     # Router packets
-    def packet(self, word):
-        """Apply one accepted packet; return (expected, mask) for a read, else None."""
+    def packet(self, word, edge=None):
+        """Apply one packet accepted on an edge; return (expected, mask) for a read, else None.
+
+        STATUS.invalid_key is left out of the mask, because its value depends on when the
+        response appears (see InvalidKey.expected). Without the edge, a spike or clear may act on any edge.
+        """
         opcode = field(word, 36, 4)
         if opcode == OP_NOP:
             return None
         if opcode == OP_SPIKE:
-            self.spike(field(word, 0, 8))
+            self.spike(field(word, 0, 8), edge)
             return None
         target = field(word, 34, 2)
         lane = field(word, 32, 2)
         address = field(word, 24, 8)
         if opcode == OP_WRITE:
-            self.write(target, lane, address, field(word, 0, 16))
+            self.write(target, lane, address, field(word, 0, 16), edge)
             return None
         if opcode == OP_READ:
             return self.read(target, lane, address)
         self.bad_opcode = True
         return None
 
-    def spike(self, key):
+    def spike(self, key, edge=None):
         entry = self.key[key]
-        if not self.spike_en or not field(entry, 18, 1):
+        if not self.spike_en:
+            return
+        if not field(entry, 18, 1):
+            self.invalid_key.spike(UNKNOWN_EDGE if edge is None else edge)
             return
         length = field(entry, 8, 10)
         base = field(entry, 0, 8)
@@ -151,7 +231,7 @@ class DlsRef:
             self.acc[slot][neuron] = saturate(self.acc[slot][neuron] + signed16(synapse))
         self.events += length
 
-    def write(self, target, lane, address, data):
+    def write(self, target, lane, address, data, edge=None):
         if target == TARGET_KEY:
             if lane < 2:
                 self.key[address] = self.key[address] & ~(0xFFFF << 16 * lane) | data << 16 * lane
@@ -169,6 +249,8 @@ class DlsRef:
                 self.overflow = False
             if data & 0x2000:
                 self.bad_opcode = False
+            if data & INVALID_KEY:
+                self.invalid_key.clear(UNKNOWN_EDGE if edge is None else edge)
 
     def read(self, target, lane, address):
         header = (OP_READ << 36) | (target << 34) | (lane << 32) | (address << 24)
diff --git a/rtl/acamar_dls.sv b/rtl/acamar_dls.sv
index 08618d2..3ddc5e4 100644
--- a/rtl/acamar_dls.sv
+++ b/rtl/acamar_dls.sv
@@ -63,6 +63,7 @@ module acamar_dls
   logic [31:0]  row_entry;
   logic [3:0]   row_stamp;
   logic         row_take;
+  logic         invalid_key;
   logic         key_read_valid;
   logic         key_busy;
   logic         clear_start;
@@ -321,6 +322,10 @@ module acamar_dls
   );
 
   // Registers
+  // A translated spike whose entry is not valid
+  // Its word leaves the key table stage at once, so this is high for one cycle a spike.
+  assign invalid_key = row_valid && !row_entry[18];
+
   dls_config u_config (
     .clk                 (clk),
     .rst_n               (rst_sync_n),
@@ -337,6 +342,7 @@ module acamar_dls
     .pending             (pending),
     .tick_lost           (tick_lost),
     .bad_opcode          (bad_opcode),
+    .invalid_key         (invalid_key),
     .spike_enable        (spike_enable),
     .feedback_enable     (feedback_enable),
     .bist_start          (bist_start),
diff --git a/rtl/dls_config.sv b/rtl/dls_config.sv
index 4ba616b..e5350d4 100644
--- a/rtl/dls_config.sv
+++ b/rtl/dls_config.sv
@@ -17,6 +17,7 @@ module dls_config (
   input  logic [3:0]  pending,
   input  logic        tick_lost,
   input  logic        bad_opcode,
+  input  logic        invalid_key,
 
   output logic        spike_enable,
   output logic        feedback_enable,
@@ -36,9 +37,10 @@ module dls_config (
   logic feedback_enable_q;
   logic tick_overflow_q;
   logic bad_opcode_q;
+  logic invalid_key_q;
   logic unused_data;
 
-  assign unused_data = ^{in_data[15:14], in_data[11:9], in_data[7:2]};
+  assign unused_data = ^{in_data[15], in_data[11:9], in_data[7:2]};
   assign control_write = take_register_write && (in_address == ADDRESS_CONTROL);
   assign status_write = take_register_write && (in_address == ADDRESS_STATUS);
 
@@ -83,6 +85,18 @@ module dls_config (
     end
   end
 
+  // Sticky invalid_key, on the free-running clock
+  // The register block's clock gate does not open for a spike, so this bit keeps its own value.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invalid_key_q <= 1'b0;
+    end else if (invalid_key) begin
+      invalid_key_q <= 1'b1;
+    end else if (status_write && in_data[14]) begin
+      invalid_key_q <= 1'b0;
+    end
+  end
+
   // Start BIST on a write of CONTROL.bist_start
   assign bist_start = control_write && in_data[8];
 
@@ -90,7 +104,7 @@ module dls_config (
   always_comb begin
     case (in_address)
       ADDRESS_CONTROL: register_data = {14'd0, feedback_enable_q, spike_enable_q};
-      ADDRESS_STATUS: register_data = {2'd0, bad_opcode_q, tick_overflow_q, pending, timestep,
+      ADDRESS_STATUS: register_data = {1'b0, invalid_key_q, bad_opcode_q, tick_overflow_q, pending, timestep,
                                        bist_pass, bist_done, bist_running, ready};
       ADDRESS_FAIL_LOW: register_data = bist_fail[15:0];
       ADDRESS_FAIL_HIGH: register_data = {13'd0, bist_fail[18:16]};
diff --git a/tb/acamar_dls_tb.sv b/tb/acamar_dls_tb.sv
index 26e30e4..b531d96 100644
--- a/tb/acamar_dls_tb.sv
+++ b/tb/acamar_dls_tb.sv
@@ -227,6 +227,9 @@ module acamar_dls_tb;
   longint last_accept_edge = 0;
   longint first_accept_edge = 0;
   longint accepted_packets = 0;
+  bit record_accepts = 1'b0;
+  logic [39:0] accept_packet_q[$];
+  longint accept_edge_q[$];
 
   // Tick driver
   int tick_req = 0;
@@ -265,7 +268,10 @@ module acamar_dls_tb;
   bit rsp_bad_q[$];
   bit rsp_over_q[$];
   int rsp_bist_q[$];
+  longint rsp_serial_q[$];
   logic [15:0] rsp_data [0:4095];
+  longint rsp_visible [0:4095];
+  longint rsp_visible_edge = 0;
   int rsp_done_tag = 0;
   longint rsp_done_edge = 0;
 
@@ -302,6 +308,21 @@ module acamar_dls_tb;
   bit record_spikes = 1'b0;
   longint spike_edge_q[$];
 
+  // STATUS.invalid_key, which is not in link order. Packets leave the input register in link order,
+  // each on or after the edge that accepted it. A translated spike on an invalid entry sets the bit
+  // no earlier than three edges after its acceptance and no later than the response of a key table
+  // read behind it. A STATUS write clears the bit on the edge after it leaves, so before any later
+  // read samples it, and a set on that edge wins. A STATUS read samples the bit between its
+  // acceptance and the edge after which its response is visible. The bit is predicted only where
+  // every such timing gives one value.
+  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;
+  localparam int SET_EDGES = 3;
+  longint invalid_count = 0;
+  longint invalid_serial_q[$];
+  bit invalid_clear_q[$];
+  longint invalid_low_q[$];
+  longint invalid_high_q[$];
+
   // BIST tracking
   localparam int BIST_NONE = 0;
   localparam int BIST_ACTIVE = 1;
@@ -353,6 +374,11 @@ module acamar_dls_tb;
     m_bad_opcode = 1'b0;
     m_overflow = 1'b0;
     m_ticks = 0;
+    invalid_count = 0;
+    invalid_serial_q.delete();
+    invalid_clear_q.delete();
+    invalid_low_q.delete();
+    invalid_high_q.delete();
     bist_state = BIST_NONE;
     bist_ticks = 0;
     bist_fb_edge = -1;
@@ -381,6 +407,72 @@ module acamar_dls_tb;
     bist_runs++;
   endfunction
 
+  function automatic void invalid_record(input bit clear, input longint low);
+    invalid_serial_q.push_back(invalid_count);
+    invalid_clear_q.push_back(clear);
+    invalid_low_q.push_back(low);
+    invalid_high_q.push_back(NEVER);
+    invalid_count++;
+  endfunction
+
+  // Bound the clears ahead of a read by the edge after which its response is visible, and for a
+  // key table read the spikes ahead of it too
+  function automatic void invalid_bound(input longint serial_limit, input longint edge_no, input bit key_read);
+    foreach (invalid_serial_q[index])
+      if (invalid_serial_q[index] < serial_limit && (invalid_clear_q[index] || key_read) && edge_no < invalid_high_q[index])
+        invalid_high_q[index] = edge_no;
+  endfunction
+
+  // Bit 14 of a STATUS read behind the first serial_limit records, as {known, value}
+  function automatic logic [1:0] invalid_expected(input longint serial_limit, input longint accept_edge,
+                                                  input longint visible_edge);
+    int last;
+    longint latest;
+    longint clear_latest;
+    bit possible;
+    bit certain;
+    last = -1;
+    foreach (invalid_serial_q[index])
+      if (invalid_serial_q[index] < serial_limit && invalid_clear_q[index]) last = index;
+    clear_latest = 0;
+    if (last >= 0) clear_latest = invalid_high_q[last] < visible_edge ? invalid_high_q[last] : visible_edge;
+    possible = 1'b0;
+    certain = 1'b0;
+    foreach (invalid_serial_q[index]) begin
+      if (invalid_clear_q[index] || invalid_serial_q[index] >= serial_limit) continue;
+      latest = invalid_high_q[index] < visible_edge ? invalid_high_q[index] : visible_edge;
+      if (index > last) begin
+        if (invalid_low_q[index] <= latest) possible = 1'b1;
+        if (invalid_high_q[index] <= accept_edge) certain = 1'b1;
+      end else begin
+        if (invalid_low_q[index] <= latest && invalid_low_q[last] <= latest) possible = 1'b1;
+        if (invalid_high_q[index] <= accept_edge && invalid_low_q[index] >= clear_latest) certain = 1'b1;
+      end
+    end
+    if (certain) return 2'b11;
+    return possible ? 2'b00 : 2'b10;
+  endfunction
+
+  // Drop the clears ahead of the last one that the first serial_limit records hold, and the spikes
+  // that set before that clear could act
+  function automatic void invalid_compact(input longint serial_limit);
+    int last;
+    longint clear_edge;
+    last = -1;
+    foreach (invalid_serial_q[index])
+      if (invalid_serial_q[index] < serial_limit && invalid_clear_q[index]) last = index;
+    if (last < 0) return;
+    clear_edge = invalid_low_q[last];
+    for (int index = last - 1; index >= 0; index--) begin
+      if (invalid_clear_q[index] || invalid_high_q[index] < clear_edge) begin
+        invalid_serial_q.delete(index);
+        invalid_clear_q.delete(index);
+        invalid_low_q.delete(index);
+        invalid_high_q.delete(index);
+      end
+    end
+  endfunction
+
   function automatic void model_spike(input int key, input longint edge_no);
     logic [31:0] entry;
     logic [31:0] synapse;
@@ -393,7 +485,10 @@ module acamar_dls_tb;
     int slot;
     entry = m_key[key];
     if (!m_spike_en) return;
-    if (!entry[18]) return;
+    if (!entry[18]) begin
+      invalid_record(1'b0, edge_no + SET_EDGES);
+      return;
+    end
     length = int'(entry[17:8]);
     base = int'(entry[7:0]);
     for (int i = 0; i < length; i++) begin
@@ -432,6 +527,7 @@ module acamar_dls_tb;
         if (address == REG_STATUS) begin
           if (data[12]) m_overflow = 1'b0;
           if (data[13]) m_bad_opcode = 1'b0;
+          if (data[14]) invalid_record(1'b1, edge_no + 1);
         end
       end
     endcase
@@ -440,6 +536,7 @@ module acamar_dls_tb;
   localparam int KIND_MEMORY = 0;
   localparam int KIND_STATUS = 1;
   localparam int KIND_REGISTER = 2;
+  localparam int KIND_KEY = 3;
 
   function automatic void model_read(input logic [39:0] packet, input int tag, input longint edge_no);
     int target;
@@ -455,7 +552,10 @@ module acamar_dls_tb;
     mask = 16'hffff;
     kind = KIND_MEMORY;
     case (target)
-      TGT_KEY: data = (lane < 2) ? m_key[address][lane * 16 +: 16] : 16'h0000;
+      TGT_KEY: begin
+        data = (lane < 2) ? m_key[address][lane * 16 +: 16] : 16'h0000;
+        kind = KIND_KEY;
+      end
       TGT_SYN0, TGT_SYN1: begin
         data = m_syn[target - 1][address][lane * 16 +: 16];
         if (!m_known[target - 1][address][lane]) mask = '0;
@@ -492,6 +592,7 @@ module acamar_dls_tb;
     rsp_bad_q.push_back(m_bad_opcode);
     rsp_over_q.push_back(m_overflow);
     rsp_bist_q.push_back(bist_state);
+    rsp_serial_q.push_back(invalid_count);
   endfunction
 
   function automatic void model_packet(input logic [39:0] packet, input int tag, input longint edge_no);
@@ -574,6 +675,7 @@ module acamar_dls_tb;
     rsp_bad_q.delete();
     rsp_over_q.delete();
     rsp_bist_q.delete();
+    rsp_serial_q.delete();
     rsp_wait = 1'b0;
     blocked_accepts = 0;
     for (int lane = 0; lane < 4; lane++) begin
@@ -680,7 +782,8 @@ module acamar_dls_tb;
 
   function automatic void check_status(input logic [15:0] data, input longint accept_edge,
                                        input longint ticks_then, input bit bad_then,
-                                       input bit over_then, input int bist_then);
+                                       input bit over_then, input int bist_then,
+                                       input logic [1:0] invalid_then);
     int timestep;
     int pending;
     timestep = int'(data[7:4]);
@@ -688,6 +791,9 @@ module acamar_dls_tb;
     if (data[0] !== 1'b1) fail($sformatf("STATUS.ready reads 0 (STATUS %04h)", data));
     if (data[13] !== bad_then)
       fail($sformatf("STATUS.bad_opcode reads %0b, expected %0b", data[13], bad_then));
+    if (invalid_then[1] && data[14] !== invalid_then[0])
+      fail($sformatf("STATUS.invalid_key reads %0b, expected %0b (read accepted at edge %0d)", data[14],
+                     invalid_then[0], accept_edge));
     if (bist_then == BIST_NONE && data[3:1] !== 3'b000)
       fail($sformatf("STATUS BIST bits %03b before any BIST", data[3:1]));
     if (bist_then == BIST_DONE && bist_state == BIST_DONE && data[3:1] !== {m_fail == 0, 2'b10})
@@ -730,10 +836,13 @@ module acamar_dls_tb;
     bit bad_then;
     bit over_then;
     int bist_then;
+    logic [1:0] invalid_then;
+    longint serial_then;
     if (rsp_wait) begin
       if (rtout_valid !== 1'b1) fail("rtout_valid fell before the response was taken");
       else if (rtout_data !== rsp_last) fail("rtout_data changed while waiting for rtout_ready");
     end
+    if (rtout_valid === 1'b1 && !rsp_wait) rsp_visible_edge = cycle;
     if (rtout_stall_low) ready_now = 1'b0;
     else ready_now = next_rtout_ready();
     rtout_ready = ready_now;
@@ -752,11 +861,17 @@ module acamar_dls_tb;
         bad_then = rsp_bad_q.pop_front();
         over_then = rsp_over_q.pop_front();
         bist_then = rsp_bist_q.pop_front();
+        serial_then = rsp_serial_q.pop_front();
+        invalid_bound(serial_then, rsp_visible_edge, kind == KIND_KEY);
+        invalid_then = 2'b00;
+        if (kind == KIND_STATUS) invalid_then = invalid_expected(serial_then, accept_edge, rsp_visible_edge);
+        invalid_compact(rsp_serial_q.size() > 0 ? rsp_serial_q[0] : invalid_count);
         if ($isunknown(rtout_data & mask) || ((rtout_data & mask) !== (want & mask)))
           fail($sformatf("return packet %010h, expected %010h (mask %010h)", rtout_data, want, mask));
         if (kind == KIND_STATUS && rtout_data[39:16] === want[39:16])
-          check_status(rtout_data[15:0], accept_edge, ticks_then, bad_then, over_then, bist_then);
+          check_status(rtout_data[15:0], accept_edge, ticks_then, bad_then, over_then, bist_then, invalid_then);
         rsp_data[tag % 4096] = rtout_data[15:0];
+        rsp_visible[tag % 4096] = rsp_visible_edge;
         rsp_done_tag = tag;
         rsp_done_edge = cycle + 1;
       end
@@ -807,6 +922,10 @@ module acamar_dls_tb;
         if (blocked_accepts == BLOCKED_ACCEPT_LIMIT + 1)
           fail($sformatf("more than %0d packets accepted behind a waiting response", BLOCKED_ACCEPT_LIMIT));
       end
+      if (record_accepts) begin
+        accept_packet_q.push_back(cur_data);
+        accept_edge_q.push_back(cycle + 1);
+      end
       if (transcript_on) $display("@P %0d %010h", cycle + 1, cur_data);
       model_packet(cur_data, cur_tag, cycle + 1);
       if (cur_tick) tick_with_packet = 1'b1;
@@ -2788,6 +2907,539 @@ module acamar_dls_tb;
     read_reg(REG_STATUS, value);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test: STATUS.invalid_key
+  // ---------------------------------------------------------------------------
+
+  localparam int INVALID_KEY_CYCLES = 120000;
+  localparam int RESPONSE_LIMIT = 4000;
+  localparam logic [15:0] CLEAR_INVALID = 16'h4000;
+  localparam int KEY_EMPTY = 16;
+  localparam int KEY_EMPTY_ONES = 17;
+  localparam int KEY_INVALID_ROW = 20;
+  localparam int KEY_INVALID_LONG = 21;
+  localparam int KEY_LONG = 30;
+  localparam int KEY_WAITING = 31;
+  localparam int LONG_LENGTH = 600;
+  localparam int ONE_ROW_LIMIT = 12;
+  localparam int TWO_ROW_LIMIT = 3 + LONG_LENGTH / 4 - 1;
+  localparam int REGISTER_PROBES [8] = '{2, 5, 9, 17, 33, 65, 129, 255};
+
+  task automatic wait_tag(input int tag);
+    longint start;
+    start = cycle;
+    while (rsp_done_tag < tag) begin
+      @(posedge clk);
+      if (cycle - start > RESPONSE_LIMIT) begin
+        $display("ERROR [%0d] invalid_key: no response to read %0d in %0d cycles", cycle, tag, RESPONSE_LIMIT);
+        $display("BENCH FAIL: watchdog");
+        $fatal(1, "BENCH FAIL");
+      end
+    end
+  endtask
+
+  task automatic status_read(output logic [15:0] status);
+    int tag;
+    tag = next_tag;
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    wait_tag(tag);
+    status = rsp_data[tag % 4096];
+  endtask
+
+  // Read STATUS once a key table read has returned, so that every earlier spike has set the bit or not
+  task automatic settled_status(output logic [15:0] status);
+    int tag;
+    tag = next_tag;
+    read_mem(TGT_KEY, rnd_below(4), rnd_below(256));
+    wait_tag(tag);
+    status_read(status);
+  endtask
+
+  task automatic expect_invalid(input bit expected, input string where);
+    logic [15:0] status;
+    settled_status(status);
+    if (status[14] !== expected)
+      fail($sformatf("invalid_key: %s: STATUS %04h, bit 14 expected %0b", where, status, expected));
+  endtask
+
+  // Bits 14 to 12 of a settled STATUS read
+  task automatic expect_sticky(input logic [2:0] expected, input string where);
+    logic [15:0] status;
+    settled_status(status);
+    if (status[14:12] !== expected)
+      fail($sformatf("invalid_key: %s: STATUS %04h, bits 14 to 12 expected %03b", where, status, expected));
+  endtask
+
+  task automatic clear_invalid(input string where);
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    expect_invalid(1'b0, where);
+  endtask
+
+  function automatic int invalid_pick();
+    case (rnd_below(4))
+      0: return KEY_INVALID_ROW;
+      1: return KEY_INVALID_LONG;
+      default: return 64 + rnd_below(192);
+    endcase
+  endfunction
+
+  task automatic accepts_start();
+    accept_packet_q.delete();
+    accept_edge_q.delete();
+    record_accepts = 1'b1;
+  endtask
+
+  // Check that the packets logged since accepts_start were taken gaps[i] edges after the first
+  task automatic accepts_check(input string where, input int gaps[$], input bit wait_sent = 1'b1);
+    if (wait_sent) wait_tx();
+    record_accepts = 1'b0;
+    if (accept_edge_q.size() != gaps.size()) begin
+      fail($sformatf("invalid_key: %s: %0d packets accepted, expected %0d", where, accept_edge_q.size(), gaps.size()));
+      return;
+    end
+    foreach (gaps[index])
+      if (accept_edge_q[index] - accept_edge_q[0] != gaps[index])
+        fail($sformatf("invalid_key: %s: the bench could not place packet %0d at a0+%0d (taken at a0+%0d)", where,
+                       index, gaps[index], accept_edge_q[index] - accept_edge_q[0]));
+  endtask
+
+  // Spike on an invalid key at edge a0 of an idle block, then a STATUS read or clear at a0+offset
+  task automatic spike_then(input int key, input bit clear, input int offset, output logic [15:0] status);
+    int tag;
+    wait_quiet(16);
+    accepts_start();
+    tag = next_tag;
+    spike(key);
+    if (clear) send(pkt_write(TGT_REG, rnd_below(4), REG_STATUS, CLEAR_INVALID), 1'b0, offset - 1);
+    else send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS), 1'b0, offset - 1);
+    accepts_check($sformatf("%s at a0+%0d", clear ? "clear" : "STATUS read", offset), '{0, offset});
+    status = '0;
+    if (!clear) begin
+      wait_tag(tag);
+      status = rsp_data[tag % 4096];
+    end
+  endtask
+
+  // Long row at aL, a valid row behind it for two rows, an invalid spike, STATUS reads at the given
+  // offsets from aL, a key table read and a STATUS read after its response. Returns each read's
+  // acceptance and visible edges from aL, its data, and the last read's data.
+  task automatic behind_rows(input int rows, input int reads[$], output longint offsets[$],
+                             output logic [15:0] values[$], output longint visible[$],
+                             output logic [15:0] settled);
+    int tags[$];
+    int previous;
+    longint start;
+
+    // End every earlier row with a tick and its drain, so that expansion is idle at aL
+    tick_req = 1;
+    wait_quiet();
+    clear_invalid("clear ahead of a long row");
+    wait_quiet(16);
+
+    accepts_start();
+    spike(KEY_LONG);
+    if (rows == 2) spike(KEY_WAITING);
+    spike(invalid_pick());
+    previous = rows;
+    foreach (reads[index]) begin
+      tags.push_back(next_tag);
+      send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS), 1'b0, reads[index] - previous - 1);
+      previous = reads[index];
+    end
+    tags.push_back(next_tag);
+    read_mem(TGT_KEY, rnd_below(2), rnd_below(256));
+    wait_tag(tags[tags.size() - 1]);
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    wait_tx();
+    record_accepts = 1'b0;
+    wait_tag(tags[tags.size() - 1]);
+    if (accept_edge_q.size() != rows + reads.size() + 3) begin
+      $display("ERROR [%0d] invalid_key: %0d packets taken around the long row, expected %0d", cycle,
+               accept_edge_q.size(), rows + reads.size() + 3);
+      $display("BENCH FAIL: long row");
+      $fatal(1, "BENCH FAIL");
+    end
+    start = accept_edge_q[0];
+    offsets.delete();
+    values.delete();
+    visible.delete();
+    foreach (reads[index]) begin
+      offsets.push_back(accept_edge_q[rows + 1 + index] - start);
+      values.push_back(rsp_data[tags[index] % 4096]);
+      visible.push_back(rsp_visible[tags[index] % 4096] - start);
+    end
+    settled = rsp_data[tags[tags.size() - 1] % 4096];
+  endtask
+
+  task automatic test_invalid_key();
+    logic [15:0] status;
+    longint cycles;
+    longint response_edge;
+    int reads[$];
+    longint offsets[$];
+    logic [15:0] values[$];
+    longint visible[$];
+    int tags[$];
+    int placed;
+    int first;
+    int key;
+    bit preset;
+    int offset;
+
+    if (cycle_limit > cycle + INVALID_KEY_CYCLES) cycle_limit = cycle + INVALID_KEY_CYCLES;
+
+    note("invalid_key: the first spike after the clear that follows power-up");
+    status_read(status);
+    if (status[14:12] !== 3'b000) fail($sformatf("invalid_key: STATUS reads %04h after power-up", status));
+    spike_then(64 + rnd_below(192), 1'b0, 3, status);
+    if (status[14] !== 1'b1)
+      fail($sformatf("invalid_key: STATUS read at a0+3 behind the first spike after power-up reads %04h", status));
+    expect_invalid(1'b1, "first spike after power-up");
+
+    note("invalid_key: configuration");
+    set_random_words(0, 255, 2000);
+    for (key = 0; key < 16; key++) set_row(key, rnd_below(88), rnd_range(16, 48));
+    set_row(KEY_EMPTY, rnd_below(256), 0);
+    write_mem(TGT_KEY, 0, KEY_EMPTY_ONES, 16'h00ff);
+    write_mem(TGT_KEY, 1, KEY_EMPTY_ONES, 16'hffff);
+    set_row(KEY_INVALID_ROW, rnd_below(256), rnd_range(1, 1023), 1'b0);
+    set_row(KEY_INVALID_LONG, 0, 1023, 1'b0);
+    set_row(KEY_LONG, 100, LONG_LENGTH);
+    set_row(KEY_WAITING, rnd_below(88), rnd_range(16, 48));
+    wait_quiet();
+    clear_invalid("cleared after configuration");
+
+    note("invalid_key: valid rows, empty rows and key table accesses leave it clear");
+    for (int round = 0; round < 24; round++) spike(rnd_below(16));
+    expect_invalid(1'b0, "spikes on valid rows");
+    for (int round = 0; round < 16; round++) spike(round % 2 == 0 ? KEY_EMPTY + rnd_below(2) : rnd_below(16));
+    expect_invalid(1'b0, "spikes on empty rows");
+    for (int lane = 0; lane < 4; lane++) begin
+      read_mem(TGT_KEY, lane, KEY_INVALID_ROW);
+      read_mem(TGT_KEY, lane, KEY_INVALID_LONG);
+      read_mem(TGT_KEY, lane, 64 + rnd_below(192));
+    end
+    expect_invalid(1'b0, "key table reads of invalid entries");
+    set_row(22, rnd_below(256), rnd_range(1, 64), 1'b0);
+    write_mem(TGT_KEY, 1, 23, 16'hfffb);
+    write_mem(TGT_KEY, 0, KEY_INVALID_ROW, m_key[KEY_INVALID_ROW][15:0]);
+    expect_invalid(1'b0, "key table writes of invalid entries");
+    write_reg(REG_CONTROL, 16'h0002);
+    for (int round = 0; round < 16; round++) spike(round % 4 == 0 ? rnd_below(16) : invalid_pick());
+    write_reg(REG_CONTROL, 16'h0003);
+    expect_invalid(1'b0, "spikes on invalid keys with spike_en low");
+    set_row(24, rnd_below(88), rnd_range(4, 16));
+    spike(24);
+    set_row(24, 0, 0, 1'b0);
+    expect_invalid(1'b0, "spike on a valid entry written invalid right behind it");
+    tick_req = 1;
+    wait_quiet();
+
+    note("invalid_key: set in mid-traffic");
+    for (int round = 0; round < 12; round++) spike(rnd_below(16));
+    spike(KEY_INVALID_ROW);
+    for (int round = 0; round < 12; round++) spike(rnd_below(16));
+    tick_req = 1;
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    expect_invalid(1'b1, "invalid spike among valid rows");
+    for (int round = 0; round < 12; round++) spike(rnd_below(16));
+    clear_invalid("clear behind a key table read that follows the spikes");
+    spike(24);
+    set_row(24, rnd_below(88), rnd_range(4, 16));
+    spike(24);
+    expect_invalid(1'b1, "spike on an invalid entry written valid right behind it");
+    drain_all();
+
+    note("invalid_key: writes that leave it set");
+    write_reg(REG_STATUS, 16'h0000);
+    expect_invalid(1'b1, "write of 0");
+    write_reg(REG_STATUS, 16'h3000);
+    expect_invalid(1'b1, "write of 1 to bits 12 and 13");
+    write_reg(REG_STATUS, 16'hbfff);
+    expect_invalid(1'b1, "write of 1 to every bit but 14");
+    send({4'h9, 36'h0}, 1'b0, 0, 1'b1);
+    expect_sticky(3'b110, "undefined opcode with invalid_key set");
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    expect_sticky(3'b010, "clear of bit 14 alone");
+    write_reg(REG_STATUS, 16'h2000);
+    expect_sticky(3'b000, "clear of bit 13 alone");
+
+    note("invalid_key: a STATUS read on the first, second, third and fourth edge behind the spike");
+    for (offset = 1; offset <= 4; offset++) begin
+      spike_then(invalid_pick(), 1'b0, offset, status);
+      if (status[14] !== (offset >= 3))
+        fail($sformatf("invalid_key: STATUS read at a0+%0d reads bit 14 %0b, expected %0b", offset, status[14], offset >= 3));
+      clear_invalid($sformatf("clear after the read at a0+%0d", offset));
+    end
+    // A STATUS read held behind a synapse read samples late, but a spike behind it cannot reach it
+    note("invalid_key: STATUS reads held behind a synapse read");
+    wait_quiet(16);
+    accepts_start();
+    tags.delete();
+    read_mem(TGT_SYN0 + rnd_below(2), rnd_below(4), rnd_below(256));
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    spike(invalid_pick());
+    accepts_check("synapse read, STATUS read, spike", '{0, 1, 2});
+    wait_tag(tags[0]);
+    note($sformatf("invalid_key: STATUS read ahead of the spike accepted at a0-1, its response visible at a0+%0d",
+                   rsp_visible[tags[0] % 4096] - accept_edge_q[2]));
+    if (rsp_data[tags[0] % 4096][14] !== 1'b0)
+      fail($sformatf("invalid_key: STATUS read held behind a synapse read, ahead of the spike, reads %04h",
+                     rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b1, "spike behind a held STATUS read");
+    clear_invalid("clear after the spike behind a held read");
+
+    // Behind the spike, the held read may see the bit once the spike can have set it at a0+3
+    wait_quiet(16);
+    accepts_start();
+    tags.delete();
+    read_mem(TGT_SYN0 + rnd_below(2), rnd_below(4), rnd_below(256));
+    spike(invalid_pick());
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    accepts_check("synapse read, spike, STATUS read", '{0, 1, 2});
+    wait_tag(tags[0]);
+    response_edge = rsp_visible[tags[0] % 4096] - accept_edge_q[1];
+    note($sformatf("invalid_key: STATUS read at a0+1 behind a spike behind a synapse read, response visible at a0+%0d, reads %04h",
+                   response_edge, rsp_data[tags[0] % 4096]));
+    if (response_edge < SET_EDGES && rsp_data[tags[0] % 4096][14] !== 1'b0)
+      fail($sformatf("invalid_key: STATUS read at a0+1 with its response visible at a0+%0d reads %04h",
+                     response_edge, rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b1, "spike behind a synapse read");
+    clear_invalid("clear after the read behind a synapse read");
+
+    // A write accepted at a0+2 clears on edge a0+3, the edge on which the spike sets the bit
+    note("invalid_key: a clearing write on the edges around the set");
+    for (int trial = 0; trial < 6; trial++) begin
+      offset = trial / 2 == 0 ? 2 : (trial / 2 == 1 ? 1 : 3);
+      preset = trial % 2;
+      if (preset) begin
+        spike(invalid_pick());
+        expect_invalid(1'b1, "set ahead of the trial");
+      end
+      spike_then(invalid_pick(), 1'b1, offset, status);
+      expect_invalid(offset <= 2, $sformatf("clear at a0+%0d with the bit %0s before", offset, preset ? "set" : "clear"));
+      if (offset <= 2) clear_invalid("clear after the trial");
+    end
+    // Set, cleared at a0+2 by a write at a0+1, so a read at a0+2 sees 0 and a later one 1
+    spike(invalid_pick());
+    expect_invalid(1'b1, "set ahead of the read between clear and set");
+    wait_quiet(16);
+    accepts_start();
+    tags.delete();
+    tags.push_back(next_tag);
+    spike(invalid_pick());
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS), 1'b0, 2);
+    accepts_check("spike, clear at a0+1, reads at a0+2 and a0+5", '{0, 1, 2, 5});
+    wait_tag(tags[1]);
+    if (rsp_data[tags[0] % 4096][14] !== 1'b0 || rsp_data[tags[1] % 4096][14] !== 1'b1)
+      fail($sformatf("invalid_key: clear at a0+1, STATUS at a0+2 reads %04h and at a0+5 %04h, expected bit 14 0 then 1",
+                     rsp_data[tags[0] % 4096], rsp_data[tags[1] % 4096]));
+    clear_invalid("clear after the read between clear and set");
+
+    note("invalid_key: back-to-back invalid spikes");
+    wait_quiet(16);
+    accepts_start();
+    tags.delete();
+    for (int round = 0; round < 8; round++) spike(invalid_pick());
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    wait_tx();
+    record_accepts = 1'b0;
+    note($sformatf("invalid_key: eight invalid spikes and a read taken over %0d edges",
+                   accept_edge_q[accept_edge_q.size() - 1] - accept_edge_q[0] + 1));
+    wait_tag(tags[0]);
+    if (rsp_data[tags[0] % 4096][14] !== 1'b1)
+      fail($sformatf("invalid_key: read 8 edges after the first of eight invalid spikes reads %04h", rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b1, "eight invalid spikes");
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    for (int round = 0; round < 24; round++) begin
+      case (rnd_below(3))
+        0: spike(invalid_pick());
+        1: spike(KEY_EMPTY + rnd_below(2));
+        default: spike(rnd_below(16));
+      endcase
+    end
+    expect_invalid(1'b1, "invalid spikes among valid and empty rows");
+    clear_invalid("clear after the mixed burst");
+    drain_all();
+
+    // The long row starts expansion by aL+10, the bound of its first accumulator write, and the
+    // invalid entry behind it reaches the stage within an edge and is taken on the next
+    note("invalid_key: an invalid spike behind a 600-synapse row in expansion");
+    reads = '{2, ONE_ROW_LIMIT, 40, 100};
+    behind_rows(1, reads, offsets, values, visible, status);
+    foreach (reads[index]) begin
+      if (offsets[index] != reads[index])
+        fail($sformatf("invalid_key: the bench could not place a STATUS read at aL+%0d (taken at aL+%0d)",
+                       reads[index], offsets[index]));
+      if (values[index][14] !== (index > 0))
+        fail($sformatf("invalid_key: STATUS read at aL+%0d behind one row in expansion reads %04h, bit 14 expected %0b",
+                       offsets[index], values[index], index > 0));
+    end
+    if (status[14] !== 1'b1)
+      fail($sformatf("invalid_key: STATUS read after the key table read behind one long row reads %04h", status));
+
+    // Reads directly behind the spike at aL+2 and aL+3 leave the input register before it can set
+    // the bit. Later ones may see it, from aL+ONE_ROW_LIMIT they must.
+    first = 0;
+    for (int offset = 3; offset < ONE_ROW_LIMIT; offset++) begin
+      behind_rows(1, '{offset}, offsets, values, visible, status);
+      if (offsets[0] != offset)
+        fail($sformatf("invalid_key: the bench could not place a STATUS read at aL+%0d (taken at aL+%0d)", offset, offsets[0]));
+      if (offset == 3 && values[0][14] !== 1'b0)
+        fail($sformatf("invalid_key: STATUS read at aL+3, directly behind the spike behind a long row, reads %04h", values[0]));
+      if (values[0][14] === 1'b1 && first == 0) first = offset;
+      if (status[14] !== 1'b1)
+        fail($sformatf("invalid_key: STATUS read after the key table read behind one long row reads %04h", status));
+    end
+    if (first > 0) note($sformatf("invalid_key: behind one long row, the first STATUS read to see the bit was at aL+%0d", first));
+    else note($sformatf("invalid_key: behind one long row, no STATUS read before aL+%0d saw the bit", ONE_ROW_LIMIT));
+
+    // The long row leaves the stage at aL+3 at the earliest, and the waiting row starts once it has
+    // issued its 600 events at four a cycle at most, so the invalid entry behind them cannot be
+    // taken before edge aL + TWO_ROW_LIMIT + 1
+    note("invalid_key: an invalid spike behind a row in expansion and a row waiting in the key table stage");
+    behind_rows(2, '{3, 40, 90, 140}, offsets, values, visible, status);
+    placed = 0;
+    for (int index = 0; index < 4; index++) begin
+      if (visible[index] > TWO_ROW_LIMIT) continue;
+      placed++;
+      if (values[index][14] !== 1'b0)
+        fail($sformatf("invalid_key: STATUS read at aL+%0d, visible at aL+%0d, while a row waits in the stage, reads %04h",
+                       offsets[index], visible[index], values[index]));
+    end
+    note($sformatf("invalid_key: %0d reads while a row waits, taken at aL+%0d to aL+%0d, the last visible at aL+%0d",
+                   placed, offsets[0], offsets[3], visible[3]));
+    if (placed < 3) fail($sformatf("invalid_key: only %0d STATUS reads were seen before the waiting row can start", placed));
+    if (status[14] !== 1'b1)
+      fail($sformatf("invalid_key: STATUS read after the key table read behind two rows reads %04h", status));
+    tick_req = 1;
+    wait_quiet();
+    clear_invalid("clear after two rows");
+
+    note("invalid_key: reads at address 0x01 of the memories and of other registers with the bit set");
+    spike(invalid_pick());
+    write_mem(TGT_KEY, 0, 1, 16'(rnd()) & 16'hbfff);
+    write_mem(TGT_KEY, 1, 1, 16'(rnd()) & 16'hbffb | 16'h0004);
+    for (int lane = 0; lane < 4; lane++) begin
+      write_mem(TGT_SYN0, lane, 1, 16'(rnd()) & 16'hbfff);
+      write_mem(TGT_SYN1, lane, 1, 16'(rnd()) & 16'hbfff);
+    end
+    expect_invalid(1'b1, "set ahead of the reads at 0x01");
+    for (int lane = 0; lane < 4; lane++) begin
+      read_mem(TGT_KEY, lane, 1);
+      read_mem(TGT_SYN0, lane, 1);
+      read_mem(TGT_SYN1, lane, 1);
+    end
+    foreach (REGISTER_PROBES[index]) send(pkt_read(TGT_REG, rnd_below(4), REGISTER_PROBES[index]), 1'b0, 0, 1'b1);
+    wait_quiet();
+    expect_invalid(1'b1, "after the reads at 0x01");
+
+    note("invalid_key: STATUS responses held while rtout_ready is low");
+    clear_invalid("clear ahead of the held read");
+    wait_quiet(16);
+    rtout_stall_low = 1'b1;
+    accepts_start();
+    tags.delete();
+    spike(invalid_pick());
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    step(40);
+    accepts_check("held read at a0+1", '{0, 1}, 1'b0);
+    if (rtout_valid !== 1'b1) fail("invalid_key: no response waits while rtout_ready is low");
+    rtout_stall_low = 1'b0;
+    wait_tag(tags[0]);
+    if (rsp_data[tags[0] % 4096][14] !== 1'b0)
+      fail($sformatf("invalid_key: held STATUS read at a0+1 returns %04h after the bit was set", rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b1, "set while the read was held");
+    wait_quiet(16);
+    rtout_stall_low = 1'b1;
+    accepts_start();
+    tags.delete();
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    step(40);
+    accepts_check("held read and a clear behind it", '{0, 1}, 1'b0);
+    if (rtout_valid !== 1'b1) fail("invalid_key: no response waits while rtout_ready is low");
+    rtout_stall_low = 1'b0;
+    wait_tag(tags[0]);
+    if (rsp_data[tags[0] % 4096][14] !== 1'b1)
+      fail($sformatf("invalid_key: held STATUS read returns %04h after the bit was cleared", rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b0, "cleared while the read was held");
+
+    note("invalid_key: a BIST run with 17 ticks leaves it clear");
+    wait_quiet();
+    tick_throttle = 1'b0;
+    run_bist_and_poll(cycles, 17, 0);
+    tick_throttle = 1'b1;
+    wait_quiet();
+    expect_sticky(3'b001, "after BIST");
+    send({4'hc, 36'h0}, 1'b0, 0, 1'b1);
+    spike(rnd_below(256));
+    expect_sticky(3'b111, "first spike after BIST");
+    write_reg(REG_STATUS, CLEAR_INVALID);
+    expect_sticky(3'b011, "clear of bit 14 with bits 12 and 13 set");
+    spike(rnd_below(256));
+    write_reg(REG_STATUS, 16'h3000);
+    expect_sticky(3'b100, "clear of bits 12 and 13 with bit 14 set");
+
+    note("invalid_key: a BIST run keeps it set");
+    run_bist_and_poll(cycles, 0, 0);
+    wait_quiet();
+    expect_sticky(3'b100, "after BIST with the bit set");
+    clear_invalid("clear after BIST");
+
+    // Send the spike once the read's response has left, so that nothing waits ahead of it
+    note("invalid_key: reset clears it, then a STATUS read on the first ready edge and a spike");
+    set_row(5, 0, 8);
+    spike(5);
+    spike(invalid_pick());
+    expect_invalid(1'b1, "set ahead of the reset");
+    pulse_reset(1'b1);
+    accepts_start();
+    tags.delete();
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS));
+    send(pkt_spike(5), 1'b0, 3, 1'b1);
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS), 1'b0, 2);
+    wait_ready();
+    accepts_check("read and spike after reset", '{0, 4, 7});
+    if (accept_edge_q.size() > 0 && accept_edge_q[0] != ready_edge)
+      fail($sformatf("invalid_key: packet held before ready taken at edge %0d, ready at %0d", accept_edge_q[0], ready_edge));
+    wait_tag(tags[1]);
+    if (rsp_data[tags[0] % 4096][14:12] !== 3'b000)
+      fail($sformatf("invalid_key: STATUS reads %04h on the first ready edge after reset", rsp_data[tags[0] % 4096]));
+    if (rsp_data[tags[1] % 4096][14] !== 1'b1)
+      fail($sformatf("invalid_key: STATUS read at a0+3 behind a spike on a key that reset cleared reads %04h",
+                     rsp_data[tags[1] % 4096]));
+    expect_invalid(1'b1, "spike on a key that reset cleared");
+
+    note("invalid_key: a spike on the first ready edge after reset");
+    pulse_reset(1'b1);
+    accepts_start();
+    tags.delete();
+    spike(5);
+    tags.push_back(next_tag);
+    send(pkt_read(TGT_REG, rnd_below(4), REG_STATUS), 1'b0, 2);
+    wait_ready();
+    accepts_check("spike on the first ready edge", '{0, 3});
+    if (accept_edge_q.size() > 0 && accept_edge_q[0] != ready_edge)
+      fail($sformatf("invalid_key: spike held before ready taken at edge %0d, ready at %0d", accept_edge_q[0], ready_edge));
+    wait_tag(tags[0]);
+    if (rsp_data[tags[0] % 4096][14] !== 1'b1)
+      fail($sformatf("invalid_key: STATUS read at a0+3 behind the first spike after reset reads %04h", rsp_data[tags[0] % 4096]));
+    expect_invalid(1'b1, "first spike after reset");
+    drain_all();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
@@ -2848,6 +3500,7 @@ module acamar_dls_tb;
       "bist": test_bist();
       "bist_traffic": test_bist_traffic();
       "random": test_random();
+      "invalid_key": test_invalid_key();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
