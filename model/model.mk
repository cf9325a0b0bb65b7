# Murphi models

MODEL_BUILD ?= build/murphi
MODEL_CHECK := bash model/murphi/run_model.sh $(MODEL_BUILD)
MODEL_REPLAY := model/murphi/replay.m
MODEL_PIPELINE := model/murphi/pipeline.m

# Each rule taken out of a model must give its counterexample, so that the properties are seen to fail.
MODEL_FAULTS := pipeline-no-write-hold pipeline-no-same-cycle-hold pipeline-no-bypass pipeline-no-drop \
	pipeline-no-fence replay-rotating replay-double-free replay-no-return-wait replay-no-progress-limit \
	replay-fatal-hang replay-short-window replay-slow-pe replay-short-clear-timeout

# A freedom that the model allows must be reached, or the proof says nothing about it.
MODEL_WITNESSES := pipeline-read-pass

.PHONY: model model-replay model-pipeline $(addprefix model-,$(MODEL_FAULTS) $(MODEL_WITNESSES))

model: model-replay model-pipeline $(addprefix model-,$(MODEL_FAULTS) $(MODEL_WITNESSES))
	@echo "model: every check passed"

# proofs
model-replay:
	$(MODEL_CHECK) replay $(MODEL_REPLAY) pass

model-pipeline:
	$(MODEL_CHECK) pipeline $(MODEL_PIPELINE) pass

# pipeline rules taken out
model-pipeline-no-write-hold:
	$(MODEL_CHECK) pipeline-no-write-hold $(MODEL_PIPELINE) \
		"a read returns a value other than the latest earlier write" WRITE_HOLD=false

model-pipeline-no-same-cycle-hold:
	$(MODEL_CHECK) pipeline-no-same-cycle-hold $(MODEL_PIPELINE) \
		"a read returns a value other than the latest earlier write" HOLD_SAME_CYCLE=false

model-pipeline-no-bypass:
	$(MODEL_CHECK) pipeline-no-bypass $(MODEL_PIPELINE) \
		"an access is issued ahead of an older access to its address" BYPASS_AHEAD=false

model-pipeline-no-drop:
	$(MODEL_CHECK) pipeline-no-drop $(MODEL_PIPELINE) \
		"a dependency points at a free pick-queue entry" DROP_DEQUEUED=false

model-pipeline-no-fence:
	$(MODEL_CHECK) pipeline-no-fence $(MODEL_PIPELINE) \
		"an access is issued ahead of an older access to its address" TYPE_FENCE=false

# freedoms reached
model-pipeline-read-pass:
	$(MODEL_CHECK) pipeline-read-pass $(MODEL_PIPELINE) \
		"a read is issued ahead of an older read of its address" READ_ORDER_CHECK=true

# replay rules taken out
model-replay-rotating:
	$(MODEL_CHECK) replay-rotating $(MODEL_REPLAY) \
		"a replay reissues an access ahead of an older one" REPLAY_IN_PLACE=false

model-replay-double-free:
	$(MODEL_CHECK) replay-double-free $(MODEL_REPLAY) \
		"a staging slot is freed by a write that does not hold it" REPLAY_IN_PLACE=false FREE_ONCE=false

model-replay-no-return-wait:
	$(MODEL_CHECK) replay-no-return-wait $(MODEL_REPLAY) \
		"read data arrives for no waiting read" RETURN_WAIT=false

model-replay-no-progress-limit:
	$(MODEL_CHECK) replay-no-progress-limit $(MODEL_REPLAY) \
		'liveness property "every request is answered" violated' PROGRESS_LIMIT=false

model-replay-fatal-hang:
	$(MODEL_CHECK) replay-fatal-hang $(MODEL_REPLAY) \
		'liveness property "every request is answered" violated' FATAL_DRAIN=false

# replay sizes one step too small
model-replay-short-window:
	$(MODEL_CHECK) replay-short-window $(MODEL_REPLAY) \
		"a read leaves the window before its data has returned" WINDOW=4

model-replay-slow-pe:
	$(MODEL_CHECK) replay-slow-pe $(MODEL_REPLAY) \
		"a read returns a value other than the latest earlier write" PE_DELAY=4 CLEAR_WAIT=5

model-replay-short-clear-timeout:
	$(MODEL_CHECK) replay-short-clear-timeout $(MODEL_REPLAY) \
		"the device takes a clear while its PE# is high or still pending" CLEAR_TIMEOUT=1
