--- a/rtl/rxu_seq.sv
+++ b/rtl/rxu_seq.sv
@@ -161,10 +161,13 @@
       refused_q       <= 1'b0;
       truncated_q     <= 1'b0;
     end else begin
+      // Release 1.2.1: an accepted START clears DONE and TRUNCATED, which
+      // describe the last block. It never meets their events, which come
+      // only while a block is in flight.
       command_taken_q <= command_start || command_clear || command_bist;
-      done_q          <= (done_q && !command_clear) || block_done;
+      done_q          <= (done_q && !command_clear && !start_accepted) || block_done;
       refused_q       <= (refused_q && !command_clear) || command_refused;
-      truncated_q     <= (truncated_q && !command_clear) || (truncated && in_flight_q);
+      truncated_q     <= (truncated_q && !command_clear && !start_accepted) || (truncated && in_flight_q);
     end
   end
 
