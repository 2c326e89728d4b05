# Project checks beside sign-off

CHECK_WORK = $(BUILD)/own_checks
# Each level's files, by path without suffix: .v, .def, .gds and _<corner>.spef. The level's folder
# must also hold 1_synth.v, 2_1_floorplan.def and its views.
PC_FINAL ?= $(LAYOUT_BUILD)/mie_pc/6_final
TOP_FINAL ?= $(LAYOUT_BUILD)/mie_top/6_final
PC_FINAL_DIR = $(patsubst %/,%,$(dir $(PC_FINAL)))
# Set to 0 only for netlists without clock trees, whose clocks are then ideal.
FLAT_CLOCK_TREE ?= 1
# Logs of the top's testbench runs, one run.test=NAME.log for each run in its design description
COUNTER_LOGS ?= $(BUILD)/signoff/mie_top.bench/bench
COUNTER_BENCH ?= bench-top

OWN_CHECKS := flat-timing four-state slvt-share floorplan-final counter-latency check-views
OWN_CHECK_TESTS := $(addsuffix -test,$(OWN_CHECKS))

.PHONY: own-checks own-checks-test $(OWN_CHECKS) $(OWN_CHECK_TESTS) four-state-pc four-state-top integration-tables

# every check, then the list of those that failed
own-checks own-checks-test:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECK_TESTS)); do \
	  echo "own: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own: FAILED:$$failed"; exit 1; fi; \
	echo "own: every check passed"

# flat timing of the top with its partitions
flat_timing_env = FLAT_RUN="$(PNR_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	FLAT_TOP=$(TOP_FINAL) FLAT_PC=$(PC_FINAL)

flat-timing:
	$(flat_timing_env) FLAT_WORK=$(CHECK_WORK)/flat_timing bash scripts/flat_timing.sh

flat-timing-test:
	$(flat_timing_env) FLAT_TEST_WORK=$(CHECK_WORK)/flat_timing_test bash scripts/flat_timing_test.sh

# four-state simulation of each level from reset
four_state_env = PLATFORM_DIR=$(PLATFORM_DIR) FOUR_STATE_THREADS=$(THREADS) SIM_EXE="$(SIM_EXE)"

four-state:
	@status=0; \
	$(MAKE) --no-print-directory four-state-pc || status=1; \
	$(MAKE) --no-print-directory four-state-top || status=1; \
	exit $$status

four-state-pc:
	$(four_state_env) LEVEL=mie_pc FOUR_STATE_NETLIST=$(PC_FINAL).v FOUR_STATE_WORK=$(CHECK_WORK)/four_state_mie_pc \
	bash scripts/four_state.sh

four-state-top:
	$(four_state_env) LEVEL=mie_top FOUR_STATE_NETLIST=$(TOP_FINAL).v FOUR_STATE_PC_NETLIST=$(PC_FINAL).v \
	FOUR_STATE_WORK=$(CHECK_WORK)/four_state_mie_top bash scripts/four_state.sh

# Each level with one control output's register cut off from reset must fail.
four-state-test:
	$(four_state_env) FOUR_STATE_PC=$(PC_FINAL) FOUR_STATE_TOP=$(TOP_FINAL) \
	FOUR_STATE_TEST_WORK=$(CHECK_WORK)/four_state_test bash scripts/four_state_test.sh

# SLVT share of each level's own cells
slvt-share:
	@status=0; \
	python3 scripts/slvt_share.py $(PC_FINAL).v --module mie_pc || status=1; \
	python3 scripts/slvt_share.py $(TOP_FINAL).v --module mie_top || status=1; \
	exit $$status

slvt-share-test:
	SLVT_TEST_WORK=$(CHECK_WORK)/slvt_share_test bash scripts/slvt_share_test.sh $(PC_FINAL).v

# floorplan and scan check on the final layouts
floorplan_final_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BLOCK_VIEWS=$(abspath $(PC_FINAL_DIR)/views) \
	FLOORPLAN_RUN="$(FLOORPLAN_RUN)"
FLOORPLAN_RUN ?= openroad -exit -no_init -threads 1

floorplan-final:
	@status=0; \
	$(floorplan_final_env) LEVEL=mie_pc FINAL=$(PC_FINAL) FINAL_WORK=$(CHECK_WORK)/floorplan_final \
	  bash scripts/floorplan_final.sh || status=1; \
	$(floorplan_final_env) LEVEL=mie_top FINAL=$(TOP_FINAL) FINAL_WORK=$(CHECK_WORK)/floorplan_final \
	  bash scripts/floorplan_final.sh || status=1; \
	exit $$status

