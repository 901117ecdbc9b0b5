MODEL_DIR := model/murphi
MODEL_CHECK := MODEL_BUILD=build/model $(MODEL_DIR)/check.sh
MODEL_LINK := $(MODEL_DIR)/llr_link.m
MODEL_PIPELINE := $(MODEL_DIR)/llr_pipeline.m

# sizes of the message model
MODEL_LINK_INIT := NUM_VC=1 SLOTS=2 COUNT_MOD=4 FRAME_DEPTH=1 SET_DEPTH=2 FAULT_LIMIT=2
MODEL_LINK_CREDIT := NUM_VC=2 SLOTS=2 COUNT_MOD=2 FRAME_DEPTH=1 SET_DEPTH=1 FAULT_LIMIT=2 RESETS=false

# A replay restarted before its first beat is caught against twice the NAK limit, so that the trace shows
# the restart coming again. One VC keeps the search short.
MODEL_PIPELINE_RESTARTS := NUM_VC=1 SLOTS=1 NAK_LIMIT=16

.PHONY: model model-link-init model-link-credit model-pipeline model-wide model-counterexamples

model: model-link-init model-link-credit model-pipeline

model-link-init:
	$(MODEL_CHECK) $(MODEL_LINK) link_init pass $(MODEL_LINK_INIT)

model-link-credit:
	$(MODEL_CHECK) $(MODEL_LINK) link_credit pass $(MODEL_LINK_CREDIT)

model-pipeline:
	$(MODEL_CHECK) $(MODEL_PIPELINE) pipeline pass

# larger sizes, each within the same five minutes
model-wide:
	$(MODEL_CHECK) $(MODEL_LINK) link_three_faults pass NUM_VC=1 SLOTS=2 FRAME_DEPTH=1 SET_DEPTH=1 FAULT_LIMIT=3
	$(MODEL_CHECK) $(MODEL_LINK) link_two_vc_resets pass NUM_VC=2 SLOTS=2 COUNT_MOD=2 FRAME_DEPTH=1 SET_DEPTH=1 FAULT_LIMIT=2
	$(MODEL_CHECK) $(MODEL_LINK) link_shared_clean pass NUM_VC=2 SLOTS=3 FRAME_DEPTH=1 SET_DEPTH=1 FAULT_LIMIT=0
	$(MODEL_CHECK) $(MODEL_LINK) link_shared_set_loss pass NUM_VC=2 SLOTS=3 FRAME_DEPTH=1 SET_DEPTH=1 FAULT_LIMIT=2 RESETS=false FRAME_FAULTS=false

# each earlier rule must still be caught
model-counterexamples:
	$(MODEL_CHECK) $(MODEL_LINK) cx_epoch_reset "ACK outside the window" $(MODEL_LINK_INIT) EPOCH_KEPT_BY_RESET=false
	$(MODEL_CHECK) $(MODEL_LINK) cx_credit_refresh "deadlock" $(MODEL_LINK_CREDIT) CREDIT_REFRESH=false
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_atomic_launch "replay buffer holds a mixed frame" ATOMIC_LAUNCH=false
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_skid_purge "frame interleaved at mac_tx" SKID_PURGE=false
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_gearbox_room "gearbox slot granted twice" ROOM_COUNTS_TRANSFER=false
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_skid_size "skid room stops a launch at full rate" SKID=5
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_nak_seven "replay later than the NAK limit" NAK_LIMIT=6
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_repeated_nak "replay later than the NAK limit" $(MODEL_PIPELINE_RESTARTS) WAIT_IGNORES_NAK=false
	$(MODEL_CHECK) $(MODEL_PIPELINE) cx_replay_timer "replay later than the NAK limit" $(MODEL_PIPELINE_RESTARTS) WAIT_HOLDS_TIMER=false
