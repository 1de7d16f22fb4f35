# sukhothai build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/sukhothai
THREADS ?= 8

# yosys-abc hangs on a long TMPDIR, so every tool gets a short one.
export TMPDIR := /tmp

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set)
endif
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT is not set)
endif

include flow/config.mk flow/cts.mk flow/route.mk flow/final.mk

export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=base
ORFS_NETLIST := $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v

.PHONY: synth floorplan place cts groute route final signoff release-signoff release-digest release-check check-final sources place-modes ci-flow check model ci four-state tm2-spacing shift-sim hold-share ir-points check-cases check-case-lockup check-case-header picture reset-domains lockup-report gating-report
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place_timing.rpt
ci-flow: place check

# synthesis, with the cell count
# Each stage depends on a digest of its own inputs, so a fresh checkout with new file dates
# reuses a kept build folder and only a change of content redoes a stage.
SYNTH_INPUTS := $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/synth_count.tcl
FLOORPLAN_INPUTS := flow/load.tcl flow/flow.sdc flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS := flow/load.tcl flow/flow.sdc flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/clock_groups.tcl
REPORT_INPUTS := flow/load.tcl flow/flow.sdc flow/place_report.tcl
TREES_INPUTS := flow/cts.mk flow/load.tcl flow/flow.sdc flow/clock_groups.tcl flow/cts.tcl
BALANCE_INPUTS := flow/cts.mk flow/load.tcl flow/flow.sdc flow/clock_groups.tcl flow/cts_balance.tcl
CTS_INPUTS := flow/cts.mk flow/load.tcl flow/flow.sdc flow/cts_repair.tcl
GROUTE_INPUTS := flow/route.mk flow/cts.mk flow/load.tcl flow/flow.sdc flow/route_global.tcl
ROUTE_INPUTS := flow/route.mk flow/load.tcl flow/flow.sdc flow/route_detail.tcl
EXTRACT_INPUTS := flow/load.tcl flow/flow.sdc flow/extract.tcl flow/eco_compare.tcl
FINAL_INPUTS := flow/final.mk flow/route.mk flow/cts.mk flow/load.tcl flow/flow.sdc flow/final.tcl flow/eco_procs.tcl

$(BUILD)/%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(*)_INPUTS) | sed "s|$(CURDIR)/||" | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: FORCE
FORCE:

$(BUILD)/1_synth.v: $(BUILD)/SYNTH.digest
	mkdir -p $(BUILD)/logs
	rm -rf $(dir $(ORFS_NETLIST))
	$(ORFS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@.tmp
	NETLIST=$@.tmp $(OPENROAD) -log $(BUILD)/logs/1_synth_count.log flow/synth_count.tcl
	mv $@.tmp $@

# outline, macros, pins, scan replace and grid
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/FLOORPLAN.digest
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

# global placement, spare cells, chain stitching, repair, detailed placement
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/PLACE.digest
	$(OPENROAD) -log $(BUILD)/logs/3_place.log flow/place.tcl

$(BUILD)/3_place_timing.rpt: $(BUILD)/3_place.odb $(BUILD)/REPORT.digest
	$(OPENROAD) -log $(BUILD)/logs/3_place_report.log flow/place_report.tcl

# clock muxes, trees, SRAM clocks
$(BUILD)/4_1_trees.odb: $(BUILD)/3_place.odb $(BUILD)/TREES.digest
	$(OPENROAD) -log $(BUILD)/logs/4_1_trees.log flow/cts.tcl

# link trees balanced to the core trees
$(BUILD)/4_2_balanced.odb: $(BUILD)/4_1_trees.odb $(BUILD)/BALANCE.digest
	$(OPENROAD) -log $(BUILD)/logs/4_2_balance.log flow/cts_balance.tcl

# setup and hold repair
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/4_2_balanced.odb $(BUILD)/CTS.digest
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts_repair.tcl

# global route and repair on its parasitics
groute: $(BUILD)/5_1_global_route.odb
$(BUILD)/5_1_global_route.odb: $(BUILD)/4_cts.odb $(BUILD)/GROUTE.digest
	$(OPENROAD) -log $(BUILD)/logs/5_1_global_route.log flow/route_global.tcl

# global route again, antennas, fill, detailed route
route: $(BUILD)/5_route.odb
# Detailed routing is most of the run time, so routing and the ECO get more threads, pinned too.
ROUTE_THREADS ?= 14
$(BUILD)/5_route.odb: $(BUILD)/5_1_global_route.odb $(BUILD)/ROUTE.digest
	$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) -log $(BUILD)/logs/5_route.log flow/route_detail.tcl

