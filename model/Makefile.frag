# MODEL CHECKING

MODEL_BUILD := build/murphi
MODEL_CC := gcc -O2 -mcx16
RUMUR_FLAGS := --threads 2 --pack-state off --set-capacity 268435456
RUMUR_TRACE_FLAGS := --threads 1 --pack-state off --set-capacity 268435456

# Run a model with one or more constants changed and require the named error.
# $(1) run name, $(2) model, $(3) sed expressions, $(4) error the verifier must report
define model_counterexample
	sed $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m
	rumur $(RUMUR_TRACE_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log
	grep -q "$(4)" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-frame-ports model-sched-pipeline model-counterexamples

model: model-frame-ports model-sched-pipeline model-counterexamples

model-frame-ports:
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/frame_ports.c model/frame_ports.m
	$(MODEL_CC) -o $(MODEL_BUILD)/frame_ports $(MODEL_BUILD)/frame_ports.c -lpthread
	$(MODEL_BUILD)/frame_ports > $(MODEL_BUILD)/frame_ports.log
	grep -q "No error found" $(MODEL_BUILD)/frame_ports.log

model-sched-pipeline:
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/sched_pipeline.c model/sched_pipeline.m
	$(MODEL_CC) -o $(MODEL_BUILD)/sched_pipeline $(MODEL_BUILD)/sched_pipeline.c -lpthread
	$(MODEL_BUILD)/sched_pipeline > $(MODEL_BUILD)/sched_pipeline.log
	grep -q "No error found" $(MODEL_BUILD)/sched_pipeline.log

model-counterexamples:
	mkdir -p $(MODEL_BUILD)
	$(call model_counterexample,drain_count,frame_ports,-e 's/^  DRAIN_IGNORES_COUNT: false;/  DRAIN_IGNORES_COUNT: true;/',frame closed before its score_tlast)
	$(call model_counterexample,drain_tracker,frame_ports,-e 's/^  DRAIN_IGNORES_TRACKER: false;/  DRAIN_IGNORES_TRACKER: true;/',score computed with another frame's features)
	$(call model_counterexample,weak_free,sched_pipeline,-e 's/^  FREE_RULE: 0;/  FREE_RULE: 1;/',every accepted ID is answered exactly once)
	$(call model_counterexample,merge_unseen,sched_pipeline,-e 's/^  FREE_RULE: 0;/  FREE_RULE: 2;/' -e 's/^  READ_ERRORS: true;/  READ_ERRORS: false;/',every accepted ID is answered exactly once)
	$(call model_counterexample,error_fill,sched_pipeline,-e 's/^  ERRORS_WAIT_FOR_FILL: false;/  ERRORS_WAIT_FOR_FILL: true;/',deadlock)
	$(call model_counterexample,refetch,sched_pipeline,-e 's/^  CHECK_REFETCH: false;/  CHECK_REFETCH: true;/' -e 's/^  READ_ERRORS: true;/  READ_ERRORS: false;/',lookup that read before the fill is left behind a freed entry)
	$(call model_counterexample,exact_free,sched_pipeline,-e 's/^  FREE_RULE: 0;/  FREE_RULE: 3;/' -e 's/^  READ_ERRORS: true;/  READ_ERRORS: false;/' -e 's/^  LIST_MAX: 2;/  LIST_MAX: 3;/' -e 's/^  FRAMES: 2;/  FRAMES: 1;/',deadlock)
