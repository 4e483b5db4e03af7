# Safranbolu-DPC tile

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test model ci

all: place

include flow/flow.mk
include tb/bench.mk
include model/murphi/model.mk

# run the reference model's own tests
model-test:
	python3 -m pytest -q model

test: bench model-test
