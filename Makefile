SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: part-place top-place

-include tools/tools.mk
-include flow/cmap_part.mk
-include flow/cmap_top.mk

.PHONY: test model
test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh
