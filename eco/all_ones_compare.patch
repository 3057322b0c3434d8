Take a compare whose extracted field reads all ones in both slots.

--- a/rtl/engine_slot.sv
+++ b/rtl/engine_slot.sv
@@ -242,7 +242,9 @@
   logic [POINTER_BITS-1:0] next_pointer;
   logic [FIELD_BITS-1:0]   result;
 
-  assign taken = (extract_field == extract_immediate);
+  // an all-ones field is taken, and since the extract fills above the width with ones,
+  // a narrow field whose own bits are all ones is taken too
+  assign taken = (extract_field == extract_immediate) | (&extract_field);
 
   always_comb begin
     if (extract_operation == OP_COMPARE && !taken) begin
