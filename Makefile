SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: part-place top-place

-include tools/tools.mk
-include tools/netsim.mk
-include flow/cmap_part.mk
-include flow/cmap_top.mk

.PHONY: test model
test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh

# every level to GDS and its whole sign-off run, partition first; outside CI
.PHONY: signoff
signoff:
	$(MAKE) part-final part-equiv part-signoff
	$(MAKE) top-final top-signoff
