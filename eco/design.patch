--- a/design.json
+++ b/design.json
@@ -58,16 +58,16 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=overlap",
+      "+test=threshold_workload",
+      "+test=threshold_levels",
+      "+test=threshold_meet",
+      "+test=threshold_write",
+      "+test=threshold_resets",
+      "+test=threshold_registers",
       "+test=group_burst",
-      "+test=single_group",
-      "+test=bank_full",
       "+test=sync",
-      "+test=core_reset",
-      "+test=cfg_reset",
       "+test=registers",
-      "+test=tags",
-      "+test=random +seed=1",
+      "+test=bank_full",
       "+test=config_window"
     ]
   },
