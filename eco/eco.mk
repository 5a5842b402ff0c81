# B0 timing ECO of every level, included by the root Makefile after flow/flow.mk

B0_VARIANT = b0
B0_RESULTS = $(FLOW_BUILD)/results/asap7/$(1)/$(B0_VARIANT)
B0_LEVELS = dru_slice dru_frontend dru_top

# The top's B0 is timed and merged with the partitions' B0 views and layouts. The library
# lists reach ORFS unexpanded, so that it fills in the platform's own.
B0_PARTITION_VIEWS = $(foreach p,$(FLOW_PARTITIONS),$(addprefix $(call B0_RESULTS,$(p))/$(p),.lef _slow.lib _fast.lib _typ.lib))
B0_TOP_ARGS = \
  ADDITIONAL_LEFS="$(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/$(p).lef)" \
  ADDITIONAL_LIBS="$(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/$(p)_slow.lib)" \
  SLOW_LIB_FILES='$$$$(WC_NLDM_LIB_FILES) $(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/$(p)_slow.lib)' \
  FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/$(p)_fast.lib)' \
  ADDITIONAL_GDS="$(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/6_final.gds)"
B0_ARGS = FLOW_VARIANT=$(B0_VARIANT) $(if $(filter dru_top,$(1)),$(B0_TOP_ARGS))

# The ECO reads A0's finish, which it never rebuilds: a missing one stops the digest.
B0_BASE = $(addprefix $(call FLOW_RESULTS,$(1))/6_final.,odb spef)
B0_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_ROOT)/eco/eco.tcl $(FLOW_ROOT)/eco/upsize.tcl $(FLOW_ROOT)/flow/eco_rounds.tcl \
  $(if $(ECO_WINDOW_ROUNDS_$(1)),$(FLOW_ROOT)/eco/window_rounds.tcl) \
  $(FLOW_ROOT)/flow/eco_vt.tcl $(FLOW_ROOT)/flow/eco_vt_apply.py \
  $(foreach mode,func shift,$(FLOW_ROOT)/eco/$(1).$(mode).sdc $(FLOW_ROOT)/constraints/$(1).$(mode).sdc) \
  $(call B0_BASE,$(1)) $(if $(filter dru_top,$(1)),$(B0_PARTITION_VIEWS) \
  $(foreach p,$(FLOW_PARTITIONS),$(call B0_RESULTS,$(p))/6_final.gds))
# the second round's inputs besides the first round's result (eco/b0_fix.tcl)
B0_FIX_IN = $(FLOW_COMMON) $(FLOW_ROOT)/eco/b0_fix.tcl $(FLOW_ROOT)/eco/upsize.tcl $(FLOW_ROOT)/flow/eco_rounds.tcl \
  $(foreach mode,func shift,$(FLOW_ROOT)/eco/$(1).$(mode).sdc $(FLOW_ROOT)/constraints/$(1).$(mode).sdc) \
  $(call FLOW_RESULTS,$(1))/6_final.odb
B0_CHECK_IN = $(FLOW_ROOT)/scripts/b0_check.tcl

# ECO settings passed on (eco/eco.tcl), each from NAME_LEVEL if that is set, else NAME;
# ECO_HALO_UM narrows the neighbours that are rerouted.
B0_SETTING_NAMES = ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_HALO_UM ECO_DROUTE_END_ITER ECO_REROUTE \
  ECO_UPSIZE ECO_UPSIZE_SITES ECO_ALL_END_ITER ECO_HOLD_BRANCH ECO_WINDOW_ROUNDS