# extracted timing of the routed design
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(BUILD_DIR)/5_route.odb SPEF=$(abspath $@) DRC_REPORT=$(BUILD_DIR)/5_route_drc.rpt \
	  $(OPENROAD) -log $(BUILD)/logs/5_extract.log flow/extract.tcl

# the metal ECO in three rounds, each on the extraction of the database before it
# Each extraction writes its figures, and a round that makes one of them worse fails. A round
# that finds nothing to repair writes the database unchanged.
final: $(BUILD)/final.odb $(BUILD)/final.png
$(BUILD)/6_1_eco.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/FINAL.digest
	ECO_IN=5_route ECO_OUT=6_1_eco ECO_PARASITICS=global_routing \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) -log $(BUILD)/logs/6_1_eco.log flow/final.tcl
$(BUILD)/6_1_eco.spef: $(BUILD)/6_1_eco.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(BUILD_DIR)/6_1_eco.odb SPEF=$(abspath $@) DRC_REPORT=$(BUILD_DIR)/6_1_eco_drc.rpt \
	  $(OPENROAD) -log $(BUILD)/logs/6_1_extract.log flow/extract.tcl
	tclsh flow/eco_compare.tcl $(BUILD)/5_route.figures $(BUILD)/6_1_eco.figures | tee $(BUILD)/logs/6_1_compare.log

# A round on placement estimates that stops on router markers at one of its own load buffers
# has named the buffer's driver in its list of unbuffered drivers, and runs again from its
# input with that driver left as it is, up to ECO_ATTEMPTS times. The last round also leaves
# the second round's unbuffered drivers alone. Arguments: input, output, log, rounds whose
# lists are read.
define placement_round
	rm -f $(BUILD)/$(2)_unbuffered.txt
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  log=$(BUILD)/logs/$(3).log; \
	  test $$attempt -eq 1 || log=$(BUILD)/logs/$(3)_attempt$$attempt.log; \
	  listed=0; \
	  test ! -f $(BUILD)/$(2)_unbuffered.txt || listed=$$(wc -l < $(BUILD)/$(2)_unbuffered.txt); \
	  ECO_IN=$(1) ECO_OUT=$(2) ECO_PARASITICS=placement ECO_UNBUFFERED="$(4)" \
	    $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) -log $$log flow/final.tcl && exit 0; \
	  test -f $(BUILD)/$(2)_unbuffered.txt || exit 1; \
	  test $$(wc -l < $(BUILD)/$(2)_unbuffered.txt) -gt $$listed || exit 1; \
	done; \
	exit 1
endef

$(BUILD)/6_2_eco.odb: $(BUILD)/6_1_eco.odb $(BUILD)/6_1_eco.spef $(BUILD)/FINAL.digest
	$(call placement_round,6_1_eco,6_2_eco,6_2_eco,6_2_eco)
$(BUILD)/6_2_eco.spef: $(BUILD)/6_2_eco.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(BUILD_DIR)/6_2_eco.odb SPEF=$(abspath $@) DRC_REPORT=$(BUILD_DIR)/6_2_eco_drc.rpt \
	  $(OPENROAD) -log $(BUILD)/logs/6_2_extract.log flow/extract.tcl
	tclsh flow/eco_compare.tcl $(BUILD)/6_1_eco.figures $(BUILD)/6_2_eco.figures | tee $(BUILD)/logs/6_2_compare.log
