# Layout stages

include tools/pnr.mk

LAYOUT_SCRIPTS := flow/scripts
LAYOUT_COMMON := $(LAYOUT_SCRIPTS)/stage.tcl $(LAYOUT_SCRIPTS)/load.tcl tools/pnr.mk tools/pnr_hooks.tcl flow/layout.mk
LAYOUT_BUILD ?= $(BUILD)
PC_VIEWS := $(LAYOUT_BUILD)/mie_pc/views
PC_VIEW_FILES := $(PC_VIEWS)/mie_pc.lef $(PC_VIEWS)/mie_pc_slow.lib $(PC_VIEWS)/mie_pc_typical.lib $(PC_VIEWS)/mie_pc_fast.lib
VIEWER_RUN ?= openroad -exit -no_init -threads $(THREADS)
PICTURE_WIDTH ?= 1600

FLOORPLAN_STEPS := floorplan macros pins taps
SCAN_STEPS := scan_swap
PDN_STEPS := pdn
GLOBAL_PLACE_STEPS := fences global_place scan_stitch
PLACE_STEPS := place
CTS_STEPS := cts
GLOBAL_ROUTE_STEPS := clocked global_route
ROUTE_STEPS := clocked route
FILL_STEPS := fill
ECO_STEPS := clocked eco
FINAL_STEPS := final
ROUTE_MODES := func shift

.PHONY: floorplan-pc floorplan-top place-pc place-top abstract-pc sram-read figures power-sources floorplan-check floorplan-check-test \
	scan-shift scan-shift-test route-pc route-top route-check route-check-test route-figures

# one layout session: level, input, steps, output without suffix, DEF wanted, constraints, extra variables
define run_layout
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	LEVEL=$(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) STAGE_IN=$(abspath $(2)) \
	NETLIST=$(abspath $(LAYOUT_BUILD)/$(1)/1_synth.v) SDC_FILE=$(abspath $(6)) BLOCK_VIEWS=$(abspath $(PC_VIEWS)) \
	STAGE_STEPS="$(3)" STAGE_OUT=$(if $(4),$(abspath $(4))) STAGE_DEF=$(5) $(7) \
	$(PNR_RUN) $(LAYOUT_SCRIPTS)/stage.tcl 2>&1 | tee $(LAYOUT_BUILD)/$(1)/logs/$(basename $(notdir $@)).log
endef

scripts_of = $(LAYOUT_SCRIPTS)/settings_$(1).tcl $(foreach step,$(2),$(LAYOUT_SCRIPTS)/$(step).tcl)

# stages of one level: level, name of its constraints variable, further floorplan inputs
# The constraints are named, not given, because the Makefile sets them after including this file.
define layout_level
$(LAYOUT_BUILD)/$(1)/2_1_floorplan.sha: $(LAYOUT_BUILD)/$(1)/1_synth.v $(3) FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/1_synth.v $$(SDC_FILES) $(LAYOUT_COMMON) $$(call scripts_of,$(1),$(FLOORPLAN_STEPS)) $(3),$(FLOORPLAN_STEPS))

$(LAYOUT_BUILD)/$(1)/2_1_floorplan.odb: $(LAYOUT_BUILD)/$(1)/2_1_floorplan.sha
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/1_synth.v,$(FLOORPLAN_STEPS),$(LAYOUT_BUILD)/$(1)/2_1_floorplan,1,$$($(2)))

$(LAYOUT_BUILD)/$(1)/2_2_scan.sha: $(LAYOUT_BUILD)/$(1)/2_1_floorplan.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/2_1_floorplan.sha $$(call scripts_of,$(1),$(SCAN_STEPS)),$(SCAN_STEPS))

$(LAYOUT_BUILD)/$(1)/2_2_scan.odb: $(LAYOUT_BUILD)/$(1)/2_2_scan.sha $(LAYOUT_BUILD)/$(1)/2_1_floorplan.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/2_1_floorplan.odb,$(SCAN_STEPS),$(LAYOUT_BUILD)/$(1)/2_2_scan,0,$$($(2)))

$(LAYOUT_BUILD)/$(1)/3_pdn.sha: $(LAYOUT_BUILD)/$(1)/2_2_scan.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/2_2_scan.sha $$(call scripts_of,$(1),$(PDN_STEPS)),$(PDN_STEPS))

$(LAYOUT_BUILD)/$(1)/3_pdn.odb: $(LAYOUT_BUILD)/$(1)/3_pdn.sha $(LAYOUT_BUILD)/$(1)/2_2_scan.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/2_2_scan.odb,$(PDN_STEPS),$(LAYOUT_BUILD)/$(1)/3_pdn,0,$$($(2)))

