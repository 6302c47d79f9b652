--- a/tb/roa_model.sv
+++ b/tb/roa_model.sv
@@ -541,6 +541,12 @@
       end
     endfunction
 
+    // A pending event that is known not to have happened
+    function void drop_pending(logic [31:0] bits, int unsigned amount);
+      pending_extra -= amount;
+      foreach (pending_bit_count[k]) if (bits[k]) pending_bit_count[k]--;
+    endfunction
+
     function string describe();
       string text;
       text = $sformatf("0x%08h", value);
@@ -560,6 +566,13 @@
     bit sure;
   endclass
 
+  // Lock fall of one link, decided once no enable write can still meet it
+  class lock_fall;
+    int link;
+    real time_ns;
+    bit enabled;
+  endclass
+
   // Write of the bench to an enable or offset register, while in flight
   class register_write;
     int address;
@@ -587,6 +600,10 @@
     bit active[LINKS];
     real active_change[LINKS];
     bit lock_seen[LINKS];
+    real lock_fall_time[LINKS];
+    lock_fall falls[$];
+    int meeting_link;
+    int meeting_order;
 
     real link_hold_until;
     bit link_in_reset;
@@ -660,7 +677,10 @@
         active[i] = 0;
         active_change[i] = -1.0e9;
         lock_seen[i] = 0;
+        lock_fall_time[i] = -1.0e9;
       end
+      meeting_link = -1;
+      meeting_order = 0;
     endfunction
 
     // Reports
@@ -698,6 +718,8 @@
       sending = null;
       beat = 0;
       tag_events.delete();
+      falls.delete();
+      meeting_link = -1;
       written_enable = 32'h0000FFFF;
       foreach (written_offset[i]) written_offset[i] = '0;
       foreach (registers[address]) begin
@@ -738,6 +760,7 @@
       now = t;
       prune_writes(t);
       settle_tags(t);
+      settle_falls(t);
       decide_lines(t);
 
       for (int i = 0; i < LINKS; i++) begin
@@ -773,11 +796,70 @@
 
     function void lock_change(int i, real t, bit locked);
       logic [31:0] lock_bits;
+      lock_fall fall;
       lock_seen[i] = locked;
       lock_bits = '0;
       foreach (lock_seen[k]) lock_bits[k] = lock_seen[k];
       registers[REG_LINK_LOCK].hardware_replace(t, lock_bits);