$(BUILD)/final.odb: $(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco.spef $(BUILD)/FINAL.digest
	$(call placement_round,6_2_eco,final,6_3_eco,6_2_eco final)
$(BUILD)/final.png: $(BUILD)/final.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/6_final.spef DRC_REPORT=$(BUILD_DIR)/final_drc.rpt \
	  IMAGE=$(abspath $@) \
	  $(OPENROAD) -log $(BUILD)/logs/6_extract.log flow/extract.tcl
	tclsh flow/eco_compare.tcl $(BUILD)/6_2_eco.figures $(BUILD)/6_final.figures | tee $(BUILD)/logs/6_3_compare.log

# setup and hold in each mode, of the placed design or a later stage (STAGE=4_cts)
STAGE ?= 3_place
place-modes: $(BUILD)/$(STAGE).odb flow/mode_report.tcl
	for mode in func shift capture; do \
	  MODE=$$mode STAGE=$(STAGE) $(OPENROAD) -log $(BUILD)/logs/$(STAGE)_$$mode.log flow/mode_report.tcl; \
	done

# IR taps for the sign-off, from the floorplan's supply pins
sources: $(BUILD)/2_floorplan.odb flow/power_sources.tcl
	DESIGN=$(BUILD_DIR)/2_floorplan.odb SOURCES=signoff/power_sources.toml $(OPENROAD) flow/power_sources.tcl

# project checks on the placed design
check: $(BUILD)/3_place.odb flow/clock_groups.tcl scripts/check_floorplan.tcl scripts/flop_share.tcl scripts/crossing_list.tcl \
		scripts/spare_check.tcl
	DESIGN=$(BUILD_DIR)/2_floorplan.odb SOURCES=$(BUILD_DIR)/power_sources.toml $(OPENROAD) flow/power_sources.tcl
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml
	DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/flop_share.tcl
	DESIGN=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/crossing_list.tcl
	DESIGN=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/spare_check.tcl

model:
	$(MAKE) -C model

# four-state RTL simulation: no control output unknown after reset
four-state: scripts/four_state.sh scripts/four_state_tb.sv
	scripts/four_state.sh

# Resets alone in mid-traffic, with every flip-flop of the RTL watched for a change off its own
# clock's edges. It reaches inside the design, so it runs outside the sign-off.
reset-domains: scripts/reset_domains.sh scripts/reset_domains.py scripts/reset_domains_cells.sv
	scripts/reset_domains.sh

# TopMetal2 wide-line spacing (TM2.bR) of the grid
tm2-spacing: $(BUILD)/2_floorplan.odb scripts/tm2_spacing.tcl
	DESIGN=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) scripts/tm2_spacing.tcl

# Checks of the final layout; until routing exists, FINAL=$(BUILD)/3_place.odb runs them on the placed design.
FINAL ?= $(BUILD)/final.odb

shift-sim: $(FINAL) scripts/shift_sim.sh scripts/shift_sim_tb.sv scripts/shift_sim_cells.v scripts/write_netlist.tcl
	THREADS=4 scripts/shift_sim.sh $(abspath $(FINAL)) $(BUILD_DIR)/scan_chains.txt

# hold slack of the lockup-latch hops at the minimum scan-clock high time
lockup-report: $(FINAL) flow/lockup_report.tcl
	DESIGN_DB=$(abspath $(FINAL)) SPEF=$(abspath $(dir $(FINAL)))/6_final.spef $(OPENROAD) flow/lockup_report.tcl

# flops behind a clock gate, and the map of cells by kind, clock and unit for the power breakdown
gating-report: $(FINAL) scripts/clock_gating_report.tcl flow/clock_groups.tcl
	DESIGN=$(abspath $(FINAL)) CELL_MAP=$(abspath $(dir $(FINAL)))/cell_map.tsv $(OPENROAD) scripts/clock_gating_report.tcl

hold-share: $(FINAL) scripts/hold_share.tcl
	DESIGN=$(abspath $(FINAL)) $(OPENROAD) scripts/hold_share.tcl

