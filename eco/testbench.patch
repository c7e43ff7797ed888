--- a/tb/hog_model_pkg.sv
+++ b/tb/hog_model_pkg.sv
@@ -244,6 +244,7 @@
   // register file of the ring node, as far as it is predictable
   class hog_register_model;
     bit          enable;
+    bit          lock;
     logic [15:0] geometry;
     bit          geometry_error;
     logic [15:0] scratch;
@@ -254,6 +255,7 @@
 
     function void reset();
       enable = 1'b0;
+      lock = 1'b0;
       geometry = {8'd135, 8'd240};
       geometry_error = 1'b0;
       scratch = 16'h0000;
@@ -263,6 +265,15 @@
       return value[7:0] >= 8 && value[7:0] <= 240 && value[15:8] >= 2;
     endfunction
 
+    // a locked node keeps its geometry, so frames are sized from the register
+    function int width_cells();
+      return geometry[7:0];
+    endfunction
+
+    function int height_cells();
+      return geometry[15:8];
+    endfunction
+
     // status and the frame count depend on the core's timing
     function bit predicted(int address);
       return address != 3 && address != 4;
@@ -270,8 +281,8 @@
 
     function logic [15:0] read(int address);
       case (address)
-        0: return {8'h48, 4'd1, 4'd4};
-        1: return {15'd0, enable};
+        0: return {8'h48, 4'd2, 4'd4};
+        1: return {14'd0, lock, enable};
         2: return geometry;
         3: return {14'd0, geometry_error, 1'b0};
         5: return scratch;
@@ -281,9 +292,13 @@
 
     function void write(int address, logic [15:0] data);
       case (address)
-        1: enable = data[0];
+        1: begin
+          enable = data[0];
+          if (data[1])
+            lock = 1'b1;
+        end
         2: begin
-          if (geometry_valid(data))
+          if (geometry_valid(data) && !lock)
             geometry = data;
           else
             geometry_error = 1'b1;
--- a/tb/tideway_hog_tb.sv
+++ b/tb/tideway_hog_tb.sv
@@ -588,6 +588,82 @@
       fail($sformatf("%s was not taken in the first ring cycle after the ring reset", what));
   endtask
 
+  task automatic check_back_to_back(int first, int last, string what);
+    for (int id = first + 1; id <= last; id++)
+      if (ring_sampled_cycle[id % RING_SLOTS] != ring_sampled_cycle[(id - 1) % RING_SLOTS] + 1)
+        fail($sformatf("%s did not take consecutive ring cycles", what));
+  endtask
+
+  task automatic read_lock(bit expected, string where);
+    logic [15:0] value;
+
+    ring_read(8'd1, value);
+    if (registers.lock !== expected)
+      fail($sformatf("register model holds Lock %0d %s, expected %0d", registers.lock, where, expected));
+    if (value[1] !== expected)
+      fail($sformatf("Lock reads %0d %s, expected %0d", value[1], where, expected));
+  endtask
+
+  // Enable is written back unchanged, and the read in the next flit must see Lock
+  task automatic set_lock(string where);
+    logic [15:0] value;
+
+    ring_write_read(8'd1, {14'd0, 1'b1, registers.enable}, value);
+    if (value[1] !== 1'b1)
+      fail($sformatf("Lock reads %0d in the flit after it was set %s, expected 1", value[1], where));
+  endtask
+
+  // a geometry write while Lock is 1, then the status write that clears the error
+  task automatic locked_geometry_write(logic [15:0] data, string where);
+    logic [15:0] kept;
+    int first;
+    int last;
+
+    kept = registers.geometry;
+    first = ring_post(2'd1, 8'd2, data);
+    void'(ring_post(2'd2, 8'd3, 16'h0000));
+    void'(ring_post(2'd2, 8'd2, 16'h0000));
+    void'(ring_post(2'd1, 8'd3, 16'h0002));
+    last = ring_post(2'd2, 8'd3, 16'h0000);
+    ring_wait(last);
+    check_back_to_back(first, last, "a locked geometry write and its status accesses");
+    if (!registers.lock || registers.geometry !== kept || registers.geometry_error)
+      fail($sformatf("register model holds Lock %0d, geometry %h and geometry error %0d after a locked write of %h %s",
+                     registers.lock, registers.geometry, registers.geometry_error, data, where));
+  endtask
+
+  // pin fall and the write that sets Lock, placed so that the write is taken offset ring cycles after
+  // the first edge that samples the falling pin
+  task automatic lock_at_ring_reset(int offset);
+    int pin_wait;
+    int post_wait;
+    int fall_cycle;
+    int id;
+
+    pin_wait = (offset > 0) ? 0 : 1 - offset;
+    post_wait = (offset > 0) ? offset - 1 : 0;
+    @(posedge ring_clk);
+    fork
+      begin
+        repeat (pin_wait)
+          @(posedge ring_clk);
+        #(13.0);
+        fall_cycle = ring_cycle;
+        ring_rst_n = 1'b0;
+        #(4 * RING_PERIOD);
+        ring_rst_n = 1'b1;
+      end
+      begin
+        repeat (post_wait)
+          @(posedge ring_clk);
+        #(1.0);
+        id = ring_post(2'd1, 8'd1, 16'h0003);
+      end
+    join
+    if (!ring_sampled[id % RING_SLOTS] || ring_sampled_cycle[id % RING_SLOTS] != fall_cycle + 1 + offset)
+      fail($sformatf("the write of Lock was not taken %0d ring cycles after the reset pin fell", offset));
+  endtask
+
   // stimulus
   function automatic void push_frame(hog_frame frame, int gap = 0, int gap_random = 0, int truncate = -1,
                                      int early_line = -1, int late_line = -1);
@@ -702,6 +778,22 @@
     return frame;
   endfunction
 
+  function automatic hog_frame image_kept();
+    return image_random(8 * registers.width_cells(), 8 * registers.height_cells());
+  endfunction
+
+  // another shape with as many beats, so that a frame taken with it still ends
+  function automatic logic [15:0] reshaped_geometry();
+    int width_cells;
+    int height_cells;
+
+    width_cells = registers.width_cells();
+    height_cells = registers.height_cells();
+    if (height_cells % 2 == 0 && 2 * width_cells <= 240)
+      return {8'(height_cells / 2), 8'(2 * width_cells)};
+    return {8'(2 * height_cells), 8'(width_cells / 2)};
+  endfunction
+
   function automatic hog_frame image_flat(int width, int height, int value);
     hog_frame frame;
 
@@ -853,7 +945,7 @@
     rst_n = 1'b1;
 
     ring_read(8'd0, value);
-    ring_read(8'd1, value);
+    read_lock(1'b0, "at start-up");
     ring_read(8'd2, value);
     read_scratch(16'h0000, "at start-up");
     set_config(1'b1, width_cells, height_cells);
@@ -1102,12 +1194,16 @@
     logic [15:0] frames_before;
     logic [15:0] status_before;
     logic [15:0] invalid [6];
+    logic [15:0] locked [5];
+    logic [15:0] control [7];
     bit took_new;
     int old_count;
     int new_count;
     int width_cells;
     int height_cells;
     int base;
+    int first;
+    int last;
     bit enable;
 
     start_up(8, 4);
@@ -1255,8 +1351,80 @@
     end
     $display("enable trials: %0d frames took the old word, %0d the new one", old_count, new_count);
 
+    // Enable and Lock in one write, then a geometry write, a control read and the geometry read back to back
     set_config(1'b1, 8, 4);
+    first = ring_post(2'd1, 8'd1, 16'h0003);
+    void'(ring_post(2'd1, 8'd2, {8'd2, 8'd16}));
+    void'(ring_post(2'd2, 8'd3, 16'h0000));
+    void'(ring_post(2'd2, 8'd1, 16'h0000));
+    last = ring_post(2'd2, 8'd2, 16'h0000);
+    ring_wait(last);
+    check_back_to_back(first, last, "the write that sets Lock and the flits after it");
+    if (!registers.lock || !registers.enable || !registers.geometry_error || registers.geometry !== {8'd4, 8'd8})
+      fail("register model took the geometry write in the flit after the write that sets Lock");
+    ring_write(8'd3, 16'h0002);
+
+    // writing 0 to Lock leaves it set, while Enable follows bit 0
+    control = '{16'h0000, 16'h0001, 16'h0002, 16'hfffc, 16'hfffd, 16'h0000, 16'h0001};
+    foreach (control[i]) begin
+      ring_write_read(8'd1, control[i], value);
+      if (value[1] !== 1'b1)
+        fail($sformatf("Lock reads %0d after a write of %h to control, expected 1", value[1], control[i]));
+    end
+
+    // locked geometry writes in range, out of range and equal to the kept value, each flagged
+    locked = '{{8'd2, 8'd16}, {8'd255, 8'd240}, {8'd4, 8'd7}, {8'd0, 8'd0}, {8'd4, 8'd8}};
+    foreach (locked[i])
+      locked_geometry_write(locked[i], "while idle");
+
+    // a clearing write to an address one bit away from status leaves the geometry error set
+    void'(ring_post(2'd1, 8'd2, {8'd2, 8'd16}));
+    for (int k = 2; k < 8; k++)
+      void'(ring_post(2'd1, 8'd3 | 8'(1 << k), 16'h000e));
+    ring_read(8'd3, value);
+    if (!registers.geometry_error)
+      fail("register model cleared the geometry error on a write to another address than status");
+    ring_write(8'd3, 16'h0002);
+
+    // a status write in the flit after a locked geometry write clears the error, and the next write sets it again
+    first = ring_post(2'd1, 8'd2, {8'd2, 8'd16});
+    void'(ring_post(2'd1, 8'd3, 16'h0002));
+    void'(ring_post(2'd2, 8'd3, 16'h0000));
+    void'(ring_post(2'd1, 8'd2, {8'd4, 8'd8}));
+    void'(ring_post(2'd2, 8'd3, 16'h0000));
+    void'(ring_post(2'd1, 8'd3, 16'h000d));
+    void'(ring_post(2'd2, 8'd3, 16'h0000));
+    void'(ring_post(2'd1, 8'd3, 16'h0002));
+    last = ring_post(2'd2, 8'd3, 16'h0000);
+    ring_wait(last);
+    check_back_to_back(first, last, "locked geometry writes and status writes");
+    read_lock(1'b1, "after locked geometry writes");
+
+    // frames keep the locked geometry, one running while the write arrives and one after it
+    #(SETTLE_NS);
+    base = frames_started;
+    push_frame(image_kept());
+    push_frame(image_kept());
+    wait_frame_running(base + 1);
+    locked_geometry_write(reshaped_geometry(), "with a frame running");
+    wait_drain();
+
+    // Enable cleared while locked with a frame running: it completes and the next one is dropped
+    base = frames_started;
+    push_frame(image_kept());
+    core_enable = 1'b0;
+    push_frame(image_kept());
+    wait_frame_running(base + 1);
+    ring_write_read(8'd1, 16'h0000, value);
+    wait_drain();
+    read_lock(1'b1, "after Enable was cleared with a frame running");
+    ring_write_read(8'd1, 16'h0001, value);
+    #(SETTLE_NS);
+    core_enable = 1'b1;
+
     push_frame(image_scene(64, 32, 3));
+    wait_drain();
+    read_lock(1'b1, "at the end of the run");
     finish_run(FRAMES_UNCHECKED);
   endtask
 
@@ -1444,6 +1612,10 @@
     start_up(16, 4);
     ring_background = 30;
 
+    // Lock is set for the whole run, and the refused geometry takes as many beats as the kept one
+    set_lock("before the core resets");
+    locked_geometry_write(reshaped_geometry(), "before the core resets");
+
     // mid-frame, with a ring read while the core is in reset
     push_frame(image_scene(128, 32, 1));
     push_frame(image_random(128, 32));
@@ -1454,13 +1626,15 @@
       core_reset_pulse(8);
       begin
         wait_cycles(4);
-        ring_read(8'd1, value);
+        read_lock(1'b1, "just after a core reset in mid-frame");
         read_scratch(16'h3cc3, "just after a core reset in mid-frame");
+        locked_geometry_write(reshaped_geometry(), "just after a core reset in mid-frame");
       end
     join
-    push_frame(image_random(128, 32));
+    push_frame(image_kept());
     wait_drain();
     read_scratch(16'h3cc3, "after a core reset in mid-frame");
+    read_lock(1'b1, "after a core reset in mid-frame");
 
     // FIFO full under back-pressure, the input held by credit
     ready_mode = READY_LOW;
@@ -1491,6 +1665,7 @@
     id = ring_post(2'd2, 8'd2, 16'h0000);
     ring_wait(id);
     read_scratch(16'hc33c, "after a core reset of an idle core");
+    read_lock(1'b1, "after a core reset of an idle core");
     finish_run(1);
   endtask
 
@@ -1502,11 +1677,12 @@
     start_up(16, 4);
     ring_background = 50;
 
-    // mid-frame: the core carries on and the ring restarts from its reset values
+    // mid-frame: the core carries on and the ring restarts from its reset values, Lock clear
     push_frame(image_scene(128, 32, 1));
     push_frame(image_random(128, 32));
     wait_frame_running(1);
     ring_write_read(8'd5, 16'ha5a5, value);
+    set_lock("before a ring reset in mid-frame");
     wait_frame_beats(2, 200);
     fork
       ring_reset_pulse(6);
@@ -1517,6 +1693,7 @@
         ring_read(8'd2, value);
         ring_read(8'd0, value);
         read_scratch(16'h0000, "after a ring reset in mid-frame");
+        read_lock(1'b0, "after a ring reset in mid-frame");
       end
     join
     wait_drain();
@@ -1552,8 +1729,36 @@
     read_scratch(16'h4bd2, "written in the first cycle after a ring reset");
     wait_drain();
     set_config(1'b1, 16, 4);
+
+    // Lock set with a frame running, and a geometry write in the first ring cycle after the reset is taken
+    base = frames_started;
+    push_frame(image_random(128, 32));
+    wait_frame_beats(base + 1, 100);
+    set_lock("with a frame running");
+    ring_reset_pulse(4);
+    id = ring_next_id;
+    ring_write_read(8'd2, {8'd2, 8'd16}, value);
+    check_first_access(id, "a geometry write");
+    read_lock(1'b0, "after a ring reset with a frame running");
+    wait_drain();
+    set_config(1'b1, 16, 2);
+    push_frame(image_random(128, 16));
+    wait_drain();
+
+    // a write that sets Lock in the cycles around the start of a ring reset, with Lock already set: the
+    // reset wins, and the first write after it is taken as in an unlocked node
+    for (int offset = -2; offset <= 2; offset++) begin
+      set_lock("before a ring reset");
+      lock_at_ring_reset(offset);
+      id = ring_next_id;
+      ring_write_read(8'd2, {8'd4, 8'd16}, value);
+      check_first_access(id, "a geometry write");
+      read_lock(1'b0, $sformatf("after a ring reset that met a write of Lock %0d cycles from its start", offset));
+    end
+
+    set_config(1'b1, 16, 4);
     push_frame(image_scene(128, 32, 2));
-    finish_run(6);
+    finish_run(8);
   endtask
 
   task automatic run_reset_both();
@@ -1568,6 +1773,7 @@
     push_frame(image_random(128, 32));
     wait_frame_running(1);
     ring_write_read(8'd5, 16'h0ff0, value);
+    set_lock("before both resets, the core released first");
     wait_frame_beats(2, 400);
     fork
       both_reset_pulse(10, 5);
@@ -1584,12 +1790,14 @@
     join
     wait_drain();
     read_scratch(16'h0000, "after both resets, the core released first");
+    read_lock(1'b0, "after both resets, the core released first");
 
     // together, the ring released first
     base = frames_started;
     push_frame(image_random(128, 32));
     wait_frame_running(base + 1);
     ring_write_read(8'd5, 16'hf00f, value);
+    set_lock("before both resets, the ring released first");
     wait_frame_beats(base + 1, 700);
     fork
       both_reset_pulse(30, 4);
@@ -1606,6 +1814,7 @@
     join
     wait_drain();
     read_scratch(16'h0000, "after both resets, the ring released first");
+    read_lock(1'b0, "after both resets, the ring released first");
     push_frame(image_random(128, 32));
     finish_run(2);
   endtask
@@ -1649,6 +1858,27 @@
     ready_mode = READY_HIGH;
     frames = 1;
 
+    // core reset alone at its minimum with Lock set, in each cycle of a round after a refused geometry write;
+    // a minimum ring reset then clears Lock for the runs below
+    set_config(1'b1, 16, 4);
+    set_lock("before the minimum core resets");
+    for (int i = 0; i < 8; i++) begin
+      base = frames_started;
+      push_frame(image_kept());
+      wait_frame_beats(base + 1, $urandom_range(100, 16));
+      id = ring_post(2'd1, 8'd2, reshaped_geometry());
+      void'(ring_post(2'd1, 8'd3, 16'h0002));
+      ring_wait_sampled(id);
+      wait_cycles(3 * i);
+      core_reset_pulse(4);
+      push_frame(image_kept());
+      wait_drain();
+      read_lock(1'b1, "after a minimum core reset");
+    end
+    ring_reset_pulse(4);
+    read_lock(1'b0, "after a minimum ring reset");
+    set_config(1'b1, width_cells, height_cells);
+
     // ring reset alone, and both together, in every ring cycle of a round
     for (int both = 0; both < 2; both++)
       for (int j = 0; j < 12; j++) begin
@@ -1658,7 +1888,8 @@
         push_frame(image_random(8 * width_cells, 8 * height_cells));
         wait_frame_beats(base + 1, $urandom_range(100, 16));
         void'(ring_post(2'd1, 8'd5, 16'($urandom_range(65535, 1))));
-        id = ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)});
+        void'(ring_post(2'd1, 8'd2, {8'(next_height), 8'(next_width)}));
+        id = ring_post(2'd1, 8'd1, 16'h0003);
         ring_wait_sampled(id);
         repeat (j)
           @(posedge ring_clk);
@@ -1678,8 +1909,7 @@
           check_first_access(id, "a write of scratch");
           read_scratch(scratch, "written in the first cycle after a minimum ring reset");
         end
-        id = ring_post(2'd2, 8'd1, 16'h0000);
-        ring_wait(id);
+        read_lock(1'b0, both ? "after both resets at their minimum" : "after a minimum ring reset");
         wait_drain();
         if (both)
           frames = 0;