B0_SETTINGS = $(foreach name,$(B0_SETTING_NAMES),$(if $($(name)_$(1)),$(name)=$($(name)_$(1)),$(if $($(name)),$(name)=$($(name)))))
# the second round's settings (eco/b0_fix.tcl), passed the same way
B0_FIX_SETTING_NAMES = ECO_SLEW_LIMIT ECO_FIX_HOLD_MARGIN ECO_FIX_SETUP_MARGIN ECO_FIX_SLEW_MARGIN ECO_FIX_UPSIZE_SITES
B0_FIX_SETTINGS = $(foreach name,$(B0_FIX_SETTING_NAMES),$(if $($(name)_$(1)),$(name)=$($(name)_$(1)),$(if $($(name)),$(name)=$($(name)))))
# On the slice a 1 um halo took in 15,346 neighbours' nets, a third of the slice's, whose
# incremental global route had not ended after 70 minutes (runs/eco_route_1.rst).
ECO_HALO_UM_dru_slice = 0.3
# The slice's hold repairs keep 25 ps of setup: on run 7 a hold buffer that the estimate
# let through with no room took the coef_valid path into u_schedule.incoming[77] from
# +24.5 ps to -30.8 ps at SS after the reroute, the estimate 24.7 ps short of the routed
# extraction on that buffer and its driver (runs/route_partitions_9.rst). What the repair
# leaves goes to the hold branch (flow/hold_branch.tcl), which counts its buffers' delay
# at SS against the setup through each pin.
ECO_HOLD_SETUP_MARGIN_dru_slice = 25
# The slice and the top size drivers up before repair_design buffers (eco/upsize.tcl):
# buffering alone added 1,089 cells on the slice of run 7 and 759 on the top of run 13
# for transitions, 2.98% and about 5.2% of their instances against B0's 3%. The front end's
# B0 (502 added, 1.42%) is signed off without it.
ECO_UPSIZE_dru_slice = 1
ECO_UPSIZE_dru_top = 1
# The slice's hold misses that the first round leaves go to the second round on the
# routed extraction (eco/b0_fix.tcl) instead of the hold branch, whose buffers the route
# made up to 50 ps slower than counted. The second round runs on the slice and the top.
ECO_HOLD_BRANCH_dru_slice = 0
ECO_FIX_dru_slice = 1
ECO_FIX_dru_top = 1
# On the slice's fourth try the second round's one resize (wire14283, a BUFx16f that grew
# to the left, about 0.4 um) left an M2 short between net9113 and net8029 at its A pin,
# and three of the five split nets, those of pins within 3% of the limit, left M2 shorts
# against held wires: the slice's second round sizes nothing and splits only nets within
# 1% of the limit.
ECO_FIX_UPSIZE_SITES_dru_slice = 0
ECO_FIX_SLEW_MARGIN_dru_slice = 1
# The top's second round does the same: on the trial with the slice's A0 views a second
# round that sized 9 drivers up read 416 markers after the first pass of its route
# (runs/route_dru_top_10.rst).
ECO_FIX_UPSIZE_SITES_dru_top = 0
ECO_FIX_SLEW_MARGIN_dru_top = 1
# The top's whole reroute ends at pass 24, and the marker rounds of flow/eco_rounds.tcl
# take what is left: on run 13 it held 2 markers from pass 23 to pass 30.
ECO_ALL_END_ITER_dru_top = 24
# On run 13 with the partitions' final B0 views, 2 markers stayed from pass 17 to pass 24 at
# a strap pair of the M5 grid in the spine, where 12 M4 guides of one gcell row crossed the
# straps' via stacks, against 8 guides and 8 routed wires there in A0, and the marker rounds
# took them to 4 and 12 (runs/route_dru_top_11.rst). The top's first round then gets window
# rounds (eco/window_rounds.tcl): every signal net in or across the marker's box is routed
# again, with every layer of ECO_WINDOW_LAYERS (M2 to M6 unless set) open to it in the box.
ECO_WINDOW_ROUNDS_dru_top = 1
# A route of the changed nets and their neighbours kept 14 markers on the front end of
# commit 667513a (runs/route_partitions_5.rst); the whole level is routed again from its
# guides instead (flow/eco_rounds.tcl), which leaves ECO_HALO_UM unused.
ECO_REROUTE = all
# the B0 limit on data transitions (ps), for the ECO's repairs and the flavour swaps after its route
B0_SLEW_LIMIT = 120
ECO_SLEW_LIMIT = $(B0_SLEW_LIMIT)

