--- a/tb/hog_model_pkg.sv
+++ b/tb/hog_model_pkg.sv
@@ -246,6 +246,7 @@
     bit          enable;
     logic [15:0] geometry;
     bit          geometry_error;
+    logic [15:0] scratch;
 
     function new();
       reset();
@@ -255,6 +256,7 @@
       enable = 1'b0;
       geometry = {8'd135, 8'd240};
       geometry_error = 1'b0;
+      scratch = 16'h0000;
     endfunction
 
     static function bit geometry_valid(logic [15:0] value);
@@ -268,10 +270,11 @@
 
     function logic [15:0] read(int address);
       case (address)
-        0: return 16'h4804;
+        0: return {8'h48, 4'd1, 4'd4};
         1: return {15'd0, enable};
         2: return geometry;
         3: return {14'd0, geometry_error, 1'b0};
+        5: return scratch;
         default: return 16'h0000;
       endcase
     endfunction
@@ -289,6 +292,7 @@
           if (data[1])
             geometry_error = 1'b0;
         end
+        5: scratch = data;
         default: ;
       endcase
     endfunction
--- a/tb/tideway_hog_tb.sv
+++ b/tb/tideway_hog_tb.sv
@@ -137,6 +137,7 @@
 
   ring_request_t ring_queue [$];
   bit            ring_sampled [RING_SLOTS];
+  int            ring_sampled_cycle [RING_SLOTS];
   bit            ring_done [RING_SLOTS];
   logic [15:0]   ring_value [RING_SLOTS];
   int            ring_next_id;
@@ -148,6 +149,7 @@
   bit            ring_pending;
   bit            ring_pending_reset;
   bit            ring_pending_valid;
+  bit            ring_pending_read;
   logic [31:0]   ring_pending_expected;
   logic [31:0]   ring_pending_mask;
   logic [31:0]   ring_pending_flit;
@@ -166,7 +168,10 @@
   bit ring_sync2;
   bit ring_rst_q;
   bit ring_reset_now;
+  bit ring_reset_previous;
   int ring_edges;
+  int ring_cycle;
+  int ring_release_id;
 
   function automatic void fail(string message);
     errors++;
@@ -217,7 +222,10 @@
     ring_sync2 = 1'b0;
     ring_rst_q = 1'b1;
     ring_reset_now = 1'b1;
+    ring_reset_previous = 1'b1;
     ring_edges = 0;
+    ring_cycle = 0;
+    ring_release_id = -1;
 
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -240,6 +248,7 @@
     ring_pending = 1'b0;
     ring_pending_reset = 1'b0;
     ring_pending_valid = 1'b0;
+    ring_pending_read = 1'b0;
     ring_pending_expected = '0;
     ring_pending_mask = '0;
     ring_pending_flit = '0;
@@ -247,6 +256,7 @@
     foreach (ring_done[i]) begin
       ring_done[i] = 1'b0;
       ring_sampled[i] = 1'b0;
+      ring_sampled_cycle[i] = 0;
       ring_value[i] = '0;
     end
   endtask
@@ -434,6 +444,8 @@
     ring_request_t request;
     int slot;
 
+    ring_cycle++;
+    ring_reset_previous = ring_reset_now;
     ring_reset_now = ring_rst_q;
     ring_rst_q = ~ring_sync2;
     ring_sync2 = ring_sync1;
@@ -449,7 +461,11 @@
       end else if (ring_out_valid !== 1'b1) begin
         fail($sformatf("flit %h was not passed on", ring_pending_flit));
       end else if ((ring_out_data & ring_pending_mask) !== (ring_pending_expected & ring_pending_mask)) begin
-        fail($sformatf("flit %h left as %h, expected %h", ring_pending_flit, ring_out_data, ring_pending_expected));
+        if (ring_pending_read && ring_out_data[31:16] === ring_pending_expected[31:16])
+          fail($sformatf("read of address %h returned %h, expected %h", ring_pending_flit[23:16],
+                         ring_out_data[15:0], ring_pending_expected[15:0]));
+        else
+          fail($sformatf("flit %h left as %h, expected %h", ring_pending_flit, ring_out_data, ring_pending_expected));
       end
       if (ring_pending_id >= 0) begin
         slot = ring_pending_id % RING_SLOTS;
@@ -462,6 +478,7 @@
     ring_pending = ring_edges >= 4;
     ring_pending_reset = ring_reset_now || ring_rst_q;
     ring_pending_valid = ring_drive_valid;
+    ring_pending_read = 1'b0;
     ring_pending_flit = ring_drive_flit;
     ring_pending_id = ring_drive_id;
     ring_pending_mask = '1;
@@ -469,11 +486,15 @@
     if (ring_drive_id >= 0) begin
       slot = ring_drive_id % RING_SLOTS;
       ring_sampled[slot] = 1'b1;
+      ring_sampled_cycle[slot] = ring_cycle;
     end
+    if (ring_reset_previous && !ring_reset_now)
+      ring_release_id = ring_drive_id;
     {op, node, address, data} = ring_drive_flit;
     if (ring_reset_now) begin
       registers.reset();
     end else if (ring_drive_valid && node == NODE && op == 2'd2) begin
+      ring_pending_read = 1'b1;
       ring_pending_expected = {2'd3, node, address, registers.read(address)};
       if (address == 8'd3)
         ring_pending_mask = 32'hffff_0002;
@@ -541,6 +562,32 @@
     value = ring_value[id % RING_SLOTS];
   endtask
 
+  task automatic ring_write_read(logic [7:0] address, logic [15:0] data, output logic [15:0] value);
+    int write_id;
+    int read_id;
+
+    write_id = ring_post(2'd1, address, data);
+    read_id = ring_post(2'd2, address, 16'h0000);
+    ring_wait(read_id);
+    if (ring_sampled_cycle[read_id % RING_SLOTS] != ring_sampled_cycle[write_id % RING_SLOTS] + 1)
+      fail($sformatf("read of address %h was not taken in the ring cycle after its write", address));
+    value = ring_value[read_id % RING_SLOTS];
+  endtask
+
+  // the agent compares every read with the register model, so the model must hold what the test means
+  task automatic read_scratch(logic [15:0] expected, string where);
+    logic [15:0] value;
+
+    ring_read(8'd5, value);
+    if (registers.scratch !== expected)
+      fail($sformatf("register model holds scratch %h %s, expected %h", registers.scratch, where, expected));
+  endtask
+
+  task automatic check_first_access(int id, string what);
+    if (ring_release_id != id)
+      fail($sformatf("%s was not taken in the first ring cycle after the ring reset", what));
+  endtask
+
   // stimulus
   function automatic void push_frame(hog_frame frame, int gap = 0, int gap_random = 0, int truncate = -1,
                                      int early_line = -1, int late_line = -1);
@@ -808,6 +855,7 @@
     ring_read(8'd0, value);
     ring_read(8'd1, value);
     ring_read(8'd2, value);
+    read_scratch(16'h0000, "at start-up");
     set_config(1'b1, width_cells, height_cells);
   endtask
 
@@ -1037,6 +1085,7 @@
   task automatic run_geometry();
     logic [15:0] value;
     logic [15:0] frames_before;
+    logic [15:0] status_before;
     logic [15:0] invalid [6];
     bit took_new;
     int old_count;
@@ -1076,6 +1125,47 @@
     ring_read(8'd2, value);
     ring_write(8'd2, {8'd4, 8'd8});
 
+    // scratch walking ones and zeros, each read in the cycle after its write
+    ring_write_read(8'd5, 16'h0000, value);
+    for (int i = 0; i < 16; i++)
+      ring_write_read(8'd5, 16'(1 << i), value);
+    ring_write_read(8'd5, 16'hffff, value);
+    for (int i = 0; i < 16; i++)
+      ring_write_read(8'd5, ~16'(1 << i), value);
+
+    // every other address against scratch, both ways
+    ring_read(8'd3, status_before);
+    ring_read(8'd4, frames_before);
+    for (int address = 0; address < 256; address++) begin
+      logic [15:0] pattern;
+      logic [15:0] data;
+      int read_id;
+      int scratch_id;
+
+      if (address == 5)
+        continue;
+      pattern = 16'(address * 16'h0101) ^ 16'h5a5b;
+      case (address)
+        1: data = 16'h0001;
+        2: data = {8'd4, 8'd8};
+        3: data = 16'h000e;
+        default: data = ~pattern;
+      endcase
+      void'(ring_post(2'd1, 8'd5, pattern));
+      read_id = ring_post(2'd2, 8'(address), 16'h0000);
+      void'(ring_post(2'd1, 8'(address), data));
+      scratch_id = ring_post(2'd2, 8'd5, 16'h0000);
+      ring_wait(scratch_id);
+      value = ring_value[read_id % RING_SLOTS];
+      if (address == 3 && value != status_before)
+        fail($sformatf("read of address 03 returned %h after a scratch write, expected %h", value, status_before));
+      if (address == 4 && value != frames_before)
+        fail($sformatf("read of address 04 returned %h after a scratch write, expected %h", value, frames_before));
+      if (registers.scratch !== pattern)
+        fail($sformatf("register model holds scratch %h after a write to address %h, expected %h",
+                       registers.scratch, 8'(address), pattern));
+    end
+
     // out-of-range geometry is refused and flagged
     invalid = '{{8'd4, 8'd7}, {8'd4, 8'd241}, {8'd1, 8'd8}, {8'd0, 8'd8}, {8'd0, 8'd0}, {8'd255, 8'd255}};
     foreach (invalid[i]) begin
@@ -1304,16 +1394,20 @@
     // mid-frame, with a ring read while the core is in reset
     push_frame(image_scene(128, 32, 1));
     push_frame(image_random(128, 32));
+    wait_frame_running(1);
+    ring_write_read(8'd5, 16'h3cc3, value);
     wait_frame_beats(2, 300);
     fork
       core_reset_pulse(8);
       begin
         wait_cycles(4);
         ring_read(8'd1, value);
+        read_scratch(16'h3cc3, "just after a core reset in mid-frame");
       end
     join
     push_frame(image_random(128, 32));
     wait_drain();
+    read_scratch(16'h3cc3, "after a core reset in mid-frame");
 
     // FIFO full under back-pressure, the input held by credit
     ready_mode = READY_LOW;
@@ -1337,11 +1431,13 @@
     source_hold = 1'b1;
 
     // idle core, a frame ready in the first cycle after the reset
+    ring_write_read(8'd5, 16'hc33c, value);
     core_reset_pulse(4);
     push_frame(image_random(128, 32));
     wait_drain();
     id = ring_post(2'd2, 8'd2, 16'h0000);
     ring_wait(id);
+    read_scratch(16'hc33c, "after a core reset of an idle core");
     finish_run(1);
   endtask
 
@@ -1356,6 +1452,8 @@
     // mid-frame: the core carries on and the ring restarts from its reset values
     push_frame(image_scene(128, 32, 1));
     push_frame(image_random(128, 32));
+    wait_frame_running(1);
+    ring_write_read(8'd5, 16'ha5a5, value);
     wait_frame_beats(2, 200);
     fork
       ring_reset_pulse(6);
@@ -1365,6 +1463,7 @@
         ring_read(8'd1, value);
         ring_read(8'd2, value);
         ring_read(8'd0, value);
+        read_scratch(16'h0000, "after a ring reset in mid-frame");
       end
     join
     wait_drain();
@@ -1382,8 +1481,26 @@
     ring_wait(id);
     wait_drain();
     set_config(1'b1, 16, 4);
+
+    // scratch in the first ring cycle after a reset, a read and then a write, with a frame running
+    base = frames_started;
+    push_frame(image_random(128, 32));
+    wait_frame_beats(base + 1, 100);
+    ring_write_read(8'd5, 16'h8001, value);
+    ring_reset_pulse(4);
+    id = ring_next_id;
+    read_scratch(16'h0000, "in the first cycle after a ring reset");
+    check_first_access(id, "a read of scratch");
+    ring_write_read(8'd5, 16'h7ffe, value);
+    ring_reset_pulse(4);
+    id = ring_next_id;
+    ring_write_read(8'd5, 16'h4bd2, value);
+    check_first_access(id, "a write of scratch");
+    read_scratch(16'h4bd2, "written in the first cycle after a ring reset");
+    wait_drain();
+    set_config(1'b1, 16, 4);
     push_frame(image_scene(128, 32, 2));
-    finish_run(5);
+    finish_run(6);
   endtask
 
   task automatic run_reset_both();
@@ -1396,6 +1513,8 @@
     // together mid-frame, the core released first
     push_frame(image_scene(128, 32, 1));
     push_frame(image_random(128, 32));
+    wait_frame_running(1);
+    ring_write_read(8'd5, 16'h0ff0, value);
     wait_frame_beats(2, 400);
     fork
       both_reset_pulse(10, 5);
@@ -1411,10 +1530,13 @@
       end
     join
     wait_drain();
+    read_scratch(16'h0000, "after both resets, the core released first");
 
     // together, the ring released first
     base = frames_started;
     push_frame(image_random(128, 32));
+    wait_frame_running(base + 1);
+    ring_write_read(8'd5, 16'hf00f, value);
     wait_frame_beats(base + 1, 700);
     fork
       both_reset_pulse(30, 4);
@@ -1430,6 +1552,7 @@
       end
     join
     wait_drain();
+    read_scratch(16'h0000, "after both resets, the ring released first");
     push_frame(image_random(128, 32));
     finish_run(2);
   endtask
@@ -1442,6 +1565,8 @@
     int id;
     int frames;
     int base;
+    logic [15:0] scratch;
+    logic [15:0] value;
 
     start_up(8, 2);
     width_cells = 8;
@@ -1456,6 +1581,8 @@
       base = frames_started;
       push_frame(image_random(8 * width_cells, 8 * height_cells));
       wait_frame_beats(base + 1, $urandom_range(150, 16));
+      scratch = 16'($urandom_range(65535, 1));
+      void'(ring_post(2'd1, 8'd5, scratch));
       id = ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)});
       ring_wait_sampled(id);
       wait_cycles(i);
@@ -1464,6 +1591,7 @@
       height_cells = next_height;
       push_frame(image_random(8 * width_cells, 8 * height_cells));
       wait_drain();
+      read_scratch(scratch, "after a minimum core reset");
     end
     ready_mode = READY_HIGH;
     frames = 1;
@@ -1476,6 +1604,7 @@
         base = frames_started;
         push_frame(image_random(8 * width_cells, 8 * height_cells));
         wait_frame_beats(base + 1, $urandom_range(100, 16));
+        void'(ring_post(2'd1, 8'd5, 16'($urandom_range(65535, 1))));
         id = ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)});
         ring_wait_sampled(id);
         repeat (j)
@@ -1484,6 +1613,18 @@
           both_reset_pulse(4, 4);
         else
           ring_reset_pulse(4);
+
+        // scratch is cleared, and taken in the first ring cycle after the reset
+        id = ring_next_id;
+        if (j % 2 == 0) begin
+          read_scratch(16'h0000, "after a minimum ring reset");
+          check_first_access(id, "a read of scratch");
+        end else begin
+          scratch = 16'($urandom_range(65535, 1));
+          ring_write_read(8'd5, scratch, value);
+          check_first_access(id, "a write of scratch");
+          read_scratch(scratch, "written in the first cycle after a minimum ring reset");
+        end
         id = ring_post(2'd2, 8'd1, 16'h0000);
         ring_wait(id);
         wait_drain();
