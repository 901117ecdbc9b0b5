CHECKS_NETLIST ?= build/flow/synth.v
CHECKS_SCAN_DB ?= build/flow/place.odb

# Runs a check on a bad input and succeeds only if the check fails with the given text.
checks_expect_fail = out=$$($(1) 2>&1); status=$$?; printf '%s\n' "$$out" | tail -4; \
  if [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -qF -- '$(2)'; then \
    echo "$@: failed as expected"; \
  else \
    echo "$@: did not fail with '$(2)' (exit $$status)"; exit 1; \
  fi

check-xprop:
	checks/rtl_check.sh checks/llr_xprop_tb.sv

check-xprop-fails:
	@$(call checks_expect_fail,checks/rtl_check.sh checks/llr_xprop_tb.sv tests/cases/checks/xprop_unreset.patch,XPROP FAIL)

check-reset-clocks:
	checks/rtl_check.sh checks/llr_reset_clocks_tb.sv

check-reset-clocks-fails:
	@$(call checks_expect_fail,checks/rtl_check.sh checks/llr_reset_clocks_tb.sv tests/cases/checks/clocks_phase_reset.patch,CLOCKS FAIL)

# the bench with four VCs, which the sign-off bench, run at the design's eight, cannot reach
bench-four:
	checks/bench_four.sh

bench-four-fails:
	@$(call checks_expect_fail,checks/bench_four.sh tests/cases/checks/os_tx_group_four.patch,carries group 1 with 4 VCs)

check-slvt:
	tclsh checks/slvt_share.tcl $(CHECKS_NETLIST)

check-slvt-fails:
	@$(call checks_expect_fail,tclsh checks/slvt_share.tcl tests/cases/checks/slvt_heavy.v,SLVT FAIL)

check-scan-shift:
	checks/scan_shift.sh $(CHECKS_SCAN_DB)

check-scan-shift-fails:
	@$(call checks_expect_fail,checks/scan_shift.sh $(CHECKS_SCAN_DB) tests/cases/checks/scan_chain_cut.tcl,SCAN FAIL: chain 3)

checks: bench-four check-xprop check-reset-clocks check-slvt check-scan-shift check-clocks

checks-fails: bench-four-fails check-xprop-fails check-reset-clocks-fails check-slvt-fails check-scan-shift-fails check-clocks-fails

.PHONY: bench-four bench-four-fails check-xprop check-xprop-fails check-reset-clocks check-reset-clocks-fails check-slvt check-slvt-fails
.PHONY: check-scan-shift check-scan-shift-fails checks checks-fails

CHECKS_CLOCK_DB ?= build/flow/final.odb
CHECKS_CLOCK_SPEF ?= build/flow/final.spef

check-clocks:
	checks/clock_report.sh $(CHECKS_CLOCK_DB) "$(CHECKS_CLOCK_SPEF)"

# The damaged leaf must hold the latest clk_link sink, so an existing skew miss does not count. The weak
# cells are masters that the flow never places, so their names mark the damage among existing slew misses.
# The weak scan clock cell lies on the shift-only part of the tree, where only the shift sessions trace, and
# the early clock gates must be named as a crossing's capture end.
check-clocks-fails:
	@$(call checks_expect_fail,checks/clock_report.sh $(CHECKS_CLOCK_DB) "$(CHECKS_CLOCK_SPEF)" tests/cases/checks/clock_skewed_leaf.tcl,driven by skewed_leaf_10)
	@$(call checks_expect_fail,checks/clock_report.sh $(CHECKS_CLOCK_DB) "$(CHECKS_CLOCK_SPEF)" tests/cases/checks/clock_weak_leaf.tcl,driven by HB2xp67_ASAP7_75t_SL)
	@$(call checks_expect_fail,checks/clock_report.sh $(CHECKS_CLOCK_DB) "$(CHECKS_CLOCK_SPEF)" tests/cases/checks/clock_weak_scan_clock.tcl,driven by HB1xp67_ASAP7_75t_SL)
	@$(call checks_expect_fail,checks/clock_report.sh $(CHECKS_CLOCK_DB) "$(CHECKS_CLOCK_SPEF)" tests/cases/checks/clock_early_gates.tcl,gate clock driven by early_gate_clock)

.PHONY: check-clocks check-clocks-fails

# figures for the integration notes, from a final database and the sign-off run that read it
CHECKS_FINAL_DB ?= build/flow/final.odb
CHECKS_FINAL_SPEF ?= build/flow/final.spef
CHECKS_POWER_RUN ?= build/signoff/llr

port-budgets:
	checks/port_budgets.sh $(CHECKS_FINAL_DB) $(CHECKS_FINAL_SPEF)

port-budgets-fails:
	@$(call checks_expect_fail,checks/port_budgets.sh $(CHECKS_FINAL_DB) $(CHECKS_FINAL_SPEF) tests/cases/checks/port_group_unmatched.tcl,BUDGETS FAIL: axi_ matches no port)

pin-table:
	PINS_DB=$(CHECKS_FINAL_DB) openroad -exit -no_init checks/pin_table.tcl

scan-table:
	SCAN_DB=$(CHECKS_FINAL_DB) openroad -exit -no_init checks/scan_table.tcl

grid-edges:
	GRID_DB=$(CHECKS_FINAL_DB) openroad -exit -no_init checks/grid_edges.tcl

power-domains:
	POWER_DB=$(CHECKS_FINAL_DB) POWER_RUN=$(CHECKS_POWER_RUN) openroad -exit -no_init checks/power_domains.tcl

integration-figures: port-budgets pin-table scan-table grid-edges power-domains

.PHONY: port-budgets port-budgets-fails pin-table scan-table grid-edges power-domains integration-figures
