--- a/model/stub_router_model.sv
+++ b/model/stub_router_model.sv
@@ -11,6 +11,7 @@
   localparam int START_CREDITS = 8;
   localparam int CAP_LIMIT = 240;
   localparam int CAP_FLOOR = 16;
+  localparam int LEVEL_STEP = 32;
   localparam int FRAME_LENGTH = 256;
   localparam int WINDOW_LAST = 63;
   localparam int SWITCH_POSITION = 80;
@@ -62,6 +63,7 @@
     logic [7:0] link_table [LINKS][16];
     logic [15:0] link_enable;
     logic [7:0] cap;
+    logic [2:0] threshold;
 
     // Reset pin history
     bit pin_previous;
@@ -173,11 +175,16 @@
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
 
     function bit core_in_reset();
@@ -605,6 +612,7 @@
       for (int s = 0; s < SECTORS; s++) begin
         bit closed [BANKS];
         bit full [BANKS];
+        bit restricted [BANKS];
         int returned [GROUPS];
         int grant;
         int fallback;
@@ -612,6 +620,7 @@
         for (int b = 0; b < BANKS; b++) begin
           closed[b] = cut[s][b] || written[s][b] >= int'(cap);
           full[b] = written[s][b] >= int'(cap);
+          restricted[b] = threshold != 3'd0 && written[s][b] >= LEVEL_STEP * int'(threshold) && !closed[b];
         end
         foreach (returned[g])
           returned[g] = 0;
@@ -643,13 +652,18 @@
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
@@ -771,7 +785,7 @@
       case (word_address)
         12'h000: return 32'h53520001;
         12'h004: return {16'h0000, link_enable};
-        12'h008: return {24'h000000, cap};
+        12'h008: return {21'h000000, threshold, cap};
         12'h00C: return {31'h00000000, core_in_reset()};
         12'h010: return frame_status;
         12'h014: return sync_errors;
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,7 +23,9 @@
 ``set_table(link, module_index, entry)``  Link table entry as the core sees it
 ``set_link_enable(value)``                LINK_ENABLE as the core sees it
 ``set_cap(value)``                        Cap field, stored as 240 above 240, 16 below 16
-``cfg_reset()``                           Configuration reset (tables invalid, links enabled, cap 240)
+``set_threshold(value)``                  Fill threshold field (0 to 7), as the core sees it
+``cfg_reset()``                           Configuration reset (tables invalid, links enabled, cap 240,
+                                          threshold 0)
 ``step(...)``                             One ``core_clk`` cycle, with the ports as arguments
 ``read_register(address)``                Value of a register or counter in the next cycle
 ``core_in_reset()``                       Core logic held in reset in the next cycle
@@ -39,6 +41,20 @@
 take up to four cycles, so you should keep traffic that depends on a change
 out of those cycles.
 
+The fill threshold is the exception. Its rule acts in the cycle in which the
+field changes, so the model must see it in that exact cycle. The design loads
+the field at the ``cfg_clk`` edge at which ``axi_bvalid`` rises, so call
+``set_threshold`` before the step of the cycle that begins at that edge. For
+the same reason, call ``cfg_reset`` before the step of the cycle that begins
+at the third ``cfg_clk`` rising edge after ``cfg_rst_n`` falls.
+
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
