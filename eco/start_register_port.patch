The register port of the RTL that the start layouts were built from (release 1.4),
before its held request fields took the port's reset: applied to a copy of the
level's RTL for the start layout alone, whose routed database the ECO stage then
brings to the level's RTL (flow.mk, start layout).
diff -u a/rtl/kce_reg_port.sv b/rtl/kce_reg_port.sv
--- a/rtl/kce_reg_port.sv
+++ b/rtl/kce_reg_port.sv
@@ -27,9 +27,8 @@
   logic        capture;
   logic [31:0] read_hold;
 
-  // host side: the held fields load only at the start of a new request, never while
-  // the port's reset is low, so an access shown only during a reset is never performed
-  assign request_start = reg_rst_n && reg_req && !request && !ack_seen;
+  // host side
+  assign request_start = reg_req && !request && !ack_seen;
 
   // a new request waits until the last acknowledge is seen low, so that a late
   // acknowledge is never taken for it
