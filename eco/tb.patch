--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -89,13 +89,24 @@
   endfunction
 
   // LOADING
+  // A run whose folder holds a swap folder plays the vectors there, which release 1.3 needs for the
+  // Walsh state swap in CONTROL and STATUS.
   initial begin
     string problem;
+    string directory;
+    int probe;
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("BENCH FAIL no +test=NAME");
       $finish;
     end
-    load_vectors({"tests/cases/", test_name}, problem);
+    directory = {"tests/cases/", test_name};
+    probe = $fopen({directory, "/swap/config.hex"}, "r");
+    if (probe != 0) begin
+      $fclose(probe);
+      directory = {directory, "/swap"};
+    end
+    $display("vectors from %s", directory);
+    load_vectors(directory, problem);
     if (problem != "") begin
       $display("BENCH FAIL %s", problem);
       $finish;
