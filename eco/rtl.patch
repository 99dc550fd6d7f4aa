--- a/rtl/link_input.sv
+++ b/rtl/link_input.sv
@@ -92,10 +92,13 @@
     end
   end
 
+  // Carry the outer-layer flag in layer bit 0
+  // The merge's fill rule asks only whether a stub is of an outer layer, and
+  // nothing else reads the layer, so bit 0 holds that flag from here on.
   always_ff @(posedge core_clk) begin
     route_mapped <= entry.valid;
     route_tag <= input_word[31:28];
-    route_layer <= entry.layer;
+    route_layer <= {entry.layer[2:1], entry.layer[2] || entry.layer[1]};
     route_stub <= input_word[27:0];
   end
 
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,6 +30,7 @@
   // Configuration read by the core
   output logic [LINKS-1:0] link_enable,
   output logic [7:0] cap,
+  output logic [2:0] threshold,
 
   // Link table writes and entries
   output logic [LINKS-1:0] table_write_enable,
@@ -104,6 +105,7 @@
   // writes at a clock edge.
   logic [1:0] enable_byte_write;
   logic cap_write;
+  logic threshold_write;
   logic [15:0] write_value;
 
   always_ff @(posedge cfg_clk) begin
@@ -111,6 +113,7 @@
       table_write_enable <= '0;
       enable_byte_write <= '0;
       cap_write <= 1'b0;
+      threshold_write <= 1'b0;
       write_done <= 1'b0;
       write_error <= 1'b0;
     end else begin
@@ -118,6 +121,7 @@
         table_write_enable[link] <= write_request && write_table && write_strobe[0] && (write_address[9:6] == 4'(link));
       enable_byte_write <= {2{write_request && write_enable_register}} & write_strobe;
       cap_write <= write_request && write_control_register && write_strobe[0];
+      threshold_write <= write_request && write_control_register && write_strobe[1];
       write_done <= write_request;
       write_error <= write_request && !write_table && !write_enable_register && !write_control_register;
     end
@@ -171,6 +175,16 @@
       cap <= write_value[7:0];
   end
 
+  // Fill threshold
+  // It is loaded through a data enable on cfg_clk, because a new clock gate
+  // would add a level to the frozen clock tree.
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_clear)
+      threshold <= '0;
+    else if (threshold_write)
+      threshold <= write_value[10:8];
+  end
+
   // Read decode
   logic read_control;
   logic read_table;
