# -----------------------------------------------------------------------------
# slot_order.mk : sequential equivalence of the slot order change
# -----------------------------------------------------------------------------
# Include from the project root, or run: make -f scripts/slot_order.mk TARGET

BUILD_DIR          ?= build
SLOT_ORDER_DIR     := $(BUILD_DIR)/slot_order
SLOT_ORDER_SCRIPT  := $(CURDIR)/scripts/slot_order_proof.tcl
SLOT_ORDER_PATCH   ?= tests/cases/slot_order_pipe_priority.patch
SLOT_ORDER_TIMEOUT ?= 900

# The change, whose parent holds the old engine
SLOT_ORDER_COMMIT  := 49452d41e3a703c9d07b140578c7384acad4e060
SLOT_ORDER_RTL     := icache_pkg.sv tmr_reg.sv refill.sv

.PHONY: slot-order-proof slot-order-proof-planted

# Arguments: revision, folder. Both engines come from git at run time, so a
# clone without the history back to the parent of the change stops here.
define slot_order_extract
mkdir -p $(2)/rtl
for file in $(SLOT_ORDER_RTL); do \
  git show $(1):rtl/$$file > $(2)/rtl/$$file \
    || { echo "SLOT ORDER FAIL: $(1):rtl/$$file is not in this clone"; exit 1; }; \
done
endef

# Argument: case folder. Yosys and ABC run on one thread.
define slot_order_prove
(cd $(1) && YOSYS_MAX_THREADS=1 timeout $(SLOT_ORDER_TIMEOUT) \
  yosys -q -l yosys.log -c $(SLOT_ORDER_SCRIPT) > /dev/null 2>&1) \
  || { grep ERROR $(1)/yosys.log; echo "SLOT ORDER FAIL: no miter, log $(1)/yosys.log"; exit 1; }
(cd $(1) && timeout $(SLOT_ORDER_TIMEOUT) \
  yosys-abc -c 'read_aiger miter.aig; print_stats; dprove' > abc.log 2>&1) \
  || { echo "SLOT ORDER FAIL: ABC ended with exit $$?, log $(1)/abc.log"; exit 1; }
endef

# Arguments: case folder, expected answer. ABC must give exactly one answer
# line, and it must be the expected one; an undecided run fails both ways.
define slot_order_answer
grep -E 'i/o =|asserted in frame|^Networks are' $(1)/abc.log | sed 's/\x1b\[[0-9;]*m//g'; \
answer=$$(grep -E '^Networks are' $(1)/abc.log); \
if [ "$$(printf '%s\n' "$$answer" | grep -c .)" -ne 1 ] \
    || ! printf '%s\n' "$$answer" | grep -qiE '^Networks are $(2)\.'; then \
  echo "SLOT ORDER FAIL: ABC's answer is not \"$(2)\", log $(1)/abc.log"; exit 1; \
fi
endef

# ------------------------------------------------------------------------------
# Proof of the change
# ------------------------------------------------------------------------------

slot-order-proof:
	rm -rf $(SLOT_ORDER_DIR)/proof
	$(call slot_order_extract,$(SLOT_ORDER_COMMIT)^,$(SLOT_ORDER_DIR)/proof/old)
	$(call slot_order_extract,$(SLOT_ORDER_COMMIT),$(SLOT_ORDER_DIR)/proof/new)
	$(call slot_order_prove,$(SLOT_ORDER_DIR)/proof)
	@$(call slot_order_answer,$(SLOT_ORDER_DIR)/proof,equivalent)
	@echo "slot order proof: old and new refill engine equivalent"

# ------------------------------------------------------------------------------
# Planted case
# ------------------------------------------------------------------------------

# The patch swaps the pipe order of the pair update in a copy of the new
# engine. The proof must find the difference.
slot-order-proof-planted:
	rm -rf $(SLOT_ORDER_DIR)/planted
	$(call slot_order_extract,$(SLOT_ORDER_COMMIT)^,$(SLOT_ORDER_DIR)/planted/old)
	$(call slot_order_extract,$(SLOT_ORDER_COMMIT),$(SLOT_ORDER_DIR)/planted/new)
	patch --batch --forward --no-backup-if-mismatch -d $(SLOT_ORDER_DIR)/planted/new -p1 \
	  < $(SLOT_ORDER_PATCH)
	! git show $(SLOT_ORDER_COMMIT):rtl/refill.sv | cmp -s - $(SLOT_ORDER_DIR)/planted/new/rtl/refill.sv
	$(call slot_order_prove,$(SLOT_ORDER_DIR)/planted)
	@$(call slot_order_answer,$(SLOT_ORDER_DIR)/planted,not equivalent)
	@frame=$$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' $(SLOT_ORDER_DIR)/planted/abc.log); \
	echo "planted case $(notdir $(SLOT_ORDER_PATCH)): not equivalent in frame $${frame:-unknown}"