# IR drop at the points farthest from the taps, after signoff -D power=func and -D power=shift
# The die comes from the floorplan log, since a sign-off run limited to power and ir has no die figures.
ir-points: scripts/ir_points.py $(BUILD)/2_floorplan.odb
	scripts/ir_points.py build/signoff/sukhothai-func/ir build/signoff/sukhothai-shift/ir \
	  --die $$(sed -n 's/^outline: .* die \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' $(BUILD)/logs/2_floorplan.log)

# every project check fails on its bad input under tests/cases
# A case passes only when its check fails and prints the line of the rule that the case plants
# (an extended regular expression), so that a check failing for another reason is caught. That
# line is shown, and the whole output stays in the case's log.
expect_failure = \
	if $(3) > $(BUILD)/cases/$(1).log 2>&1; then echo "$(1): the check passed"; exit 1; fi; \
	grep -m 1 -E -e '$(2)' $(BUILD)/cases/$(1).log | sed 's|^|$(1): |' \
	  || { echo "$(1): the check failed without a line '$(2)', see $(BUILD)/cases/$(1).log"; exit 1; }
ECO_COMPARE := tclsh flow/eco_compare.tcl tests/cases/eco_round_before.figures
DIGEST_CASE = flow/release_digest.py check $(BUILD_DIR)/cases/release_digest_$(1)/release_digests.txt case \
	$(BUILD_DIR)/cases/release_digest_$(1)/bad.def $(BUILD_DIR)/cases/release_digest_$(1)/bad.gds

