# release 1.1: the functional ECO on release 1.0's final database
# The patches in eco/ go onto a copy of the released sources under $(HOST)/src, which the ECO's
# sign-off configuration reads as its design. The copy is synthesized with the release's settings.

HOST ?= build/host
include flow/host.mk
HOST_DIR := $(abspath $(HOST))
HOST_SOURCES := $(shell find rtl tb model constraints -type f) design.json
HOST_PATCHES := $(sort $(wildcard eco/*.patch))
HOST_RTL := $(HOST)/src/rtl/sukhothai_pkg.sv \
	$(filter-out %/sukhothai_pkg.sv,$(addprefix $(HOST)/src/,$(sort $(filter rtl/%.sv,$(HOST_SOURCES)))))
HOST_NETLIST := $(HOST_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v

.PHONY: host-sources host-synth
host-sources: $(HOST)/src/design.json
host-synth: $(HOST)/1_synth.v

# patched copy of the sources
# Its design.json names the copy's files from the project's root, where the sign-off runs.
$(HOST)/src/design.json: $(HOST_SOURCES) $(HOST_PATCHES)
	rm -rf $(HOST)/src
	mkdir -p $(HOST)/src
	cp -r rtl tb model constraints $(HOST)/src/
	for patch in $(HOST_PATCHES); do patch -d $(HOST)/src -p1 --no-backup-if-mismatch < $$patch; done
	sed -E 's#"(rtl|tb|model|constraints)/#"$(HOST)/src/\1/#' design.json > $@.tmp
	mv $@.tmp $@

# synthesis of the copy, with the release's settings
# The bench and model patches change the copy but not its synthesis.
$(HOST)/1_synth.v: $(filter rtl/%,$(HOST_SOURCES)) eco/rtl.patch $(BUILD)/SYNTH.digest | $(HOST)/src/design.json
	mkdir -p $(HOST)/logs
	rm -rf $(dir $(HOST_NETLIST))
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(HOST_DIR)/orfs FLOW_VARIANT=base VERILOG_FILES="$(abspath $(HOST_RTL))" \
	  SDC_FILE=$(abspath $(HOST)/src/constraints/func.sdc) $(HOST_NETLIST)
	cp $(HOST_NETLIST) $@.tmp
	NETLIST=$@.tmp $(OPENROAD) -log $(HOST)/logs/1_synth_count.log flow/synth_count.tcl
	mv $@.tmp $@

# the logic difference: changed register inputs and their new logic
$(HOST)/eco_patch.json: $(BUILD)/1_synth.v $(HOST)/1_synth.v flow/eco_diff.py
	python3 flow/eco_diff.py $(BUILD)/1_synth.v $(HOST)/1_synth.v $@.tmp --report $(HOST)/eco_diff.txt \
	  --liberty $(SLOW_LIB_FILES)
	mv $@.tmp $@

# The difference on a copy of release 1.0's final database, then two repair rounds like the
# release's own, with the release's cells frozen. Each extraction writes its figures, and the
# rounds are held to them as in release 1.0. Both rounds estimate new nets from placement: on
# the global-route estimates repair_design stopped on RSZ-0074 in the first round of run r023,
# as in the release's second round of run r014.
HOST_ECO_INPUTS := flow/host.mk flow/final.mk flow/route.mk flow/cts.mk flow/load.tcl flow/flow.sdc flow/host_eco.tcl \
	flow/eco_procs.tcl
HOST_ROUND_INPUTS := $(FINAL_INPUTS)
HOST_OPENROAD := $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD))

.PHONY: host-eco
host-eco: $(HOST)/final.odb $(HOST)/final.png

$(HOST)/7_1_logic.odb: $(BUILD)/final.odb $(HOST)/eco_patch.json $(BUILD)/HOST_ECO.digest
	mkdir -p $(HOST)/logs
	START_DB=$(BUILD_DIR)/final.odb ECO_PATCH=$(HOST_DIR)/eco_patch.json BUILD_DIR=$(HOST_DIR) ECO_OUT=7_1_logic \
	  $(HOST_OPENROAD) -log $(HOST)/logs/7_1_logic.log flow/host_eco.tcl
$(HOST)/7_1_logic.spef: $(HOST)/7_1_logic.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(HOST_DIR)/7_1_logic.odb SPEF=$(abspath $@) DRC_REPORT=$(HOST_DIR)/7_1_logic_drc.rpt \
	  $(OPENROAD) -log $(HOST)/logs/7_1_extract.log flow/extract.tcl
$(HOST)/7_2_eco.odb: $(HOST)/7_1_logic.odb $(HOST)/7_1_logic.spef $(BUILD)/HOST_ROUND.digest
	ECO_IN=7_1_logic ECO_OUT=7_2_eco ECO_PARASITICS=placement BUILD_DIR=$(HOST_DIR) \
	  ECO_FROZEN=$(HOST_DIR)/frozen_cells.txt $(HOST_OPENROAD) -log $(HOST)/logs/7_2_eco.log flow/final.tcl
$(HOST)/7_2_eco.spef: $(HOST)/7_2_eco.odb $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(HOST_DIR)/7_2_eco.odb SPEF=$(abspath $@) DRC_REPORT=$(HOST_DIR)/7_2_eco_drc.rpt \
	  $(OPENROAD) -log $(HOST)/logs/7_2_extract.log flow/extract.tcl
	tclsh flow/eco_compare.tcl $(HOST)/7_1_logic.figures $(HOST)/7_2_eco.figures | tee $(HOST)/logs/7_2_compare.log
$(HOST)/final.odb: $(HOST)/7_2_eco.odb $(HOST)/7_2_eco.spef $(BUILD)/HOST_ROUND.digest
	ECO_IN=7_2_eco ECO_OUT=final ECO_PARASITICS=placement BUILD_DIR=$(HOST_DIR) \
	  ECO_FROZEN=$(HOST_DIR)/frozen_cells.txt $(HOST_OPENROAD) -log $(HOST)/logs/7_3_eco.log flow/final.tcl

# The finished ECO is held to release 1.0's own final figures.
$(HOST)/final.png: $(HOST)/final.odb $(BUILD)/final.png $(BUILD)/EXTRACT.digest
	DESIGN_DB=$(HOST_DIR)/final.odb SPEF=$(HOST_DIR)/6_final.spef DRC_REPORT=$(HOST_DIR)/final_drc.rpt \
	  IMAGE=$(abspath $@) $(OPENROAD) -log $(HOST)/logs/7_extract.log flow/extract.tcl
	tclsh flow/eco_compare.tcl $(HOST)/7_2_eco.figures $(HOST)/6_final.figures | tee $(HOST)/logs/7_3_compare.log
	tclsh flow/eco_compare.tcl $(BUILD)/6_final.figures $(HOST)/6_final.figures | tee $(HOST)/logs/7_release_compare.log

# sign-off of the ECO in both power workloads, its views, and the project checks on it
HOST_SIGNOFF := signoff run signoff/sukhothai_host.toml -j $(THREADS)

.PHONY: host-views host-signoff host-check-final
host-views: $(HOST)/final.png
	$(MAKE) --no-print-directory HANDOFF=$(HOST) views gds

host-signoff: host-views
	$(HOST_SIGNOFF) --record -D power=func > $(HOST)/logs/signoff_func.log 2>&1 & \
	$(HOST_SIGNOFF) --record -D power=shift > $(HOST)/logs/signoff_shift.log 2>&1 & \
	first=0; second=0; wait -n || first=$$?; wait -n || second=$$?; \
	tail -n 3 $(HOST)/logs/signoff_func.log $(HOST)/logs/signoff_shift.log; \
	$(MAKE) host-check-final || first=1; \
	test $$first -eq 0 -a $$second -eq 0

host-check-final: $(HOST)/final.odb
	failed=0; \
	$(MAKE) -k check-final FINAL=$(HOST)/final.odb FOUR_STATE_PATCH=eco/rtl.patch || failed=1; \
	$(MAKE) -k ir-summary HANDOFF=$(HOST) SIGNOFF_NAME=sukhothai_host || failed=1; \
	scripts/ir_points.py build/signoff/sukhothai_host-func/ir build/signoff/sukhothai_host-shift/ir \
	  --die $$(sed -n 's/^outline: .* die \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' $(BUILD)/logs/2_floorplan.log) || failed=1; \
	test $$failed -eq 0

# The frozen check's exceptions: the release cells that the ECO removed, from its own list.
# The file is committed, so a release run whose ECO removes other cells fails that check.
.PHONY: host-except
host-except: $(HOST)/7_1_logic.odb
	{ echo "# Generated by 'make host-except' from the list of cells that the release 1.1 ECO removed"; \
	  echo "# ($(HOST)/7_1_logic_cells.txt, written by flow/host_eco.tcl)."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  awk '/^- / { name = $$2; gsub("/", ".", name); gsub(/\\/, "", name); printf "  \"%s\",\n", name }' \
	    $(HOST)/7_1_logic_cells.txt; \
	  echo "]"; \
	  echo 'reason = "release 1.0 logic and its buffers that no register input reads once the changed register inputs take the new logic; the ECO moves no cell"'; \
	} > signoff/sukhothai_host_removed.toml
