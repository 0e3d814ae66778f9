--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
       "+test=minbeams",
       "+test=config_change",
       "+test=stalls",
-      "+test=ahb",
+      "+test=ahb +then=saturation",
       "+test=framing",
       "+test=reset_core",
       "+test=reset_fabric",
