# Groundsel block flow. Tool commands come from tools/tools.mk.

DESIGN := groundsel
DESIGN_JSON ?= design.json

# Speed grades: one layout, signed off under one configuration a grade. The
# 1.41 GHz grade is signoff/groundsel.toml (709 ps), the 1.5 GHz grade
# signoff/groundsel-1500.toml (666 ps). Each configuration sets the core
# period in its functional mode (CORE_PERIOD_PS); the flow closes to the
# period of FLOW_CONFIG, and every stage key holds that period. The layout
# closes to the 1.41 GHz grade; the 1.5 GHz grade is not signed off
# (signoff/pending), so the release signs off SIGNED_GRADES alone.
GRADES := $(DESIGN) $(DESIGN)-1500
SIGNED_GRADES := $(DESIGN)
FLOW_CONFIG ?= $(DESIGN)
grade_period = $(shell python3 scripts/grade_design.py --period signoff/$(1).toml)
CORE_PERIOD_PS := $(call grade_period,$(FLOW_CONFIG))
ifeq ($(CORE_PERIOD_PS),)
$(error no core period in signoff/$(FLOW_CONFIG).toml)
endif
export CORE_PERIOD_PS
NUM_THREADS ?= 4
BUILD_DIR := build/$(DESIGN)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Slow corner: LVT first, then SLVT, macros last
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach flavor,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Fast corner for hold, from the clock tree on; the fakeram views are typical
# only and serve both corners
FAST_LIBS := $(foreach flavor,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_FF_nldm_2*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Typical corner, for the hand-off views alone
TYPICAL_LIBS := $(foreach flavor,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_2*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

FLOW_SDC := constraints/$(DESIGN)_flow.sdc
MODES := func shift
CONSTRAINTS := $(wildcard constraints/*.sdc)
SYNTH_CONSTRAINTS := $(filter-out constraints/$(DESIGN)_flow.sdc constraints/$(DESIGN)_shift.sdc constraints/clocks_shift.sdc,$(CONSTRAINTS))
SETUP := flow/lib/common.tcl flow/$(DESIGN)/setup.tcl $(LAYOUT_HOOKS)

export NUM_THREADS BUILD_DIR PLATFORM_DIR SLOW_LIBS FAST_LIBS FLOW_SDC
export DESIGN_TOP := $(DESIGN)
# Synthesis maps to LVT alone; the layout's repair may swap a cell to SLVT where the slow
# corner needs it, which keeps SLVT under the specification's 32% of cells.
SYNTH_FLAVORS ?= LVT
export SYNTH_LIBS := $(foreach flavor,$(SYNTH_FLAVORS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
export SYNTH_SDC := constraints/$(DESIGN)_func.sdc
export SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v

.PHONY: synth floorplan place report clock route recover eco vt vt-fails finish views handoff signoff early check check-fails vt-mix-final vt-mix-fails force
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/5_place.odb
report: $(BUILD_DIR)/5_place_timing.rpt
clock: $(BUILD_DIR)/6_clock.odb
route: $(BUILD_DIR)/7_route.odb
recover: $(BUILD_DIR)/7_recover.odb
eco: $(BUILD_DIR)/8_eco.odb
vt: $(BUILD_DIR)/8_vt.odb
finish: $(BUILD_DIR)/9_final.gds

# A stage is redone when the content of its inputs changes. Each key file
# holds a hash of the inputs and is rewritten only when that hash differs.
define content_key
@mkdir -p $(BUILD_DIR); cat $(1) > /dev/null || exit 1; new=$$(mktemp $@.XXXXXX); \
	{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

$(BUILD_DIR)/1_synth.key: force
	$(call content_key,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SYNTH_CONSTRAINTS),$(SYNTH_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.key
	RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }

# Signal pins stay at the shapes of the release 1.2 abstract, which the pin
# table holds (make pin-table).
PIN_TABLE := flow/$(DESIGN)/pins.tsv
$(BUILD_DIR)/2_floorplan.key: $(BUILD_DIR)/1_synth.v force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) $(PIN_TABLE) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/scan.tcl,$(SLOW_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.key
	$(PNR_RUN) flow/$(DESIGN)/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }

$(BUILD_DIR)/3_place_global.key: $(BUILD_DIR)/2_floorplan.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/place.tcl,period $(CORE_PERIOD_PS))
$(BUILD_DIR)/3_place_global.odb: $(BUILD_DIR)/3_place_global.key
	STAGE=global $(PNR_RUN) flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/3_place_global.log 2>&1 || { tail -20 $(BUILD_DIR)/3_place_global.log; exit 1; }

$(BUILD_DIR)/4_scan.key: $(BUILD_DIR)/3_place_global.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl,period $(CORE_PERIOD_PS))
$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/4_scan.key
	STAGE=stitch $(PNR_RUN) flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/4_scan.log 2>&1 || { tail -20 $(BUILD_DIR)/4_scan.log; exit 1; }

$(BUILD_DIR)/5_place.key: $(BUILD_DIR)/4_scan.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/place.tcl,period $(CORE_PERIOD_PS))
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.key
	STAGE=detail $(PNR_RUN) flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/5_place.log 2>&1 || { tail -20 $(BUILD_DIR)/5_place.log; exit 1; }

$(BUILD_DIR)/6_clock.key: $(BUILD_DIR)/5_place.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/sram_clock.tcl flow/$(DESIGN)/port_clock.tcl flow/$(DESIGN)/scan.tcl,$(FAST_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/6_clock.odb: $(BUILD_DIR)/6_clock.key
	$(PNR_RUN) flow/$(DESIGN)/clock.tcl > $(BUILD_DIR)/6_clock.log 2>&1 || { tail -20 $(BUILD_DIR)/6_clock.log; exit 1; }

# Spare cell groups for metal-only fixes, in row gaps after the tree.
# SPARE_GROUPS=0 builds the same layout without them.
SPARE_GROUPS ?=
$(BUILD_DIR)/6_spares.key: $(BUILD_DIR)/6_clock.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/spares.tcl flow/$(DESIGN)/scan.tcl,$(FAST_LIBS) spares $(SPARE_GROUPS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/6_spares.odb: $(BUILD_DIR)/6_spares.key
	SPARE_GROUPS=$(SPARE_GROUPS) $(PNR_RUN) flow/$(DESIGN)/spares.tcl > $(BUILD_DIR)/6_spares.log 2>&1 || { tail -20 $(BUILD_DIR)/6_spares.log; exit 1; }
	@grep '^Spares' $(BUILD_DIR)/6_spares.log

$(BUILD_DIR)/7_route.key: $(BUILD_DIR)/6_spares.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/route.tcl,$(FAST_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.key
	$(PNR_RUN) flow/$(DESIGN)/route.tcl > $(BUILD_DIR)/7_route.log 2>&1 || { tail -20 $(BUILD_DIR)/7_route.log; exit 1; }

# Each stage after routing first extracts its input in a session of its own
# and then times on that SPEF.
$(BUILD_DIR)/7_recover.key: $(BUILD_DIR)/7_route.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/lib/extract.tcl flow/$(DESIGN)/recover.tcl,$(FAST_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/7_recover.odb: $(BUILD_DIR)/7_recover.key
	EXTRACT_STAGE=7_route $(PNR_RUN) flow/lib/extract.tcl > $(BUILD_DIR)/7_route_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/7_route_extract.log; exit 1; }
	$(PNR_RUN) flow/$(DESIGN)/recover.tcl > $(BUILD_DIR)/7_recover.log 2>&1 || { tail -20 $(BUILD_DIR)/7_recover.log; exit 1; }
	@grep '^Recovery' $(BUILD_DIR)/7_recover.log

$(BUILD_DIR)/8_eco.key: $(BUILD_DIR)/7_recover.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/lib/extract.tcl flow/$(DESIGN)/eco.tcl,$(FAST_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.key
	EXTRACT_STAGE=7_recover $(PNR_RUN) flow/lib/extract.tcl > $(BUILD_DIR)/7_recover_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/7_recover_extract.log; exit 1; }
	$(PNR_RUN) flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/8_eco.log 2>&1 || { tail -20 $(BUILD_DIR)/8_eco.log; exit 1; }

$(BUILD_DIR)/8_vt.key: $(BUILD_DIR)/8_eco.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/lib/extract.tcl flow/$(DESIGN)/vt.tcl,$(FAST_LIBS) period $(CORE_PERIOD_PS))
$(BUILD_DIR)/8_vt.odb: $(BUILD_DIR)/8_vt.key
	EXTRACT_STAGE=8_eco $(PNR_RUN) flow/lib/extract.tcl > $(BUILD_DIR)/8_eco_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/8_eco_extract.log; exit 1; }
	$(PNR_RUN) flow/$(DESIGN)/vt.tcl > $(BUILD_DIR)/8_vt.log 2>&1 || { tail -20 $(BUILD_DIR)/8_vt.log; exit 1; }
	@grep '^Vt recovery' $(BUILD_DIR)/8_vt.log

# Final DEF, netlist and GDS. The GDS is streamed by KLayout from the final
# DEF with the cell layouts of both flavors. The platform has no layout for
# the fakeram macros, so they stay empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD_DIR)/9_final.key: $(BUILD_DIR)/8_vt.def force
	$(call content_key,$< $(SETUP) flow/lib/final.tcl flow/lib/stream.py,$(STREAM_LEFS) $(CELL_GDS))
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.key
	$(PNR_RUN) flow/lib/final.tcl > $(BUILD_DIR)/9_final.log 2>&1 || { tail -20 $(BUILD_DIR)/9_final.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/stream.py -rd def_file=$(BUILD_DIR)/9_final.def -rd gds_file=$@ \
		-rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd tech=$(STREAM_TECH) -rd black_boxes='fakeram_.*' \
		> $(BUILD_DIR)/9_stream.log 2>&1 || { rm -f $@; tail -20 $(BUILD_DIR)/9_stream.log; exit 1; }
$(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.v: $(BUILD_DIR)/9_final.gds ;

# Hand-off views of the routed block, one corner a session: Liberty timing
# models and SPEF at each corner and the abstract LEF (flow/lib/views.tcl),
# then the SDC of each mode written out in full, one mode a session
# (flow/lib/view_sdc.tcl): the functional mode once for each speed grade at
# its own period, named after its configuration, and the shift mode. The
# timing models are the same for both grades (they are timed at the flow's
# period, which no arc depends on). The Liberty, LEF and SDC files are
# committed under views/ and sign-off compares them with these.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
view_header = Generated by make views ($(1)) from the routed database; do not edit.
$(VIEW_DIR)/views.key: $(BUILD_DIR)/8_vt.def force
	@mkdir -p $(VIEW_DIR)
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) $(foreach grade,$(GRADES),signoff/$(grade).toml) flow/lib/views.tcl flow/lib/view_sdc.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) period $(CORE_PERIOD_PS))
define view_corner
VIEW_CORNER=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_SDC=constraints/$(DESIGN)_views.sdc \
	VIEW_LIBS="$(VIEW_LIBS_$(1))" $(PNR_RUN) flow/lib/views.tcl > $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }
sed -i -e '1i /* $(call view_header,flow/lib/views.tcl) */' -e '/generated-by: /d' $(VIEW_DIR)/$(DESIGN)_$(1).lib
grep '^Views at' $(VIEW_DIR)/$(1).log
endef
# $(1) mode, $(2) file name, $(3) core period in ps
define view_mode
VIEW_MODE=$(1) VIEW_NAME=$(2) CORE_PERIOD_PS=$(3) VIEW_DIR=$(VIEW_DIR) MODE_SDC=constraints/$(DESIGN)_$(1).sdc \
	VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_slow.spef VIEW_LIBS="$(SLOW_LIBS)" $(PNR_RUN) flow/lib/view_sdc.tcl > $(VIEW_DIR)/$(2).log 2>&1 \
	|| { tail -20 $(VIEW_DIR)/$(2).log; exit 1; }
sed -i -e '1i # $(call view_header,flow/lib/view_sdc.tcl)' -e '/generated-by: /d' $(VIEW_DIR)/$(2).sdc
grep '^Views of mode' $(VIEW_DIR)/$(2).log
endef
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/views.key
	$(call view_corner,slow)
	$(call view_corner,typical)
	$(call view_corner,fast)
	$(call view_mode,func,$(DESIGN)_func,$(call grade_period,$(DESIGN)))
	$(call view_mode,func,$(DESIGN)-1500_func,$(call grade_period,$(DESIGN)-1500))
	$(call view_mode,shift,$(DESIGN)_shift,$(CORE_PERIOD_PS))
	sed -i -e '1i # $(call view_header,flow/lib/views.tcl)' -e '/generated-by: /d' $@
views: $(VIEW_DIR)/$(DESIGN).lef

# Everything that goes to chip integration, from the routed database of this
# checkout, with a manifest of hashes, the commit and the sign-off run. The
# integration netlist is the flow's final one (no fill, taps or supply pins);
# the one for physical verification keeps them.
HANDOFF_DIR := $(BUILD_DIR)/handoff
SIGNOFF_RUN ?= unnamed
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pv.v \
	$(foreach corner,slow typical fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach grade,$(GRADES),$(grade)_func.sdc) $(DESIGN)_shift.sdc
handoff: $(BUILD_DIR)/9_final.gds views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/9_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/9_final.v $(HANDOFF_DIR)/$(DESIGN).v
	NETLIST_DB=$(BUILD_DIR)/8_vt.odb NETLIST_FILE=$(HANDOFF_DIR)/$(DESIGN)_pv.v NETLIST_SUPPLIES=1 \
		$(PNR_RUN) flow/lib/write_netlist.tcl > $(BUILD_DIR)/handoff_netlist.log 2>&1 || { tail -20 $(BUILD_DIR)/handoff_netlist.log; exit 1; }
	cp $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.spef $(VIEW_DIR)/*.sdc $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(SIGNOFF_RUN) $(HANDOFF_FILES)

# Liberty models against the routed block, one session a side and corner
# (scripts/liberty_check.tcl): the worst slack of each port group on the
# block and on its model in a wrapper must agree within 5 ps.
LIBERTY_CHECK_DIR := $(BUILD_DIR)/liberty_check
LIBERTY_CORNERS := slow typical fast
.PHONY: liberty-check liberty-check-fails liberty-check-slower-arcs $(addprefix liberty-check-,$(LIBERTY_CORNERS))
# $(1) corner, $(2) model, $(3) run name
define liberty_check_run
@mkdir -p $(LIBERTY_CHECK_DIR)
LIBERTY_SIDE=layout LIBERTY_CORNER=$(1) LIBERTY_SDC=constraints/$(DESIGN)_views.sdc VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	LIBERTY_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef LIBERTY_RESULT=$(LIBERTY_CHECK_DIR)/$(3)_layout.txt \
	$(PNR_RUN) scripts/liberty_check.tcl > $(LIBERTY_CHECK_DIR)/$(3)_layout.log 2>&1 || { tail -20 $(LIBERTY_CHECK_DIR)/$(3)_layout.log; exit 1; }
python3 scripts/liberty_check.py wrapper $(2) $(LIBERTY_CHECK_DIR)/$(3)_wrapper.v $(LIBERTY_CHECK_DIR)/$(3)_trees.txt
LIBERTY_SIDE=model LIBERTY_CORNER=$(1) LIBERTY_SDC=constraints/$(DESIGN)_views.sdc LIBERTY_MODEL=$(2) \
	LIBERTY_MACROS="$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib" LIBERTY_WRAPPER=$(LIBERTY_CHECK_DIR)/$(3)_wrapper.v \
	LIBERTY_TREES=$(LIBERTY_CHECK_DIR)/$(3)_trees.txt LIBERTY_REFERENCE=$(LIBERTY_CHECK_DIR)/$(3)_layout.txt \
	LIBERTY_RESULT=$(LIBERTY_CHECK_DIR)/$(3)_model.txt \
	$(PNR_RUN) scripts/liberty_check.tcl > $(LIBERTY_CHECK_DIR)/$(3)_model.log 2>&1 || { tail -20 $(LIBERTY_CHECK_DIR)/$(3)_model.log; exit 1; }
python3 scripts/liberty_check.py compare $(LIBERTY_CHECK_DIR)/$(3)_model.txt $(LIBERTY_CHECK_DIR)/$(3)_layout.txt \
	> $(LIBERTY_CHECK_DIR)/$(3).log; status=$$?; cat $(LIBERTY_CHECK_DIR)/$(3).log; exit $$status
endef

liberty-check: views
	status=0; for corner in $(LIBERTY_CORNERS); do \
		$(MAKE) --no-print-directory liberty-check-$$corner || status=1; \
	done; exit $$status

$(addprefix liberty-check-,$(LIBERTY_CORNERS)): liberty-check-%: views
	$(call liberty_check_run,$*,$(VIEW_DIR)/$(DESIGN)_$*.lib,$*)

# The check must fail on a copy of the slow model whose arcs to proj_in_ready,
# the output with the least setup slack, are 10% slower.
liberty-check-fails: views
	@mkdir -p $(LIBERTY_CHECK_DIR)
	awk '/pin\("proj_in_ready"\)/ { inside = 1 } inside && /^ *(pin|bus)\(/ && !/proj_in_ready/ { inside = 0 } \
		inside && /"[-0-9.,]+"/ { line = $$0; $$0 = ""; \
			while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
				$$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.2f", 1.1 * substr(line, RSTART, RLENGTH)); \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = $$0 line } { print }' $(VIEW_DIR)/$(DESIGN)_slow.lib > $(LIBERTY_CHECK_DIR)/slow_slower_arcs.lib
	! cmp -s $(VIEW_DIR)/$(DESIGN)_slow.lib $(LIBERTY_CHECK_DIR)/slow_slower_arcs.lib
	$(MAKE) --no-print-directory liberty-check-slower-arcs; test $$? -ne 0 \
		&& grep '^FAIL: slow reg_out proj setup' $(LIBERTY_CHECK_DIR)/slower_arcs.log

liberty-check-slower-arcs:
	$(call liberty_check_run,slow,$(LIBERTY_CHECK_DIR)/slow_slower_arcs.lib,slower_arcs)

# The DEF of each stage is written with its database
$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;

$(BUILD_DIR)/5_place_timing.key: $(BUILD_DIR)/5_place.def force
	$(call content_key,$< $(SETUP) $(CONSTRAINTS) flow/lib/report.tcl,period $(CORE_PERIOD_PS))
$(BUILD_DIR)/5_place_timing.rpt: $(BUILD_DIR)/5_place_timing.key
	@rm -f $@.new
	for mode in $(MODES); do \
		REPORT_SDC=constraints/$(DESIGN)_$$mode.sdc REPORT_FILE=$@.new $(PNR_RUN) flow/lib/report.tcl > $(BUILD_DIR)/5_place_timing_$$mode.log 2>&1 || { tail -20 $(BUILD_DIR)/5_place_timing_$$mode.log; exit 1; }; \
	done
	@mv $@.new $@
	@grep '^==' $@

force: ;

# Constraints and taps of the placed design against the specification's limits
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CONFIGS := $(foreach grade,$(GRADES),signoff/$(grade).toml)
# Both configurations at once, each in a folder of its own (about 3 cores each)
early: $(BUILD_DIR)/5_place.def
	status=0; pids=""; for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --early $< --out build/signoff/early-$$name > build/signoff-early-$$name.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do tail -3 build/signoff-early-$$(basename $$config .toml).log; done; \
	exit $$status

# The whole sign-off in release mode, where nothing may be open: the layout
# under each signed grade's configuration (RELEASE_CONFIGS), one after the other,
# the project's own checks on it, and the hand-off named after the run
# (SIGNOFF_RUN). Every part runs; the target fails if any part failed.
OWN_CHECKS := check vt-mix-final gather-latency scan-shift liberty-check
# Six checks at a time. The faults check runs the testbench's own build (make bench)
# in each planted copy; a whole run at -j 6 on run d3's layout peaked at 22.8 GB of
# used memory, the sign-off command's own 10 GB included.
SIGNOFF_FLAGS ?= --release -j 6
RELEASE_CONFIGS ?= $(foreach grade,$(SIGNED_GRADES),signoff/$(grade).toml)
signoff: $(BUILD_DIR)/9_final.gds views
	status=0; for config in $(RELEASE_CONFIGS); do \
		signoff run $$config $(SIGNOFF_FLAGS) || { echo "FAILED: signoff run $$config"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAILED: make $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff SIGNOFF_RUN=$(SIGNOFF_RUN) || { echo "FAILED: make handoff"; status=1; }; \
	exit $$status

# Floorplan and scan targets on the placed design
check: $(BUILD_DIR)/5_place.def
	CHECK_DEF=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(MISS|Utilization|Die area|Chain|Pins|check_floorplan|Error)' $(BUILD_DIR)/check_floorplan.log; exit $$status

# The check must fail on a copy of the placed DEF with brick_in_valid moved
# to the east edge, on one with proj_out_valid one M4 track (0.048 um) north
# of its table shape, and on one whose die is 0.54 um wider than the frozen.
# Pins placed from the table are FIXED in the DEF.
check-fails: $(BUILD_DIR)/5_place.def
	awk '/^DIEAREA/ { east = $$7 - 42 } /^ *- brick_in_valid / { moved = 1 } \
		moved && /PLACED|FIXED/ { sub(/\( [0-9]+ /, "( " east " "); moved = 0 } { print }' $< > $(BUILD_DIR)/check_moved_pin.def
	CHECK_DEF=$(BUILD_DIR)/check_moved_pin.def $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_moved_pin.log 2>&1; \
		test $$? -eq 1 && grep 'MISS: brick_in_valid on the east edge' $(BUILD_DIR)/check_moved_pin.log
	awk '/^ *- proj_out_valid / { moved = 1 } moved && /PLACED|FIXED/ { $$5 = $$5 + 48; moved = 0 } { print }' \
		$< > $(BUILD_DIR)/check_pin_track.def
	CHECK_DEF=$(BUILD_DIR)/check_pin_track.def $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_pin_track.log 2>&1; \
		test $$? -eq 1 && grep 'MISS: proj_out_valid is M4 .* as in the pin table' $(BUILD_DIR)/check_pin_track.log
	awk '/^DIEAREA/ { $$7 = $$7 + 540 } { print }' $< > $(BUILD_DIR)/check_wide_die.def
	CHECK_DEF=$(BUILD_DIR)/check_wide_die.def $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_wide_die.log 2>&1; \
		test $$? -eq 1 && grep 'MISS: die .* not the frozen' $(BUILD_DIR)/check_wide_die.log

# Pin table from the LEF as commit PIN_COMMIT holds it. With PIN_COMMIT= the
# file is read from the work tree.
PIN_LEF ?= views/$(DESIGN).lef
PIN_COMMIT ?= 657250d
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(PIN_LEF) $(DESIGN) $(if $(PIN_COMMIT),--commit $(PIN_COMMIT)) --output $(PIN_TABLE)

# The Vt recovery stage must stop, writing nothing, when its swaps cost
# slack: here every SLVT cell is swapped, whatever its slack.
vt-fails: $(BUILD_DIR)/8_vt.odb
	echo 'set swap_slack -1e30; set keep_slack -1e30; set target_share 0.0; source flow/$(DESIGN)/vt.tcl' > $(BUILD_DIR)/vt_fails.tcl
	cp $(BUILD_DIR)/8_vt.odb $(BUILD_DIR)/vt_fails_before.odb
	$(PNR_RUN) $(BUILD_DIR)/vt_fails.tcl > $(BUILD_DIR)/vt_fails.log 2>&1; \
		test $$? -ne 0 && grep 'Vt recovery worsened timing' $(BUILD_DIR)/vt_fails.log && cmp -s $(BUILD_DIR)/8_vt.odb $(BUILD_DIR)/vt_fails_before.odb

# Vt mix of the final netlist, which the specification judges
vt-mix-final: $(BUILD_DIR)/9_final.def
	python3 scripts/vt_mix.py $<

# The Vt check must fail on a copy of the netlist with every LVT cell made SLVT
vt-mix-fails: $(BUILD_DIR)/1_synth.v
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $< > $(BUILD_DIR)/vt_all_slvt.v
	python3 scripts/vt_mix.py $(BUILD_DIR)/vt_all_slvt.v > $(BUILD_DIR)/vt_all_slvt.log; \
		test $$? -eq 1 && grep '^FAIL: SLVT' $(BUILD_DIR)/vt_all_slvt.log

# Layout picture of the placed design (the open layout viewer, off screen)
PICTURE_STAGE ?= 5_place
picture: $(BUILD_DIR)/$(PICTURE_STAGE).def
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=runs/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/lib/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	@test -s runs/$(PICTURE_STAGE).png

# Layout picture by unit for the README: macros, each unit's registers in a
# colour of its own, the pins; no wires or power straps (KLayout, off screen)
unit-picture: $(BUILD_DIR)/9_final.def
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/unit_picture.py -rd def_file=$< \
		-rd lefs="$(CENSUS_LEFS)" -rd png=runs/groundsel_units.png -rd pixels=560 > $(BUILD_DIR)/unit_picture.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/unit_picture.log; exit 1; }
	@grep '^unit_picture' $(BUILD_DIR)/unit_picture.log

include model/model.mk
include tb/tb.mk

# Sign-off groups that need only the sources, each run in a folder of its own
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# The speed grade's design file is design.json with the grade's core period
# (scripts/grade_design.py); grades checks that both design files follow
# their configurations, and runs the lock check under the speed grade's.
.PHONY: grade-design grades grades-fails
grade-design:
	python3 scripts/grade_design.py design.json signoff/$(DESIGN)-1500.toml design-1500.json
grades:
	python3 scripts/grade_design.py --check design.json signoff/$(DESIGN).toml design.json
	python3 scripts/grade_design.py --check design.json signoff/$(DESIGN)-1500.toml design-1500.json
	signoff run signoff/$(DESIGN)-1500.toml --only lock --out build/signoff/lock-1500

# The testbench at the speed grade's period (sign-off's function group in CI runs it at the base's)
GRADE_PERIOD_NS = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design-1500.json"))["clocks"] if c["port"] == "clk"][0])')
.PHONY: bench-grade
bench-grade:
	$(MAKE) --no-print-directory bench TB_PERIOD_NS=$(GRADE_PERIOD_NS)

# The check must fail on the speed grade's design file against the base grade's period
grades-fails:
	python3 scripts/grade_design.py --check design.json signoff/$(DESIGN).toml design-1500.json \
		> build/grades_fails.log 2>&1; test $$? -eq 1 && grep '^FAIL: design-1500.json differs' build/grades_fails.log

# Continuous integration: the sources' sign-off groups, the flow at full size as
# far as it goes, the early sign-off of the placed design and the floorplan check
ci: function grades bench-grade bench-lanes8 bench-reset-copies gather-latency xcheck place report early check scan-shift route-gate vt-mix-final census liberty-check handoff equiv-synth equiv-final
.PHONY: unit-picture picture function ci unit-cells route-gate route-gate-fails

# Routed design: negative slack or a router violation fails unless signoff/pending lists it
# under the name of the configuration whose period the flow closes to
route-gate: $(BUILD_DIR)/8_vt.odb
	python3 scripts/route_gate.py $(FLOW_CONFIG) $(BUILD_DIR)/8_vt_timing.rpt $(BUILD_DIR)/8_eco_drc.rpt signoff/pending

# The gate must fail on a summary with a setup miss that no pending row lists
route-gate-fails: $(BUILD_DIR)/8_vt.odb
	sed '1s/setup WNS [^ ]* ps/setup WNS -3.0 ps/' $(BUILD_DIR)/8_vt_timing.rpt > $(BUILD_DIR)/route_gate_miss.rpt
	python3 scripts/route_gate.py $(DESIGN) $(BUILD_DIR)/route_gate_miss.rpt $(BUILD_DIR)/8_eco_drc.rpt /dev/null \
		> $(BUILD_DIR)/route_gate_miss.log; test $$? -eq 1 && grep '^FAIL: setup slack' $(BUILD_DIR)/route_gate_miss.log

# Cells by unit against the plan's table; LANES=4 or 8 counts another lane count
unit-cells: $(RTL_FILES)
	@mkdir -p $(BUILD_DIR)
	LANES="$(LANES)" RTL_FILES="$(RTL_FILES)" $(UNIT_CELLS_RUN) > $(BUILD_DIR)/unit_cells$(LANES).log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/unit_cells$(LANES).log; exit 1; }
	python3 scripts/unit_cells.py $(BUILD_DIR)/unit_cells$(LANES).log
include tests/scan/scan.mk
include tools/equiv.mk

# Cells added after placement, counted by cause, on the final database
CENSUS_LEFS := $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CENSUS_PLACED_DEF ?= $(BUILD_DIR)/5_place.def
CENSUS_FINAL_DEF ?= $(BUILD_DIR)/8_vt.def
census: $(CENSUS_FINAL_DEF) $(CENSUS_PLACED_DEF)
	python3 scripts/cell_census.py $(CENSUS_PLACED_DEF) $(CENSUS_FINAL_DEF) $(CENSUS_LEFS) \
		$(if $(CENSUS_CLASSES),--classes-out $(CENSUS_CLASSES))

# The census must stop on a final DEF with a cell that no flow step names,
# and on one with a spare cell of an unknown kind
census-fails: $(BUILD_DIR)/8_vt.def $(BUILD_DIR)/5_place.def
	sed '0,/^ *- hold[0-9]* /s/^\( *- \)hold\([0-9]*\) /\1stray\2 /' $(BUILD_DIR)/8_vt.def > $(BUILD_DIR)/census_stray.def
	python3 scripts/cell_census.py $(BUILD_DIR)/5_place.def $(BUILD_DIR)/census_stray.def $(CENSUS_LEFS) \
		> $(BUILD_DIR)/census_stray.log 2>&1; test $$? -eq 1 && grep 'added cells of no known cause' $(BUILD_DIR)/census_stray.log
	sed 's/ spare_000_inv_0 / spare_000_widget_0 /g' $(BUILD_DIR)/8_vt.def > $(BUILD_DIR)/census_spare.def
	python3 scripts/cell_census.py $(BUILD_DIR)/5_place.def $(BUILD_DIR)/census_spare.def $(CENSUS_LEFS) \
		> $(BUILD_DIR)/census_spare.log 2>&1; test $$? -eq 1 && grep 'spare cells of no known kind' $(BUILD_DIR)/census_spare.log
.PHONY: census census-fails

# Power of a sign-off run by class, leakage by Vt, clock gating and cells by
# kind. The census DEFs must be of the layout that SIGNOFF_DIR signed off.
SIGNOFF_DIR ?= build/signoff/$(FLOW_CONFIG)
POWER_DIR := $(BUILD_DIR)/power
power-census: $(CENSUS_FINAL_DEF) $(CENSUS_PLACED_DEF)
	@mkdir -p $(POWER_DIR)
	$(MAKE) --no-print-directory census CENSUS_CLASSES=$(POWER_DIR)/census_classes.tsv

power-breakdown: power-census
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR) $(POWER_DIR)/census_classes.tsv $(CENSUS_LEFS) \
		> $(POWER_DIR)/power_breakdown.txt; status=$$?; cat $(POWER_DIR)/power_breakdown.txt; exit $$status

# The breakdown must stop on a copy of the run whose power table has a line
# cut short, and on one without the activity file.
DAMAGED_DIR := $(POWER_DIR)/damaged
power-breakdown-fails: power-census
	rm -rf $(DAMAGED_DIR)
	mkdir -p $(DAMAGED_DIR)/power $(DAMAGED_DIR)/activity $(DAMAGED_DIR)/layout
	for file in report.json layout/final.def power/instances.tsv; do \
		ln -s $(abspath $(SIGNOFF_DIR))/$$file $(DAMAGED_DIR)/$$file || exit 1; \
	done
	python3 scripts/power_breakdown.py $(DAMAGED_DIR) $(POWER_DIR)/census_classes.tsv $(CENSUS_LEFS) \
		> $(POWER_DIR)/damaged_missing.log 2>&1; test $$? -eq 1 && grep 'missing file .*activity.tcl' $(POWER_DIR)/damaged_missing.log
	ln -s $(abspath $(SIGNOFF_DIR))/activity/activity.tcl $(DAMAGED_DIR)/activity/activity.tcl
	rm $(DAMAGED_DIR)/power/instances.tsv
	sed '1000s/\t[^\t]*$$//' $(SIGNOFF_DIR)/power/instances.tsv > $(DAMAGED_DIR)/power/instances.tsv
	python3 scripts/power_breakdown.py $(DAMAGED_DIR) $(POWER_DIR)/census_classes.tsv $(CENSUS_LEFS) \
		> $(POWER_DIR)/damaged_line.log 2>&1; test $$? -eq 1 && grep 'instances.tsv:1000: expected 6 fields' $(POWER_DIR)/damaged_line.log
.PHONY: power-census power-breakdown power-breakdown-fails

# Clock arrival at the SRAM clock pins against the registers' mean, at SS and FF
define sram_arrivals
ARRIVAL_CORNER=$(1) ARRIVAL_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	$(PNR_RUN) scripts/sram_arrivals.tcl > $(BUILD_DIR)/sram_arrivals_$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/sram_arrivals_$(1).log; exit 1; }
grep '^SRAM' $(BUILD_DIR)/sram_arrivals_$(1).log
endef
sram-arrivals: views
	$(call sram_arrivals,slow)
	$(call sram_arrivals,fast)
.PHONY: sram-arrivals

# Delay from the scan_en pin to the farthest scan enable, at SS, on the final
# netlist and its extracted parasitics (integration notes, Scan)
scan-en-delay: views
	SCAN_EN_LIBS="$(SLOW_LIBS)" SCAN_EN_NETLIST=$(BUILD_DIR)/9_final.v SCAN_EN_SPEF=$(VIEW_DIR)/$(DESIGN)_slow.spef \
		SCAN_EN_REPORT=$(BUILD_DIR)/scan_en_delay.txt $(PNR_RUN) scripts/scan_en_delay.tcl > $(BUILD_DIR)/scan_en_delay.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/scan_en_delay.log; exit 1; }
	grep '^scan_en:' $(BUILD_DIR)/scan_en_delay.log
.PHONY: scan-en-delay

# Endpoints under a hold slack at FF (HOLD_UNDER_PS) under the layout constraints, from the views' SPEF
HOLD_UNDER_PS ?= 6
hold-list: views
	HOLD_LIBS="$(FAST_LIBS)" HOLD_NETLIST=$(BUILD_DIR)/9_final.v HOLD_SPEF=$(VIEW_DIR)/$(DESIGN)_fast.spef \
		HOLD_SDC=$(FLOW_SDC) HOLD_UNDER_PS=$(HOLD_UNDER_PS) HOLD_REPORT=$(BUILD_DIR)/hold_list.txt \
		$(PNR_RUN) scripts/hold_list.tcl > $(BUILD_DIR)/hold_list.log 2>&1 || { tail -20 $(BUILD_DIR)/hold_list.log; exit 1; }
	grep '^hold_list:' $(BUILD_DIR)/hold_list.log

.PHONY: hold-list

# Setup by class of path, the worst paths, the clock tree, hold cells on
# near-critical paths and the SLVT share of one stage (CLASSES_STAGE), on a
# global route made in the session or on CLASSES_SPEF
CLASSES_STAGE ?= 6_spares
CLASSES_SPEF ?=
path-classes: $(BUILD_DIR)/$(CLASSES_STAGE).odb
	CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_REPORT=$(BUILD_DIR)/$(CLASSES_STAGE)_classes.txt \
		$(PNR_RUN) scripts/path_classes.tcl > $(BUILD_DIR)/$(CLASSES_STAGE)_classes.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/$(CLASSES_STAGE)_classes.log; exit 1; }
	@cat $(BUILD_DIR)/$(CLASSES_STAGE)_classes.txt
.PHONY: path-classes
