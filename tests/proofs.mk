# ============================================================================
# proofs.mk : formal proofs on the RTL and their failure tests
# ============================================================================

# Included by the project Makefile; paths are from the project root. Each
# proof works on run-time copies of the RTL in a folder of its own.
PROOF_DIR   ?= build/proofs
PROOF_TIMES := $(PROOF_DIR)/times.txt
PROOF_TIME   = /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -a -o $(PROOF_TIMES)

.PHONY: prove-deskew test-prove-deskew

# discard and partial of the deskew are never 1 together, on the released RTL,
# so that abandon's ~discard term cannot change the design
prove-deskew:
	@mkdir -p $(PROOF_DIR)
	$(call PROOF_TIME,prove-deskew) tests/prove_deskew_discard.sh $(PROOF_DIR)/deskew_discard
	@tail -n 1 $(PROOF_TIMES)

# The same proof on a copy without the rollback in the partial update must fail
# with a counterexample; a proof, an undecided run or an error fails the target
test-prove-deskew:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	  $(call PROOF_TIME,test-prove-deskew) tests/prove_deskew_discard.sh \
	    $(PROOF_DIR)/deskew_discard_no_rollback tests/cases/deskew_no_rollback.patch || status=$$?; \
	  tail -n 1 $(PROOF_TIMES); \
	  case $$status in \
	    1) echo "test-prove-deskew: PASS, the proof fails without the rollback" ;; \
	    0) echo "test-prove-deskew: FAIL, the proof passed without the rollback"; exit 1 ;; \
	    *) echo "test-prove-deskew: FAIL, the proof without the rollback was undecided (exit status $$status)"; exit 1 ;; \
	  esac
