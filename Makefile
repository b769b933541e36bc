# Chiniot-SGR build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
export PATH := $(PATH)

help:
	@echo "make model      Murphi models of the protocol and the table pipeline"
	@echo "make test       the checks that CI runs"
	@echo "make lane-place the lane through global placement"
	@echo "make signoff    every level to GDS, then signoff and the project's scripts"
	@echo "make handoff    hand-off views of both levels from a signed build, read back"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
