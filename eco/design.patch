--- a/design.json	2026-12-26 07:20:20.170762235 +0000
+++ b/design.json	2026-12-26 07:23:35.150187431 +0000
@@ -73,7 +73,8 @@
       "+test=overrun",
       "+test=limits",
       "+test=registers",
-      "+test=restart"
+      "+test=restart",
+      "+test=strobe"
     ]
   },
   "spec": "doc/specification.rst",
