# Cell classes of a layout database, run by laypnr with the typical libraries

.PHONY: cell-classes cell-classes-bad

CLASSES_DB ?= $(abspath $(LAYOUT_RESULTS))/6_final.odb
CLASSES_OUT ?= $(BUILD)/cell_classes.txt

cell-classes:
	CLASSES_DB=$(CLASSES_DB) CLASSES_OUT=$(CLASSES_OUT) CLASSES_CORNER=TT CLASSES_LIBS="$(call report-libs,TT)" \
	  $(LAYOUT_TCL) scripts/cell_classes.tcl > $(CLASSES_OUT).log 2>&1 || { tail -5 $(CLASSES_OUT).log; exit 1; }
	cat $(CLASSES_OUT)

# The count must refuse a database that laypnr cannot read
cell-classes-bad:
	mkdir -p $(BUILD)/cell-classes-bad
	! CLASSES_DB=tests/cases/unreadable.odb CLASSES_OUT=$(BUILD)/cell-classes-bad/classes.txt CLASSES_CORNER=TT CLASSES_LIBS="$(call report-libs,TT)" \
	  $(LAYOUT_TCL) scripts/cell_classes.tcl > $(BUILD)/cell-classes-bad/classes.log 2>&1
	grep '^cell_classes: ERROR cannot read tests/cases/unreadable.odb' $(BUILD)/cell-classes-bad/classes.log
