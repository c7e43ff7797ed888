--- a/rtl/hog_ring.sv
+++ b/rtl/hog_ring.sv
@@ -34,6 +34,9 @@
   localparam logic [7:0] ADDRESS_GEOMETRY = 8'h02;
   localparam logic [7:0] ADDRESS_STATUS = 8'h03;
   localparam logic [7:0] ADDRESS_FRAMES = 8'h04;
+  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
+
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Each side of a crossing waits after its own reset until whatever the
   // reset cut short has crossed both ways, which takes up to four cycles of
@@ -96,6 +99,17 @@
     end
   end
 
+  // scratch, cleared only by the ring reset
+  logic [15:0] scratch;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      scratch <= 16'd0;
+    end else if (register_write & (in_address == ADDRESS_SCRATCH)) begin
+      scratch <= in_data;
+    end
+  end
+
   // configuration crossing
   logic                    config_request;
   logic [CONFIG_WIDTH-1:0] config_held;
@@ -213,11 +227,12 @@
 
   always_comb begin
     case (in_address)
-      ADDRESS_IDENTITY: read_data = {ID_CODE, 4'd0, 4'(LANES)};
+      ADDRESS_IDENTITY: read_data = {ID_CODE, REVISION, 4'(LANES)};
       ADDRESS_CONTROL:  read_data = {15'd0, control_enable};
       ADDRESS_GEOMETRY: read_data = {geometry_height, geometry_width};
       ADDRESS_STATUS:   read_data = {12'd0, error_sticky, status_busy};
       ADDRESS_FRAMES:   read_data = status_frames;
+      ADDRESS_SCRATCH:  read_data = scratch;
       default:          read_data = 16'd0;
     endcase
   end
