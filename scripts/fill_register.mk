# -----------------------------------------------------------------------------
# fill_register.mk : sequential equivalence of the fill group register
# -----------------------------------------------------------------------------
# Include from the project root, or run: make -f scripts/fill_register.mk TARGET

BUILD_DIR             ?= build
FILL_REGISTER_DIR     := $(BUILD_DIR)/fill_register
FILL_REGISTER_SCRIPT  := $(CURDIR)/scripts/fill_register_proof.tcl
FILL_REGISTER_PATCH   ?= tests/cases/fill_register_late.patch
FILL_REGISTER_TIMEOUT ?= 1800

# Release 1.2 with its ECO patch, and the change
FILL_REGISTER_RELEASE := 19077b1fd7edd69f6817a64bf424856d156b659a
FILL_REGISTER_ECO     := eco/sram_scan_hold.patch
FILL_REGISTER_COMMIT  := 017a5a7186e34603b8a6f4f072191e250a80b54e

# Modules cut out of both caches, as the SRAM macros are
FILL_REGISTER_CUT     := fetch_port csr valid_array snoop preload error_collect response_xbar

# ABC's steps
# The slot check is inductive, so BMC of its first frames and the inductive
# step of 1-induction prove it. The comparison folds the check in as a
# constraint; its first BMC goes deep enough for the planted case.
FILL_REGISTER_CHECK   := orpos; bmc3 -F 4; ind -F 2
FILL_REGISTER_COMPARE := fold; dprove -A 24 -E 100000 -T 1200

.PHONY: fill-register-proof fill-register-proof-planted

# Arguments: revision, folder. The RTL comes from git at run time, so a
# clone without the release's history stops here.
define fill_register_extract
mkdir -p $(2)
git archive -o $(2)/rtl.tar $(1) rtl \
  || { echo "FILL REGISTER FAIL: $(1):rtl is not in this clone"; exit 1; }
tar -xf $(2)/rtl.tar -C $(2)
rm $(2)/rtl.tar
endef

# Argument: folder. The release's ECO patch applied to its RTL.
define fill_register_eco
git show $(FILL_REGISTER_RELEASE):$(FILL_REGISTER_ECO) > $(1)/eco.patch \
  || { echo "FILL REGISTER FAIL: $(FILL_REGISTER_ECO) is not in this clone"; exit 1; }
patch --batch --forward --no-backup-if-mismatch -d $(1) -p1 < $(1)/eco.patch
endef

# Arguments: case folder, mode, ABC's steps. Yosys and ABC run on one thread.
define fill_register_prove
(cd $(1) && FILL_REGISTER_CUT="$(FILL_REGISTER_CUT)" FILL_REGISTER_MODE=$(2) \
  YOSYS_MAX_THREADS=1 timeout $(FILL_REGISTER_TIMEOUT) \
  yosys -q -l yosys.log -c $(FILL_REGISTER_SCRIPT) > /dev/null 2>&1) \
  || { grep ERROR $(1)/yosys.log; echo "FILL REGISTER FAIL: no miter, log $(1)/yosys.log"; exit 1; }
(cd $(1) && timeout $(FILL_REGISTER_TIMEOUT) \
  yosys-abc -c 'read_aiger miter.aig; print_stats; $(3)' > abc.log 2>&1) \
  || { echo "FILL REGISTER FAIL: ABC ended with exit $$?, log $(1)/abc.log"; exit 1; }
endef

# Arguments: case folder, expected answer. ABC must give exactly one answer
# line, and it must be the expected one; an undecided run fails both ways.
define fill_register_answer
grep -E 'i/o =|asserted in frame|^Networks are' $(1)/abc.log | sed 's/\x1b\[[0-9;]*m//g'; \
answer=$$(grep -E '^Networks are' $(1)/abc.log); \
if [ "$$(printf '%s\n' "$$answer" | grep -c .)" -ne 1 ] \
    || ! printf '%s\n' "$$answer" | grep -qiE '^Networks are $(2)\.'; then \
  echo "FILL REGISTER FAIL: ABC's answer is not \"$(2)\", log $(1)/abc.log"; exit 1; \
fi
endef

# ------------------------------------------------------------------------------
# Proof of the change
# ------------------------------------------------------------------------------

# The slot check is proved on both caches first, then taken as a constraint
# of the comparison.
fill-register-proof:
	rm -rf $(FILL_REGISTER_DIR)/proof
	$(call fill_register_extract,$(FILL_REGISTER_RELEASE),$(FILL_REGISTER_DIR)/proof/old)
	$(call fill_register_eco,$(FILL_REGISTER_DIR)/proof/old)
	$(call fill_register_extract,$(FILL_REGISTER_COMMIT),$(FILL_REGISTER_DIR)/proof/new)
	mkdir -p $(FILL_REGISTER_DIR)/proof/invariant $(FILL_REGISTER_DIR)/proof/equivalence
	cp -r $(FILL_REGISTER_DIR)/proof/old $(FILL_REGISTER_DIR)/proof/new $(FILL_REGISTER_DIR)/proof/invariant
	mv $(FILL_REGISTER_DIR)/proof/old $(FILL_REGISTER_DIR)/proof/new $(FILL_REGISTER_DIR)/proof/equivalence
	$(call fill_register_prove,$(FILL_REGISTER_DIR)/proof/invariant,invariant,$(FILL_REGISTER_CHECK))
	@grep -q '^No output asserted in 4 frames' $(FILL_REGISTER_DIR)/proof/invariant/abc.log \
	  || { echo "FILL REGISTER FAIL: no base case of the slot check, log $(FILL_REGISTER_DIR)/proof/invariant/abc.log"; exit 1; }
	@$(call fill_register_answer,$(FILL_REGISTER_DIR)/proof/invariant,equivalent)
	@echo "fill register proof: slot check holds in both caches"
	$(call fill_register_prove,$(FILL_REGISTER_DIR)/proof/equivalence,equivalence,$(FILL_REGISTER_COMPARE))
	@$(call fill_register_answer,$(FILL_REGISTER_DIR)/proof/equivalence,equivalent)
	@echo "fill register proof: release 1.2 and new cache core equivalent"

# ------------------------------------------------------------------------------
# Planted case
# ------------------------------------------------------------------------------

# The patch loads the register from the slot one stage later in a copy of
# the new RTL. The comparison under the slot check must find the difference.
fill-register-proof-planted:
	rm -rf $(FILL_REGISTER_DIR)/planted
	$(call fill_register_extract,$(FILL_REGISTER_RELEASE),$(FILL_REGISTER_DIR)/planted/old)
	$(call fill_register_eco,$(FILL_REGISTER_DIR)/planted/old)
	$(call fill_register_extract,$(FILL_REGISTER_COMMIT),$(FILL_REGISTER_DIR)/planted/new)
	patch --batch --forward --no-backup-if-mismatch -d $(FILL_REGISTER_DIR)/planted/new -p1 \
	  < $(FILL_REGISTER_PATCH)
	! git show $(FILL_REGISTER_COMMIT):rtl/tag_pipe.sv | cmp -s - $(FILL_REGISTER_DIR)/planted/new/rtl/tag_pipe.sv
	$(call fill_register_prove,$(FILL_REGISTER_DIR)/planted,equivalence,$(FILL_REGISTER_COMPARE))
	@$(call fill_register_answer,$(FILL_REGISTER_DIR)/planted,not equivalent)
	@frame=$$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' $(FILL_REGISTER_DIR)/planted/abc.log); \
	echo "planted case $(notdir $(FILL_REGISTER_PATCH)): not equivalent in frame $${frame:-unknown}"
