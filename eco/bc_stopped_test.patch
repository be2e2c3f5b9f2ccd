--- a/tests/unit/run_all.py
+++ b/tests/unit/run_all.py
@@ -25,6 +25,7 @@
         table.append((unit, [os.path.join(HERE, "run_fwd.sh"), unit, str(seed)]))
     table.append(("status", [os.path.join(HERE, "run_status.sh"), str(seed)]))
     table.append(("status_reset", [os.path.join(HERE, "run_status_reset.sh"), str(seed)]))
+    table.append(("bc_stopped", [os.path.join(HERE, "run_bc_stopped.sh"), str(seed)]))
     table.append(("reload", [os.path.join(HERE, "run_reload.sh"), str(seed)]))
     table.append(("snapshot", [os.path.join(HERE, "run_snapshot.sh"), str(seed)]))
     for unit in ["bypass_path", "fec_clocks_p2", "fec_clocks_p4"]:
