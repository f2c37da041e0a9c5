# ============================================================================
# sources.mk  RTL files of the channel-group partition
# ============================================================================

# The sign-off design file lists the RTL in reading order.
GROUP_DESIGN  := $(dir $(lastword $(MAKEFILE_LIST)))../../designs/das_group.json
GROUP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GROUP_DESIGN))
