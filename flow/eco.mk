# release 1.1: the functional ECO on release 1.0's final database
# The patches in eco/ go onto a copy of the released sources under $(HOST)/src, which the ECO's
# sign-off configuration reads as its design. The copy is synthesized with the release's settings.

HOST ?= build/host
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
$(HOST)/1_synth.v: $(HOST)/src/design.json $(BUILD)/SYNTH.digest
	mkdir -p $(HOST)/logs
	rm -rf $(dir $(HOST_NETLIST))
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(HOST_DIR)/orfs FLOW_VARIANT=base VERILOG_FILES="$(abspath $(HOST_RTL))" \
	  SDC_FILE=$(abspath $(HOST)/src/constraints/func.sdc) $(HOST_NETLIST)
	cp $(HOST_NETLIST) $@.tmp
	NETLIST=$@.tmp $(OPENROAD) -log $(HOST)/logs/1_synth_count.log flow/synth_count.tcl
	mv $@.tmp $@