define B0_LEVEL_RULES
$(FLOW_STAMPS)/$(1)/b0.sha: flow-digests $(if $(filter dru_top,$(1)),$(foreach p,$(FLOW_PARTITIONS),$(FLOW_STAMPS)/$(p)/b0_views.done))
	$$(call flow_digest,$(call B0_IN,$(1)),b0 $(call B0_SETTINGS,$(1)) vt slew $(B0_SLEW_LIMIT))

# The ECO writes 6_1_fill in the variant's folder, from which ORFS's report and GDS steps
# give 6_final; do-finish would copy a route over it, so those steps run on their own.
#
# The ECO routes the whole level again (ECO_REROUTE = all), and on the slice of commit
# 667513a that route alone took setup to -27.8 ps at SS on its own extraction
# (runs/route_partitions_6.rst). Its finish then gets the flavour swaps of A0's sign-off ECO
# (flow/eco_vt.tcl) on its own extraction, with the B0 constraints and the B0 limit on data
# transitions, written as the variant's 6_1_fill again; the report and GDS steps then run
# on that. The swaps keep every wire and cell place.
$(FLOW_STAMPS)/$(1)/b0.done: $(FLOW_STAMPS)/$(1)/b0.sha
	rm -rf $(call B0_RESULTS,$(1)) $(FLOW_BUILD)/logs/asap7/$(1)/$(B0_VARIANT) $(FLOW_BUILD)/reports/asap7/$(1)/$(B0_VARIANT)
	ECO_SDC=$(FLOW_ROOT)/eco/$(1).func.sdc $(call B0_SETTINGS,$(1)) \
	  $(call ORFS,$(1)) $(call B0_ARGS,$(1)) RUN_LOG_NAME_STEM=b0_eco run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco.tcl
	$(call ORFS,$(1)) $(call B0_ARGS,$(1)) do-6_report do-gds
	cp $(call B0_RESULTS,$(1))/6_1_fill.sdc $(call B0_RESULTS,$(1))/6_final.sdc
	for x in odb spef sdc; do cp $(call B0_RESULTS,$(1))/6_final.$$$$x $(call B0_RESULTS,$(1))/6_0_rerouted.$$$$x; done
	ECO_VT_BASE=$(call B0_RESULTS,$(1))/6_0_rerouted ECO_VT_SDC=$(FLOW_ROOT)/eco/$(1).func.sdc ECO_VT_SLEW_LIMIT=$(B0_SLEW_LIMIT) \
	  $(call ORFS,$(1)) $(call B0_ARGS,$(1)) CORNERS="slow fast" RUN_LOG_NAME_STEM=b0_vt run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl
	$(call ORFS,$(1)) $(call B0_ARGS,$(1)) do-6_report do-gds
	cp $(call B0_RESULTS,$(1))/6_1_fill.sdc $(call B0_RESULTS,$(1))/6_final.sdc
	for x in odb spef sdc; do cp $(call B0_RESULTS,$(1))/6_final.$$$$x $(call B0_RESULTS,$(1))/6_0_round1.$$$$x; done
	cp $(call B0_RESULTS,$(1))/b0_added.txt $(call B0_RESULTS,$(1))/b0_added_round1.txt
	touch $$@

# The second round (ECO_FIX, eco/b0_fix.tcl) starts from the first round's result as that
# stage left it (6_0_round1), so that it reruns alone when only its own inputs change.
# Without ECO_FIX the first round's result is the level's B0.
$(FLOW_STAMPS)/$(1)/b0_fix.sha: flow-digests $(FLOW_STAMPS)/$(1)/b0.done
	$$(call flow_digest,$(call B0_FIX_IN,$(1)),b0_fix $(if $(ECO_FIX_$(1)),on $(call B0_FIX_SETTINGS,$(1)),off))

