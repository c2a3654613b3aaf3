diff --git a/constraints/func.sdc b/constraints/func.sdc
index 37292bf..e3f6823 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -180,8 +180,9 @@ set_false_path -hold -from $core_to_ring_from -to $core_to_ring_to
 
 # Error events, clk_core and clk_ring
 # Each error event toggles a bit in clk_core that the ring side synchronizes,
-# and the ring side echoes it back through a second synchronizer. Both paths
-# are bounded to one clk_core period, with hold left to the synchronizers.
+# and the ring side echoes its record of the toggles back through a second
+# synchronizer. Both paths are bounded to one clk_core period, with hold left
+# to the synchronizers.
 set_max_delay 909 -ignore_clock_latency \
     -from [get_pins u_ring.event_toggle_q*/CLK] \
     -to [get_pins u_ring.u_event_sync.stage1_q*/D]
@@ -189,8 +190,18 @@ set_false_path -hold \
     -from [get_pins u_ring.event_toggle_q*/CLK] \
     -to [get_pins u_ring.u_event_sync.stage1_q*/D]
 set_max_delay 909 -ignore_clock_latency \
-    -from [get_pins u_ring.u_event_sync.stage2_q*/CLK] \
+    -from [get_pins u_ring.event_toggle_seen_q*/CLK] \
     -to [get_pins u_ring.u_event_echo_sync.stage1_q*/D]
 set_false_path -hold \
-    -from [get_pins u_ring.u_event_sync.stage2_q*/CLK] \
+    -from [get_pins u_ring.event_toggle_seen_q*/CLK] \
     -to [get_pins u_ring.u_event_echo_sync.stage1_q*/D]
+
+# The memory number and index of a design range error are held by the core
+# side from the toggle until the echo, and the ring side loads them on the
+# synchronized toggle. The path is bounded like the other held data.
+set_max_delay 909 -ignore_clock_latency \
+    -from [get_pins u_ring.range_access_q*/CLK] \
+    -to [get_pins u_ring.error_access_q*/D]
+set_false_path -hold \
+    -from [get_pins u_ring.range_access_q*/CLK] \
+    -to [get_pins u_ring.error_access_q*/D]
diff --git a/rtl/bae.sv b/rtl/bae.sv
index 97fabf6..3f3fa20 100644
--- a/rtl/bae.sv
+++ b/rtl/bae.sv
@@ -91,6 +91,8 @@ module bae #(
   logic           desc_req_done;
   logic [63:0]    desc_rsp_rdata;
   logic           error_design_range;
+  logic [7:0]     error_design_memory;
+  logic [22:0]    error_design_index;
   logic           error_backdoor_range;
   logic           error_backdoor_command;
 
@@ -302,6 +304,8 @@ module bae #(
     .desc_req_done          (desc_req_done),
     .desc_rsp_rdata         (desc_rsp_rdata),
     .error_design_range     (error_design_range),
+    .error_design_memory    (error_design_memory),
+    .error_design_index     (error_design_index),
     .error_backdoor_range   (error_backdoor_range),
     .error_backdoor_command (error_backdoor_command)
   );
@@ -333,6 +337,8 @@ module bae #(
     .desc_req_done               (desc_req_done),
     .desc_rsp_rdata              (desc_rsp_rdata),
     .error_design_range          (error_design_range),
+    .error_design_memory         (error_design_memory),
+    .error_design_index          (error_design_index),
     .error_backdoor_range        (error_backdoor_range),
     .design_s5_valid             (design_s5_valid),
     .design_s5_write_back        (design_s5_write_back),
diff --git a/rtl/bae_address_unit.sv b/rtl/bae_address_unit.sv
index 568f044..384eafa 100644
--- a/rtl/bae_address_unit.sv
+++ b/rtl/bae_address_unit.sv
@@ -38,6 +38,8 @@ module bae_address_unit #(
   output logic [63:0]           desc_rsp_rdata,
 
   output logic                  error_design_range,
+  output logic [7:0]            error_design_memory,
+  output logic [22:0]           error_design_index,
   output logic                  error_backdoor_range,
 
   // design stage 5, for the scheduler
@@ -121,10 +123,13 @@ module bae_address_unit #(
   logic         design_s3_valid_q;
   logic [39:0]  design_s3_descriptor_q;
   logic         design_s3_write_q;
+  logic [7:0]   design_s3_memory_q;
   logic [22:0]  design_s3_index_q;
   logic [127:0] design_s3_wdata_q;
   logic         design_s4_valid_q;
   logic         design_s4_write_q;
+  logic [7:0]   design_s4_memory_q;
+  logic [22:0]  design_s4_index_q;
   logic         design_s4_out_of_range_q;
   logic [27:0]  design_s4_position_q;
   logic [6:0]   design_s4_width_minus_one_q;
@@ -255,11 +260,12 @@ module bae_address_unit #(
   end
 
   // The ingress register holds its request until edge 3, so stage 3 takes
-  // the index and data straight from it.
+  // the memory number, index and data straight from it.
   always_ff @(posedge unit_clk) begin
     if (design_s2_valid_q) begin
       design_s3_descriptor_q <= descriptor_data[39:0];
       design_s3_write_q <= ingress_write;
+      design_s3_memory_q <= ingress_memory;
       design_s3_index_q <= ingress_index;
       design_s3_wdata_q <= ingress_wdata;
     end
