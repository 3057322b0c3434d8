Add the sticky flag in STATUS bit 3, set by a program write while a thread is live.

--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -53,12 +53,14 @@
   localparam logic [INDEX_BITS-1:0] INDEX_THREADS_ENGINE = REG_THREADS_ENGINE[INDEX_BITS+1:2];
   localparam int ENGINE_INDEX_BITS = $clog2(ENGINES);
   localparam int WAIT_BITS = $clog2(PROGRAM_WRITE_CYCLES);
+  localparam int STATUS_STICKY = 3;
 
   logic                          access;
   logic                          access_done;
   logic                          write_now;
   logic [WAIT_BITS-1:0]          program_wait;
   logic                          limit_seen;
+  logic                          sticky;
   logic [POINTER_BITS-1:0]       program_address;
   logic [31:0]                   program_data_low;
   logic [31:0]                   program_data_high;
@@ -176,6 +178,7 @@
       config_start_pointer <= '0;
       config_action_limit <= '0;
       limit_seen <= 1'b0;
+      sticky <= 1'b0;
       program_address <= '0;
       program_write <= 1'b0;
     end else begin
@@ -191,6 +194,11 @@
         limit_seen <= 1'b1;
       else if (write_now && request_index == INDEX_STATUS && request_write_data[STATUS_LIMIT_SEEN])
         limit_seen <= 1'b0;
+      // the live count, not busy, so that a finished vector held at egress does not set the flag
+      if (program_word_write && live_count != '0)
+        sticky <= 1'b1;
+      else if (write_now && request_index == INDEX_STATUS && request_write_data[STATUS_STICKY])
+        sticky <= 1'b0;
       if (write_now && request_index == INDEX_PROGRAM_ADDRESS)
         program_address <= request_write_data[POINTER_BITS-1:0];
       else if (write_now && request_index == INDEX_PROGRAM_DATA_HIGH)
@@ -251,6 +259,7 @@
     status_word[STATUS_BUSY] = busy;
     status_word[STATUS_LIMIT_SEEN] = limit_seen;
     status_word[STATUS_LIVE] = (live_count != '0);
+    status_word[STATUS_STICKY] = sticky;
   end
 
   assign engine_index = request_index[ENGINE_INDEX_BITS-1:0];
