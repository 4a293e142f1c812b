# ============================================================================
# Makefile : engine-count regression at NUM_ENGINES 5 and 8
# ============================================================================
# Included by the project Makefile; paths are from the project root.

ENGINES_COUNTS  ?= 5 8
ENGINES_BUILD   ?= build/engines
ENGINES_PERIOD  ?= 0.8889
ENGINES_THREADS ?= 4

ENGINES_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ENGINES_BENCH = rtl/macros/fakeregfile_128x64.sv tests/engines/rxeq_kit_models.sv tests/engines/rxeq_engines_tb.sv

.PHONY: engines

# Every count is built and run; a run passes only when its last line is BENCH PASS
engines:
	@failed=0; for count in $(ENGINES_COUNTS); do \
	  dir=$(ENGINES_BUILD)/n$$count; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  if ! verilator --binary --timing -j $(ENGINES_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	      -Itb --top-module rxeq_engines_tb -GNUM_ENGINES=$$count -Mdir $$dir/obj -o rxeq_engines_tb \
	      $(ENGINES_RTL) $(ENGINES_BENCH) > $$dir/build.log 2>&1; then \
	    echo "engines $$count: FAIL, build failed, see $$dir/build.log"; failed=1; continue; \
	  fi; \
	  $$dir/obj/rxeq_engines_tb +test=engines +period_ns=$(ENGINES_PERIOD) > $$dir/run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "engines $$count: PASS, $$(grep '^FIGURE' $$dir/run.log)"; \
	  else \
	    echo "engines $$count: FAIL, see $$dir/run.log"; grep -E '^ERROR|^FIGURE' $$dir/run.log | head -n 20; failed=1; \
	  fi; \
	done; exit $$failed