$(LAYOUT_BUILD)/$(1)/4_1_global_place.sha: $(LAYOUT_BUILD)/$(1)/3_pdn.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/3_pdn.sha $$(call scripts_of,$(1),$(GLOBAL_PLACE_STEPS)),$(GLOBAL_PLACE_STEPS))

$(LAYOUT_BUILD)/$(1)/4_1_global_place.odb: $(LAYOUT_BUILD)/$(1)/4_1_global_place.sha $(LAYOUT_BUILD)/$(1)/3_pdn.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/3_pdn.odb,$(GLOBAL_PLACE_STEPS),$(LAYOUT_BUILD)/$(1)/4_1_global_place,0,$$($(2)))

$(LAYOUT_BUILD)/$(1)/4_place.sha: $(LAYOUT_BUILD)/$(1)/4_1_global_place.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/4_1_global_place.sha $$(call scripts_of,$(1),$(PLACE_STEPS)),$(PLACE_STEPS))

$(LAYOUT_BUILD)/$(1)/4_place.odb: $(LAYOUT_BUILD)/$(1)/4_place.sha $(LAYOUT_BUILD)/$(1)/4_1_global_place.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/4_1_global_place.odb,$(PLACE_STEPS),$(LAYOUT_BUILD)/$(1)/4_place,1,$$($(2)))

$(LAYOUT_BUILD)/$(1)/4_place.def: $(LAYOUT_BUILD)/$(1)/4_place.odb

# placed timing, congestion and picture
$(LAYOUT_BUILD)/$(1)/reports/place.log: $(LAYOUT_BUILD)/$(1)/4_place.odb $(LAYOUT_SCRIPTS)/report_place.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/4_place.odb,report_place,,0,$$($(2)),REPORTS=$$(abspath $$(@D))) > $$@.new && mv $$@.new $$@

$(LAYOUT_BUILD)/$(1)/place.png: $(LAYOUT_BUILD)/$(1)/4_place.def $(LAYOUT_SCRIPTS)/picture.tcl
	LEVEL=$(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BLOCK_VIEWS=$(abspath $(PC_VIEWS)) \
	PICTURE_DEF=$$< PICTURE_OUT=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(VIEWER_RUN) $(LAYOUT_SCRIPTS)/picture.tcl > $(LAYOUT_BUILD)/$(1)/logs/picture.log 2>&1
endef

$(eval $(call layout_level,mie_pc,PC_SDC,))
$(eval $(call layout_level,mie_top,TOP_SDC,$(PC_VIEW_FILES)))

# routed stages of one level: level, name of its constraints variable
# Each stage after the tree reads the constraints again with propagated clocks (clocked.tcl).
define route_level
$(LAYOUT_BUILD)/$(1)/5_1_cts.sha: $(LAYOUT_BUILD)/$(1)/4_place.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/4_place.sha $$(call scripts_of,$(1),$(CTS_STEPS)),$(CTS_STEPS))

$(LAYOUT_BUILD)/$(1)/5_1_cts.odb: $(LAYOUT_BUILD)/$(1)/5_1_cts.sha $(LAYOUT_BUILD)/$(1)/4_place.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/4_place.odb,$(CTS_STEPS),$(LAYOUT_BUILD)/$(1)/5_1_cts,0,$$($(2)),\
	SHIFT_SDC_FILE=$$(abspath $$(subst _func,_shift,$$($(2)))))

$(LAYOUT_BUILD)/$(1)/5_2_global_route.sha: $(LAYOUT_BUILD)/$(1)/5_1_cts.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/5_1_cts.sha $$(call scripts_of,$(1),$(GLOBAL_ROUTE_STEPS)) $(LAYOUT_SCRIPTS)/skew.tcl,$(GLOBAL_ROUTE_STEPS))

$(LAYOUT_BUILD)/$(1)/5_2_global_route.odb: $(LAYOUT_BUILD)/$(1)/5_2_global_route.sha $(LAYOUT_BUILD)/$(1)/5_1_cts.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/5_1_cts.odb,$(GLOBAL_ROUTE_STEPS),$(LAYOUT_BUILD)/$(1)/5_2_global_route,0,$$($(2)),\
	REPORTS=$$(abspath $(LAYOUT_BUILD)/$(1)/reports))

$(LAYOUT_BUILD)/$(1)/5_3_route.sha: $(LAYOUT_BUILD)/$(1)/5_2_global_route.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/5_2_global_route.sha $$(call scripts_of,$(1),$(ROUTE_STEPS)),$(ROUTE_STEPS))

