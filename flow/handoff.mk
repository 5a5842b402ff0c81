# Hand-off views of every level and the pin and budget files, included by the root Makefile
# after flow/flow.mk (doc/integration.rst)

# The revision is the results folder that every level's views come from: base, or a B0
# revision's own. A revision other than base goes to a folder of its own, and B0 brings
# its own SDC files (10 ps of hold uncertainty, 120 ps of transition) in HANDOFF_CONSTRAINTS.
HANDOFF_VARIANT ?= base
HANDOFF_CONSTRAINTS ?= $(FLOW_ROOT)/constraints
# ORFS's sessions run in its own folder, so the folder is passed on as an absolute path.
HANDOFF_SDC_DIR = $(abspath $(HANDOFF_CONSTRAINTS))
HANDOFF_REVISION_SDC = $(filter-out $(abspath $(FLOW_ROOT)/constraints),$(HANDOFF_SDC_DIR))
comma := ,
HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff$(if $(filter-out base,$(HANDOFF_VARIANT)),/$(HANDOFF_VARIANT))
HANDOFF_CORES ?= 2
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SOURCE = $(FLOW_BUILD)/results/asap7/$(1)/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(HANDOFF_OUT)/work/$(1)
HANDOFF_STAGE = $(HANDOFF_WORK)/results/asap7/$(2)/base
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Each level's sessions run in a work folder of its own, so that ORFS writes nothing into
# the flow's build and parallel levels do not share a results folder.
HANDOFF_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call HANDOFF_WORK,$(1)) \
  NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

HANDOFF_SCRIPTS = $(FLOW_ROOT)/flow/handoff.mk $(FLOW_ROOT)/flow/abstract.tcl \
  $(FLOW_ROOT)/scripts/handoff_spef.tcl $(FLOW_ROOT)/scripts/handoff_sdc.tcl
# The chains are the flow's: a B0 revision keeps every flop and the order of each chain
# (its ECO adds buffers and changes sizes and flavours only), and its folder has no list.
HANDOFF_CHAINS = $(call FLOW_RESULTS,$(1))/scan_chains.txt
HANDOFF_IN = $(HANDOFF_SCRIPTS) $(addprefix $(call HANDOFF_SOURCE,$(1))/6_final.,odb gds v) \
  $(call HANDOFF_CHAINS,$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc)
HANDOFF_VIEWS = $(call HANDOFF_SOURCE,$(1))/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SOURCE,$(1))/$(1)_$(corner).lib)

# A session's log, shown in part when the session fails
HANDOFF_LOG = > $(call HANDOFF_WORK,$(1))/logs/$(2).log 2>&1 || { tail -n 20 $(call HANDOFF_WORK,$(1))/logs/$(2).log; exit 1; }

# GDS, netlist and scan chains, alike at every level
define HANDOFF_PREPARE
	rm -rf $(HANDOFF_OUT)/$(1) $(call HANDOFF_WORK,$(1))
	mkdir -p $(HANDOFF_OUT)/$(1) $(call HANDOFF_WORK,$(1))/logs
	cp $(call HANDOFF_SOURCE,$(1))/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(call HANDOFF_SOURCE,$(1))/6_final.v $(HANDOFF_OUT)/$(1)/$(1).v
	cp $(call HANDOFF_CHAINS,$(1)) $(HANDOFF_OUT)/$(1)/$(1)_scan_chains.txt
endef

# SPEF per corner, then SDC per mode on the slow corner's parasitics
define HANDOFF_EXTRACT
	$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_ODB=$(call HANDOFF_SOURCE,$(1))/6_final.odb HANDOFF_CORNER=$(corner) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef RCX_RULES=$(HANDOFF_RCX_RULES) \
	  $(OPENROAD) -threads $(HANDOFF_CORES) -no_init -exit $(FLOW_ROOT)/scripts/handoff_spef.tcl \
	  $(call HANDOFF_LOG,$(1),spef_$(corner));) true
	$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_ODB=$(call HANDOFF_SOURCE,$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_slow.spef \
	  HANDOFF_MODE=$(mode) HANDOFF_SDC_IN=$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_OUT)/$(1)/$(1).$(mode).sdc \
	  $(call HANDOFF_ORFS,$(1)) CORNERS="slow fast" RUN_LOG_NAME_STEM=sdc_$(mode) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff_sdc.tcl $(call HANDOFF_LOG,$(1),sdc_$(mode));) true
endef

# what the folder holds and where it came from
define HANDOFF_RECORD
	echo "$(1), revision $(HANDOFF_VARIANT), from $(call HANDOFF_SOURCE,$(1)) at commit" \
	  "`git -C $(FLOW_ROOT) describe --always --dirty`" > $(HANDOFF_OUT)/$(1)/SOURCE
	cd $(HANDOFF_OUT)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
endef

# A partition's LEF and Liberty are the views that the top was built with.
define HANDOFF_PARTITION_RULES
$(HANDOFF_OUT)/$(1)/SHA256SUMS: $(call HANDOFF_IN,$(1)) $(call HANDOFF_VIEWS,$(1))
$(call HANDOFF_PREPARE,$(1))
$(call HANDOFF_EXTRACT,$(1))
	cp $(call HANDOFF_VIEWS,$(1)) $(HANDOFF_OUT)/$(1)/
