# -----------------------------------------------------------------------------
# port_trace.mk : port traces against release 1.2, fill group check
# -----------------------------------------------------------------------------
# Include from the project root, or run: make -f scripts/port_trace.mk TARGET
# With make -j 2 the two builds of a target run side by side.

ifndef BENCH_TB
include tools/bench.mk
endif

BUILD_DIR              ?= build
PORT_TRACE_DIR         := $(BUILD_DIR)/port_trace
PORT_TRACE_THREADS     ?= 4
PORT_TRACE_NEW         ?= HEAD
PORT_TRACE_PLANT       ?= tests/cases/port_trace_fill_bit.patch
FILL_CHECK_DIR         := $(BUILD_DIR)/fill_check
FILL_CHECK_PLANT       ?= tests/cases/fill_select_wrong.patch

# Release 1.2 is this commit's RTL with its SRAM scan hold patch. The patch
# is read from the commit, so the export still works once eco/ is removed.
PORT_TRACE_RELEASE     := 19077b1fd7edd69f6817a64bf424856d156b659a
PORT_TRACE_ECO_PATCH   := eco/sram_scan_hold.patch

# Testbench files of the working tree, or of a revision where it has them
PORT_TRACE_TB_REVISION ?=

.PHONY: port-trace-compare port-trace-compare-planted fill-check fill-check-planted
.PHONY: port-trace-tb port-trace-old port-trace-new port-trace-planted
.PHONY: fill-check-tb fill-check-build fill-check-planted-build

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Arguments: folder, files. A copy is synchronized by content, so that an
# unchanged file keeps its time and its build is not repeated.
define port_trace_tb_copy
rm -rf $(1).new
mkdir -p $(1).new $(1)
for file in $(2); do \
  mkdir -p $(1).new/$$(dirname $$file); \
  if [ -n "$(PORT_TRACE_TB_REVISION)" ] && git cat-file -e $(PORT_TRACE_TB_REVISION):$$file 2>/dev/null; then \
    git show $(PORT_TRACE_TB_REVISION):$$file > $(1).new/$$file || exit 1; \
  else \
    cp $$file $(1).new/$$file || exit 1; \
  fi; \
done
rsync -rc --delete $(1).new/ $(1)/
rm -rf $(1).new
endef

# Arguments: revision, folder
define port_trace_export
rm -rf $(2)/src.new
mkdir -p $(2)/src.new $(2)/src
git archive $(1) rtl | tar -x -C $(2)/src.new
endef

# Arguments: patch, folder. The patch must change the copy.
define port_trace_patch
cp -r $(2)/src.new $(2)/unpatched
patch --batch --forward --no-backup-if-mismatch --fuzz=0 -p1 -d $(2)/src.new < $(1) \
  || { echo "patch $(1) does not apply to $(2)"; exit 1; }
! diff -rq $(2)/unpatched $(2)/src.new > /dev/null \
  || { echo "patch $(1) changes nothing in $(2)"; exit 1; }
rm -rf $(2)/unpatched
endef

# Argument: folder
define port_trace_sync
rsync -rc --delete $(1)/src.new/ $(1)/src/
rm -rf $(1)/src.new
endef

# ------------------------------------------------------------------------------
# Verilator builds, as bench.mk builds the bench
# ------------------------------------------------------------------------------

