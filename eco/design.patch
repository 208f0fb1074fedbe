--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=reset",
       "+test=windows",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=drops"
     ],
     "timescale": "1ns/1ps"
   },
