# Scan shift simulation of the final netlist: scan-shift, scan-shift-fails

SCAN_BUILD := build/scan
SCAN_NETLIST := $(SCAN_BUILD)/$(DESIGN).v
SCAN_TB := tests/scan/scan_shift_tb.sv

# Cell models
# The platform models only the RVT cells, so the combinational ones are copied
# at run time under the LVT and SLVT names. Their UDP tables are left out
# because Verilator cannot read them, and the flops come from our own models.
SCAN_KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SCAN_MODELS := tests/scan/scan_cells.v $(SCAN_BUILD)/kit_cells.v \
	sim/cells/DFFASRHQNx1_ASAP7_75t_L.v $(SCAN_BUILD)/DFFASRHQNx1_ASAP7_75t_SL.v \
	sim/cells/ICGx1_ASAP7_75t_L.v $(SCAN_BUILD)/ICGx1_ASAP7_75t_SL.v sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v

.PHONY: scan-shift scan-shift-fails

$(SCAN_BUILD)/kit_cells.v: $(SCAN_KIT_MODELS)
	@mkdir -p $(SCAN_BUILD)
	for flavor in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(SCAN_KIT_MODELS); \
	done > $@

$(SCAN_BUILD)/%_ASAP7_75t_SL.v: sim/cells/%_ASAP7_75t_L.v
	@mkdir -p $(SCAN_BUILD)
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $< > $@

# Netlist and chains. The chains are put in leaf order after the clock tree,
# so only the final netlist (no fill or taps) holds the order that ships.
$(SCAN_NETLIST): $(BUILD_DIR)/9_final.v
	@mkdir -p $(SCAN_BUILD)
	cp $< $@

$(SCAN_BUILD)/scan_chains.svh: $(SCAN_NETLIST) scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $@ > $(SCAN_BUILD)/scan_chains.log \
		|| { rm -f $@; cat $(SCAN_BUILD)/scan_chains.log; exit 1; }

# Shift run on a netlist: $(1) netlist, $(2) log
define scan_shift_run
	@test -n '$(value FOUR_STATE_RUN)' || { echo 'FOUR_STATE_RUN is not defined (tools/tools.mk)'; exit 1; }
	@printf '%s\n' +incdir+$(SCAN_BUILD) $(SCAN_TB) $(1) $(SCAN_MODELS) > $(2:.log=.f)
	start=$$(date +%s); \
	$(call FOUR_STATE_RUN,$(2:.log=.f),scan_shift_tb,1,) > $(2) 2>&1; \
	echo $$? > $(2:.log=.status); \
	echo "$(1): simulated in $$(( $$(date +%s) - start )) s"
endef

# Every chain shifts a pattern of its own from scan_in to scan_out, with the
# length and polarity that the trace of the netlist gives
scan-shift: $(SCAN_BUILD)/scan_chains.svh $(SCAN_MODELS) $(SCAN_TB)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan_shift.log)
	@grep -E '^(Chain|SCAN)' $(SCAN_BUILD)/scan_shift.log
	@[ "$$(cat $(SCAN_BUILD)/scan_shift.status)" = 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_shift.log

# The same run must fail on a copy of the netlist in which the 500th scan flop
# takes SI from scan_in[7], against the chains traced in the real netlist
SCAN_BROKEN := $(SCAN_BUILD)/$(DESIGN)_crossed.v
scan-shift-fails: scan-shift
	awk '/\.SI\(/ && ++flops == 500 { sub(/\.SI\([^)]*\)/, ".SI(scan_in[7])") } { print }' $(SCAN_NETLIST) > $(SCAN_BROKEN)
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN); then echo 'no SI pin was changed'; exit 1; fi
	$(call scan_shift_run,$(SCAN_BROKEN),$(SCAN_BUILD)/scan_shift_crossed.log)
	@grep -E '^(Chain.*FAIL$$|SCAN)' $(SCAN_BUILD)/scan_shift_crossed.log
	@[ "$$(cat $(SCAN_BUILD)/scan_shift_crossed.status)" != 0 ] && grep -q '^SCAN FAIL' $(SCAN_BUILD)/scan_shift_crossed.log