check-cases: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb check-case-lockup check-case-header
	mkdir -p $(BUILD)/cases
	@$(call expect_failure,four_state_stall_no_reset,four_state: usb_in_stall unknown,\
	  BUILD_DIR=$(BUILD_DIR)/cases scripts/four_state.sh tests/cases/four_state_stall_no_reset.patch)
	@$(call expect_failure,reset_domains_async_clear,u_buffer.core_rd_.* changed from .* off its clock edges,\
	  BUILD_DIR=$(BUILD_DIR)/cases scripts/reset_domains.sh tests/cases/reset_domains_async_clear.patch)
	@$(call expect_failure,eco_setup_wns,^setup_wns .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_setup_wns.figures)
	@$(call expect_failure,eco_setup_tns,^setup_tns .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_setup_tns.figures)
	@$(call expect_failure,eco_hold_wns,^hold_wns .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_hold_wns.figures)
	@$(call expect_failure,eco_hold_endpoints,^hold_endpoints .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_hold_endpoints.figures)
	@$(call expect_failure,eco_slew_pins,^slew_pins .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_slew_pins.figures)
	@$(call expect_failure,eco_capacitance_pins,^capacitance_pins .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_capacitance_pins.figures)
	@$(call expect_failure,eco_antenna_nets,^antenna_nets .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_antenna_nets.figures)
	@$(call expect_failure,eco_router_markers,^router_markers .* worse,$(ECO_COMPARE) tests/cases/eco_round_worse_router_markers.figures)
	DB=$(BUILD_DIR)/2_floorplan.odb BAD_DB=$(BUILD_DIR)/cases/tm2_close.odb $(OPENROAD) tests/cases/tm2_straps_close.tcl
	@$(call expect_failure,tm2_straps_close,tm2_spacing: [0-9]+ pairs under 5 um,DESIGN=$(BUILD_DIR)/cases/tm2_close.odb $(OPENROAD) scripts/tm2_spacing.tcl)
	FAULT=cut DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/chains_cut.odb $(OPENROAD) tests/cases/shift_chain_faults.tcl
	@$(call expect_failure,shift_chain_cut,^chain +3: .* FAIL,BUILD_DIR=$(BUILD_DIR)/cases/shift_cut THREADS=4 \
	  scripts/shift_sim.sh $(BUILD_DIR)/cases/chains_cut.odb $(BUILD_DIR)/scan_chains.txt)
	FAULT=swap DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/chains_swap.odb $(OPENROAD) tests/cases/shift_chain_faults.tcl
	@$(call expect_failure,shift_chain_swap,^chain +0: .* shifts as,BUILD_DIR=$(BUILD_DIR)/cases/shift_swap THREADS=4 \
	  scripts/shift_sim.sh $(BUILD_DIR)/cases/chains_swap.odb $(BUILD_DIR)/scan_chains.txt)
	@$(call expect_failure,hold_share_heavy,hold_share: over 10%,DESIGN=$(CURDIR)/tests/cases/hold_share_heavy.v $(OPENROAD) scripts/hold_share.tcl)
	@$(call expect_failure,ir_points_hot,FAIL VDD x = +982\.9: .* over,scripts/ir_points.py tests/cases/ir_points_hot --die 2948.64 1965.6)
	mkdir -p $(BUILD_DIR)/cases/ir_summary
	cp tests/cases/ir_summary_unread/VDD.ir $(BUILD_DIR)/cases/ir_summary/VDD.log
	@$(call expect_failure,ir_summary_unread,VDD.log:[0-9]+: unread line .Worst instance,scripts/ir_summary.py --workload func \
	  $(BUILD_DIR)/cases/ir_summary tests/cases/ir_summary_unread/report.json --out $(BUILD_DIR)/cases/ir_summary.txt)
	DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/chain_map.odb $(OPENROAD) tests/cases/chain_map_moved_scd.tcl
	@$(call expect_failure,chain_map_moved_scd,FAIL.* reaches 2 scan inputs or outputs,DESIGN=$(BUILD_DIR)/cases/chain_map.odb \
	  STITCHED=$(BUILD_DIR)/scan_chains.txt CHAIN_MAP=$(BUILD_DIR)/cases/scan_chains.txt $(OPENROAD) scripts/chain_map.tcl)
	FAULT=outline DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_outline.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_outline,FAIL die .* is not the fixed outline,DB=$(BUILD_DIR)/cases/floorplan_outline.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=orientation DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_orientation.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_orientation,FAIL u_slot2/u_buffer/u_p0/u_mem is R90,DB=$(BUILD_DIR)/cases/floorplan_orientation.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=pin_side DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_pin_side.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_pin_side,FAIL usb_out_valid on the north edge,DB=$(BUILD_DIR)/cases/floorplan_pin_side.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=chain_clock DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_chain_clock.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_chain_clock,FAIL chain 0 mixes clocks,DB=$(BUILD_DIR)/cases/floorplan_chain_clock.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=keepout DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_keepout.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_keepout,FAIL channel at y = .* is not covered by a soft keep-out,DB=$(BUILD_DIR)/cases/floorplan_keepout.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=obstruction DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/floorplan_obstruction.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	@$(call expect_failure,floorplan_obstruction,FAIL .* has no Metal4 routing obstruction,DB=$(BUILD_DIR)/cases/floorplan_obstruction.odb $(OPENROAD) scripts/check_floorplan.tcl)
	FAULT=far DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/spares_far.odb $(OPENROAD) tests/cases/spare_faults.tcl
	@$(call expect_failure,spares_far,FAIL .* um from the nearest spare cluster .*[0-9]+ cells lie beyond,\
	  DESIGN=$(BUILD_DIR)/cases/spares_far.odb $(OPENROAD) scripts/spare_check.tcl)
	FAULT=part DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/spares_part.odb $(OPENROAD) tests/cases/spare_faults.tcl
	@$(call expect_failure,spares_part,FAIL spare0 lacks spare0_nand2_1,\
	  DESIGN=$(BUILD_DIR)/cases/spares_part.odb $(OPENROAD) scripts/spare_check.tcl)
	FAULT=supply DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/cases/spares_supply.odb $(OPENROAD) tests/cases/spare_faults.tcl
	@$(call expect_failure,spares_supply,FAIL spare0_nor2_0/VDD is not on VDD,\
	  DESIGN=$(BUILD_DIR)/cases/spares_supply.odb $(OPENROAD) scripts/spare_check.tcl)
	@$(call expect_failure,flop_share_unbalanced,flop_share: [0-9]+ groups outside 22 to 28%,\
	  DESIGN=$(CURDIR)/tests/cases/flop_share_unbalanced.v $(OPENROAD) scripts/flop_share.tcl)
	@$(call expect_failure,crossing_gate_enable,enable_reg \(group 1\) reaches the clock gate enable .*u_gate.*/GATE \(group 0\),\
	  DESIGN=$(CURDIR)/tests/cases/crossing_gate_enable.v $(OPENROAD) scripts/crossing_list.tcl)
	@$(call expect_failure,crossing_no_lockup,launch_reg \(group 0\) reaches .*capture_reg/D \(group 1\) without a lockup latch,\
	  DESIGN=$(CURDIR)/tests/cases/crossing_no_lockup.v $(OPENROAD) scripts/crossing_list.tcl)
	CASE_DIR=$(BUILD_DIR)/cases/gds_vias tests/cases/gds_tech_elsewhere.sh
	@$(call expect_failure,gds_tech_elsewhere,missing via Via1_XX,klayout -zz -rd in_def=$(BUILD_DIR)/cases/gds_vias/def/via.def \
	  -rd gds=$(BUILD_DIR)/cases/gds_vias/via.gds -r flow/gds_vias.py)
	for fault in def gds; do FAULT=$$fault CASE_DIR=$(BUILD_DIR)/cases/release_digest_$$fault tests/cases/release_digest_faults.sh; done
	@$(call expect_failure,release_digest_def,release_digest: FAIL def .* release case is [0-9a-f]+,\
	  $(call DIGEST_CASE,def))
	@$(call expect_failure,release_digest_gds,release_digest: FAIL gds .* release case is [0-9a-f]+,\
	  $(call DIGEST_CASE,gds))
	@$(call expect_failure,eco_diff_timeout,eco_diff: FAIL yosys ran past its time-out of 0.5 s,\
	  python3 flow/eco_diff.py $(BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD_DIR)/cases/eco_diff_timeout.json \
	  --liberty $(SLOW_LIB_FILES) --timeout 0.5)

