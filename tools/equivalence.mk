# EQUIVALENCE
# The tile's scan-stitched netlist of EQUIVALENCE_STAGE is proved equal to its RTL. eqcheck refuses
# a path through a symbolic link and inputs in its working folder, so it runs in the resolved
# build folder with its inputs one folder below. Only exit 0 passes; 2 means no answer.
EQUIVALENCE_STAGE ?= 4_place
EQUIVALENCE_JOB := tools/$(TILE).eqcheck
EQUIVALENCE_RUN = $(realpath $(BUILD))/checks/equivalence
# A build whose RTL forms no out-of-range index (EQUIVALENCE_STRICT_X = 1) runs the job without its
# don't-care on RTL unknowns.
EQUIVALENCE_STRICT_X ?=
EQUIVALENCE_JOB_FILTER = $(if $(EQUIVALENCE_STRICT_X),grep -v '^golden_x:',cat)

.PHONY: equivalence
equivalence: $(TILE_DIR)/$(EQUIVALENCE_STAGE).odb $(SYNTH_TILE_DIR)/$(TILE).v $(EQUIVALENCE_JOB) \
  checks/stage_netlist.tcl
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQUIVALENCE_RUN)
	mkdir -p $(EQUIVALENCE_RUN)/inputs
	$(GATESYN) ref --top $(TILE) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_RUN)/inputs/findings.txt -o $(EQUIVALENCE_RUN)/inputs/reference.v \
	  $(TILE_RTL) > $(EQUIVALENCE_RUN)/reference.log 2>&1
	DATABASE=$(TILE_DIR)/$(EQUIVALENCE_STAGE).odb NETLIST=$(EQUIVALENCE_RUN)/inputs/netlist.v \
	  REMOVE_PORTS='scan_out*' $(LAYOUT) checks/stage_netlist.tcl > $(EQUIVALENCE_RUN)/netlist.log 2>&1
	cp -r $(SYNTH_TILE_DIR)/stages $(EQUIVALENCE_RUN)/inputs/stages
	{ $(EQUIVALENCE_JOB_FILTER) $(EQUIVALENCE_JOB); echo; echo '# LIBRARIES'; \
	  echo "liberty_files: [$$(echo $(LIB_FILES) | sed 's/ /, /g')]"; } > $(EQUIVALENCE_RUN)/job.yaml
	cd $(EQUIVALENCE_RUN) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit \([0-9]*\)).*/\1, exit \2/p' eqcheck.out | tail -n 1); \
	  echo "CHECK equivalence $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $(TILE) $(EQUIVALENCE_STAGE): $${verdict:-no verdict, exit $$status}"; \
	  exit $$status; }
