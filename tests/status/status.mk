# STATUS COUNT CROSSING
# READs of LINES, IGNORED and DROPPED across core resets, with a skew on every Gray wire
# (tests/status). check-status-crossing-bad runs the bench on the bridge without the two-sample
# filter, and passes only if the bench reports a mixed value. The patched copy is taken from the
# standard output of patch, which refuses an output path through the build link, and rejects are
# discarded so that a patch that no longer applies leaves nothing in rtl/.
STATUS_DIR = $(BUILD)/tests/status
STATUS_TEST = python3 tests/status/status_crossing.py --simulator '$(SIMULATE)'
.PHONY: check-status-crossing check-status-crossing-bad check-status-crossing-mutant

check-status-crossing:
	$(STATUS_TEST) --bridge rtl/rxbf_top_bridge.sv --work $(STATUS_DIR)/design

check-status-crossing-bad:
	rm -rf $(STATUS_DIR)/bad
	mkdir -p $(STATUS_DIR)/bad
	patch -s -r - -o - rtl/rxbf_top_bridge.sv tests/status/unfiltered_bridge.patch \
	  > $(STATUS_DIR)/bad/rxbf_top_bridge.sv
	$(STATUS_TEST) --bridge $(STATUS_DIR)/bad/rxbf_top_bridge.sv --work $(STATUS_DIR)/bad \
	  > $(STATUS_DIR)/bad/result.txt; status=$$?; cat $(STATUS_DIR)/bad/result.txt; \
	  if [ $$status -ne 0 ] \
	    && grep -q '^TEST status_crossing FAIL [A-Z]* mixed value ' $(STATUS_DIR)/bad/result.txt; \
	  then echo "The unfiltered bridge returns a mixed count, as expected."; \
	  else echo "The unfiltered bridge was not caught."; exit 1; fi

# The counter with survivor 17 of the top's mutant draw stops IGNORED at 16,383, and the bench, which
# counts it to 21,845, must report the wrong count.
check-status-crossing-mutant:
	mkdir -p $(STATUS_DIR)
	$(STATUS_TEST) --bridge rtl/rxbf_top_bridge.sv --mutant step_bit13 --work $(STATUS_DIR)/mutant \
	  > $(STATUS_DIR)/mutant.txt; status=$$?; cat $(STATUS_DIR)/mutant.txt; \
	  if [ $$status -ne 0 ] && grep -q '^TEST status_crossing FAIL IGNORED ' $(STATUS_DIR)/mutant.txt; \
	  then echo "The counter's mutant is caught."; \
	  else echo "The counter's mutant was not caught."; exit 1; fi
