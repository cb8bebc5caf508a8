# Port-binding unit build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
WINDOW_ENTRIES ?= 12

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model bench synth floorplan place route gds signoff views ci"
