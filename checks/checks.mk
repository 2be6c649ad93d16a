# ==============================================================================
# checks.mk : the project's own checks of the final layouts
# ==============================================================================

.PHONY: checks check-clocks check-cells check-final-floorplan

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
