# Kayagum-SAR build: make help lists the targets
DESIGN := kayagum_sar
BUILD := build
SHELL := /bin/bash

.PHONY: help
help:
	@echo "make lint        RTL lint"
	@echo "make sim         testbench runs on the RTL"
	@echo "make model       protocol models"
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make ci          what CI runs"
	@echo "make signoff     every level from a clean checkout to GDS, and sign-off"

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
