# Murphi models of the tag protocol and the slice pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD ?= ../build/model

# Keep -march=native out, so that the verifiers run on any host of the farm
CFLAGS := -std=c11 -O2 -mcx16

MODELS := tcc_messages tcc_pipeline

.PHONY: all capacity clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a verifier, keep its log and print the trace of any error
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*: checking"
	@if $< > $(BUILD)/$*.log 2>&1; then \
	  grep -E "states, .*rules fired" $(BUILD)/$*.log; \
	  echo "model $*: pass"; touch $@; \
	else \
	  grep -E "failed|violated|deadlock|^Rule" $(BUILD)/$*.log; \
	  echo "model $*: FAIL, full trace in $(BUILD)/$*.log"; exit 1; \
	fi

# Intake capacity matrix, one case per banks, tick and seed
PYTHON ?= python3
CYCLES ?= 400000

CAPACITY_bank0 := --burst bank --burst-bank 0
CAPACITY_spread := --burst spread
CAPACITY_uniform :=
CAPACITY_sequential0 := --traffic sequential --burst bank --burst-bank 0
CAPACITY_sequential2 := --traffic sequential --burst bank --burst-bank 2

CAPACITY_CASES := $(foreach traffic,bank0 spread uniform,$(foreach banks,6 7 8,$(foreach tick,0 512 1024,$(foreach seed,1 2 3,$(traffic)-$(banks)-$(tick)-$(seed)))))
CAPACITY_CASES += $(foreach traffic,sequential0 sequential2,$(foreach banks,6 7 8,$(foreach tick,0 512 1024,$(traffic)-$(banks)-$(tick)-1)))

capacity: $(CAPACITY_CASES:%=$(BUILD)/capacity/%.pass)
	@echo "capacity: $(words $(CAPACITY_CASES)) cases, no message lost"

$(BUILD)/capacity:
	mkdir -p $@

# Run one case and fail on any lost message or on a run without its summary line
$(BUILD)/capacity/%.pass: intake_capacity.py | $(BUILD)/capacity
	@echo "capacity $*: running"
	@set -- $(subst -, ,$*); \
	$(PYTHON) intake_capacity.py --banks $$2 --tick $$3 --seed $$4 --cycles $(CYCLES) \
	  $(CAPACITY_$(firstword $(subst -, ,$*))) > $(BUILD)/capacity/$*.log 2>&1; \
	status=$$?; \
	grep "^summary" $(BUILD)/capacity/$*.log || tail -n 5 $(BUILD)/capacity/$*.log; \
	if [ $$status -eq 0 ] && grep -q "^summary.*: lost 0," $(BUILD)/capacity/$*.log; then \
	  touch $@; \
	else \
	  echo "capacity $*: FAIL, log in $(BUILD)/capacity/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
