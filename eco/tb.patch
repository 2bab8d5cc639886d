diff --git a/tb/asv_tb.sv b/tb/asv_tb.sv
index dbcba04..d85a606 100644
--- a/tb/asv_tb.sv
+++ b/tb/asv_tb.sv
@@ -667,7 +667,7 @@ module asv_tb;
     wait_core_ready();
     powered_up = 1'b1;
     read_register(ID, id);
-    if (id[31:4] != 28'h4153561 || id[3:0] < 2 || id[3:0] > 5) fail($sformatf("ID %h", id));
+    if (id[31:4] != 28'h4153562 || id[3:0] < 2 || id[3:0] > 5) fail($sformatf("ID %h", id));
     else replicas = int'(id[3:0]);
   endtask
 
@@ -1097,7 +1097,7 @@ module asv_tb;
     logic [127:0] record;
 
     // reset values
-    expect_register(ID, 32'h41535610 | replicas, "ID");
+    expect_register(ID, 32'h41535620 | replicas, "ID");
     expect_register(CTRL, 32'h0, "CTRL");
     expect_register(STATUS, 32'h2, "STATUS after reset");
     expect_register(RESULT_SETTING, 32'h0, "RESULT_SETTING");
@@ -1823,7 +1823,7 @@ module asv_tb;
     hresetn = 1'b1;
     drive_address_now(1'b0, ID, 32'h0);
     ahb_data_phase(1'b0, 32'h0, data, response);
-    if (response != OKAY || data != (32'h41535610 | replicas)) fail($sformatf("ID read after hresetn gave %h", data));
+    if (response != OKAY || data != (32'h41535620 | replicas)) fail($sformatf("ID read after hresetn gave %h", data));
 
     // near an hclk edge while START's request is high: no start from a partly cleared configuration
     started = 0;
