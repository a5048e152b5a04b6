# ==============================================================================
# eco_rtl.mk    release 1.1 RTL as a patch on release 1.0
# ==============================================================================

.PHONY: eco-rtl eco-rtl-lint

# The visit schedule, then the framing rule of a misplaced sob.
ECO_RTL_PATCHES ?= $(CURDIR)/eco/schedule_1_1.patch $(CURDIR)/eco/framing_1_1.patch
ECO_TB_PATCH    ?= $(CURDIR)/eco/bench_1_1.patch
ECO_RTL_WORK    ?= $(CURDIR)/build/eco
ECO_RTL_DIR      = $(ECO_RTL_WORK)/rtl
ECO_TB_DIR       = $(ECO_RTL_WORK)/tb
ECO_LINT_DIR     = $(ECO_RTL_WORK)/lint

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# rtl/ and tb/ stay release 1.0. A hunk that needs fuzz or an offset fails
# as well, because it means that the source is no longer the one the patch
# was made on.
eco-rtl: SHELL := /bin/bash
eco-rtl:
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR)
	mkdir -p $(ECO_RTL_WORK)
	cp -r rtl $(ECO_RTL_DIR)
	cp -r tb $(ECO_TB_DIR)
	set -o pipefail; : > $(ECO_RTL_WORK)/patch.log; \
	for p in $(ECO_RTL_PATCHES) $(ECO_TB_PATCH); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_RTL_WORK) -i $$p \
	        | tee -a $(ECO_RTL_WORK)/patch.log || exit 1; \
	done
	! grep -E 'offset|fuzz' $(ECO_RTL_WORK)/patch.log

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# Both trees are linted with one command and the patch must add no warning.
# Release 1.0 leaves three unused signals in scd_top under -Wall. The kit's
# cell models are waived, and their specify blocks by rule, which the waiver
# file cannot reach. Line numbers are dropped before the compare, since the
# patch moves lines.
ECO_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO_DESIGN    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco_lint = verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module scd_top \
               --Mdir $(ECO_LINT_DIR)/$(2) $(ECO_LINT_DIR)/kit.vlt \
               -v $(ECO_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               -v $(ECO_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
               $(1)/fakeregfile_128x64.v $(patsubst rtl/%,$(1)/%,$(ECO_DESIGN)) \
               > $(ECO_LINT_DIR)/$(2).log 2>&1 \
               || { echo "eco-rtl-lint: Verilator failed on $(1), see $(ECO_LINT_DIR)/$(2).log"; exit 1; }; \
           grep '^%Warning' $(ECO_LINT_DIR)/$(2).log \
               | sed -E 's/^%Warning-([A-Z0-9_]+): ([^:]*\/)?([^/:]+):[0-9]+:[0-9]+:/\1 \3:/' \
               | sort > $(ECO_LINT_DIR)/$(2).warnings

eco-rtl-lint: eco-rtl
	rm -rf $(ECO_LINT_DIR)
	mkdir -p $(ECO_LINT_DIR)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(ECO_KIT_CELLS) > $(ECO_LINT_DIR)/kit.vlt
	$(call eco_lint,$(CURDIR)/rtl,release)
	$(call eco_lint,$(ECO_RTL_DIR),patched)
	comm -13 $(ECO_LINT_DIR)/release.warnings $(ECO_LINT_DIR)/patched.warnings \
	    > $(ECO_LINT_DIR)/added.warnings
	@echo "eco-rtl-lint: $$(wc -l < $(ECO_LINT_DIR)/release.warnings) warnings on rtl/," \
	    "$$(wc -l < $(ECO_LINT_DIR)/patched.warnings) on the patched copy"
	@if [ -s $(ECO_LINT_DIR)/added.warnings ]; then \
	    echo "eco-rtl-lint: FAIL, the patch adds:"; cat $(ECO_LINT_DIR)/added.warnings; exit 1; \
	else echo "eco-rtl-lint: PASS"; fi
