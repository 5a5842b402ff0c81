# Timing measurements on the final databases, included by the root Makefile after flow/flow.mk

MEASURE_OUT = $(FLOW_ROOT)/build/measure
STA ?= sta

.PHONY: flat-timing $(addprefix b0-,$(FLOW_LEVELS))

# The top with both partitions linked in as netlists, every mode at every corner.
# FLAT_B0=1 raises the hold uncertainty to B0's 10 ps.
flat-timing:
	FLAT_RESULTS=$(FLOW_BUILD)/results/asap7 \
	  FLAT_OUT=$(MEASURE_OUT)/flat$(if $(filter 1,$(FLAT_B0)),_b0) \
	  $(STA) -no_init -exit $(FLOW_ROOT)/scripts/flat_timing.tcl

# The size of the B0 ECO on one level, measured in scratch sessions.
$(addprefix b0-,$(FLOW_LEVELS)): b0-%:
	B0_LEVEL=$* B0_RESULTS=$(FLOW_BUILD)/results/asap7 B0_OUT=$(MEASURE_OUT)/$* \
	  B0_DONT_USE="$(FLOW_DONT_USE)" OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/b0_measure.tcl

# The SRAM clock's lead over the slice's bank registers (at least 55 ps at FF), on the final
# database with its extracted parasitics
.PHONY: sram-lead
sram-lead: $(FLOW_STAMPS)/dru_slice/eco.done
	CHECK_ODB=$(call FLOW_RESULTS,dru_slice)/6_final.odb CHECK_SPEF=$(call FLOW_RESULTS,dru_slice)/6_final.spef \
	  CHECK_SDC=$(FLOW_ROOT)/constraints/dru_slice.func.sdc \
	  $(call ORFS,dru_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/sram_lead.tcl
