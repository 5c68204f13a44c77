--- a/design.json
+++ b/design.json
@@ -75,6 +75,7 @@
       "+test=bypass",
       "+test=framing",
       "+test=code_reload",
+      "+test=threshold",
       "+test=resets",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
     ]
