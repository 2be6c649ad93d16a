# ==============================================================================
# checks.mk : the project's own checks of the final layouts
# ==============================================================================

.PHONY: checks checks-eco checks-r12 checks-r13 check-clocks check-cells check-final-floorplan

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

# The same checks on release 1.2's two levels.
R12_CLOCK_REPORTS := $(foreach level,nhe_part_r12 nhe_top_r12,$(foreach mode,$(CLOCK_MODES),build/$(level)/reports/clock_17_final_$(mode).rpt))

checks-r12: $(R12_CLOCK_REPORTS) build/nhe_part_r12/17_final.odb build/nhe_top_r12/17_final.odb
	@status=0; \
	for check in "clock_check.py --part-reports build/nhe_part_r12/reports --top-reports build/nhe_top_r12/reports" \
	             "cell_check.py --part build/nhe_part_r12/final/nhe_part.def --top build/nhe_top_r12/final/nhe_top.def" \
	             "floorplan_check.py nhe_part --build nhe_part_r12 --final" \
	             "floorplan_check.py nhe_top --build nhe_top_r12 --part-build nhe_part_r12 --final"; do \
	    echo "checks: $$check"; \
	    python3 checks/$$check || status=1; \
	done; \
	exit $$status

# The same checks on release 1.3's levels.
R13_CLOCK_REPORTS := $(foreach level,nhe_part_r13 nhe_top_r13,$(foreach mode,$(CLOCK_MODES),build/$(level)/reports/clock_17_final_$(mode).rpt))

checks-r13: $(R13_CLOCK_REPORTS) build/nhe_part_r13/17_final.odb build/nhe_top_r13/17_final.odb
	@status=0; \
	for check in "clock_check.py --part-reports build/nhe_part_r13/reports --top-reports build/nhe_top_r13/reports" \
	             "cell_check.py --part build/nhe_part_r13/final/nhe_part.def --top build/nhe_top_r13/final/nhe_top.def" \
	             "floorplan_check.py nhe_part --build nhe_part_r13 --final" \
	             "floorplan_check.py nhe_top --build nhe_top_r13 --part-build nhe_part_r13 --final"; do \
	    echo "checks: $$check"; \
	    python3 checks/$$check || status=1; \
	done; \
	exit $$status
