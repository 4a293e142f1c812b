# ============================================================================
# Makefile : rxeq flow, checks and continuous integration
# ============================================================================

# A stage runs again when the content of its inputs changes, not their dates:
# each stage's .hash file holds the sha256 of its inputs and is rewritten only
# when that sum changes, so make sees a new date only then. The sum goes first
# to a file named by the shell's process id, so that two makes in one folder
# do not race on it.

BUILD    ?= build/rxeq
FILES    ?= $(shell jq -r '.files[]' design.json)
SDC      ?= $(shell jq -r '.flow.sdc[0]' design.json)
THREADS  ?= 4

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(BUILD)/lib
LOG_DIR  := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
TIME      = /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -a -o $(LOG_DIR)/times.txt

export FLOW_DIR  := flow
export BUILD_DIR := $(BUILD)
export LIB_DIR
export SDC_FILE  := $(SDC)
export RTL_FILES := $(FILES)

COMMON   := flow/config.tcl flow/common.tcl
# The constraints that the stages read; the shift mode's file is read by sign-off alone
FLOW_SDC := $(SDC) constraints/rxeq_common.sdc
LIBS     := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_*.lib*)

.PHONY: synth floorplan gplace place cts grt route eco eco2 final clock_report gray_report clean FORCE
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
gplace:    $(BUILD)/gplace.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
grt:       $(BUILD)/grt.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
eco2:      $(BUILD)/eco2.odb
final:     $(BUILD)/final.gds

# Stage input hashes: $(1) stage, $(2) input files, $(3) settings given as text
define hash_rule
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(LOG_DIR)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)"; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hash_rule,lib,$(LIBS),))
$(eval $(call hash_rule,synth,$(FILES) flow/synth.tcl flow/config.tcl design.json,$(FILES)))
$(eval $(call hash_rule,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(COMMON),))
$(eval $(call hash_rule,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON),))
$(eval $(call hash_rule,scan,$(BUILD)/pdn.odb flow/scan.tcl $(COMMON),))
$(eval $(call hash_rule,gplace,$(BUILD)/scan.odb flow/gplace.tcl flow/scan_stitch.tcl $(COMMON) \
  $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,place,$(BUILD)/gplace.odb flow/place.tcl $(COMMON) \
  $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,cts,$(BUILD)/place.odb flow/cts.tcl flow/clock_trunk.tcl flow/corners.tcl $(COMMON) \
  $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,grt,$(BUILD)/cts.odb flow/grt.tcl flow/corners.tcl $(COMMON) \
  $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,route,$(BUILD)/grt.odb flow/route.tcl flow/fill.tcl flow/corners.tcl $(COMMON) \
  $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,eco,$(BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/fill.tcl flow/corners.tcl \
  $(COMMON) $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,eco2,$(BUILD)/eco.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/fill.tcl flow/corners.tcl \
  $(COMMON) $(FLOW_SDC),$(SDC)))
$(eval $(call hash_rule,final,$(BUILD)/eco2.odb flow/final.tcl flow/gds.py flow/corners.tcl \
  $(COMMON) $(FLOW_SDC),$(SDC)))

# Run-time copies of the kit's Liberty, unzipped
$(LIB_DIR)/done: $(BUILD)/lib.hash
	@mkdir -p $(LIB_DIR)
	for lib in $(LIBS); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; \
	    *)    cp $$lib $(LIB_DIR)/ ;; \
	  esac; \
	done
	touch $@

