# Flow configuration

DESIGN := epdcch
LANES ?= 4
THREADS ?= 4
# Detailed routing is most of the run and scales with threads
ROUTE_THREADS ?= 7

# Kit and flow platform, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/setRC.tcl $(wildcard $(PLATFORM_DIR)/lib/sg13g2_stdcell_*_1p*V_*C.lib)

# RTL from the design description, or every Verilog file in rtl/
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.v))
RTL_INCLUDE ?= rtl

# Build folders, one run folder for each lane count
BUILD ?= build
TECH_DIR := $(BUILD)/tech
RUN ?= $(DESIGN)$(if $(filter-out 4,$(LANES)),-lanes$(LANES))
RUN_DIR := $(BUILD)/$(RUN)
