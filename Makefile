# Denovo-MIE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# Every level's products go under BUILD, which a second worker in the same checkout can move.
BUILD ?= build
PLATFORM_DIR := build/platform/asap7
PLATFORM_MANIFEST := $(PLATFORM_DIR)/manifest.sha256

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include model/model.mk

.PHONY: all setup check-setup synth-pc synth-top equiv-pc equiv-top equiv-pc-layout equiv-top-layout early-pc early-top early-pc-synth \
	early-top-synth bench bench-pc bench-top unit-crypto unit-pc unit-top model-selftest \
	mutants mutants-pc mutants-top coverage coverage-pc coverage-top ci ci-lane FORCE

all: synth-pc synth-top

# file lists
# Synthesis reads every source of the level's folders, package first, so that a new unit needs no
# edit here. Sign-off reads the level's design description, which must name the same files.
PC_RTL := rtl/mie_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/crypto/*.sv rtl/pc/*.sv))
TOP_RTL := $(PC_RTL) $(sort $(wildcard rtl/top/*.sv))
PC_SDC := flow/sdc/mie_pc_func.sdc
TOP_SDC := flow/sdc/mie_top_func.sdc
SDC_FILES := $(wildcard flow/sdc/*.sdc)

# content stamps
# A stamp holds the sums of a stage's inputs and its settings, and is rewritten only when they
# change, so a stage reruns on new content and not on the dates of a fresh checkout.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# technology set-up
setup: $(PLATFORM_MANIFEST)

build/platform/setup.sha: FORCE
	$(call write_stamp,flow/setup/setup_platform.sh,$(FLOW_HOME))

$(PLATFORM_MANIFEST): build/platform/setup.sha
	flow/setup/setup_platform.sh $(PLATFORM_DIR)

check-setup: $(PLATFORM_MANIFEST)
	LINK_EXE="$(LINK_EXE)" flow/setup/test_setup.sh $(PLATFORM_DIR)

# synthesis
PC_SRAMS := fakeram_256x64 fakeram7_256x34 fakeram7_64x256
TOP_SRAMS := fakeram7_256x256 fakeram_256x64
PC_VIEW_SLOW ?= $(BUILD)/mie_pc/views/mie_pc_slow.lib
PC_SYNTH_SETTINGS := mie_pc $(THREADS) $(SYNTH_EFFORT) $(SYNTH_DEFINES)
TOP_SYNTH_SETTINGS := mie_top $(THREADS) $(SYNTH_EFFORT) $(SYNTH_DEFINES) $(wildcard $(PC_VIEW_SLOW))

synth-pc: $(BUILD)/mie_pc/1_synth.v
synth-top: $(BUILD)/mie_top/1_synth.v

$(BUILD)/mie_pc/1_synth.sha: $(PLATFORM_MANIFEST) FORCE
	$(call write_stamp,$(PC_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(PLATFORM_MANIFEST),$(PC_SYNTH_SETTINGS))

$(BUILD)/mie_top/1_synth.sha: $(PLATFORM_MANIFEST) FORCE
	$(call write_stamp,$(TOP_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(PLATFORM_MANIFEST) $(wildcard $(PC_VIEW_SLOW)),$(TOP_SYNTH_SETTINGS))

$(BUILD)/mie_pc/1_synth.v: $(BUILD)/mie_pc/1_synth.sha
	rm -rf $@ $(@D)/1_synth_stages
	SYNTH_LEVEL=mie_pc SYNTH_TOP=mie_pc SYNTH_OUT_DIR=$(@D) SYNTH_PLATFORM=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SRAMS="$(PC_SRAMS)" \
	SYNTH_BLOCK_LIBS="" SYNTH_BLACKBOXES="" SYNTH_ASYNC_FLOPS=0 SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_RTL="$(PC_RTL)" SYNTH_SDC=$(PC_SDC) \
	$(call SYNTH_RUN,$(@D)) 2>&1 | tee $(@D)/1_synth.log

$(BUILD)/mie_top/1_synth.v: $(BUILD)/mie_top/1_synth.sha
	rm -rf $@ $(@D)/1_synth_stages
	SYNTH_LEVEL=mie_top SYNTH_TOP=mie_top SYNTH_OUT_DIR=$(@D) SYNTH_PLATFORM=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SRAMS="$(TOP_SRAMS)" \
	SYNTH_BLOCK_LIBS="$(wildcard $(PC_VIEW_SLOW))" SYNTH_BLACKBOXES="mie_pc" SYNTH_ASYNC_FLOPS=1 \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	$(call SYNTH_RUN,$(@D)) 2>&1 | tee $(@D)/1_synth.log

# equivalence of each synthesized netlist and its RTL
equiv-pc: $(BUILD)/mie_pc/1_synth.v
	EQUIV_LEVEL=mie_pc EQUIV_TOP=mie_pc EQUIV_PLATFORM=$(PLATFORM_DIR) EQUIV_SRAMS="$(PC_SRAMS)" \
	EQUIV_BLOCK_LIBS="" EQUIV_BLACKBOXES="" EQUIV_RTL="$(PC_RTL)" EQUIV_NETLIST=$< \
	EQUIV_STAGES=$(<D)/1_synth_stages EQUIV_DIR=$(<D)/equiv EQUIV_CLOCKS="clk_core" \
	EQUIV_THREADS=$(THREADS) $(EQUIV_RUN)

equiv-top: $(BUILD)/mie_top/1_synth.v
	EQUIV_LEVEL=mie_top EQUIV_TOP=mie_top EQUIV_PLATFORM=$(PLATFORM_DIR) EQUIV_SRAMS="$(TOP_SRAMS)" \
	EQUIV_BLOCK_LIBS="$(wildcard $(PC_VIEW_SLOW))" EQUIV_BLACKBOXES="mie_pc" EQUIV_RTL="$(TOP_RTL)" \
	EQUIV_NETLIST=$< EQUIV_STAGES=$(<D)/1_synth_stages EQUIV_DIR=$(<D)/equiv \
	EQUIV_CLOCKS="clk_core clk_fabric" EQUIV_THREADS=$(THREADS) $(EQUIV_RUN)

# equivalence of each level's last layout netlist and its RTL
# The layout drives the scan outputs that the RTL ties low, so they are left out of both, and the
# proof holds scan_en low.
PC_LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/mie_pc/6_final.v
TOP_LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/mie_top/6_final.v

equiv-pc-layout: $(PC_LAYOUT_NETLIST)
	EQUIV_LEVEL=mie_pc EQUIV_TOP=mie_pc EQUIV_PLATFORM=$(PLATFORM_DIR) EQUIV_SRAMS="$(PC_SRAMS)" \
	EQUIV_BLOCK_LIBS="" EQUIV_BLACKBOXES="" EQUIV_RTL="$(PC_RTL)" EQUIV_NETLIST=$< \
	EQUIV_STAGES=$(BUILD)/mie_pc/1_synth_stages EQUIV_DIR=$(BUILD)/mie_pc/equiv_layout EQUIV_CLOCKS="clk_core" \
	EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" EQUIV_THREADS=$(THREADS) $(EQUIV_RUN)

equiv-top-layout: $(TOP_LAYOUT_NETLIST)
	EQUIV_LEVEL=mie_top EQUIV_TOP=mie_top EQUIV_PLATFORM=$(PLATFORM_DIR) EQUIV_SRAMS="$(TOP_SRAMS)" \
	EQUIV_BLOCK_LIBS="$(wildcard $(PC_VIEW_SLOW))" EQUIV_BLACKBOXES="mie_pc" EQUIV_RTL="$(TOP_RTL)" \
	EQUIV_NETLIST=$< EQUIV_STAGES=$(BUILD)/mie_top/1_synth_stages EQUIV_DIR=$(BUILD)/mie_top/equiv_layout \
	EQUIV_CLOCKS="clk_core clk_fabric" EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" \
	EQUIV_THREADS=$(THREADS) $(EQUIV_RUN)

# early sign-off, on the placed DEF where the layout include is present, else on the netlist
EARLY_PC_FROM ?= $(if $(wildcard flow/layout.mk),$(BUILD)/mie_pc/4_place.def,$(BUILD)/mie_pc/1_synth.v)
EARLY_TOP_FROM ?= $(if $(wildcard flow/layout.mk),$(BUILD)/mie_top/4_place.def,$(BUILD)/mie_top/1_synth.v)

early-pc: $(EARLY_PC_FROM)
	signoff run signoff/mie_pc.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/mie_pc.early

early-top: $(EARLY_TOP_FROM)
	signoff run signoff/mie_top.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/mie_top.early

early-pc-synth: $(BUILD)/mie_pc/1_synth.v
	signoff run signoff/mie_pc.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/mie_pc.early

early-top-synth: $(BUILD)/mie_top/1_synth.v
	signoff run signoff/mie_top.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/mie_top.early

# bench and design checks
bench: bench-pc bench-top

bench-pc:
	signoff run signoff/mie_pc.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mie_pc.bench

bench-top:
	signoff run signoff/mie_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mie_top.bench

# unit benches and the reference model's self-test
unit-crypto:
	bash tests/unit/crypto/run.sh

unit-pc:
	bash tests/unit/pc/run.sh

# The top's unit run also checks that the latency script fails on its two bad logs.
unit-top:
	bash tests/unit/top/run.sh

model-selftest:
	python3 model/mie_ref.py selftest

# mutants of the RTL against the project bench, at each level
mutants: mutants-pc mutants-top

mutants-pc:
	signoff run signoff/mie_pc.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/mie_pc.mutants

mutants-top:
	signoff run signoff/mie_top.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/mie_top.mutants

# line and branch coverage of the testbench at each level
coverage: coverage-pc coverage-top

coverage-pc:
	signoff run signoff/mie_pc.toml -j $(THREADS) --only coverage --out $(BUILD)/signoff/mie_pc.coverage

coverage-top:
	signoff run signoff/mie_top.toml -j $(THREADS) --only coverage --out $(BUILD)/signoff/mie_top.coverage

# what CI runs, in two lanes side by side
# The function lane needs only the RTL and the testbench, and the layout lane builds both levels,
# so they share no file and run at once, each on its own threads. Every step runs even after one
# fails, so that one landing shows all its faults, and CI then fails. Each lane's log is printed
# whole once both are done.
CI_FUNCTION_STEPS := bench unit-crypto unit-pc unit-top model-selftest coverage-pc coverage-top mutants-pc mutants-top
CI_LAYOUT_STEPS := check-setup route-pc route-top route-check route-check-test equiv-pc equiv-top \
	equiv-pc-layout equiv-top-layout early-pc early-top floorplan-check floorplan-check-test scan-shift \
	scan-shift-test own-checks-test
CI_FUNCTION_THREADS ?= 6
CI_LAYOUT_THREADS ?= 8

ci-lane:
	@failed=""; \
	for step in $(CI_LANE_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) -k $$step || failed="$$failed $$step"; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

ci:
	@mkdir -p $(BUILD)/ci
	@echo "ci: function lane on $(CI_FUNCTION_THREADS) threads, layout lane on $(CI_LAYOUT_THREADS)"
	@$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_FUNCTION_STEPS)" THREADS=$(CI_FUNCTION_THREADS) \
	  > $(BUILD)/ci/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_LAYOUT_STEPS)" THREADS=$(CI_LAYOUT_THREADS) \
	  > $(BUILD)/ci/layout.log 2>&1; layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	echo "ci: ---- function lane ----"; cat $(BUILD)/ci/function.log; \
	echo "ci: ---- layout lane ----"; cat $(BUILD)/ci/layout.log; \
	grep -h "^ci: .* took " $(BUILD)/ci/function.log $(BUILD)/ci/layout.log; \
	if [ $$function_status -ne 0 ] || [ $$layout_status -ne 0 ]; then \
	  echo "ci: FAILED:$$(sed -n 's/^ci: FAILED://p' $(BUILD)/ci/function.log $(BUILD)/ci/layout.log | tr '\n' ' ')"; exit 1; \
	fi; \
	echo "ci: all steps of both lanes passed"

FORCE:
