--- a/design.json
+++ b/design.json
@@ -70,15 +70,15 @@
       "+test=workload",
       "+test=core_reset",
       "+test=ahb_reset",
-      "+test=lanes",
+      "+test=lanes,clamps",
       "+test=backpressure",
       "+test=unsteady",
       "+test=saturate",
       "+test=registers",
       "+test=long",
       "+test=abandon",
-      "+test=clamps",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=no_occasion"
     ]
   },
   "macros": [
