--- a/rtl/hog_ring.sv
+++ b/rtl/hog_ring.sv
@@ -36,7 +36,7 @@
   localparam logic [7:0] ADDRESS_FRAMES = 8'h04;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Each side of a crossing waits after its own reset until whatever the
   // reset cut short has crossed both ways, which takes up to four cycles of
@@ -67,33 +67,45 @@
   assign register_read = own_flit & (in_op == OP_READ);
 
   // control and geometry
+  logic       control_write;
   logic       control_enable;
+  logic       control_lock;
   logic [7:0] geometry_width;
   logic [7:0] geometry_height;
   logic       geometry_write;
   logic       geometry_in_range;
   logic       geometry_refused;
 
+  assign control_write = register_write & (in_address == ADDRESS_CONTROL);
   assign geometry_write = register_write & (in_address == ADDRESS_GEOMETRY);
   assign geometry_in_range = (in_data[7:0] >= MIN_WIDTH)
                            & (in_data[7:0] <= MAX_WIDTH)
                            & (in_data[15:8] >= MIN_HEIGHT)
                            & (9'(in_data[15:8]) <= 9'(MAX_HEIGHT));
-  assign geometry_refused = geometry_write & ~geometry_in_range;
+  assign geometry_refused = geometry_write & (~geometry_in_range | control_lock);
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       control_enable <= 1'b0;
-    end else if (register_write & (in_address == ADDRESS_CONTROL)) begin
+    end else if (control_write) begin
       control_enable <= in_data[0];
     end
   end
 
+  // Lock is set by a write of 1 and cleared only by the ring reset.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      control_lock <= 1'b0;
+    end else if (control_write & in_data[1]) begin
+      control_lock <= 1'b1;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       geometry_width <= RESET_WIDTH;
       geometry_height <= RESET_HEIGHT;
-    end else if (geometry_write & geometry_in_range) begin
+    end else if (geometry_write & geometry_in_range & ~control_lock) begin
       geometry_width <= in_data[7:0];
       geometry_height <= in_data[15:8];
     end
@@ -228,7 +240,7 @@
   always_comb begin
     case (in_address)
       ADDRESS_IDENTITY: read_data = {ID_CODE, REVISION, 4'(LANES)};
-      ADDRESS_CONTROL:  read_data = {15'd0, control_enable};
+      ADDRESS_CONTROL:  read_data = {14'd0, control_lock, control_enable};
       ADDRESS_GEOMETRY: read_data = {geometry_height, geometry_width};
       ADDRESS_STATUS:   read_data = {12'd0, error_sticky, status_busy};
       ADDRESS_FRAMES:   read_data = status_frames;