# Arguments: folder with src/rtl, testbench copy, its files. The build is
# repeated only when a source is newer than it.
define port_trace_build
if [ ! -x $(1)/verilator/Vicache_tb ] \
    || [ -n "$$(find $(1)/src $(2) $(BENCH_CELLS) -type f -newer $(1)/verilator/Vicache_tb)" ]; then \
  rm -rf $(1)/verilator; \
  mkdir -p $(1)/verilator; \
  echo "building $(1)/verilator/Vicache_tb"; \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(PORT_TRACE_THREADS) $(BENCH_SPLIT) \
    --top-module icache_tb --Mdir $(1)/verilator \
    $(1)/src/rtl/icache_pkg.sv $$(LC_ALL=C ls $(1)/src/rtl/*.sv | grep -v '/icache_pkg\.sv$$') \
    $(BENCH_CELLS) $(addprefix $(2)/,$(3)) \
    > $(1)/verilator/build.log 2>&1 \
    || { echo "build FAIL: $(1), log $(1)/verilator/build.log"; exit 1; }; \
fi
endef

# ------------------------------------------------------------------------------
# Port traces
# ------------------------------------------------------------------------------

PORT_TRACE_TB_FILES := $(BENCH_TB) tb/icache_port_trace.sv

port-trace-tb: $(BENCH_CELLS)
	$(call port_trace_tb_copy,$(PORT_TRACE_DIR)/testbench,$(PORT_TRACE_TB_FILES))

port-trace-old: port-trace-tb
	$(call port_trace_export,$(PORT_TRACE_RELEASE),$(PORT_TRACE_DIR)/old)
	git show $(PORT_TRACE_RELEASE):$(PORT_TRACE_ECO_PATCH) > $(PORT_TRACE_DIR)/old/release.patch
	$(call port_trace_patch,$(PORT_TRACE_DIR)/old/release.patch,$(PORT_TRACE_DIR)/old)
	$(call port_trace_sync,$(PORT_TRACE_DIR)/old)
	@$(call port_trace_build,$(PORT_TRACE_DIR)/old,$(PORT_TRACE_DIR)/testbench,$(PORT_TRACE_TB_FILES))

port-trace-new: port-trace-tb
	$(call port_trace_export,$(PORT_TRACE_NEW),$(PORT_TRACE_DIR)/new)
	$(call port_trace_sync,$(PORT_TRACE_DIR)/new)
	@$(call port_trace_build,$(PORT_TRACE_DIR)/new,$(PORT_TRACE_DIR)/testbench,$(PORT_TRACE_TB_FILES))

# Every run of the bench on both, traces compared line for line
port-trace-compare: port-trace-old port-trace-new
	bash scripts/port_trace_compare.sh $(PORT_TRACE_DIR)/old $(PORT_TRACE_DIR)/new \
	  $(BENCH_SEED) $(BENCH_PERIOD) $(BENCH_TESTS)

# Planted case: the new RTL with a patch that changes what a port sees.
# It passes when the comparison names a differing line.
port-trace-planted: port-trace-tb
	$(call port_trace_export,$(PORT_TRACE_NEW),$(PORT_TRACE_DIR)/planted)
	$(call port_trace_patch,$(PORT_TRACE_PLANT),$(PORT_TRACE_DIR)/planted)
	$(call port_trace_sync,$(PORT_TRACE_DIR)/planted)
	@$(call port_trace_build,$(PORT_TRACE_DIR)/planted,$(PORT_TRACE_DIR)/testbench,$(PORT_TRACE_TB_FILES))

port-trace-compare-planted: port-trace-old port-trace-planted
	@bash scripts/port_trace_compare.sh $(PORT_TRACE_DIR)/old $(PORT_TRACE_DIR)/planted \
	  $(BENCH_SEED) $(BENCH_PERIOD) $(BENCH_TESTS) > $(PORT_TRACE_DIR)/planted/compare.log 2>&1; \
	status=$$?; \
	grep -E 'line [0-9]+ differs' -A2 $(PORT_TRACE_DIR)/planted/compare.log | head -12; \
	if [ $$status -eq 1 ] && grep -qE 'line [0-9]+ differs' $(PORT_TRACE_DIR)/planted/compare.log; then \
	  echo "planted case $(notdir $(PORT_TRACE_PLANT)): traces differ in $$(grep -cE 'line [0-9]+ differs' $(PORT_TRACE_DIR)/planted/compare.log) streams, as expected"; \
	else \
	  echo "planted case $(notdir $(PORT_TRACE_PLANT)): no trace difference found (exit $$status, log $(PORT_TRACE_DIR)/planted/compare.log)"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Fill group check
# ------------------------------------------------------------------------------

# Every run of the bench, whose file list holds the check, on the working
# tree's RTL, or on a copy with the planted patch
fill-check-tb: $(BENCH_CELLS)
	$(call port_trace_tb_copy,$(FILL_CHECK_DIR)/testbench,$(BENCH_TB))

fill-check-build: fill-check-tb
	rm -rf $(FILL_CHECK_DIR)/bench/src.new
	mkdir -p $(FILL_CHECK_DIR)/bench/src.new/rtl $(FILL_CHECK_DIR)/bench/src
	cp rtl/*.sv $(FILL_CHECK_DIR)/bench/src.new/rtl/
	$(call port_trace_sync,$(FILL_CHECK_DIR)/bench)
	@$(call port_trace_build,$(FILL_CHECK_DIR)/bench,$(FILL_CHECK_DIR)/testbench,$(BENCH_TB))

fill-check-planted-build: fill-check-tb
	rm -rf $(FILL_CHECK_DIR)/planted/src.new
	mkdir -p $(FILL_CHECK_DIR)/planted/src.new/rtl $(FILL_CHECK_DIR)/planted/src
	cp rtl/*.sv $(FILL_CHECK_DIR)/planted/src.new/rtl/
	$(call port_trace_patch,$(FILL_CHECK_PLANT),$(FILL_CHECK_DIR)/planted)
	$(call port_trace_sync,$(FILL_CHECK_DIR)/planted)
	@$(call port_trace_build,$(FILL_CHECK_DIR)/planted,$(FILL_CHECK_DIR)/testbench,$(BENCH_TB))

# Argument: folder. One log per test in FOLDER/runs.
define fill_check_runs
mkdir -p $(1)/runs
for test in $(BENCH_TESTS); do \
  $(1)/verilator/Vicache_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
    > $(1)/runs/$$test.log 2>&1; \
  echo $$? > $(1)/runs/$$test.exit; \
done
endef

# A run passes with exit 0, BENCH PASS, no error and a count line
fill-check: fill-check-build
	@$(call fill_check_runs,$(FILL_CHECK_DIR)/bench)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(FILL_CHECK_DIR)/bench/runs/$$test.log; \
	  count=$$(sed -n 's/^FILL CHECK //p' $$log); \
	  echo "$$test: $${count:-no count}, $$(grep -E '^BENCH' $$log | tail -1), $$(grep -c '^ERROR' $$log) errors"; \
	  if [ "$$(cat $(FILL_CHECK_DIR)/bench/runs/$$test.exit)" != 0 ] || [ -z "$$count" ] \
	      || ! grep -q '^BENCH PASS' $$log || grep -qE '^BENCH FAIL|^ERROR|%Error|Assertion failed' $$log; then \
	    echo "FILL CHECK FAIL: test $$test, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Planted case: the check must report a delivery that differs from its buffer
fill-check-planted: fill-check-planted-build
	@$(call fill_check_runs,$(FILL_CHECK_DIR)/planted)
	@caught=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(FILL_CHECK_DIR)/planted/runs/$$test.log; \
	  errors=$$(grep -c '^ERROR.*fill check:' $$log); \
	  echo "$$test: $$errors fill check errors, $$(sed -n 's/^FILL CHECK //p' $$log), $$(grep -E '^BENCH' $$log | tail -1)"; \
	  if [ $$errors -gt 0 ]; then \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	grep -h -m1 '^ERROR.*fill check:' $(FILL_CHECK_DIR)/planted/runs/*.log | head -1 | cut -c1-240; \
	if [ $$caught -gt 0 ]; then \
	  echo "planted case $(notdir $(FILL_CHECK_PLANT)): fill check fired in $$caught of $(words $(BENCH_TESTS)) tests, as expected"; \
	else \
	  echo "planted case $(notdir $(FILL_CHECK_PLANT)): fill check never fired, logs $(FILL_CHECK_DIR)/planted/runs"; \
	  exit 1; \
	fi
