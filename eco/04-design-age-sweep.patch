--- a/design.json
+++ b/design.json
@@ -106,7 +106,8 @@
       "+test=clocksync +first=4 +last=7",
       "+test=startup",
       "+test=short_nit",
-      "+test=high_ids"
+      "+test=high_ids",
+      "+test=duplicates"
     ]
   },
   "spec": "doc/plan.rst",
