Model the all-ones compare and predict the STATUS sticky flag.

--- a/model/sequencer_reference.sv
+++ b/model/sequencer_reference.sv
@@ -100,7 +100,7 @@
       taken = 1'b1;
 
       case (operation)
-        OP_COMPARE: taken = (field == immediate);
+        OP_COMPARE: taken = (field == immediate) || (field == '1);
         OP_MASK: result = field & immediate;
         OP_ADD: result = field + immediate;
         default: result = immediate;
@@ -120,4 +120,43 @@
     end
   endfunction
 
+  // STATUS sticky flag, which a read of STATUS settles when the model can't tell
+  localparam int STATUS_STICKY = 3;
+
+  typedef enum {FLAG_CLEAR, FLAG_SET, FLAG_EITHER} flag_t;
+  typedef enum {LIVE_NONE, LIVE_CERTAIN, LIVE_POSSIBLE} live_t;
+
+  flag_t sticky_state = FLAG_CLEAR;
+
+  function automatic void sticky_reset();
+    sticky_state = FLAG_CLEAR;
+  endfunction
+
+  function automatic void sticky_program_write(input live_t live);
+    if (live == LIVE_CERTAIN)
+      sticky_state = FLAG_SET;
+    else if (live == LIVE_POSSIBLE && sticky_state == FLAG_CLEAR)
+      sticky_state = FLAG_EITHER;
+  endfunction
+
+  function automatic void sticky_status_write(input logic [31:0] data);
+    if (data[STATUS_STICKY] === 1'b1)
+      sticky_state = FLAG_CLEAR;
+  endfunction
+
+  function automatic logic sticky_expected();
+    return sticky_state == FLAG_SET;
+  endfunction
+
+  // 0 when the bit read contradicts the model
+  function automatic bit sticky_read(input logic flag);
+    if ($isunknown(flag))
+      return 1'b0;
+    if (sticky_state == FLAG_EITHER) begin
+      sticky_state = flag ? FLAG_SET : FLAG_CLEAR;
+      return 1'b1;
+    end
+    return flag == sticky_expected();
+  endfunction
+
 endpackage
