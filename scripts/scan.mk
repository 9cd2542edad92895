SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan_shift
SCAN_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_THREADS ?= 4

SCAN_VARIANT ?= closure5
SCAN_SLICE_VARIANT ?= closure
SCAN_SLICE_NETLIST ?= $(SCAN_ROOT)/build/hiz_slice/results/asap7/hiz_slice/$(SCAN_SLICE_VARIANT)/6_final.v
SCAN_SLICE_CHAINS ?= $(SCAN_ROOT)/build/hiz_slice/results/asap7/hiz_slice/base/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/hiz_top/results/asap7/hiz_top/$(SCAN_VARIANT)/6_final.v
SCAN_TOP_CHAINS ?= $(SCAN_ROOT)/build/hiz_top/results/asap7/hiz_top/base/scan_chains.txt

SCAN_CELLS := $(SCAN_BUILD)/asap7_cells.v
SCAN_MODELS := $(wildcard $(SCAN_ROOT)/models/*.v)

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

# cell models from the typical Liberty, kept out of the repository
$(SCAN_CELLS): $(SCAN_ROOT)/scripts/scan_shift_cells.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(SCAN_PLATFORM) SCAN_CELLS=$@.partial yosys -q -c $<
	mv $@.partial $@

# run folder, chain table arguments, netlists
# the C++ is built without optimisation because the netlist's build time far exceeds its run time
define scan_shift_build
	rm -rf $(1)
	mkdir -p $(1)
	tclsh $(SCAN_ROOT)/scripts/scan_shift.tcl $(1) $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module scan_shift_tb -I$(1) -Mdir $(1)/obj -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(SCAN_ROOT)/tb/scan_shift_tb.v $(3) $(SCAN_CELLS) $(SCAN_MODELS) >$(1)/verilator.log 2>&1 \
	  || { tail -n 20 $(1)/verilator.log; exit 1; }
endef

define scan_shift_run
	$(1)/obj/Vscan_shift_tb >$(1)/scan_shift.log 2>&1; status=$$?; cat $(1)/scan_shift.log; exit $$status
	grep -q '^scan shift: PASS' $(1)/scan_shift.log
endef

scan-shift-slice: $(SCAN_CELLS)
	$(call scan_shift_build,$(SCAN_BUILD)/slice,$(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS),$(SCAN_SLICE_NETLIST))
	$(call scan_shift_run,$(SCAN_BUILD)/slice)

# the four slice instances run the slice netlist
scan-shift-top: $(SCAN_CELLS)
	$(call scan_shift_build,$(SCAN_BUILD)/top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS),$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	$(call scan_shift_run,$(SCAN_BUILD)/top)

# a slice copy with the scan inputs of two flops swapped must fail on that one chain
scan-shift-bad: $(SCAN_CELLS)
	rm -rf $(SCAN_BUILD)/bad_netlist
	mkdir -p $(SCAN_BUILD)/bad_netlist
	tclsh $(SCAN_ROOT)/scripts/scan_shift_break.tcl $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SCAN_BUILD)/bad_netlist/6_final.v
	$(call scan_shift_build,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad_netlist/6_final.v $(SCAN_SLICE_CHAINS),$(SCAN_BUILD)/bad_netlist/6_final.v)
	! $(SCAN_BUILD)/bad/obj/Vscan_shift_tb >$(SCAN_BUILD)/bad/scan_shift.log 2>&1
	grep '^scan shift: FAIL' $(SCAN_BUILD)/bad/scan_shift.log
	grep -q '^scan shift: FAIL, 1 of ' $(SCAN_BUILD)/bad/scan_shift.log
	@echo "scan shift: the broken chain was caught"
