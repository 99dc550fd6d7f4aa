--- a/model/README.rst
+++ b/model/README.rst
@@ -23,9 +23,12 @@
 ``set_table(link, module_index, entry)``   Link table entry as the core sees it
 ``set_link_enable(value)``                 LINK_ENABLE as the core sees it
 ``set_cap(value)``                         Cap field, stored as 240 above 240, 16 below 16
-``write_register(address, data, strobe)``  An accepted AXI write of LINK_ENABLE, SECTOR_CONTROL or a
-                                           link table entry, with its byte strobes, as the core sees it
-``cfg_reset()``                            Configuration reset (tables invalid, links enabled, cap 240)
+``set_threshold(value)``                   Fill threshold field (0 to 7), as the core sees it
+``write_register(address, data, strobe)``  An accepted AXI write of LINK_ENABLE, SECTOR_CONTROL (cap
+                                           and threshold) or a link table entry, with its byte
+                                           strobes, as the core sees it
+``cfg_reset()``                            Configuration reset (tables invalid, links enabled, cap 240,
+                                           threshold 0)
 ``copy()``                                 A new model with the same state
 ``same_state(other)``                      True when both models hold the same state
 ``step(...)``                              One ``core_clk`` cycle, with the ports as arguments
@@ -40,6 +43,13 @@
 only on earlier cycles, except that a low ``core_rst_n`` idles the ports in
 the same step.
 
+With a threshold v from 1 to 7, the model restricts bank b of a sector while
+written[b] is at least 32 v and the bank is not closed. A granted stub of
+layer 2 to 7 of a restricted bank leaves its queue and returns its credit,
+but written[b] and the written counter do not count it and the bank-full
+drop counter does. Its word is still stored at address written[b], as in the
+design.
+
 The model applies the reset timing of the specification (section Resets)
 itself. A step with ``core_rst_n`` low clears the datapath and idles the
 ports. The link words and ``frame_sync`` of the third step with
@@ -61,6 +71,13 @@
 one step after it changes, because closed[b] uses the cap of the cycle
 before.
 
+The fill threshold is read by the merge in the step in which it changes,
+because its rule acts in the cycle in which the field changes, one step
+before a cap written by the same access. ``write_register`` takes it from
+bits [10:8] when strobe bit 1 is set. For the same reason, call
+``cfg_reset`` before the step of the cycle that begins at the third
+``cfg_clk`` rising edge after ``cfg_rst_n`` falls.
+
 The design may take a write at any ``core_clk`` edge from the one that
 completes the AXI handshake to the fourth edge after ``axi_bvalid`` rises,
 and a word that meets the change in between may see the old or the new
--- a/model/stub_router_model.sv
+++ b/model/stub_router_model.sv
@@ -11,6 +11,7 @@
   localparam int START_CREDITS = 8;
   localparam int CAP_LIMIT = 240;
   localparam int CAP_FLOOR = 16;
+  localparam int LEVEL_STEP = 32;
   localparam int FRAME_LENGTH = 256;
   localparam int WINDOW_LAST = 63;
   localparam int EXTENSION_LAST = 143;
@@ -68,6 +69,7 @@
     logic [15:0] link_enable;
     logic [7:0] cap;
     logic [7:0] cap_before;
+    logic [2:0] threshold;
 
     // Reset pin history
     bit pin_previous;
@@ -171,7 +173,8 @@
     // Compare element by element, because a whole-array compare is unrolled
     // by the simulator's compiler
     function bit same_state(stub_router_model other);
-      if (link_enable != other.link_enable || cap != other.cap || cap_before != other.cap_before)
+      if (link_enable != other.link_enable || cap != other.cap || cap_before != other.cap_before ||
+          threshold != other.threshold)
         return 0;
       if (pin_previous != other.pin_previous || pin_before_previous != other.pin_before_previous ||
           cycle != other.cycle)
@@ -260,11 +263,16 @@
         cap = value;
     endfunction
 
+    function void set_threshold(logic [2:0] value);
+      threshold = value;
+    endfunction
+
     function void cfg_reset();
       foreach (link_table[link, module_index])
         link_table[link][module_index] = 8'h00;
       link_enable = 16'hFFFF;
       cap = 8'(CAP_LIMIT);
+      threshold = 3'd0;
     endfunction
 
     // Apply an accepted AXI write of a configuration register
@@ -280,6 +288,8 @@
       else if (word_address == 12'h008) begin
         if (strobe[0])
           set_cap(data[7:0]);
+        if (strobe[1])
+          threshold = data[10:8];
       end
       else if (word_address >= 12'h400 && word_address < 12'h800) begin
         if (strobe[0])
@@ -718,6 +728,7 @@
       for (int s = 0; s < SECTORS; s++) begin
         bit closed [BANKS];
         bit full [BANKS];
+        bit restricted [BANKS];
         int returned [GROUPS];
         int grant;
         int fallback;
@@ -725,6 +736,7 @@
         for (int b = 0; b < BANKS; b++) begin
           closed[b] = cut[s][b] || written[s][b] >= int'(cap_before);
           full[b] = written[s][b] >= int'(cap_before);
+          restricted[b] = threshold != 3'd0 && written[s][b] >= LEVEL_STEP * int'(threshold) && !closed[b];
         end
         foreach (returned[g])
           returned[g] = 0;
@@ -756,13 +768,18 @@
         if (grant < 0)
           grant = fallback;
 
-        // Write the granted stub to its bank
+        // Write the granted stub, or remove it from a restricted bank
         if (grant >= 0) begin
           stub_entry entry;
           entry = merge_pop(s, grant);
           bank_memory[s][entry.bank][written[s][entry.bank]] = {entry.link, entry.bits};
-          written[s][entry.bank]++;
-          sector_written[s]++;
+          if (restricted[entry.bank] && entry.layer > 3'd1) begin
+            sector_full_drops[s]++;
+          end
+          else begin
+            written[s][entry.bank]++;
+            sector_written[s]++;
+          end
           returned[grant]++;
           last_grant[s] = grant;
         end
@@ -884,7 +901,7 @@
       case (word_address)
         12'h000: return 32'h53520001;
         12'h004: return {16'h0000, link_enable};
-        12'h008: return {24'h000000, cap};
+        12'h008: return {21'h000000, threshold, cap};
         12'h00C: return {31'h00000000, core_in_reset()};
         12'h010: return frame_status;
         12'h014: return sync_errors;
