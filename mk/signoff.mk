# Full rebuild from a clean checkout to GDS at both levels, with the signoff
# command and the project's own scripts

SIGNOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

.PHONY: signoff
signoff:
	scripts/signoff_all.sh

.DEFAULT_GOAL := $(SIGNOFF_SAVED_GOAL)
