# ============================================================
# eco.mk  Patched sources and synthesis of the NLMS_SAT ECO
# ============================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_STAMP   := $(ECO_SRC)/.patched

# The frozen sources that the patches apply to
ECO_BASE    := $(wildcard rtl/*.v) $(wildcard model/*.sv) $(wildcard tb/*)

ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-sources eco-synth

# ------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------
# The copy is made afresh each time, and a patch that does not apply
# exactly, without fuzz, stops the build.
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_BASE) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "patch $$patch_file"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	@touch $@

$(filter $(ECO_SRC)/%,$(ECO_RTL_FILES)): $(ECO_STAMP) ;

# ------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------
# Same script, constraints and settings as the base synthesis.
eco-synth: $(ECO_SYNTH)/salema_pimc.v

$(ECO_SYNTH)/salema_pimc.v: $(ECO_STAMP) eco/design.json $(SYNTH_SCRIPT) constraints/func.sdc flow/settings.tcl
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH)/files.txt
	@echo "== eco synth"
	@FLOW_SETTINGS=flow/settings.tcl SYNTH_DIR=$(ECO_SYNTH) SYNTH_FILE_LIST=$(ECO_SYNTH)/files.txt \
	    SYNTH_SDC=constraints/func.sdc $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || (tail -n 40 $(ECO_LOGS)/1_synth.log; exit 1)

# ------------------------------------------------------------
# Reset simulation of the patched copy
# ------------------------------------------------------------
# The same four-state run as the base's, on the patched RTL: the copy gets
# the base's file list, whose paths it keeps.
.PHONY: eco-reset-sim

eco-reset-sim: $(ECO_STAMP)
	cp design.json $(ECO_SRC)/design.json
	bash $(RESET_SIM) $(ECO_SRC) build/reset_sim_eco
