# =============================================================================
# cases.mk : slice case captured from the engine workload
# =============================================================================

CASES_BUILD           = $(BUILD)/cases
SLICE_CAPTURE         = $(CASES_BUILD)/slice_capture.txt
SLICE_CAPTURE_LOG     = $(CASES_BUILD)/slice_capture.log
SLICE_CAPTURE_HARNESS = tb/gdr_slice_capture.sv
SLICE_WORKLOAD_OUT   ?= tests/cases

.PHONY: slice-capture slice-workload-case

# The design files give the RTL and bench lists, as sign-off reads them.
design_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

# -----------------------------------------------------------------------------
# Slice 0 inputs over the engine's workload run
# -----------------------------------------------------------------------------
slice-capture:
	@mkdir -p $(CASES_BUILD)
	@files="$(call design_files,designs/gdr_engine.json)"; \
	  test -n "$$files" || { echo "slice-capture: no file list in designs/gdr_engine.json"; exit 1; }; \
	  printf '%s\n' $$files $(SLICE_CAPTURE_HARNESS) > $(CASES_BUILD)/capture.f
	@rm -f $(SLICE_CAPTURE)
	@timeout 900 $(CAPTURE_SIM_RUN) $(CASES_BUILD)/capture.f +test=workload +capture=$(SLICE_CAPTURE) \
	  > $(SLICE_CAPTURE_LOG) 2>&1; status=$$?; tail -n 3 $(SLICE_CAPTURE_LOG); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SLICE_CAPTURE_LOG) \
	  || { echo "slice-capture: FAIL, exit $$status, log in $(SLICE_CAPTURE_LOG)"; exit 1; }

# -----------------------------------------------------------------------------
# The capture as tests/cases/slice_workload, checked against the model
# -----------------------------------------------------------------------------
slice-workload-case: slice-capture
	@$(PYTHON) model/slice_workload.py --capture $(SLICE_CAPTURE) --engine-case tests/cases/workload \
	  --out $(SLICE_WORKLOAD_OUT)
