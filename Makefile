# Mordenite-DRU build and checks
SHELL := /bin/bash
LEVELS := dru_slice dru_frontend dru_top
SIGNOFF ?= signoff

include flow/flow.mk
include scripts/measure.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: test bench xcheck early signoff-bench $(addprefix signoff-bench-,$(LEVELS)) ci-synth-top \
  signoff $(addprefix signoff-,$(LEVELS)) coverage

# The landing test: design lists, locked limits, designs, bench, coverage and mutants at every
# level, the four-state check, the slice through global placement with its floorplan
# checks, the early constraint checks of every level and the hand-off budget files. Run it
# with make -j3.
test: signoff-bench xcheck early handoff-budgets-check

signoff-bench: $(addprefix signoff-bench-,$(LEVELS))

$(addprefix signoff-bench-,$(LEVELS)): signoff-bench-%:
	python3 scripts/update_designs.py --check
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) run signoff/dru_top.toml --only lock,design,bench -v

xcheck:
	scripts/xcheck.sh

# The top's own logic for its early check, with the partitions as black boxes, so that
# it needs no partition views.
CI_TOP = $(FLOW_ROOT)/build/flow_ci_top
CI_TOP_FILES = $(FLOW_ROOT)/rtl/dru_pkg.sv \
  $(filter-out %/dru_pkg.sv %/dru_clock_gate.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))) \
  $(FLOW_ROOT)/flow/cells/dru_clock_gate.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.sv
ci-synth-top:
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dru_top/config.mk \
	  WORK_HOME=$(CI_TOP) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS= SYNTH_BLACKBOXES="dru_slice dru_frontend" \
	  VERILOG_FILES="$(CI_TOP_FILES)" do-yosys-canonicalize do-yosys
	# The black-box instances keep a stray parameter that OpenSTA cannot read.
	perl -0pe 's/(dru_(?:slice|frontend)) #\((?:\n\s+\.[^\n]*)*\n\s+\)/$$1/g' \
	  $(CI_TOP)/results/asap7/dru_top/base/1_2_yosys.v > $(CI_TOP)/dru_top.v

early: ci-place synth-dru_frontend ci-synth-top
	$(SIGNOFF) run signoff/dru_slice.toml --early $(call FLOW_RESULTS,dru_slice)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/dru_frontend.toml --early $(call FLOW_RESULTS,dru_frontend)/1_2_yosys.v
	$(SIGNOFF) run signoff/dru_top.toml --early $(CI_TOP)/dru_top.v -D views=build/flow_ci_top/none

# The README's picture, a reduced copy of the top's routed picture (make image-dru_top)
runs/img/dru_top_route_small.png: runs/img/dru_top_route.png
	convert $< -resize 800x $@

# Whole sign-off of each level from its routed layout after the sign-off ECO, recorded in
# runs/signoff.csv. The top needs both partitions' layouts and views first.
# SIGNOFF_JOBS is the cores that one run uses, so that runs beside a flow don't overload.
SIGNOFF_RECORD ?= --record
SIGNOFF_JOBS ?= 8
$(addprefix signoff-,$(LEVELS)): signoff-%: eco-%
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) -D views=$(FLOW_BUILD)/results/asap7 $(SIGNOFF_RECORD)

# A0 and then the B0 ECO of every level, each with its whole sign-off run, and the
# project's own checks on the same databases
signoff: $(addprefix signoff-,$(LEVELS)) $(addprefix signoff-b0-,$(LEVELS)) own-checks

# What signoff does not measure, on each level's final database: the SLVT share, the
# scan-chain check and scan shift through every chain, with the floorplan check on the
# placement that was routed (the final database's fill cells would count as utilization:
# 100% on the front end); then flat timing across
# the hierarchy on A0 and on B0, the SRAM clock's lead, the B0 moves and transitions, and the cases that show
# each check failing on a spoiled input.
.PHONY: own-checks $(addprefix own-checks-,$(LEVELS))
own-checks: $(addprefix own-checks-,$(LEVELS)) flat-timing flat-timing-b0 sram-lead $(addprefix b0-check-,$(LEVELS)) \
  $(addprefix b0-slew-,$(LEVELS)) check-cases
$(addprefix own-checks-,$(LEVELS)): own-checks-%: $(FLOW_STAMPS)/%/eco.done scan-shift-%
	CHECK_ODB=$(call FLOW_RESULTS,$*)/6_final.odb $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/check_slvt.tcl
	CHECK_ROOT=$(FLOW_ROOT) CHECK_ODB=$(call FLOW_RESULTS,$*)/3_place.odb \
	  $(call ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl
	CHECK_ODB=$(call FLOW_RESULTS,$*)/6_final.odb CHECK_CHAINS=$(call FLOW_RESULTS,$*)/scan_chains.txt \
	  $(call ORFS,$*) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_chains.tcl

# The top's feed points follow its M7 straps: the committed file must be the one that the
# routed top gives.
.PHONY: power-sources-check
signoff-dru_top: power-sources-check
power-sources-check: $(FLOW_STAMPS)/dru_top/eco.done
	python3 scripts/power_sources.py --check --odb $(call FLOW_RESULTS,dru_top)/6_final.odb

# line and branch coverage of the RTL at every level
coverage:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only coverage --out build/coverage/$(level) &&) true

# scan shift through every chain of a level's final netlist (the top with both partitions)
SCAN_SHIFT_OUT = $(FLOW_ROOT)/build/scan_shift
.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))

scan-shift-dru_slice scan-shift-dru_frontend: scan-shift-%: $(FLOW_STAMPS)/%/eco.done
	python3 scripts/scan_shift.py --level $* --netlist $(call FLOW_RESULTS,$*)/6_final.v \
	  --chains $(call FLOW_RESULTS,$*)/scan_chains.txt --out $(SCAN_SHIFT_OUT)/$*

scan-shift-dru_top: $(FLOW_STAMPS)/dru_top/eco.done
	python3 scripts/scan_shift.py --level dru_top \
	  $(foreach level,$(LEVELS),--netlist $(call FLOW_RESULTS,$(level))/6_final.v) \
	  $(foreach level,$(LEVELS),--chains $(level)=$(call FLOW_RESULTS,$(level))/scan_chains.txt) \
	  --out $(SCAN_SHIFT_OUT)/dru_top
