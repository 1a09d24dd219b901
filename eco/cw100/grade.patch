--- a/design.json
+++ b/design.json
@@ -28,8 +28,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 12.5,
-      "target_ns": 12.5
+      "period_ns": 10.0,
+      "target_ns": 10.0
     },
     {
       "port": "fabric_clk",
