# Dazhou-STC build entry points

SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)

.PHONY: all
all: stc_core-place

include flow/stc_tile/rules.mk
include flow/stc_core/rules.mk
