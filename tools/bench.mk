# =============================================================================
# bench.mk : one testbench run in the simulator
# =============================================================================

# Sources, bench files, top, timescale and the first clock's period come from
# the design's JSON, and the run passes on the rule of the sign-off bench
# check: exit 0, no BENCH FAIL, and BENCH PASS as the last line.
BENCH_DESIGN  ?= gdr_engine
BENCH_ARGS    ?= +test=workload
BENCH_SECONDS ?= 600
BENCH_OUT      = $(BUILD)/bench/$(BENCH_DESIGN)

# The SRAM clock monitor reaches inside the design, which the sign-off's
# bench lists may not, so it joins every run here, after the bench files.
BENCH_MONITOR := tb/gdr_sram_clock_domain.sv tb/gdr_sram_clock_monitor.sv

define BENCH_LIST
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print("+incdir+" + folder)
print("\n".join(design["files"] + bench["files"] + sys.argv[2:]))
print("--top", bench["top"])
print("--timescale", bench.get("timescale") or "1ns/1ps")
print("+period_ns=%g" % design["clocks"][0]["period_ns"])
endef
export BENCH_LIST

.PHONY: bench-run

bench-run:
	@mkdir -p $(BENCH_OUT)
	@$(PYTHON) -c "$$BENCH_LIST" designs/$(BENCH_DESIGN).json $(BENCH_MONITOR) > $(BENCH_OUT)/files.f
	@echo "bench-run: $(BENCH_DESIGN) $(BENCH_ARGS)"
	@timeout $(BENCH_SECONDS) $(SIM) sim --threads $(THREADS) --seed 1 -f $(BENCH_OUT)/files.f $(BENCH_ARGS) \
	  > $(BENCH_OUT)/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|BENCH)' $(BENCH_OUT)/run.log | head -n 20; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(BENCH_OUT)/run.log \
	    && test "$$(tail -n 1 $(BENCH_OUT)/run.log)" = "BENCH PASS" \
	  || { grep -Eq '^(ERROR|BENCH)' $(BENCH_OUT)/run.log || tail -n 5 $(BENCH_OUT)/run.log; echo "bench-run: FAIL, exit $$status, log in $(BENCH_OUT)/run.log"; exit 1; }
	@echo "bench-run: PASS"