# The final partition with one mirrored macro turned back must fail.
floorplan-final-test:
	$(floorplan_final_env) LEVEL=mie_pc FINAL=$(PC_FINAL) FINAL_WORK=$(CHECK_WORK)/floorplan_final_test \
	bash scripts/floorplan_final_test.sh

# counter-hit latency over every testbench run of the top
counter-latency: $(COUNTER_BENCH)
	COUNTER_WORK=$(CHECK_WORK)/counter_latency bash scripts/bench_latency.sh $(COUNTER_LOGS)

counter-latency-test:
	COUNTER_WORK=$(CHECK_WORK)/counter_latency_test bash scripts/bench_latency_test.sh

# views of both levels against their layouts
# The abstract is held to the GDS and, at the top, to the pin order of the integration notes, and
# each timing view to flat timing of the routed netlist at SS and FF.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_FINAL_DIR = $(patsubst %/,%,$(dir $(TOP_FINAL)))
PC_VIEW_DIR = $(PC_FINAL_DIR)/views
TOP_VIEW_DIR = $(TOP_FINAL_DIR)/views
# A view arc may be this much more optimistic than flat timing, in ps.
VIEWS_TOLERANCE ?= 3
# Clock slew (ps), data slew (ps) and output load (fF) of each operating point: the constraints'
# load without drivers, a typical point and a slow, heavily loaded one.
VIEWS_POINTS ?= 0 0 2 20 20 10 40 80 50
# The top's resets are bounded by a maximum delay with the clock's latency ignored, which no clocked
# arc carries, so its views give them none (see abstract.tcl) and the integration notes give the bound.
VIEWS_BOUNDED ?= mie_top:rst_core_n,mie_top:rst_fabric_n
views_args = --pc $(PC_FINAL) --top $(TOP_FINAL) --pc-views $(PC_VIEW_DIR) --top-views $(TOP_VIEW_DIR) \
	--platform $(abspath $(PLATFORM_DIR)) --run "$(PNR_RUN)" --tolerance $(VIEWS_TOLERANCE) --points "$(VIEWS_POINTS)" \
	--bounded $(VIEWS_BOUNDED)
VIEWS_FILES = $(PC_FINAL).gds $(TOP_FINAL).gds $(PC_VIEW_DIR)/mie_pc.lef $(TOP_VIEW_DIR)/mie_top.lef \
	$(foreach corner,slow fast,$(PC_VIEW_DIR)/mie_pc_$(corner).lib $(TOP_VIEW_DIR)/mie_top_$(corner).lib)

check-views: $(VIEWS_FILES)
	$(VIEWS_PYTHON) scripts/check_views.py $(views_args) --tech $(GDS_TECH) --work $(CHECK_WORK)/views

# A partition abstract with one pin moved, a top abstract with two south-edge pins swapped, a slow
# partition view with one input's setup arcs 20 ps smaller, a slow top view with a clocked arc on a
# reset and a missing GDS must each fail.
check-views-test: $(PC_FINAL).gds $(PC_VIEW_DIR)/mie_pc.lef $(PC_VIEW_DIR)/mie_pc_slow.lib $(PC_VIEW_DIR)/mie_pc_fast.lib \
	$(TOP_VIEW_DIR)/mie_top.lef $(TOP_VIEW_DIR)/mie_top_slow.lib $(TOP_VIEW_DIR)/mie_top_fast.lib
	VIEWS_TEST_WORK=$(CHECK_WORK)/views_test VIEWS_PYTHON=$(VIEWS_PYTHON) VIEWS_PC_LEF=$(PC_VIEW_DIR)/mie_pc.lef \
	VIEWS_PC_SLOW=$(PC_VIEW_DIR)/mie_pc_slow.lib VIEWS_TOP_LEF=$(TOP_VIEW_DIR)/mie_top.lef \
	VIEWS_TOP_SLOW=$(TOP_VIEW_DIR)/mie_top_slow.lib \
	bash scripts/check_views_test.sh $(views_args) --tech $(GDS_TECH)

# tables of the integration notes, from the same layouts and views
TABLES_SOURCE ?= the routed build of commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), with a modified work tree)

integration-tables: $(TOP_VIEW_DIR)/mie_top.lef $(foreach corner,slow fast,$(PC_VIEW_DIR)/mie_pc_$(corner).lib $(TOP_VIEW_DIR)/mie_top_$(corner).lib)
	$(VIEWS_PYTHON) scripts/integration_tables.py $(views_args) --work $(CHECK_WORK)/tables --out doc/tables \
	  --source "$(TABLES_SOURCE)"
