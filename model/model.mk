MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_RUMUR_FLAGS = --threads $(or $($*_THREADS),$(MODEL_THREADS)) \
                    --deadlock-detection $(or $($*_DEADLOCK),stuck)

# RUNS
# Each run is a copy of one model with some constants changed, because the
# whole message model at once does not finish within the time limit. The
# longest runs come first, for make -j2.
MODEL_PASS = link_messages_retrain link_messages_reset link_messages_lane_test_crossed \
             link_messages_sleep_reset link_messages link_messages_lane_test tx_pipeline
MODEL_FAIL = tx_pipeline_t2_write link_messages_short_reset link_messages_wait_ignores_retrain \
             link_messages_test_done_kept

link_messages_SOURCE = link_messages
link_messages_EDIT = -e ''

link_messages_reset_SOURCE = link_messages
link_messages_reset_EDIT = -e 's/^  SLEEP: true;/  SLEEP: false;/' \
                           -e 's/^  RESETS: 0;/  RESETS: 1;/'

link_messages_sleep_reset_SOURCE = link_messages
link_messages_sleep_reset_EDIT = -e 's/^  LANE_FAULTS: true;/  LANE_FAULTS: false;/' \
                                 -e 's/^  RESETS: 0;/  RESETS: 1;/'

# Safety and stuck states only: the liveness proof of 14 million states
# does not end within the limit.
link_messages_retrain_SOURCE = link_messages
link_messages_retrain_EDIT = -e 's/^  LANE_FAULTS: true;/  LANE_FAULTS: false;/' \
                             -e 's/^  SLEEP: true;/  SLEEP: false;/' \
                             -e 's/^  RETRAINS: 0;/  RETRAINS: 1;/' \
                             -e 's/^  SIDE_DEPTH: 4;/  SIDE_DEPTH: 3;/' \
                             -e 's/^liveness "link recovers"/invariant "liveness not checked" true | /'

# Software retrains in LANE_TEST and TEST_WAIT, with the liveness proof. The
# lane test runs carry no fabric flits (window 0), and with nothing to send
# the idle link has no enabled rule, so the liveness proof stands in for the
# stuck-state check there.
LANE_TEST_EDIT = -e 's/^  WINDOW: 2;/  WINDOW: 0;/' \
                 -e 's/^  TEST_RETRAINS: 0;/  TEST_RETRAINS: 2;/' \
                 -e 's/^  RETRAINS: 0;/  RETRAINS: 1;/'

link_messages_lane_test_SOURCE = link_messages
link_messages_lane_test_DEADLOCK = off
link_messages_lane_test_EDIT = $(LANE_TEST_EDIT) \
                               -e 's/^  LANE_FAULTS: true;/  LANE_FAULTS: false;/' \
                               -e 's/^  SLEEP: true;/  SLEEP: false;/'

# The same crossed with a reset, a second retrain from ACTIVE or by the CRC
# threshold, lost and corrupted NOPs, and sleep and wake.
link_messages_lane_test_crossed_SOURCE = link_messages
link_messages_lane_test_crossed_DEADLOCK = off
link_messages_lane_test_crossed_EDIT = $(LANE_TEST_EDIT) \
                                       -e 's/^  TEST_RETRAINS: 2;/  TEST_RETRAINS: 4;/' \
                                       -e 's/^  RETRAINS: 1;/  RETRAINS: 2;/' \
                                       -e 's/^  RESETS: 0;/  RESETS: 1;/' \
                                       -e 's/^  SIDE_DEPTH: 4;/  SIDE_DEPTH: 3;/'

tx_pipeline_SOURCE = tx_pipeline
tx_pipeline_EDIT = -e ''

# Bad inputs that each check must reject, with the message it must give.
tx_pipeline_t2_write_SOURCE = tx_pipeline
tx_pipeline_t2_write_EDIT = -e 's/^  WRITE_AGE: 4;/  WRITE_AGE: 5;/'
tx_pipeline_t2_write_EXPECT = retry SRAM read and written in the same cycle

link_messages_short_reset_SOURCE = link_messages
link_messages_short_reset_EDIT = -e 's/^  SLEEP: true;/  SLEEP: false;/' \
                                 -e 's/^  RESETS: 0;/  RESETS: 1;/' \
                                 -e 's/^  return !queued(i, LINK_RESET) & !queued(partner(i), LINK_RESET_REPLY);/  return true;/'
link_messages_short_reset_EXPECT = link-reset reply without a link-reset

# The lane test bad inputs run on one thread, so that their traces repeat.
# Release 1.0 ignores RETRAIN in TEST_WAIT as well. Its run takes software
# retrains in LANE_TEST only, which is the case of design review C8.
OLD_WAIT_RULE = -e 's/^  return port\[i\].state != LANE_TEST | port\[i\].sent;/  return port[i].state != LANE_TEST;/'

link_messages_wait_ignores_retrain_SOURCE = link_messages
link_messages_wait_ignores_retrain_DEADLOCK = off
link_messages_wait_ignores_retrain_THREADS = 1
link_messages_wait_ignores_retrain_EDIT = $(link_messages_lane_test_EDIT) $(OLD_WAIT_RULE) \
  -e 's/^      faults & test_retrains_left > 0 & port\[i\].state = LANE_TEST & port\[i\].power = AWAKE$$/      faults \& test_retrains_left > 0 \& port[i].state = LANE_TEST \& !port[i].sent \& !acting \& port[i].power = AWAKE/'
link_messages_wait_ignores_retrain_EXPECT = liveness property .link recovers. violated

# The first candidate fix: release 1.0, except that a retrain of its own in
# LANE_TEST keeps a TEST_DONE already taken from the partner. It fails on a
# retrain in TEST_WAIT.
link_messages_test_done_kept_SOURCE = link_messages
link_messages_test_done_kept_DEADLOCK = off
link_messages_test_done_kept_THREADS = 1
link_messages_test_done_kept_EDIT = $(link_messages_lane_test_EDIT) $(OLD_WAIT_RULE) \
  -e 's/^procedure retrain(i: LinkEnd);/& var kept, kept_restart: boolean;/' \
  -e 's/^  send_message(i, RETRAIN);/  kept := port[i].state = LANE_TEST \& !port[i].sent \& port[i].got; kept_restart := port[i].restart;\n&/' \
  -e '/^procedure retrain/,/^end;/s/^  enter_training(i, LANE_TEST);/&\n  port[i].got := kept; port[i].restart := kept \& kept_restart;/'
link_messages_test_done_kept_EXPECT = liveness property .link recovers. violated

.PHONY: model model-runs model-clean

# Two verifiers at a time keep the whole target within five minutes.
MODEL_JOBS ?= 2
model:
	@$(MAKE) --no-print-directory -j$(MODEL_JOBS) model-runs

model-runs: $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail) $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass)
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) bad inputs rejected"

# MODEL COPIES AND VERIFIERS
# A copy whose edits changed nothing is an error, except for the plain runs.
.SECONDEXPANSION:
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/$$($$*_SOURCE).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $($*_EDIT) $< > $@
	@if [ "$*" != "$($*_SOURCE)" ] && cmp -s $< $@; then echo "model: edits for $* changed nothing"; exit 1; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CHECK RUNS
# A run passes only on exit 0 with "No error found" inside the time limit.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/model $*: /"; \
	echo "model $*: exit $$status after $$((end - start)) s, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit of $(MODEL_TIMEOUT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -h -A3 "error trace for" $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; fi
	@touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$($*_EXPECT)" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: rejected as expected ($($*_EXPECT))"; \
	else \
	  echo "model $*: FAIL, exit $$status without \"$($*_EXPECT)\""; exit 1; fi
	@touch $@

model-clean:
	rm -rf $(MODEL_BUILD)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
