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
@@ -65,18 +65,20 @@
     ],
     "seconds": 6,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls +seed=3",
-      "+test=stalls +seed=31",
-      "+test=registers +seed=5",
-      "+test=abort +seed=7",
-      "+test=errors +seed=11",
-      "+test=reset_core +seed=13",
-      "+test=reset_fabric +seed=17",
-      "+test=reset_both +seed=19 +verilator+rand+reset+2",
-      "+test=handshake +seed=23",
-      "+test=done_handshake +seed=29",
-      "+test=gather_irq +seed=37 +watchdog_us=40000"
+      "+test=workload +period_ns=10",
+      "+test=stalls +seed=3 +period_ns=10",
+      "+test=stalls +seed=31 +period_ns=10",
+      "+test=registers +seed=5 +period_ns=10",
+      "+test=abort +seed=7 +period_ns=10",
+      "+test=errors +seed=11 +period_ns=10",
+      "+test=reset_core +seed=13 +period_ns=10",
+      "+test=reset_fabric +seed=17 +period_ns=10",
+      "+test=reset_both +seed=19 +verilator+rand+reset+2 +period_ns=10",
+      "+test=handshake +seed=23 +period_ns=10",
+      "+test=done_handshake +seed=29 +period_ns=10",
+      "+test=gather_irq +seed=37 +watchdog_us=40000 +period_ns=10",
+      "+test=handshake +seed=41 +period_ns=9.997",
+      "+test=reset_both +seed=43 +period_ns=9.997 +verilator+rand+reset+2"
     ]
   },
   "spec": "doc/specification.rst",
