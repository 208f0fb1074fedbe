--- a/design.json
+++ b/design.json
@@ -29,8 +29,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.888,
-      "target_ns": 0.888
+      "period_ns": 0.8,
+      "target_ns": 0.8
     }
   ],
   "reset": {
@@ -76,9 +76,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_fast.mk",
     "sdc": [
-      "constraints/cps_func.sdc"
+      "constraints/cps_fast_func.sdc"
     ]
   },
   "goal": {
