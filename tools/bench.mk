# -----------------------------------------------------------------------------
# bench.mk : testbench builds and runs in Verilator and Poppy
# -----------------------------------------------------------------------------
# Include from the project root, or run: make -f tools/bench.mk bench

BENCH_DIR      ?= build/tb
BENCH_THREADS  ?= 4
BENCH_TESTS    ?= workload throughput latency snoop parity axi_error preload flush reset apb config replacement
BENCH_SEED     ?= 1
BENCH_PERIOD   ?= 8

# C++ split into groups and built without optimization: the root
# evaluation function is one 74 MB file, which took over 40 minutes at -O1
# and 9 at -O0; a run then takes about 10 s
BENCH_SPLIT    := --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

BENCH_RTL      := rtl/icache_pkg.sv $(filter-out rtl/icache_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CELLS    := build/cells/kit_cells.v tb/cells/sg13g2_slgcp_1.v
BENCH_TB       := tb/icache_tb_pkg.sv $(sort $(wildcard tb/sram/*.sv)) \
                  tb/icache_tb_fetch_port.sv tb/icache_tb_axi_slave.sv \
                  tb/icache_tb_snoop.sv tb/icache_tb_apb.sv tb/icache_tb.sv \
                  tb/icache_fill_check.sv
BENCH_FILES    := $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)

.PHONY: bench bench-build bench-poppy bench-upset bench-depth bench-check
.PHONY: bench-upset-rtl bench-upset-planted bench-upset-netlist bench-upset-mutant
.PHONY: bench-upset-list-planted

# Verilator, as sign-off builds the bench
$(BENCH_DIR)/verilator/Vicache_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) $(BENCH_SPLIT) \
	  --top-module icache_tb --Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1

bench-build: $(BENCH_DIR)/verilator/Vicache_tb

bench: bench-build
	@for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/verilator/Vicache_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1; \
	  echo "$$test: $$(grep -E '^BENCH' $(BENCH_DIR)/$$test.log | tail -1) $$(grep -c '^ERROR' $(BENCH_DIR)/$$test.log) errors"; \
	done

# Four-state simulator, one run
$(BENCH_DIR)/poppy.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	poppy sim -f $(BENCH_DIR)/poppy.f --top icache_tb --threads $(BENCH_THREADS) \
	  +test=$(firstword $(BENCH_TESTS)) +period_ns=$(BENCH_PERIOD) --seed $(BENCH_SEED) \
	  > $(BENCH_DIR)/poppy_$(firstword $(BENCH_TESTS)).log 2>&1; \
	  tail -3 $(BENCH_DIR)/poppy_$(firstword $(BENCH_TESTS)).log

# Own benches outside sign-off: upsets forced into flip-flops, and depth 3.
# Verilator reports the force and release of the register copies as
# BLKANDNBLK; with it waived the bench passes lint, and its build was not run.
$(BENCH_DIR)/upset_verilator/Vicache_upset_tb: $(BENCH_FILES) tb/icache_upset_tb.sv tb/icache_upset_targets.svh
	mkdir -p $(BENCH_DIR)/upset_verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-BLKANDNBLK -j $(BENCH_THREADS) $(BENCH_SPLIT) \
	  --top-module icache_upset_tb --Mdir $(BENCH_DIR)/upset_verilator -Itb $(BENCH_FILES) tb/icache_upset_tb.sv \
	  > $(BENCH_DIR)/upset_verilator/build.log 2>&1

bench-upset: $(BENCH_DIR)/upset_verilator/Vicache_upset_tb
	$(BENCH_DIR)/upset_verilator/Vicache_upset_tb +test=external +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/upset.log 2>&1; grep -E '^(ERROR|BENCH)' $(BENCH_DIR)/upset.log

# Depth 3 runs in Poppy, because Verilator takes no hierarchical defparam
bench-depth: $(BENCH_DIR)/poppy.f
	@for test in $(BENCH_TESTS); do \
	  poppy sim -f $(BENCH_DIR)/poppy.f tb/icache_depth_tb.sv --top icache_depth_tb \
	    --threads $(BENCH_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD) --seed $(BENCH_SEED) \
	    > $(BENCH_DIR)/depth_$$test.log 2>&1; \
	  echo "depth 3 $$test: $$(grep -E '^BENCH' $(BENCH_DIR)/depth_$$test.log | tail -1)"; \
	done

# Every run with the generation check bound into the fetch queue entries
bench-check: $(BENCH_DIR)/poppy.f
	@for test in $(BENCH_TESTS); do \
	  poppy sim -f $(BENCH_DIR)/poppy.f tb/icache_generation_check.sv tb/icache_check_tb.sv \
	    --top icache_check_tb --threads $(BENCH_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    --seed $(BENCH_SEED) > $(BENCH_DIR)/check_$$test.log 2>&1; \
	  echo "checked $$test: $$(grep -E '^BENCH' $(BENCH_DIR)/check_$$test.log | tail -1), $$(grep -c '^ERROR' $(BENCH_DIR)/check_$$test.log) errors"; \
	done

# ------------------------------------------------------------------------------
# Upset bench in Poppy: RTL, a netlist, and sign-off's mutant netlist
# ------------------------------------------------------------------------------
# The netlist runs take their flips from tb/icache_upset_map.py, which reads
# the netlist beside the target list. A run passes only with exit 0 and BENCH
# PASS. UPSET_ARGS adds plusargs, such as +upset_skip=replacement.
UPSET_DIR      ?= $(BENCH_DIR)/upset
UPSET_SEED     ?= $(BENCH_SEED)
UPSET_THREADS  ?= 2
UPSET_ARGS     ?=
UPSET_NETLIST  ?= build/flow/results/ihp-sg13g2/icache/base/6_final.v
UPSET_MUTANTS  ?= build/signoff/icache/mutants
UPSET_MUTANT   ?= 150
UPSET_TARGETS  := tb/icache_upset_targets.svh
UPSET_TB       := $(filter-out tb/icache_tb_pkg.sv $(wildcard tb/sram/*.sv),$(BENCH_TB)) tb/icache_upset_tb.sv
UPSET_SIM       = poppy sim --threads $(UPSET_THREADS) --build-threads $(UPSET_THREADS) --timescale 1ns/1ps --seed $(UPSET_SEED) \
                  --top icache_upset_tb +test=external +period_ns=$(BENCH_PERIOD) $(UPSET_ARGS)

define upset_verdict
status=$$?; \
grep -E '^(ERROR|UPSET|BENCH)' $(1) | head -20; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1); then \
  echo "upset bench FAIL: exit $$status, log $(1)"; exit 1; \
fi; \
echo "upset bench PASS: log $(1)"
endef

bench-upset-rtl: $(BENCH_DIR)/poppy.f
	mkdir -p $(UPSET_DIR)
	$(UPSET_SIM) -f $(BENCH_DIR)/poppy.f -I tb tb/icache_upset_tb.sv > $(UPSET_DIR)/rtl.log 2>&1; \
	$(call upset_verdict,$(UPSET_DIR)/rtl.log)

# Planted case: two copies of each register flipped at once must fail
bench-upset-planted: $(BENCH_DIR)/poppy.f
	mkdir -p $(UPSET_DIR)
	$(UPSET_SIM) +upset_planted +upset_skip=queue -f $(BENCH_DIR)/poppy.f -I tb tb/icache_upset_tb.sv \
	  > $(UPSET_DIR)/planted.log 2>&1; \
	status=$$?; grep -E '^BENCH' $(UPSET_DIR)/planted.log; \
	if grep -q "^BENCH FAIL" $(UPSET_DIR)/planted.log && ! grep -q "^BENCH PASS" $(UPSET_DIR)/planted.log; then \
	  echo "planted case two copies flipped: failed as expected"; \
	else \
	  echo "planted case two copies flipped: not caught (exit $$status, log $(UPSET_DIR)/planted.log)"; exit 1; \
	fi

# Planted cases of the target list, written by tb/icache_upset_list_case.py
# from the list and UPSET_ABSENT, a listed register. absent: its path renamed,
# which must stop the RTL build (the flip task names every copy) and the
# netlist map; unlisted: its line removed, which the map must report as a
# netlist register left out; twice: its index given to the next target, and
# order: its index swapped with the next target's, which the bench's list
# checks must report. Each case passes when its run fails with the message.
UPSET_ABSENT   ?= u_refill.u_allocated
UPSET_LIST_DIR  = $(UPSET_DIR)/list_planted

define upset_list_case
python3 tb/icache_upset_list_case.py --targets $(UPSET_TARGETS) --name '$(UPSET_ABSENT)' --case $(1) \
  --out $(UPSET_LIST_DIR)/$(1)/icache_upset_targets.svh
endef

# $(1) case, $(2) text the log must hold
define upset_list_rtl
$(UPSET_SIM) -f $(BENCH_DIR)/poppy.f -I $(UPSET_LIST_DIR)/$(1) -I tb tb/icache_upset_tb.sv \
  > $(UPSET_LIST_DIR)/$(1)/rtl.log 2>&1; \
status=$$?; \
if ! grep -q '^BENCH PASS' $(UPSET_LIST_DIR)/$(1)/rtl.log && grep -q '$(2)' $(UPSET_LIST_DIR)/$(1)/rtl.log; then \
  echo "upset list planted $(1), RTL: failed as expected (exit $$status, $$(grep -m1 '$(2)' $(UPSET_LIST_DIR)/$(1)/rtl.log))"; \
else \
  echo "upset list planted $(1), RTL: not caught (exit $$status, log $(UPSET_LIST_DIR)/$(1)/rtl.log)"; exit 1; \
fi
endef

define upset_list_map
python3 tb/icache_upset_map.py --netlist $(UPSET_NETLIST) --targets $(UPSET_LIST_DIR)/$(1)/icache_upset_targets.svh \
  --out $(UPSET_LIST_DIR)/$(1)/map > $(UPSET_LIST_DIR)/$(1)/map.log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] && grep -qF '$(2)' $(UPSET_LIST_DIR)/$(1)/map.log; then \
  echo "upset list planted $(1), netlist map: failed as expected (exit $$status, $$(grep -m1 -F '$(2)' $(UPSET_LIST_DIR)/$(1)/map.log))"; \
else \
  echo "upset list planted $(1), netlist map: not caught (exit $$status, log $(UPSET_LIST_DIR)/$(1)/map.log)"; exit 1; \
fi
endef

bench-upset-list-planted: $(BENCH_DIR)/poppy.f
	test -f $(UPSET_NETLIST) || (echo "upset bench FAIL: no netlist $(UPSET_NETLIST)"; exit 1)
	$(call upset_list_case,absent)
	$(call upset_list_case,unlisted)
	$(call upset_list_case,twice)
	$(call upset_list_case,order)
	$(call upset_list_rtl,absent,$(lastword $(subst ., ,$(UPSET_ABSENT)))_absent)
	$(call upset_list_map,absent,listed target part not in the netlist: $(UPSET_ABSENT)_absent)
	$(call upset_list_map,unlisted,netlist register not in the target list: $(UPSET_ABSENT))
	$(call upset_list_rtl,twice,listed twice)
	$(call upset_list_rtl,order,upset target .* expected)

# Netlist with the kit's cell models, without timing
bench-upset-netlist: $(BENCH_CELLS)
	test -f $(UPSET_NETLIST) || (echo "upset bench FAIL: no netlist $(UPSET_NETLIST)"; exit 1)
	mkdir -p $(UPSET_DIR)/netlist
	python3 tb/icache_upset_map.py --netlist $(UPSET_NETLIST) --targets $(UPSET_TARGETS) --out $(UPSET_DIR)/netlist
	$(UPSET_SIM) -nospecify +define+FUNCTIONAL +define+UPSET_NETLIST -I tb -I $(UPSET_DIR)/netlist \
	  $(BENCH_CELLS) tb/icache_tb_pkg.sv $(sort $(wildcard tb/sram/*.sv)) $(UPSET_NETLIST) $(UPSET_TB) \
	  > $(UPSET_DIR)/netlist/run.log 2>&1; \
	$(call upset_verdict,$(UPSET_DIR)/netlist/run.log)

# One mutant of sign-off's netlist, chosen as sign-off chooses it (150: none).
# The verdict is printed; a failing run is what a caught mutant gives.
bench-upset-mutant: $(BENCH_CELLS)
	test -f $(UPSET_MUTANTS)/mutated.v || (echo "upset bench FAIL: no $(UPSET_MUTANTS)/mutated.v"; exit 1)
	mkdir -p $(UPSET_DIR)/mutant_map $(UPSET_DIR)/mutant
	python3 tb/icache_upset_map.py --netlist $(UPSET_MUTANTS)/mutated.v --targets $(UPSET_TARGETS) \
	  --out $(UPSET_DIR)/mutant_map
	$(UPSET_SIM) +signoff_mutant=$(UPSET_MUTANT) +define+FUNCTIONAL +define+UPSET_NETLIST \
	  -I tb -I $(UPSET_DIR)/mutant_map $(BENCH_CELLS) rtl/icache_pkg.sv tb/icache_tb_pkg.sv \
	  $(sort $(wildcard tb/sram/*.sv)) $(UPSET_MUTANTS)/mutated.v $(UPSET_TB) \
	  > $(UPSET_DIR)/mutant/$(UPSET_MUTANT).log 2>&1; \
	status=$$?; grep -E '^(UPSET|BENCH)' $(UPSET_DIR)/mutant/$(UPSET_MUTANT).log; \
	echo "mutant $(UPSET_MUTANT): exit $$status, $$(grep -c '^ERROR' $(UPSET_DIR)/mutant/$(UPSET_MUTANT).log) errors, log $(UPSET_DIR)/mutant/$(UPSET_MUTANT).log"

# ------------------------------------------------------------------------------
# Reset skew bench
# ------------------------------------------------------------------------------

# tb/icache_reset_skew_tb.sv drives csr alone, in Poppy (timed delays), with
# bench models of tmr_reg, sync_tmr and rst_sync (scripts/reset_skew_models.py)
# whose reset pins, a tmr_reg's d bits and a sync_tmr's asynchronous copies
# see their inputs late. Three runs of parts A to C, named held command delay
# and request register delay in ns: the held command's reset 0.3 ns or
# 0.05 ns after the request synchronizer's, and the pclk side's request
# register's reset 6 ns late with the held command's 0.3 ns. One run of
# parts D to G, the handshake run, in which each part sets its own delays:
# an rst_n pulse with the bus idle after three writes (D), rst_n at the edge
# that registers a read's answer with the bridge's copy of rst_n 0.3 ns late
# (E), prst_n at the clk edge that performs a write of LOCK whose bits
# arrive 0 to 0.3 ns apart (F), and rst_n at the edge that takes a write
# with the bridge's error flag 0.2 ns late (G). One run of part H, the
# master reset run: prst_n just before the pclk edge that registers a
# write's answer, the edge after it or the edge that ends its setup phase,
# with the master's psel and penable falling 0.3 to 3 ns after prst_n and
# the link flag reaching the clk side 0.5 to 3 ns after the request toggle,
# at four clk phases. One run of part I, the refusal run: with the bus idle,
# an rst_n pulse that rises at twelve phases, then a write of LOCK whose
# access phase begins at the first, second or third pclk edge after the
# rise, which must be refused, or at the sixth, which must be performed.
# reset-skew passes when every run ends with RESET SKEW PASS and each of
# parts D to I prints its own pass summary. reset-skew-planted runs parts A
# to C on release 2.0's handshake
# (tests/cases/reset_handshake_release20.patch, applied to a copy of the
# RTL) and passes only when every run ends with the bench's own failure
# summary, so a build error or crash is never taken as a caught fault.
# reset-skew-planted-release21 runs the handshake run on release 2.1's
# handshake (tests/cases/reset_handshake_release21.patch) and passes only
# when each of parts D to G ends with its own failure summary.
# reset-skew-planted-release22 runs the master reset run on release 2.2's
# handshake (tests/cases/reset_handshake_release22.patch) and passes only
# when part H ends with its own failure summary.
# reset-skew-planted-bypass runs the refusal run with the bridge's
# synchronizer of rst_n bypassed as in scan mode
# (tests/cases/reset_view_bypassed.patch), so its view of rst_n is released
# one or two pclk edges early, and passes only when part I ends with its own
# failure summary after failure lines of its own.
RESET_SKEW_DIR       := build/reset_skew
RESET_SKEW_PLANT     := tests/cases/reset_handshake_release20.patch
RESET_SKEW_RUNS      := 0.30_0.0 0.05_0.0 0.30_6.0
RESET_SKEW_PLANT21   := tests/cases/reset_handshake_release21.patch
RESET_SKEW_PLANT22   := tests/cases/reset_handshake_release22.patch
RESET_SKEW_BYPASS    := tests/cases/reset_view_bypassed.patch

# Arguments: run folder, patch. A copy of the RTL with the patch applied.
define reset_skew_planted_rtl
rm -rf $(1)/rtl; mkdir -p $(1); \
cp -r rtl $(1)/rtl; \
patch -s -p1 -d $(1) < $(2) || exit 1
endef

# Arguments: run folder, RTL folder
define reset_skew_models
rm -rf $(1)/models $(1)/runs; mkdir -p $(1)/runs; \
python3 scripts/reset_skew_models.py $(2) $(1)/models || exit 1; \
printf '%s\n' $(2)/icache_pkg.sv tb/icache_reset_skew_tb.sv $(1)/models/tmr_reg.sv \
  $(1)/models/sync_tmr.sv $(1)/models/rst_sync.sv $(2)/rst_sample.sv $(2)/tmr_voter.sv $(2)/apb_bridge.sv \
  $(2)/csr.sv \
  $(firstword $(BENCH_CELLS)) > $(1)/files.f
endef

# Arguments: run folder
define reset_skew_runs
for run in $(RESET_SKEW_RUNS); do \
  poppy sim -f $(1)/files.f --top icache_reset_skew_tb +parts=ABC \
    +command_skew=$${run%_*} +request_skew=$${run#*_} > $(1)/runs/$$run.log 2>&1; \
  echo $$? > $(1)/runs/$$run.rc; \
  echo "parts A to C, held command $${run%_*} ns and request register $${run#*_} ns late: exit $$(cat $(1)/runs/$$run.rc), $$(grep -E '^RESET SKEW (PASS|FAIL):' $(1)/runs/$$run.log | tail -1)"; \
done
endef

# Arguments: run folder
define reset_skew_handshake_run
poppy sim -f $(1)/files.f --top icache_reset_skew_tb +parts=DEFG > $(1)/runs/handshake.log 2>&1; \
echo $$? > $(1)/runs/handshake.rc; \
grep -E '^RESET SKEW PART ' $(1)/runs/handshake.log; \
echo "parts D to G: exit $$(cat $(1)/runs/handshake.rc), $$(grep -E '^RESET SKEW (PASS|FAIL):' $(1)/runs/handshake.log | tail -1)"
endef

# Arguments: run folder
define reset_skew_master_run
poppy sim -f $(1)/files.f --top icache_reset_skew_tb +parts=H > $(1)/runs/master.log 2>&1; \
echo $$? > $(1)/runs/master.rc; \
grep -E '^RESET SKEW PART ' $(1)/runs/master.log; \
echo "part H: exit $$(cat $(1)/runs/master.rc), $$(grep -E '^RESET SKEW (PASS|FAIL):' $(1)/runs/master.log | tail -1)"
endef

# Arguments: run folder
define reset_skew_refusal_run
poppy sim -f $(1)/files.f --top icache_reset_skew_tb +parts=I > $(1)/runs/refusal.log 2>&1; \
echo $$? > $(1)/runs/refusal.rc; \
grep -E '^RESET SKEW PART ' $(1)/runs/refusal.log; \
echo "part I: exit $$(cat $(1)/runs/refusal.rc), $$(grep -E '^RESET SKEW (PASS|FAIL):' $(1)/runs/refusal.log | tail -1)"
endef

.PHONY: reset-skew reset-skew-planted reset-skew-planted-release21 reset-skew-planted-release22
.PHONY: reset-skew-planted-bypass
reset-skew: $(firstword $(BENCH_CELLS))
	@$(call reset_skew_models,$(RESET_SKEW_DIR)/design,rtl)
	@$(call reset_skew_runs,$(RESET_SKEW_DIR)/design)
	@$(call reset_skew_handshake_run,$(RESET_SKEW_DIR)/design)
	@$(call reset_skew_master_run,$(RESET_SKEW_DIR)/design)
	@$(call reset_skew_refusal_run,$(RESET_SKEW_DIR)/design)
	@for run in $(RESET_SKEW_RUNS) handshake master refusal; do \
	  log=$(RESET_SKEW_DIR)/design/runs/$$run.log; \
	  if [ "$$(cat $(RESET_SKEW_DIR)/design/runs/$$run.rc)" != 0 ] || \
	     ! tail -3 $$log | grep -q '^RESET SKEW PASS:'; then \
	    grep -m5 'RESET SKEW FAIL\|rror' $$log; \
	    echo "reset skew FAIL: run $$run, log $$log"; exit 1; \
	  fi; \
	done; \
	if [ "$$(grep -c '^RESET SKEW PART [DEFG] PASS:' $(RESET_SKEW_DIR)/design/runs/handshake.log)" != 4 ]; then \
	  echo "reset skew FAIL: parts D to G did not all pass, log $(RESET_SKEW_DIR)/design/runs/handshake.log"; exit 1; \
	fi; \
	if ! grep -q '^RESET SKEW PART H PASS:' $(RESET_SKEW_DIR)/design/runs/master.log; then \
	  echo "reset skew FAIL: part H did not pass, log $(RESET_SKEW_DIR)/design/runs/master.log"; exit 1; \
	fi; \
	if ! grep -q '^RESET SKEW PART I PASS:' $(RESET_SKEW_DIR)/design/runs/refusal.log; then \
	  echo "reset skew FAIL: part I did not pass, log $(RESET_SKEW_DIR)/design/runs/refusal.log"; exit 1; \
	fi; \
	echo "reset skew PASS: every run"

reset-skew-planted: $(firstword $(BENCH_CELLS))
	@$(call reset_skew_planted_rtl,$(RESET_SKEW_DIR)/planted,$(RESET_SKEW_PLANT))
	@$(call reset_skew_models,$(RESET_SKEW_DIR)/planted,$(RESET_SKEW_DIR)/planted/rtl)
	@$(call reset_skew_runs,$(RESET_SKEW_DIR)/planted)
	@for run in $(RESET_SKEW_RUNS); do \
	  log=$(RESET_SKEW_DIR)/planted/runs/$$run.log; \
	  if [ "$$(cat $(RESET_SKEW_DIR)/planted/runs/$$run.rc)" = 0 ] || \
	     ! grep -q '^RESET SKEW FAIL: [0-9]* failures' $$log; then \
	    echo "planted case $(notdir $(RESET_SKEW_PLANT)): not caught in run $$run, log $$log"; \
	    exit 1; \
	  fi; \
	  grep -m2 '^RESET SKEW FAIL at' $$log; \
	done; \
	echo "planted case $(notdir $(RESET_SKEW_PLANT)): caught in every run, as expected"

# Each part must print its own failure summary, with failure lines between
# the summary of the part before and its own.
reset-skew-planted-release21: $(firstword $(BENCH_CELLS))
	@$(call reset_skew_planted_rtl,$(RESET_SKEW_DIR)/release21,$(RESET_SKEW_PLANT21))
	@$(call reset_skew_models,$(RESET_SKEW_DIR)/release21,$(RESET_SKEW_DIR)/release21/rtl)
	@$(call reset_skew_handshake_run,$(RESET_SKEW_DIR)/release21)
	@log=$(RESET_SKEW_DIR)/release21/runs/handshake.log; \
	if [ "$$(cat $(RESET_SKEW_DIR)/release21/runs/handshake.rc)" = 0 ] || \
	   ! grep -q '^RESET SKEW FAIL: [0-9]* failures' $$log; then \
	  echo "planted case release 2.1: not caught, log $$log"; exit 1; \
	fi; \
	for part in D E F G; do \
	  if ! grep -q "^RESET SKEW PART $$part FAIL: [0-9]* of [0-9]* cases failed" $$log; then \
	    echo "planted case release 2.1: part $$part did not fail, log $$log"; exit 1; \
	  fi; \
	  lines=$$(awk -v part=$$part '/^RESET SKEW FAIL at/ { failed[count++] = $$0 } \
	    /^RESET SKEW PART / { if ($$4 == part) for (line = 0; line < count && line < 2; line++) print failed[line]; count = 0 }' $$log); \
	  if [ -z "$$lines" ]; then \
	    echo "planted case release 2.1: part $$part has no failure line, log $$log"; exit 1; \
	  fi; \
	  echo "$$lines"; \
	done; \
	echo "planted case release 2.1: caught by parts D, E, F and G, as expected"

# Part H must print its own failure summary, after failure lines of its own
reset-skew-planted-release22: $(firstword $(BENCH_CELLS))
	@$(call reset_skew_planted_rtl,$(RESET_SKEW_DIR)/release22,$(RESET_SKEW_PLANT22))
	@$(call reset_skew_models,$(RESET_SKEW_DIR)/release22,$(RESET_SKEW_DIR)/release22/rtl)
	@$(call reset_skew_master_run,$(RESET_SKEW_DIR)/release22)
	@log=$(RESET_SKEW_DIR)/release22/runs/master.log; \
	if [ "$$(cat $(RESET_SKEW_DIR)/release22/runs/master.rc)" = 0 ] || \
	   ! grep -q '^RESET SKEW FAIL: [0-9]* failures' $$log || \
	   ! grep -q '^RESET SKEW PART H FAIL: [0-9]* of [0-9]* cases failed' $$log; then \
	  echo "planted case release 2.2: not caught by part H, log $$log"; exit 1; \
	fi; \
	lines=$$(awk '/^RESET SKEW FAIL at/ { failed[count++] = $$0 } \
	  /^RESET SKEW PART / { if ($$4 == "H") for (line = 0; line < count && line < 2; line++) print failed[line]; count = 0 }' $$log); \
	if [ -z "$$lines" ]; then \
	  echo "planted case release 2.2: part H has no failure line, log $$log"; exit 1; \
	fi; \
	echo "$$lines"; \
	echo "planted case release 2.2: caught by part H, as expected"

# Part I must print its own failure summary, after failure lines of its own
reset-skew-planted-bypass: $(firstword $(BENCH_CELLS))
	@$(call reset_skew_planted_rtl,$(RESET_SKEW_DIR)/bypass,$(RESET_SKEW_BYPASS))
	@$(call reset_skew_models,$(RESET_SKEW_DIR)/bypass,$(RESET_SKEW_DIR)/bypass/rtl)
	@$(call reset_skew_refusal_run,$(RESET_SKEW_DIR)/bypass)
	@log=$(RESET_SKEW_DIR)/bypass/runs/refusal.log; \
	if [ "$$(cat $(RESET_SKEW_DIR)/bypass/runs/refusal.rc)" = 0 ] || \
	   ! grep -q '^RESET SKEW FAIL: [0-9]* failures' $$log || \
	   ! grep -q '^RESET SKEW PART I FAIL: [0-9]* of [0-9]* cases failed' $$log; then \
	  echo "planted case $(notdir $(RESET_SKEW_BYPASS)): not caught by part I, log $$log"; exit 1; \
	fi; \
	lines=$$(awk '/^RESET SKEW FAIL at/ { failed[count++] = $$0 } \
	  /^RESET SKEW PART / { if ($$4 == "I") for (line = 0; line < count && line < 2; line++) print failed[line]; count = 0 }' $$log); \
	if [ -z "$$lines" ]; then \
	  echo "planted case $(notdir $(RESET_SKEW_BYPASS)): part I has no failure line, log $$log"; exit 1; \
	fi; \
	echo "$$lines"; \
	echo "planted case $(notdir $(RESET_SKEW_BYPASS)): caught by part I, as expected"
