# GDS merge, hand-off and full sign-off

.PHONY: gds-pc gds-top views-top handoff signoff signoff-build signoff-pc signoff-top

# GDS merge
# The kit ships no layout of its SRAMs, so they stay empty cells, which sign-off takes as their LEF
# pins. Every other placed master must come from a GDS file, or the merge fails.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_VTS := L R SL
GDS_CELL_FILES := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_EMPTY := fakeram*

# merge of one level: DEF, SRAM names, block LEFs, block arguments
gds_merge = $(GDS_PYTHON) flow/gds/merge_gds.py --def $(1) --out $@ --tech $(GDS_TECH) \
	$(foreach lef,$(GDS_CELL_LEFS) $(foreach sram,$(2),$(PLATFORM_DIR)/lef/$(sram).lef) $(3),--lef $(lef)) \
	$(foreach gds,$(GDS_CELL_FILES),--gds $(gds)) --empty '$(GDS_EMPTY)' $(4)

gds-pc: $(LAYOUT_BUILD)/mie_pc/6_final.gds
gds-top: $(LAYOUT_BUILD)/mie_top/6_final.gds

$(LAYOUT_BUILD)/mie_pc/6_final.gds: $(LAYOUT_BUILD)/mie_pc/6_final.def flow/gds/merge_gds.py
	@mkdir -p $(@D)/logs
	$(call gds_merge,$<,$(PC_SRAMS),,) 2>&1 | tee $(@D)/logs/6_final_gds.log

# The top takes the partition's GDS for its four instances.
$(LAYOUT_BUILD)/mie_top/6_final.gds: $(LAYOUT_BUILD)/mie_top/6_final.def $(LAYOUT_BUILD)/mie_pc/6_final.gds \
	$(PC_VIEWS)/mie_pc.lef flow/gds/merge_gds.py
	@mkdir -p $(@D)/logs
	$(call gds_merge,$<,$(TOP_SRAMS),$(PC_VIEWS)/mie_pc.lef,--block mie_pc=$(LAYOUT_BUILD)/mie_pc/6_final.gds) \
	  2>&1 | tee $(@D)/logs/6_final_gds.log

# top views, written like the partition's, each timing view in a session with its one corner
TOP_VIEWS := $(LAYOUT_BUILD)/mie_top/views
TOP_ROUTED := $(LAYOUT_BUILD)/mie_top/6_final
VIEW_CORNERS := slow typical fast
TOP_VIEW_FILES := $(TOP_VIEWS)/mie_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mie_top_$(corner).lib)

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/mie_top.lef: $(TOP_ROUTED).odb $(LAYOUT_SCRIPTS)/abstract.tcl
	$(call run_layout,mie_top,$(TOP_ROUTED).odb,abstract,,0,$(TOP_SDC),VIEWS=$(abspath $(TOP_VIEWS)) VIEW_KIND=lef)

$(TOP_VIEWS)/mie_top_%.lib: $(TOP_ROUTED).odb $(LAYOUT_SCRIPTS)/abstract.tcl $(LAYOUT_SCRIPTS)/clocked.tcl
	$(call run_layout,mie_top,$(TOP_ROUTED).odb,clocked abstract,,0,$(TOP_SDC),VIEWS=$(abspath $(TOP_VIEWS)) \
	  VIEW_KIND=lib CORNERS=$* SDC_WITHOUT_DRIVERS=1 SPEF_PREFIX=$(abspath $(TOP_ROUTED)))

# hand-off of both levels: GDS, abstract, timing views, netlist, parasitics and constraints
# The constraints of each mode source the level's common file and sign-off's helper for the mean
# clock arrival, so the common file goes with them.
HANDOFF := $(BUILD)/handoff

handoff_files = $(1).gds=$(LAYOUT_BUILD)/$(1)/6_final.gds $(1).lef=$(2)/$(1).lef $(1).v=$(LAYOUT_BUILD)/$(1)/6_final.v \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib \
	  $(1)_$(corner).spef=$(LAYOUT_BUILD)/$(1)/6_final_$(corner).spef) \
	$(foreach sdc,$(wildcard flow/sdc/$(1)_*.sdc),$(notdir $(sdc))=$(sdc))

handoff: $(LAYOUT_BUILD)/mie_pc/6_final.gds $(LAYOUT_BUILD)/mie_top/6_final.gds $(PC_VIEW_FILES) $(TOP_VIEW_FILES)
	flow/scripts/handoff.sh $(HANDOFF)/mie_pc $(call handoff_files,mie_pc,$(PC_VIEWS))
	flow/scripts/handoff.sh $(HANDOFF)/mie_top $(call handoff_files,mie_top,$(TOP_VIEWS))

# full sign-off
# Each level is rebuilt to GDS in a make call of its own, because the top's synthesis looks for the
# partition's views when the Makefile is read. Then the partition is signed off, then the top, which
# reads the partition's run, and then the project's own checks. A level passes with SIGNOFF PASS, or
# with SIGNOFF OPEN, which sign-off gives only when every miss stands in signoff/pending.
# A whole run of a level needs up to 36 GB, so it runs on 4 cores and never beside another.
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_BARS=--release applies the release bars to both whole runs: nothing may then stay open.
# A release run compares its figures with runs/signoff.csv and may not write them, so it runs without
# --record.
SIGNOFF_BARS ?=
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_BARS)),,--record)

# The hand-off views and the read-stage reports are built here too, so that no make call touches the
# build while the whole runs read it.
signoff-build:
	$(MAKE) route-pc abstract-pc
	$(MAKE) route-top power-sources
	$(MAKE) gds-pc gds-top
	$(MAKE) handoff sram-read

# sign-off of one level: level, further variables
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $(1) started $$(date +%T)"
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) -D build=$(LAYOUT_BUILD) $(2) $(SIGNOFF_BARS) $(SIGNOFF_RECORD) \
	  --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log || true
	@verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$(1).log); echo "signoff: $(1) ended $$(date +%T): $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) exit 1;; esac
endef

signoff-pc:
	$(call signoff_level,mie_pc,)

signoff-top:
	$(call signoff_level,mie_top,-D out=$(SIGNOFF_OUT))

signoff: signoff-build
	@failed=""; \
	for step in signoff-pc signoff-top; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if grep -qs '^own-checks[ :]' scripts/checks.mk; then \
	  echo "signoff: make own-checks"; \
	  $(MAKE) own-checks || failed="$$failed own-checks"; \
	else \
	  echo "signoff: no own-checks target in scripts/checks.mk"; failed="$$failed own-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: both levels pass or are open with their misses listed, and the own checks pass"
