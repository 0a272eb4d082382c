# ----------------------------------------------------------------------------
# xcheck.mk : four-state reset check targets
# ----------------------------------------------------------------------------

# Control outputs known after reset
xcheck:
	tclsh tools/xcheck.tcl

# The same check with every reset pin unknown: this target must fail
xcheck-fault:
	tclsh tools/xcheck.tcl fault

.PHONY: xcheck xcheck-fault