$(call HANDOFF_RECORD,$(1))
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call HANDOFF_PARTITION_RULES,$(level))))

# The top's views are written as the partitions' are (flow.mk, FLOW_ABSTRACT_RULES): one
# corner a session, from an SDC without set_driving_cell, on the final database and its
# extracted parasitics. A revision's SDC sources A0's beside it, which its copy in the work
# folder cannot find, so the copy takes A0's text without the driver and then the
# revision's own lines. Its typical session needs the partitions' typical views, which the
# top's configuration does not list, so they go on the command line.
HANDOFF_TOP_TYP_LIBS = $$$$(TC_NLDM_LIB_FILES) \
  $(foreach p,$(FLOW_PARTITIONS),$(call HANDOFF_STAGE,dru_top,$(p))/$(p)_typ.lib)
define HANDOFF_TOP_RULES
$(HANDOFF_OUT)/dru_top/SHA256SUMS: $(call HANDOFF_IN,dru_top) $(foreach p,$(FLOW_PARTITIONS),$(call HANDOFF_VIEWS,$(p)))
$(call HANDOFF_PREPARE,dru_top)
	$(foreach p,$(FLOW_PARTITIONS),mkdir -p $(call HANDOFF_STAGE,dru_top,$(p)) && \
	  cp $(call HANDOFF_VIEWS,$(p)) $(call HANDOFF_STAGE,dru_top,$(p))/ &&) true
$(call HANDOFF_EXTRACT,dru_top)
	mkdir -p $(call HANDOFF_STAGE,dru_top,dru_top)
	cp $(call HANDOFF_SOURCE,dru_top)/6_final.odb $(call HANDOFF_STAGE,dru_top,dru_top)/
	cp $(HANDOFF_OUT)/dru_top/dru_top_slow.spef $(call HANDOFF_STAGE,dru_top,dru_top)/6_final.spef
	{ echo "# generated by flow/handoff.mk: constraints/dru_top.func.sdc without its driver$(if $(HANDOFF_REVISION_SDC),$(comma) then $(HANDOFF_CONSTRAINTS)/dru_top.func.sdc without its source line)"; \
	  grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/dru_top.func.sdc; \
	  $(if $(HANDOFF_REVISION_SDC),grep -v '^source ' $(HANDOFF_SDC_DIR)/dru_top.func.sdc;) } \
	  > $(call HANDOFF_WORK,dru_top)/dru_top.abstract.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	  ABSTRACT_SDC=$(call HANDOFF_WORK,dru_top)/dru_top.abstract.sdc \
	  $(call HANDOFF_ORFS,dru_top) CORNERS=$(corner) TYP_LIB_FILES='$(HANDOFF_TOP_TYP_LIBS)' \
	  RUN_LOG_NAME_STEM=abstract_$(corner) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl \
	  $(call HANDOFF_LOG,dru_top,abstract_$(corner));) true
	cp $(call HANDOFF_STAGE,dru_top,dru_top)/dru_top.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_STAGE,dru_top,dru_top)/dru_top_$(corner).lib) \
	  $(HANDOFF_OUT)/dru_top/
$(call HANDOFF_RECORD,dru_top)
endef
$(eval $(HANDOFF_TOP_RULES))

.PHONY: handoff $(addprefix handoff-,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),$(eval handoff-$(level): $(HANDOFF_OUT)/$(level)/SHA256SUMS))
handoff: $(addprefix handoff-,$(FLOW_LEVELS))

# Pin and budget files in doc/handoff, generated from the final DEF, the pin settings and
# the SDC. handoff-check fails where the committed files differ from what the generators
# give (for a B0 revision too, whose pins must be those of base).
HANDOFF_DOCS = $(FLOW_ROOT)/doc/handoff
HANDOFF_PINS = python3 $(FLOW_ROOT)/scripts/handoff_pins.py --results $(FLOW_BUILD)/results/asap7 \
  --variant $(HANDOFF_VARIANT) --out $(HANDOFF_DOCS)
HANDOFF_BUDGETS = tclsh $(FLOW_ROOT)/scripts/handoff_budgets.tcl --root $(FLOW_ROOT) --out $(HANDOFF_DOCS)

# The budget files need only the SDCs, so the landing test checks them.
.PHONY: handoff-docs handoff-check handoff-budgets-check handoff-cases
handoff-budgets-check:
	$(HANDOFF_BUDGETS) --check $(FLOW_LEVELS)

handoff-docs:
	$(HANDOFF_PINS) $(FLOW_LEVELS)
	$(HANDOFF_BUDGETS) $(FLOW_LEVELS)

handoff-check:
	$(HANDOFF_PINS) --check $(FLOW_LEVELS)
	$(HANDOFF_BUDGETS) --check $(FLOW_LEVELS)

# each generator's check failing on a spoiled copy
handoff-cases:
	for case in $(FLOW_ROOT)/tests/cases/handoff_*.sh; do HANDOFF_RESULTS=$(FLOW_BUILD)/results/asap7 bash $$case || exit 1; done
