--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=registers",
       "+test=long",
       "+test=abandon",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=no_occasion"
     ]
   },
   "macros": [
