diff -u a/tb/axis_source.sv b/tb/axis_source.sv
--- a/tb/axis_source.sv
+++ b/tb/axis_source.sv
@@ -14,6 +14,7 @@
     int last;
     int user_beat;
     int stray_beat;
+    logic [11:0] signs;
   } gather_t;
 
   gather_t     gathers[$];
@@ -69,13 +70,14 @@
   endfunction
 
   task automatic add(input int index, input int beats, input int last, input int user_beat,
-                     input int stray_beat);
+                     input int stray_beat, input logic [11:0] signs = '0);
     gather_t gather;
     gather.index = index;
     gather.beats = beats;
     gather.last = last;
     gather.user_beat = user_beat;
     gather.stray_beat = stray_beat;
+    gather.signs = signs;
     gathers.push_back(gather);
   endtask
 
@@ -99,11 +101,16 @@
     return active && beat > 0;
   endfunction
 
+  // a forced sign takes the complement, so a negative sample is never zero
   task automatic present();
     logic [95:0] data;
+    logic [15:0] sample;
     for (int r = 0; r < 6; r++) begin
       state = xorshift(state);
-      data[16*r +: 16] = 16'($signed(state[31:16]) >>> shift);
+      sample = 16'($signed(state[31:16]) >>> shift);
+      if (current.signs[2*r +: 2] == 2'd1 && sample[15]) sample = ~sample;
+      if (current.signs[2*r +: 2] == 2'd2 && !sample[15]) sample = ~sample;
+      data[16*r +: 16] = sample;
     end
     tdata <= data;
     tlast <= beat == current.last;
diff -u a/tb/harpy_tfm_tb.sv b/tb/harpy_tfm_tb.sv
--- a/tb/harpy_tfm_tb.sv
+++ b/tb/harpy_tfm_tb.sv
@@ -258,7 +258,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"tests/cases/cw/", name, "/"};
     case_name = name;
     $readmemh({folder, "params.hex"}, params);
     case_tiles = int'(params[1]);
@@ -349,6 +349,8 @@
 
   // gather stream of the loaded case, from gather first on
   task automatic queue_stream(input int first);
+    logic [11:0] signs;
+    signs = '0;
     for (int k = first; k < case_stale + 24 * case_tiles; k++) begin
       int beats;
       int last;
@@ -368,11 +370,12 @@
               last = beats - 1;
             end
             3: stray = int'(events[e][31:16]);
+            4: signs = events[e][11:0];
             default: fail($sformatf("unknown event kind in case %s", case_name));
           endcase
         end
       end
-      source.add(k, beats, last, k == case_stale ? 0 : -1, stray);
+      source.add(k, beats, last, k == case_stale ? 0 : -1, stray, signs);
     end
   endtask
 
@@ -544,7 +547,7 @@
   task automatic check_reset_values(input string what);
     register_t map[$];
     configuration_map(map);
-    read_expect(ID, 32'h48544D01, what);
+    read_expect(ID, 32'h48544D02, what);
     read_expect(CONTROL, 32'h0, what);
     read_expect(STATUS, 32'h0, what);
     read_expect(IRQ_STATUS, 32'h0, what);
@@ -627,7 +630,7 @@
     refused(STATUS, 1'b1, 3'd2, "read-only");
     refused(OOW_COUNT, 1'b1, 3'd2, "read-only");
     refused(GATHER_ERRORS, 1'b1, 3'd2, "read-only");
-    read_expect(ID, 32'h48544D01, "ID after a refused write");
+    read_expect(ID, 32'h48544D02, "ID after a refused write");
 
     // an ERROR in the middle of a pipelined sequence
     host.clear();
@@ -898,6 +901,9 @@
     load_case("edges");
     configure();
     run_case("edges");
+    load_case("coherence");
+    configure();
+    run_case("coherence");
   endtask
 
   // START timed against a core reset: ERROR, or OKAY and then LOST