# The bench on a copy whose core side takes each card response one edge early: the response
# header assertion must fire.
CASE_SOURCES := $(shell find rtl tb model constraints -type f) design.json
check-case-header: $(CASE_SOURCES) tests/cases/response_header_early.patch
	rm -rf build/header_case
	mkdir -p build/header_case/src $(BUILD)/cases
	cp -r rtl tb model constraints build/header_case/src/
	patch -s -d build/header_case/src -p1 < tests/cases/response_header_early.patch
	sed -E 's#"(rtl|tb|model|constraints)/#"build/header_case/src/\1/#' design.json > build/header_case/src/design.json
	@$(call expect_failure,response_header_early,response header taken less than three core edges after it loaded,\
	  $(SIGNOFF) --only bench -D sources=build/header_case/src --out build/signoff_cases/header)

# The lockup cases read the final database and its SPEF files, so they have a target of their own.
# With every scan clock high for 7.5 ns, scan_clk3's offset, a latch of a hop from group 0 to
# group 3 opens on the edge that captures its data, and the hop is left no hold margin. At 7 ns
# the latch opens before that edge.
check-case-lockup: $(FINAL) flow/lockup_report.tcl tests/cases/lockup_high_time.tcl
	mkdir -p $(BUILD)/cases
	HIGH_TIME=7.5 SDC=$(BUILD_DIR)/cases/capture_high_7.5.sdc tclsh tests/cases/lockup_high_time.tcl
	@$(call expect_failure,lockup_no_margin,FAIL scan_clk0 to scan_clk3: (slow|fast) hold -,\
	  CAPTURE_SDC=$(BUILD_DIR)/cases/capture_high_7.5.sdc DESIGN_DB=$(abspath $(FINAL)) SPEF=$(BUILD_DIR)/6_final.spef \
	  $(OPENROAD) flow/lockup_report.tcl)
	HIGH_TIME=7.0 SDC=$(BUILD_DIR)/cases/capture_high_7.0.sdc tclsh tests/cases/lockup_high_time.tcl
	@$(call expect_failure,lockup_short_pulse,FAIL scan_clk0 to scan_clk3: latches open at 7.00 ns. before scan_clk3 rises,\
	  CAPTURE_SDC=$(BUILD_DIR)/cases/capture_high_7.0.sdc DESIGN_DB=$(abspath $(FINAL)) SPEF=$(BUILD_DIR)/6_final.spef \
	  $(OPENROAD) flow/lockup_report.tcl)

