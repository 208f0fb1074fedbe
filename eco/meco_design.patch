--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=windows",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=line_wait,full_break,config_break,park_late,slot_wrap,kept_read,park_queued,drops"
+      "+test=line_wait,full_break,config_break,park_late,slot_wrap,kept_read,park_queued,drops,read_clear,read_pairs,read_saturated,read_disable,read_others,read_reset,read_masked"
     ],
     "timescale": "1ns/1ps"
   },
