# Register port mutants that no bench run can see, proved equal at the ports

REGPORT_MUTANTS_DIR ?= build/checks/regport_mutants

# The access pulse without its reset, and the register reset's copy into clk
# stuck at 1
REGPORT_MUTANTS := acc_valid_reset reg_reset_copy

.PHONY: regport-mutants regport-mutants-fault

# The proofs run with TMPDIR=/tmp, because abc can stall on a long TMPDIR.

regport-mutants:
	@TMPDIR=/tmp tests/regport_mutants/run.sh $(REGPORT_MUTANTS_DIR) $(REGPORT_MUTANTS)

# The access pulse held high after reset must be refuted, and so must the
# stuck reset copy once the clocks may run at any rate against each other.
regport-mutants-fault:
	@mkdir -p $(REGPORT_MUTANTS_DIR)
	@TMPDIR=/tmp tests/regport_mutants/run.sh $(REGPORT_MUTANTS_DIR)/fault access_held reg_reset_copy:unrelated \
	  | tee $(REGPORT_MUTANTS_DIR)/fault.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q ' 0 proved, 2 refuted, 0 undecided' $(REGPORT_MUTANTS_DIR)/fault.txt; then \
	  echo "regport mutants fault: PASS, both changes refuted"; \
	else echo "regport mutants fault: FAIL, not both changes refuted (exit $$status)"; exit 1; fi
