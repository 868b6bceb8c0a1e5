# Noosa-EXP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test model synth-slice place-slice synth-top place-top signoff views"

# checks run on every landing
.PHONY: ci
ci:
	python3 scripts/ci.py
