# ============================================================================
# Makefile : build, check and sign-off of the bridge
# ============================================================================

SHELL  := /bin/bash
LEVELS := iotlb_slice iotlb_top
JOBS   ?= 4

# Tool commands and the flow's stages
-include tools/tools.mk
-include flow/flow.mk

.PHONY: ci function early floorplan-check model signoff clean-signoff

# ============================================================================
# Function: lock, design and bench of both levels
# ============================================================================
FUNCTION_CHECKS ?= lock,design,bench

function:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/$$level.function; \
	done

# ============================================================================
# Protocol models, outside CI
# ============================================================================
model:
	$(MAKE) -C model

# ============================================================================
# Continuous integration
# ============================================================================
ci: function
