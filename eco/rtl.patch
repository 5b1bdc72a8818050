--- a/rtl/module/link_fsm.sv
+++ b/rtl/module/link_fsm.sv
@@ -179,8 +179,9 @@
   assign software_retrain = retrain_request && manager_awake && !awaiting_reply;
   assign self_retrain = state != STATE_RESET && (software_retrain || crc_retrain || deskew_timeout || lock_timeout);
 
-  // A RETRAIN that meets the lane test would make this end send a second TEST_DONE, so it is ignored there
-  assign retrain_accepted = retrain_received && state != STATE_LANE_TEST && state != STATE_TEST_WAIT;
+  // In LANE_TEST this end's TEST_DONE is still to come, so a RETRAIN is ignored there. In TEST_WAIT it comes
+  // from a partner that restarted its lane test after this end's TEST_DONE, and that partner waits for a new one.
+  assign retrain_accepted = retrain_received && state != STATE_LANE_TEST;
 
   // While the LINK_RESET is unanswered the state stays in LANE_TEST, whose timer then counts the wait
   assign reply_timeout = awaiting_reply && state == STATE_LANE_TEST && timer >= 10'(REPLY_WAIT);