@@ -213,7 +227,7 @@
         ENABLE_WORD:
           next_local_data = {16'b0, link_enable};
         CONTROL_WORD:
-          next_local_data = {24'b0, cap};
+          next_local_data = {21'b0, threshold, cap};
         default:
           next_local_data = '0;
       endcase
--- a/rtl/sector_merge.sv
+++ b/rtl/sector_merge.sv
@@ -17,6 +17,9 @@
   // Stubs kept per frame, cfg_clk domain, at most 240
   input  logic [7:0] cap,
 
+  // Fill threshold, cfg_clk domain: 0 is off, else 32 times the value
+  input  logic [2:0] threshold,
+
   // Bank write in the grant cycle
   output logic write_valid,
   output logic write_bank,
@@ -94,6 +97,8 @@
   logic [1:0][ACCEPTED_WIDTH-1:0] accepted;
   logic [1:0] dropped;
 
+  logic [1:0] count_to_bank;
+  logic write_kept;
   logic [1:0] cutoff_now;
   logic [1:0] reopen_now;
   logic [1:0] grant_to_bank;
@@ -109,6 +114,7 @@
       cutoff_now[b] = frame_event.cutoff && (frame_event.bank == 1'(b));
       reopen_now[b] = frame_event.reopen && (frame_event.bank == 1'(b));
       grant_to_bank[b] = write_valid && (write_bank == 1'(b));
+      count_to_bank[b] = write_kept && (write_bank == 1'(b));
     end
   end
 
@@ -118,7 +124,7 @@
   logic [GROUPS-1:0] head_valid;
   logic [GROUPS-1:0] head_bank;
   entry_t [GROUPS-1:0] head_entry;
-  logic [GROUPS-1:0] grant;
+  (* keep *) logic [GROUPS-1:0] grant;
   // Per queue, for the occupancy and the drop counters
   logic [GROUPS-1:0] queue_write_accept;
   logic [GROUPS-1:0] queue_write_discard;
@@ -257,6 +263,11 @@
   logic [GROUPS-1:0] older_candidate;
   logic [GROUPS-1:0] round_robin_start;
   logic any_older;
+  // Keep the grant and the rule's terms as nets, so that the change can be
+  // made on the routed netlist by reconnecting them
+  (* keep *) logic [1:0] restricted;
+  (* keep *) logic [GROUPS-1:0] outer_head;
+  (* keep *) logic grant_removed;
 
   always_comb begin
     for (int g = 0; g < GROUPS; g++) begin
@@ -272,6 +283,20 @@
   // A candidate that is not of the older bank is of the newest bank
   assign write_valid = |candidate;
   assign write_bank = frame_event.newest_bank ^ any_older;
+
+  // Banks filled to the threshold count inner-layer stubs only
+  // A granted outer-layer stub of such a bank leaves its queue uncounted.
+  // Its bank word is still written, at the address that the bank's next
+  // stub overwrites, so the bank's write port keeps its base timing.
+  always_comb begin
+    for (int b = 0; b < 2; b++)
+      restricted[b] = (threshold != 3'd0) && (written[b][7:5] >= threshold);
+    for (int g = 0; g < GROUPS; g++)
+      outer_head[g] = restricted[head_bank[g]] && head_entry[g].layer[0];
+  end
+
+  assign grant_removed = |(grant & outer_head);
+  assign write_kept = write_valid && !grant_removed;
   assign write_address = written[write_bank];
 
   always_comb begin
@@ -306,7 +331,7 @@
           full[b] <= (cap == '0);
           cut[b] <= 1'b0;
         end else begin
-          if (grant_to_bank[b]) begin
+          if (count_to_bank[b]) begin
             written[b] <= written[b] + 8'd1;
             full[b] <= ({1'b0, written[b]} + 9'd1) >= {1'b0, cap};
           end else begin
@@ -426,6 +451,7 @@
   // groups' discard counts of the cycle.
 
   logic [DROP_STEP_WIDTH-1:0] full_drop_sum;
+  (* keep *) logic [DROP_STEP_WIDTH-1:0] full_drop_base;
   logic [DROP_STEP_WIDTH-1:0] cutoff_drop_sum;
 
   always_comb begin
@@ -449,6 +475,9 @@
     end
   end
 
+  // Count the rule's removals as bank-full drops
+  assign full_drop_base = full_drop_sum;
+
   logic written_step;
   logic truncated_step;
   logic [DROP_STEP_WIDTH-1:0] full_drop_step;
@@ -463,9 +492,9 @@
       full_drop_step <= '0;
       cutoff_drop_step <= '0;
     end else begin
-      written_step <= write_valid;
+      written_step <= write_kept;
       truncated_step <= frame_event.header && header_truncated;
-      full_drop_step <= full_drop_sum;
+      full_drop_step <= full_drop_base + DROP_STEP_WIDTH'(grant_removed);
       cutoff_drop_step <= cutoff_drop_sum;
     end
   end
--- a/rtl/stub_router.sv
+++ b/rtl/stub_router.sv
@@ -93,6 +93,7 @@
   // Configuration and counter reads
   logic [LINKS-1:0] link_enable;
   logic [7:0] cap;
+  logic [2:0] threshold;
   logic [LINKS-1:0] table_write_enable;
   logic [3:0] table_write_module;
   logic [7:0] table_write_data;
@@ -208,6 +209,7 @@
       .backward        (merge_backward[s]),
       .frame_event     (frame_event),
       .cap             (cap),
+      .threshold       (threshold),
       .write_valid     (bank_write_valid),
       .write_bank      (bank_write_bank),
       .write_address   (bank_write_address),
@@ -330,6 +332,7 @@
     .read_data          (read_data),
     .link_enable        (link_enable),
     .cap                (cap),
+    .threshold          (threshold),
     .table_write_enable (table_write_enable),
     .table_write_module (table_write_module),
     .table_write_data   (table_write_data),
