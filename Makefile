# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

.PHONY: all ci signoff model
all: place

# tool names and the synthesis recipe
include tools/tools.mk

# testbench runs
include tb/bench.mk

# protocol models (outside CI)
include models/model.mk

# floorplan, placement, clock tree, routing, views
include flow/flow.mk

# clock tree, routing, GDS and hand-off views
-include flow/route.mk

# the project's own checks of targets that sign-off does not measure
-include scripts/checks.mk
