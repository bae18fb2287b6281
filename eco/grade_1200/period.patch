--- a/design.json
+++ b/design.json
@@ -37,8 +37,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.833,
+      "target_ns": 0.833
     },
     {
       "port": "hclk",
