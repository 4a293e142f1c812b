# ============================================================================
# turn.mk : ECO 1, turnaround register, on release 1.2
# ============================================================================

# Release 1.4 carries ECO 1 in its RTL, so the build and CI no longer include this
# file. It runs at commit 090f681, where the Makefile includes it and its sign-off
# configuration stands as signoff/rxeq_turn.toml.

# The ECO builds in a folder of its own from release 1.2's final database.
# Its sources are a copy of rtl/, tb/, model/ and tests/cases/ with the
# patches of eco/turnaround applied; the released files stay as they are.
TURN         ?= build/turn
TURN_SRC     := $(TURN)/src
TURN_PATCHES := $(sort $(wildcard eco/turnaround/*.patch))
TURN_TREES   := rtl tb model tests/cases
TURN_FILES    = $(shell jq -r '.files[]' eco/turnaround/design.json)

.PHONY: turn-src turn-synth turn-patch turn-eco turn-repair2 turn-eco2 turn-final

turn-src:   $(TURN_SRC)/done
turn-synth: $(TURN)/synth.v
turn-patch: $(TURN)/patch.odb
turn-eco:   $(TURN)/eco.odb
turn-repair2: $(TURN)/repair2.odb
turn-eco2:  $(TURN)/eco2.odb
turn-final: $(TURN)/final.gds

# Stage input hashes in the ECO's folder, as the release's hash_rule writes them
define turn_hash_rule
$(TURN)/$(1).hash: $(2) FORCE
	@mkdir -p $(TURN)/logs
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)"; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "turn $(1): inputs changed"; fi
endef
TURN_TIME = /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -a -o $(TURN)/logs/times.txt
TURN_RUN  = BUILD_DIR=$(TURN) RELEASE_DIR=$(BUILD)

# Patched copy
# A patch must apply exactly: no fuzz, no offset and no rejected hunk, so that
# the copy is the reviewed change and nothing else.
$(TURN)/src.hash: $(TURN_PATCHES) $(shell find $(TURN_TREES) -type f 2>/dev/null) FORCE
	@mkdir -p $(TURN)
	@{ sha256sum $(TURN_PATCHES); find $(TURN_TREES) -type f | sort | xargs sha256sum; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "turn-src: inputs changed"; fi

$(TURN_SRC)/done: $(TURN)/src.hash
	rm -rf $(TURN_SRC)
	mkdir -p $(TURN_SRC)/tests
	cp -r rtl tb model $(TURN_SRC)/
	cp -r tests/cases $(TURN_SRC)/tests/
	@for patch in $(TURN_PATCHES); do \
	  echo "turn-src: applying $$patch"; \
	  out=$$(patch -p1 -F0 -N --no-backup-if-mismatch -r - -d $(TURN_SRC) < $$patch 2>&1); \
	  status=$$?; echo "$$out"; \
	  if [ $$status -ne 0 ] || echo "$$out" | grep -q -E 'offset|fuzz|FAILED|ignored|Reversed'; then \
	    echo "turn-src: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	touch $@

# Synthesis of the patched RTL with the release's script and settings: the
# reference of the equivalence check and the source of the netlist patch
# The copy's RTL is made by the src rule, so its files are summed in the
# recipe rather than named as prerequisites
$(TURN)/synth.hash: $(TURN_SRC)/done flow/synth.tcl flow/config.tcl eco/turnaround/design.json FORCE
	@new=$@.new.$$$$; { sha256sum flow/synth.tcl flow/config.tcl eco/turnaround/design.json $(TURN_FILES); } \
	  | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "turn synth: inputs changed"; fi

$(TURN)/synth.v: $(TURN)/synth.hash $(LIB_DIR)/done
	@mkdir -p $(TURN)/logs
	BUILD_DIR=$(TURN) RTL_FILES="$(TURN_FILES)" \
	  $(call TURN_TIME,synth) yosys -q -l $(TURN)/logs/synth.log -c flow/synth.tcl
	mv $(TURN)/synth.v.tmp $@

# Netlist patch: the new registers' cones and the read term, from the
# resynthesised netlist, as calls for patch.tcl
TURN_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib)) \
               $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
$(eval $(call turn_hash_rule,patch_cells,$(TURN)/synth.v $(BUILD)/synth.v eco/turnaround/patch.py,))

$(TURN)/patch_cells.tcl: $(TURN)/patch_cells.hash $(LIB_DIR)/done
	rm -f $@ $(TURN)/new.json
	yosys -q -l $(TURN)/logs/new_json.log \
	  -p "$(foreach lib,$(TURN_LIBERTY),read_liberty -lib $(lib);) read_verilog $(TURN)/synth.v; write_json $(TURN)/new.json"
	python3 eco/turnaround/patch.py $(TURN)/new.json $(BUILD)/synth.v $@.tmp
	mv $@.tmp $@

# The release's final stage writes its database and parasitics with its GDS
$(BUILD)/final.odb $(BUILD)/final.spef: $(BUILD)/final.gds ;

# The patch on the release's final database: cells, clock leaves, scan order,
# placement of the new cells with every released cell locked
$(eval $(call turn_hash_rule,patch,$(BUILD)/final.odb $(BUILD)/final.spef $(TURN)/patch_cells.tcl \
  eco/turnaround/patch.tcl flow/corners.tcl $(COMMON) $(FLOW_SDC),$(SDC)))

$(TURN)/patch.odb: $(TURN)/patch.hash $(LIB_DIR)/done
	rm -f $@ $(TURN)/reports/patch.txt
	$(TURN_RUN) $(call TURN_TIME,patch) $(OPENROAD) -log $(TURN)/logs/patch.log eco/turnaround/patch.tcl
	$(call need_line,$(TURN)/reports/patch.txt,^clock leaves)
	$(call need_line,$(TURN)/reports/patch.txt,^touched nets)
	$(call need_file,$@)

# The release's ECO route sessions on stage $(1): a session that stops with
# DRT-1231 writes the nets to open and the next starts from the same
# database, at most ECO_ROUTE_SESSIONS in all
define turn_route_sessions
@session=1; \
while :; do \
  echo "turn $(1): detailed route session $$session"; \
  status=0; \
  ECO_OUT=$(1) BUILD_DIR=$(TURN) $(call TURN_TIME,$(1)_route_$$session) $(OPENROAD) \
    -log $(TURN)/logs/$(1)_route_$$session.log flow/eco_route.tcl || status=$$?; \
  if [ $$status -eq 0 ]; then break; fi; \
  if ! grep -q '^ECO_ROUTE_RESTART' $(TURN)/logs/$(1)_route_$$session.log || \
     [ $$session -ge $(ECO_ROUTE_SESSIONS) ]; then \
    echo "turn $(1): detailed route session $$session failed with status $$status"; exit 1; \
  fi; \
  session=$$((session + 1)); \
done
endef

# Repair of the touched nets in two passes, each with the release's ECO route
# sessions: patch -> eco -> eco2. $(1) stage read, $(2) stage written, $(3) a
# check that may find the stage met without repair (the second pass; the
# first always repairs, since its new nets have no wires yet)
define turn_eco_rule
$(eval $(call turn_hash_rule,$(2),$(TURN)/$(1).odb eco/turnaround/repair.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/fill.tcl flow/corners.tcl $(COMMON) $(FLOW_SDC) $(3),$(SDC)))
$(TURN)/$(2).odb: $(TURN)/$(2).hash $(LIB_DIR)/done
	rm -f $(TURN)/$(1).spef $$@ $(TURN)/$(2)_pre.odb $(TURN)/reports/$(2).txt \
	  $(TURN)/reports/$(2)_open.txt $(TURN)/reports/$(2)_attempts.txt
	DB=$(TURN)/$(1).odb SPEF=$(TURN)/$(1).spef BUILD_DIR=$(TURN) \
	  $$(call TURN_TIME,extract_$(1)) $(OPENROAD) -log $(TURN)/logs/extract_$(1).log flow/extract.tcl
	$$(call need_file,$(TURN)/$(1).spef)
	@repair=1; \
	if [ -n "$(3)" ]; then \
	  status=0; \
	  ECO_IN=$(1) ECO_OUT=$(2) $(TURN_RUN) $$(call TURN_TIME,$(2)_check) $(OPENROAD) \
	    -log $(TURN)/logs/$(2)_check.log $(3) || status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then repair=0; \
	  elif [ $$$$status -ne 4 ]; then echo "turn $(2): check failed with status $$$$status"; exit 1; fi; \
	fi; \
	if [ $$$$repair -eq 1 ]; then \
	  ECO_IN=$(1) ECO_OUT=$(2) $(TURN_RUN) $$(call TURN_TIME,$(2)) $(OPENROAD) \
	    -log $(TURN)/logs/$(2).log eco/turnaround/repair.tcl || exit 1; \
	fi
	$$(call need_line,$(TURN)/reports/$(2).txt,^changed cells)
	$$(call need_file,$(TURN)/$(2)_pre.odb)
	@# The nets that stopped the release's ECO route sessions with DRT-1231 stop
	@# these too (the same pins in rehearsal): they start opened
	@mkdir -p $(TURN)/reports; cat $$(wildcard $(BUILD)/reports/eco_open.txt $(BUILD)/reports/eco2_open.txt) \
	  /dev/null | sort -u > $(TURN)/reports/$(2)_open.txt
	$$(call turn_route_sessions,$(2))
	$$(call need_line,$(TURN)/reports/$(2).txt,^detailed route\|^no repair)
	$$(call need_file,$$@)
endef
$(eval $(call turn_eco_rule,patch,eco,))
$(eval $(call turn_eco_rule,eco,repair2,eco/turnaround/recheck.tcl))

# Spacing stage: the touched nets that couple to untouched near-critical
# setup paths are routed again with a spacing rule (space.tcl). Near-critical
# means below the release's worst untouched setup slack at SS, which
# untouched.tcl measures on the release's final database, plus SPACE_MARGIN ps
# (twice the 1.55 ps that run turn-3's worst untouched path lost). The stage
# writes eco2, the database that the release's final stage reads.
SPACE_MARGIN := 3.0
$(eval $(call turn_hash_rule,eco2,$(TURN)/repair2.odb $(BUILD)/final.odb $(BUILD)/final.spef \
  eco/turnaround/untouched.tcl eco/turnaround/aggressors.py eco/turnaround/space.tcl flow/eco_route.tcl \
  flow/extract.tcl flow/fill.tcl flow/corners.tcl $(COMMON) $(FLOW_SDC),$(SDC) $(SPACE_MARGIN)))
$(TURN)/eco2.odb: $(TURN)/eco2.hash $(LIB_DIR)/done
	rm -f $(TURN)/repair2.spef $@ $(TURN)/eco2_pre.odb $(TURN)/reports/eco2.txt $(TURN)/reports/eco2_*.txt
	DB=$(TURN)/repair2.odb SPEF=$(TURN)/repair2.spef BUILD_DIR=$(TURN) \
	  $(call TURN_TIME,extract_repair2) $(OPENROAD) -log $(TURN)/logs/extract_repair2.log flow/extract.tcl
	$(call need_file,$(TURN)/repair2.spef)
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef BUILD_DIR=$(TURN)/untouched_release \
	  $(call TURN_TIME,eco2_release) $(OPENROAD) -log $(TURN)/logs/eco2_release.log eco/turnaround/untouched.tcl
	@below=$$(awk '/^UNTOUCHED setup SS/ {print $$4 + $(SPACE_MARGIN)}' $(TURN)/logs/eco2_release.log); \
	  if [ -z "$$below" ]; then echo "turn eco2: no untouched setup figure of the release"; exit 1; fi; \
	  echo "turn eco2: victims below $$below ps"; \
	  DB=$(TURN)/repair2.odb SPEF=$(TURN)/repair2.spef BUILD_DIR=$(TURN)/untouched_eco TOUCHED_DIR=$(TURN)/reports \
	    VICTIMS_BELOW=$$below VICTIMS_FILE=$(TURN)/reports/eco2_victims.txt \
	    TOUCHED_FILE=$(TURN)/reports/eco2_touched.txt \
	    $(call TURN_TIME,eco2_victims) $(OPENROAD) -log $(TURN)/logs/eco2_victims.log eco/turnaround/untouched.tcl
	$(call need_line,$(TURN)/logs/eco2_victims.log,^VICTIMS)
	python3 eco/turnaround/aggressors.py $(TURN)/repair2.spef $(TURN)/reports/eco2_victims.txt \
	  $(TURN)/reports/eco2_touched.txt $(TURN)/reports/eco2_aggressors.txt | tee $(TURN)/reports/eco2_aggressors_summary.txt
	ECO_IN=repair2 ECO_OUT=eco2 $(TURN_RUN) $(call TURN_TIME,eco2) $(OPENROAD) \
	  -log $(TURN)/logs/eco2.log eco/turnaround/space.tcl
	$(call need_line,$(TURN)/reports/eco2.txt,^changed cells)
	$(call need_file,$(TURN)/eco2_pre.odb)
	@mkdir -p $(TURN)/reports; : > $(TURN)/reports/eco2_open.txt
	$(call turn_route_sessions,eco2)
	$(call need_line,$(TURN)/reports/eco2.txt,^detailed route\|^no repair)
	$(call need_file,$@)

# Final database, extraction and GDS with the release's final stage
$(eval $(call turn_hash_rule,final,$(TURN)/eco2.odb flow/final.tcl flow/gds.py flow/corners.tcl \
  $(COMMON) $(FLOW_SDC),$(SDC)))

$(TURN)/final.gds: $(TURN)/final.hash $(LIB_DIR)/done
	rm -f $(TURN)/final.odb $(TURN)/final.def $(TURN)/final.spef $@ $(TURN)/reports/final.txt
	BUILD_DIR=$(TURN) $(call TURN_TIME,final) $(OPENROAD) -log $(TURN)/logs/final.log flow/final.tcl
	$(call need_file,$(TURN)/final.odb)
	$(call need_file,$(TURN)/final.def)
	$(call need_file,$(TURN)/final.spef)
	$(call need_line,$(TURN)/reports/final.txt,^extracted  *SS  *setup WNS)
	$(call need_line,$(TURN)/reports/final.txt,^extracted  *FF  *setup WNS)
	$(call TURN_TIME,gds) $(PYTHON_EXE) flow/gds.py $(TURN)/final.def $@
	$(call need_file,$@)

# Continuous integration: the ECO configuration's settings against the
# release's, the spacing stage's coupling reader on a small case, then its
# lock, design and bench checks on the patched copy,
# beside the release's parts
TURN_CI_JOBS ?= 2
CI_PARTS += ci-turn
.PHONY: ci-turn
ci-turn: $(TURN_SRC)/done
	python3 eco/turnaround/config_check.py signoff/rxeq.toml signoff/rxeq_turn.toml
	python3 eco/turnaround/config_check.py --test signoff/rxeq.toml signoff/rxeq_turn.toml
	python3 eco/turnaround/aggressors.py --test
	signoff run signoff/rxeq_turn.toml -j $(TURN_CI_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/ci-turn

# ----------------------------------------------------------------------------
# Checks of the ECO's database, beside the release's
# ----------------------------------------------------------------------------
# The project's scripts run on the ECO's folder as on the release's: BUILD
# names the folder, and the Liberty copies are made there.
TURN_MAKE   = $(MAKE) --no-print-directory BUILD=$(TURN)
TURN_CHECKS = turn-final turn-signoff-run turn-untouched turn-clock-report turn-clock-report-test \
              turn-clock-compare turn-gray-report turn-gray-report-test turn-metrics turn-scan-flush \
              turn-test-scan-flush
TURN_SIGNOFF_RUN := $(SIGNOFF_OUT)/rxeq_turn
.PHONY: $(TURN_CHECKS) turn-four-state-reset

# The ECO's checks follow its database, which follows the release's
$(addprefix part-,$(filter-out turn-final,$(TURN_CHECKS))): part-turn-final
part-turn-final: $(SIGNOFF_AFTER)
part-turn-clock-report-test part-turn-clock-compare: part-turn-clock-report part-signoff-clock-report
part-turn-gray-report-test: part-turn-gray-report

turn-signoff-run:
	signoff run signoff/rxeq_turn.toml -j $(SIGNOFF_JOBS) -D build=$(TURN) -D release=$(BUILD) \
	  --out $(TURN_SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	@verdict=$$(jq -r .verdict $(TURN_SIGNOFF_RUN)/report.json); \
	  if [ "$$verdict" != PASS ]; then \
	    echo "turn-signoff-run: the verdict is SIGNOFF $$verdict, not SIGNOFF PASS"; exit 1; \
	  fi

turn-clock-report:
	$(TURN_MAKE) clock_report STAGE=final PARASITICS=extracted

# Untouched paths keep the release's slack: the worst untouched setup path at
# SS and hold path at FF of the ECO's final extraction, each at least the
# release's worst, compared to 0.1 ps; then the comparison's failure test
turn-untouched:
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef BUILD_DIR=$(TURN)/untouched_release \
	  $(OPENROAD) -log $(TURN)/logs/untouched_release.log eco/turnaround/untouched.tcl
	DB=$(TURN)/final.odb SPEF=$(TURN)/final.spef BUILD_DIR=$(TURN)/untouched_eco \
	  TOUCHED_DIR=$(TURN)/reports $(OPENROAD) -log $(TURN)/logs/untouched_eco.log eco/turnaround/untouched.tcl
	python3 eco/turnaround/untouched_compare.py $(TURN)/logs/untouched_release.log $(TURN)/logs/untouched_eco.log
	python3 eco/turnaround/untouched_compare.py --test $(TURN)/logs/untouched_release.log $(TURN)/logs/untouched_eco.log

turn-clock-report-test:
	$(TURN_MAKE) test_clock_report STAGE=final

turn-gray-report:
	$(TURN_MAKE) gray_report STAGE=final PARASITICS=extracted

turn-gray-report-test:
	$(TURN_MAKE) test_gray_report STAGE=final

turn-metrics:
	$(TURN_MAKE) metrics

turn-scan-flush:
	$(TURN_MAKE) scan_flush

turn-test-scan-flush:
	$(TURN_MAKE) test_scan_flush

# Clock report of both databases, domain by domain, from the two reports' logs,
# and the comparison's failure tests on damaged copies
turn-clock-compare:
	python3 eco/turnaround/clock_compare.py $(LOG_DIR) $(TURN)/logs
	eco/turnaround/test_clock_compare.sh $(LOG_DIR) $(TURN)/logs

# Hand-off views of the ECO's database, as the release's views target writes
# them. That target cannot run with BUILD set to the ECO's folder: there the
# ECO's final database has two rules, and make went back to the ECO's
# synthesis, so the views are written here from the finished database.
TURN_VIEW_RUN = BUILD_DIR=$(TURN) DB=$(TURN)/final.odb PARASITICS=extracted \
                $(OPENROAD) -log $(TURN)/logs/views_$(1).log flow/views.tcl
.PHONY: turn-views
turn-views: $(LIB_DIR)/done
	$(call need_file,$(TURN)/final.gds)
	@mkdir -p $(TURN)/views
	cp $(TURN)/final.gds $(TURN)/views/rxeq_top.gds
	VIEW=lef $(call TURN_VIEW_RUN,lef)
	VIEW=netlist $(call TURN_VIEW_RUN,netlist)
	for corner in SS TT FF; do \
	  for view in spef liberty; do \
	    CORNER=$$corner VIEW=$$view $(call TURN_VIEW_RUN,$${view}_$$corner) || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  SDC_FILE=constraints/rxeq_$$mode.sdc VIEW=sdc $(call TURN_VIEW_RUN,sdc_$$mode) || exit 1; \
	done

# Four-state reset run on the ECO's RTL, with the release's bench and models
TURN_XRESET_YOSYS = $(addprefix $(TURN_SRC)/,$(XRESET_YOSYS))
turn-four-state-reset: $(TURN_SRC)/done
	$(MAKE) --no-print-directory xreset FILES="$(TURN_FILES)" XRESET_YOSYS="$(TURN_XRESET_YOSYS)" \
	  XRESET_OUT=$(TURN)/xreset