-      if (!locked && !core_in_reset) registers[REG_LOCK_LOST].hardware_set(t, 32'h1 << i);
+      if (locked || core_in_reset) return;
+      lock_fall_time[i] = t;
+
+      // hold the LOCK_LOST bit open until no enable write can meet the fall
+      fall = new();
+      fall.link = i;
+      fall.time_ns = t;
+      fall.enabled = written_enable[i];
+      registers[REG_LOCK_LOST].add_pending(32'h1 << i, 0);
+      falls.push_back(fall);
+    endfunction
+
+    // The bench has placed the next LINK_ENABLE write against the next lock
+    // fall of a link: -1 lands in an earlier core cycle, 0 in the same one and
+    // 1 in a later one.
+    function void place_enable_write(int i, int order);
+      meeting_link = i;
+      meeting_order = order;
+    endfunction
+
+    // LINK_ENABLE bit as the core domain holds it before the edge that sees the fall
+    function bit fall_enable(lock_fall fall);
+      bit enabled;
+      int i;
+      i = fall.link;
+      enabled = fall.enabled;
+      foreach (writes[k]) begin
+        if (writes[k].address != REG_LINK_ENABLE) continue;
+        if (writes[k].data[i] == writes[k].previous[i]) continue;
+        if (writes[k].done && writes[k].done_time < fall.time_ns) continue;
+        if (writes[k].request_time > fall.time_ns + cycles(MARGIN_CYCLES)) continue;
+        if (meeting_link == i) begin
+          enabled = meeting_order < 0 ? writes[k].data[i] : writes[k].previous[i];
+          meeting_link = -1;
+        end else begin
+          ambiguous($sformatf("LINK_ENABLE bit %0d written while link %0d loses lock", i, i));
+        end
+      end
+      if (meeting_link == i) begin
+        fail($sformatf("no LINK_ENABLE write met the lock fall of link %0d", i));
+        meeting_link = -1;
+      end
+      return enabled;
+    endfunction
+
+    // Lock falls set LOCK_LOST only for links enabled at the fall
+    function void settle_falls(real t);
+      while (falls.size() > 0 && t >= falls[0].time_ns + cycles(MARGIN_CYCLES)) begin
+        lock_fall fall;
+        logic [31:0] bits;
+        fall = falls.pop_front();
+        bits = 32'h1 << fall.link;
+        if (fall_enable(fall)) begin
+          registers[REG_LOCK_LOST].settle_pending(fall.time_ns, bits, 0, 1);
+        end else begin
+          registers[REG_LOCK_LOST].drop_pending(bits, 0);
+          if (verbose) $display("%s: link %0d loses lock while disabled at %0.1f ns", name, fall.link, fall.time_ns);
+        end
+      end
     endfunction
 
     function void start_record(int i, real t, bit sof);
--- a/tb/roa_tb.sv
+++ b/tb/roa_tb.sv
@@ -9,6 +9,10 @@
   localparam int TREADY_HIGH = 0;
   localparam int TREADY_LOW = 1;
   localparam int TREADY_GAPS = 2;
+  localparam int PROBE_READ = 0;
+  localparam int PROBE_CLEAR = 1;
+  localparam int PROBE_DISABLE = 2;
+  localparam int PROBE_ENABLE = 3;
 
   // Ports
   logic core_clk;
@@ -1554,6 +1558,407 @@
     check_all_registers();
   endtask
 
+  // Move a link's bit offset from the given cycle on
+  function automatic void slip_link(int link, int cycle);
+    slip_at[link] = cycle;
+    slip_to[link] = (link_slip[link] + random_range(1, 15)) % 16;
+  endfunction
+
+  // A masked link loses and regains lock several times beside an enabled one
+  task automatic run_mask_lock();
+    int lines[$];
+    int masked;
+    int neighbor;
+    logic [31:0] mask;
+    tready_mode = TREADY_HIGH;
+    for (int i = 0; i < LINKS; i++) link_slip[i] = random_below(16);
+    power_up();
+    write_random_offsets(1000);
+    masked = random_below(LINKS);
+    neighbor = (masked + 1) % LINKS;
+    mask = 32'h1 << masked;
+    begin_traffic(link_cycle + 60);
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 40));
+    lines.push_back(plan_aligned(0, 40));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    commit_packets();
+
+    // mask the link in line 1, so that it leaves at line 2
+    wait_cycle(payload_cycle(lines[1], 0, 500));
+    note($sformatf("LINK_ENABLE bit %0d cleared in line %0d", masked, lines[1]));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF & ~mask);
+
+    // lose lock in line 2 and relock in the gap after it
+    slip_link(masked, payload_cycle(lines[2], masked, 400));
+    wait_cycle(payload_cycle(lines[2], 0, 700));
+    note($sformatf("masked link %0d lost lock in line %0d", masked, lines[2]));
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF & ~mask);
+    reg_expect(REG_LOCK_LOST, 0);
+    wait_cycle(payload_cycle(lines[3], 0, 300));
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF);
+
+    // lose lock again in the gap before line 4, beside the enabled neighbor
+    slip_link(masked, line_start[lines[4]][masked] - 34);
+    slip_link(neighbor, line_start[lines[4]][neighbor] - 34);
+    wait_cycle(line_start[lines[4]][0] + 10);
+    note($sformatf("links %0d (masked) and %0d (enabled) lost lock in the gap before line %0d", masked,
+                   neighbor, lines[4]));
+    reg_expect(REG_LOCK_LOST, 32'h1 << neighbor);
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF);
+
+    // a third fall in line 4, then unmask while the link is unlocked
+    slip_link(masked, payload_cycle(lines[4], masked, 300));
+    wait_cycle(payload_cycle(lines[4], 0, 500));
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF & ~mask);
+    reg_expect(REG_LOCK_LOST, 32'h1 << neighbor);
+    note($sformatf("LINK_ENABLE bit %0d set again in line %0d", masked, lines[4]));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF);
+    finish_traffic();
+    reg_expect(REG_LOCK_LOST, 32'h1 << neighbor);
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF);
+    reg_expect(REG_ABANDON_COUNT, 0);
+    reg_expect(REG_LINE_COUNT, lines.size());
+    check_w1c(REG_LOCK_LOST);
+    check_all_registers();
+  endtask
+
+  // A link masked while in the line in progress loses lock in that line
+  task automatic run_mask_mid_line();
+    int lines[$];
+    int masked;
+    logic [31:0] mask;
+    tready_mode = TREADY_HIGH;
+    for (int i = 0; i < LINKS; i++) link_slip[i] = random_below(16);
+    power_up();
+    write_random_offsets(1000);
+    masked = random_below(LINKS);
+    mask = 32'h1 << masked;
+    begin_traffic(link_cycle + 60);
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+
+    // wrong channel number in the reset tag of channel 110, after the mask and before the slip
+    flip_bit(lines[1], masked, 4 * 110, 0);
+    commit_packets();
+    reg_expect(REG_ABANDON_COUNT, 0);
+
+    // mask at position 300 and lose lock at position 600 of line 1
+    wait_cycle(payload_cycle(lines[1], masked, 300));
+    note($sformatf("LINK_ENABLE bit %0d cleared at position 300 of line %0d", masked, lines[1]));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF & ~mask);
+    slip_link(masked, payload_cycle(lines[1], masked, 600));
+    wait_cycle(payload_cycle(lines[1], 0, 800));
+    note($sformatf("masked link %0d lost lock at position 600 of line %0d", masked, lines[1]));
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF & ~mask);
+    reg_expect(REG_ABANDON_COUNT, 1);
+    reg_expect(REG_LOCK_LOST, 0);
+    reg_expect(REG_TAG_ERROR, mask);
+    reg_check(REG_TAG_ERROR_COUNT);
+
+    // unmask in the next frame; the link joins at line 4
+    wait_cycle(payload_cycle(lines[3], 0, 500));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF);
+    finish_traffic();
+    reg_expect(REG_LOCK_LOST, 0);
+    reg_expect(REG_ABANDON_COUNT, 1);
+    reg_expect(REG_LINE_COUNT, 5);
+    check_all_registers();
+  endtask
+
+  // Link resets with one link masked, then with every link enabled
+  task automatic run_mask_link_reset();
+    int lines[$];
+    int masked;
+    logic [31:0] mask;
+    tready_mode = TREADY_HIGH;
+    for (int i = 0; i < LINKS; i++) link_slip[i] = random_below(16);
+    power_up();
+    write_random_offsets(1000);
+    masked = random_below(LINKS);
+    mask = 32'h1 << masked;
+    begin_traffic(link_cycle + 60);
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 60));
+    lines.push_back(plan_aligned(0, 12));
+    commit_packets();
+
+    // mask in line 0, so that the link leaves at line 1
+    wait_cycle(payload_cycle(lines[0], 0, 500));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF & ~mask);
+
+    // link reset in line 2
+    wait_cycle(payload_cycle(lines[2], 0, 500));
+    note($sformatf("link reset in line %0d with link %0d masked", lines[2], masked));
+    pulse_resets(0, 1, 0, 200.0);
+    reg_expect(REG_LINK_LOCK, 0);
+    wait_cycle(payload_cycle(lines[3], 0, 100));
+    reg_expect(REG_LOCK_LOST, 32'h0000FFFF & ~mask);
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF);
+    reg_expect(REG_ABANDON_COUNT, 1);
+    check_w1c(REG_LOCK_LOST);
+
+    // unmask in line 3, then a link reset between lines 4 and 5
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF);
+    wait_cycle(line_start[lines[5]][0] - 45);
+    note($sformatf("link reset before line %0d with every link enabled", lines[5]));
+    pulse_resets(0, 1, 0, 200.0);
+    wait_cycle(payload_cycle(lines[5], 0, 100));
+    reg_expect(REG_LOCK_LOST, 32'h0000FFFF);
+    finish_traffic();
+    reg_expect(REG_ABANDON_COUNT, 1);
+    reg_expect(REG_LINE_COUNT, 6);
+    check_all_registers();
+  endtask
+
+  // A core reset unmasks a link, whose next lock fall sets its bit again
+  task automatic run_mask_core_reset();
+    int lines[$];
+    int masked;
+    logic [31:0] mask;
+    tready_mode = TREADY_HIGH;
+    for (int i = 0; i < LINKS; i++) link_slip[i] = random_below(16);
+    power_up();
+    write_random_offsets(1000);
+    masked = random_below(LINKS);
+    mask = 32'h1 << masked;
+    begin_traffic(link_cycle + 60);
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(0, 12));
+    lines.push_back(plan_aligned(1, 12));
+    lines.push_back(plan_aligned(0, 40));
+    lines.push_back(plan_aligned(0, 12));
+    commit_packets();
+
+    // mask in line 0 and lose lock in line 1
+    wait_cycle(payload_cycle(lines[0], 0, 500));
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF & ~mask);
+    slip_link(masked, payload_cycle(lines[1], masked, 400));
+    wait_cycle(payload_cycle(lines[1], 0, 700));
+    note($sformatf("masked link %0d lost lock in line %0d", masked, lines[1]));
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF & ~mask);
+    reg_expect(REG_LOCK_LOST, 0);
+
+    // core reset in line 2, after line 1 has left
+    wait_cycle(payload_cycle(lines[2], 0, 600));
+    note($sformatf("core reset in line %0d", lines[2]));
+    pulse_resets(1, 0, 0, 200.0);
+    reg_expect(REG_LINK_ENABLE, 32'h0000FFFF);
+    reg_expect(REG_LOCK_LOST, 0);
+
+    // the next fall of the same link, in the gap before line 4
+    slip_link(masked, line_start[lines[4]][masked] - 34);
+    wait_cycle(line_start[lines[4]][0] + 10);
+    note($sformatf("link %0d lost lock after the core reset", masked));
+    reg_expect(REG_LOCK_LOST, mask);
+    finish_traffic();
+    reg_expect(REG_LOCK_LOST, mask);
+    reg_expect(REG_LINE_COUNT, 3);
+    check_all_registers();
+  endtask
+
+  // LINK_ENABLE writes that meet a lock fall in one core cycle
+
+  // Rising edge of core_clk that first follows t, counted from time zero
+  function automatic longint core_edge_after(real t);
+    return longint'($floor((t - core_origin - core_period / 2.0) / core_period)) + 1;
+  endfunction
+
+  function automatic logic [15:0] rotate_left(logic [15:0] word, int count);
+    logic [31:0] pair;
+    pair = {word, word} << count;
+    return pair[31:16];
+  endfunction
+
+  // New bit offset of a link that sends framing words. The word that carries
+  // the change must already fail the aligner's check, or the fall comes one
+  // word later than planned.
+  function automatic int clean_slip(int link);
+    int first;
+    first = random_range(0, 14);
+    for (int k = 0; k < 15; k++) begin
+      int next;
+      logic [31:0] window;
+      next = (link_slip[link] + 1 + (first + k) % 15) % 16;
+      window = {rotate_left(FRAMING_WORD, link_slip[link]), rotate_left(FRAMING_WORD, next)};
+      if (window[model.aligner[link].offset+:16] != FRAMING_WORD) return next;
+    end
+    fail($sformatf("link %0d has no bit offset that breaks lock at once", link));
+    return link_slip[link];
+  endfunction
+
+  real probe_phase;
+
+  // Slip cycle and register edge for an access whose request reaches the
+  // core domain target core edges after the lock fall does. The fall is taken
+  // on the fourth shifted word, at one phase of the link clock to the core
+  // clock throughout, so that equal offsets land on equal edges.
+  task automatic plan_probe(int target, output int slip_cycle, output real request_edge, output real fall);
+    for (int cycle = link_cycle + 12; cycle < link_cycle + 60; cycle++) begin
+      real phase;
+      longint fall_edge;
+      longint first;
+      fall = link_rise_time + (cycle + 4 - link_cycle) * link_period;
+      phase = (fall - core_origin) / core_period;
+      phase = phase - $floor(phase);
+      if (probe_phase < 0.0) probe_phase = phase;
+      if (phase - probe_phase > 0.01 || probe_phase - phase > 0.01) continue;
+      fall_edge = core_edge_after(fall);
+      first = longint'($floor((fall + target * core_period - reg_origin - reg_period / 2.0) / reg_period)) - 1;
+      for (longint k = first; k <= first + 3; k++) begin
+        request_edge = reg_origin + reg_period / 2.0 + k * reg_period;
+        if (core_edge_after(request_edge) - fall_edge != target) continue;
+        if (request_edge - 0.75 * reg_period < $realtime + 1.0) continue;
+        slip_cycle = cycle;
+        return;
+      end
+    end
+    fail($sformatf("no slip cycle gives offset %0d", target));
+    slip_cycle = link_cycle + 12;
+    request_edge = $realtime + reg_period;
+  endtask
+
+  // One lock fall of a link on framing words, met by one access target core
+  // edges after it. The outcome is the link's LOCK_LOST bit seen by a read in
+  // the access (PROBE_READ) or after the fall.
+  task automatic enable_probe(input int link, input int kind, input int target, input int order,
+                              output bit outcome);
+    logic [31:0] data;
+    logic [31:0] mask;
+    bit completed;
+    int slip_cycle;
+    real request_edge;
+    real fall;
+    mask = 32'h1 << link;
+
+    // the link's enable as the probe needs it, LOCK_LOST clear, lock held
+    reg_write(REG_LINK_ENABLE, kind == PROBE_ENABLE ? 32'h0000FFFF & ~mask : 32'h0000FFFF);
+    reg_write(REG_LOCK_LOST, 32'hFFFF);
+    reg_expect(REG_LOCK_LOST, 0);
+    if (!model.aligner[link].locked) fail($sformatf("link %0d is not locked before the probe", link));
+
+    // slip the link and place the access
+    plan_probe(target, slip_cycle, request_edge, fall);
+    slip_at[link] = slip_cycle;
+    slip_to[link] = clean_slip(link);
+    if (kind == PROBE_DISABLE || kind == PROBE_ENABLE) model.place_enable_write(link, order);
+    #(request_edge - 0.75 * reg_period - $realtime);
+    reg_access(kind != PROBE_READ, kind <= PROBE_CLEAR ? REG_LOCK_LOST : REG_LINK_ENABLE,
+               kind == PROBE_CLEAR ? mask : (kind == PROBE_DISABLE ? 32'h0000FFFF & ~mask : 32'h0000FFFF), data,
+               completed, kind != PROBE_CLEAR);
+    outcome = data[link];
+
+    // outcome once the link has relocked
+    wait_cycle(slip_cycle + 30);
+    if (model.lock_fall_time[link] < fall - 0.01 || model.lock_fall_time[link] > fall + 0.01)
+      fail($sformatf("link %0d lost lock at %0.3f ns, planned at %0.3f ns", link, model.lock_fall_time[link],
+                     fall));
+    if (kind != PROBE_READ) begin
+      reg_access(0, REG_LOCK_LOST, 32'h0, data, completed, kind != PROBE_CLEAR);
+      if (kind == PROBE_CLEAR) model.adopt(REG_LOCK_LOST, data);
+      outcome = data[link];
+    end
+  endtask
+
+  // LINK_ENABLE written at offsets around the edge on which a lock fall sets
+  // LOCK_LOST. Reads find that edge, and W1C writes of the set bit show that
+  // a write lands on the same edge as a read (the set wins).
+  task automatic run_enable_meeting();
+    int link;
+    int low;
+    int high;
+    int found;
+    int target;
+    bit outcome;
+    int kinds[$];
+    int offsets[$];
+    bit wanted[$];
+    tready_mode = TREADY_HIGH;
+    for (int i = 0; i < LINKS; i++) link_slip[i] = random_below(16);
+    power_up();
+    probe_phase = -1.0;
+    link = random_below(LINKS);
+    wait_cycle(link_cycle + 20);
+    reg_expect(REG_LINK_LOCK, 32'h0000FFFF);
+    note($sformatf("link %0d loses lock on framing words once per probe", link));
+
+    // first offset at which a read sees the bit, after both ends of the range
+    low = -24;
+    high = 24;
+    for (int step = 0; step < 2 || high - low > 1; step++) begin
+      target = step == 0 ? low : (step == 1 ? high : (low + high) / 2);
+      enable_probe(link, PROBE_READ, target, 0, outcome);
+      note($sformatf("a read at offset %0d %s LOCK_LOST", target, pick(outcome, "sees", "misses")));
+      if (step == 0 && outcome) fail($sformatf("a read at offset %0d sees LOCK_LOST", low));
+      if (step == 1 && !outcome) fail($sformatf("a read at offset %0d misses LOCK_LOST", high));
+      if (step >= 2) begin
+        if (outcome) high = target;
+        else low = target;
+      end
+    end
+    found = high;
+
+    // Reads on both sides of the edge again, then clears of the bit: one in
+    // the cycle of the set keeps it, one a cycle later removes it. Then
+    // LINK_ENABLE cleared and set one cycle before, in and one cycle after
+    // the cycle of the fall.
+    kinds = '{PROBE_READ, PROBE_READ, PROBE_CLEAR, PROBE_CLEAR};
+    offsets = '{0, 1, 0, 1};
+    wanted = '{0, 1, 1, 0};
+    for (int order = -1; order <= 1; order++) begin
+      kinds.push_back(PROBE_DISABLE);
+      offsets.push_back(order);
+      wanted.push_back(order >= 0);
+      kinds.push_back(PROBE_ENABLE);
+      offsets.push_back(order);
+      wanted.push_back(order < 0);
+    end
+    foreach (kinds[k]) begin
+      string action;
+      string place;
+      enable_probe(link, kinds[k], found - 1 + offsets[k], offsets[k], outcome);
+      case (kinds[k])
+        PROBE_READ: action = "read of LOCK_LOST";
+        PROBE_CLEAR: action = "clear of LOCK_LOST";
+        PROBE_DISABLE: action = $sformatf("LINK_ENABLE bit %0d cleared", link);
+        default: action = $sformatf("LINK_ENABLE bit %0d set", link);
+      endcase
+      place = offsets[k] < 0 ? "one core cycle before" : (offsets[k] == 0 ? "in the core cycle of" :
+                                                           "one core cycle after");
+      note($sformatf("%s %s the fall (offset %0d): LOCK_LOST bit %0b", action, place, found - 1 + offsets[k],
+                     outcome));
+      if (outcome != wanted[k])
+        fail($sformatf("%s %s the fall: LOCK_LOST bit %0d is %0b", action, place, link, outcome));
+      if (k == 3) note($sformatf("an access at offset %0d lands on the edge on which the fall sets LOCK_LOST",
+                                 found - 1));
+    end
+
+    // lines on every link afterwards
+    reg_write(REG_LINK_ENABLE, 32'h0000FFFF);
+    reg_write(REG_LOCK_LOST, 32'hFFFF);
+    write_random_offsets(1000);
+    begin_traffic(link_cycle + 60);
+    void'(plan_aligned(1, 12));
+    void'(plan_aligned(0, 12));
+    commit_packets();
+    finish_traffic();
+    reg_expect(REG_LINE_COUNT, 2);
+    check_all_registers();
+  endtask
+
   // A run that hangs fails
   task automatic watchdog();
     #(watchdog_ns);
@@ -1565,6 +1970,7 @@
   // Main
   initial begin
     real period;
+    string steps[$];
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
@@ -1627,30 +2033,43 @@
       watchdog();
     join_none
 
+    // Runs that join cases list them in order
     case (test_name)
-      "workload": run_workload();
-      "gaps": run_gaps();
-      "skew": run_skew();
-      "lockloss": run_lock_loss();
-      "packet": run_packet();
-      "tags": run_tags();
-      "overrun": run_overrun();
-      "enable": run_enable();
-      "linkreset": run_link_reset();
-      "resets": run_resets();
-      "resetsweep": run_reset_sweep();
-      "registers": run_registers();
-      "lockloss_pauses": begin
-        run_lock_loss();
-        run_link_pauses();
-      end
-      "overrun_stall": begin
-        run_overrun();
-        run_credit_stall();
-      end
-      default: fail($sformatf("unknown test %s", test_name));
+      "lockloss_pauses": steps = '{"lockloss", "pauses"};
+      "overrun_stall": steps = '{"overrun", "stall"};
+      "enable_masked": steps = '{"enable", "masklock", "maskmidline"};
+      "linkreset_masked": steps = '{"linkreset", "masklinkreset"};
+      "resets_masked": steps = '{"resets", "maskcorereset"};
+      "registers_meeting": steps = '{"registers", "enablemeet"};
+      default: steps = '{test_name};
     endcase
 
+    // Call each case from one place, since the simulator inlines a task at every call
+    foreach (steps[k]) begin
+      case (steps[k])
+        "workload": run_workload();
+        "gaps": run_gaps();
+        "skew": run_skew();
+        "lockloss": run_lock_loss();
+        "pauses": run_link_pauses();
+        "packet": run_packet();
+        "tags": run_tags();
+        "overrun": run_overrun();
+        "stall": run_credit_stall();
+        "enable": run_enable();
+        "masklock": run_mask_lock();
+        "maskmidline": run_mask_mid_line();
+        "linkreset": run_link_reset();
+        "masklinkreset": run_mask_link_reset();
+        "resets": run_resets();
+        "maskcorereset": run_mask_core_reset();
+        "resetsweep": run_reset_sweep();
+        "registers": run_registers();
+        "enablemeet": run_enable_meeting();
+        default: fail($sformatf("unknown test %s", steps[k]));
+      endcase
+    end
+
     note($sformatf("%0d lines sent, %0d dropped, %0d abandoned, %0d overruns", model.lines_sent,
                    model.lines_dropped, model.lines_abandoned, model.lines_overrun));
     if (bench_errors + model.errors == 0) begin
