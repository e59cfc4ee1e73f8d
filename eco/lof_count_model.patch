--- a/model/iwf_model_pkg.sv
+++ b/model/iwf_model_pkg.sv
@@ -14,6 +14,7 @@
   localparam int SUBSLOT_CHUNKS = 32;
   localparam int CN_SERVICES = 48;
   localparam logic [47:0] FAS = 48'hF6F6F6282828;
+  localparam int MISS_LIMIT = 5;
 
   // Containers
   localparam int CONTAINER_BYTES = 192;
@@ -38,6 +39,7 @@
   localparam int LINE_STATUS = 'h0082;
   localparam int CN_ERRORS = 'h0083;
   localparam int LINE_DROPS = 'h0084;
+  localparam int LOF_COUNT = 'h0085;
   localparam int SVC_CFG = 'h0100;
   localparam int SVC_SLOTS = 'h0140;
   localparam int SVC_CN = 'h0180;
@@ -261,6 +263,7 @@
     int frames;
     int unsigned words;
     logic [127:0] previous;
+    int slip;
 
     // Map, with a switch at a multiframe start
     iwf_map map;
@@ -305,6 +308,7 @@
       frames = 0;
       words = 0;
       previous = '0;
+      slip = 0;
       map_switch = -1;
       map = new(services);
       for (int s = 0; s < MAX_SERVICES; s++) begin
@@ -382,6 +386,15 @@
       bad_fas.push_back(number);
     endfunction
 
+    function bit fas_spoiled(int unsigned number);
+      foreach (bad_fas[i]) begin
+        if (bad_fas[i] == number) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     function int unsigned random_word();
       noise ^= noise << 13;
       noise ^= noise >> 17;
@@ -527,6 +540,20 @@
     function logic [127:0] next_word();
       logic [127:0] word;
       logic [127:0] line;
+
+      // Send filler words ahead of a frame, which moves the frame phase while the far end keeps its count
+      if (word_in_frame == 0 && slip > 0) begin
+        slip--;
+        for (int j = 0; j < 4; j++) begin
+          word_service[j] = -1;
+        end
+        word = {random_word(), random_word(), random_word(), random_word()};
+        line = offset == 0 ? word : (previous << (8 * (16 - offset))) | (word >> (8 * offset));
+        previous = word;
+        words++;
+        return line;
+      end
+
       if (word_in_frame == 0) begin
         mfas++;
         frames++;
@@ -548,6 +575,88 @@
     endfunction
   endclass
 
+  // Aligner of one line, judged at frame starts, and its count of losses of frame (LOF_COUNT)
+  class iwf_lof_count;
+    localparam int HUNT = 0;
+    localparam int PRESYNC = 1;
+    localparam int IN_FRAME = 2;
+
+    int state;
+    int misses;
+    bit line_held;
+    bit core_held;
+    int unsigned count;
+    int unsigned losses;
+
+    function new();
+      state = HUNT;
+      misses = 0;
+      line_held = 0;
+      core_held = 0;
+      count = 0;
+      losses = 0;
+    endfunction
+
+    // Judge a frame start; `seen` is 0 where the signal was spoiled or came before the aligner took words.
+    // Returns 1 on a loss of frame.
+    function bit frame_start(bit seen);
+      if (line_held) begin
+        return 0;
+      end
+      case (state)
+        HUNT: state = seen ? PRESYNC : HUNT;
+        PRESYNC: state = seen ? IN_FRAME : HUNT;
+        default: begin
+          misses = seen ? 0 : misses + 1;
+          if (misses == MISS_LIMIT) begin
+            state = HUNT;
+            misses = 0;
+            lose();
+            return 1;
+          end
+        end
+      endcase
+      return 0;
+    endfunction
+
+    // Count a loss, saturating, unless the core reset holds the count at 0
+    function void lose();
+      losses++;
+      if (!core_held && count < 'hFFFF) begin
+        count++;
+      end
+    endfunction
+
+    // A line reset returns the aligner to hunt and leaves the count as it was
+    function void line_reset();
+      line_held = 1;
+      state = HUNT;
+      misses = 0;
+    endfunction
+
+    function void line_release();
+      line_held = 0;
+    endfunction
+
+    function void core_reset();
+      core_held = 1;
+      count = 0;
+    endfunction
+
+    function void core_release();
+      core_held = 0;
+    endfunction
+
+    // Any performed write clears the count
+    function void write();
+      count = 0;
+    endfunction
+
+    function bit in_frame();
+      return state == IN_FRAME;
+    endfunction
+  endclass
+
   // Checker of the output containers against the far ends
   class iwf_osu_checker;
     iwf_far_end far_end [CHANNELS];