$(BUILD)/synth.v: $(BUILD)/synth.hash $(LIB_DIR)/done
	$(call TIME,synth) yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	mv $(BUILD)/synth.v.tmp $@

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call TIME,floorplan) $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call TIME,pdn) $(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call TIME,scan) $(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan.tcl

$(BUILD)/gplace.odb: $(BUILD)/gplace.hash
	$(call TIME,gplace) $(OPENROAD) -log $(LOG_DIR)/gplace.log flow/gplace.tcl

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call TIME,place) $(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl
	PICTURE_DB=$(BUILD)/place.odb PICTURE_BOXES=$(BUILD)/reports/place_boxes.txt \
	  $(OPENROAD) -log $(LOG_DIR)/picture.log flow/picture.tcl
	python3 flow/picture.py $(BUILD)/reports/place_boxes.txt $(BUILD)/place.png

$(BUILD)/cts.odb: $(BUILD)/cts.hash $(LIB_DIR)/done
	$(call TIME,cts) $(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl

$(BUILD)/grt.odb: $(BUILD)/grt.hash $(LIB_DIR)/done
	$(call TIME,grt) $(OPENROAD) -log $(LOG_DIR)/grt.log flow/grt.tcl

$(BUILD)/route.odb: $(BUILD)/route.hash $(LIB_DIR)/done
	$(call TIME,route) $(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl

# Output check of the ECO and final stages
# Run eco-1 ended with exit status 0 and no eco.odb in its folder, so a session's
# status alone does not fail these stages. Their outputs are removed before the
# sessions, and each must then exist and not be empty; a report must hold its
# lines. $(1) file, $(2) pattern of a line that it must hold.
need_file = @test -s $(1) || { echo "$(1): not written by the stage"; exit 1; }
need_line = @grep -q '$(2)' $(1) || { echo "$(1): no line '$(2)'"; exit 1; }

# Repair on the routed wires: extraction in a session of its own, then the ECO's
# repair and global route, then its detailed route in sessions of its own. A route
# session that the router stops with DRT-1231 lists the nets to open and exits
# with ECO_ROUTE_RESTART in its log; the next session starts again from the
# repaired database, at most ECO_ROUTE_SESSIONS in all.
# The ECO runs twice: the second pass repairs what the first pass's reroute took.
# $(1) stage read, $(2) stage written
ECO_ROUTE_SESSIONS ?= 5
define eco_rule
$(BUILD)/$(2).odb: $(BUILD)/$(2).hash $(LIB_DIR)/done
	rm -f $(BUILD)/$(1).spef $$@ $(BUILD)/$(2)_pre.odb $(BUILD)/reports/$(2).txt \
	  $(BUILD)/reports/$(2)_open.txt $(BUILD)/reports/$(2)_attempts.txt
	DB=$(BUILD)/$(1).odb SPEF=$(BUILD)/$(1).spef \
	  $$(call TIME,extract_$(1)) $(OPENROAD) -log $(LOG_DIR)/extract_$(1).log flow/extract.tcl
	$$(call need_file,$(BUILD)/$(1).spef)
	ECO_IN=$(1) ECO_OUT=$(2) $$(call TIME,$(2)) $(OPENROAD) -log $(LOG_DIR)/$(2).log flow/eco.tcl
	$$(call need_line,$(BUILD)/reports/$(2).txt,^changed cells\|^no repair)
	$$(call need_file,$(BUILD)/$(2)_pre.odb)
	@session=1; \
	while :; do \
	  echo "$(2): detailed route session $$$$session"; \
	  status=0; \
	  ECO_OUT=$(2) $$(call TIME,$(2)_route_$$$$session) $(OPENROAD) \
	    -log $(LOG_DIR)/$(2)_route_$$$$session.log flow/eco_route.tcl || status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then break; fi; \
	  if ! grep -q '^ECO_ROUTE_RESTART' $(LOG_DIR)/$(2)_route_$$$$session.log || \
	     [ $$$$session -ge $(ECO_ROUTE_SESSIONS) ]; then \
	    echo "$(2): detailed route session $$$$session failed with status $$$$status"; exit 1; \
	  fi; \
	  session=$$$$((session + 1)); \
	done
	$$(call need_file,$$@)
endef
$(eval $(call eco_rule,route,eco))
$(eval $(call eco_rule,eco,eco2))

$(BUILD)/final.gds: $(BUILD)/final.hash $(LIB_DIR)/done
	rm -f $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef $@ $(BUILD)/reports/final.txt
	$(call TIME,final) $(OPENROAD) -log $(LOG_DIR)/final.log flow/final.tcl
	$(call need_file,$(BUILD)/final.odb)
	$(call need_file,$(BUILD)/final.def)
	$(call need_file,$(BUILD)/final.spef)
	$(call need_line,$(BUILD)/reports/final.txt,^extracted  *SS  *setup WNS)
	$(call need_line,$(BUILD)/reports/final.txt,^extracted  *FF  *setup WNS)
	$(call TIME,gds) $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@
	$(call need_file,$@)

# Hand-off views, one openroad session a view and a corner. Liberty is written from
# the SPEF of its corner, so spef comes first. VIEW_PARASITICS=placement estimates
# wires for a database that is not routed.
VIEW_DB         ?= $(BUILD)/final.odb
VIEW_PARASITICS ?= extracted
VIEW_RUN         = DB=$(VIEW_DB) PARASITICS=$(VIEW_PARASITICS) \
                   $(OPENROAD) -log $(LOG_DIR)/views_$(1).log flow/views.tcl
.PHONY: views metrics
views: $(BUILD)/final.gds $(LIB_DIR)/done
	@mkdir -p $(BUILD)/views
	cp $(BUILD)/final.gds $(BUILD)/views/rxeq_top.gds
	VIEW=lef $(call VIEW_RUN,lef)
	VIEW=netlist $(call VIEW_RUN,netlist)
	for corner in SS TT FF; do \
	  for view in spef liberty; do \
	    CORNER=$$corner VIEW=$$view $(call VIEW_RUN,$${view}_$$corner) || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  SDC_FILE=constraints/rxeq_$$mode.sdc VIEW=sdc $(call VIEW_RUN,sdc_$$mode) || exit 1; \
	done

# Utilisation, aspect ratio, SLVT share and cell counts, and the report's own failure test
METRICS_DB ?= $(BUILD)/final.odb
metrics:
	FLOW_DIR=flow DB=$(METRICS_DB) $(OPENROAD) scripts/report_metrics.tcl
	scripts/test_report_metrics.sh $(METRICS_DB)

# Clock and Gray reports, one session a corner; STAGE names the database.
# PARASITICS=extracted reads a SPEF that a session of its own extracts from the
# database when the file is missing or older, since the extraction does not
# annotate the timer by itself. The kit has one RC corner, so one file serves
# SS and FF. A failing corner fails the target after both corners have run.
# clock_report_shift measures scan_clk in shift mode at both corners.
SHIFT_SDC   := constraints/rxeq_shift.sdc
STAGE       ?= cts
PARASITICS  ?= placement
REPORT_SPEF  = $(BUILD)/reports/$(STAGE).spef
EXTRACT_REPORT_SPEF = \
	@mkdir -p $(BUILD)/reports; \
	if [ "$(PARASITICS)" = extracted ] && \
	    { [ ! -f $(REPORT_SPEF) ] || [ $(BUILD)/$(STAGE).odb -nt $(REPORT_SPEF) ]; }; then \
	  echo "$@: extracting $(REPORT_SPEF)"; \
	  DB=$(BUILD)/$(STAGE).odb SPEF=$(REPORT_SPEF).tmp \
	    $(OPENROAD) -log $(LOG_DIR)/extract_$(STAGE)_report.log flow/extract.tcl || exit 1; \
	  mv $(REPORT_SPEF).tmp $(REPORT_SPEF); \
	fi
clock_report gray_report: $(LIB_DIR)/done
	$(EXTRACT_REPORT_SPEF)
	@status=0; \
	for corner in SS FF; do \
	  DB=$(BUILD)/$(STAGE).odb CORNER=$$corner PARASITICS=$(PARASITICS) SPEF=$(REPORT_SPEF) \
	    $(OPENROAD) -log $(LOG_DIR)/$@_$(STAGE)_$$corner.log scripts/$@.tcl || status=1; \
	done; \
	exit $$status

# scan_clk in shift mode, on the database and SPEF of STAGE as the clock report reads them;
# it extracts the SPEF itself when the file is missing or older than the database, so that
# it does not hang on the functional report's verdict
.PHONY: clock_report_shift
clock_report_shift: $(LIB_DIR)/done
	$(EXTRACT_REPORT_SPEF)
	@status=0; \
	for corner in SS FF; do \
	  DB=$(BUILD)/$(STAGE).odb CORNER=$$corner PARASITICS=$(PARASITICS) SPEF=$(REPORT_SPEF) \
	    MODE=shift SDC_FILE=$(SHIFT_SDC) \
	    $(OPENROAD) -log $(LOG_DIR)/clock_report_shift_$(STAGE)_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Failure tests of both reports, on the database of STAGE and the SPEF that the
# reports extracted from it
.PHONY: test_clock_report test_gray_report
test_clock_report test_gray_report: $(LIB_DIR)/done
	@if [ ! -f $(REPORT_SPEF) ] || [ $(BUILD)/$(STAGE).odb -nt $(REPORT_SPEF) ]; then \
	  echo "$@: $(REPORT_SPEF) is missing or older than the database; run the report with PARASITICS=extracted"; \
	  exit 1; \
	fi
	THREADS=$(THREADS) SHIFT_SDC=$(SHIFT_SDC) scripts/$@.sh $(BUILD)/$(STAGE).odb $(REPORT_SPEF)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SIGNOFF_OUT ?= build/signoff

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-floorplan-test four-state-reset check-floorplan
.PHONY: signoff signoff-checks signoff-run signoff-clock-report signoff-gray-report engines model xreset
.PHONY: signoff-clock-report-test signoff-gray-report-test signoff-clock-report-shift

# Parts of ci and signoff: part-TARGET makes TARGET with its own log and exit status
PART_DIR ?= $(LOG_DIR)/parts
part-%:
	@scripts/parts.sh run $(PART_DIR) $* $(MAKE) --no-print-directory $*

# CI: the function checks, the four-state reset run and the flow to global placement start
# side by side. The early check, the floorplan check and its failure test follow global
# placement, side by side too. A part runs even when an unrelated one has failed.
# CI_JOBS cores go to the sign-off command, THREADS to each openroad session beside it.
CI_JOBS  ?= 6
CI_DIR   := $(LOG_DIR)/ci
CI_PARTS := ci-function four-state-reset gplace ci-early ci-floorplan ci-floorplan-test

part-ci-early part-ci-floorplan part-ci-floorplan-test: part-gplace

ci:
	@scripts/parts.sh start $(CI_DIR)
	-@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) PART_DIR=$(CI_DIR) \
	  $(addprefix part-,$(CI_PARTS))
	@scripts/parts.sh summary $(CI_DIR) CI $(CI_PARTS)

# Function: the lock, the design's JSON, every bench run, coverage and the mutants
ci-function:
	signoff run signoff/rxeq.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci-function

four-state-reset:
	$(MAKE) --no-print-directory xreset XRESET_OUT=$(BUILD)/xreset

# Checks of the globally placed database as it stands; ci and ci-flow make it first
ci-early:
	CI_EARLY_OUT=$(SIGNOFF_OUT)/ci-early CI_EARLY_JOBS=$(THREADS) scripts/ci_early.sh $(BUILD)/gplace.odb

ci-floorplan:
	FLOW_DIR=flow DB=$(BUILD)/gplace.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-floorplan-test:
	scripts/test_check_floorplan.sh $(BUILD)/gplace.odb

# The flow part of ci alone, one check after another
ci-flow: $(BUILD)/gplace.odb
	$(MAKE) --no-print-directory ci-early ci-floorplan ci-floorplan-test

check-floorplan: $(BUILD)/place.odb
	FLOW_DIR=flow DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off: the flow to GDS with its ECO stage, the sign-off command on its databases, and the
# project's own scripts on the final database. The scan flush and its failure test run here and
# not in CI, since CI holds the chains to their targets in the floorplan check. The parts run
# one after another, because the report and scan rules each remake the hash of the Liberty
# copies and two sub-makes must not write it at once. A check whose database the flow failed
# to make is not run and counts as failed. signoff-checks runs the same checks on the
# databases as they stand, without the flow.
# The command's part passes on SIGNOFF PASS alone. SIGNOFF_FLAGS takes --record, --release or
# both.
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?=
SIGNOFF_RUN    := $(SIGNOFF_OUT)/rxeq
SIGNOFF_DIR    := $(LOG_DIR)/signoff
SIGNOFF_CHECKS := check-utilisation signoff-run signoff-clock-report signoff-clock-report-shift \
                  signoff-gray-report signoff-clock-report-test signoff-gray-report-test metrics scan_flush \
                  test_scan_flush
SIGNOFF_AFTER  ?= part-final

$(addprefix part-,$(SIGNOFF_CHECKS)): $(SIGNOFF_AFTER)

signoff:
	@scripts/parts.sh start $(SIGNOFF_DIR)
	-@$(MAKE) --no-print-directory -k -j 1 PART_DIR=$(SIGNOFF_DIR) \
	  part-four-state-reset part-final $(addprefix part-,$(SIGNOFF_CHECKS))
	@scripts/parts.sh summary $(SIGNOFF_DIR) "make signoff" four-state-reset final $(SIGNOFF_CHECKS)

signoff-checks:
	@scripts/parts.sh start $(SIGNOFF_DIR)
	-@$(MAKE) --no-print-directory -k -j 1 PART_DIR=$(SIGNOFF_DIR) SIGNOFF_AFTER= \
	  part-four-state-reset $(addprefix part-,$(SIGNOFF_CHECKS))
	@scripts/parts.sh summary $(SIGNOFF_DIR) "make signoff-checks" four-state-reset $(SIGNOFF_CHECKS)

signoff-run:
	signoff run signoff/rxeq.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	@verdict=$$(jq -r .verdict $(SIGNOFF_RUN)/report.json); \
	  if [ "$$verdict" != PASS ]; then \
	    echo "signoff-run: the verdict is SIGNOFF $$verdict, not SIGNOFF PASS"; exit 1; \
	  fi

signoff-clock-report:
	$(MAKE) --no-print-directory clock_report STAGE=final PARASITICS=extracted

# Utilisation at the floorplan against the specification's 53%, from the floorplan report
.PHONY: check-utilisation
check-utilisation:
	scripts/check_utilisation.sh $(BUILD)/reports/floorplan.txt

# scan_clk reads the SPEF that the clock report extracted. The parts run one after
# another, so it follows that report; it does not depend on the report's part, since a
# failed functional report left it not run (make-signoff-5).
signoff-clock-report-shift:
	$(MAKE) --no-print-directory clock_report_shift STAGE=final PARASITICS=extracted

signoff-gray-report:
	$(MAKE) --no-print-directory gray_report STAGE=final PARASITICS=extracted

# The reports' failure tests read the SPEF that the reports extracted, so they follow them
signoff-clock-report-test:
	$(MAKE) --no-print-directory test_clock_report STAGE=final

signoff-gray-report-test:
	$(MAKE) --no-print-directory test_gray_report STAGE=final

# Scan shift flush of every chain of a database, and its failure test on a broken copy
scan_flush test_scan_flush: DB ?= $(BUILD)/final.odb
.PHONY: scan_flush test_scan_flush
scan_flush: $(LIB_DIR)/done
	DB=$(DB) OUT=$(BUILD)/scan_flush LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) python3 scripts/scan_flush.py

test_scan_flush: $(LIB_DIR)/done
	DB=$(DB) OUT=$(BUILD)/scan_flush_test LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) scripts/test_scan_flush.sh

