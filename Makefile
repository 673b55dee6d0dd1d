# Essence-BF build. Tool commands and options stand in tools/.
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

include tools/tools.mk
include tools/sim.mk
include flow/tile.mk
include flow/top.mk
include scripts/reports.mk
include tools/reports.mk

.PHONY: all test ci model bench synth place signoff-early check-floorplan clean

all: place

model:
	python3 model/test_model.py

clean:
	rm -rf $(BUILD)/*
