# Murphi models

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	bash $(MODEL_DIR)run_models.sh
