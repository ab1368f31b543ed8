--- a/tb/mvpbs_lane_tb.sv
+++ b/tb/mvpbs_lane_tb.sv
@@ -167,6 +167,10 @@
   bit known_e5 = 1'b0;
   logic [RES_W-1:0] result_e5 = '0;
 
+  // the a'[0] mark: a read request at offset 0 in lane 0, seven registers before E6
+  logic [1:0] lane_number = '0;
+  bit [6:0] origin = '0;
+
   // output registers as the lane must hold them
   logic [127:0] rd_model = '0;
   bit rd_known = 1'b0;
@@ -193,6 +197,19 @@
     end
   end
 
+  // each result keeps its top 16 bits, rounded half down, or half up in the first tree with the mark
+  function automatic logic [RES_W-1:0] rounded(logic [RES_W-1:0] result, bit origin_mark);
+    logic [RES_W-1:0] value;
+    word_t word;
+    bit up;
+    for (int tree = 0; tree < TREES; tree++) begin
+      word = result[64*tree +: 64];
+      up = word[47] && ((tree % 2 == 0 && origin_mark) || word[46:0] != '0);
+      value[64*tree +: 64] = {word[63:48] + 16'(up), 48'h0};
+    end
+    return value;
+  endfunction
+
   function automatic void model_edge();
     edges++;
 
@@ -207,7 +224,7 @@
     end
     res_loaded = valid_e5;
     if (valid_e5) begin
-      res_model = result_e5;
+      res_model = rounded(result_e5, origin[6]);
       res_known = known_e5;
       res_loads++;
     end
@@ -255,6 +272,8 @@
     end
 
     // request registers
+    origin = {origin[5:0], rd_addr == 8'd0 && lane_number == 2'd0};
+    lane_number = lane_id;
     read_valid = !reset_q && rd_en;
     read_bank = rd_bank;
     read_address = rd_addr;
