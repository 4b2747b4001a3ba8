# agadez-sdm build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all clean

all: check

-include rtl/rtl.mk
-include tb/tb.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)
-include ci.mk

clean:
	rm -rf $(BUILD)/*
