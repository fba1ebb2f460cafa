# ============================================================
# clamp.mk  Patched sources and synthesis of the clamp ECO
# ============================================================

CLAMP_BUILD   := build/eco_clamp
CLAMP_SRC     := $(CLAMP_BUILD)/src
CLAMP_SYNTH   := $(CLAMP_BUILD)/synth
CLAMP_LOGS    := $(CLAMP_BUILD)/logs
CLAMP_PATCHES ?= eco/clamp/rtl.patch eco/clamp/model.patch eco/clamp/bench.patch
CLAMP_STAMP   := $(CLAMP_SRC)/.patched

CLAMP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/clamp/design.json"))["files"]))' 2>/dev/null)

.PHONY: clamp-sources clamp-synth clamp-reset-sim

# ------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------
# The clamp patches apply to the copy that the NLMS_SAT patches made, as
# the clamp ECO applies to the block after the NLMS_SAT ECO. A patch that
# does not apply exactly, without fuzz, stops the build.
clamp-sources: $(CLAMP_STAMP)

$(CLAMP_STAMP): $(ECO_STAMP) $(CLAMP_PATCHES)
	@rm -rf $(CLAMP_SRC)
	@mkdir -p $(CLAMP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(CLAMP_SRC)/
	@for patch_file in $(CLAMP_PATCHES); do \
	    echo "patch $$patch_file"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --forward -d $(CLAMP_SRC) < $$patch_file || exit 1; \
	done
	@touch $@

$(filter $(CLAMP_SRC)/%,$(CLAMP_RTL_FILES)): $(CLAMP_STAMP) ;

# ------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------
# Same script, constraints and settings as the base synthesis.
clamp-synth: $(CLAMP_SYNTH)/salema_pimc.v

$(CLAMP_SYNTH)/salema_pimc.v: $(CLAMP_STAMP) eco/clamp/design.json $(SYNTH_SCRIPT) constraints/func.sdc flow/settings.tcl
	@mkdir -p $(CLAMP_SYNTH) $(CLAMP_LOGS)
	@printf '%s\n' $(CLAMP_RTL_FILES) > $(CLAMP_SYNTH)/files.txt
	@echo "== clamp synth"
	@FLOW_SETTINGS=flow/settings.tcl SYNTH_DIR=$(CLAMP_SYNTH) SYNTH_FILE_LIST=$(CLAMP_SYNTH)/files.txt \
	    SYNTH_SDC=constraints/func.sdc $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(CLAMP_LOGS)/1_synth.log 2>&1 \
	    || (tail -n 40 $(CLAMP_LOGS)/1_synth.log; exit 1)

# ------------------------------------------------------------
# Reset simulation of the patched copy
# ------------------------------------------------------------
clamp-reset-sim: $(CLAMP_STAMP)
	cp design.json $(CLAMP_SRC)/design.json
	bash $(RESET_SIM) $(CLAMP_SRC) build/reset_sim_clamp
