# Lyrebird-SCH block build. Tool commands live in tools/*.mk.

SHELL := /bin/bash
BUILD := build
TOP := lyrebird_sch
THREADS ?= 8

RTL_FILES := $(shell grep -v '^\s*\#' rtl/files.f 2>/dev/null)

.PHONY: all lint bench model synth floorplan place cts route final views signoff ci-flow clean

all: final

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/*
