# CI test suite

.PHONY: test test-fast mutants doc-check

# checks that need no synthesis
test-fast: lint vec-check sched-check sched-reject pytest tb-short tb-faults tb-compare-wrappers tb-icarus top-check wrap-equiv \
           cpu-check fw-period fw-rtl iotest-short trace-test tracetest-lint mac-test-ci tb-refactor-ctl tb-refctl host-rate \
           tb-corner reset-check reset-check-planted planted-tables doc-check

# The whole suite that .ci/run calls. Synthesis and packing are the longest
# chain, so the planted faults run beside them rather than after.
test:
	$(MAKE) --no-print-directory test-fast synth pack mutants mem-check mem-check-planted
	@echo "test: every check passed"

# every chapter parses without a docutils error
doc-check:
	$(PYTHON) tools/doc_check.py $(sort $(wildcard doc/*.rst))

# planted faults, each must be caught
mutants:
	$(PYTHON) tools/mutate.py run --jobs 3

# every result recorded in runs/, from committed files, outside CI. Every
# step runs even when an earlier one fails, and the target fails if any did.
RELEASE_STEPS := test model \
  cases-full tb-full tb-refactor-full tb-period-loop-long tb-period-loop-margin dpref-small dpref-full \
  tb-refctl-full tb-period-rho-full tb-faults-planted tb-refactor-ctl-planted tb-refctl-planted tb-period-rho-planted tb-period-loop-planted period-planted \
  cpu-long cpu-plant iotest iotest-planted trace-full trace-planted \
  mac-test mac-test-long mac-planted host-frames tb-netlist fp-soak coverage cov-planted \
  check-equiv ooc-lane ooc-vec ooc-cpu motor-ooc mac-ooc trace-ooc ooc-fp ooc-refactor host-ooc host-pads vec-size \
  pnr-standin placement-standin bit-standin pnr-seeds placement bit

.PHONY: release
release:
	@status=0; for step in $(RELEASE_STEPS); do \
	  echo "release: $$step"; \
	  case $$step in \
	    pnr-seeds) $(MAKE) --no-print-directory pnr-seeds SEEDS="1 2 3 4" ;; \
	    placement|bit) $(MAKE) --no-print-directory $$step SEED=1 ;; \
	    *) $(MAKE) --no-print-directory $$step ;; \
	  esac || { echo "release: $$step FAILED"; status=1; }; \
	done; exit $$status
