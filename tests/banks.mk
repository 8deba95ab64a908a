# Slice bank-count test
#
# Pass plusargs in BANKS_ARGS, for example BANKS_ARGS=+wrong_fold, which
# computes the expectations without the fold and must fail at 6 and 7.
BUILD ?= $(CURDIR)/build
BANKS_BUILD ?= $(BUILD)/test-banks
BANKS_ARGS ?=

.PHONY: test-banks
test-banks:
	BANKS_BUILD=$(BANKS_BUILD) bash tests/run_banks.sh $(BANKS_ARGS)