# Four-state reset run under Icarus, outside the sign-off bench: the resets at their minimum
# lengths, then a capture of all lanes, its evaluation and reads of RESULT rows. Yosys reads
# the whole RTL and writes it as plain Verilog with every if and case turned into
# multiplexers, whose output is unknown when their select is, as a gate's is. Icarus alone
# would take an unknown if condition as false and so hide a control register that follows
# an unloaded one; it also cannot elaborate the engine's and the deskew's selects. The clock
# gate wrapper and the macro and kit models stay as they are.
# The second run releases the core and lane resets after 0.3 ns and 2 ns and must fail; it
# stops after the idle part (+idle_only), since that part already shows the unknown outputs.
XRESET_OUT    ?= build/xreset
XRESET_MODELS := rtl/macros/fakeregfile_128x64.sv tests/engines/rxeq_kit_models.sv

xreset:
	@rm -rf $(XRESET_OUT)
	@mkdir -p $(XRESET_OUT)
	yosys -q -l $(XRESET_OUT)/yosys.log -p "read_verilog -sv -lib rtl/rxeq_icg.sv $(XRESET_MODELS); \
	  read_slang $(filter-out rtl/rxeq_icg.sv,$(FILES)) --top rxeq_top; \
	  proc; write_verilog -noattr $(XRESET_OUT)/rxeq_yosys.v"
	iverilog -g2012 -Itb -s rxeq_xreset_tb -o $(XRESET_OUT)/xreset.vvp tb/rxeq_xreset_tb.sv \
	  $(XRESET_OUT)/rxeq_yosys.v rtl/rxeq_icg.sv $(XRESET_MODELS) \
	  > $(XRESET_OUT)/iverilog.log 2>&1 || { cat $(XRESET_OUT)/iverilog.log; exit 1; }
	@status=0; timeout 300 vvp -n $(XRESET_OUT)/xreset.vvp > $(XRESET_OUT)/run.log 2>&1 || status=$$?; \
	  cat $(XRESET_OUT)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v 'finish called' $(XRESET_OUT)/run.log | tail -n 1)" != "XRESET PASS" ]; then \
	    echo "xreset: FAIL, exit status $$status, see $(XRESET_OUT)/run.log"; exit 1; \
	  fi
	@status=0; timeout 300 vvp -n $(XRESET_OUT)/xreset.vvp +core_release_ns=0.3 +rx_release_ns=2 +idle_only \
	    > $(XRESET_OUT)/early.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^control .* unknown in .* FAIL$$' $(XRESET_OUT)/early.log; then \
	    echo "xreset: FAIL, the early-release run did not fail on an unknown output (exit status $$status)"; \
	    cat $(XRESET_OUT)/early.log; exit 1; \
	  fi; \
	  echo "xreset: PASS; the early-release run failed as it must:"; \
	  grep '^control .* FAIL$$' $(XRESET_OUT)/early.log

# Own regression at NUM_ENGINES 5 and 8, outside the sign-off bench
engines:
	$(MAKE) -f tests/engines/Makefile engines

# Bench stimulus and expected results from the reference model
model:
	python3 model/gen_cases.py

# Proofs the bench cannot give
include tests/proofs.mk
