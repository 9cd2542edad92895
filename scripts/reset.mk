# four-state reset simulation, RESET_XCHECK_STAGE=6_final for the routed netlists
RESET_XCHECK_STAGE ?= 1_2_yosys
RESET_XCHECK_TOP ?= build/hiz_top/results/asap7/hiz_top/$(if $(filter 6_final,$(RESET_XCHECK_STAGE)),$(HIZ_TOP_LAYOUT),base)/$(RESET_XCHECK_STAGE).v
RESET_XCHECK_RUN ?= netlist
RESET_XCHECK_SLICE ?= build/hiz_slice/results/asap7/hiz_slice/$(if $(filter 6_final,$(RESET_XCHECK_STAGE)),closure,base)/$(RESET_XCHECK_STAGE).v

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-bad

reset-xcheck: reset-xcheck-rtl reset-xcheck-bad reset-xcheck-netlist

reset-xcheck-rtl:
	scripts/reset_xcheck.sh rtl

reset-xcheck-netlist:
	RESET_XCHECK_RUN=$(RESET_XCHECK_RUN) scripts/reset_xcheck.sh netlist $(RESET_XCHECK_TOP) $(RESET_XCHECK_SLICE)

reset-xcheck-bad:
	scripts/reset_xcheck.sh bad
