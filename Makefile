# Vector translation unit

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
MISS_ENTRIES ?= 8
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help test bench early signoff

help:
	@echo "make test      checks that CI runs (lock, design, bench, flow to global placement, equivalence, early sign-off)"
	@echo "make bench     the testbench runs through the sign-off command"
	@echo "make model     the protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"

# Run the testbench through the sign-off command
bench:
	signoff run signoff/vtu.toml --only lock,design,bench --out $(BUILD)/signoff/bench
