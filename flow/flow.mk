# Physical flow targets for every level, included by the root Makefile (see flow/README.rst)

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Each level runs at a thread count of its own, fixed here, since the placer and the router
# give the same layout again only at the same count: the slice and the front end side by
# side, then the top. The slice's detailed route took 3 h 17 min at four threads.
# FLOW_CORES serves the CI's synthesis of the top only.
FLOW_CORES ?= 4
FLOW_CORES_dru_slice = 8
FLOW_CORES_dru_frontend = 4
FLOW_CORES_dru_top = 8

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs its steps in order, so it gets no share of a parallel make.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_CORES_$(1)) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/$(1)/base

FLOW_LEVELS = dru_slice dru_frontend dru_top
FLOW_PARTITIONS = dru_slice dru_frontend

# stage inputs
FLOW_COMMON = $(FLOW_ROOT)/flow/common.mk
# Synthesis reads every RTL file, but a partition's netlist comes from its own hierarchy
# alone (designs/LEVEL.json), so a file of the top's own logic does not rebuild it.
FLOW_LEVEL_RTL = $(if $(filter dru_top,$(1)),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)),\
  $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/$(1).json)))
FLOW_SYNTH_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/$(1)/config.mk \
  $(call FLOW_LEVEL_RTL,$(1)) $(wildcard $(FLOW_ROOT)/flow/cells/*.v)
FLOW_FLOORPLAN_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/$(1)/floorplan.mk $(FLOW_ROOT)/constraints/$(1).func.sdc \
  $(wildcard $(FLOW_ROOT)/flow/$(1)/*.tcl) $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/keepout.tcl
FLOW_PLACE_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/$(1)/floorplan.mk $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/resize_pre.tcl $(FLOW_ROOT)/flow/resize_post.tcl
# The trunk and its balance are the top's alone (FLOW_CLOCK_TRUNK, FLOW_CLOCK_BALANCE_PS).
FLOW_CTS_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_post.tcl \
  $(if $(filter dru_top,$(1)),$(FLOW_ROOT)/flow/clock_trunk.tcl)
FLOW_GRT_IN = $(FLOW_COMMON) $(FLOW_ROOT)/flow/grt_pre.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc \
  $(if $(filter dru_top,$(1)),$(FLOW_ROOT)/flow/clock_balance.tcl) \
  $(if $(filter dru_slice dru_top,$(1)),$(FLOW_ROOT)/flow/grt_post.tcl $(FLOW_ROOT)/flow/hold_branch.tcl)
FLOW_ROUTE_IN = $(FLOW_COMMON)
FLOW_FINAL_IN = $(FLOW_COMMON) $(if $(filter dru_top,$(1)),$(foreach p,$(FLOW_PARTITIONS),$(call FLOW_RESULTS,$(p))/6_final.gds))
# A level outside FLOW_ECO_LEVELS only copies its flow finish, so the script is no input of it.
# A level whose FLOW_ECO_MODE is vt gets flow/eco_vt.tcl instead of flow/eco.tcl.
FLOW_ECO_VT = $(filter vt,$(FLOW_ECO_MODE_$(1)))
FLOW_ECO_IN = $(FLOW_COMMON) $(if $(filter $(1),$(FLOW_ECO_LEVELS)),$(if $(FLOW_ECO_VT),$(FLOW_ROOT)/flow/eco_vt.tcl $(FLOW_ROOT)/flow/eco_vt_apply.py \
  $(if $(call FLOW_ECO_PRE,$(1)),$(call FLOW_ECO_PRE_SCRIPT,$(1)) $(FLOW_ROOT)/flow/eco_rounds.tcl) \
  $(if $(call FLOW_ECO_EDITS,$(1)),$(FLOW_ROOT)/flow/eco_held_route.tcl),\
  $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_rounds.tcl $(if $(filter dru_top,$(1)),$(FLOW_ROOT)/flow/clock_balance.tcl)) \
  $(FLOW_ROOT)/constraints/$(1).func.sdc)
FLOW_VIEWS = $(foreach p,$(FLOW_PARTITIONS),$(addprefix $(call FLOW_RESULTS,$(p))/$(p),.lef _slow.lib _fast.lib _typ.lib) \
  $(FLOW_BUILD)/abstract/$(p).v)
FLOW_REPORT_IN = $(FLOW_ROOT)/flow/place_report.tcl $(FLOW_ROOT)/flow/image.tcl \
  $(FLOW_ROOT)/scripts/check_slvt.tcl $(FLOW_ROOT)/scripts/check_floorplan.tcl $(FLOW_ROOT)/scripts/check_chains.tcl

# A stage reruns when the content of one of its inputs changes, or when the stage before it
# reran. Each keeps a digest of its inputs in build/flow/stamps, rewritten only when it differs.
# The digest is written to a file of its own make process and moved into place whole:
# two makes started together on one level once appended to the same file, found it
# changed, and rebuilt the level from synthesis.
define flow_digest
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; \
	  { cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(1)) && \
	    echo "dont_use $(FLOW_DONT_USE)" && \
	    grep -h '^set clk_period' $(FLOW_ROOT)/constraints/$(notdir $(patsubst %/,%,$(dir $@))).func.sdc \
	    $(if $(2),&& echo "$(2)"); } > $$tmp && \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-digests
flow-digests:

# The levels whose routed layout gets the sign-off ECO. Its first detailed route
# reads every net's guides back and assigns them to tracks again over the routed wires. On
# the top's run 5 it ended with 11,591 violations, 2,449 of them on the 616 nets that it had
# rerouted, and setup at -255 ps where the flow's finish read -79 ps
# (runs/route_dru_top_4.rst); on the slice rebuilt at commit 97a4616 its first pass ended
# with 19,289, and on the front end it left two shorts after four passes
# (runs/route_partitions_2.rst). Each level keeps its flow finish until the ECO routes clean.
#
# The slice of commit 667513a routed clean with setup at -23.1 ps at SS over 120 endpoints
# in six small groups and one hold miss of -1.2 ps at FF. The ECO on it, with a halo of
# 0.3 um (1 um took in a third of its nets, runs/eco_route_1.rst), kept 12 to 14 markers
# through 20 passes and a round of eco_rounds.tcl, shorts on M2 between rerouted nets among
# them, and was stopped (runs/route_partitions_5.rst); its repair to +2.2 ps had timed the
# changed nets on wire-load models. Routed whole (FLOW_ECO_REROUTE = all), the slice's ECO
# and the top's trial on run 10 routed clean, but lost 24 and 62 ps of setup against
# the repairs' estimate (runs/route_partitions_6.rst, runs/route_dru_top_6.rst); a
# level's halo is set here.
#
# A level with FLOW_ECO_MODE = vt gets an ECO of threshold-voltage swaps alone
# (flow/eco_vt.tcl), which keeps every cell's footprint and every wire, so that the routed
# parasitics stay those of the flow's finish. On the routed slice of commit 667513a it took
# setup from -23.1 ps to +5.0 ps at SS with 204 swaps (runs/route_partitions_7.rst).
# The front end of commit 55559ea missed setup by 1.3 ps at SS at its flow's finish
# (query_data[89] into skid_data[89]), so it gets the swaps as well.
FLOW_ECO_LEVELS = dru_slice dru_frontend dru_top
FLOW_ECO_MODE_dru_slice = vt
FLOW_ECO_MODE_dru_frontend = vt
FLOW_ECO_MODE_dru_top = vt
# The swaps' hold step aims this many ps over hold (2 by default, flow/eco_vt.tcl). On the
# top of commit b7069cf they read +1.96 ps at FF on the flow's extraction, where sign-off
# read -3.66 ps on fill_tdata[249] into u_fill_router.u_skid.out_data[249] (4 endpoints).
FLOW_ECO_VT_HOLD_MARGIN_dru_top = 8
FLOW_ECO_HALO_UM_dru_slice = 0.3
# FLOW_ECO_SLEW_MARGIN_LEVEL (%) puts a transition repair of its own on the routed
# parasitics (flow/eco.tcl with repair_design alone) ahead of a level's swaps, and routes
# the whole level again after it. It is set for no level: on the slice of commit 55559ea
# the swaps alone left place8630/A and _36101_/B at 166.8 and 166.2 ps at SS, on an 85 um
# net that a BUFx5 SL cell drives and that no swap can speed up; the repair at 4% put 4
# buffers on 2 nets, but with only those nets and their neighbours' routed again 484
# markers stayed after 20 passes, and with the whole level routed again 19 pins came out
# over the limit, up to 186.6 ps (runs/route_partitions_12.rst).
# ECO_REROUTE = all routes the whole level again from its guides (flow/eco_rounds.tcl).
FLOW_ECO_REROUTE = all
# FLOW_ECO_SPLIT_SLEW_LEVEL (ps) puts a split step of its own ahead of a level's swaps
# (flow/eco.tcl with ECO_REPAIRS = split): each net with an input pin over that transition
# on the routed parasitics, FLOW_ECO_SPLIT_MIN_UM_LEVEL or more from its driver, gets a
# buffer halfway to its far loads, and only the nets of the new buffers are routed again.
# On the slice the swaps alone left net8629's far loads at 166.8 ps at SS (above).
# It is set for no level: on the slice of commit 55559ea it split net8629 alone, but its two
# nets, routed with every other net held, kept 34 shorts through 17 passes against the held
# wires of the fill engine's region and the SRAM clock row, and a marker round raised them
# to 357 (runs/route_partitions_13.rst). The slice bounds its wires at global routing
# instead (FLOW_MAX_WIRE_UM, below).
# FLOW_ECO_ROW_LEVEL = 1 puts the SRAM clock row's split (flow/eco_row.tcl) ahead of a
# level's swaps: each half of the row gets a BUFx24 of its own on the clk port in place of
# the one trunk, and the cells of FLOW_ECO_ROW_UPSIZE_LEVEL (instance and master pairs)
# take the masters named. Only the nets of those cells are routed again. On the slice of
# commit 582e81f the swaps alone left the row's far ends at up to 162.8 ps at FF, and
# _45413_/A, one of 21 XNOR2x2 loads of place10562 (a BUFx10 that the swaps made SL), at
# 160.3 ps at FF (runs/route_partitions_13.rst); a scratch trial of the split alone read
# the row's pins at most 71.4 ps and _45413_/A still at 160.3 ps (runs/route_partitions_14.rst).
FLOW_ECO_ROW_dru_slice = 1
FLOW_ECO_ROW_UPSIZE_dru_slice = place10562 BUFx12_ASAP7_75t_L
# FLOW_ECO_EDIT_REHANG_LEVEL, FLOW_ECO_EDIT_UPSIZE_LEVEL and FLOW_ECO_EDIT_TO_PORT_LEVEL
# put named edits (flow/eco_edits.tcl) ahead of a level's swaps, with only the edited cells'
# nets routed again. On the top of commit 030e468 sign-off read one port register's clock
# 66.9 ps after the port registers' mean at SS, against 45.45 ps: u_query_in.done and two
# registers beside it at x = 259 um hang on clkbuf_reach_2, the reach buffer of
# flow/clock_trunk.tcl, which is fed from the spine's east level-one buffer 126 um away
# (125 ps at its input), while clkbuf_leaf_49 of the spine's west tap, 36 um from them,
# clocks its registers at 679 to 683 ps against their mean of 671 ps. It read three data
# pins over 160 ps: wire11611/A at 161.8 ps, at the end of a 194 um net over u_slice0 from
# wire11612 (BUFx4f SL), place8233/A at 160.7 ps on a three-load net of place8234 (BUFx5
# SL), and input440/A at 169.1 ps, the input buffer of scan_in[3], placed 98 um down the
# spine's column from its port. Swapped on the routed parasitics, BUFx12f took
# wire11611/A to 135.4 ps and place8233/A to 138.7 ps (runs/route_dru_top_15.rst).
FLOW_ECO_EDIT_REHANG_dru_top = clkbuf_reach_2 clkbuf_leaf_49_clk_tap_spine_west_net
FLOW_ECO_EDIT_UPSIZE_dru_top = wire11612 BUFx12f_ASAP7_75t_L place8234 BUFx12f_ASAP7_75t_L
# input440 takes BUFx2 in RVT beside its port: as BUFx4f (LVT, RVT after the swaps) the
# path from scan_in[3] into u_slice2 missed hold at FF by 1.24 ps in sign-off
# (runs/route_dru_top_15.rst), where the swaps' estimate had read +6.25 ps.
FLOW_ECO_EDIT_TO_PORT_dru_top = input440 BUFx2_ASAP7_75t_R scan_in[3]
# The edits' global route derates M2 and M3 further (ECO_LAYER_ADJUSTMENTS, after the
# level's own): at the top's figures alone the rerouted net8233 ran 96 um on M2 and
# place8233/A read 176.8 ps; with M2 at 0.9 and M3 at 0.6 it read 49.6 ps
# (runs/route_dru_top_15.rst).
FLOW_ECO_EDIT_LAYERS_dru_top = M2 0.9 M3 0.6
FLOW_ECO_EDITS = $(strip $(FLOW_ECO_EDIT_REHANG_$(1)) $(FLOW_ECO_EDIT_UPSIZE_$(1)) $(FLOW_ECO_EDIT_TO_PORT_$(1)))
# the settings of a level's step ahead of its swaps, if it has one, and its script
FLOW_ECO_PRE = $(strip $(if $(FLOW_ECO_ROW_$(1)),ECO_ROW_UPSIZE="$(FLOW_ECO_ROW_UPSIZE_$(1))",\
  $(if $(call FLOW_ECO_EDITS,$(1)),ECO_EDIT_REHANG="$(FLOW_ECO_EDIT_REHANG_$(1))" \
  ECO_EDIT_UPSIZE="$(FLOW_ECO_EDIT_UPSIZE_$(1))" ECO_EDIT_TO_PORT="$(FLOW_ECO_EDIT_TO_PORT_$(1))" \
  ECO_LAYER_ADJUSTMENTS="$(strip $(FLOW_ECO_LAYER_ADJUSTMENTS_$(1)) $(FLOW_ECO_EDIT_LAYERS_$(1)))",\
  $(if $(FLOW_ECO_SLEW_MARGIN_$(1)),ECO_REPAIRS=design ECO_SLEW_MARGIN=$(FLOW_ECO_SLEW_MARGIN_$(1)) ECO_REROUTE=$(FLOW_ECO_REROUTE),\
  $(if $(FLOW_ECO_SPLIT_SLEW_$(1)),ECO_REPAIRS=split ECO_SPLIT_SLEW=$(FLOW_ECO_SPLIT_SLEW_$(1)) \
  ECO_SPLIT_MIN_UM=$(FLOW_ECO_SPLIT_MIN_UM_$(1)) ECO_HALO_UM=0 ECO_REROUTE=nets)))))
FLOW_ECO_PRE_SCRIPT = $(FLOW_ROOT)/flow/$(if $(FLOW_ECO_ROW_$(1)),eco_row.tcl,$(if $(call FLOW_ECO_EDITS,$(1)),eco_edits.tcl,eco.tcl))
# the top's own global-routing adjustments (dru_top/grt_pre.tcl), for the ECO's fresh route
FLOW_ECO_LAYER_ADJUSTMENTS_dru_top = M6 0 M7 0

# Hold on a path's own branch after the repairs of grt_post.tcl, to this many ps
# (flow/hold_branch.tcl). The slice's input paths into u_schedule.incoming were left at
# -26.9 ps of hold on the estimate, where setup gave the repair no room in front of the
# endpoint (runs/route_partitions_7.rst). On the top the clock branches' estimate missed
# the routed arrivals by up to 24 ps (spine_east 22 ps late), and result_tready, whose
# estimate gave +11 ps, read -5.8 ps routed (runs/route_dru_top_7.rst). Run 11's target of
# 30 ps took 1,026 buffers for 2,551 endpoints, and its detailed route still had 252
# markers after 11 passes where run 10's was clean after 45 minutes; 20 ps covers the
# 16.8 ps that result_tready lost from the estimate to the routed top.
FLOW_HOLD_BRANCH_PS_dru_slice = 11
FLOW_HOLD_BRANCH_PS_dru_top = 20

# A level's longest wire after global routing, in um (flow/grt_post.tcl): the slice's 85 um
# net8629 met its transitions on the global routes' estimate and read 166.8 ps routed at SS.
FLOW_MAX_WIRE_UM_dru_slice = 60

# per-level rules
define FLOW_LEVEL_RULES
$(FLOW_STAMPS)/$(1)/synth.sha: flow-digests $(if $(filter dru_top,$(1)),$(foreach p,$(FLOW_PARTITIONS),$(FLOW_STAMPS)/$(p)/abstract.done))
	$$(call flow_digest,$(call FLOW_SYNTH_IN,$(1)) $(if $(filter dru_top,$(1)),$(FLOW_VIEWS)))
$(FLOW_STAMPS)/$(1)/floorplan.sha: flow-digests
	$$(call flow_digest,$(call FLOW_FLOORPLAN_IN,$(1)))
$(FLOW_STAMPS)/$(1)/place.sha: flow-digests
	$$(call flow_digest,$(call FLOW_PLACE_IN,$(1)))
$(FLOW_STAMPS)/$(1)/cts.sha: flow-digests
	$$(call flow_digest,$(call FLOW_CTS_IN,$(1)))
$(FLOW_STAMPS)/$(1)/grt.sha: flow-digests
	$$(call flow_digest,$(call FLOW_GRT_IN,$(1)),$(if $(FLOW_HOLD_BRANCH_PS_$(1)),hold branch $(FLOW_HOLD_BRANCH_PS_$(1)))$(if $(FLOW_MAX_WIRE_UM_$(1)), max wire $(FLOW_MAX_WIRE_UM_$(1))))
$(FLOW_STAMPS)/$(1)/route.sha: flow-digests
	$$(call flow_digest,$(call FLOW_ROUTE_IN,$(1)))
$(FLOW_STAMPS)/$(1)/final.sha: flow-digests
	$$(call flow_digest,$(call FLOW_FINAL_IN,$(1)))
$(FLOW_STAMPS)/$(1)/eco.sha: flow-digests
	$$(call flow_digest,$(call FLOW_ECO_IN,$(1)),eco $(if $(filter $(1),$(FLOW_ECO_LEVELS)),on $(if $(FLOW_ECO_VT),mode vt$(if $(FLOW_ECO_VT_HOLD_MARGIN_$(1)), hold margin $(FLOW_ECO_VT_HOLD_MARGIN_$(1)))$(if $(call FLOW_ECO_PRE,$(1)), pre $(call FLOW_ECO_PRE,$(1))),halo $(FLOW_ECO_HALO_UM_$(1)) reroute $(FLOW_ECO_REROUTE) layers $(FLOW_ECO_LAYER_ADJUSTMENTS_$(1))),off))
$(FLOW_STAMPS)/$(1)/report.sha: flow-digests
	$$(call flow_digest,$(FLOW_REPORT_IN))

$(FLOW_STAMPS)/$(1)/synth.done: $(FLOW_STAMPS)/$(1)/synth.sha
	$(call ORFS,$(1)) clean_synth
	$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$(call ORFS,$(1)) do-synth-report
	touch $$@

# Synthesis reads only the clock period from the SDC, so the SDC itself enters at the floorplan.
$(FLOW_STAMPS)/$(1)/floorplan.done: $(FLOW_STAMPS)/$(1)/floorplan.sha $(FLOW_STAMPS)/$(1)/synth.done
	cp $(FLOW_ROOT)/constraints/$(1).func.sdc $(call FLOW_RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) do-1_synth
	$(call ORFS,$(1)) clean_floorplan
	$(call ORFS,$(1)) do-floorplan
	touch $$@

$(FLOW_STAMPS)/$(1)/place.done: $(FLOW_STAMPS)/$(1)/place.sha $(FLOW_STAMPS)/$(1)/floorplan.done
	$(call ORFS,$(1)) clean_place
	$(call ORFS,$(1)) do-place
	touch $$@

$(FLOW_STAMPS)/$(1)/cts.done: $(FLOW_STAMPS)/$(1)/cts.sha $(FLOW_STAMPS)/$(1)/place.done
	$(call ORFS,$(1)) clean_cts
	$(call ORFS,$(1)) do-cts
	touch $$@

$(FLOW_STAMPS)/$(1)/grt.done: $(FLOW_STAMPS)/$(1)/grt.sha $(FLOW_STAMPS)/$(1)/cts.done
	$(call ORFS,$(1)) clean_route
	$(if $(FLOW_HOLD_BRANCH_PS_$(1)),FLOW_HOLD_BRANCH_PS=$(FLOW_HOLD_BRANCH_PS_$(1))) \
	  $(if $(FLOW_MAX_WIRE_UM_$(1)),FLOW_MAX_WIRE_UM=$(FLOW_MAX_WIRE_UM_$(1))) $(call ORFS,$(1)) do-5_1_grt
	touch $$@

$(FLOW_STAMPS)/$(1)/route.done: $(FLOW_STAMPS)/$(1)/route.sha $(FLOW_STAMPS)/$(1)/grt.done
	$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$(FLOW_STAMPS)/$(1)/final.done: $(FLOW_STAMPS)/$(1)/final.sha $(FLOW_STAMPS)/$(1)/route.done
	$(call ORFS,$(1)) clean_finish
	$(call ORFS,$(1)) do-finish
	$(call ORFS,$(1)) do-gds
	for x in odb def gds v spef sdc; do \
	  cp $(call FLOW_RESULTS,$(1))/6_final.$$$$x $(call FLOW_RESULTS,$(1))/6_0_routed.$$$$x; done
	touch $$@

# Sign-off ECO on the routed layout (flow/eco.tcl), finished as the variant eco beside
# base. ORFS's do-finish would copy 5_route.odb over the ECO's 6_1_fill.odb, so the report
# and GDS steps run on their own. The result then becomes the level's 6_final in base,
# from which its views, its sign-off and the top are built; the flow's own finish stays
# in base as 6_0_routed, which the ECO reads. A level outside FLOW_ECO_LEVELS keeps the
# flow's finish as its 6_final.
$(FLOW_STAMPS)/$(1)/eco.done: $(FLOW_STAMPS)/$(1)/eco.sha $(FLOW_STAMPS)/$(1)/final.done
ifeq ($(filter $(1),$(FLOW_ECO_LEVELS)),)
	@echo "flow: $(1) has no sign-off ECO (FLOW_ECO_LEVELS); its 6_final is the flow's finish"
	for x in odb def gds v spef sdc; do \
	  cp $(call FLOW_RESULTS,$(1))/6_0_routed.$$$$x $(call FLOW_RESULTS,$(1))/6_final.$$$$x; done
else
	rm -rf $(FLOW_BUILD)/results/asap7/$(1)/eco $(FLOW_BUILD)/logs/asap7/$(1)/eco $(FLOW_BUILD)/reports/asap7/$(1)/eco
ifneq ($(FLOW_ECO_VT),)
ifneq ($(call FLOW_ECO_PRE,$(1)),)
	$(call FLOW_ECO_PRE,$(1)) \
	  $(call ORFS,$(1)) FLOW_VARIANT=eco CORNERS="slow fast" RUN_LOG_NAME_STEM=eco_pre run RUN_SCRIPT=$(call FLOW_ECO_PRE_SCRIPT,$(1))
	$(call ORFS,$(1)) FLOW_VARIANT=eco do-6_report
	cp $(FLOW_BUILD)/results/asap7/$(1)/eco/6_1_fill.sdc $(FLOW_BUILD)/results/asap7/$(1)/eco/6_final.sdc
	for x in odb spef sdc; do \
	  cp $(FLOW_BUILD)/results/asap7/$(1)/eco/6_final.$$$$x $(FLOW_BUILD)/results/asap7/$(1)/eco/6_0_pre.$$$$x; done
	ECO_VT_BASE=$(FLOW_BUILD)/results/asap7/$(1)/eco/6_0_pre \
	  $(if $(FLOW_ECO_VT_HOLD_MARGIN_$(1)),ECO_VT_HOLD_MARGIN=$(FLOW_ECO_VT_HOLD_MARGIN_$(1))) \
	  $(call ORFS,$(1)) FLOW_VARIANT=eco CORNERS="slow fast" RUN_LOG_NAME_STEM=eco_vt run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl
else
	$(if $(FLOW_ECO_VT_HOLD_MARGIN_$(1)),ECO_VT_HOLD_MARGIN=$(FLOW_ECO_VT_HOLD_MARGIN_$(1))) \
	  $(call ORFS,$(1)) FLOW_VARIANT=eco CORNERS="slow fast" RUN_LOG_NAME_STEM=eco_vt run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl
endif
else
	$(if $(FLOW_ECO_HALO_UM_$(1)),ECO_HALO_UM=$(FLOW_ECO_HALO_UM_$(1))) ECO_REROUTE=$(FLOW_ECO_REROUTE) \
	  $(if $(FLOW_ECO_LAYER_ADJUSTMENTS_$(1)),ECO_LAYER_ADJUSTMENTS="$(FLOW_ECO_LAYER_ADJUSTMENTS_$(1))") \
	  $(call ORFS,$(1)) FLOW_VARIANT=eco CORNERS="slow fast" RUN_LOG_NAME_STEM=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl
endif
	$(call ORFS,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	cp $(FLOW_BUILD)/results/asap7/$(1)/eco/6_1_fill.sdc $(FLOW_BUILD)/results/asap7/$(1)/eco/6_final.sdc
	for x in odb def gds v spef sdc; do \
	  cp $(FLOW_BUILD)/results/asap7/$(1)/eco/6_final.$$$$x $(call FLOW_RESULTS,$(1))/6_final.$$$$x; done
endif
	touch $$@

$(FLOW_STAMPS)/$(1)/report.done: $(FLOW_STAMPS)/$(1)/report.sha $(FLOW_STAMPS)/$(1)/place.done
	FLOW_OUT=$(FLOW_BUILD)/place/$(1) $(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl
	mkdir -p $(FLOW_ROOT)/runs/img
	IMAGE_ODB=$(call FLOW_RESULTS,$(1))/3_place.odb IMAGE_PNG=$(FLOW_ROOT)/runs/img/$(1)_place.png \
	  xvfb-run -a $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/image.tcl
	CHECK_ODB=$(call FLOW_RESULTS,$(1))/3_place.odb $(OPENROAD) -no_init -exit $(FLOW_ROOT)/scripts/check_slvt.tcl
	CHECK_ROOT=$(FLOW_ROOT) CHECK_ODB=$(call FLOW_RESULTS,$(1))/3_place.odb \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl
	CHECK_ODB=$(call FLOW_RESULTS,$(1))/3_place.odb CHECK_CHAINS=$(call FLOW_RESULTS,$(1))/scan_chains.txt \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_chains.tcl
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) report-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) eco-$(1)
synth-$(1): $(FLOW_STAMPS)/$(1)/synth.done
cts-$(1): $(FLOW_STAMPS)/$(1)/cts.done
grt-$(1): $(FLOW_STAMPS)/$(1)/grt.done
route-$(1): $(FLOW_STAMPS)/$(1)/route.done
final-$(1): $(FLOW_STAMPS)/$(1)/final.done
eco-$(1): $(FLOW_STAMPS)/$(1)/eco.done
floorplan-$(1): $(FLOW_STAMPS)/$(1)/floorplan.done
place-$(1): $(FLOW_STAMPS)/$(1)/place.done
report-$(1): $(FLOW_STAMPS)/$(1)/report.done
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_LEVEL_RULES,$(level))))

# Partition views for the top, from the placed block and an SDC without its drivers, which
# write_timing_model would count into every arc. Each corner, the typical one that sign-off
# wants among them, gets a session of its own, because with several loaded the fast view
# takes the slow clock-to-output.
# A view is written again when the block's finish or the content of its script or
# constraints changes (abstract.sha), not when a checkout gives the script a new date.
define FLOW_ABSTRACT_RULES
$(FLOW_STAMPS)/$(1)/abstract.sha: flow-digests
	$$(call flow_digest,$(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc,abstract)
$(FLOW_STAMPS)/$(1)/abstract.done: $(FLOW_STAMPS)/$(1)/eco.done $(FLOW_STAMPS)/$(1)/abstract.sha
	mkdir -p $(FLOW_BUILD)/abstract
	grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/$(1).func.sdc > $(FLOW_BUILD)/abstract/$(1).sdc
	ABSTRACT_SDC=$(FLOW_BUILD)/abstract/$(1).sdc $(call ORFS,$(1)) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl
	ABSTRACT_SDC=$(FLOW_BUILD)/abstract/$(1).sdc $(call ORFS,$(1)) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl
	ABSTRACT_SDC=$(FLOW_BUILD)/abstract/$(1).sdc $(call ORFS,$(1)) CORNERS=typ run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl
	yosys -q -p "read_liberty -lib $(call FLOW_RESULTS,$(1))/$(1)_slow.lib; write_verilog -blackboxes $(FLOW_BUILD)/abstract/$(1).v"
	touch $$@

.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_STAMPS)/$(1)/abstract.done
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call FLOW_ABSTRACT_RULES,$(level))))

# the routed layout's picture of each level, committed in runs/img
.PHONY: $(addprefix image-,$(FLOW_LEVELS))
$(addprefix image-,$(FLOW_LEVELS)): image-%: $(FLOW_STAMPS)/%/eco.done
	mkdir -p $(FLOW_ROOT)/runs/img
	IMAGE_ODB=$(call FLOW_RESULTS,$*)/6_final.odb IMAGE_PNG=$(FLOW_ROOT)/runs/img/$*_route.png \
	  xvfb-run -a $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/image.tcl

# the slice to global placement, then the checks that must hold at every landing: macros,
# supplies and the SDC, the scan chains, and, on its legalized placement (a global
# placement leaves cells in the keep-outs), the floorplan targets
.PHONY: ci-place check-cases
ci-place: $(FLOW_STAMPS)/dru_slice/floorplan.done
	$(call ORFS,dru_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	FLOW_ODB=$(call FLOW_RESULTS,dru_slice)/3_3_place_gp.odb FLOW_SDC=$(FLOW_ROOT)/constraints/dru_slice.func.sdc \
	  $(call ORFS,dru_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl
	CHECK_ODB=$(call FLOW_RESULTS,dru_slice)/3_3_place_gp.odb CHECK_CHAINS=$(call FLOW_RESULTS,dru_slice)/scan_chains.txt \
	  $(call ORFS,dru_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_chains.tcl
	$(call ORFS,dru_slice) do-3_4_place_resized do-3_5_place_dp
	CHECK_ROOT=$(FLOW_ROOT) CHECK_ODB=$(call FLOW_RESULTS,dru_slice)/3_5_place_dp.odb \
	  $(call ORFS,dru_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl

# the floorplan, SLVT and feed-point checks, each shown failing on a spoiled input
check-cases: $(foreach level,$(FLOW_LEVELS),$(FLOW_STAMPS)/$(level)/final.done)
	for case in $(FLOW_ROOT)/tests/cases/check_*.sh $(FLOW_ROOT)/tests/cases/power_sources_*.sh; do \
	  bash $$case || exit 1; done
