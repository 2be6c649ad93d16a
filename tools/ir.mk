# ==============================================================================
# ir.mk : static drop sessions of both levels in the layout tool
# ==============================================================================

IR_THREADS     := 4
IR_RAILS       := VDD VSS

# Per-instance power of each level, from its sign-off power run (the bench
# workload at the typical corner).
IR_POWER_nhe_part ?= build/signoff/nhe_part/power/instances.tsv
IR_POWER_nhe_top  ?= build/signoff/nhe_top/power/instances.tsv
IR_POWER_nhe_top_eco ?= build/signoff/nhe_top_eco/power/instances.tsv
IR_POWER_nhe_part_r12 ?= build/signoff/nhe_part_r12/power/instances.tsv
IR_POWER_nhe_top_r12  ?= build/signoff/nhe_top_r12/power/instances.tsv
IR_POWER_nhe_part_r13 ?= build/signoff/nhe_part_r13/power/instances.tsv
IR_POWER_nhe_top_r13  ?= build/signoff/nhe_top_r13/power/instances.tsv

# The top spreads each partition's current by the partition's power map,
# which the partition's session of the same rail writes.
nhe_top_IR_INPUTS     = build/nhe_part/ir/$(1).txt
nhe_top_eco_IR_INPUTS = build/nhe_part/ir/$(1).txt flow/nhe_top/ir_check.tcl flow/nhe_top/settings.tcl
nhe_part_r12_IR_INPUTS = flow/nhe_part/ir_check.tcl flow/nhe_part/settings.tcl
nhe_top_r12_IR_INPUTS  = build/nhe_part_r12/ir/$(1).txt flow/nhe_top/ir_check.tcl flow/nhe_top/settings.tcl
nhe_part_r13_IR_INPUTS = flow/nhe_part/ir_check.tcl flow/nhe_part/settings.tcl flow/nhe_part_r12/settings.tcl
nhe_top_r13_IR_INPUTS  = build/nhe_part_r13/ir/$(1).txt flow/nhe_top/ir_check.tcl flow/nhe_top/settings.tcl \
                         flow/nhe_top_r12/settings.tcl

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# One layout session for each level and rail.
# $(1) level, $(2) rail
define ir_rule
build/$(1)/ir/$(2).txt: build/$(1)/17_final.odb flow/$(1)/ir_check.tcl flow/common/ir_check.tcl \
                        flow/$(1)/settings.tcl flow/kit.tcl $$(IR_POWER_$(1)) $(call $(1)_IR_INPUTS,$(2))
	@mkdir -p build/$(1)/ir
	@test -f $$(IR_POWER_$(1)) || { echo "ir check: no power table $$(IR_POWER_$(1))"; exit 1; }
	IR_RAIL=$(2) IR_DIR=build/$(1)/ir IR_DATABASE=build/$(1)/17_final.odb IR_POWER=$$(IR_POWER_$(1)) \
	    IR_THREADS=$$(IR_THREADS) $$(LAYOUT) $$(LAYOUT_FLAGS) -log build/$(1)/ir/$(2).log flow/$(1)/ir_check.tcl \
	    > build/$(1)/ir/$(2).out 2>&1 || { rm -f $$@; tail -30 build/$(1)/ir/$(2).out; exit 1; }
	@test -f $$@ || { echo "ir check: the session wrote no $$@"; exit 1; }
	@grep '^ir: .* worst_drop' build/$(1)/ir/$(2).out
endef

$(foreach level,nhe_part nhe_top nhe_top_eco nhe_part_r12 nhe_top_r12 nhe_part_r13 nhe_top_r13,$(foreach rail,$(IR_RAILS),$(eval $(call ir_rule,$(level),$(rail)))))

IR_RESULTS     := $(foreach level,nhe_part nhe_top,$(foreach rail,$(IR_RAILS),build/$(level)/ir/$(rail).txt))
IR_RESULTS_ECO := $(foreach level,nhe_part nhe_top_eco,$(foreach rail,$(IR_RAILS),build/$(level)/ir/$(rail).txt))
IR_RESULTS_R12 := $(foreach level,nhe_part_r12 nhe_top_r12,$(foreach rail,$(IR_RAILS),build/$(level)/ir/$(rail).txt))
IR_RESULTS_R13 := $(foreach level,nhe_part_r13 nhe_top_r13,$(foreach rail,$(IR_RAILS),build/$(level)/ir/$(rail).txt))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
.PHONY: ir-check ir-check-eco ir-check-r12 ir-check-r13

ir-check: $(IR_RESULTS) checks/ir_check.py
	python3 checks/ir_check.py $(IR_RESULTS)

ir-check-eco: $(IR_RESULTS_ECO) checks/ir_check.py
	python3 checks/ir_check.py $(IR_RESULTS_ECO)

ir-check-r12: $(IR_RESULTS_R12) checks/ir_check.py
	python3 checks/ir_check.py $(IR_RESULTS_R12)

ir-check-r13: $(IR_RESULTS_R13) checks/ir_check.py
	python3 checks/ir_check.py $(IR_RESULTS_R13)
