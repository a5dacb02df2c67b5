# Four-state reset simulation (Icarus)

XCHECK_SAVED_GOAL := $(.DEFAULT_GOAL)

XCHECK_RTL ?= rtl
XCHECK_OUT ?= build/xcheck

.PHONY: xcheck
xcheck:
	scripts/xcheck.sh --rtl $(XCHECK_RTL) --out $(XCHECK_OUT)

.DEFAULT_GOAL := $(XCHECK_SAVED_GOAL)