$(FLOW_STAMPS)/$(1)/b0_fix.done: $(FLOW_STAMPS)/$(1)/b0.done $(FLOW_STAMPS)/$(1)/b0_fix.sha
	$(if $(ECO_FIX_$(1)),cp $(call B0_RESULTS,$(1))/b0_added_round1.txt $(call B0_RESULTS,$(1))/b0_added.txt
	ECO_SDC=$(FLOW_ROOT)/eco/$(1).func.sdc $(call B0_FIX_SETTINGS,$(1)) \
	  $(call ORFS,$(1)) $(call B0_ARGS,$(1)) CORNERS="slow fast" RUN_LOG_NAME_STEM=b0_fix run RUN_SCRIPT=$(FLOW_ROOT)/eco/b0_fix.tcl
	$(call ORFS,$(1)) $(call B0_ARGS,$(1)) do-6_report do-gds
	cp $(call B0_RESULTS,$(1))/6_1_fill.sdc $(call B0_RESULTS,$(1))/6_final.sdc)
	touch $$@

# the largest move of an A0 cell, and the rest of the ECO's size
$(FLOW_STAMPS)/$(1)/b0_check.sha: flow-digests
	$$(call flow_digest,$(B0_CHECK_IN),b0 check)
$(FLOW_STAMPS)/$(1)/b0_check.done: $(FLOW_STAMPS)/$(1)/b0_fix.done $(FLOW_STAMPS)/$(1)/b0_check.sha
	B0_LEVEL=$(1) B0_BASE_ODB=$(call FLOW_RESULTS,$(1))/6_final.odb B0_ECO_ODB=$(call B0_RESULTS,$(1))/6_final.odb \
	  B0_ADDED=$(call B0_RESULTS,$(1))/b0_added.txt B0_OUT=$(call B0_RESULTS,$(1))/b0_check.txt \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/b0_check.tcl
	touch $$@

# B0's transitions by our own reading (scripts/b0_slew.tcl): data pins at most
# B0_SLEW_LIMIT, the frozen clock tree's pins at most A0's 160 ps, in each mode at SS, TT
# and FF, since the timer holds the clock tree to the SDC's data-path limit too
$(FLOW_STAMPS)/$(1)/b0_slew.sha: flow-digests
	$$(call flow_digest,$(FLOW_ROOT)/scripts/b0_slew.tcl $(foreach mode,func shift,$(FLOW_ROOT)/eco/$(1).$(mode).sdc),b0 slew $(B0_SLEW_LIMIT))
$(FLOW_STAMPS)/$(1)/b0_slew.done: $(FLOW_STAMPS)/$(1)/b0_fix.done $(FLOW_STAMPS)/$(1)/b0_slew.sha
	$(foreach mode,func shift,CHECK_ODB=$(call B0_RESULTS,$(1))/6_final.odb CHECK_SPEF=$(call B0_RESULTS,$(1))/6_final.spef \
	  CHECK_SDC=$(FLOW_ROOT)/eco/$(1).$(mode).sdc CHECK_DATA_PS=$(B0_SLEW_LIMIT) \
	  $(call ORFS,$(1)) $(call B0_ARGS,$(1)) CORNERS="slow typ fast" RUN_LOG_NAME_STEM=b0_slew_$(mode) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/scripts/b0_slew.tcl &&) true
	touch $$@

.PHONY: b0-eco-$(1) b0-check-$(1) b0-slew-$(1) signoff-b0-$(1)
b0-slew-$(1): $(FLOW_STAMPS)/$(1)/b0_slew.done
b0-eco-$(1): $(FLOW_STAMPS)/$(1)/b0_fix.done $(if $(filter $(1),$(FLOW_PARTITIONS)),$(FLOW_STAMPS)/$(1)/b0_views.done)
b0-check-$(1): $(FLOW_STAMPS)/$(1)/b0_check.done

