# Chalawan-EPDCCH build

include flow/config.mk

export TECH_DIR RUN_DIR LANES RTL_FILES RTL_INCLUDE
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_FILES := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc) \
  $(TECH_DIR)/kit.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/layers.tcl $(TECH_DIR)/rc.tcl
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(shell sed -n 's/^set kit_macro_lefs {\(.*\)}/\1/p' $(TECH_DIR)/kit.tcl 2>/dev/null)

.PHONY: all tech synth unit-sizes floorplan pdn global_place place cts grt drt eco eco_last finish pictures views handoff signoff ci-flow ci \
  check-floorplan check-floorplan-bad check-floorplan-bad-die check-sdc signoff-early clean

all: place

# Run a stage unless its stamp holds the md5 of its inputs and settings
# Arguments: name, folder, input files, settings, output file, command.
define stage
	@mkdir -p $(2)
	@key=$$(cat $(3) | md5sum | cut -c1-32)-$$(echo '$(4)' | md5sum | cut -c1-32); \
	stamp=$(2)/$(1).md5; \
	if [ -f $(5) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log $(2)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(6) ) > $(2)/$(1).log 2>&1; then \
	    echo $$key > $$stamp; \
	    grep -h -E '^(synth|unit_sizes|floorplan|timing|scan|place|tech|image|picture|clock|cts|global_route|route|eco|finish|gds|views|pin_order|view_check):' $(2)/$(1).log || true; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(2)/$(1).log; \
	    echo "$(1): FAILED after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	fi
endef

# Generate the technology set-up
tech:
	$(call stage,tech,$(TECH_DIR),flow/tech.tcl flow/settings.tcl $(KIT_FILES),$(FLOW_HOME) $(PDK_ROOT),$(TECH_DIR)/cells.tcl,\
	  openroad -no_init -no_splash -exit flow/tech.tcl)