@@ -269,6 +275,8 @@ module bae_address_unit #(
   always_ff @(posedge unit_clk) begin
     if (design_s3_valid_q) begin
       design_s4_write_q <= design_s3_write_q;
+      design_s4_memory_q <= design_s3_memory_q;
+      design_s4_index_q <= design_s3_index_q;
       design_s4_out_of_range_q <= design_s3_index_q >= 23'(design_s3_descriptor_q[26:7]);
       design_s4_position_q <= position_of(design_s3_index_q, design_s3_descriptor_q[6:0]);
       design_s4_width_minus_one_q <= design_s3_descriptor_q[6:0];
@@ -334,6 +342,11 @@ module bae_address_unit #(
   assign design_s6_word = design_s6_wdata_q;
   assign error_design_range = error_design_range_q;
 
+  // Design accesses come at most every second edge, so stage 4 still holds
+  // the access while its range pulse is high.
+  assign error_design_memory = design_s4_memory_q;
+  assign error_design_index = design_s4_index_q;
+
   // Backdoor requests are taken only before odd edges, and only when stage 2
   // is sure to be free one edge later, because the descriptor word is lost
   // if stage 2 cannot take it. No admission happens at an odd edge, so the
diff --git a/rtl/bae_ring_node.sv b/rtl/bae_ring_node.sv
index b68055b..85f0c02 100644
--- a/rtl/bae_ring_node.sv
+++ b/rtl/bae_ring_node.sv
@@ -5,7 +5,8 @@
 // packet, so a packet cut short by a reset on either side is dropped and the
 // framing recovers at the next header. Descriptor accesses cross into
 // clk_core by a four-phase request and acknowledge with the data held stable,
-// and error events come back from clk_core as toggles.
+// and error events come back from clk_core as toggles. A design range error
+// brings its memory number and index along, held until the toggle's echo.
 module bae_ring_node #(
   parameter int SLICES = 4
 ) (
@@ -32,6 +33,8 @@ module bae_ring_node #(
   input  logic [63:0] desc_rsp_rdata,
 
   input  logic        error_design_range,
+  input  logic [7:0]  error_design_memory,
+  input  logic [22:0] error_design_index,
   input  logic        error_backdoor_range,
   input  logic        error_backdoor_command
 );
@@ -46,6 +49,7 @@ module bae_ring_node #(
   localparam logic [15:0] ADDRESS_DESC_DATA_HIGH = 16'h000C;
   localparam logic [15:0] ADDRESS_DESC_COMMAND = 16'h0010;
   localparam logic [15:0] ADDRESS_ERROR = 16'h0014;
+  localparam logic [15:0] ADDRESS_ERROR_ACCESS = 16'h0018;
 
   localparam int ROW_BITS = 64 * SLICES;
 
@@ -215,6 +219,8 @@ module bae_ring_node #(
   logic [63:0] desc_data_q;
   logic        busy_q;
   logic [4:0]  error_q;
+  logic [30:0] error_access_q;
+  logic        error_access_load;
   logic        request_q;
   logic        request_write_q;
   logic        acknowledge_synced;
@@ -222,6 +228,7 @@ module bae_ring_node #(
   logic [2:0]  event_toggle_synced;
   logic [2:0]  event_toggle_seen_q;
   logic [2:0]  event_set;
+  logic [30:0] range_access_q;
   logic        refuse;
 
   logic        register_hit;
