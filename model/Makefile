BUILD ?= $(abspath ../build/model)
RUN := ./run_model.sh

.PHONY: all models mutants

all: models mutants

# Each run must end within TIME_LIMIT seconds (300 unless set).
models:
	$(RUN) $(BUILD) copy_messages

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