# Synthesize
synth: tech
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call stage,synth,$(RUN_DIR),flow/synth.tcl flow/abc_delay.script flow/settings.tcl $(TECH_DIR)/kit.tcl \
	  $(TECH_DIR)/cells.tcl $(RTL_FILES) $(wildcard $(RTL_INCLUDE)/*.vh),LANES=$(LANES) $(RTL_FILES),$(RUN_DIR)/synth.v,\
	  yosys -c flow/synth.tcl)

# Size each unit of the top level, with the flat synthesis for comparison
unit-sizes: synth
	$(call stage,unit_sizes,$(RUN_DIR),scripts/unit_sizes.tcl flow/abc_delay.script flow/settings.tcl $(TECH_DIR)/kit.tcl \
	  $(TECH_DIR)/cells.tcl $(RTL_FILES) $(wildcard $(RTL_INCLUDE)/*.vh) $(RUN_DIR)/synth_cells.txt $(RUN_DIR)/synth_stat.txt $(RUN_DIR)/synth.v,LANES=$(LANES) $(RTL_FILES),\
	  $(RUN_DIR)/unit_sizes.txt,yosys -c scripts/unit_sizes.tcl)

# Floorplan with scan replacement
floorplan: synth
	$(call stage,floorplan,$(RUN_DIR),flow/floorplan.tcl $(STAGE_FILES) $(RUN_DIR)/synth.v,THREADS=$(THREADS),\
	  $(RUN_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: floorplan
	$(call stage,pdn,$(RUN_DIR),flow/pdn.tcl $(STAGE_FILES) $(RUN_DIR)/2_floorplan.odb,THREADS=$(THREADS),\
	  $(RUN_DIR)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

# Global placement and scan stitching
global_place: pdn
	$(call stage,global_place,$(RUN_DIR),flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_FILES) $(RUN_DIR)/3_pdn.odb,\
	  THREADS=$(THREADS),$(RUN_DIR)/4_1_global.odb,$(OPENROAD) flow/global_place.tcl)

# Repair, detailed placement and a picture
place: global_place
	$(call stage,place,$(RUN_DIR),flow/place.tcl flow/layout_image.py $(STAGE_FILES) $(RUN_DIR)/4_1_global.odb,\
	  THREADS=$(THREADS),$(RUN_DIR)/4_place.png,$(OPENROAD) flow/place.tcl && \
	  klayout -zz -r flow/layout_image.py -rd def_file=$(RUN_DIR)/4_place.def -rd "lef_files=$(IMAGE_LEFS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd image=$(RUN_DIR)/4_place.png)

# Clock tree, setup and hold repair
cts: place
	$(call stage,cts,$(RUN_DIR),flow/cts.tcl flow/backend.tcl scripts/clock_report.tcl $(STAGE_FILES) $(RUN_DIR)/4_place.odb,\
	  THREADS=$(THREADS),$(RUN_DIR)/5_cts.odb,$(OPENROAD) flow/cts.tcl)

# Global routing and antenna repair
grt: cts
	$(call stage,global_route,$(RUN_DIR),flow/global_route.tcl flow/backend.tcl scripts/clock_report.tcl $(STAGE_FILES) $(TECH_DIR)/routing.tcl \
	  $(RUN_DIR)/5_cts.odb,THREADS=$(THREADS),$(RUN_DIR)/6_grt.odb,$(OPENROAD) flow/global_route.tcl)

# Detailed routing and extraction
drt: grt
	$(call stage,detailed_route,$(RUN_DIR),flow/detailed_route.tcl flow/backend.tcl flow/extract.tcl $(STAGE_FILES) \
	  $(RUN_DIR)/6_grt.odb,ROUTE_THREADS=$(ROUTE_THREADS),$(RUN_DIR)/7_route.odb,\
	  openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detailed_route.tcl)

# Timing ECO on the routed database, in two rounds
# The second round repairs what the first round's own buffers and reroutes left, and runs when nothing is left.
ECO_RUN = openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco.tcl
eco: drt
	$(call stage,eco,$(RUN_DIR),flow/eco.tcl flow/backend.tcl flow/extract.tcl scripts/clock_report.tcl $(STAGE_FILES) $(RUN_DIR)/7_route.odb \
	  $(RUN_DIR)/route_spef/slow.spef $(RUN_DIR)/route_spef/fast.spef,ROUTE_THREADS=$(ROUTE_THREADS),$(RUN_DIR)/8_eco.odb,\
	  ECO_FROM=7_route ECO_FROM_SPEF=route_spef ECO_TO=8_eco_1 ECO_TO_SPEF=eco_1_spef $(ECO_RUN) && \
	  ECO_FROM=8_eco_1 ECO_FROM_SPEF=eco_1_spef ECO_TO=8_eco ECO_TO_SPEF=eco_spef $(ECO_RUN))

# Last timing ECO on the routed database: slow gates of the paths that extraction leaves short
eco_last: eco
	$(call stage,eco_last,$(RUN_DIR),flow/eco_last.tcl flow/backend.tcl flow/extract.tcl $(STAGE_FILES) \
	  $(RUN_DIR)/8_eco.odb $(RUN_DIR)/eco_spef/slow.spef $(RUN_DIR)/eco_spef/fast.spef,ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(RUN_DIR)/8_eco_last.odb,openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco_last.tcl)

# Fill, final database, netlists, extraction, GDS and a picture
FINAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(shell sed -n 's/^set kit_macro_lefs {\(.*\)}/\1/p' $(TECH_DIR)/kit.tcl 2>/dev/null)
FINAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(shell sed -n '/^set macro_masters {/,/^}/p' flow/settings.tcl | grep -o 'RM_[A-Za-z0-9_]*'),\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
finish: eco_last
	$(call stage,finish,$(RUN_DIR),flow/finish.tcl flow/backend.tcl flow/extract.tcl scripts/clock_report.tcl scripts/cell_classes.tcl \
	  scripts/stream_gds.py flow/layout_image.py $(STAGE_FILES) $(RUN_DIR)/8_eco_last.odb,THREADS=$(THREADS) $(FINAL_GDS),\
	  $(RUN_DIR)/final.gds,$(OPENROAD) flow/finish.tcl && \
	  klayout -zz -r scripts/stream_gds.py -rd def_file=$(RUN_DIR)/final.def -rd "lef_files=$(FINAL_LEFS)" \
	    -rd "gds_files=$(FINAL_GDS)" -rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    -rd design=$(DESIGN) -rd output=$(RUN_DIR)/final.gds && \
	  klayout -zz -r flow/layout_image.py -rd def_file=$(RUN_DIR)/final.def -rd "lef_files=$(FINAL_LEFS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd image=$(RUN_DIR)/final.png)

# Pictures of the global routes' usage by gcell, of the routed clock nets and of the clock tree cells by level
# OpenROAD draws the first two without a display, from the stored databases, and KLayout the third from OpenROAD's shapes.
PICTURE_RUNTIME = $(abspath $(RUN_DIR))/pictures_runtime
PICTURE_RUN = XDG_RUNTIME_DIR=$(PICTURE_RUNTIME) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_pictures.tcl
pictures: finish
	$(call stage,pictures,$(RUN_DIR),scripts/layout_pictures.tcl scripts/clock_levels.py scripts/cell_classes.tcl $(STAGE_FILES) \
	  $(RUN_DIR)/6_grt.odb $(RUN_DIR)/final.odb,,$(RUN_DIR)/reports/final_clock_levels.png,\
	  mkdir -p -m 700 $(PICTURE_RUNTIME) && \
	  PICTURE_KIND=congestion PICTURE_ODB=$(RUN_DIR)/6_grt.odb PICTURE_PNG=$(RUN_DIR)/reports/grt_congestion.png $(PICTURE_RUN) && \
	  PICTURE_KIND=clock PICTURE_ODB=$(RUN_DIR)/final.odb PICTURE_PNG=$(RUN_DIR)/reports/final_clock_nets.png $(PICTURE_RUN) && \
	  PICTURE_KIND=clock_levels PICTURE_ODB=$(RUN_DIR)/final.odb PICTURE_PNG=$(RUN_DIR)/reports/final_clock_levels.png $(PICTURE_RUN))

# Hand-off views, each timing view and each mode's constraints in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output, which would hide hold at the top.
VIEW_DIR := $(RUN_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
views: finish
	$(call stage,views,$(RUN_DIR),flow/views.tcl flow/view_constraints.tcl flow/abstract.tcl scripts/pin_order.tcl \
	  $(STAGE_FILES) $(RUN_DIR)/final.odb $(RUN_DIR)/final.gds $(RUN_DIR)/final.v \
	  $(foreach corner,$(VIEW_CORNERS),$(RUN_DIR)/spef/$(corner).spef),THREADS=$(THREADS),$(VIEW_DIR)/$(DESIGN)_pins.csv,\
	  rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR) && \
	  for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done && \
	  for mode in $(VIEW_MODES); do VIEW_MODE=$$mode $(OPENROAD) flow/view_constraints.tcl || exit 1; done && \
	  $(OPENROAD) flow/abstract.tcl && \
	  cp $(RUN_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds && cp $(RUN_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v && \
	  for corner in $(VIEW_CORNERS); do cp $(RUN_DIR)/spef/$$corner.spef $(VIEW_DIR)/$(DESIGN)_$$corner.spef || exit 1; done && \
	  PIN_ODB=$(RUN_DIR)/final.odb PIN_CSV=$(VIEW_DIR)/$(DESIGN)_pins.csv PIN_TEXT=$(VIEW_DIR)/$(DESIGN)_pins.txt \
	    $(OPENROAD) scripts/pin_order.tcl && \
	  ls -l $(VIEW_DIR))

# Show the pin-order check failing on two antenna pins swapped in memory
PIN_ORDER_SWAP ?= ant_data[31] ant_data[32]
.PHONY: pin-order-bad
pin-order-bad:
	@mkdir -p $(RUN_DIR)/pin_order_bad
	@if PIN_ODB=$(RUN_DIR)/final.odb PIN_CSV=$(RUN_DIR)/pin_order_bad/pins.csv PIN_TEXT=$(RUN_DIR)/pin_order_bad/pins.txt \
	  PIN_ORDER_SWAP="$(PIN_ORDER_SWAP)" $(OPENROAD) scripts/pin_order.tcl > $(RUN_DIR)/pin_order_bad/pin_order.log 2>&1; then \
	  cat $(RUN_DIR)/pin_order_bad/pin_order.log; echo "pin-order-bad: the check passed on swapped pins"; exit 1; \
	fi
	@grep -q 'FAIL antenna order broken' $(RUN_DIR)/pin_order_bad/pin_order.log || \
	  { tail -n 5 $(RUN_DIR)/pin_order_bad/pin_order.log; echo "pin-order-bad: failed for another cause"; exit 1; }
	@grep -E '^pin_order: (swapped|FAIL)' $(RUN_DIR)/pin_order_bad/pin_order.log
	@echo "pin-order-bad: the check failed on $(PIN_ORDER_SWAP) swapped, as it must"

# Compare the timing views with the block at the slow and fast corners
# The tolerance is derived in the integration notes.
VIEW_INPUT ?= desc_data[0]
VIEW_OUTPUT ?= ant_data[0]
VIEW_TOLERANCE ?= 0.010
.PHONY: view-check
view-check: views
	$(call stage,view_check,$(RUN_DIR),scripts/view_check.tcl $(STAGE_FILES) $(RUN_DIR)/final.odb \
	  $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib $(RUN_DIR)/spef/slow.spef $(RUN_DIR)/spef/fast.spef,\
	  $(VIEW_INPUT) $(VIEW_OUTPUT) $(VIEW_TOLERANCE),$(VIEW_DIR)/view_check.txt,\
	  rm -f $(VIEW_DIR)/view_check.txt && \
	  for corner in slow fast; do VIEW_CORNER=$$corner VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_$$corner.lib \
	    VIEW_INPUT='$(VIEW_INPUT)' VIEW_OUTPUT='$(VIEW_OUTPUT)' VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	    $(OPENROAD) scripts/view_check.tcl > $(RUN_DIR)/view_check_$$corner.log 2>&1; status=$$?; \
	    grep '^view_check:' $(RUN_DIR)/view_check_$$corner.log | tee -a $(VIEW_DIR)/view_check.tmp; \
	    [ $$status -eq 0 ] || exit 1; done && \
	  mv $(VIEW_DIR)/view_check.tmp $(VIEW_DIR)/view_check.txt)

# Hand the block over: the views, the technology set-up and the records of make signoff
# The records come from the project's checks in make signoff, so run this after it. A missing or stale
# record stops the hand-off.
HANDOFF_TECH := cells.txt cells.tcl layers.tcl rc.tcl kit.tcl
HANDOFF_RECORDS := correlation.txt correlation margins.txt margins
.PHONY: handoff
handoff: views view-check
	@for file in $(HANDOFF_TECH); do \
	  test -s $(TECH_DIR)/$$file || { echo "handoff: no $(TECH_DIR)/$$file"; exit 1; }; \
	done
	@for record in $(HANDOFF_RECORDS); do \
	  test -e $(RUN_DIR)/$$record || { echo "handoff: no $(RUN_DIR)/$$record, run make signoff first"; exit 1; }; \
	  test $(RUN_DIR)/$$record -nt $(RUN_DIR)/7_route.odb || \
	    { echo "handoff: $(RUN_DIR)/$$record is older than the routed block"; exit 1; }; \
	done
	@test -s $(RUN_DIR)/correlation.txt && test -s $(RUN_DIR)/margins.txt || \
	  { echo "handoff: a record summary is empty"; exit 1; }
	rm -rf $(VIEW_DIR)/tech $(VIEW_DIR)/correlation $(VIEW_DIR)/margins
	mkdir -p $(VIEW_DIR)/tech
	cp $(addprefix $(TECH_DIR)/,$(HANDOFF_TECH)) $(VIEW_DIR)/tech/
	cp -r $(addprefix $(RUN_DIR)/,$(HANDOFF_RECORDS)) $(VIEW_DIR)/
	@echo "handoff: views, technology set-up and records in $(VIEW_DIR)"
	@ls -l $(VIEW_DIR) $(VIEW_DIR)/tech

# Run the flow to GDS, sign off, and run the project's own checks
# Both parts run whatever the first gives, and the target fails if either fails.
# A whole run records its figures in runs/signoff.csv, to be committed with its run record
SIGNOFF_ARGS ?= -j 8 --record
signoff: views pictures
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	RUN_DIR=$(RUN_DIR) bash scripts/own_checks.sh || status=1; \
	exit $$status

# Check that every SDC name matched something
check-sdc:
	@if grep -h -E 'WARNING STA-[0-9]+.*(not found|no valid objects|matches nothing)' $(RUN_DIR)/floorplan.log $(RUN_DIR)/global_place.log; then \
	  echo "check-sdc: the constraints name objects that do not exist"; exit 1; \
	fi
	@echo "check-sdc: every constraint matched"

# Hold the placed design to the floorplan and scan targets
# The check reads the detailed placement where it is newer than the global one.
CHECK_ODB ?= $(shell if [ $(RUN_DIR)/4_place.odb -nt $(RUN_DIR)/4_1_global.odb ]; then echo $(RUN_DIR)/4_place.odb; \
  else echo $(RUN_DIR)/4_1_global.odb; fi)
check-floorplan:
	SETTINGS=flow/settings.tcl FLOORPLAN_ODB=$(RUN_DIR)/2_floorplan.odb PLACED_ODB=$(CHECK_ODB) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show the check failing on settings with a port group on the wrong edge
check-floorplan-bad:
	@if SETTINGS=tests/cases/floorplan_wrong_pin_side.tcl FLOORPLAN_ODB=$(RUN_DIR)/2_floorplan.odb \
	  PLACED_ODB=$(CHECK_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(RUN_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed on a wrong pin side"; exit 1; \
	fi
	@grep -q 'FAIL .* off the east edge' $(RUN_DIR)/check_floorplan_bad.log || \
	  { tail -n 5 $(RUN_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: failed for another cause"; exit 1; }
	@grep 'FAIL' $(RUN_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the wrong pin side, as it must"

# Show the check failing on settings with a die two sites wider than the frozen outline
check-floorplan-bad-die:
	@if SETTINGS=tests/cases/floorplan_wrong_die.tcl FLOORPLAN_ODB=$(RUN_DIR)/2_floorplan.odb \
	  PLACED_ODB=$(CHECK_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(RUN_DIR)/check_floorplan_bad_die.log 2>&1; then \
	  echo "check-floorplan-bad-die: the check passed on a wrong die"; exit 1; \
	fi
	@grep -q 'FAIL die .* outline' $(RUN_DIR)/check_floorplan_bad_die.log || \
	  { tail -n 5 $(RUN_DIR)/check_floorplan_bad_die.log; echo "check-floorplan-bad-die: failed for another cause"; exit 1; }
	@grep 'FAIL' $(RUN_DIR)/check_floorplan_bad_die.log
	@echo "check-floorplan-bad-die: the check failed on a die off the frozen outline, as it must"

# Run the flow through detailed placement, as CI does
# The floorplan check reads the legal placement: global placement may leave a cell's centre a fraction of a
# micron inside the keep-out, as it did in run r14, and detailed placement moves it out.
ci-flow: place check-sdc
	$(MAKE) check-floorplan CHECK_ODB=$(RUN_DIR)/4_place.odb

# Check constraints on the placed database
signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(RUN_DIR)/4_place.odb

# Run the landing checks
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(RUN_DIR) $(TECH_DIR)

# Shift a pattern through every scan chain
SCAN_ODB ?= $(RUN_DIR)/4_place.odb
.PHONY: scan-shift
scan-shift:
	SCAN_ODB=$(SCAN_ODB) bash scripts/scan_shift

# Layer RC fit to extraction, correlation and stage margins on the routed block
# The technology set-up takes flow/rc_fit.tcl in place of the platform's layer RC, so a new fit reruns the flow.
KIT_FILES += $(wildcard flow/rc_fit.tcl)
ROUTED_DB ?= $(firstword $(wildcard $(RUN_DIR)/final.odb $(RUN_DIR)/8_eco_last.odb $(RUN_DIR)/8_eco.odb) $(RUN_DIR)/7_route.odb)
MARGIN_ROUTE_DB ?= $(RUN_DIR)/7_route.odb
RC_FIT_OUTPUT ?= flow/rc_fit.tcl
RC_FIT_ON ?= estimate
RC_FIT_DIR := $(RUN_DIR)/rc_fit
CORRELATION_CAP_SCALE ?= 1.0
CORRELATION_DIR ?= $(RUN_DIR)/correlation
CORRELATION_SUMMARY ?= $(RUN_DIR)/correlation.txt
export ROUTED_DB RC_FIT_OUTPUT RC_FIT_ON RC_FIT_DIR CORRELATION_CAP_SCALE CORRELATION_DIR CORRELATION_SUMMARY

.PHONY: rc-fit correlation correlation-bad margins

# Fit layer RC to OpenRCX on the routed database
# RC_FIT_ON=estimate fits on the lengths that the estimates build, RC_FIT_ON=routed on the routed wires.
rc-fit:
	@mkdir -p $(RC_FIT_DIR)
	@echo "rc-fit: fitting on $(ROUTED_DB), log $(RC_FIT_DIR)/rc_fit.log"
	@if RC_FIT_DB=$(ROUTED_DB) $(OPENROAD) scripts/rc_fit.tcl > $(RC_FIT_DIR)/rc_fit.log 2>&1; then \
	  grep -v -E '^\[(INFO|WARNING)' $(RC_FIT_DIR)/rc_fit.log; \
	else \
	  tail -n 20 $(RC_FIT_DIR)/rc_fit.log; echo "rc-fit: FAILED"; exit 1; \
	fi

# Compare the placement and global-route estimates with extraction on long nets and on the worst setup paths
# The record judges the global-route estimate, the last one before detailed routing.
correlation:
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(CORRELATION_SUMMARY)
	@echo "correlation: log $(CORRELATION_DIR)/correlation.log"
	@$(OPENROAD) scripts/correlation.tcl > $(CORRELATION_DIR)/correlation.log 2>&1; status=$$?; \
	if [ -f $(CORRELATION_SUMMARY) ]; then cat $(CORRELATION_SUMMARY); else tail -n 20 $(CORRELATION_DIR)/correlation.log; fi; \
	if [ $$status -ne 0 ]; then echo "correlation: FAILED"; exit 1; fi

# Show the correlation failing on an estimate with half as much capacitance again
correlation-bad:
	@mkdir -p $(RUN_DIR)
	@if $(MAKE) --no-print-directory correlation CORRELATION_CAP_SCALE=1.5 CORRELATION_DIR=$(RUN_DIR)/correlation_bad \
	  CORRELATION_SUMMARY=$(RUN_DIR)/correlation_bad.txt > $(RUN_DIR)/correlation_bad.log 2>&1; then \
	  cat $(RUN_DIR)/correlation_bad.log; echo "correlation-bad: the check passed on a scaled estimate"; exit 1; \
	fi
	@grep -q '^nets over 100 um within 10% .*FAIL$$' $(RUN_DIR)/correlation_bad.log || \
	  { tail -n 20 $(RUN_DIR)/correlation_bad.log; echo "correlation-bad: failed for another cause"; exit 1; }
	@grep -E '(PASS|FAIL)$$' $(RUN_DIR)/correlation_bad.log
	@echo "correlation-bad: the check failed on capacitance scaled by 1.5, as it must"

# Compare routed, extracted core_clk setup with the clock tree stage and its margin
margins:
	@mkdir -p $(RUN_DIR)/margins
	@rm -f $(RUN_DIR)/margins/cts.txt $(RUN_DIR)/margins.txt
	@echo "margins: logs $(RUN_DIR)/margins/cts.log and route.log"
	@export MARGIN_DIR=$(RUN_DIR)/margins MARGIN_CTS_DB=$(RUN_DIR)/5_cts.odb MARGIN_ROUTE_DB=$(MARGIN_ROUTE_DB) \
	  MARGIN_SUMMARY=$(RUN_DIR)/margins.txt; \
	MARGIN_STAGE=cts $(OPENROAD) scripts/margins.tcl > $(RUN_DIR)/margins/cts.log 2>&1 && \
	  MARGIN_STAGE=route $(OPENROAD) scripts/margins.tcl > $(RUN_DIR)/margins/route.log 2>&1; status=$$?; \
	if [ -f $(RUN_DIR)/margins.txt ]; then cat $(RUN_DIR)/margins.txt; else tail -n 20 $(RUN_DIR)/margins/*.log; fi; \
	if [ $$status -ne 0 ]; then echo "margins: FAILED"; exit 1; fi

# Compare hold slack per endpoint on the global routes and extracted, and propose the global routing hold margins
# Each database and corner is timed in a session of its own, as signoff times them.
HOLD_GRT_DB ?= $(RUN_DIR)/6_grt.odb
HOLD_ROUTE_DB ?= $(RUN_DIR)/7_route.odb
HOLD_SPEF_DIR ?= $(RUN_DIR)/route_spef
HOLD_DIR ?= $(RUN_DIR)/hold_margin
HOLD_SUMMARY ?= $(RUN_DIR)/hold_margin.txt
.PHONY: hold-margin
hold-margin:
	@for file in $(HOLD_GRT_DB) $(HOLD_ROUTE_DB) $(HOLD_SPEF_DIR)/slow.spef $(HOLD_SPEF_DIR)/fast.spef; do \
	  test -r $$file || { echo "hold-margin: no file $$file"; echo "hold-margin: FAILED"; exit 1; }; \
	done
	@mkdir -p $(HOLD_DIR) $(dir $(HOLD_SUMMARY))
	@rm -f $(HOLD_DIR)/*.tsv $(HOLD_SUMMARY)
	@export HOLD_DIR=$(HOLD_DIR) HOLD_GRT_DB=$(HOLD_GRT_DB) HOLD_ROUTE_DB=$(HOLD_ROUTE_DB) \
	  HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) HOLD_SUMMARY=$(HOLD_SUMMARY); \
	for run in grt:slow grt:fast route:slow route:fast report:; do \
	  stage=$${run%%:*}; corner=$${run#*:}; log=$(HOLD_DIR)/$$stage$${corner:+_$$corner}.log; \
	  echo "hold-margin: $$stage$${corner:+ at the $$corner corner}, log $$log"; \
	  if ! HOLD_STAGE=$$stage HOLD_CORNERS=$$corner $(OPENROAD) scripts/hold_margin.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "hold-margin: FAILED"; exit 1; \
	  fi; \
	  grep '^hold_margin:' $$log; \
	done
	@cat $(HOLD_SUMMARY)

# Trace every core_clk flop's clock path on the routed block, with its branches and slowest wires
CLOCK_PATHS_DB ?= $(RUN_DIR)/final.odb
.PHONY: clock-paths
clock-paths:
	@mkdir -p $(RUN_DIR)/reports
	@echo "clock-paths: log $(RUN_DIR)/clock_paths.log"
	@CLOCK_PATHS_DB=$(CLOCK_PATHS_DB) CLOCK_PATHS_SPEF=$(RUN_DIR)/spef/slow.spef \
	  CLOCK_PATHS_TSV=$(RUN_DIR)/reports/clock_paths.tsv $(OPENROAD) scripts/clock_paths.tcl > $(RUN_DIR)/clock_paths.log 2>&1 || \
	  { tail -n 20 $(RUN_DIR)/clock_paths.log; echo "clock-paths: FAILED"; exit 1; }
	@python3 scripts/clock_paths.py $(RUN_DIR)/reports/clock_paths.tsv > $(RUN_DIR)/reports/clock_paths.txt
	@cat $(RUN_DIR)/reports/clock_paths.txt

# Count the clock tree's cells by size and by level from the clock ports
.PHONY: tree-cells
tree-cells:
	@mkdir -p $(RUN_DIR)/reports
	@TREE_ODB=$(RUN_DIR)/final.odb TREE_REPORT=$(RUN_DIR)/reports/tree_cells.txt \
	  $(OPENROAD) scripts/tree_cells.tcl > $(RUN_DIR)/tree_cells.log 2>&1 || \
	  { tail -n 20 $(RUN_DIR)/tree_cells.log; echo "tree-cells: FAILED"; exit 1; }
	@cat $(RUN_DIR)/reports/tree_cells.txt

# Write the supply feed points for static IR drop, from the power grid
# Another pitch goes to a file of its own, for a configuration outside the repository.
FEED_PITCH_UM ?= 100
POWER_SOURCES ?= signoff/power_sources.toml
.PHONY: power-sources
power-sources: pdn
	POWER_ODB=$(RUN_DIR)/3_pdn.odb POWER_SOURCES=$(POWER_SOURCES) FEED_PITCH_UM=$(FEED_PITCH_UM) \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Prove the surviving mutants equal to the RTL at their ports
# Each proof runs up to three solver processes and stops at its own time-out.
.PHONY: prove-mutants prove-mutants-bad
prove-mutants:
	python3 scripts/prove_mutants

# Show the proof finding a difference in mutant 1, which the bench kills
prove-mutants-bad:
	python3 scripts/prove_mutants 1 --expect-fail

# Compare the surviving mutants with the RTL at every output, cycle by cycle, in simulation
# The sweep runs three simulations at a time. Logs and differing traces stay in SWEEP_DIR.
SWEEP_DIR ?= build/sweep_mutants
.PHONY: sweep-mutants sweep-mutants-bad
sweep-mutants:
	python3 scripts/sweep_mutants --work $(SWEEP_DIR)/survivors

# Show the sweep finding a difference in mutant 1, which the bench kills
sweep-mutants-bad:
	@rm -f $(SWEEP_DIR)/bad/verdict.txt
	@if python3 scripts/sweep_mutants 1 --work $(SWEEP_DIR)/bad; then \
	  echo "sweep-mutants-bad: mutant 1 matched the RTL in every run"; exit 1; \
	fi
	@grep -q '^SWEEP_MUTANTS FAIL: mutant 1 differs at cycle' $(SWEEP_DIR)/bad/verdict.txt || \
	  { echo "sweep-mutants-bad: the sweep failed for another cause"; exit 1; }
	@echo "sweep-mutants-bad: the sweep failed on mutant 1, as it must"
