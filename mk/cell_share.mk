# Cell counts, SLVT share and utilization of both levels from their final databases

CELL_FIGURES := build/figures
CELL_SHARE_SAVED_GOAL := $(.DEFAULT_GOAL)

$(CELL_FIGURES)/%.txt: build/orfs/results/asap7/%/base/6_final.odb scripts/cell_figures.tcl
	@mkdir -p $(@D)
	FIGURES_ODB=$< FIGURES_REPORT=$@ openroad -no_init -exit scripts/cell_figures.tcl

.PHONY: cell-share
cell-share: $(CELL_FIGURES)/nmb_port.txt $(CELL_FIGURES)/nmb.txt scripts/cell_share.tcl
	tclsh scripts/cell_share.tcl $(CELL_FIGURES)/nmb_port.txt $(CELL_FIGURES)/nmb.txt 35

.DEFAULT_GOAL := $(CELL_SHARE_SAVED_GOAL)