@@ -241,6 +248,7 @@ module bae_ring_node #(
       ADDRESS_DESC_DATA_HIGH: register_value = desc_data_q[63:32];
       ADDRESS_DESC_COMMAND:   register_value = {31'd0, busy_q};
       ADDRESS_ERROR:          register_value = {27'd0, error_q};
+      ADDRESS_ERROR_ACCESS:   register_value = {error_q[0], error_q[0] ? error_access_q : 31'd0};
       default: begin
         register_value = '0;
         register_hit = 1'b0;
@@ -348,9 +356,14 @@ module bae_ring_node #(
   // error bits
   assign event_set = (event_toggle_synced ^ event_toggle_seen_q) & {3{ring_abort_reset_n}};
 
+  // The record of the toggles is held at their reset value while the core is
+  // in reset. A toggle that the core makes after its own reset, before the
+  // mask lifts here, is then still seen as an event.
   always_ff @(posedge clk_ring) begin
     if (!ring_reset_n) begin
       event_toggle_seen_q <= '0;
+    end else if (!ring_abort_reset_n) begin
+      event_toggle_seen_q <= '0;
     end else begin
       event_toggle_seen_q <= event_toggle_synced;
     end
@@ -381,6 +394,18 @@ module bae_ring_node #(
     end
   end
 
+  // first design range error
+  assign error_access_load = event_set[0]
+                           & (~error_q[0] | (write_access & (local_address_q == ADDRESS_ERROR) & write_value[0]));
+
+  always_ff @(posedge clk_ring) begin
+    if (!ring_reset_n) begin
+      error_access_q <= '0;
+    end else if (error_access_load) begin
+      error_access_q <= range_access_q;
+    end
+  end
+
   // crossings
 
   logic       request_synced;
@@ -393,6 +418,7 @@ module bae_ring_node #(
   logic [2:0] event_toggle_q;
   logic [2:0] event_pending_q;
   logic [2:0] event_echo;
+  logic [30:0] range_pending_access_q;
 
   bae_sync u_request_sync (
     .clk     (clk_core),
@@ -415,10 +441,13 @@ module bae_ring_node #(
     .q       (event_toggle_synced)
   );
 
+  // The echo is taken from the ring side's record rather than from the
+  // synchronizer, so the held design range pair cannot change before
+  // error_access_q has taken it.
   bae_sync #(.WIDTH(3)) u_event_echo_sync (
     .clk     (clk_core),
     .reset_n (ring_core_reset_n),
-    .d       (event_toggle_synced),
+    .d       (event_toggle_seen_q),
     .q       (event_echo)
   );
 
@@ -486,4 +515,14 @@ module bae_ring_node #(
     end
   end
 
+  // The design range pair follows event bit 0 and has no reset, so a core
+  // reset in the middle of an event never hands a zeroed pair to the ring side.
+  always_ff @(posedge clk_core) begin
+    if ((event_pending_q[0] || event_pulse[0]) && event_toggle_q[0] == event_echo[0]) begin
+      range_access_q <= event_pending_q[0] ? range_pending_access_q : {error_design_memory, error_design_index};
+    end else if (event_pulse[0] && !event_pending_q[0]) begin
+      range_pending_access_q <= {error_design_memory, error_design_index};
+    end
+  end
+
 endmodule
diff --git a/tb/bae_emu_agent.sv b/tb/bae_emu_agent.sv
index 762124f..ae9e777 100644
--- a/tb/bae_emu_agent.sv
+++ b/tb/bae_emu_agent.sv
@@ -73,7 +73,9 @@ module bae_emu_agent (
   longint first_ready_cycle = 0;
   longint first_take_cycle = 0;
   bit first_take_open = 1'b0;
-  longint last_range_cycle = -100;
+  realtime last_range_at = 0;
+  realtime edge_at = 0;
+  realtime emu_period = 1.818ns;
   longint latency_takes [$];
 
   // Reset tracking
@@ -175,8 +177,8 @@ module bae_emu_agent (
       first_take_open = 1'b0;
     end
     if (!model.in_range(request.memory, request.index)) begin
-      model.set_error(ERROR_DESIGN_RANGE, reset_near());
-      last_range_cycle = cycle;
+      model.range_access(request.memory, request.index, edge_at, !reset_near());
+      last_range_at = edge_at;
     end
     if (trace)
       $display("%t trace design %s memory %0d index %0d data %h", $realtime, request.write ? "write" : "read",
@@ -228,7 +230,6 @@ module bae_emu_agent (
     end
     recent_writes.delete();
     latency_takes.delete();
-    if (cycle - last_range_cycle <= UNCERTAIN_CYCLES) model.set_error(ERROR_DESIGN_RANGE, 1'b1);
     foreach (outstanding[r])
       if (outstanding[r].taken + READ_LATENCY >= cycle) outstanding[r].maybe = 1'b1;
   endfunction
@@ -301,6 +302,10 @@ module bae_emu_agent (
     logic emu_low;
     logic ready_now;
     bit in_reset_window;
+    realtime now;
+    now = $realtime;
+    if (cycle > 0) emu_period = now - edge_at;
+    edge_at = now;
     cycle++;
     core_low = (rst_core_n !== 1'b1);
     emu_low = (rst_emu_n !== 1'b1);
@@ -360,6 +365,20 @@ module bae_emu_agent (
     drive(ready_now === 1'b1);
   end
 
+  // Error events of accesses taken shortly before a reset falls may be lost: 100 ns for a core reset and 16
+  // clk_emu cycles, with one more for the sampling, for an emulation reset
+  always @(negedge rst_core_n) begin
+    realtime now;
+    now = $realtime;
+    if (model != null) model.range_unsure_since(now - EVENT_BOUND);
+  end
+
+  always @(negedge rst_emu_n) begin
+    realtime now;
+    now = $realtime;
+    if (model != null) model.range_unsure_since(now - (UNCERTAIN_CYCLES + 1) * emu_period);
+  end
+
   // Drive after the edge
 
   task automatic drive(bit taken_or_free);
diff --git a/tb/bae_model.sv b/tb/bae_model.sv
index 541fb0a..f42730f 100644
--- a/tb/bae_model.sv
+++ b/tb/bae_model.sv
@@ -19,6 +19,10 @@ package bae_model_pkg;
   localparam logic [15:0] REG_DESC_DATA_HIGH = 16'h000C;
   localparam logic [15:0] REG_DESC_COMMAND = 16'h0010;
   localparam logic [15:0] REG_ERROR = 16'h0014;
+  localparam logic [15:0] REG_ERROR_ACCESS = 16'h0018;
+
+  // Latest arrival of a design error event at the ring registers, after the clk_emu edge that took the access
+  localparam realtime EVENT_BOUND = 100ns;
 
   localparam logic [1:0] KIND_READ = 2'd0;
   localparam logic [1:0] KIND_WRITE = 2'd1;
@@ -75,6 +79,17 @@ package bae_model_pkg;
     int ticket;
   } candidate_t;
 
+  typedef struct {
+    realtime taken;
+    int memory;
+    longint index;
+    bit sure;
+  } range_event_t;
+
+  function automatic logic [31:0] access_word(int memory, longint index);
+    return {1'b1, 8'(memory), 23'(index)};
+  endfunction
+
   // Who may touch a memory's words in random traffic
   typedef enum int {OWNER_DESIGN, OWNER_HOST, OWNER_SPLIT} owner_t;
 
@@ -492,9 +507,128 @@ package bae_model_pkg;
       error_maybe &= ~mask;
     endfunction
 
+    // Bit 0 is checked against the recorded access model below
     function bit errors_match(logic [31:0] value);
       if (value[31:5] !== '0) return 1'b0;
-      return ((value[4:0] ^ error_bits) & ~error_maybe) === '0;
+      return ((value[4:1] ^ error_bits[4:1]) & ~error_maybe[4:1]) === '0;
+    endfunction
+
+    // Recorded design access
+
+    // Out-of-range design accesses taken since the window start, oldest first. An access taken in
+    // [window_start, window_end] may or may not arrive after the last clear, and one taken later always does
+    // unless a reset made it unsure.
+    range_event_t range_events [$];
+    realtime window_start = 0;
+    realtime window_end = 0;
+
+    // What reads have shown since the window opened
+    bit range_seen = 1'b0;
+    bit access_seen = 1'b0;
+    logic [31:0] access_value = '0;
+    realtime access_seen_at = 0;
+
+    function void range_access(int memory, longint index, realtime taken, bit sure);
+      range_event_t entry;
+      entry.taken = taken;
+      entry.memory = memory;
+      entry.index = index;
+      entry.sure = sure;
+      range_events.push_back(entry);
+    endfunction
+
+    function void range_unsure_since(realtime since);
+      foreach (range_events[e]) if (range_events[e].taken >= since) range_events[e].sure = 1'b0;
+    endfunction
+
+    // A clear whose data flit was taken at cut and whose response header left at finish, or a ring reset
+    // between its pin edges
+    function void range_restart(realtime cut, realtime finish);
+      int drop;
+      drop = 0;
+      // A record read back before the cut had arrived, and so had every event ahead of it
+      if (access_seen && access_seen_at < cut)
+        foreach (range_events[e])
+          if (drop == 0 && access_word(range_events[e].memory, range_events[e].index) == access_value) drop = e + 1;
+      repeat (drop) void'(range_events.pop_front());
+      while (range_events.size() > 0 && range_events[0].taken < cut - EVENT_BOUND) void'(range_events.pop_front());
+      window_start = cut - EVENT_BOUND;
+      window_end = finish;
+      range_seen = 1'b0;
+      access_seen = 1'b0;
+      access_value = '0;
+    endfunction
+
+    // Bit 0 for a read sampled between first and last: 1 set, 0 clear, 2 either. No X here, because the bench
+    // is built with random X assignment.
+    function int range_bit(realtime first, realtime last);
+      bit possible;
+      if (range_seen) return 1;
+      possible = 1'b0;
+      foreach (range_events[e]) begin
+        if (range_events[e].taken >= last) break;
+        if (range_events[e].taken < window_start) continue;
+        possible = 1'b1;
+        if (range_events[e].sure && range_events[e].taken > window_end && range_events[e].taken + EVENT_BOUND < first)
+          return 1;
+      end
+      return possible ? 2 : 0;
+    endfunction
+
+    // Accesses that a read ending at last may find recorded; none is later than the first sure one after the window
+    function void range_allowed(realtime last, output logic [31:0] allowed [$]);
+      allowed.delete();
+      foreach (range_events[e]) begin
+        if (range_events[e].taken >= last) break;
+        if (range_events[e].taken < window_start) continue;
+        allowed.push_back(access_word(range_events[e].memory, range_events[e].index));
+        if (range_events[e].sure && range_events[e].taken > window_end) break;
+      end
+    endfunction
+
+    function string range_text(realtime first, realtime last);
+      logic [31:0] allowed [$];
+      string text;
+      range_allowed(last, allowed);
+      text = "";
+      foreach (allowed[a]) text = {text, $sformatf("%h ", allowed[a])};
+      if (range_bit(first, last) != 1) text = {text, "00000000 "};
+      return text;
+    endfunction
+
+    // Checks a read of ERROR or ERROR_ACCESS sampled between first and last; returns a complaint or ""
+    function string check_range_read(logic [15:0] address, logic [31:0] value, realtime first, realtime last);
+      int expected;
+      logic set;
+      logic [31:0] allowed [$];
+      string name;
+      name = (address == REG_ERROR) ? "ERROR" : "ERROR_ACCESS";
+      set = (address == REG_ERROR) ? value[0] : value[31];
+      if (set !== 1'b0 && set !== 1'b1) return $sformatf("%s reads %h", name, value);
+      if (address == REG_ERROR_ACCESS && !set && value !== '0)
+        return $sformatf("ERROR_ACCESS reads %h with bit 31 low", value);
+      expected = range_bit(first, last);
+      if (expected != 2 && set != expected[0])
+        return $sformatf("%s reads %h, bit 0 of ERROR should be %0d (read %.1f ns to %.1f ns, allowed %s)", name,
+                         value, expected, first / 1ns, last / 1ns, range_text(first, last));
+      if (address == REG_ERROR_ACCESS && set) begin
+        if (access_seen && value !== access_value)
+          return $sformatf("ERROR_ACCESS reads %h, it read %h before with bit 0 held", value, access_value);
+        if (!access_seen) begin
+          bit found;
+          range_allowed(last, allowed);
+          found = 1'b0;
+          foreach (allowed[a]) if (allowed[a] == value) found = 1'b1;
+          if (!found)
+            return $sformatf("ERROR_ACCESS reads %h (read %.1f ns to %.1f ns), allowed %s", value, first / 1ns,
+                             last / 1ns, range_text(first, last));
+        end
+        access_seen = 1'b1;
+        access_value = value;
+        access_seen_at = last;
+      end
+      if (set) range_seen = 1'b1;
+      return "";
     endfunction
 
     // Storage plan
diff --git a/tb/bae_ring_agent.sv b/tb/bae_ring_agent.sv
index ff83bef..2da3041 100644
--- a/tb/bae_ring_agent.sv
+++ b/tb/bae_ring_agent.sv
@@ -33,6 +33,8 @@ module bae_ring_agent (
     bit lost;
     logic [31:0] response_data;
     bit response_error;
+    realtime data_in_at;
+    realtime header_out_at;
   } packet_t;
 
   typedef struct {
@@ -75,6 +77,8 @@ module bae_ring_agent (
   bit header_cut = 1'b0;
   logic [31:0] header_received = '0;
   bit mid_packet = 1'b0;
+  realtime header_out_at = 0;
+  realtime ring_fell_at = 0;
 
   initial begin
     if (!$value$plusargs("reset_effect_edge=%d", effect_edge)) effect_edge = 4;
@@ -92,7 +96,7 @@ module bae_ring_agent (
 
   function automatic bit register_address(logic [15:0] address);
     return address inside {REG_CONFIG, REG_DESC_INDEX, REG_DESC_DATA_LOW, REG_DESC_DATA_HIGH, REG_DESC_COMMAND,
-                           REG_ERROR};
+                           REG_ERROR, REG_ERROR_ACCESS};
   endfunction
 
   function automatic bit idle();
@@ -115,6 +119,8 @@ module bae_ring_agent (
     packet.lost = 1'b0;
     packet.response_data = '0;
     packet.response_error = 1'b0;
+    packet.data_in_at = 0;
+    packet.header_out_at = 0;
     return packet;
   endfunction
 
@@ -196,9 +202,25 @@ module bae_ring_agent (
   endfunction
 
   function automatic void complete(int id, logic [31:0] header, logic [31:0] data);
+    realtime now;
+    logic [15:0] address;
+    now = $realtime;
+    address = packets[id].header[15:0];
     packets[id].done = 1'b1;
     packets[id].response_data = data;
     packets[id].response_error = header[16];
+    packets[id].header_out_at = header_out_at;
+
+    // Every read of ERROR and ERROR_ACCESS, and every clear of bit 0
+    if (packets[id].own && packets[id].header[31:30] == KIND_READ && address inside {REG_ERROR, REG_ERROR_ACCESS})
+    begin
+      string complaint;
+      complaint = model.check_range_read(address, data, packets[id].data_in_at, now);
+      if (complaint != "") fail(complaint);
+    end
+    if (packets[id].own && packets[id].header[31:30] == KIND_WRITE && address == REG_ERROR && packets[id].data[0])
+      model.range_restart(packets[id].data_in_at, header_out_at);
+
     if (packets[id].own && header[16] !== packets[id].expect_error)
       fail($sformatf("response to register %h has error bit %b", packets[id].header[15:0], header[16]));
     if (packets[id].own && packets[id].header[31:30] == KIND_WRITE && data !== '0)
@@ -285,6 +307,8 @@ module bae_ring_agent (
 
   // Flits taken from ring_out, checked as the next node would frame them
   function automatic void flit_out(logic flag, logic [31:0] data);
+    realtime now;
+    now = $realtime;
     if (flag !== 1'b0 && flag !== 1'b1) begin
       fail("ring_out_header is unknown");
     end else if (flag) begin
@@ -295,6 +319,7 @@ module bae_ring_agent (
         packet_out(header_received, '0, 1'b1);
       end
       header_received = data;
+      header_out_at = now;
       header_held = 1'b1;
       header_cut = 1'b0;
     end else if (!header_held) begin
@@ -320,6 +345,8 @@ module bae_ring_agent (
     logic out_flag;
     logic [31:0] out_data;
     bit in_reset_window;
+    realtime now;
+    now = $realtime;
     cycle++;
     ring_low = (rst_ring_n !== 1'b1);
     core_low = (rst_core_n !== 1'b1);
@@ -359,6 +386,7 @@ module bae_ring_agent (
       flit = flits.pop_front();
       if (trace) $display("%t trace ring in %s %h", $realtime, flit.header ? "header" : "data", flit.data);
       mid_packet = flit.header;
+      if (!flit.header) packets[flit.id].data_in_at = now;
       if (!flit.header || packets[flit.id].header_only) begin
         packets[flit.id].sent = 1'b1;
         if (ring_low) packets[flit.id].maybe_lost = 1'b1;
@@ -376,6 +404,21 @@ module bae_ring_agent (
     drive(in_ready === 1'b1);
   end
 
+  // A ring reset clears ERROR_ACCESS. Accesses taken from 100 ns before the fall until the rise may or may
+  // not be recorded after it.
+  always @(negedge rst_ring_n) begin
+    realtime now;
+    now = $realtime;
+    ring_fell_at = now;
+    if (model != null) model.range_unsure_since(now - EVENT_BOUND);
+  end
+
+  always @(posedge rst_ring_n) begin
+    realtime now;
+    now = $realtime;
+    if (model != null && ring_fell_at > 0) model.range_restart(ring_fell_at, now);
+  end
+
   // Drive after the edge
 
   // The node before the tile is not reset with it, so a flit on offer stays on offer through the tile's reset
@@ -503,10 +546,14 @@ module bae_ring_agent (
         CALL_READ_DESCRIPTOR: run_read_descriptor(call.memory, call.descriptor);
         CALL_WAIT_NOT_BUSY: run_wait_not_busy(call.timed_out);
         default: begin
+          logic [31:0] access_value;
+          bit access_error;
+          bit access_lost;
           run_access(KIND_READ, REG_ERROR, '0, call.value, call.error, call.lost);
           if (!model.errors_match(call.value))
             fail($sformatf("%s: ERROR reads %h, expected %h (may be set %h)", call.where, call.value, model.error_bits,
                            model.error_maybe));
+          run_access(KIND_READ, REG_ERROR_ACCESS, '0, access_value, access_error, access_lost);
         end
       endcase
       results[call.id] = call;
diff --git a/tb/bae_tb.sv b/tb/bae_tb.sv
index 0483b24..fc35634 100644
--- a/tb/bae_tb.sv
+++ b/tb/bae_tb.sv
@@ -528,6 +528,8 @@ module bae_tb;
     if (value !== '0) fail($sformatf("DESC_COMMAND resets to %h", value));
     u_ring.read_register(REG_ERROR, value);
     if (value !== '0) fail($sformatf("ERROR resets to %h", value));
+    u_ring.read_register(REG_ERROR_ACCESS, value);
+    if (value !== '0) fail($sformatf("ERROR_ACCESS resets to %h", value));
   endtask
 
   task automatic run_for(realtime length);
@@ -1111,6 +1113,250 @@ module bae_tb;
     end
   endtask
 
+  // Recorded design access
+
+  // Out-of-range design reads of memory 1 use indices from here, each case its own, to tell them apart
+  localparam longint RANGE_BASE = 23'h100000;
+  longint range_next = RANGE_BASE;
+
+  function automatic longint range_index();
+    return range_next++;
+  endfunction
+
+  // A quiet port, then bit 0 cleared with nothing in flight, so the next access is recorded exactly
+  task automatic range_quiet_clear(string where);
+    logic [31:0] value;
+    design_idle();
+    run_for(EVENT_BOUND + 20ns);
+    u_ring.clear_errors(5'b00001);
+    u_ring.read_register(REG_ERROR_ACCESS, value);
+    if (value !== '0) fail($sformatf("%s: ERROR_ACCESS reads %h after the clear", where, value));
+  endtask
+
+  task automatic range_read(longint index, output realtime taken);
+    longint target;
+    target = u_emu.accepted + 1;
+    u_emu.push(1'b0, 1, index);
+    wait_design_taken(target);
+    taken = u_emu.last_range_at;
+  endtask
+
+  task automatic expect_access(string where, logic [31:0] expected, output logic [31:0] value);
+    u_ring.read_register(REG_ERROR_ACCESS, value);
+    if (value !== expected) fail($sformatf("%s: ERROR_ACCESS reads %h, expected %h", where, value, expected));
+  endtask
+
+  // Posts a clear of bit 0 so that its data flit is taken 30 ns to 40 ns after the ring edge at or after target
+  // minus 30 ns. The ring input must be idle, so that nothing queues ahead of the flits.
+  task automatic post_clear_near(realtime target, output int id);
+    realtime now;
+    do begin
+      @(posedge clk_ring);
+      now = $realtime;
+    end while (now + 30ns < target);
+    #1;
+    id = u_ring.post_write(REG_ERROR, 32'h1);
+  endtask
+
+  // Two and three accesses closer together than the event round trip
+  task automatic range_close_accesses();
+    logic [31:0] value;
+    logic [31:0] words [3];
+    longint indices [3];
+    int recorded_second;
+
+    range_quiet_clear("before two close accesses");
+    for (int k = 0; k < 2; k++) indices[k] = range_index();
+    u_emu.push(1'b0, 1, indices[0]);
+    u_emu.push_idle(4);
+    u_emu.push(1'b0, 1, indices[1]);
+    design_idle();
+    run_for(EVENT_BOUND);
+    expect_access("two close accesses", access_word(1, indices[0]), value);
+    check_errors("after two close accesses");
+
+    range_quiet_clear("before three close accesses");
+    for (int k = 0; k < 3; k++) indices[k] = range_index();
+    u_emu.push(1'b0, 1, indices[0]);
+    u_emu.push_idle(5);
+    u_emu.push(1'b0, 1, indices[1]);
+    u_emu.push_idle(5);
+    u_emu.push(1'b0, 1, indices[2]);
+    design_idle();
+    run_for(EVENT_BOUND);
+    expect_access("three close accesses", access_word(1, indices[0]), value);
+
+    // Clear swept across the arrivals of the first two events. The third is merged into the second every time.
+    recorded_second = 0;
+    for (int offset = 30; offset <= 110; offset += 10) begin
+      realtime taken;
+      int id;
+      range_quiet_clear("before the clear sweep");
+      for (int k = 0; k < 3; k++) begin
+        indices[k] = range_index();
+        words[k] = access_word(1, indices[k]);
+      end
+      u_emu.push(1'b0, 1, indices[0]);
+      u_emu.push_idle(5);
+      u_emu.push(1'b0, 1, indices[1]);
+      u_emu.push_idle(5);
+      u_emu.push(1'b0, 1, indices[2]);
+      wait_design_taken(u_emu.accepted + 1);
+      taken = u_emu.last_range_at;
+      post_clear_near(taken + offset * 1ns, id);
+      u_ring.wait_packet(id);
+      design_idle();
+      run_for(EVENT_BOUND);
+      u_ring.read_register(REG_ERROR_ACCESS, value);
+      if (value === words[2])
+        fail($sformatf("clear %.1f ns after the first access: the merged third access %h was recorded",
+                       (u_ring.packets[id].data_in_at - taken) / 1ns, value));
+      if (value === words[1]) recorded_second++;
+      if (trace)
+        $display("%t trace clear data flit %.1f ns after the first of three accesses, ERROR_ACCESS %h", $realtime,
+                 (u_ring.packets[id].data_in_at - taken) / 1ns, value);
+    end
+    if (recorded_second == 0) fail("no clear between the first two arrivals let the second access be recorded");
+    check_errors("after three close accesses");
+  endtask
+
+  // A clear racing one new event, the access swept from well before the clear's data flit to after its response
+  task automatic range_clear_race();
+    int early;
+    int racing;
+    int late;
+    early = 0;
+    racing = 0;
+    late = 0;
+    for (int distance = -140; distance <= 50; distance += 10) begin
+      logic [31:0] value;
+      logic [31:0] word;
+      realtime taken;
+      realtime cut;
+      realtime finish;
+      int id;
+      longint index;
+      range_quiet_clear("before the clear race");
+      index = range_index();
+      word = access_word(1, index);
+      if (distance <= -40) begin
+        range_read(index, taken);
+        post_clear_near(taken - distance * 1ns, id);
+      end else begin
+        realtime now;
+        realtime expected_cut;
+        now = $realtime;
+        post_clear_near(now + 30ns, id);
+        now = $realtime;
+        expected_cut = now - 1ns + 30ns;
+        // A push is taken two clk_emu edges later
+        while (now < expected_cut + distance * 1ns - 2.7ns) begin
+          @(posedge clk_emu);
+          now = $realtime;
+        end
+        range_read(index, taken);
+      end
+      u_ring.wait_packet(id);
+      design_idle();
+      run_for(EVENT_BOUND);
+      u_ring.read_register(REG_ERROR_ACCESS, value);
+      cut = u_ring.packets[id].data_in_at;
+      finish = u_ring.packets[id].header_out_at;
+      if (taken < cut - EVENT_BOUND) begin
+        early++;
+        if (value !== '0) fail($sformatf("access %.1f ns before the clear's data flit is recorded as %h",
+                                         (cut - taken) / 1ns, value));
+      end else if (taken > finish) begin
+        late++;
+        if (value !== word)
+          fail($sformatf("access %.1f ns after the clear's response header reads back as %h, expected %h",
+                         (taken - finish) / 1ns, value, word));
+      end else begin
+        racing++;
+        if (value !== word && value !== '0)
+          fail($sformatf("access racing the clear reads back as %h, expected %h or zero", value, word));
+      end
+      if (trace)
+        $display("%t trace access %.1f ns from the clear's data flit, window %.1f ns, ERROR_ACCESS %h", $realtime,
+                 (taken - cut) / 1ns, (finish - cut) / 1ns, value);
+    end
+    if (early == 0 || racing == 0 || late == 0)
+      fail($sformatf("clear race placed %0d accesses before, %0d within and %0d after the window", early, racing,
+                     late));
+    check_errors("after the clear race");
+  endtask
+
+  // An access in flight when a reset falls, and one taken in the first cycle after it. The first three rounds
+  // put the fall 2 ns, 10 ns and 20 ns after the first access, and either access may be recorded (exactly the
+  // first for a host reset). The last round has nothing in flight and must record the second.
+  task automatic range_across_reset(logic [3:0] which);
+    realtime length;
+    realtime delays [3] = '{2ns, 10ns, 20ns};
+    length = which[0] ? core_minimum : which[3] ? ring_minimum : which[1] ? emu_minimum : host_minimum;
+    for (int round = 0; round < 4; round++) begin
+      logic [31:0] value;
+      logic [31:0] first_word;
+      logic [31:0] second_word;
+      longint first_index;
+      longint second_index;
+      realtime taken;
+      realtime released;
+      string where;
+      where = $sformatf("reset %b round %0d", which, round);
+      range_quiet_clear(where);
+      first_index = range_index();
+      second_index = range_index();
+      first_word = access_word(1, first_index);
+      second_word = access_word(1, second_index);
+      if (round < 3) begin
+        realtime now;
+        range_read(first_index, taken);
+        now = $realtime;
+        run_for(delays[round] - (now - taken));
+      end
+      if (which[0] || which[1]) begin
+        int ticket;
+        post_step(ticket, STEP_RESETS, which);
+        repeat (4) @(posedge clk_emu);
+        u_emu.push(1'b0, 1, second_index);
+        wait_step(ticket);
+        recover(which);
+        design_idle();
+        if (u_emu.first_take_cycle != u_emu.first_ready_cycle)
+          fail($sformatf("%s: access after the reset taken at cycle %0d, ready rose at cycle %0d", where,
+                         u_emu.first_take_cycle, u_emu.first_ready_cycle));
+      end else begin
+        longint target;
+        assert_resets(which);
+        #(length);
+        // Released just ahead of the agent's drive, so the access is taken at the first clk_emu edge after the rise
+        @(posedge clk_emu);
+        #0.02;
+        target = u_emu.accepted + 1;
+        u_emu.push(1'b0, 1, second_index);
+        release_resets(which);
+        released = $realtime;
+        wait_design_taken(target);
+        if (u_emu.last_range_at - released > u_emu.emu_period)
+          fail($sformatf("%s: access taken %.3f ns after the release", where, (u_emu.last_range_at - released) / 1ns));
+        recover(which);
+      end
+      design_idle();
+      run_for(EVENT_BOUND);
+      u_ring.read_register(REG_ERROR_ACCESS, value);
+      if (trace) $display("%t trace %s: ERROR_ACCESS %h, in flight %h, after %h", $realtime, where, value, first_word,
+                          second_word);
+      if (round == 3 || which == RESET_HOST) begin
+        logic [31:0] expected;
+        expected = (round == 3) ? second_word : first_word;
+        if (value !== expected) fail($sformatf("%s: ERROR_ACCESS reads %h, expected %h", where, value, expected));
+      end else if (value !== first_word && value !== second_word) begin
+        fail($sformatf("%s: ERROR_ACCESS reads %h, expected %h or %h", where, value, first_word, second_word));
+      end
+      check_errors(where);
+    end
+  endtask
+
   task automatic test_workload();
     int widths [3] = '{8, 32, 128};
     int counts [3];
@@ -1328,6 +1574,9 @@ module bae_tb;
         int p;
         u_ring.read_register(REG_CONFIG, value);
         if (value !== {16'd0, 8'd8, 8'(model.slices)}) fail($sformatf("CONFIG reads %h", value));
+        u_ring.read_register(REG_ERROR_ACCESS, value);
+        u_ring.read_register(REG_ERROR, value);
+        if ($urandom_range(1)) u_ring.write_register(REG_ERROR, 32'h1);
         p = $urandom_range(model.plan.size() - 1);
         u_ring.read_descriptor(model.plan[p].memory, descriptor);
         if (descriptor !== model.descriptors[model.plan[p].memory])
@@ -1641,7 +1890,7 @@ module bae_tb;
     u_ring.write_register(REG_DESC_DATA_LOW, 32'h1234_5678);
     u_ring.write_register(REG_DESC_DATA_HIGH, 32'h9ABC_DEF0);
     for (int k = 0; k < 7; k++) begin
-      logic [15:0] addresses [7] = '{16'h0002, 16'h0018, 16'h0104, 16'h0108, 16'h0114, 16'hFFFC, 16'h0015};
+      logic [15:0] addresses [7] = '{16'h0002, 16'h001C, 16'h0104, 16'h0118, 16'h0114, 16'hFFFC, 16'h0015};
       u_ring.read_register(addresses[k], value);
       u_ring.write_register(addresses[k], 32'hFFFF_FFFF);
     end
@@ -1656,6 +1905,26 @@ module bae_tb;
     if (value !== 32'h9ABC_DEF0) fail($sformatf("DESC_DATA_HIGH reads %h", value));
     check_errors("after unmapped addresses");
 
+    // Writes to ERROR_ACCESS are ignored, with bit 0 clear and with it set
+    u_ring.write_register(REG_ERROR_ACCESS, 32'hFFFF_FFFF);
+    u_ring.read_register(REG_ERROR_ACCESS, value);
+    if (value !== '0) fail($sformatf("ERROR_ACCESS reads %h after a write with bit 0 clear", value));
+    begin
+      longint index;
+      index = range_index();
+      u_emu.push(1'b1, 3, index, random_word());
+      design_idle();
+      run_for(EVENT_BOUND);
+      expect_access("after a write access out of range", access_word(3, index), value);
+      u_ring.write_register(REG_ERROR_ACCESS, 32'h0);
+      u_ring.write_register(REG_ERROR_ACCESS, 32'h7FFF_FFFF);
+      expect_access("after writes to ERROR_ACCESS", access_word(3, index), value);
+      u_ring.write_register(REG_ERROR, 32'h1E);
+      expect_access("after clearing bits 1 to 4", access_word(3, index), value);
+    end
+    range_close_accesses();
+    range_clear_race();
+
     // Sticky bits clear only where a one is written
     u_emu.push(1'b0, 1, 64);
     void'(u_host.read_burst(2, 8, 1));
@@ -1787,6 +2056,7 @@ module bae_tb;
 
     // Reset start swept over the core cycles of a design access
     design_sweep(RESET_EMU, 1, 120);
+    range_across_reset(RESET_EMU);
     check_storage("after emulation resets");
     check_errors("after emulation resets");
   endtask
@@ -1811,6 +2081,7 @@ module bae_tb;
     run_for(200ns);
     quiesce();
     resync();
+    range_across_reset(RESET_CORE);
     check_storage("after a core reset in design writes");
 
     // A core reset in a host write burst whose data beats look like commands; the held beat must be discarded
@@ -1948,6 +2219,7 @@ module bae_tb;
 
     // Reset start swept over the host cycles of a data beat
     backdoor_sweep(RESET_HOST, 7, 16, 2.5);
+    range_across_reset(RESET_HOST);
     check_storage("after host resets");
     check_errors("after host resets");
   endtask
@@ -2061,6 +2333,7 @@ module bae_tb;
     if (u_ring.own_answered != answered_before + 1)
       fail($sformatf("%0d responses to a cut request and a whole one", u_ring.own_answered - answered_before));
 
+    range_across_reset(RESET_RING);
     check_storage("after ring resets");
     check_errors("after ring resets");
   endtask
