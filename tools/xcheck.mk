# ----------------------------------------------------------------------------
# xcheck.mk : four-state reset check targets
# ----------------------------------------------------------------------------

# Control outputs known after reset, on rtl/ or on the patched copy
XCHECK_SOURCE ?= .
xcheck:
	XCHECK_SOURCE=$(XCHECK_SOURCE) tclsh tools/xcheck.tcl

# The same check with every reset pin unknown: this target must fail
xcheck-fault:
	tclsh tools/xcheck.tcl fault

.PHONY: xcheck xcheck-fault
