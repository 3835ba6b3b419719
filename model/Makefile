BUILD ?= $(abspath ../build/model)
RUN := ./run_model.sh

.PHONY: all models mutants long

all: models mutants

# Each run must end within TIME_LIMIT seconds (300 unless set).
models:
	$(RUN) $(BUILD) copy_messages
	$(RUN) $(BUILD) tracker_pipeline
	$(RUN) $(BUILD) tracker_pipeline RL=6 PATROL_LIMIT=0
	$(RUN) $(BUILD) tracker_pipeline RL=6 WRITE_LIMIT=1

# Every mutant breaks one rule and must fail on the check named here.
mutants:
	$(RUN) -x 'data: the routed rank' $(BUILD) copy_messages MUTANT=1
	$(RUN) -x 'deadlock' $(BUILD) copy_messages MUTANT=2
	$(RUN) -x 'data: the routed rank' $(BUILD) copy_messages MUTANT=3
	$(RUN) -x 'ownership: no two live entries' $(BUILD) copy_messages MUTANT=4
	$(RUN) -x 'data: the routed rank' $(BUILD) copy_messages MUTANT=5
	$(RUN) -x 'data: the routed rank' $(BUILD) copy_messages MUTANT=6
	$(RUN) -x 'ownership: a released line' $(BUILD) copy_messages MUTANT=7
	$(RUN) -x 'data: the routed rank' $(BUILD) copy_messages MUTANT=8
	$(RUN) -x 'ownership: a released line' $(BUILD) copy_messages MUTANT=9
	$(RUN) -x 'released on the spare without' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=1
	$(RUN) -x 'other than the newest' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=2
	$(RUN) -x 'other than the newest' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=3
	$(RUN) -x 'other than the newest' $(BUILD) tracker_pipeline RL=6 PATROL_LIMIT=0 MUTANT=4
	$(RUN) -x 'other than the newest' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=5
	$(RUN) -x 'two accesses to one buffer macro' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=6
	$(RUN) -x 'deadlock' $(BUILD) tracker_pipeline PATROL_LIMIT=0 MUTANT=7

# The largest read latency, kept out of all because each run takes minutes.
long: TIME_LIMIT = 900
long:
	TIME_LIMIT=$(TIME_LIMIT) $(RUN) $(BUILD) tracker_pipeline RL=11 PATROL_LIMIT=0
	TIME_LIMIT=$(TIME_LIMIT) $(RUN) $(BUILD) tracker_pipeline RL=11 WRITE_LIMIT=1
