# TOOLS AND SETTINGS
include tools/tools.mk

.DEFAULT_GOAL := help

help:
	@echo "targets: model sim slice top signoff ci"

# AREAS
-include mk/*.mk

.PHONY: help