$(LAYOUT_BUILD)/$(1)/5_3_route.odb: $(LAYOUT_BUILD)/$(1)/5_3_route.sha $(LAYOUT_BUILD)/$(1)/5_2_global_route.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/5_2_global_route.odb,$(ROUTE_STEPS),$(LAYOUT_BUILD)/$(1)/5_3_route,0,$$($(2)),\
	REPORTS=$$(abspath $(LAYOUT_BUILD)/$(1)/reports))

$(LAYOUT_BUILD)/$(1)/6_1_fill.sha: $(LAYOUT_BUILD)/$(1)/5_3_route.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/5_3_route.sha $$(call scripts_of,$(1),$(FILL_STEPS)),$(FILL_STEPS))

$(LAYOUT_BUILD)/$(1)/6_1_fill.odb: $(LAYOUT_BUILD)/$(1)/6_1_fill.sha $(LAYOUT_BUILD)/$(1)/5_3_route.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/5_3_route.odb,$(FILL_STEPS),$(LAYOUT_BUILD)/$(1)/6_1_fill,0,$$($(2)))

# The ECO stage repairs timing on the routed layout where it still misses.
$(LAYOUT_BUILD)/$(1)/6_2_eco.sha: $(LAYOUT_BUILD)/$(1)/6_1_fill.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/6_1_fill.sha $$(call scripts_of,$(1),$(ECO_STEPS)) $(LAYOUT_SCRIPTS)/eco_fix.tcl $(LAYOUT_SCRIPTS)/eco_unpad.tcl $(LAYOUT_SCRIPTS)/eco_slew.tcl $(LAYOUT_SCRIPTS)/skew.tcl,$(ECO_STEPS))

$(LAYOUT_BUILD)/$(1)/6_2_eco.odb: $(LAYOUT_BUILD)/$(1)/6_2_eco.sha $(LAYOUT_BUILD)/$(1)/6_1_fill.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/6_1_fill.odb,$(ECO_STEPS),$(LAYOUT_BUILD)/$(1)/6_2_eco,0,$$($(2)))

# The final stage writes its database, DEF, netlist and SPEF files itself, ahead of extraction.
$(LAYOUT_BUILD)/$(1)/6_final.sha: $(LAYOUT_BUILD)/$(1)/6_2_eco.sha FORCE
	$$(call write_stamp,$(LAYOUT_BUILD)/$(1)/6_2_eco.sha $$(call scripts_of,$(1),$(FINAL_STEPS)),$(FINAL_STEPS))

$(LAYOUT_BUILD)/$(1)/6_final.odb: $(LAYOUT_BUILD)/$(1)/6_final.sha $(LAYOUT_BUILD)/$(1)/6_2_eco.odb
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/6_2_eco.odb,$(FINAL_STEPS),,0,$$($(2)),\
	REPORTS=$$(abspath $(LAYOUT_BUILD)/$(1)/reports) FINAL_OUT=$$(abspath $(LAYOUT_BUILD)/$(1)/6_final))

$(LAYOUT_BUILD)/$(1)/6_final.def $(LAYOUT_BUILD)/$(1)/6_final.v $(LAYOUT_BUILD)/$(1)/reports/final_layout.txt: \
	$(LAYOUT_BUILD)/$(1)/6_final.odb

# routed timing of each mode, in a session of its own
$(LAYOUT_BUILD)/$(1)/reports/timing_%.txt: $(LAYOUT_BUILD)/$(1)/6_final.odb $(LAYOUT_SCRIPTS)/report_route.tcl \
	$(LAYOUT_SCRIPTS)/clocked.tcl
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/6_final.odb,clocked report_route,,0,$$(subst _func,_$$*,$$($(2))),\
	REPORTS=$$(abspath $$(@D)) ROUTE_MODE=$$* SPEF_PREFIX=$$(abspath $(LAYOUT_BUILD)/$(1)/6_final))

# read-stage slack of each SRAM shape, for the note on the rebanked counter shapes
$(LAYOUT_BUILD)/$(1)/reports/sram_read.txt: $(LAYOUT_BUILD)/$(1)/6_final.odb $(LAYOUT_SCRIPTS)/report_sram_read.tcl \
	$(LAYOUT_SCRIPTS)/clocked.tcl
	$$(call run_layout,$(1),$(LAYOUT_BUILD)/$(1)/6_final.odb,clocked report_sram_read,,0,$$($(2)),\
	REPORTS=$$(abspath $$(@D)) SPEF_PREFIX=$$(abspath $(LAYOUT_BUILD)/$(1)/6_final))

