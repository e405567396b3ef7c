The top's RTL changes after its freeze, as a patch to the frozen RTL. The top's layout is synthesized from
the RTL with this patch taken back, and the top's ECO stage (eco/join_engine/eco.tcl, section RTL changes
after the freeze) carries each change into the routed database; the ECO's netlist is proved equal to the
RTL as it stands. A change to rtl/ after the freeze goes into this patch and into that section together.

egress: the result event register follows the handshake in reset as well.

diff --git a/rtl/egress.sv b/rtl/egress.sv
index 02dc8dc..ab43d3f 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -196,7 +196,6 @@ module egress (
       prefetch_fill <= '0;
       queue_head <= QUEUE'(1);
       queue_tail <= QUEUE'(1);
-      evt_out <= 1'b0;
     end else begin
       result_ready <= ready_next;
       input_valid <= accept;
@@ -208,11 +207,16 @@ module egress (
       prefetch_fill <= out_tready ? fill_if_taken : prefetch_fill_pushed;
       queue_head <= out_tready ? queue_head_if_taken : queue_head;
       queue_tail <= out_tready ? queue_tail_if_taken : queue_tail_if_held;
-
-      evt_out <= pop;
     end
   end
 
+  // RESULT EVENT
+  // A result can leave at the first edge of a datapath reset, since out_tvalid falls only there, and the
+  // counters keep counting through it: the event follows the handshake in reset as well.
+  always_ff @(posedge clk) begin
+    evt_out <= pop;
+  end
+
   // INVARIANTS
 `ifndef SYNTHESIS
   // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
