# DEMMIN-LZS build
# Stage targets live in mk/*.mk, one fragment per area.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: help
help:
	@echo "targets: test bench model model-test engine-unit ctx-unit frame-unit ci-flow signoff"

include $(sort $(wildcard mk/*.mk))