# The picture depends on the database, which its stage writes with the DEF, so that make sees it change.
$(LAYOUT_BUILD)/$(1)/route.png: $(LAYOUT_BUILD)/$(1)/6_final.odb $(LAYOUT_SCRIPTS)/route_picture.tcl
	LEVEL=$(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BLOCK_VIEWS=$(abspath $(PC_VIEWS)) \
	PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/6_final.def PICTURE_OUT=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	$(VIEWER_RUN) $(LAYOUT_SCRIPTS)/route_picture.tcl > $(LAYOUT_BUILD)/$(1)/logs/route_picture.log 2>&1
endef

$(eval $(call route_level,mie_pc,PC_SDC))
$(eval $(call route_level,mie_top,TOP_SDC))

route_reports = $(LAYOUT_BUILD)/$(1)/reports/final_layout.txt $(foreach mode,$(ROUTE_MODES),$(LAYOUT_BUILD)/$(1)/reports/timing_$(mode).txt)

route-pc: $(LAYOUT_BUILD)/mie_pc/6_final.def $(call route_reports,mie_pc) $(PC_VIEW_FILES)
route-top: $(LAYOUT_BUILD)/mie_top/6_final.def $(call route_reports,mie_top)
sram-read: $(LAYOUT_BUILD)/mie_pc/reports/sram_read.txt $(LAYOUT_BUILD)/mie_top/reports/sram_read.txt

route-figures: $(LAYOUT_BUILD)/mie_pc/route.png $(LAYOUT_BUILD)/mie_top/route.png doc/figures/mie_pc_routed.png \
	doc/figures/mie_top_routed.png

# final figures of both levels against the router's rules and the open items
route-check: $(call route_reports,mie_pc) $(call route_reports,mie_top)
	python3 $(LAYOUT_SCRIPTS)/check_route.py --pending signoff/pending \
	  mie_pc=$(LAYOUT_BUILD)/mie_pc/reports mie_top=$(LAYOUT_BUILD)/mie_top/reports

# The check must fail on a report with a hold miss and on an open item that it can't read.
route-check-test:
	python3 $(LAYOUT_SCRIPTS)/check_route_test.py $(LAYOUT_SCRIPTS)/check_route.py tests/cases/route_check

floorplan-pc: $(LAYOUT_BUILD)/mie_pc/2_1_floorplan.odb
floorplan-top: $(LAYOUT_BUILD)/mie_top/2_1_floorplan.odb
place-pc: $(LAYOUT_BUILD)/mie_pc/4_place.def $(LAYOUT_BUILD)/mie_pc/reports/place.log $(LAYOUT_BUILD)/mie_pc/place.png
place-top: $(LAYOUT_BUILD)/mie_top/4_place.def $(LAYOUT_BUILD)/mie_top/reports/place.log $(LAYOUT_BUILD)/mie_top/place.png

# small copies of the placed pictures for the documents, within 1600 px and 300 KB
FIGURE_WIDTH_mie_pc := 1200
FIGURE_WIDTH_mie_top := 1600

figures: doc/figures/mie_pc_placed.png doc/figures/mie_top_placed.png

doc/figures/%_placed.png: $(LAYOUT_BUILD)/%/place.png
	@mkdir -p $(@D)
	magick $< -resize '$(FIGURE_WIDTH_$*)x>' -colors 128 PNG8:$@
	@size=$$(stat -c %s $@); if [ $$size -gt 307200 ]; then echo "figure: $@ is $$size bytes, over 300 KB"; rm -f $@; exit 1; fi

doc/figures/%_routed.png: $(LAYOUT_BUILD)/%/route.png
	@mkdir -p $(@D)
	magick $< -resize '$(FIGURE_WIDTH_$*)x>' -colors 128 PNG8:$@
	@size=$$(stat -c %s $@); if [ $$size -gt 307200 ]; then echo "figure: $@ is $$size bytes, over 300 KB"; rm -f $@; exit 1; fi

# feed points of the top's grid, for the sign-off configuration to include
power-sources: signoff/mie_top_power.toml

signoff/mie_top_power.toml: $(LAYOUT_BUILD)/mie_top/3_pdn.odb
	cp $(LAYOUT_BUILD)/mie_top/power_sources.toml $@

# partition views for the top, from the routed partition, each timing view in a session with its one corner
# The views come with the partition's route, so that the top's synthesis, which the Makefile decides on
# reading, finds them in the next make call.
PC_ROUTED := $(LAYOUT_BUILD)/mie_pc/6_final
abstract-pc: $(PC_VIEW_FILES)

$(PC_VIEWS)/mie_pc.lef: $(PC_ROUTED).odb $(LAYOUT_SCRIPTS)/abstract.tcl
	$(call run_layout,mie_pc,$(PC_ROUTED).odb,abstract,,0,$(PC_SDC),VIEWS=$(abspath $(PC_VIEWS)) VIEW_KIND=lef)

$(PC_VIEWS)/mie_pc_%.lib: $(PC_ROUTED).odb $(LAYOUT_SCRIPTS)/abstract.tcl $(LAYOUT_SCRIPTS)/clocked.tcl
	$(call run_layout,mie_pc,$(PC_ROUTED).odb,clocked abstract,,0,$(PC_SDC),VIEWS=$(abspath $(PC_VIEWS)) VIEW_KIND=lib CORNERS=$* \
	  SDC_WITHOUT_DRIVERS=1 SPEF_PREFIX=$(abspath $(PC_ROUTED)))

# floorplan and scan check: level, settings, placed DEF
check_floorplan_env = LEVEL=$(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BLOCK_VIEWS=$(abspath $(PC_VIEWS)) \
	CHECK_SETTINGS=$(2) CHECK_DEF=$(3) CHECK_FLOORPLAN_DEF=$(LAYOUT_BUILD)/$(1)/2_1_floorplan.def \
	CHECK_NETLIST=$(LAYOUT_BUILD)/$(1)/1_synth.v CHECK_LIMITS=signoff/$(1).limits.toml
CHECK_RUN ?= openroad -exit -no_init -threads 1

floorplan-check: $(LAYOUT_BUILD)/mie_pc/4_place.def $(LAYOUT_BUILD)/mie_top/4_place.def
	@mkdir -p $(LAYOUT_BUILD)/mie_pc/reports $(LAYOUT_BUILD)/mie_top/reports
	$(call check_floorplan_env,mie_pc,$(LAYOUT_SCRIPTS)/settings_mie_pc.tcl,$(LAYOUT_BUILD)/mie_pc/4_place.def) \
	$(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_BUILD)/mie_pc/reports/floorplan_check.log | grep '^check:'
	$(call check_floorplan_env,mie_top,$(LAYOUT_SCRIPTS)/settings_mie_top.tcl,$(LAYOUT_BUILD)/mie_top/4_place.def) \
	$(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_BUILD)/mie_top/reports/floorplan_check.log | grep '^check:'

floorplan-check-test: $(LAYOUT_BUILD)/mie_pc/4_place.def
	$(call check_floorplan_env,mie_pc,$(LAYOUT_SCRIPTS)/settings_mie_pc.tcl,$(LAYOUT_BUILD)/mie_pc/4_place.def) \
	CHECK_RUN="$(CHECK_RUN)" CHECK_TEST_DIR=$(LAYOUT_BUILD)/flow_pnr/check_test scripts/check_floorplan_test.sh

# scan shift through every chain of both routed levels, with the lengths that the check traced on
# the placed ones
scan_shift_env = LEVEL=$(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SCAN_NETLIST=$(LAYOUT_BUILD)/$(1)/6_final.v \
	SCAN_CHECK_LOG=$(2) SCAN_WORK=$(LAYOUT_BUILD)/flow_pnr/scan_$(1) SCAN_SIM_RUN="$(SCAN_SIM_RUN)"

scan-shift: floorplan-check $(LAYOUT_BUILD)/mie_pc/6_final.def $(LAYOUT_BUILD)/mie_top/6_final.def
	$(call scan_shift_env,mie_pc,$(LAYOUT_BUILD)/mie_pc/reports/floorplan_check.log) scripts/scan_shift.sh
	$(call scan_shift_env,mie_top,$(LAYOUT_BUILD)/mie_top/reports/floorplan_check.log) scripts/scan_shift.sh

# The same shift with one chain's length told one flop long must fail.
scan-shift-test: floorplan-check $(LAYOUT_BUILD)/mie_pc/6_final.def
	@mkdir -p $(LAYOUT_BUILD)/flow_pnr
	awk '/^check: scan_chains: PASS/ { match($$0, /chains of [0-9]+/); length_text = substr($$0, RSTART + 10, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 9) (length_text + 1) substr($$0, RSTART + RLENGTH) } { print }' \
	  $(LAYOUT_BUILD)/mie_pc/reports/floorplan_check.log > $(LAYOUT_BUILD)/flow_pnr/wrong_length.log
	if $(call scan_shift_env,mie_pc,$(LAYOUT_BUILD)/flow_pnr/wrong_length.log) scripts/scan_shift.sh; then \
	  echo "test: the scan shift passed a wrong chain length"; exit 1; \
	else \
	  echo "test: the scan shift failed on a wrong chain length"; \
	fi

