# ============================================================================
# Makefile - Leie-LLC build, test and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       ?= build
THREADS     ?= 8

.PHONY: all check bench bench-slice early signoff model clean help

all: check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/leie_llc.toml --only lock,design,bench --out $(BUILD)/signoff/bench-leie_llc

bench-slice:
	signoff run signoff/leie_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench-leie_slice

-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