# SIGNOFF_B0_ARGS passes more options, such as --out, to the run.
signoff-b0-$(1): b0-eco-$(1)
	$(SIGNOFF) run signoff/$(1)_b0.toml -j $$(SIGNOFF_JOBS) -D views=$(FLOW_BUILD)/results/asap7 $$(SIGNOFF_RECORD) $$(SIGNOFF_B0_ARGS)
endef
$(foreach level,$(B0_LEVELS),$(eval $(call B0_LEVEL_RULES,$(level))))

# B0 views of a partition for the top, one corner a session as A0's (flow/abstract.tcl),
# from the functional B0 constraints without their driver
define B0_VIEW_RULES
$(FLOW_STAMPS)/$(1)/b0_views.sha: flow-digests
	$$(call flow_digest,$(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc $(FLOW_ROOT)/eco/$(1).func.sdc,b0 views)
$(FLOW_STAMPS)/$(1)/b0_views.done: $(FLOW_STAMPS)/$(1)/b0_fix.done $(FLOW_STAMPS)/$(1)/b0_views.sha
	mkdir -p $(FLOW_BUILD)/abstract_b0
	{ echo "# generated by eco/eco.mk: constraints/$(1).func.sdc without its driver, with eco/$(1).func.sdc's B0 figures"; \
	  grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/$(1).func.sdc; \
	  grep -h '^set_clock_uncertainty\|^set_max_transition' $(FLOW_ROOT)/eco/$(1).func.sdc; } > $(FLOW_BUILD)/abstract_b0/$(1).sdc
	$(foreach corner,slow fast typ,ABSTRACT_SDC=$(FLOW_BUILD)/abstract_b0/$(1).sdc \
	  $(call ORFS,$(1)) FLOW_VARIANT=$(B0_VARIANT) CORNERS=$(corner) RUN_LOG_NAME_STEM=b0_abstract_$(corner) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl &&) true
	touch $$@
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call B0_VIEW_RULES,$(level))))

# The layout picture of each level's B0 (flow/image.tcl), committed in runs/img
.PHONY: $(addprefix b0-image-,$(B0_LEVELS))
$(addprefix b0-image-,$(B0_LEVELS)): b0-image-%: $(FLOW_STAMPS)/%/b0_fix.done
	mkdir -p $(FLOW_ROOT)/runs/img
	IMAGE_ODB=$(call B0_RESULTS,$*)/6_final.odb IMAGE_PNG=$(FLOW_ROOT)/runs/img/$*_b0.png \
	  xvfb-run -a $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/image.tcl

# B0 timing of the ECO's database against A0's, every mode at SS and FF (scripts/b0_measure.tcl)
B0_MEASURE_OUT = $(FLOW_BUILD)/measure_b0
.PHONY: $(addprefix b0-measure-,$(B0_LEVELS))
$(addprefix b0-measure-,$(B0_LEVELS)): b0-measure-%: $(FLOW_STAMPS)/%/b0_fix.done
	B0_LEVEL=$* B0_RESULTS=$(FLOW_BUILD)/results/asap7 B0_ECO_ODB=$(call B0_RESULTS,$*)/6_final.odb \
	  B0_VIEWS=$(FLOW_BUILD)/results/asap7/%s/$(B0_VARIANT) B0_OUT=$(B0_MEASURE_OUT)/$* \
	  B0_SDC_FUNC=$(FLOW_ROOT)/eco/$*.func.sdc B0_SDC_SHIFT=$(FLOW_ROOT)/eco/$*.shift.sdc \
	  B0_DONT_USE="$(FLOW_DONT_USE)" OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/b0_measure.tcl

# the B0 check shown failing on its bad input, with the project's other cases
.PHONY: check-b0-cases
check-cases: check-b0-cases
check-b0-cases:
	for case in $(FLOW_ROOT)/tests/cases/b0_*.sh; do bash $$case || exit 1; done