# README picture from the final stage's image (needs ImageMagick, Debian package imagemagick)
picture: $(BUILD)/final.png
	magick $(BUILD)/final.png -resize 800x doc/layout.png

# landing checks: function, and beside it the flow through placement with the early sign-off
# The two share no files, and side by side they take the time of the longer one.
SIGNOFF := signoff run signoff/sukhothai.toml -j $(THREADS)

ci:
	mkdir -p build/signoff_ci
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff_ci/function \
	  > build/signoff_ci/function.log 2>&1 & \
	function=$$!; \
	flow=0; $(MAKE) ci-flow || flow=$$?; \
	checks=0; wait $$function || checks=$$?; \
	cat build/signoff_ci/function.log; \
	test $$checks -eq 0 -a $$flow -eq 0

ci-flow:
	$(MAKE) place
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff_ci/early
	$(MAKE) check four-state tm2-spacing reset-domains

# sign-off of the final design with both power workloads, and the project checks on it
signoff: release-signoff

# The sign-off records its figures, so it runs only on the final database and GDS that its
# configuration names, written after the second round's database. The project checks are called
# as plain make, since make -n runs every recipe line that holds $(MAKE), sign-off included.
release-signoff: $(BUILD)/final.odb $(BUILD)/final.png $(BUILD)/final.gds views
	test "$(BUILD)" = build/sukhothai
	test -s $(BUILD)/final.odb -a -s $(BUILD)/final.gds
	test $(BUILD)/final.odb -nt $(BUILD)/6_2_eco.odb -a $(BUILD)/final.gds -nt $(BUILD)/final.odb
	$(SIGNOFF) --record -D power=func > $(BUILD)/logs/signoff_func.log 2>&1 & \
	$(SIGNOFF) --record -D power=shift > $(BUILD)/logs/signoff_shift.log 2>&1 & \
	first=0; second=0; wait -n || first=$$?; wait -n || second=$$?; \
	tail -n 3 $(BUILD)/logs/signoff_func.log $(BUILD)/logs/signoff_shift.log; \
	make -k check-final ir-points ir-summary || first=1; \
	test $$first -eq 0 -a $$second -eq 0

# digests of a release's final DEF and GDS, recorded once the release is signed off (RELEASE=2.0)
# The file is committed with the release. An ECO that starts from a release's database holds the
# DEF of that database and the release's GDS to it.
export RELEASE_DIGESTS := $(CURDIR)/runs/release_digests.txt
release-digest:
	test -n "$(RELEASE)"
	flow/release_digest.py record $(RELEASE_DIGESTS) $(RELEASE) $(VIEWS)/$(DESIGN_NAME).def $(HANDOFF)/final.gds

release-check:
	test -n "$(RELEASE)"
	flow/release_digest.py check $(RELEASE_DIGESTS) $(RELEASE) $(VIEWS)/$(DESIGN_NAME).def $(HANDOFF)/final.gds

# project checks of the final netlist and layout
# Every check runs, and the target fails at the end if any of them failed.
check-final: $(FINAL)
	failed=0; \
	DB=$(abspath $(FINAL)) $(OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	DESIGN=$(abspath $(FINAL)) $(OPENROAD) scripts/flop_share.tcl || failed=1; \
	DESIGN=$(abspath $(FINAL)) $(OPENROAD) scripts/crossing_list.tcl || failed=1; \
	DESIGN=$(abspath $(FINAL)) $(OPENROAD) scripts/tm2_spacing.tcl || failed=1; \
	DESIGN=$(abspath $(FINAL)) $(OPENROAD) scripts/spare_check.tcl || failed=1; \
	$(MAKE) -k shift-sim hold-share four-state lockup-report || failed=1; \
	test $$failed -eq 0

include flow/handoff.mk
