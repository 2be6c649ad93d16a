# ==============================================================================
# checks.mk : the project's own checks of the final layouts
# ==============================================================================

.PHONY: checks checks-eco check-clocks check-cells check-final-floorplan

# Every check runs and prints its verdict, and the target fails at the end
# if any of them failed.
checks: clocks build/nhe_part/17_final.odb build/nhe_top/17_final.odb
	@status=0; \
	for check in "clock_check.py" "cell_check.py" "floorplan_check.py nhe_part --final" \
	             "floorplan_check.py nhe_top --final"; do \
	    echo "checks: $$check"; \
	    python3 checks/$$check || status=1; \
	done; \
	exit $$status

check-clocks: clocks
	python3 checks/clock_check.py

check-cells: build/nhe_part/17_final.odb build/nhe_top/17_final.odb
	python3 checks/cell_check.py

check-final-floorplan: build/nhe_part/17_final.odb build/nhe_top/17_final.odb
	python3 checks/floorplan_check.py nhe_part --final
	python3 checks/floorplan_check.py nhe_top --final

# The same checks on the ECO's top of release 1.1, with the released
# partition.
ECO_CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),build/nhe_top_eco/reports/clock_17_final_$(mode).rpt)

checks-eco: clocks $(ECO_CLOCK_REPORTS) build/nhe_part/17_final.odb build/nhe_top_eco/17_final.odb
	@status=0; \
	for check in "clock_check.py --top-reports build/nhe_top_eco/reports" \
	             "cell_check.py --top build/nhe_top_eco/final/nhe_top.def" \
	             "floorplan_check.py nhe_top --final build/nhe_top_eco/final/nhe_top.def"; do \
	    echo "checks: $$check"; \
	    python3 checks/$$check || status=1; \
	done; \
	exit $$status
